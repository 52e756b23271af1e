// History window
module vse_history_window (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         gather_active,
  input  logic         eye_start,
  input  logic [11:0]  start_offset,
  input  logic         prime,
  input  logic         history_on,
  input  logic         row_eye,
  input  logic         stage3_valid,
  input  logic [7:0]   stage3_base,
  output logic [1:0]   buf_rd_en,
  output logic [7:0]   buf_rd_addr,
  input  logic [255:0] buf_rd_data [2],
  output logic [29:0]  pixels [48]
);

  // Clock the words only while the gather runs
  logic window_clk;

  vse_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (gather_active | rst),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  // Find the first word of the row
  logic [11:0] offset;
  logic [12:0] first_position;
  logic [9:0]  first_word;
  logic [7:0]  first_base;

  always_ff @(posedge window_clk) begin
    if (eye_start) begin
      offset <= start_offset;
    end
  end

  assign first_position = {offset[11], offset} - 13'd16;
  assign first_word = first_position[12:3];
  assign first_base = first_word[9] ? 8'd0 : (first_word[8:0] > 9'd250) ? 8'd250 : first_word[7:0];

  // Read ahead of the lanes
  logic [8:0] fetch_word;
  logic [2:0] reads_left;
  logic [2:0] fill;
  logic [7:0] window_base;
  logic       next_valid;
  logic       capture;
  logic       shift_prime;
  logic       shift_run;
  logic       read_now;

  assign shift_prime = fill != 3'd6 && next_valid;
  assign shift_run = history_on && fill == 3'd6 && stage3_valid && stage3_base != window_base;
  assign read_now = reads_left != 3'd0 || shift_run;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_word <= '0;
      reads_left <= '0;
      fill <= '0;
      window_base <= '0;
      next_valid <= 1'b0;
      capture <= 1'b0;
      buf_rd_en <= '0;
      buf_rd_addr <= '0;
    end else begin
      capture <= |buf_rd_en;
      buf_rd_en <= '0;
      if (prime) begin
        fetch_word <= {1'b0, first_base};
        window_base <= first_base;
        reads_left <= history_on ? 3'd7 : 3'd0;
        fill <= '0;
        next_valid <= 1'b0;
      end else begin
        if (read_now) begin
          fetch_word <= fetch_word + 9'd1;
          buf_rd_en[0] <= !fetch_word[8] && !row_eye;
          buf_rd_en[1] <= !fetch_word[8] && row_eye;
          buf_rd_addr <= fetch_word[7:0];
        end
        if (reads_left != 3'd0) begin
          reads_left <= reads_left - 3'd1;
        end
        if (shift_prime) begin
          fill <= fill + 3'd1;
        end
        if (shift_run) begin
          window_base <= window_base + 8'd1;
        end
        if (capture) begin
          next_valid <= 1'b1;
        end else if (shift_prime || shift_run) begin
          next_valid <= 1'b0;
        end
      end
    end
  end

  // Shift words in at the top
  logic [239:0] next_word;
  logic [239:0] words [6];

  always_ff @(posedge window_clk) begin
    if (capture) begin
      next_word <= buf_rd_data[row_eye][239:0];
    end
    if (shift_prime || shift_run) begin
      for (int slot = 0; slot < 5; slot++) begin
        words[slot] <= words[slot + 1];
      end
      words[5] <= next_word;
    end
  end

  for (genvar pixel = 0; pixel < 48; pixel++) begin : g_pixel
    assign pixels[pixel] = words[pixel / 8][30 * (pixel % 8) +: 30];
  end

endmodule
