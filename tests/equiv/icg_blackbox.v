// Clock-gate cell, opaque
(* blackbox *)
module ICGx2_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);
endmodule
