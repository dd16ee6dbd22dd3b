// ============================================================================
// ring_armed_check.sv : proof harness of the ring-node arming rule
// ============================================================================

// Two ring nodes in a row, as the root node and the slice node behind it.
// Both take their ring reset from one signal, as every node takes it from
// the same stage of the reset pipeline; RESET_LAG holds the second node's
// reset for that many more ring cycles, which only the check's bad input
// uses. The main clock is tied to the ring clock: the strobe, the arming
// and the output registers depend on no main-domain signal.
//
// Property: once a ring reset has acted, the second node never sees its
// input strobe high while it is unarmed. Its strobe stage then forwards
// stage_frame[0] & armed = stage_frame[0], whatever armed is.

module ring_armed_check #(
  parameter int RESET_LAG = 0
) (
  input logic        ring_clk,
  input logic        ring_rst_n,
  input logic [7:0]  ring_in_data,
  input logic        ring_in_frame,
  input logic [31:0] first_rdata,
  input logic        first_error,
  input logic [31:0] second_rdata,
  input logic        second_error
);

  logic [7:0] link_data;
  logic       link_frame;
  logic       second_rst_n;

  if (RESET_LAG == 0) begin : g_same
    assign second_rst_n = ring_rst_n;
  end
  else begin : g_lag
    logic [RESET_LAG-1:0] lag = '0;
    always_ff @(posedge ring_clk)
      lag <= {lag[RESET_LAG-2:0], ring_rst_n};
    assign second_rst_n = ring_rst_n & (&lag);
  end

  ssw_ring_node u_first (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (link_data),
    .ring_out_frame (link_frame),
    .clk            (ring_clk),
    .rst_n          (ring_rst_n),
    .cfg_req        (),
    .cfg_write      (),
    .cfg_addr       (),
    .cfg_wdata      (),
    .cfg_rdata      (first_rdata),
    .cfg_error      (first_error)
  );

  ssw_ring_node u_second (
    .ring_clk       (ring_clk),
    .ring_rst_n     (second_rst_n),
    .ring_in_data   (link_data),
    .ring_in_frame  (link_frame),
    .ring_out_data  (),
    .ring_out_frame (),
    .clk            (ring_clk),
    .rst_n          (second_rst_n),
    .cfg_req        (),
    .cfg_write      (),
    .cfg_addr       (),
    .cfg_wdata      (),
    .cfg_rdata      (second_rdata),
    .cfg_error      (second_error)
  );

  logic reset_seen = 1'b0;

  always_ff @(posedge ring_clk)
    if (!second_rst_n)
      reset_seen <= 1'b1;

  always_comb
    if (reset_seen)
      a_armed: assert (!(u_second.stage_frame[0] && !u_second.armed));

endmodule
