// Camera gather unit test

module cam_gather_tb;
  import vse_model_pkg::*;

  parameter int LANES = 2;

  localparam int PAIR_CYCLES = W / LANES;
  localparam int AHEAD_START = (LANES == 2) ? 8 : 2;
  localparam int LANE_START = (LANES == 2) ? 16 : 18;
  localparam int LAST_LANE = LANE_START + PAIR_CYCLES - 1;
  localparam int REPORT_LIMIT = 20;
  localparam int ROWS = 10;

  // Row kinds
  typedef enum int {WARPED, RANDOM_CODES, RINGING} kind_t;

  typedef struct {
    kind_t      kind;
    int         gain;
    int         eye;
    int         parity;
    int         gap;
    int         cut;
    cam_row_t   row;
    logic [7:0] codes [W];
  } plan_t;

  typedef struct {
    longint due;
    int     index;
    int     x;
    int     lane;
  } expect_t;

  // Clock, reset and schedule
  logic         clk;
  logic         rst;
  logic         scan_en;
  logic [7:0]   gather_gain;
  logic         gather_active;
  logic         eye_start;
  logic         gather_eye;
  logic         gather_parity;
  logic         ahead_valid;
  logic [11:0]  ahead_x;
  logic         lane_valid;
  logic [10:0]  lane_x;
  logic [1:0]   color_rd_en;
  logic [7:0]   color_rd_addr;
  logic [255:0] color_rd_data [2];
  logic [1:0]   disp_rd_en;
  logic [7:0]   disp_rd_addr;
  logic [127:0] disp_rd_data [2];
  logic [7:0]   disp_now     [LANES];
  logic [7:0]   disp_ahead   [LANES];
  logic [29:0]  stage4_color [LANES];
  logic [1:0]   stage4_conf  [LANES];

  vse_cam_gather #(.LANES(LANES)) dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .gather_gain   (gather_gain),
    .gather_active (gather_active),
    .eye_start     (eye_start),
    .gather_eye    (gather_eye),
    .gather_parity (gather_parity),
    .ahead_valid   (ahead_valid),
    .ahead_x       (ahead_x),
    .lane_valid    (lane_valid),
    .lane_x        (lane_x),
    .color_rd_en   (color_rd_en),
    .color_rd_addr (color_rd_addr),
    .color_rd_data (color_rd_data),
    .disp_rd_en    (disp_rd_en),
    .disp_rd_addr  (disp_rd_addr),
    .disp_rd_data  (disp_rd_data),
    .disp_now      (disp_now),
    .disp_ahead    (disp_ahead),
    .stage4_color  (stage4_color),
    .stage4_conf   (stage4_conf)
  );

  initial clk = 1'b0;
  always #1 clk = !clk;

  // Row buffers
  // Read data is scrambled in every cycle that does not follow a read.
  logic [255:0] color_mem [2][256];
  logic [127:0] disp_mem  [2][256];

  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      color_rd_data[p] <= color_rd_en[p] ? color_mem[p][color_rd_addr] : {8{$urandom()}};
      disp_rd_data[p]  <= disp_rd_en[p] ? disp_mem[p][disp_rd_addr] : {4{$urandom()}};
    end
  end

  // Test state
  plan_t       plan [ROWS];
  int          rows;
  expect_t     pending [$];
  int          current;
  longint      cycle;
  int          checks;
  int          failures;
  int          phase_count [4];
  int          clamp_count;
  int          saturate_count;
  int unsigned state;

  function automatic void fail(input string message);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("  FAIL cycle %0d: %s", cycle, message);
  endfunction

  // Step a fixed xorshift so every simulator draws the same rows
  function automatic int draw(input int limit);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return int'(state % limit);
  endfunction

  // Make a channel value that rings: runs of black, white, near-limit and
  // random levels
  function automatic int ringing_level(input int choice);
    case (choice)
      0: return 0;
      1: return 1023;
      2: return draw(8);
      3: return 1016 + draw(8);
      default: return draw(1024);
    endcase
  endfunction

  function automatic void make_row(input int index);
    int run;
    int level [3];
    int code;
    int choice;

    run = 0;
    code = 0;
    level = '{0, 0, 0};
    for (int x = 0; x < W; x++) begin
      if (plan[index].kind == RINGING) begin
        if (run == 0) begin
          run = 1 + draw(6);
          for (int color = 0; color < 3; color++)
            level[color] = ringing_level(draw(6));
        end
        run--;
        plan[index].row.rgb[x] = pixel_t'({10'(level[2]), 10'(level[1]), 10'(level[0])});
      end else begin
        plan[index].row.rgb[x] = pixel_t'({10'(draw(1024)), 10'(draw(1024)), 10'(draw(1024))});
      end
      plan[index].row.conf[x] = 2'(draw(4));

      // Draw codes in short runs, with the extremes and some gaps
      // Keep draws out of conditional operators. Verilator 5.046 was seen to
      // lose the generator state with a draw in one branch.
      if (draw(4) == 0) begin
        choice = draw(32);
        if (choice < 4)
          code = 255;
        else if (choice < 6)
          code = 0;
        else if (choice < 8)
          code = 254;
        else
          code = draw(255);
      end
      plan[index].row.disp[x] = 8'(code);
    end

    if (plan[index].kind == WARPED)
      warp_row(plan[index].row, plan[index].gain, plan[index].codes);
    else
      for (int x = 0; x < W; x++)
        plan[index].codes[x] = plan[index].row.disp[x];
  endfunction

  // Load the row into the buffers of its parity
  function automatic void fill_buffers(input int index);
    int p;
    int e;

    p = plan[index].parity;
    e = plan[index].eye;
    for (int word = 0; word < 256; word++)
      for (int j = 0; j < 8; j++)
        color_mem[p][word][32 * j +: 32] = {plan[index].row.conf[8 * word + j], plan[index].row.rgb[8 * word + j]};
    for (int word = 0; word < 128; word++)
      for (int j = 0; j < 16; j++)
        disp_mem[p][128 * e + word][8 * j +: 8] = plan[index].codes[16 * word + j];
  endfunction

  function automatic void add_row(input kind_t kind, input int gain, input int eye, input int parity,
                                  input int cut = 0);
    int index;

    index = rows;
    rows++;
    plan[index].kind = kind;
    plan[index].gain = gain;
    plan[index].eye = eye;
    plan[index].parity = parity;

    // Leave 8 to 24 cycles from the last lane cycle to the next eye_start
    plan[index].gap = 7 + draw(17);
    if (index == 0)
      plan[index].gap = 7;
    plan[index].cut = cut;
    make_row(index);
  endfunction

  // Count what the candidates exercise
  function automatic void tally(input int index, input int x, input logic [7:0] code);
    int position;
    int base;
    int phase;
    int sum;
    int raw;

    position = 4 * x + ((signed_field(plan[index].gain, 8) * int'(code) + 64) >>> 7);
    base = position >>> 2;
    phase = position & 3;
    phase_count[phase]++;
    if (base - 1 < 0 || base + 2 > W - 1)
      clamp_count++;
    for (int color = 0; color < 3; color++) begin
      sum = 0;
      for (int k = 0; k < 4; k++)
        sum += LANCZOS_TAPS[phase][k] * channel(plan[index].row.rgb[clamp(base - 1 + k)], color);
      raw = rnd7(sum);
      if (raw < 0 || raw > 1023)
        saturate_count++;
    end
  endfunction

  // Compare the outputs with the model
  always @(negedge clk) begin
    if (rst) begin
      pending.delete();
      if (reset_cycles >= 1 && (color_rd_en != 2'b00 || disp_rd_en != 2'b00))
        fail("buffer read during reset");
    end else begin
      if (color_rd_en != 2'b00 && (!gather_active || color_rd_en != (2'b01 << plan[current].parity)))
        fail($sformatf("color read enables %b outside the row's buffer", color_rd_en));
      if (disp_rd_en != 2'b00 && (!gather_active || disp_rd_en != (2'b01 << plan[current].parity)))
        fail($sformatf("disparity read enables %b outside the row's buffer", disp_rd_en));

      if (lane_valid)
        for (int i = 0; i < LANES; i++) begin
          checks++;
          if (disp_now[i] != plan[current].codes[int'(lane_x) + i])
            fail($sformatf("disp_now[%0d] at x %0d is %0d, expected %0d", i, int'(lane_x) + i,
                           disp_now[i], plan[current].codes[int'(lane_x) + i]));
          pending.push_back('{cycle + 4, current, int'(lane_x) + i, i});
        end

      if (ahead_valid)
        for (int i = 0; i < LANES; i++) begin
          int   x;
          logic [7:0] expected;

          x = int'(ahead_x) + i;
          expected = x < W ? plan[current].codes[x] : 8'd255;
          checks++;
          if (disp_ahead[i] != expected)
            fail($sformatf("disp_ahead[%0d] at x %0d is %0d, expected %0d", i, x, disp_ahead[i], expected));
        end

      while (pending.size() > 0 && pending[0].due == cycle) begin
        expect_t     item;
        logic [7:0]  code;
        logic [31:0] expected;

        item = pending.pop_front();
        code = plan[item.index].codes[item.x];
        if (code != 8'd255) begin
          expected = candidate(plan[item.index].row, item.x, plan[item.index].gain, code);
          tally(item.index, item.x, code);
          checks++;
          if ({stage4_conf[item.lane], stage4_color[item.lane]} != expected)
            fail($sformatf("candidate at x %0d code %0d gain %0d is (%0d, %0d, %0d) class %0d, expected (%0d, %0d, %0d) class %0d",
                           item.x, code, plan[item.index].gain,
                           stage4_color[item.lane][29:20], stage4_color[item.lane][19:10], stage4_color[item.lane][9:0],
                           stage4_conf[item.lane], expected[29:20], expected[19:10], expected[9:0], expected[31:30]));
        end
      end
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Drive the eye rows on the sequencer's schedule
  // A row with a cut is broken off by a reset of RESET_CYCLES cycles, during
  // whose first cycle the schedule still runs as it would from registers.
  localparam int RESET_CYCLES = 6;

  int row;
  int step;
  int reset_cycles;
  bit started;
  bit running;
  bit done;

  always @(posedge clk) begin
    reset_cycles <= rst ? reset_cycles + 1 : 0;

    if (!started) begin
      started <= 1'b1;
      rst     <= 1'b1;
    end else if (rst) begin
      rst <= reset_cycles < RESET_CYCLES - 1;
      eye_start     <= 1'b0;
      gather_active <= 1'b0;
      ahead_valid   <= 1'b0;
      lane_valid    <= 1'b0;
      step          <= 0;
    end else if (running && !done) begin
      if (step == 0) begin
        fill_buffers(row);
        $display("cam_gather: row %0d, eye %s, buffer %s, gain %0d, %s%s", row, plan[row].eye != 0 ? "R" : "L",
                 plan[row].parity != 0 ? "B" : "A", plan[row].gain, plan[row].kind.name(),
                 plan[row].cut != 0 ? $sformatf(", reset at step %0d", plan[row].cut) : "");
        current       <= row;
        gather_gain   <= 8'(plan[row].gain);
        gather_eye    <= plan[row].eye != 0;
        gather_parity <= plan[row].parity != 0;
      end

      eye_start     <= step == 0;
      gather_active <= step <= LAST_LANE + 12;
      ahead_valid   <= step >= AHEAD_START && step <= LAST_LANE;
      ahead_x       <= 12'(LANES * (step - AHEAD_START));
      lane_valid    <= step >= LANE_START && step <= LAST_LANE;
      lane_x        <= 11'(LANES * (step - LANE_START));

      if (step == LAST_LANE + plan[row].gap || (plan[row].cut != 0 && step == plan[row].cut)) begin
        rst  <= plan[row].cut != 0;
        step <= 0;
        row  <= row + 1;
        done <= row + 1 == rows;
      end else begin
        step <= step + 1;
      end
    end
  end

  initial begin
    state = 32'h2545_f491;
    cycle = 0;
    current = 0;
    checks = 0;
    failures = 0;
    phase_count = '{0, 0, 0, 0};
    clamp_count = 0;
    saturate_count = 0;

    rows = 0;
    row = 0;
    running = 1'b0;
    done = 1'b0;
    scan_en = 1'b0;
    gather_gain = '0;
    gather_active = 1'b0;
    eye_start = 1'b0;
    gather_eye = 1'b0;
    gather_parity = 1'b0;
    ahead_valid = 1'b0;
    ahead_x = '0;
    lane_valid = 1'b0;
    lane_x = '0;

    // Plan the rows
    add_row(WARPED, 77, 0, 0);
    add_row(WARPED, -77, 1, 1);
    add_row(WARPED, 0, 0, 1);
    add_row(RANDOM_CODES, 127, 1, 0);
    add_row(RANDOM_CODES, -128, 0, 0);
    add_row(RINGING, 100, 1, 1);
    add_row(RINGING, -100, 0, 1);
    add_row(RANDOM_CODES, 1, 0, 0);
    add_row(RANDOM_CODES, -1, 1, 1, 500);
    add_row(WARPED, 45, 1, 1);

    $display("cam_gather: %0d lanes, %0d eye rows", LANES, rows);
    running = 1'b1;
    wait (done);
    repeat (8) @(posedge clk);

    $display("cam_gather: phases %0d %0d %0d %0d, clamped %0d, saturated channels %0d", phase_count[0],
             phase_count[1], phase_count[2], phase_count[3], clamp_count, saturate_count);
    if (phase_count[0] == 0 || phase_count[1] == 0 || phase_count[2] == 0 || phase_count[3] == 0 ||
        clamp_count == 0 || saturate_count == 0)
      fail("the rows did not reach every phase, the row ends and saturation");
    if (pending.size() != 0)
      fail($sformatf("%0d candidates never checked", pending.size()));

    $display("cam_gather: %0d checks, %0d failures", checks, failures);
    if (failures != 0)
      $fatal(1, "cam_gather: FAIL");
    $display("cam_gather: PASS");
    $finish;
  end

endmodule
