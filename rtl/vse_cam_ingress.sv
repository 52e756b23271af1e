// Camera ingress
module vse_cam_ingress #(
  parameter int CLOCK_GATING = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic         in_sof,
  input  logic         in_sol,
  input  logic [29:0]  in_rgb,
  input  logic [1:0]   in_conf,
  input  logic [7:0]   in_disp,
  input  logic [1:0]   claimed,
  input  logic         frame_abandon,
  input  logic         warp_done,
  output logic         ev_sof,
  output logic         ev_sol,
  output logic [10:0]  ev_sol_row,
  output logic         ev_landed,
  output logic [10:0]  ev_landed_row,
  output logic         ev_failed,
  output logic [10:0]  ev_failed_row,
  output logic         err_length,
  output logic         err_drop,
  output logic [1:0]   color_wr_en,
  output logic [7:0]   color_wr_addr,
  output logic [255:0] color_wr_data,
  output logic         row_restart,
  output logic         pixel_valid,
  output logic         pixel_first,
  output logic         pixel_last,
  output logic [10:0]  pixel_x,
  output logic [7:0]   pixel_code,
  output logic         pixel_parity,
  output logic         row_clk
);

  // Port registers
  logic        beat_valid;
  logic        beat_sof;
  logic        beat_sol;
  logic [29:0] beat_rgb;
  logic [1:0]  beat_conf;
  logic [7:0]  beat_disp;

  always_ff @(posedge clk) begin
    if (rst)
      beat_valid <= 1'b0;
    else
      beat_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    beat_sof  <= in_sof;
    beat_sol  <= in_sol;
    beat_rgb  <= in_rgb;
    beat_conf <= in_conf;
    beat_disp <= in_disp;
  end

  // Row state
  logic        in_frame;
  logic        frame_live;
  logic [10:0] row;
  logic [11:0] beat_count;
  logic        row_full;
  logic        row_dropped;
  logic        row_long;
  logic        row_busy;

  assign row_full = beat_count[11];

  // Clock the row state, the color words and the warp while a row lands
  // frame_abandon is in the enable because it clears in_frame and row_busy,
  // possibly in a cycle without a beat or a busy row. The warp ends a row only
  // while row_busy is set. A color write enable that is set is in it too, so
  // that it always sees the edge that clears it.
  if (CLOCK_GATING != 0) begin : g_row_gate
    vse_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (beat_valid | row_busy | frame_abandon | rst | color_wr_en[0] | color_wr_en[1]),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );
  end else begin : g_row_free
    assign row_clk = clk;
  end

  // Stop taking beats when the sequencer gives up the frame, but still take a sof in that cycle
  assign frame_live = in_frame && !frame_abandon;

  // Classify the beat
  logic        row_begin;
  logic        row_beat;
  logic [10:0] next_row;
  logic        drop;
  logic        short_row;
  logic        long_beat;
  logic        abandon;

  assign row_begin = beat_valid && (beat_sof || (beat_sol && frame_live));
  assign row_beat  = beat_valid && frame_live && !beat_sof && !beat_sol;
  assign next_row  = beat_sof ? 11'd0 : row + 11'd1;
  assign drop      = row_begin && claimed[next_row[0]];
  assign short_row = row_begin && frame_live && !row_full;
  assign long_beat = row_beat && row_full && !row_long;

  // A row that is still landing when the next row begins is lost as well.
  // Only a gap of fewer than 16 idle cycles can cause that, and it is
  // reported as a length error. The row of an abandoned frame ends without a
  // report, since the sequencer retires it.
  assign abandon = row_begin && row_busy && !warp_done && !frame_abandon;

  always_ff @(posedge row_clk) begin
    if (rst) begin
      in_frame    <= 1'b0;
      row         <= '0;
      beat_count  <= '0;
      row_dropped <= 1'b0;
      row_long    <= 1'b0;
      row_busy    <= 1'b0;
    end else if (row_begin) begin
      in_frame    <= 1'b1;
      row         <= next_row;
      beat_count  <= 12'd1;
      row_dropped <= drop;
      row_long    <= 1'b0;
      row_busy    <= !drop;
    end else begin
      if (frame_abandon)
        in_frame <= 1'b0;
      if (row_beat && !row_full)
        beat_count <= beat_count + 12'd1;
      if (long_beat)
        row_long <= 1'b1;
      if (warp_done || frame_abandon)
        row_busy <= 1'b0;
    end
  end

  // Pixels for the buffers and the warp. An abandoned frame restarts the warp
  // too, which empties its pipeline and holding registers, so a busy row
  // neither lands nor fails later.
  assign row_restart  = row_begin || frame_abandon;
  assign pixel_valid  = (row_begin && !drop) || (row_beat && !row_full && !row_dropped);
  assign pixel_first  = row_begin;
  assign pixel_x      = row_begin ? 11'd0 : beat_count[10:0];
  assign pixel_last   = &pixel_x;
  assign pixel_code   = beat_disp;
  assign pixel_parity = row_begin ? next_row[0] : row[0];

  // Row events
  assign ev_sof        = beat_valid && beat_sof;
  assign ev_sol        = row_begin;
  assign ev_sol_row    = next_row;
  assign ev_landed     = warp_done;
  assign ev_landed_row = row;

  // Report an abandon with the sol that causes it, so that the sequencer
  // retires the old row before the new one opens, and a drop a cycle later,
  // when the row register holds the dropped row. The two never meet, because
  // a dropped row is not busy.
  logic drop_pending;

  assign ev_failed     = abandon || drop_pending;
  assign ev_failed_row = row;

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_pending <= 1'b0;
      err_length   <= 1'b0;
      err_drop     <= 1'b0;
    end else begin
      drop_pending <= drop;
      err_length   <= short_row || long_beat || abandon;
      err_drop     <= drop;
    end
  end

  // Pack eight pixels into a color word.  Every beat is packed, because only
  // the write enable needs to know whether the pixel belongs to a written row.
  // Each slot has its own constant select, because a variable part-select
  // write is turned into a shift that netlist simulation gets wrong.
  logic [255:0] color_word;

  always_ff @(posedge row_clk) begin
    for (int slot = 0; slot < 8; slot++) begin
      if (beat_valid && pixel_x[2:0] == 3'(slot))
        color_word[32*slot +: 32] <= {beat_conf, beat_rgb};
    end
  end

  always_ff @(posedge row_clk) begin
    if (rst)
      color_wr_en <= 2'b00;
    else if (pixel_valid && pixel_x[2:0] == 3'd7)
      color_wr_en <= pixel_parity ? 2'b10 : 2'b01;
    else
      color_wr_en <= 2'b00;
  end

  always_ff @(posedge row_clk) begin
    color_wr_addr <= pixel_x[10:3];
  end

  assign color_wr_data = color_word;

  // Check the event rules
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(abandon && drop_pending))
        else $error("ingress: an abandon and a drop fail in one cycle");
      assert (!(warp_done && !row_busy))
        else $error("ingress: the warp finished a row that is not landing");
      assert (!(warp_done && frame_abandon))
        else $error("ingress: a row landed as its frame was abandoned");
    end
  end

endmodule
