// History stream packer
module vse_history_stream #(
  parameter int CLOCK_GATING = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic         in_sol,
  input  logic         in_eye,
  input  logic [10:0]  in_row,
  input  logic [59:0]  in_data,
  input  logic         accepted,
  input  logic         accepted_eye,
  input  logic [10:0]  accepted_row,
  input  logic [3:0]   accepted_seq,
  output logic         busy,
  output logic         close,
  output logic         close_eye,
  output logic [3:0]   close_seq,
  output logic         close_complete,
  output logic [1:0]   buf_wr_en,
  output logic [7:0]   buf_wr_addr,
  output logic [255:0] buf_wr_data,
  output logic         err_short,
  output logic         err_long,
  output logic         err_late,
  output logic         err_stray
);

  // Track the outstanding request
  logic        outstanding;
  logic        stream_eye;
  logic [10:0] stream_row;
  logic [3:0]  stream_seq;
  logic        got_sol;
  logic [10:0] beat_count;
  logic [10:0] timer;

  // Classify the beat, taking an acceptance in the same cycle first
  logic       active;
  logic       started;
  logic       full;
  logic       deadline;
  logic       tag_match;
  logic       take_first;
  logic       take_next;
  logic       short_row;
  logic       long_row;
  logic       complete;
  logic       late;
  logic       stray;
  logic [9:0] beat_index;

  assign active = outstanding || accepted;
  assign started = outstanding && got_sol;
  assign full = started && beat_count[10];
  assign tag_match = in_eye == stream_eye && in_row == stream_row;
  assign take_first = active && !started && in_valid && in_sol && tag_match;
  assign take_next = started && !full && in_valid && !in_sol;
  assign short_row = started && !full && in_valid && in_sol;
  assign long_row = full && in_valid && !in_sol;
  assign complete = full && !long_row;

  // The timer wraps to zero in the deadline cycle, 2,048 cycles after acceptance
  assign deadline = outstanding && timer == 11'd0;
  assign late = deadline && !full && !short_row && !(take_next && beat_count == 11'd1023);

  assign stray = in_valid && !take_first && !take_next && !short_row && !long_row;
  assign close = short_row || long_row || complete || late;
  assign close_eye = stream_eye;
  assign close_seq = stream_seq;
  assign close_complete = complete;
  assign busy = outstanding;

  // Clock the request state, the packer and the buffer writes while a row streams
  // A late close can end the request in the cycle of a fourth beat, and the
  // write enable must still clear in the next cycle.
  logic stream_clk;

  if (CLOCK_GATING != 0) begin : g_stream_gate
    vse_clock_gate u_stream_gate (
      .clk         (clk),
      .enable      (outstanding | accepted | buf_wr_en[0] | buf_wr_en[1] | rst),
      .test_enable (scan_en),
      .gated_clk   (stream_clk)
    );
  end else begin : g_stream_free
    assign stream_clk = clk;
  end

  always_ff @(posedge stream_clk) begin
    if (rst) begin
      outstanding <= 1'b0;
      got_sol <= 1'b0;
      beat_count <= '0;
      timer <= '0;
    end else begin
      if (accepted) begin
        outstanding <= 1'b1;
        got_sol <= 1'b0;
        timer <= 11'd1;
      end else if (outstanding) begin
        timer <= timer + 11'd1;
      end

      if (take_first) begin
        got_sol <= 1'b1;
        beat_count <= 11'd1;
      end else if (take_next) begin
        beat_count <= beat_count + 11'd1;
      end

      if (close) begin
        outstanding <= 1'b0;
        got_sol <= 1'b0;
      end
    end
  end

  // Follow the request fields while idle, so the tag already holds the
  // accepted request in the acceptance cycle and the compare runs flop to flop
  always_ff @(posedge clk) begin
    if (!outstanding) begin
      stream_eye <= accepted_eye;
      stream_row <= accepted_row;
      stream_seq <= accepted_seq;
    end
  end

  // Pack four beats into one word, the oldest beat in the low bits
  logic [239:0] pack;

  always_ff @(posedge stream_clk) begin
    if (in_valid) begin
      pack <= {in_data, pack[239:60]};
    end
  end

  // Write the word in the cycle after its fourth beat
  assign beat_index = take_first ? 10'd0 : beat_count[9:0];

  always_ff @(posedge stream_clk) begin
    if (rst) begin
      buf_wr_en <= '0;
    end else begin
      buf_wr_en[0] <= (take_first || take_next) && beat_index[1:0] == 2'd3 && !stream_eye;
      buf_wr_en[1] <= (take_first || take_next) && beat_index[1:0] == 2'd3 && stream_eye;
    end
  end

  always_ff @(posedge stream_clk) begin
    buf_wr_addr <= beat_index[9:2];
  end

  assign buf_wr_data = {16'h0000, pack};

  // Register the error pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      err_short <= 1'b0;
      err_long <= 1'b0;
      err_late <= 1'b0;
      err_stray <= 1'b0;
    end else begin
      err_short <= short_row;
      err_long <= long_row;
      err_late <= late;
      err_stray <= stray;
    end
  end

endmodule
