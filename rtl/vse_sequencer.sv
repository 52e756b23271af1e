// Gather sequencer
module vse_sequencer
  import vse_pkg::*;
#(
  parameter int LANES = 2,
  parameter int CLOCK_GATING = 0
) (
  input  logic        clk,
  input  logic        rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        cam_sof        [2],
  input  logic        cam_sol        [2],
  input  logic [10:0] cam_sol_row    [2],
  input  logic        cam_landed     [2],
  input  logic [10:0] cam_landed_row [2],
  input  logic        cam_failed     [2],
  input  logic [10:0] cam_failed_row [2],
  output logic        frame_start,
  output logic        frame_abandon  [2],
  output logic [1:0]  claimed,
  output logic        row_start,
  output logic [3:0]  row_start_seq,
  output logic [10:0] row_start_y,
  output logic        row_dead,
  output logic [3:0]  row_dead_seq,
  input  logic [1:0]  hist_ready,
  input  logic [3:0]  hist_ready_seq [2],
  input  logic        eye_done,
  input  coeff_t      frame_set,
  output coeff_t      gather_set,
  output logic        gather_active,
  output logic        eye_start,
  output logic        gather_eye,
  output logic        gather_parity,
  output logic [3:0]  gather_seq,
  output logic [10:0] gather_row,
  output logic        ahead_valid,
  output logic [11:0] ahead_x,
  output logic        lane_valid,
  output logic [10:0] lane_x
);

  // Frame start
  localparam logic [9:0] SOF_WAIT = 10'd512;

  logic [1:0] sof_unmatched;
  logic [9:0] sof_wait;
  logic [1:0] sof_expired;
  logic [1:0] sof_confirmed;
  logic [1:0] abandon_event;

  assign frame_start = (cam_sof[0] && !sof_unmatched[1]) || (cam_sof[1] && !sof_unmatched[0]);

  // Give up a provisional frame once sof_wait has read 512 without the other camera's sof.
  // A second sof of the same camera restarts the wait instead.
  for (genvar c = 0; c < 2; c++) begin : g_sof
    assign sof_expired[c] = sof_unmatched[c] && sof_wait == SOF_WAIT && !cam_sof[0] && !cam_sof[1];
    assign sof_confirmed[c] = sof_unmatched[c] && cam_sof[1-c];
    assign frame_abandon[c] = abandon_event[c];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sof_unmatched <= '0;
      abandon_event <= '0;
    end else begin
      sof_unmatched[0] <= (cam_sof[0] && !cam_sof[1] && !sof_unmatched[1]) || (sof_unmatched[0] && !cam_sof[1] && !sof_expired[0]);
      sof_unmatched[1] <= (cam_sof[1] && !cam_sof[0] && !sof_unmatched[0]) || (sof_unmatched[1] && !cam_sof[0] && !sof_expired[1]);
      abandon_event <= sof_expired;
    end
  end

  // Count from every sof, read only while a sof is unmatched
  always_ff @(posedge clk) begin
    if (cam_sof[0] || cam_sof[1]) begin
      sof_wait <= 10'd1;
    end else if (sof_unmatched != 2'b00) begin
      sof_wait <= sof_wait + 10'd1;
    end
  end

  // Check that one camera at most waits for a partner
  always_ff @(posedge clk) begin
    if (!rst)
      assert (sof_unmatched != 2'b11)
        else $error("sequencer: both cameras wait for the other's sof");
  end

  // Line the frame decisions up with the row events and then with row_start. A row event
  // belongs to a provisional frame while its camera's sof is unmatched or abandoned
  // in the same cycle, because the events trail the sofs by one cycle.
  logic [1:0] frame_provisional;
  logic [1:0] abandon_seen;
  logic [1:0] confirm_event;
  logic [1:0] confirm_seen;

  assign frame_provisional = sof_unmatched | abandon_event;

  always_ff @(posedge clk) begin
    if (rst) begin
      abandon_seen <= '0;
      confirm_event <= '0;
      confirm_seen <= '0;
    end else begin
      abandon_seen <= abandon_event;
      confirm_event <= sof_confirmed;
      confirm_seen <= confirm_event;
    end
  end

  // Register the row events, which come from the camera channels
  logic        event_sol        [2];
  logic        event_sof        [2];
  logic [10:0] event_sol_row    [2];
  logic        event_landed     [2];
  logic [10:0] event_landed_row [2];
  logic        event_failed     [2];
  logic [10:0] event_failed_row [2];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (rst) begin
        event_sol[c] <= 1'b0;
        event_sof[c] <= 1'b0;
        event_landed[c] <= 1'b0;
        event_failed[c] <= 1'b0;
      end else begin
        event_sol[c] <= cam_sol[c];
        event_sof[c] <= cam_sof[c];
        event_landed[c] <= cam_landed[c];
        event_failed[c] <= cam_failed[c];
      end
      event_sol_row[c] <= cam_sol_row[c];
      event_landed_row[c] <= cam_landed_row[c];
      event_failed_row[c] <= cam_failed_row[c];
    end
  end

  // Take no sol of a frame that the other camera's sof has ended. Such a row can never be
  // claimed, so it neither starts a row nor meets the lists or the open rows.
  logic [1:0] sol_dead;
  logic [1:0] sol_live;

  for (genvar c = 0; c < 2; c++) begin : g_sol_dead
    assign sol_dead[c] = event_sol[c] && !event_sof[c] && sof_unmatched[1-c];
    assign sol_live[c] = event_sol[c] && !sol_dead[c];
  end

  // Delay landings, failures and sols by one more cycle to line them up with row_start, which
  // the open rows below take as their start event
  logic        landed_seen     [2];
  logic [10:0] landed_seen_row [2];
  logic        failed_seen     [2];
  logic [10:0] failed_seen_row [2];
  logic        sol_seen        [2];
  logic [10:0] sol_seen_row    [2];
  logic        sof_seen        [2];
  logic        dead_seen       [2];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (rst) begin
        landed_seen[c] <= 1'b0;
        failed_seen[c] <= 1'b0;
        sol_seen[c] <= 1'b0;
        sof_seen[c] <= 1'b0;
        dead_seen[c] <= 1'b0;
      end else begin
        landed_seen[c] <= event_landed[c];
        failed_seen[c] <= event_failed[c];
        sol_seen[c] <= event_sol[c];
        sof_seen[c] <= event_sof[c];
        dead_seen[c] <= sol_dead[c];
      end
      landed_seen_row[c] <= event_landed_row[c];
      failed_seen_row[c] <= event_failed_row[c];
      sol_seen_row[c] <= event_sol_row[c];
    end
  end

  // First sol of each row
  //
  // Abandoned rows let one camera run several rows ahead within the skew.
  // Each camera therefore lists the rows it has started that the other has not
  // reached, and a sol of the other camera is matched with the oldest of them.
  logic [1:0]  sol_unmatched;
  logic [10:0] sol_oldest_row [2];
  logic [10:0] sol_newest_row [2];
  logic        sol_match_l;
  logic        sol_match_r;
  logic        sol_pair;
  logic [1:0]  sol_joins;
  logic        start_l;
  logic        start_r;
  logic        start;
  logic [10:0] start_row;
  logic [3:0]  start_seq;
  logic        start_camera;
  logic        start_provisional;
  logic        row_start_camera;
  logic        row_start_provisional;

  // Empty the lists at every sof, which ends the frame for both cameras. A sof that confirms the
  // other camera's provisional frame keeps that camera's list, which holds the new frame's rows.
  logic [1:0]  list_drop;
  logic [1:0]  list_live;

  for (genvar c = 0; c < 2; c++) begin : g_list_drop
    assign list_drop[c] = event_sof[c] || (event_sof[1-c] && !confirm_event[c]);
    assign list_live[c] = sol_unmatched[c] && !list_drop[c];
  end

  // Match nothing against the list of an abandoned frame
  assign sol_match_l = sol_live[0] && list_live[1] && !abandon_event[1] && sol_oldest_row[1] == event_sol_row[0];
  assign sol_match_r = sol_live[1] && list_live[0] && !abandon_event[0] && sol_oldest_row[0] == event_sol_row[1];
  assign sol_pair = sol_live[0] && sol_live[1] && event_sol_row[0] == event_sol_row[1];
  assign start_l = sol_live[0] && !sol_match_l && !sol_joins[0];
  assign start_r = sol_live[1] && !sol_match_r && !sol_joins[1] && !start_l;
  assign start = start_l || start_r;
  assign start_row = start_l ? event_sol_row[0] : event_sol_row[1];
  assign start_camera = !start_l;
  assign start_provisional = start_l ? frame_provisional[0] : frame_provisional[1];

  // Update the lists of unmatched rows
  logic [1:0]  sol_taken;
  logic [1:0]  sol_stale;
  logic [1:0]  sol_added;
  logic [1:0]  unmatched_next;
  logic [10:0] oldest_next [2];
  logic [10:0] newest_next [2];

  assign sol_taken = {sol_match_l, sol_match_r};
  assign sol_added = {start_r && !abandon_event[1], start_l && !sol_pair && !abandon_event[0]};

  // A sol that misses the other camera's oldest row means that list is stale
  assign sol_stale = {sol_live[0] && !sol_match_l, sol_live[1] && !sol_match_r};

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      unmatched_next[c] = list_live[c] && !sol_stale[c] && !abandon_event[c];
      oldest_next[c] = sol_oldest_row[c];
      newest_next[c] = sol_newest_row[c];

      // Drop the oldest row
      if (sol_taken[c]) begin
        if (sol_oldest_row[c] == sol_newest_row[c]) begin
          unmatched_next[c] = 1'b0;
        end else begin
          oldest_next[c] = sol_oldest_row[c] + 11'd1;
        end
      end

      // Add the new row
      if (sol_added[c]) begin
        newest_next[c] = event_sol_row[c];
        if (!unmatched_next[c]) begin
          unmatched_next[c] = 1'b1;
          oldest_next[c] = event_sol_row[c];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sol_unmatched <= '0;
      start_seq <= '0;
      row_start <= 1'b0;
      row_start_seq <= '0;
      row_start_y <= '0;
    end else begin
      sol_unmatched <= unmatched_next;
      row_start <= start;
      if (start) begin
        row_start_seq <= start_seq;
        row_start_y <= start_row;
        start_seq <= start_seq + 4'd1;
      end
    end
  end

  // Clock the row lists only at a sol
  // Every list field and the start fields change only with event_sol.
  logic list_clk;

  if (CLOCK_GATING != 0) begin : g_list_gate
    vse_clock_gate u_list_gate (
      .clk         (clk),
      .enable      (event_sol[0] | event_sol[1]),
      .test_enable (scan_en),
      .gated_clk   (list_clk)
    );
  end else begin : g_list_free
    assign list_clk = clk;
  end

  always_ff @(posedge list_clk) begin
    sol_oldest_row <= oldest_next;
    sol_newest_row <= newest_next;
    if (start) begin
      row_start_camera <= start_camera;
      row_start_provisional <= start_provisional;
    end
  end

  // Rows open in each buffer pair, started and not yet claimed
  // A camera joins the open row of a pair with its own sol of that row. Only the landings and
  // failures of a camera that has joined count, since an earlier row of the same number can
  // still land or fail on a camera after the pair has opened again.
  logic [1:0]  pair_open;
  logic [3:0]  pair_seq    [2];
  logic [10:0] pair_row    [2];
  logic [1:0]  pair_joined [2];
  logic [1:0]  pair_landed [2];
  logic [1:0]  pair_provisional;
  logic        pair_camera [2];
  coeff_t      pair_set    [2];
  logic        start_abandoned;
  logic [1:0]  abandon_here;
  logic [1:0]  start_here;
  logic [1:0]  start_joined;
  logic [1:0]  sol_here    [2];
  logic [1:0]  join_here   [2];
  logic [1:0]  overwrite_here;
  logic [1:0]  sol_pending;
  logic [1:0]  fail_here;
  logic [1:0]  land_here   [2];
  logic [1:0]  born_dead;
  logic [1:0]  frame_end_here;
  logic [1:0]  claim_now;
  logic [1:0]  overtaken;
  logic [1:0]  retire;

  // Claimed rows
  logic [3:0]  claim_seq [2];
  logic [10:0] claim_row [2];
  logic        oldest_claim;
  logic [1:0]  release_mask;

  // The last row of an abandoned frame can start in the cycle of the abandon
  assign start_abandoned = row_start_provisional && abandon_seen[row_start_camera];

  // A start joins its own camera, and the other one when both sols of the row meet
  for (genvar c = 0; c < 2; c++) begin : g_start_joined
    assign start_joined[c] = sol_seen[c] && !dead_seen[c] && sol_seen_row[c] == row_start_y;
  end

  // A sol that its list does not match still joins an open row of its number that its camera
  // has not joined, also one that starts in this cycle, since the other camera's list can miss
  // a row after an abandoned one. A sof joins only through the lists, which hold only the rows
  // of the frame that it starts or confirms.
  for (genvar c = 0; c < 2; c++) begin : g_sol_joins
    logic join_parity;

    assign join_parity = event_sol_row[c][0];
    assign sol_joins[c] = sol_live[c] && !event_sof[c] &&
      ((row_start && row_start_y == event_sol_row[c] && !start_joined[c]) ||
       (!start_here[join_parity] && pair_open[join_parity] && pair_row[join_parity] == event_sol_row[c] &&
        !pair_joined[join_parity][c]));
  end

  // Match this cycle's events against the open rows
  for (genvar p = 0; p < 2; p++) begin : g_pair
    assign start_here[p] = row_start && row_start_y[0] == p;

    for (genvar c = 0; c < 2; c++) begin : g_camera
      assign sol_here[p][c] = sol_seen[c] && sol_seen_row[c][0] == p;
      assign land_here[p][c] = landed_seen[c] && pair_open[p] && pair_joined[p][c] && pair_row[p] == landed_seen_row[c];

      // A later sol of the same row lands it again, so it clears the camera's landing
      assign join_here[p][c] = sol_here[p][c] && !dead_seen[c] && pair_open[p] && pair_row[p] == sol_seen_row[c] && !start_here[p];
    end

    // A camera that has joined the open row and starts another row in the pair overwrites its half
    assign overwrite_here[p] = pair_open[p] && !start_here[p] &&
      ((sol_here[p][0] && pair_joined[p][0] && pair_row[p] != sol_seen_row[0]) ||
       (sol_here[p][1] && pair_joined[p][1] && pair_row[p] != sol_seen_row[1]));

    // A sol taken at a front, or on its way here, claims nothing of its pair. The front then
    // writes the new row, and the start or the overwrite retires the open row.
    assign sol_pending[p] = (cam_sol[0] && cam_sol_row[0][0] == p) || (cam_sol[1] && cam_sol_row[1][0] == p) ||
                            (event_sol[0] && event_sol_row[0][0] == p) || (event_sol[1] && event_sol_row[1][0] == p);

    assign fail_here[p] = pair_open[p] && ((failed_seen[0] && pair_joined[p][0] && pair_row[p] == failed_seen_row[0]) ||
                                           (failed_seen[1] && pair_joined[p][1] && pair_row[p] == failed_seen_row[1]));
    assign abandon_here[p] = pair_open[p] && pair_provisional[p] && abandon_seen[pair_camera[p]];

    // End the open row at a sof unless both cameras have joined it and the sof's camera has landed
    // it. Neither camera can join it later, and the sof cuts that camera's row. A row of the other
    // camera's provisional frame belongs to the frame that the sof confirms.
    assign frame_end_here[p] = pair_open[p] &&
      ((sof_seen[0] && !(pair_provisional[p] && pair_camera[p]) &&
        !(&pair_joined[p] && (pair_landed[p][0] || land_here[p][0]))) ||
       (sof_seen[1] && !(pair_provisional[p] && !pair_camera[p]) &&
        !(&pair_joined[p] && (pair_landed[p][1] || land_here[p][1]))));
    assign born_dead[p] = start_here[p] && start_abandoned;
    assign claim_now[p] = pair_open[p] && &(pair_landed[p] | land_here[p]) && !fail_here[p] && !start_here[p] &&
                          !overwrite_here[p] && !sol_pending[p] && !(|join_here[p]) && !abandon_here[p] && !claimed[p];

    // A row claimed in the other pair ends every older open row, which can no longer land on both cameras
    assign overtaken[p] = claim_now[1-p] && pair_open[p] && !claim_now[p] && pair_seq[p] - pair_seq[1-p] > 4'd7;

    assign retire[p] = pair_open[p] && !claim_now[p] &&
                       (start_here[p] || overwrite_here[p] || fail_here[p] || overtaken[p] || abandon_here[p] || frame_end_here[p]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_open <= '0;
      pair_joined[0] <= '0;
      pair_joined[1] <= '0;
      pair_landed[0] <= '0;
      pair_landed[1] <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (start_here[p]) begin
          pair_open[p] <= !born_dead[p];
          pair_joined[p] <= start_joined;
          pair_landed[p] <= '0;
        end else begin
          pair_open[p] <= pair_open[p] && !claim_now[p] && !retire[p];
          pair_joined[p] <= pair_joined[p] | join_here[p];
          pair_landed[p] <= (pair_landed[p] | land_here[p]) & ~join_here[p];
        end
      end
    end
  end

  // Clock the open rows' fields while a row is open or starts
  // A claim needs an open row, and a confirm only clears the provisional flag.
  logic pair_clk;

  if (CLOCK_GATING != 0) begin : g_pair_gate
    vse_clock_gate u_pair_gate (
      .clk         (clk),
      .enable      (pair_open[0] | pair_open[1] | row_start | confirm_seen[0] | confirm_seen[1]),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );
  end else begin : g_pair_free
    assign pair_clk = clk;
  end

  always_ff @(posedge pair_clk) begin
    for (int p = 0; p < 2; p++) begin
      if (start_here[p]) begin
        pair_seq[p] <= row_start_seq;
        pair_row[p] <= row_start_y;
        pair_camera[p] <= row_start_camera;
        pair_provisional[p] <= row_start_provisional;
      end else if (confirm_seen[pair_camera[p]]) begin
        pair_provisional[p] <= 1'b0;
      end
      if (claim_now[p]) begin
        claim_seq[p] <= pair_seq[p];
        claim_row[p] <= pair_row[p];
      end

      // Keep the set of the row's own frame, which its warps took at their sofs. A row that
      // starts in a claimed pair is dropped, and the claimed row keeps its set.
      if (start_here[p] && !claimed[p]) begin
        pair_set[p] <= frame_set;
      end
    end
  end

  // Queue the sequence numbers of dead rows
  logic [1:0]  retired;
  logic [3:0]  retired_seq [2];
  logic        died_at_start;
  logic [3:0]  died_at_start_seq;
  logic [15:0] dead_pending;
  logic [15:0] dead_new;
  logic [15:0] dead_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      retired <= '0;
      died_at_start <= 1'b0;
    end else begin
      retired <= retire;
      died_at_start <= |born_dead;
    end
  end

  always_ff @(posedge clk) begin
    retired_seq[0] <= pair_seq[0];
    retired_seq[1] <= pair_seq[1];
    died_at_start_seq <= row_start_seq;
  end

  always_comb begin
    dead_new = '0;
    for (int p = 0; p < 2; p++) begin
      if (retired[p]) begin
        dead_new[retired_seq[p]] = 1'b1;
      end
    end
    if (died_at_start) begin
      dead_new[died_at_start_seq] = 1'b1;
    end
  end

  // Report the dead rows one per cycle, looking at one sequence number in turn. A row then waits
  // at most 16 cycles, which is far less than a row time.
  logic [3:0] dead_scan;

  always_comb begin
    dead_taken = '0;
    dead_taken[dead_scan] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dead_pending <= '0;
      dead_scan <= '0;
      row_dead <= 1'b0;
      row_dead_seq <= '0;
    end else begin
      dead_pending <= (dead_pending & ~dead_taken) | dead_new;
      dead_scan <= dead_scan + 4'd1;
      row_dead <= dead_pending[dead_scan];
      row_dead_seq <= dead_scan;
    end
  end

  // Gather state
  logic right_due;
  logic release_due;
  logic release_parity;
  logic release_armed;
  logic release_now;
  logic candidate_valid;
  logic candidate_parity;
  logic launch_left;
  logic launch_right;
  logic start_allowed;
  logic lanes_ending;

  assign candidate_valid = release_due ? claimed[!release_parity] : |claimed;
  assign candidate_parity = release_due ? !release_parity : oldest_claim;
  assign launch_left = !right_due && candidate_valid && start_allowed && hist_ready[0] && hist_ready_seq[0] == claim_seq[candidate_parity];
  assign launch_right = right_due && start_allowed && hist_ready[1] && hist_ready_seq[1] == gather_seq;
  assign release_now = release_armed && eye_done;
  assign release_mask = release_now ? (release_parity ? 2'b10 : 2'b01) : 2'b00;

  // Claim and release buffer pairs
  logic [1:0] claimed_kept;

  assign claimed_kept = claimed & ~release_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      claimed <= '0;
      oldest_claim <= 1'b0;
    end else begin
      claimed <= claimed_kept | claim_now;
      if (claimed_kept == 2'b00) begin
        oldest_claim <= claim_now[1];
      end else if (!claimed_kept[oldest_claim]) begin
        oldest_claim <= !oldest_claim;
      end
    end
  end

  // Step through eye L and eye R of each claimed row
  always_ff @(posedge clk) begin
    if (rst) begin
      right_due <= 1'b0;
      release_due <= 1'b0;
      release_parity <= 1'b0;
      release_armed <= 1'b0;
      gather_eye <= 1'b0;
      gather_parity <= 1'b0;
      gather_seq <= '0;
      gather_row <= '0;
    end else begin
      if (launch_left) begin
        right_due <= 1'b1;
        gather_eye <= 1'b0;
        gather_parity <= candidate_parity;
        gather_seq <= claim_seq[candidate_parity];
        gather_row <= claim_row[candidate_parity];
      end else if (launch_right) begin
        right_due <= 1'b0;
        gather_eye <= 1'b1;
      end

      // Hold the claim until eye R's last beat has left
      if (launch_right) begin
        release_due <= 1'b1;
        release_parity <= gather_parity;
      end else if (release_now) begin
        release_due <= 1'b0;
      end
      if (release_now) begin
        release_armed <= 1'b0;
      end else if (release_due && lanes_ending) begin
        release_armed <= 1'b1;
      end
    end
  end

  // Take the set of the row's frame at eye L
  always_ff @(posedge clk) begin
    if (rst) begin
      gather_set <= '0;
    end else if (launch_left) begin
      gather_set <= pair_set[candidate_parity];
    end
  end

  // Eye row timing
  vse_sequencer_timer #(.LANES(LANES)) u_timer (
    .clk           (clk),
    .rst           (rst),
    .launch        (launch_left || launch_right),
    .start_allowed (start_allowed),
    .lanes_ending  (lanes_ending),
    .eye_start     (eye_start),
    .gather_active (gather_active),
    .ahead_valid   (ahead_valid),
    .ahead_x       (ahead_x),
    .lane_valid    (lane_valid),
    .lane_x        (lane_x)
  );

endmodule
