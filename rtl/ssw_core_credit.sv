// ============================================================================
// ssw_core_credit.sv : egress buffer credit counters
// ============================================================================

module ssw_core_credit
  import ssw_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [PORTS-1:0] taken,
  input  logic [PORTS-1:0] returned,
  output logic [PORTS-1:0] credit_ok
);

  localparam int COUNT_BITS = $clog2(EGRESS_DEPTH + 1);

  logic [PORTS-1:0][COUNT_BITS-1:0] count;
  logic [PORTS-1:0][COUNT_BITS-1:0] count_next;

  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      count_next[o] = count[o] - COUNT_BITS'(taken[o]) + COUNT_BITS'(returned[o]);
    end
  end

  // The flag is registered beside the count to keep a compare off the move
  // path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count     <= {PORTS{COUNT_BITS'(EGRESS_DEPTH)}};
      credit_ok <= '1;
    end
    else begin
      for (int o = 0; o < PORTS; o++) begin
        count[o]     <= count_next[o];
        credit_ok[o] <= count_next[o] != '0;
      end
    end
  end

`ifndef SYNTHESIS
  // Checks start once rst_n has been seen low for 8 cycles, the shortest
  // legal reset. A shorter low run can come out of a reset pipeline that
  // starts unknown or random, and leaves the rest of the switch unreset.
  logic       checking;
  logic [3:0] reset_run;

  initial begin
    checking  = 1'b0;
    reset_run = '0;
  end

  always @(posedge clk) begin
    if (rst_n !== 1'b0) begin
      reset_run <= '0;
    end
    else if (reset_run != 4'd8) begin
      reset_run <= reset_run + 4'd1;
    end

    if (reset_run == 4'd8) begin
      checking <= 1'b1;
    end
  end

  a_no_overdraw : assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1) (taken & ~credit_ok) == '0);
  for (genvar o = 0; o < PORTS; o++) begin : g_check
    a_no_excess : assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1) !(returned[o] && !taken[o] && count[o] == COUNT_BITS'(EGRESS_DEPTH)));
  end
`endif

endmodule
