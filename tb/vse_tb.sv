// Goosefish-VSE top-level testbench

`timescale 1ns / 1ps

module vse_tb;

  import vse_model_pkg::*;
  import vse_tb_pkg::*;

  localparam int NEVER = 32'h7fffffff;
  localparam int SOF_WINDOW = 512;
  localparam int STATUS_LAG = 30;

  // Design ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;

  logic        cam_l_valid = 1'b0;
  logic        cam_l_sof = 1'b0;
  logic        cam_l_sol = 1'b0;
  logic [29:0] cam_l_rgb = '0;
  logic [1:0]  cam_l_conf = '0;
  logic [7:0]  cam_l_disp = '0;

  logic        cam_r_valid = 1'b0;
  logic        cam_r_sof = 1'b0;
  logic        cam_r_sol = 1'b0;
  logic [29:0] cam_r_rgb = '0;
  logic [1:0]  cam_r_conf = '0;
  logic [7:0]  cam_r_disp = '0;

  logic        hist_valid = 1'b0;
  logic        hist_sol = 1'b0;
  logic        hist_eye = 1'b0;
  logic [10:0] hist_row = '0;
  logic [59:0] hist_data = '0;

  logic        hist_req_valid;
  logic        hist_req_ready = 1'b0;
  logic        hist_req_eye;
  logic [10:0] hist_req_row;

  logic        eye_valid;
  logic        eye_right;
  logic        eye_sol;
  logic        eye_sof;
  logic [10:0] eye_row;
  logic [59:0] eye_data;

  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;

  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  vse dut (.*);

  // Run settings
  string       test_name = "workload";
  int unsigned seed = 1;
  int unsigned rng = 1;
  real         period_ns = 0.943;
  real         watchdog_ns = 0.0;
  bit          report_figure = 1'b0;
  bit          drops_allowed = 1'b0;
  bit          check_eye_gap = 1'b1;
  bit          check_row_cycles = 1'b0;
  bit          history_probes = 1'b0;

  // Lane count, 0 until the first eye row has shown it
  int lanes = 0;

  function automatic int beat_spacing();
    return (lanes == 2) ? 1 : 2;
  endfunction

  // Cycles for both eyes of a row, and the shortest row period at 512 cycles of skew
  function automatic int eye_pair_cycles();
    return (lanes == 2) ? 2080 : 4140;
  endfunction

  function automatic int shortest_period();
    return (lanes == 2) ? 2600 : 4700;
  endfunction

  function automatic int row_cycles_bound();
    return (lanes == 2) ? 2300 : 4400;
  endfunction

  // Cycles from the last of a row's three start events to the first beat of its left eye
  function automatic int left_start_bound();
    return (lanes == 2) ? 43 : 46;
  endfunction

  // Progress and errors
  //
  // Each phase of a run shows its own first 40 errors, so that the errors of
  // one phase do not hide those of the next.
  int    cycle = 0;
  int    ring_cycle = 0;
  int    errors = 0;
  int    phase_errors = 0;
  string phase_name = "opening";
  string failed_phases [$];

  function automatic void note(input string text);
    $display("[%8d] %s", cycle, text);
  endfunction

  function automatic void fail(input string text);
    errors++;
    phase_errors++;
    if (phase_errors == 1) failed_phases.push_back(phase_name);
    if (phase_errors <= 40) $display("[%8d] ERROR %s", cycle, text);
    if (phase_errors == 40) $display("[%8d] ERROR further errors of this phase are counted but not shown", cycle);
  endfunction

  function automatic void begin_phase(input string name);
    phase_name   = name;
    phase_errors = 0;
    note($sformatf("phase: %s", name));
  endfunction

  function automatic int unsigned draw(input int unsigned range);
    rng = next_random(rng);
    return (range == 0) ? 0 : rng % range;
  endfunction

  // Clocks
  initial begin : compute_clock
    int period_ps;

    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    forever begin
      #(real'(period_ps - period_ps / 2) / 1000.0) clk = 1'b1;
      #(real'(period_ps / 2) / 1000.0) clk = 1'b0;
    end
  end

  // Start the ring clock out of phase, since it is asynchronous to clk
  initial begin : ring_clock
    #3.31;
    forever #5.0 ring_clk = ~ring_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // Reset release
  //
  // A beat driven at an edge is sampled at the next one, and the design's
  // two-flop synchronizer lets go at the second edge after rst_n rises, so a
  // beat counts from the edge at which released_edges already reads 1.
  int released_edges = 0;
  bit reset_checks = 1'b0;
  int compute_reset_ring = -1000;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) released_edges <= 0;
    else if (released_edges < 4) released_edges <= released_edges + 1;

  function automatic bit compute_live();
    return rst_n && released_edges >= 1;
  endfunction

  // Coefficient sets as the bench knows them
  logic [15:0] shadow [COEFF_REGISTERS];
  coeff_m_t    pending_sets [$];
  bit          commit_open = 1'b0;
  coeff_m_t    commit_set;
  coeff_m_t    frame_set_a [int];
  coeff_m_t    frame_set_b [int];
  int          frame_set_count [int];
  int          frame_choice [int];
  int          frame_start_cycle [int];
  int          frame_last_left [int];
  int          frame_last_beat [int];

  function automatic void add_pending(input coeff_m_t set);
    foreach (pending_sets[i])
      if (same_set(pending_sets[i], set)) return;
    pending_sets.push_back(set);
  endfunction

  function automatic coeff_m_t candidate_set(input int frame, input int index);
    return (index == 0) ? frame_set_a[frame] : frame_set_b[frame];
  endfunction

  // Expected sticky flags and counters
  bit [7:0] flags_expected = '0;
  bit [7:0] flags_possible = '0;
  bit [7:0] flags_delayed [STATUS_LAG];
  int       frames_delayed [STATUS_LAG];
  bit       refused_expected = 1'b0;
  int       length_errors_expected = 0;
  int       frames_started = 0;
  int       next_frame_id = 0;
  int       frame_base = 0;

  function automatic void expect_flag(input int index, input bit certain);
    if (certain) flags_expected[index] = 1'b1;
    else flags_possible[index] = 1'b1;
  endfunction

  // Keep what the status copy must already show
  always @(posedge ring_clk) begin
    for (int i = STATUS_LAG - 1; i > 0; i--) begin
      flags_delayed[i]  <= flags_delayed[i - 1];
      frames_delayed[i] <= frames_delayed[i - 1];
    end
    flags_delayed[0]  <= flags_expected;
    frames_delayed[0] <= frames_started;
  end

  // Camera rows, frames and buffer pairs
  typedef struct {
    int frame;
    int row;
  } gather_t;

  typedef struct {
    int frame;
    int row;
    int eye;
    int count;
    int rows [2];
    int sol_cycle;
  } request_t;

  logic [85:0] camera_next = '0;
  logic [74:0] fabric_next = '0;

  row_plan_t camera_plan [2][$];
  cam_row_t  row_bank [int];
  cam_row_t  row_scratch;
  int        row_bank_next = 0;
  row_plan_t camera_row [2];
  bit        camera_active [2] = '{1'b0, 1'b0};
  int        camera_beat [2] = '{0, 0};
  cam_row_t  camera_data [2];
  int        camera_gap_pct = 0;
  int        camera_free [2] = '{0, 0};

  bit        track_accepting [2];
  int        track_frame [2];
  int        track_row [2];
  int        track_beats [2];
  bit        track_open [2];
  bit        track_full [2];
  int        provisional_camera = -1;
  int        provisional_cycle = 0;
  int        frames_abandoned = 0;
  int        frames_ended = 0;
  int        first_sol_cycle [int];
  int        first_sol_frame = -1;
  int        first_sol_row = -1;
  bit        landed_valid [2][2];
  int        landed_frame [2][2];
  int        landed_row [2][2];
  bit        claim_valid [2];
  int        claim_frame [2];
  int        claim_row [2];
  gather_t   gather_queue [$];
  request_t  request_queue [$];
  int        rows_bank_id [int];
  int        rows_dropped = 0;
  bit        row_dropped [int];
  int        rows_abandoned = 0;
  int        open_frame [2];
  bit        row_lost [int];

  // A sol that comes within CLAIM_WINDOW cycles of the later camera's last
  // beat of the row held in its buffer pair may find the pair claimed or
  // overwrite the row, so the bench keeps both outcomes open until the next
  // eye row shows which one the design took.
  localparam int CLAIM_WINDOW = 24;

  int        claim_cycle [2];
  bit        claim_settled [2];
  bit        contest_open = 1'b0;
  int        contest_parity = 0;
  gather_t   contest_claim;
  gather_t   contest_new;
  bit        contest_camera [2];
  bit        contest_counting [2];
  int        contest_beats [2];
  int        contest_after [2];
  int        contests_claimed = 0;
  int        contests_overwritten = 0;

  function automatic int row_key(input int frame, input int row, input int camera);
    return (frame * 4096 + row) * 2 + camera;
  endfunction

  function automatic int eye_row_key(input int frame, input int row, input int eye);
    return (frame * 4096 + row) * 2 + eye;
  endfunction

  function automatic string side(input int index);
    return (index == 0) ? "L" : "R";
  endfunction

  // Note a camera row that can no longer be gathered
  function automatic void lose_row(input int frame, input int row);
    row_lost[frame * 4096 + row] = 1'b1;
  endfunction

  function automatic bit lost(input int frame, input int row);
    return row_lost.exists(frame * 4096 + row);
  endfunction

  function automatic void clear_tracking();
    for (int camera = 0; camera < 2; camera++) begin
      track_accepting[camera] = 1'b0;
      track_open[camera]      = 1'b0;
      track_full[camera]      = 1'b0;
      for (int parity = 0; parity < 2; parity++)
        landed_valid[camera][parity] = 1'b0;
      claim_valid[camera] = 1'b0;
      contest_counting[camera] = 1'b0;
    end
    contest_open       = 1'b0;
    provisional_camera = -1;
    first_sol_frame    = -1;
    first_sol_row      = -1;
    gather_queue.delete();
    request_queue.delete();
  endfunction

  function automatic int start_frame();
    int       frame;
    coeff_m_t choices [$];
    bit       known;

    frame = next_frame_id++;
    frames_started++;
    frame_start_cycle[frame] = cycle;
    choices = pending_sets;
    if (commit_open) begin
      known = 1'b0;
      foreach (choices[i])
        if (same_set(choices[i], commit_set)) known = 1'b1;
      if (!known) choices.push_back(commit_set);
    end
    if (choices.size() > 2) fail("bench: more than two coefficient sets could apply");

    frame_set_a[frame]     = choices[0];
    frame_set_count[frame] = 1;
    frame_choice[frame]    = 0;
    if (choices.size() > 1) begin
      frame_set_b[frame]     = choices[1];
      frame_set_count[frame] = 2;
      frame_choice[frame]    = -1;
    end
    note($sformatf("frame %0d starts (%0d since the compute reset), %0d possible set(s)",
                   frame, frames_started, frame_set_count[frame]));
    for (int camera = 0; camera < 2; camera++)
      if (track_open[camera])
        note($sformatf("camera %s is still sending row %0d of frame %0d", side(camera), track_row[camera],
                       track_frame[camera]));
    return frame;
  endfunction

  // Note the first sol of a row, which is when the requester takes V and history_enable
  function automatic void first_sol(input int frame, input int row);
    request_t request;
    int       past_row;
    bit       known;

    first_sol_frame = frame;
    first_sol_row   = row;
    first_sol_cycle[frame * 4096 + row] = cycle;
    for (int eye = 0; eye < 2; eye++) begin
      request.frame     = frame;
      request.row       = row;
      request.eye       = eye;
      request.count     = 0;
      request.sol_cycle = cycle;
      for (int index = 0; index < frame_set_count[frame]; index++) begin
        past_row = history_row(candidate_set(frame, index), eye, row);
        known = 1'b0;
        for (int i = 0; i < request.count; i++)
          if (request.rows[i] == past_row) known = 1'b1;
        if (past_row >= 0 && !known) request.rows[request.count++] = past_row;
      end
      if (request.count > 0) request_queue.push_back(request);
    end
  endfunction

  function automatic void land_row(input int camera);
    int parity;
    int frame;
    int row;

    parity = track_row[camera] & 1;
    frame  = track_frame[camera];
    row    = track_row[camera];
    landed_valid[camera][parity] = 1'b1;
    landed_frame[camera][parity] = frame;
    landed_row[camera][parity]   = row;
    track_open[camera] = 1'b0;
    track_full[camera] = 1'b1;

    // Claim the pair once both cameras hold the same row
    if (landed_valid[1 - camera][parity] && landed_frame[1 - camera][parity] == frame &&
        landed_row[1 - camera][parity] == row) begin
      claim_valid[parity]   = 1'b1;
      claim_frame[parity]   = frame;
      claim_row[parity]     = row;
      claim_cycle[parity]   = cycle;
      claim_settled[parity] = 1'b0;
      gather_queue.push_back('{frame: frame, row: row});
    end
  endfunction

  // Give up a provisional frame whose other sof did not come in time
  //
  // Its rows are discarded without a flag, and the camera waits for its next sof.
  function automatic void abandon_frame();
    int camera;

    camera = provisional_camera;
    note($sformatf("camera %s's frame %0d is abandoned, since camera %s sent no sof within %0d cycles",
                   side(camera), track_frame[camera], side(1 - camera), SOF_WINDOW));
    if (track_open[camera]) note($sformatf("camera %s's row %0d is discarded", side(camera), track_row[camera]));
    if (track_open[camera]) lose_row(open_frame[camera], track_row[camera]);
    for (int parity = 0; parity < 2; parity++)
      if (landed_valid[camera][parity] && landed_frame[camera][parity] == track_frame[camera])
        lose_row(landed_frame[camera][parity], landed_row[camera][parity]);
    track_accepting[camera] = 1'b0;
    track_open[camera]      = 1'b0;
    track_full[camera]      = 1'b0;
    for (int parity = 0; parity < 2; parity++)
      if (landed_valid[camera][parity] && landed_frame[camera][parity] == track_frame[camera])
        landed_valid[camera][parity] = 1'b0;
    provisional_camera = -1;
    frames_abandoned++;
  endfunction

  // End a provisional frame at the next sof of its camera
  //
  // Its rows are not gathered. The sof that ends it starts the next frame,
  // and a row still open is abandoned by that sof as by any other sol.
  function automatic void end_unmatched_frame();
    int camera;

    camera = provisional_camera;
    note($sformatf("camera %s's frame %0d ends without camera %s's sof, so none of its rows is gathered",
                   side(camera), track_frame[camera], side(1 - camera)));
    for (int parity = 0; parity < 2; parity++)
      if (landed_valid[camera][parity] && landed_frame[camera][parity] == track_frame[camera]) begin
        lose_row(landed_frame[camera][parity], landed_row[camera][parity]);
        landed_valid[camera][parity] = 1'b0;
      end
    provisional_camera = -1;
    frames_ended++;
  endfunction

  // Keep a row that meets a freshly claimed pair both dropped and landing
  function automatic void contest_row(input int camera, input int parity);
    if (!contest_open) begin
      contest_open   = 1'b1;
      contest_parity = parity;
      contest_claim  = '{frame: claim_frame[parity], row: claim_row[parity]};
      contest_camera = '{1'b0, 1'b0};
      contest_beats  = '{0, 0};
      contest_after  = '{-1, -1};
    end
    contest_camera[camera]   = 1'b1;
    contest_counting[camera] = 1'b1;
    contest_beats[camera]    = 0;
    contest_after[camera]    = cycle - claim_cycle[parity];
    contest_new = '{frame: track_frame[camera], row: track_row[camera]};
    rows_bank_id[row_key(track_frame[camera], track_row[camera], camera)] = camera_row[camera].bank;
    note($sformatf("camera %s row %0d of frame %0d comes %0d cycles after frame %0d row %0d claimed pair %s, so it may be dropped or overwrite the pair",
                   side(camera), track_row[camera], track_frame[camera], cycle - claim_cycle[parity],
                   claim_frame[parity], claim_row[parity], (parity == 0) ? "A" : "B"));
  endfunction

  // Settle a contested pair from the eye row that leaves next
  function automatic void resolve_contest();
    bit claimed_first;
    bit front_claim;
    int parity;

    parity = contest_parity;
    front_claim = gather_queue.size() > 0 && gather_queue[0].frame == contest_claim.frame &&
                  gather_queue[0].row == contest_claim.row;
    if (!front_claim && eye_row != 11'(contest_new.row)) return;

    contest_open = 1'b0;
    claim_settled[parity] = 1'b1;
    claimed_first = front_claim && eye_row == 11'(contest_claim.row);
    if (!claimed_first && eye_row == 11'(contest_new.row) && contest_camera[0] && contest_camera[1] &&
        contest_beats[0] >= W && contest_beats[1] >= W) begin
      note($sformatf("frame %0d row %0d overwrote pair %s before it was claimed, so frame %0d row %0d is lost",
                     contest_new.frame, contest_new.row, (parity == 0) ? "A" : "B", contest_claim.frame,
                     contest_claim.row));
      foreach (gather_queue[i])
        if (gather_queue[i].frame == contest_claim.frame && gather_queue[i].row == contest_claim.row) begin
          gather_queue.delete(i);
          break;
        end
      lose_row(contest_claim.frame, contest_claim.row);
      claim_frame[parity] = contest_new.frame;
      claim_row[parity]   = contest_new.row;
      for (int camera = 0; camera < 2; camera++) begin
        landed_valid[camera][parity] = 1'b1;
        landed_frame[camera][parity] = contest_new.frame;
        landed_row[camera][parity]   = contest_new.row;
      end
      gather_queue.push_back(contest_new);
      contests_overwritten++;
      return;
    end

    if (!claimed_first)
      fail($sformatf("eye row with eye_row %0d after frame %0d row %0d met frame %0d row %0d in pair %s, expected %0d (pair claimed first) or %0d (later row landed on both cameras and overwrote it)",
                     eye_row, contest_new.frame, contest_new.row, contest_claim.frame, contest_claim.row,
                     (parity == 0) ? "A" : "B", contest_claim.row, contest_new.row));
    else
      note($sformatf("frame %0d row %0d claimed pair %s first, so frame %0d row %0d is dropped on every camera that sent it",
                     contest_claim.frame, contest_claim.row, (parity == 0) ? "A" : "B", contest_new.frame,
                     contest_new.row));
    for (int camera = 0; camera < 2; camera++)
      if (contest_camera[camera]) begin
        expect_flag(FLAG_ROW_DROP_L + camera, 1'b1);
        rows_dropped++;
        row_dropped[row_key(contest_new.frame, contest_new.row, camera)] = 1'b1;
        if (!drops_allowed) fail($sformatf("camera %s row %0d dropped", side(camera), contest_new.row));
      end
    lose_row(contest_new.frame, contest_new.row);
    contests_claimed++;
  endfunction

  function automatic void track_cameras(input bit valid [2], input bit sof [2], input bit sol [2]);
    bit starts [2];
    int parity;
    int frame;

    if (!rst_n) begin
      clear_tracking();
      return;
    end
    if (!compute_live()) return;

    // The other camera's sof still counts in the 512th cycle after the first
    if (provisional_camera >= 0 && cycle - provisional_cycle > SOF_WINDOW) abandon_frame();

    // Start frames, once when both sofs come together
    //
    // Two sofs in one cycle end a frame that either camera started without a
    // match, and so does a second sof of the camera that waits for a match.
    for (int camera = 0; camera < 2; camera++)
      starts[camera] = valid[camera] && sof[camera];
    if (starts[0] && starts[1]) begin
      if (provisional_camera >= 0) end_unmatched_frame();
      frame = start_frame();
      for (int camera = 0; camera < 2; camera++)
        track_frame[camera] = frame;
    end else begin
      for (int camera = 0; camera < 2; camera++)
        if (starts[camera]) begin
          if (provisional_camera == 1 - camera) begin
            track_frame[camera] = track_frame[1 - camera];
            provisional_camera  = -1;
          end else begin
            if (provisional_camera == camera) end_unmatched_frame();
            track_frame[camera] = start_frame();
            provisional_camera  = camera;
            provisional_cycle   = cycle;
          end
        end
    end

    for (int camera = 0; camera < 2; camera++) begin
      if (!valid[camera]) continue;
      if (!track_accepting[camera] && !starts[camera]) continue;

      if (sol[camera] || starts[camera]) begin
        contest_counting[camera] = 1'b0;
        if (track_open[camera]) begin
          if (track_beats[camera] >= 16)
            note($sformatf("camera %s abandons row %0d after %0d beats", side(camera), track_row[camera],
                           track_beats[camera]));
          expect_flag(FLAG_CAM_LENGTH_L + camera, 1'b1);
          rows_abandoned++;
          lose_row(open_frame[camera], track_row[camera]);
        end
        if (starts[camera]) begin
          track_accepting[camera] = 1'b1;
          track_row[camera] = 0;
        end else begin
          track_row[camera]++;
        end
        track_full[camera] = 1'b0;
        track_open[camera] = 1'b0;

        if (track_frame[camera] > first_sol_frame ||
            (track_frame[camera] == first_sol_frame && track_row[camera] > first_sol_row))
          first_sol(track_frame[camera], track_row[camera]);

        parity = track_row[camera] & 1;
        if (claim_valid[parity] && !claim_settled[parity] &&
            (cycle - claim_cycle[parity] < CLAIM_WINDOW || (contest_open && contest_parity == parity))) begin
          contest_row(camera, parity);
        end else if (claim_valid[parity]) begin
          note($sformatf("camera %s row %0d of frame %0d meets a claimed buffer pair and is dropped",
                         side(camera), track_row[camera], track_frame[camera]));
          expect_flag(FLAG_ROW_DROP_L + camera, 1'b1);
          rows_dropped++;
          row_dropped[row_key(track_frame[camera], track_row[camera], camera)] = 1'b1;
          lose_row(track_frame[camera], track_row[camera]);
          if (!drops_allowed) fail($sformatf("camera %s row %0d dropped", side(camera), track_row[camera]));
        end else begin
          // Overwrite the row that the buffer holds, which the other camera has not landed
          if (landed_valid[camera][parity])
            lose_row(landed_frame[camera][parity], landed_row[camera][parity]);
          track_open[camera]  = 1'b1;
          track_beats[camera] = 0;
          open_frame[camera]  = track_frame[camera];
          landed_valid[camera][parity] = 1'b0;
          rows_bank_id[row_key(track_frame[camera], track_row[camera], camera)] = camera_row[camera].bank;
        end
      end

      if (contest_counting[camera]) contest_beats[camera]++;

      if (track_open[camera]) begin
        track_beats[camera]++;
        if (track_beats[camera] == W) land_row(camera);
      end else if (track_full[camera] && !sol[camera]) begin
        if (!flags_expected[FLAG_CAM_LENGTH_L + camera])
          note($sformatf("camera %s sends beats past the end of row %0d", side(camera), track_row[camera]));
        expect_flag(FLAG_CAM_LENGTH_L + camera, 1'b1);
      end
    end
  endfunction

  // Camera drivers
  always @(posedge clk) begin : cameras
    bit         valid [2];
    bit         sof [2];
    bit         sol [2];
    pixel_t     rgb [2];
    logic [1:0] conf [2];
    logic [7:0] disp [2];
    int         beat;

    for (int camera = 0; camera < 2; camera++) begin
      valid[camera] = 1'b0;
      sof[camera]   = 1'b0;
      sol[camera]   = 1'b0;
      rgb[camera]   = random_pixel(draw(NEVER));
      conf[camera]  = 2'(draw(4));
      disp[camera]  = 8'(draw(256));

      // Keep at least 16 idle cycles between rows
      if (!camera_active[camera] && camera_plan[camera].size() > 0 && cycle >= camera_plan[camera][0].start &&
          cycle >= camera_free[camera]) begin
        camera_row[camera] = camera_plan[camera].pop_front();
        camera_data[camera]   = row_bank[camera_row[camera].bank];
        camera_active[camera] = 1'b1;
        camera_beat[camera]   = 0;
      end

      if (camera_active[camera]) begin
        beat = camera_beat[camera];
        if (beat == 0 || beat < camera_row[camera].gap_from || draw(100) >= camera_row[camera].gap_pct) begin
          valid[camera] = 1'b1;
          sof[camera]   = camera_row[camera].sof && beat == 0;
          sol[camera]   = beat == 0;
          if (beat < W) begin
            rgb[camera]  = camera_data[camera].rgb[beat];
            conf[camera] = camera_data[camera].conf[beat];
            disp[camera] = camera_data[camera].disp[beat];
          end
          camera_beat[camera]++;
          if (camera_beat[camera] == camera_row[camera].beats) begin
            camera_active[camera] = 1'b0;
            camera_free[camera]   = cycle + 17;
          end
        end
      end
    end

    camera_next = {valid[0], sof[0], sol[0], rgb[0], conf[0], disp[0],
                    valid[1], sof[1], sol[1], rgb[1], conf[1], disp[1]};
    track_cameras(valid, sof, sol);
  end

  // Present the inputs on the falling edge
  //
  // Values are chosen at the rising edge and applied half a cycle later, so
  // that no flip-flop behind a gated clock can take them in the edge that
  // chose them.
  always @(negedge clk) begin
    {cam_l_valid, cam_l_sof, cam_l_sol, cam_l_rgb, cam_l_conf, cam_l_disp,
     cam_r_valid, cam_r_sof, cam_r_sol, cam_r_rgb, cam_r_conf, cam_r_disp} = camera_next;
    {hist_valid, hist_sol, hist_eye, hist_row, hist_data, hist_req_ready} = fabric_next;
  end

  function automatic void camera_stop(input int camera);
    camera_plan[camera].delete();
    camera_active[camera] = 1'b0;
  endfunction

  function automatic bit cameras_idle();
    return !camera_active[0] && !camera_active[1] && camera_plan[0].size() == 0 && camera_plan[1].size() == 0;
  endfunction

  // History fabric
  typedef struct {
    int     frame;
    int     row;
    int     eye;
    int     hist_row;
    bit     present;
    int     raised;
    int     accepted;
    int     done;
    pixel_t data [W];
  } hist_record_t;

  typedef struct {
    int         key;
    hist_plan_t plan;
    int         accepted;
    bit         cut;
    bit         stray;
    int         beats;
    int         tag_eye;
    int         tag_row;
  } hist_job_t;

  hist_record_t hist_records [int];
  hist_record_t taken;
  pixel_row_t   output_store [int];
  hist_plan_t   hist_plans [$];
  hist_job_t    fabric_jobs [$];
  hist_job_t    stream_job;
  bit           streaming = 1'b0;
  int           stream_wait = 0;
  int           stream_index = 0;
  int           jobs_done = 0;
  int           request_open_until = -1;
  int           request_waited = 0;
  bit           request_was_waiting = 1'b0;
  int           waiting_eye = 0;
  int           waiting_row = 0;
  bit           fabric_hold = 1'b0;
  int           fabric_stall_pct = 0;
  int           fabric_gap_pct = 0;
  int           fabric_delay_max = 3;
  bit           stray_at_release = 1'b0;
  int           late_deadline = NEVER;

  function automatic bit late_kind(input hist_kind_t kind);
    return kind == HIST_LATE || kind == HIST_OVERDUE;
  endfunction

  function automatic void take_request(input int eye, input int past_row);
    int           found;
    int           key;
    hist_plan_t   plan;
    hist_job_t    job;
    int           source;
    bit           matched;
    int           raised;
    int           early;
    bit           shared;

    // Take the oldest row that asks for it and can still be gathered, else the oldest
    //
    // A row whose first sol came in or after the cycle in which the request
    // was raised cannot have made it. A request that an older row, no longer
    // gathered, also asks for may be that row's, since such a row need not be
    // requested but may be. It is answered with the later row's history, and
    // the later row keeps its place for a second request.
    raised = cycle - request_waited;
    found  = -1;
    early  = -1;
    shared = 1'b0;
    foreach (request_queue[i]) begin
      matched = 1'b0;
      if (request_queue[i].eye != eye) continue;
      for (int j = 0; j < request_queue[i].count; j++)
        if (request_queue[i].rows[j] == past_row) matched = 1'b1;
      if (!matched) continue;
      if (request_queue[i].sol_cycle >= raised) begin
        if (early < 0) early = i;
        continue;
      end
      if (found < 0) found = i;
      if (!lost(request_queue[i].frame, request_queue[i].row)) begin
        shared = found != i;
        found  = i;
        break;
      end
    end
    if (found < 0 && early >= 0) begin
      fail($sformatf("history request for eye %s row %0d raised in cycle %0d, before the first sol of frame %0d row %0d in cycle %0d",
                     side(eye), past_row, raised, request_queue[early].frame, request_queue[early].row,
                     request_queue[early].sol_cycle));
      found = early;
    end

    plan = '{kind: HIST_NORMAL, ready_delay: 0, start_delay: 1 + int'(draw(fabric_delay_max))};
    if (hist_plans.size() > 0) plan = hist_plans.pop_front();

    if (found < 0) begin
      fail($sformatf("history request for eye %s row %0d that no camera row asked for", side(eye), past_row));
      key = -1;
      taken.frame = -1;
      taken.row   = -1;
    end else begin
      taken.frame = request_queue[found].frame;
      taken.row   = request_queue[found].row;
      if (shared) note($sformatf("history request eye %s row %0d may be for a row that is no longer gathered, so frame %0d row %0d keeps its place",
                                 side(eye), past_row, taken.frame, taken.row));
      for (int i = 0; i < found + (shared ? 0 : 1); i++) void'(request_queue.pop_front());
      key = eye_row_key(taken.frame, taken.row, eye);
    end

    // Serve the previous output frame, or filler where it has no such row
    source = eye_row_key(taken.frame - 1, past_row, eye);
    if (history_probes) probe_history_row(mix(seed, 32'(key) ^ (32'(past_row) << 20)), taken.data);
    else if (taken.frame > 0 && output_store.exists(source)) taken.data = output_store[source].p;
    else filler_row(mix(seed, 32'(key) ^ (32'(past_row) << 20)), taken.data);

    taken.eye      = eye;
    taken.hist_row = past_row;
    taken.present  = !(plan.kind inside {HIST_SHORT, HIST_LONG, HIST_LATE, HIST_OVERDUE});
    taken.raised   = raised;
    taken.accepted = cycle;
    taken.done     = late_kind(plan.kind) ? cycle + HIST_DEADLINE : -1;
    if (key >= 0) hist_records[key] = taken;

    note($sformatf("history request eye %s row %0d taken for frame %0d row %0d, answered %s",
                   side(eye), past_row, taken.frame, taken.row, plan.kind.name()));
    job = '{key: key, plan: plan, accepted: cycle, cut: 1'b0, stray: 1'b0, beats: 0, tag_eye: eye,
            tag_row: past_row};
    fabric_jobs.push_back(job);
    request_open_until = late_kind(plan.kind) ? cycle + HIST_DEADLINE - 2 : NEVER;
    if (late_kind(plan.kind)) late_deadline = cycle + HIST_DEADLINE;
  endfunction

  function automatic void finish_job(input int done);
    if (!stream_job.cut && compute_live()) begin
      if (stream_job.plan.kind == HIST_SHORT) expect_flag(FLAG_HIST_SHORT, 1'b1);
      if (stream_job.plan.kind == HIST_LONG) expect_flag(FLAG_HIST_LONG, 1'b1);
    end
    if (stream_job.key >= 0 && hist_records.exists(stream_job.key) && !stream_job.cut &&
        !late_kind(stream_job.plan.kind))
      hist_records[stream_job.key].done = done;
    if (!stream_job.stray && !stream_job.cut && !late_kind(stream_job.plan.kind)) request_open_until = done;
    streaming = 1'b0;
    jobs_done++;
  endfunction

  function automatic void inject_stray(input int beats);
    hist_job_t job;

    job = '{key: -1, plan: '{kind: HIST_NORMAL, ready_delay: 0, start_delay: 0}, accepted: cycle, cut: 1'b0,
            stray: 1'b1, beats: beats, tag_eye: int'(draw(2)), tag_row: int'(draw(W))};
    fabric_jobs.push_back(job);
  endfunction

  always @(posedge clk) begin : fabric
    bit          valid_now;
    bit          sol_now;
    logic        eye_now;
    logic [10:0] row_now;
    logic [59:0] data_now;
    bit          ready_now;
    bit          accept;
    int          index;
    int          last;
    pixel_t      pair [2];

    valid_now = 1'b0;
    sol_now   = 1'b0;
    eye_now   = 1'(draw(2));
    row_now   = 11'(draw(W));
    data_now  = {random_pixel(draw(NEVER)), random_pixel(draw(NEVER))};
    accept    = rst_n && hist_req_valid && hist_req_ready;

    if (!rst_n) begin
      if (streaming && !stream_job.cut) begin
        stream_job.cut = 1'b1;
        note("history row cut by the compute reset, the fabric sends the rest anyway");
      end
      fabric_jobs.delete();
      late_deadline       = NEVER;
      request_open_until  = -1;
      request_was_waiting = 1'b0;
      request_waited      = 0;
    end else begin
      // Check the request handshake
      if (request_was_waiting && !hist_req_valid)
        fail("hist_req_valid fell before hist_req_ready");
      if (request_was_waiting && hist_req_valid && (hist_req_eye != waiting_eye || hist_req_row != waiting_row))
        fail("history request changed while it waited");
      if (hist_req_valid && !request_was_waiting && cycle <= request_open_until)
        fail("new history request while one is outstanding");
      request_was_waiting = hist_req_valid && !hist_req_ready;
      waiting_eye = hist_req_eye;
      waiting_row = hist_req_row;

      if (accept) begin
        take_request(hist_req_eye, int'(hist_req_row));
        request_waited = 0;
      end else if (hist_req_valid) begin
        request_waited++;
      end
    end

    if (cycle >= late_deadline) begin
      expect_flag(FLAG_HIST_LATE, 1'b1);
      late_deadline = NEVER;
    end

    // Start the next answer
    if (!streaming && fabric_jobs.size() > 0) begin
      stream_job   = fabric_jobs.pop_front();
      streaming    = 1'b1;
      stream_index = 0;
      stream_wait  = (stream_job.plan.kind == HIST_LATE) ? 1100 : stream_job.plan.start_delay;
    end

    // Send a lone hist_sol in the first cycle after a reset
    if (stray_at_release && rst_n && released_edges == 1) begin
      valid_now = 1'b1;
      sol_now   = 1'b1;
      stray_at_release = 1'b0;
      expect_flag(FLAG_HIST_STRAY, 1'b1);
      note("lone hist_sol beat in the first cycle after the reset");
    end else if (streaming) begin
      if (stream_wait > 0) begin
        stream_wait--;
      end else if (stream_job.plan.kind == HIST_OVERDUE &&
                   (fabric_jobs.size() == 0 || cycle < stream_job.accepted + HIST_DEADLINE)) begin
        // Hold an overdue row back until the next request is outstanding
      end else if (stream_job.stray) begin
        valid_now = 1'b1;
        sol_now   = stream_index == 0;
        if (sol_now) {eye_now, row_now} = {1'(stream_job.tag_eye), 11'(stream_job.tag_row)};
        stream_index++;
        if (compute_live()) expect_flag(FLAG_HIST_STRAY, 1'b1);
        if (stream_index == stream_job.beats) finish_job(cycle);
      end else begin
        index = stream_index;
        case (stream_job.plan.kind)
          HIST_PRESOL:    index = stream_index - 3;
          HIST_MISTAGGED: index = stream_index - 3 * MISTAG_BEATS;
          default:        index = stream_index;
        endcase
        last = (stream_job.plan.kind == HIST_SHORT) ? 600 :
               (stream_job.plan.kind == HIST_LONG) ? HIST_BEATS : HIST_BEATS - 1;

        valid_now = 1'b1;
        if (stream_job.plan.kind == HIST_SLOW && cycle % 3 == 0) valid_now = 1'b0;
        if ((stream_job.plan.kind == HIST_NORMAL || stream_job.plan.kind == HIST_PRESOL) && index > 0 &&
            draw(100) < fabric_gap_pct)
          valid_now = 1'b0;

        if (valid_now) begin
          sol_now = index == 0 || (stream_job.plan.kind == HIST_SHORT && index == last);
          if (sol_now) {eye_now, row_now} = {1'(stream_job.tag_eye), 11'(stream_job.tag_row)};
          if (index == 0 && stream_job.plan.kind == HIST_OVERDUE)
            note($sformatf("sending eye %s row %0d %0d cycles after its request, while the next one is outstanding",
                           side(stream_job.tag_eye), stream_job.tag_row, cycle + 1 - stream_job.accepted));

          // Tag the rows before the right one with another row, then another eye
          if (index < 0 && stream_job.plan.kind == HIST_MISTAGGED && stream_index % MISTAG_BEATS == 0) begin
            sol_now = 1'b1;
            eye_now = 1'(stream_job.tag_eye);
            row_now = 11'(stream_job.tag_row);
            case (stream_index / MISTAG_BEATS)
              0:       row_now ^= 11'd1;
              1:       row_now ^= 11'd1024;
              default: eye_now = !eye_now;
            endcase
            note($sformatf("sending a history row tagged eye %s row %0d for eye %s row %0d", side(eye_now), row_now,
                           side(stream_job.tag_eye), stream_job.tag_row));
          end
          if (index >= 0 && index < HIST_BEATS && stream_job.key >= 0 && !(stream_job.plan.kind == HIST_SHORT && index == last)) begin
            pair[0]  = hist_records[stream_job.key].data[2 * index];
            pair[1]  = hist_records[stream_job.key].data[2 * index + 1];
            data_now = {pair[1], pair[0]};
          end

          // Work out which beats the design must count as stray
          if (compute_live()) begin
            if (stream_job.cut || index < 0 || stream_job.plan.kind == HIST_OVERDUE)
              expect_flag(FLAG_HIST_STRAY, 1'b1);
            if (stream_job.plan.kind == HIST_LATE && cycle > stream_job.accepted + HIST_DEADLINE - 6)
              expect_flag(FLAG_HIST_STRAY, cycle > stream_job.accepted + HIST_DEADLINE + 6);
          end

          stream_index++;
          if (index == last) finish_job(cycle);
        end
      end
    end

    // Present ready for the next cycle
    ready_now = !fabric_hold && draw(100) >= fabric_stall_pct;
    if (hist_plans.size() > 0 && request_waited < hist_plans[0].ready_delay) ready_now = 1'b0;

    fabric_next = {valid_now, sol_now, eye_now, row_now, data_now, ready_now};
  end

  // Output checking
  bit      out_active = 1'b0;
  bit      out_known = 1'b0;
  bit      right_pending = 1'b0;
  int      out_beat = 0;
  int      out_eye = 0;
  bit      out_row_bad = 1'b0;
  gather_t out_entry;
  pixel_t  expected [2][W];
  int      expected_count = 0;
  int      expected_index [2];
  int      bad_count [2];
  int      bad_x [2][4];
  pixel_t  bad_got [2][4];
  int      out_last_cycle = 0;
  int      left_first_cycle = 0;
  int      left_last_cycle = 0;
  int      row_cycles_max = 0;
  int      right_gap_max = 0;
  int      eye_rows_checked = 0;
  pixel_t  received [W];
  event    judge_now;
  int      judge_frame;
  int      judge_row;
  int      judge_eye;

  // Render every candidate set of an eye row
  function automatic void prepare_expected(input int frame, input int row, input int eye);
    cam_row_t cams [2];
    coeff_m_t set;
    int       gains [2];
    int       past_row;
    int       key;
    bit       present;
    pixel_t   hist [W];
    pixel_t   rendered [W];
    int       first;
    int       count;

    cams[0] = row_bank[rows_bank_id[row_key(frame, row, 0)]];
    cams[1] = row_bank[rows_bank_id[row_key(frame, row, 1)]];
    key = eye_row_key(frame, row, eye);

    first = (frame_choice[frame] >= 0) ? frame_choice[frame] : 0;
    count = (frame_choice[frame] >= 0) ? 1 : frame_set_count[frame];
    expected_count = count;
    for (int index = 0; index < count; index++) begin
      set = candidate_set(frame, first + index);
      for (int camera = 0; camera < 2; camera++)
        gains[camera] = set.g[camera][eye];
      past_row = history_row(set, eye, row);
      present = 1'b0;
      for (int x = 0; x < W; x++) hist[x] = '0;
      if (past_row >= 0 && hist_records.exists(key)) begin
        present = hist_records[key].present;
        hist    = hist_records[key].data;
      end
      render_eye(cams, gains, set, eye, present, hist, rendered);
      expected[index]       = rendered;
      expected_index[index] = first + index;
      bad_count[index]      = 0;
      for (int x = 0; x < W; x++)
        if (received[x] !== rendered[x]) begin
          if (bad_count[index] < 4) begin
            bad_x[index][bad_count[index]]   = x;
            bad_got[index][bad_count[index]] = received[x];
          end
          bad_count[index]++;
        end
    end
  endfunction

  // Find a set that explains a row which differs from the model
  //
  // Each candidate is tried for the whole row and for the gather alone, with
  // the warps keeping the gains of the frame's own set.
  function automatic string explain_mismatch(input int frame, input int row, input int eye, input coeff_m_t own);
    cam_row_t cams [2];
    coeff_m_t others [$];
    string    names [$];
    int       gains [2];
    int       key;
    bit       present;
    pixel_t   hist [W];
    pixel_t   rendered [W];
    bit       same;

    others.push_back(zero_set());
    names.push_back("the reset set");
    foreach (frame_set_a[other])
      if (other != frame && other >= frame - 2 && other <= frame + 2 && !same_set(frame_set_a[other], own)) begin
        others.push_back(frame_set_a[other]);
        names.push_back($sformatf("frame %0d's set", other));
      end

    cams[0] = row_bank[rows_bank_id[row_key(frame, row, 0)]];
    cams[1] = row_bank[rows_bank_id[row_key(frame, row, 1)]];
    key = eye_row_key(frame, row, eye);
    present = 1'b0;
    for (int x = 0; x < W; x++) hist[x] = '0;
    if (hist_records.exists(key)) begin
      present = hist_records[key].present;
      hist    = hist_records[key].data;
    end

    foreach (others[i])
      for (int whole = 0; whole < 2; whole++) begin
        for (int camera = 0; camera < 2; camera++)
          gains[camera] = (whole != 0) ? others[i].g[camera][eye] : own.g[camera][eye];
        render_eye(cams, gains, others[i], eye, present, hist, rendered);
        same = 1'b1;
        for (int x = 0; x < W && same; x++)
          if (received[x] !== rendered[x]) same = 1'b0;
        if (same)
          return (whole != 0) ? $sformatf("the row matches %s throughout", names[i]) :
                                $sformatf("the row matches the frame's own gains in the warps and %s in the gather", names[i]);
      end
    return "";
  endfunction

  function automatic int history_ready_cycle(input int frame, input int row, input int eye, input int set_index);
    int key;

    key = eye_row_key(frame, row, eye);
    if (history_row(candidate_set(frame, set_index), eye, row) < 0) return 0;
    if (!hist_records.exists(key)) return NEVER;
    if (hist_records[key].done < 0) return NEVER;
    return hist_records[key].done;
  endfunction

  function automatic void begin_eye_row();
    int ready;
    int gap;

    out_active  = 1'b1;
    out_beat    = 0;
    out_eye     = eye_right;
    out_row_bad = 1'b0;
    if (!eye_sol) fail("eye row starts without eye_sol");

    if (!eye_right) begin
      if (right_pending) fail($sformatf("left eye row follows the left eye of frame %0d row %0d", out_entry.frame,
                                        out_entry.row));
      right_pending = 1'b0;
      if (contest_open) resolve_contest();
      if (gather_queue.size() == 0) begin
        fail($sformatf("left eye row with eye_row %0d that no landed camera row explains", eye_row));
        out_known = 1'b0;
        return;
      end
      out_entry = gather_queue.pop_front();
      out_known = 1'b1;
      left_first_cycle = cycle;
      frame_last_left[out_entry.frame] = cycle;
      if (eye_sof != (out_entry.row == 0))
        fail($sformatf("eye_sof is %0d on frame %0d row %0d", eye_sof, out_entry.frame, out_entry.row));
    end else begin
      if (!right_pending) begin
        fail("right eye row without its left eye row");
        out_known = 1'b0;
        return;
      end
      right_pending = 1'b0;
      if (eye_sof) fail("eye_sof on a right eye row");
      ready = history_ready_cycle(out_entry.frame, out_entry.row, 1, (frame_choice[out_entry.frame] >= 0) ?
                                  frame_choice[out_entry.frame] : 0);

      // Count the gap from the end of the left eye's last beat slot
      gap = cycle - left_first_cycle - HIST_BEATS * beat_spacing();
      if (gap > right_gap_max) right_gap_max = gap;
      if (check_eye_gap && ready < left_last_cycle - 8 && gap > 32)
        fail($sformatf("right eye of frame %0d row %0d starts %0d cycles after the left eye ended",
                       out_entry.frame, out_entry.row, gap));
    end

    // History must be complete before its eye row starts
    if (hist_records.exists(eye_row_key(out_entry.frame, out_entry.row, out_eye))) begin
      if (hist_records[eye_row_key(out_entry.frame, out_entry.row, out_eye)].present &&
          hist_records[eye_row_key(out_entry.frame, out_entry.row, out_eye)].done >= cycle)
        fail($sformatf("eye %s of frame %0d row %0d starts before its history row is complete", side(out_eye),
                       out_entry.frame, out_entry.row));
    end
  endfunction

  function automatic void check_beat();
    if (eye_right != out_eye) fail($sformatf("eye_right changes inside an eye row at beat %0d", out_beat));
    if (out_beat > 0 && eye_sol) fail($sformatf("eye_sol at beat %0d", out_beat));
    if (out_beat > 0 && eye_sof) fail($sformatf("eye_sof at beat %0d", out_beat));
    if (out_known && !out_row_bad && eye_row !== 11'(out_entry.row)) begin
      fail($sformatf("eye_row is %0d at beat %0d of frame %0d row %0d eye %s", eye_row, out_beat, out_entry.frame,
                     out_entry.row, side(out_eye)));
      out_row_bad = 1'b1;
    end
    received[2 * out_beat]     = eye_data[29:0];
    received[2 * out_beat + 1] = eye_data[59:30];
    out_beat++;
  endfunction

  function automatic void end_eye_row();
    int frame;
    int row;

    out_active = 1'b0;
    if (!out_known) return;
    frame = out_entry.frame;
    row   = out_entry.row;
    if (out_eye == 0) begin
      left_last_cycle = cycle;
      right_pending   = 1'b1;
    end else begin
      if (cycle - left_first_cycle + 1 > row_cycles_max) row_cycles_max = cycle - left_first_cycle + 1;
      if (claim_valid[row & 1] && claim_frame[row & 1] == frame && claim_row[row & 1] == row) begin
        claim_valid[row & 1] = 1'b0;
        landed_valid[0][row & 1] = 1'b0;
        landed_valid[1][row & 1] = 1'b0;
      end
    end

    frame_last_beat[frame] = cycle;
    judge_frame = frame;
    judge_row   = row;
    judge_eye   = out_eye;
    -> judge_now;
  endfunction

  // Compare each eye row with the model once it has left the block
  //
  // The model runs here rather than in the clocked blocks, because Verilator
  // clears the locals of inlined functions on every entry to a block.
  initial begin : judge
    int       best;
    coeff_m_t set;
    int       past_row;
    int       key;
    string    history;
    string    explanation;
    int       level;

    forever begin
      @(judge_now);
      prepare_expected(judge_frame, judge_row, judge_eye);

      // Settle which coefficient set the frame took
      best = 0;
      for (int index = 1; index < expected_count; index++)
        if (bad_count[index] < bad_count[best]) best = index;
      if (frame_choice[judge_frame] < 0) begin
        frame_choice[judge_frame] = expected_index[best];
        note($sformatf("frame %0d took candidate set %0d of 2", judge_frame, expected_index[best]));
      end

      if (bad_count[best] > 0) begin
        fail($sformatf("frame %0d row %0d eye %s: %0d of %0d pixels differ", judge_frame, judge_row,
                       side(judge_eye), bad_count[best], W));
        explanation = explain_mismatch(judge_frame, judge_row, judge_eye, candidate_set(judge_frame, expected_index[best]));
        if (explanation != "") fail($sformatf("  frame %0d row %0d eye %s: %s, not the frame's own set", judge_frame,
                                              judge_row, side(judge_eye), explanation));
        for (int i = 0; i < bad_count[best] && i < 4; i++)
          fail($sformatf("  frame %0d row %0d eye %s x %0d: got %08h, expected %08h", judge_frame, judge_row,
                         side(judge_eye), bad_x[best][i], bad_got[best][i], expected[best][bad_x[best][i]]));
      end

      // Check that the request matched the set
      set      = candidate_set(judge_frame, expected_index[best]);
      past_row = history_row(set, judge_eye, judge_row);
      key      = eye_row_key(judge_frame, judge_row, judge_eye);
      history  = "history off";
      if (past_row >= 0 && !hist_records.exists(key))
        fail($sformatf("no history request for frame %0d row %0d eye %s", judge_frame, judge_row, side(judge_eye)));
      if (past_row < 0 && hist_records.exists(key))
        fail($sformatf("history request for frame %0d row %0d eye %s, which needs none", judge_frame, judge_row,
                       side(judge_eye)));
      if (past_row >= 0 && hist_records.exists(key)) begin
        if (hist_records[key].hist_row != past_row)
          fail($sformatf("history row %0d requested for frame %0d row %0d eye %s, expected %0d",
                         hist_records[key].hist_row, judge_frame, judge_row, side(judge_eye), past_row));
        if (hist_records[key].present) history = $sformatf("history row %0d", past_row);
      end

      // Check the probes against the blend table, apart from the model
      if (history_probes) begin
        if (frame_set_count[judge_frame] != 1)
          fail($sformatf("bench: frame %0d may take either of two sets", judge_frame));
        level = PROBE_LEVEL;
        if (past_row >= 0 && hist_records.exists(key) && hist_records[key].present)
          level = PROBE_BLEND[set.history_weight & 3];
        foreach (PROBES[i])
          if (received[PROBES[i]] !== {10'(level), 10'(level), 10'(level)})
            fail($sformatf("frame %0d row %0d eye %s probe x %0d: got %08h, expected %0d in every color",
                           judge_frame, judge_row, side(judge_eye), PROBES[i], received[PROBES[i]], level));
      end

      output_store[key].p = expected[best];
      eye_rows_checked++;
      if (bad_count[best] == 0)
        note($sformatf("frame %0d row %0d eye %s matches the model (%s)", judge_frame, judge_row, side(judge_eye),
                       history));
    end
  end

  // Check the beat spacing of every eye row
  //
  // The first eye row after the start sets the lane count: its second beat
  // in the next cycle means two lanes, in the cycle after that one lane.
  //
  // In the compute reset the valids are read at every rising edge but the
  // first, since the register that drives them clears at that edge.
  int reset_edges = 0;

  always @(posedge clk) begin : outputs
    if (!rst_n) reset_edges++;
    else reset_edges = 0;
    if (!rst_n || released_edges < 2) begin
      if (reset_checks && (eye_valid || hist_req_valid) && reset_edges != 1)
        fail($sformatf("eye_valid %0d and hist_req_valid %0d %s, expected low from the first rising edge of clk after rst_n falls",
                       eye_valid, hist_req_valid, rst_n ? "as the compute reset ends" :
                       $sformatf("after rising edge %0d of clk in the compute reset", reset_edges - 1)));
      if (out_active || right_pending) note("eye row lost to the compute reset");
      out_active    = 1'b0;
      right_pending = 1'b0;
    end else if (eye_valid) begin
      if (!out_active) begin
        begin_eye_row();
      end else if (lanes == 0) begin
        lanes = (cycle - out_last_cycle == 1) ? 2 : 1;
        note($sformatf("the design has %0d lane(s): beats come %0d cycle(s) apart", lanes, beat_spacing()));
      end else if (cycle - out_last_cycle != beat_spacing()) begin
        fail($sformatf("beat %0d of an eye row comes %0d cycles after the previous one, expected %0d", out_beat,
                       cycle - out_last_cycle, beat_spacing()));
      end
      out_last_cycle = cycle;
      check_beat();
      if (out_beat == HIST_BEATS) end_eye_row();
    end else if (out_active && cycle - out_last_cycle >= ((lanes == 0) ? 2 : beat_spacing())) begin
      fail($sformatf("eye_valid drops at beat %0d of an eye row", out_beat));
      out_active = 1'b0;
    end
  end

  // Check that eye_data and eye_row hold between beats
  //
  // They are undefined from the compute reset until the first beat after it.
  logic [59:0] eye_data_held;
  logic [10:0] eye_row_held;
  bit          eye_data_known = 1'b0;
  int          eye_data_idle_cycles = 0;

  always @(posedge clk) begin : eye_data_hold
    if (!rst_n) begin
      eye_data_known = 1'b0;
    end else if (eye_valid) begin
      eye_data_held  = eye_data;
      eye_row_held   = eye_row;
      eye_data_known = 1'b1;
    end else if (eye_data_known) begin
      eye_data_idle_cycles++;
      if (eye_data !== eye_data_held) begin
        fail($sformatf("eye_data changes from %015h to %015h while eye_valid is low", eye_data_held, eye_data));
        eye_data_held = eye_data;
      end
      if (eye_row !== eye_row_held) begin
        fail($sformatf("eye_row changes from %0d to %0d while eye_valid is low", eye_row_held, eye_row));
        eye_row_held = eye_row;
      end
    end
  end

  // Check that the valids change only at a rising edge of their own clock
  //
  // Each is driven by a register at the port, so a change between edges,
  // such as a fall straight from a reset, fails.
  realtime clk_rise = 0.0;
  realtime ring_rise = 0.0;

  always @(posedge clk) clk_rise = $realtime;
  always @(posedge ring_clk) ring_rise = $realtime;

  always @(eye_valid or hist_req_valid) begin : clk_valid_edges
    if (reset_checks && $realtime - clk_rise > 0.0005)
      fail($sformatf("eye_valid and hist_req_valid change to %0d and %0d %0.3f ns after the rising edge of clk, with rst_n %0d, expected changes only at a rising edge",
                     eye_valid, hist_req_valid, $realtime - clk_rise, rst_n));
  end

  always @(ring_out_valid) begin : ring_valid_edges
    if (ring_checks && $realtime - ring_rise > 0.0005)
      fail($sformatf("ring_out_valid changes to %0d %0.3f ns after the rising edge of ring_clk, with ring_rst_n %0d, expected changes only at a rising edge",
                     ring_out_valid, $realtime - ring_rise, ring_rst_n));
  end

  // Ring master
  packet_t ring_received [$];
  packet_t ring_partial;
  bit      ring_checks = 1'b0;

  int ring_reset_edges = 0;

  always @(posedge ring_clk) begin : ring_monitor
    if (!ring_rst_n) ring_reset_edges++;
    else ring_reset_edges = 0;
    if (!ring_rst_n) begin
      if (ring_checks && ring_out_valid && ring_reset_edges != 1)
        fail($sformatf("ring_out_valid high after rising edge %0d of ring_clk in the ring reset, expected low from the first",
                       ring_reset_edges - 1));
      ring_partial.length = 0;
    end else if (ring_out_valid) begin
      if (ring_partial.length < MAX_PACKET) ring_partial.data[ring_partial.length] = ring_out_data;
      ring_partial.length++;
    end else if (ring_partial.length > 0) begin
      ring_received.push_back(ring_partial);
      ring_partial.length = 0;
    end
  end

  task automatic ring_wait(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic clk_wait(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_cycle(input int target);
    while (cycle < target) @(posedge clk);
  endtask

  // Wait until the run's own frames have started, the opening frame aside
  task automatic wait_frames(input int count);
    while (next_frame_id < frame_base + count) @(posedge clk);
  endtask

  task automatic wait_frame_start(input int frame);
    while (next_frame_id <= frame) @(posedge clk);
  endtask

  // Send one burst and the idle cycle that ends it
  //
  // Bytes change on the falling edge, because the run thread's assignments
  // are not scheduled like non-blocking ones and would race the node.
  task automatic ring_send(input logic [7:0] bytes [$]);
    foreach (bytes[i]) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = bytes[i];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 8'(draw(256));
  endtask

  task automatic ring_receive(output packet_t packet, output bit ok);
    int waited;

    waited = 0;
    while (ring_received.size() == 0 && waited < 64) begin
      @(posedge ring_clk);
      waited++;
    end
    ok = ring_received.size() > 0;
    packet.length = 0;
    if (ok) packet = ring_received.pop_front();
    else fail("no packet came back on the ring");
  endtask

  task automatic expect_packet(input logic [7:0] bytes [$], input string what);
    packet_t packet;
    bit      ok;
    bit      same;

    ring_receive(packet, ok);
    if (!ok) return;
    same = packet.length == bytes.size();
    foreach (bytes[i])
      if (same && packet.data[i] != bytes[i]) same = 1'b0;
    if (!same) fail($sformatf("%s: ring_out carried %0d bytes starting %02h %02h", what, packet.length,
                              packet.data[0], packet.data[1]));
    else note($sformatf("%s passed on as expected", what));
  endtask

  task automatic read_register(input int address, output logic [15:0] value);
    packet_t packet;
    bit      ok;

    ring_send('{8'h40, 8'(address), 8'(draw(256)), 8'(draw(256))});
    ring_receive(packet, ok);
    value = '0;
    if (!ok) return;
    if (packet.length != 4 || packet.data[0] != 8'hc0 || packet.data[1] != 8'(address))
      fail($sformatf("bad answer to a read of %02h: %0d bytes, %02h %02h", address, packet.length,
                     packet.data[0], packet.data[1]));
    value = {packet.data[2], packet.data[3]};
  endtask

  task automatic expect_register(input int address, input logic [15:0] value, input string what);
    logic [15:0] got;

    read_register(address, got);
    if (got != value) fail($sformatf("%s: register %02h reads %04h, expected %04h", what, address, got, value));
  endtask

  task automatic write_register(input int address, input logic [15:0] value, input bit taken = 1'b1);
    ring_send('{8'h00, 8'(address), value[15:8], value[7:0]});
    if (taken && address < COEFF_REGISTERS) shadow[address] = value & register_mask(address);
  endtask

  task automatic commit_shadow();
    ring_send('{8'h80});
    commit_open = 1'b1;
    commit_set  = coeff_from_registers(shadow);
  endtask

  // Poll STATUS until the commit handshake is idle
  task automatic wait_commit_done();
    logic [15:0] status;

    for (int tries = 0; tries < 40; tries++) begin
      read_register(REG_STATUS, status);
      if (!status[STATUS_BUSY]) begin
        if (commit_open) begin
          pending_sets.delete();
          pending_sets.push_back(commit_set);
          commit_open = 1'b0;
        end
        return;
      end
    end
    fail("the commit handshake stays busy");
  endtask

  task automatic write_set(input coeff_m_t set);
    for (int address = 0; address < COEFF_REGISTERS; address++)
      write_register(address, coeff_register(set, address));
  endtask

  task automatic program_set(input coeff_m_t set, input string label);
    write_set(set);
    commit_shadow();
    wait_commit_done();
    note($sformatf("committed %s: %s", label, set_text(set)));
  endtask

  task automatic check_status(input string where);
    logic [15:0] status;
    bit [7:0]    required;
    bit [7:0]    allowed;

    // Wait until the status copy must show every flag expected so far
    while (ring_cycle < compute_reset_ring + STATUS_LAG + 4) @(posedge ring_clk);
    for (int waited = 0; waited < 2 * STATUS_LAG && flags_delayed[STATUS_LAG - 1] != flags_expected; waited++)
      @(posedge ring_clk);
    required = flags_delayed[STATUS_LAG - 1];
    read_register(REG_STATUS, status);
    allowed = flags_expected | flags_possible;
    if ((status[7:0] & required) != required || (status[7:0] & ~allowed) != 0)
      fail($sformatf("%s: STATUS flags %02h, expected %02h (may also hold %02h)", where, status[7:0], required,
                     allowed & ~required));
    if (status[STATUS_REFUSED] != refused_expected)
      fail($sformatf("%s: commit_refused reads %0d, expected %0d", where, status[STATUS_REFUSED], refused_expected));
    else note($sformatf("%s: STATUS %04h", where, status));
  endtask

  task automatic check_counters(input string where);
    logic [15:0] value;
    int          settled;

    while (ring_cycle < compute_reset_ring + STATUS_LAG + 4) @(posedge ring_clk);
    for (int waited = 0; waited < 2 * STATUS_LAG && frames_delayed[STATUS_LAG - 1] != frames_started; waited++)
      @(posedge ring_clk);
    settled = frames_delayed[STATUS_LAG - 1];
    read_register(REG_FRAME_COUNT, value);
    if (int'(value) < settled || int'(value) > frames_started)
      fail($sformatf("%s: FRAME_COUNT %0d, expected %0d", where, value, frames_started));
    read_register(REG_RING_ERRORS, value);
    if (int'(value) != length_errors_expected)
      fail($sformatf("%s: RING_ERRORS %0d, expected %0d", where, value, length_errors_expected));
    note($sformatf("%s: FRAME_COUNT %0d, RING_ERRORS %0d", where, frames_started, length_errors_expected));
  endtask

  // Resets
  //
  // rst_n falls 0.3 of a cycle after the edge, unless the caller has placed
  // the fall itself (in_place).
  bit eye_at_reset = 1'b0;
  bit request_at_reset = 1'b0;
  bit ring_out_at_reset = 1'b0;

  task automatic compute_reset_assert(input bit in_place = 1'b0);
    if (!in_place) #(period_ns * 0.3);
    eye_at_reset     = eye_valid;
    request_at_reset = hist_req_valid;
    rst_n = 1'b0;
    pending_sets.delete();
    pending_sets.push_back(zero_set());
    flags_expected = '0;
    flags_possible = '0;
    frames_started = 0;
    compute_reset_ring = ring_cycle;
    note($sformatf("rst_n falls %0.3f ns after the rising edge of clk, with eye_valid %0d and hist_req_valid %0d",
                   $realtime - clk_rise, eye_at_reset, request_at_reset));
  endtask

  // Find a point 0.3 of a cycle after an edge where eye_valid and hist_req_valid are both high
  task automatic wait_valids_high();
    int waited;

    waited = 0;
    do begin
      @(posedge clk);
      #(period_ns * 0.3);
      waited++;
    end while (!(eye_valid && hist_req_valid) && waited < 20000);
    if (!(eye_valid && hist_req_valid)) fail("bench: eye_valid and hist_req_valid were never high together");
  endtask

  task automatic compute_reset_release();
    #(period_ns * 0.4);
    rst_n = 1'b1;
    compute_reset_ring = ring_cycle;
    note("rst_n rises");
  endtask

  task automatic ring_reset_assert();
    #2.0;
    ring_out_at_reset = ring_out_valid;
    ring_rst_n = 1'b0;
    refused_expected       = 1'b0;
    length_errors_expected = 0;
    if (commit_open) begin
      add_pending(commit_set);
      commit_open = 1'b0;
      note("ring reset during the commit handshake, so either set may follow");
    end
    note($sformatf("ring_rst_n falls %0.3f ns after the rising edge of ring_clk, with ring_out_valid %0d",
                   $realtime - ring_rise, ring_out_at_reset));
  endtask

  // Leave the node idle until its synchronizer has let go and it has seen an idle cycle
  task automatic ring_reset_release(input bit settle = 1'b1);
    #2.0;
    ring_rst_n = 1'b1;
    note("ring_rst_n rises");
    if (settle) ring_wait(6);
  endtask

  // Frames
  int frames_planned = 0;

  function automatic int plan_frame(input int start, input int rows, input int period, input int lead,
                                    input int skew, input row_kind_t kind);
    row_plan_t plan;
    int        tag;

    tag = frames_planned++;
    for (int row = 0; row < rows; row++)
      for (int camera = 0; camera < 2; camera++) begin
        plan.start    = start + row * period + ((camera == lead) ? 0 : skew);
        plan.sof      = row == 0;
        plan.beats    = W;
        plan.gap_pct  = camera_gap_pct;
        plan.gap_from = 0;
        plan.kind     = kind;
        plan.seed     = mix(seed, tag * 64 + row);
        plan.bank     = row_bank_next++;
        make_row(kind, plan.seed, camera, row, row_scratch);
        row_bank[plan.bank] = row_scratch;
        camera_plan[camera].push_back(plan);
      end
    return start + rows * period;
  endfunction

  // Plan a frame that reaches row first_full through rows of a few beats
  //
  // Rows 1 to first_full - 1 are abandoned by the next sol but still step the
  // row count, so only row 0 and the full_rows rows from first_full are
  // gathered. The short rows wait until row 0 has left, so that none meets a
  // claimed pair. Most of them start 20 cycles apart (four beats and the 16
  // idle cycles the camera must leave), with 24, 48 and 62 now and then. With
  // first_full at 512, rows 509 to 512 each start 20 cycles after the row
  // before. A frame without full rows at the end returns the start of the
  // next frame one spacing after its last short row, so the leading camera's
  // next sof comes before the lagging camera's last short rows.
  function automatic int short_spacing(input int row);
    case (row % 16)
      3:       return 24;
      7:       return 48;
      11:      return 62;
      default: return 20;
    endcase
  endfunction

  function automatic int plan_tall_frame(input int start, input int first_full, input int full_rows, input int period,
                                         input int lead, input int skew);
    localparam int SHORT_BEATS = 4;
    row_plan_t plan;
    int        tag;
    int        row_start;
    int        short_bank [2];

    tag = frames_planned++;
    for (int camera = 0; camera < 2; camera++) begin
      make_row(ROW_SCENE, mix(seed ^ 32'h7a11, tag * 4096 + 4095), camera, 0, row_scratch);
      short_bank[camera] = row_bank_next++;
      row_bank[short_bank[camera]] = row_scratch;
    end

    for (int row = 0; row < first_full + full_rows; row++) begin
      if (row == 0) row_start = start;
      else if (row == 1) row_start = start + period + W + skew;
      else if (row <= first_full) row_start += short_spacing(row - 1);
      else row_start += period;

      for (int camera = 0; camera < 2; camera++) begin
        plan.start    = row_start + ((camera == lead) ? 0 : skew);
        plan.sof      = row == 0;
        plan.beats    = (row == 0 || row >= first_full) ? W : SHORT_BEATS;
        plan.gap_pct  = 0;
        plan.gap_from = 0;
        plan.kind     = ROW_SCENE;
        plan.seed     = mix(seed ^ 32'h7a11, tag * 4096 + row);
        plan.bank     = short_bank[camera];
        if (plan.beats == W) begin
          plan.bank = row_bank_next++;
          make_row(ROW_SCENE, plan.seed, camera, row, row_scratch);
          row_bank[plan.bank] = row_scratch;
        end
        camera_plan[camera].push_back(plan);
      end
    end
    return row_start + ((full_rows == 0) ? short_spacing(first_full - 1) : period);
  endfunction

  // Change one planned row, counted back from the last one
  function automatic void shape_row(input int camera, input int from_end, input int beats, input int gap_pct,
                                    input int gap_from);
    int index;

    index = camera_plan[camera].size() - 1 - from_end;
    camera_plan[camera][index].beats    = beats;
    camera_plan[camera][index].gap_pct  = gap_pct;
    camera_plan[camera][index].gap_from = gap_from;
  endfunction

  // Plan one camera row of a scene, for frames that plan_frame cannot shape
  function automatic void plan_row(input int camera, input int start, input bit sof, input int beats,
                                   input int unsigned row_seed);
    row_plan_t plan;

    plan.start    = start;
    plan.sof      = sof;
    plan.beats    = beats;
    plan.gap_pct  = 0;
    plan.gap_from = 0;
    plan.kind     = ROW_SCENE;
    plan.seed     = row_seed;
    plan.bank     = row_bank_next++;
    make_row(ROW_SCENE, row_seed, camera, 0, row_scratch);
    row_bank[plan.bank] = row_scratch;
    camera_plan[camera].push_back(plan);
  endfunction

  function automatic coeff_m_t history_set(input int unsigned key, input set_style_t style, input int v_left,
                                           input int v_right);
    coeff_m_t set;

    set = random_set(mix(seed, key), style);
    set.history_enable = 1'b1;
    set.v[0] = v_left;
    set.v[1] = v_right;

    // Keep w above 0, so that history shows in every pixel
    set.history_weight = int'(mix(seed, key ^ 32'h3e16) % 3);
    return set;
  endfunction

  // Draw a set for probe rows, with zero gains so that P is the camera pixel
  //
  // Row 0 of eye R has no history row, so it is rendered with history off
  // whatever the weight.
  function automatic coeff_m_t probe_set(input int unsigned key, input bit enable, input int field);
    coeff_m_t set;

    set = random_set(mix(seed, key), SET_MILD);
    for (int camera = 0; camera < 2; camera++)
      for (int eye = 0; eye < 2; eye++)
        set.g[camera][eye] = 0;
    for (int eye = 0; eye < 2; eye++) begin
      set.k[eye] = int'(draw(17)) - 8;
      set.h[eye] = int'(draw(9)) - 4;
    end
    set.v[0] = 0;
    set.v[1] = -1;
    set.history_enable = enable;
    set.history_weight = field;
    return set;
  endfunction

  // Runs
  task automatic run_workload();
    int start;

    program_set(history_set(1, SET_MILD, 0, 1), "the set of frame 0");
    start = plan_frame(cycle + 64, 4, 5120, 0, 512, ROW_SCENE);
    void'(plan_frame(start, 4, 5120, 0, 512, ROW_SCENE));
    wait_frames(1);
    clk_wait(1500);
    program_set(random_set(mix(seed, 2), SET_MILD), "the set of frame 1");
    check_status("frame 0");
    wait_frames(2);
    clk_wait(1500);
    program_set(random_set(mix(seed, 3), SET_MILD), "a set for the next frame");
    report_figure = 1'b1;
    check_row_cycles = 1'b1;
  endtask

  task automatic run_sets_follow_rows();
    int       start;
    int       period;
    coeff_m_t sets [4];

    period = shortest_period();
    for (int i = 0; i < 4; i++)
      sets[i] = history_set(10 + i, SET_FULL, int'(draw(3)) - 1, int'(draw(3)) - 1);
    program_set(sets[0], "the set of frame 0");

    // Camera L leads, and camera R's last row of frame 0 runs past L's next sof
    //
    // Valid gaps stretch that row to about period - 256 cycles, so that it ends
    // after L's next sof (period - 512 cycles after the row starts) and before
    // R's own next row (period - 16).
    start = plan_frame(cycle + 64, 2, period, 0, 512, ROW_SCENE);
    shape_row(1, 0, W, 100 - 100 * W / (period - 256), 1);
    start = plan_frame(start, 2, period, 0, 512, ROW_SCENE);

    // Camera R leads from frame 2 on
    void'(plan_frame(start + 512, 2, period, 1, 512, ROW_SCENE));

    for (int frame = 1; frame < 4; frame++) begin
      wait_frames(frame);
      clk_wait(300);
      program_set(sets[frame], $sformatf("the set of frame %0d", frame));
    end

    one_row_overwritten();
    gather_set_row_lost();
    gather_set_after_sof();
    uneven_frames();
  endtask

  // Start a phase from a compute reset, so that it does not depend on the rows before it
  task automatic reset_for_phase(input string name);
    wait_rows_out();
    begin_phase(name);
    compute_reset_assert();
    clk_wait(8);
    compute_reset_release();
  endtask

  // Restart a one-row frame on camera L before camera R has landed its row 0
  //
  // Camera L's second sof comes 16 idle cycles after its row, so it overwrites
  // the first frame's row 0 before camera R lands it. The next frame's row 0
  // may then be gathered only once both cameras have landed it. The history
  // rows of the lost row start 600 cycles after their requests, so that eye
  // R's request is still outstanding at the second sof.
  task automatic one_row_overwritten();
    int start;
    int first;

    reset_for_phase("camera L sends a one-row frame's successor before camera R lands row 0");
    program_set(history_set(14, SET_MILD, 0, 0), "the set of the one-row frame and the next");
    if (hist_plans.size() > 0) fail("bench: history plans left over from an earlier phase");
    hist_plans.push_back('{kind: HIST_NORMAL, ready_delay: 0, start_delay: 600});
    hist_plans.push_back('{kind: HIST_NORMAL, ready_delay: 0, start_delay: 600});
    first = next_frame_id;
    start = plan_frame(cycle + 64, 1, W + 16, 0, 378, ROW_SCENE);
    void'(plan_frame(start, 2, W + 16, 0, 378, ROW_SCENE));
    wait_rows_out();
    if (!lost(first, 0)) fail("bench: row 0 of the one-row frame was not overwritten");
    check_status("after the one-row frame and the next");
    check_counters("after the one-row frame and the next");
  endtask

  // Lose row 0 of a frame whose set differs from the frame before
  //
  // Rows 1 to 3 are warped with set b, and the gather must use set b too.
  task automatic gather_set_row_lost();
    coeff_m_t sets [2];
    int       start;
    int       first;

    reset_for_phase("the gather takes the frame's own set when row 0 is lost");
    sets[0] = history_set(15, SET_MILD, 0, 0);
    sets[1] = history_set(16, SET_MILD, 1, 0);
    for (int camera = 0; camera < 2; camera++)
      for (int eye = 0; eye < 2; eye++) begin
        sets[0].g[camera][eye] = -128;
        sets[1].g[camera][eye] = 127;
      end
    sets[1].history_weight = (sets[0].history_weight + 1) % 3;
    program_set(sets[0], "set a, every gain -128");
    first = next_frame_id;
    start = plan_frame(cycle + 64, 2, shortest_period(), 0, 256, ROW_SCENE);
    void'(plan_frame(start, 4, shortest_period(), 0, 256, ROW_SCENE));
    shape_row(1, 3, 1000, 0, 0);
    wait_frame_start(first);
    clk_wait(300);
    program_set(sets[1], "set b, every gain 127, for the frame whose row 0 camera R cuts to 1,000 beats");
    wait_rows_out();
    check_status("after a frame without row 0");
  endtask

  // Gather a one-row frame after the next frame's sof has loaded another set
  //
  // The first frame has two rows 2,064 cycles apart, and eye R's history row
  // of its row 1 starts 1,000 cycles after its request, so that its row 1 is
  // still gathered when the one-row frame lands. Set b is committed 20 cycles after
  // the one-row frame's sof, and the next frame's sof, 40 cycles after camera
  // R's last beat, loads it. That frame's row 0 meets the claimed pair A and
  // is dropped.
  task automatic gather_set_after_sof();
    coeff_m_t sets [2];
    int       first;
    int       start;
    int       next;
    int       waited;

    reset_for_phase("a one-row frame gathered after the next frame's sof keeps its own set");
    drops_allowed = 1'b1;
    sets[0] = history_set(17, SET_MILD, 0, 0);
    sets[1] = history_set(18, SET_MILD, 0, 0);
    for (int camera = 0; camera < 2; camera++)
      for (int eye = 0; eye < 2; eye++) begin
        sets[0].g[camera][eye] = 40 + 20 * camera + 10 * eye;
        sets[1].g[camera][eye] = -sets[0].g[camera][eye];
      end
    sets[1].history_weight = (sets[0].history_weight + 1) % 3;
    program_set(sets[0], "set a");
    write_set(sets[1]);
    if (hist_plans.size() > 0) fail("bench: history plans left over from an earlier phase");
    for (int i = 0; i < 3; i++) hist_plans.push_back('{kind: HIST_NORMAL, ready_delay: 0, start_delay: 2});
    hist_plans.push_back('{kind: HIST_NORMAL, ready_delay: 0, start_delay: 1000});

    first = next_frame_id;
    void'(plan_frame(cycle + 64, 2, W + 16, 0, 64, ROW_SCENE));
    waited = 0;
    while (!(out_active && out_known && out_entry.frame == first && out_entry.row == 1) &&
           waited < 4 * eye_pair_cycles()) begin
      @(posedge clk);
      waited++;
    end
    if (waited == 4 * eye_pair_cycles()) fail($sformatf("row 1 of frame %0d never started to leave", first));

    // Send the one-row frame once row 0 has released pair A, and the next frame after it
    start = cycle + 8;
    next  = start + 64 + W - 1 + 40;
    void'(plan_frame(start, 1, 0, 0, 64, ROW_SCENE));
    plan_row(0, next, 1'b1, W, mix(seed, 32'h5e70));
    plan_row(1, next + 64, 1'b1, W, mix(seed, 32'h5e70));
    wait_cycle(start + 20);
    note("committing set b 20 cycles after the one-row frame's sof");
    commit_shadow();
    wait_commit_done();

    wait_rows_out();
    if (!frame_last_left.exists(first + 1) || !frame_start_cycle.exists(first + 2))
      fail("bench: the one-row frame never left, or the next frame never started");
    else if (frame_last_left[first + 1] <= frame_start_cycle[first + 2])
      fail("bench: the one-row frame was gathered before the next frame's sof");
    check_status("after the one-row frame gathered after the next sof");
    drops_allowed = 1'b0;
  endtask

  task automatic run_history_stream();
    coeff_m_t set;
    int       start;
    int       period;
    int       jobs;

    period = shortest_period() + 400;
    set = history_set(20, SET_MILD, 0, 0);
    program_set(set, "the set of frame 0");

    hist_plans.push_back('{kind: HIST_NORMAL, ready_delay: 0, start_delay: 2});
    hist_plans.push_back('{kind: HIST_LONG,   ready_delay: 0, start_delay: 2});
    hist_plans.push_back('{kind: HIST_SHORT,  ready_delay: 0, start_delay: 2});
    hist_plans.push_back('{kind: HIST_SLOW,   ready_delay: 600, start_delay: 2});
    hist_plans.push_back('{kind: HIST_LATE,   ready_delay: 0, start_delay: 0});
    hist_plans.push_back('{kind: HIST_NORMAL, ready_delay: 0, start_delay: 2});
    hist_plans.push_back('{kind: HIST_PRESOL, ready_delay: 0, start_delay: 2});
    start = plan_frame(cycle + 64, 4, period, 0, 256, ROW_SCENE);

    // Read STATUS after each fault, before the next one can set a flag
    while (jobs_done < 2) @(posedge clk);
    check_status("after a long history row");
    while (jobs_done < 3) @(posedge clk);
    fabric_hold = 1'b1;
    check_status("after a short history row");

    // Send beats while the next request waits for hist_req_ready
    note("sending history beats that no request asked for");
    inject_stray(5);
    while (jobs_done < 4) @(posedge clk);
    fabric_hold = 1'b0;
    check_status("after unrequested beats");

    while (jobs_done < 6) @(posedge clk);
    ring_wait(STATUS_LAG + 2);
    check_status("after a late history row");

    // Clear the flags with a compute reset once the frame has left
    wait_rows_out();
    note("pulsing rst_n to clear the flags");
    compute_reset_assert();
    clk_wait(8);
    compute_reset_release();
    program_set(history_set(21, SET_MILD, 0, 0), "the set after the reset");

    // Answer eye L of row 0 after rows tagged with another row and another eye
    //
    // Eye L of row 1 is answered whole after its deadline, once eye R's request
    // is outstanding, and eye R's own row follows at once, so that its last
    // beat falls in its own deadline cycle.
    jobs = jobs_done;
    hist_plans.push_back('{kind: HIST_MISTAGGED, ready_delay: 0, start_delay: 2});
    hist_plans.push_back('{kind: HIST_NORMAL,    ready_delay: 0, start_delay: 2});
    hist_plans.push_back('{kind: HIST_OVERDUE,   ready_delay: 0, start_delay: 0});
    hist_plans.push_back('{kind: HIST_NORMAL,    ready_delay: 0, start_delay: 0});
    start = plan_frame(cycle + 64, 4, period, 0, 256, ROW_SCENE);
    void'(plan_frame(start, 2, period, 0, 256, ROW_SCENE));
    while (jobs_done < jobs + 1) @(posedge clk);
    check_status("after rows tagged with another row and another eye");
    while (jobs_done < jobs + 4) @(posedge clk);
    check_status("after a row that arrives whole after its deadline");
  endtask

  task automatic run_compute_reset();
    int       period;
    int       start;
    int       frame;
    int       first;
    coeff_m_t sets [4];

    period = shortest_period();
    sets[0] = history_set(30, SET_MILD, 0, 0);
    sets[1] = history_set(31, SET_MILD, 0, 0);
    sets[2] = history_set(32, SET_MILD, 0, 0);
    sets[3] = history_set(33, SET_MILD, 0, 0);
    for (int i = 0; i < 4; i++) sets[i].history_weight = 1 + i % 2;
    program_set(sets[0], "the set of frame 0");
    start = cycle + 64;
    void'(plan_frame(start, 4, period, 0, 256, ROW_SCENE));
    write_set(sets[1]);

    // Reset in mid history row and in mid commit handshake, past the history rows of row 0
    while (!(streaming && !stream_job.stray && stream_index >= 470 && eye_valid && cycle > start + 1900))
      @(posedge clk);
    note("committing, then pulsing rst_n while a history row streams and an eye row leaves");
    commit_shadow();
    @(posedge ring_clk);
    @(posedge clk);
    compute_reset_assert();
    camera_stop(0);
    camera_stop(1);
    clk_wait(24);
    compute_reset_release();

    // Start a frame in the first cycle after the reset, with camera R's sof in the 512th cycle after
    start = plan_frame(cycle + 1, 2, period, 0, 512, ROW_SCENE);
    wait_commit_done();
    check_status("after the first compute reset");
    check_counters("after the first compute reset");

    // Reset again while a request waits and an eye row leaves
    frame = next_frame_id - frame_base;
    void'(plan_frame(start, 2, period, 0, 256, ROW_SCENE));
    wait_frames(frame + 1);
    write_set(sets[2]);
    wait_cycle(start + period);
    fabric_hold = 1'b1;
    wait_valids_high();
    note("pulsing rst_n in mid cycle while a history request waits and a beat leaves, with a commit as it ends");
    compute_reset_assert(1'b1);
    fabric_hold = 1'b0;
    stray_at_release = 1'b1;
    commit_shadow();
    compute_reset_release();
    wait_commit_done();
    check_status("after the second compute reset");
    check_counters("after the second compute reset");

    // Start the next frame once the rows that the design ignores have passed, camera R 512 cycles ahead
    void'(plan_frame(start + 2 * period + 600, 2, period, 1, 512, ROW_SCENE));

    // End a reset between the two cameras' sofs, camera L 400 cycles ahead
    //
    // Camera R's sof then starts a frame that camera L never joins, so no row
    // may leave before both cameras start the next frame. Camera R's row 1
    // runs 40 beats long, which must set no flag, since the abandoned frame's
    // beats are ignored.
    wait_rows_out();
    first = cycle + 200;
    start = plan_frame(first, 2, period, 0, 400, ROW_SCENE);
    shape_row(1, 0, W + 40, 0, 0);
    void'(plan_frame(start, 2, period, 0, 400, ROW_SCENE));
    wait_cycle(first - 40);
    note("pulsing rst_n across camera L's sof, to end 200 cycles before camera R's");
    compute_reset_assert();
    wait_cycle(first + 200);
    compute_reset_release();
    program_set(sets[3], "the set of the next frame");
    write_set(sets[1]);
    wait_cycle(first + SOF_WINDOW + 500);
    if (frames_abandoned != 1) fail($sformatf("bench: %0d frame(s) abandoned, expected 1", frames_abandoned));

    // Commit between the two sofs of the next frame
    //
    // The frame set loads at camera L's sof, which starts the frame now that
    // camera R's frame is abandoned, so the frame must keep the earlier set.
    wait_cycle(first + 2 * period + 1);
    note("committing between camera L's and camera R's sof");
    commit_shadow();
    wait_commit_done();

    wait_rows_out();
    check_status("after camera R's abandoned frame");
    check_counters("after camera R's abandoned frame");

    // Repeat with camera R's row 0 cut to four beats and its row 1 starting
    // in the 512th cycle after its sof, the last cycle before its frame is
    // abandoned, so that row 1 must be discarded as it starts
    first = cycle + 200;
    start = plan_frame(first, 2, period, 0, 400, ROW_SCENE);
    shape_row(1, 1, 4, 0, 0);
    camera_plan[1][camera_plan[1].size() - 1].start = first + 400 + SOF_WINDOW;
    void'(plan_frame(start, 2, period, 0, 400, ROW_SCENE));
    wait_cycle(first - 40);
    note("pulsing rst_n across camera L's sof again, with camera R's row 1 in the last cycle of its frame");
    compute_reset_assert();
    wait_cycle(first + 200);
    compute_reset_release();
    program_set(sets[0], "the set of the next frame");
    wait_cycle(first + 400 + SOF_WINDOW + 100);
    if (frames_abandoned != 2) fail($sformatf("bench: %0d frame(s) abandoned, expected 2", frames_abandoned));

    status_in_reset();
    commit_across_reset();
  endtask

  // Read STATUS and FRAME_COUNT while rst_n is held low for 300 ring cycles
  //
  // Both must read 0 once the status copy has caught up, long before the
  // reset ends. A frame start on four-beat rows and a stray history beat
  // give each a value to clear. The reset falls at four points spread over
  // one round of the status handshake, which the ports do not show.
  task automatic status_in_reset();
    int offsets [4];
    int fell;

    offsets = '{0, 17, 34, 51};
    foreach (offsets[i]) begin
      wait_rows_out();
      begin_phase($sformatf("STATUS and FRAME_COUNT read 0 in a long compute reset (%0d cycles later in the handshake)",
                            offsets[i]));
      plan_row(0, cycle + 16, 1'b1, 4, mix(seed, 32'h57a0 + i));
      plan_row(1, cycle + 20, 1'b1, 4, mix(seed, 32'h57a0 + i));
      while (!cameras_idle()) @(posedge clk);
      inject_stray(1);
      while (streaming || fabric_jobs.size() > 0) @(posedge clk);
      check_status("before a long compute reset");
      check_counters("before a long compute reset");
      if (frames_started == 0 || flags_expected == 0) fail("bench: no flag or frame count for the reset to clear");

      clk_wait(offsets[i]);
      note("holding rst_n low for 300 ring cycles");
      compute_reset_assert();
      fell = ring_cycle;
      check_status("30 ring cycles into the compute reset");
      check_counters("30 ring cycles into the compute reset");
      while (ring_cycle < fell + 250) @(posedge ring_clk);
      check_status("250 ring cycles into the compute reset");
      check_counters("250 ring cycles into the compute reset");
      while (ring_cycle < fell + 300) @(posedge ring_clk);
      @(posedge clk);
      compute_reset_release();
    end
  endtask

  // Assert rst_n 2.5, 4 and 5.5 ring cycles after a commit's idle cycle
  //
  // The compute domain has taken the commit by then, and the handshake is
  // still busy. The commit must complete after the reset, so the frame that
  // follows uses the committed set, not the reset set.
  task automatic commit_across_reset();
    real      delays [3];
    coeff_m_t set;

    delays = '{2.5, 4.0, 5.5};
    foreach (delays[i]) begin
      wait_rows_out();
      begin_phase($sformatf("a commit completes after a compute reset %0.1f ring cycles after its idle cycle",
                            delays[i]));
      set = history_set(35 + i, SET_MILD, 0, 0);
      for (int camera = 0; camera < 2; camera++)
        for (int eye = 0; eye < 2; eye++)
          if (set.g[camera][eye] == 0) set.g[camera][eye] = 50;
      write_set(set);

      // The idle cycle of the commit is sampled half a ring cycle after ring_send returns
      commit_shadow();
      #(5.0 + delays[i] * 10.0);
      compute_reset_assert(1'b1);
      clk_wait(20);
      compute_reset_release();
      wait_commit_done();
      note($sformatf("committed across the reset: %s", set_text(set)));
      void'(plan_frame(cycle + 64, 1, 0, 0, 128, ROW_SCENE));
      wait_rows_out();
      check_status("after a commit across a compute reset");
    end
  endtask

  task automatic run_ring_reset();
    int          period;
    int          start;
    coeff_m_t    sets [2];

    period = shortest_period();
    sets[0] = history_set(40, SET_FULL, 0, 1);
    sets[1] = history_set(41, SET_FULL, 1, 0);
    sets[1].g[0][0] = sets[0].g[0][0] ^ 64;
    sets[0].history_weight = 2;
    sets[1].history_weight = 1;
    program_set(sets[0], "the set of frame 0");
    start = plan_frame(cycle + 64, 2, period, 0, 256, ROW_SCENE);
    start = plan_frame(start, 2, period, 0, 256, ROW_SCENE);
    void'(plan_frame(start, 2, period, 0, 256, ROW_SCENE));

    // Leave errors for the ring reset to clear
    ring_send('{8'h00, 8'h05});
    length_errors_expected++;
    commit_shadow();
    ring_send('{8'h80});
    refused_expected = 1'b1;
    wait_commit_done();
    check_status("before the ring reset");
    check_counters("before the ring reset");

    // Reset in mid packet while a read answer leaves
    ring_send('{8'h40, 8'h00, 8'h00, 8'h00});
    while (!ring_out_valid) @(posedge ring_clk);
    note("ring reset in mid packet while an answer leaves");
    fork
      ring_send('{8'h00, 8'h08, ~shadow[8][15:8], ~shadow[8][7:0], 8'h00, 8'h04, 8'h00, ~shadow[4][7:0]});
      begin
        ring_wait(2);
        ring_reset_assert();
        ring_wait(2);
        ring_reset_release(1'b0);
      end
    join
    if (!ring_out_at_reset) fail("bench: ring_out_valid was low when ring_rst_n fell");
    ring_wait(2);
    ring_received.delete();
    expect_register(8, shadow[8], "write cut by the ring reset");
    expect_register(4, shadow[4], "packet in the first cycle after the ring reset");
    check_status("after the ring reset");
    check_counters("after the ring reset");

    // Reset during the commit handshake
    write_set(sets[1]);
    commit_shadow();
    @(posedge ring_clk);
    note("ring reset during the commit handshake");
    ring_reset_assert();
    ring_wait(2);
    ring_reset_release();
    wait_commit_done();
    if (next_frame_id > frame_base + 1) fail("bench: the ring steps ran past the start of frame 1");

    // A good packet and a commit
    wait_frames(2);
    clk_wait(200);
    write_register(3, 16'(shadow[3] ^ 16'h0011));
    commit_shadow();
    wait_commit_done();
    note($sformatf("committed after the ring reset: %s", set_text(coeff_from_registers(shadow))));
  endtask

  task automatic run_commits();
    int          period;
    int          start;
    coeff_m_t    sets [3];
    logic [15:0] value;
    int          unmapped [6];
    int          refused [5];

    period = shortest_period();
    unmapped = '{8'h0c, 8'h0f, 8'h13, 8'h20, 8'h7f, 8'hff};
    refused  = '{0, 3, 5, 8, REG_CONTROL};
    sets[0] = history_set(50, SET_FULL, 0, 0);
    sets[1] = history_set(51, SET_FULL, 0, 1);
    sets[2] = history_set(52, SET_FULL, 1, 0);
    program_set(sets[0], "the set of frame 0");
    start = plan_frame(cycle + 64, 2, period, 0, 300, ROW_SCENE);
    start = plan_frame(start, 2, period, 0, 300, ROW_SCENE);

    // Two commits in quick succession
    write_set(sets[1]);
    note("two commits back to back");
    commit_shadow();
    ring_send('{8'h80});
    refused_expected = 1'b1;
    wait_commit_done();
    check_status("after two quick commits");

    // Reads, masks and addresses without registers
    value = 16'(draw(65536));
    write_register(6, value);
    expect_register(6, value & 16'h0fff, "read right after a write");
    write_register(5, 16'hffe5);
    expect_register(5, 16'h0025, "unused bits of K_R");
    write_register(0, 16'h12ab);
    expect_register(0, 16'h00ab, "unused bits of G_LL");
    write_register(REG_CONTROL, 16'h0006);
    expect_register(REG_CONTROL, 16'h0006, "CONTROL with history off and history_weight 3");
    write_register(REG_THRESHOLD, 16'h9c41);
    expect_register(REG_THRESHOLD, 16'h9c41, "THRESHOLD");
    for (int address = 0; address < COEFF_REGISTERS; address++)
      expect_register(address, shadow[address], $sformatf("shadow register %0d", address));
    write_register(REG_STATUS, 16'hffff, 1'b0);
    write_register(REG_FRAME_COUNT, 16'h1234, 1'b0);
    write_register(REG_RING_ERRORS, 16'h0077, 1'b0);
    write_register(8'h20, 16'h5555, 1'b0);
    foreach (unmapped[i])
      expect_register(unmapped[i], 16'h0000, "unmapped address");
    check_status("after writes to read-only registers");
    check_counters("after writes to read-only registers");

    // Packets for other nodes
    ring_send('{8'h01, 8'h00, 8'h55, 8'h55});
    expect_packet('{8'h00, 8'h00, 8'h55, 8'h55}, "write with hop count 1");
    ring_send('{8'h43, 8'h10, 8'h01, 8'h02});
    expect_packet('{8'h42, 8'h10, 8'h01, 8'h02}, "read with hop count 3");
    ring_send('{8'h82});
    expect_packet('{8'h81}, "commit with hop count 2");
    ring_send('{8'hc5, 8'h01, 8'h02, 8'h03});
    expect_packet('{8'hc5, 8'h01, 8'h02, 8'h03}, "response");
    ring_send('{8'hc0, 8'h11, 8'hab, 8'hcd});
    expect_packet('{8'hc0, 8'h11, 8'hab, 8'hcd}, "response with hop count 0");
    expect_register(0, shadow[0], "G_LL after a write for another node");

    // Packets of the wrong length
    ring_send('{8'h00, 8'h00, 8'h12});
    ring_send('{8'h40, 8'h00, 8'h00, 8'h00, 8'h00});
    ring_send('{8'h80, 8'h00});
    ring_send('{8'hc0, 8'h00});
    ring_send('{8'h02, 8'h01, 8'h02});
    ring_send('{8'h00, 8'h01, 8'h00, 8'h00, 8'h00});
    ring_send('{8'h00, 8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00});
    length_errors_expected += 7;
    ring_wait(4);
    if (ring_received.size() > 0) fail("a packet of the wrong length came back on the ring");
    ring_received.delete();
    expect_register(1, shadow[1], "G_LR after a long write");
    expect_register(2, shadow[2], "G_RL after a long burst");
    check_counters("after packets of the wrong length");

    // Clear commit_refused with a ring reset, so that the refusals below show on their own
    ring_reset_assert();
    ring_wait(2);
    ring_reset_release();
    check_status("after a ring reset");

    // Hold the compute domain in reset so the handshake stays busy
    //
    // Set A is written and committed in the reset. Every field written after
    // the commit is refused, so the next frame must use set A.
    wait_cycle(start + period);
    note("holding rst_n low through a commit of set A");
    compute_reset_assert();
    write_set(sets[2]);
    commit_shadow();
    ring_wait(12);
    read_register(REG_STATUS, value);
    if (!value[STATUS_BUSY]) fail("commit handshake not busy while the compute domain is in reset");
    if (value[STATUS_REFUSED]) fail("commit_refused set before any write was refused");

    // Write part of set B and commit it
    foreach (refused[i]) write_register(refused[i], shadow[refused[i]] ^ register_mask(refused[i]), 1'b0);
    ring_send('{8'h80});
    refused_expected = 1'b1;
    read_register(REG_STATUS, value);
    if (!value[STATUS_BUSY] || !value[STATUS_REFUSED])
      fail($sformatf("STATUS reads %04h after refused writes in the reset, expected busy and commit_refused", value));
    foreach (refused[i]) expect_register(refused[i], shadow[refused[i]], "write while the handshake is busy");
    compute_reset_release();
    wait_commit_done();
    check_status("after commits refused while busy");

    // Count packets of the wrong length up to the limit
    start = plan_frame(cycle + 200, 2, period, 0, 300, ROW_SCENE);
    note("sending 260 packets of the wrong length");
    for (int i = 0; i < 260; i++) ring_send('{8'h00});
    length_errors_expected = 255;
    check_counters("after 260 packets of the wrong length");
  endtask

  task automatic run_negative_gains();
    coeff_m_t sets [4];
    coeff_m_t ends [2];
    coeff_m_t sweep_set;
    int       start;

    sets[0] = history_set(60, SET_FULL, 2047, -2048);
    sets[0].g[0][0] = 127;   sets[0].g[0][1] = -128;
    sets[0].g[1][0] = -128;  sets[0].g[1][1] = -37;
    sets[0].k[0] = -32;      sets[0].k[1] = 31;
    sets[0].h[0] = -2048;    sets[0].h[1] = 2047;
    sets[0].edge_threshold = 0;
    sets[0].merge_threshold = 255;

    sets[1] = history_set(61, SET_FULL, 0, 0);
    sets[1].g[0][0] = -1;    sets[1].g[0][1] = -77;
    sets[1].g[1][0] = -5;    sets[1].g[1][1] = -128;
    sets[1].k[0] = 31;       sets[1].k[1] = -32;
    sets[1].h[0] = 2047;     sets[1].h[1] = -2048;
    sets[1].edge_threshold = 255;
    sets[1].merge_threshold = 0;

    // Follow with the frames of row_ends
    row_end_sets(ends);
    sets[2] = ends[0];
    sets[3] = ends[1];

    program_set(sets[0], "the set of frame 0");
    start = plan_frame(cycle + 64, 2, shortest_period(), 0, 200, ROW_COLLIDE);
    start = plan_frame(start, 2, shortest_period(), 1, 200, ROW_COLLIDE);
    start = plan_frame(start, 2, shortest_period(), 0, 64, ROW_RINGING);
    void'(plan_frame(start, 2, shortest_period(), 0, 64, ROW_EXTREME));
    for (int frame = 1; frame < 4; frame++) begin
      wait_frames(frame);
      clk_wait(300);
      program_set(sets[frame], $sformatf("the set of frame %0d", frame));
    end

    // Sweep sols around the claim with every gain at -128
    //
    // Camera R runs 5 to 11 cycles behind for gaps of 7 to 12 cycles, because
    // camera L must leave 16 idle cycles before its sof. The last three points
    // repeat the zero-gain sweep's lags of 1 to 3 cycles.
    drops_allowed = 1'b1;
    sweep_set = zero_set();
    for (int camera = 0; camera < 2; camera++)
      for (int eye = 0; eye < 2; eye++)
        sweep_set.g[camera][eye] = -128;
    claim_sweep("gains -128", 1'b1, sweep_set, 32'hc2a0, '{7, 7, 8, 8, 9, 9, 10, 10, 11, 11, 12, 12, 14, 15, 16},
                '{10, 11, 9, 10, 8, 9, 7, 8, 6, 7, 5, 6, 3, 2, 1});
  endtask

  task automatic run_holes();
    coeff_m_t sets [3];
    int       start;

    sets[0] = history_set(70, SET_MILD, 0, 0);
    for (int camera = 0; camera < 2; camera++)
      for (int eye = 0; eye < 2; eye++)
        sets[0].g[camera][eye] = 0;
    sets[0].k[0] = 31;
    sets[0].k[1] = -32;
    sets[0].h[0] = 24;
    sets[0].h[1] = 20;
    sets[0].edge_threshold = 20;
    sets[0].merge_threshold = 10;

    sets[1] = sets[0];
    sets[1].g[0][0] = 20;    sets[1].g[0][1] = -20;
    sets[1].g[1][0] = 25;    sets[1].g[1][1] = -15;
    sets[1].k[0] = -17;
    sets[1].k[1] = 9;
    sets[1].h[0] = 3;
    sets[1].h[1] = -5;

    // History rows before row 0 for eye L and past row 2047 for eye R
    sets[2] = history_set(72, SET_MILD, -10, 2037);
    sets[2].h[0] = -20;
    sets[2].h[1] = -20;

    // Start rows 0 to 2 of frame 0 with holes after a row that ends on near codes
    //
    // H keeps the history taps of the first pixels off the row start, where
    // clamping would hide a wrong fill disparity.
    program_set(sets[0], "the set of frame 0");
    start = plan_frame(cycle + 64, 4, shortest_period(), 0, 128, ROW_HOLES);
    start = plan_frame(start, 2, shortest_period(), 0, 128, ROW_HOLES);
    void'(plan_tall_frame(start, 10, 2, shortest_period(), 0, 128));
    wait_frames(1);
    clk_wait(300);
    program_set(sets[1], "the set of frame 1");
    wait_frames(2);
    clk_wait(300);
    program_set(sets[2], "the set of frame 2");
  endtask

  function automatic void row_end_sets(output coeff_m_t sets [2]);
    sets[0] = history_set(80, SET_MILD, 0, 0);
    sets[0].g[0][0] = 127;   sets[0].g[0][1] = -128;
    sets[0].g[1][0] = 127;   sets[0].g[1][1] = -128;
    sets[0].k[0] = 31;       sets[0].k[1] = -32;
    sets[0].h[0] = 2047;     sets[0].h[1] = -2048;
    sets[0].edge_threshold = 50;
    sets[0].merge_threshold = 30;

    sets[1] = sets[0];
    sets[1].g[0][0] = -128;  sets[1].g[0][1] = 127;
    sets[1].g[1][0] = -100;  sets[1].g[1][1] = 110;
    sets[1].k[0] = -32;      sets[1].k[1] = 31;
    sets[1].h[0] = -2048;    sets[1].h[1] = 2047;
  endfunction

  task automatic run_row_ends();
    coeff_m_t sets [2];
    int       start;

    row_end_sets(sets);
    program_set(sets[0], "the set of frame 0");
    start = plan_frame(cycle + 64, 2, shortest_period(), 0, 64, ROW_RINGING);
    void'(plan_frame(start, 2, shortest_period(), 0, 64, ROW_EXTREME));
    wait_frames(1);
    clk_wait(300);
    program_set(sets[1], "the set of frame 1");
  endtask

  task automatic run_shortest_period();
    int start;

    program_set(history_set(90, SET_MILD, 0, 0), "the set of frame 0");
    note($sformatf("six rows at %0d cycles with camera R 512 cycles ahead", shortest_period()));
    start = plan_frame(cycle + 64, 6, shortest_period(), 1, 512, ROW_SCENE);

    // Frame 1: camera R runs up to 25 short rows ahead of camera L before rows 96 and 97
    void'(plan_tall_frame(start, 96, 2, shortest_period(), 1, 512));
    wait_frames(1);
    clk_wait(300);
    program_set(history_set(91, SET_MILD, -96, -96), "the set of frame 1");
    wait_frames(2);
    note("sending rows 1 to 95 of this frame four beats long, camera R 512 cycles ahead");
  endtask

  task automatic run_camera_errors();
    int start;
    int later;
    int period;
    int last;
    int frame;
    int release_at;

    period = shortest_period();
    drops_allowed = 1'b1;
    program_set(history_set(100, SET_MILD, 0, 0), "the set of frames");

    // Frame 0: camera R's row 0 runs 40 beats long, camera L's row 1 stops at 1,500 beats
    start = plan_frame(cycle + 64, 2, period, 0, 128, ROW_SCENE);
    shape_row(1, 1, W + 40, 0, 0);
    shape_row(0, 0, 1500, 0, 0);

    // Frame 1: hold the first history request so that rows 2 and 3 meet claimed pairs
    void'(plan_frame(start, 4, period, 0, 128, ROW_SCENE));

    // Frame 2: reach rows 512 and 513 through 511 rows of four beats
    later = plan_tall_frame(start + 4 * period, 512, 2, period, 0, 128);

    // Frame 3 ends in short rows with camera R 256 cycles ahead, and frame 4 has two full rows
    later = plan_tall_frame(later, 48, 0, period, 1, 256);
    later = plan_frame(later, 2, period, 1, 256, ROW_SCENE);

    // Frame 5: six rows with camera L 512 cycles ahead and a longer period
    last = later;
    void'(plan_frame(last, 6, period + 300, 0, 512, ROW_SCENE));
    wait_frames(2);
    fabric_hold = 1'b1;
    note("holding hist_req_ready low");
    wait_cycle(start + 2 * period + 400);
    fabric_hold = 1'b0;
    note("releasing hist_req_ready");
    ring_wait(STATUS_LAG + 2);
    check_status("after short, long and dropped rows");

    // Take history only from row 512 on, since y + V is negative below it
    program_set(history_set(101, SET_MILD, -512, -513), "the set of frame 2");
    wait_frames(3);
    note("sending rows 1 to 511 of this frame four beats long");

    // Give frame 4 history on both of its rows
    wait_frames(4);
    clk_wait(300);
    program_set(history_set(102, SET_MILD, 0, 1), "the set of frame 4");
    note("sending rows 1 to 47 of this frame four beats long, camera R 256 cycles ahead");
    wait_frames(5);
    note("camera R starts frame 4 while camera L still sends short rows");

    // Hold eye R's history of row 1 so that its last beat leaves about 256
    // cycles after camera L's sol of row 3 and before camera R's, which drops
    // camera L's row 3 alone. About 1,060 cycles pass from the acceptance of
    // a history request to the first beat of its eye row.
    wait_frames(6);
    frame = next_frame_id - 1;
    while (!hist_records.exists(eye_row_key(frame, 1, 0))) @(posedge clk);
    fabric_hold = 1'b1;
    release_at = last + 3 * (period + 300) + 256 - HIST_BEATS * beat_spacing() - 1060;
    note($sformatf("holding eye R's history request of row 1 until cycle %0d", release_at));
    wait_cycle(release_at);
    fabric_hold = 1'b0;
    wait_cycle(last + 3 * (period + 300) + SOF_WINDOW + 100);
    if (!row_dropped.exists(row_key(frame, 3, 0)) || row_dropped.exists(row_key(frame, 3, 1)))
      fail($sformatf("bench: row 3 of frame %0d was not dropped by camera L alone", frame));
    else note($sformatf("camera L dropped row 3 of frame %0d and camera R landed it, so neither may leave", frame));

    restart_row_zero();
    restart_unmatched_frame();
    restart_open_row();
    restart_before_last_row();
    claim_sweep("gains 0", 1'b0, zero_set(), 32'hc1a0, '{14, 15, 16, 17, 16, 17}, '{3, 2, 2, 2, 1, 1});
  endtask

  // Restart row 0 on camera L with a second sof
  //
  // Camera L sends a sof and a short row 0, then after some idle cycles a
  // sof and a whole row 0. Both sofs start a frame, and row 0 of the second
  // must be gathered once camera R has landed it too.
  task automatic restart_row_zero();
    int first_beats [2];
    int idle [2];
    int lag [2];
    int start;
    int second;

    first_beats = '{1, 400};
    idle        = '{16, 80};
    lag         = '{0, 511};
    foreach (lag[i]) begin
      reset_for_phase($sformatf("camera L restarts row 0 after %0d beats and %0d idle cycles, camera R %0d cycles later",
                                first_beats[i], idle[i], lag[i]));
      program_set(history_set(103 + i, SET_MILD, 0, 0), "the set of the restarted frame");
      start  = cycle + 64;
      second = start + first_beats[i] + idle[i];
      plan_row(0, start, 1'b1, first_beats[i], mix(seed, 32'h4e50 + 4 * i));
      for (int row = 0; row < 2; row++)
        for (int camera = 0; camera < 2; camera++)
          plan_row(camera, second + row * shortest_period() + ((camera == 1) ? lag[i] : 0), row == 0, W,
                   mix(seed, 32'h4e51 + 4 * i + row));
      wait_rows_out();
      check_status("after camera L restarted row 0");
      check_counters("after camera L restarted row 0");
    end
  endtask

  // Check that both eyes of a row were requested after the row's first sol
  function automatic void check_requests_follow_sol(input int frame, input int row);
    int key;
    int sol;

    sol = first_sol_cycle.exists(frame * 4096 + row) ? first_sol_cycle[frame * 4096 + row] : NEVER;
    for (int eye = 0; eye < 2; eye++) begin
      key = eye_row_key(frame, row, eye);
      if (!hist_records.exists(key))
        fail($sformatf("no history request for frame %0d row %0d eye %s", frame, row, side(eye)));
      else if (hist_records[key].raised <= sol)
        fail($sformatf("history request for frame %0d row %0d eye %s raised in cycle %0d, not after the row's first sol in cycle %0d",
                       frame, row, side(eye), hist_records[key].raised, sol));
      else
        note($sformatf("history request for frame %0d row %0d eye %s raised %0d cycles after the row's first sol",
                       frame, row, side(eye), hist_records[key].raised - sol));
    end
  endfunction

  // Restart an unmatched frame with a second sof of its camera
  //
  // The waiting camera sends a sof and 252 beats of row 0, then 127 idle
  // cycles later a sof and a whole row 0. The other camera's sof follows 390
  // cycles after the second one or comes in the same cycle, so the first
  // frame ends without a match and row 0 of the second must leave. In the
  // next frame the other camera leads by 93 cycles. Its sof must start row 0
  // and the row's history requests, since no earlier row 0 waits for it.
  task automatic restart_unmatched_frame();
    int restarting [4];
    int lag [4];
    int camera;
    int other;
    int first;
    int second;
    int next;
    int ended;
    int frame;

    restarting = '{1, 1, 0, 0};
    lag        = '{390, 0, 390, 0};
    foreach (lag[i]) begin
      camera = restarting[i];
      other  = 1 - camera;
      reset_for_phase($sformatf("camera %s restarts its unmatched frame after 252 beats, camera %s's sof %s",
                                side(camera), side(other),
                                (lag[i] == 0) ? "in the same cycle" : $sformatf("%0d cycles later", lag[i])));
      program_set(history_set(105 + i, SET_MILD, 0, 0), "the set of the three frames");
      ended  = frames_ended;
      first  = cycle + 64;
      second = first + 251 + 128;
      note($sformatf("camera %s sends a sof in cycle %0d and again in cycle %0d, camera %s in cycle %0d", side(camera),
                     first, second, side(other), second + lag[i]));
      plan_row(camera, first, 1'b1, 252, mix(seed, 32'h4f00 + 8 * i));
      plan_row(camera, second, 1'b1, W, mix(seed, 32'h4f01 + 8 * i));
      plan_row(other, second + lag[i], 1'b1, W, mix(seed, 32'h4f02 + 8 * i));
      wait_rows_out();
      if (frames_ended != ended + 1)
        fail($sformatf("bench: %0d frame(s) ended without a match, expected 1", frames_ended - ended));

      // Send the next frame with the other camera ahead
      frame = next_frame_id;
      next  = cycle + 64;
      note($sformatf("camera %s starts the next frame, camera %s 93 cycles later", side(other), side(camera)));
      for (int row = 0; row < 2; row++) begin
        plan_row(other, next + row * shortest_period(), row == 0, W, mix(seed, 32'h4f03 + 8 * i + row));
        plan_row(camera, next + 93 + row * shortest_period(), row == 0, W, mix(seed, 32'h4f05 + 8 * i + row));
      end
      wait_rows_out();
      check_requests_follow_sol(frame, 0);
      check_status("after a restarted unmatched frame and the next frame");
      check_counters("after a restarted unmatched frame and the next frame");
    end
  endtask

  // Restart an unmatched frame while its row 1 is open
  //
  // The waiting camera sends a sof, four beats of row 0 and 360 beats of row
  // 1, then a second sof 396 cycles after the first. The second sof must come
  // within 512 cycles, or the frame is abandoned instead, so neither row can
  // be whole. The other camera's sof follows 390 cycles later or comes in
  // the same cycle, and its row 1 one period later, with the waiting
  // camera's row 1 100 cycles behind it. Rows 0 and 1 of the new frame must
  // leave with their own pixels, and a frame of two rows follows.
  task automatic restart_open_row();
    int restarting [2];
    int lag [2];
    int camera;
    int other;
    int first;
    int second;
    int ended;
    int frame;

    restarting = '{1, 0};
    lag        = '{390, 0};
    foreach (lag[i]) begin
      camera = restarting[i];
      other  = 1 - camera;
      reset_for_phase($sformatf("camera %s restarts its unmatched frame during row 1, camera %s's sof %s, camera %s's row 1 100 cycles after camera %s's",
                                side(camera), side(other),
                                (lag[i] == 0) ? "in the same cycle" : $sformatf("%0d cycles later", lag[i]), side(camera),
                                side(other)));
      program_set(history_set(109 + i, SET_MILD, 0, 0), "the set of the three frames");
      ended  = frames_ended;
      first  = cycle + 64;
      second = first + 396;
      note($sformatf("camera %s sends a sof in cycle %0d, row 1 from cycle %0d and a sof in cycle %0d", side(camera),
                     first, first + 20, second));
      plan_row(camera, first, 1'b1, 4, mix(seed, 32'h4f40 + 8 * i));
      plan_row(camera, first + 20, 1'b0, 360, mix(seed, 32'h4f41 + 8 * i));
      plan_row(camera, second, 1'b1, W, mix(seed, 32'h4f42 + 8 * i));
      plan_row(camera, second + lag[i] + shortest_period() + 100, 1'b0, W, mix(seed, 32'h4f43 + 8 * i));
      plan_row(other, second + lag[i], 1'b1, W, mix(seed, 32'h4f44 + 8 * i));
      plan_row(other, second + lag[i] + shortest_period(), 1'b0, W, mix(seed, 32'h4f45 + 8 * i));
      frame = next_frame_id + 1;
      wait_rows_out();
      if (frames_ended != ended + 1)
        fail($sformatf("bench: %0d frame(s) ended without a match, expected 1", frames_ended - ended));
      if (!frame_last_beat.exists(frame)) fail($sformatf("bench: frame %0d never left", frame));
      check_requests_follow_sol(frame, 1);

      note($sformatf("sending a frame of two rows, camera %s 128 cycles ahead", side(other)));
      frame = next_frame_id;
      void'(plan_frame(cycle + 64, 2, shortest_period(), other, 128, ROW_SCENE));
      wait_rows_out();
      check_requests_follow_sol(frame, 0);
      check_status("after a frame restarted during row 1 and the next frame");
      check_counters("after a frame restarted during row 1 and the next frame");
    end
  endtask

  // Restart camera R's unmatched frame before camera L ends the frame before
  //
  // Camera R leads by 400 cycles in a frame of four rows and cuts its row 3
  // short. Its second sof, with a whole row 0, ends the frame that its first
  // sof started, and camera L's sof follows 400 cycles after the second. In
  // the first phase camera R's row 3 has 1,584 beats and both sofs come while
  // camera L sends a whole row 3. In the second camera R's row 3 has four
  // beats and both sofs come before camera L's row 3 starts, so camera L has
  // not reached row 3 at the restart. Camera L's row 3 is then cut to four
  // beats as well, because its sof must follow within 512 cycles.
  //
  // The rows of the first frame are 3,200 cycles longer than the shortest
  // period, so that its row 2 leaves before camera R's first sof, which
  // would otherwise find pair A claimed.
  task automatic restart_before_last_row();
    localparam int LEAD = 400;
    int cut_right [2];
    int cut_left [2];
    int restart_gap [2];
    int period;
    int start;
    int last;
    int first;
    int second;
    int ended;
    int old_frame;
    int frame;

    cut_right   = '{1584, 4};
    cut_left    = '{W, 4};
    restart_gap = '{464, 300};
    foreach (cut_right[i]) begin
      reset_for_phase((i == 0) ? "camera R restarts its unmatched frame while camera L still sends row 3 of the frame before"
                               : "camera R restarts its unmatched frame before camera L's row 3 of the frame before");
      program_set(history_set(111 + i, SET_MILD, 0, 0), "the set of the three frames");
      period    = shortest_period() + 3200;
      ended     = frames_ended;
      old_frame = next_frame_id;
      frame     = next_frame_id + 2;
      start     = cycle + 64;
      last      = start + 3 * period;
      first     = last + cut_right[i] + 16;
      second    = first + restart_gap[i];
      note($sformatf("camera R sends row 3 of %0d beats in cycle %0d and sofs in cycles %0d and %0d, camera L row 3 of %0d beats in cycle %0d and its sof in cycle %0d",
                     cut_right[i], last, first, second, cut_left[i], last + LEAD, second + LEAD));
      if (second + LEAD - (last + LEAD + cut_left[i]) < 16)
        fail("bench: camera L would leave fewer than 16 idle cycles before its sof");

      // Plan the first frame with both rows 3 as set
      for (int row = 0; row < 4; row++) begin
        plan_row(1, start + row * period, row == 0, (row == 3) ? cut_right[i] : W, mix(seed, 32'h4f80 + 16 * i + row));
        plan_row(0, start + LEAD + row * period, row == 0, (row == 3) ? cut_left[i] : W,
                 mix(seed, 32'h4f84 + 16 * i + row));
      end

      // Plan the ended frame and the restarted one
      plan_row(1, first, 1'b1, 256, mix(seed, 32'h4f88 + 16 * i));
      for (int row = 0; row < 2; row++) begin
        plan_row(1, second + row * period, row == 0, W, mix(seed, 32'h4f89 + 16 * i + row));
        plan_row(0, second + LEAD + row * period, row == 0, W, mix(seed, 32'h4f8b + 16 * i + row));
      end
      wait_rows_out();

      // Check which rows left
      if (frames_ended != ended + 1)
        fail($sformatf("bench: %0d frame(s) ended without a match, expected 1", frames_ended - ended));
      for (int eye = 0; eye < 2; eye++) begin
        for (int row = 0; row < 3; row++)
          if (!output_store.exists(eye_row_key(old_frame, row, eye)))
            fail($sformatf("frame %0d row %0d eye %s never left", old_frame, row, side(eye)));
        if (output_store.exists(eye_row_key(old_frame, 3, eye)))
          fail($sformatf("frame %0d row 3 eye %s left, although camera R abandoned the row", old_frame, side(eye)));
        if (output_store.exists(eye_row_key(old_frame + 1, 0, eye)))
          fail($sformatf("frame %0d row 0 eye %s left, although the frame ended without a match", old_frame + 1,
                         side(eye)));
      end
      for (int row = 0; row < 2; row++) begin
        for (int eye = 0; eye < 2; eye++)
          if (!output_store.exists(eye_row_key(frame, row, eye)))
            fail($sformatf("frame %0d row %0d eye %s never left", frame, row, side(eye)));
        check_requests_follow_sol(frame, row);
      end
      check_status("after a restart before camera L's last row of the frame before");
      check_counters("after a restart before camera L's last row of the frame before");
    end
  endtask

  // Send the next frame's sof around the cycle at which row 2 claims pair A
  //
  // Rows 0 and 1 are four beats long, so row 2 is the first to land. Camera
  // L's sof comes gaps[i] cycles after camera R's last beat of row 2, with
  // camera R lags[i] cycles behind, so camera L leaves gaps[i] + lags[i] - 1
  // idle cycles after its own last beat, which must be at least 16. Each
  // point starts from a compute reset, so that its row_drop flags stand
  // alone, and both frames take the same set, so that the gather takes the
  // same set whichever row it starts the frame with. A set given with commit
  // is committed after each reset, and the reset set is kept otherwise.
  task automatic claim_sweep(input string label, input bit commit, input coeff_m_t set, input int unsigned key,
                             input int gaps [$], input int lags [$]);
    int          start;
    int          next;
    int          claimed;
    int          overwritten;
    string       outcome;
    string       claimed_gaps;
    string       overwritten_gaps;
    logic [15:0] status;

    claimed_gaps     = "";
    overwritten_gaps = "";
    foreach (gaps[i]) begin
      reset_for_phase($sformatf("%s, camera L's sof %0d cycles after camera R's last beat of the row that claims pair A, camera R %0d cycle(s) behind",
                                label, gaps[i], lags[i]));
      if (gaps[i] + lags[i] < 17) fail($sformatf("bench: camera L would leave only %0d idle cycles", gaps[i] + lags[i] - 1));
      if (commit) program_set(set, label);
      claimed     = contests_claimed;
      overwritten = contests_overwritten;
      start = cycle + 64;
      for (int row = 0; row < 3; row++)
        for (int camera = 0; camera < 2; camera++)
          plan_row(camera, start + 20 * row + ((camera == 1) ? lags[i] : 0), row == 0, (row == 2) ? W : 4,
                   mix(seed, key + 8 * i + row));
      next = start + 40 + lags[i] + W - 1 + gaps[i];
      for (int camera = 0; camera < 2; camera++)
        plan_row(camera, next + ((camera == 1) ? lags[i] : 0), 1'b1, W, mix(seed, key + 8 * i + 3));
      wait_rows_out();
      if (contest_open)
        fail($sformatf("no eye row showed whether frame %0d row %0d or frame %0d row %0d took pair A",
                       contest_claim.frame, contest_claim.row, contest_new.frame, contest_new.row));
      else if (contests_claimed + contests_overwritten == claimed + overwritten)
        fail("bench: no row met the pair while it was being claimed");
      else if (contest_after[0] != gaps[i] || contest_after[1] != gaps[i] + lags[i])
        fail($sformatf("bench: the sol beats came %0d and %0d cycles after camera R's last beat, planned %0d and %0d",
                       contest_after[0], contest_after[1], gaps[i], gaps[i] + lags[i]));
      check_status("after a sof against a pair being claimed");

      // Report the outcome with the row_drop flags that STATUS shows
      read_register(REG_STATUS, status);
      if (contests_claimed > claimed) begin
        outcome = "pair claimed first, new row dropped";
        claimed_gaps = {claimed_gaps, $sformatf(" %0d/%0d", gaps[i], lags[i])};
      end else if (contests_overwritten > overwritten) begin
        outcome = "new row overwrote the pair, old row not gathered";
        overwritten_gaps = {overwritten_gaps, $sformatf(" %0d/%0d", gaps[i], lags[i])};
      end else begin
        outcome = "no outcome seen";
      end
      note($sformatf("claim point, %s: gap %0d, camera R %0d behind: %s, row_drop_l %0d, row_drop_r %0d", label,
                     gaps[i], lags[i], outcome, status[FLAG_ROW_DROP_L], status[FLAG_ROW_DROP_L + 1]));
    end
    note($sformatf("claim points, %s, as gap/lag: pair claimed first at%s, overwritten at%s", label,
                   (claimed_gaps == "") ? " none" : claimed_gaps,
                   (overwritten_gaps == "") ? " none" : overwritten_gaps));
    note($sformatf("the pair was claimed first %0d time(s) and overwritten %0d time(s) in this run", contests_claimed,
                   contests_overwritten));
  endtask

  // Log eye row starts and accepted history requests
  typedef struct {
    int cycle;
    int row;
    bit right;
  } eye_start_t;

  typedef struct {
    int cycle;
    int eye;
    int row;
  } request_seen_t;

  typedef struct {
    int frame;
    int row;
    int last_beat;
  } landed_row_t;

  eye_start_t    eye_starts [$];
  request_seen_t requests_seen [$];

  always @(posedge clk) begin : start_log
    if (rst_n && released_edges >= 2) begin
      if (eye_valid && eye_sol) eye_starts.push_back('{cycle: cycle, row: int'(eye_row), right: eye_right});
      if (hist_req_valid && hist_req_ready)
        requests_seen.push_back('{cycle: cycle, eye: int'(hist_req_eye), row: int'(hist_req_row)});
    end
  end

  // Send a frame in which one camera sends one row more than the other
  //
  // In orders 0 and 1 camera L leads a frame of three rows by 246 cycles and
  // sends a row 3 of its own, and both cameras start a frame of two rows once
  // row 2 has left. In order 0 camera L's sof comes 178 cycles before camera
  // R's, and in order 1 camera R's comes 450 cycles before camera L's, with a
  // cut row 3 starting 305 cycles after it. A whole row 3 ends 16 idle cycles
  // before camera L's sof. In order 1 it cannot start after camera R's sof,
  // since camera L's sof must follow within 512 cycles, so camera R's sof
  // arrives during it. In order 2 camera R leads row 0 by 142 cycles and
  // sends a row 1 of its own, which ends 122 cycles before camera L's sof,
  // and camera R's sof comes lead cycles after camera L's. A cut row has 15
  // beats.
  //
  // The start bound is checked on every left eye of the phase. A camera beat
  // chosen in cycle N is at the port in cycle N + 1, and a history row is
  // complete in the cycle after its last beat reaches the port.
  task automatic extra_row_phase(input string name, input int order, input bit whole, input bit history,
                                 input int lead, input int unsigned key);
    localparam int SKEW = 246;
    coeff_m_t    set;
    landed_row_t landed [$];
    int          period;
    int          start;
    int          drained;
    int          extra;
    int          extra_camera;
    int          extra_row;
    int          sof [2];
    int          old_frame;
    int          new_frame;
    int          new_rows;
    int          ended;
    int          abandoned;
    int          next;
    int          found;
    int          right_end;
    int          latest;
    int          done;
    int          delay;
    int          past_row;
    int          count;
    string       last_event;

    reset_for_phase(name);
    set = history_set(key, SET_MILD, 0, 1);
    set.history_enable = history;
    program_set(set, "the set of both frames");
    eye_starts.delete();
    requests_seen.delete();
    ended     = frames_ended;
    abandoned = frames_abandoned;
    old_frame = next_frame_id;
    new_frame = old_frame + 1;
    period    = shortest_period() + 100;
    start     = cycle + 64;

    // Plan the frame with the extra row
    if (order < 2) begin
      extra_camera = 0;
      extra_row    = 3;
      new_rows     = 2;
      for (int row = 0; row < 3; row++) begin
        plan_row(0, start + row * period, row == 0, W, mix(seed, key + row));
        plan_row(1, start + SKEW + row * period, row == 0, W, mix(seed, key + 4 + row));
        landed.push_back('{frame: old_frame, row: row, last_beat: start + SKEW + row * period + W - 1});
      end
      drained = start + 2 * period + SKEW + W + eye_pair_cycles();
      sof[0]  = drained + ((order == 0) ? 460 : 910);
      sof[1]  = (order == 0) ? sof[0] + 178 : drained + 460;
      extra   = (order == 0) ? drained + 315 : drained + 765;
      if (whole) extra = sof[0] - 16 - W;
      plan_row(0, extra, 1'b0, whole ? W : 15, mix(seed, key + 3));
    end else begin
      extra_camera = 1;
      extra_row    = 1;
      new_rows     = 1;
      plan_row(1, start, 1'b1, W, mix(seed, key));
      plan_row(0, start + 142, 1'b1, W, mix(seed, key + 4));
      landed.push_back('{frame: old_frame, row: 0, last_beat: start + 142 + W - 1});
      drained = start + 142 + W + eye_pair_cycles();
      sof[0]  = drained + 460;
      sof[1]  = sof[0] + lead;
      extra   = whole ? sof[0] - 122 - (W - 1) : sof[0] - 145;
      plan_row(1, extra, 1'b0, whole ? W : 15, mix(seed, key + 1));
    end
    note($sformatf("camera %s sends row %0d alone in cycle %0d with %0d beats, camera L's sof in cycle %0d, camera R's in cycle %0d",
                   side(extra_camera), extra_row, extra, whole ? W : 15, sof[0], sof[1]));

    // Plan the next frame
    for (int row = 0; row < new_rows; row++) begin
      for (int camera = 0; camera < 2; camera++)
        plan_row(camera, sof[camera] + row * period, row == 0, W, mix(seed, key + 8 + 2 * row + camera));
      landed.push_back('{frame: new_frame, row: row,
                         last_beat: ((sof[0] > sof[1]) ? sof[0] : sof[1]) + row * period + W - 1});
    end
    wait_rows_out();

    if (frames_ended != ended || frames_abandoned != abandoned || next_frame_id != new_frame + 1)
      fail($sformatf("bench: %0d frame(s) started, %0d ended without a match and %0d abandoned, expected 2, 0 and 0",
                     next_frame_id - old_frame, frames_ended - ended, frames_abandoned - abandoned));

    // Match the left eyes with the landed rows in order
    next      = 0;
    right_end = -NEVER;
    foreach (eye_starts[i]) begin
      if (eye_starts[i].right) begin
        right_end = eye_starts[i].cycle + (HIST_BEATS - 1) * beat_spacing();
        continue;
      end
      found = -1;
      for (int k = next; k < landed.size() && found < 0; k++)
        if (landed[k].row == eye_starts[i].row) found = k;
      if (found < 0) begin
        if (eye_starts[i].row == extra_row)
          fail($sformatf("eye L with eye_row %0d leaves in cycle %0d, although only camera %s sent row %0d",
                         eye_starts[i].row, eye_starts[i].cycle, side(extra_camera), extra_row));
        else
          fail($sformatf("eye L with eye_row %0d leaves in cycle %0d out of order", eye_starts[i].row,
                         eye_starts[i].cycle));
        continue;
      end
      for (int k = next; k < found; k++)
        fail($sformatf("frame %0d row %0d never left, although both cameras landed it", landed[k].frame,
                       landed[k].row));
      next = found + 1;

      // Check the start against the last of the three events
      latest     = landed[found].last_beat + 1;
      last_event = "the later camera's last beat";
      if (hist_records.exists(eye_row_key(landed[found].frame, landed[found].row, 0))) begin
        done = hist_records[eye_row_key(landed[found].frame, landed[found].row, 0)].done;
        if (done >= 0 && done + 2 > latest) begin
          latest     = done + 2;
          last_event = "the completion of its history row";
        end
      end
      if (right_end > latest) begin
        latest     = right_end;
        last_event = "the last beat of the previous right eye";
      end
      delay = eye_starts[i].cycle - latest;
      if (delay > left_start_bound())
        fail($sformatf("eye L of frame %0d row %0d leaves in cycle %0d, %0d cycles after %s, over the bound of %0d for %0d lane(s)",
                       landed[found].frame, landed[found].row, eye_starts[i].cycle, delay, last_event,
                       left_start_bound(), lanes));
      else
        note($sformatf("eye L of frame %0d row %0d leaves in cycle %0d, %0d cycles after %s", landed[found].frame,
                       landed[found].row, eye_starts[i].cycle, delay, last_event));
    end
    for (int k = next; k < landed.size(); k++)
      fail($sformatf("frame %0d row %0d never left, although both cameras landed it", landed[k].frame,
                     landed[k].row));

    // Count the history requests of the next frame
    for (int row = 0; row < new_rows && frame_start_cycle.exists(new_frame); row++) begin
      for (int eye = 0; eye < 2; eye++) begin
        past_row = history_row(set, eye, row);
        count    = 0;
        foreach (requests_seen[i])
          if (requests_seen[i].cycle >= frame_start_cycle[new_frame] && requests_seen[i].eye == eye &&
              requests_seen[i].row == past_row)
            count++;
        if (count != ((past_row >= 0) ? 1 : 0))
          fail($sformatf("history row %0d of eye %s requested %0d times for frame %0d row %0d, expected %0d",
                         past_row, side(eye), count, new_frame, row, (past_row >= 0) ? 1 : 0));
      end
      if (history) check_requests_follow_sol(new_frame, row);
    end
    check_status("after a frame with an extra row");
    check_counters("after a frame with an extra row");
  endtask

  task automatic uneven_frames();
    extra_row_phase("camera L sends 15 beats of a row 3 of its own, then its sof first", 0, 1'b0, 1'b0, 0, 32'h5a00);
    extra_row_phase("camera L sends a whole row 3 of its own, then its sof first", 0, 1'b1, 1'b0, 0, 32'h5a20);
    extra_row_phase("camera R sends its sof first, camera L then 15 beats of a row 3 of its own, history on", 1, 1'b0,
                    1'b1, 0, 32'h5a40);
    extra_row_phase("camera R sends its sof first, during a whole row 3 of camera L's own", 1, 1'b1, 1'b0, 0, 32'h5a60);
    extra_row_phase("camera R sends a whole row 1 of its own, both sofs in one cycle", 2, 1'b1, 1'b0, 0, 32'h5a80);
    extra_row_phase("camera R sends 15 beats of a row 1 of its own, camera L's sof 200 cycles first", 2, 1'b0, 1'b0,
                    200, 32'h5aa0);
    extra_row_phase("camera R sends a whole row 1 of its own, camera L's sof 200 cycles first", 2, 1'b1, 1'b0, 200,
                    32'h5ac0);
  endtask

  task automatic run_history_weight();
    int       period;
    int       start;
    int       idle_commit;
    int       frames [8];
    coeff_m_t sets [8];

    period = shortest_period();
    history_probes = 1'b1;
    for (int i = 0; i < 4; i++) begin
      sets[i]     = probe_set(200 + i, 1'b1, i);
      sets[i + 4] = probe_set(204 + i, 1'b0, 3 - i);
    end
    for (int i = 0; i < 8; i++) frames[i] = frame_base + i;

    // Read back every value of CONTROL [2:0] after a commit
    write_set(sets[0]);
    for (int value = 0; value < 8; value++) begin
      write_register(REG_CONTROL, 16'(value));
      commit_shadow();
      wait_commit_done();
      expect_register(REG_CONTROL, 16'(value), $sformatf("CONTROL %04h after a commit", value));
    end
    note("CONTROL read back all eight values of history_weight and history_enable");
    program_set(sets[0], "the set of frame 0");

    // Start frame 1 as camera R sends frame 0's last row, so that frame 1's set
    // loads before that row lands and is gathered
    //
    // Frame 0 has a longer period, so that its row 0 has left before frame 1's
    // row 0 needs buffer pair A.
    start = plan_frame(cycle + 64, 2, period + 400, 0, 128, ROW_PROBES);
    void'(plan_frame(start - (period + 400) + W + 40, 2, period, 0, 128, ROW_PROBES));
    wait_frames(1);
    clk_wait(300);
    program_set(sets[1], "the set of frame 1");

    // Commit frame 2's set while the left eye of frame 1's last row leaves, and
    // start frame 2 during its right eye
    wait_frames(2);
    while (!(out_active && out_known && out_eye == 0 && out_entry.frame == frames[1] && out_entry.row == 1))
      @(posedge clk);
    program_set(sets[2], "the set of frame 2 while frame 1's last row leaves");
    void'(plan_frame(cycle + HIST_BEATS * beat_spacing(), 2, period, 0, 128, ROW_PROBES));

    // Commit frame 3's set with the gather idle
    wait_rows_out();
    program_set(sets[3], "the set of frame 3 with the gather idle");
    idle_commit = cycle;

    // Turn history off in frames 4 to 7, with every weight
    start = plan_frame(cycle + 64, 2, period, 0, 128, ROW_PROBES);
    for (int i = 4; i < 8; i++) start = plan_frame(start, 2, period, 0, 128, ROW_PROBES);
    for (int i = 4; i < 8; i++) begin
      wait_frames(i);
      clk_wait(300);
      program_set(sets[i], $sformatf("the set of frame %0d", i));
    end

    // Check that every set met the rows of the frame before as planned
    wait_rows_out();
    foreach (frames[i])
      if (!frame_start_cycle.exists(frames[i]) || !frame_last_beat.exists(frames[i]))
        fail($sformatf("bench: frame %0d never started or never left", i));
    if (errors > 0) return;
    if (frame_start_cycle[frames[1]] >= frame_last_left[frames[0]])
      fail("bench: frame 1 started after the gather of frame 0's last row");
    if (frame_start_cycle[frames[2]] >= frame_last_beat[frames[1]])
      fail("bench: frame 2 started after frame 1 had left");
    if (idle_commit <= frame_last_beat[frames[2]] || frame_start_cycle[frames[3]] <= idle_commit)
      fail("bench: frame 3's set was not committed between frames 2 and 3");
  endtask

  task automatic run_random();
    int       start;
    int       lead;
    int       skew;
    coeff_m_t set;

    camera_gap_pct   = 4;
    fabric_stall_pct = 30;
    fabric_gap_pct   = 10;
    fabric_delay_max = 40;
    check_eye_gap    = 1'b0;

    program_set(random_set(mix(seed, 110), SET_FULL), "the set of frame 0");
    start = cycle + 64;
    for (int frame = 0; frame < 2; frame++) begin
      lead = int'(draw(2));
      skew = int'(draw(513));
      note($sformatf("frame %0d: camera %s leads by %0d cycles", frame, side(lead), skew));
      start = plan_frame(start, 2, 5400, lead, skew, ROW_SCENE) + 1024;
    end
    wait_frames(1);
    clk_wait(500);
    program_set(random_set(mix(seed, 111), SET_FULL), "the set of frame 1");
  endtask

  // Send one row with the reset coefficients and take the lane count from its output
  //
  // The run's own frames start once its right eye has left, so that their
  // row 0 finds buffer pair A free.
  task automatic find_lanes();
    int waited;

    note("sending a single-row frame to find the lane count");
    void'(plan_frame(cycle + 64, 1, 0, 0, 0, ROW_SCENE));
    waited = 0;
    while (lanes == 0 && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (lanes == 0) begin
      fail("no eye row came out of the single-row frame, so the bench takes one lane");
      lanes = 1;
    end

    waited = 0;
    while ((!cameras_idle() || gather_queue.size() > 0 || out_active || right_pending) &&
           waited < 2 * eye_pair_cycles()) begin
      @(posedge clk);
      waited++;
    end
    if (gather_queue.size() > 0 || out_active || right_pending) fail("the single-row frame never left the block");
    frame_base = next_frame_id;
    note($sformatf("the run's frames are numbered from %0d in this log", frame_base));
  endtask

  // End of a run
  // Wait until the cameras have sent every planned row and every landed row has left
  task automatic wait_rows_out();
    int waited;
    int parity;

    waited = 0;
    while (!cameras_idle() && waited < 60000) begin
      @(posedge clk);
      waited++;
    end
    if (!cameras_idle()) fail("cameras still busy after 60,000 cycles");

    waited = 0;
    while ((gather_queue.size() > 0 || out_active || right_pending || streaming) &&
           waited < 7 * eye_pair_cycles()) begin
      @(posedge clk);
      waited++;
    end
    if (gather_queue.size() > 0 || out_active || right_pending) begin
      if (gather_queue.size() > 0)
        fail($sformatf("%0d landed camera row(s) never left the block, the first frame %0d row %0d",
                       gather_queue.size() + right_pending, gather_queue[0].frame, gather_queue[0].row));
      else
        fail("a landed camera row never finished leaving the block");

      // Release the pairs of those rows, so that later rows are not taken as dropped
      foreach (gather_queue[i]) begin
        parity = gather_queue[i].row & 1;
        lose_row(gather_queue[i].frame, gather_queue[i].row);
        if (claim_valid[parity] && claim_frame[parity] == gather_queue[i].frame &&
            claim_row[parity] == gather_queue[i].row) begin
          claim_valid[parity]     = 1'b0;
          landed_valid[0][parity] = 1'b0;
          landed_valid[1][parity] = 1'b0;
        end
      end
      gather_queue.delete();
      right_pending = 1'b0;
    end
  endtask

  task automatic finish_run();
    wait_rows_out();
    clk_wait(300);

    check_status("end of run");
    check_counters("end of run");
    ring_wait(4);
    if (ring_received.size() > 0) fail($sformatf("%0d unexpected packet(s) on ring_out", ring_received.size()));

    if (check_row_cycles && row_cycles_max > row_cycles_bound())
      fail($sformatf("a row pair took %0d cycles, over the bound of %0d for %0d lane(s)", row_cycles_max,
                     row_cycles_bound(), lanes));
    if (report_figure) $display("FIGURE row_cycles %0d", row_cycles_max);
    foreach (failed_phases[i]) note($sformatf("errors in phase: %s", failed_phases[i]));
    note($sformatf("%0d lane(s), longest row pair %0d cycles, longest gap before a right eye %0d cycles", lanes,
                   row_cycles_max, right_gap_max));
    note($sformatf("eye_data and eye_row held in %0d cycles without a beat", eye_data_idle_cycles));
    note($sformatf("%0d eye rows checked, %0d camera rows dropped, %0d abandoned, %0d frame(s) abandoned, %0d ended without a match, %0d error(s)",
                   eye_rows_checked, rows_dropped, rows_abandoned, frames_abandoned, frames_ended, errors));
    if (eye_rows_checked == 0) fail("no eye row was checked");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // Watchdog
  initial begin : watchdog
    while (watchdog_ns == 0.0) #100.0;
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = mix(seed, 32'h7e57);
    watchdog_ns = 500000.0;
    $display("[%8d] run %s, seed %0d", 0, test_name, seed);

    // Reset both domains
    #1.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    pending_sets.push_back(zero_set());
    ring_wait(4);
    ring_reset_release();
    clk_wait(20);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    clk_wait(4);
    reset_checks = 1'b1;
    ring_checks  = 1'b1;

    find_lanes();
    begin_phase(test_name);

    case (test_name)
      "workload":        run_workload();
      "sets_follow_rows": run_sets_follow_rows();
      "history_stream":  run_history_stream();
      "compute_reset":   run_compute_reset();
      "ring_reset":      run_ring_reset();
      "commits":         run_commits();
      "negative_gains":  run_negative_gains();
      "holes":           run_holes();
      "row_ends":        run_row_ends();
      "shortest_period": run_shortest_period();
      "camera_errors":   run_camera_errors();
      "history_weight":  run_history_weight();
      "random":          run_random();
      default:           fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
