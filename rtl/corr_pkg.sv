// ============================================================================
// corr_pkg.sv    Shared constants of the correlator
// ============================================================================

package corr_pkg;

    // Phasor precision, signed bits of each cosine and sine value
    localparam int PHASOR_BITS = 7;

    // Requantized components and detected products
    localparam int QUANT_BITS   = 4;
    localparam int PRODUCT_BITS = 8;

    // Accumulator words
    localparam int SUM_BITS   = 24;
    localparam int WORD_SUMS  = 8;
    localparam int WORD_BITS  = SUM_BITS * WORD_SUMS;
    localparam int ADDR_BITS  = 9;

    // Configuration targets
    localparam logic [1:0] TARGET_REGISTER = 2'd0;
    localparam logic [1:0] TARGET_PHASE    = 2'd1;
    localparam logic [1:0] TARGET_OFFSET   = 2'd2;

    // Registers seen by the partition
    localparam logic [7:0] REG_CONTROL = 8'h00;
    localparam logic [7:0] REG_SHIFT   = 8'h01;

    // ------------------------------------------------------------------------
    // Phasor table
    // ------------------------------------------------------------------------

    // 65 entries of 9 bits, entry j in bits 9j+8:9j, for amplitudes up to
    // 2^9 - 1 (PHASOR_BITS of 10)
    localparam int PHASOR_ENTRIES    = 65;
    localparam int PHASOR_ENTRY_BITS = 9;

    typedef logic [PHASOR_ENTRIES*PHASOR_ENTRY_BITS-1:0] phasor_table_t;

    // Rounded amplitude * cos(2 pi j / 256) for j from 0 to 64, a quarter
    // turn. A Taylor series is used so that no system function is needed. The
    // cast to int rounds half away from zero, and no entry lies near a half.
    function automatic phasor_table_t phasor_cosine(input int amplitude);
        phasor_table_t result;
        real           angle;
        real           term;
        real           sum;
        for (int index = 0; index < PHASOR_ENTRIES; index++) begin
            angle = 2.0 * 3.14159265358979323846 * real'(index) / 256.0;
            term  = 1.0;
            sum   = 1.0;
            for (int n = 1; n <= 14; n++) begin
                term = -term * angle * angle / real'((2 * n - 1) * (2 * n));
                sum  = sum + term;
            end
            result[PHASOR_ENTRY_BITS*index +: PHASOR_ENTRY_BITS] = PHASOR_ENTRY_BITS'(int'(real'(amplitude) * sum));
        end
        return result;
    endfunction

endpackage
