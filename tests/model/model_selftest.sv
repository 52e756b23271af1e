// Reference model self-test

module model_selftest;
  import vse_model_pkg::*;

  int          checks;
  int          failures;
  int unsigned state;

  cam_row_t    cam [2];
  coeff_m_t    set;
  int          warp_gain [2];
  pixel_t      hist [W];
  pixel_t      out [W];
  logic [7:0]  codes [W];

  function automatic pixel_t pixel(input int red, input int green, input int blue);
    return 30'(1024 * (1024 * red + green) + blue);
  endfunction

  function automatic pixel_t gray(input int value);
    return pixel(value, value, value);
  endfunction

  // Step a fixed xorshift so every simulator draws the same numbers
  function automatic int draw(input int limit);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return int'(state % limit);
  endfunction

  function automatic void check(input string what, input int got, input int expected);
    checks++;
    if (got != expected) begin
      failures++;
      if (failures <= 20) $display("  FAIL %s: got %0d, expected %0d", what, got, expected);
    end
  endfunction

  function automatic void check_pixel(input string what, input logic [31:0] got, input int red, input int green,
                                      input int blue);
    checks++;
    if (got[29:0] != pixel(red, green, blue)) begin
      failures++;
      if (failures <= 20)
        $display("  FAIL %s: got (%0d, %0d, %0d) class %0d, expected (%0d, %0d, %0d)", what,
                 got[29:20], got[19:10], got[9:0], got[31:30], red, green, blue);
    end
  endfunction

  function automatic void clear_cameras();
    for (int c = 0; c < 2; c++)
      for (int x = 0; x < W; x++) begin
        cam[c].rgb[x]  = '0;
        cam[c].conf[x] = '0;
        cam[c].disp[x] = 8'd255;
      end
  endfunction

  function automatic void clear_set();
    set = '{default: 0};
    warp_gain = '{0, 0};
  endfunction

  function automatic void fill_history(input pixel_t value);
    for (int x = 0; x < W; x++)
      hist[x] = value;
  endfunction

  function automatic int placed_count();
    int count;
    count = 0;
    for (int x = 0; x < W; x++)
      if (codes[x] != 8'd255) count++;
    return count;
  endfunction

  // Lanczos phases on a ramp
  task automatic test_ramp();
    $display("model: Lanczos phases on a ramp");
    clear_cameras();
    for (int x = 0; x < 64; x++) begin
      cam[0].rgb[x]  = pixel(100 + 10 * x, 500, 1000 - 8 * x);
      cam[0].conf[x] = 2'(x);
    end

    check_pixel("ramp phase 0", candidate(cam[0], 20, 0, 8'd4), 300, 500, 840);
    check_pixel("ramp phase 1", candidate(cam[0], 20, 32, 8'd4), 303, 500, 838);
    check_pixel("ramp phase 2", candidate(cam[0], 20, 64, 8'd4), 305, 500, 836);
    check_pixel("ramp phase 3", candidate(cam[0], 20, 96, 8'd4), 307, 500, 834);
    check_pixel("ramp whole step", candidate(cam[0], 20, 127, 8'd4), 310, 500, 832);
    check("ramp whole step conf", int'(candidate(cam[0], 20, 127, 8'd4) >> 30), 1);

    // A negative offset of half a quarter rounds down to phase 3 of pixel 19
    check_pixel("ramp negative gain", candidate(cam[0], 20, -32, 8'd4), 297, 500, 842);
    check("ramp negative gain conf", int'(candidate(cam[0], 20, -32, 8'd4) >> 30), 3);

    // Clamp the taps at the left end
    check_pixel("left end phase 1", candidate(cam[0], 0, 32, 8'd4), 102, 500, 998);
    check_pixel("left end far", candidate(cam[0], 0, -128, 8'd254), 100, 500, 1000);
  endtask

  // Lanczos phases on a step
  task automatic test_step();
    $display("model: Lanczos phases on a step");
    clear_cameras();
    for (int x = 0; x < 64; x++)
      cam[0].rgb[x] = (x <= 20) ? pixel(100, 900, 0) : pixel(900, 100, 1023);

    check_pixel("step phase 0", candidate(cam[0], 20, 0, 8'd4), 100, 900, 0);
    check_pixel("step phase 1", candidate(cam[0], 20, 32, 8'd4), 275, 725, 224);
    check_pixel("step phase 2", candidate(cam[0], 20, 64, 8'd4), 500, 500, 512);
    check_pixel("step phase 3", candidate(cam[0], 20, 96, 8'd4), 725, 275, 799);
  endtask

  // Saturation and the right end
  task automatic test_saturation();
    $display("model: saturation and right-end clamping");
    clear_cameras();
    cam[0].rgb[19] = pixel(0, 1023, 512);
    for (int x = 20; x < 23; x++)
      cam[0].rgb[x] = pixel(1023, 0, 512);
    check_pixel("saturate phase 1", candidate(cam[0], 20, 32, 8'd4), 1023, 0, 512);
    check_pixel("saturate phase 2", candidate(cam[0], 20, 64, 8'd4), 1023, 0, 512);

    cam[0].rgb[2045]  = pixel(0, 0, 0);
    cam[0].rgb[2046]  = pixel(200, 600, 1000);
    cam[0].rgb[2047]  = pixel(400, 300, 1000);
    cam[0].conf[2047] = 2'd2;
    check_pixel("right end phase 2", candidate(cam[0], 2047, 64, 8'd4), 413, 281, 1000);
    check_pixel("right end far", candidate(cam[0], 2047, 127, 8'd254), 400, 300, 1000);
    check("right end far conf", int'(candidate(cam[0], 2047, 127, 8'd254) >> 30), 2);
  endtask

  // Warp collisions and code 255
  task automatic test_warp();
    $display("model: warp collisions");
    clear_cameras();
    cam[0].disp[10] = 8'd4;
    cam[0].disp[11] = 8'd8;
    warp_row(cam[0], 127, codes);
    check("positive collision entry 9", int'(codes[9]), 8);
    check("positive collision placed", placed_count(), 1);

    clear_cameras();
    cam[0].disp[20] = 8'd8;
    cam[0].disp[21] = 8'd4;
    cam[0].disp[22] = 8'd0;
    warp_row(cam[0], -128, codes);
    check("negative collision entry 22", int'(codes[22]), 8);
    check("negative collision placed", placed_count(), 1);

    // A pixel without a code at 40 would land on entry 8 with this gain
    clear_cameras();
    cam[0].disp[8] = 8'd0;
    warp_row(cam[0], 64, codes);
    check("code 255 not placed", int'(codes[8]), 0);
    check("code 255 placed count", placed_count(), 1);

    clear_cameras();
    cam[0].disp[0]    = 8'd254;
    cam[0].disp[2047] = 8'd254;
    warp_row(cam[0], 127, codes);
    check("shift off the left end", placed_count(), 1);
    check("shift off the left end kept", int'(codes[2047 - 63]), 254);
    warp_row(cam[0], -128, codes);
    check("shift off the right end", placed_count(), 1);
    check("shift off the right end kept", int'(codes[63]), 254);
  endtask

  // Merge table and blend
  task automatic test_merge();
    $display("model: merge and blend");
    clear_cameras();
    clear_set();
    set.merge_threshold = 10;
    for (int x = 100; x < 107; x++) begin
      cam[0].rgb[x] = pixel(800, 400, 0);
      cam[1].rgb[x] = pixel(200, 600, 1023);
    end
    cam[0].disp[100] = 8'd40;  cam[1].disp[100] = 8'd44;  cam[0].conf[100] = 2'd3;  cam[1].conf[100] = 2'd0;
    cam[0].disp[101] = 8'd40;  cam[1].disp[101] = 8'd44;  cam[0].conf[101] = 2'd1;  cam[1].conf[101] = 2'd2;
    cam[0].disp[102] = 8'd40;  cam[1].disp[102] = 8'd60;
    cam[0].disp[103] = 8'd61;  cam[1].disp[103] = 8'd40;
    cam[0].disp[104] = 8'd40;
    cam[1].disp[105] = 8'd40;
    cam[0].disp[106] = 8'd50;  cam[1].disp[106] = 8'd40;  cam[0].conf[106] = 2'd2;  cam[1].conf[106] = 2'd2;
    render_eye(cam, warp_gain, set, 0, 1'b0, hist, out);

    check_pixel("blend classes 3 and 0", {2'b0, out[100]}, 725, 425, 128);
    check_pixel("blend classes 1 and 2", {2'b0, out[101]}, 388, 538, 703);
    check_pixel("nearer right", {2'b0, out[102]}, 200, 600, 1023);
    check_pixel("nearer left", {2'b0, out[103]}, 800, 400, 0);
    check_pixel("left only", {2'b0, out[104]}, 800, 400, 0);
    check_pixel("right only", {2'b0, out[105]}, 200, 600, 1023);
    check_pixel("blend at threshold", {2'b0, out[106]}, 500, 500, 512);
    check_pixel("hole with history off", {2'b0, out[107]}, 0, 0, 0);
  endtask

  // Edge test and fill disparity
  task automatic test_edge();
    int positions [16];
    int expected [16];

    $display("model: edge test and fill disparity");
    clear_cameras();
    clear_set();
    set.k[0]           = 16;
    set.edge_threshold = 30;
    set.history_enable = 1'b1;
    cam[0].disp[20]  = 8'd40;
    cam[0].disp[24]  = 8'd80;
    cam[0].disp[26]  = 8'd110;
    cam[0].disp[28]  = 8'd96;
    cam[0].disp[80]  = 8'd200;
    cam[0].disp[120] = 8'd16;

    // Load a history ramp so a hole outputs its history position plus 100
    for (int x = 0; x < W; x++)
      hist[x] = pixel((x < 230) ? 4 * x + 100 : 1000, 0, 0);
    hist[2046] = pixel(300, 0, 0);
    hist[2047] = pixel(700, 0, 0);
    render_eye(cam, warp_gain, set, 0, 1'b1, hist, out);

    positions = '{  0,   3,   4,  19,  21,  23,  25,  27,  50,  63,  64, 100, 110, 140, 2046, 2047};
    expected  = '{100, 112, 121, 181, 194, 202, 210, 220, 312, 364, 381, 525, 565, 662,  500,  700};
    for (int i = 0; i < 16; i++)
      check($sformatf("hole %0d", positions[i]), int'(out[positions[i]][29:20]), expected[i]);
    check("pixel 20 with history", int'(out[20][29:20]), 46);
  endtask

  // History taps, clamping and history off
  task automatic test_history();
    logic [7:0] anchors [5];

    $display("model: history taps");
    anchors = '{8'd8, 8'd16, 8'd24, 8'd0, 8'd32};
    clear_cameras();
    clear_set();
    set.k               = '{16, -32};
    set.edge_threshold  = 255;
    set.history_enable  = 1'b1;
    for (int n = 0; n < 5; n++) begin
      cam[0].disp[10 * n + 9]  = anchors[n];
      cam[0].disp[10 * n + 11] = anchors[n];
    end
    cam[0].rgb[9]   = pixel(800, 400, 0);
    for (int x = 0; x < W; x++)
      hist[x] = gray(x % 2 == 1 ? 200 : 101);

    // Holes 10 to 50 take the code of their neighbours
    render_eye(cam, warp_gain, set, 0, 1'b1, hist, out);
    check("eye L f 1", int'(out[10][9:0]), 126);
    check("eye L f 2", int'(out[20][9:0]), 151);
    check("eye L f 3", int'(out[30][9:0]), 175);
    check("eye L f 0 even", int'(out[40][9:0]), 101);
    check("eye L f 0 odd", int'(out[50][9:0]), 200);
    check_pixel("temporal blend", {2'b0, out[9]}, 644, 344, 44);

    render_eye(cam, warp_gain, set, 1, 1'b1, hist, out);
    check("eye R negative K f 2", int'(out[10][9:0]), 151);
    check("eye R negative K f 0", int'(out[20][9:0]), 200);

    $display("model: history clamping");
    hist[0]    = gray(300);
    hist[2046] = gray(600);
    hist[2047] = gray(900);
    set.h = '{-11, 2027};
    set.k = '{16, 16};
    render_eye(cam, warp_gain, set, 0, 1'b1, hist, out);
    check("left clamp", int'(out[10][9:0]), 300);
    check("left near end", int'(out[20][9:0]), 151);
    render_eye(cam, warp_gain, set, 1, 1'b1, hist, out);
    check("right near end", int'(out[10][9:0]), 175);
    check("right clamp f 2", int'(out[20][9:0]), 900);
    check("right clamp beyond", int'(out[30][9:0]), 900);
    set.h = '{2016, 0};
    render_eye(cam, warp_gain, set, 0, 1'b1, hist, out);
    check("last pair f 3", int'(out[30][9:0]), 825);

    $display("model: history off");
    render_eye(cam, warp_gain, set, 0, 1'b0, hist, out);
    check_pixel("absent row, pixel", {2'b0, out[9]}, 800, 400, 0);
    check_pixel("absent row, hole", {2'b0, out[10]}, 0, 0, 0);
    set.history_enable = 1'b0;
    render_eye(cam, warp_gain, set, 0, 1'b0, hist, out);
    check_pixel("disabled, pixel", {2'b0, out[9]}, 800, 400, 0);
    check_pixel("disabled, hole", {2'b0, out[10]}, 0, 0, 0);
  endtask

  // Temporal blend at every history weight
  task automatic test_weights();
    int     fields [4];
    int     even [4][3];
    int     odd [4][3];
    int     share;
    int     low;
    int     high;
    int     now;
    int     past;
    int     got;
    pixel_t value;

    $display("model: temporal blend at every history weight");
    fields = '{0, 1, 2, 3};
    even   = '{'{600, 556, 25}, '{400, 712, 50}, '{700, 478, 13}, '{800, 400, 0}};
    odd    = '{'{5, 767, 640}, '{4, 512, 767}, '{6, 895, 576}, '{7, 1023, 513}};
    check("w of field 0", history_share(0), 4);
    check("w of field 1", history_share(1), 8);
    check("w of field 2", history_share(2), 2);
    check("w of field 3", history_share(3), 0);

    // Use camera L alone at zero gain, so that P is the camera pixel and h is hist[x]
    clear_cameras();
    clear_set();
    set.history_enable = 1'b1;
    fill_history(gray(512));
    cam[0].disp[200] = 8'd40;  cam[0].rgb[200] = pixel(800, 400, 0);
    cam[0].disp[201] = 8'd40;  cam[0].rgb[201] = pixel(7, 1023, 513);
    cam[0].disp[300] = 8'd90;  cam[0].rgb[300] = gray(800);
    cam[0].disp[301] = 8'd90;  cam[0].rgb[301] = gray(800);
    cam[0].disp[204] = 8'd40;
    hist[200] = pixel(0, 1023, 100);
    hist[201] = pixel(0, 0, 1020);
    hist[202] = pixel(300, 600, 900);
    hist[203] = pixel(1023, 0, 1);
    hist[300] = gray(0);
    hist[301] = gray(0);

    foreach (fields[i]) begin
      set.history_weight = fields[i];
      render_eye(cam, warp_gain, set, 0, 1'b1, hist, out);
      check_pixel($sformatf("field %0d, even pixel", fields[i]), {2'b0, out[200]}, even[i][0], even[i][1],
                  even[i][2]);
      check_pixel($sformatf("field %0d, odd pixel", fields[i]), {2'b0, out[201]}, odd[i][0], odd[i][1], odd[i][2]);
      check_pixel($sformatf("field %0d, even hole", fields[i]), {2'b0, out[202]}, 300, 600, 900);
      check_pixel($sformatf("field %0d, odd hole", fields[i]), {2'b0, out[203]}, 1023, 0, 1);
      check_pixel($sformatf("field %0d, 800 over 0, even", fields[i]), {2'b0, out[300]}, even[i][0], even[i][0],
                  even[i][0]);
      check_pixel($sformatf("field %0d, 800 over 0, odd", fields[i]), {2'b0, out[301]}, even[i][0], even[i][0],
                  even[i][0]);

      // Check that the field has no effect without history
      render_eye(cam, warp_gain, set, 0, 1'b0, hist, out);
      check_pixel($sformatf("field %0d, history off, pixel", fields[i]), {2'b0, out[200]}, 800, 400, 0);
      check_pixel($sformatf("field %0d, history off, 800", fields[i]), {2'b0, out[301]}, 800, 800, 800);
      check_pixel($sformatf("field %0d, history off, hole", fields[i]), {2'b0, out[202]}, 0, 0, 0);
    end

    // Count only the low two bits of the field
    set.history_weight = 5;
    render_eye(cam, warp_gain, set, 0, 1'b1, hist, out);
    check_pixel("field 5 as field 1", {2'b0, out[300]}, 400, 400, 400);

    $display("model: random blends stay between P and h");
    for (int round = 0; round < 8; round++) begin
      clear_cameras();
      clear_set();
      set.history_enable = 1'b1;
      set.history_weight = round % 4;
      share = history_share(round % 4);
      for (int x = 0; x < W; x++) begin
        cam[0].rgb[x]  = pixel(draw(1024), draw(1024), draw(1024));
        cam[0].disp[x] = (draw(4) == 0) ? 8'd255 : 8'(draw(255));
        hist[x]        = pixel(draw(1024), draw(1024), draw(1024));
      end
      render_eye(cam, warp_gain, set, round / 4, 1'b1, hist, out);
      for (int x = 0; x < W; x++)
        for (int index = 0; index < 3; index++) begin
          value = (cam[0].disp[x] == 8'd255) ? hist[x] : cam[0].rgb[x];
          now   = channel(value, index);
          past  = channel(hist[x], index);
          got   = channel(out[x], index);
          low   = smaller(now, past);
          high  = larger(now, past);
          if (share == 0) check($sformatf("w 0 pixel %0d", x), got, now);
          else if (share == 8) check($sformatf("w 8 pixel %0d", x), got, (now + past + 1) / 2);
          else check($sformatf("w %0d pixel %0d in range", share, x), int'(got >= low && got <= high), 1);
        end
    end
  endtask

  // History request rows
  task automatic test_history_row();
    $display("model: history request rows");
    clear_set();
    set.v = '{-10, 1};
    check("disabled", history_row(set, 0, 100), -1);
    set.history_enable = 1'b1;
    check("eye L in range", history_row(set, 0, 10), 0);
    check("eye L below row 0", history_row(set, 0, 9), -1);
    check("eye R in range", history_row(set, 1, 2046), 2047);
    check("eye R past row 2047", history_row(set, 1, 2047), -1);
    set.v = '{0, -2048};
    check("eye L zero offset", history_row(set, 0, 2047), 2047);
    check("eye R full offset", history_row(set, 1, 2047), -1);
  endtask

  // Randomized invariants
  task automatic test_random();
    int          gain;
    int          code;
    int          target;
    int          expected [W];
    int          x;
    logic [7:0]  d;
    logic [31:0] got;
    pixel_t      value;

    $display("model: random warps keep the larger code");
    for (int round = 0; round < 20; round++) begin
      clear_cameras();
      gain = draw(256) - 128;
      for (int i = 0; i < W; i++) begin
        cam[0].disp[i] = (draw(5) == 0) ? 8'd255 : 8'(draw(255));
        expected[i] = 255;
      end
      for (int i = 0; i < W; i++) begin
        code = int'(cam[0].disp[i]);
        target = i - ((gain * code + 256) >>> 9);
        if (code != 255 && target >= 0 && target < W && (expected[target] == 255 || code > expected[target]))
          expected[target] = code;
      end
      warp_row(cam[0], gain, codes);
      for (int i = 0; i < W; i++)
        check($sformatf("warp gain %0d entry %0d", gain, i), int'(codes[i]), expected[i]);
    end

    $display("model: random candidates on flat and shifted rows");
    for (int round = 0; round < 1000; round++) begin
      clear_cameras();
      value = pixel(draw(1024), draw(1024), draw(1024));
      for (int i = 0; i < W; i++)
        cam[0].rgb[i] = value;
      x = draw(W);
      gain = draw(256) - 128;
      d = 8'(draw(256));
      check_pixel("flat row", candidate(cam[0], x, gain, d), int'(value[29:20]), int'(value[19:10]),
                  int'(value[9:0]));
    end
    for (int i = 0; i < W; i++)
      cam[0].rgb[i] = pixel(draw(1024), draw(1024), draw(1024));
    for (int round = 0; round < 1000; round++) begin
      x = draw(W);
      gain = draw(256) - 128;
      d = 8'(draw(256));
      code = (gain * int'(d) + 64) >>> 7;
      if ((code & 3) != 0) continue;
      got = candidate(cam[0], x, gain, d);
      value = cam[0].rgb[clamp(x + (code >>> 2))];
      check_pixel("whole-pixel shift", got, int'(value[29:20]), int'(value[19:10]), int'(value[9:0]));
    end

    $display("model: random rows pass through with zero gains");
    clear_set();
    for (int round = 0; round < 4; round++) begin
      clear_cameras();
      set.merge_threshold = draw(256);
      for (int i = 0; i < W; i++) begin
        cam[0].rgb[i]  = pixel(draw(1024), draw(1024), draw(1024));
        cam[0].conf[i] = 2'(draw(4));
        cam[0].disp[i] = 8'(draw(255));
        cam[1].conf[i] = 2'(draw(4));
        if (round >= 2) begin
          cam[1].rgb[i]  = cam[0].rgb[i];
          cam[1].disp[i] = 8'(draw(255));
        end
      end
      render_eye(cam, warp_gain, set, round % 2, 1'b0, hist, out);
      for (int i = 0; i < W; i++)
        check($sformatf("pass round %0d pixel %0d", round, i), int'(out[i]), int'(cam[0].rgb[i]));
    end

    $display("model: flat history fills every hole exactly");
    clear_cameras();
    clear_set();
    set.history_enable = 1'b1;
    for (int e = 0; e < 2; e++) begin
      set.k[e] = draw(64) - 32;
      set.h[e] = draw(4096) - 2048;
    end
    value = pixel(draw(1024), draw(1024), draw(1024));
    fill_history(value);
    for (int i = 0; i < W; i++) begin
      cam[0].rgb[i] = value;
      cam[0].disp[i] = (draw(3) == 0) ? 8'd255 : 8'(draw(255));
    end
    render_eye(cam, warp_gain, set, 1, 1'b1, hist, out);
    for (int i = 0; i < W; i++)
      check($sformatf("flat history pixel %0d", i), int'(out[i]), int'(value));
  endtask

  initial begin
    checks   = 0;
    failures = 0;
    state    = 32'h2545_f491;

    test_ramp();
    test_step();
    test_saturation();
    test_warp();
    test_merge();
    test_edge();
    test_history();
    test_weights();
    test_history_row();
    test_random();

    if (failures != 0)
      $fatal(1, "model: %0d of %0d checks failed", failures, checks);
    $display("model: all %0d checks passed", checks);
    $finish;
  end

endmodule
