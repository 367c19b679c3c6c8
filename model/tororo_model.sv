// ============================================================================
// tororo_model.sv    Reference model of the correlator
// ============================================================================

package tororo_model_pkg;

    // ========================================================================
    // Sizes and codes
    // ========================================================================

    localparam int PARTS        = 4;
    localparam int PAIRS        = 64;
    localparam int WORDS        = 512;
    localparam int PRODUCTS     = 8;
    localparam int BLOCK_BEATS  = 512;
    localparam int DUMP_BEATS   = 6144;
    localparam int STATUS_BEATS = 4;
    localparam int REQUEST_LEAD = 4;
    localparam int STATUS_LIMIT = 32;
    localparam int DUMP_LIMIT   = 48;
    localparam int SWEEP_CYCLES = 512;
    localparam int BLANK_CYCLES = 520;
    localparam int SUM_MAX      = 8388607;
    localparam int SUM_MIN      = -8388608;

    localparam bit [7:0] TYPE_SAMPLE = 8'h01;
    localparam bit [7:0] TYPE_CONFIG = 8'h02;
    localparam bit [7:0] TYPE_DUMP   = 8'h03;
    localparam bit [7:0] TYPE_STATUS = 8'h04;

    localparam bit [1:0] TARGET_REGISTER = 2'd0;
    localparam bit [1:0] TARGET_PHASE    = 2'd1;
    localparam bit [1:0] TARGET_OFFSET   = 2'd2;

    localparam bit [15:0] REG_CONTROL    = 16'h0000;
    localparam bit [15:0] REG_SHIFT      = 16'h0001;
    localparam bit [15:0] REG_PRED_PHASE = 16'h0002;
    localparam bit [15:0] REG_PRED_DIFF1 = 16'h0003;
    localparam bit [15:0] REG_PRED_DIFF2 = 16'h0004;
    localparam bit [15:0] REG_PRED_DIFF3 = 16'h0005;

    typedef enum int {
        PACKET_NONE,
        PACKET_DUMP,
        PACKET_STATUS
    } packet_kind_t;

    // Status counters, in the order of the status packet
    typedef struct packed {
        bit [31:0] blanked;
        bit [31:0] dropped;
        bit [31:0] cfg_refused;
        bit [31:0] dump_refused;
        bit [31:0] status_refused;
        bit [31:0] stray;
    } counters_t;

    // ========================================================================
    // Model
    // ========================================================================

    class tororo_model;

        // Options
        int          phasor_bits;
        int          ready_settle;
        int          max_errors;

        // Results
        int          errors;
        longint      dump_cycles;
        int          dumps_done;
        int          status_done;
        longint      accumulated_beats;
        longint      dropped_beats;
        longint      saturated_sums;
        longint      clipped_values;
        bit [15:0]   shifts_used;

        // Phasors
        int          cosine [256];
        int          sine [256];

        // Registers and tables
        bit [1:0]    slot;
        bit          enable;
        bit [3:0]    shift;
        bit [31:0]   pred_phase;
        bit [31:0]   pred_diff1;
        bit [31:0]   pred_diff2;
        bit [31:0]   pred_diff3;
        bit [15:0]   offset [PARTS][PAIRS];
        bit [31:0]   phase_word [PARTS][256];
        bit          phase_known [256];
        int          sum [PARTS][WORDS][PRODUCTS];
        counters_t   count;

        // Reset and activation
        bit          started;
        bit          in_reset;
        longint      release_cycle;
        bit          activated;
        longint      activation_cycle;

        // Frame and block position
        bit          seen_header;
        bit [7:0]    frame_type;
        longint      beat_number;
        int          block_serial;
        bit          block_accumulated;
        bit [15:0]   block_phase [8];
        longint      last_sample_cycle;
        longint      short_frame_end;

        // Run of each partition
        int          run_block [PARTS];
        int          run_pair [PARTS];
        int          run_segments [PARTS];
        bit [2:0]    run_bin [PARTS];
        bit          run_dropped [PARTS];

        // Requests
        bit          dump_pending;
        bit          dump_started;
        longint      dump_request_cycle;
        longint      dump_done_cycle;
        bit [191:0]  dump_word [PARTS][WORDS];
        bit          status_waiting;
        bit [31:0]   status_tag;
        longint      status_request_cycle;
        counters_t   status_low;
        bit [7:0]    status_controls;
        bit          status_first;

        // Packet on the output
        packet_kind_t packet;
        int          packet_beat;
        longint      packet_first_cycle;
        bit          packet_full_ready;
        bit [31:0]   packet_tag;
        counters_t   packet_low;
        counters_t   packet_high;
        bit [7:0]    packet_controls;
        int          packet_ready_rule;
        longint      output_free_cycle;

        function new();
            phasor_bits  = 7;
            ready_settle = 530;
            max_errors   = 1;
            errors       = 0;
            dump_cycles  = -1;
            dumps_done   = 0;
            status_done  = 0;
            accumulated_beats = 0;
            dropped_beats     = 0;
            saturated_sums    = 0;
            clipped_values    = 0;
            shifts_used       = '0;
            started      = 1'b0;
            in_reset     = 1'b0;
            for (int index = 0; index < 256; index++) begin
                phase_known[index] = 1'b0;
                for (int part = 0; part < PARTS; part++)
                    phase_word[part][index] = '0;
            end
            set_phasor_bits(7);
            clear_state();
        endfunction

        // ====================================================================
        // Arithmetic
        // ====================================================================

        static function int round_away(real value);
            if (value >= 0.0)
                return $rtoi(value + 0.5);
            return -$rtoi(-value + 0.5);
        endfunction

        function void set_phasor_bits(int bits);
            real amplitude;
            real angle;
            phasor_bits = bits;
            amplitude   = real'((1 << (bits - 1)) - 1);
            for (int phase = 0; phase < 256; phase++) begin
                angle         = 2.0 * 3.14159265358979323846 * real'(phase) / 256.0;
                cosine[phase] = round_away(amplitude * $cos(angle));
                sine[phase]   = round_away(amplitude * $sin(angle));
            end
        endfunction

        function int requantize(int value, int shift_by);
            int result;
            if (shift_by == 0)
                result = value;
            else
                result = (value + (1 <<< (shift_by - 1))) >>> shift_by;
            if (result > 7 || result < -7)
                clipped_values++;
            if (result > 7)
                return 7;
            if (result < -7)
                return -7;
            return result;
        endfunction

        // Rotate one complex sample by a phase and requantize both parts
        function void rotate(int re, int im, bit [7:0] phase, int shift_by,
                             output int rot_re, output int rot_im);
            int c;
            int s;
            c      = cosine[phase];
            s      = sine[phase];
            rot_re = requantize(re * c - im * s, shift_by);
            rot_im = requantize(re * s + im * c, shift_by);
        endfunction

        // Four products of one lane: lane holds X re, X im, Y re, Y im
        function void detect(bit [31:0] lane, bit [15:0] phases, int shift_by,
                             output int xx, output int yy,
                             output int xy_re, output int xy_im);
            int xr;
            int xi;
            int yr;
            int yi;
            rotate(int'($signed(lane[7:0])), int'($signed(lane[15:8])),
                   phases[7:0], shift_by, xr, xi);
            rotate(int'($signed(lane[23:16])), int'($signed(lane[31:24])),
                   phases[15:8], shift_by, yr, yi);
            xx    = xr * xr + xi * xi;
            yy    = yr * yr + yi * yi;
            xy_re = xr * yr + xi * yi;
            xy_im = xi * yr - xr * yi;
        endfunction

        function int saturate_add(int total, int value);
            int result;
            result = total + value;
            if (result > SUM_MAX) begin
                saturated_sums++;
                return SUM_MAX;
            end
            if (result < SUM_MIN) begin
                saturated_sums++;
                return SUM_MIN;
            end
            return result;
        endfunction

        static function bit [31:0] bump(bit [31:0] counter, int amount);
            longint next;
            next = longint'(counter) + longint'(amount);
            if (next > 64'hFFFF_FFFF)
                return 32'hFFFF_FFFF;
            return next[31:0];
        endfunction

        function bit [191:0] pack_word(int part, int address);
            bit [191:0] word;
            for (int product = 0; product < PRODUCTS; product++) begin
                bit [31:0] value;
                value = sum[part][address][product];
                word[24 * product +: 24] = value[23:0];
            end
            return word;
        endfunction

        // ====================================================================
        // Errors
        // ====================================================================

        function void fail(longint cycle, string text);
            errors++;
            if (errors <= max_errors + 4)
                $display("BENCH FAIL cycle %0d: %s", cycle, text);
        endfunction

        // ====================================================================
        // Reset
        // ====================================================================

        function void clear_state();
            slot       = '0;
            enable     = 1'b0;
            shift      = '0;
            pred_phase = '0;
            pred_diff1 = '0;
            pred_diff2 = '0;
            pred_diff3 = '0;
            count      = '0;
            for (int part = 0; part < PARTS; part++) begin
                for (int pair = 0; pair < PAIRS; pair++)
                    offset[part][pair] = '0;
                for (int address = 0; address < WORDS; address++)
                    for (int product = 0; product < PRODUCTS; product++)
                        sum[part][address][product] = 0;
                run_block[part]    = -1;
                run_pair[part]     = -1;
                run_segments[part] = 0;
                run_bin[part]      = '0;
                run_dropped[part]  = 1'b0;
            end
            release_cycle     = 0;
            activated         = 1'b0;
            activation_cycle  = 0;
            seen_header       = 1'b0;
            frame_type        = '0;
            beat_number       = 0;
            block_serial      = 0;
            block_accumulated = 1'b0;
            last_sample_cycle = -100;
            short_frame_end   = -100;
            for (int time_sample = 0; time_sample < 8; time_sample++)
                block_phase[time_sample] = '0;
            dump_pending       = 1'b0;
            dump_started       = 1'b0;
            dump_request_cycle = 0;
            dump_done_cycle    = -1;
            status_waiting     = 1'b0;
            status_tag         = '0;
            status_request_cycle = 0;
            status_low         = '0;
            status_controls    = '0;
            status_first       = 1'b0;
            packet             = PACKET_NONE;
            packet_beat        = 0;
            packet_first_cycle = 0;
            packet_full_ready  = 1'b0;
            output_free_cycle  = 0;
        endfunction

        // ====================================================================
        // Input side, one call for every rising edge
        // ====================================================================

        function void step(longint cycle, bit rst_n, bit valid, bit frame,
                           bit [255:0] data);
            if (!rst_n) begin
                started  = 1'b1;
                in_reset = 1'b1;
                clear_state();
                return;
            end
            if (!started)
                return;
            if (in_reset) begin
                in_reset      = 1'b0;
                release_cycle = cycle;
            end
            if (!valid)
                return;
            if (frame)
                take_header(cycle, data);
            else if (seen_header && frame_type == TYPE_SAMPLE)
                take_sample(cycle, data);
            else
                count.stray = bump(count.stray, 1);
        endfunction

        function void take_header(longint cycle, bit [255:0] data);
            if (frame_type == TYPE_SAMPLE && beat_number > 0 && beat_number < 3)
                short_frame_end = last_sample_cycle;
            seen_header = 1'b1;
            frame_type  = data[7:0];
            beat_number = 0;
            case (data[7:0])
                TYPE_SAMPLE: ;
                TYPE_CONFIG: configure(cycle, data);
                TYPE_DUMP:   request_dump(cycle);
                TYPE_STATUS: request_status(cycle, data[63:32]);
                default:     count.stray = bump(count.stray, 1);
            endcase
        endfunction

        function void configure(longint cycle, bit [255:0] data);
            bit [1:0]  target;
            bit [15:0] address;
            bit [31:0] value;
            target  = data[9:8];
            address = data[31:16];
            value   = data[63:32];
            case (target)
                TARGET_REGISTER: begin
                    case (address)
                        REG_CONTROL: begin
                            slot   = value[1:0];
                            enable = value[8];
                            if (enable && !activated) begin
                                activated        = 1'b1;
                                activation_cycle = cycle;
                            end
                            if (status_waiting)
                                status_controls[{slot, enable}] = 1'b1;
                        end
                        REG_SHIFT:      shift      = value[3:0];
                        REG_PRED_PHASE: pred_phase = value;
                        REG_PRED_DIFF1: pred_diff1 = value;
                        REG_PRED_DIFF2: pred_diff2 = value;
                        REG_PRED_DIFF3: pred_diff3 = value;
                        default:        count.stray = bump(count.stray, 1);
                    endcase
                end
                TARGET_PHASE: begin
                    if (enable && address[7:6] == slot)
                        count.cfg_refused = bump(count.cfg_refused, 1);
                    else begin
                        for (int part = 0; part < PARTS; part++)
                            phase_word[part][address[7:0]] = data[128 + 32 * part +: 32];
                        phase_known[address[7:0]] = 1'b1;
                    end
                end
                TARGET_OFFSET: begin
                    for (int part = 0; part < PARTS; part++)
                        offset[part][address[5:0]] = data[128 + 32 * part +: 16];
                end
                default: count.stray = bump(count.stray, 1);
            endcase
        endfunction

        function void request_dump(longint cycle);
            if (dump_pending || cycle <= dump_done_cycle) begin
                count.dump_refused = bump(count.dump_refused, 1);
                return;
            end
            dump_pending       = 1'b1;
            dump_started       = 1'b0;
            dump_request_cycle = cycle;
            if (status_waiting)
                status_first = 1'b1;

            // Nothing accumulates from here to the last transfer, so the
            // words are taken now and cleared.
            for (int part = 0; part < PARTS; part++)
                for (int address = 0; address < WORDS; address++) begin
                    dump_word[part][address] = pack_word(part, address);
                    for (int product = 0; product < PRODUCTS; product++)
                        sum[part][address][product] = 0;
                end
        endfunction

        function longint earliest_dump_start();
            longint start;
            start = dump_request_cycle + REQUEST_LEAD;
            if (release_cycle + SWEEP_CYCLES > start)
                start = release_cycle + SWEEP_CYCLES;
            if (!activated)
                return 64'sd1 <<< 60;
            if (activation_cycle + 1 > start)
                start = activation_cycle + 1;
            return start;
        endfunction

        function void request_status(longint cycle, bit [31:0] tag);
            if (status_waiting) begin
                count.status_refused = bump(count.status_refused, 1);
                return;
            end
            status_waiting       = 1'b1;
            status_tag           = tag;
            status_request_cycle = cycle;
            status_low           = count;
            status_controls      = '0;
            status_controls[{slot, enable}] = 1'b1;

            // A dump that is waiting but cannot start for a while must let
            // this status packet go first. Close to its start either order is
            // accepted.
            status_first = dump_pending && !dump_started
                           && cycle + 8 <= earliest_dump_start();
        endfunction

        function void take_sample(longint cycle, bit [255:0] data);
            longint    number;
            int        time_sample;
            int        pair;
            bit [15:0] phase;
            number      = beat_number;
            beat_number = beat_number + 1;

            // A frame of one or two sample beats needs two cycles without a
            // sample beat behind it; the interface makes no promise otherwise
            if (number == 0 && cycle - short_frame_end < 3)
                fail(cycle, "bench error: a short sample frame is followed too closely");
            last_sample_cycle = cycle;
            time_sample = int'(number % 8);
            pair        = int'((number / 8) % PAIRS);

            // Blanking is decided at the first beat of each block
            if (number % BLOCK_BEATS == 0) begin
                block_serial++;
                block_accumulated = enable
                                    && cycle - release_cycle >= BLANK_CYCLES
                                    && !dump_pending
                                    && cycle > dump_done_cycle;
            end

            // Predictor steps on every sample beat of pair 0
            if (pair == 0) begin
                block_phase[time_sample] = pred_phase[31:16];
                pred_phase = pred_phase + pred_diff1;
                pred_diff1 = pred_diff1 + pred_diff2;
                pred_diff2 = pred_diff2 + pred_diff3;
            end
            phase = block_phase[time_sample];

            if (!block_accumulated) begin
                count.blanked = bump(count.blanked, 1);
                return;
            end
            accumulated_beats++;
            shifts_used[shift] = 1'b1;
            if (!phase_known[{slot, pair[5:0]}])
                fail(cycle, $sformatf("bench error: phase table slot %0d pair %0d used before it was written",
                                      slot, pair));

            for (int part = 0; part < PARTS; part++) begin
                bit [15:0] difference;
                bit [2:0]  bin;
                int        address;
                int        products [PRODUCTS];
                difference = phase - offset[part][pair];
                bin        = difference[15:13];

                // Segments of the run
                if (run_block[part] != block_serial || run_pair[part] != pair) begin
                    run_block[part]    = block_serial;
                    run_pair[part]     = pair;
                    run_segments[part] = 1;
                    run_bin[part]      = bin;
                    run_dropped[part]  = 1'b0;
                end else if (bin != run_bin[part]) begin
                    run_segments[part]++;
                    run_bin[part] = bin;
                end
                if (run_segments[part] >= 3)
                    run_dropped[part] = 1'b1;
                if (run_dropped[part]) begin
                    count.dropped = bump(count.dropped, 2);
                    dropped_beats++;
                    continue;
                end

                // Rotation, detection and accumulation of both lanes
                for (int lane = 0; lane < 2; lane++)
                    detect(data[64 * part + 32 * lane +: 32],
                           phase_word[part][{slot, pair[5:0]}][16 * lane +: 16],
                           int'(shift),
                           products[4 * lane + 0], products[4 * lane + 1],
                           products[4 * lane + 2], products[4 * lane + 3]);
                address = 8 * pair + int'(bin);
                for (int product = 0; product < PRODUCTS; product++)
                    sum[part][address][product] = saturate_add(sum[part][address][product],
                                                               products[product]);
            end
        endfunction

        // ====================================================================
        // Output side, one call for every rising edge out of reset
        // ====================================================================

        function void output_cycle(longint cycle, bit valid, bit ready,
                                   bit last, bit [63:0] data);
            if (!started)
                return;
            if (packet == PACKET_NONE) begin
                if (!valid) begin
                    check_deadlines(cycle);
                    return;
                end
                start_packet(cycle, data);
                if (packet == PACKET_NONE)
                    return;
            end
            if (!ready)
                packet_full_ready = 1'b0;
            if (!(valid && ready))
                return;
            if (packet == PACKET_DUMP)
                check_dump_beat(cycle, last, data);
            else
                check_status_beat(cycle, last, data);
        endfunction

        // With the output idle a status packet begins within 32 cycles of its
        // request, and a dump within 48 cycles of the cycle it could start
        function void check_deadlines(longint cycle);
            longint base;
            if (in_reset)
                return;
            if (status_waiting) begin
                base = status_request_cycle;
                if (output_free_cycle > base)
                    base = output_free_cycle;
                if (cycle == base + STATUS_LIMIT + 1)
                    fail(cycle, $sformatf("status packet requested at %0d has not begun", status_request_cycle));
            end else if (dump_pending && !dump_started && activated) begin
                base = dump_request_cycle;
                if (activation_cycle > base)
                    base = activation_cycle;
                if (release_cycle + ready_settle > base)
                    base = release_cycle + ready_settle;
                if (output_free_cycle > base)
                    base = output_free_cycle;
                if (cycle == base + DUMP_LIMIT + 1)
                    fail(cycle, $sformatf("dump requested at %0d has not begun", dump_request_cycle));
            end
        endfunction

        function bit looks_like_status(bit [63:0] data);
            return data[7:0] == TYPE_STATUS && data[31:12] == '0
                   && data[63:32] == status_tag;
        endfunction

        function void start_packet(longint cycle, bit [63:0] data);
            bit can_status;
            bit can_dump;
            can_status = status_waiting
                         && cycle >= status_request_cycle + REQUEST_LEAD;
            can_dump   = dump_pending && !dump_started
                         && cycle >= earliest_dump_start();
            if (can_status && can_dump) begin
                if (status_first || looks_like_status(data))
                    can_dump = 1'b0;
                else
                    can_status = 1'b0;
            end
            if (can_status) begin
                packet             = PACKET_STATUS;
                packet_tag         = status_tag;
                packet_low         = status_low;
                packet_high        = count;
                packet_controls    = status_controls;
                status_waiting     = 1'b0;
                status_first       = 1'b0;
                if (cycle < release_cycle + SWEEP_CYCLES)
                    packet_ready_rule = 0;
                else if (status_request_cycle >= release_cycle + ready_settle)
                    packet_ready_rule = 1;
                else
                    packet_ready_rule = 2;
            end else if (can_dump) begin
                packet       = PACKET_DUMP;
                dump_started = 1'b1;
            end else begin
                if (status_waiting)
                    fail(cycle, $sformatf("output packet began %0d cycles after its status request",
                                          cycle - status_request_cycle));
                else if (dump_pending && !dump_started)
                    fail(cycle, $sformatf("dump began before it may (request at %0d, reset released at %0d, slot activated: %0d)",
                                          dump_request_cycle, release_cycle, activated));
                else
                    fail(cycle, "out_valid high with no dump or status packet due");
                return;
            end
            packet_beat        = 0;
            packet_first_cycle = cycle;
            packet_full_ready  = 1'b1;
        endfunction

        function void check_dump_beat(longint cycle, bit last, bit [63:0] data);
            int         address;
            int         part;
            int         third;
            bit [63:0]  expected;
            address  = packet_beat / 12;
            part     = (packet_beat % 12) / 3;
            third    = packet_beat % 3;
            expected = dump_word[part][address][64 * third +: 64];
            if (data !== expected)
                fail(cycle, $sformatf("dump beat %0d (address %0d, partition %0d, bits %0d up): got %016h, expected %016h",
                                      packet_beat, address, part, 64 * third, data, expected));
            if (last !== (packet_beat == DUMP_BEATS - 1))
                fail(cycle, $sformatf("dump beat %0d: out_last is %0b", packet_beat, last));
            packet_beat++;
            if (packet_beat < DUMP_BEATS)
                return;

            // Last transfer
            if (packet_full_ready) begin
                dump_cycles = cycle - packet_first_cycle + 1;
                if (dump_cycles != DUMP_BEATS)
                    fail(cycle, $sformatf("dump at full out_ready took %0d cycles", dump_cycles));
            end
            dumps_done++;
            dump_pending    = 1'b0;
            dump_started    = 1'b0;
            dump_done_cycle = cycle;
            output_free_cycle = cycle;
            packet          = PACKET_NONE;
        endfunction

        function void check_counter(longint cycle, string name, bit [31:0] value,
                                    bit [31:0] low, bit [31:0] high);
            if (value < low || value > high)
                fail(cycle, $sformatf("status %s is %0d, expected %0d to %0d",
                                      name, value, low, high));
        endfunction

        function void check_status_beat(longint cycle, bit last, bit [63:0] data);
            case (packet_beat)
                0: begin
                    if (data[7:0] != TYPE_STATUS || data[31:12] != '0)
                        fail(cycle, $sformatf("status beat 0 is %016h", data));
                    if (data[63:32] != packet_tag)
                        fail(cycle, $sformatf("status tag %08h, expected %08h",
                                              data[63:32], packet_tag));
                    if (!packet_controls[data[11:9]])
                        fail(cycle, $sformatf("status ENABLE %0b SLOT %0d, allowed set %08b",
                                              data[9], data[11:10], packet_controls));
                    if (packet_ready_rule != 2 && data[8] != packet_ready_rule[0])
                        fail(cycle, $sformatf("status READY is %0b %0d cycles after reset",
                                              data[8], packet_first_cycle - release_cycle));
                end
                1: begin
                    check_counter(cycle, "BLANKED", data[31:0],
                                  packet_low.blanked, packet_high.blanked);
                    check_counter(cycle, "DROPPED", data[63:32],
                                  packet_low.dropped, packet_high.dropped);
                end
                2: begin
                    check_counter(cycle, "CFG_REFUSED", data[31:0],
                                  packet_low.cfg_refused, packet_high.cfg_refused);
                    check_counter(cycle, "DUMP_REFUSED", data[63:32],
                                  packet_low.dump_refused, packet_high.dump_refused);
                end
                default: begin
                    check_counter(cycle, "STATUS_REFUSED", data[31:0],
                                  packet_low.status_refused, packet_high.status_refused);
                    check_counter(cycle, "STRAY", data[63:32],
                                  packet_low.stray, packet_high.stray);
                end
            endcase
            if (last !== (packet_beat == STATUS_BEATS - 1))
                fail(cycle, $sformatf("status beat %0d: out_last is %0b", packet_beat, last));
            packet_beat++;
            if (packet_beat == STATUS_BEATS) begin
                status_done++;
                output_free_cycle = cycle;
                packet = PACKET_NONE;
            end
        endfunction

        // ====================================================================
        // Queries for the stimulus
        // ====================================================================

        function bit quiet();
            return !dump_pending && !status_waiting && packet == PACKET_NONE;
        endfunction

        function bit dumping();
            return packet == PACKET_DUMP;
        endfunction

    endclass

endpackage
