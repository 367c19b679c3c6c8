// ============================================================================
// sram_2p_256x32.sv    Phase table memory wrapper, 256 x 32 two port
// ============================================================================

module sram_2p_256x32 (
    input  logic        clk,

    // read port
    input  logic        read,
    input  logic [7:0]  read_addr,
    output logic [31:0] read_data,

    // write port
    input  logic        write,
    input  logic [7:0]  write_addr,
    input  logic [31:0] write_data
);

    logic [31:0] unused_read_data;

    // Port A reads and port B writes. The macro has no collision logic, so
    // the caller never writes the word that it reads in the same cycle.
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (read),
        .A_WEN       (1'b0),
        .A_REN       (read),
        .A_ADDR      (read_addr),
        .A_DIN       (32'd0),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        (32'd0),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (write),
        .B_WEN       (write),
        .B_REN       (1'b0),
        .B_ADDR      (write_addr),
        .B_DIN       (write_data),
        .B_DLY       (1'b1),
        .B_DOUT      (unused_read_data),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

endmodule
