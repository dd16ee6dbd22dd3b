// ============================================================================
// ssw_core.sv : switch-core partition
// ============================================================================

module ssw_core
  import ssw_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         ring_clk,
  input  logic                         ring_rst_n,

  // Link from the slices
  input  logic [PORTS-1:0]             ing_valid,
  input  logic [PORTS*DATA_BITS-1:0]   ing_data,
  input  logic [PORTS-1:0]             ing_last,
  input  logic [PORTS-1:0]             ing_header,
  input  logic [PORTS*PORTS-1:0]       ing_dest,
  input  logic [PORTS-1:0]             ing_packet_mode,
  output logic [PORTS-1:0]             ing_credit,

  // Link to the egress buffers
  output logic [PORTS-1:0]             egr_valid,
  output logic [PORTS*DATA_BITS-1:0]   egr_data,
  output logic [PORTS-1:0]             egr_last,
  input  logic [PORTS-1:0]             egr_credit,

  // Configuration ring
  input  logic [7:0]                   ring_in_data,
  input  logic                         ring_in_frame,
  output logic [7:0]                   ring_out_data,
  output logic                         ring_out_frame,

  // Test
  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [CORE_CHAINS-1:0]       scan_in,
  output logic [CORE_CHAINS-1:0]       scan_out
);

  // ==========================================================================
  // Boundary registers
  // ==========================================================================

  logic             local_rst_n;
  logic             local_ring_rst_n;
  logic [PORTS-1:0] credit_returned;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  always_ff @(posedge ring_clk) begin
    local_ring_rst_n <= ring_rst_n;
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      credit_returned <= '0;
    end
    else begin
      credit_returned <= egr_credit;
    end
  end

  // ==========================================================================
  // Core state
  // ==========================================================================

  // Vectors named by output are [output][input], those named by input are
  // [input][output]. The arbiters and inputs see the transposed copies.
  logic [PORTS-1:0][PORTS-1:0]     grant_by_output;
  logic [PORTS-1:0][PORTS-1:0]     grant_by_input;
  logic [PORTS-1:0][PORTS-1:0]     circuit_by_output;
  logic [PORTS-1:0][PORTS-1:0]     circuit_by_input;
  logic [PORTS-1:0][PORTS-1:0]     select_by_output;
  logic [PORTS-1:0][PORTS-1:0]     target_by_input;
  logic [PORTS-1:0][PORTS-1:0]     target_by_output;
  logic [PORTS-1:0][PORTS-1:0]     request_by_input;
  logic [PORTS-1:0][PORTS-1:0]     request_by_output;
  logic [PORTS-1:0][PORTS-1:0]     next_by_input;
  logic [PORTS-1:0][PORTS-1:0]     next_by_output;
  logic [PORTS-1:0][PORTS-1:0]     status_request;
  logic [PORTS-1:0][PORTS-1:0]     select_next_by_output;
  logic [PORTS-1:0][PORTS-1:0]     select_next_by_input;

  logic [PORTS-1:0]                held;
  logic [PORTS-1:0]                stalled;
  logic [PORTS-1:0]                blocked;
  logic [PORTS-1:0]                pending;
  logic [PORTS-1:0]                output_stalled;
  logic [PORTS-1:0]                owned;
  logic [PORTS-1:0]                owned_next;
  logic [PORTS-1:0][3:0]           owner;
  logic [PORTS-1:0]                change_waiting;
  logic [PORTS-1:0]                credit_ok;
  logic [PORTS-1:0]                start_ok;
  logic [PORTS-1:0]                taken;
  logic [PORTS-1:0]                pointer;
  logic [PORTS-1:0]                pointer_request;
  logic [PORTS-1:0]                claimed_other;
  logic [PORTS-1:0]                claimed_block;
  logic [PORTS-1:0]                claim_stalled;
  logic [3:0]                      pointer_index;
  logic                            claim_now;

  logic [PORTS-1:0][DATA_BITS-1:0] head_data;
  logic [PORTS-1:0]                head_last;
  logic [PORTS-1:0]                move;
  logic [PORTS-1:0]                start;
  logic [PORTS-1:0]                finish;
  logic [PORTS-1:0]                header_discard;
  logic [PORTS-1:0]                drain;
  logic [PORTS-1:0]                waiting;
  logic [PORTS-1:0]                unicast;
  logic [PORTS-1:0]                next_unicast;
  logic [PORTS-1:0]                next_within;
  logic [PORTS-1:0]                claim_stall;
  logic [PORTS-1:0]                started;
  logic [PORTS-1:0][SID_BITS-1:0]  stream_id;
  logic [PORTS-1:0][3:0]           level;
  logic [PORTS-1:0]                circuit_at_head;

  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      for (int i = 0; i < PORTS; i++) begin
        grant_by_input[i][o]       = grant_by_output[o][i];
        circuit_by_input[i][o]     = circuit_by_output[o][i];
        target_by_output[o][i]     = target_by_input[i][o];
        request_by_output[o][i]    = request_by_input[i][o];
        next_by_output[o][i]       = next_by_input[i][o];
        select_next_by_input[i][o] = select_next_by_output[o][i];
      end
      select_by_output[o] = grant_by_output[o] | circuit_by_output[o];
    end
  end

  // New headers start only on outputs with room and no ownership change
  assign start_ok = credit_ok & ~change_waiting;

  // An output is stalled after 16 cycles without a beat while a packet
  // holds it, or without a credit while it is free
  assign output_stalled = stalled;

  // Stalled outputs for the claims' turns, less those that a circuit owns
  assign claim_stall = output_stalled & ~owned;

  // Ticks for the claims: keep_ticks[k] is high for one cycle in every
  // 2^(KEEP_BASE + k) cycles
  logic [KEEP_BASE+KEEP_LEVELS-2:0] keep_time;
  logic [KEEP_LEVELS-1:0]           keep_ticks;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      keep_time <= '0;
    end
    else begin
      keep_time <= keep_time + 1'b1;
    end
  end

  assign keep_ticks[0] = &keep_time[KEEP_BASE-1:0];

  for (genvar k = 1; k < KEEP_LEVELS; k++) begin : g_keep_tick
    assign keep_ticks[k] = keep_ticks[k-1] & keep_time[KEEP_BASE+k-1];
  end

  // ==========================================================================
  // Inputs
  // ==========================================================================

  for (genvar i = 0; i < PORTS; i++) begin : g_input
    ssw_core_input u_input (
      .clk             (clk),
      .rst_n           (local_rst_n),
      .scan_en         (scan_en),
      .ing_valid       (ing_valid[i]),
      .ing_data        (ing_data[i*DATA_BITS +: DATA_BITS]),
      .ing_last        (ing_last[i]),
      .ing_header      (ing_header[i]),
      .ing_dest        (ing_dest[i*PORTS +: PORTS]),
      .ing_packet_mode (ing_packet_mode[i]),
      .ing_credit      (ing_credit[i]),
      .credit_ok       (credit_ok),
      .start_ok        (start_ok),
      .granted         (grant_by_input[i]),
      .held            (held),
      .owned_next      (owned_next),
      .select_next     (select_next_by_input[i]),
      .head_data       (head_data[i]),
      .head_last       (head_last[i]),
      .move            (move[i]),
      .target          (target_by_input[i]),
      .start           (start[i]),
      .finish          (finish[i]),
      .header_discard  (header_discard[i]),
      .drain           (drain[i]),
      .waiting         (waiting[i]),
      .request         (request_by_input[i]),
      .request_unicast (unicast[i]),
      .next_request    (next_by_input[i]),
      .next_unicast    (next_unicast[i]),
      .next_within     (next_within[i]),
      .claim_stall     (claim_stall),
      .blocked         (blocked[i]),
      .pending         (pending[i]),
      .status_request  (status_request[i]),
      .started         (started[i]),
      .stream_id       (stream_id[i]),
      .level           (level[i]),
      .circuit_at_head (circuit_at_head[i])
    );
  end

  // ==========================================================================
  // Arbitration
  // ==========================================================================

  logic [PORTS-1:0]      circuit_enable;
  logic [PORTS-1:0][3:0] circuit_source;
  logic [PORTS-1:0]      enable_next;
  logic [PORTS-1:0][3:0] source_next;

  ssw_core_pointer u_pointer (
    .clk             (clk),
    .rst_n           (local_rst_n),
    .waiting         (waiting),
    .start           (start),
    .header_discard  (header_discard),
    .unicast         (unicast),
    .pointer_request (pointer_request),
    .output_stalled  (output_stalled),
    .claimed_other   (claimed_other),
    .claimed_block   (claimed_block),
    .claim_stalled   (claim_stalled),
    .pointer         (pointer),
    .pointer_index   (pointer_index),
    .claim_now       (claim_now)
  );

  for (genvar o = 0; o < PORTS; o++) begin : g_output
    ssw_core_arbiter u_arbiter (
      .clk             (clk),
      .rst_n           (local_rst_n),
      .circuit_enable  (circuit_enable[o]),
      .circuit_source  (circuit_source[o]),
      .enable_next     (enable_next[o]),
      .source_next     (source_next[o]),
      .credit_ok       (credit_ok[o]),
      .moved           (egr_valid[o]),
      .keep_ticks      (keep_ticks),
      .blocked         (blocked),
      .pending         (pending),
      .request         (request_by_output[o]),
      .unicast         (unicast),
      .waiting         (waiting),
      .next_request    (next_by_output[o]),
      .next_unicast    (next_unicast),
      .next_within     (next_within),
      .pointer         (pointer),
      .pointer_index   (pointer_index),
      .claim_now       (claim_now),
      .start           (start),
      .finish          (finish),
      .target          (target_by_output[o]),
      .grant           (grant_by_output[o]),
      .held            (held[o]),
      .stalled         (stalled[o]),
      .owned           (owned[o]),
      .owner           (owner[o]),
      .circuit_select  (circuit_by_output[o]),
      .change_waiting  (change_waiting[o]),
      .pointer_request (pointer_request[o]),
      .claimed_other   (claimed_other[o]),
      .claimed_block   (claimed_block[o]),
      .claim_stalled   (claim_stalled[o]),
      .owned_next      (owned_next[o]),
      .select_next     (select_next_by_output[o])
    );
  end

  // ==========================================================================
  // Crossbar and egress credits
  // ==========================================================================

  ssw_core_crossbar u_crossbar (
    .clk       (clk),
    .rst_n     (local_rst_n),
    .head_data (head_data),
    .head_last (head_last),
    .move      (move),
    .select    (select_by_output),
    .target    (target_by_output),
    .egr_valid (egr_valid),
    .egr_data  (egr_data),
    .egr_last  (egr_last),
    .taken     (taken)
  );

  ssw_core_credit u_credit (
    .clk       (clk),
    .rst_n     (local_rst_n),
    .taken     (taken),
    .returned  (credit_returned),
    .credit_ok (credit_ok)
  );

  // ==========================================================================
  // Ring node and registers
  // ==========================================================================

  logic                   cfg_req;
  logic                   cfg_write;
  logic [15:0]            cfg_addr;
  logic [31:0]            cfg_wdata;
  logic [31:0]            cfg_rdata;
  logic                   cfg_error;
  logic                   snapshot;
  logic [PORTS-1:0]       discard_clear;
  logic [PORTS-1:0]       drain_clear;
  logic [PORTS-1:0][31:0] status_rg;
  logic [PORTS-1:0][31:0] status_id;
  logic [PORTS-1:0][15:0] discard_count;
  logic [PORTS-1:0][15:0] drain_count;

  ssw_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (local_ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .clk            (clk),
    .rst_n          (local_rst_n),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata),
    .cfg_error      (cfg_error)
  );

  ssw_core_regs u_regs (
    .clk             (clk),
    .rst_n           (local_rst_n),
    .scan_en         (scan_en),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata),
    .cfg_error       (cfg_error),
    .circuit_enable  (circuit_enable),
    .circuit_source  (circuit_source),
    .enable_next     (enable_next),
    .source_next     (source_next),
    .owned           (owned),
    .owner           (owner),
    .change_waiting  (change_waiting),
    .snapshot        (snapshot),
    .discard_clear   (discard_clear),
    .drain_clear     (drain_clear),
    .status_rg       (status_rg),
    .status_id       (status_id),
    .discard_count   (discard_count),
    .drain_count     (drain_count),
    .level           (level),
    .circuit_at_head (circuit_at_head)
  );

  ssw_core_status u_status (
    .clk            (clk),
    .rst_n          (local_rst_n),
    .scan_en        (scan_en),
    .grant          (grant_by_input),
    .request        (status_request),
    .started        (started),
    .stream_id      (stream_id),
    .header_discard (header_discard),
    .drain          (drain),
    .snapshot       (snapshot),
    .discard_clear  (discard_clear),
    .drain_clear    (drain_clear),
    .status_rg      (status_rg),
    .status_id      (status_id),
    .discard_count  (discard_count),
    .drain_count    (drain_count)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched after synthesis and replace these ties
  logic scan_unused;

  assign scan_out    = '0;
  assign scan_unused = ^{test_mode, scan_in};

  // ==========================================================================
  // Assertions
  // ==========================================================================

`ifndef SYNTHESIS
  // Checks start once local_rst_n has been seen low for 8 cycles, the shortest
  // legal reset. A shorter low run can come out of a reset pipeline that
  // starts unknown or random, and leaves the rest of the switch unreset.
  logic       checking;
  logic [3:0] reset_run;

  initial begin
    checking  = 1'b0;
    reset_run = '0;
  end

  always @(posedge clk) begin
    if (local_rst_n !== 1'b0) begin
      reset_run <= '0;
    end
    else if (reset_run != 4'd8) begin
      reset_run <= reset_run + 4'd1;
    end

    if (reset_run == 4'd8) begin
      checking <= 1'b1;
    end
  end

  // Watchdog on a header that waits while every output is idle, with no
  // packet held, no beat leaving and no output stalled. The pointer then
  // reaches a header that can start within 16 cycles, whatever the length
  // of the packets before.
  localparam int IDLE_WAIT_BOUND = 64;

  logic outputs_idle;

  assign outputs_idle = ~(|held) & ~(|egr_valid) & ~(|output_stalled);

  // Every beat of a packet reaches all its targets in the same cycle
  for (genvar i = 0; i < PORTS; i++) begin : g_check
    logic [6:0] idle_wait;

    always_ff @(posedge clk) begin
      if (!local_rst_n || !waiting[i] || !outputs_idle || start[i] || header_discard[i]) begin
        idle_wait <= '0;
      end
      else if (idle_wait != 7'(IDLE_WAIT_BOUND)) begin
        idle_wait <= idle_wait + 7'd1;
      end
    end

    a_all_targets : assert property (@(posedge clk) disable iff (!checking || local_rst_n !== 1'b1) !move[i] || (target_by_input[i] != '0 && (target_by_input[i] & ~taken) == '0));
    a_owned_copy : assert property (@(posedge clk) disable iff (!checking || local_rst_n !== 1'b1) g_input[i].u_input.circuit_owned == owned && g_input[i].u_input.circuit_select == circuit_by_input[i]);
    a_idle_wait : assert property (@(posedge clk) disable iff (!checking || local_rst_n !== 1'b1) idle_wait < 7'(IDLE_WAIT_BOUND));
  end
`endif

endmodule
