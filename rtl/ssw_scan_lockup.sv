// ============================================================================
// ssw_scan_lockup.sv : lockup latch at a scan chain entry
// ============================================================================

module ssw_scan_lockup (
  input  logic clk,
  input  logic d,
  output logic q
);

  // Open while clk is low, so the bit moves on half a period after the edge
  DLLx1_ASAP7_75t_R u_latch (
    .CLK (clk),
    .D   (d),
    .Q   (q)
  );

endmodule
