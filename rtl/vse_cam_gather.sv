// Camera windows and candidates
module vse_cam_gather
  import vse_pkg::*;
#(
  parameter int LANES = 2,
  parameter int CLOCK_GATING = 0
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

  // Gate the windows and lanes between eye rows
  logic gated_clk;

  vse_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gather_active | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Keep a local copy of the gain
  logic [7:0] gain;

  always_ff @(posedge gated_clk)
    gain <= gather_gain;

  // Disparity window
  vse_cam_gather_disp #(.LANES(LANES)) u_disp (
    .clk           (clk),
    .gated_clk     (gated_clk),
    .rst           (rst),
    .eye_start     (eye_start),
    .gather_eye    (gather_eye),
    .gather_parity (gather_parity),
    .rd_en         (disp_rd_en),
    .rd_addr       (disp_rd_addr),
    .rd_data       (disp_rd_data),
    .disp_now      (disp_now),
    .disp_ahead    (disp_ahead)
  );

  // Color window
  logic [255:0] window [10];
  logic [6:0]   lane_offset;

  vse_cam_gather_color #(.LANES(LANES), .CLOCK_GATING(CLOCK_GATING)) u_color (
    .clk           (clk),
    .gated_clk     (gated_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .eye_start     (eye_start),
    .gather_parity (gather_parity),
    .gain_negative (gain[7]),
    .lane_valid    (lane_valid),
    .lane_x        (lane_x),
    .rd_en         (color_rd_en),
    .rd_addr       (color_rd_addr),
    .rd_data       (color_rd_data),
    .window        (window),
    .lane_offset   (lane_offset)
  );

  // Candidates
  for (genvar i = 0; i < LANES; i++) begin : lane
    vse_cam_gather_lane #(.LANE(i)) u_lane (
      .clk          (gated_clk),
      .gain         (gain),
      .disp         (disp_now[i]),
      .lane_offset  (lane_offset),
      .window       (window),
      .stage4_color (stage4_color[i]),
      .stage4_conf  (stage4_conf[i])
    );
  end

  // Check the schedule that the windows are timed to
  always_ff @(posedge clk) begin
    if (!rst && lane_valid)
      assert (ahead_valid && ahead_x == {1'b0, lane_x} + 12'(LOOK_AHEAD))
      else $error("ahead stream is not %0d pixels ahead of the lanes", LOOK_AHEAD);
  end

endmodule
