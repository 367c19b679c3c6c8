// ============================================================================
// part_phase.sv    Phase table and active slot
// ============================================================================

module part_phase
    import corr_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // configuration, from the input register
    input  logic        config_valid,
    input  logic [1:0]  config_target,
    input  logic [7:0]  config_addr,
    input  logic [31:0] config_data,

    // sample beat, from the input register
    input  logic        sample_valid,
    input  logic [5:0]  sample_pair,

    // phases of the beat, two cycles later
    output logic [31:0] phase
);

    // ------------------------------------------------------------------------
    // Active slot
    // ------------------------------------------------------------------------

    logic       slot_write;
    logic       slot_clk;
    logic [1:0] slot;

    assign slot_write = config_valid && config_target == TARGET_REGISTER && config_addr == REG_CONTROL;

    clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (slot_write || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
        if (!rst_n) begin
            slot <= '0;
        end else begin
            slot <= config_data[1:0];
        end
    end

    // ------------------------------------------------------------------------
    // Table
    // ------------------------------------------------------------------------

    logic        table_write;
    logic [31:0] table_data;

    // The slot is taken from its register before a CONTROL write in the same
    // cycle lands, so a write affects only later beats.
    assign table_write = config_valid && config_target == TARGET_PHASE;

    sram_2p_256x32 u_table (
        .clk        (clk),
        .read       (sample_valid),
        .read_addr  ({slot, sample_pair}),
        .read_data  (table_data),
        .write      (table_write),
        .write_addr (config_addr),
        .write_data (config_data)
    );

    // ------------------------------------------------------------------------
    // Read register at the macro pins
    // ------------------------------------------------------------------------

    logic read_done;
    logic phase_clk;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_done <= 1'b0;
        end else begin
            read_done <= sample_valid;
        end
    end

    clock_gate u_phase_gate (
        .clk         (clk),
        .enable      (read_done || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (phase_clk)
    );

    always_ff @(posedge phase_clk) begin
        phase <= table_data;
    end

endmodule
