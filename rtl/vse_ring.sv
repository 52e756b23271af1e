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

  // Copy the shadow set while the commit request is high. A commit still in flight at a
  // compute reset is copied again once the reset ends, because the acknowledge restarts at 0.
  coeff_t pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_ack <= 1'b0;
      pending <= '0;
    end else if (commit_request_clk && !commit_ack) begin
      commit_ack <= 1'b1;
      pending <= shadow;
    end else if (!commit_request_clk && commit_ack) begin
      commit_ack <= 1'b0;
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
  always_ff @(posedge clk) begin
    if (rst) begin
      status_request <= 1'b0;
    end else if (!status_request && !status_ack_clk) begin
      status_request <= 1'b1;
    end else if (status_request && status_ack_clk) begin
      status_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!status_request && !status_ack_clk) begin
      status_flags <= flags;
      status_frame_count <= frame_count;
    end
  end

endmodule
