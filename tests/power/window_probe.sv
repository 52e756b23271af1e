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

  // Print the first and the last beat of every camera row
  logic    camera_in_row [2] = '{1'b0, 1'b0};
  int      camera_row [2] = '{0, 0};
  int      camera_beats [2] = '{0, 0};
  realtime camera_last [2];

  always @(posedge vse_tb.clk) begin
    logic valid [2];
    logic sof [2];
    logic sol [2];

    valid = '{vse_tb.cam_l_valid, vse_tb.cam_r_valid};
    sof   = '{vse_tb.cam_l_sof, vse_tb.cam_r_sof};
    sol   = '{vse_tb.cam_l_sol, vse_tb.cam_r_sol};
    for (int camera = 0; camera < 2; camera++) begin
      if (camera_in_row[camera] && (!valid[camera] || sol[camera] || sof[camera])) begin
        $display("camera probe: %0.3f ns last beat of camera %s row %0d, %0d beats", camera_last[camera],
                 (camera == 0) ? "L" : "R", camera_row[camera], camera_beats[camera]);
        camera_in_row[camera] = 1'b0;
      end
      if (valid[camera] && (sol[camera] || sof[camera])) begin
        camera_row[camera] = sof[camera] ? 0 : camera_row[camera] + 1;
        camera_beats[camera] = 0;
        camera_in_row[camera] = 1'b1;
        $display("camera probe: %0.3f ns first beat of camera %s row %0d%s", $realtime, (camera == 0) ? "L" : "R",
                 camera_row[camera], sof[camera] ? " (sof)" : "");
      end
      if (valid[camera] && camera_in_row[camera]) begin
        camera_beats[camera]++;
        camera_last[camera] = $realtime;
      end
    end
  end

endmodule
