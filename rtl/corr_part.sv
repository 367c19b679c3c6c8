// ============================================================================
// corr_part.sv    Correlator partition, 64 channel pairs in two lanes
// ============================================================================

module corr_part
    import corr_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,

    // samples
    input  logic         smp_valid,
    input  logic [5:0]   smp_pair,
    input  logic [2:0]   smp_time,
    input  logic [63:0]  smp_data,
    input  logic [15:0]  prd_phase,

    // configuration
    input  logic         cfg_valid,
    input  logic [1:0]   cfg_target,
    input  logic [7:0]   cfg_addr,
    input  logic [31:0]  cfg_data,

    // dump
    input  logic         dmp_rd,
    input  logic [8:0]   dmp_addr,
    output logic         dmp_valid,
    output logic [191:0] dmp_data,

    // status
    output logic         sts_ready,
    output logic         sts_idle,
    output logic         sts_drop,

    // scan, stitched in the layout flow
    input  logic         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]   scan_out
);

    assign scan_out = '0;

    // ------------------------------------------------------------------------
    // Input registers at the pins
    // ------------------------------------------------------------------------

    // The valid bits take the reset pin itself, so that a beat presented in
    // the first cycle with rst_n high is kept while the logic behind leaves
    // reset one cycle later.
    logic         reset_n;
    logic         sample_valid;
    logic [5:0]   sample_pair;
    logic [2:0]   sample_time;
    logic [63:0]  sample_data;
    logic [15:0]  sample_phase;
    logic         config_valid;
    logic [1:0]   config_target;
    logic [7:0]   config_addr;
    logic [31:0]  config_data;
    logic         dump_read;
    logic [8:0]   dump_addr;

    always_ff @(posedge clk) begin
        reset_n      <= rst_n;
        sample_valid <= smp_valid && rst_n;
        config_valid <= cfg_valid && rst_n;
        dump_read    <= dmp_rd && rst_n;
    end

    always_ff @(posedge clk) begin
        sample_pair   <= smp_pair;
        sample_time   <= smp_time;
        sample_data   <= smp_data;
        sample_phase  <= prd_phase;
        config_target <= cfg_target;
        config_addr   <= cfg_addr;
        config_data   <= cfg_data;
        dump_addr     <= dmp_addr;
    end

    // ------------------------------------------------------------------------
    // Phase table
    // ------------------------------------------------------------------------

    logic [31:0] phase;

    part_phase u_phase (
        .clk           (clk),
        .rst_n         (reset_n),
        .scan_en       (scan_en),
        .config_valid  (config_valid),
        .config_target (config_target),
        .config_addr   (config_addr),
        .config_data   (config_data),
        .sample_valid  (sample_valid),
        .sample_pair   (sample_pair),
        .phase         (phase)
    );

    // ------------------------------------------------------------------------
    // Gating
    // ------------------------------------------------------------------------

    logic       beat_valid;
    logic [5:0] beat_pair;
    logic [2:0] beat_time;
    logic [2:0] beat_bin;
    logic       gate_busy;

    part_gate u_gate (
        .clk           (clk),
        .rst_n         (reset_n),
        .scan_en       (scan_en),
        .config_valid  (config_valid),
        .config_target (config_target),
        .config_pair   (config_addr[5:0]),
        .config_offset (config_data[15:0]),
        .sample_valid  (sample_valid),
        .sample_pair   (sample_pair),
        .sample_time   (sample_time),
        .sample_phase  (sample_phase),
        .beat_valid    (beat_valid),
        .beat_pair     (beat_pair),
        .beat_time     (beat_time),
        .beat_bin      (beat_bin),
        .busy          (gate_busy)
    );

    // ------------------------------------------------------------------------
    // Rotation and detection
    // ------------------------------------------------------------------------

    logic                              quant_valid;
    logic [8*QUANT_BITS-1:0]           quant;
    logic [WORD_SUMS*PRODUCT_BITS-1:0] products;

    part_rotate u_rotate (
        .clk           (clk),
        .rst_n         (reset_n),
        .scan_en       (scan_en),
        .config_valid  (config_valid),
        .config_target (config_target),
        .config_addr   (config_addr),
        .config_shift  (config_data[3:0]),
        .sample_valid  (sample_valid),
        .sample_data   (sample_data),
        .phase         (phase),
        .quant_valid   (quant_valid),
        .quant         (quant)
    );

    part_detect u_detect (
        .clk           (clk),
        .rst_n         (reset_n),
        .scan_en       (scan_en),
        .quant_valid   (quant_valid),
        .quant         (quant),
        .products      (products)
    );

    // ------------------------------------------------------------------------
    // Accumulation
    // ------------------------------------------------------------------------

    part_accum u_accum (
        .clk           (clk),
        .rst_n         (reset_n),
        .scan_en       (scan_en),
        .beat_valid    (beat_valid),
        .beat_pair     (beat_pair),
        .beat_time     (beat_time),
        .beat_bin      (beat_bin),
        .upstream_busy (sample_valid || gate_busy),
        .products      (products),
        .dump_read     (dump_read),
        .dump_addr     (dump_addr),
        .dump_valid    (dmp_valid),
        .dump_data     (dmp_data),
        .ready         (sts_ready),
        .idle          (sts_idle),
        .drop          (sts_drop)
    );

endmodule
