// History unit testbench
module history_tb;
  import vse_pkg::*;

  parameter int LANES = 2;

  localparam int WIDTH = 2048;
  localparam int LANE_CYCLES = (LANES == 2) ? 1024 : 2048;
  localparam int LANE_START = (LANES == 2) ? 16 : 18;
  localparam int LATENCY = (LANES == 2) ? 8 : 9;
  localparam int DEADLINE = 2048;

  // Answers the fabric can give
  typedef enum int {
    NORMAL,
    SHORT,
    LONG,
    LATE,
    EXACT,
    STRAY_FIRST,
    SOL_AFTER,
    CUT,
    WRONG_EYE,
    WRONG_ROW,
    WRONG_LATE
  } answer_t;

  // Rows of the scenario
  typedef struct {
    int      y;
    int      seq;
    int      row_offset [2];
    bit      enable;
    answer_t answer [2];
    int      dead;
    bit      early;
    bit      quiet;
    int      eyes_before;
    int      scale [2];
    int      offset [2];
    bit      present [2];
  } row_t;

  // One expected eye row
  typedef struct {
    int          row;
    int          eye;
    bit          history;
    int          hist_row;
    int          scale;
    int          offset;
    bit          sof;
    int          lane_start;
    logic [7:0]  disp  [WIDTH];
    logic [29:0] color [WIDTH];
    bit          hole  [WIDTH];
  } eye_t;

  // Expected request
  typedef struct {
    int row;
    int eye;
    int hist_row;
  } request_t;

  // One planned history beat, at a cycle offset from the acceptance
  typedef struct {
    int          at;
    bit          sol;
    int          eye;
    int          row;
    logic [59:0] data;
  } hist_beat_t;

  // Count cycles
  logic clk = 1'b0;
  int   cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  // Connect the unit and its buffers
  logic         rst;
  logic         scan_en;
  logic         in_valid;
  logic         in_sol;
  logic         in_eye;
  logic [10:0]  in_row;
  logic [59:0]  in_data;
  logic         req_valid;
  logic         req_ready;
  logic         req_eye;
  logic [10:0]  req_row;
  coeff_t       frame_set;
  logic         row_start;
  logic [3:0]   row_start_seq;
  logic [10:0]  row_start_y;
  logic         row_dead;
  logic [3:0]   row_dead_seq;
  logic [1:0]   hist_ready;
  logic [3:0]   hist_ready_seq [2];
  coeff_t       gather_set;
  logic         gather_active;
  logic         eye_start;
  logic         gather_eye;
  logic [3:0]   gather_seq;
  logic [10:0]  gather_row;
  logic         lane_valid;
  logic [10:0]  lane_x;
  logic [7:0]   stage2_hist_disp [LANES];
  logic [29:0]  stage6_color     [LANES];
  logic         stage6_hole      [LANES];
  logic [1:0]   buf_wr_en;
  logic [7:0]   buf_wr_addr;
  logic [255:0] buf_wr_data;
  logic [1:0]   buf_rd_en;
  logic [7:0]   buf_rd_addr;
  logic [255:0] buf_rd_data [2];
  logic         out_valid;
  logic         out_right;
  logic         out_sol;
  logic         out_sof;
  logic [10:0]  out_row;
  logic [59:0]  out_data;
  logic         eye_done;
  logic         err_short;
  logic         err_long;
  logic         err_late;
  logic         err_stray;

  vse_history #(.LANES(LANES)) dut (.*);

  for (genvar e = 0; e < 2; e++) begin : g_buffer
    vse_sram_256x256 u_buffer (
      .clk     (clk),
      .wr_en   (buf_wr_en[e]),
      .wr_addr (buf_wr_addr),
      .wr_data (buf_wr_data),
      .rd_en   (buf_rd_en[e]),
      .rd_addr (buf_rd_addr),
      .rd_data (buf_rd_data[e])
    );
  end

  // Keep the scenario and the tallies
  int          checks = 0;
  int          failures = 0;
  int unsigned state = 32'h1f2e_3d4c;

  row_t        rows [$];
  request_t    requests [$];
  eye_t        expected [$];
  eye_t        driving;
  eye_t        checking;
  int          dead_seq [$];
  int          dead_at [$];

  int          next_start_allowed = 0;
  int          last_lane = -100;
  int          open_until = -1;
  int          eyes_checked = 0;
  int          eyes_expected = 0;
  int          beats_checked = 0;
  int          beat_index = 0;
  int          tight_starts = 0;
  int          served [11];
  int          wrong_rows = 0;
  bit          checking_row = 1'b0;
  bit          reset_beats = 1'b0;

  int          expect_short = 0;
  int          expect_long = 0;
  int          expect_late = 0;
  int          expect_stray = 0;
  int          count_short = 0;
  int          count_long = 0;
  int          count_late = 0;
  int          count_stray = 0;

  // Step a fixed xorshift so every simulator draws the same numbers
  function automatic int draw(input int limit);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return int'(state % limit);
  endfunction

  // Count failures by check, with every pixel under one name
  int          failures_of [string];

  function automatic void check(input string what, input int got, input int want);
    checks++;
    if (got != want) begin
      failures++;
      failures_of[what.substr(0, 3) == "row " ? "pixel" : what]++;
      if (failures <= 20) begin
        $display("  FAIL cycle %0d %s: got %0h, expected %0h", cycle, what, got, want);
      end
    end
  endfunction

  // Make a pixel of a previous-frame row
  function automatic logic [29:0] hist_pixel(input int eye, input int row, input int x);
    int unsigned value;
    value = 32'h27d4_eb2f ^ (32'(eye) * 32'h9e37_79b9) ^ (32'(row) * 32'h85eb_ca6b) ^ (32'(x) * 32'hc2b2_ae35);
    value ^= value >> 15;
    value *= 32'h2c1b_3c6d;
    value ^= value >> 12;
    value *= 32'h297a_2d39;
    value ^= value >> 15;

    // Make every seventh row white to reach the top of the range
    if (row % 7 == 3) begin
      return '1;
    end
    return value[29:0];
  endfunction

  function automatic logic [9:0] channel_draw();
    case (draw(4))
      0: return 10'd0;
      1: return 10'd1023;
      default: return 10'(draw(1024));
    endcase
  endfunction

  function automatic logic [7:0] disp_draw();
    case (draw(5))
      0: return 8'd0;
      1: return 8'd255;
      2: return 8'(250 + draw(5));
      default: return 8'(draw(256));
    endcase
  endfunction

  function automatic int clamp(input int position);
    if (position < 0) return 0;
    if (position > WIDTH - 1) return WIDTH - 1;
    return position;
  endfunction

  // Compute an output pixel straight from the formulas
  function automatic logic [29:0] expected_pixel(input int x);
    logic [29:0] result;
    logic [29:0] near;
    logic [29:0] far;
    int          d;
    int          position;
    int          source;
    int          fraction;
    int          past;
    int          now;

    d = int'(checking.disp[x]);
    position = 4 * (x + checking.offset) + ((checking.scale * d + 64) >>> 7);
    source = position >>> 2;
    fraction = position & 3;
    near = hist_pixel(checking.eye, checking.hist_row, clamp(source));
    far = hist_pixel(checking.eye, checking.hist_row, clamp(source + 1));

    for (int channel = 0; channel < 3; channel++) begin
      past = ((4 - fraction) * int'(near[10*channel +: 10]) + fraction * int'(far[10*channel +: 10]) + 2) >>> 2;
      now = checking.hole[x] ? past : int'(checking.color[x][10*channel +: 10]);
      if (checking.history) begin
        result[10*channel +: 10] = 10'((12 * now + 4 * past + 8) >>> 4);
      end else begin
        result[10*channel +: 10] = checking.hole[x] ? 10'd0 : checking.color[x][10*channel +: 10];
      end
    end
    return result;
  endfunction

  // Build the scenario
  function automatic row_t plain_row(input int y);
    row_t row;
    row.y = y;
    row.seq = 0;
    for (int eye = 0; eye < 2; eye++) begin
      row.row_offset[eye] = draw(7) - 3;
      if (y + row.row_offset[eye] < 0 || y + row.row_offset[eye] >= WIDTH) begin
        row.row_offset[eye] = 0;
      end
    end
    row.enable = 1'b1;
    row.answer[0] = NORMAL;
    row.answer[1] = NORMAL;
    row.dead = 0;
    row.early = 1'b0;
    row.quiet = 1'b0;
    row.eyes_before = 0;
    row.scale[0] = draw(64) - 32;
    row.scale[1] = draw(64) - 32;
    row.offset[0] = draw(81) - 40;
    row.offset[1] = draw(81) - 40;
    row.present[0] = 1'b0;
    row.present[1] = 1'b0;
    return row;
  endfunction

  function automatic bit row_on(input row_t row, input int eye);
    int hist_row;
    hist_row = row.y + row.row_offset[eye];
    return row.enable && hist_row >= 0 && hist_row < WIDTH;
  endfunction

  function automatic bit answer_complete(input answer_t answer);
    return answer == NORMAL || answer == EXACT || answer == STRAY_FIRST || answer == SOL_AFTER ||
           answer == WRONG_EYE || answer == WRONG_ROW;
  endfunction

  function automatic answer_t random_answer();
    case (draw(4))
      0: return answer_t'(draw(7));
      1: return answer_t'(WRONG_EYE + draw(3));
      default: return NORMAL;
    endcase
  endfunction

  task automatic build_scenario();
    row_t row;

    // Plain rows, the second one queued behind the first
    row = plain_row(0);
    row.early = 1'b1;
    rows.push_back(row);
    row = plain_row(1);
    row.answer[1] = SOL_AFTER;
    rows.push_back(row);

    // History disabled, and row offsets that leave the frame
    row = plain_row(2);
    row.enable = 1'b0;
    rows.push_back(row);
    row = plain_row(5);
    row.row_offset[0] = -10;
    rows.push_back(row);
    row = plain_row(2040);
    row.row_offset[1] = 10;
    rows.push_back(row);

    // Short and long rows
    row = plain_row(6);
    row.answer[0] = SHORT;
    row.answer[1] = LONG;
    rows.push_back(row);

    // Rows that die before their request, the second once every earlier row has left
    row = plain_row(7);
    row.dead = 1;
    rows.push_back(row);
    row = plain_row(7);
    row.dead = 1;
    row.quiet = 1'b1;
    rows.push_back(row);

    // One cycle late, and the last beat exactly in the deadline cycle
    row = plain_row(8);
    row.answer[0] = LATE;
    row.answer[1] = EXACT;
    rows.push_back(row);

    // Stray beats ahead of the first beat
    row = plain_row(9);
    row.answer[0] = STRAY_FIRST;
    rows.push_back(row);

    // A row that dies while eye L streams
    row = plain_row(10);
    row.dead = 2;
    rows.push_back(row);

    // Extreme offsets and scales
    row = plain_row(11);
    row.offset[0] = -2048;
    row.scale[0] = -32;
    row.offset[1] = 2047;
    row.scale[1] = 31;
    rows.push_back(row);
    row = plain_row(12);
    row.offset[0] = 2030;
    row.scale[0] = 31;
    row.offset[1] = -20;
    row.scale[1] = -32;
    row.early = 1'b1;
    rows.push_back(row);
    row = plain_row(13);
    row.offset[0] = 2047 - 2 * draw(40);
    row.offset[1] = draw(30) - 2048;
    rows.push_back(row);

    // Answers tagged for another eye or row, the right row following or never coming
    row = plain_row(20);
    row.answer[0] = WRONG_EYE;
    row.answer[1] = WRONG_ROW;
    rows.push_back(row);
    row = plain_row(21);
    row.answer[0] = WRONG_LATE;
    row.answer[1] = WRONG_EYE;
    row.early = 1'b1;
    rows.push_back(row);
    row = plain_row(1030);
    row.answer[0] = WRONG_ROW;
    row.answer[1] = WRONG_LATE;
    rows.push_back(row);

    // Random rows
    for (int index = 0; index < 6; index++) begin
      row = plain_row(14 + index);
      row.answer[0] = random_answer();
      row.answer[1] = random_answer();
      row.early = draw(3) == 0;
      rows.push_back(row);
    end

    // Number the rows from 13 so that the sequence wraps
    for (int index = 0; index < rows.size(); index++) begin
      rows[index].seq = (13 + index) % 16;
    end

    // Queue the requests in the order the requester must make them
    for (int index = 0; index < rows.size(); index++) begin
      rows[index].eyes_before = eyes_expected;
      if (rows[index].dead == 1) begin
        continue;
      end
      for (int eye = 0; eye < 2; eye++) begin
        if (row_on(rows[index], eye) && !(rows[index].dead == 2 && eye == 1)) begin
          requests.push_back('{index, eye, rows[index].y + rows[index].row_offset[eye]});
          rows[index].present[eye] = answer_complete(rows[index].answer[eye]);
        end
      end
      if (rows[index].dead == 0) begin
        eyes_expected += 2;
      end
    end
  endtask

  // Dead-row pulses, one a cycle and none before its cycle
  initial begin
    row_dead = 1'b0;
    row_dead_seq = '0;
    forever begin
      @(negedge clk);
      if (dead_at.size() != 0 && cycle >= dead_at[0]) begin
        void'(dead_at.pop_front());
        row_dead <= 1'b1;
        row_dead_seq <= 4'(dead_seq.pop_front());
      end else begin
        row_dead <= 1'b0;
      end
    end
  end

  function automatic void kill_row(input int index, input int at);
    dead_seq.push_back(rows[index].seq);
    dead_at.push_back(at);
  endfunction

  // Start rows
  function automatic void allow_start(input int index);
    if (index > next_start_allowed) begin
      next_start_allowed = index;
    end
  endfunction

  task automatic start_row(input int index);
    // Kill a dead row in its start cycle, or in the next one when both slots are free
    if (rows[index].dead == 1) begin
      kill_row(index, cycle + (rows[index].quiet ? 2 : 1));
    end
    @(negedge clk);
    row_start <= 1'b1;
    row_start_seq <= 4'(rows[index].seq);
    row_start_y <= 11'(rows[index].y);
    frame_set <= '0;
    frame_set.hist_row_offset_l <= 12'(rows[index].row_offset[0]);
    frame_set.hist_row_offset_r <= 12'(rows[index].row_offset[1]);
    frame_set.history_enable <= rows[index].enable;
    @(negedge clk);
    row_start <= 1'b0;
    frame_set <= '0;
  endtask

  task automatic row_thread(input int first, input int last);
    for (int index = first; index <= last; index++) begin
      while (next_start_allowed < index || (rows[index].quiet && eyes_checked < rows[index].eyes_before)) begin
        @(negedge clk);
      end
      start_row(index);
      if (rows[index].dead == 1 || rows[index].early) begin
        allow_start(index + 1);
      end
    end
  endtask

  // Answer requests as the fabric
  task automatic drive_beat(input bit valid, input bit sol, input int eye, input int row, input logic [59:0] data);
    in_valid <= valid;
    in_sol <= sol;
    in_eye <= 1'(eye);
    in_row <= 11'(row);
    in_data <= data;
  endtask

  // Drive a beat whose tag fields carry noise, which only a hist_sol beat may be read with
  task automatic drive_untagged(input bit valid, input bit sol, input logic [59:0] data);
    drive_beat(valid, sol, draw(2), draw(WIDTH), data);
  endtask

  function automatic logic [59:0] row_beat(input int eye, input int hist_row, input int beat);
    return {hist_pixel(eye, hist_row, 2 * beat + 1), hist_pixel(eye, hist_row, 2 * beat)};
  endfunction

  function automatic logic [59:0] noise();
    return {28'(draw(1 << 28)), 32'(draw(1 << 30)) ^ 32'(draw(1 << 30))};
  endfunction

  // Queue a beat, with random tags unless it carries hist_sol
  function automatic hist_beat_t plan(input int at, input bit sol, input int eye, input int row,
                                      input logic [59:0] data);
    hist_beat_t beat;
    beat.at = at;
    beat.sol = sol;
    beat.eye = sol ? eye : draw(2);
    beat.row = sol ? row : draw(WIDTH);
    beat.data = data;
    return beat;
  endfunction

  task automatic serve(input request_t request);
    answer_t     answer;
    hist_beat_t  beats [$];
    hist_beat_t  next;
    int          start;
    int          when;
    int          accept;
    int          close_at;
    int          strays;
    int          wrong_eye;
    int          wrong_row;
    int          wrong_beats;

    answer = rows[request.row].answer[request.eye];
    served[answer]++;
    check("request eye", int'(req_eye), request.eye);
    check("request row", int'(req_row), request.hist_row);

    // Send stray beats while the request waits
    strays = draw(3);
    for (int beat = 0; beat < strays; beat++) begin
      drive_untagged(1'b1, draw(2) == 0, noise());
      expect_stray++;
      @(negedge clk);
    end
    drive_untagged(1'b0, 1'b0, '0);
    repeat (draw(4)) @(negedge clk);

    // Plan the beats relative to the acceptance cycle
    start = draw(4);
    when = start;
    close_at = 0;
    if (answer == STRAY_FIRST) begin
      for (int beat = 0; beat < 3; beat++) begin
        beats.push_back(plan(when, 1'b0, 0, 0, noise()));
        when++;
      end
      expect_stray += 3;
    end

    // Send a row tagged for another eye or row first, which must be stray
    if (answer == WRONG_EYE || answer == WRONG_ROW || answer == WRONG_LATE) begin
      wrong_eye = request.eye;
      wrong_row = request.hist_row;
      if (answer == WRONG_EYE || (answer == WRONG_LATE && draw(2) == 0)) begin
        wrong_eye ^= 1;
      end else begin
        // Flip the top row bit first and the bottom one next to reach both ends of the compare
        wrong_row ^= 1 << ((wrong_rows == 0) ? 10 : (wrong_rows == 1) ? 0 : draw(11));
        wrong_rows++;
      end

      // Give a whole row back to back with the right one, part of a row, or a whole row across the deadline
      case (answer)
        WRONG_EYE: begin
          when = draw(2);
          wrong_beats = 1024;
        end
        WRONG_ROW: begin
          wrong_beats = 1 + draw(900);
        end
        default: begin
          when = DEADLINE - 500;
          wrong_beats = 1024;
        end
      endcase
      for (int beat = 0; beat < wrong_beats; beat++) begin
        beats.push_back(plan(when, beat == 0, wrong_eye, wrong_row, row_beat(wrong_eye, wrong_row, beat)));
        when++;
      end
      expect_stray += wrong_beats;
      if (answer == WRONG_ROW) begin
        when += draw(4);
      end
    end

    for (int beat = 0; beat < 1024 && answer != WRONG_LATE; beat++) begin
      if (answer == SHORT && beat == 300) begin
        break;
      end
      if ((answer == EXACT && beat == 1023) || (answer == LATE && beat == 1023)) begin
        when = (answer == EXACT) ? DEADLINE : DEADLINE + 1;
      end
      // Leave gaps only where the row still completes well before its deadline
      if (beat != 0 && (answer == NORMAL || answer == STRAY_FIRST || answer == SOL_AFTER || answer == WRONG_ROW) &&
          when + 1024 - beat < DEADLINE - 8 && draw(5) == 0) begin
        when += draw(3);
      end
      beats.push_back(plan(when, beat == 0, request.eye, request.hist_row,
                           row_beat(request.eye, request.hist_row, beat)));
      when++;
    end
    case (answer)
      SHORT: begin
        close_at = when;
        for (int beat = 0; beat < 1024; beat++) begin
          beats.push_back(plan(when, beat == 0, request.eye, request.hist_row, noise()));
          when++;
        end
        expect_short++;
        expect_stray += 1023;
      end
      LONG: begin
        close_at = when;
        beats.push_back(plan(when, 1'b0, 0, 0, noise()));
        expect_long++;
      end
      LATE: begin
        close_at = DEADLINE;
        expect_late++;
        expect_stray++;
      end
      SOL_AFTER: begin
        close_at = when;
        beats.push_back(plan(when, 1'b1, draw(2), draw(WIDTH), noise()));
        expect_stray++;
      end
      CUT: begin
        close_at = DEADLINE;
      end
      WRONG_LATE: begin
        close_at = DEADLINE;
        expect_late++;
      end
      default: begin
        close_at = when;
      end
    endcase

    // Accept and play the beats
    req_ready <= 1'b1;
    accept = cycle;
    open_until = accept + close_at;
    for (int offset = 0; beats.size() != 0; offset++) begin
      if (offset == 1) begin
        req_ready <= 1'b0;
      end
      if (beats[0].at == offset) begin
        next = beats.pop_front();
        drive_beat(1'b1, next.sol, next.eye, next.row, next.data);
      end else begin
        drive_untagged(1'b0, 1'b0, '0);
      end

      // Kill a row while its eye L streams
      if (offset == 500 && rows[request.row].dead == 2) begin
        kill_row(request.row, cycle);
        allow_start(request.row + 1);
      end

      // Cut the stream with a compute reset, then send beats that must be stray
      if (answer == CUT && offset == 300) begin
        rst <= 1'b1;
        reset_beats = 1'b1;
        open_until = -1;
        beats.delete();

        // The rest of the row carries the right tags, and no request is outstanding
        for (int beat = 0; beat < 6; beat++) begin
          beats.push_back(plan(303 + beat, beat == 0, request.eye, request.hist_row, noise()));
        end
        expect_stray += 6;
      end
      if (answer == CUT && offset == 302) begin
        rst <= 1'b0;
      end
      @(negedge clk);
    end
    reset_beats = 1'b0;
    req_ready <= 1'b0;
    drive_untagged(1'b0, 1'b0, '0);
    if (answer == CUT) begin
      repeat (4) @(negedge clk);
    end
  endtask

  task automatic fabric_thread();
    forever begin
      @(negedge clk);
      if (req_valid && !rst) begin
        if (requests.size() == 0) begin
          check("unexpected request", 1, 0);
          $fatal(1, "history: request for eye %0d row %0d that no row asked for", req_eye, req_row);
        end
        serve(requests.pop_front());
      end
    end
  endtask

  // Drive the gather side
  task automatic gather_tick();
    @(negedge clk);
    gather_active <= cycle <= last_lane + 12;
  endtask

  task automatic run_eye(input int index, input int eye);
    int start;

    // Wait for the spacing after the last eye row and for the history row
    forever begin
      gather_tick();
      if (cycle >= last_lane + 8 && hist_ready[eye] && int'(hist_ready_seq[eye]) == rows[index].seq) begin
        break;
      end
    end

    start = cycle;
    tight_starts += int'(start == last_lane + 8);
    eye_start <= 1'b1;
    gather_active <= 1'b1;
    gather_eye <= 1'(eye);
    gather_seq <= 4'(rows[index].seq);
    gather_row <= 11'(rows[index].y);
    gather_set <= '0;
    gather_set.hist_scale_l <= 6'(rows[index].scale[0]);
    gather_set.hist_scale_r <= 6'(rows[index].scale[1]);
    gather_set.hist_offset_l <= 12'(rows[index].offset[0]);
    gather_set.hist_offset_r <= 12'(rows[index].offset[1]);

    driving.row = index;
    driving.eye = eye;
    driving.history = rows[index].present[eye];
    driving.hist_row = rows[index].y + rows[index].row_offset[eye];
    driving.scale = rows[index].scale[eye];
    driving.offset = rows[index].offset[eye];
    driving.sof = eye == 0 && rows[index].y == 0;
    driving.lane_start = start + LANE_START;
    for (int x = 0; x < WIDTH; x++) begin
      driving.disp[x] = disp_draw();
      driving.color[x] = {channel_draw(), channel_draw(), channel_draw()};
      driving.hole[x] = draw(3) == 0;
    end
    expected.push_back(driving);

    @(negedge clk);
    eye_start <= 1'b0;
    repeat (LANE_START - 1) @(negedge clk);

    for (int step = 0; step < LANE_CYCLES; step++) begin
      lane_valid <= 1'b1;
      lane_x <= 11'((LANES == 2) ? 2 * step : step);
      @(negedge clk);
    end
    lane_valid <= 1'b0;
    lane_x <= '0;
    last_lane = cycle - 1;
  endtask

  task automatic gather_thread(input int first, input int last);
    for (int index = first; index <= last; index++) begin
      if (rows[index].dead != 0) begin
        continue;
      end
      repeat (draw(3) == 0 ? draw(200) : 0) gather_tick();
      run_eye(index, 0);
      if (!rows[index].early) begin
        allow_start(index + 1);
      end
      run_eye(index, 1);
    end
  endtask

  // Feed the merge outputs at stage 2 and stage 6
  int  lane_x_seen [8];
  bit  lane_valid_seen [8];

  always @(posedge clk) begin
    for (int delay = 7; delay > 0; delay--) begin
      lane_x_seen[delay] = lane_x_seen[delay - 1];
      lane_valid_seen[delay] = lane_valid_seen[delay - 1];
    end
    lane_x_seen[0] = int'(lane_x);
    lane_valid_seen[0] = lane_valid === 1'b1;

    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_valid_seen[1]) begin
        stage2_hist_disp[lane] <= driving.disp[lane_x_seen[1] + lane];
      end else begin
        stage2_hist_disp[lane] <= 8'(draw(256));
      end
      if (lane_valid_seen[5]) begin
        stage6_color[lane] <= driving.color[lane_x_seen[5] + lane];
        stage6_hole[lane] <= driving.hole[lane_x_seen[5] + lane];
      end else begin
        stage6_color[lane] <= 30'(draw(1 << 30));
        stage6_hole[lane] <= draw(2) == 0;
      end
    end
  end

  // Check every output beat
  logic [10:0] held_row;
  bit          row_held = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      row_held = 1'b0;
    end else begin
      if (!out_valid && row_held) begin
        check("eye_row held between beats", int'(out_row), int'(held_row));
      end
      if (out_valid) begin
        held_row = out_row;
        row_held = 1'b1;
        if (out_sol) begin
          if (checking_row) begin
            check("eye row cut short", beat_index, 1024);
          end
          if (expected.size() == 0) begin
            check("output row with no eye row", 1, 0);
          end else begin
            checking = expected.pop_front();
            checking_row = 1'b1;
            beat_index = 0;
          end
        end
        if (checking_row) begin
          check("beat latency", cycle, checking.lane_start + ((LANES == 2) ? beat_index : 2 * beat_index) + LATENCY);
          check("eye_right", int'(out_right), checking.eye);
          check("eye_sof", int'(out_sof), int'(checking.sof && beat_index == 0));
          check("eye_done", int'(eye_done), int'(beat_index == 1023));
          check("eye_row", int'(out_row), rows[checking.row].y);
          check($sformatf("row %0d eye %0d pixel %0d", checking.row, checking.eye, 2 * beat_index),
                int'(out_data[29:0]), int'(expected_pixel(2 * beat_index)));
          check($sformatf("row %0d eye %0d pixel %0d", checking.row, checking.eye, 2 * beat_index + 1),
                int'(out_data[59:30]), int'(expected_pixel(2 * beat_index + 1)));
          beats_checked++;
          beat_index++;
          if (beat_index == 1024) begin
            checking_row = 1'b0;
            eyes_checked++;
          end
        end else begin
          check("beat outside an eye row", 1, 0);
        end
      end else begin
        check("eye_done without a beat", int'(eye_done), 0);
        check("eye_sol without a beat", int'(out_sol), 0);
      end
    end
  end

  // Check the request handshake and count the error pulses
  logic       last_req_valid = 1'b0;
  logic       last_req_ready = 1'b0;
  logic       last_req_eye = 1'b0;
  logic [10:0] last_req_row = '0;
  bit          last_rst = 1'b0;
  int          last_open_until = -1;

  always @(posedge clk) begin
    if (!rst && !last_rst) begin
      if (last_req_valid && !last_req_ready) begin
        check("request held", int'(req_valid), 1);
        check("request eye held", int'(req_eye), int'(last_req_eye));
        check("request row held", int'(req_row), int'(last_req_row));
      end
      if (last_req_valid && last_req_ready) begin
        check("request dropped after acceptance", int'(req_valid), 0);
      end
      if (!last_req_valid && req_valid) begin
        check("request while one is outstanding", int'(cycle <= last_open_until), 0);
      end
    end
    if (rst && last_rst) begin
      check("request during reset", int'(req_valid), 0);
      check("beat during reset", int'(out_valid), 0);
    end
    if (!rst) begin
      count_short += int'(err_short);
      count_long += int'(err_long);
      count_late += int'(err_late);
      count_stray += int'(err_stray);
    end
    last_req_valid <= req_valid;
    last_req_ready <= req_ready;
    last_req_eye <= req_eye;
    last_req_row <= req_row;
    last_rst <= rst;
    last_open_until = open_until;
  end

  // Reset in the middle of a stream, then run a fresh row
  task automatic reset_phase();
    row_t row;
    int   first;

    first = rows.size();
    row = plain_row(30);
    row.answer[0] = CUT;
    row.seq = 4;
    rows.push_back(row);
    row = plain_row(31);
    row.seq = 9;
    row.scale[0] = -32;
    row.offset[1] = -1;
    rows.push_back(row);
    requests.push_back('{first, 0, rows[first].y + rows[first].row_offset[0]});
    for (int eye = 0; eye < 2; eye++) begin
      requests.push_back('{first + 1, eye, rows[first + 1].y + rows[first + 1].row_offset[eye]});
      rows[first + 1].present[eye] = 1'b1;
    end
    eyes_expected += 2;

    $display("history: compute reset during a stream");
    start_row(first);
    while (rst !== 1'b1) begin
      @(negedge clk);
    end
    while (rst === 1'b1) begin
      @(negedge clk);
    end
    @(negedge clk);
    check("hist_ready after reset", int'(hist_ready), 0);
    while (reset_beats || requests.size() != 2) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);

    $display("history: fresh row after the reset");
    last_lane = -100;
    start_row(first + 1);
    run_eye(first + 1, 0);
    run_eye(first + 1, 1);
  endtask

  // Run the test
  initial begin
    int seed;

    if ($value$plusargs("seed=%d", seed)) begin
      state ^= 32'(seed) * 32'h9e37_79b9;
    end

    rst = 1'b1;
    scan_en = 1'b0;
    in_valid = 1'b0;
    in_sol = 1'b0;
    in_eye = 1'b0;
    in_row = '0;
    in_data = '0;
    req_ready = 1'b0;
    frame_set = '0;
    row_start = 1'b0;
    row_start_seq = '0;
    row_start_y = '0;
    gather_set = '0;
    gather_active = 1'b0;
    eye_start = 1'b0;
    gather_eye = 1'b0;
    gather_seq = '0;
    gather_row = '0;
    lane_valid = 1'b0;
    lane_x = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      stage2_hist_disp[lane] = '0;
      stage6_color[lane] = '0;
      stage6_hole[lane] = 1'b0;
    end

    build_scenario();
    $display("history: LANES=%0d, %0d rows, %0d requests", LANES, rows.size(), requests.size());

    repeat (6) @(negedge clk);
    rst <= 1'b0;

    fork
      row_thread(0, rows.size() - 1);
      gather_thread(0, rows.size() - 1);
      fabric_thread();
    join_none

    // Wait for the gathers, with a watchdog
    fork
      begin
        while (eyes_checked != eyes_expected || requests.size() != 0) begin
          @(negedge clk);
        end
      end
      begin
        repeat (400000) @(negedge clk);
        $display("history: timeout with %0d of %0d eye rows checked, %0d requests left",
                 eyes_checked, eyes_expected, requests.size());
        failures++;
      end
    join_any
    disable fork;
    $display("history: %0d eye rows checked by cycle %0d, %0d started 8 cycles after the last", eyes_checked, cycle,
             tight_starts);

    if (failures == 0) begin
      fork
        fabric_thread();
      join_none
      fork
        reset_phase();
        begin
          repeat (20000) @(negedge clk);
          $display("history: timeout in the reset phase");
          failures++;
        end
      join_any
      disable fork;
      repeat (LATENCY + 4) @(negedge clk);
    end

    check("eye rows checked", eyes_checked, eyes_expected);
    check("requests left", requests.size(), 0);
    check("hist_short pulses", count_short, expect_short);
    check("hist_long pulses", count_long, expect_long);
    check("hist_late pulses", count_late, expect_late);
    check("hist_stray pulses", count_stray, expect_stray);
    $display("history: answers normal %0d short %0d long %0d late %0d exact %0d stray-first %0d sol-after %0d cut %0d",
             served[NORMAL], served[SHORT], served[LONG], served[LATE], served[EXACT], served[STRAY_FIRST],
             served[SOL_AFTER], served[CUT]);
    $display("history: answers tagged for another eye %0d, for another row %0d, tagged wrong and then late %0d",
             served[WRONG_EYE], served[WRONG_ROW], served[WRONG_LATE]);
    $display("history: %0d beats, errors short %0d long %0d late %0d stray %0d", beats_checked, count_short,
             count_long, count_late, count_stray);

    if (failures != 0) begin
      foreach (failures_of[what]) begin
        $display("history: %0d failures of %s", failures_of[what], what);
      end
      $fatal(1, "history: %0d of %0d checks failed", failures, checks);
    end
    $display("history: all %0d checks passed", checks);
    $finish;
  end

endmodule
