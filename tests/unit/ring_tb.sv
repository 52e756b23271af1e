// Ring node unit test
module ring_tb;
  import vse_pkg::*;

  // Register map
  localparam logic [7:0] ADDR_G_LL        = 8'h00;
  localparam logic [7:0] ADDR_G_LR        = 8'h01;
  localparam logic [7:0] ADDR_G_RR        = 8'h03;
  localparam logic [7:0] ADDR_K_L         = 8'h04;
  localparam logic [7:0] ADDR_THRESHOLD   = 8'h0A;
  localparam logic [7:0] ADDR_STATUS      = 8'h10;
  localparam logic [7:0] ADDR_FRAME_COUNT = 8'h11;
  localparam logic [7:0] ADDR_RING_ERRORS = 8'h12;

  // Clocks are unrelated: 944 ps and 10 ns with an offset
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #472 clk = !clk;

  initial begin
    #1234;
    forever #5000 ring_clk = !ring_clk;
  end

  logic       rst = 1'b1;
  logic       ring_rst = 1'b1;
  logic       in_valid = 1'b0;
  logic [7:0] in_data = '0;
  logic       out_valid;
  logic [7:0] out_data;
  logic       frame_start = 1'b0;
  coeff_t     frame_set;
  coeff_t     frame_set_next;
  errors_t    errors = '0;

  vse_ring dut (
    .clk            (clk),
    .rst            (rst),
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .frame_start    (frame_start),
    .frame_set      (frame_set),
    .frame_set_next (frame_set_next),
    .errors         (errors)
  );

  // Checks
  int passed = 0;
  int failed = 0;

  function automatic void check(string what, logic [63:0] got, logic [63:0] want);
    if (got === want) begin
      passed++;
    end else begin
      failed++;
      $display("ring: FAIL %s: got %0h, expected %0h", what, got, want);
    end
  endfunction

  function automatic void check_set(string what, coeff_t got, coeff_t want);
    if (got === want) begin
      passed++;
    end else begin
      failed++;
      $display("ring: FAIL %s: got %0h, expected %0h", what, got, want);
    end
  endfunction

  // Collect packets leaving the node
  typedef struct packed {
    logic [3:0]  length;
    logic [63:0] bytes;
  } packet_t;

  packet_t received [$];
  packet_t current = '0;

  always @(posedge ring_clk) begin
    if (ring_rst) begin
      current = '0;
    end else if (out_valid) begin
      current.bytes = {current.bytes[55:0], out_data};
      current.length = current.length + 4'd1;
    end else if (current.length != 0) begin
      received.push_back(current);
      current = '0;
    end
  end

  // Drive one burst and the idle cycle after it
  task automatic send(input logic [7:0] bytes [$]);
    foreach (bytes[i]) begin
      @(negedge ring_clk);
      in_valid = 1'b1;
      in_data = bytes[i];
    end
    @(negedge ring_clk);
    in_valid = 1'b0;
    in_data = '0;
  endtask

  // Release the ring reset and drive the first byte in the same cycle
  task automatic send_from_reset(input logic [7:0] bytes [$]);
    foreach (bytes[i]) begin
      @(negedge ring_clk);
      ring_rst = 1'b0;
      in_valid = 1'b1;
      in_data = bytes[i];
    end
    @(negedge ring_clk);
    in_valid = 1'b0;
    in_data = '0;
  endtask

  task automatic ring_wait(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [15:0] value, input logic [5:0] hop = 0);
    send('{{2'd0, hop}, address, value[15:8], value[7:0]});
  endtask

  task automatic commit(input logic [5:0] hop = 0);
    send('{{2'd2, hop}});
  endtask

  // Read a register of this node and take its response
  task automatic read_register(input logic [7:0] address, output logic [15:0] value);
    received.delete();
    send('{8'h40, address, 8'h5A, 8'hA5});
    ring_wait(8);
    if (received.size() != 1) begin
      failed++;
      $display("ring: FAIL read of %0h gave %0d packets", address, received.size());
      value = 'x;
    end else begin
      check($sformatf("response header of %0h", address), 64'(received[0].bytes[31:24]), 64'hC0);
      check($sformatf("response address of %0h", address), 64'(received[0].bytes[23:16]), 64'(address));
      check($sformatf("response length of %0h", address), 64'(received[0].length), 64'd4);
      value = received[0].bytes[15:0];
    end
    received.delete();
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [15:0] want, input string what);
    logic [15:0] value;
    read_register(address, value);
    check(what, 64'(value), 64'(want));
  endtask

  task automatic wait_not_busy();
    logic [15:0] status;
    for (int tries = 0; tries < 20; tries++) begin
      read_register(ADDR_STATUS, status);
      if (!status[9]) begin
        return;
      end
    end
    failed++;
    $display("ring: FAIL commit handshake still busy");
  endtask

  int frame_starts = 0;

  task automatic pulse_frame_start();
    @(negedge clk);
    frame_start = 1'b1;
    frame_starts++;
    @(negedge clk);
    frame_start = 1'b0;
  endtask

  task automatic ring_reset(input int cycles);
    @(negedge ring_clk);
    ring_rst = 1'b1;
    ring_wait(cycles);
    ring_rst = 1'b0;
  endtask

  // Coefficient sets used below
  coeff_t first_set;
  coeff_t second_set;

  task automatic write_set(input coeff_t set);
    write_register(8'h00, {8'd0, set.gain_ll});
    write_register(8'h01, {8'd0, set.gain_lr});
    write_register(8'h02, {8'd0, set.gain_rl});
    write_register(8'h03, {8'd0, set.gain_rr});
    write_register(8'h04, {10'h3FF, set.hist_scale_l});
    write_register(8'h05, {10'h3FF, set.hist_scale_r});
    write_register(8'h06, {4'hF, set.hist_offset_l});
    write_register(8'h07, {4'hF, set.hist_offset_r});
    write_register(8'h08, {4'hF, set.hist_row_offset_l});
    write_register(8'h09, {4'hF, set.hist_row_offset_r});
    write_register(8'h0A, {set.edge_threshold, set.merge_threshold});
    write_register(8'h0B, {13'd0, set.history_weight, set.history_enable});
  endtask

  task automatic expect_set(input coeff_t set, input string what);
    expect_register(8'h00, {8'd0, set.gain_ll}, {what, " G_LL"});
    expect_register(8'h01, {8'd0, set.gain_lr}, {what, " G_LR"});
    expect_register(8'h02, {8'd0, set.gain_rl}, {what, " G_RL"});
    expect_register(8'h03, {8'd0, set.gain_rr}, {what, " G_RR"});
    expect_register(8'h04, {10'd0, set.hist_scale_l}, {what, " K_L"});
    expect_register(8'h05, {10'd0, set.hist_scale_r}, {what, " K_R"});
    expect_register(8'h06, {4'd0, set.hist_offset_l}, {what, " H_L"});
    expect_register(8'h07, {4'd0, set.hist_offset_r}, {what, " H_R"});
    expect_register(8'h08, {4'd0, set.hist_row_offset_l}, {what, " V_L"});
    expect_register(8'h09, {4'd0, set.hist_row_offset_r}, {what, " V_R"});
    expect_register(8'h0A, {set.edge_threshold, set.merge_threshold}, {what, " THRESHOLD"});
    expect_register(8'h0B, {13'd0, set.history_weight, set.history_enable}, {what, " CONTROL"});
  endtask

  logic [15:0] value;

  initial begin
    first_set = '{gain_ll: 8'h81, gain_lr: 8'h7F, gain_rl: 8'h12, gain_rr: 8'hE0,
                  hist_scale_l: 6'h20, hist_scale_r: 6'h1F, hist_offset_l: 12'h801, hist_offset_r: 12'h7FE,
                  hist_row_offset_l: 12'hFFF, hist_row_offset_r: 12'h003, edge_threshold: 8'h40,
                  merge_threshold: 8'h0C, history_enable: 1'b1, history_weight: 2'h2};
    second_set = '{gain_ll: 8'h11, gain_lr: 8'h22, gain_rl: 8'h33, gain_rr: 8'h44,
                   hist_scale_l: 6'h05, hist_scale_r: 6'h3A, hist_offset_l: 12'h123, hist_offset_r: 12'h456,
                   hist_row_offset_l: 12'h789, hist_row_offset_r: 12'hABC, edge_threshold: 8'h99,
                   merge_threshold: 8'h66, history_enable: 1'b0, history_weight: 2'h1};

    $display("ring: reset");
    repeat (6) @(negedge ring_clk);
    rst = 1'b0;
    ring_rst = 1'b0;
    ring_wait(4);
    check_set("frame set after reset", frame_set, '0);
    check_set("frame set next after reset", frame_set_next, '0);

    $display("ring: write and read back every coefficient register");
    write_set(first_set);
    expect_set(first_set, "first set");
    check("no packet from local writes", 64'(received.size()), 64'd0);

    $display("ring: read right after write, read-only and unmapped addresses");
    write_register(ADDR_K_L, 16'h0015);
    expect_register(ADDR_K_L, 16'h0015, "K_L read right after its write");
    write_register(8'h20, 16'hFFFF);
    expect_register(8'h20, 16'h0000, "unmapped address");
    write_register(ADDR_RING_ERRORS, 16'h00FF);
    expect_register(ADDR_RING_ERRORS, 16'h0000, "RING_ERRORS ignores writes");
    write_register(ADDR_K_L, {10'd0, first_set.hist_scale_l});

    $display("ring: commit and frame start");
    commit();
    wait_not_busy();
    check_set("frame set before frame start", frame_set, '0);
    check_set("frame set next without frame start", frame_set_next, '0);
    @(negedge clk);
    frame_start = 1'b1;
    frame_starts++;
    #1;
    check_set("frame set next during frame start", frame_set_next, first_set);
    check_set("frame set during frame start", frame_set, '0);
    @(negedge clk);
    frame_start = 1'b0;
    check_set("frame set after frame start", frame_set, first_set);
    check_set("frame set next after frame start", frame_set_next, first_set);
    expect_register(ADDR_STATUS, 16'h0000, "STATUS after a clean commit");

    $display("ring: forwarding");
    received.delete();
    write_register(ADDR_G_LL, 16'h0055, 6'd3);
    send('{8'h41, ADDR_G_LR, 8'h01, 8'h02});
    commit(6'd5);
    send('{8'hC7, 8'h03, 8'hBE, 8'hEF});
    send('{8'hC0, 8'h04, 8'hCA, 8'hFE});
    ring_wait(10);
    check("forwarded packet count", 64'(received.size()), 64'd5);
    if (received.size() == 5) begin
      check("forwarded write", received[0].bytes, 64'h02_00_00_55);
      check("forwarded read", received[1].bytes, 64'h40_01_01_02);
      check("forwarded commit", received[2].bytes, 64'h84);
      check("forwarded commit length", 64'(received[2].length), 64'd1);
      check("forwarded response with hop", received[3].bytes, 64'hC7_03_BE_EF);
      check("forwarded response with hop 0", received[4].bytes, 64'hC0_04_CA_FE);
    end
    expect_register(ADDR_G_LL, {8'd0, first_set.gain_ll}, "G_LL untouched by a forwarded write");
    expect_register(ADDR_STATUS, 16'h0000, "STATUS after a forwarded commit");

    $display("ring: length errors");
    received.delete();
    send('{8'h00, ADDR_G_LL});
    send('{8'h00, ADDR_G_LL, 8'h00});
    send('{8'h00});
    send('{8'h40});
    send('{8'h80, 8'h00, 8'h00, 8'h00});
    send('{8'h00, ADDR_G_LL, 8'h00, 8'h33, 8'h44});
    send('{8'h03, ADDR_G_LL, 8'h00, 8'h33, 8'h44, 8'h55, 8'h66});
    ring_wait(8);
    check("nothing sent for bad lengths", 64'(received.size()), 64'd0);
    expect_register(ADDR_RING_ERRORS, 16'd7, "RING_ERRORS after seven bad bursts");
    expect_register(ADDR_G_LL, {8'd0, first_set.gain_ll}, "G_LL untouched by bad bursts");
    expect_register(ADDR_STATUS, 16'h0000, "no commit from a long commit burst");
    for (int i = 0; i < 260; i++) begin
      send('{8'h00, 8'h00});
    end
    expect_register(ADDR_RING_ERRORS, 16'd255, "RING_ERRORS saturates");

    $display("ring: ring reset in mid-packet");
    received.delete();
    write_register(ADDR_G_LL, 16'h0042, 6'd1);
    @(negedge ring_clk);
    in_valid = 1'b1;
    in_data = 8'h00;
    @(negedge ring_clk);
    in_data = ADDR_G_LR;
    ring_rst = 1'b1;
    @(negedge ring_clk);
    check("no output in ring reset", 64'(out_valid), 64'd0);
    in_data = 8'h00;
    @(negedge ring_clk);
    ring_rst = 1'b0;
    in_data = 8'h99;
    @(negedge ring_clk);
    in_valid = 1'b0;
    ring_wait(8);
    check("cut packets not sent", 64'(received.size()), 64'd0);
    expect_register(ADDR_G_LR, {8'd0, first_set.gain_lr}, "tail of a cut packet dropped");
    expect_register(ADDR_RING_ERRORS, 16'd0, "ring reset clears RING_ERRORS and the tail is not counted");

    $display("ring: packet in the first cycle after a ring reset");
    @(negedge ring_clk);
    ring_rst = 1'b1;
    ring_wait(2);
    send_from_reset('{8'h00, ADDR_G_LR, 8'h00, 8'h55});
    ring_wait(8);
    expect_register(ADDR_G_LR, {8'd0, first_set.gain_lr}, "packet in the first cycle after ring reset dropped");
    expect_register(ADDR_RING_ERRORS, 16'd0, "dropped packet not counted");
    write_register(ADDR_G_LR, 16'h0066);
    expect_register(ADDR_G_LR, 16'h0066, "good packet after ring reset");
    expect_register(ADDR_G_LL, {8'd0, first_set.gain_ll}, "shadow set kept through ring reset");
    write_register(ADDR_G_LR, {8'd0, first_set.gain_lr});

    $display("ring: two commits in quick succession");
    write_register(ADDR_G_RR, 16'h0077);
    commit();
    commit();
    wait_not_busy();
    expect_register(ADDR_STATUS, 16'h0100, "second commit refused");
    pulse_frame_start();
    check("first commit applied", 64'(frame_set.gain_rr), 64'h77);

    $display("ring: write while busy");
    ring_reset(3);
    ring_wait(2);
    commit();
    read_register(ADDR_STATUS, value);
    check("STATUS busy right after commit", 64'(value[9:8]), 64'b10);
    wait_not_busy();
    commit();
    write_register(ADDR_G_RR, 16'h0088);
    wait_not_busy();
    expect_register(ADDR_G_RR, 16'h0077, "write while busy refused");
    expect_register(ADDR_STATUS, 16'h0100, "commit_refused after write while busy");

    $display("ring: status copy of flags and frame count");
    ring_reset(3);
    ring_wait(2);
    for (int i = 0; i < 8; i += 2) begin
      @(negedge clk);
      errors = errors_t'(8'(1 << i));
    end
    @(negedge clk);
    errors = '0;
    for (int i = 0; i < 3; i++) begin
      pulse_frame_start();
    end
    ring_wait(20);
    expect_register(ADDR_STATUS, 16'h0055, "STATUS flags copied");
    expect_register(ADDR_FRAME_COUNT, 16'(frame_starts), "FRAME_COUNT copied");

    $display("ring: compute reset in mid-handshake");
    write_set(second_set);
    commit();
    @(negedge clk);
    rst = 1'b1;
    @(negedge clk);
    check_set("frame set in compute reset", frame_set, '0);
    repeat (200) @(negedge clk);
    rst = 1'b0;
    wait_not_busy();
    ring_wait(20);
    expect_register(ADDR_STATUS, 16'h0000, "compute reset clears the flags");
    expect_register(ADDR_FRAME_COUNT, 16'd0, "compute reset clears the frame count");
    check_set("frame set held at 0 until frame start", frame_set, '0);
    pulse_frame_start();
    check_set("commit in flight applied after compute reset", frame_set, second_set);

    $display("ring: ring reset in mid-handshake");
    write_set(first_set);
    commit();
    ring_wait(1);
    ring_reset(2);
    ring_wait(4);
    wait_not_busy();
    pulse_frame_start();
    if (frame_set === first_set || frame_set === second_set) begin
      passed++;
    end else begin
      failed++;
      $display("ring: FAIL ring reset in handshake left a mixed set %0h", frame_set);
    end
    expect_set(first_set, "shadow after ring reset");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "ring: unit test failed");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #50ms;
    $fatal(1, "ring: time-out");
  end

endmodule
