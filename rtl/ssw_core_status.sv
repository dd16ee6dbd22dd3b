// ============================================================================
// ssw_core_status.sv : status snapshot and core event counters
// ============================================================================

module ssw_core_status
  import ssw_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // Live state, indexed by input
  input  logic [PORTS-1:0][PORTS-1:0]    grant,
  input  logic [PORTS-1:0][PORTS-1:0]    request,
  input  logic [PORTS-1:0]               started,
  input  logic [PORTS-1:0][SID_BITS-1:0] stream_id,
  input  logic [PORTS-1:0]               header_discard,
  input  logic [PORTS-1:0]               drain,

  // Register access
  input  logic                           snapshot,
  input  logic [PORTS-1:0]               discard_clear,
  input  logic [PORTS-1:0]               drain_clear,
  output logic [PORTS-1:0][31:0]         status_rg,
  output logic [PORTS-1:0][31:0]         status_id,
  output logic [PORTS-1:0][15:0]         discard_count,
  output logic [PORTS-1:0][15:0]         drain_count
);

  // ==========================================================================
  // Snapshot
  // ==========================================================================

  logic                           snapshot_clk;
  logic [PORTS-1:0][PORTS-1:0]    grant_q;
  logic [PORTS-1:0][PORTS-1:0]    request_q;
  logic [PORTS-1:0]               started_q;
  logic [PORTS-1:0][SID_BITS-1:0] stream_id_q;

  // One gate for the whole bank, since every word is captured together
  ssw_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  // The bank has no reset term. Its gate is open through reset, and the
  // live state it loads is zero from the second reset cycle on.
  always_ff @(posedge snapshot_clk) begin
    grant_q     <= grant;
    request_q   <= request;
    started_q   <= started;
    stream_id_q <= stream_id;
  end

  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      status_rg[i] = {grant_q[i], request_q[i]};
      status_id[i] = {23'd0, started_q[i], 3'd0, stream_id_q[i]};
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  // A clear in the same cycle as an event wins
  always_ff @(posedge clk) begin
    for (int i = 0; i < PORTS; i++) begin
      if (!rst_n || discard_clear[i]) begin
        discard_count[i] <= '0;
      end
      else if (header_discard[i] && !(&discard_count[i])) begin
        discard_count[i] <= discard_count[i] + 16'd1;
      end

      if (!rst_n || drain_clear[i]) begin
        drain_count[i] <= '0;
      end
      else if (drain[i] && !(&drain_count[i])) begin
        drain_count[i] <= drain_count[i] + 16'd1;
      end
    end
  end

endmodule
