// ============================================================================
// bsna_reset.sv
// Main and ring reset synchronizers
// ============================================================================

module bsna_reset (
  input  logic clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,
  output logic partition_rst_n,
  output logic top_rst_n,
  output logic ring_rst_sync_n,
  output logic ring_rst_main_n
);

  // ==========================================================================
  // Main reset
  // ==========================================================================

  bsna_sync u_main_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (partition_rst_n)
  );

  // Each partition registers partition_rst_n once, so the top's own logic
  // takes it through one stage as well and every level leaves reset together.
  logic top_rst_q;

  always_ff @(posedge clk) begin
    top_rst_q <= partition_rst_n;
  end

  assign top_rst_n = top_rst_q;

  // ==========================================================================
  // Ring reset
  // ==========================================================================

  // ring node
  bsna_sync u_ring_sync (
    .clk      (ring_clk),
    .async_in (ring_rst_n),
    .sync_out (ring_rst_sync_n)
  );

  // main side of both handshakes
  bsna_sync u_ring_main_sync (
    .clk      (clk),
    .async_in (ring_rst_n),
    .sync_out (ring_rst_main_n)
  );

endmodule
