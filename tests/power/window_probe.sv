// Output row probe
`timescale 1ns / 1ps

module window_probe;

  // Print the time of the first and the last beat of every eye row
  logic in_row = 1'b0;
  realtime last_beat;

  always @(posedge vse_tb.clk) begin
    if (vse_tb.eye_valid) begin
      if (vse_tb.eye_sol)
        $display("window probe: %0.3f ns first beat of row %0d eye %s", $realtime, vse_tb.eye_row,
                 vse_tb.eye_right ? "R" : "L");
      last_beat = $realtime;
      in_row = 1'b1;
    end else if (in_row) begin
      $display("window probe: %0.3f ns last beat", last_beat);
      in_row = 1'b0;
    end
  end

endmodule
