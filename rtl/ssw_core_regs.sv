// ============================================================================
// ssw_core_regs.sv : register block of the core ring node
// ============================================================================

module ssw_core_regs
  import ssw_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Access from the ring node
  input  logic                        cfg_req,
  input  logic                        cfg_write,
  input  logic [15:0]                 cfg_addr,
  input  logic [31:0]                 cfg_wdata,
  output logic [31:0]                 cfg_rdata,
  output logic                        cfg_error,

  // Circuit configuration, indexed by output
  output logic [PORTS-1:0]            circuit_enable,
  output logic [PORTS-1:0][3:0]       circuit_source,
  output logic [PORTS-1:0]            enable_next,
  output logic [PORTS-1:0][3:0]       source_next,
  input  logic [PORTS-1:0]            owned,
  input  logic [PORTS-1:0][3:0]       owner,
  input  logic [PORTS-1:0]            change_waiting,

  // Status and counters, indexed by input
  output logic                        snapshot,
  output logic [PORTS-1:0]            discard_clear,
  output logic [PORTS-1:0]            drain_clear,
  input  logic [PORTS-1:0][31:0]      status_rg,
  input  logic [PORTS-1:0][31:0]      status_id,
  input  logic [PORTS-1:0][15:0]      discard_count,
  input  logic [PORTS-1:0][15:0]      drain_count,
  input  logic [PORTS-1:0][3:0]       level,
  input  logic [PORTS-1:0]            circuit_at_head
);

  // Register groups of 64 bytes, selected by address bits 9:6
  localparam logic [3:0] GROUP_CIRCUIT      = 4'h0;
  localparam logic [3:0] GROUP_SNAPSHOT     = 4'h1;
  localparam logic [3:0] GROUP_STATUS_LOW   = 4'h4;
  localparam logic [3:0] GROUP_STATUS_HIGH  = 4'h5;
  localparam logic [3:0] GROUP_DISCARDS     = 4'h8;
  localparam logic [3:0] GROUP_DRAIN        = 4'h9;
  localparam logic [3:0] GROUP_OWNER        = 4'hA;
  localparam logic [3:0] GROUP_INPUT_STATUS = 4'hB;

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic [3:0] group;
  logic [3:0] index;
  logic [3:0] status_index;
  logic       aligned;
  logic       hit;
  logic       write_access;

  assign group        = cfg_addr[9:6];
  assign index        = cfg_addr[5:2];
  assign status_index = cfg_addr[6:3];
  assign aligned      = (cfg_addr[15:10] == '0) & (cfg_addr[1:0] == 2'b00);

  always_comb begin
    case (group)
      GROUP_CIRCUIT,
      GROUP_STATUS_LOW,
      GROUP_STATUS_HIGH,
      GROUP_DISCARDS,
      GROUP_DRAIN,
      GROUP_OWNER,
      GROUP_INPUT_STATUS: hit = aligned;
      GROUP_SNAPSHOT:     hit = aligned & (index == '0);
      default:            hit = 1'b0;
    endcase
  end

  assign write_access = cfg_req & cfg_write & hit;
  assign snapshot     = write_access & (group == GROUP_SNAPSHOT);

  always_comb begin
    for (int k = 0; k < PORTS; k++) begin
      discard_clear[k] = write_access & (group == GROUP_DISCARDS) & (index == 4'(k));
      drain_clear[k]   = write_access & (group == GROUP_DRAIN) & (index == 4'(k));
    end
  end

  // ==========================================================================
  // CIRCUIT registers
  // ==========================================================================

  // Only ENABLE and SOURCE are stored. Reset opens every gate and forces the
  // shared write data to zero, which saves a reset gate per flop.
  logic [4:0] circuit_data;
  logic       wdata_unused;

  assign circuit_data = cfg_wdata[4:0] & {5{rst_n}};
  assign wdata_unused = ^cfg_wdata[31:5];

  for (genvar o = 0; o < PORTS; o++) begin : g_circuit
    logic       circuit_write;
    logic       circuit_clk;
    logic       enable_q;
    logic [3:0] source_q;

    assign circuit_write = write_access & (group == GROUP_CIRCUIT) & (index == 4'(o));

    ssw_clock_gate u_circuit_gate (
      .clk         (clk),
      .enable      (circuit_write | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (circuit_clk)
    );

    always_ff @(posedge circuit_clk) begin
      enable_q <= circuit_data[4];
      source_q <= circuit_data[3:0];
    end

    assign circuit_enable[o] = enable_q;
    assign circuit_source[o] = source_q;

    // Next value, for the registered change_waiting of the arbiter
    assign enable_next[o] = (circuit_write | ~rst_n) ? circuit_data[4] : enable_q;
    assign source_next[o] = (circuit_write | ~rst_n) ? circuit_data[3:0] : source_q;
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (group)
      GROUP_CIRCUIT:      read_value = {27'd0, circuit_enable[index], circuit_source[index]};
      GROUP_STATUS_LOW,
      GROUP_STATUS_HIGH:  read_value = cfg_addr[2] ? status_id[status_index] : status_rg[status_index];
      GROUP_DISCARDS:     read_value = {16'd0, discard_count[index]};
      GROUP_DRAIN:        read_value = {16'd0, drain_count[index]};
      GROUP_OWNER:        read_value = {23'd0, change_waiting[index], 3'd0, owned[index], owner[index] & {4{owned[index]}}};
      GROUP_INPUT_STATUS: read_value = {23'd0, circuit_at_head[index], 4'd0, level[index]};
      default:            read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
      cfg_error <= 1'b0;
    end
    else if (cfg_req) begin
      cfg_rdata <= read_value & {32{hit}};
      cfg_error <= ~hit;
    end
  end

endmodule
