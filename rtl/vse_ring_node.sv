// Register ring node
module vse_ring_node
  import vse_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        in_valid,
  input  logic [7:0]  in_data,
  output logic        out_valid,
  output logic [7:0]  out_data,
  output coeff_t      shadow,
  output logic        commit_request,
  output logic        commit_busy,
  input  logic        commit_ack,
  input  logic        status_request,
  output logic        status_ack,
  input  errors_t     status_flags,
  input  logic [15:0] status_frame_count
);

  // Packet commands
  localparam logic [1:0] CMD_WRITE    = 2'd0;
  localparam logic [1:0] CMD_READ     = 2'd1;
  localparam logic [1:0] CMD_COMMIT   = 2'd2;
  localparam logic [1:0] CMD_RESPONSE = 2'd3;

  // Register addresses
  localparam logic [7:0] ADDR_G_LL        = 8'h00;
  localparam logic [7:0] ADDR_G_LR        = 8'h01;
  localparam logic [7:0] ADDR_G_RL        = 8'h02;
  localparam logic [7:0] ADDR_G_RR        = 8'h03;
  localparam logic [7:0] ADDR_K_L         = 8'h04;
  localparam logic [7:0] ADDR_K_R         = 8'h05;
  localparam logic [7:0] ADDR_H_L         = 8'h06;
  localparam logic [7:0] ADDR_H_R         = 8'h07;
  localparam logic [7:0] ADDR_V_L         = 8'h08;
  localparam logic [7:0] ADDR_V_R         = 8'h09;
  localparam logic [7:0] ADDR_THRESHOLD   = 8'h0A;
  localparam logic [7:0] ADDR_CONTROL     = 8'h0B;
  localparam logic [7:0] ADDR_STATUS      = 8'h10;
  localparam logic [7:0] ADDR_FRAME_COUNT = 8'h11;
  localparam logic [7:0] ADDR_RING_ERRORS = 8'h12;

  // Register the port
  logic       byte_valid;
  logic [7:0] byte_data;
  logic       byte_live;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      byte_valid <= 1'b0;
      byte_live <= 1'b0;
    end else begin
      byte_valid <= in_valid;
      byte_live <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    byte_data <= in_data;
  end

  // Burst length
  logic       idle_seen;
  logic       accept;
  logic       check;
  logic [2:0] burst_length;

  assign accept = byte_valid && idle_seen;
  assign check = !byte_valid && burst_length != 3'd0;

  // Drop bytes after a reset until an idle cycle is seen. The first cycle after the reset is not counted as
  // idle, because byte_valid then holds its reset value rather than a sample of the port.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      idle_seen <= 1'b0;
      burst_length <= '0;
    end else begin
      if (byte_live && !byte_valid) begin
        idle_seen <= 1'b1;
      end
      if (!accept) begin
        burst_length <= '0;
      end else if (burst_length != 3'd5) begin
        burst_length <= burst_length + 3'd1;
      end
    end
  end

  // Packet store, oldest byte in slot 4
  logic       store_valid [1:4];
  logic [7:0] store_data  [1:4];
  logic       next_valid  [1:4];
  logic [7:0] next_data   [1:4];

  // Decode the packet at the idle cycle that ends it
  logic [7:0]  header;
  logic [1:0]  command;
  logic [7:0]  address;
  logic [15:0] write_data;
  logic        length_good;
  logic        for_us;
  logic        do_write;
  logic        do_read;
  logic        do_commit;
  logic        do_forward;
  logic        do_drop;
  logic        overlong;
  logic        busy;
  logic        refuse;
  logic [15:0] read_data;

  assign header = (burst_length == 3'd1) ? store_data[1] : store_data[4];
  assign command = header[7:6];
  assign address = store_data[3];
  assign write_data = {store_data[2], store_data[1]};
  assign length_good = (burst_length == 3'd1 && command == CMD_COMMIT) || (burst_length == 3'd4 && command != CMD_COMMIT);
  assign for_us = header[5:0] == 6'd0 && command != CMD_RESPONSE;
  assign do_write = check && length_good && for_us && command == CMD_WRITE;
  assign do_read = check && length_good && for_us && command == CMD_READ;
  assign do_commit = check && length_good && for_us && command == CMD_COMMIT;
  assign do_forward = check && length_good && !for_us;
  assign do_drop = check && !(do_forward || do_read);
  assign overlong = accept && burst_length == 3'd4;
  assign busy = commit_request || commit_ack;
  assign refuse = (do_write || do_commit) && busy;

  // Edit the stored packet as it moves on
  always_comb begin
    for (int k = 1; k <= 4; k++) begin
      next_valid[k] = store_valid[k];
      next_data[k] = store_data[k];
      if (overlong || (do_drop && 3'(k) <= burst_length)) begin
        next_valid[k] = 1'b0;
      end
    end
    if (do_forward && command != CMD_RESPONSE) begin
      if (burst_length == 3'd1) begin
        next_data[1] = header - 8'd1;
      end else begin
        next_data[4] = header - 8'd1;
      end
    end
    if (do_read) begin
      next_data[4] = {CMD_RESPONSE, 6'd0};
      next_data[2] = read_data[15:8];
      next_data[1] = read_data[7:0];
    end
  end

  // Shift the store one slot per cycle, so every packet leaves five cycles after it came in
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      for (int k = 1; k <= 4; k++) begin
        store_valid[k] <= 1'b0;
      end
      out_valid <= 1'b0;
    end else begin
      store_valid[1] <= accept && burst_length < 3'd4;
      for (int k = 2; k <= 4; k++) begin
        store_valid[k] <= next_valid[k-1];
      end
      out_valid <= next_valid[4];
    end
  end

  always_ff @(posedge ring_clk) begin
    store_data[1] <= byte_data;
    for (int k = 2; k <= 4; k++) begin
      store_data[k] <= next_data[k-1];
    end
    out_data <= next_data[4];
  end

  // Shadow set
  always_ff @(posedge ring_clk) begin
    if (do_write && !busy) begin
      case (address)
        ADDR_G_LL:      shadow.gain_ll <= write_data[7:0];
        ADDR_G_LR:      shadow.gain_lr <= write_data[7:0];
        ADDR_G_RL:      shadow.gain_rl <= write_data[7:0];
        ADDR_G_RR:      shadow.gain_rr <= write_data[7:0];
        ADDR_K_L:       shadow.hist_scale_l <= write_data[5:0];
        ADDR_K_R:       shadow.hist_scale_r <= write_data[5:0];
        ADDR_H_L:       shadow.hist_offset_l <= write_data[11:0];
        ADDR_H_R:       shadow.hist_offset_r <= write_data[11:0];
        ADDR_V_L:       shadow.hist_row_offset_l <= write_data[11:0];
        ADDR_V_R:       shadow.hist_row_offset_r <= write_data[11:0];
        ADDR_THRESHOLD: {shadow.edge_threshold, shadow.merge_threshold} <= write_data;
        ADDR_CONTROL:   {shadow.history_weight, shadow.history_enable} <= write_data[2:0];
        default:        ;
      endcase
    end
  end

  // Commit request, status flags and counters
  logic        commit_refused;
  logic [7:0]  length_errors;
  errors_t     flags_copy;
  logic [15:0] frame_count_copy;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      commit_request <= 1'b0;
      commit_refused <= 1'b0;
      length_errors <= '0;
    end else begin
      if (do_commit && !busy) begin
        commit_request <= 1'b1;
      end else if (commit_ack) begin
        commit_request <= 1'b0;
      end
      if (refuse) begin
        commit_refused <= 1'b1;
      end
      if (check && !length_good && length_errors != 8'd255) begin
        length_errors <= length_errors + 8'd1;
      end
    end
  end

  // Register the busy level for the clk domain, which keeps a copied set
  // through a compute reset until the handshake has ended here
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      commit_busy <= 1'b0;
    end else begin
      commit_busy <= busy;
    end
  end

  // Copy the compute status while its request is high
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      status_ack <= 1'b0;
      flags_copy <= '0;
      frame_count_copy <= '0;
    end else if (status_request && !status_ack) begin
      status_ack <= 1'b1;
      flags_copy <= status_flags;
      frame_count_copy <= status_frame_count;
    end else if (!status_request && status_ack) begin
      status_ack <= 1'b0;
    end
  end

  // Read back a register
  always_comb begin
    case (address)
      ADDR_G_LL:        read_data = {8'd0, shadow.gain_ll};
      ADDR_G_LR:        read_data = {8'd0, shadow.gain_lr};
      ADDR_G_RL:        read_data = {8'd0, shadow.gain_rl};
      ADDR_G_RR:        read_data = {8'd0, shadow.gain_rr};
      ADDR_K_L:         read_data = {10'd0, shadow.hist_scale_l};
      ADDR_K_R:         read_data = {10'd0, shadow.hist_scale_r};
      ADDR_H_L:         read_data = {4'd0, shadow.hist_offset_l};
      ADDR_H_R:         read_data = {4'd0, shadow.hist_offset_r};
      ADDR_V_L:         read_data = {4'd0, shadow.hist_row_offset_l};
      ADDR_V_R:         read_data = {4'd0, shadow.hist_row_offset_r};
      ADDR_THRESHOLD:   read_data = {shadow.edge_threshold, shadow.merge_threshold};
      ADDR_CONTROL:     read_data = {13'd0, shadow.history_weight, shadow.history_enable};
      ADDR_STATUS:      read_data = {6'd0, busy, commit_refused, flags_copy};
      ADDR_FRAME_COUNT: read_data = frame_count_copy;
      ADDR_RING_ERRORS: read_data = {8'd0, length_errors};
      default:          read_data = '0;
    endcase
  end

endmodule
