// Scan shift testbench
`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int COMPARED = 256;
  localparam int WINDOW = 64;
  localparam realtime PERIOD = 10ns;

  // Clocks in phase, as the tester drives them
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) ring_clk = ~ring_clk;

  // Idle functional inputs
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        cam_l_valid = 1'b0, cam_l_sof = 1'b0, cam_l_sol = 1'b0;
  logic [29:0] cam_l_rgb = '0;
  logic [1:0]  cam_l_conf = '0;
  logic [7:0]  cam_l_disp = '0;
  logic        cam_r_valid = 1'b0, cam_r_sof = 1'b0, cam_r_sol = 1'b0;
  logic [29:0] cam_r_rgb = '0;
  logic [1:0]  cam_r_conf = '0;
  logic [7:0]  cam_r_disp = '0;
  logic        hist_valid = 1'b0, hist_sol = 1'b0, hist_eye = 1'b0;
  logic [10:0] hist_row = '0;
  logic [59:0] hist_data = '0;
  logic        hist_req_ready = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;

  wire        hist_req_valid, hist_req_eye;
  wire [10:0] hist_req_row;
  wire        eye_valid, eye_right, eye_sol, eye_sof;
  wire [10:0] eye_row;
  wire [59:0] eye_data;
  wire        ring_out_valid;
  wire [7:0]  ring_out_data;
  wire [15:0] scan_out;

  vse dut (.*);

  int length [CHAINS];
  bit invert [CHAINS];
  bit applied [CHAINS][$];
  logic seen [CHAINS][$];
  logic [31:0] state [CHAINS];

  // Find the delay and polarity that explain the last bits seen
  function automatic string diagnose(int chain);
    int cycles = seen[chain].size();
    for (int delay = 1; delay < cycles - WINDOW; delay++) begin
      for (int flip = 0; flip < 2; flip++) begin
        bit match = 1'b1;
        for (int i = cycles - WINDOW; i < cycles && match; i++) begin
          if (seen[chain][i] !== (applied[chain][i - delay] ^ flip[0])) match = 1'b0;
        end
        if (match) return $sformatf("data comes back after %0d cycles%s", delay, flip ? ", inverted" : "");
      end
    end
    return "no delay matches the last bits";
  endfunction

  initial begin
    int chains;
    int longest;
    int cycles;
    int passed;
    int misses;
    int unknown;

    // Take each chain's length and polarity from the trace
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $fatal(1, "scan shift: no trace of %0d chains given", CHAINS);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int flip;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("invert%0d=%%d", chain), flip)) begin
        $fatal(1, "scan shift: chain %0d has no traced length", chain);
      end
      invert[chain] = flip[0];
      if (length[chain] > longest) longest = length[chain];
      state[chain] = 32'h9e3779b9 ^ (32'h01000193 * (chain + 1));
    end
    cycles = longest + COMPARED;
    $display("scan shift: %0d chains, longest %0d, shifting %0d cycles", CHAINS, longest, cycles);

    // Shift a pseudo-random stream into every chain
    // Sample scan_out and drive scan_in at the falling edge, so that the bit
    // driven before rising edge n shows at scan_out before edge n + length.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        scan_in[chain] = state[chain][0];
        applied[chain].push_back(state[chain][0]);
      end
      if (cycle % 256 == 255) $display("scan shift: %0d cycles at %0t", cycle + 1, $realtime);
    end

    // Compare each chain once it is flushed
    passed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      misses = 0;
      unknown = 0;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if ($isunknown(seen[chain][cycle])) unknown++;
        else if (seen[chain][cycle] !== (applied[chain][cycle - length[chain]] ^ invert[chain])) misses++;
      end
      if (misses == 0 && unknown == 0) begin
        passed++;
        $display("chain %2d: %4d flip-flops, %s, %0d bits compared, PASS", chain, length[chain],
                 invert[chain] ? "inverted" : "true", cycles - length[chain]);
      end else begin
        $display("chain %2d: %4d flip-flops, %0d misses, %0d unknown, %s, FAIL", chain, length[chain],
                 misses, unknown, diagnose(chain));
      end
    end

    $display("FIGURE scan_chains_passed %0d", passed);
    $display("FIGURE scan_longest_chain %0d", longest);
    $display("FIGURE scan_shift_cycles %0d", cycles);
    if (passed == CHAINS) begin
      $display("scan shift: %0d of %0d chains PASS", passed, CHAINS);
      $finish;
    end
    $fatal(1, "scan shift: %0d of %0d chains pass, FAIL", passed, CHAINS);
  end

endmodule
