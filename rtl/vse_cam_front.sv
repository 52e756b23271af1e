// Camera ingress and warp
module vse_cam_front
  import vse_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic         in_sof,
  input  logic         in_sol,
  input  logic [29:0]  in_rgb,
  input  logic [1:0]   in_conf,
  input  logic [7:0]   in_disp,
  input  logic [7:0]   warp_gain_l,
  input  logic [7:0]   warp_gain_r,
  input  logic [1:0]   claimed,
  output logic         ev_sof,
  output logic         ev_sol,
  output logic [10:0]  ev_sol_row,
  output logic         ev_landed,
  output logic [10:0]  ev_landed_row,
  output logic         ev_failed,
  output logic [10:0]  ev_failed_row,
  output logic         err_length,
  output logic         err_drop,
  output logic [1:0]   color_wr_en,
  output logic [7:0]   color_wr_addr,
  output logic [255:0] color_wr_data,
  output logic [1:0]   disp_wr_en,
  output logic [7:0]   disp_wr_addr,
  output logic [127:0] disp_wr_data
);
endmodule
