// ============================================================================
// slice_counters_check.sv : proof harness of the slice's stopping counters
// ============================================================================

// The whole slice with every input free and its two clocks independent.
// No reset is assumed, so every register starts in any state, and the rule
// is checked from the first rising edge of clk on.

module slice_counters_check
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

  ssw_slice u_slice (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (),
    .ing_valid       (),
    .ing_data        (),
    .ing_last        (),
    .ing_header      (),
    .ing_dest        (),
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

  // SEC_COUNT and DED_COUNT in each port's set of counters
  localparam int SEC = 1;
  localparam int DED = 2;

  // Rule per port, from the first clk edge on
  logic clocked = 1'b0;

  always_ff @(posedge clk)
    clocked <= 1'b1;

  for (genvar p = 0; p < SLICE_PORTS; p++) begin : g_port
    logic [15:0] sec_now;
    logic [15:0] ded_now;
    logic [15:0] sec_before;
    logic [15:0] ded_before;
    logic        sec_kept;
    logic        ded_kept;

    assign sec_now = u_slice.u_regs.counter_value[p][SEC];
    assign ded_now = u_slice.u_regs.counter_value[p][DED];

    // Count before the last clk edge, and no reset or clear at that edge
    always_ff @(posedge clk) begin
      sec_before <= sec_now;
      ded_before <= ded_now;
      sec_kept   <= u_slice.u_regs.rst_n & ~u_slice.u_regs.counter_clear[p][SEC];
      ded_kept   <= u_slice.u_regs.rst_n & ~u_slice.u_regs.counter_clear[p][DED];
    end

    // No fall without a reset or clear, so 0xFFFF stays
    always_comb
      if (clocked && sec_kept) begin
        a_sec_stays: assert (sec_before != 16'hFFFF || sec_now == 16'hFFFF);
        a_sec_never_falls: assert (sec_now >= sec_before);
      end

    always_comb
      if (clocked && ded_kept) begin
        a_ded_stays: assert (ded_before != 16'hFFFF || ded_now == 16'hFFFF);
        a_ded_never_falls: assert (ded_now >= ded_before);
      end
  end

endmodule
