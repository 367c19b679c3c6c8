// ============================================================================
// clock_gate_cell.sv    Model of the kit's scan clock gate
// ============================================================================

// The kit's own model is built on a primitive that Verilator cannot read.
module sg13g2_slgcp_1 (
    output logic GCLK,
    input  logic GATE,
    input  logic SCE,
    input  logic CLK
);

    logic open;

    always_latch begin
        if (!CLK)
            open = GATE || SCE;
    end

    assign GCLK = CLK && open;

endmodule
