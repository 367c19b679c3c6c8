// ============================================================================
// part_gate.sv    Dispersion offsets and pulse-phase bin
// ============================================================================

module part_gate
    import corr_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // configuration, from the input register
    input  logic        config_valid,
    input  logic [1:0]  config_target,
    input  logic [5:0]  config_pair,
    input  logic [15:0] config_offset,

    // sample beat, from the input register
    input  logic        sample_valid,
    input  logic [5:0]  sample_pair,
    input  logic [2:0]  sample_time,
    input  logic [15:0] sample_phase,

    // beat with its bin, two cycles later
    output logic        beat_valid,
    output logic [5:0]  beat_pair,
    output logic [2:0]  beat_time,
    output logic [2:0]  beat_bin,

    // a beat is in the offset stage
    output logic        busy
);

    // ------------------------------------------------------------------------
    // Offsets, one clock gate per pair
    // ------------------------------------------------------------------------

    logic              offset_write;
    logic [15:0]       offset_next;
    logic [63:0][15:0] offsets;

    assign offset_write = config_valid && config_target == TARGET_OFFSET;
    assign offset_next  = rst_n ? config_offset : 16'd0;

    for (genvar pair = 0; pair < 64; pair++) begin : g_offset
        logic        pair_clk;
        logic [15:0] pair_offset;

        clock_gate u_offset_gate (
            .clk         (clk),
            .enable      ((offset_write && config_pair == 6'(pair)) || !rst_n),
            .test_enable (scan_en),
            .gated_clk   (pair_clk)
        );

        always_ff @(posedge pair_clk) begin
            pair_offset <= offset_next;
        end

        assign offsets[pair] = pair_offset;
    end

    // ------------------------------------------------------------------------
    // Offset stage
    // ------------------------------------------------------------------------

    logic        offset_valid;
    logic        offset_clk;
    logic [5:0]  offset_pair;
    logic [2:0]  offset_time;
    logic [15:0] offset_phase;
    logic [15:0] selected_offset;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            offset_valid <= 1'b0;
        end else begin
            offset_valid <= sample_valid;
        end
    end

    clock_gate u_offset_stage_gate (
        .clk         (clk),
        .enable      (sample_valid || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (offset_clk)
    );

    always_ff @(posedge offset_clk) begin
        offset_pair     <= sample_pair;
        offset_time     <= sample_time;
        offset_phase    <= sample_phase;
        selected_offset <= offsets[sample_pair];
    end

    assign busy = offset_valid;

    // ------------------------------------------------------------------------
    // Bin stage
    // ------------------------------------------------------------------------

    logic       bin_clk;
    logic [2:0] bin;

    assign bin = 3'((offset_phase - selected_offset) >> 13);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= offset_valid;
        end
    end

    clock_gate u_bin_stage_gate (
        .clk         (clk),
        .enable      (offset_valid || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (bin_clk)
    );

    always_ff @(posedge bin_clk) begin
        beat_pair <= offset_pair;
        beat_time <= offset_time;
        beat_bin  <= bin;
    end

endmodule
