// Four-input mux wrapper on the kit's mux cell
module pvr_mux4 (
  input  wire a0,
  input  wire a1,
  input  wire a2,
  input  wire a3,
  input  wire s0,
  input  wire s1,
  output wire x
);

  sg13g2_mux4_1 u_mux (
    .X   (x),
    .A0  (a0),
    .A1  (a1),
    .A2  (a2),
    .A3  (a3),
    .S0  (s0),
    .S1  (s1)
  );

endmodule
