// ============================================================================
// slice_dest_check.sv : proof harness of the slice's zero ing_dest
// ============================================================================

// The whole slice with every input free and its two clocks independent.
// No reset is assumed, so every register starts in any state, and the rule
// is checked from the first rising edge of clk on.

module slice_dest_check
  import ssw_pkg::*;
(
  input logic                             clk,
  input logic                             rst_n,
  input logic                             ring_clk,
  input logic                             ring_rst_n,
  input logic [SLICE_PORTS*DATA_BITS-1:0] s_axis_tdata,
  input logic [SLICE_PORTS-1:0]           s_axis_tlast,
  input logic [SLICE_PORTS-1:0]           s_axis_tvalid,
  input logic [SLICE_PORTS-1:0]           ing_credit,
  input logic [7:0]                       ring_in_data,
  input logic                             ring_in_frame,
  input logic                             scan_en,
  input logic                             test_mode,
  input logic [SLICE_CHAINS-1:0]          scan_in
);

  logic [SLICE_PORTS-1:0]       ing_valid;
  logic [SLICE_PORTS-1:0]       ing_header;
  logic [SLICE_PORTS*PORTS-1:0] ing_dest;

  ssw_slice u_slice (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (),
    .ing_valid       (ing_valid),
    .ing_data        (),
    .ing_last        (),
    .ing_header      (ing_header),
    .ing_dest        (ing_dest),
    .ing_packet_mode (),
    .ing_credit      (ing_credit),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (),
    .ring_out_frame  (),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        ()
  );

  // Rule per port, from the first clk edge on
  logic clocked = 1'b0;

  always_ff @(posedge clk)
    clocked <= 1'b1;

  for (genvar p = 0; p < SLICE_PORTS; p++) begin : g_port
    always_comb
      if (clocked) begin
        a_dest_zero: assert (ing_header[p] || ing_dest[p*PORTS +: PORTS] == '0);
        a_header_valid: assert (!ing_header[p] || ing_valid[p]);
      end
  end

endmodule
