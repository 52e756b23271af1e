// Merge and hole fill
module vse_merge
  import vse_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        gather_active,
  input  logic [7:0]  merge_threshold,
  input  logic [7:0]  edge_threshold,
  input  logic        eye_start,
  input  logic        ahead_valid,
  input  logic [11:0] ahead_x,
  input  logic        lane_valid,
  input  logic [10:0] lane_x,
  input  logic [7:0]  disp_now_l       [LANES],
  input  logic [7:0]  disp_ahead_l     [LANES],
  input  logic [7:0]  disp_now_r       [LANES],
  input  logic [7:0]  disp_ahead_r     [LANES],
  input  logic [29:0] stage4_color_l   [LANES],
  input  logic [1:0]  stage4_conf_l    [LANES],
  input  logic [29:0] stage4_color_r   [LANES],
  input  logic [1:0]  stage4_conf_r    [LANES],
  output logic [7:0]  stage2_hist_disp [LANES],
  output logic [29:0] stage6_color     [LANES],
  output logic        stage6_hole      [LANES]
);
endmodule
