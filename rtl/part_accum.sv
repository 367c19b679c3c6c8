// ============================================================================
// part_accum.sv    Accumulator read-modify-write, dump and clear sweep
// ============================================================================

module part_accum
    import corr_pkg::*;
(
    input  logic                              clk,
    input  logic                              rst_n,
    input  logic                              scan_en,

    // beat with its bin, two cycles after the input register
    input  logic                              beat_valid,
    input  logic [5:0]                        beat_pair,
    input  logic [2:0]                        beat_time,
    input  logic [2:0]                        beat_bin,

    // a beat is in the input register or the offset stage
    input  logic                              upstream_busy,

    // detected products, six cycles after the input register
    input  logic [WORD_SUMS*PRODUCT_BITS-1:0] products,

    // dump request, from the input register
    input  logic                              dump_read,
    input  logic [ADDR_BITS-1:0]              dump_addr,

    output logic                              dump_valid,
    output logic [WORD_BITS-1:0]              dump_data,
    output logic                              ready,
    output logic                              idle,
    output logic                              drop
);

    // ------------------------------------------------------------------------
    // Runs and segments
    // ------------------------------------------------------------------------

    logic [5:0] last_pair;
    logic [2:0] last_bin;
    logic       second_segment;
    logic       dropping;
    logic       new_run;
    logic       bin_change;
    logic       beat_drop;

    assign new_run    = beat_time == 3'd0 || beat_pair != last_pair;
    assign bin_change = beat_bin != last_bin;
    assign beat_drop  = !new_run && (dropping || (second_segment && bin_change));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            last_pair      <= '0;
            last_bin       <= '0;
            second_segment <= 1'b0;
            dropping       <= 1'b0;
        end else if (beat_valid) begin
            last_pair      <= beat_pair;
            last_bin       <= beat_bin;
            second_segment <= !new_run && (second_segment || bin_change);
            dropping       <= beat_drop;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            drop <= 1'b0;
        end else begin
            drop <= beat_valid && beat_drop;
        end
    end

    // ------------------------------------------------------------------------
    // Control pipeline: issue, read, fetch, add
    // ------------------------------------------------------------------------

    logic                 issue_valid;
    logic                 issue_start;
    logic [ADDR_BITS-1:0] issue_addr;
    logic                 read_valid;
    logic                 read_start;
    logic [ADDR_BITS-1:0] read_addr;
    logic                 fetch_valid;
    logic                 fetch_start;
    logic [ADDR_BITS-1:0] fetch_addr;
    logic                 add_valid;
    logic [ADDR_BITS-1:0] add_addr;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
            read_valid  <= 1'b0;
            fetch_valid <= 1'b0;
            add_valid   <= 1'b0;
        end else begin
            issue_valid <= beat_valid && !beat_drop;
            read_valid  <= issue_valid;
            fetch_valid <= read_valid;
            add_valid   <= fetch_valid;
        end
    end

    always_ff @(posedge clk) begin
        issue_start <= new_run || bin_change;
        issue_addr  <= {beat_pair, beat_bin};
        read_start  <= issue_start;
        read_addr   <= issue_addr;
        fetch_start <= read_start;
        fetch_addr  <= read_addr;
        add_addr    <= fetch_addr;
    end

    // ------------------------------------------------------------------------
    // Port registers at the macro pins
    // ------------------------------------------------------------------------

    // A segment start reads its word two cycles ahead of its add, and a dump
    // request reads its word in the same slot. Dumps come only while idle.
    logic                 port_read;
    logic                 port_dump;
    logic [ADDR_BITS-1:0] port_addr;
    logic                 read_done;
    logic                 dump_fetch;
    logic                 dump_hold;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            port_read  <= 1'b0;
            port_dump  <= 1'b0;
            read_done  <= 1'b0;
            dump_fetch <= 1'b0;
            dump_hold  <= 1'b0;
            dump_valid <= 1'b0;
        end else begin
            port_read  <= (issue_valid && issue_start) || dump_read;
            port_dump  <= dump_read;
            read_done  <= port_read;
            dump_fetch <= port_dump;
            dump_hold  <= dump_fetch;
            dump_valid <= dump_hold;
        end
    end

    always_ff @(posedge clk) begin
        port_addr <= dump_read ? dump_addr : issue_addr;
    end

    // ------------------------------------------------------------------------
    // Clear sweep after reset
    // ------------------------------------------------------------------------

    logic                 sweep_active;
    logic [ADDR_BITS-1:0] sweep_addr;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sweep_active <= 1'b1;
            sweep_addr   <= '0;
        end else if (sweep_active) begin
            sweep_active <= sweep_addr != '1;
            sweep_addr   <= sweep_addr + 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Port use and write queue
    // ------------------------------------------------------------------------

    // Sums wait in the write register at the macro pins, then in the two
    // queue entries (head older than tail). The last register keeps the word
    // written in the previous cycle.
    logic                 acc_valid;
    logic                 acc_fresh;
    logic [ADDR_BITS-1:0] acc_addr;
    logic [WORD_BITS-1:0] acc_word;
    logic                 write_valid;
    logic                 write_clear;
    logic [ADDR_BITS-1:0] write_addr;
    logic [WORD_BITS-1:0] write_word;
    logic                 head_valid;
    logic [ADDR_BITS-1:0] head_addr;
    logic [WORD_BITS-1:0] head_word;
    logic                 tail_valid;
    logic [ADDR_BITS-1:0] tail_addr;
    logic [WORD_BITS-1:0] tail_word;
    logic [WORD_BITS-1:0] last_word;

    logic                 clear_load;
    logic [ADDR_BITS-1:0] clear_addr;
    logic                 write_load;
    logic [ADDR_BITS-1:0] write_load_addr;
    logic                 write_from_queue;
    logic                 write_from_register;
    logic                 port_write;
    logic                 superseded;
    logic                 push;
    logic                 pop;
    logic                 head_load;
    logic                 head_from_tail;
    logic [ADDR_BITS-1:0] head_load_addr;
    logic                 tail_load;
    logic [ADDR_BITS-1:0] memory_addr;

    // Zeros are written for the sweep and after each dump read
    assign clear_load      = sweep_active || port_dump;
    assign clear_addr      = sweep_active ? sweep_addr : port_addr;
    assign write_load      = acc_fresh || clear_load;
    assign write_load_addr = clear_load ? clear_addr : acc_addr;

    // The queue is older than the write register, so it goes first
    assign write_from_queue    = !port_read && head_valid;
    assign write_from_register = !port_read && !head_valid && write_valid;
    assign port_write          = write_from_queue || write_from_register;

    // An unwritten sum that is about to be replaced goes to the queue, unless
    // the new sum is of the same word and already contains it.
    assign superseded = acc_fresh && acc_addr == write_addr;
    assign push       = write_valid && write_load && !write_from_register && !superseded;
    assign pop        = write_from_queue;

    assign head_load      = (pop && (tail_valid || push)) || (push && !head_valid);
    assign head_from_tail = pop && tail_valid;
    assign head_load_addr = head_from_tail ? tail_addr : write_addr;
    assign tail_load      = push && (pop ? tail_valid : head_valid);

    assign memory_addr = port_read ? port_addr : head_valid ? head_addr : write_addr;

    // ------------------------------------------------------------------------
    // Next state of the sums that a segment start may take
    // ------------------------------------------------------------------------

    logic                 acc_valid_next;
    logic [ADDR_BITS-1:0] acc_addr_next;
    logic                 write_valid_next;
    logic [ADDR_BITS-1:0] write_addr_next;
    logic                 head_valid_next;
    logic [ADDR_BITS-1:0] head_addr_next;
    logic                 tail_valid_next;
    logic [ADDR_BITS-1:0] tail_addr_next;

    assign acc_valid_next   = add_valid || (acc_valid && !clear_load);
    assign acc_addr_next    = add_valid ? add_addr : acc_addr;
    assign write_valid_next = write_load || (write_valid && !write_from_register);
    assign write_addr_next  = write_load ? write_load_addr : write_addr;
    assign head_valid_next  = pop ? (tail_valid || push) : (head_valid || push);
    assign head_addr_next   = head_load ? head_load_addr : head_addr;
    assign tail_valid_next  = pop ? (tail_valid && push) : (tail_valid || (push && head_valid));
    assign tail_addr_next   = tail_load ? write_addr : tail_addr;

    // ------------------------------------------------------------------------
    // Holding registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            acc_valid   <= 1'b0;
            acc_fresh   <= 1'b0;
            write_valid <= 1'b0;
            head_valid  <= 1'b0;
            tail_valid  <= 1'b0;
        end else begin
            acc_valid   <= acc_valid_next;
            acc_fresh   <= add_valid;
            write_valid <= write_valid_next;
            head_valid  <= head_valid_next;
            tail_valid  <= tail_valid_next;
        end
    end

    logic acc_clk;
    logic write_clk;
    logic head_clk;
    logic tail_clk;
    logic last_clk;

    clock_gate u_acc_gate (
        .clk         (clk),
        .enable      (add_valid || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (acc_clk)
    );

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_load || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    clock_gate u_tail_gate (
        .clk         (clk),
        .enable      (tail_load || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (tail_clk)
    );

    clock_gate u_last_gate (
        .clk         (clk),
        .enable      (port_write || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (last_clk)
    );

    logic [WORD_BITS-1:0] acc_next;
    logic [WORD_BITS-1:0] memory_write_data;

    always_ff @(posedge acc_clk) begin
        acc_addr <= add_addr;
        acc_word <= acc_next;
    end

    always_ff @(posedge write_clk) begin
        write_clear <= clear_load;
        write_addr  <= write_load_addr;
        write_word  <= clear_load ? '0 : acc_word;
    end

    always_ff @(posedge head_clk) begin
        head_addr <= head_load_addr;
        head_word <= head_from_tail ? tail_word : write_word;
    end

    always_ff @(posedge tail_clk) begin
        tail_addr <= write_addr;
        tail_word <= write_word;
    end

    // A word written in the cycle after its read is missing from the read
    // data, so it is kept here for one cycle.
    always_ff @(posedge last_clk) begin
        last_word <= memory_write_data;
    end

    // ------------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------------

    logic [WORD_BITS-1:0] memory_read_data;

    assign memory_write_data = head_valid ? head_word : write_word;

    for (genvar macro = 0; macro < 3; macro++) begin : g_macro
        sram_1p_512x64 u_sram (
            .clk    (clk),
            .enable (port_read || port_write),
            .write  (port_write),
            .addr   (memory_addr),
            .wdata  (memory_write_data[64*macro +: 64]),
            .rdata  (memory_read_data[64*macro +: 64])
        );
    end

    // ------------------------------------------------------------------------
    // Read register at the macro pins
    // ------------------------------------------------------------------------

    logic                 read_clk;
    logic [WORD_BITS-1:0] read_word;

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_done || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_word <= memory_read_data;
    end

    // ------------------------------------------------------------------------
    // Start value, newest source first
    // ------------------------------------------------------------------------

    // A continuing segment starts from the accumulator. A segment start takes
    // the newest unwritten sum of its word, and the read data only if none is
    // pending, so no read returns a stale word. The choice is made one cycle
    // ahead from the next state of each source, to keep the loop short.
    logic hit_acc;
    logic hit_write;
    logic hit_tail;
    logic hit_head;
    logic hit_last;
    logic take_acc;
    logic take_write;
    logic take_tail;
    logic take_head;
    logic take_last;
    logic take_read;

    assign hit_acc   = acc_valid_next && acc_addr_next == fetch_addr;
    assign hit_write = write_valid_next && write_addr_next == fetch_addr;
    assign hit_tail  = tail_valid_next && tail_addr_next == fetch_addr;
    assign hit_head  = head_valid_next && head_addr_next == fetch_addr;
    assign hit_last  = port_write && memory_addr == fetch_addr;

    always_ff @(posedge clk) begin
        take_acc   <= !fetch_start || hit_acc;
        take_write <= fetch_start && !hit_acc && hit_write;
        take_tail  <= fetch_start && !hit_acc && !hit_write && hit_tail;
        take_head  <= fetch_start && !hit_acc && !hit_write && !hit_tail && hit_head;
        take_last  <= fetch_start && !hit_acc && !hit_write && !hit_tail && !hit_head && hit_last;
        take_read  <= fetch_start && !hit_acc && !hit_write && !hit_tail && !hit_head && !hit_last;
    end

    logic [WORD_BITS-1:0] start_word;

    assign start_word = ({WORD_BITS{take_acc}}   & acc_word)
                      | ({WORD_BITS{take_write}} & write_word)
                      | ({WORD_BITS{take_tail}}  & tail_word)
                      | ({WORD_BITS{take_head}}  & head_word)
                      | ({WORD_BITS{take_last}}  & last_word)
                      | ({WORD_BITS{take_read}}  & read_word);

    // ------------------------------------------------------------------------
    // Accumulate and saturate
    // ------------------------------------------------------------------------

    for (genvar sum = 0; sum < WORD_SUMS; sum++) begin : g_add
        logic [SUM_BITS-1:0]     start;
        logic [PRODUCT_BITS-1:0] product;
        logic [SUM_BITS:0]       total;

        assign start   = start_word[SUM_BITS*sum +: SUM_BITS];
        assign product = products[PRODUCT_BITS*sum +: PRODUCT_BITS];
        assign total   = {start[SUM_BITS-1], start} + {{(SUM_BITS+1-PRODUCT_BITS){product[PRODUCT_BITS-1]}}, product};

        // An overflow saturates toward the sign of the true total
        assign acc_next[SUM_BITS*sum +: SUM_BITS] = (total[SUM_BITS] == total[SUM_BITS-1])
                                                  ? total[SUM_BITS-1:0]
                                                  : {total[SUM_BITS], {(SUM_BITS-1){!total[SUM_BITS]}}};
    end

    // ------------------------------------------------------------------------
    // Dump output
    // ------------------------------------------------------------------------

    logic dump_clk;

    clock_gate u_dump_gate (
        .clk         (clk),
        .enable      (dump_hold || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (dump_clk)
    );

    always_ff @(posedge dump_clk) begin
        dump_data <= read_word;
    end

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    // A clear waiting in the write register is no sample, so the partition
    // stays idle through a dump.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ready <= 1'b0;
            idle  <= 1'b0;
        end else begin
            ready <= ready || (!sweep_active && (!write_valid || write_from_register));
            idle  <= !(upstream_busy || beat_valid || issue_valid || read_valid || fetch_valid || add_valid
                       || acc_fresh || (write_valid && !write_clear) || head_valid);
        end
    end

    // ------------------------------------------------------------------------
    // Write deadline checks
    // ------------------------------------------------------------------------

    // Each waiting sum counts the cycles since its planned write. A sum that
    // replaces an unwritten one of its word inherits the older count.
    logic [2:0] write_age;
    logic [2:0] head_age;
    logic [2:0] tail_age;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_age <= '0;
            head_age  <= '0;
            tail_age  <= '0;
        end else begin
            if (write_load) begin
                write_age <= (write_valid && !write_from_register && superseded) ? write_age + 3'd1 : 3'd0;
            end else begin
                write_age <= write_age + 3'd1;
            end
            if (head_load) begin
                head_age <= head_from_tail ? tail_age + 3'd1 : write_age + 3'd1;
            end else begin
                head_age <= head_age + 3'd1;
            end
            if (tail_load) begin
                tail_age <= write_age + 3'd1;
            end else begin
                tail_age <= tail_age + 3'd1;
            end
        end
    end

    // Assertions are judged only after four edges with reset low. A
    // simulation may start from a random state, and the reset pipeline
    // ahead of this register can show up to three random values first.
    logic [2:0] reset_edges = 3'd0;
    logic       reset_seen;

    always_ff @(posedge clk) begin
        if (!rst_n && reset_edges != 3'd4) begin
            reset_edges <= reset_edges + 3'd1;
        end
    end

    assign reset_seen = reset_edges == 3'd4;

    queue_never_overflows: assert property (
        @(posedge clk) disable iff (!rst_n || !reset_seen) !(push && !pop && tail_valid)
    );

    register_write_in_time: assert property (
        @(posedge clk) disable iff (!rst_n || !reset_seen) !write_valid || write_age <= 3'd4
    );

    head_write_in_time: assert property (
        @(posedge clk) disable iff (!rst_n || !reset_seen) !head_valid || head_age <= 3'd4
    );

    tail_write_in_time: assert property (
        @(posedge clk) disable iff (!rst_n || !reset_seen) !tail_valid || tail_age <= 3'd4
    );

endmodule
