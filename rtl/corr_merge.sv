// ============================================================================
// corr_merge.sv    Dump sequencer, status packets and output merge
// ============================================================================

module corr_merge (
    input  logic         clk,
    input  logic         reset_centre_n,
    input  logic         reset_east_n,
    input  logic         scan_en,

    input  logic         dump_request,
    input  logic         status_waiting,
    input  logic [31:0]  status_tag,
    input  logic         slot_enable,
    input  logic [1:0]   slot,
    input  logic         slot_activated,
    input  logic [31:0]  blanked_count,
    input  logic [31:0]  cfg_refused_count,
    input  logic [31:0]  dump_refused_count,
    input  logic [31:0]  status_refused_count,
    input  logic [31:0]  stray_count,
    output logic         status_start,
    output logic         dump_end,

    input  logic [3:0]   sts_ready,
    input  logic [3:0]   sts_idle,
    input  logic [3:0]   sts_drop,
    input  logic [3:0]   dmp_valid,
    input  logic [767:0] dmp_data,
    output logic         dmp_rd,
    output logic [8:0]   dmp_addr,

    input  logic         out_ready,
    output logic         out_valid,
    output logic         out_last,
    output logic [63:0]  out_data
);

    // A request waits this many cycles before its packet may start, so that
    // every sample presented ahead of it has been written and every drop
    // it caused has been counted.
    localparam logic [3:0] SETTLE_CYCLES = 4'd15;
    localparam logic [2:0] CREDITS       = 3'd4;

    logic [3:0]        ready_q;
    logic [3:0]        idle_q;
    logic [3:0]        drop_q;
    logic              all_ready;
    logic              all_idle;
    logic [3:0]        drop_step;
    logic [31:0]       dropped_count;

    logic              dump_waiting;
    logic [3:0]        dump_age;
    logic [3:0]        status_age;
    logic              packet_idle;
    logic              dump_start;

    logic              dumping;
    logic [9:0]        read_count;
    logic              read_busy;
    logic              read_final;
    logic              read_issue;
    logic              arrive;

    logic              capture_full;
    logic              capture_final;
    logic              capture_free;
    logic [767:0]      capture;
    logic [3:0]        capture_enable;
    logic [3:0]        capture_clk;

    logic [255:0]      status_words;
    logic              serial_valid;
    logic [3:0]        serial_index;
    logic [3:0]        serial_end_index;
    logic              serial_status;
    logic              serial_final;
    logic              serial_take;
    logic              serial_load;
    logic              serial_done;
    logic              serial_enable;
    logic              serial_clk;
    logic [11:0][63:0] serial_word;

    logic [2:0]        credit_count;
    logic              credit_return;
    logic              send_fire;
    logic              send_valid;
    logic              send_last;
    logic              send_end;
    logic [63:0]       send_data;

    // ------------------------------------------------------------------------
    // Partition status
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!reset_centre_n) begin
            ready_q <= '0;
            idle_q  <= '0;
            drop_q  <= '0;
        end else begin
            ready_q <= sts_ready;
            idle_q  <= sts_idle;
            drop_q  <= sts_drop;
        end
    end

    assign all_ready = &ready_q;
    assign all_idle  = &idle_q;

    // Each dropped partition beat holds two channel samples
    assign drop_step = {3'(drop_q[0]) + 3'(drop_q[1]) + 3'(drop_q[2]) + 3'(drop_q[3]), 1'b0};

    corr_counter #(
        .STEP_BITS (4)
    ) u_dropped (
        .clk     (clk),
        .rst_n   (reset_centre_n),
        .scan_en (scan_en),
        .step    (drop_step),
        .count   (dropped_count)
    );

    // ------------------------------------------------------------------------
    // Packet arbitration
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!reset_centre_n) begin
            dump_waiting <= 1'b0;
        end else if (dump_request) begin
            dump_waiting <= 1'b1;
        end else if (dump_start) begin
            dump_waiting <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_centre_n || !dump_waiting || dump_start) begin
            dump_age <= '0;
        end else if (dump_age != SETTLE_CYCLES) begin
            dump_age <= dump_age + 4'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_centre_n || !status_waiting || status_start) begin
            status_age <= '0;
        end else if (status_age != SETTLE_CYCLES) begin
            status_age <= status_age + 4'd1;
        end
    end

    // A waiting status request goes first, and neither packet interrupts
    // the other.
    assign packet_idle  = !dumping && !serial_valid;
    assign status_start = status_waiting && status_age == SETTLE_CYCLES && packet_idle;
    assign dump_start   = dump_waiting && dump_age == SETTLE_CYCLES && all_ready && slot_activated
                          && all_idle && packet_idle && !status_waiting;

    // ------------------------------------------------------------------------
    // Dump reads
    // ------------------------------------------------------------------------

    // The next address is read only when the capture stage will be free at
    // the arrival of its word, whatever the output does meanwhile.
    assign capture_free = !capture_full || serial_take;
    assign read_issue   = dumping && !read_count[9] && !read_busy && capture_free;
    assign arrive       = read_busy && dmp_valid[0];

    always_ff @(posedge clk) begin
        if (!reset_centre_n) begin
            dumping <= 1'b0;
        end else if (dump_start) begin
            dumping <= 1'b1;
        end else if (serial_take && capture_final) begin
            dumping <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_centre_n) begin
            read_count <= '0;
            read_busy  <= 1'b0;
            read_final <= 1'b0;
        end else if (dump_start) begin
            read_count <= '0;
        end else if (read_issue) begin
            read_count <= read_count + 10'd1;
            read_busy  <= 1'b1;
            read_final <= read_count[8:0] == 9'd511;
        end else if (arrive) begin
            read_busy <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_centre_n) begin
            dmp_rd   <= 1'b0;
            dmp_addr <= '0;
        end else begin
            dmp_rd   <= read_issue;
            dmp_addr <= read_count[8:0];
        end
    end

    // ------------------------------------------------------------------------
    // Capture stage
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!reset_centre_n) begin
            capture_full  <= 1'b0;
            capture_final <= 1'b0;
        end else if (arrive) begin
            capture_full  <= 1'b1;
            capture_final <= read_final;
        end else if (serial_take) begin
            capture_full <= 1'b0;
        end
    end

    for (genvar part = 0; part < 4; part++) begin : g_capture
        assign capture_enable[part] = (read_busy && dmp_valid[part]) || !reset_centre_n;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (capture_enable[part]),
            .test_enable (scan_en),
            .gated_clk   (capture_clk[part])
        );

        logic [191:0] word;

        always_ff @(posedge capture_clk[part]) begin
            word <= dmp_data[192*part +: 192];
        end

        assign capture[192*part +: 192] = word;
    end

    // ------------------------------------------------------------------------
    // Serializer
    // ------------------------------------------------------------------------

    assign status_words = {stray_count, status_refused_count,
                           dump_refused_count, cfg_refused_count,
                           dropped_count, blanked_count,
                           status_tag, 20'd0, slot, slot_enable, all_ready, 8'h04};

    assign serial_end_index = serial_status ? 4'd3 : 4'd11;
    assign send_fire        = serial_valid && credit_count != 3'd0;
    assign serial_done      = send_fire && serial_index == serial_end_index;
    assign serial_take      = capture_full && (!serial_valid || serial_done);
    assign serial_load      = serial_take || status_start;
    assign serial_enable    = serial_load || !reset_centre_n;

    clock_gate u_serial_gate (
        .clk         (clk),
        .enable      (serial_enable),
        .test_enable (scan_en),
        .gated_clk   (serial_clk)
    );

    // A status packet takes the first four beats of the serializer
    always_ff @(posedge serial_clk) begin
        if (status_start) begin
            serial_word[3:0] <= status_words;
        end else begin
            serial_word[3:0] <= capture[255:0];
        end
        serial_word[11:4] <= capture[767:256];
    end

    always_ff @(posedge clk) begin
        if (!reset_centre_n) begin
            serial_valid  <= 1'b0;
            serial_index  <= '0;
            serial_status <= 1'b0;
            serial_final  <= 1'b0;
        end else if (serial_load) begin
            serial_valid  <= 1'b1;
            serial_index  <= '0;
            serial_status <= status_start;
            serial_final  <= serial_take && capture_final;
        end else if (serial_done) begin
            serial_valid <= 1'b0;
        end else if (send_fire) begin
            serial_index <= serial_index + 4'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Send station and credits
    // ------------------------------------------------------------------------

    // Each credit stands for one free entry of the skid buffer at the east
    // pins. It comes back four cycles after it was spent, so four credits
    // keep one beat a cycle at full ready.
    always_ff @(posedge clk) begin
        if (!reset_centre_n) begin
            credit_count <= CREDITS;
        end else begin
            credit_count <= credit_count - {2'b00, send_fire} + {2'b00, credit_return};
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_centre_n) begin
            send_valid <= 1'b0;
            send_last  <= 1'b0;
            send_end   <= 1'b0;
        end else begin
            send_valid <= send_fire;
            send_last  <= serial_done && (serial_status || serial_final);
            send_end   <= serial_done && !serial_status && serial_final;
        end
    end

    always_ff @(posedge clk) begin
        send_data <= serial_word[serial_index];
    end

    corr_outport u_outport (
        .clk           (clk),
        .reset_east_n  (reset_east_n),
        .scan_en       (scan_en),
        .send_valid    (send_valid),
        .send_last     (send_last),
        .send_end      (send_end),
        .send_data     (send_data),
        .out_ready     (out_ready),
        .out_valid     (out_valid),
        .out_last      (out_last),
        .out_data      (out_data),
        .credit_return (credit_return),
        .dump_end      (dump_end)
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
        if (!reset_centre_n && reset_edges != 3'd4) begin
            reset_edges <= reset_edges + 3'd1;
        end
    end

    assign reset_seen = reset_edges == 3'd4;

    capture_not_overwritten: assert property (@(posedge clk) disable iff (!reset_centre_n || !reset_seen)
        !(arrive && capture_full && !serial_take));

    words_arrive_together: assert property (@(posedge clk) disable iff (!reset_centre_n || !reset_seen)
        !(read_busy && dmp_valid != 4'b0000 && dmp_valid != 4'b1111));

    read_only_when_idle: assert property (@(posedge clk) disable iff (!reset_centre_n || !reset_seen)
        !(read_issue && !all_idle));

    credits_in_range: assert property (@(posedge clk) disable iff (!reset_centre_n || !reset_seen)
        credit_count <= CREDITS);

endmodule
