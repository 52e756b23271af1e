// History requester, lanes and output
module vse_history
  import vse_pkg::*;
#(
  parameter int LANES = 2,
  parameter int CLOCK_GATING = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic         in_sol,
  input  logic         in_eye,
  input  logic [10:0]  in_row,
  input  logic [59:0]  in_data,
  output logic         req_valid,
  input  logic         req_ready,
  output logic         req_eye,
  output logic [10:0]  req_row,
  input  coeff_t       frame_set,
  input  logic         row_start,
  input  logic [3:0]   row_start_seq,
  input  logic [10:0]  row_start_y,
  input  logic         row_dead,
  input  logic [3:0]   row_dead_seq,
  output logic [1:0]   hist_ready,
  output logic [3:0]   hist_ready_seq [2],
  input  coeff_t       gather_set,
  input  logic         gather_active,
  input  logic         eye_start,
  input  logic         gather_eye,
  input  logic [3:0]   gather_seq,
  input  logic [10:0]  gather_row,
  input  logic         lane_valid,
  input  logic [10:0]  lane_x,
  input  logic [7:0]   stage2_hist_disp [LANES],
  input  logic [29:0]  stage6_color     [LANES],
  input  logic         stage6_hole      [LANES],
  output logic [1:0]   buf_wr_en,
  output logic [7:0]   buf_wr_addr,
  output logic [255:0] buf_wr_data,
  output logic [1:0]   buf_rd_en,
  output logic [7:0]   buf_rd_addr,
  input  logic [255:0] buf_rd_data [2],
  output logic         out_valid,
  output logic         out_right,
  output logic         out_sol,
  output logic         out_sof,
  output logic [10:0]  out_row,
  output logic [59:0]  out_data,
  output logic         eye_done,
  output logic         err_short,
  output logic         err_long,
  output logic         err_late,
  output logic         err_stray
);

  // Register the stream at the port
  logic        beat_valid;
  logic        beat_sol;
  logic        beat_eye;
  logic [10:0] beat_row;
  logic [59:0] beat_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_sol <= in_sol;
    beat_eye <= in_eye;
    beat_row <= in_row;
    beat_data <= in_data;
  end

  // Take the eye row settings at eye_start
  logic        prime;
  logic        row_right;
  logic        row_sof;
  logic [10:0] row_number;
  logic [5:0]  start_scale;
  logic [11:0] start_offset;

  assign start_scale = gather_eye ? gather_set.hist_scale_r : gather_set.hist_scale_l;
  assign start_offset = gather_eye ? gather_set.hist_offset_r : gather_set.hist_offset_l;

  always_ff @(posedge clk) begin
    if (rst) begin
      prime <= 1'b0;
      row_right <= 1'b0;
      row_sof <= 1'b0;
    end else begin
      prime <= eye_start;
      if (eye_start) begin
        row_right <= gather_eye;
        row_sof <= !gather_eye && gather_row == 11'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (eye_start) begin
      row_number <= gather_row;
    end
  end

  // Request history rows
  logic        accepted;
  logic        accepted_eye;
  logic [10:0] accepted_row;
  logic [3:0]  accepted_seq;
  logic        stream_busy;
  logic        close;
  logic        close_eye;
  logic [3:0]  close_seq;
  logic        close_complete;
  logic        history_on;

  vse_history_requester #(.LANES(LANES), .CLOCK_GATING(CLOCK_GATING)) u_requester (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .row_start      (row_start),
    .row_start_seq  (row_start_seq),
    .row_start_y    (row_start_y),
    .row_offset_l   (frame_set.hist_row_offset_l),
    .row_offset_r   (frame_set.hist_row_offset_r),
    .history_enable (frame_set.history_enable),
    .row_dead       (row_dead),
    .row_dead_seq   (row_dead_seq),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_eye        (req_eye),
    .req_row        (req_row),
    .accepted       (accepted),
    .accepted_eye   (accepted_eye),
    .accepted_row   (accepted_row),
    .accepted_seq   (accepted_seq),
    .stream_busy    (stream_busy),
    .close          (close),
    .close_eye      (close_eye),
    .close_seq      (close_seq),
    .close_complete (close_complete),
    .eye_start      (eye_start),
    .gather_eye     (gather_eye),
    .gather_seq     (gather_seq),
    .eye_done       (eye_done),
    .history_on     (history_on),
    .hist_ready     (hist_ready),
    .hist_ready_seq (hist_ready_seq)
  );

  // Pack the stream into the eye buffers
  vse_history_stream #(.CLOCK_GATING(CLOCK_GATING)) u_stream (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .in_valid       (beat_valid),
    .in_sol         (beat_sol),
    .in_eye         (beat_eye),
    .in_row         (beat_row),
    .in_data        (beat_data),
    .accepted       (accepted),
    .accepted_eye   (accepted_eye),
    .accepted_row   (accepted_row),
    .accepted_seq   (accepted_seq),
    .busy           (stream_busy),
    .close          (close),
    .close_eye      (close_eye),
    .close_seq      (close_seq),
    .close_complete (close_complete),
    .buf_wr_en      (buf_wr_en),
    .buf_wr_addr    (buf_wr_addr),
    .buf_wr_data    (buf_wr_data),
    .err_short      (err_short),
    .err_long       (err_long),
    .err_late       (err_late),
    .err_stray      (err_stray)
  );

  // Load the history window
  logic        stage3_valid;
  logic [7:0]  stage3_base [LANES];
  logic [29:0] pixels [48];

  vse_history_window u_window (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .gather_active (gather_active),
    .eye_start     (eye_start),
    .start_offset  (start_offset),
    .prime         (prime),
    .history_on    (history_on),
    .row_eye       (row_right),
    .stage3_valid  (stage3_valid),
    .stage3_base   (stage3_base[0]),
    .buf_rd_en     (buf_rd_en),
    .buf_rd_addr   (buf_rd_addr),
    .buf_rd_data   (buf_rd_data),
    .pixels        (pixels)
  );

  // Run the lanes
  logic [29:0] result [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    vse_history_lane #(.LANE(lane)) u_lane (
      .clk              (clk),
      .rst              (rst),
      .scan_en          (scan_en),
      .gather_active    (gather_active),
      .eye_start        (eye_start),
      .start_scale      (start_scale),
      .start_offset     (start_offset),
      .start_weight     (gather_set.history_weight),
      .lane_x           (lane_x),
      .history_on       (history_on),
      .stage2_hist_disp (stage2_hist_disp[lane]),
      .stage6_color     (stage6_color[lane]),
      .stage6_hole      (stage6_hole[lane]),
      .pixels           (pixels),
      .stage3_base      (stage3_base[lane]),
      .result           (result[lane])
    );
  end

  // Drive the eye output
  vse_output #(.LANES(LANES)) u_output (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .gather_active (gather_active),
    .lane_valid    (lane_valid),
    .lane_x        (lane_x),
    .row_right     (row_right),
    .row_sof       (row_sof),
    .row_number    (row_number),
    .result        (result),
    .stage3_valid  (stage3_valid),
    .out_valid     (out_valid),
    .out_right     (out_right),
    .out_sol       (out_sol),
    .out_sof       (out_sof),
    .out_row       (out_row),
    .out_data      (out_data),
    .eye_done      (eye_done)
  );

endmodule
