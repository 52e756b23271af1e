// Sequencer unit test
module sequencer_tb;
  import vse_pkg::*;

  parameter int LANES = 2;
  parameter int CLOCK_GATING = 0;

  // Eye row schedule in cycles after eye_start
  localparam int AHEAD_FIRST = (LANES == 2) ? 8 : 2;
  localparam int LANE_FIRST = (LANES == 2) ? 16 : 18;
  localparam int LANE_LAST = (LANES == 2) ? LANE_FIRST + 1023 : LANE_FIRST + 2047;
  localparam int ACTIVE_LAST = LANE_LAST + 12;
  localparam int X_STEP = (LANES == 2) ? 2 : 1;
  localparam int OUT_LATENCY = 8;
  localparam int NO_CYCLE = -1000000;

  // Cycles from a camera event to its row_dead at the latest
  localparam int DEATH_DELAY = 22;

  // A provisional frame start waits this many cycles for the other camera's sof
  localparam int SOF_WAIT = 512;

  logic clk = 1'b0;

  always #500 clk = !clk;

  logic        rst = 1'b1;
  logic        scan_en = 1'b0;
  logic        cam_sof        [2];
  logic        cam_sol        [2];
  logic [10:0] cam_sol_row    [2];
  logic        cam_landed     [2];
  logic [10:0] cam_landed_row [2];
  logic        cam_failed     [2];
  logic [10:0] cam_failed_row [2];
  logic        frame_start;
  logic        frame_abandon  [2];
  logic [1:0]  claimed;
  logic        row_start;
  logic [3:0]  row_start_seq;
  logic [10:0] row_start_y;
  logic        row_dead;
  logic [3:0]  row_dead_seq;
  logic [1:0]  hist_ready;
  logic [3:0]  hist_ready_seq [2];
  logic        eye_done;
  coeff_t      frame_set;
  coeff_t      gather_set;
  logic        gather_active;
  logic        eye_start;
  logic        gather_eye;
  logic        gather_parity;
  logic [3:0]  gather_seq;
  logic [10:0] gather_row;
  logic        ahead_valid;
  logic [11:0] ahead_x;
  logic        lane_valid;
  logic [10:0] lane_x;

  vse_sequencer #(.LANES(LANES), .CLOCK_GATING(CLOCK_GATING)) dut (.*);

  // Load the frame set from the committed set at each frame start, as the ring does
  coeff_t pending_set;

  always @(posedge clk) begin
    if (rst) begin
      frame_set <= '0;
    end else if (frame_start) begin
      frame_set <= pending_set;
    end
  end

  // Checks
  int passed = 0;
  int failed = 0;

  function automatic void check(string what, longint got, longint want);
    if (got == want) begin
      passed++;
    end else begin
      failed++;
      $display("sequencer: FAIL %s: got %0d, expected %0d", what, got, want);
    end
  endfunction

  function automatic void check_set(string what, coeff_t got, coeff_t want);
    if (got === want) begin
      passed++;
    end else begin
      failed++;
      $display("sequencer: FAIL %s: got %0h, expected %0h", what, got, want);
    end
  endfunction

  // Watch every cycle against the schedule
  typedef struct packed {
    logic [31:0] cycle;
    logic        eye;
    logic        parity;
    logic [3:0]  seq;
    logic [10:0] row;
  } eye_record_t;

  int          cycle = 0;
  int          last_start = NO_CYCLE;
  int          previous_start = NO_CYCLE;
  int          done_at = NO_CYCLE;
  int          schedule_errors = 0;
  int          schedule_cycles = 0;
  logic [1:0]  ready_before = '0;
  logic [3:0]  ready_seq_before [2];
  eye_record_t eyes [$];
  logic [14:0] starts [$];
  logic [3:0]  deaths [$];
  int          sof_cycle [2] = '{NO_CYCLE, NO_CYCLE};
  int          sol_cycle [2] = '{NO_CYCLE, NO_CYCLE};
  int          abandon_count [2] = '{0, 0};
  int          abandon_cycle [2] = '{NO_CYCLE, NO_CYCLE};
  int          claim_count [2] = '{0, 0};
  logic [1:0]  claimed_before = '0;

  function automatic void schedule_error(string what, longint got, longint want);
    schedule_errors++;
    if (schedule_errors <= 10) begin
      $display("sequencer: FAIL cycle %0d: %s is %0d, expected %0d", cycle, what, got, want);
    end
  endfunction

  always @(posedge clk) begin
    int  since;
    bit  want_ahead;
    bit  want_lane;
    bit  want_active;

    if (rst) begin
      last_start = NO_CYCLE;
      previous_start = NO_CYCLE;
      done_at = NO_CYCLE;
    end else begin
      if (eye_start) begin
        if (cycle - (last_start + LANE_LAST) < 8) begin
          schedule_error("gap after the last lane cycle", cycle - (last_start + LANE_LAST), 8);
        end
        if (!ready_before[gather_eye] || ready_seq_before[gather_eye] != gather_seq) begin
          schedule_error("history ready before eye_start", 0, 1);
        end
        previous_start = last_start;
        last_start = cycle;
        eyes.push_back('{cycle: cycle, eye: gather_eye, parity: gather_parity, seq: gather_seq, row: gather_row});
      end

      since = cycle - last_start;
      want_ahead = since >= AHEAD_FIRST && since <= LANE_LAST;
      want_lane = since >= LANE_FIRST && since <= LANE_LAST;
      want_active = since <= ACTIVE_LAST || cycle - previous_start <= ACTIVE_LAST;
      schedule_cycles++;
      if (ahead_valid != want_ahead) begin
        schedule_error("ahead_valid", ahead_valid, want_ahead);
      end
      if (want_ahead && ahead_x != 12'((since - AHEAD_FIRST) * X_STEP)) begin
        schedule_error("ahead_x", ahead_x, (since - AHEAD_FIRST) * X_STEP);
      end
      if (lane_valid != want_lane) begin
        schedule_error("lane_valid", lane_valid, want_lane);
      end
      if (want_lane && lane_x != 11'((since - LANE_FIRST) * X_STEP)) begin
        schedule_error("lane_x", lane_x, (since - LANE_FIRST) * X_STEP);
      end
      if (gather_active != want_active) begin
        schedule_error("gather_active", gather_active, want_active);
      end

      // Model the output: the last beat of the eye row leaves OUT_LATENCY cycles after its last lane cycle
      if (lane_valid && since == LANE_LAST) begin
        done_at = cycle + OUT_LATENCY;
      end
      if (row_start) begin
        starts.push_back({row_start_seq, row_start_y});
      end
      if (row_dead) begin
        deaths.push_back(row_dead_seq);
      end
      for (int c = 0; c < 2; c++) begin
        if (cam_sof[c]) begin
          sof_cycle[c] = cycle;
        end
        if (cam_sol[c]) begin
          sol_cycle[c] = cycle;
        end
        if (frame_abandon[c] === 1'b1) begin
          abandon_count[c]++;
          abandon_cycle[c] = cycle;
        end
      end
      for (int p = 0; p < 2; p++) begin
        if (claimed[p] && !claimed_before[p]) begin
          claim_count[p]++;
        end
      end
    end
    claimed_before = claimed;
    ready_before = hist_ready;
    ready_seq_before = hist_ready_seq;
    cycle++;
  end

  always @(posedge clk) begin
    #1;
    eye_done = cycle == done_at;
  end

  // Step one cycle and clear the event pulses
  task automatic next_cycle();
    @(posedge clk);
    #2;
    for (int c = 0; c < 2; c++) begin
      cam_sof[c] = 1'b0;
      cam_sol[c] = 1'b0;
      cam_landed[c] = 1'b0;
      cam_failed[c] = 1'b0;
    end
    #1;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) next_cycle();
  endtask

  task automatic sol(input int camera, input int row, input bit first_of_frame = 1'b0);
    cam_sol[camera] = 1'b1;
    cam_sof[camera] = first_of_frame;
    cam_sol_row[camera] = 11'(row);
  endtask

  task automatic landed(input int camera, input int row);
    cam_landed[camera] = 1'b1;
    cam_landed_row[camera] = 11'(row);
  endtask

  task automatic failed_row(input int camera, input int row);
    cam_failed[camera] = 1'b1;
    cam_failed_row[camera] = 11'(row);
  endtask

  task automatic wait_for_eye_start(input int limit, output int start_cycle);
    start_cycle = NO_CYCLE;
    for (int i = 0; i < limit; i++) begin
      next_cycle();
      if (eye_start) begin
        start_cycle = cycle;
        return;
      end
    end
    failed++;
    $display("sequencer: FAIL no eye_start within %0d cycles", limit);
  endtask

  // Eye L's eye_done can come with or after eye R's eye_start, and must not release the pair
  task automatic wait_for_release(input int parity, input int limit);
    for (int i = 0; i < limit; i++) begin
      next_cycle();
      if (eye_done && cycle < last_start + LANE_LAST) begin
        next_cycle();
        check("claim held after eye L's eye_done", 64'(claimed[parity]), 1);
      end else if (eye_done) begin
        check("claim held in the eye_done cycle", 64'(claimed[parity]), 1);
        next_cycle();
        check("claim released after eye R's eye_done", 64'(claimed[parity]), 0);
        return;
      end
    end
    failed++;
    $display("sequencer: FAIL no release of pair %0d within %0d cycles", parity, limit);
  endtask

  task automatic expect_row_start(input int seq, input int row, input string what);
    check({what, ": row_start"}, 64'(row_start), 1);
    check({what, ": row_start_seq"}, 64'(row_start_seq), 64'(seq));
    check({what, ": row_start_y"}, 64'(row_start_y), 64'(row));
  endtask

  // Run one claimed row through both eyes with its history rows ready
  task automatic gather_row_now(input int seq, input int row, input int parity, input coeff_t frame_coeffs,
                                input string what);
    int left_start;
    int right_start;
    hist_ready = 2'b11;
    hist_ready_seq[0] = 4'(seq);
    hist_ready_seq[1] = 4'(seq);
    wait_for_eye_start(100, left_start);
    check({what, ": eye L gather_eye"}, 64'(gather_eye), 0);
    check({what, ": eye L gather_row"}, 64'(gather_row), 64'(row));
    check({what, ": eye L gather_seq"}, 64'(gather_seq), 64'(seq));
    check({what, ": eye L gather_parity"}, 64'(gather_parity), 64'(parity));
    check_set({what, ": eye L gather_set of the row's frame"}, gather_set, frame_coeffs);
    wait_for_eye_start(LANE_LAST + 100, right_start);
    check({what, ": eye R gather_eye"}, 64'(gather_eye), 1);
    check({what, ": eye R 8 cycles after eye L's lanes"}, 64'(right_start), 64'(left_start + LANE_LAST + 8));
    check_set({what, ": eye R gather_set of the row's frame"}, gather_set, frame_coeffs);
    wait_for_release(parity, LANE_LAST + 100);
  endtask

  // Send abandoned rows on both cameras, the leading camera first
  //
  // Every row of the list but the last fails with the next sol, as the camera
  // front reports an abandon. The last row is full and is neither landed nor
  // failed here. Row 0 comes with a sof.
  task automatic short_rows(input int lead, input int lag, input int spacing, input int rows [$]);
    int span;
    int since;
    int index;

    span = (rows.size() - 1) * spacing + lag + 1;
    for (int t = 0; t < span; t++) begin
      for (int c = 0; c < 2; c++) begin
        since = t - ((c == lead) ? 0 : lag);
        index = since / spacing;
        if (since >= 0 && since % spacing == 0 && index < rows.size()) begin
          sol(c, rows[index], rows[index] == 0);
          if (index >= 1) begin
            failed_row(c, rows[index - 1]);
          end
        end
      end
      next_cycle();
    end
  endtask

  // Check the row_start and row_dead records since a point
  task automatic expect_short_rows(input int start_from, input int death_from, input int first_seq, input int rows [$],
                                   input string what);
    check({what, ": one row_start per row"}, 64'(starts.size() - start_from), 64'(rows.size()));
    for (int i = 0; i < rows.size() && start_from + i < starts.size(); i++) begin
      check({what, ": row_start_y in order"}, 64'(starts[start_from + i][10:0]), 64'(rows[i]));
      check({what, ": row_start_seq in order"}, 64'(starts[start_from + i][14:11]), 64'((first_seq + i) % 16));
    end
    check({what, ": one row_dead per abandoned row"}, 64'(deaths.size() - death_from), 64'(rows.size() - 1));
    for (int i = death_from; i < deaths.size(); i++) begin
      check({what, ": no row_dead for the full row"}, 64'(deaths[i] == (first_seq + rows.size() - 1) % 16), 0);
    end
  endtask

  // Wait until the next sof on a camera comes the given number of cycles after the other camera's
  task automatic sof_after(input int camera, input int since);
    while (cycle < sof_cycle[1 - camera] + since) begin
      next_cycle();
    end
    sol(camera, 0, 1'b1);
  endtask

  // Land a row on both cameras, the leading camera first, and expect its claim
  task automatic land_both(input int lead, input int row, input int parity, input string what);
    landed(lead, row);
    next_cycle();
    wait_cycles(30);
    check({what, ": no claim with one camera landed"}, 64'(claimed[parity]), 0);
    landed(1 - lead, row);
    wait_cycles(3);
    check({what, ": claimed when both cameras landed"}, 64'(claimed[parity]), 1);
  endtask

  // Gather a claimed row, and drop a later row of the same pair on one camera near the end of
  // eye R. The other camera's sol comes after the release, so it lands the row.
  task automatic gather_with_drop(input int seq, input int row, input int parity, input int camera, input int dropped,
                                  input coeff_t frame_coeffs, input string what);
    int left_start;
    int right_start;
    int start_from;
    int death_from;

    start_from = starts.size();
    death_from = deaths.size();
    hist_ready = 2'b11;
    hist_ready_seq[0] = 4'(seq);
    hist_ready_seq[1] = 4'(seq);
    wait_for_eye_start(100, left_start);
    check({what, ": eye L of the held row"}, 64'(gather_row), 64'(row));
    check_set({what, ": eye L gather_set of the row's frame"}, gather_set, frame_coeffs);
    wait_for_eye_start(LANE_LAST + 100, right_start);
    check_set({what, ": eye R gather_set of the row's frame"}, gather_set, frame_coeffs);
    wait_cycles(LANE_LAST - 150);
    check({what, ": pair claimed at the drop"}, 64'(claimed[parity]), 1);

    // Fail the row one cycle after its sol, as the camera front does
    sol(camera, dropped);
    next_cycle();
    failed_row(camera, dropped);
    next_cycle();
    wait_for_release(parity, 400);
    wait_cycles(100);
    sol(1 - camera, dropped);
    next_cycle();
    wait_cycles(2000);
    landed(1 - camera, dropped);
    next_cycle();
    wait_cycles(DEATH_DELAY);
    check({what, ": never claimed"}, 64'(claimed[parity]), 0);
    check({what, ": one row_start"}, 64'(starts.size() - start_from), 1);
    check({what, ": one row_dead"}, 64'(deaths.size() - death_from), 1);
    if (starts.size() - start_from == 1 && deaths.size() - death_from == 1) begin
      check({what, ": row_start_y"}, 64'(starts[start_from][10:0]), 64'(dropped));
      check({what, ": row_dead_seq"}, 64'(deaths[death_from]), 64'(starts[start_from][14:11]));
    end
  endtask

  // Check that one provisional frame start was given up, and when
  task automatic expect_abandon(input int camera, input int count_before, input int sof_at, input string what);
    check({what, ": one frame_abandon"}, 64'(abandon_count[camera] - count_before), 1);
    check({what, ": frame_abandon once the wait ran out"}, 64'(abandon_cycle[camera] - sof_at > SOF_WAIT), 1);
    check({what, ": frame_abandon soon after the wait ran out"}, 64'(abandon_cycle[camera] - sof_at <= SOF_WAIT + 4),
          1);
  endtask

  // Coefficient sets that differ in every field
  function automatic coeff_t make_set(input logic [7:0] seed);
    coeff_t set;
    set.gain_ll = seed;
    set.gain_lr = seed + 8'd1;
    set.gain_rl = seed + 8'd2;
    set.gain_rr = seed + 8'd3;
    set.hist_scale_l = seed[5:0];
    set.hist_scale_r = ~seed[5:0];
    set.hist_offset_l = {seed[3:0], seed};
    set.hist_offset_r = {seed, seed[3:0]};
    set.hist_row_offset_l = {4'hA, seed};
    set.hist_row_offset_r = {seed, 4'h5};
    set.edge_threshold = ~seed;
    set.merge_threshold = seed ^ 8'h5A;
    set.history_enable = seed[0];
    return set;
  endfunction

  // Commit a new set, which differs in every field from the one before
  logic [7:0] set_seed = 8'h40;

  task automatic commit_set(output coeff_t set);
    set = make_set(set_seed);
    set_seed += 8'd37;
    pending_set = set;
  endtask

  // Start a case from a compute reset, which clears whatever an earlier failure left behind
  task automatic reset_for_case();
    rst = 1'b1;
    pending_set = '0;
    hist_ready = 2'b00;
    wait_cycles(3);
    rst = 1'b0;
    wait_cycles(10);
  endtask

  function automatic int seq_of(input int index);
    return (index < starts.size()) ? int'(starts[index][14:11]) : -1;
  endfunction

  // Send a sof as the camera front takes it, which drops the row and fails it a cycle later
  // when its pair is claimed in the sof cycle
  task automatic front_sof(input int camera, output bit dropped);
    dropped = claimed[0];
    sol(camera, 0, 1'b1);
    next_cycle();
    if (dropped) begin
      failed_row(camera, 0);
    end
    next_cycle();
  endtask

  // Land row 0 on both cameras, camera R last in cycle W, and send a sof on one camera in
  // cycle W + delay. Either the sof finds pair A claimed and the front drops the new row 0,
  // or the old row 0 is never claimed and dies, and the new one is gathered. A negative
  // delay is only sent on camera L, because camera R's front restarts its warp at the sof.
  task automatic sof_after_landing(input int camera, input int delay, output bit found_claimed);
    coeff_t old_set;
    coeff_t new_set;
    int     start_from;
    int     death_from;
    int     claim_from;
    int     landing;
    int     sof_at;
    bit     other_dropped;
    string  what;

    what = $sformatf("camera R lands in W, camera %s's sof in W%s%0d", (camera == 0) ? "L" : "R",
                     (delay < 0) ? "-" : "+", (delay < 0) ? -delay : delay);
    $display("sequencer: %s", what);
    reset_for_case();
    commit_set(old_set);
    start_from = starts.size();
    sol(0, 0, 1'b1);
    next_cycle();
    wait_cycles(20);
    sol(1, 0, 1'b1);
    next_cycle();
    wait_cycles(200);
    landed(0, 0);
    next_cycle();
    wait_cycles(20);

    // Race the sof against the claim
    commit_set(new_set);
    death_from = deaths.size();
    claim_from = claim_count[0];
    found_claimed = 1'b0;
    for (int t = (delay < 0) ? delay : 0; t <= ((delay > 0) ? delay : 0) + 1; t++) begin
      if (t == 0) begin
        landing = cycle;
        landed(1, 0);
      end
      if (t == delay) begin
        sof_at = cycle;
        found_claimed = claimed[0];
        sol(camera, 0, 1'b1);
      end
      if (t == delay + 1 && found_claimed) begin
        failed_row(camera, 0);
      end
      next_cycle();
    end
    check({what, ": sof in its cycle"}, 64'(sof_at - landing), 64'(delay));
    wait_cycles(30);
    front_sof(1 - camera, other_dropped);
    check({what, ": the other camera's sof finds the same claim"}, 64'(other_dropped), 64'(found_claimed));
    wait_cycles(DEATH_DELAY);
    check({what, ": a row_start for each row 0"}, 64'(starts.size() - start_from), 2);
    check({what, ": one row_dead"}, 64'(deaths.size() - death_from), 1);

    if (found_claimed) begin
      check({what, ": old row 0 claimed once"}, 64'(claim_count[0] - claim_from), 1);
      if (deaths.size() - death_from == 1) begin
        check({what, ": row_dead_seq of the dropped row 0"}, 64'(deaths[death_from]), 64'(seq_of(start_from + 1)));
      end
      gather_row_now(seq_of(start_from), 0, 0, old_set, {what, ", old row 0"});
    end else begin
      check({what, ": old row 0 never claimed"}, 64'(claim_count[0] - claim_from), 0);
      if (deaths.size() - death_from == 1) begin
        check({what, ": row_dead_seq of the old row 0"}, 64'(deaths[death_from]), 64'(seq_of(start_from)));
      end
      wait_cycles(100);
      land_both(0, 0, 0, {what, ", new row 0"});
      gather_row_now(seq_of(start_from + 1), 0, 0, new_set, {what, ", new row 0"});
    end
  endtask

  int left_start;
  int right_start;
  int ready_cycle;
  int eye_count;
  int start_mark;
  int death_mark;
  int abandon_mark [2];
  int claim_mark [2];
  int first_sof;
  int seq;
  int landing_cycle;
  int claim_delay [2];
  bit found_claimed [8];
  bit dropped;

  initial begin
    coeff_t set_a;
    coeff_t set_b;
    coeff_t set_c;
    coeff_t set_short_end;
    coeff_t set_kept;
    coeff_t set_clean;
    coeff_t set_early;
    coeff_t set_late;

    set_a = make_set(8'h31);
    set_b = make_set(8'hC6);
    set_c = make_set(8'h7B);
    for (int c = 0; c < 2; c++) begin
      cam_sof[c] = 1'b0;
      cam_sol[c] = 1'b0;
      cam_sol_row[c] = '0;
      cam_landed[c] = 1'b0;
      cam_landed_row[c] = '0;
      cam_failed[c] = 1'b0;
      cam_failed_row[c] = '0;
      hist_ready_seq[c] = '0;
      ready_seq_before[c] = '0;
    end
    hist_ready = '0;
    pending_set = '0;
    eye_done = 1'b0;

    $display("sequencer: LANES=%0d, reset", LANES);
    wait_cycles(5);
    rst = 1'b0;
    next_cycle();
    check("claimed after reset", 64'(claimed), 0);
    check("gather_active after reset", 64'(gather_active), 0);
    check("lane_valid after reset", 64'(lane_valid), 0);
    check("ahead_valid after reset", 64'(ahead_valid), 0);
    check_set("gather_set after reset", gather_set, '0);

    $display("sequencer: frame start and row start");
    pending_set = set_a;
    sol(0, 0, 1'b1);
    #1;
    check("frame_start at camera L's sof", 64'(frame_start), 1);
    next_cycle();
    next_cycle();
    expect_row_start(0, 0, "row 0 on camera L");
    check("frame_start after the sof cycle", 64'(frame_start), 0);
    wait_cycles(40);
    sol(1, 0, 1'b1);
    #1;
    check("no frame_start at the matching sof", 64'(frame_start), 0);
    next_cycle();
    next_cycle();
    check("no row_start at camera R's sol of row 0", 64'(row_start), 0);

    $display("sequencer: claim of row 0");
    wait_cycles(100);
    landed(0, 0);
    next_cycle();
    wait_cycles(20);
    check("no claim with one camera landed", 64'(claimed), 0);
    landed(1, 0);
    wait_cycles(3);
    check("claim when both cameras landed row 0", 64'(claimed), 2'b01);

    $display("sequencer: eye L waits for its own history row");
    hist_ready = 2'b11;
    hist_ready_seq[0] = 4'd9;
    hist_ready_seq[1] = 4'd0;
    wait_cycles(30);
    check("no eye_start with another row's history", 64'(eyes.size()), 0);

    // Commit in mid-frame, which the frame set takes only at the next frame start
    pending_set = set_b;
    hist_ready_seq[0] = 4'd0;
    ready_cycle = cycle;
    wait_for_eye_start(10, left_start);
    check("eye L starts the cycle after its history row is ready", 64'(left_start), 64'(ready_cycle + 1));
    check("eye L of row 0: gather_eye", 64'(gather_eye), 0);
    check("eye L of row 0: gather_parity", 64'(gather_parity), 0);
    check("eye L of row 0: gather_seq", 64'(gather_seq), 0);
    check("eye L of row 0: gather_row", 64'(gather_row), 0);
    check_set("gather_set loads at eye L of row 0", gather_set, set_a);
    pending_set = set_c;
    next_cycle();
    check_set("gather_set holds after eye_start", gather_set, set_a);

    $display("sequencer: next row lands while row 0 is gathered");
    wait_cycles(200);
    sol(0, 1);
    next_cycle();
    next_cycle();
    expect_row_start(1, 1, "row 1");
    wait_cycles(30);
    sol(1, 1);
    next_cycle();
    next_cycle();
    check("no row_start at camera R's sol of row 1", 64'(row_start), 0);
    wait_cycles(300);
    landed(0, 1);
    next_cycle();
    landed(1, 1);
    wait_cycles(3);
    check("both pairs claimed", 64'(claimed), 2'b11);

    $display("sequencer: row dropped in a claimed pair");
    wait_cycles(50);
    check("pair A claimed at camera L's sol of row 2", 64'(claimed[0]), 1);
    sol(0, 2);
    next_cycle();
    failed_row(0, 2);
    next_cycle();
    expect_row_start(2, 2, "row 2");
    wait_cycles(40);
    check("pair A claimed at camera R's sol of row 2", 64'(claimed[0]), 1);
    sol(1, 2);
    next_cycle();
    failed_row(1, 2);
    next_cycle();
    wait_cycles(DEATH_DELAY);
    check("one row_dead for the dropped row", 64'(deaths.size()), 1);
    if (deaths.size() == 1) begin
      check("row_dead_seq of the dropped row", 64'(deaths[0]), 2);
    end

    $display("sequencer: eye R of row 0 and release");
    wait_for_eye_start(LANE_LAST + 100, right_start);
    check("eye R 8 cycles after eye L's last lane cycle", 64'(right_start), 64'(left_start + LANE_LAST + 8));
    check("eye R of row 0: gather_eye", 64'(gather_eye), 1);
    check("eye R of row 0: gather_seq", 64'(gather_seq), 0);
    check_set("gather_set holds through eye R", gather_set, set_a);
    wait_for_release(0, LANE_LAST + 100);

    $display("sequencer: row 1 waits for its history rows");
    eye_count = eyes.size();
    wait_cycles(40);
    check("no eye_start before row 1's history row", 64'(eyes.size()), 64'(eye_count));
    hist_ready_seq[0] = 4'd1;
    ready_cycle = cycle;
    wait_for_eye_start(10, left_start);
    check("eye L of row 1 the cycle after its history row", 64'(left_start), 64'(ready_cycle + 1));
    check("eye L of row 1: gather_parity", 64'(gather_parity), 1);
    check("eye L of row 1: gather_seq", 64'(gather_seq), 1);
    check("eye L of row 1: gather_row", 64'(gather_row), 1);
    check_set("gather_set holds for row 1", gather_set, set_a);
    wait_cycles(LANE_LAST + 30);
    check("no eye R before its history row", 64'(eyes.size()), 64'(eye_count + 1));
    hist_ready_seq[1] = 4'd1;
    ready_cycle = cycle;
    wait_for_eye_start(10, right_start);
    check("eye R of row 1 the cycle after its history row", 64'(right_start), 64'(ready_cycle + 1));
    wait_for_release(1, LANE_LAST + 100);

    $display("sequencer: row dead on a camera failure");
    sol(0, 3);
    next_cycle();
    next_cycle();
    expect_row_start(3, 3, "row 3");
    wait_cycles(20);
    sol(1, 3);
    next_cycle();
    wait_cycles(200);
    landed(0, 3);
    next_cycle();
    wait_cycles(10);
    failed_row(1, 3);
    next_cycle();
    wait_cycles(DEATH_DELAY);
    check("row_dead after camera R failed row 3", 64'(deaths.size()), 2);
    if (deaths.size() == 2) begin
      check("row_dead_seq of row 3", 64'(deaths[1]), 3);
    end
    check("nothing claimed after a failed row", 64'(claimed), 0);

    $display("sequencer: older row dead when a newer row is claimed");
    sol(0, 4);
    next_cycle();
    wait_cycles(20);
    sol(1, 4);
    next_cycle();
    wait_cycles(200);
    landed(0, 4);
    next_cycle();
    wait_cycles(100);
    sol(0, 5);
    sol(1, 5);
    next_cycle();
    next_cycle();
    expect_row_start(5, 5, "row 5 on both cameras at once");
    next_cycle();
    check("one row_start for two sols in one cycle", 64'(row_start), 0);
    wait_cycles(200);
    landed(0, 5);
    landed(1, 5);
    wait_cycles(3);
    check("row 5 claimed", 64'(claimed), 2'b10);
    wait_cycles(DEATH_DELAY);
    check("row_dead for row 4", 64'(deaths.size()), 3);
    if (deaths.size() == 3) begin
      check("row_dead_seq of row 4", 64'(deaths[2]), 4);
    end
    gather_row_now(5, 5, 1, set_a, "row 5");

    $display("sequencer: next frame with both sofs in one cycle and two rows queued");
    pending_set = set_c;
    hist_ready = 2'b00;
    sol(0, 0, 1'b1);
    sol(1, 0, 1'b1);
    #1;
    check("frame_start for two sofs in one cycle", 64'(frame_start), 1);
    next_cycle();
    next_cycle();
    expect_row_start(6, 0, "row 0 of frame 2");
    check("frame_start only in the sof cycle", 64'(frame_start), 0);
    next_cycle();
    check("one row_start for row 0 of frame 2", 64'(row_start), 0);
    pending_set = set_a;
    wait_cycles(100);
    sol(0, 1);
    next_cycle();
    next_cycle();
    expect_row_start(7, 1, "row 1 of frame 2");
    sol(1, 1);
    wait_cycles(100);
    landed(0, 0);
    landed(1, 0);
    next_cycle();
    wait_cycles(50);
    landed(1, 1);
    next_cycle();
    landed(0, 1);
    wait_cycles(3);
    check("both rows of frame 2 claimed", 64'(claimed), 2'b11);
    pending_set = set_b;
    gather_row_now(6, 0, 0, set_c, "row 0 of frame 2");
    check_set("gather_set loads at row 0 of frame 2", gather_set, set_c);
    pending_set = set_a;
    gather_row_now(7, 1, 1, set_c, "row 1 of frame 2");
    check_set("gather_set holds for row 1 of frame 2", gather_set, set_c);

    $display("sequencer: compute reset in mid-gather");
    sol(0, 2);
    sol(1, 2);
    next_cycle();
    wait_cycles(10);
    landed(0, 2);
    landed(1, 2);
    next_cycle();
    hist_ready_seq[0] = 4'd8;
    wait_for_eye_start(10, left_start);
    wait_cycles(100);

    // Clear the committed set with the reset, as the ring does while idle
    rst = 1'b1;
    pending_set = '0;
    next_cycle();
    check("claimed in reset", 64'(claimed), 0);
    check("gather_active in reset", 64'(gather_active), 0);
    check("lane_valid in reset", 64'(lane_valid), 0);
    check("ahead_valid in reset", 64'(ahead_valid), 0);
    check_set("gather_set in reset", gather_set, '0);
    wait_cycles(3);
    rst = 1'b0;
    hist_ready = 2'b00;
    sol(1, 0, 1'b1);
    #1;
    check("frame_start in the first cycle after reset", 64'(frame_start), 1);
    next_cycle();
    next_cycle();
    expect_row_start(0, 0, "row 0 after reset");
    sol(0, 0, 1'b1);
    next_cycle();
    wait_cycles(50);
    landed(0, 0);
    landed(1, 0);
    next_cycle();
    gather_row_now(0, 0, 0, '0, "row 0 after reset");

    // Rows of four beats can come 20 cycles apart, so within the skew one
    // camera can be several rows ahead of the other
    $display("sequencer: camera L three rows ahead through abandoned rows");
    start_mark = starts.size();
    death_mark = deaths.size();
    short_rows(0, 70, 20, '{1, 2, 3, 4, 5, 6, 7});
    wait_cycles(DEATH_DELAY);
    expect_short_rows(start_mark, death_mark, 1, '{1, 2, 3, 4, 5, 6, 7}, "rows 1 to 7");
    landed(0, 7);
    next_cycle();
    landed(1, 7);
    wait_cycles(3);
    check("row 7 claimed after six abandoned rows", 64'(claimed), 2'b10);
    gather_row_now(7, 7, 1, '0, "row 7 after six abandoned rows");

    $display("sequencer: camera R runs into the next frame through abandoned rows");
    commit_set(set_short_end);
    start_mark = starts.size();
    death_mark = deaths.size();
    short_rows(1, 70, 20, '{8, 9, 10, 11, 0});
    wait_cycles(DEATH_DELAY);
    expect_short_rows(start_mark, death_mark, 8, '{8, 9, 10, 11, 0}, "rows 8 to 11 and row 0 of the next frame");
    landed(1, 0);
    next_cycle();
    landed(0, 0);
    wait_cycles(3);
    check("row 0 of the next frame claimed after a short frame end", 64'(claimed), 2'b01);
    gather_row_now(12, 0, 0, set_short_end, "row 0 after a short frame end");

    $display("sequencer: camera R's sof in the 512th cycle after camera L's keeps the frame");
    start_mark = starts.size();
    death_mark = deaths.size();
    abandon_mark = abandon_count;
    hist_ready = 2'b00;
    commit_set(set_kept);
    wait_cycles(100);
    sol(0, 0, 1'b1);
    #1;
    check("frame_start at a provisional sof", 64'(frame_start), 1);
    next_cycle();
    first_sof = sof_cycle[0];
    sof_after(1, SOF_WAIT);
    #1;
    check("no frame_start for the sof in the 512th cycle", 64'(frame_start), 0);
    next_cycle();
    check("camera R's sof 512 cycles after camera L's", 64'(sof_cycle[1] - first_sof), SOF_WAIT);
    wait_cycles(DEATH_DELAY);
    check("one row_start for row 0 of a kept frame", 64'(starts.size() - start_mark), 1);
    seq = (starts.size() > start_mark) ? int'(starts[start_mark][14:11]) : 0;
    check("no frame_abandon on camera L for a kept frame", 64'(abandon_count[0] - abandon_mark[0]), 0);
    check("no frame_abandon on camera R for a kept frame", 64'(abandon_count[1] - abandon_mark[1]), 0);
    check("no row_dead in a kept frame", 64'(deaths.size() - death_mark), 0);
    wait_cycles(1500);
    land_both(0, 0, 0, "row 0 of a kept frame");
    gather_row_now(seq, 0, 0, set_kept, "row 0 of a kept frame");

    $display("sequencer: camera R's sof in the 513th cycle is too late for camera L's frame");
    eye_count = eyes.size();
    start_mark = starts.size();
    death_mark = deaths.size();
    abandon_mark = abandon_count;
    wait_cycles(100);
    sol(0, 0, 1'b1);
    next_cycle();
    first_sof = sof_cycle[0];
    sof_after(1, SOF_WAIT + 1);
    #1;
    check("frame_start for a sof after the wait ran out", 64'(frame_start), 1);
    next_cycle();
    check("camera R's sof 513 cycles after camera L's", 64'(sof_cycle[1] - first_sof), SOF_WAIT + 1);
    expect_abandon(0, abandon_mark[0], first_sof, "camera L's frame without a partner");
    wait_cycles(DEATH_DELAY);
    check("a row_start for row 0 on each camera", 64'(starts.size() - start_mark), 2);
    check("row_dead for camera L's abandoned row 0", 64'(deaths.size() - death_mark), 1);
    if (starts.size() - start_mark == 2 && deaths.size() - death_mark == 1) begin
      check("row_dead_seq of camera L's abandoned row 0", 64'(deaths[death_mark]), 64'(starts[start_mark][14:11]));
    end

    // Camera L ignores beats until its next sof, so camera R's frame runs out in turn
    $display("sequencer: camera R's frame without a partner is abandoned too");
    death_mark = deaths.size();
    wait_cycles(SOF_WAIT + DEATH_DELAY);
    expect_abandon(1, abandon_mark[1], sof_cycle[1], "camera R's frame without a partner");
    check("camera L's frame abandoned once", 64'(abandon_count[0] - abandon_mark[0]), 1);
    check("row_dead for camera R's abandoned row 0", 64'(deaths.size() - death_mark), 1);
    if (starts.size() - start_mark == 2 && deaths.size() - death_mark == 1) begin
      check("row_dead_seq of camera R's abandoned row 0", 64'(deaths[death_mark]), 64'(starts[start_mark + 1][14:11]));
    end
    check("nothing claimed from abandoned frames", 64'(claimed), 0);
    check("no eye row from abandoned frames", 64'(eyes.size()), 64'(eye_count));

    // Short rows 32 cycles apart, each failed with the next sol, and the last one starting
    // in the 512th cycle, just before the frame is abandoned
    $display("sequencer: camera L's sof alone never gets a partner");
    start_mark = starts.size();
    death_mark = deaths.size();
    abandon_mark = abandon_count;
    wait_cycles(300);
    sol(0, 0, 1'b1);
    #1;
    check("frame_start at a lone sof", 64'(frame_start), 1);
    next_cycle();
    first_sof = sof_cycle[0];
    for (int row = 1; row <= SOF_WAIT / 32; row++) begin
      while (cycle < first_sof + 32 * row) begin
        next_cycle();
      end
      sol(0, row);
      failed_row(0, row - 1);
      next_cycle();
    end
    check("last sol of the lone frame in the 512th cycle", 64'(sol_cycle[0] - first_sof), SOF_WAIT);
    wait_cycles(SOF_WAIT / 32 + DEATH_DELAY);
    expect_abandon(0, abandon_mark[0], first_sof, "camera L's lone frame");
    check("no frame_abandon on camera R for camera L's lone frame", 64'(abandon_count[1] - abandon_mark[1]), 0);
    check("a row_start for every row of the lone frame", 64'(starts.size() - start_mark), SOF_WAIT / 32 + 1);
    check("a row_dead for every row of the lone frame", 64'(deaths.size() - death_mark), SOF_WAIT / 32 + 1);
    if (starts.size() - start_mark == SOF_WAIT / 32 + 1 && deaths.size() - death_mark == SOF_WAIT / 32 + 1) begin
      check("row_dead_seq of the row that started last", 64'(deaths[deaths.size() - 1]),
            64'(starts[starts.size() - 1][14:11]));
    end
    check("nothing claimed from the lone frame", 64'(claimed), 0);

    $display("sequencer: next frame starts cleanly, camera R leading");
    start_mark = starts.size();
    death_mark = deaths.size();
    abandon_mark = abandon_count;
    eye_count = eyes.size();
    commit_set(set_clean);
    wait_cycles(2000);
    sol(1, 0, 1'b1);
    #1;
    check("frame_start at camera R's sof after an abandoned frame", 64'(frame_start), 1);
    next_cycle();
    first_sof = sof_cycle[1];
    sof_after(0, 300);
    #1;
    check("no frame_start at camera L's matching sof", 64'(frame_start), 0);
    next_cycle();
    wait_cycles(DEATH_DELAY);
    check("one row_start for row 0 of the clean frame", 64'(starts.size() - start_mark), 1);
    seq = (starts.size() > start_mark) ? int'(starts[start_mark][14:11]) : 0;
    wait_cycles(2000);
    land_both(1, 0, 0, "row 0 of the clean frame");
    wait_cycles(SOF_WAIT);
    check("no frame_abandon on camera L in the clean frame", 64'(abandon_count[0] - abandon_mark[0]), 0);
    check("no frame_abandon on camera R in the clean frame", 64'(abandon_count[1] - abandon_mark[1]), 0);
    check("no row_dead in the clean frame", 64'(deaths.size() - death_mark), 0);
    gather_row_now(seq, 0, 0, set_clean, "row 0 of the clean frame");

    $display("sequencer: rows 1 and 2 of the clean frame");
    for (int row = 1; row <= 2; row++) begin
      sol(0, row);
      next_cycle();
      wait_cycles(200);
      sol(1, row);
      next_cycle();
      wait_cycles(2000);
      land_both(0, row, row % 2, $sformatf("row %0d of the clean frame", row));
    end

    $display("sequencer: camera R drops row 3 while row 1 holds its pair");
    gather_with_drop((seq + 1) % 16, 1, 1, 1, 3, set_clean, "row 3 dropped by camera R only");

    $display("sequencer: camera L drops row 4 while row 2 holds its pair");
    gather_with_drop((seq + 2) % 16, 2, 0, 0, 4, set_clean, "row 4 dropped by camera L only");

    $display("sequencer: row 5 keeps its place after the dropped rows");
    start_mark = starts.size();
    sol(1, 5);
    next_cycle();
    wait_cycles(100);
    sol(0, 5);
    next_cycle();
    wait_cycles(2000);
    land_both(1, 5, 1, "row 5");
    check("one row_start for row 5", 64'(starts.size() - start_mark), 1);
    if (starts.size() - start_mark == 1) begin
      check("row_start_seq of row 5", 64'(starts[start_mark][14:11]), 64'((seq + 5) % 16));
    end
    gather_row_now((seq + 5) % 16, 5, 1, set_clean, "row 5 after the dropped rows");

    $display("sequencer: camera R cuts row 0 short, and row 1 takes the frame's set");
    reset_for_case();
    commit_set(set_early);
    start_mark = starts.size();
    death_mark = deaths.size();
    claim_mark = claim_count;
    sol(0, 0, 1'b1);
    next_cycle();
    wait_cycles(30);
    sol(1, 0, 1'b1);
    next_cycle();
    wait_cycles(300);
    landed(0, 0);
    next_cycle();
    wait_cycles(100);

    // Report the short row 0 with camera R's sol of row 1, as its front does
    sol(1, 1);
    failed_row(1, 0);
    next_cycle();
    wait_cycles(20);
    sol(0, 1);
    next_cycle();
    wait_cycles(DEATH_DELAY);
    check("a row_start for rows 0 and 1", 64'(starts.size() - start_mark), 2);
    check("row_dead for row 0 cut short on camera R", 64'(deaths.size() - death_mark), 1);
    if (deaths.size() - death_mark == 1) begin
      check("row_dead_seq of row 0 cut short", 64'(deaths[death_mark]), 64'(seq_of(start_mark)));
    end
    wait_cycles(300);
    landed(1, 1);
    next_cycle();
    wait_cycles(10);
    landed(0, 1);
    wait_cycles(3);
    check("row 1 claimed after row 0 was cut short", 64'(claimed), 2'b10);
    check("row 0 cut short never claimed", 64'(claim_count[0] - claim_mark[0]), 0);
    gather_row_now(seq_of(start_mark + 1), 1, 1, set_early, "row 1 after row 0 was cut short");

    $display("sequencer: row 0 gathered after the next frame's sof keeps its own set");
    reset_for_case();
    commit_set(set_early);
    start_mark = starts.size();
    sol(0, 0, 1'b1);
    next_cycle();
    wait_cycles(30);
    sol(1, 0, 1'b1);
    next_cycle();
    wait_cycles(300);
    land_both(0, 0, 0, "row 0 held for the next frame's sof");
    commit_set(set_late);
    wait_cycles(100);
    death_mark = deaths.size();
    front_sof(0, dropped);
    check("camera L's next sof finds pair A claimed", 64'(dropped), 1);
    wait_cycles(30);
    front_sof(1, dropped);
    check("camera R's next sof finds pair A claimed", 64'(dropped), 1);
    wait_cycles(DEATH_DELAY);
    check("row_dead for the dropped row 0 of the next frame", 64'(deaths.size() - death_mark), 1);
    if (deaths.size() - death_mark == 1) begin
      check("row_dead_seq of the dropped row 0", 64'(deaths[death_mark]), 64'(seq_of(start_mark + 1)));
    end
    gather_row_now(seq_of(start_mark), 0, 0, set_early, "row 0 after the next frame's sof");
    sol(0, 1);
    next_cycle();
    wait_cycles(30);
    sol(1, 1);
    next_cycle();
    wait_cycles(300);
    land_both(1, 1, 1, "row 1 of the frame whose row 0 was dropped");
    gather_row_now(seq_of(start_mark + 2), 1, 1, set_late, "row 1 of the frame whose row 0 was dropped");

    $display("sequencer: a sof restarts row 0 after a short row 0");
    reset_for_case();
    commit_set(set_early);
    start_mark = starts.size();
    death_mark = deaths.size();
    sol(0, 0, 1'b1);
    next_cycle();
    wait_cycles(20);
    sol(1, 0, 1'b1);
    next_cycle();
    wait_cycles(100);
    commit_set(set_late);

    // Report each short row 0 with the sof that restarts it, as the fronts do
    sol(0, 0, 1'b1);
    failed_row(0, 0);
    next_cycle();
    wait_cycles(20);
    sol(1, 0, 1'b1);
    failed_row(1, 0);
    next_cycle();
    wait_cycles(DEATH_DELAY);
    check("a row_start for each row 0", 64'(starts.size() - start_mark), 2);
    check("row_dead for the short row 0", 64'(deaths.size() - death_mark), 1);
    if (deaths.size() - death_mark == 1) begin
      check("row_dead_seq of the short row 0", 64'(deaths[death_mark]), 64'(seq_of(start_mark)));
    end
    wait_cycles(100);
    land_both(0, 0, 0, "restarted row 0");
    gather_row_now(seq_of(start_mark + 1), 0, 0, set_late, "restarted row 0");

    $display("sequencer: camera R abandons row 1 with its sol of row 2");
    reset_for_case();
    commit_set(set_early);
    start_mark = starts.size();
    sol(0, 0, 1'b1);
    next_cycle();
    wait_cycles(20);
    sol(1, 0, 1'b1);
    next_cycle();
    wait_cycles(200);
    land_both(0, 0, 0, "row 0 before the abandoned row 1");
    gather_row_now(seq_of(start_mark), 0, 0, set_early, "row 0 before the abandoned row 1");
    death_mark = deaths.size();
    claim_mark = claim_count;
    sol(0, 1);
    next_cycle();
    wait_cycles(20);
    sol(1, 1);
    next_cycle();
    wait_cycles(200);
    landed(0, 1);
    next_cycle();
    wait_cycles(50);
    sol(1, 2);
    failed_row(1, 1);
    next_cycle();
    wait_cycles(20);
    sol(0, 2);
    next_cycle();
    wait_cycles(DEATH_DELAY);
    check("row_dead for row 1 abandoned on camera R", 64'(deaths.size() - death_mark), 1);
    if (deaths.size() - death_mark == 1) begin
      check("row_dead_seq of the abandoned row 1", 64'(deaths[death_mark]), 64'(seq_of(start_mark + 1)));
    end
    wait_cycles(200);
    land_both(1, 2, 0, "row 2 after an abandoned row 1");
    check("abandoned row 1 never claimed", 64'(claim_count[1] - claim_mark[1]), 0);
    gather_row_now(seq_of(start_mark + 2), 2, 0, set_early, "row 2 after an abandoned row 1");

    $display("sequencer: camera R lands the old row 0 after camera L's next sof");
    reset_for_case();
    commit_set(set_early);
    start_mark = starts.size();
    sol(0, 0, 1'b1);
    next_cycle();
    wait_cycles(20);
    sol(1, 0, 1'b1);
    next_cycle();
    wait_cycles(200);
    landed(0, 0);
    next_cycle();
    wait_cycles(50);
    commit_set(set_late);
    death_mark = deaths.size();
    claim_mark = claim_count;
    sol(0, 0, 1'b1);
    next_cycle();
    wait_cycles(20);
    landed(1, 0);
    next_cycle();
    wait_cycles(30);
    landed(0, 0);
    next_cycle();
    wait_cycles(30);
    check("no claim from camera R's landing of the old row 0", 64'(claim_count[0] - claim_mark[0]), 0);
    check("row_dead for the old row 0", 64'(deaths.size() - death_mark), 1);
    if (deaths.size() - death_mark == 1) begin
      check("row_dead_seq of the old row 0", 64'(deaths[death_mark]), 64'(seq_of(start_mark)));
    end
    sol(1, 0, 1'b1);
    next_cycle();
    wait_cycles(30);
    check("no claim at camera R's own sof of the new row 0", 64'(claim_count[0] - claim_mark[0]), 0);
    landed(1, 0);
    wait_cycles(3);
    check("new row 0 claimed once camera R lands it", 64'(claimed), 2'b01);
    gather_row_now(seq_of(start_mark + 1), 0, 0, set_late, "new row 0 after camera R's old landing");

    $display("sequencer: camera L's sof the cycle after camera R lands row 2");
    reset_for_case();
    commit_set(set_early);
    start_mark = starts.size();
    sol(0, 0, 1'b1);
    next_cycle();
    wait_cycles(20);
    sol(1, 0, 1'b1);
    next_cycle();
    wait_cycles(200);
    land_both(0, 0, 0, "row 0 before the race");
    gather_row_now(seq_of(start_mark), 0, 0, set_early, "row 0 before the race");
    sol(0, 1);
    next_cycle();
    wait_cycles(20);
    sol(1, 1);
    next_cycle();
    wait_cycles(200);
    land_both(0, 1, 1, "row 1 before the race");
    gather_row_now(seq_of(start_mark + 1), 1, 1, set_early, "row 1 before the race");
    sol(0, 2);
    next_cycle();
    wait_cycles(20);
    sol(1, 2);
    next_cycle();
    wait_cycles(200);
    landed(0, 2);
    next_cycle();
    wait_cycles(30);
    commit_set(set_late);
    death_mark = deaths.size();
    claim_mark = claim_count;
    landing_cycle = cycle;
    landed(1, 2);
    next_cycle();
    check("camera L's sof in the cycle after camera R's landing", 64'(cycle - landing_cycle), 1);
    front_sof(0, dropped);
    check("camera L's sof finds pair A free", 64'(dropped), 0);
    wait_cycles(30);
    front_sof(1, dropped);
    check("camera R's sof finds pair A free", 64'(dropped), 0);
    wait_cycles(DEATH_DELAY);
    check("row 2 never claimed", 64'(claim_count[0] - claim_mark[0]), 0);
    check("row_dead for row 2", 64'(deaths.size() - death_mark), 1);
    if (deaths.size() - death_mark == 1) begin
      check("row_dead_seq of row 2", 64'(deaths[death_mark]), 64'(seq_of(start_mark + 2)));
    end
    check("a row_start for row 0 after the race", 64'(starts.size() - start_mark), 4);
    if (starts.size() - start_mark == 4) begin
      check("row_start_y of row 0 after the race", 64'(starts[start_mark + 3][10:0]), 0);
    end
    wait_cycles(100);
    land_both(1, 0, 0, "row 0 after the race");
    gather_row_now(seq_of(start_mark + 3), 0, 0, set_late, "row 0 after the race");

    // Find the first delay at which a sof sees the claim of the row just landed
    for (int camera = 0; camera < 2; camera++) begin
      claim_delay[camera] = NO_CYCLE;
      for (int delay = (camera == 0) ? -2 : 0; delay <= 5; delay++) begin
        sof_after_landing(camera, delay, found_claimed[delay + 2]);
        if (found_claimed[delay + 2] && claim_delay[camera] == NO_CYCLE) begin
          claim_delay[camera] = delay;
        end
      end
      $display("sequencer: a sof of camera %s finds pair A claimed from %0d cycles after the later landing",
               (camera == 0) ? "L" : "R", claim_delay[camera]);
      check("a sof finds the claim within 5 cycles", 64'(claim_delay[camera] != NO_CYCLE), 1);
      for (int delay = (camera == 0) ? -2 : 0; delay <= 5; delay++) begin
        check("claim seen by every later sof", 64'(found_claimed[delay + 2]),
              64'(claim_delay[camera] != NO_CYCLE && delay >= claim_delay[camera]));
      end
    end
    check("same claim delay for both cameras", 64'(claim_delay[1]), 64'(claim_delay[0]));

    wait_cycles(20);
    check("schedule errors", 64'(schedule_errors), 0);
    passed += schedule_cycles - schedule_errors;
    $display("sequencer: %0d cycles checked against the schedule, %0d eye rows", schedule_cycles, eyes.size());
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "sequencer: unit test failed");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #100ms;
    $fatal(1, "sequencer: time-out");
  end

endmodule
