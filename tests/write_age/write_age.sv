// ============================================================================
// write_age.sv    Latest accumulator write of each bench run
// ============================================================================

module write_deadline (
    input logic       clk,
    input logic       rst_n,
    input logic       reset_seen,
    input logic       write_valid,
    input logic       head_valid,
    input logic       tail_valid,
    input logic [2:0] write_age,
    input logic [2:0] head_age,
    input logic [2:0] tail_age
);

    // Age 0 is a write in cycle 11 after the top's input pin
    int worst = 0;
    int late  = 0;

    always @(posedge clk) begin
        if (rst_n && reset_seen) begin
            if (write_valid && write_age > worst)
                worst = write_age;
            if (head_valid && head_age > worst)
                worst = head_age;
            if (tail_valid && tail_age > worst)
                worst = tail_age;
            if ((write_valid && write_age > 4) || (head_valid && head_age > 4) || (tail_valid && tail_age > 4))
                late++;
        end
    end

    final $display("WRITE_AGE worst_cycle %0d late_cycles %0d", 11 + worst, late);

endmodule

bind part_accum write_deadline u_write_deadline (.*);
