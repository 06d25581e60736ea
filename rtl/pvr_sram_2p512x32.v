// Two-port 512x32 SRAM wrapper: port A reads, port B writes
module pvr_sram_2p512x32 (
  input  wire        clk,
  input  wire        test_mode,
  input  wire        a_en,
  input  wire [8:0]  a_addr,
  output wire [31:0] a_dout,
  input  wire        b_en,
  input  wire [8:0]  b_addr,
  input  wire [31:0] b_din
);

  // memory enables, held off during scan
  wire a_men;
  wire b_men;

  assign a_men = a_en & ~test_mode;
  assign b_men = b_en & ~test_mode;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK        (clk),
    .A_MEN        (a_men),
    .A_WEN        (1'b0),
    .A_REN        (1'b1),
    .A_ADDR       (a_addr),
    .A_DIN        (32'b0),
    .A_DLY        (1'b1),
    .A_DOUT       (a_dout),
    .A_BM         (32'hFFFFFFFF),
    .A_BIST_CLK   (1'b0),
    .A_BIST_EN    (1'b0),
    .A_BIST_MEN   (1'b0),
    .A_BIST_WEN   (1'b0),
    .A_BIST_REN   (1'b0),
    .A_BIST_ADDR  (9'b0),
    .A_BIST_DIN   (32'b0),
    .A_BIST_BM    (32'b0),
    .B_CLK        (clk),
    .B_MEN        (b_men),
    .B_WEN        (1'b1),
    .B_REN        (1'b0),
    .B_ADDR       (b_addr),
    .B_DIN        (b_din),
    .B_DLY        (1'b1),
    .B_DOUT       (),
    .B_BM         (32'hFFFFFFFF),
    .B_BIST_CLK   (1'b0),
    .B_BIST_EN    (1'b0),
    .B_BIST_MEN   (1'b0),
    .B_BIST_WEN   (1'b0),
    .B_BIST_REN   (1'b0),
    .B_BIST_ADDR  (9'b0),
    .B_BIST_DIN   (32'b0),
    .B_BIST_BM    (32'b0)
  );

endmodule
