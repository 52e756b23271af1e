// Camera ingress and warp
module vse_cam_front
  import vse_pkg::*;
#(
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
  output logic [127:0] disp_wr_data
);

  logic        warp_done;
  logic        row_restart;
  logic        pixel_valid;
  logic        pixel_first;
  logic        pixel_last;
  logic [10:0] pixel_x;
  logic [7:0]  pixel_code;
  logic        pixel_parity;
  logic        row_clk;

  // Beats, rows and color words
  vse_cam_ingress #(.CLOCK_GATING(CLOCK_GATING)) u_ingress (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_sof        (in_sof),
    .in_sol        (in_sol),
    .in_rgb        (in_rgb),
    .in_conf       (in_conf),
    .in_disp       (in_disp),
    .claimed       (claimed),
    .frame_abandon (frame_abandon),
    .warp_done     (warp_done),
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
    .row_restart   (row_restart),
    .pixel_valid   (pixel_valid),
    .pixel_first   (pixel_first),
    .pixel_last    (pixel_last),
    .pixel_x       (pixel_x),
    .pixel_code    (pixel_code),
    .pixel_parity  (pixel_parity),
    .row_clk       (row_clk)
  );

  // Disparity words of both eyes, with the gains taken at this camera's sof
  // The warp runs on the ingress row clock, which stops between rows.
  vse_warp #(.CLOCK_GATING(CLOCK_GATING)) u_warp (
    .clk          (row_clk),
    .rst          (rst),
    .gain_load    (ev_sof),
    .gain_l       (warp_gain_l),
    .gain_r       (warp_gain_r),
    .row_restart  (row_restart),
    .pixel_valid  (pixel_valid),
    .pixel_first  (pixel_first),
    .pixel_last   (pixel_last),
    .pixel_x      (pixel_x),
    .pixel_code   (pixel_code),
    .pixel_parity (pixel_parity),
    .disp_wr_en   (disp_wr_en),
    .disp_wr_addr (disp_wr_addr),
    .disp_wr_data (disp_wr_data),
    .done         (warp_done)
  );

endmodule
