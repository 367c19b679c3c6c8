// ============================================================================
// corr_counter.sv    Saturating 32-bit event counter
// ============================================================================

module corr_counter #(
    parameter int STEP_BITS = 1
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,
    input  logic [STEP_BITS-1:0] step,
    output logic [31:0]          count
);

    logic        enable;
    logic        gated_clk;
    logic [32:0] sum;

    // Clock gate
    assign enable = (step != '0) || !rst_n;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // Count and hold at all ones
    assign sum = {1'b0, count} + {{(33 - STEP_BITS){1'b0}}, step};

    always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
            count <= '0;
        end else if (sum[32]) begin
            count <= '1;
        end else begin
            count <= sum[31:0];
        end
    end

endmodule
