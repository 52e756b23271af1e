// Camera group
module vse_camera
  import vse_pkg::*;
#(
  parameter int LANES = 2,
  parameter int CLOCK_GATING = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic         in_sof,
  input  logic         in_sol,
  input  logic [29:0]  in_rgb,
  input  logic [1:0]   in_conf,
  input  logic [7:0]   in_disp,
  input  logic [7:0]   warp_gain_l,
  input  logic [7:0]   warp_gain_r,
  input  logic [1:0]   claimed,
  input  logic         frame_abandon,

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
  output logic [127:0] disp_wr_data,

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

  // Row landing and warp
  vse_cam_front #(.CLOCK_GATING(CLOCK_GATING)) u_front (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_sof        (in_sof),
    .in_sol        (in_sol),
    .in_rgb        (in_rgb),
    .in_conf       (in_conf),
    .in_disp       (in_disp),
    .warp_gain_l   (warp_gain_l),
    .warp_gain_r   (warp_gain_r),
    .claimed       (claimed),
    .frame_abandon (frame_abandon),
    .ev_sof        (ev_sof),
    .ev_sol        (ev_sol),
    .ev_sol_row    (ev_sol_row),
    .ev_landed     (ev_landed),
    .ev_landed_row (ev_landed_row),
    .ev_failed     (ev_failed),
    .ev_failed_row (ev_failed_row),
    .err_length    (err_length),
    .err_drop      (err_drop),
    .color_wr_en   (color_wr_en),
    .color_wr_addr (color_wr_addr),
    .color_wr_data (color_wr_data),
    .disp_wr_en    (disp_wr_en),
    .disp_wr_addr  (disp_wr_addr),
    .disp_wr_data  (disp_wr_data)
  );

  // Windows and candidates
  vse_cam_gather #(.LANES(LANES), .CLOCK_GATING(CLOCK_GATING)) u_gather (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .gather_gain   (gather_gain),
    .gather_active (gather_active),
    .eye_start     (eye_start),
    .gather_eye    (gather_eye),
    .gather_parity (gather_parity),
    .ahead_valid   (ahead_valid),
    .ahead_x       (ahead_x),
    .lane_valid    (lane_valid),
    .lane_x        (lane_x),
    .color_rd_en   (color_rd_en),
    .color_rd_addr (color_rd_addr),
    .color_rd_data (color_rd_data),
    .disp_rd_en    (disp_rd_en),
    .disp_rd_addr  (disp_rd_addr),
    .disp_rd_data  (disp_rd_data),
    .disp_now      (disp_now),
    .disp_ahead    (disp_ahead),
    .stage4_color  (stage4_color),
    .stage4_conf   (stage4_conf)
  );

endmodule
