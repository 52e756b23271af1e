// Two-lane derivative testbench

`timescale 1ns / 1ps

module vse_2lane_tb;

  import vse_model_pkg::*;
  import vse_tb_pkg::*;
  import vse_2lane_tb_pkg::*;

  localparam int NEVER = 32'h7fffffff;
  localparam int STATUS_SETTLE = 30;
  localparam int SHOWN_ERRORS = 30;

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
  string       test_name = "";
  int unsigned seed = 1;
  int unsigned rng = 1;
  real         watchdog_ns = 60000.0;
  bit          live = 1'b0;

  // Progress and errors
  int    cycle = 0;
  int    ring_cycle = 0;
  int    errors = 0;
  string first_error = "";

  function automatic void note(input string text);
    $display("[%8d] %s", cycle, text);
  endfunction

  function automatic void fail(input string text);
    if (errors == 0) first_error = text;
    errors++;
    if (errors <= SHOWN_ERRORS) $display("[%8d] ERROR %s", cycle, text);
  endfunction

  function automatic int unsigned draw(input int unsigned range);
    rng = next_random(rng);
    return (range == 0) ? 0 : rng % range;
  endfunction

  function automatic string side(input int index);
    return (index == 0) ? "L" : "R";
  endfunction

  function automatic string flag_text(input logic [7:0] flags);
    string names [8];
    string text;

    names = '{"hist_short", "hist_long", "hist_late", "hist_stray", "row_drop_l", "row_drop_r", "cam_length_l",
              "cam_length_r"};
    text = "";
    for (int i = 0; i < 8; i++)
      if (flags[i]) text = (text == "") ? names[i] : {text, " ", names[i]};
    return (text == "") ? "none" : text;
  endfunction

  // Run clk at 943 ps
  //
  // Each generator notes the time of its rising edge before it makes the
  // edge, so a check that runs in the same time step finds the new time.
  realtime clk_rose = 0.0;
  realtime ring_clk_rose = 0.0;

  initial begin : compute_clock
    forever begin
      #0.472;
      clk_rose = $realtime;
      clk = 1'b1;
      #0.471 clk = 1'b0;
    end
  end

  // Start the ring clock out of phase, since it is asynchronous to clk
  initial begin : ring_clock
    #3.31;
    forever begin
      #5.0;
      ring_clk_rose = $realtime;
      ring_clk = 1'b1;
      #5.0 ring_clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // Count the edges since each reset rose
  //
  // Both synchronizers let go at the second edge after their reset rises,
  // so a value chosen at the edge where the count reads 1 is taken in the
  // first cycle after the reset.
  int released_edges = 0;
  int ring_released_edges = 0;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) released_edges <= 0;
    else if (released_edges < 4) released_edges <= released_edges + 1;

  always @(posedge ring_clk or negedge ring_rst_n)
    if (!ring_rst_n) ring_released_edges <= 0;
    else if (ring_released_edges < 4) ring_released_edges <= ring_released_edges + 1;

  // Track frames, rows and their limits
  //
  // Edges are counted as the clocked blocks read cycle, and a value chosen
  // at edge n is sampled by the design at edge n + 1.
  typedef struct {
    int start;
    int frame;
    int row;
    bit sof;
  } camera_plan_t;

  typedef struct {
    int frame;
    int row;
  } row_id_t;

  typedef struct {
    int frame;
    int row;
    int eye;
    int hist_row;
  } request_t;

  coeff_m_t     frame_set [int];
  cam_row_t     camera_rows [int];
  cam_row_t     row_scratch;
  row_limits_t  limits [int];
  answer_t      answers [int];
  camera_plan_t camera_plan [2][$];
  row_id_t      rows_due [$];
  request_t     requests_due [$];
  int           frames_planned = 0;
  int           frames_since_reset = 0;
  int           sof_edge [int];
  int           sol_edge [int];
  int           landed_edge [int];
  logic [7:0]   flags_expected = '0;

  function automatic int row_key(input int frame, input int row);
    return frame * 4096 + row;
  endfunction

  function automatic int eye_key(input int frame, input int row, input int eye);
    return row_key(frame, row) * 2 + eye;
  endfunction

  function automatic int camera_key(input int frame, input int row, input int camera);
    return row_key(frame, row) * 2 + camera;
  endfunction

  function automatic int plan_frame(input coeff_m_t set, input int start, input int rows, input int period,
                                    input int lead, input int skew);
    int frame;
    int past_row;

    frame = frames_planned++;
    frame_set[frame] = set;

    // Plan both cameras' rows and the history requests they lead to
    for (int row = 0; row < rows; row++) begin
      for (int camera = 0; camera < 2; camera++) begin
        make_row(ROW_SCENE, mix(seed, 32'(row_key(frame, row))), camera, row, row_scratch);
        camera_rows[camera_key(frame, row, camera)] = row_scratch;
        camera_plan[camera].push_back('{start: start + row * period + ((camera == lead) ? 0 : skew), frame: frame,
                                        row: row, sof: row == 0});
      end
      rows_due.push_back('{frame: frame, row: row});
      limits[row_key(frame, row)] = normal_limits();
      for (int eye = 0; eye < 2; eye++) begin
        past_row = history_row(set, eye, row);
        if (past_row >= 0) requests_due.push_back('{frame: frame, row: row, eye: eye, hist_row: past_row});
      end
    end
    note($sformatf("frame %0d: %0d rows of %0d cycles, camera %s leads by %0d cycles, %s", frame, rows, period,
                   side(lead), skew, set_text(set)));
    return frame;
  endfunction

  // Send one row on each camera that the block must ignore
  function automatic void plan_ignored_row(input int start, input int row);
    int frame;

    frame = frames_planned++;
    for (int camera = 0; camera < 2; camera++) begin
      make_row(ROW_SCENE, mix(seed, 32'(row_key(frame, row))), camera, row, row_scratch);
      camera_rows[camera_key(frame, row, camera)] = row_scratch;
      camera_plan[camera].push_back('{start: start, frame: frame, row: row, sof: 1'b0});
    end
    note($sformatf("row %0d without sof on both cameras, to be ignored", row));
  endfunction

  // Answer both history rows of row 0 in L cycles
  function automatic void slow_row(input int frame, input int sol_delay, input int stalls);
    for (int eye = 0; eye < 2; eye++)
      answers[eye_key(frame, 0, eye)] = slow_answer(sol_delay, stalls);
    limits[row_key(frame, 0)] = slow_limits(sol_delay + stalls);
    note($sformatf("frame %0d row 0: both history rows answered with L = %0d (hist_sol after %0d cycles, %0d stalls)",
                   frame, sol_delay + stalls, sol_delay, stalls));
  endfunction

  function automatic coeff_m_t history_set(input int unsigned key, input int v_left, input int v_right);
    coeff_m_t set;

    set = random_set(mix(seed, key), SET_MILD);
    set.history_enable = 1'b1;
    set.v[0] = v_left;
    set.v[1] = v_right;

    // Keep w above 0, so that history shows in every pixel
    set.history_weight = int'(mix(seed, key ^ 32'h3e16) % 3);
    return set;
  endfunction

  // Draw every gain with one sign
  function automatic void sign_gains(inout coeff_m_t set, input bit negative);
    for (int camera = 0; camera < 2; camera++)
      for (int eye = 0; eye < 2; eye++)
        set.g[camera][eye] = negative ? -1 - int'(draw(100)) : 1 + int'(draw(100));
  endfunction

  // Drive the cameras
  logic [85:0]  camera_next = '0;
  logic [74:0]  fabric_next = '0;
  camera_plan_t camera_row [2];
  cam_row_t     camera_data [2];
  bit           camera_active [2] = '{1'b0, 1'b0};
  int           camera_beat [2] = '{0, 0};
  bit           start_at_release [2] = '{1'b0, 1'b0};

  always @(posedge clk) begin : cameras
    bit         valid [2];
    bit         sof [2];
    bit         sol [2];
    pixel_t     rgb [2];
    logic [1:0] conf [2];
    logic [7:0] disp [2];
    int         beat;
    int         key;

    for (int camera = 0; camera < 2; camera++) begin
      valid[camera] = 1'b0;
      sof[camera]   = 1'b0;
      sol[camera]   = 1'b0;
      rgb[camera]   = random_pixel(draw(NEVER));
      conf[camera]  = 2'(draw(4));
      disp[camera]  = 8'(draw(256));

      if (!camera_active[camera] && camera_plan[camera].size() > 0 && cycle >= camera_plan[camera][0].start) begin
        camera_row[camera]    = camera_plan[camera].pop_front();
        camera_data[camera]   = camera_rows[camera_key(camera_row[camera].frame, camera_row[camera].row, camera)];
        camera_active[camera] = 1'b1;
        camera_beat[camera]   = 0;

        // Hold the bench to a beat in the first cycle after the compute reset
        if (start_at_release[camera]) begin
          start_at_release[camera] = 1'b0;
          if (released_edges != 1)
            fail($sformatf("bench: camera %s row chosen %0d edges after rst_n rose, not in the first cycle",
                           side(camera), released_edges));
          else note($sformatf("camera %s %s in the first cycle after the compute reset", side(camera),
                              camera_row[camera].sof ? "sof" : "beat without sof"));
        end
      end

      if (camera_active[camera]) begin
        beat = camera_beat[camera];
        key  = row_key(camera_row[camera].frame, camera_row[camera].row);
        valid[camera] = 1'b1;
        sof[camera]   = camera_row[camera].sof && beat == 0;
        sol[camera]   = beat == 0;
        rgb[camera]   = camera_data[camera].rgb[beat];
        conf[camera]  = camera_data[camera].conf[beat];
        disp[camera]  = camera_data[camera].disp[beat];
        if (beat == 0 && !sol_edge.exists(key)) sol_edge[key] = cycle + 1;
        if (sof[camera] && !sof_edge.exists(camera_row[camera].frame)) begin
          sof_edge[camera_row[camera].frame] = cycle + 1;
          frames_since_reset++;
        end
        camera_beat[camera]++;
        if (camera_beat[camera] == W) begin
          camera_active[camera] = 1'b0;
          landed_edge[key] = cycle + 1;
        end
      end
    end

    camera_next = {valid[0], sof[0], sol[0], rgb[0], conf[0], disp[0],
                   valid[1], sof[1], sol[1], rgb[1], conf[1], disp[1]};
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

  function automatic bit cameras_idle();
    return !camera_active[0] && !camera_active[1] && camera_plan[0].size() == 0 && camera_plan[1].size() == 0;
  endfunction

  // Answer history requests
  //
  // The fabric takes every request at once and answers them in order.
  typedef struct {
    int      key;
    int      eye;
    int      hist_row;
    answer_t answer;
    int      accepted;
    int      sent;
    int      stall_wait;
    int      stalls_seen;
    int      sol_at;
  } job_t;

  job_t       jobs [$];
  job_t       stream;
  bit         streaming = 1'b0;
  pixel_row_t history_rows [int];
  pixel_row_t history_scratch;
  bit         history_present [int];
  int         history_settled [int];
  int         right_not_before [int];
  int         request_closes = -1;
  int         answers_done = 0;
  bit         stray_at_release = 1'b0;

  function automatic void take_request(input int eye, input int past_row);
    request_t due;
    answer_t  answer;
    int       key;

    // Allow the next request only after the edge that samples the last beat, the cutting hist_sol or the deadline
    if (cycle <= request_closes)
      fail($sformatf("history request eye %s row %0d while another request is outstanding", side(eye), past_row));
    if (requests_due.size() == 0) begin
      fail($sformatf("history request eye %s row %0d that no camera row asks for", side(eye), past_row));
      return;
    end

    due = requests_due.pop_front();
    if (due.eye != eye || due.hist_row != past_row)
      fail($sformatf("history request eye %s row %0d, expected eye %s row %0d for frame %0d row %0d", side(eye),
                     past_row, side(due.eye), due.hist_row, due.frame, due.row));
    if (!sol_edge.exists(row_key(due.frame, due.row)) || cycle <= sol_edge[row_key(due.frame, due.row)])
      fail($sformatf("history request for frame %0d row %0d before the row's first sol", due.frame, due.row));

    key    = eye_key(due.frame, due.row, due.eye);
    answer = answers.exists(key) ? answers[key] : fast_answer();
    filler_row(mix(seed, 32'(key) ^ 32'h4157), history_scratch.p);
    history_rows[key]    = history_scratch;
    history_present[key] = answer.kind == ANSWER_WHOLE;
    request_closes       = NEVER;
    if (answer.kind == ANSWER_LATE) begin
      history_settled[key] = cycle + HIST_DEADLINE;
      request_closes       = cycle + HIST_DEADLINE;
      if (eye == 1) right_not_before[row_key(due.frame, due.row)] = cycle + HIST_DEADLINE;
    end

    jobs.push_back('{key: key, eye: eye, hist_row: past_row, answer: answer, accepted: cycle, sent: 0,
                     stall_wait: 0, stalls_seen: 0, sol_at: -1});
    note($sformatf("history request eye %s row %0d taken for frame %0d row %0d, answered %s", side(eye), past_row,
                   due.frame, due.row, answer.kind.name()));
  endfunction

  // Close a whole row at its 1,024th beat and check that L came out as planned
  function automatic void close_whole(input int last);
    int latency;

    latency = last + 1 - HIST_BEATS - stream.accepted;
    history_settled[stream.key] = last + 1;
    request_closes = last;
    if (latency != stream.answer.sol_delay + stream.answer.stalls)
      fail($sformatf("bench: history row answered with L = %0d, planned %0d", latency,
                     stream.answer.sol_delay + stream.answer.stalls));
    if (latency > FAST_SOL_DELAY)
      note($sformatf("history row eye %s row %0d complete with L = %0d (hist_sol after %0d cycles, %0d stalls)",
                     side(stream.eye), stream.hist_row, latency, stream.sol_at - stream.accepted, stream.stalls_seen));
  endfunction

  always @(posedge clk) begin : fabric
    bit          valid_now;
    bit          sol_now;
    logic        eye_now;
    logic [10:0] row_now;
    logic [59:0] data_now;
    int          beat;

    valid_now = 1'b0;
    sol_now   = 1'b0;
    eye_now   = 1'(draw(2));
    row_now   = 11'(draw(W));
    data_now  = {random_pixel(draw(NEVER)), random_pixel(draw(NEVER))};

    // Drop the answers in flight, as the fabric is reset with the block
    if (!rst_n) begin
      jobs.delete();
      streaming      = 1'b0;
      request_closes = -1;
    end

    if (live && rst_n && hist_req_valid && hist_req_ready) take_request(hist_req_eye, int'(hist_req_row));

    if (!streaming && jobs.size() > 0) begin
      stream    = jobs.pop_front();
      streaming = 1'b1;
    end

    // Send a lone hist_sol in the first cycle after the compute reset
    if (stray_at_release && rst_n && released_edges == 1) begin
      valid_now        = 1'b1;
      sol_now          = 1'b1;
      stray_at_release = 1'b0;
      note("lone hist_sol beat in the first cycle after the compute reset");
    end else if (streaming) begin
      beat = stream.sent;
      if (beat == 0 && cycle + 1 < stream.accepted + stream.answer.sol_delay) begin
        // Wait for hist_sol
      end else if (stream.stall_wait > 0) begin
        stream.stall_wait--;
        stream.stalls_seen++;
      end else begin
        valid_now = 1'b1;
        sol_now   = beat == 0;
        data_now  = {history_rows[stream.key].p[2 * beat + 1], history_rows[stream.key].p[2 * beat]};
        if (beat == 0) stream.sol_at = cycle + 1;
        stream.sent++;

        // End a short row with a hist_sol beat before its 1,024th beat
        if (stream.answer.kind == ANSWER_SHORT && beat == SHORT_BEATS) begin
          sol_now  = 1'b1;
          data_now = {random_pixel(draw(NEVER)), random_pixel(draw(NEVER))};
          history_settled[stream.key] = cycle + 1;
          request_closes = cycle + 1;
          note($sformatf("history row eye %s row %0d cut short by a hist_sol after %0d beats", side(stream.eye),
                         stream.hist_row, SHORT_BEATS));
          streaming = 1'b0;
          answers_done++;
        end else if (beat == HIST_BEATS - 1) begin
          if (stream.answer.kind == ANSWER_WHOLE) close_whole(cycle + 1);
          else note($sformatf("late history row eye %s row %0d ends %0d cycles after its request", side(stream.eye),
                              stream.hist_row, cycle + 1 - stream.accepted));
          streaming = 1'b0;
          answers_done++;
        end else begin
          stream.stall_wait = stalls_before(beat + 1, stream.answer.stalls);
        end
        if (sol_now) {eye_now, row_now} = {1'(stream.eye), 11'(stream.hist_row)};
      end
    end

    fabric_next = {valid_now, sol_now, eye_now, row_now, data_now, 1'b1};
  end

  // Check the eye rows
  bit      out_active = 1'b0;
  bit      out_known = 1'b0;
  bit      out_row_bad = 1'b0;
  bit      right_pending = 1'b0;
  int      out_eye = 0;
  int      out_beat = 0;
  int      out_last = 0;
  row_id_t out_row;
  pixel_t  received [W];
  int      left_first [int];
  int      left_last [int];
  int      right_first [int];
  int      right_last [int];
  int      pairs_out = 0;
  int      gap_max = 0;
  int      pair_max = 0;

  function automatic void begin_eye_row();
    int key;
    int settled;

    out_active  = 1'b1;
    out_beat    = 0;
    out_eye     = eye_right;
    out_row_bad = 1'b0;
    if (!eye_sol) fail("eye row starts without eye_sol");

    if (!eye_right) begin
      if (right_pending)
        fail($sformatf("left eye row while the right eye of frame %0d row %0d is due", out_row.frame, out_row.row));
      right_pending = 1'b0;
      if (rows_due.size() == 0) begin
        fail($sformatf("left eye row with eye_row %0d that no camera row explains", eye_row));
        out_known = 1'b0;
        return;
      end
      out_row   = rows_due.pop_front();
      out_known = 1'b1;
      if (eye_sof != (out_row.row == 0))
        fail($sformatf("eye_sof is %0d on frame %0d row %0d", eye_sof, out_row.frame, out_row.row));
      left_first[row_key(out_row.frame, out_row.row)] = cycle;
    end else begin
      if (!right_pending) begin
        fail("right eye row without its left eye row");
        out_known = 1'b0;
        return;
      end
      right_pending = 1'b0;
      if (eye_sof) fail("eye_sof on a right eye row");
      key = row_key(out_row.frame, out_row.row);
      right_first[key] = cycle;
      if (right_not_before.exists(key) && cycle <= right_not_before[key])
        fail($sformatf("right eye of frame %0d row %0d starts at %0d, before its history row is settled at %0d",
                       out_row.frame, out_row.row, cycle, right_not_before[key]));
    end

    // The eye row may not start before its history row is complete or absent
    key = eye_key(out_row.frame, out_row.row, out_eye);
    if (history_row(frame_set[out_row.frame], out_eye, out_row.row) >= 0) begin
      settled = history_settled.exists(key) ? history_settled[key] : NEVER;
      if (cycle <= settled)
        fail($sformatf("eye %s of frame %0d row %0d starts before its history row is complete or absent",
                       side(out_eye), out_row.frame, out_row.row));
    end
  endfunction

  function automatic void take_beat();
    if (eye_right != out_eye) fail($sformatf("eye_right changes inside an eye row at beat %0d", out_beat));
    if (out_beat > 0 && eye_sol) fail($sformatf("eye_sol at beat %0d", out_beat));
    if (out_beat > 0 && eye_sof) fail($sformatf("eye_sof at beat %0d", out_beat));
    if (out_known && !out_row_bad && eye_row !== 11'(out_row.row)) begin
      fail($sformatf("eye_row is %0d at beat %0d of frame %0d row %0d eye %s", eye_row, out_beat, out_row.frame,
                     out_row.row, side(out_eye)));
      out_row_bad = 1'b1;
    end
    received[2 * out_beat]     = eye_data[29:0];
    received[2 * out_beat + 1] = eye_data[59:30];
    out_beat++;
  endfunction

  // Hold the row pair to its gap, bound and predicted length
  function automatic void check_pair(input int frame, input int row);
    row_limits_t limit;
    int          key;
    int          gap;
    int          pair;
    string       text;

    key   = row_key(frame, row);
    limit = limits[key];
    gap   = right_first[key] - left_last[key] - 1;
    pair  = right_last[key] - left_first[key] + 1;
    if (gap > gap_max) gap_max = gap;
    if (pair > pair_max) pair_max = pair;
    pairs_out++;

    text = $sformatf("frame %0d row %0d: left eye %0d cycles after sof and %0d after landing, gap %0d, pair %0d",
                     frame, row, left_first[key] - sof_edge[frame], left_first[key] - landed_edge[key], gap, pair);
    if (limit.answer >= 0)
      text = {text, $sformatf(" (L %0d, predicted %0d +- %0d%s)", limit.answer, limit.pair_predicted, FIT_TOLERANCE,
                              (limit.pair_limit >= 0) ? $sformatf(", bound %0d", limit.pair_limit) : "")};
    note(text);

    if (limit.gap_limit >= 0 && gap > limit.gap_limit)
      fail($sformatf("frame %0d row %0d: right eye starts %0d cycles after the left eye ends, limit %0d", frame, row,
                     gap, limit.gap_limit));
    if (limit.pair_limit >= 0 && pair > limit.pair_limit)
      fail($sformatf("frame %0d row %0d: row pair takes %0d cycles, bound %0d", frame, row, pair, limit.pair_limit));
    if (limit.pair_predicted >= 0 && (pair > limit.pair_predicted + FIT_TOLERANCE ||
                                      pair < limit.pair_predicted - FIT_TOLERANCE))
      fail($sformatf("frame %0d row %0d: row pair takes %0d cycles, predicted 2 L + 1024 = %0d +- %0d", frame, row,
                     pair, limit.pair_predicted, FIT_TOLERANCE));
  endfunction

  // Compare each eye row with the model once it has left the block
  //
  // The model runs here rather than in the clocked blocks, because Verilator
  // clears the locals of inlined functions on every entry to a block.
  event     judge_now;
  int       judge_frame;
  int       judge_row;
  int       judge_eye;
  pixel_t   judged [W];
  cam_row_t judge_cams [2];
  pixel_t   judge_history [W];
  pixel_t   rendered [W];
  pixel_t   rendered_other [W];
  int       eye_rows_checked = 0;

  function automatic void end_eye_row();
    int key;

    out_active = 1'b0;
    if (!out_known) return;
    key = row_key(out_row.frame, out_row.row);
    if (out_eye == 0) begin
      left_last[key] = cycle;
      right_pending  = 1'b1;
    end else begin
      right_last[key] = cycle;
      check_pair(out_row.frame, out_row.row);
    end
    judged      = received;
    judge_frame = out_row.frame;
    judge_row   = out_row.row;
    judge_eye   = out_eye;
    -> judge_now;
  endfunction

  initial begin : judge
    coeff_m_t set;
    int       gains [2];
    int       key;
    bit       present;
    int       bad;
    int       differ;
    string    history;

    forever begin
      @(judge_now);
      set = frame_set[judge_frame];
      key = eye_key(judge_frame, judge_row, judge_eye);
      for (int camera = 0; camera < 2; camera++) begin
        judge_cams[camera] = camera_rows[camera_key(judge_frame, judge_row, camera)];
        gains[camera]      = set.g[camera][judge_eye];
      end
      present = 1'b0;
      judge_history = '{default: '0};
      if (history_rows.exists(key)) begin
        present       = history_present[key];
        judge_history = history_rows[key].p;
      end
      render_eye(judge_cams, gains, set, judge_eye, present, judge_history, rendered);

      bad = 0;
      for (int x = 0; x < W; x++)
        if (judged[x] !== rendered[x]) begin
          if (bad < 4)
            fail($sformatf("frame %0d row %0d eye %s x %0d: got %08h, expected %08h", judge_frame, judge_row,
                           side(judge_eye), x, judged[x], rendered[x]));
          bad++;
        end
      if (bad > 0)
        fail($sformatf("frame %0d row %0d eye %s: %0d of %0d pixels differ from the model", judge_frame, judge_row,
                       side(judge_eye), bad, W));

      // Show that a row taken in spite of being absent would be caught
      history = present ? "history on" : "history off";
      if (history_rows.exists(key) && !present) begin
        render_eye(judge_cams, gains, set, judge_eye, 1'b1, judge_history, rendered_other);
        differ = 0;
        for (int x = 0; x < W; x++)
          if (rendered_other[x] !== rendered[x]) differ++;
        history = $sformatf("history off, %0d pixels would differ with it on", differ);
        if (differ == 0) fail("bench: history makes no difference to an absent row");
      end

      eye_rows_checked++;
      if (bad == 0)
        note($sformatf("frame %0d row %0d eye %s matches the model (%s)", judge_frame, judge_row, side(judge_eye),
                       history));
    end
  end

  // Check framing and beat spacing, one beat in every cycle of an eye row
  always @(posedge clk) begin : outputs
    if (!live || !rst_n) begin
      out_active    = 1'b0;
      right_pending = 1'b0;
    end else if (eye_valid) begin
      if (!out_active) begin_eye_row();
      else if (cycle != out_last + 1)
        fail($sformatf("beat %0d of an eye row comes %0d cycles after the previous one", out_beat, cycle - out_last));
      out_last = cycle;
      take_beat();
      if (out_beat == HIST_BEATS) end_eye_row();
    end else if (out_active) begin
      fail($sformatf("eye_valid drops at beat %0d of an eye row", out_beat));
      out_active = 1'b0;
    end
  end

  // Allow the valids to change only at a rising edge of their own clock
  //
  // The simulator reports the initial values as a change at time 0, which is
  // skipped.
  int      valid_changes = 0;
  realtime eye_valid_changed;
  realtime hist_req_valid_changed;
  realtime ring_out_valid_changed;

  always @(eye_valid) begin : eye_valid_timing
    eye_valid_changed = $realtime;
    if (eye_valid_changed > 0.0) valid_changes++;
    if (eye_valid_changed > 0.0 && eye_valid_changed != clk_rose)
      fail($sformatf("eye_valid changes to %0d at %0.3f ns, %0.3f ns after the last rising edge of clk", eye_valid,
                     eye_valid_changed, eye_valid_changed - clk_rose));
  end

  always @(hist_req_valid) begin : hist_req_valid_timing
    hist_req_valid_changed = $realtime;
    if (hist_req_valid_changed > 0.0) valid_changes++;
    if (hist_req_valid_changed > 0.0 && hist_req_valid_changed != clk_rose)
      fail($sformatf("hist_req_valid changes to %0d at %0.3f ns, %0.3f ns after the last rising edge of clk",
                     hist_req_valid, hist_req_valid_changed, hist_req_valid_changed - clk_rose));
  end

  always @(ring_out_valid) begin : ring_out_valid_timing
    ring_out_valid_changed = $realtime;
    if (ring_out_valid_changed > 0.0) valid_changes++;
    if (ring_out_valid_changed > 0.0 && ring_out_valid_changed != ring_clk_rose)
      fail($sformatf("ring_out_valid changes to %0d at %0.3f ns, %0.3f ns after the last rising edge of ring_clk",
                     ring_out_valid, ring_out_valid_changed, ring_out_valid_changed - ring_clk_rose));
  end

  // Hold the valids low after every edge inside a reset
  //
  // A check at an edge sees the value that the previous edge left, so a
  // valid can still be high at the first edge after the reset falls. The
  // value that the last edge inside the reset leaves is checked at the first
  // edge after the reset rises, and it holds until then because the valids
  // change only at edges.
  bit clk_edge_in_reset = 1'b0;
  bit ring_edge_in_reset = 1'b0;

  always @(posedge clk) begin : compute_reset_valids
    if (clk_edge_in_reset && (eye_valid || hist_req_valid))
      fail($sformatf("eye_valid %0d and hist_req_valid %0d after a rising edge of clk with rst_n low", eye_valid,
                     hist_req_valid));
    clk_edge_in_reset = !rst_n;
  end

  always @(posedge ring_clk) begin : ring_reset_valid
    if (ring_edge_in_reset && ring_out_valid)
      fail("ring_out_valid 1 after a rising edge of ring_clk with ring_rst_n low");
    ring_edge_in_reset = !ring_rst_n;
  end

  // Collect ring packets
  packet_t ring_received [$];
  packet_t ring_partial;

  always @(posedge ring_clk) begin : ring_monitor
    if (!ring_rst_n) begin
      ring_partial.length = 0;
    end else if (ring_out_valid) begin
      if (ring_partial.length < MAX_PACKET) ring_partial.data[ring_partial.length] = ring_out_data;
      ring_partial.length++;
    end else if (ring_partial.length > 0) begin
      ring_received.push_back(ring_partial);
      ring_partial.length = 0;
    end
  end

  // Hold the bench to a packet in the second ring cycle after the ring reset
  bit first_ring_packet = 1'b0;

  always @(posedge ring_clk) begin : ring_first_byte
    if (first_ring_packet && ring_rst_n && ring_in_valid) begin
      first_ring_packet = 1'b0;
      if (ring_released_edges != 3)
        fail($sformatf("bench: first byte after the ring reset taken %0d edges after ring_rst_n rose, not 3",
                       ring_released_edges));
    end
  end

  task automatic ring_wait(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic clk_wait(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Send one burst and the idle cycle that ends it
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

  task automatic read_register(input int address, output logic [15:0] value);
    packet_t packet;
    int      waited;

    ring_send('{8'h40, 8'(address), 8'h00, 8'h00});
    waited = 0;
    while (ring_received.size() == 0 && waited < 64) begin
      @(posedge ring_clk);
      waited++;
    end
    value = '0;
    if (ring_received.size() == 0) begin
      fail($sformatf("no answer on the ring to a read of %02h", address));
      return;
    end
    packet = ring_received.pop_front();
    if (packet.length != 4 || packet.data[0] != 8'hc0 || packet.data[1] != 8'(address))
      fail($sformatf("bad answer to a read of %02h: %0d bytes, %02h %02h", address, packet.length, packet.data[0],
                     packet.data[1]));
    value = {packet.data[2], packet.data[3]};
  endtask

  // Write a set, commit it and wait until the handshake is idle
  task automatic program_set(input coeff_m_t set, input string label);
    logic [15:0] value;
    logic [15:0] status;

    for (int address = 0; address < COEFF_REGISTERS; address++) begin
      value = coeff_register(set, address);
      ring_send('{8'h00, 8'(address), value[15:8], value[7:0]});
    end
    ring_send('{8'h80});
    for (int tries = 0; tries < 40; tries++) begin
      read_register(REG_STATUS, status);
      if (!status[STATUS_BUSY]) begin
        note($sformatf("committed %s", label));
        return;
      end
    end
    fail("the commit handshake stays busy");
  endtask

  task automatic wait_handshake_idle(input string where);
    logic [15:0] status;

    for (int tries = 0; tries < 40; tries++) begin
      read_register(REG_STATUS, status);
      if (!status[STATUS_BUSY]) return;
    end
    fail($sformatf("%s: the commit handshake stays busy", where));
  endtask

  task automatic expect_register(input int address, input logic [15:0] expected, input string where);
    logic [15:0] value;

    read_register(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %02h reads %04h, expected %04h", where, address, value, expected));
  endtask

  task automatic expect_status(input logic [7:0] flags, input string where);
    logic [15:0] status;

    // Wait for the status copy, which lags the compute domain
    ring_wait(STATUS_SETTLE);
    read_register(REG_STATUS, status);
    note($sformatf("%s: STATUS flags %02h (%s)", where, status[7:0], flag_text(status[7:0])));
    if (status[7:0] !== flags)
      fail($sformatf("%s: STATUS flags %02h (%s), expected %02h (%s)", where, status[7:0], flag_text(status[7:0]),
                     flags, flag_text(flags)));
    if (status[STATUS_REFUSED]) fail($sformatf("%s: commit_refused is set", where));
  endtask

  // Wait until every planned row has been sent and has left as a row pair
  task automatic wait_rows_out();
    int waited;

    waited = 0;
    while ((!cameras_idle() || rows_due.size() > 0 || out_active || right_pending || streaming) && waited < 40000)
    begin
      @(posedge clk);
      waited++;
    end
    if (rows_due.size() > 0 || out_active || right_pending)
      fail($sformatf("%0d camera row(s) never left the block as a row pair", rows_due.size() + right_pending));
    rows_due.delete();
  endtask

  // Runs
  task automatic run_hist_budget();
    coeff_m_t set;
    int       frame;

    // Send a frame with fast answers for the usual gap
    set = history_set(1, 0, 0);
    program_set(set, "the set of frame 0");
    note("frame 0 with fast history answers, for the usual gap");
    void'(plan_frame(set, cycle + 64, 2, NOMINAL_ROW, 0, 0));
    wait_rows_out();

    // Answer row 0 of two frames at the budget, with every gain negative and then positive
    //
    // A warp with a negative gain has fewer words left to write after the
    // row's last beat, so its row lands and its left eye starts earlier, and
    // the gap before the right eye is widest.
    for (int sign = 0; sign < 2; sign++) begin
      set = history_set(2 + sign, 0, 0);
      sign_gains(set, sign == 0);
      program_set(set, $sformatf("the set of frame %0d, every gain %s", 1 + sign, (sign == 0) ? "negative" :
                                 "positive"));
      frame = plan_frame(set, cycle + 64, 2, NOMINAL_ROW, 0, 0);
      slow_row(frame, HIST_BUDGET - 128, 128);
      wait_rows_out();
    end
  endtask

  task automatic run_hist_beyond();
    coeff_m_t set;
    int       frame;
    int       sol_delays [4];
    int       stalls [4];
    string    label;

    // Take L as latency alone, at the bound, as stalls mostly, and 24 cycles short of the deadline
    sol_delays = '{600, BOUND_LATENCY - 128, 100, 500};
    stalls     = '{0, 128, 600, 500};
    for (int i = 0; i < 4; i++) begin
      set   = history_set(10 + i, 0, 0);
      label = $sformatf("the set of frame %0d", i);

      // Make every gain negative at the bound, since the left eye then starts earliest and the pair is longest
      if (i == 1) begin
        sign_gains(set, 1'b1);
        label = {label, ", every gain negative"};
      end

      program_set(set, label);
      frame = plan_frame(set, cycle + 64, 2, NOMINAL_ROW, 0, 0);
      slow_row(frame, sol_delays[i], stalls[i]);
      wait_rows_out();
    end
  endtask

  task automatic run_shortest_period();
    coeff_m_t set;
    int       start;

    // Send camera L ahead in frame 0 and camera R ahead in frame 1
    set = history_set(20, 0, 1);
    program_set(set, "the set of both frames");
    start = cycle + 64;
    void'(plan_frame(set, start, 6, SHORTEST_ROW, 0, MAX_SKEW));
    void'(plan_frame(set, start + 6 * SHORTEST_ROW, 6, SHORTEST_ROW, 1, MAX_SKEW));
    wait_rows_out();
  endtask

  task automatic run_right_short_late();
    coeff_m_t set;
    int       frame;

    // Answer eye L of rows 1 and 2 in 600 cycles, which moves eye R's
    // request late enough that waiting for its deadline would show in the gap
    set = history_set(30, 0, 0);
    program_set(set, "the set of frame 0");
    frame = plan_frame(set, cycle + 64, 4, NOMINAL_ROW, 0, 256);
    answers[eye_key(frame, 1, 0)] = slow_answer(600, 0);
    answers[eye_key(frame, 1, 1)] = '{kind: ANSWER_SHORT, sol_delay: FAST_SOL_DELAY, stalls: 0};
    answers[eye_key(frame, 2, 0)] = slow_answer(600, 0);
    answers[eye_key(frame, 2, 1)] = '{kind: ANSWER_LATE, sol_delay: 1100, stalls: 0};
    limits[row_key(frame, 2)] = free_limits();
    note("row 1: eye R's history row cut short, row 2: eye R's history row late, both to render with history off");

    // Read STATUS once row 1 has left
    while (pairs_out < 2) @(posedge clk);
    flags_expected[FLAG_HIST_SHORT] = 1'b1;
    expect_status(flags_expected, "after the short history row");

    // The late row keeps streaming past its deadline, so its last beats are stray
    while (answers_done < 6) @(posedge clk);
    flags_expected[FLAG_HIST_LATE]  = 1'b1;
    flags_expected[FLAG_HIST_STRAY] = 1'b1;
    expect_status(flags_expected, "after the late history row");
    wait_rows_out();
  endtask

  // Resets in mid-traffic

  // Wait until both cameras send, an eye row leaves and a history row streams
  task automatic wait_traffic(input int after);
    int waited;

    waited = 0;
    while (!(cycle > after && camera_active[0] && camera_active[1] && eye_valid && streaming &&
             stream.answer.kind == ANSWER_WHOLE) && waited < TRAFFIC_WAIT) begin
      @(posedge clk);
      waited++;
    end
    if (waited == TRAFFIC_WAIT) fail("bench: the cameras, the gather and the history stream never run together");
  endtask

  // Wait until both cameras are between rows while an eye row leaves and a history row streams
  task automatic wait_traffic_between_rows(input int after);
    int waited;

    waited = 0;
    while (!(cycle > after && !camera_active[0] && !camera_active[1] && camera_plan[0].size() > 0 && eye_valid &&
             streaming) && waited < TRAFFIC_WAIT) begin
      @(posedge clk);
      waited++;
    end
    if (waited == TRAFFIC_WAIT) fail("bench: no gap between camera rows while the gather and the history stream run");
  endtask

  function automatic string traffic_text();
    return $sformatf("camera beats L %0d R %0d, eye_valid %0d, history beat %0d of eye %s row %0d", camera_beat[0],
                     camera_beat[1], eye_valid, stream.sent, side(stream.eye), stream.hist_row);
  endfunction

  // Pulse rst_n between edges and forget what the block loses
  task automatic compute_reset_pulse(input int edges);
    int lost;

    @(posedge clk);
    #0.283;
    note($sformatf("rst_n falls with hist_req_valid %0d: %s", hist_req_valid, traffic_text()));
    rst_n = 1'b0;

    lost = rows_due.size() + (out_active || right_pending);
    camera_plan[0].delete();
    camera_plan[1].delete();
    camera_active  = '{1'b0, 1'b0};
    rows_due.delete();
    requests_due.delete();
    out_active     = 1'b0;
    right_pending  = 1'b0;
    flags_expected = '0;
    frames_since_reset = 0;
    note($sformatf("%0d camera row(s) lost to the compute reset", lost));

    clk_wait(edges);
    #0.377;
    rst_n = 1'b1;
    note("rst_n rises");
  endtask

  task automatic ring_reset_pulse(input int edges);
    @(posedge ring_clk);
    #2.0;
    note($sformatf("ring_rst_n falls with ring_out_valid %0d: %s", ring_out_valid, traffic_text()));
    ring_rst_n = 1'b0;
    ring_wait(edges);
    #2.0;
    ring_rst_n = 1'b1;
    note("ring_rst_n rises");
  endtask

  task automatic run_compute_reset();
    coeff_m_t    sets [3];
    int          start;
    int          frame;
    logic [15:0] status;

    sets[0] = history_set(40, 0, 0);
    sets[1] = history_set(41, 0, 1);
    sets[2] = history_set(42, 1, 0);
    program_set(sets[0], "the set of frame 0");
    start = cycle + 64;
    void'(plan_frame(sets[0], start, 3, SHORTEST_ROW, 0, RESET_SKEW));

    // Pulse rst_n while row 1 lands, an eye row of row 0 leaves and a history row streams
    wait_traffic(start + SHORTEST_ROW);
    compute_reset_pulse(RESET_CYCLES);

    // Start a frame on both cameras in the first cycle after the reset
    //
    // The sets hold their reset values until the next commit, so the frame
    // is rendered with every field 0 and makes no history request. The lone
    // hist_sol beside it is stray.
    start = cycle + 1;
    start_at_release = '{1'b1, 1'b1};
    stray_at_release = 1'b1;
    flags_expected[FLAG_HIST_STRAY] = 1'b1;
    void'(plan_frame(zero_set(), start, 2, SHORTEST_ROW, 0, 0));

    // Read STATUS at once, then commit the next frame's set once the handshake is idle
    read_register(REG_STATUS, status);
    note($sformatf("STATUS reads %04h in the first ring cycles after the compute reset", status));
    wait_handshake_idle("after the compute reset");
    program_set(sets[1], "the set of frame 2");

    // Answer every history request of frame 2 in the cycle after it is taken
    start = (start + 2 * SHORTEST_ROW > cycle + 64) ? start + 2 * SHORTEST_ROW : cycle + 64;
    frame = plan_frame(sets[1], start, 3, SHORTEST_ROW, 0, RESET_SKEW);
    for (int row = 0; row < 3; row++)
      for (int eye = 0; eye < 2; eye++)
        answers[eye_key(frame, row, eye)] = slow_answer(FIRST_SOL_DELAY, 0);
    note($sformatf("frame %0d: hist_sol in the cycle after each request is taken", frame));

    // Pulse rst_n again between rows 1 and 2, while row 1 leaves and a history row streams
    wait_traffic_between_rows(start + SHORTEST_ROW + W);
    compute_reset_pulse(RESET_CYCLES);

    // Send row 2 without sof from the first cycle after the reset, then a frame with the next set
    start = cycle + 1;
    start_at_release = '{1'b1, 1'b1};
    plan_ignored_row(start, 2);
    wait_handshake_idle("after the second compute reset");
    program_set(sets[2], "the set of frame 4");
    frame = plan_frame(sets[2], start + SHORTEST_ROW, 2, SHORTEST_ROW, 1, RESET_SKEW);
    for (int row = 0; row < 2; row++)
      for (int eye = 0; eye < 2; eye++)
        answers[eye_key(frame, row, eye)] = slow_answer(FIRST_SOL_DELAY, 0);
  endtask

  task automatic run_ring_reset();
    coeff_m_t    sets [2];
    coeff_m_t    changed;
    int          start;
    logic [15:0] value;
    int          waited;

    sets[0] = history_set(50, 0, 0);
    sets[1] = history_set(51, 0, 1);
    program_set(sets[0], "the set of frame 0");
    start = cycle + 64;
    void'(plan_frame(sets[0], start, 4, SHORTEST_ROW, 0, RESET_SKEW));

    // Leave a refused commit and a length error for the ring reset to clear
    ring_send('{8'h80});
    ring_send('{8'h80});
    ring_send('{8'h00, 8'h05});
    wait_handshake_idle("before the ring reset");
    read_register(REG_STATUS, value);
    if (!value[STATUS_REFUSED]) fail("before the ring reset: commit_refused is clear after a commit while busy");
    expect_register(REG_RING_ERRORS, 16'd1, "before the ring reset");

    // Write the next set without a commit
    for (int address = 0; address < COEFF_REGISTERS; address++) begin
      value = coeff_register(sets[1], address);
      ring_send('{8'h00, 8'(address), value[15:8], value[7:0]});
    end
    note("wrote the set of frame 1 into the shadow set, not committed");

    // Pulse ring_rst_n while rows land and gather and a read answer leaves
    wait_traffic(start + SHORTEST_ROW);
    ring_send('{8'h40, 8'(REG_FRAME_COUNT), 8'h00, 8'h00});
    waited = 0;
    while (!ring_out_valid && waited < 20) begin
      @(posedge ring_clk);
      waited++;
    end
    if (!ring_out_valid) fail("no answer leaves the ring before the ring reset");
    ring_reset_pulse(RING_RESET_SPAN);
    ring_received.delete();

    // Leave the first cycle after the reset idle and write in the next one, then commit
    //
    // The shadow set keeps the other eleven registers, so frame 1 takes
    // them with the new G_LL.
    first_ring_packet = 1'b1;
    ring_wait(3);
    changed = sets[1];
    changed.g[0][0] = (sets[1].g[0][0] >= 0) ? sets[1].g[0][0] - 64 : sets[1].g[0][0] + 64;
    value = coeff_register(changed, 0);
    ring_send('{8'h00, 8'h00, value[15:8], value[7:0]});
    ring_send('{8'h80});
    note($sformatf("G_LL written as %0d in the second ring cycle after the reset, then committed", changed.g[0][0]));
    wait_handshake_idle("after the ring reset");
    for (int address = 0; address < COEFF_REGISTERS; address++)
      expect_register(address, coeff_register(changed, address), "shadow set after the ring reset");

    // The compute domain keeps its flags, frame count and sets
    expect_status(flags_expected, "after the ring reset");
    expect_register(REG_RING_ERRORS, 16'd0, "after the ring reset");
    expect_register(REG_FRAME_COUNT, 16'(frames_since_reset), "after the ring reset");

    start = (start + 4 * SHORTEST_ROW > cycle + 64) ? start + 4 * SHORTEST_ROW : cycle + 64;
    void'(plan_frame(changed, start, 2, SHORTEST_ROW, 0, RESET_SKEW));
  endtask

  task automatic finish_run();
    wait_rows_out();
    clk_wait(200);
    expect_status(flags_expected, "end of run");
    expect_register(REG_FRAME_COUNT, 16'(frames_since_reset), "end of run");
    if (requests_due.size() > 0)
      fail($sformatf("%0d history request(s) never made, the first for frame %0d row %0d eye %s",
                     requests_due.size(), requests_due[0].frame, requests_due[0].row, side(requests_due[0].eye)));
    if (eye_rows_checked == 0) fail("no eye row was checked");
    note($sformatf("%0d changes of eye_valid, hist_req_valid and ring_out_valid timed against their clocks",
                   valid_changes));
    note($sformatf("%0d row pairs out, %0d eye rows checked, longest gap %0d, longest pair %0d cycles, %0d error(s)",
                   pairs_out, eye_rows_checked, gap_max, pair_max, errors));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d error(s), first: %s", errors, first_error);
    $finish;
  endtask

  // Stop a run that hangs
  initial begin : watchdog
    #(watchdog_ns);
    $display("BENCH FAIL watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns);
    $finish;
  end

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = mix(seed, 32'h2a7e);
    $display("[%8d] run %s, seed %0d", 0, test_name, seed);

    // Reset both domains
    #1.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_wait(4);
    #2.0;
    ring_rst_n = 1'b1;
    ring_wait(6);
    clk_wait(20);
    #0.4;
    rst_n = 1'b1;
    clk_wait(4);
    live = 1'b1;

    case (test_name)
      "hist_budget":      run_hist_budget();
      "hist_beyond":      run_hist_beyond();
      "shortest_period":  run_shortest_period();
      "right_short_late": run_right_short_late();
      "compute_reset":    run_compute_reset();
      "ring_reset":       run_ring_reset();
      default:            fail($sformatf("unknown run '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
