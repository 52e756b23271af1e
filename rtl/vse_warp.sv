// Warp onto both eye grids
module vse_warp #(
  parameter int CLOCK_GATING = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         gain_load,
  input  logic [7:0]   gain_l,
  input  logic [7:0]   gain_r,
  input  logic         row_restart,
  input  logic         pixel_valid,
  input  logic         pixel_first,
  input  logic         pixel_last,
  input  logic [10:0]  pixel_x,
  input  logic [7:0]   pixel_code,
  input  logic         pixel_parity,
  output logic [1:0]   disp_wr_en,
  output logic [7:0]   disp_wr_addr,
  output logic [127:0] disp_wr_data,
  output logic         done
);

  // Multiply stage
  logic        mul_valid;
  logic        mul_first;
  logic        mul_last;
  logic [10:0] mul_x;
  logic [7:0]  mul_code;
  logic        mul_parity;

  always_ff @(posedge clk) begin
    if (rst)
      mul_valid <= 1'b0;
    else
      mul_valid <= pixel_valid;
  end

  always_ff @(posedge clk) begin
    mul_first  <= pixel_first;
    mul_last   <= pixel_last;
    mul_x      <= pixel_x;
    mul_code   <= pixel_code;
    mul_parity <= pixel_parity;
  end

  // Position stage
  logic        pos_valid;
  logic        pos_first;
  logic        pos_last;
  logic        pos_has_code;
  logic [10:0] pos_x;
  logic [7:0]  pos_code;
  logic        pos_parity;

  always_ff @(posedge clk) begin
    if (rst)
      pos_valid <= 1'b0;
    else
      pos_valid <= mul_valid && !row_restart;
  end

  always_ff @(posedge clk) begin
    pos_first    <= mul_first;
    pos_last     <= mul_last;
    pos_has_code <= mul_code != 8'hFF;
    pos_x        <= mul_x;
    pos_code     <= mul_code;
    pos_parity   <= mul_parity;
  end

  // Window stage
  logic       win_valid;
  logic       win_last;
  logic [7:0] win_code;

  always_ff @(posedge clk) begin
    if (rst)
      win_valid <= 1'b0;
    else
      win_valid <= pos_valid && !row_restart;
  end

  always_ff @(posedge clk) begin
    win_last <= pos_last;
    win_code <= pos_code;
  end

  // Take the buffer parity from the first pixel of the row
  logic write_parity;

  always_ff @(posedge clk) begin
    if (pos_valid && pos_first)
      write_parity <= pos_parity;
  end

  // Eye windows
  logic         flush_take_l;
  logic         flush_take_r;
  logic         take_l;
  logic         take_r;
  logic         base_done_l;
  logic         base_done_r;
  logic         pending_valid_l;
  logic         pending_valid_r;
  logic         pending_load_l;
  logic         pending_load_r;
  logic [6:0]   pending_word_l;
  logic [6:0]   pending_word_r;
  logic [127:0] pending_data_l;
  logic [127:0] pending_data_r;

  vse_warp_eye u_eye_l (
    .clk           (clk),
    .rst           (rst),
    .gain_load     (gain_load),
    .gain_in       (gain_l),
    .row_restart   (row_restart),
    .mul_x         (mul_x),
    .mul_code      (mul_code),
    .pos_valid     (pos_valid),
    .pos_first     (pos_first),
    .pos_has_code  (pos_has_code),
    .pos_x         (pos_x),
    .win_code      (win_code),
    .flush_take    (flush_take_l),
    .pending_take  (take_l),
    .base_done     (base_done_l),
    .pending_valid (pending_valid_l),
    .pending_load  (pending_load_l),
    .pending_word  (pending_word_l),
    .pending_data  (pending_data_l)
  );

  vse_warp_eye u_eye_r (
    .clk           (clk),
    .rst           (rst),
    .gain_load     (gain_load),
    .gain_in       (gain_r),
    .row_restart   (row_restart),
    .mul_x         (mul_x),
    .mul_code      (mul_code),
    .pos_valid     (pos_valid),
    .pos_first     (pos_first),
    .pos_has_code  (pos_has_code),
    .pos_x         (pos_x),
    .win_code      (win_code),
    .flush_take    (flush_take_r),
    .pending_take  (take_r),
    .base_done     (base_done_r),
    .pending_valid (pending_valid_r),
    .pending_load  (pending_load_r),
    .pending_word  (pending_word_r),
    .pending_data  (pending_data_r)
  );

  // Share the write port, eye L first
  assign take_l = pending_valid_l;
  assign take_r = pending_valid_r && !pending_valid_l;

  assign disp_wr_addr = take_l ? {1'b0, pending_word_l} : {1'b1, pending_word_r};
  assign disp_wr_data = take_l ? pending_data_l : pending_data_r;

  // Register the write enable a cycle early when the buffers are clock gated
  // The buffer's clock gate sits ahead of this unit's registers on the clock
  // tree, which leaves its enable no time for logic.
  if (CLOCK_GATING != 0) begin : g_write_register
    logic       next_valid_l;
    logic       next_valid_r;
    logic       next_parity;
    logic [1:0] write_enable;

    assign next_valid_l = !(rst || row_restart) && (pending_load_l || (pending_valid_l && !take_l));
    assign next_valid_r = !(rst || row_restart) && (pending_load_r || (pending_valid_r && !take_r));
    assign next_parity = (pos_valid && pos_first) ? pos_parity : write_parity;

    always_ff @(posedge clk) begin
      write_enable <= (next_valid_l || next_valid_r) ? (next_parity ? 2'b10 : 2'b01) : 2'b00;
    end

    assign disp_wr_en = write_enable;

    // Check the register against the enable it replaces
    always_ff @(posedge clk) begin
      if (!rst)
        assert (write_enable == ((take_l || take_r) ? (write_parity ? 2'b10 : 2'b01) : 2'b00))
          else $error("warp: the registered write enable differs from the holding registers");
    end
  end else begin : g_write_direct
    assign disp_wr_en = (take_l || take_r) ? (write_parity ? 2'b10 : 2'b01) : 2'b00;
  end

  // Flush the words left after the last pixel, all of eye L and then all of
  // eye R, one a cycle.  Eye L has the port first, so its holding register
  // always drains in the cycle that it is refilled.
  logic flushing;

  assign flush_take_l = flushing && !base_done_l;
  assign flush_take_r = flushing && base_done_l && !base_done_r && !(pending_valid_l && pending_valid_r);
  assign done         = flushing && base_done_l && base_done_r && !pending_valid_l && !pending_valid_r;

  always_ff @(posedge clk) begin
    if (rst || row_restart || done)
      flushing <= 1'b0;
    else if (win_valid && win_last)
      flushing <= 1'b1;
  end

endmodule
