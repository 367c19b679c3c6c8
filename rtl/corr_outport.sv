// ============================================================================
// corr_outport.sv    Output skid buffer and register at the east pins
// ============================================================================

module corr_outport (
    input  logic        clk,
    input  logic        reset_east_n,
    input  logic        scan_en,

    input  logic        send_valid,
    input  logic        send_last,
    input  logic        send_end,
    input  logic [63:0] send_data,

    input  logic        out_ready,
    output logic        out_valid,
    output logic        out_last,
    output logic [63:0] out_data,

    output logic        credit_return,
    output logic        dump_end
);

    // Entries hold {end of dump, last, data}
    localparam int DEPTH = 4;

    logic [DEPTH-1:0][65:0] entry;
    logic [DEPTH-1:0]       entry_enable;
    logic [DEPTH-1:0]       entry_clk;
    logic [1:0]             write_pointer;
    logic [1:0]             read_pointer;
    logic [2:0]             fill;
    logic [65:0]            head;
    logic                   pop;
    logic                   hold_end;
    logic                   transfer;

    // ------------------------------------------------------------------------
    // Skid buffer
    // ------------------------------------------------------------------------

    for (genvar index = 0; index < DEPTH; index++) begin : g_entry
        assign entry_enable[index] = (send_valid && write_pointer == 2'(index)) || !reset_east_n;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (entry_enable[index]),
            .test_enable (scan_en),
            .gated_clk   (entry_clk[index])
        );

        logic [65:0] word;

        always_ff @(posedge entry_clk[index]) begin
            word <= {send_end, send_last, send_data};
        end

        assign entry[index] = word;
    end

    assign head = entry[read_pointer];

    always_ff @(posedge clk) begin
        if (!reset_east_n) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            fill          <= '0;
        end else begin
            write_pointer <= write_pointer + {1'b0, send_valid};
            read_pointer  <= read_pointer + {1'b0, pop};
            fill          <= fill + {2'b00, send_valid} - {2'b00, pop};
        end
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    // out_ready arrives late, so it drives only the output register, the
    // read side of the buffer and the two return flops.
    assign transfer = out_valid && out_ready;
    assign pop      = fill != 3'd0 && (!out_valid || out_ready);

    always_ff @(posedge clk) begin
        if (!reset_east_n) begin
            out_valid <= 1'b0;
        end else if (pop) begin
            out_valid <= 1'b1;
        end else if (out_ready) begin
            out_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_east_n) begin
            out_last <= 1'b0;
            hold_end <= 1'b0;
        end else if (pop) begin
            out_last <= head[64];
            hold_end <= head[65];
        end
    end

    always_ff @(posedge clk) begin
        if (pop) begin
            out_data <= head[63:0];
        end
    end

    // ------------------------------------------------------------------------
    // Returns to the band centre
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!reset_east_n) begin
            credit_return <= 1'b0;
            dump_end      <= 1'b0;
        end else begin
            credit_return <= pop;
            dump_end      <= transfer && hold_end;
        end
    end

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    // Assertions are judged only after four edges with reset low. A
    // simulation may start from a random state, and the reset pipeline
    // ahead of this register can show up to three random values first.
    logic [2:0] reset_edges = 3'd0;
    logic       reset_seen;

    always_ff @(posedge clk) begin
        if (!reset_east_n && reset_edges != 3'd4) begin
            reset_edges <= reset_edges + 3'd1;
        end
    end

    assign reset_seen = reset_edges == 3'd4;

    // The credits at the band centre must keep the buffer from overflowing
    no_overflow: assert property (@(posedge clk) disable iff (!reset_east_n || !reset_seen)
        !(send_valid && fill == 3'(DEPTH) && !pop));

endmodule
