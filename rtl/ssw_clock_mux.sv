// ============================================================================
// ssw_clock_mux.sv : test clock select for one clock tree
// ============================================================================

module ssw_clock_mux (
  input  logic clk_in0,
  input  logic clk_in1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // The kit has no two-input mux, so an AND-OR cell takes both select phases
  INVx2_ASAP7_75t_R u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_in0),
    .A2 (select_n),
    .B1 (clk_in1),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
