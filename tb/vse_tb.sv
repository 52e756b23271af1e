// Goosefish-VSE top-level testbench

`timescale 1ns / 1ps

module vse_tb;

  import vse_model_pkg::*;
  import vse_tb_pkg::*;

  localparam int NEVER = 32'h7fffffff;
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
  logic [59:0] hist_data = '0;

  logic        hist_req_valid;
  logic        hist_req_ready = 1'b0;
  logic        hist_req_eye;
  logic [10:0] hist_req_row;

  logic        eye_valid;
  logic        eye_right;
  logic        eye_sol;
  logic        eye_sof;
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

  // Progress and errors
  int cycle = 0;
  int ring_cycle = 0;
  int errors = 0;

  function automatic void note(input string text);
    $display("[%8d] %s", cycle, text);
  endfunction

  function automatic void fail(input string text);
    errors++;
    if (errors <= 40) $display("[%8d] ERROR %s", cycle, text);
    if (errors == 40) $display("[%8d] ERROR further errors are counted but not shown", cycle);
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
  } request_t;

  logic [85:0] camera_next = '0;
  logic [62:0] fabric_next = '0;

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
  int        track_sof_count [2];
  int        track_frame [2];
  int        track_row [2];
  int        track_beats [2];
  bit        track_open [2];
  bit        track_full [2];
  int        unmatched_frame = 0;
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
  int        rows_abandoned = 0;

  function automatic int row_key(input int frame, input int row, input int camera);
    return (frame * 4096 + row) * 2 + camera;
  endfunction

  function automatic int eye_row_key(input int frame, input int row, input int eye);
    return (frame * 4096 + row) * 2 + eye;
  endfunction

  function automatic string side(input int index);
    return (index == 0) ? "L" : "R";
  endfunction

  function automatic void clear_tracking();
    for (int camera = 0; camera < 2; camera++) begin
      track_accepting[camera] = 1'b0;
      track_sof_count[camera] = 0;
      track_open[camera]      = 1'b0;
      track_full[camera]      = 1'b0;
      for (int parity = 0; parity < 2; parity++)
        landed_valid[camera][parity] = 1'b0;
      claim_valid[camera] = 1'b0;
    end
    first_sol_frame = -1;
    first_sol_row   = -1;
    gather_queue.delete();
    request_queue.delete();
  endfunction

  function automatic int start_frame();
    int       frame;
    coeff_m_t choices [$];
    bit       known;

    frame = next_frame_id++;
    frames_started++;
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
    int       hist_row;
    bit       known;

    first_sol_frame = frame;
    first_sol_row   = row;
    for (int eye = 0; eye < 2; eye++) begin
      request.frame = frame;
      request.row   = row;
      request.eye   = eye;
      request.count = 0;
      for (int index = 0; index < frame_set_count[frame]; index++) begin
        hist_row = history_row(candidate_set(frame, index), eye, row);
        known = 1'b0;
        for (int i = 0; i < request.count; i++)
          if (request.rows[i] == hist_row) known = 1'b1;
        if (hist_row >= 0 && !known) request.rows[request.count++] = hist_row;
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
      claim_valid[parity] = 1'b1;
      claim_frame[parity] = frame;
      claim_row[parity]   = row;
      gather_queue.push_back('{frame: frame, row: row});
    end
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

    // Start frames, once when both sofs come together
    for (int camera = 0; camera < 2; camera++)
      starts[camera] = valid[camera] && sof[camera];
    if (starts[0] && starts[1] && track_sof_count[0] == track_sof_count[1]) begin
      frame = start_frame();
      for (int camera = 0; camera < 2; camera++) begin
        track_frame[camera] = frame;
        track_sof_count[camera]++;
      end
    end else begin
      for (int camera = 0; camera < 2; camera++)
        if (starts[camera]) begin
          if (track_sof_count[1 - camera] <= track_sof_count[camera]) begin
            track_frame[camera] = start_frame();
            unmatched_frame = track_frame[camera];
          end else begin
            track_frame[camera] = unmatched_frame;
          end
          track_sof_count[camera]++;
        end
    end

    for (int camera = 0; camera < 2; camera++) begin
      if (!valid[camera]) continue;
      if (!track_accepting[camera] && !starts[camera]) continue;

      if (sol[camera] || starts[camera]) begin
        if (track_open[camera]) begin
          if (track_beats[camera] >= 16)
            note($sformatf("camera %s abandons row %0d after %0d beats", side(camera), track_row[camera],
                           track_beats[camera]));
          expect_flag(FLAG_CAM_LENGTH_L + camera, 1'b1);
          rows_abandoned++;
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
        if (claim_valid[parity]) begin
          note($sformatf("camera %s row %0d of frame %0d meets a claimed buffer pair and is dropped",
                         side(camera), track_row[camera], track_frame[camera]));
          expect_flag(FLAG_ROW_DROP_L + camera, 1'b1);
          rows_dropped++;
          if (!drops_allowed) fail($sformatf("camera %s row %0d dropped", side(camera), track_row[camera]));
        end else begin
          track_open[camera]  = 1'b1;
          track_beats[camera] = 0;
          landed_valid[camera][parity] = 1'b0;
          rows_bank_id[row_key(track_frame[camera], track_row[camera], camera)] = camera_row[camera].bank;
        end
      end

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
    {hist_valid, hist_sol, hist_data, hist_req_ready} = fabric_next;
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

  function automatic void take_request(input int eye, input int hist_row);
    int           found;
    int           key;
    hist_plan_t   plan;
    hist_job_t    job;
    int           source;

    found = -1;
    foreach (request_queue[i]) begin
      if (found >= 0) break;
      if (request_queue[i].eye != eye) continue;
      for (int j = 0; j < request_queue[i].count; j++)
        if (request_queue[i].rows[j] == hist_row) found = i;
    end

    plan = '{kind: HIST_NORMAL, ready_delay: 0, start_delay: 1 + int'(draw(fabric_delay_max))};
    if (hist_plans.size() > 0) plan = hist_plans.pop_front();

    if (found < 0) begin
      fail($sformatf("history request for eye %s row %0d that no camera row asked for", side(eye), hist_row));
      key = -1;
      taken.frame = -1;
      taken.row   = -1;
    end else begin
      taken.frame = request_queue[found].frame;
      taken.row   = request_queue[found].row;
      for (int i = 0; i <= found; i++) void'(request_queue.pop_front());
      key = eye_row_key(taken.frame, taken.row, eye);
    end

    // Serve the previous output frame, or filler where it has no such row
    source = eye_row_key(taken.frame - 1, hist_row, eye);
    if (taken.frame > 0 && output_store.exists(source)) taken.data = output_store[source].p;
    else filler_row(mix(seed, 32'(key) ^ (32'(hist_row) << 20)), taken.data);

    taken.eye      = eye;
    taken.hist_row = hist_row;
    taken.present  = plan.kind == HIST_NORMAL || plan.kind == HIST_SLOW || plan.kind == HIST_PRESOL;
    taken.accepted = cycle;
    taken.done     = (plan.kind == HIST_LATE) ? cycle + HIST_DEADLINE : -1;
    if (key >= 0) hist_records[key] = taken;

    note($sformatf("history request eye %s row %0d taken for frame %0d row %0d, answered %s",
                   side(eye), hist_row, taken.frame, taken.row, plan.kind.name()));
    job = '{key: key, plan: plan, accepted: cycle, cut: 1'b0, stray: 1'b0, beats: 0};
    fabric_jobs.push_back(job);
    request_open_until = (plan.kind == HIST_LATE) ? cycle + HIST_DEADLINE - 2 : NEVER;
    if (plan.kind == HIST_LATE) late_deadline = cycle + HIST_DEADLINE;
  endfunction

  function automatic void finish_job(input int done);
    if (!stream_job.cut && compute_live()) begin
      if (stream_job.plan.kind == HIST_SHORT) expect_flag(FLAG_HIST_SHORT, 1'b1);
      if (stream_job.plan.kind == HIST_LONG) expect_flag(FLAG_HIST_LONG, 1'b1);
    end
    if (stream_job.key >= 0 && hist_records.exists(stream_job.key) && !stream_job.cut &&
        stream_job.plan.kind != HIST_LATE)
      hist_records[stream_job.key].done = done;
    if (!stream_job.stray && !stream_job.cut && stream_job.plan.kind != HIST_LATE) request_open_until = done;
    streaming = 1'b0;
    jobs_done++;
  endfunction

  function automatic void inject_stray(input int beats);
    hist_job_t job;

    job = '{key: -1, plan: '{kind: HIST_NORMAL, ready_delay: 0, start_delay: 0}, accepted: cycle, cut: 1'b0,
            stray: 1'b1, beats: beats};
    fabric_jobs.push_back(job);
  endfunction

  always @(posedge clk) begin : fabric
    bit          valid_now;
    bit          sol_now;
    logic [59:0] data_now;
    bit          ready_now;
    bit          accept;
    int          index;
    int          last;
    pixel_t      pair [2];

    valid_now = 1'b0;
    sol_now   = 1'b0;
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
      end else if (stream_job.stray) begin
        valid_now = 1'b1;
        sol_now   = stream_index == 0;
        stream_index++;
        if (compute_live()) expect_flag(FLAG_HIST_STRAY, 1'b1);
        if (stream_index == stream_job.beats) finish_job(cycle);
      end else begin
        index = stream_index;
        case (stream_job.plan.kind)
          HIST_PRESOL: index = stream_index - 3;
          default:     index = stream_index;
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
          if (index >= 0 && index < HIST_BEATS && stream_job.key >= 0 && !(stream_job.plan.kind == HIST_SHORT && index == last)) begin
            pair[0]  = hist_records[stream_job.key].data[2 * index];
            pair[1]  = hist_records[stream_job.key].data[2 * index + 1];
            data_now = {pair[1], pair[0]};
          end

          // Work out which beats the design must count as stray
          if (compute_live()) begin
            if (stream_job.cut || index < 0) expect_flag(FLAG_HIST_STRAY, 1'b1);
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

    fabric_next = {valid_now, sol_now, data_now, ready_now};
  end

  // Output checking
  bit      out_active = 1'b0;
  bit      out_known = 1'b0;
  bit      right_pending = 1'b0;
  int      out_beat = 0;
  int      out_eye = 0;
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
    int       hist_row;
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
      hist_row = history_row(set, eye, row);
      present = 1'b0;
      for (int x = 0; x < W; x++) hist[x] = '0;
      if (hist_row >= 0 && hist_records.exists(key)) begin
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

    out_active = 1'b1;
    out_beat   = 0;
    out_eye    = eye_right;
    if (!eye_sol) fail("eye row starts without eye_sol");

    if (!eye_right) begin
      if (right_pending) fail($sformatf("left eye row follows the left eye of frame %0d row %0d", out_entry.frame,
                                        out_entry.row));
      right_pending = 1'b0;
      if (gather_queue.size() == 0) begin
        fail("left eye row that no landed camera row explains");
        out_known = 1'b0;
        return;
      end
      out_entry = gather_queue.pop_front();
      out_known = 1'b1;
      left_first_cycle = cycle;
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
    int       hist_row;
    int       key;
    string    history;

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
        for (int i = 0; i < bad_count[best] && i < 4; i++)
          fail($sformatf("  frame %0d row %0d eye %s x %0d: got %08h, expected %08h", judge_frame, judge_row,
                         side(judge_eye), bad_x[best][i], bad_got[best][i], expected[best][bad_x[best][i]]));
      end

      // Check that the request matched the set
      set      = candidate_set(judge_frame, expected_index[best]);
      hist_row = history_row(set, judge_eye, judge_row);
      key      = eye_row_key(judge_frame, judge_row, judge_eye);
      history  = "history off";
      if (hist_row >= 0 && !hist_records.exists(key))
        fail($sformatf("no history request for frame %0d row %0d eye %s", judge_frame, judge_row, side(judge_eye)));
      if (hist_row < 0 && hist_records.exists(key))
        fail($sformatf("history request for frame %0d row %0d eye %s, which needs none", judge_frame, judge_row,
                       side(judge_eye)));
      if (hist_row >= 0 && hist_records.exists(key)) begin
        if (hist_records[key].hist_row != hist_row)
          fail($sformatf("history row %0d requested for frame %0d row %0d eye %s, expected %0d",
                         hist_records[key].hist_row, judge_frame, judge_row, side(judge_eye), hist_row));
        if (hist_records[key].present) history = $sformatf("history row %0d", hist_row);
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
  always @(posedge clk) begin : outputs
    if (!rst_n || released_edges < 2) begin
      if (reset_checks && (eye_valid || hist_req_valid))
        fail($sformatf("eye_valid %0d and hist_req_valid %0d during the compute reset", eye_valid, hist_req_valid));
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

  // Check that eye_data holds between beats
  //
  // It is undefined from the compute reset until the first beat after it.
  logic [59:0] eye_data_held;
  bit          eye_data_known = 1'b0;
  int          eye_data_idle_cycles = 0;

  always @(posedge clk) begin : eye_data_hold
    if (!rst_n) begin
      eye_data_known = 1'b0;
    end else if (eye_valid) begin
      eye_data_held  = eye_data;
      eye_data_known = 1'b1;
    end else if (eye_data_known) begin
      eye_data_idle_cycles++;
      if (eye_data !== eye_data_held) begin
        fail($sformatf("eye_data changes from %015h to %015h while eye_valid is low", eye_data_held, eye_data));
        eye_data_held = eye_data;
      end
    end
  end

  // Ring master
  packet_t ring_received [$];
  packet_t ring_partial;
  bit      ring_checks = 1'b0;

  always @(posedge ring_clk) begin : ring_monitor
    if (!ring_rst_n) begin
      if (ring_checks && ring_out_valid) fail("ring_out_valid during the ring reset");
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
  task automatic compute_reset_assert();
    bit eye_before;
    bit request_before;

    #(period_ns * 0.3);
    eye_before     = eye_valid;
    request_before = hist_req_valid;
    rst_n = 1'b0;
    #(period_ns * 0.05);
    if (eye_valid || hist_req_valid)
      fail($sformatf("eye_valid %0d and hist_req_valid %0d stay high after rst_n falls", eye_valid, hist_req_valid));
    pending_sets.delete();
    pending_sets.push_back(zero_set());
    flags_expected = '0;
    flags_possible = '0;
    frames_started = 0;
    compute_reset_ring = ring_cycle;
    note($sformatf("rst_n falls with eye_valid %0d and hist_req_valid %0d", eye_before, request_before));
  endtask

  task automatic compute_reset_release();
    #(period_ns * 0.4);
    rst_n = 1'b1;
    compute_reset_ring = ring_cycle;
    note("rst_n rises");
  endtask

  task automatic ring_reset_assert();
    bit out_before;

    #2.0;
    out_before = ring_out_valid;
    ring_rst_n = 1'b0;
    #0.1;
    if (ring_out_valid) fail("ring_out_valid stays high after ring_rst_n falls");
    refused_expected       = 1'b0;
    length_errors_expected = 0;
    if (commit_open) begin
      add_pending(commit_set);
      commit_open = 1'b0;
      note("ring reset during the commit handshake, so either set may follow");
    end
    note($sformatf("ring_rst_n falls with ring_out_valid %0d", out_before));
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

  function automatic coeff_m_t history_set(input int unsigned key, input set_style_t style, input int v_left,
                                           input int v_right);
    coeff_m_t set;

    set = random_set(mix(seed, key), style);
    set.history_enable = 1'b1;
    set.v[0] = v_left;
    set.v[1] = v_right;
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
  endtask

  task automatic run_history_stream();
    coeff_m_t set;
    int       start;

    set = history_set(20, SET_MILD, 0, 0);
    program_set(set, "the set of frame 0");

    hist_plans.push_back('{kind: HIST_NORMAL, ready_delay: 0, start_delay: 2});
    hist_plans.push_back('{kind: HIST_LONG,   ready_delay: 0, start_delay: 2});
    hist_plans.push_back('{kind: HIST_SHORT,  ready_delay: 0, start_delay: 2});
    hist_plans.push_back('{kind: HIST_SLOW,   ready_delay: 600, start_delay: 2});
    hist_plans.push_back('{kind: HIST_LATE,   ready_delay: 0, start_delay: 0});
    hist_plans.push_back('{kind: HIST_NORMAL, ready_delay: 0, start_delay: 2});
    hist_plans.push_back('{kind: HIST_PRESOL, ready_delay: 0, start_delay: 2});
    start = plan_frame(cycle + 64, 4, shortest_period() + 400, 0, 256, ROW_SCENE);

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
  endtask

  task automatic run_compute_reset();
    int       period;
    int       start;
    int       frame;
    coeff_m_t sets [3];

    period = shortest_period();
    sets[0] = history_set(30, SET_MILD, 0, 0);
    sets[1] = history_set(31, SET_MILD, 0, 0);
    sets[2] = history_set(32, SET_MILD, 0, 0);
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

    // Start a frame in the first cycle after the reset
    start = plan_frame(cycle + 1, 2, period, 0, 256, ROW_SCENE);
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
    while (!(hist_req_valid && eye_valid)) @(posedge clk);
    note("pulsing rst_n while a history request waits, with a commit as it ends");
    compute_reset_assert();
    fabric_hold = 1'b0;
    stray_at_release = 1'b1;
    commit_shadow();
    compute_reset_release();
    wait_commit_done();
    check_status("after the second compute reset");
    check_counters("after the second compute reset");

    // Start the next frame once the rows that the design ignores have passed
    void'(plan_frame(start + 2 * period + 600, 2, period, 0, 256, ROW_SCENE));
  endtask

  task automatic run_ring_reset();
    int          period;
    int          start;
    coeff_m_t    sets [2];

    period = shortest_period();
    sets[0] = history_set(40, SET_FULL, 0, 1);
    sets[1] = history_set(41, SET_FULL, 1, 0);
    sets[1].g[0][0] = sets[0].g[0][0] ^ 64;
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

    period = shortest_period();
    unmapped = '{8'h0c, 8'h0f, 8'h13, 8'h20, 8'h7f, 8'hff};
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
    write_register(11, 16'hfffe);
    expect_register(11, 16'h0000, "unused bits of CONTROL");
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

    // Hold the compute domain in reset so the handshake stays busy
    wait_cycle(start + period);
    note("holding rst_n low through a commit");
    compute_reset_assert();
    write_set(sets[2]);
    commit_shadow();
    ring_wait(12);
    read_register(REG_STATUS, value);
    if (!value[STATUS_BUSY]) fail("commit handshake not busy while the compute domain is in reset");
    write_register(0, ~shadow[0], 1'b0);
    ring_send('{8'h80});
    expect_register(0, shadow[0], "write while the handshake is busy");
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
    coeff_m_t sets [2];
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

    program_set(sets[0], "the set of frame 0");
    start = plan_frame(cycle + 64, 2, shortest_period(), 0, 200, ROW_COLLIDE);
    void'(plan_frame(start, 2, shortest_period(), 1, 200, ROW_COLLIDE));
    wait_frames(1);
    clk_wait(300);
    program_set(sets[1], "the set of frame 1");
  endtask

  task automatic run_holes();
    coeff_m_t sets [2];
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

    // Start rows 0 to 2 of frame 0 with holes after a row that ends on near codes
    //
    // H keeps the history taps of the first pixels off the row start, where
    // clamping would hide a wrong fill disparity.
    program_set(sets[0], "the set of frame 0");
    start = plan_frame(cycle + 64, 4, shortest_period(), 0, 128, ROW_HOLES);
    void'(plan_frame(start, 2, shortest_period(), 0, 128, ROW_HOLES));
    wait_frames(1);
    clk_wait(300);
    program_set(sets[1], "the set of frame 1");
  endtask

  task automatic run_row_ends();
    coeff_m_t sets [2];
    int       start;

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
    void'(plan_frame(later, 2, period, 1, 256, ROW_SCENE));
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
    note("camera R starts the last frame while camera L still sends short rows");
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
  task automatic finish_run();
    int waited;

    waited = 0;
    while (!cameras_idle() && waited < 60000) begin
      @(posedge clk);
      waited++;
    end
    if (!cameras_idle()) fail("cameras still busy at the end of the run");

    waited = 0;
    while ((gather_queue.size() > 0 || out_active || right_pending || streaming) &&
           waited < 7 * eye_pair_cycles()) begin
      @(posedge clk);
      waited++;
    end
    if (gather_queue.size() > 0 || out_active || right_pending)
      fail($sformatf("%0d landed camera row(s) never left the block", gather_queue.size() + right_pending));
    clk_wait(300);

    check_status("end of run");
    check_counters("end of run");
    ring_wait(4);
    if (ring_received.size() > 0) fail($sformatf("%0d unexpected packet(s) on ring_out", ring_received.size()));

    if (check_row_cycles && row_cycles_max > row_cycles_bound())
      fail($sformatf("a row pair took %0d cycles, over the bound of %0d for %0d lane(s)", row_cycles_max,
                     row_cycles_bound(), lanes));
    if (report_figure) $display("FIGURE row_cycles %0d", row_cycles_max);
    note($sformatf("%0d lane(s), longest row pair %0d cycles, longest gap before a right eye %0d cycles", lanes,
                   row_cycles_max, right_gap_max));
    note($sformatf("eye_data held in %0d cycles without a beat", eye_data_idle_cycles));
    note($sformatf("%0d eye rows checked, %0d camera rows dropped, %0d abandoned, %0d error(s)", eye_rows_checked,
                   rows_dropped, rows_abandoned, errors));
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
    watchdog_ns = 120000.0;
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
      "random":          run_random();
      default:           fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
