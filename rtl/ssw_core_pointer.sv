// ============================================================================
// ssw_core_pointer.sv : shared rotating pointer and deferred header
// ============================================================================

module ssw_core_pointer
  import ssw_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Head state, one bit per input
  input  logic [PORTS-1:0]            waiting,
  input  logic [PORTS-1:0]            start,
  input  logic [PORTS-1:0]            header_discard,
  input  logic [PORTS-1:0]            stalled,

  // Pointer's requests and stalls, by output
  input  logic [PORTS-1:0]            pointer_request,
  input  logic [PORTS-1:0]            output_stalled,

  output logic [PORTS-1:0]            pointer,
  output logic [PORTS-1:0]            deferred,
  output logic [PORTS-1:0]            claimed
);

  // Bits above the lowest set bit of a vector
  function automatic logic [PORTS-1:0] after(input logic [PORTS-1:0] value);
    logic [PORTS-1:0] higher;
    higher[0] = 1'b0;
    for (int k = 1; k < PORTS; k++) begin
      higher[k] = higher[k-1] | value[k-1];
    end
    return higher;
  endfunction

  function automatic logic [PORTS-1:0] first_set(input logic [PORTS-1:0] value);
    return value & ~after(value);
  endfunction

  // ==========================================================================
  // Rotating pointer
  // ==========================================================================

  logic             present;
  logic             leaving;
  logic             passed;
  logic             advance;
  logic [PORTS-1:0] above;
  logic [PORTS-1:0] others;
  logic [PORTS-1:0] pick;

  // Outputs claimed by the deferred header count as stalled for the others
  logic blocked;

  assign blocked = |(pointer_request & (output_stalled | (claimed & {PORTS{~(|(pointer & deferred))}})));

  assign present = |(pointer & waiting);
  assign leaving = |(pointer & (start | header_discard));
  assign passed  = present & ~leaving & blocked;
  assign advance = ~present | leaving | passed;

  // Next input with a waiting header, in turn after the current one
  assign above = after(pointer);

  assign others = waiting & ~pointer;
  assign pick   = (|(others & above)) ? first_set(others & above) : first_set(others);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= PORTS'(1);
    end
    else if (advance && (|others)) begin
      pointer <= pick;
    end
  end

  // ==========================================================================
  // Deferred header and its claims
  // ==========================================================================

  // A header passed under the stall rule keeps the outputs that were stalled
  // when it was passed. A claimed output grants that header and no other as
  // soon as it is free, so a header passed for a slow consumer or a pausing
  // source is not overtaken there. Only one header at a time holds claims,
  // which keeps claims from being held against each other. Headers take that
  // place in turn after the last one that held it.
  logic [PORTS-1:0] last_deferred;
  logic [PORTS-1:0] stalled_after;
  logic [PORTS-1:0] candidate;
  logic             keep_deferred;
  logic             defer_new;
  logic             defer_more;
  logic [PORTS-1:0] stalled_here;

  assign stalled_after = stalled & after(last_deferred);
  assign candidate     = (|stalled_after) ? first_set(stalled_after) : first_set(stalled);

  assign keep_deferred = |(deferred & waiting & ~start & ~header_discard);
  assign defer_new     = passed & ~keep_deferred & (|(pointer & candidate)) & (|stalled_here);
  assign defer_more    = passed & keep_deferred & (|(pointer & deferred));

  assign stalled_here = pointer_request & output_stalled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deferred      <= '0;
      claimed       <= '0;
      last_deferred <= PORTS'(1) << (PORTS - 1);
    end
    else if (defer_new) begin
      deferred      <= pointer;
      claimed       <= stalled_here;
      last_deferred <= pointer;
    end
    else if (defer_more) begin
      claimed <= claimed | stalled_here;
    end
    else if (!keep_deferred) begin
      deferred <= '0;
      claimed  <= '0;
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

  a_one_deferred : assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1) (deferred & (deferred - 1'b1)) == '0);
  a_claims_held : assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1) deferred != '0 || claimed == '0);
  a_one_pointer : assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1) pointer != '0 && (pointer & (pointer - 1'b1)) == '0);
`endif

endmodule
