// Gather sequencer
module vse_sequencer
  import vse_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        cam_sof        [2],
  input  logic        cam_sol        [2],
  input  logic [10:0] cam_sol_row    [2],
  input  logic        cam_landed     [2],
  input  logic [10:0] cam_landed_row [2],
  input  logic        cam_failed     [2],
  input  logic [10:0] cam_failed_row [2],
  output logic        frame_start,
  output logic [1:0]  claimed,
  output logic        row_start,
  output logic [3:0]  row_start_seq,
  output logic [10:0] row_start_y,
  output logic        row_dead,
  output logic [3:0]  row_dead_seq,
  input  logic [1:0]  hist_ready,
  input  logic [3:0]  hist_ready_seq [2],
  input  logic        eye_done,
  input  coeff_t      frame_set,
  output coeff_t      gather_set,
  output logic        gather_active,
  output logic        eye_start,
  output logic        gather_eye,
  output logic        gather_parity,
  output logic [3:0]  gather_seq,
  output logic [10:0] gather_row,
  output logic        ahead_valid,
  output logic [11:0] ahead_x,
  output logic        lane_valid,
  output logic [10:0] lane_x
);
endmodule
