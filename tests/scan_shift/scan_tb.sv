// ============================================================================
// scan_tb.sv    Shift a pattern through every scan chain
// ============================================================================

`timescale 1ns/10ps

module scan_tb;

`ifdef TOP_LEVEL
    localparam int CHAINS = 34;
`else
    localparam int CHAINS = 8;
`endif
    localparam int PATTERN = 64;
    localparam real PERIOD = 40.0;

    logic              clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    logic [CHAINS-1:0] scan_out;

    // ------------------------------------------------------------------------
    // Design in shift mode
    // ------------------------------------------------------------------------

`ifdef TOP_LEVEL
    tororo_corr dut (
        .clk       (clk),
        .rst_n     (1'b1),
        .in_valid  (1'b0),
        .in_frame  (1'b0),
        .in_data   (256'd0),
        .out_valid (),
        .out_ready (1'b0),
        .out_last  (),
        .out_data  (),
        .scan_en   (1'b1),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );
`else
    corr_part dut (
        .clk        (clk),
        .rst_n      (1'b1),
        .smp_valid  (1'b0),
        .smp_pair   (6'd0),
        .smp_time   (3'd0),
        .smp_data   (64'd0),
        .prd_phase  (16'd0),
        .cfg_valid  (1'b0),
        .cfg_target (2'd0),
        .cfg_addr   (8'd0),
        .cfg_data   (32'd0),
        .dmp_rd     (1'b0),
        .dmp_addr   (9'd0),
        .dmp_valid  (),
        .dmp_data   (),
        .sts_ready  (),
        .sts_idle   (),
        .sts_drop   (),
        .scan_en    (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );
`endif

    always #(PERIOD / 2) clk = !clk;

    // ------------------------------------------------------------------------
    // Chain lengths and patterns
    // ------------------------------------------------------------------------

    int unsigned lengths [CHAINS];
    logic [PATTERN-1:0] patterns [CHAINS];
    int unsigned longest;
    string lengths_file;

    // Every pattern starts 1, 0, 0, 1, 1 and goes on at random, with its own
    // seed a chain, so a chain that is crossed with another also fails.
    initial begin
        int unsigned seed;

        if (!$value$plusargs("lengths=%s", lengths_file)) begin
            $display("SCAN FAIL no +lengths file");
            $finish;
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            lengths[chain] = 0;
        end
        $readmemh(lengths_file, lengths);

        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (lengths[chain] == 0) begin
                $display("SCAN FAIL chain %0d has no length in %s", chain, lengths_file);
                $finish;
            end
            if (lengths[chain] > longest) begin
                longest = lengths[chain];
            end
            seed = 32'h5ca0_0000 + chain;
            patterns[chain][4:0] = 5'b11001;
            for (int bit_index = 5; bit_index < PATTERN; bit_index++) begin
                seed = seed * 1103515245 + 12345;
                patterns[chain][bit_index] = seed[16];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Shift and compare
    // ------------------------------------------------------------------------

    // After n rising edges, scan_out of a chain of length L shows the bit
    // that was presented before edge n - L + 1.
    int unsigned errors = 0;
    int unsigned compared = 0;

    initial begin
        #1;
        for (int unsigned edges = 0; edges < longest + PATTERN; edges++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (edges >= lengths[chain] && edges < lengths[chain] + PATTERN) begin
                    compared++;
                    if (scan_out[chain] !== patterns[chain][edges - lengths[chain]]) begin
                        errors++;
                        if (errors <= 20) begin
                            $display("SCAN mismatch chain %0d length %0d bit %0d: got %b, expected %b",
                                     chain, lengths[chain], edges - lengths[chain],
                                     scan_out[chain], patterns[chain][edges - lengths[chain]]);
                        end
                    end
                end
                scan_in[chain] = edges < PATTERN ? patterns[chain][edges] : 1'b0;
            end
            @(posedge clk);
            #(PERIOD / 4);
        end

        if (compared != CHAINS * PATTERN) begin
            $display("SCAN FAIL compared %0d bits, expected %0d", compared, CHAINS * PATTERN);
        end else if (errors != 0) begin
            $display("SCAN FAIL %0d of %0d bits wrong", errors, compared);
        end else begin
            $display("SCAN PASS %0d chains, longest %0d, %0d bits each", CHAINS, longest, PATTERN);
        end
        $finish;
    end

endmodule
