// ============================================================================
// ssw_slice.sv : ingress slice partition of four ports
// ============================================================================

module ssw_slice
  import ssw_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               ring_clk,
  input  logic                               ring_rst_n,

  // Ingress streams
  input  logic [SLICE_PORTS*DATA_BITS-1:0]   s_axis_tdata,
  input  logic [SLICE_PORTS-1:0]             s_axis_tlast,
  input  logic [SLICE_PORTS-1:0]             s_axis_tvalid,
  output logic [SLICE_PORTS-1:0]             s_axis_tready,

  // Link to the core
  output logic [SLICE_PORTS-1:0]             ing_valid,
  output logic [SLICE_PORTS*DATA_BITS-1:0]   ing_data,
  output logic [SLICE_PORTS-1:0]             ing_last,
  output logic [SLICE_PORTS-1:0]             ing_header,
  output logic [SLICE_PORTS*PORTS-1:0]       ing_dest,
  output logic [SLICE_PORTS-1:0]             ing_packet_mode,
  input  logic [SLICE_PORTS-1:0]             ing_credit,

  // Configuration ring
  input  logic [7:0]                         ring_in_data,
  input  logic                               ring_in_frame,
  output logic [7:0]                         ring_out_data,
  output logic                               ring_out_frame,

  // Test
  input  logic                               scan_en,
  input  logic                               test_mode,
  input  logic [SLICE_CHAINS-1:0]            scan_in,
  output logic [SLICE_CHAINS-1:0]            scan_out
);

  // ==========================================================================
  // Boundary reset registers
  // ==========================================================================

  logic local_rst_n;
  logic local_ring_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  always_ff @(posedge ring_clk) begin
    local_ring_rst_n <= ring_rst_n;
  end

  // ==========================================================================
  // Ring node and registers
  // ==========================================================================

  logic                 cfg_req;
  logic                 cfg_write;
  logic [15:0]          cfg_addr;
  logic [DATA_BITS-1:0] cfg_wdata;
  logic [DATA_BITS-1:0] cfg_rdata;
  logic                 cfg_error;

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

  logic [SLICE_PORTS-1:0]                                   ctrl_mode;
  logic [SLICE_PORTS-1:0][5:0]                              inject_bit_a;
  logic [SLICE_PORTS-1:0]                                   inject_enable_a;
  logic [SLICE_PORTS-1:0][5:0]                              inject_bit_b;
  logic [SLICE_PORTS-1:0]                                   inject_enable_b;
  logic [SLICE_PORTS-1:0][ROUTE_ENTRIES-1:0]                route_write_strobe;
  logic [SLICE_PORTS-1:0][ROUTE_ENTRIES-1:0][DATA_BITS-1:0] route_entry_value;
  logic [SLICE_PORTS-1:0][FIFO_ADDR_BITS:0]                 fifo_level;
  logic [SLICE_PORTS-1:0]                                   ingress_mode;
  logic [SLICE_PORTS-1:0]                                   ingress_packet_open;
  logic [SLICE_PORTS-1:0]                                   fifo_write;
  logic [SLICE_PORTS-1:0]                                   beat_event;
  logic [SLICE_PORTS-1:0]                                   single_error_event;
  logic [SLICE_PORTS-1:0]                                   double_error_event;
  logic [SLICE_PORTS-1:0]                                   route_miss_event;
  logic [SLICE_PORTS-1:0]                                   discard_event;

  ssw_slice_regs u_regs (
    .clk                 (clk),
    .rst_n               (local_rst_n),
    .scan_en             (scan_en),
    .cfg_req             (cfg_req),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_rdata           (cfg_rdata),
    .cfg_error           (cfg_error),
    .ctrl_mode           (ctrl_mode),
    .inject_bit_a        (inject_bit_a),
    .inject_enable_a     (inject_enable_a),
    .inject_bit_b        (inject_bit_b),
    .inject_enable_b     (inject_enable_b),
    .route_write_strobe  (route_write_strobe),
    .route_entry_value   (route_entry_value),
    .fifo_level          (fifo_level),
    .ingress_mode        (ingress_mode),
    .ingress_packet_open (ingress_packet_open),
    .fifo_write          (fifo_write),
    .beat_event          (beat_event),
    .single_error_event  (single_error_event),
    .double_error_event  (double_error_event),
    .route_miss_event    (route_miss_event),
    .discard_event       (discard_event)
  );

  // ==========================================================================
  // Ports
  // ==========================================================================

  for (genvar p = 0; p < SLICE_PORTS; p++) begin : g_port
    ssw_slice_port u_port (
      .clk                 (clk),
      .rst_n               (local_rst_n),
      .next_rst_n          (rst_n),
      .scan_en             (scan_en),
      .s_axis_tdata        (s_axis_tdata[p*DATA_BITS +: DATA_BITS]),
      .s_axis_tlast        (s_axis_tlast[p]),
      .s_axis_tvalid       (s_axis_tvalid[p]),
      .s_axis_tready       (s_axis_tready[p]),
      .ing_valid           (ing_valid[p]),
      .ing_data            (ing_data[p*DATA_BITS +: DATA_BITS]),
      .ing_last            (ing_last[p]),
      .ing_header          (ing_header[p]),
      .ing_dest            (ing_dest[p*PORTS +: PORTS]),
      .ing_packet_mode     (ing_packet_mode[p]),
      .ing_credit          (ing_credit[p]),
      .ctrl_mode           (ctrl_mode[p]),
      .inject_bit_a        (inject_bit_a[p]),
      .inject_enable_a     (inject_enable_a[p]),
      .inject_bit_b        (inject_bit_b[p]),
      .inject_enable_b     (inject_enable_b[p]),
      .route_write_strobe  (route_write_strobe[p]),
      .route_write_data    (cfg_wdata),
      .route_entry_value   (route_entry_value[p]),
      .fifo_level          (fifo_level[p]),
      .ingress_mode        (ingress_mode[p]),
      .ingress_packet_open (ingress_packet_open[p]),
      .fifo_write          (fifo_write[p]),
      .beat_event          (beat_event[p]),
      .single_error_event  (single_error_event[p]),
      .double_error_event  (double_error_event[p]),
      .route_miss_event    (route_miss_event[p]),
      .discard_event       (discard_event[p])
    );
  end

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched after synthesis and replace these ties
  logic scan_unused;

  assign scan_out    = '0;
  assign scan_unused = ^{test_mode, scan_in};

endmodule
