// ============================================================================
// ssw_clock_gate_model.sv : clock gate as the proofs read it
// ============================================================================

// Stands in for the RTL's ssw_clock_gate, whose kit cell is built on a UDP
// that the proof front end can't read. The enable is latched while clk is
// low, as in the cell.
module ssw_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_latched;

  always_latch
    if (!clk)
      enable_latched = enable | test_enable;

  assign gated_clk = clk & enable_latched;

endmodule
