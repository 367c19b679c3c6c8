// ============================================================================
// fourstate_tb.sv    Control outputs known after the shortest reset
// ============================================================================

`timescale 1ns/1ps

module fourstate_tb;

    localparam real PERIOD        = 8.33;
    localparam int  RESET_CYCLES  = 4;
    localparam int  RUN_CYCLES    = 600;
    // Partition sweeps end 516 cycles after their reset, which trails the
    // pin by two cycles.
    localparam int  READY_CYCLES  = RESET_CYCLES + 2 + 516;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         in_valid = 1'b0;
    logic         in_frame = 1'b0;
    logic [255:0] in_data = '0;
    logic         out_ready = 1'b0;
    logic         out_valid;
    logic         out_last;
    logic [63:0]  out_data;
    logic [33:0]  scan_out;

    // ------------------------------------------------------------------------
    // Design with every input but the clock and reset held low
    // ------------------------------------------------------------------------

    tororo_corr dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (in_valid),
        .in_frame  (in_frame),
        .in_data   (in_data),
        .out_valid (out_valid),
        .out_ready (out_ready),
        .out_last  (out_last),
        .out_data  (out_data),
        .scan_en   (1'b0),
        .scan_in   (34'd0),
        .scan_out  (scan_out)
    );

    always #(PERIOD / 2) clk = !clk;

    // ------------------------------------------------------------------------
    // Control outputs of the top and of each partition
    // ------------------------------------------------------------------------

    logic [17:0] controls;
    string       names [18];

    assign controls = {dut.dmp_valid, dut.sts_drop, dut.sts_idle, dut.sts_ready, out_last, out_valid};

    initial begin
        names[0] = "out_valid";
        names[1] = "out_last";
        for (int part = 0; part < 4; part++) begin
            names[2 + part]  = $sformatf("u_part%0d.sts_ready", part);
            names[6 + part]  = $sformatf("u_part%0d.sts_idle", part);
            names[10 + part] = $sformatf("u_part%0d.sts_drop", part);
            names[14 + part] = $sformatf("u_part%0d.dmp_valid", part);
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    int unsigned unknown = 0;
    int unsigned wrong = 0;

    task automatic check_controls(input int cycle);
        for (int index = 0; index < 18; index++) begin
            if ($isunknown(controls[index])) begin
                unknown++;
                if (unknown <= 20) begin
                    $display("FOURSTATE %s is %b in cycle %0d", names[index], controls[index], cycle);
                end
            end
        end
    endtask

    task automatic expect_value(input string name, input logic [63:0] value, input logic [63:0] expected);
        if (value !== expected) begin
            wrong++;
            $display("FOURSTATE %s is %h, expected %h", name, value, expected);
        end
    endtask

    // ------------------------------------------------------------------------
    // Reset, idle run and status packet
    // ------------------------------------------------------------------------

    localparam logic [31:0] TAG = 32'h1234_5678;
    localparam int STATUS_WAIT  = 64;

    logic [63:0] beats [4];
    logic        lasts [4];
    int          received;

    initial begin
        repeat (RESET_CYCLES) @(posedge clk);
        #(PERIOD / 4) rst_n = 1'b1;

        // From the last reset edge on, every control output is known in
        // every cycle, checked half a cycle after each edge.
        for (int cycle = RESET_CYCLES; cycle <= RUN_CYCLES; cycle++) begin
            @(negedge clk);
            check_controls(cycle);
            if (out_valid === 1'b1) begin
                wrong++;
                $display("FOURSTATE out_valid high in cycle %0d with no request", cycle);
            end
            if (cycle == READY_CYCLES && dut.sts_ready !== 4'b1111) begin
                wrong++;
                $display("FOURSTATE sts_ready is %b in cycle %0d", dut.sts_ready, cycle);
            end
            @(posedge clk);
        end

        // A status request then reads back the flags and counters, which
        // sit behind clock gates and are known only if reset reached them.
        #(PERIOD / 4);
        in_valid       = 1'b1;
        in_frame       = 1'b1;
        in_data[7:0]   = 8'h04;
        in_data[63:32] = TAG;
        out_ready      = 1'b1;
        @(posedge clk);
        #(PERIOD / 4);
        in_valid = 1'b0;
        in_frame = 1'b0;
        in_data  = '0;

        received = 0;
        for (int cycle = 0; cycle < STATUS_WAIT && received < 4; cycle++) begin
            @(negedge clk);
            check_controls(RUN_CYCLES + 2 + cycle);
            if (out_valid === 1'b1) begin
                beats[received] = out_data;
                lasts[received] = out_last;
                received++;
            end
        end

        if (received != 4) begin
            wrong++;
            $display("FOURSTATE status packet gave %0d beats in %0d cycles", received, STATUS_WAIT);
        end else begin
            for (int beat = 0; beat < 4; beat++) begin
                if ($isunknown(beats[beat])) begin
                    unknown++;
                    $display("FOURSTATE status beat %0d is %h", beat, beats[beat]);
                end
                expect_value($sformatf("out_last of status beat %0d", beat), 64'(lasts[beat]), 64'(beat == 3));
            end
            // Type 4, READY set, no slot active, the tag, and every counter zero
            expect_value("status beat 0", beats[0], {TAG, 20'd0, 2'd0, 1'b0, 1'b1, 8'h04});
            expect_value("status beat 1", beats[1], 64'd0);
            expect_value("status beat 2", beats[2], 64'd0);
            expect_value("status beat 3", beats[3], 64'd0);
        end

        if (unknown != 0 || wrong != 0) begin
            $display("FOURSTATE FAIL %0d unknown control values or status beats, %0d wrong", unknown, wrong);
        end else begin
            $display("FOURSTATE PASS 18 control outputs known from cycle %0d on, status packet known", RESET_CYCLES);
        end
        $finish;
    end

endmodule
