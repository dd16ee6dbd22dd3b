// ============================================================================
// ssw_top_reset.sv : reset synchronizers and distribution registers
// ============================================================================

module ssw_top_reset (
  input  logic clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,
  output logic root_rst_n,
  output logic root_ring_rst_n,
  output logic west_rst_n,
  output logic east_rst_n,
  output logic west_ring_rst_n,
  output logic east_ring_rst_n
);

  // ==========================================================================
  // Main domain
  // ==========================================================================

  logic rst_sync_n;

  ssw_sync u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_sync_n)
  );

  // The root register feeds the partitions and the egress buffers, which
  // register it once more at their boundary. The top's own leaf registers
  // match that stage, so every level leaves and enters reset on the same edge.
  always_ff @(posedge clk) begin
    root_rst_n <= rst_sync_n;
  end

  always_ff @(posedge clk) begin
    west_rst_n <= root_rst_n;
    east_rst_n <= root_rst_n;
  end

  // ==========================================================================
  // Ring domain
  // ==========================================================================

  logic ring_rst_sync_n;

  ssw_sync u_ring_rst_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_rst_sync_n)
  );

  always_ff @(posedge ring_clk) begin
    root_ring_rst_n <= ring_rst_sync_n;
  end

  always_ff @(posedge ring_clk) begin
    west_ring_rst_n <= root_ring_rst_n;
    east_ring_rst_n <= root_ring_rst_n;
  end

endmodule
