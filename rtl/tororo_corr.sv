// ============================================================================
// tororo_corr.sv    Correlator top level with four partitions
// ============================================================================

module tororo_corr (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         in_valid,
    input  logic         in_frame,
    input  logic [255:0] in_data,

    output logic         out_valid,
    input  logic         out_ready,
    output logic         out_last,
    output logic [63:0]  out_data,

    input  logic         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [33:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [33:0]  scan_out
);

    logic         reset_west_n;
    logic         reset_centre_n;
    logic         reset_east_n;

    logic         beat_header;
    logic [63:0]  header_word;
    logic [127:0] part_words;
    logic         beat_sample;
    logic [5:0]   beat_pair;
    logic [2:0]   beat_time;

    logic         header_stray;
    logic [3:0]   pred_write;
    logic [31:0]  pred_value;
    logic         slot_enable;
    logic [1:0]   slot;
    logic         slot_activated;
    logic         dump_busy;
    logic         dump_request;
    logic         dump_end;
    logic         status_waiting;
    logic         status_start;
    logic [31:0]  status_tag;

    logic [31:0]  blanked_count;
    logic [31:0]  stray_count;
    logic [31:0]  cfg_refused_count;
    logic [31:0]  dump_refused_count;
    logic [31:0]  status_refused_count;

    logic         smp_valid;
    logic [5:0]   smp_pair;
    logic [2:0]   smp_time;
    logic [255:0] smp_data;
    logic [15:0]  prd_phase;
    logic         cfg_valid;
    logic [1:0]   cfg_target;
    logic [7:0]   cfg_addr;
    logic [127:0] cfg_data;
    logic         dmp_rd;
    logic [8:0]   dmp_addr;
    logic [3:0]   dmp_valid;
    logic [767:0] dmp_data;
    logic [3:0]   sts_ready;
    logic [3:0]   sts_idle;
    logic [3:0]   sts_drop;

    // Chains are stitched in the layout flow
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0]  part_scan_out;
    /* verilator lint_on UNUSEDSIGNAL */

    assign scan_out = '0;

    // ------------------------------------------------------------------------
    // Reset pipeline
    // ------------------------------------------------------------------------

    // The reset is registered at the pin and travels with the beats, so the
    // partitions leave reset together with the first beat after it.
    always_ff @(posedge clk) begin
        reset_west_n   <= rst_n;
        reset_centre_n <= reset_west_n;
        reset_east_n   <= reset_centre_n;
    end

    // ------------------------------------------------------------------------
    // Units
    // ------------------------------------------------------------------------

    corr_ingest u_ingest (
        .clk            (clk),
        .rst_n          (rst_n),
        .reset_west_n   (reset_west_n),
        .reset_centre_n (reset_centre_n),
        .scan_en        (scan_en),
        .in_valid       (in_valid),
        .in_frame       (in_frame),
        .in_data        (in_data),
        .slot_enable    (slot_enable),
        .dump_busy      (dump_busy),
        .header_stray   (header_stray),
        .beat_header    (beat_header),
        .header_word    (header_word),
        .part_words     (part_words),
        .beat_sample    (beat_sample),
        .beat_pair      (beat_pair),
        .beat_time      (beat_time),
        .smp_valid      (smp_valid),
        .smp_pair       (smp_pair),
        .smp_time       (smp_time),
        .smp_data       (smp_data),
        .blanked_count  (blanked_count),
        .stray_count    (stray_count)
    );

    corr_decode u_decode (
        .clk                  (clk),
        .reset_west_n         (reset_west_n),
        .reset_centre_n       (reset_centre_n),
        .scan_en              (scan_en),
        .beat_header          (beat_header),
        .header_word          (header_word),
        .part_words           (part_words),
        .status_start         (status_start),
        .dump_end             (dump_end),
        .header_stray         (header_stray),
        .pred_write           (pred_write),
        .pred_value           (pred_value),
        .slot_enable          (slot_enable),
        .slot                 (slot),
        .slot_activated       (slot_activated),
        .dump_busy            (dump_busy),
        .dump_request         (dump_request),
        .status_waiting       (status_waiting),
        .status_tag           (status_tag),
        .cfg_valid            (cfg_valid),
        .cfg_target           (cfg_target),
        .cfg_addr             (cfg_addr),
        .cfg_data             (cfg_data),
        .cfg_refused_count    (cfg_refused_count),
        .dump_refused_count   (dump_refused_count),
        .status_refused_count (status_refused_count)
    );

    corr_predict u_predict (
        .clk          (clk),
        .reset_west_n (reset_west_n),
        .scan_en      (scan_en),
        .beat_sample  (beat_sample),
        .beat_pair    (beat_pair),
        .beat_time    (beat_time),
        .pred_write   (pred_write),
        .pred_value   (pred_value),
        .prd_phase    (prd_phase)
    );

    corr_merge u_merge (
        .clk                  (clk),
        .reset_centre_n       (reset_centre_n),
        .reset_east_n         (reset_east_n),
        .scan_en              (scan_en),
        .dump_request         (dump_request),
        .status_waiting       (status_waiting),
        .status_tag           (status_tag),
        .slot_enable          (slot_enable),
        .slot                 (slot),
        .slot_activated       (slot_activated),
        .blanked_count        (blanked_count),
        .cfg_refused_count    (cfg_refused_count),
        .dump_refused_count   (dump_refused_count),
        .status_refused_count (status_refused_count),
        .stray_count          (stray_count),
        .status_start         (status_start),
        .dump_end             (dump_end),
        .sts_ready            (sts_ready),
        .sts_idle             (sts_idle),
        .sts_drop             (sts_drop),
        .dmp_valid            (dmp_valid),
        .dmp_data             (dmp_data),
        .dmp_rd               (dmp_rd),
        .dmp_addr             (dmp_addr),
        .out_ready            (out_ready),
        .out_valid            (out_valid),
        .out_last             (out_last),
        .out_data             (out_data)
    );

    // ------------------------------------------------------------------------
    // Partitions
    // ------------------------------------------------------------------------

    corr_part u_part0 (
        .clk        (clk),
        .rst_n      (reset_centre_n),
        .smp_valid  (smp_valid),
        .smp_pair   (smp_pair),
        .smp_time   (smp_time),
        .smp_data   (smp_data[63:0]),
        .prd_phase  (prd_phase),
        .cfg_valid  (cfg_valid),
        .cfg_target (cfg_target),
        .cfg_addr   (cfg_addr),
        .cfg_data   (cfg_data[31:0]),
        .dmp_rd     (dmp_rd),
        .dmp_addr   (dmp_addr),
        .dmp_valid  (dmp_valid[0]),
        .dmp_data   (dmp_data[191:0]),
        .sts_ready  (sts_ready[0]),
        .sts_idle   (sts_idle[0]),
        .sts_drop   (sts_drop[0]),
        .scan_en    (scan_en),
        .scan_in    (8'd0),
        .scan_out   (part_scan_out[7:0])
    );

    corr_part u_part1 (
        .clk        (clk),
        .rst_n      (reset_centre_n),
        .smp_valid  (smp_valid),
        .smp_pair   (smp_pair),
        .smp_time   (smp_time),
        .smp_data   (smp_data[127:64]),
        .prd_phase  (prd_phase),
        .cfg_valid  (cfg_valid),
        .cfg_target (cfg_target),
        .cfg_addr   (cfg_addr),
        .cfg_data   (cfg_data[63:32]),
        .dmp_rd     (dmp_rd),
        .dmp_addr   (dmp_addr),
        .dmp_valid  (dmp_valid[1]),
        .dmp_data   (dmp_data[383:192]),
        .sts_ready  (sts_ready[1]),
        .sts_idle   (sts_idle[1]),
        .sts_drop   (sts_drop[1]),
        .scan_en    (scan_en),
        .scan_in    (8'd0),
        .scan_out   (part_scan_out[15:8])
    );

    corr_part u_part2 (
        .clk        (clk),
        .rst_n      (reset_centre_n),
        .smp_valid  (smp_valid),
        .smp_pair   (smp_pair),
        .smp_time   (smp_time),
        .smp_data   (smp_data[191:128]),
        .prd_phase  (prd_phase),
        .cfg_valid  (cfg_valid),
        .cfg_target (cfg_target),
        .cfg_addr   (cfg_addr),
        .cfg_data   (cfg_data[95:64]),
        .dmp_rd     (dmp_rd),
        .dmp_addr   (dmp_addr),
        .dmp_valid  (dmp_valid[2]),
        .dmp_data   (dmp_data[575:384]),
        .sts_ready  (sts_ready[2]),
        .sts_idle   (sts_idle[2]),
        .sts_drop   (sts_drop[2]),
        .scan_en    (scan_en),
        .scan_in    (8'd0),
        .scan_out   (part_scan_out[23:16])
    );

    corr_part u_part3 (
        .clk        (clk),
        .rst_n      (reset_centre_n),
        .smp_valid  (smp_valid),
        .smp_pair   (smp_pair),
        .smp_time   (smp_time),
        .smp_data   (smp_data[255:192]),
        .prd_phase  (prd_phase),
        .cfg_valid  (cfg_valid),
        .cfg_target (cfg_target),
        .cfg_addr   (cfg_addr),
        .cfg_data   (cfg_data[127:96]),
        .dmp_rd     (dmp_rd),
        .dmp_addr   (dmp_addr),
        .dmp_valid  (dmp_valid[3]),
        .dmp_data   (dmp_data[767:576]),
        .sts_ready  (sts_ready[3]),
        .sts_idle   (sts_idle[3]),
        .sts_drop   (sts_drop[3]),
        .scan_en    (scan_en),
        .scan_in    (8'd0),
        .scan_out   (part_scan_out[31:24])
    );

endmodule
