// Register ring node and coefficient sets
module vse_ring
  import vse_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       ring_clk,
  input  logic       ring_rst,
  input  logic       in_valid,
  input  logic [7:0] in_data,
  output logic       out_valid,
  output logic [7:0] out_data,
  input  logic       frame_start,
  output coeff_t     frame_set,
  output coeff_t     frame_set_next,
  input  errors_t    errors
);

  // Ring clock domain
  coeff_t      shadow;
  logic        commit_request;
  logic        commit_busy;
  logic        commit_ack_ring;
  logic        status_request_ring;
  logic        status_ack;
  errors_t     status_flags;
  logic [15:0] status_frame_count;

  vse_ring_node u_node (
    .ring_clk           (ring_clk),
    .ring_rst           (ring_rst),
    .in_valid           (in_valid),
    .in_data            (in_data),
    .out_valid          (out_valid),
    .out_data           (out_data),
    .shadow             (shadow),
    .commit_request     (commit_request),
    .commit_busy        (commit_busy),
    .commit_ack         (commit_ack_ring),
    .status_request     (status_request_ring),
    .status_ack         (status_ack),
    .status_flags       (status_flags),
    .status_frame_count (status_frame_count)
  );

  // Handshake levels between the domains
  logic commit_request_clk;
  logic commit_ack;
  logic status_request;
  logic status_ack_clk;

  vse_sync u_commit_request_sync (
    .clk      (clk),
    .async_in (commit_request),
    .sync_out (commit_request_clk)
  );

  vse_sync u_commit_ack_sync (
    .clk      (ring_clk),
    .async_in (commit_ack),
    .sync_out (commit_ack_ring)
  );

  vse_sync u_status_request_sync (
    .clk      (ring_clk),
    .async_in (status_request),
    .sync_out (status_request_ring)
  );

  vse_sync u_status_ack_sync (
    .clk      (clk),
    .async_in (status_ack),
    .sync_out (status_ack_clk)
  );

  logic commit_busy_clk;
  logic ring_rst_clk;

  vse_sync u_commit_busy_sync (
    .clk      (clk),
    .async_in (commit_busy),
    .sync_out (commit_busy_clk)
  );

  vse_sync u_ring_rst_sync (
    .clk      (clk),
    .async_in (ring_rst),
    .sync_out (ring_rst_clk)
  );

  // Copy the shadow set when the commit request rises
  // A copy is taken only outside a compute reset, so a request that is high
  // in the reset is copied when the reset ends. A copy taken before the reset
  // is kept through it while the ring was still busy when the reset fell,
  // because the ring may already have dropped its request. Only a ring reset
  // clears that mark in a compute reset, so both resets together, as at
  // power-up, clear the set.
  coeff_t pending;
  logic   commit_copy;
  logic   pending_kept;

  assign commit_copy = commit_request_clk && !commit_ack && !rst;

  always_ff @(posedge clk) begin
    if (commit_copy) begin
      commit_ack <= 1'b1;
    end else if (!commit_request_clk) begin
      commit_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_copy) begin
      pending_kept <= 1'b1;
    end else if (rst ? ring_rst_clk : !commit_ack && !commit_busy_clk) begin
      pending_kept <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_copy) begin
      pending <= shadow;
    end else if (rst && !pending_kept) begin
      pending <= '0;
    end
  end

  // Frame set
  assign frame_set_next = frame_start ? pending : frame_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_set <= '0;
    end else if (frame_start) begin
      frame_set <= pending;
    end
  end

  // Sticky flags and frame count
  errors_t     flags;
  logic [15:0] frame_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      flags <= '0;
      frame_count <= '0;
    end else begin
      flags <= flags | errors;
      if (frame_start) begin
        frame_count <= frame_count + 16'd1;
      end
    end
  end

  // Offer the status to the ring again as soon as the last copy is acknowledged
  // The handshake runs through a compute reset, so the ring copies the
  // cleared flags and count while the reset lasts, and the captured values
  // change only while no request is out.
  always_ff @(posedge clk) begin
    status_request <= !status_ack_clk;
  end

  always_ff @(posedge clk) begin
    if (!status_request && !status_ack_clk) begin
      status_flags <= flags;
      status_frame_count <= frame_count;
    end
  end

endmodule
