// Merge and hole fill
module vse_merge
  import vse_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        gather_active,
  input  logic [7:0]  merge_threshold,
  input  logic [7:0]  edge_threshold,
  input  logic        eye_start,
  input  logic        ahead_valid,
  input  logic [11:0] ahead_x,
  input  logic        lane_valid,
  input  logic [10:0] lane_x,
  input  logic [7:0]  disp_now_l       [LANES],
  input  logic [7:0]  disp_ahead_l     [LANES],
  input  logic [7:0]  disp_now_r       [LANES],
  input  logic [7:0]  disp_ahead_r     [LANES],
  input  logic [29:0] stage4_color_l   [LANES],
  input  logic [1:0]  stage4_conf_l    [LANES],
  input  logic [29:0] stage4_color_r   [LANES],
  input  logic [1:0]  stage4_conf_r    [LANES],
  output logic [7:0]  stage2_hist_disp [LANES],
  output logic [29:0] stage6_color     [LANES],
  output logic        stage6_hole      [LANES]
);

  localparam logic [7:0] NO_CODE = 8'd255;

  // In the cycle a pair is in stage 1, entry j holds pixel lane_x + 1 + j.
  // The farthest pixels of the search are still on the ahead stream then.
  localparam int AHEAD_DEPTH = LOOK_AHEAD - 1;
  localparam int TREE_SIZE = 16;

  // Left candidate weight less 8, as size and sign, by [L class][R class]
  localparam logic [3:0] STEP_SIZE [4][4] = '{
    '{4'd0, 4'd3, 4'd5, 4'd6},
    '{4'd3, 4'd0, 4'd3, 4'd5},
    '{4'd5, 4'd3, 4'd0, 4'd3},
    '{4'd6, 4'd5, 4'd3, 4'd0}
  };

  localparam logic STEP_DOWN [4][4] = '{
    '{1'b0, 1'b1, 1'b1, 1'b1},
    '{1'b0, 1'b0, 1'b1, 1'b1},
    '{1'b0, 1'b0, 1'b0, 1'b1},
    '{1'b0, 1'b0, 1'b0, 1'b0}
  };

  // Clock gates
  logic ahead_clk;
  logic lane_clk;

  vse_clock_gate u_ahead_gate (
    .clk         (clk),
    .enable      (gather_active | rst),
    .test_enable (scan_en),
    .gated_clk   (ahead_clk)
  );

  vse_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (gather_active | rst),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // Merge the ahead stream
  logic       stream_solid [LANES];
  logic [7:0] stream_code  [LANES];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      stream_solid[k] = ahead_valid && ahead_x < 12'(ROW_PIXELS) && (disp_ahead_l[k] != NO_CODE || disp_ahead_r[k] != NO_CODE);
      if (disp_ahead_l[k] != NO_CODE && (disp_ahead_r[k] == NO_CODE || disp_ahead_l[k] > disp_ahead_r[k]))
        stream_code[k] = disp_ahead_l[k];
      else
        stream_code[k] = disp_ahead_r[k];
    end
  end

  // Shift the look-ahead window
  logic [7:0] ahead_code  [AHEAD_DEPTH];
  logic       ahead_solid [AHEAD_DEPTH];

  always_ff @(posedge ahead_clk) begin
    for (int j = 0; j < AHEAD_DEPTH - LANES; j++) begin
      ahead_code[j]  <= ahead_code[j + LANES];
      ahead_solid[j] <= ahead_solid[j + LANES];
    end
    for (int k = 0; k < LANES; k++) begin
      ahead_code[AHEAD_DEPTH - LANES + k]  <= stream_code[k];
      ahead_solid[AHEAD_DEPTH - LANES + k] <= stream_solid[k];
    end
  end

  // Merge the lane pixels
  logic       now_solid     [LANES];
  logic [7:0] now_code      [LANES];
  logic       now_blend     [LANES];
  logic       now_take_left [LANES];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic has_l;
      logic has_r;
      logic left_above;
      logic right_above;

      has_l       = disp_now_l[i] != NO_CODE;
      has_r       = disp_now_r[i] != NO_CODE;
      left_above  = {1'b0, disp_now_l[i]} > {1'b0, disp_now_r[i]} + {1'b0, merge_threshold};
      right_above = {1'b0, disp_now_r[i]} > {1'b0, disp_now_l[i]} + {1'b0, merge_threshold};

      now_solid[i]     = has_l || has_r;
      now_take_left[i] = has_l && (!has_r || disp_now_l[i] > disp_now_r[i]);
      now_code[i]      = now_take_left[i] ? disp_now_l[i] : disp_now_r[i];
      now_blend[i]     = has_l && has_r && !left_above && !right_above;
    end
  end

  // Find the first merged pixel to the right
  logic       right_found [LANES];
  logic [7:0] right_code  [LANES];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic       node_found [TREE_SIZE];
      logic [7:0] node_code  [TREE_SIZE];
      logic       far_found;
      logic [7:0] far_code;

      // Reduce the window part as a tree, nearest pixel first
      for (int j = 0; j < TREE_SIZE; j++) begin
        node_found[j] = 1'b0;
        node_code[j]  = '0;
      end
      for (int j = i; j < AHEAD_DEPTH; j++) begin
        node_found[j - i] = ahead_solid[j];
        node_code[j - i]  = ahead_code[j];
      end
      for (int width = TREE_SIZE / 2; width >= 1; width = width / 2) begin
        for (int n = 0; n < width; n++) begin
          node_code[n]  = node_found[2 * n] ? node_code[2 * n] : node_code[2 * n + 1];
          node_found[n] = node_found[2 * n] || node_found[2 * n + 1];
        end
      end

      // Pick from the stream last because its merge arrives late
      far_found = 1'b0;
      far_code  = '0;
      for (int k = i; k >= 0; k--) begin
        if (stream_solid[k]) begin
          far_found = 1'b1;
          far_code  = stream_code[k];
        end
      end

      right_found[i] = node_found[0] || far_found;
      right_code[i]  = node_found[0] ? node_code[0] : far_code;
    end
  end

  // Stage 1 registers
  logic       stage1_valid;
  logic       stage1_solid       [LANES];
  logic [7:0] stage1_code        [LANES];
  logic       stage1_blend       [LANES];
  logic       stage1_take_left   [LANES];
  logic       stage1_right_found [LANES];
  logic [7:0] stage1_right_code  [LANES];

  always_ff @(posedge clk) begin
    if (rst)
      stage1_valid <= 1'b0;
    else
      stage1_valid <= lane_valid;
  end

  always_ff @(posedge lane_clk) begin
    for (int i = 0; i < LANES; i++) begin
      stage1_solid[i]       <= now_solid[i];
      stage1_code[i]        <= now_code[i];
      stage1_blend[i]       <= now_blend[i];
      stage1_take_left[i]   <= now_take_left[i];
      stage1_right_found[i] <= right_found[i];
      stage1_right_code[i]  <= right_code[i];
    end
  end

  // Track the nearest merged pixel on the left
  logic       left_valid;
  logic [7:0] left_code;
  logic       left_found [LANES + 1];
  logic [7:0] left_seen  [LANES + 1];

  always_comb begin
    left_found[0] = left_valid;
    left_seen[0]  = left_code;
    for (int i = 0; i < LANES; i++) begin
      left_found[i + 1] = left_found[i] || stage1_solid[i];
      left_seen[i + 1]  = stage1_solid[i] ? stage1_code[i] : left_seen[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || eye_start)
      left_valid <= 1'b0;
    else if (stage1_valid)
      left_valid <= left_found[LANES];
  end

  always_ff @(posedge lane_clk) begin
    if (stage1_valid)
      left_code <= left_seen[LANES];
  end

  // Edge test and fill disparity
  logic [7:0] fill_code [LANES];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic [7:0] left;
      logic [7:0] right;
      logic       right_higher;
      logic       right_above;
      logic       left_above;
      logic       object_edge;

      left  = left_seen[i];
      right = stage1_right_code[i];

      // Compare each side with the other plus the threshold to stay one adder deep
      right_higher = right > left;
      right_above  = {1'b0, right} > {1'b0, left} + {1'b0, edge_threshold};
      left_above   = {1'b0, left} > {1'b0, right} + {1'b0, edge_threshold};
      object_edge  = right_above || left_above;

      // Take the foreground at an edge, else the background
      if (left_found[i] && stage1_right_found[i])
        fill_code[i] = (right_higher == object_edge) ? right : left;
      else if (left_found[i])
        fill_code[i] = left;
      else if (stage1_right_found[i])
        fill_code[i] = right;
      else
        fill_code[i] = '0;
    end
  end

  // Stage 2 registers
  logic stage2_hole      [LANES];
  logic stage2_blend     [LANES];
  logic stage2_take_left [LANES];

  always_ff @(posedge lane_clk) begin
    for (int i = 0; i < LANES; i++) begin
      stage2_hist_disp[i] <= stage1_solid[i] ? stage1_code[i] : fill_code[i];
      stage2_hole[i]      <= !stage1_solid[i];
      stage2_blend[i]     <= stage1_blend[i];
      stage2_take_left[i] <= stage1_take_left[i];
    end
  end

  // Carry the decision to the candidates
  logic stage3_hole      [LANES];
  logic stage3_blend     [LANES];
  logic stage3_take_left [LANES];
  logic stage4_hole      [LANES];
  logic stage4_blend     [LANES];
  logic stage4_take_left [LANES];

  always_ff @(posedge lane_clk) begin
    for (int i = 0; i < LANES; i++) begin
      stage3_hole[i]      <= stage2_hole[i];
      stage3_blend[i]     <= stage2_blend[i];
      stage3_take_left[i] <= stage2_take_left[i];
      stage4_hole[i]      <= stage3_hole[i];
      stage4_blend[i]     <= stage3_blend[i];
      stage4_take_left[i] <= stage3_take_left[i];
    end
  end

  // Select the blend step
  logic [3:0] step_size [LANES];
  logic       step_down [LANES];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      if (stage4_blend[i]) begin
        step_size[i] = STEP_SIZE[stage4_conf_l[i]][stage4_conf_r[i]];
        step_down[i] = STEP_DOWN[stage4_conf_l[i]][stage4_conf_r[i]];
      end else begin
        step_size[i] = 4'd8;
        step_down[i] = !stage4_take_left[i];
      end
    end
  end

  // Split the blend into 8 * (CL + CR + 1), which carries the rounding, and a
  // step of wL - 8 times (CL - CR). A single candidate takes a step of 8
  // towards itself, which gives 16 * C.
  logic [10:0] pair_sum  [LANES][3];
  logic [13:0] step_term [LANES][3];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int c = 0; c < 3; c++) begin
        logic [13:0] left;
        logic [13:0] right;
        logic [13:0] toward;
        logic [13:0] major;
        logic [13:0] minor;

        left  = {4'd0, stage4_color_l[i][10 * c +: 10]};
        right = {4'd0, stage4_color_r[i][10 * c +: 10]};

        pair_sum[i][c] = left[10:0] + right[10:0] + 11'd1;
        toward         = step_down[i] ? right - left : left - right;

        // Build each step size (0, 3, 5, 6 or 8) from two shifted terms
        if (step_size[i][3])
          major = toward << 3;
        else if (step_size[i][2])
          major = toward << 2;
        else if (step_size[i][1])
          major = toward << 1;
        else
          major = '0;

        if (step_size[i][2] && step_size[i][1])
          minor = toward << 1;
        else if (step_size[i][0])
          minor = toward;
        else
          minor = '0;

        step_term[i][c] = major + minor;
      end
    end
  end

  // Stage 5 registers
  logic [10:0] stage5_pair_sum  [LANES][3];
  logic [13:0] stage5_step_term [LANES][3];
  logic        stage5_hole      [LANES];

  always_ff @(posedge lane_clk) begin
    for (int i = 0; i < LANES; i++) begin
      stage5_pair_sum[i]  <= pair_sum[i];
      stage5_step_term[i] <= step_term[i];
      stage5_hole[i]      <= stage4_hole[i];
    end
  end

  // Add the blend terms and round
  logic [14:0] blend_sum [LANES][3];

  always_comb begin
    for (int i = 0; i < LANES; i++)
      for (int c = 0; c < 3; c++)
        blend_sum[i][c] = {1'b0, stage5_pair_sum[i][c], 3'd0} + {stage5_step_term[i][c][13], stage5_step_term[i][c]};
  end

  // Stage 6 registers
  always_ff @(posedge lane_clk) begin
    for (int i = 0; i < LANES; i++) begin
      for (int c = 0; c < 3; c++)
        stage6_color[i][10 * c +: 10] <= blend_sum[i][c][13:4];
      stage6_hole[i] <= stage5_hole[i];
    end
  end

endmodule
