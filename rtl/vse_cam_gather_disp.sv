// Disparity stream window
module vse_cam_gather_disp #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         gated_clk,
  input  logic         rst,
  input  logic         eye_start,
  input  logic         gather_eye,
  input  logic         gather_parity,
  output logic [1:0]   rd_en,
  output logic [7:0]   rd_addr,
  input  logic [127:0] rd_data [2],
  output logic [7:0]   disp_now   [LANES],
  output logic [7:0]   disp_ahead [LANES]
);

  // Codes move down by LANES places a cycle, and a word enters at TAIL.
  // Position 0 holds the code of lane_x and position 16 that of ahead_x.
  localparam int DEPTH = 32 + LANES;
  localparam int TAIL = 16 + LANES;
  localparam int PERIOD = 16 / LANES;
  localparam logic [3:0] FIRST_WAIT = (LANES == 2) ? 4'd3 : 4'd13;
  localparam logic [7:0] FIRST_WORD = (LANES == 2) ? 8'd0 : 8'd1;
  localparam logic [7:0] IDLE_WORD = 8'd129;

  // Read schedule
  logic [3:0] wait_count;
  logic [7:0] word;
  logic       read;
  logic       due;
  logic       load;
  logic       fill;
  logic       first_load;

  assign due = wait_count == 4'd0 && word <= 8'd128;

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_count <= '0;
      word       <= IDLE_WORD;
      read       <= 1'b0;
      load       <= 1'b0;
      fill       <= 1'b0;
    end else begin
      load       <= read;
      fill       <= read && word[7];

      if (eye_start) begin
        wait_count <= FIRST_WAIT;
        word       <= FIRST_WORD;
        read       <= 1'b0;
      end else begin
        read <= due;
        if (due)
          wait_count <= 4'(PERIOD - 1);
        else if (wait_count != 4'd0)
          wait_count <= wait_count - 4'd1;
        if (read)
          word <= word + 8'd1;
      end
    end
  end

  // Read word 0 at eye_start with one lane
  // Its first code is due on the ahead tap two cycles later, one cycle too
  // early for the regular schedule, so the read is taken straight from the
  // pulse and the word is loaded at the tap.
  logic first_read;

  if (LANES == 1) begin : early
    assign first_read = eye_start && !rst;

    always_ff @(posedge clk)
      first_load <= !rst && eye_start;
  end else begin : late
    assign first_read = 1'b0;
    assign first_load = 1'b0;
  end

  // Drive the buffer of this parity
  logic macro_read;

  assign macro_read = (read && !word[7]) || first_read;
  assign rd_en[0] = macro_read && !gather_parity;
  assign rd_en[1] = macro_read && gather_parity;
  assign rd_addr = {gather_eye, first_read ? 7'd0 : word[6:0]};

  // Shift the codes and take in each new word
  // Word 128 lies past the row end, so it is filled with 255.
  logic [127:0] fetched;
  logic [7:0]   codes [DEPTH];

  assign fetched = fill ? '1 : rd_data[gather_parity];

  always_ff @(posedge gated_clk) begin
    for (int j = 0; j < DEPTH - LANES; j++)
      codes[j] <= codes[j + LANES];

    if (load)
      for (int m = 0; m < 16; m++)
        codes[TAIL + m] <= fetched[8 * m +: 8];

    // Place word 0 at the ahead tap
    if (first_load)
      for (int m = 0; m < 16; m++)
        codes[16 + m] <= fetched[8 * m +: 8];
  end

  // Tap the lanes
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      disp_now[i]   = codes[i];
      disp_ahead[i] = codes[16 + i];
    end
  end

endmodule
