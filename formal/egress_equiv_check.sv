// ============================================================================
// egress_equiv_check.sv : egress buffer against its release 1.2 form
// ============================================================================

// Both buffers see the same inputs and start in the same, otherwise free,
// state. The release 1.2 buffer took its reset from a register of the
// top's reset block, which is placed here in front of it. The present
// buffer takes the root reset and registers it itself.

module egress_equiv_check
  import ssw_pkg::*;
#(
  parameter bit FULL_COMPARE = 1'b1
) (
  input logic                 clk,
  input logic                 rst_n,
  input logic                 scan_en,
  input logic                 egr_valid,
  input logic [DATA_BITS-1:0] egr_data,
  input logic                 egr_last,
  input logic                 m_axis_tready
);

  localparam int ENTRIES = EGRESS_DEPTH - 1;

  logic                 reference_rst_n;
  logic                 reference_credit;
  logic [DATA_BITS-1:0] reference_tdata;
  logic                 reference_tlast;
  logic                 reference_tvalid;
  logic                 design_credit;
  logic [DATA_BITS-1:0] design_tdata;
  logic                 design_tlast;
  logic                 design_tvalid;

  always_ff @(posedge clk)
    reference_rst_n <= rst_n;

  ssw_top_egress_release12 u_reference (
    .clk           (clk),
    .rst_n         (reference_rst_n),
    .scan_en       (scan_en),
    .egr_valid     (egr_valid),
    .egr_data      (egr_data),
    .egr_last      (egr_last),
    .egr_credit    (reference_credit),
    .m_axis_tdata  (reference_tdata),
    .m_axis_tlast  (reference_tlast),
    .m_axis_tvalid (reference_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  ssw_top_egress u_design (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .egr_valid     (egr_valid),
    .egr_data      (egr_data),
    .egr_last      (egr_last),
    .egr_credit    (design_credit),
    .m_axis_tdata  (design_tdata),
    .m_axis_tlast  (design_tlast),
    .m_axis_tvalid (design_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  // Register correspondence
  // head_valid has no counterpart and repeats count != 0
  logic [ENTRIES-1:0] entry_equal;
  logic               state_equal;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    assign entry_equal[e] = u_reference.g_entry[e].entry == u_design.g_entry[e].entry
        && u_reference.g_entry[e].u_entry_gate.enable_latched
           == u_design.g_entry[e].u_entry_gate.enable_latched;
  end

  assign state_equal = &entry_equal
      && reference_rst_n == u_design.local_rst_n
      && reference_rst_n == u_design.port_rst_n
      && u_design.head_valid == (u_design.count != 3'd0)
      && u_reference.head == u_design.head
      && u_reference.tail == u_design.tail
      && u_reference.count == u_design.count
      && u_reference.out_valid == u_design.out_valid
      && u_reference.out_last == u_design.out_last
      && u_reference.m_axis_tdata == u_design.m_axis_tdata
      && u_reference.egr_credit == u_design.egr_credit
      && u_reference.u_out_gate.enable_latched == u_design.u_out_gate.enable_latched;

  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  // Inputs
  // A beat arrives only while the buffer has room for it. The clock gate
  // latches are open while clk is low, so the rule is assumed there.
  always_comb begin
    assume (!scan_en);
    if (!clk)
      assume (!egr_valid || 32'(u_reference.count) + 32'(u_reference.out_valid) < EGRESS_DEPTH);
    if (!started)
      assume (state_equal);
    if (!started && !FULL_COMPARE)
      assume (!rst_n);
  end

  // Outputs and state
  // The induction needs every register compared. The bad input starts in
  // reset and compares only what the port shows, the beat only while tvalid
  // is high, so its failure is one that a consumer can meet.
  always_comb begin
    a_credit: assert (reference_credit == design_credit);
    a_tvalid: assert (reference_tvalid == design_tvalid);
    if (FULL_COMPARE || reference_tvalid) begin
      a_tdata: assert (reference_tdata == design_tdata);
      a_tlast: assert (reference_tlast == design_tlast);
    end
    if (FULL_COMPARE)
      a_state: assert (state_equal);
  end

endmodule
