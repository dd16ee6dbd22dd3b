// ============================================================================
// ssw_sync.sv : two-flop synchronizer of one bit
// ============================================================================

module ssw_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1;
  logic stage2;

  // No reset, so the first stage sees the foreign signal alone
  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
