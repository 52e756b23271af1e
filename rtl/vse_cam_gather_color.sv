// Color window
module vse_cam_gather_color #(
  parameter int LANES = 2,
  parameter int CLOCK_GATING = 0
) (
  input  logic         clk,
  input  logic         gated_clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         eye_start,
  input  logic         gather_parity,
  input  logic         gain_negative,
  input  logic         lane_valid,
  input  logic [10:0]  lane_x,
  output logic [1:0]   rd_en,
  output logic [7:0]   rd_addr,
  input  logic [255:0] rd_data [2],
  output logic [255:0] window [10],
  output logic [6:0]   lane_offset
);

  // Decide each window step two cycles ahead
  // The window moves up one word at every fourth pair, from pair 5 for a
  // positive gain and from pair 37 for a negative one, and stops once word
  // 255 is in. Pair k then sees words from (2k - 1) >> 3, or (2k - 65) >> 3,
  // clamped to 0..246.
  logic [11:0] step_x;
  logic [11:0] first_x;
  logic        step;
  logic        read;
  logic [8:0]  address;
  logic        load;

  assign step_x = {1'b0, lane_x} + 12'(2 * LANES);
  assign first_x = gain_negative ? 12'd74 : 12'd10;
  assign step = lane_valid && step_x[2:0] == 3'd2 && step_x >= first_x && !address[8];

  // Read ten words at eye_start, then one word per step
  always_ff @(posedge clk) begin
    if (rst) begin
      read    <= 1'b0;
      address <= '0;
      load    <= 1'b0;
    end else begin
      load <= read;
      if (eye_start) begin
        read    <= 1'b1;
        address <= '0;
      end else begin
        read <= (read && address < 9'd9) || step;
        if (read)
          address <= address + 9'd1;
      end
    end
  end

  assign rd_en[0] = read && !gather_parity;
  assign rd_en[1] = read && gather_parity;
  assign rd_addr = address[7:0];

  // Track lane_x less the first pixel of the window
  // With two lanes the offset is always even and is counted in pairs.
  if (LANES == 2) begin : pairs
    logic [5:0] pair_offset;

    always_ff @(posedge clk) begin
      if (rst || eye_start)
        pair_offset <= '0;
      else if (lane_valid)
        pair_offset <= pair_offset + 6'd1 - (read ? 6'd4 : 6'd0);
    end

    assign lane_offset = {pair_offset, 1'b0};
  end else begin : pixels
    always_ff @(posedge clk) begin
      if (rst || eye_start)
        lane_offset <= '0;
      else if (lane_valid)
        lane_offset <= lane_offset + 7'd1 - (read ? 7'd8 : 7'd0);
    end
  end

  // Shift in each word as it is read
  // With clock gating the window is clocked only by load, which drops its
  // hold select. Its gate hangs below the gather gate, so a load outside an
  // eye row still changes nothing, as with the select.
  logic window_clk;

  if (CLOCK_GATING != 0) begin : g_window_gate
    vse_clock_gate u_window_gate (
      .clk         (gated_clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (window_clk)
    );
  end else begin : g_window_free
    assign window_clk = gated_clk;
  end

  always_ff @(posedge window_clk) begin
    if (load || CLOCK_GATING != 0) begin
      for (int j = 0; j < 9; j++)
        window[j] <= window[j + 1];
      window[9] <= rd_data[gather_parity];
    end
  end

endmodule
