// Row buffer of 256 x 256 bits
module vse_sram_256x256 #(
  parameter int CLOCK_GATING = 0
) (
  input  logic         clk,
  input  logic         scan_en = 1'b0,
  input  logic         wr_en,
  input  logic [7:0]   wr_addr,
  input  logic [255:0] wr_data,
  input  logic         rd_en,
  input  logic [7:0]   rd_addr,
  output logic [255:0] rd_data
);

  // Give a write priority, since producer and reader never share a row time
  logic [7:0] addr;
  assign addr = wr_en ? wr_addr : rd_addr;

  // Clock the macro only for an access
  logic ram_clk;

  if (CLOCK_GATING != 0) begin : g_gate
    vse_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (wr_en | rd_en),
      .test_enable (scan_en),
      .gated_clk   (ram_clk)
    );
  end else begin : g_free
    assign ram_clk = clk;
  end

  fakeram7_256x256 u_ram (
    .clk     (ram_clk),
    .ce_in   (wr_en | rd_en),
    .we_in   (wr_en),
    .addr_in (addr),
    .wd_in   (wr_data),
    .rd_out  (rd_data)
  );

endmodule
