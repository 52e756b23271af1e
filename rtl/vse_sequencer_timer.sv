// Eye row timer
module vse_sequencer_timer #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        launch,
  output logic        start_allowed,
  output logic        lanes_ending,
  output logic        eye_start,
  output logic        gather_active,
  output logic        ahead_valid,
  output logic [11:0] ahead_x,
  output logic        lane_valid,
  output logic [10:0] lane_x
);

  // Cycles counted from eye_start
  // Each FROM value is one short of the stream's first cycle, since the
  // streams are decided a cycle ahead. One lane starts two cycles later than
  // two, because its first disparity word is only read at eye_start.
  localparam logic [11:0] AHEAD_FROM  = (LANES == 2) ? 12'd7 : 12'd1;
  localparam logic [11:0] LANE_FROM   = (LANES == 2) ? 12'd15 : 12'd17;
  localparam logic [11:0] LANE_LAST   = (LANES == 2) ? 12'd1039 : 12'd2065;
  localparam logic [11:0] ACTIVE_LAST = LANE_LAST + 12'd12;
  localparam logic [11:0] NEXT_FROM   = LANE_LAST + 12'd7;
  localparam logic [11:0] AHEAD_STEP  = (LANES == 2) ? 12'd2 : 12'd1;
  localparam logic [10:0] LANE_STEP   = (LANES == 2) ? 11'd2 : 11'd1;

  logic        running;
  logic [11:0] eye_cycle;
  logic        ahead_next;
  logic        lane_next;

  assign gather_active = running;
  assign start_allowed = !running || eye_cycle >= NEXT_FROM;
  assign lanes_ending = running && eye_cycle == LANE_LAST;

  // Decide the streams of the next cycle
  always_comb begin
    ahead_next = 1'b0;
    lane_next = 1'b0;
    if (running && !launch) begin
      ahead_next = eye_cycle >= AHEAD_FROM && eye_cycle < LANE_LAST;
      lane_next = eye_cycle >= LANE_FROM && eye_cycle < LANE_LAST;
    end
  end

  // Count through the eye row
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      eye_cycle <= '0;
      eye_start <= 1'b0;
    end else begin
      eye_start <= launch;
      if (launch) begin
        running <= 1'b1;
        eye_cycle <= '0;
      end else if (running) begin
        eye_cycle <= eye_cycle + 12'd1;
        if (eye_cycle == ACTIVE_LAST) begin
          running <= 1'b0;
        end
      end
    end
  end

  // Step the ahead and lane positions
  always_ff @(posedge clk) begin
    if (rst) begin
      ahead_valid <= 1'b0;
      ahead_x <= '0;
      lane_valid <= 1'b0;
      lane_x <= '0;
    end else begin
      ahead_valid <= ahead_next;
      lane_valid <= lane_next;
      if (ahead_next) begin
        ahead_x <= ahead_valid ? ahead_x + AHEAD_STEP : 12'd0;
      end
      if (lane_next) begin
        lane_x <= lane_valid ? lane_x + LANE_STEP : 11'd0;
      end
    end
  end

endmodule
