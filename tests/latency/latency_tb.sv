// Pipeline latency check

`timescale 1ns / 1ps

module latency_tb #(
  parameter int LANES = 0
);

  localparam int WIDTH = 2048;
  localparam int CAMERA_ROWS = 4;
  localparam int FRAME_ROWS = 2;
  localparam int EYE_ROWS = 2 * CAMERA_ROWS;
  localparam int ROW_PERIOD = 5000;
  localparam int SKEW = 37;
  localparam int FIRST_ROW = 40;
  localparam int LIMIT = 20;
  localparam int SHOWN_ERRORS = 10;

  // Design ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  logic        cam_l_valid;
  logic        cam_l_sof;
  logic        cam_l_sol;
  logic [29:0] cam_l_rgb;
  logic [1:0]  cam_l_conf;
  logic [7:0]  cam_l_disp;

  logic        cam_r_valid;
  logic        cam_r_sof;
  logic        cam_r_sol;
  logic [29:0] cam_r_rgb;
  logic [1:0]  cam_r_conf;
  logic [7:0]  cam_r_disp;

  logic        hist_valid = 1'b0;
  logic        hist_sol = 1'b0;
  logic        hist_eye = 1'b0;
  logic [10:0] hist_row = '0;
  logic [59:0] hist_data = '0;

  logic        hist_req_valid;
  logic        hist_req_ready = 1'b0;
  logic        hist_req_eye;
  logic [10:0] hist_req_row;

  logic        eye_valid;
  logic        eye_right;
  logic        eye_sol;
  logic        eye_sof;
  logic [10:0] eye_row;
  logic [59:0] eye_data;

  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;

  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Sequencer probes
  logic        probe_eye_start;
  logic        probe_lane_valid;
  logic [10:0] probe_lane_x;

  // Keep the block's own lane count unless one is given
  if (LANES == 0) begin : g_default
    vse dut (.*);

    assign probe_eye_start = dut.u_sequencer.eye_start;
    assign probe_lane_valid = dut.u_sequencer.lane_valid;
    assign probe_lane_x = dut.u_sequencer.lane_x;
  end else begin : g_given
    vse #(.LANES(LANES)) dut (.*);

    assign probe_eye_start = dut.u_sequencer.eye_start;
    assign probe_lane_valid = dut.u_sequencer.lane_valid;
    assign probe_lane_x = dut.u_sequencer.lane_x;
  end

  // Clocks
  initial begin
    forever begin
      #0.472 clk = 1'b1;
      #0.471 clk = 1'b0;
    end
  end

  initial begin
    #3.31;
    forever #5.0 ring_clk = ~ring_clk;
  end

  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Camera drive, one entry per camera
  logic        cam_valid [2];
  logic        cam_sof   [2];
  logic        cam_sol   [2];
  logic [29:0] cam_rgb   [2];
  logic [1:0]  cam_conf  [2];
  logic [7:0]  cam_disp  [2];

  assign cam_l_valid = cam_valid[0];
  assign cam_l_sof = cam_sof[0];
  assign cam_l_sol = cam_sol[0];
  assign cam_l_rgb = cam_rgb[0];
  assign cam_l_conf = cam_conf[0];
  assign cam_l_disp = cam_disp[0];

  assign cam_r_valid = cam_valid[1];
  assign cam_r_sof = cam_sof[1];
  assign cam_r_sol = cam_sol[1];
  assign cam_r_rgb = cam_rgb[1];
  assign cam_r_conf = cam_conf[1];
  assign cam_r_disp = cam_disp[1];

  int unsigned random_state [2] = '{32'h1234_5678, 32'h0bad_f00d};

  function automatic int unsigned draw(input int camera, input int unsigned range);
    random_state[camera] ^= random_state[camera] << 13;
    random_state[camera] ^= random_state[camera] >> 17;
    random_state[camera] ^= random_state[camera] << 5;
    return random_state[camera] % range;
  endfunction

  // Tag every pixel with its camera row and x
  //
  // Both cameras send the same color at each x. With the reset gains the warp
  // and the Lanczos phase are zero, and a blend of two equal colors returns
  // that color, so every output pixel still names its own x.
  function automatic logic [29:0] pixel_tag(input int line, input int x);
    logic [7:0] check;

    check = 8'((x * 37 + line * 101 + 90) ^ (x >> 3));
    return {check, 11'(line), 11'(x)};
  endfunction

  // Send one camera row, with an idle cycle now and then
  task automatic send_row(input int camera, input int line, input bit first);
    int beat;

    beat = 0;
    while (beat < WIDTH) begin
      @(negedge clk);
      cam_sof[camera] = 1'b0;
      cam_sol[camera] = 1'b0;
      if (beat > 0 && draw(camera, 32) == 0) begin
        cam_valid[camera] = 1'b0;
      end else begin
        cam_valid[camera] = 1'b1;
        cam_sof[camera] = first && beat == 0;
        cam_sol[camera] = beat == 0;
        cam_rgb[camera] = pixel_tag(line, beat);
        cam_conf[camera] = 2'(draw(camera, 4));
        cam_disp[camera] = 8'(draw(camera, 255));
        beat++;
      end
    end

    @(negedge clk);
    cam_valid[camera] = 1'b0;
    cam_sof[camera] = 1'b0;
    cam_sol[camera] = 1'b0;
  endtask

  // Send every row of one camera, leading on alternate rows
  task automatic run_camera(input int camera);
    int start;

    for (int line = 0; line < CAMERA_ROWS; line++) begin
      start = FIRST_ROW + line * ROW_PERIOD + ((line % 2 == camera) ? 0 : SKEW);
      while (cycle < start) @(negedge clk);
      if (line % FRAME_ROWS == 0) begin
        $display("[%0d] latency: camera %s row %0d starts a frame", cycle, (camera == 1) ? "R" : "L", line);
      end else begin
        $display("[%0d] latency: camera %s row %0d starts", cycle, (camera == 1) ? "R" : "L", line);
      end
      send_row(camera, line, line % FRAME_ROWS == 0);
    end
  endtask

  // Reset both domains
  initial begin
    for (int camera = 0; camera < 2; camera++) begin
      cam_valid[camera] = 1'b0;
      cam_sof[camera] = 1'b0;
      cam_sol[camera] = 1'b0;
      cam_rgb[camera] = '0;
      cam_conf[camera] = '0;
      cam_disp[camera] = '0;
    end
    repeat (20) @(negedge clk);
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    $display("[%0d] latency: reset released", cycle);
  end

  // Drive both cameras
  initial begin
    fork
      run_camera(0);
      run_camera(1);
    join_none
  end

  // Record the disparity reads
  //
  // With one lane both codes of a pair are read in the cycle of the even
  // pixel, so the odd pixel's read cycle is that one too.
  int read_cycle [EYE_ROWS][WIDTH];
  int out_cycle  [EYE_ROWS][WIDTH];
  int rows_started = 0;
  int rows_out = 0;
  int pixels_out [EYE_ROWS];
  int row_beats = 0;
  int errors = 0;
  bit odd_lane_seen = 1'b0;

  function automatic void fail(input string text);
    if (errors < SHOWN_ERRORS) $display("[%0d] latency: ERROR %s", cycle, text);
    errors++;
  endfunction

  initial begin
    foreach (read_cycle[row, x]) begin
      read_cycle[row][x] = -1;
      out_cycle[row][x] = -1;
    end
    foreach (pixels_out[row]) pixels_out[row] = 0;
  end

  always @(posedge clk) begin
    if (rst_n && probe_eye_start) begin
      rows_started <= rows_started + 1;
      $display("[%0d] latency: eye row %0d starts", cycle, rows_started);
    end

    if (rst_n && probe_lane_valid) begin
      if (rows_started == 0 || rows_started > EYE_ROWS) begin
        fail($sformatf("lane_valid with no eye row of the run, eye_start count %0d", rows_started));
      end else if (probe_lane_x[0]) begin
        odd_lane_seen <= 1'b1;
      end else begin
        read_cycle[rows_started - 1][probe_lane_x] = cycle;
        read_cycle[rows_started - 1][probe_lane_x + 1] = cycle;
      end
    end
  end

  // Record the output beats by the pixels that they carry
  logic [10:0] last_eye_row;
  bit          beat_seen = 1'b0;

  always @(posedge clk) begin
    int          row;
    logic [29:0] pixel;
    int          x;

    // Hold eye_row between beats
    if (rst_n && !eye_valid && beat_seen && eye_row !== last_eye_row) begin
      fail($sformatf("eye_row changed from %0d to %0d between beats", last_eye_row, eye_row));
    end

    if (rst_n && eye_valid) begin
      row = eye_sol ? rows_out : rows_out - 1;
      if (eye_sol) rows_out <= rows_out + 1;
      last_eye_row = eye_row;
      beat_seen = 1'b1;

      if (row < 0 || row >= EYE_ROWS) begin
        fail($sformatf("output beat outside the run's eye rows, row %0d", row));
      end else begin
        if (eye_right != 1'(row % 2)) fail($sformatf("eye row %0d has eye_right %0d", row, eye_right));
        // Rows count from each frame's sof
        if (eye_row !== 11'(row / 2 % FRAME_ROWS)) begin
          fail($sformatf("eye row %0d has eye_row %0d, not camera row %0d", row, eye_row, row / 2 % FRAME_ROWS));
        end else begin
          row_beats++;
        end

        for (int slot = 0; slot < 2; slot++) begin
          pixel = eye_data[30 * slot +: 30];
          x = int'(pixel[10:0]);
          if (pixel != pixel_tag(row / 2, x)) begin
            fail($sformatf("eye row %0d slot %0d carries %08h, which is no pixel of camera row %0d",
                           row, slot, pixel, row / 2));
          end else if (out_cycle[row][x] >= 0) begin
            fail($sformatf("eye row %0d carries pixel %0d twice, at cycles %0d and %0d",
                           row, x, out_cycle[row][x], cycle));
          end else begin
            out_cycle[row][x] = cycle;
            pixels_out[row]++;
            if (pixels_out[row] == WIDTH) $display("[%0d] latency: eye row %0d out", cycle, row);
          end
        end
      end
    end
  end

  // Compare every pixel's latency with the first one
  initial begin
    int latency;
    int expected;
    int low;
    int high;
    int lanes;
    int deadline;
    int worst;
    int pixels_at [int];

    deadline = FIRST_ROW + (CAMERA_ROWS + 1) * ROW_PERIOD + 2000;
    wait (rst_n);
    while (cycle < deadline && !(rows_out == EYE_ROWS && pixels_out[EYE_ROWS - 1] == WIDTH)) @(posedge clk);
    repeat (2) @(posedge clk);

    lanes = odd_lane_seen ? 1 : 2;
    $display("[%0d] latency: %0d eye rows started, %0d out, %0d lane(s)", cycle, rows_started, rows_out, lanes);
    $display("latency: eye_row named the camera row on %0d of %0d beats", row_beats, EYE_ROWS * WIDTH / 2);
    if (row_beats != EYE_ROWS * WIDTH / 2) fail("eye_row was wrong on some beats");
    if (rows_out == 0) fail("no eye row came out");
    else if (rows_out != EYE_ROWS) fail($sformatf("%0d of %0d eye rows came out", rows_out, EYE_ROWS));

    expected = -1;
    worst = -1;
    for (int row = 0; row < rows_out && row < EYE_ROWS; row++) begin
      low = 32'h7fffffff;
      high = -1;
      for (int x = 0; x < WIDTH; x++) begin
        if (read_cycle[row][x] < 0) begin
          fail($sformatf("eye row %0d pixel %0d was never read", row, x));
        end else if (out_cycle[row][x] < 0) begin
          fail($sformatf("eye row %0d pixel %0d never came out", row, x));
        end else begin
          latency = out_cycle[row][x] - read_cycle[row][x];
          if (latency < low) low = latency;
          if (latency > high) high = latency;
          if (latency > worst) worst = latency;
          if (pixels_at.exists(latency)) pixels_at[latency]++;
          else pixels_at[latency] = 1;
          if (expected < 0) expected = latency;
          if (latency != expected) begin
            fail($sformatf("eye row %0d pixel %0d read at %0d, out at %0d: %0d cycles, not %0d",
                           row, x, read_cycle[row][x], out_cycle[row][x], latency, expected));
          end
        end
      end
      if (high >= 0) begin
        $display("latency: eye row %0d %s, pixel 0 read at %0d and out at %0d, %0d to %0d cycles", row,
                 (row % 2 == 1) ? "R" : "L", read_cycle[row][0], out_cycle[row][0], low, high);
      end
    end

    // Report the spread and the worst pixel
    foreach (pixels_at[value]) $display("latency: %0d cycles for %0d pixels", value, pixels_at[value]);
    if (worst > LIMIT) fail($sformatf("latency %0d cycles exceeds the specification's %0d", worst, LIMIT));
    if (worst >= 0 && worst != ((lanes == 1) ? 9 : 8)) begin
      fail($sformatf("latency %0d cycles with %0d lane(s), not %0d", worst, lanes, (lanes == 1) ? 9 : 8));
    end

    if (worst >= 0) $display("FIGURE latency_cycles %0d", worst);
    if (errors == 0 && worst >= 0) begin
      $display("latency: PASS");
    end else begin
      $display("latency: FAIL, %0d error(s)", errors);
    end
    $finish;
  end

endmodule
