// ============================================================================
// ssw_core_arbiter.sv : merge arbiter and ownership of one egress port
// ============================================================================

module ssw_core_arbiter
  import ssw_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // CIRCUIT register and credit of this output
  input  logic             circuit_enable,
  input  logic [3:0]       circuit_source,
  input  logic             enable_next,
  input  logic [3:0]       source_next,
  input  logic             credit_ok,
  input  logic             moved,
  input  logic [KEEP_LEVELS-1:0] keep_ticks,
  input  logic [PORTS-1:0] blocked,
  input  logic [PORTS-1:0] pending,

  // Requests, one bit per input
  input  logic [PORTS-1:0] request,
  input  logic [PORTS-1:0] unicast,
  input  logic [PORTS-1:0] waiting,
  input  logic [PORTS-1:0] next_request,
  input  logic [PORTS-1:0] next_unicast,
  input  logic [PORTS-1:0] next_within,
  input  logic [PORTS-1:0] pointer,
  input  logic [3:0]       pointer_index,
  input  logic             claim_now,

  // Moves, one bit per input
  input  logic [PORTS-1:0] start,
  input  logic [PORTS-1:0] finish,
  input  logic [PORTS-1:0] target,

  // Grant and ownership in effect
  output logic [PORTS-1:0] grant,
  output logic             held,
  output logic             stalled,
  output logic             owned,
  output logic [3:0]       owner,
  output logic [PORTS-1:0] circuit_select,
  output logic             change_waiting,

  // Pointer's request and claims here, and the next ownership for the
  // input copies
  output logic             pointer_request,
  output logic             claimed_other,
  output logic             claimed_block,
  output logic             claim_stalled,
  output logic             owned_next,
  output logic [PORTS-1:0] select_next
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
  // Ownership in effect
  // ==========================================================================

  logic [3:0] owner_next;

  assign owned_next  = held ? owned : circuit_enable;
  assign owner_next  = held ? owner : circuit_source;
  assign select_next = held ? circuit_select : (circuit_enable ? (PORTS'(1) << circuit_source) : '0);

  // A CIRCUIT change waits while a started packet holds the output. While it
  // waits no header may start here, and the output grants nobody. The wait is
  // registered from the next CIRCUIT value and the next ownership, to keep
  // the CIRCUIT compare off the header start. It equals the compare of the
  // current values in every cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owned          <= 1'b0;
      owner          <= '0;
      circuit_select <= '0;
      change_waiting <= 1'b0;
    end
    else begin
      owned          <= owned_next;
      owner          <= owner_next;
      circuit_select <= select_next;
      change_waiting <= (enable_next != owned_next) | (enable_next & (source_next != owner_next));
    end
  end

  // ==========================================================================
  // Current grant
  // ==========================================================================

  logic granted;
  logic ending;
  logic starting;
  logic legal;
  logic keep_held;
  logic take_held;
  logic keep_waiting;

  // Only the grant holder sends a packet beat here, which makes a grant term
  // redundant.
  assign granted  = |grant;
  assign ending   = |(finish & target);
  assign starting = |(start & target);

  // An unstarted grant survives only for a unicast header at the head or for
  // the header at the shared pointer. A claimed output chooses its claiming
  // header again in every cycle instead.
  assign legal = |(grant & request & waiting & (unicast | pointer));

  assign keep_held    = held & ~ending;
  assign take_held    = ~held & starting & ~ending;
  assign keep_waiting = granted & ~held & ~starting & legal & ~change_waiting;

  // ==========================================================================
  // Claim of a passed header
  // ==========================================================================

  // A header that the pointer passes while this output is stalled claims it.
  // The claim ends when that header starts, and once it no longer waits for
  // this output, because it was discarded or the output became a circuit.
  // The start is decoded on its own, because a header behind a one-beat
  // packet keeps the input waiting with no idle cycle.
  logic             claimed;
  logic [3:0]       claim_index;
  logic             open;
  logic             opened_packet;
  logic [PORTS-1:0] claim_owner;
  logic             grant_open;

  // Claims of other headers stop new claims while they last. Only a closed
  // claim makes the pointer pass a header that needs this output, and not
  // once its claimer holds the grant here: that header starts in this
  // cycle if it holds all its grants, and the header at the pointer must
  // not be passed for a claim that ends as it starts.
  assign claim_owner   = {PORTS{claimed}} & (PORTS'(1) << claim_index);
  assign claimed_other = claimed & ~(|(claim_owner & pointer));
  assign claimed_block = claimed_other & ~open & ~(|(claim_owner & grant));
  assign claim_stalled = claimed & ~claimed_other & stalled & ~opened_packet;

  always_ff @(posedge clk) begin
    if (!rst_n || (claimed && (!(|(claim_owner & waiting & request)) || (|(claim_owner & start))))) begin
      claimed <= 1'b0;
    end
    else if (claim_now && pointer_request && stalled && !claimed) begin
      claimed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (claim_now && pointer_request && stalled && !claimed) begin
      claim_index <= pointer_index;
    end
  end

  // After a packet taken through a claim, a waiting unicast header gets the
  // output before the next claim, so that back-to-back claims of multicast
  // headers cannot keep a slowly draining output from its round robin. The
  // waiting unicast header is seen a cycle late, to keep the request decode
  // off the claim select. A header that has just left costs one idle cycle.
  logic claim_served;
  logic unicast_waiting;
  logic yielding;
  logic claim_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unicast_waiting <= 1'b0;
    end
    else begin
      unicast_waiting <= |(request & unicast & waiting);
    end
  end

  assign yielding     = claim_served & unicast_waiting;
  assign claim_active = claimed & ~yielding & ~open;

  // A free output kept idle for its claim while its claimer is blocked, a
  // port of its destination being stalled, opens at the second tick of
  // period 16 x 2^keep_level cycles. An open output grants the header at the
  // pointer, whatever it is, and closes when a packet starts on it or its
  // claimer is no longer blocked. The claim stays throughout.
  //
  // The level rises at an opening only if a turn of the claimer's blocking
  // has ended since this output last opened. The claimer's input keeps the
  // turn (ssw_core_input), and a port stalled for good never lets it end, so
  // a claimer that waits for one leaves each of its free outputs to the
  // pointer's headers, one packet after 16 to 32 idle cycles at level 0,
  // however many outputs it holds. Outputs that keep their claimer blocked by taking
  // turns end a turn within a bounded time, and so double their wait (Design
  // Specification, section 6.8).
  logic                           kept;
  logic                           tick;
  logic                           tick_seen;
  logic                           opening;
  logic                           claim_blocked;
  logic                           claim_pending;
  logic                           relief;
  logic [$clog2(KEEP_LEVELS)-1:0] keep_level;
  logic                           level_step;

  assign kept          = claimed & ~open & ~held;
  assign tick          = keep_ticks[keep_level];
  assign claim_blocked = |(claim_owner & blocked);
  assign claim_pending = |(claim_owner & pending);
  assign opening       = kept & claim_blocked & tick & tick_seen;
  assign level_step    = relief & ~(&keep_level);

  always_ff @(posedge clk) begin
    if (!rst_n || !claimed) begin
      open       <= 1'b0;
      tick_seen  <= 1'b0;
      keep_level <= '0;
    end
    else if (starting || !claim_blocked) begin
      open      <= 1'b0;
      tick_seen <= 1'b0;
    end
    else if (kept && tick) begin
      open       <= tick_seen;
      tick_seen  <= 1'b1;
      keep_level <= keep_level + $clog2(KEEP_LEVELS)'(opening & level_step);
    end
  end

  // A turn of the claimer ended since this output last opened. A cycle in
  // which the claimer is not blocked ends a turn too, and a turn that ends in
  // the cycle of an opening counts for the next opening.
  always_ff @(posedge clk) begin
    if (!rst_n || !claimed) begin
      relief <= 1'b0;
    end
    else if (opening) begin
      relief <= ~claim_pending;
    end
    else if (!claim_pending) begin
      relief <= 1'b1;
    end
  end

  // The packet that holds this output, or whose beats it waits to send out
  // for a credit, was granted through an opening. A grant made in the last
  // cycle of an opening starts after the output closes and still counts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      opened_packet <= 1'b0;
    end
    else if (take_held) begin
      opened_packet <= open | grant_open;
    end
    else if (!keep_held && credit_ok) begin
      opened_packet <= 1'b0;
    end
  end

  // ==========================================================================
  // Next owner
  // ==========================================================================

  logic [PORTS-1:0] round_robin_request;
  logic [PORTS-1:0] previous;
  logic [PORTS-1:0] above;
  logic [PORTS-1:0] pick_above;
  logic [PORTS-1:0] pick_any;
  logic [PORTS-1:0] pick;
  logic             pointer_claim;
  logic             reserve_claim;
  logic [PORTS-1:0] reserve;
  logic             others_waiting;
  logic             keep_input;
  logic [PORTS-1:0] choice;
  logic             choice_round_robin;

  // A waiting header that holds this grant is leaving now and takes no part
  // in the next choice. The header behind it may. A new grant other than a
  // reservation needs a credit, so the header that takes it starts in the
  // next cycle and no grant waits on a stopped consumer.
  assign round_robin_request = ((request & unicast & waiting & ~grant) | (next_request & next_unicast)) & {PORTS{credit_ok}};

  assign above = after(previous);

  assign pick_above = first_set(round_robin_request & above);
  assign pick_any   = first_set(round_robin_request);
  assign pick       = (|(round_robin_request & above)) ? pick_above : pick_any;

  // A claim comes before the pointer's reservation, and the pointer passes
  // any other header that needs a closed claimed output. A claimed output
  // grants only the header at the pointer: its claimer while closed, any
  // header that requests it while open. A claimed header thus starts
  // through the pointer's visit, which then moves on from it. Both selects
  // come from registers, which keeps the claim off the late request path.
  assign pointer_request = |(pointer & waiting & request);
  assign pointer_claim   = pointer_request & ~(|(pointer & grant));
  assign reserve_claim   = claim_active | (pointer_claim & ~yielding);
  assign reserve         = claim_active ? (claim_owner & pointer) : pointer;
  assign others_waiting = pointer_claim | (|(round_robin_request & ~grant));
  assign keep_input     = ending & credit_ok & (|(grant & next_within & next_request)) & ~others_waiting;

  always_comb begin
    choice_round_robin = 1'b0;
    if (owned || change_waiting) begin
      choice = '0;
    end
    else if (reserve_claim) begin
      choice = reserve;
    end
    else if (open && !yielding) begin
      choice = '0;
    end
    else if (keep_input) begin
      choice = grant;
    end
    else begin
      choice             = pick;
      choice_round_robin = |pick;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant        <= '0;
      grant_open   <= 1'b0;
      held         <= 1'b0;
      previous     <= '0;
      claim_served <= 1'b0;
    end
    else begin
      held <= keep_held | take_held;
      if (starting && (|(grant & claim_owner))) begin
        claim_served <= 1'b1;
      end
      if (!(keep_held || take_held || keep_waiting)) begin
        grant      <= choice;
        grant_open <= open;
        if (choice_round_robin) begin
          previous     <= pick;
          claim_served <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Stall
  // ==========================================================================

  // The output is stalled after 16 cycles in which it moved no beat while a
  // started packet held it, whether its source paused or its consumer took
  // no beat, and after 16 cycles without a credit while it is free. A
  // consumer that takes a beat at least once in every 16 cycles therefore
  // never stalls the output. Beats are seen on the registered egress valid,
  // a cycle after they move, to keep the move decision off this counter.
  // The count reaches 15 at the edge that loads a beat after 15 idle
  // cycles, so that beat cancels it.
  logic [3:0] idle_cycles;
  logic       waits;

  assign waits = held | ~credit_ok;

  always_ff @(posedge clk) begin
    if (!rst_n || !waits || moved) begin
      idle_cycles <= '0;
    end
    else if (!(&idle_cycles)) begin
      idle_cycles <= idle_cycles + 4'd1;
    end
  end

  assign stalled = (&idle_cycles) & ~moved & waits;

  // ==========================================================================
  // Assertions
  // ==========================================================================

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

  a_claim_waits : assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1) !claimed || (|(claim_owner & waiting)));
  a_one_holder : assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1) (grant & (grant - 1'b1)) == '0);
  a_one_source : assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1) (target & (target - 1'b1)) == '0);
  a_change_waiting : assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1) change_waiting == ((circuit_enable != owned) | (circuit_enable & (circuit_source != owner))));
  a_circuit_free : assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1) !(owned && (granted || held)));
`endif

endmodule
