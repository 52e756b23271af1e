// Stereo view-synthesis engine
// The number of gather lanes defaults to VSE_LANES, which a design
// description sets to 2 for the two-lane derivative; without it the block
// has one lane, as releases 1.0 to 1.2. Clock gating of the row buffers and
// register groups follows VSE_CLOCK_GATING in the same way, off by default.
`ifndef VSE_LANES
`define VSE_LANES 1
`endif
`ifndef VSE_CLOCK_GATING
`define VSE_CLOCK_GATING 0
`endif
module vse
  import vse_pkg::*;
#(
  parameter int LANES = `VSE_LANES,
  parameter int CLOCK_GATING = `VSE_CLOCK_GATING
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cam_l_valid,
  input  logic        cam_l_sof,
  input  logic        cam_l_sol,
  input  logic [29:0] cam_l_rgb,
  input  logic [1:0]  cam_l_conf,
  input  logic [7:0]  cam_l_disp,

  input  logic        cam_r_valid,
  input  logic        cam_r_sof,
  input  logic        cam_r_sol,
  input  logic [29:0] cam_r_rgb,
  input  logic [1:0]  cam_r_conf,
  input  logic [7:0]  cam_r_disp,

  input  logic        hist_valid,
  input  logic        hist_sol,
  input  logic        hist_eye,
  input  logic [10:0] hist_row,
  input  logic [59:0] hist_data,

  output logic        hist_req_valid,
  input  logic        hist_req_ready,
  output logic        hist_req_eye,
  output logic [10:0] hist_req_row,

  output logic        eye_valid,
  output logic        eye_right,
  output logic        eye_sol,
  output logic        eye_sof,
  output logic [10:0] eye_row,
  output logic [59:0] eye_data,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Reset synchronizers
  logic rst_sync_n;
  logic ring_rst_sync_n;
  logic rst;
  logic ring_rst;

  vse_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (rst_sync_n)
  );

  vse_reset_sync u_ring_rst_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .rst_n_out (ring_rst_sync_n)
  );

  assign rst = !rst_sync_n;
  assign ring_rst = !ring_rst_sync_n;

  // Chains are stitched in the layout
  assign scan_out = '0;

  // Coefficient sets
  coeff_t frame_set;
  coeff_t frame_set_next;
  coeff_t gather_set;

  // Camera events
  logic        cam_sof        [2];
  logic        cam_sol        [2];
  logic [10:0] cam_sol_row    [2];
  logic        cam_landed     [2];
  logic [10:0] cam_landed_row [2];
  logic        cam_failed     [2];
  logic [10:0] cam_failed_row [2];
  logic        cam_err_length [2];
  logic        cam_err_drop   [2];
  logic [1:0]  claimed;
  logic        frame_start;
  logic        frame_abandon  [2];

  // Gather control
  logic        eye_start;
  logic        gather_eye;
  logic        gather_parity;
  logic [3:0]  gather_seq;
  logic [10:0] gather_row;
  logic        ahead_valid;
  logic [11:0] ahead_x;
  logic        lane_valid;
  logic [10:0] lane_x;
  logic        gather_active;

  // History handshake with the sequencer
  logic        row_start;
  logic [3:0]  row_start_seq;
  logic [10:0] row_start_y;
  logic        row_dead;
  logic [3:0]  row_dead_seq;
  logic [1:0]  hist_ready;
  logic [3:0]  hist_ready_seq [2];
  logic        eye_done;

  // Lane data between units
  logic [7:0]  disp_now_l     [LANES];
  logic [7:0]  disp_ahead_l   [LANES];
  logic [29:0] stage4_color_l [LANES];
  logic [1:0]  stage4_conf_l  [LANES];
  logic [7:0]  disp_now_r     [LANES];
  logic [7:0]  disp_ahead_r   [LANES];
  logic [29:0] stage4_color_r [LANES];
  logic [1:0]  stage4_conf_r  [LANES];
  logic [7:0]  stage2_hist_disp [LANES];
  logic [29:0] stage6_color     [LANES];
  logic        stage6_hole      [LANES];

  // Row buffer ports
  logic [1:0]   color_l_wr_en;
  logic [7:0]   color_l_wr_addr;
  logic [255:0] color_l_wr_data;
  logic [1:0]   color_l_rd_en;
  logic [7:0]   color_l_rd_addr;
  logic [255:0] color_l_rd_data [2];
  logic [1:0]   disp_l_wr_en;
  logic [7:0]   disp_l_wr_addr;
  logic [127:0] disp_l_wr_data;
  logic [1:0]   disp_l_rd_en;
  logic [7:0]   disp_l_rd_addr;
  logic [127:0] disp_l_rd_data [2];

  logic [1:0]   color_r_wr_en;
  logic [7:0]   color_r_wr_addr;
  logic [255:0] color_r_wr_data;
  logic [1:0]   color_r_rd_en;
  logic [7:0]   color_r_rd_addr;
  logic [255:0] color_r_rd_data [2];
  logic [1:0]   disp_r_wr_en;
  logic [7:0]   disp_r_wr_addr;
  logic [127:0] disp_r_wr_data;
  logic [1:0]   disp_r_rd_en;
  logic [7:0]   disp_r_rd_addr;
  logic [127:0] disp_r_rd_data [2];

  logic [1:0]   hist_wr_en;
  logic [7:0]   hist_wr_addr;
  logic [255:0] hist_wr_data;
  logic [1:0]   hist_rd_en;
  logic [7:0]   hist_rd_addr;
  logic [255:0] hist_rd_data [2];

  // Pick each camera's gain for the eye being gathered
  logic [7:0] gather_gain_l;
  logic [7:0] gather_gain_r;

  assign gather_gain_l = gather_eye ? gather_set.gain_lr : gather_set.gain_ll;
  assign gather_gain_r = gather_eye ? gather_set.gain_rr : gather_set.gain_rl;

  // Camera groups
  vse_camera #(.LANES(LANES), .CLOCK_GATING(CLOCK_GATING)) u_cam_l (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .in_valid       (cam_l_valid),
    .in_sof         (cam_l_sof),
    .in_sol         (cam_l_sol),
    .in_rgb         (cam_l_rgb),
    .in_conf        (cam_l_conf),
    .in_disp        (cam_l_disp),
    .warp_gain_l    (frame_set_next.gain_ll),
    .warp_gain_r    (frame_set_next.gain_lr),
    .claimed        (claimed),
    .frame_abandon  (frame_abandon[0]),
    .ev_sof         (cam_sof[0]),
    .ev_sol         (cam_sol[0]),
    .ev_sol_row     (cam_sol_row[0]),
    .ev_landed      (cam_landed[0]),
    .ev_landed_row  (cam_landed_row[0]),
    .ev_failed      (cam_failed[0]),
    .ev_failed_row  (cam_failed_row[0]),
    .err_length     (cam_err_length[0]),
    .err_drop       (cam_err_drop[0]),
    .color_wr_en    (color_l_wr_en),
    .color_wr_addr  (color_l_wr_addr),
    .color_wr_data  (color_l_wr_data),
    .disp_wr_en     (disp_l_wr_en),
    .disp_wr_addr   (disp_l_wr_addr),
    .disp_wr_data   (disp_l_wr_data),
    .gather_gain    (gather_gain_l),
    .gather_active  (gather_active),
    .eye_start      (eye_start),
    .gather_eye     (gather_eye),
    .gather_parity  (gather_parity),
    .ahead_valid    (ahead_valid),
    .ahead_x        (ahead_x),
    .lane_valid     (lane_valid),
    .lane_x         (lane_x),
    .color_rd_en    (color_l_rd_en),
    .color_rd_addr  (color_l_rd_addr),
    .color_rd_data  (color_l_rd_data),
    .disp_rd_en     (disp_l_rd_en),
    .disp_rd_addr   (disp_l_rd_addr),
    .disp_rd_data   (disp_l_rd_data),
    .disp_now       (disp_now_l),
    .disp_ahead     (disp_ahead_l),
    .stage4_color   (stage4_color_l),
    .stage4_conf    (stage4_conf_l)
  );

  vse_camera #(.LANES(LANES), .CLOCK_GATING(CLOCK_GATING)) u_cam_r (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .in_valid       (cam_r_valid),
    .in_sof         (cam_r_sof),
    .in_sol         (cam_r_sol),
    .in_rgb         (cam_r_rgb),
    .in_conf        (cam_r_conf),
    .in_disp        (cam_r_disp),
    .warp_gain_l    (frame_set_next.gain_rl),
    .warp_gain_r    (frame_set_next.gain_rr),
    .claimed        (claimed),
    .frame_abandon  (frame_abandon[1]),
    .ev_sof         (cam_sof[1]),
    .ev_sol         (cam_sol[1]),
    .ev_sol_row     (cam_sol_row[1]),
    .ev_landed      (cam_landed[1]),
    .ev_landed_row  (cam_landed_row[1]),
    .ev_failed      (cam_failed[1]),
    .ev_failed_row  (cam_failed_row[1]),
    .err_length     (cam_err_length[1]),
    .err_drop       (cam_err_drop[1]),
    .color_wr_en    (color_r_wr_en),
    .color_wr_addr  (color_r_wr_addr),
    .color_wr_data  (color_r_wr_data),
    .disp_wr_en     (disp_r_wr_en),
    .disp_wr_addr   (disp_r_wr_addr),
    .disp_wr_data   (disp_r_wr_data),
    .gather_gain    (gather_gain_r),
    .gather_active  (gather_active),
    .eye_start      (eye_start),
    .gather_eye     (gather_eye),
    .gather_parity  (gather_parity),
    .ahead_valid    (ahead_valid),
    .ahead_x        (ahead_x),
    .lane_valid     (lane_valid),
    .lane_x         (lane_x),
    .color_rd_en    (color_r_rd_en),
    .color_rd_addr  (color_r_rd_addr),
    .color_rd_data  (color_r_rd_data),
    .disp_rd_en     (disp_r_rd_en),
    .disp_rd_addr   (disp_r_rd_addr),
    .disp_rd_data   (disp_r_rd_data),
    .disp_now       (disp_now_r),
    .disp_ahead     (disp_ahead_r),
    .stage4_color   (stage4_color_r),
    .stage4_conf    (stage4_conf_r)
  );

  // Color row buffers
  vse_sram_256x256 #(.CLOCK_GATING(CLOCK_GATING)) u_color_l_a (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (color_l_wr_en[0]),
    .wr_addr (color_l_wr_addr),
    .wr_data (color_l_wr_data),
    .rd_en   (color_l_rd_en[0]),
    .rd_addr (color_l_rd_addr),
    .rd_data (color_l_rd_data[0])
  );

  vse_sram_256x256 #(.CLOCK_GATING(CLOCK_GATING)) u_color_l_b (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (color_l_wr_en[1]),
    .wr_addr (color_l_wr_addr),
    .wr_data (color_l_wr_data),
    .rd_en   (color_l_rd_en[1]),
    .rd_addr (color_l_rd_addr),
    .rd_data (color_l_rd_data[1])
  );

  vse_sram_256x256 #(.CLOCK_GATING(CLOCK_GATING)) u_color_r_a (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (color_r_wr_en[0]),
    .wr_addr (color_r_wr_addr),
    .wr_data (color_r_wr_data),
    .rd_en   (color_r_rd_en[0]),
    .rd_addr (color_r_rd_addr),
    .rd_data (color_r_rd_data[0])
  );

  vse_sram_256x256 #(.CLOCK_GATING(CLOCK_GATING)) u_color_r_b (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (color_r_wr_en[1]),
    .wr_addr (color_r_wr_addr),
    .wr_data (color_r_wr_data),
    .rd_en   (color_r_rd_en[1]),
    .rd_addr (color_r_rd_addr),
    .rd_data (color_r_rd_data[1])
  );

  // Disparity row buffers
  vse_sram_256x128 #(.CLOCK_GATING(CLOCK_GATING)) u_disp_l_a (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (disp_l_wr_en[0]),
    .wr_addr (disp_l_wr_addr),
    .wr_data (disp_l_wr_data),
    .rd_en   (disp_l_rd_en[0]),
    .rd_addr (disp_l_rd_addr),
    .rd_data (disp_l_rd_data[0])
  );

  vse_sram_256x128 #(.CLOCK_GATING(CLOCK_GATING)) u_disp_l_b (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (disp_l_wr_en[1]),
    .wr_addr (disp_l_wr_addr),
    .wr_data (disp_l_wr_data),
    .rd_en   (disp_l_rd_en[1]),
    .rd_addr (disp_l_rd_addr),
    .rd_data (disp_l_rd_data[1])
  );

  vse_sram_256x128 #(.CLOCK_GATING(CLOCK_GATING)) u_disp_r_a (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (disp_r_wr_en[0]),
    .wr_addr (disp_r_wr_addr),
    .wr_data (disp_r_wr_data),
    .rd_en   (disp_r_rd_en[0]),
    .rd_addr (disp_r_rd_addr),
    .rd_data (disp_r_rd_data[0])
  );

  vse_sram_256x128 #(.CLOCK_GATING(CLOCK_GATING)) u_disp_r_b (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (disp_r_wr_en[1]),
    .wr_addr (disp_r_wr_addr),
    .wr_data (disp_r_wr_data),
    .rd_en   (disp_r_rd_en[1]),
    .rd_addr (disp_r_rd_addr),
    .rd_data (disp_r_rd_data[1])
  );

  // History row buffers
  vse_sram_256x256 #(.CLOCK_GATING(CLOCK_GATING)) u_hist_a (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (hist_wr_en[0]),
    .wr_addr (hist_wr_addr),
    .wr_data (hist_wr_data),
    .rd_en   (hist_rd_en[0]),
    .rd_addr (hist_rd_addr),
    .rd_data (hist_rd_data[0])
  );

  vse_sram_256x256 #(.CLOCK_GATING(CLOCK_GATING)) u_hist_b (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (hist_wr_en[1]),
    .wr_addr (hist_wr_addr),
    .wr_data (hist_wr_data),
    .rd_en   (hist_rd_en[1]),
    .rd_addr (hist_rd_addr),
    .rd_data (hist_rd_data[1])
  );

  // Merge and hole fill
  vse_merge #(.LANES(LANES)) u_merge (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .gather_active    (gather_active),
    .merge_threshold  (gather_set.merge_threshold),
    .edge_threshold   (gather_set.edge_threshold),
    .eye_start        (eye_start),
    .ahead_valid      (ahead_valid),
    .ahead_x          (ahead_x),
    .lane_valid       (lane_valid),
    .lane_x           (lane_x),
    .disp_now_l       (disp_now_l),
    .disp_ahead_l     (disp_ahead_l),
    .disp_now_r       (disp_now_r),
    .disp_ahead_r     (disp_ahead_r),
    .stage4_color_l   (stage4_color_l),
    .stage4_conf_l    (stage4_conf_l),
    .stage4_color_r   (stage4_color_r),
    .stage4_conf_r    (stage4_conf_r),
    .stage2_hist_disp (stage2_hist_disp),
    .stage6_color     (stage6_color),
    .stage6_hole      (stage6_hole)
  );

  // History lanes, requester and output
  logic        out_valid;
  logic        hist_req_valid_q;
  logic        hist_err_short;
  logic        hist_err_long;
  logic        hist_err_late;
  logic        hist_err_stray;

  vse_history #(.LANES(LANES), .CLOCK_GATING(CLOCK_GATING)) u_history (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .in_valid         (hist_valid),
    .in_sol           (hist_sol),
    .in_eye           (hist_eye),
    .in_row           (hist_row),
    .in_data          (hist_data),
    .req_valid        (hist_req_valid_q),
    .req_ready        (hist_req_ready),
    .req_eye          (hist_req_eye),
    .req_row          (hist_req_row),
    .frame_set        (frame_set),
    .row_start        (row_start),
    .row_start_seq    (row_start_seq),
    .row_start_y      (row_start_y),
    .row_dead         (row_dead),
    .row_dead_seq     (row_dead_seq),
    .hist_ready       (hist_ready),
    .hist_ready_seq   (hist_ready_seq),
    .gather_set       (gather_set),
    .gather_active    (gather_active),
    .eye_start        (eye_start),
    .gather_eye       (gather_eye),
    .gather_seq       (gather_seq),
    .gather_row       (gather_row),
    .lane_valid       (lane_valid),
    .lane_x           (lane_x),
    .stage2_hist_disp (stage2_hist_disp),
    .stage6_color     (stage6_color),
    .stage6_hole      (stage6_hole),
    .buf_wr_en        (hist_wr_en),
    .buf_wr_addr      (hist_wr_addr),
    .buf_wr_data      (hist_wr_data),
    .buf_rd_en        (hist_rd_en),
    .buf_rd_addr      (hist_rd_addr),
    .buf_rd_data      (hist_rd_data),
    .out_valid        (out_valid),
    .out_right        (eye_right),
    .out_sol          (eye_sol),
    .out_sof          (eye_sof),
    .out_row          (eye_row),
    .out_data         (eye_data),
    .eye_done         (eye_done),
    .err_short        (hist_err_short),
    .err_long         (hist_err_long),
    .err_late         (hist_err_late),
    .err_stray        (hist_err_stray)
  );

  // Drive the valids from their registers, which clear at the first clk edge of the reset
  assign eye_valid = out_valid;
  assign hist_req_valid = hist_req_valid_q;

  // Sequencer
  vse_sequencer #(.LANES(LANES), .CLOCK_GATING(CLOCK_GATING)) u_sequencer (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .cam_sof        (cam_sof),
    .cam_sol        (cam_sol),
    .cam_sol_row    (cam_sol_row),
    .cam_landed     (cam_landed),
    .cam_landed_row (cam_landed_row),
    .cam_failed     (cam_failed),
    .cam_failed_row (cam_failed_row),
    .frame_start    (frame_start),
    .frame_abandon  (frame_abandon),
    .claimed        (claimed),
    .row_start      (row_start),
    .row_start_seq  (row_start_seq),
    .row_start_y    (row_start_y),
    .row_dead       (row_dead),
    .row_dead_seq   (row_dead_seq),
    .hist_ready     (hist_ready),
    .hist_ready_seq (hist_ready_seq),
    .eye_done       (eye_done),
    .frame_set      (frame_set),
    .gather_set     (gather_set),
    .gather_active  (gather_active),
    .eye_start      (eye_start),
    .gather_eye     (gather_eye),
    .gather_parity  (gather_parity),
    .gather_seq     (gather_seq),
    .gather_row     (gather_row),
    .ahead_valid    (ahead_valid),
    .ahead_x        (ahead_x),
    .lane_valid     (lane_valid),
    .lane_x         (lane_x)
  );

  // Register ring, coefficient sets and status
  errors_t errors;
  logic    ring_out_valid_q;

  assign errors.hist_short   = hist_err_short;
  assign errors.hist_long    = hist_err_long;
  assign errors.hist_late    = hist_err_late;
  assign errors.hist_stray   = hist_err_stray;
  assign errors.row_drop_l   = cam_err_drop[0];
  assign errors.row_drop_r   = cam_err_drop[1];
  assign errors.cam_length_l = cam_err_length[0];
  assign errors.cam_length_r = cam_err_length[1];

  vse_ring u_ring (
    .clk            (clk),
    .rst            (rst),
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .in_valid       (ring_in_valid),
    .in_data        (ring_in_data),
    .out_valid      (ring_out_valid_q),
    .out_data       (ring_out_data),
    .frame_start    (frame_start),
    .frame_set      (frame_set),
    .frame_set_next (frame_set_next),
    .errors         (errors)
  );

  assign ring_out_valid = ring_out_valid_q;

endmodule
