// ============================================================================
// ssw_core_pointer.sv : rotating pointer shared by all arbiters
// ============================================================================

module ssw_core_pointer
  import ssw_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // Head state, one bit per input
  input  logic [PORTS-1:0] waiting,
  input  logic [PORTS-1:0] start,
  input  logic [PORTS-1:0] header_discard,
  input  logic [PORTS-1:0] unicast,

  // Pointer's requests, stalls and claims of other headers, by output
  input  logic [PORTS-1:0] pointer_request,
  input  logic [PORTS-1:0] output_stalled,
  input  logic [PORTS-1:0] claimed_other,
  input  logic [PORTS-1:0] claimed_block,
  input  logic [PORTS-1:0] claim_stalled,

  output logic [PORTS-1:0] pointer,
  output logic [3:0]       pointer_index,
  output logic             claim_now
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

  // An output claimed by another header counts as stalled for this one,
  // unless the claim is open
  assign present = |(pointer & waiting);
  assign leaving = |(pointer & (start | header_discard));
  assign passed  = present & ~leaving & (|(pointer_request & (output_stalled | claimed_block)));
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

  // A passed multicast header claims its stalled outputs, but only while
  // none of its outputs is claimed by another header. Every header that
  // holds claims then needs no output claimed before its own last claim, so
  // claims are never held against each other. A unicast header needs no
  // claim, because its output serves it in round robin. No claim is added
  // while an output already claimed is stalled, so a header that waits for
  // a stopped output does not collect more.
  assign claim_now = passed & ~(|(pointer & unicast)) & ~(|(pointer_request & claimed_other)) & ~(|claim_stalled);

  always_comb begin
    pointer_index = '0;
    for (int k = 0; k < PORTS; k++) begin
      pointer_index = pointer_index | ({4{pointer[k]}} & 4'(k));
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

  a_one_pointer : assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1) pointer != '0 && (pointer & (pointer - 1'b1)) == '0);
`endif

endmodule
