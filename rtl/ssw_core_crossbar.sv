// ============================================================================
// ssw_core_crossbar.sv : registered 16x16 crossbar of data and last
// ============================================================================

module ssw_core_crossbar
  import ssw_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // Head beats, indexed by input
  input  logic [PORTS-1:0][DATA_BITS-1:0] head_data,
  input  logic [PORTS-1:0]                head_last,
  input  logic [PORTS-1:0]                move,

  // Paths, indexed by output then input
  input  logic [PORTS-1:0][PORTS-1:0]     select,
  input  logic [PORTS-1:0][PORTS-1:0]     target,

  // Egress link
  output logic [PORTS-1:0]                egr_valid,
  output logic [PORTS*DATA_BITS-1:0]      egr_data,
  output logic [PORTS-1:0]                egr_last,
  output logic [PORTS-1:0]                taken
);

  logic [PORTS-1:0][DATA_BITS-1:0] data_in;
  logic [PORTS-1:0]                last_in;

  // One-hot AND-OR selection
  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      taken[o]   = |(target[o] & move);
      data_in[o] = '0;
      last_in[o] = 1'b0;
      for (int i = 0; i < PORTS; i++) begin
        data_in[o] = data_in[o] | (head_data[i] & {DATA_BITS{select[o][i]}});
        last_in[o] = last_in[o] | (head_last[i] & select[o][i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egr_valid <= '0;
      egr_last  <= '0;
    end
    else begin
      egr_valid <= taken;
      egr_last  <= taken & last_in;
    end
  end

  // Data loads every cycle. The egress buffer reads it only with a valid,
  // and an enable would cost a multiplexer on every bit.
  always_ff @(posedge clk) begin
    for (int o = 0; o < PORTS; o++) begin
      egr_data[o*DATA_BITS +: DATA_BITS] <= data_in[o];
    end
  end

endmodule
