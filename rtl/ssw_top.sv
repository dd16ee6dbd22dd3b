// ============================================================================
// ssw_top.sv : Paisley-SSW top level
// ============================================================================

module ssw_top
  import ssw_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // Ingress streams
  input  logic [PORTS*DATA_BITS-1:0]   s_axis_tdata,
  input  logic [PORTS-1:0]             s_axis_tlast,
  input  logic [PORTS-1:0]             s_axis_tvalid,
  output logic [PORTS-1:0]             s_axis_tready,

  // Egress streams
  output logic [PORTS*DATA_BITS-1:0]   m_axis_tdata,
  output logic [PORTS-1:0]             m_axis_tlast,
  output logic [PORTS-1:0]             m_axis_tvalid,
  input  logic [PORTS-1:0]             m_axis_tready,

  // Configuration ring
  input  logic                         ring_clk,
  input  logic                         ring_rst_n,
  input  logic [7:0]                   ring_in_data,
  input  logic                         ring_in_frame,
  output logic [7:0]                   ring_out_data,
  output logic                         ring_out_frame,

  // Test
  input  logic                         scan_clk,
  input  logic                         test_mode,
  input  logic                         scan_en,
  input  logic [SCAN_CHAINS-1:0]       scan_in,
  output logic [SCAN_CHAINS-1:0]       scan_out
);

  localparam int SLICE_DATA_BITS = SLICE_PORTS * DATA_BITS;
  localparam int SLICE_DEST_BITS = SLICE_PORTS * PORTS;
  localparam int CORE_SCAN_LSB   = SLICES * SLICE_CHAINS;
  localparam int TOP_SCAN_LSB    = CORE_SCAN_LSB + CORE_CHAINS;

  // ==========================================================================
  // Clock trees and resets
  // ==========================================================================

  logic main_clk;
  logic ring_tree_clk;

  // scan_clk takes over both trees in test mode
  ssw_clock_mux u_clk_mux_main (
    .clk_in0 (clk),
    .clk_in1 (scan_clk),
    .select  (test_mode),
    .clk_out (main_clk)
  );

  ssw_clock_mux u_clk_mux_ring (
    .clk_in0 (ring_clk),
    .clk_in1 (scan_clk),
    .select  (test_mode),
    .clk_out (ring_tree_clk)
  );

  logic root_rst_n;
  logic root_ring_rst_n;
  logic west_rst_n;
  logic east_rst_n;
  logic west_ring_rst_n;
  logic east_ring_rst_n;

  ssw_top_reset u_reset (
    .clk             (main_clk),
    .ring_clk        (ring_tree_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .root_rst_n      (root_rst_n),
    .root_ring_rst_n (root_ring_rst_n),
    .west_rst_n      (west_rst_n),
    .east_rst_n      (east_rst_n),
    .west_ring_rst_n (west_ring_rst_n),
    .east_ring_rst_n (east_ring_rst_n)
  );

  // ==========================================================================
  // Links between the levels
  // ==========================================================================

  logic [PORTS-1:0]           ing_valid;
  logic [PORTS*DATA_BITS-1:0] ing_data;
  logic [PORTS-1:0]           ing_last;
  logic [PORTS-1:0]           ing_header;
  logic [PORTS*PORTS-1:0]     ing_dest;
  logic [PORTS-1:0]           ing_packet_mode;
  logic [PORTS-1:0]           ing_credit;

  logic [PORTS-1:0]           egr_valid;
  logic [PORTS*DATA_BITS-1:0] egr_data;
  logic [PORTS-1:0]           egr_last;
  logic [PORTS-1:0]           egr_credit;

  // Ring link h leaves the node at hop h
  logic [7:0]                 ring_link_data  [1:6];
  logic                       ring_link_frame [1:6];

  // The top's own chains are stitched after synthesis
  logic scan_unused;

  assign scan_out[TOP_SCAN_LSB +: TOP_CHAINS] = '0;
  assign scan_unused = ^scan_in[TOP_SCAN_LSB +: TOP_CHAINS];

  // The partitions' chains enter through lockup latches on the main tree,
  // so no partition sees a new scan bit before half a shift period
  logic [TOP_SCAN_LSB-1:0] scan_entry;

  for (genvar k = 0; k < TOP_SCAN_LSB; k++) begin : g_scan_entry
    ssw_scan_lockup u_lockup (
      .clk (main_clk),
      .d   (scan_in[k]),
      .q   (scan_entry[k])
    );
  end

  // ==========================================================================
  // Ring root, hop 1
  // ==========================================================================

  logic        root_cfg_req;
  logic        root_cfg_write;
  logic [15:0] root_cfg_addr;
  logic [31:0] root_cfg_wdata;
  logic [31:0] root_cfg_rdata;
  logic        root_cfg_error;

  ssw_ring_node u_ring_root (
    .ring_clk       (ring_tree_clk),
    .ring_rst_n     (west_ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_link_data[1]),
    .ring_out_frame (ring_link_frame[1]),
    .clk            (main_clk),
    .rst_n          (west_rst_n),
    .cfg_req        (root_cfg_req),
    .cfg_write      (root_cfg_write),
    .cfg_addr       (root_cfg_addr),
    .cfg_wdata      (root_cfg_wdata),
    .cfg_rdata      (root_cfg_rdata),
    .cfg_error      (root_cfg_error)
  );

  ssw_top_root_regs u_root_regs (
    .clk       (main_clk),
    .rst_n     (west_rst_n),
    .scan_en   (scan_en),
    .cfg_req   (root_cfg_req),
    .cfg_write (root_cfg_write),
    .cfg_addr  (root_cfg_addr),
    .cfg_wdata (root_cfg_wdata),
    .cfg_rdata (root_cfg_rdata),
    .cfg_error (root_cfg_error)
  );

  // ==========================================================================
  // Slices 0 and 1, hops 2 and 3
  // ==========================================================================

  ssw_slice u_slice0 (
    .clk             (main_clk),
    .rst_n           (root_rst_n),
    .ring_clk        (ring_tree_clk),
    .ring_rst_n      (root_ring_rst_n),
    .s_axis_tdata    (s_axis_tdata[0*SLICE_DATA_BITS +: SLICE_DATA_BITS]),
    .s_axis_tlast    (s_axis_tlast[0*SLICE_PORTS +: SLICE_PORTS]),
    .s_axis_tvalid   (s_axis_tvalid[0*SLICE_PORTS +: SLICE_PORTS]),
    .s_axis_tready   (s_axis_tready[0*SLICE_PORTS +: SLICE_PORTS]),
    .ing_valid       (ing_valid[0*SLICE_PORTS +: SLICE_PORTS]),
    .ing_data        (ing_data[0*SLICE_DATA_BITS +: SLICE_DATA_BITS]),
    .ing_last        (ing_last[0*SLICE_PORTS +: SLICE_PORTS]),
    .ing_header      (ing_header[0*SLICE_PORTS +: SLICE_PORTS]),
    .ing_dest        (ing_dest[0*SLICE_DEST_BITS +: SLICE_DEST_BITS]),
    .ing_packet_mode (ing_packet_mode[0*SLICE_PORTS +: SLICE_PORTS]),
    .ing_credit      (ing_credit[0*SLICE_PORTS +: SLICE_PORTS]),
    .ring_in_data    (ring_link_data[1]),
    .ring_in_frame   (ring_link_frame[1]),
    .ring_out_data   (ring_link_data[2]),
    .ring_out_frame  (ring_link_frame[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_entry[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out        (scan_out[0*SLICE_CHAINS +: SLICE_CHAINS])
  );

  ssw_slice u_slice1 (
    .clk             (main_clk),
    .rst_n           (root_rst_n),
    .ring_clk        (ring_tree_clk),
    .ring_rst_n      (root_ring_rst_n),
    .s_axis_tdata    (s_axis_tdata[1*SLICE_DATA_BITS +: SLICE_DATA_BITS]),
    .s_axis_tlast    (s_axis_tlast[1*SLICE_PORTS +: SLICE_PORTS]),
    .s_axis_tvalid   (s_axis_tvalid[1*SLICE_PORTS +: SLICE_PORTS]),
    .s_axis_tready   (s_axis_tready[1*SLICE_PORTS +: SLICE_PORTS]),
    .ing_valid       (ing_valid[1*SLICE_PORTS +: SLICE_PORTS]),
    .ing_data        (ing_data[1*SLICE_DATA_BITS +: SLICE_DATA_BITS]),
    .ing_last        (ing_last[1*SLICE_PORTS +: SLICE_PORTS]),
    .ing_header      (ing_header[1*SLICE_PORTS +: SLICE_PORTS]),
    .ing_dest        (ing_dest[1*SLICE_DEST_BITS +: SLICE_DEST_BITS]),
    .ing_packet_mode (ing_packet_mode[1*SLICE_PORTS +: SLICE_PORTS]),
    .ing_credit      (ing_credit[1*SLICE_PORTS +: SLICE_PORTS]),
    .ring_in_data    (ring_link_data[2]),
    .ring_in_frame   (ring_link_frame[2]),
    .ring_out_data   (ring_link_data[3]),
    .ring_out_frame  (ring_link_frame[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_entry[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out        (scan_out[1*SLICE_CHAINS +: SLICE_CHAINS])
  );

  // ==========================================================================
  // Core, hop 4
  // ==========================================================================

  ssw_core u_core (
    .clk             (main_clk),
    .rst_n           (root_rst_n),
    .ring_clk        (ring_tree_clk),
    .ring_rst_n      (root_ring_rst_n),
    .ing_valid       (ing_valid),
    .ing_data        (ing_data),
    .ing_last        (ing_last),
    .ing_header      (ing_header),
    .ing_dest        (ing_dest),
    .ing_packet_mode (ing_packet_mode),
    .ing_credit      (ing_credit),
    .egr_valid       (egr_valid),
    .egr_data        (egr_data),
    .egr_last        (egr_last),
    .egr_credit      (egr_credit),
    .ring_in_data    (ring_link_data[3]),
    .ring_in_frame   (ring_link_frame[3]),
    .ring_out_data   (ring_link_data[4]),
    .ring_out_frame  (ring_link_frame[4]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_entry[CORE_SCAN_LSB +: CORE_CHAINS]),
    .scan_out        (scan_out[CORE_SCAN_LSB +: CORE_CHAINS])
  );

  // ==========================================================================
  // Slices 2 and 3, hops 5 and 6
  // ==========================================================================

  ssw_slice u_slice2 (
    .clk             (main_clk),
    .rst_n           (root_rst_n),
    .ring_clk        (ring_tree_clk),
    .ring_rst_n      (root_ring_rst_n),
    .s_axis_tdata    (s_axis_tdata[2*SLICE_DATA_BITS +: SLICE_DATA_BITS]),
    .s_axis_tlast    (s_axis_tlast[2*SLICE_PORTS +: SLICE_PORTS]),
    .s_axis_tvalid   (s_axis_tvalid[2*SLICE_PORTS +: SLICE_PORTS]),
    .s_axis_tready   (s_axis_tready[2*SLICE_PORTS +: SLICE_PORTS]),
    .ing_valid       (ing_valid[2*SLICE_PORTS +: SLICE_PORTS]),
    .ing_data        (ing_data[2*SLICE_DATA_BITS +: SLICE_DATA_BITS]),
    .ing_last        (ing_last[2*SLICE_PORTS +: SLICE_PORTS]),
    .ing_header      (ing_header[2*SLICE_PORTS +: SLICE_PORTS]),
    .ing_dest        (ing_dest[2*SLICE_DEST_BITS +: SLICE_DEST_BITS]),
    .ing_packet_mode (ing_packet_mode[2*SLICE_PORTS +: SLICE_PORTS]),
    .ing_credit      (ing_credit[2*SLICE_PORTS +: SLICE_PORTS]),
    .ring_in_data    (ring_link_data[4]),
    .ring_in_frame   (ring_link_frame[4]),
    .ring_out_data   (ring_link_data[5]),
    .ring_out_frame  (ring_link_frame[5]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_entry[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out        (scan_out[2*SLICE_CHAINS +: SLICE_CHAINS])
  );

  ssw_slice u_slice3 (
    .clk             (main_clk),
    .rst_n           (root_rst_n),
    .ring_clk        (ring_tree_clk),
    .ring_rst_n      (root_ring_rst_n),
    .s_axis_tdata    (s_axis_tdata[3*SLICE_DATA_BITS +: SLICE_DATA_BITS]),
    .s_axis_tlast    (s_axis_tlast[3*SLICE_PORTS +: SLICE_PORTS]),
    .s_axis_tvalid   (s_axis_tvalid[3*SLICE_PORTS +: SLICE_PORTS]),
    .s_axis_tready   (s_axis_tready[3*SLICE_PORTS +: SLICE_PORTS]),
    .ing_valid       (ing_valid[3*SLICE_PORTS +: SLICE_PORTS]),
    .ing_data        (ing_data[3*SLICE_DATA_BITS +: SLICE_DATA_BITS]),
    .ing_last        (ing_last[3*SLICE_PORTS +: SLICE_PORTS]),
    .ing_header      (ing_header[3*SLICE_PORTS +: SLICE_PORTS]),
    .ing_dest        (ing_dest[3*SLICE_DEST_BITS +: SLICE_DEST_BITS]),
    .ing_packet_mode (ing_packet_mode[3*SLICE_PORTS +: SLICE_PORTS]),
    .ing_credit      (ing_credit[3*SLICE_PORTS +: SLICE_PORTS]),
    .ring_in_data    (ring_link_data[5]),
    .ring_in_frame   (ring_link_frame[5]),
    .ring_out_data   (ring_link_data[6]),
    .ring_out_frame  (ring_link_frame[6]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_entry[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out        (scan_out[3*SLICE_CHAINS +: SLICE_CHAINS])
  );

  // ==========================================================================
  // Egress buffers
  // ==========================================================================

  // Each buffer registers the root reset itself, as the partitions do
  for (genvar o = 0; o < PORTS; o++) begin : g_egress
    ssw_top_egress u_egress (
      .clk           (main_clk),
      .rst_n         (root_rst_n),
      .scan_en       (scan_en),
      .egr_valid     (egr_valid[o]),
      .egr_data      (egr_data[o*DATA_BITS +: DATA_BITS]),
      .egr_last      (egr_last[o]),
      .egr_credit    (egr_credit[o]),
      .m_axis_tdata  (m_axis_tdata[o*DATA_BITS +: DATA_BITS]),
      .m_axis_tlast  (m_axis_tlast[o]),
      .m_axis_tvalid (m_axis_tvalid[o]),
      .m_axis_tready (m_axis_tready[o])
    );
  end

  // ==========================================================================
  // Ring exit, hop 7
  // ==========================================================================

  logic        exit_cfg_req;
  logic        exit_cfg_write;
  logic [15:0] exit_cfg_addr;
  logic [31:0] exit_cfg_wdata;
  logic [31:0] exit_cfg_rdata;
  logic        exit_cfg_error;

  ssw_ring_node u_ring_exit (
    .ring_clk       (ring_tree_clk),
    .ring_rst_n     (east_ring_rst_n),
    .ring_in_data   (ring_link_data[6]),
    .ring_in_frame  (ring_link_frame[6]),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .clk            (main_clk),
    .rst_n          (east_rst_n),
    .cfg_req        (exit_cfg_req),
    .cfg_write      (exit_cfg_write),
    .cfg_addr       (exit_cfg_addr),
    .cfg_wdata      (exit_cfg_wdata),
    .cfg_rdata      (exit_cfg_rdata),
    .cfg_error      (exit_cfg_error)
  );

  // The credit pulses mark every beat that left m_axis
  ssw_top_exit_regs u_exit_regs (
    .clk         (main_clk),
    .rst_n       (east_rst_n),
    .scan_en     (scan_en),
    .egress_beat (egr_credit),
    .cfg_req     (exit_cfg_req),
    .cfg_write   (exit_cfg_write),
    .cfg_addr    (exit_cfg_addr),
    .cfg_wdata   (exit_cfg_wdata),
    .cfg_rdata   (exit_cfg_rdata),
    .cfg_error   (exit_cfg_error)
  );

endmodule
