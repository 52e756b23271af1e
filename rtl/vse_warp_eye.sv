// Warp window of one eye
module vse_warp_eye (
  input  logic         clk,
  input  logic         rst,
  input  logic         gain_load,
  input  logic [7:0]   gain_in,
  input  logic         row_restart,
  input  logic [10:0]  mul_x,
  input  logic [7:0]   mul_code,
  input  logic         pos_valid,
  input  logic         pos_first,
  input  logic         pos_has_code,
  input  logic [10:0]  pos_x,
  input  logic [7:0]   win_code,
  input  logic         flush_take,
  input  logic         pending_take,
  output logic         base_done,
  output logic         pending_valid,
  output logic         pending_load,
  output logic [6:0]   pending_word,
  output logic [127:0] pending_data
);

  // Gain of the frame
  logic signed [7:0] gain;
  logic              against_scan;

  always_ff @(posedge clk) begin
    if (gain_load)
      gain <= gain_in;
  end

  assign against_scan = gain[7];

  // Shift in pixels
  logic signed [16:0] product;
  logic signed [7:0]  shift;

  assign product = gain * $signed({1'b0, mul_code}) + 17'sd256;
  assign shift   = product[16:9];

  // Place the pixel relative to the window base.  Along the scan the base
  // trails x by 63 pixels once x reaches 79, against it the base is the
  // word of x.
  logic [6:0] anchor;
  logic       advance;

  always_comb begin
    if (against_scan) begin
      anchor  = {3'd0, mul_x[3:0]};
      advance = mul_x[3:0] == 4'd0 && mul_x[10:4] != 7'd0;
    end else if (mul_x >= 11'd79) begin
      anchor  = (mul_x[3:0] == 4'd15) ? 7'd63 : {3'b100, mul_x[3:0]};
      advance = mul_x[3:0] == 4'd15;
    end else begin
      anchor  = mul_x[6:0];
      advance = 1'b0;
    end
  end

  logic signed [7:0] pos_shift;
  logic [6:0]        pos_anchor;
  logic              pos_advance;

  always_ff @(posedge clk) begin
    pos_shift   <= shift;
    pos_anchor  <= anchor;
    pos_advance <= advance;
  end

  // Find the target entry.  A target beyond the row end falls in a word above
  // 127, which is never written, so only the start of the row is checked.
  logic signed [12:0] target;
  logic signed [7:0]  offset;
  logic               place;

  assign target = $signed({2'b00, pos_x}) - 13'(pos_shift);
  assign offset = $signed({1'b0, pos_anchor}) - pos_shift;
  assign place  = pos_valid && !row_restart && pos_has_code && !target[12];

  // Window base word and its slot, one-hot
  logic [7:0] base_word;
  logic [4:0] base_slot;
  logic       first;
  logic       step;
  logic [7:0] base_word_now;
  logic [4:0] base_slot_now;
  logic [7:0] base_word_next;
  logic [4:0] base_slot_next;

  assign first         = pos_valid && pos_first;
  assign step          = pos_valid && pos_advance;
  assign base_word_now = first ? 8'd0 : base_word;
  assign base_slot_now = first ? 5'b00001 : base_slot;

  always_comb begin
    base_word_next = base_word_now;
    base_slot_next = base_slot_now;
    if (step || flush_take) begin
      base_word_next = base_word_now + 8'd1;
      base_slot_next = {base_slot_now[3:0], base_slot_now[4]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      base_word <= '0;
      base_slot <= 5'b00001;
    end else if (pos_valid || flush_take) begin
      base_word <= base_word_next;
      base_slot <= base_slot_next;
    end
  end

  assign base_done = base_word[7];

  // Rotate to the target slot
  logic [4:0] target_slot;

  always_comb begin
    case (offset[6:4])
      3'd1:    target_slot = {base_slot_next[3:0], base_slot_next[4]};
      3'd2:    target_slot = {base_slot_next[2:0], base_slot_next[4:3]};
      3'd3:    target_slot = {base_slot_next[1:0], base_slot_next[4:2]};
      3'd4:    target_slot = {base_slot_next[0], base_slot_next[4:1]};
      default: target_slot = base_slot_next;
    endcase
  end

  // Window stage registers
  logic [79:0] win_hit;
  logic        win_retire;
  logic [4:0]  win_retire_slot;
  logic [6:0]  win_retire_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      win_hit    <= '0;
      win_retire <= 1'b0;
    end else begin
      for (int slot = 0; slot < 5; slot++)
        for (int entry = 0; entry < 16; entry++)
          win_hit[16*slot + entry] <= place && target_slot[slot] && offset[3:0] == 4'(entry);
      win_retire <= step && !row_restart;
    end
  end

  always_ff @(posedge clk) begin
    win_retire_slot <= base_slot_now;
    win_retire_word <= base_word_now[6:0];
  end

  // Window of five words
  logic [127:0] window [5];
  logic [79:0]  accept;
  logic         clear;

  assign clear = first;

  // Against the scan an earlier pixel may be nearer, so only an empty entry
  // or a larger code is replaced.  Each entry compares its own code, which
  // keeps a read of the whole window off the write path.
  always_comb begin
    for (int slot = 0; slot < 5; slot++)
      for (int entry = 0; entry < 16; entry++)
        accept[16*slot + entry] = !against_scan
                                  || window[slot][8*entry +: 8] == 8'hFF
                                  || win_code > window[slot][8*entry +: 8];
  end

  // Retire the base word, from a pixel or from the flush
  logic         retire;
  logic [4:0]   retire_slot;
  logic [6:0]   retire_word;
  logic [127:0] retire_data;

  assign retire      = win_retire || flush_take;
  assign retire_slot = flush_take ? base_slot : win_retire_slot;
  assign retire_word = flush_take ? base_word[6:0] : win_retire_word;
  assign pending_load = retire;

  always_comb begin
    retire_data = '0;
    for (int slot = 0; slot < 5; slot++)
      retire_data |= {128{retire_slot[slot]}} & window[slot];
  end

  // Update the window.  A retired slot is refilled with 255 at once and
  // holds the word five above.  No pixel reaches that word before the next
  // cycle, so a retire never meets a write.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 5; slot++)
      for (int entry = 0; entry < 16; entry++)
        if (clear || (retire && retire_slot[slot]))
          window[slot][8*entry +: 8] <= 8'hFF;
        else if (win_hit[16*slot + entry] && accept[16*slot + entry])
          window[slot][8*entry +: 8] <= win_code;
  end

  // Hold a retired word until the port takes it
  always_ff @(posedge clk) begin
    if (rst || row_restart)
      pending_valid <= 1'b0;
    else if (retire)
      pending_valid <= 1'b1;
    else if (pending_take)
      pending_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (retire) begin
      pending_word <= retire_word;
      pending_data <= retire_data;
    end
  end

  // Check that a retired word is never overwritten
  always_ff @(posedge clk) begin
    if (!rst)
      assert (!(retire && pending_valid && !pending_take))
        else $error("warp: a retired word overran the holding register");
  end

endmodule
