// ============================================================================
// corr_decode.sv    Header decoder, registers and request control
// ============================================================================

module corr_decode (
    input  logic         clk,
    input  logic         reset_west_n,
    input  logic         reset_centre_n,
    input  logic         scan_en,

    input  logic         beat_header,
    // Header bits 15:10 carry no field
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0]  header_word,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [127:0] part_words,

    input  logic         status_start,
    input  logic         dump_end,

    output logic         header_stray,
    output logic [3:0]   pred_write,
    output logic [31:0]  pred_value,

    output logic         slot_enable,
    output logic [1:0]   slot,
    output logic         slot_activated,
    output logic         dump_busy,
    output logic         dump_request,
    output logic         status_waiting,
    output logic [31:0]  status_tag,

    output logic         cfg_valid,
    output logic [1:0]   cfg_target,
    output logic [7:0]   cfg_addr,
    output logic [127:0] cfg_data,

    output logic [31:0]  cfg_refused_count,
    output logic [31:0]  dump_refused_count,
    output logic [31:0]  status_refused_count
);

    logic [7:0]  frame_type;
    logic [1:0]  target;
    logic [15:0] address;
    logic [31:0] value;
    logic        is_config;
    logic        is_dump;
    logic        is_status;
    logic        is_unknown;
    logic        register_write;
    logic        table_write;
    logic        offset_write;
    logic        control_write;
    logic        shift_write;
    logic        known_register;
    logic        bad_write;
    logic        table_refused;
    logic        forward;
    logic        dump_accept;
    logic        status_accept;
    logic        tag_enable;
    logic        tag_clk;
    logic        cfg_enable;
    logic        cfg_clk;
    logic        cfg_refused_event;
    logic        dump_refused_event;
    logic        status_refused_event;

    // ------------------------------------------------------------------------
    // Header fields
    // ------------------------------------------------------------------------

    assign frame_type = header_word[7:0];
    assign target     = header_word[9:8];
    assign address    = header_word[31:16];
    assign value      = header_word[63:32];

    assign is_config  = beat_header && frame_type == 8'h02;
    assign is_dump    = beat_header && frame_type == 8'h03;
    assign is_status  = beat_header && frame_type == 8'h04;
    assign is_unknown = beat_header && (frame_type == 8'h00 || frame_type > 8'h04);

    // ------------------------------------------------------------------------
    // Configuration writes
    // ------------------------------------------------------------------------

    assign register_write = is_config && target == 2'd0;
    assign table_write    = is_config && target == 2'd1;
    assign offset_write   = is_config && target == 2'd2;
    assign control_write  = register_write && address == 16'h0000;
    assign shift_write    = register_write && address == 16'h0001;
    assign known_register = address < 16'h0006;
    assign bad_write      = is_config && (target == 2'd3 || (target == 2'd0 && !known_register));
    assign table_refused  = table_write && slot_enable && address[7:6] == slot;
    assign forward        = control_write || shift_write || offset_write || (table_write && !table_refused);
    assign header_stray   = is_unknown || bad_write;

    assign pred_write[0] = register_write && address == 16'h0002;
    assign pred_write[1] = register_write && address == 16'h0003;
    assign pred_write[2] = register_write && address == 16'h0004;
    assign pred_write[3] = register_write && address == 16'h0005;
    assign pred_value    = value;

    always_ff @(posedge clk) begin
        if (!reset_west_n) begin
            slot_enable <= 1'b0;
            slot        <= '0;
        end else if (control_write) begin
            slot_enable <= value[8];
            slot        <= value[1:0];
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_west_n) begin
            slot_activated <= 1'b0;
        end else if (control_write && value[8]) begin
            slot_activated <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Dump and status requests
    // ------------------------------------------------------------------------

    // A waiting status request leaves in the cycle its packet starts, so a
    // new one presented then is accepted.
    assign dump_accept   = is_dump && !dump_busy;
    assign status_accept = is_status && (!status_waiting || status_start);

    always_ff @(posedge clk) begin
        if (!reset_west_n) begin
            dump_busy      <= 1'b0;
            dump_request   <= 1'b0;
            status_waiting <= 1'b0;
        end else begin
            dump_busy      <= dump_accept || (dump_busy && !dump_end);
            dump_request   <= dump_accept;
            status_waiting <= status_accept || (status_waiting && !status_start);
        end
    end

    assign tag_enable = status_accept || !reset_west_n;

    clock_gate u_tag_gate (
        .clk         (clk),
        .enable      (tag_enable),
        .test_enable (scan_en),
        .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
        if (!reset_west_n) begin
            status_tag <= '0;
        end else begin
            status_tag <= value;
        end
    end

    // ------------------------------------------------------------------------
    // Configuration station at the band centre
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!reset_west_n) begin
            cfg_valid <= 1'b0;
        end else begin
            cfg_valid <= forward;
        end
    end

    assign cfg_enable = forward || !reset_west_n;

    clock_gate u_cfg_gate (
        .clk         (clk),
        .enable      (cfg_enable),
        .test_enable (scan_en),
        .gated_clk   (cfg_clk)
    );

    always_ff @(posedge cfg_clk) begin
        if (!reset_west_n) begin
            cfg_target <= '0;
            cfg_addr   <= '0;
        end else begin
            cfg_target <= target;
            cfg_addr   <= offset_write ? {2'b00, address[5:0]} : address[7:0];
        end
    end

    // Each partition gets its own word, except for register writes
    for (genvar part = 0; part < 4; part++) begin : g_cfg_data
        always_ff @(posedge cfg_clk) begin
            cfg_data[32*part +: 32] <= register_write ? value : part_words[32*part +: 32];
        end
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!reset_west_n) begin
            cfg_refused_event    <= 1'b0;
            dump_refused_event   <= 1'b0;
            status_refused_event <= 1'b0;
        end else begin
            cfg_refused_event    <= table_refused;
            dump_refused_event   <= is_dump && dump_busy;
            status_refused_event <= is_status && !status_accept;
        end
    end

    corr_counter u_cfg_refused (
        .clk     (clk),
        .rst_n   (reset_centre_n),
        .scan_en (scan_en),
        .step    (cfg_refused_event),
        .count   (cfg_refused_count)
    );

    corr_counter u_dump_refused (
        .clk     (clk),
        .rst_n   (reset_centre_n),
        .scan_en (scan_en),
        .step    (dump_refused_event),
        .count   (dump_refused_count)
    );

    corr_counter u_status_refused (
        .clk     (clk),
        .rst_n   (reset_centre_n),
        .scan_en (scan_en),
        .step    (status_refused_event),
        .count   (status_refused_count)
    );

endmodule
