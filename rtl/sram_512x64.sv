// ----------------------------------------------------------------------------
// sram_512x64.sv : single-port 512x64 SRAM macro wrapper
// ----------------------------------------------------------------------------
module sram_512x64 (
    input  logic          clk,
    input  logic          enable,
    input  logic          write,
    input  logic [8:0]  addr,
    input  logic [63:0] wdata,
    input  logic [63:0] wmask,
    output logic [63:0] rdata
);

    // BIST port tied off; A_DLY tied high as the macro datasheet asks.
    // A_REN is held low between accesses: with A_MEN low and A_REN high the
    // macro's Liberty still charges about 0.35 pJ at every clock edge.
    RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write),
        .A_REN       (enable & ~write),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (rdata),
        .A_BM        (wmask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR ('0),
        .A_BIST_DIN  ('0),
        .A_BIST_BM   ('0)
    );

endmodule
