// ============================================================================
// part_detect.sv    Full-Stokes detection of both lanes
// ============================================================================

module part_detect
    import corr_pkg::*;
(
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic                        scan_en,

    // requantized beat
    input  logic                        quant_valid,
    input  logic [8*QUANT_BITS-1:0]     quant,

    // product q of lane L at bits 8 * (4L + q)
    output logic [2*4*PRODUCT_BITS-1:0] products
);

    logic                        products_clk;
    logic [2*4*PRODUCT_BITS-1:0] products_next;

    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
        logic signed [QUANT_BITS-1:0] x_real;
        logic signed [QUANT_BITS-1:0] x_imaginary;
        logic signed [QUANT_BITS-1:0] y_real;
        logic signed [QUANT_BITS-1:0] y_imaginary;

        assign x_real      = quant[16*lane +: 4];
        assign x_imaginary = quant[16*lane+4 +: 4];
        assign y_real      = quant[16*lane+8 +: 4];
        assign y_imaginary = quant[16*lane+12 +: 4];

        // XX, YY, XY real and XY imaginary
        assign products_next[PRODUCT_BITS*(4*lane+0) +: PRODUCT_BITS] = x_real * x_real + x_imaginary * x_imaginary;
        assign products_next[PRODUCT_BITS*(4*lane+1) +: PRODUCT_BITS] = y_real * y_real + y_imaginary * y_imaginary;
        assign products_next[PRODUCT_BITS*(4*lane+2) +: PRODUCT_BITS] = x_real * y_real + x_imaginary * y_imaginary;
        assign products_next[PRODUCT_BITS*(4*lane+3) +: PRODUCT_BITS] = x_imaginary * y_real - x_real * y_imaginary;
    end

    clock_gate u_products_gate (
        .clk         (clk),
        .enable      (quant_valid || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (products_clk)
    );

    always_ff @(posedge products_clk) begin
        products <= products_next;
    end

endmodule
