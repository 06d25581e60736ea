// Single-port 256x32 SRAM, whole-word writes
module pvr_sram_1p256x32 (
  input  wire        clk,
  input  wire        test_mode,
  input  wire        en,
  input  wire        we,
  input  wire [7:0]  addr,
  input  wire [31:0] din,
  output wire [31:0] dout
);

  // scan must not disturb the array
  wire memory_enable = en & ~test_mode;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK        (clk),
    .A_MEN        (memory_enable),
    .A_WEN        (we),
    .A_REN        (~we),
    .A_ADDR       (addr),
    .A_DIN        (din),
    .A_DLY        (1'b1),
    .A_DOUT       (dout),
    .A_BM         ({32{1'b1}}),
    .A_BIST_CLK   (1'b0),
    .A_BIST_EN    (1'b0),
    .A_BIST_MEN   (1'b0),
    .A_BIST_WEN   (1'b0),
    .A_BIST_REN   (1'b0),
    .A_BIST_ADDR  (8'b0),
    .A_BIST_DIN   (32'b0),
    .A_BIST_BM    (32'b0)
  );

endmodule
