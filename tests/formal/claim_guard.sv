// Claim guard of an abandoned frame
module claim_guard
  import vse_pkg::*;
(
  input logic         clk,
  input logic         rst,
  input logic         in_valid [2],
  input logic         in_sof   [2],
  input logic         in_sol   [2],
  input logic [29:0]  in_rgb   [2],
  input logic [1:0]   in_conf  [2],
  input logic [7:0]   in_disp  [2],
  input logic [7:0]   gain_l   [2],
  input logic [7:0]   gain_r   [2],
  input logic [1:0]   hist_ready,
  input logic [3:0]   hist_ready_seq [2],
  input logic         eye_done,
  input coeff_t       frame_set,
  input logic         any_landed     [2],
  input logic [10:0]  any_landed_row [2]
);

  // Start from a compute reset
  logic primed = 1'b0;

  always_ff @(posedge clk)
    primed <= 1'b1;

  always_comb
    if (!primed)
      assume (rst);

  // Camera fronts and sequencer, wired as in the block
  logic        cam_sof        [2];
  logic        cam_sol        [2];
  logic [10:0] cam_sol_row    [2];
  logic        cam_landed     [2];
  logic [10:0] cam_landed_row [2];
  logic        cam_failed     [2];
  logic [10:0] cam_failed_row [2];
  logic        frame_abandon  [2];
  logic [1:0]  claimed;

  for (genvar c = 0; c < 2; c++) begin : g_cam
    vse_cam_front u_front (
      .clk           (clk),
      .rst           (rst),
      .in_valid      (in_valid[c]),
      .in_sof        (in_sof[c]),
      .in_sol        (in_sol[c]),
      .in_rgb        (in_rgb[c]),
      .in_conf       (in_conf[c]),
      .in_disp       (in_disp[c]),
      .warp_gain_l   (gain_l[c]),
      .warp_gain_r   (gain_r[c]),
      .claimed       (claimed),
      .frame_abandon (frame_abandon[c]),
      .ev_sof        (cam_sof[c]),
      .ev_sol        (cam_sol[c]),
      .ev_sol_row    (cam_sol_row[c]),
      .ev_landed     (cam_landed[c]),
      .ev_landed_row (cam_landed_row[c]),
      .ev_failed     (cam_failed[c]),
      .ev_failed_row (cam_failed_row[c]),
      .err_length    (),
      .err_drop      (),
      .color_wr_en   (),
      .color_wr_addr (),
      .color_wr_data (),
      .disp_wr_en    (),
      .disp_wr_addr  (),
      .disp_wr_data  ()
    );
  end

  // Landings from free inputs, as the unit testbench drives them, must break the property
  logic        seq_landed     [2];
  logic [10:0] seq_landed_row [2];

`ifdef FREE_LANDINGS
  assign seq_landed     = any_landed;
  assign seq_landed_row = any_landed_row;
`else
  assign seq_landed     = cam_landed;
  assign seq_landed_row = cam_landed_row;
`endif

  vse_sequencer #(.LANES(1)) u_seq (
    .clk            (clk),
    .rst            (rst),
    .cam_sof        (cam_sof),
    .cam_sol        (cam_sol),
    .cam_sol_row    (cam_sol_row),
    .cam_landed     (seq_landed),
    .cam_landed_row (seq_landed_row),
    .cam_failed     (cam_failed),
    .cam_failed_row (cam_failed_row),
    .frame_start    (),
    .frame_abandon  (frame_abandon),
    .claimed        (claimed),
    .row_start      (),
    .row_start_seq  (),
    .row_start_y    (),
    .row_dead       (),
    .row_dead_seq   (),
    .hist_ready     (hist_ready),
    .hist_ready_seq (hist_ready_seq),
    .eye_done       (eye_done),
    .frame_set      (frame_set),
    .gather_set     (),
    .gather_active  (),
    .eye_start      (),
    .gather_eye     (),
    .gather_parity  (),
    .gather_seq     (),
    .gather_row     (),
    .ahead_valid    (),
    .ahead_x        (),
    .lane_valid     (),
    .lane_x         ()
  );

  // Each camera's wait and warp state, and the rows of each buffer pair
  logic [1:0]  unmatched;
  logic [9:0]  wait_count;
  logic [11:0] beat_count [2];
  logic        flushing   [2];
  logic        mul_last   [2];
  logic        pos_last   [2];
  logic        win_last   [2];
  logic [1:0]  provisional;
  logic        camera     [2];
  logic [1:0]  guard_needed;

  assign unmatched  = u_seq.sof_unmatched;
  assign wait_count = u_seq.sof_wait;

  assign beat_count[0] = g_cam[0].u_front.u_ingress.beat_count;
  assign beat_count[1] = g_cam[1].u_front.u_ingress.beat_count;
  assign flushing[0]   = g_cam[0].u_front.u_warp.flushing;
  assign flushing[1]   = g_cam[1].u_front.u_warp.flushing;
  assign mul_last[0]   = g_cam[0].u_front.u_warp.mul_valid && g_cam[0].u_front.u_warp.mul_last;
  assign mul_last[1]   = g_cam[1].u_front.u_warp.mul_valid && g_cam[1].u_front.u_warp.mul_last;
  assign pos_last[0]   = g_cam[0].u_front.u_warp.pos_valid && g_cam[0].u_front.u_warp.pos_last;
  assign pos_last[1]   = g_cam[1].u_front.u_warp.pos_valid && g_cam[1].u_front.u_warp.pos_last;
  assign win_last[0]   = g_cam[0].u_front.u_warp.win_valid && g_cam[0].u_front.u_warp.win_last;
  assign win_last[1]   = g_cam[1].u_front.u_warp.win_valid && g_cam[1].u_front.u_warp.win_last;

  assign provisional[0] = u_seq.pair_open[0] && u_seq.pair_provisional[0];
  assign provisional[1] = u_seq.pair_open[1] && u_seq.pair_provisional[1];
  assign camera[0]      = u_seq.pair_camera[0];
  assign camera[1]      = u_seq.pair_camera[1];

  // Set where the abandon guard alone holds back a claim
  for (genvar p = 0; p < 2; p++) begin : g_guard
    assign guard_needed[p] = u_seq.pair_open[p] && &(u_seq.pair_landed[p] | u_seq.land_here[p])
                             && !u_seq.fail_here[p] && !u_seq.start_here[p] && !u_seq.claimed[p]
                             && u_seq.abandon_here[p];
  end

  always_comb begin
    if (primed && !rst) begin
      assert (guard_needed == 2'b00);
    end
  end

  // Invariants that carry the induction
`ifndef FREE_LANDINGS
  always_comb begin
    if (primed) begin
      assert (unmatched != 2'b11);
      for (int c = 0; c < 2; c++) begin
        if (unmatched[c]) begin
          assert (wait_count >= 10'd1 && wait_count <= 10'd512);
          assert (beat_count[c] <= 12'(wait_count));
          assert (!flushing[c] && !mul_last[c] && !pos_last[c] && !win_last[c]);
        end
        if (u_seq.abandon_event[c]) begin
          assert (!flushing[c]);
        end
      end
      for (int p = 0; p < 2; p++) begin
        if (provisional[p]) begin
          assert (!u_seq.pair_landed[p][camera[p]]);
          assert (!u_seq.landed_seen[camera[p]]);
          assert (u_seq.confirm_seen[camera[p]] || !u_seq.event_landed[camera[p]]);
          assert (unmatched[camera[p]] || u_seq.abandon_event[camera[p]] || u_seq.abandon_seen[camera[p]]
                  || u_seq.confirm_event[camera[p]] || u_seq.confirm_seen[camera[p]]);
        end
      end
    end
  end
`endif

endmodule
