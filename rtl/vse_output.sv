// Eye output register
module vse_output #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        gather_active,
  input  logic        lane_valid,
  input  logic [10:0] lane_x,
  input  logic        row_right,
  input  logic        row_sof,
  input  logic [10:0] row_number,
  input  logic [29:0] result [LANES],
  output logic        stage3_valid,
  output logic        out_valid,
  output logic        out_right,
  output logic        out_sol,
  output logic        out_sof,
  output logic [10:0] out_row,
  output logic [59:0] out_data,
  output logic        eye_done
);

  // With one lane the odd pixel closes each beat
  localparam logic [10:0] FIRST_X = (LANES == 2) ? 11'd0 : 11'd1;
  localparam logic [10:0] LAST_X = (LANES == 2) ? 11'd2046 : 11'd2047;

  logic lane_beat;

  assign lane_beat = (LANES == 2) || lane_x[0];

  // Carry the beat flags through stages 1 to 7
  typedef struct packed {
    logic valid;
    logic beat;
    logic first;
    logic last;
  } flags_t;

  flags_t lane_flags;
  flags_t stage1_flags;
  flags_t stage2_flags;
  flags_t stage3_flags;
  flags_t stage4_flags;
  flags_t stage5_flags;
  flags_t stage6_flags;
  flags_t stage7_flags;

  assign lane_flags.valid = lane_valid;
  assign lane_flags.beat = lane_valid && lane_beat;
  assign lane_flags.first = lane_valid && lane_x == FIRST_X;
  assign lane_flags.last = lane_valid && lane_x == LAST_X;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_flags <= '0;
      stage2_flags <= '0;
      stage3_flags <= '0;
      stage4_flags <= '0;
      stage5_flags <= '0;
      stage6_flags <= '0;
      stage7_flags <= '0;
    end else begin
      stage1_flags <= lane_flags;
      stage2_flags <= stage1_flags;
      stage3_flags <= stage2_flags;
      stage4_flags <= stage3_flags;
      stage5_flags <= stage4_flags;
      stage6_flags <= stage5_flags;
      stage7_flags <= stage6_flags;
    end
  end

  assign stage3_valid = stage3_flags.valid;

  // Load the output register (stage 8)
  logic        stage8_valid;
  logic        stage8_right;
  logic        stage8_sol;
  logic        stage8_sof;
  logic        stage8_done;
  logic [10:0] stage8_row;
  logic [59:0] stage8_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage8_valid <= 1'b0;
      stage8_right <= 1'b0;
      stage8_sol <= 1'b0;
      stage8_sof <= 1'b0;
      stage8_done <= 1'b0;
    end else begin
      stage8_valid <= stage7_flags.beat;
      stage8_right <= row_right;
      stage8_sol <= stage7_flags.beat && stage7_flags.first;
      stage8_sof <= stage7_flags.beat && stage7_flags.first && row_sof;
      stage8_done <= stage7_flags.beat && stage7_flags.last;
    end
  end

  // Clock the data only while the gather runs
  logic output_clk;

  vse_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (gather_active | rst),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (stage7_flags.beat) begin
      stage8_row <= row_number;
    end
  end

  if (LANES == 2) begin : g_two
    always_ff @(posedge output_clk) begin
      if (stage7_flags.beat) begin
        stage8_data <= {result[1], result[0]};
      end
    end
  end else begin : g_one
    // Hold the even pixel for one cycle
    logic [29:0] even_pixel;

    always_ff @(posedge output_clk) begin
      if (stage7_flags.valid && !stage7_flags.beat) begin
        even_pixel <= result[0];
      end
      if (stage7_flags.beat) begin
        stage8_data <= {result[0], even_pixel};
      end
    end
  end

  assign out_valid = stage8_valid;
  assign out_right = stage8_right;
  assign out_sol = stage8_sol;
  assign out_sof = stage8_sof;
  assign out_row = stage8_row;
  assign out_data = stage8_data;
  assign eye_done = stage8_done;

endmodule
