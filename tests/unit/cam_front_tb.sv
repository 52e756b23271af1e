// Camera front unit testbench
module cam_front_tb #(
  parameter int CLOCK_GATING = 0
);
  import vse_model_pkg::*;

  localparam int GAP = 16;

  // Clock and unit under test
  logic clk = 1'b0;

  always #5 clk = !clk;

  logic         rst;
  logic         scan_en = 1'b0;
  logic         in_valid;
  logic         in_sof;
  logic         in_sol;
  logic [29:0]  in_rgb;
  logic [1:0]   in_conf;
  logic [7:0]   in_disp;
  logic [7:0]   warp_gain_l;
  logic [7:0]   warp_gain_r;
  logic [1:0]   claimed;
  logic         frame_abandon;
  logic         ev_sof;
  logic         ev_sol;
  logic [10:0]  ev_sol_row;
  logic         ev_landed;
  logic [10:0]  ev_landed_row;
  logic         ev_failed;
  logic [10:0]  ev_failed_row;
  logic         err_length;
  logic         err_drop;
  logic [1:0]   color_wr_en;
  logic [7:0]   color_wr_addr;
  logic [255:0] color_wr_data;
  logic [1:0]   disp_wr_en;
  logic [7:0]   disp_wr_addr;
  logic [127:0] disp_wr_data;

  vse_cam_front #(.CLOCK_GATING(CLOCK_GATING)) dut (.*);

  // Random numbers from a fixed xorshift, so every simulator draws the same
  int unsigned state = 32'h2545_f491;

  function automatic int draw(input int limit);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return int'(state % limit);
  endfunction

  // Results
  int passed;
  int failed;

  function automatic void fail(input string what);
    failed++;
    if (failed <= 20)
      $display("  FAIL %s", what);
  endfunction

  // The gains reach the front only in the cycle of its sof, and junk in
  // every other cycle, so a late capture shows at once
  logic [7:0] gain_next_l;
  logic [7:0] gain_next_r;
  logic [7:0] gain_junk_l;
  logic [7:0] gain_junk_r;

  assign warp_gain_l = ev_sof ? gain_next_l : gain_junk_l;
  assign warp_gain_r = ev_sof ? gain_next_r : gain_junk_r;

  always @(negedge clk) begin
    gain_junk_l = 8'(draw(256));
    gain_junk_r = 8'(draw(256));
  end

  // Expected behaviour, kept by the stimulus
  int       expect_sol    [$];
  int       expect_landed [$];
  int       expect_failed [$];
  int       expect_length;
  int       expect_drop;
  int       expect_sof;
  int       abandons;
  bit       mirror_in_frame;
  int       mirror_row;
  int       mirror_beats;
  bit       mirror_live;
  bit       mirror_late;
  int       frame_gain_l;
  int       frame_gain_r;
  cam_row_t sent      [2];
  int       sent_gain [2][2];

  // What the front wrote
  logic [255:0] color_mem    [2][256];
  logic [127:0] disp_mem     [2][256];
  int           color_writes [2][256];
  int           disp_writes  [2][256];
  int           disp_next    [2][2];
  int           seen_length;
  int           seen_drop;
  int           seen_sof;
  int           rows_landed;
  longint       cycle;
  longint       last_beat_cycle;
  longint       landing;
  longint       landing_worst;

  // Compare a landed row with the input and with the model warp
  function automatic void check_row(input int row);
    int         parity;
    logic [7:0] codes_l [W];
    logic [7:0] codes_r [W];
    logic [7:0] model;
    logic [7:0] code;
    logic [255:0] word;
    int         errors;

    parity = row & 1;
    errors = 0;
    warp_row(sent[parity], sent_gain[parity][0], codes_l);
    warp_row(sent[parity], sent_gain[parity][1], codes_r);

    for (int address = 0; address < 256; address++) begin
      for (int pixel = 0; pixel < 8; pixel++)
        word[32*pixel +: 32] = {sent[parity].conf[8*address + pixel], sent[parity].rgb[8*address + pixel]};
      if (color_writes[parity][address] != 1 || color_mem[parity][address] !== word) begin
        if (errors < 4)
          fail($sformatf("row %0d color word %0d: %0d writes, %h", row, address,
                         color_writes[parity][address], color_mem[parity][address]));
        errors++;
      end
    end

    for (int address = 0; address < 256; address++) begin
      if (disp_writes[parity][address] != 1) begin
        if (errors < 4)
          fail($sformatf("row %0d disparity word %0d written %0d times", row, address,
                         disp_writes[parity][address]));
        errors++;
        continue;
      end
      for (int entry = 0; entry < 16; entry++) begin
        code  = disp_mem[parity][address][8*entry +: 8];
        model = (address < 128) ? codes_l[16*address + entry] : codes_r[16*(address - 128) + entry];
        if (code !== model) begin
          if (errors < 4)
            fail($sformatf("row %0d eye %0d x %0d: code %0d, model %0d (gain %0d)", row, address / 128,
                           16*(address % 128) + entry, code, model,
                           $signed(8'(sent_gain[parity][address / 128]))));
          errors++;
        end
      end
    end

    if (errors == 0)
      passed++;
  endfunction

  // Watch the ports
  always @(posedge clk) begin
    int parity;

    cycle++;
    if (in_valid)
      last_beat_cycle = cycle;

    if (!rst) begin
      if (color_wr_en != 2'b00) begin
        parity = int'(color_wr_en[1]);
        if (color_wr_en == 2'b11)
          fail("both color buffers written at once");
        if (claimed[parity])
          fail($sformatf("color write to claimed buffer %0d", parity));
        color_mem[parity][color_wr_addr] = color_wr_data;
        color_writes[parity][color_wr_addr]++;
      end

      if (disp_wr_en != 2'b00) begin
        parity = int'(disp_wr_en[1]);
        if (disp_wr_en == 2'b11)
          fail("both disparity buffers written at once");
        if (claimed[parity])
          fail($sformatf("disparity write to claimed buffer %0d", parity));
        if (int'(disp_wr_addr[6:0]) != disp_next[parity][disp_wr_addr[7]])
          fail($sformatf("disparity word %0d out of order", disp_wr_addr));
        disp_next[parity][disp_wr_addr[7]] = int'(disp_wr_addr[6:0]) + 1;
        disp_mem[parity][disp_wr_addr] = disp_wr_data;
        disp_writes[parity][disp_wr_addr]++;
      end

      if (ev_sof)
        seen_sof++;

      if (ev_sol) begin
        if (expect_sol.size() == 0)
          fail($sformatf("unexpected sol of row %0d", ev_sol_row));
        else if (int'(ev_sol_row) != expect_sol.pop_front())
          fail($sformatf("sol of row %0d out of order", ev_sol_row));
        parity = int'(ev_sol_row[0]);
        for (int address = 0; address < 256; address++) begin
          color_writes[parity][address] = 0;
          disp_writes[parity][address] = 0;
        end
        disp_next[parity] = '{0, 0};
      end

      if (ev_landed) begin
        rows_landed++;
        landing = cycle - last_beat_cycle;
        if (landing > landing_worst)
          landing_worst = landing;
        if (expect_landed.size() == 0)
          fail($sformatf("unexpected landing of row %0d", ev_landed_row));
        else if (int'(ev_landed_row) != expect_landed.pop_front())
          fail($sformatf("landing of row %0d out of order", ev_landed_row));
        else
          check_row(int'(ev_landed_row));
      end

      if (ev_failed) begin
        if (expect_failed.size() == 0)
          fail($sformatf("unexpected failure of row %0d", ev_failed_row));
        else if (int'(ev_failed_row) != expect_failed.pop_front())
          fail($sformatf("failure of row %0d out of order", ev_failed_row));
        else
          passed++;
      end

      if (err_length)
        seen_length++;
      if (err_drop)
        seen_drop++;
    end
  end

  // Idle the camera port
  task automatic idle(input int cycles);
    repeat (cycles) begin
      in_valid = 1'b0;
      in_sof   = 1'b0;
      in_sol   = 1'b0;
      in_rgb   = 30'(draw(1 << 30));
      in_disp  = 8'(draw(256));
      @(negedge clk);
    end
  endtask

  // Drive one beat
  task automatic beat(input bit sof, input bit sol, input logic [29:0] rgb, input logic [1:0] conf,
                      input logic [7:0] disp);
    in_valid = 1'b1;
    in_sof   = sof;
    in_sol   = sol;
    in_rgb   = rgb;
    in_conf  = conf;
    in_disp  = disp;
    @(negedge clk);
  endtask

  // Account for a row marker as the front should
  function automatic void mirror_start(input bit sof);
    int row;
    bit drop;

    if (!mirror_in_frame && !sof)
      return;

    if (mirror_in_frame && mirror_beats < W) begin
      expect_length++;
      if (mirror_live)
        expect_failed.push_back(mirror_row);
    end else if (mirror_in_frame && mirror_live && mirror_late) begin
      expect_length++;
      expect_failed.push_back(mirror_row);
    end

    if (sof) begin
      expect_sof++;
      frame_gain_l = int'(gain_next_l);
      frame_gain_r = int'(gain_next_r);
    end

    row  = sof ? 0 : (mirror_row + 1) % W;
    drop = claimed[row & 1];
    expect_sol.push_back(row);
    if (drop) begin
      expect_drop++;
      expect_failed.push_back(row);
    end

    mirror_in_frame = 1'b1;
    mirror_row      = row;
    mirror_beats    = 0;
    mirror_live     = !drop;
    mirror_late     = 1'b0;
  endfunction

  // Send one row.  The marker is 0 for none, 1 for sol and 2 for sof, and
  // throttle is the chance in percent of an idle cycle before each beat.
  task automatic send_row(input cam_row_t row, input int marker, input int beats, input int throttle,
                          input int gap);
    logic [29:0] rgb;
    logic [1:0]  conf;
    logic [7:0]  disp;

    if (marker != 0) begin
      mirror_start(marker == 2);
      if (mirror_live) begin
        sent[mirror_row & 1] = row;
        sent_gain[mirror_row & 1] = '{frame_gain_l, frame_gain_r};
      end
    end

    for (int x = 0; x < beats; x++) begin
      while (x > 0 && draw(100) < throttle)
        idle(1);
      rgb  = x < W ? row.rgb[x] : 30'(draw(1 << 30));
      conf = x < W ? row.conf[x] : 2'(draw(4));
      disp = x < W ? row.disp[x] : 8'(draw(256));
      beat(x == 0 && marker == 2, x == 0 && marker == 1, rgb, conf, disp);
      if (mirror_in_frame) begin
        mirror_beats++;
        if (mirror_beats == W + 1)
          expect_length++;
      end
    end

    if (mirror_in_frame && mirror_live && mirror_beats >= W && beats > 0) begin
      if (gap >= GAP)
        expect_landed.push_back(mirror_row);
      else
        mirror_late = 1'b1;
    end

    idle(gap);
  endtask

  // Row patterns
  function automatic void fill_colors(inout cam_row_t row);
    for (int x = 0; x < W; x++) begin
      row.rgb[x]  = 30'(draw(1 << 30));
      row.conf[x] = 2'(draw(4));
    end
  endfunction

  function automatic cam_row_t random_row(input int empty_percent);
    cam_row_t row;
    fill_colors(row);
    for (int x = 0; x < W; x++)
      row.disp[x] = (draw(100) < empty_percent) ? 8'd255 : 8'(draw(255));
    return row;
  endfunction

  // Flat surfaces at random depths, which occlude one another at the steps
  function automatic cam_row_t step_row();
    cam_row_t row;
    int       length;
    int       code;
    fill_colors(row);
    length = 0;
    code   = 0;
    for (int x = 0; x < W; x++) begin
      if (length == 0) begin
        length = 1 + draw(120);
        code   = (draw(10) == 0) ? 255 : draw(255);
      end
      row.disp[x] = 8'(code);
      length--;
    end
    return row;
  endfunction

  // Ramps: rising codes collide along the scan, falling codes against it
  function automatic cam_row_t ramp_row(input int slope);
    cam_row_t row;
    int       code;
    fill_colors(row);
    code = slope > 0 ? 0 : 254;
    for (int x = 0; x < W; x++) begin
      row.disp[x] = 8'(code);
      code += slope;
      if (code > 254)
        code = 0;
      if (code < 0)
        code = 254;
    end
    return row;
  endfunction

  function automatic cam_row_t flat_row(input int code);
    cam_row_t row;
    fill_colors(row);
    for (int x = 0; x < W; x++)
      row.disp[x] = 8'(code);
    return row;
  endfunction

  // Reset the front and the mirror
  task automatic reset(input int cycles);
    rst = 1'b1;
    idle(cycles);
    rst = 1'b0;
    mirror_in_frame = 1'b0;
    mirror_live     = 1'b0;
  endtask

  // Give up the frame after the last beat driven, as the sequencer does when the other camera's sof
  // never comes. The open row neither lands nor fails, and no flag is set.
  function automatic void mirror_abandon();
    mirror_in_frame = 1'b0;
    mirror_live     = 1'b0;
    abandons++;
  endfunction

  task automatic abandon_frame();
    mirror_abandon();
    frame_abandon = 1'b1;
    idle(1);
    frame_abandon = 1'b0;
  endtask

  // Abandon the frame in the cycle that the front takes the next sof, which still starts a frame
  task automatic abandon_at_sof(input cam_row_t row);
    mirror_abandon();
    fork
      begin
        @(negedge clk);
        frame_abandon = 1'b1;
        @(negedge clk);
        frame_abandon = 1'b0;
      end
    join_none
    send_row(row, 2, W, 0, GAP);
  endtask

  // Give the front fresh gains for its next sof
  task automatic set_gains(input int left, input int right);
    gain_next_l = 8'(left);
    gain_next_r = 8'(right);
  endtask

  // Stop a run that hangs
  initial begin
    #50_000_000;
    $display("cam_front: FAIL, watchdog");
    $fatal(1);
  end

  initial begin
    int gains [8][2];

    claimed = 2'b00;
    frame_abandon = 1'b0;
    in_conf = 2'b00;
    set_gains(0, 0);
    @(negedge clk);
    reset(4);

    $display("cam_front: beats before the first sof are ignored");
    send_row(random_row(10), 1, 300, 0, 20);
    send_row(random_row(10), 0, 40, 0, 20);

    $display("cam_front: random rows with gains at the ends of the format");
    gains = '{'{127, -128}, '{-128, 127}, '{0, 0}, '{100, -90}, '{-1, 1}, '{64, 127}, '{-77, -128}, '{1, -1}};
    foreach (gains[index]) begin
      set_gains(gains[index][0], gains[index][1]);
      send_row(random_row(10), 2, W, 0, GAP);
      send_row(step_row(), 1, W, 20, GAP + draw(20));
      send_row(random_row(60), 1, W, 5, GAP);
    end

    $display("cam_front: collisions along and against the scan");
    set_gains(127, -128);
    send_row(ramp_row(4), 2, W, 0, GAP);
    send_row(ramp_row(-4), 1, W, 0, GAP);
    send_row(ramp_row(8), 1, W, 0, GAP);
    send_row(ramp_row(-8), 1, W, 0, GAP);
    set_gains(-128, 127);
    send_row(ramp_row(4), 2, W, 0, GAP);
    send_row(ramp_row(-4), 1, W, 0, GAP);
    send_row(ramp_row(-1), 1, W, 0, GAP);
    send_row(ramp_row(1), 1, W, 0, GAP);

    $display("cam_front: codes that leave the row and empty rows");
    send_row(flat_row(254), 1, W, 0, GAP);
    send_row(flat_row(255), 1, W, 0, GAP);
    set_gains(127, -128);
    send_row(flat_row(254), 2, W, 0, GAP);
    send_row(flat_row(0), 1, W, 0, GAP);

    $display("cam_front: gains taken at sof only");
    set_gains(90, -60);
    send_row(step_row(), 2, W, 0, GAP);
    set_gains(-30, 30);
    send_row(step_row(), 1, W, 0, GAP);
    send_row(step_row(), 1, W, 10, GAP);

    $display("cam_front: short and long rows");
    send_row(random_row(10), 1, 1000, 0, 3);
    send_row(random_row(10), 1, 1, 0, 0);
    send_row(random_row(10), 1, W, 0, GAP);
    send_row(random_row(10), 1, W + 10, 0, GAP);
    send_row(random_row(10), 1, W, 0, GAP);

    $display("cam_front: rows for a claimed buffer are dropped");
    claimed = mirror_row[0] ? 2'b01 : 2'b10;
    send_row(random_row(10), 1, 700, 0, 5);
    send_row(random_row(10), 1, W, 0, GAP);
    send_row(random_row(10), 1, W + 3, 0, GAP);
    claimed = 2'b00;
    send_row(random_row(10), 1, W, 0, GAP);
    claimed = mirror_row[0] ? 2'b10 : 2'b01;
    send_row(random_row(10), 1, W, 15, GAP);
    claimed = 2'b00;

    $display("cam_front: a new frame in mid-row and rows without a gap");
    send_row(random_row(10), 1, 1500, 0, 0);
    set_gains(-128, 0);
    send_row(random_row(10), 2, W, 0, 0);
    send_row(random_row(10), 1, W, 0, GAP);
    send_row(random_row(10), 1, W, 0, GAP);

    $display("cam_front: frame abandoned in mid-row");
    set_gains(70, -20);
    send_row(step_row(), 2, W, 0, GAP);
    send_row(random_row(10), 1, 800, 0, 0);
    abandon_frame();
    send_row(random_row(10), 0, 300, 0, 5);
    send_row(random_row(10), 1, W, 0, GAP);
    send_row(random_row(10), 1, 40, 0, GAP);

    // The front takes a beat a cycle after it is driven, so a gap of 0 abandons the row in its last beat
    $display("cam_front: frame abandoned after a row's last beat, before it lands");
    for (int index = 0; index < 3; index++) begin
      set_gains(gains[index][0], gains[index][1]);
      send_row(step_row(), 2, W, 0, GAP);
      send_row(random_row(10), 1, W, 0, 2 * index);
      abandon_frame();
      idle(GAP);
      send_row(random_row(10), 1, W, 0, GAP);
    end

    $display("cam_front: frame abandoned between rows, then a new frame");
    set_gains(-5, 120);
    send_row(random_row(20), 2, W, 0, GAP);
    send_row(step_row(), 1, W, 10, GAP);
    abandon_frame();
    send_row(random_row(10), 1, W, 0, GAP);
    send_row(step_row(), 2, W, 0, GAP);
    send_row(random_row(10), 1, W, 0, GAP);

    $display("cam_front: frame abandoned in the cycle of the next sof");
    send_row(random_row(10), 1, 500, 0, 4);
    set_gains(33, -77);
    abandon_at_sof(step_row());
    send_row(random_row(10), 1, W, 0, GAP);

    $display("cam_front: reset in mid-row");
    send_row(random_row(10), 1, 900, 0, 0);
    reset(3);
    send_row(random_row(10), 0, 50, 0, 4);
    send_row(random_row(10), 1, 50, 0, 4);
    set_gains(50, -50);
    send_row(step_row(), 2, W, 0, GAP);
    send_row(random_row(10), 1, 600, 0, 0);
    reset(2);
    send_row(step_row(), 2, W, 0, GAP);
    send_row(step_row(), 1, W, 0, GAP);
    idle(40);

    // Compare the counts
    if (expect_sol.size() != 0)
      fail($sformatf("%0d sol events missing", expect_sol.size()));
    if (expect_landed.size() != 0)
      fail($sformatf("%0d rows did not land", expect_landed.size()));
    if (expect_failed.size() != 0)
      fail($sformatf("%0d failures missing", expect_failed.size()));
    if (seen_length != expect_length)
      fail($sformatf("%0d length errors, expected %0d", seen_length, expect_length));
    else
      passed++;
    if (seen_drop != expect_drop)
      fail($sformatf("%0d drops, expected %0d", seen_drop, expect_drop));
    else
      passed++;
    if (seen_sof != expect_sof)
      fail($sformatf("%0d sof events, expected %0d", seen_sof, expect_sof));
    else
      passed++;

    // A row must land before the next row can begin
    if (landing_worst > GAP)
      fail($sformatf("a row landed %0d cycles after its last beat", landing_worst));
    else
      passed++;

    $display("cam_front: %0d rows landed, %0d length errors, %0d drops, %0d frames abandoned", rows_landed, seen_length,
             seen_drop, abandons);
    $display("cam_front: rows landed at most %0d cycles after their last beat", landing_worst);
    $display("cam_front: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $display("cam_front: FAIL");
      $fatal(1);
    end
    $display("cam_front: PASS");
    $finish;
  end

endmodule
