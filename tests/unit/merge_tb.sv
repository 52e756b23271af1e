// Merge unit testbench
module merge_tb;

  parameter int LANES = 2;

  localparam int W = 2048;
  localparam int NO_CODE = 255;
  localparam int PAIRS = W / LANES;

  // Left candidate weight by [L class][R class]
  localparam int WEIGHT_LEFT [4][4] = '{
    '{ 8,  5,  3,  2},
    '{11,  8,  5,  3},
    '{13, 11,  8,  5},
    '{14, 13, 11,  8}
  };

  // Clock and unit under test
  logic clk = 1'b0;

  always #5 clk = !clk;

  logic        rst;
  logic        scan_en;
  logic        gather_active;
  logic [7:0]  merge_threshold;
  logic [7:0]  edge_threshold;
  logic        eye_start;
  logic        ahead_valid;
  logic [11:0] ahead_x;
  logic        lane_valid;
  logic [10:0] lane_x;
  logic [7:0]  disp_now_l       [LANES];
  logic [7:0]  disp_ahead_l     [LANES];
  logic [7:0]  disp_now_r       [LANES];
  logic [7:0]  disp_ahead_r     [LANES];
  logic [29:0] stage4_color_l   [LANES];
  logic [1:0]  stage4_conf_l    [LANES];
  logic [29:0] stage4_color_r   [LANES];
  logic [1:0]  stage4_conf_r    [LANES];
  logic [7:0]  stage2_hist_disp [LANES];
  logic [29:0] stage6_color     [LANES];
  logic        stage6_hole      [LANES];

  vse_merge #(.LANES(LANES)) dut (.*);

  // Row contents
  int          code_l  [W];
  int          code_r  [W];
  logic [29:0] color_l [W];
  logic [29:0] color_r [W];
  logic [1:0]  conf_l  [W];
  logic [1:0]  conf_r  [W];
  bit          junk_beyond;

  // Expected results of the row
  int          want_disp  [W];
  bit          want_hole  [W];
  logic [29:0] want_color [W];

  // Checks due by cycle, one entry per lane
  int          due_disp_x [int][LANES];
  int          due_disp   [int][LANES];
  int          due_color_x [int][LANES];
  bit          due_hole   [int][LANES];
  logic [29:0] due_color  [int][LANES];

  int cycle;
  int active_until;
  int errors;
  int checked_disp;
  int checked_color;
  int holes_seen;
  int fills [4];
  int blends [4][4];
  int rows;

  // Compute one row from the specification
  function automatic void expect_row();
    int left;
    int right;
    int weight;
    int channel_l;
    int channel_r;

    for (int x = 0; x < W; x++) begin
      bit has_l;
      bit has_r;

      has_l = code_l[x] != NO_CODE;
      has_r = code_r[x] != NO_CODE;
      want_hole[x]  = !has_l && !has_r;
      want_color[x] = 'x;
      want_disp[x]  = 0;

      if (has_l && has_r) begin
        want_disp[x] = (code_l[x] > code_r[x]) ? code_l[x] : code_r[x];
        if (code_l[x] - code_r[x] > int'(merge_threshold) || code_r[x] - code_l[x] > int'(merge_threshold)) begin
          want_color[x] = (code_l[x] > code_r[x]) ? color_l[x] : color_r[x];
        end else begin
          weight = WEIGHT_LEFT[conf_l[x]][conf_r[x]];
          blends[conf_l[x]][conf_r[x]]++;
          for (int c = 0; c < 3; c++) begin
            channel_l = int'(color_l[x][10 * c +: 10]);
            channel_r = int'(color_r[x][10 * c +: 10]);
            want_color[x][10 * c +: 10] = 10'((weight * channel_l + (16 - weight) * channel_r + 8) >>> 4);
          end
        end
      end else if (has_l) begin
        want_disp[x]  = code_l[x];
        want_color[x] = color_l[x];
      end else if (has_r) begin
        want_disp[x]  = code_r[x];
        want_color[x] = color_r[x];
      end
    end

    // Fill each hole from its neighbours
    left = -1;
    for (int x = 0; x < W; x++) begin
      if (!want_hole[x]) begin
        left = want_disp[x];
        continue;
      end

      right = -1;
      for (int step = 1; step <= 16 && x + step < W; step++) begin
        if (!want_hole[x + step]) begin
          right = want_disp[x + step];
          break;
        end
      end

      holes_seen++;
      if (left >= 0 && right >= 0) begin
        if (right - left > int'(edge_threshold) || left - right > int'(edge_threshold)) begin
          want_disp[x] = (left > right) ? left : right;
          fills[0]++;
        end else begin
          want_disp[x] = (left < right) ? left : right;
          fills[1]++;
        end
      end else if (left >= 0) begin
        want_disp[x] = left;
        fills[2]++;
      end else if (right >= 0) begin
        want_disp[x] = right;
        fills[3]++;
      end
    end
  endfunction

  // Row generators
  function automatic int random_code();
    return int'($urandom_range(0, 254));
  endfunction

  function automatic void set_colors(int x);
    color_l[x] = 30'($urandom);
    color_r[x] = 30'($urandom);
    conf_l[x]  = 2'($urandom);
    conf_r[x]  = 2'($urandom);
  endfunction

  function automatic void put_hole(int x);
    code_l[x] = NO_CODE;
    code_r[x] = NO_CODE;
    set_colors(x);
  endfunction

  // Place a merged code m as one of the three candidate cases
  function automatic void put_code(int x, int m);
    set_colors(x);
    case ($urandom_range(0, 3))
      0: begin
        code_l[x] = m;
        code_r[x] = NO_CODE;
      end
      1: begin
        code_l[x] = NO_CODE;
        code_r[x] = m;
      end
      2: begin
        code_l[x] = m;
        code_r[x] = int'($urandom_range(0, m));
      end
      default: begin
        code_l[x] = int'($urandom_range(0, m));
        code_r[x] = m;
      end
    endcase
  endfunction

  // Place a pair of codes near the merge threshold
  function automatic void put_pair(int x);
    int low;
    int step;

    set_colors(x);
    case ($urandom_range(0, 4))
      0: step = int'(merge_threshold);
      1: step = int'(merge_threshold) + 1;
      2: step = (merge_threshold > 0) ? int'(merge_threshold) - 1 : 0;
      3: step = 0;
      default: step = int'($urandom_range(0, 254));
    endcase
    if (step > 254)
      step = 254;
    low = int'($urandom_range(0, 254 - step));
    if ($urandom_range(0, 1) == 1) begin
      code_l[x] = low;
      code_r[x] = low + step;
    end else begin
      code_l[x] = low + step;
      code_r[x] = low;
    end
  endfunction

  function automatic void random_row(int hole_percent);
    for (int x = 0; x < W; x++) begin
      if (int'($urandom_range(0, 99)) < hole_percent)
        put_hole(x);
      else if ($urandom_range(0, 1) == 1)
        put_pair(x);
      else
        put_code(x, random_code());
    end
  endfunction

  // Fill runs of holes between two codes, at both lane parities
  function automatic void directed_row();
    int lengths [6] = '{1, 2, 8, 15, 16, 17};
    int x;
    int step;
    int left_code;
    int right_code;

    random_row(10);

    // Start the row with five holes
    for (x = 0; x < 5; x++)
      put_hole(x);
    put_code(5, 100);
    x = 6;

    // Walk the edge steps around the threshold
    for (int length = 0; length < 6; length++) begin
      for (int parity = 0; parity < 2; parity++) begin
        for (int pick = 0; pick < 8; pick++) begin
          case (pick)
            0: step = int'(edge_threshold) - 1;
            1: step = int'(edge_threshold);
            2: step = int'(edge_threshold) + 1;
            3: step = 254;
            default: step = int'($urandom_range(0, 254));
          endcase
          if (step < 0)
            step = 0;
          if (step > 254)
            step = 254;
          left_code  = int'($urandom_range(0, 254 - step));
          right_code = left_code + step;
          if ((pick + parity) % 2 == 1) begin
            right_code = left_code;
            left_code  = left_code + step;
          end

          if (x % 2 != parity)
            put_code(x++, random_code());
          put_code(x++, left_code);
          for (int hole = 0; hole < lengths[length]; hole++)
            put_hole(x++);
          put_code(x++, right_code);
        end
      end
    end

    // Blend every confidence pair on both lanes
    for (int pair = 0; pair < 32; pair++) begin
      int base;

      base = random_code();
      set_colors(x);
      code_l[x] = base;
      code_r[x] = base;
      conf_l[x] = 2'(pair / 8);
      conf_r[x] = 2'((pair / 2) % 4);
      x++;
    end

    // End the row with holes that see nothing to their right
    put_code(2020, 60);
    for (int hole = 2021; hole < 2031; hole++)
      put_hole(hole);
    put_code(2031, 200);
    for (int hole = 2032; hole < W; hole++)
      put_hole(hole);
  endfunction

  // Start a row with more than 16 holes
  function automatic void leading_holes_row();
    random_row(30);
    for (int x = 0; x < 21; x++)
      put_hole(x);
    put_code(21, 77);
  endfunction

  // Per-cycle inputs
  function automatic void drive_idle();
    eye_start     = 1'b0;
    gather_active = cycle <= active_until;
    ahead_valid   = 1'b0;
    ahead_x       = 12'($urandom);
    lane_valid    = 1'b0;
    lane_x        = 11'($urandom);
    for (int i = 0; i < LANES; i++) begin
      disp_now_l[i]     = 8'($urandom);
      disp_now_r[i]     = 8'($urandom);
      disp_ahead_l[i]   = 8'($urandom);
      disp_ahead_r[i]   = 8'($urandom);
      stage4_color_l[i] = 30'($urandom);
      stage4_color_r[i] = 30'($urandom);
      stage4_conf_l[i]  = 2'($urandom);
      stage4_conf_r[i]  = 2'($urandom);
    end
  endfunction

  function automatic void check_outputs();
    if (due_disp.exists(cycle)) begin
      for (int i = 0; i < LANES; i++) begin
        checked_disp++;
        if (int'(stage2_hist_disp[i]) != due_disp[cycle][i]) begin
          errors++;
          $error("merge: cycle %0d pixel %0d: stage2_hist_disp %0d, expected %0d",
                 cycle, due_disp_x[cycle][i], stage2_hist_disp[i], due_disp[cycle][i]);
        end
      end
      due_disp.delete(cycle);
      due_disp_x.delete(cycle);
    end

    if (due_hole.exists(cycle)) begin
      for (int i = 0; i < LANES; i++) begin
        checked_color++;
        if (stage6_hole[i] != due_hole[cycle][i]) begin
          errors++;
          $error("merge: cycle %0d pixel %0d: stage6_hole %0d, expected %0d",
                 cycle, due_color_x[cycle][i], stage6_hole[i], due_hole[cycle][i]);
        end else if (!due_hole[cycle][i] && stage6_color[i] !== due_color[cycle][i]) begin
          errors++;
          $error("merge: cycle %0d pixel %0d: stage6_color %h, expected %h",
                 cycle, due_color_x[cycle][i], stage6_color[i], due_color[cycle][i]);
        end
      end
      due_hole.delete(cycle);
      due_color.delete(cycle);
      due_color_x.delete(cycle);
    end
  endfunction

  task automatic next_cycle();
    @(negedge clk);
    cycle++;
    check_outputs();
    drive_idle();
  endtask

  // Drive one eye row on the sequencer schedule
  task automatic run_row(string name, int idle_after);
    int lane_start;
    int lane_steps;
    int ahead_start;
    int last_step;

    expect_row();
    rows++;

    lane_start  = (LANES == 2) ? 16 : 18;
    lane_steps  = PAIRS;
    ahead_start = (LANES == 2) ? 8 : 2;
    last_step   = lane_start + lane_steps - 1;

    for (int t = 0; t <= last_step + 7; t++) begin
      next_cycle();
      if (t == 0) begin
        active_until  = cycle + last_step + 12;
        gather_active = 1'b1;
        eye_start     = 1'b1;
      end

      // Ahead stream
      if (t >= ahead_start && t <= last_step) begin
        ahead_valid = 1'b1;
        ahead_x     = 12'(LANES * (t - ahead_start));
        for (int i = 0; i < LANES; i++) begin
          int x;

          x = int'(ahead_x) + i;
          if (x < W) begin
            disp_ahead_l[i] = 8'(code_l[x]);
            disp_ahead_r[i] = 8'(code_r[x]);
          end else if (!junk_beyond) begin
            disp_ahead_l[i] = 8'(NO_CODE);
            disp_ahead_r[i] = 8'(NO_CODE);
          end
        end
      end

      // Lanes and their checks
      if (t >= lane_start && t <= last_step) begin
        lane_valid = 1'b1;
        lane_x     = 11'(LANES * (t - lane_start));
        for (int i = 0; i < LANES; i++) begin
          int x;

          x = int'(lane_x) + i;
          disp_now_l[i] = 8'(code_l[x]);
          disp_now_r[i] = 8'(code_r[x]);
          due_disp_x[cycle + 2][i]  = x;
          due_disp[cycle + 2][i]    = want_disp[x];
          due_color_x[cycle + 6][i] = x;
          due_hole[cycle + 6][i]    = want_hole[x];
          due_color[cycle + 6][i]   = want_color[x];
        end
      end

      // Candidates four cycles behind the lanes
      if (t >= lane_start + 4 && t <= last_step + 4) begin
        for (int i = 0; i < LANES; i++) begin
          int x;

          x = LANES * (t - 4 - lane_start) + i;
          stage4_color_l[i] = color_l[x];
          stage4_color_r[i] = color_r[x];
          stage4_conf_l[i]  = conf_l[x];
          stage4_conf_r[i]  = conf_r[x];
        end
      end
    end

    repeat (idle_after)
      next_cycle();

    $display("merge: row %0d (%s, merge_threshold %0d, edge_threshold %0d) driven, %0d errors so far",
             rows, name, merge_threshold, edge_threshold, errors);
  endtask

  task automatic reset_block();
    next_cycle();
    rst = 1'b1;
    repeat (3)
      next_cycle();
    rst = 1'b0;
  endtask

  // Test sequence
  initial begin
    cycle         = 0;
    active_until  = -1;
    errors        = 0;
    rows          = 0;
    junk_beyond   = 1'b0;
    scan_en       = 1'b0;
    rst           = 1'b1;
    drive_idle();

    repeat (4)
      next_cycle();
    rst = 1'b0;

    merge_threshold = 8'd4;
    edge_threshold  = 8'd4;
    directed_row();
    run_row("directed", 0);

    leading_holes_row();
    run_row("leading holes", 30);

    merge_threshold = 8'd0;
    edge_threshold  = 8'd0;
    directed_row();
    run_row("directed", 0);

    merge_threshold = 8'd255;
    edge_threshold  = 8'd255;
    directed_row();
    run_row("directed", 20);

    reset_block();

    merge_threshold = 8'd0;
    edge_threshold  = 8'd255;
    random_row(50);
    run_row("random, half holes", 0);

    merge_threshold = 8'd255;
    edge_threshold  = 8'd0;
    junk_beyond = 1'b1;
    random_row(85);
    run_row("random, junk beyond the row", 0);
    junk_beyond = 1'b0;

    if (LANES == 2) begin
      for (int row = 0; row < 4; row++) begin
        merge_threshold = 8'($urandom_range(0, 40));
        edge_threshold  = 8'($urandom_range(0, 40));
        random_row(int'($urandom_range(5, 95)));
        run_row("random", (row == 1) ? 40 : 0);
      end
    end

    repeat (10)
      next_cycle();

    $display("merge: %0d rows, %0d disparities and %0d colors checked", rows, checked_disp, checked_color);
    $display("merge: holes %0d, filled foreground %0d, background %0d, left only %0d, right only %0d",
             holes_seen, fills[0], fills[1], fills[2], fills[3]);

    // Require every confidence pair to have been blended
    for (int l = 0; l < 4; l++) begin
      for (int r = 0; r < 4; r++) begin
        if (blends[l][r] == 0) begin
          errors++;
          $error("merge: confidence pair L %0d R %0d never blended", l, r);
        end
      end
    end

    if (errors != 0 || checked_disp == 0 || checked_color == 0)
      $fatal(1, "merge: FAIL, %0d errors", errors);
    $display("merge: PASS (LANES=%0d)", LANES);
    $finish;
  end

endmodule
