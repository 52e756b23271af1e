// Register ring node and coefficient sets
module vse_ring
  import vse_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       ring_clk,
  input  logic       ring_rst,
  input  logic       in_valid,
  input  logic [7:0] in_data,
  output logic       out_valid,
  output logic [7:0] out_data,
  input  logic       frame_start,
  output coeff_t     frame_set,
  output coeff_t     frame_set_next,
  input  errors_t    errors
);
endmodule
