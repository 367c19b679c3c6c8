// ============================================================================
// tororo_tb.sv    Self-checking top-level testbench
// ============================================================================

`timescale 1ns / 1ps

module tororo_tb;

    import tororo_model_pkg::*;

    // ========================================================================
    // Design
    // ========================================================================

    logic         clk       = 1'b0;
    logic         rst_n     = 1'b0;
    logic         in_valid  = 1'b0;
    logic         in_frame  = 1'b0;
    logic [255:0] in_data   = '0;
    logic         out_ready = 1'b0;
    logic         out_valid;
    logic         out_last;
    logic [63:0]  out_data;
    logic         scan_en   = 1'b0;
    logic [33:0]  scan_in   = '0;
    logic [33:0]  scan_out;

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
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // ========================================================================
    // Options
    // ========================================================================

    localparam int READY_ON     = 0;
    localparam int READY_OFF    = 1;
    localparam int READY_RANDOM = 2;
    localparam int READY_SWEEP  = 3;

    localparam int DATA_RANDOM  = 0;
    localparam int DATA_LARGE   = 1;
    localparam int DATA_SMALL   = 2;

    tororo_model model = new();
    string       test_name  = "workload";
    int          seed       = 1;
    real         period_ns  = 8.33;
    longint      cycle_limit = 40000;

    // ========================================================================
    // Random numbers
    // ========================================================================

    // A private generator keeps every run repeatable whatever $urandom does
    bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

    function automatic bit [31:0] random32();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 7;
        random_state ^= random_state << 17;
        return random_state[63:32];
    endfunction

    function automatic int below(int bound);
        return int'(random32() % bound);
    endfunction

    function automatic bit chance(int percent);
        return below(100) < percent;
    endfunction

    function automatic bit [255:0] random256();
        bit [255:0] value;
        for (int word = 0; word < 8; word++)
            value[32 * word +: 32] = random32();
        return value;
    endfunction

    // ========================================================================
    // Clock
    // ========================================================================

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", period_ns));
        void'($value$plusargs("max_errors=%d", model.max_errors));
        random_state = random_state ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
        if (random_state == 0)
            random_state = 64'h1;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    // ========================================================================
    // Monitor
    // ========================================================================

    longint      cycle = 0;
    int          reset_edges = 0;
    bit          hold_pending = 1'b0;
    bit          hold_last = 1'b0;
    bit [63:0]   hold_data = '0;

    task automatic finish_failed(string reason);
        $display("BENCH FAIL %s after %0d cycles (%0d errors)", reason, cycle, model.errors);
        $finish;
    endtask

    always @(posedge clk) begin
        cycle = cycle + 1;

        // Output held until it is taken
        if (model.started && hold_pending && reset_edges == 0
            && (out_valid !== 1'b1 || out_last !== hold_last || out_data !== hold_data))
            model.fail(cycle, "out_valid, out_last or out_data changed before the transfer");

        // Output against the model. Reset reaches the output stage three
        // cycles after the pin, so a packet may still move in the first four
        // edges of a reset; it is lost and not checked.
        if (!rst_n) begin
            reset_edges++;
            if (reset_edges > 4 && model.started && out_valid !== 1'b0)
                model.fail(cycle, $sformatf("out_valid is %b in cycle %0d of reset",
                                            out_valid, reset_edges));
        end else begin
            reset_edges = 0;
            if (model.started && out_valid === 1'bx)
                model.fail(cycle, "out_valid unknown after reset");
            model.output_cycle(cycle, out_valid, out_ready, out_last, out_data);
        end
        hold_pending = rst_n && out_valid && !out_ready;
        hold_last    = out_last;
        hold_data    = out_data;

        // Input into the model
        model.step(cycle, rst_n, in_valid, in_frame, in_data);

        if (model.errors >= model.max_errors)
            finish_failed("on a mismatch");
        if (cycle >= cycle_limit)
            finish_failed("on the watchdog");
    end

    // ========================================================================
    // Output readiness
    // ========================================================================

    int          ready_mode = READY_ON;
    int          stall_percent = 0;
    int          stall_longest = 1;
    int          stall_left = 0;
    int          swept_address = -1;
    longint      last_beat_edge = 0;
    int          sweep_length [10] = '{1, 2, 3, 4, 5, 6, 7, 9, 13, 20};

    always @(negedge clk) begin
        bit ready;
        int beat;
        beat = model.packet == PACKET_NONE ? 0 : model.packet_beat;
        if (stall_left > 0) begin
            stall_left--;
            ready = 1'b0;
        end else begin
            case (ready_mode)
                READY_OFF: ready = 1'b0;
                READY_RANDOM: begin
                    if (!out_valid)
                        ready = chance(50);
                    else if (chance(stall_percent)) begin
                        stall_left = below(stall_longest);
                        ready      = 1'b0;
                    end else
                        ready = 1'b1;
                end

                // Drop out_ready at beat offset (address mod 12) of every
                // address, with the length changing every 12 addresses
                READY_SWEEP: begin
                    ready = 1'b1;
                    if (out_valid && model.dumping() && beat / 12 != swept_address
                        && beat % 12 == (beat / 12) % 12) begin
                        swept_address = beat / 12;
                        stall_left    = sweep_length[(beat / 144) % 10] - 1;
                        ready         = 1'b0;
                    end
                end
                default: ready = 1'b1;
            endcase
        end

        // Hold the last beat of a dump until a chosen edge
        if (last_beat_edge != 0 && out_valid && model.dumping()
            && beat == DUMP_BEATS - 1)
            ready = cycle + 1 >= last_beat_edge;
        out_ready = ready;
    end

    // ========================================================================
    // Beats
    // ========================================================================

    longint      release_edge = 0;

    // Edge at which the next beat will be presented
    function automatic longint next_edge();
        return cycle + 2;
    endfunction

    task automatic put(bit valid, bit frame, bit [255:0] data);
        @(negedge clk);
        rst_n    = 1'b1;
        in_valid = valid;
        in_frame = frame;
        in_data  = data;
    endtask

    // Idle cycles carry random data and frame flags, which must be ignored
    task automatic idle(int cycles);
        bit [31:0] flags;
        repeat (cycles) begin
            flags = random32();
            put(1'b0, flags[0], random256());
        end
    endtask

    task automatic pad_to(longint target_edge);
        while (next_edge() < target_edge)
            idle(1);
    endtask

    // Random beats go in while reset is held, and must be ignored
    task automatic reset_for(int cycles);
        bit [31:0] flags;
        repeat (cycles) begin
            @(negedge clk);
            flags    = random32();
            rst_n    = 1'b0;
            in_valid = flags[0];
            in_frame = flags[1];
            in_data  = random256();
        end
        release_edge = next_edge();
        stall_left   = 0;
    endtask

    task automatic wait_blanking_end();
        pad_to(release_edge + BLANK_CYCLES);
    endtask

    // ========================================================================
    // Headers and configuration
    // ========================================================================

    function automatic bit [255:0] header(bit [7:0] kind);
        bit [255:0] beat;
        beat      = random256();
        beat[7:0] = kind;
        return beat;
    endfunction

    task automatic write_register(bit [15:0] address, bit [31:0] value);
        bit [255:0] beat;
        beat        = header(TYPE_CONFIG);
        beat[9:8]   = TARGET_REGISTER;
        beat[31:16] = address;
        beat[63:32] = value;
        put(1'b1, 1'b1, beat);
    endtask

    task automatic set_control(int slot, bit enable);
        bit [31:0] value;
        value      = random32();
        value[1:0] = slot[1:0];
        value[8]   = enable;
        write_register(REG_CONTROL, value);
    endtask

    task automatic set_shift(int shift);
        bit [31:0] value;
        value      = random32();
        value[3:0] = shift[3:0];
        write_register(REG_SHIFT, value);
    endtask

    task automatic set_predictor(bit [31:0] phase, bit [31:0] diff1,
                                 bit [31:0] diff2, bit [31:0] diff3);
        write_register(REG_PRED_PHASE, phase);
        write_register(REG_PRED_DIFF1, diff1);
        write_register(REG_PRED_DIFF2, diff2);
        write_register(REG_PRED_DIFF3, diff3);
    endtask

    // One word for each partition; ADDRESS bits above {slot, pair} are ignored
    task automatic write_phase(int slot, int pair, bit [127:0] words);
        bit [255:0] beat;
        beat          = header(TYPE_CONFIG);
        beat[9:8]     = TARGET_PHASE;
        beat[23:16]   = {slot[1:0], pair[5:0]};
        beat[255:128] = words;
        put(1'b1, 1'b1, beat);
    endtask

    task automatic write_offset(int pair, bit [63:0] offsets);
        bit [255:0] beat;
        beat        = header(TYPE_CONFIG);
        beat[9:8]   = TARGET_OFFSET;
        beat[21:16] = pair[5:0];
        for (int part = 0; part < PARTS; part++)
            beat[128 + 32 * part +: 16] = offsets[16 * part +: 16];
        put(1'b1, 1'b1, beat);
    endtask

    task automatic load_slot(int slot);
        for (int pair = 0; pair < PAIRS; pair++)
            write_phase(slot, pair, {random32(), random32(), random32(), random32()});
    endtask

    task automatic load_offsets();
        for (int pair = 0; pair < PAIRS; pair++)
            write_offset(pair, {random32(), random32()});
    endtask

    // Ignored and counted in STRAY
    task automatic send_bad_beats();
        bit [255:0] beat;
        put(1'b1, 1'b1, header(8'h00));
        put(1'b1, 1'b0, random256());
        put(1'b1, 1'b1, header(8'h05 + 8'(below(250))));
        put(1'b1, 1'b0, random256());
        write_register(16'h0006 + 16'(below(16'hFFF9)), random32());
        beat      = header(TYPE_CONFIG);
        beat[9:8] = 2'd3;
        put(1'b1, 1'b1, beat);
        put(1'b1, 1'b0, random256());
    endtask

    task automatic request_dump();
        put(1'b1, 1'b1, header(TYPE_DUMP));
    endtask

    task automatic request_status();
        put(1'b1, 1'b1, header(TYPE_STATUS));
    endtask

    // ========================================================================
    // Sample frames
    // ========================================================================

    function automatic bit [7:0] sample_byte(int style);
        bit [7:0] magnitude;
        bit [31:0] value;
        value = random32();
        case (style)
            DATA_LARGE: begin
                magnitude = 8'd100 + 8'(value[7:0] % 28);
                return value[8] ? -magnitude : magnitude;
            end
            DATA_SMALL: return {{4{value[3]}}, value[3:0]};
            default:    return value[7:0];
        endcase
    endfunction

    function automatic bit [255:0] sample_beat(int style);
        bit [255:0] beat;
        for (int field = 0; field < 32; field++)
            beat[8 * field +: 8] = sample_byte(style);
        return beat;
    endfunction

    task automatic send_samples(int beats, int gap_percent, int style);
        for (int beat = 0; beat < beats; beat++) begin
            if (gap_percent > 0 && chance(gap_percent))
                idle(1 + below(3));
            put(1'b1, 1'b0, sample_beat(style));
        end
    endtask

    // A frame of fewer than 3 beats leaves the accumulator port a cycle to
    // catch up, as the interface requires
    task automatic send_frame(int beats, int gap_percent, int style);
        put(1'b1, 1'b1, header(TYPE_SAMPLE));
        send_samples(beats, gap_percent, style);
        if (beats < 3)
            idle(1);
    endtask

    // ========================================================================
    // Waiting for the output
    // ========================================================================

    // The last beat put is presented at the next edge, so wait for that first
    task automatic drain(int limit);
        int waited;
        waited = 0;
        idle(1);
        while (!model.quiet()) begin
            idle(1);
            waited++;
            if (waited > limit)
                finish_failed("waiting for an output packet");
        end
    endtask

    task automatic check_status();
        int previous;
        previous = model.status_done;
        idle(2);
        request_status();
        drain(30000);
        if (model.status_done <= previous)
            model.fail(cycle, "bench error: no status packet came back");
    endtask

    // A status request is sent only where the document fixes its outcome
    function automatic bit status_request_safe();
        if (!model.status_waiting)
            return 1'b1;
        if (next_edge() < model.status_request_cycle + 2)
            return 1'b1;
        return model.dumping() && model.packet_beat < DUMP_BEATS - 300;
    endfunction

    task automatic finish_passed();
        ready_mode = READY_ON;
        drain(40000);
        check_status();
        idle(4);
        $display("FIGURE cycles %0d", cycle);
        $display("counts: %0d beats accumulated, %0d dropped, %0d dumps, %0d status packets, %0d sums saturated, %0d values clipped, shifts %016b",
                 model.accumulated_beats, model.dropped_beats, model.dumps_done,
                 model.status_done, model.saturated_sums, model.clipped_values,
                 model.shifts_used);
        if (model.errors != 0)
            finish_failed("with errors");
        $display("BENCH PASS");
        $finish;
    endtask

    // ========================================================================
    // Common start
    // ========================================================================

    task automatic start_up(int reset_cycles, bit [3:0] slots, int slot, int shift,
                            bit [31:0] phase, bit [31:0] diff1, bit [31:0] diff2,
                            bit [31:0] diff3);
        reset_for(reset_cycles);
        for (int index = 0; index < 4; index++)
            if (slots[index])
                load_slot(index);
        load_offsets();
        set_shift(shift);
        set_predictor(phase, diff1, diff2, diff3);
        set_control(slot, 1'b1);
        wait_blanking_end();
    endtask

    // Phase step per sample for a pulse period of the given samples
    function automatic bit [31:0] step_for_period(int samples);
        return 32'(64'h1_0000_0000 / 64'(samples));
    endfunction

    // ========================================================================
    // Sustained workload
    // ========================================================================

    task automatic test_workload();
        longint first_edge;
        longint last_edge;
        longint beats_before;
        counters_t counts_before;
        real samples_per_cycle;
        int slot;

        // Real traffic: pulse period 80 to 400 samples, no bin change twice in a run
        slot = below(4);
        start_up(4, 4'b0001 << slot, slot, 9 + below(2), random32(),
                 step_for_period(80 + below(320)), 32'(below(2048)) - 32'd1024, 32'd0);
        check_status();

        // Back-to-back sample frames, in_valid high in every cycle
        beats_before  = model.accumulated_beats;
        counts_before = model.count;
        first_edge    = next_edge();
        for (int frame = 0; frame < 2; frame++)
            send_frame(2 * BLOCK_BEATS, 0, DATA_RANDOM);
        last_edge = next_edge() - 1;
        idle(16);
        check_status();
        if (model.count.blanked != counts_before.blanked
            || model.count.dropped != counts_before.dropped
            || model.accumulated_beats - beats_before != 4 * BLOCK_BEATS)
            model.fail(cycle, "workload window was not accumulated whole");
        samples_per_cycle = 8.0 * real'(model.accumulated_beats - beats_before)
                            / real'(last_edge - first_edge + 1);
        $display("FIGURE samples_per_cycle %0.3f", samples_per_cycle);

        // Dump at full out_ready
        ready_mode = READY_ON;
        request_dump();
        drain(7000);
        $display("FIGURE dump_cycles %0d", model.dump_cycles);
        if (model.dump_cycles != DUMP_BEATS)
            model.fail(cycle, "no dump at full out_ready was measured");
        finish_passed();
    endtask

    // ========================================================================
    // Gate changes at every position of a run
    // ========================================================================

    // Consecutive entries cover every ordered pair of edge positions 0 to 7,
    // where 0 is a run without a bin change.
    int edge_sequence [64];

    function automatic void build_edge_sequence();
        int index;
        index = 0;
        for (int first = 0; first < 8; first++) begin
            edge_sequence[index++] = first;
            for (int second = first + 1; second < 8; second++) begin
                edge_sequence[index++] = first;
                edge_sequence[index++] = second;
            end
        end
    endfunction

    task automatic test_gate_edges();
        bit [31:0] phase;
        bit [15:0] start;
        bit [63:0] offsets;
        int        position;
        bit [15:0] base;
        bit [2:0]  top_bits [PAIRS][PARTS];

        start_up(4, 4'b0001, 0, 10, 32'd0, 32'd0, 32'd0, 32'd0);
        check_status();

        // With 1024 per sample each block moves exactly one bin, so every
        // block repeats the edge pattern set here.
        build_edge_sequence();
        phase = random32();
        start = phase[31:16];
        for (int pair = 0; pair < PAIRS; pair++) begin
            for (int part = 0; part < PARTS; part++) begin
                position = edge_sequence[(pair + 16 * part) % 64];
                base     = 16'(8192 - 1024 * position + below(1024) + 8192 * below(8));
                if (position == 0)
                    base = 16'(below(1024) + 8192 * below(8));
                offsets[16 * part +: 16] = start - base;
            end
            write_offset(pair, offsets);
        end
        set_predictor(phase, 32'h0400_0000, 32'd0, 32'd0);
        send_frame(2 * BLOCK_BEATS, 0, DATA_RANDOM);
        send_frame(BLOCK_BEATS, 8, DATA_RANDOM);
        idle(16);
        check_status();

        // Two and more bin changes in a run: the third segment is dropped
        set_predictor(random32(), 32'h0800_0000, 32'd0, 32'd0);
        send_frame(BLOCK_BEATS, 0, DATA_RANDOM);
        set_predictor(random32(), 32'h0C00_0000, 32'd0, 32'd0);
        send_frame(BLOCK_BEATS, 0, DATA_RANDOM);
        set_predictor(random32(), 32'h0300_0000, 32'h0010_0000, 32'h0000_1000);
        send_frame(BLOCK_BEATS, 4, DATA_RANDOM);
        idle(16);
        check_status();
        if (model.dropped_beats == 0)
            model.fail(cycle, "bench error: the segment rule was not exercised");

        // A steady phase one step from a bin edge for every offset, so that
        // any offset bit lost moves the bin (rounds 0 and 1) or any bit
        // gained does (rounds 2 and 3). The top bits are complemented
        // between rounds.
        for (int round = 0; round < 4; round++) begin
            bit [15:0] phase_top;
            phase_top = {3'(below(8)), round < 2 ? 13'h1FFE : 13'h0000};
            for (int pair = 0; pair < PAIRS; pair++) begin
                for (int part = 0; part < PARTS; part++) begin
                    if (round % 2 == 0)
                        top_bits[pair][part] = 3'(below(8));
                    else
                        top_bits[pair][part] = ~top_bits[pair][part];
                    offsets[16 * part +: 16] = {top_bits[pair][part],
                                                round < 2 ? 13'h1FFF : 13'h0000};
                end
                write_offset(pair, offsets);
            end
            set_predictor({phase_top, 16'(random32())}, 32'd0, 32'd0, 32'd0);
            send_frame(BLOCK_BEATS, 0, DATA_RANDOM);
        end
        idle(16);
        check_status();

        request_dump();
        drain(7000);
        finish_passed();
    endtask

    // ========================================================================
    // Truncated frames, shifts and slots
    // ========================================================================

    // Offsets of the four partitions that put (phase - offset) mod 8192 in
    // [0, spread) for the given phase, with random bins
    function automatic bit [63:0] edge_offsets(bit [15:0] phase, int spread);
        bit [63:0] offsets;
        for (int part = 0; part < PARTS; part++)
            offsets[16 * part +: 16] = phase - 16'(below(spread)) - 16'(8192 * below(8));
        return offsets;
    endfunction

    task automatic test_frames();
        int        lengths [8] = '{9, 15, 100, 511, 512, 513, 0, 64};
        int        cut_pairs [9] = '{1, 2, 3, 4, 33, 40, 47, 55, 63};
        bit [31:0] phase;
        bit [15:0] start;

        // Slow phase, so that a truncated run and the next one share a bin
        start_up(4, 4'b1111, 1, 6, random32(), 32'h0010_0000, 32'd0, 32'd0);

        // Truncated in the first run, the next header at once
        for (int beats = 1; beats <= 8; beats++)
            send_frame(beats, 0, DATA_RANDOM);
        send_frame(BLOCK_BEATS, 0, DATA_RANDOM);
        idle(12);
        check_status();

        // Truncated at other places, some inside a gap
        foreach (lengths[index]) begin
            send_frame(lengths[index], index % 2 == 0 ? 0 : 10, DATA_RANDOM);
            if (index % 3 == 2)
                idle(1 + below(4));
        end

        // Cut by a configuration packet, then a new frame at once
        send_frame(3, 0, DATA_RANDOM);
        set_shift(7);
        send_frame(5, 0, DATA_RANDOM);
        set_control(2, 1'b1);
        send_frame(20, 0, DATA_RANDOM);
        send_frame(0, 0, DATA_RANDOM);
        send_frame(30, 0, DATA_RANDOM);

        // Every shift, each slot, large samples for the requantizer limits
        for (int shift = 0; shift < 16; shift++) begin
            set_shift(shift);
            if (shift % 4 == 0)
                set_control(shift / 4, 1'b1);
            send_frame(40, shift % 5 == 0 ? 10 : 0, shift < 9 ? DATA_LARGE : DATA_RANDOM);
            send_frame(16, 0, DATA_SMALL);
        end
        // Bin changes in truncated frames keep the write queue and its
        // forwarding busy, in low and high pairs
        set_shift(9);
        set_predictor(random32(), 32'h0400_0000, 32'd0, 32'd0);
        for (int frame = 0; frame < 40; frame++) begin
            send_frame(below(5) < 3 ? 3 + below(22) : 260 + below(150),
                       below(4) == 0 ? 5 : 0, DATA_RANDOM);
            if (chance(30))
                idle(1 + below(3));
        end
        // Frames of 3 beats with a bin change in most of them keep the
        // accumulator port busy in every cycle
        set_predictor(random32(), 32'h1000_0000, 32'd0, 32'd0);
        for (int frame = 0; frame < 150; frame++)
            send_frame(3, 0, DATA_RANDOM);

        // The same two words again and again, from a repeated phase
        phase = random32();
        for (int frame = 0; frame < 120; frame++) begin
            set_predictor(phase, 32'h1000_0000, 32'd0, 32'd0);
            send_frame(3 + below(3), 0, DATA_RANDOM);
            if (frame % 7 == 6)
                phase = random32();
        end

        // Four segment starts in five cycles fill both queue entries: every
        // run has its bin edge at t4, pair k at t1, and the frame is cut after
        // pair k's second beat. The next frame goes back to pair 0's last
        // word and changes bin at t1. The step is 1536 per sample.
        start = 16'(random32());
        for (int pair = 0; pair < PAIRS; pair++)
            write_offset(pair, edge_offsets(start + 16'(9 * 1536), 1024));
        foreach (cut_pairs[index]) begin
            write_offset(cut_pairs[index], edge_offsets(start + 16'(1536), 1536));
            for (int repeat_count = 0; repeat_count < 2; repeat_count++) begin
                set_predictor({start, 16'(random32())}, 32'h0600_0000, 32'd0, 32'd0);
                send_frame(8 * cut_pairs[index] + 2, 0, DATA_RANDOM);
                send_frame(3 + below(3), 0, DATA_RANDOM);
            end
            write_offset(cut_pairs[index], edge_offsets(start + 16'(9 * 1536), 1024));
        end

        set_control(3, 1'b1);
        set_shift(0);
        send_frame(BLOCK_BEATS, 0, DATA_LARGE);
        idle(16);
        check_status();

        ready_mode    = READY_RANDOM;
        stall_percent = 5;
        stall_longest = 7;
        request_dump();
        drain(9000);
        finish_passed();
    endtask

    // ========================================================================
    // Output stalls and the end of blanking
    // ========================================================================

    // Streams a frame through a dump and holds the dump's last beat until a
    // block start plus hold_shift, then streams one more block.
    task automatic stream_through_dump(int hold_shift);
        longint target;
        longint block_start;
        int     beat;
        target      = 0;
        block_start = 0;
        beat        = 0;
        put(1'b1, 1'b1, header(TYPE_SAMPLE));
        while (target == 0 || next_edge() < target + 2 * BLOCK_BEATS) begin
            if (beat % BLOCK_BEATS == 0)
                block_start = next_edge();
            if (target == 0 && model.dumping()
                && model.packet_beat >= DUMP_BEATS - 120) begin
                target = block_start + BLOCK_BEATS;
                if (target - next_edge() < 350)
                    target += BLOCK_BEATS;
                last_beat_edge = target + hold_shift;
            end
            put(1'b1, 1'b0, sample_beat(DATA_RANDOM));
            beat++;
            if (beat > 40 * BLOCK_BEATS)
                break;
        end
        if (target == 0 || model.dump_done_cycle != target + hold_shift)
            model.fail(cycle, $sformatf("bench error: last dump transfer at %0d, wanted %0d",
                                        model.dump_done_cycle, target + hold_shift));
        last_beat_edge = 0;
    endtask

    task automatic test_stalls();
        start_up(4, 4'b0100, 2, 8, random32(), step_for_period(90), 32'd0, 32'd0);
        send_frame(BLOCK_BEATS, 0, DATA_RANDOM);

        // Stalls at every beat offset of an address, lengths 1 to 20; the
        // block that starts with the last transfer is still blanked
        ready_mode = READY_SWEEP;
        request_dump();
        stream_through_dump(0);
        idle(16);
        check_status();

        // Random stalls of 1 to 7 cycles; the last transfer one cycle
        // before a block start lets that block in
        ready_mode    = READY_RANDOM;
        stall_percent = 6;
        stall_longest = 7;
        request_dump();
        stream_through_dump(-1);
        idle(16);
        check_status();
        request_dump();
        drain(9000);
        finish_passed();
    endtask

    // ========================================================================
    // Requests that meet
    // ========================================================================

    task automatic test_order();
        longint hold_edge;

        // A slot activated before a reset must not count after it
        reset_for(4);
        set_control(0, 1'b1);
        put(1'b1, 1'b1, header(TYPE_SAMPLE));
        reset_for(4);

        // Stray beats in the first cycles after reset, then two status
        // requests back to back: the second is refused
        put(1'b1, 1'b0, random256());
        put(1'b1, 1'b0, random256());
        request_status();
        request_status();
        send_bad_beats();
        drain(100);

        // A dump before READY is held; a status request behind it goes first
        request_dump();
        idle(3);
        request_status();
        request_dump();
        load_slot(0);
        load_slot(1);
        load_slot(2);
        load_slot(3);
        load_offsets();
        set_shift(5);
        set_predictor(random32(), step_for_period(120), 32'd0, 32'd0);
        send_frame(40, 10, DATA_RANDOM);

        // The slot is activated after READY, so the dump waits for it
        pad_to(release_edge + BLANK_CYCLES + 40);
        set_control(2, 1'b1);

        // Refused: the active slot; made: another slot
        write_phase(2, 7, {random32(), random32(), random32(), random32()});
        write_phase(1, 9, {random32(), random32(), random32(), random32()});
        send_frame(30, 0, DATA_RANDOM);

        // During the held dump, which carries only cleared words
        ready_mode    = READY_RANDOM;
        stall_percent = 3;
        stall_longest = 5;
        while (!model.dumping())
            idle(1);
        idle(20);
        request_status();
        request_status();
        request_dump();
        send_frame(600, 5, DATA_RANDOM);
        write_phase(2, 11, {random32(), random32(), random32(), random32()});
        set_control(1, 1'b1);
        write_phase(2, 12, {random32(), random32(), random32(), random32()});
        write_phase(1, 13, {random32(), random32(), random32(), random32()});
        send_bad_beats();

        // A dump request in the cycle of the last transfer is refused
        while (!(model.dumping() && model.packet_beat >= DUMP_BEATS - 40))
            idle(1);
        hold_edge      = next_edge() + 60;
        last_beat_edge = hold_edge;
        pad_to(hold_edge);
        request_dump();
        idle(1);
        if (model.dump_done_cycle != hold_edge)
            model.fail(cycle, "bench error: the last dump transfer moved");
        last_beat_edge = 0;
        ready_mode     = READY_ON;
        drain(100);

        // A status request while a packet is held waits; a further one is refused
        ready_mode = READY_OFF;
        request_status();
        while (!out_valid)
            idle(1);
        idle(3);
        request_status();
        request_status();
        idle(5);
        ready_mode = READY_ON;
        drain(100);

        // Accumulation with gaps inside runs, then a status request that
        // waits in front of a dump request
        wait_blanking_end();
        send_frame(BLOCK_BEATS, 15, DATA_RANDOM);
        set_control(2, 1'b1);
        send_frame(BLOCK_BEATS, 15, DATA_RANDOM);
        idle(16);
        request_status();
        request_dump();
        ready_mode    = READY_RANDOM;
        stall_percent = 4;
        stall_longest = 7;
        drain(9000);
        finish_passed();
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    function automatic int random_length();
        case (below(10))
            0, 1, 2, 3: return 1 + below(64);
            4, 5, 6:    return 65 + below(240);
            7:          return BLOCK_BEATS;
            default:    return BLOCK_BEATS + below(600);
        endcase
    endfunction

    // Short frames with fast bin changes and gaps, which load the write queue
    task automatic send_burst();
        bit [31:0] steps [4] = '{32'h0400_0000, 32'h0600_0000, 32'h0A00_0000, 32'h1000_0000};
        write_register(REG_PRED_DIFF1, steps[below(4)]);
        for (int frame = 0; frame < 10; frame++) begin
            send_frame(3 + below(38), 10, DATA_RANDOM);
            if (chance(20))
                idle(1);
        end
    endtask

    task automatic random_traffic(int cycles, bit allow_dumps);
        longint stop;
        int     action;
        stop = next_edge() + cycles;
        while (next_edge() < stop) begin
            action = below(100);
            if (action < 35)
                send_frame(random_length(), below(3) == 0 ? 20 : 0, below(4));
            else if (action < 43)
                set_control(below(4), below(10) != 0);
            else if (action < 47)
                set_shift(below(16));
            else if (action < 51)
                write_register(REG_PRED_PHASE + 16'(below(4)), random32());
            else if (action < 59)
                write_phase(below(4), below(64), {random32(), random32(), random32(), random32()});
            else if (action < 64)
                write_offset(below(64), {random32(), random32()});
            else if (action < 76) begin
                if (status_request_safe())
                    request_status();
            end else if (action < 79) begin
                if (allow_dumps || model.dump_pending)
                    request_dump();
            end else if (action < 84)
                send_bad_beats();
            else if (action < 90)
                send_burst();
            else
                idle(1 + below(20));
        end
    endtask

    task automatic test_reset();
        longint edge_at;

        // First cycle after reset: a phase table write
        start_up(4 + below(4), 4'b1111, below(4), 6 + below(4), random32(),
                 step_for_period(70 + below(200)), 32'd0, 32'd0);
        send_frame(BLOCK_BEATS, 0, DATA_RANDOM);
        random_traffic(800, 1'b0);

        // Reset in the middle of a dump
        ready_mode    = READY_RANDOM;
        stall_percent = 5;
        stall_longest = 7;
        if (!model.dump_pending)
            request_dump();
        while (!model.dumping())
            idle(1);
        idle(50 + below(1500));
        request_status();
        idle(1 + below(40));
        reset_for(4);

        // First cycle after reset: a status request (READY 0, counts cleared);
        // then activation and a sample frame at once, through the sweep.
        // The block at 519 cycles after reset is blanked, the one at 520 is not.
        request_status();
        set_control(below(4), 1'b1);
        send_frame(BLOCK_BEATS + 3, 0, DATA_RANDOM);
        edge_at = release_edge + BLANK_CYCLES - 1 + seed % 2;
        pad_to(edge_at - 1);
        send_frame(3 * BLOCK_BEATS / 2, 0, DATA_RANDOM);
        idle(16);
        check_status();

        // Reset in the middle of a status packet, with transfers in the
        // first cycles of reset; the requests behind it are lost
        ready_mode = READY_OFF;
        request_status();
        while (!out_valid)
            idle(1);
        idle(2);
        request_status();
        request_dump();
        idle(2);
        ready_mode = READY_ON;
        @(negedge clk);
        rst_n = 1'b0;
        reset_for(3);

        // First cycle after reset: a configuration write
        write_register(REG_PRED_DIFF1, step_for_period(100 + below(100)));
        set_control(below(4), 1'b1);
        random_traffic(600, 1'b0);

        // A 4-cycle reset after random traffic, with samples and queued
        // writes still in the pipeline
        ready_mode    = READY_RANDOM;
        stall_percent = 5;
        stall_longest = 4;
        random_traffic(300 + below(900), 1'b0);
        set_control(below(4), 1'b1);
        set_predictor(random32(), 32'h0400_0000, 32'd0, 32'd0);
        send_frame(20 + below(500), 0, DATA_RANDOM);
        reset_for(4);

        // Beats before the first header are stray. Offsets, shift and
        // predictor keep their cleared values, except the first difference.
        put(1'b1, 1'b0, random256());
        put(1'b1, 1'b0, random256());
        set_control(below(4), 1'b1);
        write_register(REG_PRED_DIFF1, step_for_period(100 + below(100)));
        wait_blanking_end();
        send_frame(2 * BLOCK_BEATS, 0, DATA_RANDOM);
        idle(16);
        check_status();
        request_dump();
        drain(9000);
        finish_passed();
    endtask

    // ========================================================================
    // Saturation of the sums
    // ========================================================================

    // X = (7, 7) and Y = (7, 0) after rotation give XX 98, YY 49 and XY
    // 49 + 49j, so every sum of a word passes its limit after about 171,200
    // samples. Frames of one run of pair 0 add 8 samples to the same word
    // every 9 cycles. Lane 0 grows positive and lane 1 negative in partitions
    // 0 and 1, the other way round in 2 and 3. Reversed beats negate Y.
    function automatic bit [255:0] saturating_beat(bit reverse);
        bit [7:0]   high;
        bit [7:0]   low;
        bit [31:0]  rising;
        bit [31:0]  falling;
        bit [255:0] beat;
        high    = 8'sd127;
        low     = -8'sd127;
        rising  = reverse ? {8'd0, low, high, high} : {8'd0, high, high, high};
        falling = reverse ? {8'd0, high, high, high} : {8'd0, low, high, high};
        for (int part = 0; part < PARTS; part++)
            beat[64 * part +: 64] = part < 2 ? {falling, rising} : {rising, falling};
        return beat;
    endfunction

    task automatic test_saturate();
        start_up(4, 4'b0011, 0, 0, 32'd0, 32'd0, 32'd0, 32'd0);
        write_phase(1, 0, 128'd0);
        set_control(1, 1'b1);
        for (int frame = 0; frame < 21500; frame++) begin
            put(1'b1, 1'b1, header(TYPE_SAMPLE));
            for (int beat = 0; beat < 8; beat++)
                put(1'b1, 1'b0, saturating_beat(1'b0));
        end
        send_frame(8, 0, DATA_RANDOM);

        // Down from the limit
        for (int frame = 0; frame < 20; frame++) begin
            put(1'b1, 1'b1, header(TYPE_SAMPLE));
            for (int beat = 0; beat < 8; beat++)
                put(1'b1, 1'b0, saturating_beat(1'b1));
        end
        idle(16);
        check_status();
        if (model.saturated_sums == 0)
            model.fail(cycle, "bench error: no sum reached its limit");
        request_dump();
        drain(7000);
        finish_passed();
    endtask

    // ========================================================================
    // Random traffic
    // ========================================================================

    task automatic test_random();
        bit [31:0] diff1;
        bit [31:0] diff2;
        bit [31:0] diff3;
        case (below(3))
            0: begin
                diff1 = step_for_period(64 + below(400));
                diff2 = 32'(below(4096)) - 32'd2048;
                diff3 = 32'(below(16)) - 32'd8;
            end
            1: begin
                diff1 = step_for_period(20 + below(60));
                diff2 = 32'(below(1 << 20)) - 32'd524288;
                diff3 = 32'(below(256)) - 32'd128;
            end
            default: begin
                diff1 = random32();
                diff2 = random32();
                diff3 = random32();
            end
        endcase
        start_up(4 + below(3), 4'b1111, below(4), below(16), random32(),
                 diff1, diff2, diff3);
        ready_mode    = READY_RANDOM;
        stall_percent = 2 + below(8);
        stall_longest = 1 + below(12);
        random_traffic(3000, 1'b0);

        // Traffic goes on through the dump, blanked
        request_dump();
        while (model.dump_pending)
            random_traffic(50, 1'b0);
        finish_passed();
    endtask

    // ========================================================================
    // Run
    // ========================================================================

    initial begin
        @(negedge clk);
        case (test_name)
            "workload":   begin cycle_limit = 12000; test_workload();   end
            "gate_edges": begin cycle_limit = 18000; test_gate_edges(); end
            "frames":     begin cycle_limit = 36000; test_frames();     end
            "stalls":     begin cycle_limit = 40000; test_stalls();     end
            "order":      begin cycle_limit = 22000; test_order();      end
            "reset":      begin cycle_limit = 20000; test_reset();      end
            "saturate":   begin cycle_limit = 210000; test_saturate();  end
            "random":     begin cycle_limit = 26000; test_random();     end
            default:      finish_failed($sformatf("with unknown test '%s'", test_name));
        endcase
    end

endmodule
