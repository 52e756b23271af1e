// History row requester
module vse_history_requester #(
  parameter int LANES = 1,
  parameter int CLOCK_GATING = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        row_start,
  input  logic [3:0]  row_start_seq,
  input  logic [10:0] row_start_y,
  input  logic [11:0] row_offset_l,
  input  logic [11:0] row_offset_r,
  input  logic        history_enable,
  input  logic        row_dead,
  input  logic [3:0]  row_dead_seq,
  output logic        req_valid,
  input  logic        req_ready,
  output logic        req_eye,
  output logic [10:0] req_row,
  output logic        accepted,
  output logic        accepted_eye,
  output logic [10:0] accepted_row,
  output logic [3:0]  accepted_seq,
  input  logic        stream_busy,
  input  logic        close,
  input  logic        close_eye,
  input  logic [3:0]  close_seq,
  input  logic        close_complete,
  input  logic        eye_start,
  input  logic        gather_eye,
  input  logic [3:0]  gather_seq,
  input  logic        eye_done,
  output logic        history_on,
  output logic [1:0]  hist_ready,
  output logic [3:0]  hist_ready_seq [2]
);

  localparam int ROWS = 8;

  // Encode slot states, bit 1 once settled
  localparam logic [1:0] SLOT_FREE     = 2'b00;
  localparam logic [1:0] SLOT_PENDING  = 2'b01;
  localparam logic [1:0] SLOT_ABSENT   = 2'b10;
  localparam logic [1:0] SLOT_COMPLETE = 2'b11;

  // Find the history rows of a new row
  logic [12:0] start_row_l;
  logic [12:0] start_row_r;
  logic        start_on_l;
  logic        start_on_r;

  assign start_row_l = {2'b00, row_start_y} + {row_offset_l[11], row_offset_l};
  assign start_row_r = {2'b00, row_start_y} + {row_offset_r[11], row_offset_r};
  assign start_on_l = history_enable && start_row_l[12:11] == 2'b00;
  assign start_on_r = history_enable && start_row_r[12:11] == 2'b00;

  // Index started rows by sequence number
  logic [ROWS-1:0] entry_valid;
  logic [3:0]      entry_seq   [ROWS];
  logic [10:0]     entry_row_l [ROWS];
  logic [10:0]     entry_row_r [ROWS];
  logic            entry_on_l  [ROWS];
  logic            entry_on_r  [ROWS];

  // Track the eye buffer slots
  logic [1:0] slot_state     [2];
  logic [3:0] slot_seq       [2];
  logic       slot_gathering [2];

  // Walk the started rows in order, eye L then eye R
  logic [3:0]  walk_seq;
  logic [3:0]  tail_seq;
  logic        walk_eye;
  logic        walk_request;
  logic [2:0]  walk_index;
  logic        walk_pending;
  logic        walk_live;
  logic        walk_alive;
  logic        walk_on;
  logic [10:0] walk_row;
  logic        walk_claim;
  logic        walk_skip;
  logic        walk_next;
  logic        port_accept;
  logic        raise;
  logic [3:0]  req_seq;

  assign walk_index = walk_seq[2:0];
  assign walk_pending = walk_seq != tail_seq;

  // The walker retires every entry that it passes, so a valid entry always holds the row of walk_seq
  assign walk_live = entry_valid[walk_index];

  // Claim nothing for a row that dies in this cycle, since the slot would miss its row_dead
  assign walk_alive = walk_live && !(row_dead && row_dead_seq == walk_seq);
  assign walk_on = walk_eye ? entry_on_r[walk_index] : entry_on_l[walk_index];
  assign walk_row = walk_eye ? entry_row_r[walk_index] : entry_row_l[walk_index];
  assign port_accept = req_valid && req_ready;

  assign walk_claim = !walk_request && walk_pending && walk_alive && slot_state[walk_eye] == SLOT_FREE;
  assign walk_skip = (!walk_request && walk_pending && !walk_live) || (walk_request && !req_valid && !walk_live);
  assign walk_next = (walk_claim && !walk_on) || (walk_request && port_accept);
  // Two lanes take a history row as fast as it streams, so the next request
  // is raised in the cycle that the row closes, a cycle before the stream
  // goes idle; the request reaches the port once the stream is idle. This
  // keeps the right eye of row 0 within 33 cycles of the left eye's last
  // beat up to the fabric's budget of 528 cycles when every gain is negative.
  if (LANES == 2) begin : g_close_raise
    assign raise = walk_request && walk_alive && !req_valid && (!stream_busy || close) && !accepted;
  end else begin : g_idle_raise
    assign raise = walk_request && walk_alive && !req_valid && !stream_busy && !accepted;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_seq <= '0;
      tail_seq <= '0;
      walk_eye <= 1'b0;
      walk_request <= 1'b0;
    end else begin
      if (row_start) begin
        tail_seq <= row_start_seq + 4'd1;
      end

      // Resynchronize an idle walker to the newest row
      if (row_start && !walk_pending && !walk_request) begin
        walk_seq <= row_start_seq;
        walk_eye <= 1'b0;
      end else if (walk_skip || (walk_next && walk_eye)) begin
        walk_seq <= walk_seq + 4'd1;
        walk_eye <= 1'b0;
      end else if (walk_next) begin
        walk_eye <= 1'b1;
      end

      if (walk_claim && walk_on) begin
        walk_request <= 1'b1;
      end else if (walk_skip || walk_next) begin
        walk_request <= 1'b0;
      end
    end
  end

  // Update the row table
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      if (row_dead && entry_seq[row_dead_seq[2:0]] == row_dead_seq) begin
        entry_valid[row_dead_seq[2:0]] <= 1'b0;
      end
      if (walk_skip || (walk_next && walk_eye)) begin
        entry_valid[walk_index] <= 1'b0;
      end
      if (row_start) begin
        entry_valid[row_start_seq[2:0]] <= !(row_dead && row_dead_seq == row_start_seq);
      end
    end
  end

  // Clock the row table's fields only at row_start
  logic entry_clk;

  if (CLOCK_GATING != 0) begin : g_entry_gate
    vse_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (row_start),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );
  end else begin : g_entry_free
    assign entry_clk = clk;
  end

  always_ff @(posedge entry_clk) begin
    if (row_start) begin
      entry_seq[row_start_seq[2:0]] <= row_start_seq;
      entry_row_l[row_start_seq[2:0]] <= start_row_l[10:0];
      entry_row_r[row_start_seq[2:0]] <= start_row_r[10:0];
      entry_on_l[row_start_seq[2:0]] <= start_on_l;
      entry_on_r[row_start_seq[2:0]] <= start_on_r;
    end
  end

  // Drive the request port
  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= 1'b0;
      req_eye <= 1'b0;
      req_row <= '0;
      req_seq <= '0;
      accepted <= 1'b0;
    end else begin
      if (port_accept) begin
        req_valid <= 1'b0;
      end else if (raise) begin
        req_valid <= 1'b1;
      end

      // Follow the walker while no request is up, so the fields need no load enable from raise
      if (!req_valid && walk_live) begin
        req_eye <= walk_eye;
        req_row <= walk_row;
        req_seq <= walk_seq;
      end
      accepted <= port_accept;
    end
  end

  // The request fields hold still until the stream has taken them, since the next raise waits for it
  assign accepted_eye = req_eye;
  assign accepted_row = req_row;
  assign accepted_seq = req_seq;

  // Claim a slot at eye_start when it holds the settled row for gather_seq
  logic gather_match;
  logic gather_slot_valid;
  logic gather_slot_eye;

  assign gather_match = slot_state[gather_eye][1] && slot_seq[gather_eye] == gather_seq && !slot_gathering[gather_eye];

  always_ff @(posedge clk) begin
    if (rst) begin
      history_on <= 1'b0;
      gather_slot_valid <= 1'b0;
      gather_slot_eye <= 1'b0;
    end else if (eye_start) begin
      history_on <= gather_match && slot_state[gather_eye] == SLOT_COMPLETE;
      gather_slot_valid <= gather_match;
      gather_slot_eye <= gather_eye;
    end else if (eye_done) begin
      gather_slot_valid <= 1'b0;
    end
  end

  // Update the slots, later statements winning
  for (genvar e = 0; e < 2; e++) begin : g_slot
    logic close_here;
    logic mark_here;
    logic dead_here;
    logic done_here;
    logic claim_here;

    assign close_here = close && close_eye == e && slot_state[e] == SLOT_PENDING && slot_seq[e] == close_seq;
    assign mark_here = eye_start && gather_eye == e && gather_match;
    assign dead_here = row_dead && slot_state[e] != SLOT_FREE && slot_seq[e] == row_dead_seq && !slot_gathering[e] && !mark_here;
    assign done_here = eye_done && gather_slot_valid && gather_slot_eye == e;
    assign claim_here = walk_claim && walk_eye == e;

    always_ff @(posedge clk) begin
      if (rst) begin
        slot_state[e] <= SLOT_FREE;
        slot_seq[e] <= '0;
        slot_gathering[e] <= 1'b0;
      end else begin
        if (close_here) begin
          slot_state[e] <= close_complete ? SLOT_COMPLETE : SLOT_ABSENT;
        end
        if (mark_here) begin
          slot_gathering[e] <= 1'b1;
        end
        if (dead_here || done_here) begin
          slot_state[e] <= SLOT_FREE;
          slot_gathering[e] <= 1'b0;
        end
        if (claim_here) begin
          slot_state[e] <= walk_on ? SLOT_PENDING : SLOT_ABSENT;
          slot_seq[e] <= walk_seq;
          slot_gathering[e] <= 1'b0;
        end
      end
    end

    assign hist_ready[e] = slot_state[e][1];
    assign hist_ready_seq[e] = slot_seq[e];
  end

endmodule
