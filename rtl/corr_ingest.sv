// ============================================================================
// corr_ingest.sv    Stream input, beat position, blanking and distribution
// ============================================================================

module corr_ingest (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         reset_west_n,
    input  logic         reset_centre_n,
    input  logic         scan_en,

    input  logic         in_valid,
    input  logic         in_frame,
    input  logic [255:0] in_data,

    input  logic         slot_enable,
    input  logic         dump_busy,
    input  logic         header_stray,

    output logic         beat_header,
    output logic [63:0]  header_word,
    output logic [127:0] part_words,
    output logic         beat_sample,
    output logic [5:0]   beat_pair,
    output logic [2:0]   beat_time,

    output logic         smp_valid,
    output logic [5:0]   smp_pair,
    output logic [2:0]   smp_time,
    output logic [255:0] smp_data,

    output logic [31:0]  blanked_count,
    output logic [31:0]  stray_count
);

    // The partitions end their clear sweep within 518 cycles of the pin
    // leaving reset, two cycles of the reset pipeline included.
    localparam logic [9:0] STARTUP_CYCLES = 10'd520;

    logic         beat_valid;
    logic         beat_frame;
    logic [255:0] beat_data;
    logic         beat_stray;
    logic         block_start;
    logic         sample_frame;
    logic [8:0]   beat_count;
    logic         block_accumulate;
    logic         accumulate;
    logic [9:0]   startup_count;
    logic         startup_done;
    logic         blank_event;
    logic         stray_event;

    // ------------------------------------------------------------------------
    // Input register at the west pins
    // ------------------------------------------------------------------------

    // The raw pin gates the valid bit, because the registered reset is still
    // low while the first beat after reset is captured.
    always_ff @(posedge clk) begin
        beat_valid <= in_valid && rst_n;
        beat_frame <= in_frame;
        beat_data  <= in_data;
    end

    // ------------------------------------------------------------------------
    // Frame and beat position
    // ------------------------------------------------------------------------

    assign beat_header = beat_valid && beat_frame;
    assign beat_sample = beat_valid && !beat_frame && sample_frame;
    assign beat_stray  = beat_valid && !beat_frame && !sample_frame;
    assign header_word = beat_data[63:0];
    assign part_words  = beat_data[255:128];
    assign beat_pair   = beat_count[8:3];
    assign beat_time   = beat_count[2:0];
    assign block_start = beat_sample && beat_count == 9'd0;

    always_ff @(posedge clk) begin
        if (!reset_west_n) begin
            sample_frame <= 1'b0;
            beat_count   <= '0;
        end else if (beat_header) begin
            sample_frame <= header_word[7:0] == 8'h01;
            beat_count   <= '0;
        end else if (beat_sample) begin
            beat_count <= beat_count + 9'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Blanking decision, once a block
    // ------------------------------------------------------------------------

    assign startup_done = startup_count == STARTUP_CYCLES;

    always_ff @(posedge clk) begin
        if (!reset_west_n) begin
            startup_count <= '0;
        end else if (!startup_done) begin
            startup_count <= startup_count + 10'd1;
        end
    end

    assign accumulate = block_start ? slot_enable && startup_done && !dump_busy : block_accumulate;

    always_ff @(posedge clk) begin
        if (!reset_west_n) begin
            block_accumulate <= 1'b0;
        end else if (block_start) begin
            block_accumulate <= accumulate;
        end
    end

    // ------------------------------------------------------------------------
    // Distribution station at the band centre
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!reset_west_n) begin
            smp_valid   <= 1'b0;
            smp_pair    <= '0;
            smp_time    <= '0;
            blank_event <= 1'b0;
            stray_event <= 1'b0;
        end else begin
            smp_valid   <= beat_sample && accumulate;
            smp_pair    <= beat_pair;
            smp_time    <= beat_time;
            blank_event <= beat_sample && !accumulate;
            stray_event <= beat_stray || header_stray;
        end
    end

    always_ff @(posedge clk) begin
        smp_data <= beat_data;
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    corr_counter u_blanked (
        .clk     (clk),
        .rst_n   (reset_centre_n),
        .scan_en (scan_en),
        .step    (blank_event),
        .count   (blanked_count)
    );

    corr_counter u_stray (
        .clk     (clk),
        .rst_n   (reset_centre_n),
        .scan_en (scan_en),
        .step    (stray_event),
        .count   (stray_count)
    );

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    // Assertions are judged only after four edges with reset low. A
    // simulation may start from a random state, and the reset pipeline
    // ahead of this register can show up to three random values first.
    logic [2:0] reset_edges = 3'd0;
    logic       reset_seen;

    always_ff @(posedge clk) begin
        if (!reset_west_n && reset_edges != 3'd4) begin
            reset_edges <= reset_edges + 3'd1;
        end
    end

    assign reset_seen = reset_edges == 3'd4;

    // A dump request ends the frame, so no block can be accumulated while
    // the dump is pending or in progress.
    no_sample_in_dump: assert property (@(posedge clk) disable iff (!reset_west_n || !reset_seen)
        !(dump_busy && beat_sample && accumulate));

endmodule
