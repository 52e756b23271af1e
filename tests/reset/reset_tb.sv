// Reset testbench
`timescale 1ns/1ps

module reset_tb #(
  parameter real PERIOD_NS = 0.943
);

  localparam realtime PERIOD = PERIOD_NS * 1ns;
  localparam realtime RING_PERIOD = 10ns;
  localparam int REPORTED = 10;

  // Free-running clocks with no common edge
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;
  initial begin
    #3.3ns;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Idle inputs, the resets driven from the start
  logic        rst_n;
  logic        ring_rst_n;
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
  logic        scan_en = 1'b0;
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

  // Control outputs of the compute domain, and ring_out_valid
  wire [5:0] compute_control = {hist_req_eye, hist_req_valid, eye_right, eye_sof, eye_sol, eye_valid};
  string compute_names [6] = '{"eye_valid", "eye_sol", "eye_sof", "eye_right", "hist_req_valid", "hist_req_eye"};

  int unknown = 0;
  int wrong = 0;
  int samples = 0;

  task automatic fault(string name, string what);
    if (unknown + wrong <= REPORTED) $display("reset: %s %s at %0t", name, what, $realtime);
  endtask

  // Count the rising edges seen since each reset fell
  int compute_edges = 0;
  int ring_edges = 0;
  always @(negedge rst_n) compute_edges = 0;
  always @(posedge clk) if (compute_edges < 1000) compute_edges++;
  always @(negedge ring_rst_n) ring_edges = 0;
  always @(posedge ring_clk) if (ring_edges < 1000) ring_edges++;

  // Check the compute outputs once the first reset has had two edges
  bit compute_armed = 1'b0;
  bit ring_armed = 1'b0;
  always @(negedge clk) begin
    if (compute_edges >= 2) compute_armed = 1'b1;
    if (compute_armed) begin
      samples++;
      for (int i = 0; i < 6; i++) begin
        if ($isunknown(compute_control[i])) begin
          unknown++;
          fault(compute_names[i], $sformatf("is %b", compute_control[i]));
        end
      end
      if (!rst_n && compute_edges >= 2 && (eye_valid !== 1'b0 || hist_req_valid !== 1'b0)) begin
        wrong++;
        fault("eye_valid or hist_req_valid", "high in compute reset");
      end
    end
  end

  // Check ring_out_valid the same way on ring_clk
  always @(negedge ring_clk) begin
    if (ring_edges >= 2) ring_armed = 1'b1;
    if (ring_armed) begin
      samples++;
      if ($isunknown(ring_out_valid)) begin
        unknown++;
        fault("ring_out_valid", $sformatf("is %b", ring_out_valid));
      end
      if (!ring_rst_n && ring_edges >= 2 && ring_out_valid !== 1'b0) begin
        wrong++;
        fault("ring_out_valid", "high in ring reset");
      end
    end
  end

  task automatic idle(int ring_cycles, string phase);
    repeat (ring_cycles) @(posedge ring_clk);
    $display("reset: %s done at %0t, %0d samples, %0d unknown, %0d wrong", phase, $realtime, samples, unknown, wrong);
  endtask

  initial begin
    // Hold both resets from power-up, then release them apart
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    $display("reset: both resets low from the start, clocks running");
    idle(8, "power-up reset");
    #0.31ns rst_n = 1'b1;
    #3.7ns ring_rst_n = 1'b1;
    idle(100, "idle after release");

    // Reset the compute domain alone while the ring runs
    #1.1ns rst_n = 1'b0;
    idle(4, "compute reset");
    #0.27ns rst_n = 1'b1;
    idle(40, "idle after compute reset");

    // Reset the ring alone while the compute domain runs
    #2.9ns ring_rst_n = 1'b0;
    idle(4, "ring reset");
    #4.1ns ring_rst_n = 1'b1;
    idle(40, "idle after ring reset");

    $display("FIGURE reset_control_outputs %0d", $size(compute_names) + 1);
    $display("FIGURE reset_samples %0d", samples);
    $display("FIGURE reset_unknown_samples %0d", unknown);
    $display("FIGURE reset_wrong_samples %0d", wrong);
    if (compute_armed && ring_armed && samples > 0 && unknown == 0 && wrong == 0) begin
      $display("reset: PASS");
      $finish;
    end
    $fatal(1, "reset: FAIL");
  end

endmodule
