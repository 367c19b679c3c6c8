// ============================================================================
// part_rotate.sv    Phase rotation and requantization
// ============================================================================

module part_rotate
    import corr_pkg::*;
(
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,

    // configuration, from the input register
    input  logic                    config_valid,
    input  logic [1:0]              config_target,
    input  logic [7:0]              config_addr,
    input  logic [3:0]              config_shift,

    // sample beat, from the input register
    input  logic                    sample_valid,
    input  logic [63:0]             sample_data,

    // phases of the beat, two cycles later
    input  logic [31:0]             phase,

    // requantized beat, five cycles after the input register
    output logic                    quant_valid,
    output logic [8*QUANT_BITS-1:0] quant
);

    // Four complex values a beat, value c = 2 * lane + polarization
    localparam int VALUES = 4;

    // Rotated values carry a rounding term of up to 2^14
    localparam int ROTATED_BITS = (PHASOR_BITS + 8 > 15 ? PHASOR_BITS + 8 : 15) + 1;

    localparam int AMPLITUDE = 2 ** (PHASOR_BITS - 1) - 1;

    // Quarter-wave cosine table
    localparam phasor_table_t COSINE = phasor_cosine(AMPLITUDE);

    // ------------------------------------------------------------------------
    // Shift register
    // ------------------------------------------------------------------------

    logic       shift_write;
    logic       shift_clk;
    logic [3:0] shift;

    assign shift_write = config_valid && config_target == TARGET_REGISTER && config_addr == REG_SHIFT;

    clock_gate u_shift_gate (
        .clk         (clk),
        .enable      (shift_write || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (shift_clk)
    );

    always_ff @(posedge shift_clk) begin
        if (!rst_n) begin
            shift <= '0;
        end else begin
            shift <= config_shift;
        end
    end

    // ------------------------------------------------------------------------
    // Valid pipeline
    // ------------------------------------------------------------------------

    logic delay1_valid;
    logic delay2_valid;
    logic phasor_valid;
    logic rotated_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            delay1_valid  <= 1'b0;
            delay2_valid  <= 1'b0;
            phasor_valid  <= 1'b0;
            rotated_valid <= 1'b0;
            quant_valid   <= 1'b0;
        end else begin
            delay1_valid  <= sample_valid;
            delay2_valid  <= delay1_valid;
            phasor_valid  <= delay2_valid;
            rotated_valid <= phasor_valid;
            quant_valid   <= rotated_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Sample delay while the phase table is read
    // ------------------------------------------------------------------------

    logic        delay1_clk;
    logic        delay2_clk;
    logic [63:0] delay1_data;
    logic [63:0] delay2_data;
    logic [3:0]  delay1_shift;
    logic [3:0]  delay2_shift;

    clock_gate u_delay1_gate (
        .clk         (clk),
        .enable      (sample_valid || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (delay1_clk)
    );

    always_ff @(posedge delay1_clk) begin
        delay1_data  <= sample_data;
        delay1_shift <= shift;
    end

    clock_gate u_delay2_gate (
        .clk         (clk),
        .enable      (delay1_valid || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (delay2_clk)
    );

    always_ff @(posedge delay2_clk) begin
        delay2_data  <= delay1_data;
        delay2_shift <= delay1_shift;
    end

    // ------------------------------------------------------------------------
    // Phasor lookup
    // ------------------------------------------------------------------------

    logic                          phasor_clk;
    logic [63:0]                   phasor_data;
    logic [3:0]                    phasor_shift;
    logic [VALUES*PHASOR_BITS-1:0] cosine_next;
    logic [VALUES*PHASOR_BITS-1:0] sine_next;
    logic [VALUES*PHASOR_BITS-1:0] cosine;
    logic [VALUES*PHASOR_BITS-1:0] sine;

    // With i the phase within its quadrant, cos is C(i) or C(64 - i) and sin
    // the other one, signed by the quadrant.
    for (genvar value = 0; value < VALUES; value++) begin : g_lookup
        logic [1:0]             quadrant;
        logic [6:0]             offset;
        logic [6:0]             mirror;
        logic [6:0]             cosine_index;
        logic [6:0]             sine_index;
        logic [PHASOR_BITS-1:0] cosine_magnitude;
        logic [PHASOR_BITS-1:0] sine_magnitude;

        assign quadrant = phase[8*value+6 +: 2];
        assign offset   = {1'b0, phase[8*value +: 6]};
        assign mirror   = 7'd64 - offset;

        assign cosine_index = quadrant[0] ? mirror : offset;
        assign sine_index   = quadrant[0] ? offset : mirror;

        assign cosine_magnitude = {1'b0, COSINE[PHASOR_ENTRY_BITS*cosine_index +: PHASOR_BITS-1]};
        assign sine_magnitude   = {1'b0, COSINE[PHASOR_ENTRY_BITS*sine_index +: PHASOR_BITS-1]};

        assign cosine_next[PHASOR_BITS*value +: PHASOR_BITS] = (quadrant[1] ^ quadrant[0]) ? -cosine_magnitude
                                                                                    : cosine_magnitude;
        assign sine_next[PHASOR_BITS*value +: PHASOR_BITS]   = quadrant[1] ? -sine_magnitude : sine_magnitude;
    end

    clock_gate u_phasor_gate (
        .clk         (clk),
        .enable      (delay2_valid || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (phasor_clk)
    );

    always_ff @(posedge phasor_clk) begin
        phasor_data  <= delay2_data;
        phasor_shift <= delay2_shift;
        cosine       <= cosine_next;
        sine         <= sine_next;
    end

    // ------------------------------------------------------------------------
    // Complex multiplies
    // ------------------------------------------------------------------------

    // Component 2c is the real part of value c, 2c + 1 its imaginary part
    logic                             rotated_clk;
    logic [3:0]                       rotated_shift;
    logic [2*VALUES*ROTATED_BITS-1:0] rotated_next;
    logic [2*VALUES*ROTATED_BITS-1:0] rotated;

    for (genvar value = 0; value < VALUES; value++) begin : g_multiply
        logic signed [7:0]             a;
        logic signed [7:0]             b;
        logic signed [PHASOR_BITS-1:0] c;
        logic signed [PHASOR_BITS-1:0] s;

        assign a = phasor_data[16*value +: 8];
        assign b = phasor_data[16*value+8 +: 8];
        assign c = cosine[PHASOR_BITS*value +: PHASOR_BITS];
        assign s = sine[PHASOR_BITS*value +: PHASOR_BITS];

        assign rotated_next[ROTATED_BITS*(2*value) +: ROTATED_BITS]   = a * c - b * s;
        assign rotated_next[ROTATED_BITS*(2*value+1) +: ROTATED_BITS] = a * s + b * c;
    end

    clock_gate u_rotated_gate (
        .clk         (clk),
        .enable      (phasor_valid || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (rotated_clk)
    );

    always_ff @(posedge rotated_clk) begin
        rotated_shift <= phasor_shift;
        rotated       <= rotated_next;
    end

    // ------------------------------------------------------------------------
    // Rounding, shift and saturation to -7..+7
    // ------------------------------------------------------------------------

    localparam logic signed [ROTATED_BITS-1:0] LIMIT = ROTATED_BITS'(7);

    logic                           quant_clk;
    logic signed [ROTATED_BITS-1:0] rounding;
    logic [2*VALUES*QUANT_BITS-1:0] quant_next;

    // Half of the last bit kept, or zero for no shift. It is added here and
    // not in the multiply tree, which has no time to spare.
    assign rounding = ROTATED_BITS'((17'd1 << rotated_shift) >> 1);

    for (genvar component = 0; component < 2 * VALUES; component++) begin : g_requantize
        logic signed [ROTATED_BITS-1:0] unshifted;
        logic signed [ROTATED_BITS-1:0] shifted;
        logic                           above;
        logic                           below;

        assign unshifted = rotated[ROTATED_BITS*component +: ROTATED_BITS] + rounding;
        assign shifted   = unshifted >>> rotated_shift;
        assign above     = shifted > LIMIT;
        assign below     = shifted < -LIMIT;

        assign quant_next[QUANT_BITS*component +: QUANT_BITS] = above ? 4'sd7
                                                              : below ? -4'sd7
                                                              : shifted[QUANT_BITS-1:0];
    end

    clock_gate u_quant_gate (
        .clk         (clk),
        .enable      (rotated_valid || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (quant_clk)
    );

    always_ff @(posedge quant_clk) begin
        quant <= quant_next;
    end

endmodule
