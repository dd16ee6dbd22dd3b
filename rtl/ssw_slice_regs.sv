// ============================================================================
// ssw_slice_regs.sv : register block of the slice ring node
// ============================================================================

module ssw_slice_regs
  import ssw_pkg::*;
(
  input  logic                                                     clk,
  input  logic                                                     rst_n,
  input  logic                                                     scan_en,

  // Access from the ring node
  input  logic                                                     cfg_req,
  input  logic                                                     cfg_write,
  input  logic [15:0]                                              cfg_addr,
  input  logic [DATA_BITS-1:0]                                     cfg_wdata,
  output logic [DATA_BITS-1:0]                                     cfg_rdata,
  output logic                                                     cfg_error,

  // Port configuration
  output logic [SLICE_PORTS-1:0]                                   ctrl_mode,
  output logic [SLICE_PORTS-1:0][5:0]                              inject_bit_a,
  output logic [SLICE_PORTS-1:0]                                   inject_enable_a,
  output logic [SLICE_PORTS-1:0][5:0]                              inject_bit_b,
  output logic [SLICE_PORTS-1:0]                                   inject_enable_b,
  output logic [SLICE_PORTS-1:0][ROUTE_ENTRIES-1:0]                route_write_strobe,
  input  logic [SLICE_PORTS-1:0][ROUTE_ENTRIES-1:0][DATA_BITS-1:0] route_entry_value,

  // Port status and events
  input  logic [SLICE_PORTS-1:0][FIFO_ADDR_BITS:0]                 fifo_level,
  input  logic [SLICE_PORTS-1:0]                                   ingress_mode,
  input  logic [SLICE_PORTS-1:0]                                   ingress_packet_open,
  input  logic [SLICE_PORTS-1:0]                                   fifo_write,
  input  logic [SLICE_PORTS-1:0]                                   beat_event,
  input  logic [SLICE_PORTS-1:0]                                   single_error_event,
  input  logic [SLICE_PORTS-1:0]                                   double_error_event,
  input  logic [SLICE_PORTS-1:0]                                   route_miss_event,
  input  logic [SLICE_PORTS-1:0]                                   discard_event
);

  localparam int COUNTERS = 5;

  // Offsets within a port's register set
  localparam logic [7:0] OFFSET_PORT_CTRL   = 8'h00;
  localparam logic [7:0] OFFSET_PORT_STATUS = 8'h04;
  localparam logic [7:0] OFFSET_ERR_INJECT  = 8'h08;
  localparam logic [7:0] OFFSET_COUNTERS    = 8'h10;
  localparam logic [7:0] OFFSET_ROUTE       = 8'h80;

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic [1:0]                           port_index;
  logic [7:0]                           offset;
  logic [4:0]                           route_index;
  logic                                 in_slice;
  logic                                 select_ctrl;
  logic                                 select_status;
  logic                                 select_inject;
  logic [COUNTERS-1:0]                  select_counter;
  logic                                 select_route;
  logic                                 address_hit;
  logic                                 write_access;
  logic [SLICE_PORTS-1:0]               ctrl_write;
  logic [SLICE_PORTS-1:0]               inject_write;
  logic [SLICE_PORTS-1:0][COUNTERS-1:0] counter_clear;

  // Route entries take their own fields of the write data
  logic wdata_unused;

  assign wdata_unused = ^{cfg_wdata[31:15], cfg_wdata[7]};

  assign port_index  = cfg_addr[9:8];
  assign offset      = cfg_addr[7:0];
  assign route_index = offset[6:2];
  assign in_slice    = cfg_addr[15:10] == '0;

  assign select_ctrl   = offset == OFFSET_PORT_CTRL;
  assign select_status = offset == OFFSET_PORT_STATUS;
  assign select_inject = offset == OFFSET_ERR_INJECT;
  assign select_route  = (offset[7] == OFFSET_ROUTE[7]) & (offset[1:0] == 2'b00) & (int'(route_index) < ROUTE_ENTRIES);

  always_comb begin
    for (int c = 0; c < COUNTERS; c++) begin
      select_counter[c] = offset == (OFFSET_COUNTERS + 8'(4 * c));
    end
  end

  assign address_hit  = in_slice & (select_ctrl | select_status | select_inject | (|select_counter) | select_route);
  assign write_access = cfg_req & cfg_write & in_slice;

  always_comb begin
    for (int p = 0; p < SLICE_PORTS; p++) begin
      ctrl_write[p]    = write_access & (port_index == 2'(p)) & select_ctrl;
      inject_write[p]  = write_access & (port_index == 2'(p)) & select_inject;
      counter_clear[p] = {COUNTERS{write_access & (port_index == 2'(p))}} & select_counter;
      for (int e = 0; e < ROUTE_ENTRIES; e++) begin
        route_write_strobe[p][e] = write_access & (port_index == 2'(p)) & select_route & (route_index == 5'(e));
      end
    end
  end

  // ==========================================================================
  // Per-port registers and counters
  // ==========================================================================

  logic [SLICE_PORTS-1:0][COUNTERS-1:0][15:0] counter_value;

  for (genvar p = 0; p < SLICE_PORTS; p++) begin : g_port
    logic       ctrl_clk;
    logic       inject_clk;
    logic       inject_used;
    logic       mode;
    logic [5:0] bit_a;
    logic       enable_a;
    logic [5:0] bit_b;
    logic       enable_b;

    // PORT_CTRL
    ssw_clock_gate u_ctrl_gate (
      .clk         (clk),
      .enable      (ctrl_write[p] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (ctrl_clk)
    );

    always_ff @(posedge ctrl_clk) begin
      if (!rst_n) begin
        mode <= 1'b0;
      end
      else begin
        mode <= cfg_wdata[0];
      end
    end

    assign ctrl_mode[p] = mode;

    // ERR_INJECT, enables cleared by the FIFO write that uses them
    assign inject_used = fifo_write[p] & (enable_a | enable_b);

    ssw_clock_gate u_inject_gate (
      .clk         (clk),
      .enable      (inject_write[p] | inject_used | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (inject_clk)
    );

    always_ff @(posedge inject_clk) begin
      if (!rst_n) begin
        bit_a    <= '0;
        enable_a <= 1'b0;
        bit_b    <= '0;
        enable_b <= 1'b0;
      end
      else if (inject_write[p]) begin
        bit_a    <= cfg_wdata[5:0];
        enable_a <= cfg_wdata[6];
        bit_b    <= cfg_wdata[13:8];
        enable_b <= cfg_wdata[14];
      end
      else begin
        enable_a <= 1'b0;
        enable_b <= 1'b0;
      end
    end

    assign inject_bit_a[p]    = bit_a;
    assign inject_enable_a[p] = enable_a;
    assign inject_bit_b[p]    = bit_b;
    assign inject_enable_b[p] = enable_b;

    // BEATS_IN, SEC_COUNT, DED_COUNT, ROUTE_MISS, DISCARD_BEATS
    ssw_slice_counter u_beats_in (
      .clk         (clk),
      .rst_n       (rst_n),
      .clear       (counter_clear[p][0]),
      .event_pulse (beat_event[p]),
      .value       (counter_value[p][0])
    );

    ssw_slice_counter u_sec_count (
      .clk         (clk),
      .rst_n       (rst_n),
      .clear       (counter_clear[p][1]),
      .event_pulse (single_error_event[p]),
      .value       (counter_value[p][1])
    );

    ssw_slice_counter u_ded_count (
      .clk         (clk),
      .rst_n       (rst_n),
      .clear       (counter_clear[p][2]),
      .event_pulse (double_error_event[p]),
      .value       (counter_value[p][2])
    );

    ssw_slice_counter u_route_miss (
      .clk         (clk),
      .rst_n       (rst_n),
      .clear       (counter_clear[p][3]),
      .event_pulse (route_miss_event[p]),
      .value       (counter_value[p][3])
    );

    ssw_slice_counter u_discard_beats (
      .clk         (clk),
      .rst_n       (rst_n),
      .clear       (counter_clear[p][4]),
      .event_pulse (discard_event[p]),
      .value       (counter_value[p][4])
    );
  end

  // ==========================================================================
  // Read data, registered for the cycle after the access
  // ==========================================================================

  logic [DATA_BITS-1:0] read_value;

  always_comb begin
    logic [DATA_BITS-1:0] port_value;
    read_value = '0;
    for (int p = 0; p < SLICE_PORTS; p++) begin
      port_value = '0;
      if (select_ctrl) begin
        port_value[0] = ctrl_mode[p];
      end
      if (select_status) begin
        port_value[FIFO_ADDR_BITS:0] = fifo_level[p];
        port_value[8]                = ingress_mode[p];
        port_value[9]                = ingress_packet_open[p];
      end
      if (select_inject) begin
        port_value[5:0]  = inject_bit_a[p];
        port_value[6]    = inject_enable_a[p];
        port_value[13:8] = inject_bit_b[p];
        port_value[14]   = inject_enable_b[p];
      end
      for (int c = 0; c < COUNTERS; c++) begin
        if (select_counter[c]) begin
          port_value[15:0] = counter_value[p][c];
        end
      end
      for (int e = 0; e < ROUTE_ENTRIES; e++) begin
        if (select_route && route_index == 5'(e)) begin
          port_value = route_entry_value[p][e];
        end
      end
      if (port_index == 2'(p)) begin
        read_value = port_value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
      cfg_error <= 1'b0;
    end
    else begin
      cfg_rdata <= in_slice ? read_value : '0;
      cfg_error <= ~address_hit;
    end
  end

endmodule
