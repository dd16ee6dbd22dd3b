// ============================================================================
// ssw_slice_route_table.sv : route-table entries and header lookup
// ============================================================================

module ssw_slice_route_table
  import ssw_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  // Register writes
  input  logic [ROUTE_ENTRIES-1:0]                write_strobe,
  input  logic [DATA_BITS-1:0]                    write_data,
  output logic [ROUTE_ENTRIES-1:0][DATA_BITS-1:0] entry_value,

  // Lookup
  input  logic [SID_BITS-1:0]                     sid,
  output logic                                    found,
  output logic [PORTS-1:0]                        dest
);

  logic [ROUTE_ENTRIES-1:0]                entry_valid;
  logic [ROUTE_ENTRIES-1:0][SID_BITS-1:0]  entry_id;
  logic [ROUTE_ENTRIES-1:0][SID_BITS-1:0]  entry_mask;
  logic [ROUTE_ENTRIES-1:0][PORTS-1:0]     entry_dest;
  logic [ROUTE_ENTRIES-1:0]                entry_match;

  // Bits 30:29 and 23:21 of an entry are not stored
  logic write_data_unused;

  assign write_data_unused = ^{write_data[30:29], write_data[23:21]};

  // Entries, one clock gate each
  for (genvar e = 0; e < ROUTE_ENTRIES; e++) begin : g_entry
    logic                entry_clk;
    logic                valid;
    logic [SID_BITS-1:0] id;
    logic [SID_BITS-1:0] mask;
    logic [PORTS-1:0]    destination;

    ssw_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_strobe[e] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        valid       <= 1'b0;
        id          <= '0;
        mask        <= '0;
        destination <= '0;
      end
      else begin
        valid       <= write_data[31];
        id          <= write_data[28:24];
        mask        <= write_data[20:16];
        destination <= write_data[15:0];
      end
    end

    assign entry_valid[e] = valid;
    assign entry_id[e]    = id;
    assign entry_mask[e]  = mask;
    assign entry_dest[e]  = destination;

    assign entry_value[e] = {entry_valid[e], 2'b00, entry_id[e], 3'b000, entry_mask[e], entry_dest[e]};
    assign entry_match[e] = entry_valid[e] & (((sid ^ entry_id[e]) & entry_mask[e]) == '0);
  end

  // Lowest matching entry, by a tree of pairs so the depth grows with the
  // logarithm of ROUTE_ENTRIES
  localparam int TREE_LEAVES = 2 ** $clog2(ROUTE_ENTRIES);

  logic [2*TREE_LEAVES-1:1]             node_found;
  logic [2*TREE_LEAVES-1:1][PORTS-1:0]  node_dest;

  always_comb begin
    for (int leaf = 0; leaf < TREE_LEAVES; leaf++) begin
      if (leaf < ROUTE_ENTRIES) begin
        node_found[TREE_LEAVES + leaf] = entry_match[leaf];
        node_dest[TREE_LEAVES + leaf]  = entry_dest[leaf];
      end
      else begin
        node_found[TREE_LEAVES + leaf] = 1'b0;
        node_dest[TREE_LEAVES + leaf]  = '0;
      end
    end
    for (int node = TREE_LEAVES - 1; node >= 1; node--) begin
      node_found[node] = node_found[2*node] | node_found[2*node+1];
      node_dest[node]  = node_found[2*node] ? node_dest[2*node] : node_dest[2*node+1];
    end
  end

  assign found = node_found[1];
  assign dest  = node_dest[1];

endmodule
