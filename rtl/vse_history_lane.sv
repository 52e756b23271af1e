// History lane
module vse_history_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        gather_active,
  input  logic        eye_start,
  input  logic [5:0]  start_scale,
  input  logic [11:0] start_offset,
  input  logic [1:0]  start_weight,
  input  logic [10:0] lane_x,
  input  logic        history_on,
  input  logic [7:0]  stage2_hist_disp,
  input  logic [29:0] stage6_color,
  input  logic        stage6_hole,
  input  logic [29:0] pixels [48],
  output logic [7:0]  stage3_base,
  output logic [29:0] result
);

  // Clock the lane only while the gather runs
  logic lane_clk;

  vse_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (gather_active | rst),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // Keep a copy of K and H in each lane to avoid a long fan-out
  logic [5:0]  scale;
  logic [11:0] offset;

  always_ff @(posedge lane_clk) begin
    if (eye_start) begin
      scale <= start_scale;
      offset <= start_offset;
    end
  end

  // Add H to the even pixel (stage 1)
  logic [10:0] pixel_x;
  logic [12:0] stage1_position;
  logic        stage1_odd;

  assign pixel_x = lane_x + 11'(LANE);

  always_ff @(posedge lane_clk) begin
    stage1_position <= {2'b00, pixel_x[10:1], 1'b0} + {offset[11], offset};
    stage1_odd <= pixel_x[0];
  end

  // Clamp the window base to 0..250 (stage 2)
  logic [12:0] window_position;
  logic [9:0]  window_word;
  logic [12:0] stage2_position;
  logic [7:0]  stage2_base;

  assign window_position = stage1_position - 13'd16;
  assign window_word = window_position[12:3];

  always_ff @(posedge lane_clk) begin
    stage2_position <= stage1_position + {12'd0, stage1_odd};
    stage2_base <= window_word[9] ? 8'd0 : (window_word[8:0] > 9'd250) ? 8'd250 : window_word[7:0];
  end

  // Scale the disparity (stage 3)
  logic signed [5:0]  signed_scale;
  logic signed [8:0]  disparity;
  logic signed [14:0] rounded;
  logic [6:0]         stage3_shift;

  assign signed_scale = scale;
  assign disparity = {1'b0, stage2_hist_disp};
  assign rounded = signed_scale * disparity + 15'sd64;

  // Mark positions within 16 pixels of either end, where j may clamp
  logic signed [12:0] position;
  logic [5:0]         stage3_local;
  logic [5:0]         stage3_low;
  logic [5:0]         stage3_high;
  logic               stage3_below;
  logic               stage3_near_below;
  logic               stage3_above;
  logic               stage3_near_above;

  assign position = stage2_position;

  always_ff @(posedge lane_clk) begin
    stage3_shift <= rounded[13:7];
    stage3_base <= stage2_base;
    stage3_local <= stage2_position[5:0] - {stage2_base[2:0], 3'b000};
    stage3_low <= stage2_position[5:0];
    stage3_high <= stage2_position[5:0] + 6'd1;
    stage3_below <= position < -13'sd16;
    stage3_near_below <= position >= -13'sd16 && position < 13'sd16;
    stage3_above <= position > 13'sd2062;
    stage3_near_above <= position > 13'sd2030 && position <= 13'sd2062;
  end

  // Place j in the window (stage 4)
  logic [6:0] step;
  logic [6:0] low_sum;
  logic [6:0] high_sum;
  logic [5:0] window_index;
  logic       below;
  logic       above;
  logic [5:0] stage4_index;
  logic [1:0] stage4_fraction;

  assign step = {{2{stage3_shift[6]}}, stage3_shift[6:2]};
  assign low_sum = {stage3_low[5], stage3_low} + step;
  assign high_sum = {stage3_high[5], stage3_high} + step;
  assign below = stage3_below || (stage3_near_below && low_sum[6]);
  assign above = stage3_above || (stage3_near_above && !high_sum[6]);
  assign window_index = stage3_local + step[5:0];

  // A clamped j reads one pixel for both taps, so a zero fraction stands in for the second tap
  always_ff @(posedge lane_clk) begin
    stage4_index <= below ? 6'd0 : above ? 6'd47 : window_index;
    stage4_fraction <= (below || above) ? 2'd0 : stage3_shift[1:0];
  end

  // Select both taps (stage 5)
  logic [29:0] padded [64];
  logic [5:0]  far_index;
  logic [29:0] stage5_near;
  logic [29:0] stage5_far;
  logic [1:0]  stage5_fraction;

  for (genvar pixel = 0; pixel < 64; pixel++) begin : g_padded
    if (pixel < 48) begin : g_window
      assign padded[pixel] = pixels[pixel];
    end else begin : g_beyond
      assign padded[pixel] = '0;
    end
  end

  assign far_index = stage4_index + 6'd1;

  always_ff @(posedge lane_clk) begin
    stage5_near <= padded[stage4_index];
    stage5_far <= padded[far_index];
    stage5_fraction <= stage4_fraction;
  end

  // Split (4 - f) * a + f * b into two terms, which leaves stage 7 a single adder (stage 6)
  logic [10:0] pair_sum [3];
  logic [11:0] stage6_first  [3];
  logic [11:0] stage6_second [3];

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      pair_sum[channel] = {1'b0, stage5_near[10*channel +: 10]} + {1'b0, stage5_far[10*channel +: 10]};
    end
  end

  always_ff @(posedge lane_clk) begin
    for (int channel = 0; channel < 3; channel++) begin
      case (stage5_fraction)
        2'd0: begin
          stage6_first[channel] <= {1'b0, stage5_near[10*channel +: 10], 1'b0};
          stage6_second[channel] <= {1'b0, stage5_near[10*channel +: 10], 1'b0};
        end
        2'd1: begin
          stage6_first[channel] <= {1'b0, pair_sum[channel]};
          stage6_second[channel] <= {1'b0, stage5_near[10*channel +: 10], 1'b0};
        end
        2'd2: begin
          stage6_first[channel] <= {1'b0, pair_sum[channel]};
          stage6_second[channel] <= {1'b0, pair_sum[channel]};
        end
        default: begin
          stage6_first[channel] <= {1'b0, pair_sum[channel]};
          stage6_second[channel] <= {1'b0, stage5_far[10*channel +: 10], 1'b0};
        end
      endcase
    end
  end

  // Round the taps and fill holes (stage 7)
  logic [12:0] tap_sum [3];
  logic [9:0]  past [3];
  logic [9:0]  now  [3];
  logic [9:0]  stage7_now  [3];
  logic [9:0]  stage7_past [3];

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      tap_sum[channel] = {1'b0, stage6_first[channel]} + {1'b0, stage6_second[channel]} + 13'd2;
      past[channel] = tap_sum[channel][11:2];
      now[channel] = stage6_hole ? past[channel] : stage6_color[10*channel +: 10];
    end
  end

  // With history off both terms carry the pass-through value, so the blend returns it
  always_ff @(posedge lane_clk) begin
    for (int channel = 0; channel < 3; channel++) begin
      if (history_on) begin
        stage7_now[channel] <= now[channel];
        stage7_past[channel] <= past[channel];
      end else begin
        stage7_now[channel] <= stage6_hole ? 10'd0 : stage6_color[10*channel +: 10];
        stage7_past[channel] <= stage6_hole ? 10'd0 : stage6_color[10*channel +: 10];
      end
    end
  end

  // Hold the frame's history weight one-hot, one copy for each color
  // The weight changes only between frames, so stage 8 selects among sums
  // formed in parallel and decodes nothing.
  logic [3:0] weight_select [3];

  always_ff @(posedge lane_clk) begin
    if (eye_start) begin
      for (int channel = 0; channel < 3; channel++) begin
        weight_select[channel] <= 4'b0001 << start_weight;
      end
    end
  end

  // Blend with the history value (stage 8)
  // The selects of field values 0 to 3 stand for w = 4, 8, 2 and 0.
  logic [14:0] blend_4 [3];
  logic [14:0] blend_2 [3];
  logic [10:0] blend_8 [3];

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      blend_4[channel] = {2'b00, stage7_now[channel], 3'b000} + {3'b000, stage7_now[channel], 2'b00}
                       + {3'b000, stage7_past[channel], 2'b00} + 15'd8;
      blend_2[channel] = {1'b0, stage7_now[channel], 4'b0000} - {4'b0000, stage7_now[channel], 1'b0}
                       + {4'b0000, stage7_past[channel], 1'b0} + 15'd8;
      blend_8[channel] = {1'b0, stage7_now[channel]} + {1'b0, stage7_past[channel]} + 11'd1;
      result[10*channel +: 10] = ({10{weight_select[channel][0]}} & blend_4[channel][13:4])
                               | ({10{weight_select[channel][1]}} & blend_8[channel][10:1])
                               | ({10{weight_select[channel][2]}} & blend_2[channel][13:4])
                               | ({10{weight_select[channel][3]}} & stage7_now[channel]);
    end
  end

endmodule
