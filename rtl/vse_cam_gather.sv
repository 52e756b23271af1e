// Camera windows and candidates
module vse_cam_gather
  import vse_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [7:0]   gather_gain,
  input  logic         gather_active,
  input  logic         eye_start,
  input  logic         gather_eye,
  input  logic         gather_parity,
  input  logic         ahead_valid,
  input  logic [11:0]  ahead_x,
  input  logic         lane_valid,
  input  logic [10:0]  lane_x,
  output logic [1:0]   color_rd_en,
  output logic [7:0]   color_rd_addr,
  input  logic [255:0] color_rd_data [2],
  output logic [1:0]   disp_rd_en,
  output logic [7:0]   disp_rd_addr,
  input  logic [127:0] disp_rd_data [2],
  output logic [7:0]   disp_now     [LANES],
  output logic [7:0]   disp_ahead   [LANES],
  output logic [29:0]  stage4_color [LANES],
  output logic [1:0]   stage4_conf  [LANES]
);
endmodule
