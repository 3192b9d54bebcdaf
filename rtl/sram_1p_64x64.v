// Single-port 64x64 SRAM.
module sram_1p_64x64 (
    input  wire        clk,
    input  wire        en,
    input  wire        write,
    input  wire [5:0]  addr,
    input  wire [63:0] wr_data,
    output wire [63:0] rd_data
);

    // A_DLY is tied high as the macro's datasheet asks
    RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (en),
        .A_WEN       (write),
        .A_REN       (!write),
        .A_ADDR      (addr),
        .A_DIN       (wr_data),
        .A_DLY       (1'b1),
        .A_DOUT      (rd_data),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (6'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

endmodule
