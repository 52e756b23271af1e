// Candidate lane
module vse_cam_gather_lane #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic [7:0]   gain,
  input  logic [7:0]   disp,
  input  logic [6:0]   lane_offset,
  input  logic [255:0] window [10],
  output logic [29:0]  stage4_color,
  output logic [1:0]   stage4_conf
);

  // Stage 1: source position
  // The pixel's place in the window, less one, rides in the multiplier's
  // addend as whole pixels (bits 17:9), so bits 17:9 of the sum give tap 0
  // relative to the window and bits 8:7 give the phase.
  localparam logic signed [17:0] BIAS = 18'(64 + (LANE - 1) * 512);

  logic signed [17:0] source;
  logic signed [8:0]  stage1_position;
  logic [1:0]         stage1_phase;

  assign source = $signed(gain) * $signed({1'b0, disp}) + $signed({2'b00, lane_offset, 9'd0}) + BIAS;

  always_ff @(posedge clk) begin
    stage1_position <= source[17:9];
    stage1_phase    <= source[8:7];
  end

  // Stage 2: pick the seven pixels that hold the taps
  // The window is clamped to the row, so clamping a tap to the window is the
  // same as clamping it to the row. Taps start at most three pixels into a
  // group, so the eighth pixel is never needed.
  logic [4:0]   group;
  logic [19:0]  group_hot;
  logic [127:0] quad [21];
  logic [223:0] group_pixels;

  always_comb begin
    if (stage1_position < 0)
      group = 5'd0;
    else if (stage1_position > 9'sd76)
      group = 5'd19;
    else
      group = 5'(stage1_position[6:2]);

    for (int j = 0; j < 20; j++)
      group_hot[j] = group == 5'(j);
  end

  always_comb begin
    for (int j = 0; j < 20; j++)
      quad[j] = window[j / 2][128 * (j % 2) +: 128];
    quad[20] = '0;

    group_pixels = '0;
    for (int j = 0; j < 20; j++)
      group_pixels = group_pixels | ({224{group_hot[j]}} & {quad[j + 1][95:0], quad[j]});
  end

  // Place each tap among the seven pixels
  logic signed [9:0] tap_position [4];
  logic [2:0]        tap_place    [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      tap_position[k] = 10'(stage1_position) + 10'(k);
      if (tap_position[k] < 0)
        tap_position[k] = '0;
      else if (tap_position[k] > 10'sd79)
        tap_position[k] = 10'sd79;
      tap_place[k] = 3'(tap_position[k] - 10'(4 * group));
    end
  end

  // Mirror phase 3 onto phase 1
  // The outer taps (w0, w3) can sit anywhere in the seven pixels, the inner
  // taps (w1, w2) in the first six.
  logic         mirror;
  logic [223:0] stage2_pixels;
  logic [6:0]   stage2_outer [2];
  logic [5:0]   stage2_inner [2];
  logic [1:0]   stage2_phase;
  logic         stage2_mirror;

  assign mirror = stage1_phase == 2'd3;

  always_ff @(posedge clk) begin
    stage2_pixels   <= group_pixels;
    stage2_outer[0] <= 7'd1 << tap_place[mirror ? 3 : 0];
    stage2_inner[0] <= 6'd1 << tap_place[mirror ? 2 : 1];
    stage2_inner[1] <= 6'd1 << tap_place[mirror ? 1 : 2];
    stage2_outer[1] <= 7'd1 << tap_place[mirror ? 0 : 3];
    stage2_phase    <= mirror ? 2'd1 : stage1_phase;
    stage2_mirror   <= mirror;
  end

  // Stage 3: select the taps
  logic [31:0] tap [4];

  always_comb begin
    tap = '{default: '0};
    for (int j = 0; j < 7; j++) begin
      tap[0] = tap[0] | ({32{stage2_outer[0][j]}} & stage2_pixels[32 * j +: 32]);
      tap[3] = tap[3] | ({32{stage2_outer[1][j]}} & stage2_pixels[32 * j +: 32]);
    end
    for (int j = 0; j < 6; j++) begin
      tap[1] = tap[1] | ({32{stage2_inner[0][j]}} & stage2_pixels[32 * j +: 32]);
      tap[2] = tap[2] | ({32{stage2_inner[1][j]}} & stage2_pixels[32 * j +: 32]);
    end
  end

  // Sum the taps in two halves by shift and add
  // Phase 1 is -11, 111, 30, -2 and phase 2 is -8, 72, 72, -8. The right
  // half takes the rounding constant of rnd7.
  logic               phase_zero;
  logic               phase_near;
  logic               phase_half;
  logic signed [17:0] a;
  logic signed [17:0] b;
  logic signed [17:0] c;
  logic signed [17:0] d;
  logic signed [17:0] left  [3];
  logic signed [17:0] right [3];
  logic signed [16:0] stage3_left  [3];
  logic signed [16:0] stage3_right [3];
  logic [1:0]         stage3_conf;

  assign phase_zero = stage2_phase == 2'd0;
  assign phase_near = stage2_phase == 2'd1;
  assign phase_half = stage2_phase == 2'd2;

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      a = $signed({8'd0, tap[0][10 * channel +: 10]});
      b = $signed({8'd0, tap[1][10 * channel +: 10]});
      c = $signed({8'd0, tap[2][10 * channel +: 10]});
      d = $signed({8'd0, tap[3][10 * channel +: 10]});

      left[channel] = (phase_half ? b <<< 6 : b <<< 7)
                    + (phase_half ? b <<< 3 : 18'sd0)
                    - (phase_near ? b <<< 4 : 18'sd0)
                    - (phase_near ? b : 18'sd0)
                    - (phase_zero ? 18'sd0 : a <<< 3)
                    - (phase_near ? a <<< 1 : 18'sd0)
                    - (phase_near ? a : 18'sd0);

      right[channel] = (phase_near ? c <<< 5 : 18'sd0)
                     + (phase_half ? c <<< 6 : 18'sd0)
                     + (phase_half ? c <<< 3 : 18'sd0)
                     - (phase_near ? c <<< 1 : 18'sd0)
                     - (phase_near ? d <<< 1 : 18'sd0)
                     - (phase_half ? d <<< 3 : 18'sd0)
                     + 18'sd64;
    end
  end

  // Keep bits 17:1 of both halves
  // The right half is always even, so bit 0 of the left half can never carry
  // into the rounded result.
  always_ff @(posedge clk) begin
    for (int channel = 0; channel < 3; channel++) begin
      stage3_left[channel]  <= left[channel][17:1];
      stage3_right[channel] <= right[channel][17:1];
    end
    stage3_conf <= stage2_mirror ? tap[2][31:30] : tap[1][31:30];
  end

  // Stage 4: finish the sum, round and saturate
  logic signed [17:0] total [3];
  logic signed [11:0] level [3];
  logic [29:0]        color;

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      total[channel] = 18'(stage3_left[channel]) + 18'(stage3_right[channel]);
      level[channel] = 12'(total[channel] >>> 6);
      if (level[channel] < 0)
        color[10 * channel +: 10] = '0;
      else if (level[channel] > 12'sd1023)
        color[10 * channel +: 10] = '1;
      else
        color[10 * channel +: 10] = level[channel][9:0];
    end
  end

  always_ff @(posedge clk) begin
    stage4_color <= color;
    stage4_conf  <= stage3_conf;
  end

endmodule
