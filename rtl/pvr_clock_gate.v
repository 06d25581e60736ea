// Clock gate wrapper: latch-based gate of the kit, opened by test_mode for scan
module pvr_clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire test_mode,
  output wire gclk
);

  sg13g2_slgcp_1 u_gate (
    .GCLK  (gclk),
    .GATE  (enable),
    .CLK   (clk),
    .SCE   (test_mode)
  );

endmodule
