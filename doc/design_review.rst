.. ============================================================================
.. design_review.rst : Paisley-SSW architecture findings and their cover
.. ============================================================================

===========================
Paisley-SSW Design Review
===========================

1. Findings
===========

The architecture was checked against its requirements by working concrete
cases through it, for ordinary traffic, for limits, errors and mode changes,
and for the area, routing, timing and power budgets. Every finding below was
shown with a failing case, and the design was changed as the fix column says.
Findings R17 to R21 came from a second pass over the corrected architecture.
Sections named in the table are those of the Paisley-SSW Design
Specification, and the runs are those of its section 12.

The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Multicast headers H12 and H10 both wait for the busy ports 4 and 5.
       Port 4 frees and grants H12, port 5 frees and grants H10, and each
       header then holds a port that the other needs, as do three headers on
       {4, 5}, {5, 6} and {6, 4}.
     - Only the header at one shared rotating pointer holds grants before it
       starts. It reserves all its ports, and multicast starts only through
       this reservation (section 6.4).
     - arbitration run, both cases, with the deadlock watchdog
   * - R2
     - high
     - Inputs 3 and 4 send back-to-back multicast packets to {0, 1}. A unicast
       header from input 6 to port 0 is never granted.
     - The pointer visits every input with a waiting header, unicast headers
       included (section 6.4).
     - arbitration run, random run (wait bound)
   * - R3
     - high
     - One input sends back-to-back packets to one port. The next owner is
       chosen in the last beat's cycle, before the next header is at the head,
       so an idle beat follows every packet and mixed 1 to 8 beat packets give
       about 14.5 beats per cycle.
     - The header behind the current packet is kept in a look-ahead register
       and counts as waiting in the last beat's cycle (section 6.5).
     - packets run, back-to-back one- and two-beat packets with
       ``m_axis_tvalid`` checked in each cycle, and the workload figure
   * - R4
     - high
     - Arbitration, the multicast all-grant check, the move and the output
       valid in one cycle take about 1,018 ps in LVT at SS, against about
       830 ps available.
     - Grants are registered, and a header moves in the cycle after all its
       grants are held (section 6.3).
     - core synthesis and placement reports, SS setup from the input register
       through an arbiter to an output register, and sign-off timing
   * - R5
     - high
     - With a toggle handshake, a main reset alone after an odd number of
       writes clears the main side's toggle, and the last write is applied
       again when the reset ends. A ring reset alone makes the main side write
       zeros to address 0.
     - Four-phase request and acknowledge. The main side acts only on a rising
       request seen outside its reset and tracks the request during reset, and
       the ring side waits for the acknowledge to fall after its reset
       (section 7.4).
     - main_reset run and ring_reset run
   * - R6
     - high
     - The strobe marks byte 0 only. A ring reset cuts a frame after byte 2,
       and the next switch counts eight bytes from the strobe and writes zero
       to an address.
     - The strobe is high on every byte, a frame whose strobe falls early is
       not acted on, and a node ignores the ring after its reset until it sees
       the strobe low (section 7.6).
     - ring run (cut frame into ``ring_in``) and ring_reset run (reset while a
       frame leaves ``ring_out``, and a reset that ends while a frame still
       enters ``ring_in``)
   * - R7
     - medium
     - A status byte in byte 1 leaves the node before the address and data
       arrive, so the result of a write and the error during main reset cannot
       be reported.
     - The status is a trailing ninth byte, and the node delay of 6 ring cycles
       is derived from the handshake (section 7.2).
     - ring run (status of reads and writes) and main_reset run (``TIMEOUT``)
   * - R8
     - high
     - Input 5's header waits for {3, 7} while port 7 is busy, and port 3 then
       becomes circuit-owned, so port 3 never grants and input 5 and port 7
       stop for good. Under back-to-back packets the ownership change itself
       never takes effect.
     - The core removes circuit-owned ports at every decision, discards a
       header left with no port, and applies a change once no started packet
       holds the port, starting no new packet on it meanwhile (section 6.1).
     - reconfig run
   * - R9
     - medium
     - The slice cannot remove circuit-owned ports at lookup, because the
       circuit configuration lives in the core.
     - Removal is done in the core, as for R8.
     - reconfig run
   * - R10
     - medium
     - A double error flips the header flag of a 4-beat packet, and the core
       gets a body beat with no open packet. A flipped last flag keeps ports
       held and passes the next header as data.
     - The read side tracks framing itself, with a mode flop per FIFO entry. A double error on a header discards the packet, and on a later
       beat the beat leaves with TLAST set (sections 4.5 and 4.6).
     - ecc run, errors on header, last and stream-ID bits
   * - R11
     - medium
     - A beat discarded in the slice after its FIFO read spends a core credit
       that never returns. After about seven route misses the port stops.
     - Every beat that the slice discards after its FIFO read returns its
       credit inside the slice (section 4.6).
     - packets run, more route misses than the core buffer depth and then
       traffic on the same port
   * - R12
     - medium
     - Stitching by location joins a ring-tree flop to a main-tree flop. The
       trees differ by 40 to 80 ps at FF against about 31 ps of shift hold
       slack, inside a partition that the top cannot repair.
     - The ring-domain flops of each level form a segment of their own between
       DLLx1 lockup latches, and shift hold is closed in each level
       (section 8.2).
     - scan shift simulation through all chains, and sign-off timing in shift
       at FF
   * - R13
     - high
     - At 0.10 um2 per cell a 130 x 32 um core holds 2,200 um2 of cells, less
       than its flops alone at 1,500 to 2,240 um2. The slice falls short in the
       same way, and the stack does not fit the die.
     - Outlines follow the first synthesis at 53%, from first estimates of
       66 x 73 um per slice, 200 x 35 um for the core and 284 x 142 um for the
       die (sections 9.2 and 9.5).
     - synthesis and placement reports of each level (area and utilization),
       and the core's global-route congestion
   * - R14
     - medium
     - The route lookup has about 27 ps of slack at SS with 16 entries and
       misses by about 140 ps with 32, which the sizing rule may choose.
     - The lookup takes a second station when the chosen count needs it, and
       the circuit latency becomes 9 (section 4.8).
     - slice synthesis and placement reports, SS setup from the check register
       to the output register, and the latency run
   * - R15
     - medium
     - A registered ``s_axis_tready`` stays high in the first cycle of the
       slice's reset, so one beat is taken by logic in reset.
     - ``s_axis_tready`` and ``m_axis_tvalid`` are gated by the local reset
       register itself (section 3.3).
     - main_reset run, no handshake in any reset cycle, the first included
   * - R16
     - medium
     - The top's M8 straps run in the same direction as the partitions' M6
       pins, so without straps between them the partitions get no supply.
     - M7 straps join the top's M8 grid to the M6 pins (section 11.1).
     - sign-off grid and IR of the assembled top
   * - R17
     - high
     - The pointer parks on a unicast header for a port whose consumer has
       stopped. Every multicast packet then stops, and a kernel that needs
       another column's data first can deadlock.
     - The pointer moves on while any port of its header has no egress credit,
       and returns in a later turn (section 6.4, rule c).
     - arbitration run
   * - R18
     - high
     - The header at the pointer is discarded because its only port became
       circuit-owned. The pointer stays on it, and multicast hangs until reset.
     - The pointer also moves on when its header is discarded or its
       destination becomes empty (section 6.4, rule b).
     - arbitration run
   * - R19
     - high
     - A double error on a packet's last beat also deletes the next, intact
       packet, because the discard runs to the next clean last beat.
     - The discard ends after a clean last beat, before a clean header or at
       the first circuit beat (section 4.6).
     - ecc run
   * - R20
     - high
     - Back-to-back packets from one input to different ports leave two idle
       cycles per packet (0.67 beats per cycle with two-beat packets), because
       the next header's request is registered only once it is at the head.
     - The input buffer keeps the next header's request in the look-ahead
       register while the current packet moves, and the last-beat decision
       uses it (section 6.5).
     - packets run with changing destinations, and the workload figure
   * - R21
     - medium
     - Circuit beats left in the core after a teardown block the port's later
       packets for good.
     - With the port in packet mode and no port selecting it, the core
       discards its circuit beats, counts them in ``DRAIN_BEATS`` and returns
       their credits. ``INPUT_STATUS`` shows when it has drained. The slice
       sends its configured mode on one level wire per port
       (``ing_packet_mode``), which makes the link 53 wires per port and 848
       in all (section 6.6).
     - reconfig run

2. Lesser Doubts
================

Four lesser doubts were settled by the Design Specification without a change
of architecture. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 35 45 20

   * - Doubt
     - Outcome
     - Section
   * - The SRAM inputs need 50 ps of hold at FF, 55 ps derated.
     - The slice adds about 33 ps next to the macro pins, about 460 cells per
       slice (estimate).
     - 4.9
   * - A synchronous reset may cost much area.
     - Only control state is reset, banks reset through their write bus, and
       the cost is about 2 to 5% of a level's cells (estimate).
     - 3.4
   * - A configuration change can wait behind a packet that never ends.
     - It waits with ``OWNER`` bit 8 set until the source ends the packet or a
       main reset. The same packet can hold the pointer and stretch the wait
       bound.
     - 6.9
   * - The scan port budget in shift is 2.0 ns.
     - Lockup latches at the west pins leave 3.0 ns inside each partition and
       ample room for the routes at 10 ns.
     - 8.3

3. The 1,200 MHz Grade
======================

The plan for the block at 833.3 ps was reviewed before any work on it, and
the changes that followed were reviewed again, by a reviewer who had no part
in them, against the requirements and the Design Specification's new
sections. Findings S1 to S6 are those of the plan, and D1 to D5 those of the
changes. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - Stations counted against latency only. Two slice stations make the
       slice-to-core loop 9 cycles against 8 core input entries, so full-rate
       16-beat bursts move 8 beats per 9 cycles and the latency run's beats
       8 to 15 leave at 11 cycles. One egress-side station takes the egress
       counter's floor to 0, and stall rule (c) fires on a ready port.
     - No station is added (section 10.4). Any station inside a credit loop
       would first deepen that loop's buffer to the new round trip.
     - testbench ``latency`` (8 cycles) and ``workload`` (16.0 beats per
       cycle) runs at 833.3 ps
   * - S2
     - high
     - At 1,200 MHz the top's drop under an outer slice (1.83% VSS at 149.4
       mW) lands near 2.02 to 2.05% against a 2.0% share, and M7 to M9 there
       are full.
     - The 3% per rail is shared as 2.1% for the top and 0.9% for each
       partition (section 11.2).
     - sign-off ``ir`` at every level
   * - S3
     - high
     - A shorter top ``clk`` trunk gains the partitions nothing, since they
       are signed off from their own pins, and leaves the core's ``clk`` pin
       55 ps ahead of its ``ring_clk`` pin in shift, so the core's
       main-to-ring scan hops miss hold by about 45 ps at FF.
     - The clock is not changed. The partitions' time comes from sizing and
       threshold voltage (section 10.4), and the ``clk`` target stays the
       ``ring_clk`` target plus the core's insertion difference (section
       9.6).
     - ``make measure`` balance at SS and FF, flat shift hold at FF
   * - S4
     - medium
     - The ``m_axis_tready`` window of 335 ps left out the 5% early derate
       of the capture clock and the register's setup. About 290 ps remain.
     - Figures corrected, and the egress buffer restructured so that
       ``m_axis_tready`` only selects between precomputed values (section
       10.4).
     - sign-off port timing at the top
   * - S5
     - medium
     - A goal of ``period_ns`` at most 0.8334 admits 1,199.9 MHz.
     - Each level's sign-off configuration sets the goal at most 0.8333.
     - sign-off ``goals`` at every level
   * - S6
     - medium
     - Budgets of 30% of the period inside shrink by 31.25 ps, which takes
       the worst partition port (+21.2 ps, core) to about -10 ps.
     - The budgets are shared again as 35% inside each partition and 30%
       for the top's route, which the longest route used 131 ps of (section
       10.1).
     - ``make flat-timing`` with every partition budget
   * - D1
     - medium
     - Section 10.4 shows the slice's output ports at -10.7 ps after the
       tree stage, with its repair already run, against the new 35% budget,
       and gives no fix.
     - The repairs after routing close them. The section now gives the
       sign-off slacks of the routed levels.
     - sign-off ``slack`` at the slice
   * - D2
     - low
     - Section 10.4 said a partition port loses 31.25 ps, while at 35% it
       gains 10.4 ps, as its own table shows.
     - Text corrected.
     - none needed
   * - D3
     - low
     - The proof that the new egress buffer's outputs equal the old
       buffer's was not kept, so it cannot be run again.
     - The proof and the old buffer as its reference are kept
       (``make prove-egress``), with a bad input as a case.
     - ``make prove-egress`` in CI, its case in ``make cases``
   * - D4
     - low
     - The clock-tree stage's comment gave the trunk estimate gap as 16 ps,
       against 14.9 ps in its record and 15 ps in section 9.6.
     - The comment went with the change, which a trial build showed to
       widen the levels' spread at FF (section 9.6) and which is not used.
     - none needed
   * - D5
     - low
     - The integration notes gave the top's VSS drop as 1.82%, against
       1.83% in the README and section 11.2.
     - Corrected to 1.83%, the sign-off figure.
     - none needed

The reviewer also ran the old and the new egress buffer side by side for
2,000,000 cycles with random traffic that keeps the credit rule, random
resets and ``m_axis_tready`` held, toggling and random, and found no
difference at ``m_axis`` or ``egr_credit``. The credit loops' round trips,
the egress counter's floor of 2, the circuit latency of 8 cycles, the
reset copies' edges, the clock gates' test enables in shift and the budget
arithmetic were found sound.

4. The Arbitration Repair
=========================

Stall rule (c) of the Design Specification, section 6.4, let a multicast
header starve behind traffic to a slowly draining or pausing port. Its repair
changes the arbitration, so it was reviewed twice by reviewers who had no part
in it, given the requirements and the changed sections 5.2 and 6.1 to 6.9 of
the Design Specification and section 5 of the Interface Specification. A1 to
A3 are the faults that started the repair. E1 to E8 are the findings of the
first review, of a form in which one deferred header at a time held claims,
and F1 to F7 those of the second review, of per-port claims taken by passed
multicast headers. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - A1
     - high
     - A multicast to {9, 10} waits beside unicast packets to port 9, which
       takes a beat on every third edge, or to a port held by pausing
       sources. Rule (c) drops its reservation whenever the port has no
       credit or has paused, and the port's round robin grants the next
       unicast header at every end of packet (545 and 1,073 cycles against
       limits of 544 and 1,072, 3,518 when left to run).
     - A passed multicast header claims its stalled ports, which grant it
       and no other when free (section 6.4).
     - ``arbitration`` run, slow-consumer and six pausing-source cases
   * - A2
     - medium
     - The idle count reaches 15 at the edge that loads a beat after 15
       idle cycles, so a packet with a beat every 16 cycles stalls its port
       for one cycle.
     - The beat in the egress register cancels the count (section 6.4).
     - ``arbitration`` run, stall threshold at 15 and 17 idle cycles
   * - A3
     - medium
     - The input watchdog of 1,024 cycles fails on a legal packet of 1,100
       beats.
     - The watchdog counts only cycles in which no port is held, stalled or
       sending (section 6.8).
     - ``arbitration`` run, long wait; the assertion fails on a copy whose
       arbiters ignore the reservation
   * - E1
     - high
     - A unicast header to a port stopped for good becomes the only
       deferred header and keeps that place for ever, so every later
       multicast behind a slow port starves again.
     - Claims are held per port, by any passed multicast header whose ports
       carry no other header's claim.
     - reasoning only, no run
   * - E2
     - medium
     - A free claimed port stays idle while another port of its header is
       stalled, for good if that port has stopped.
     - A free claimed port opens while its claimer is blocked, and serves
       one packet of the header at the pointer after each 16 to 32 idle
       cycles at level 0 (B1, G1, B3).
     - ``arbitration`` run, kept-port cases
   * - E3
     - medium
     - The turn of the single deferred place can leave it unused while a
       multicast keeps being passed.
     - Gone with the single place (E1).
     - none needed
   * - E4
     - medium
     - The bounds for deferred and passed headers did not follow from the
       argument, and the run's limits were quoted as bounds.
     - Bounds derived again from the head of the input, the run's limits
       called limits, and the gap for a header that keeps losing a claimed
       port stated (section 6.8).
     - none needed
   * - E5
     - low
     - The 300-cycle limit of the arbitration run is below the bound of its
       own long-wait case.
     - The limit applies to the deadlock cases only, as the table of
       section 6.8 now says.
     - none needed
   * - E6
     - low
     - The idle count was not said to hold at 15.
     - Stated (section 6.4).
     - none needed
   * - E7
     - low
     - Sentences said that only the pointer holds unstarted grants and that
       a multicast starts only through the reservation.
     - Claims added to each (sections 6.4 and 6.8, Interface Specification
       5.2 and 5.3).
     - none needed
   * - E8
     - low
     - A claim and a pending ``CIRCUIT`` change meet on one port.
     - The change takes effect first and ends the claim (section 6.4,
       Interface Specification 5.1).
     - ``arbitration`` run, header losing its port (unclaimed case only)
   * - F1
     - high
     - A multicast to {2, 5} with port 2 stopped for good claims port 5 when
       it stalls briefly, and keeps it idle for good.
     - No claim is added while a claimed port is stalled (section 6.4). A
       port claimed before its header's other port stopped is still kept.
     - reasoning only, no run
   * - F2
     - high
     - Two inputs alternate multicast packets to {0, 1}, port 0 drains a
       beat in three, and a unicast header to port 0 never gets it, since a
       new claim takes port 0 at every end of packet.
     - After a packet taken through a claim, a port serves a waiting
       unicast header first (section 6.4).
     - reasoning only, no run
   * - F3
     - medium
     - A multicast behind a packet of the same input waits for the pointer,
       which the Interface Specification, section 5.2, did not say.
     - Stated there. The pointer is the architecture's way of starting
       multicast without deadlock, so it stays.
     - none needed
   * - F4
     - low
     - The quoted 544-cycle figure is the run's limit, not the bound of a
       passed header.
     - As E4.
     - none needed
   * - F5
     - low
     - Section 6.8 still said that one header at a time holds unstarted
       grants.
     - Corrected.
     - none needed
   * - F6
     - low
     - The outcome of a ``CIRCUIT`` write applied at the edge that loads a
       header's grant was not stated.
     - Stated in the Interface Specification, section 5.1, from the RTL:
       the change comes first, and a header granted an edge earlier starts.
     - reasoning only, no run
   * - F7
     - low
     - A packet with a beat every 16 cycles never stalls its port, so a
       header waiting for it keeps the pointer for the packet's whole length.
     - Kept. The bound grows with the longest packet on any port, as the
       Interface Specification, section 5.3, says.
     - ``arbitration`` run, stall threshold at 15 idle cycles

The claims were then changed once more, since they broke two properties of
the Interface Specification, section 5.3 (B1 and B2 below). The new form, in
which claimed ports open and a claimed header starts only at the pointer, was
reviewed on paper and in simulation by a reviewer who had no part in it,
given the RTL of the arbitration and the changed sections 5.2, 6.4, 6.8 and
6.9 of the Design Specification and 5.3 of the Interface Specification. Its
findings are G1 to G6.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - B1
     - high
     - A multicast claims ports 12 and 13 while both stall. Port 12 frees
       and stays idle for as long as port 13 stays stalled, so a multicast
       to {12, 14} and a unicast to 12 wait for good.
     - A free claimed port opens while its claimer is blocked (section 6.4).
     - ``arbitration`` run, kept-port cases (consumer and source)
   * - B2
     - high
     - A multicast that finds its port claimed by another makes no claim,
       and the claim ends as its holder starts, so the header at the pointer
       in that cycle is passed. In periodic traffic one input is at the
       pointer at every hand-over, and another starts 16 packets on the port
       meanwhile.
     - A claimed header starts only at the pointer's visit, which then moves
       on in turn, and the pointer does not pass a header for a claim whose
       holder holds its grant (section 6.4). A port at 0 credits with beats
       still moving is no longer stalled.
     - ``arbitration`` run, claim-competition cases on ports 4 and 11
   * - G1
     - high
     - The round robin took every opening of a claimed port, so a multicast
       to that port and a free one never started in 1,000,000 cycles of a
       reviewer's run.
     - An open port grants only the header at the pointer (section 6.4). The
       same run then started it at cycle 785.
     - reviewer's run, not in the testbench
   * - G2
     - high
     - A claimer whose claimed port is stalled by a packet that started
       through an opening makes no new claim, so another of its ports can
       keep stalling by other traffic without bound.
     - Such a stall no longer stops new claims (section 6.4).
     - reasoning only, no run
   * - G3
     - medium
     - A packet started through an opening that stops for good made the
       claimer's other ports double their wait at every opening, until they
       served almost nothing.
     - The wait doubles only after a turn of the claimer's blocking has ended
       (section 6.4), and a port stalled for good ends no turn.
     - reviewer's run of H3 below, opened packet stopped for good
   * - G4
     - medium
     - A one-beat packet is never held, so it neither closed an opening nor
       set the unicast turn after a claimed packet.
     - Both follow any start (section 6.4).
     - reasoning only, no run
   * - G5
     - medium
     - The unicast turn after a claimed packet also delays the pointer's
       reservation, so a visit lasts up to 2 x ``P`` + 3 cycles, not
       ``P`` + 2.
     - Section 6.8 takes the longer visit.
     - none needed
   * - G6
     - low
     - The Interface Specification said that the wait of an opening doubles
       each time.
     - Reworded to the rule of the RTL.
     - none needed

The reviewers found sound the credit loops and the counter floor of 2, the
idle threshold, the ordering of claims against cycles of waiting, the ring
cases of R1, look-ahead grants beside claims, back-to-back unicast traffic,
and the original slow-port and pausing-source cases under the repair. The
last review found sound the ordering of claims, the pass rule in the cycle in
which a claimer holds its grant, grant hygiene, the end of claims on start,
discard and ``CIRCUIT`` change, the stall count, the watchdog's idle
qualification and the tick arithmetic.

The rule by which an opened port's wait doubles then failed a third property
of section 5.3 (B3 below). It was replaced by turns of the claimer's
blocking, and the new rule, sections 6.4, 6.8 and 6.9 of the Design
Specification and 5.3 of the Interface Specification were reviewed on paper
and in simulation by a reviewer who had no part in them. Its findings are H1
to H6. After the review the turn moved from the arbiters to the inputs, each
of which keeps the turn of its own header with a relieved bit per port, and
the level-0 period was halved to 16 cycles, so that the two rises that a stall
for good allows stay within 128 idle cycles. Steps 2 and 3 of section 6.8
and its sum were rewritten for H2, H4, H6 and that change, and were not
reviewed again.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - B3
     - high
     - A multicast to {13, 14, 15} waits for port 14, stalled for good, and
       keeps 13 and 15 free. Each opening of one port followed an opening of
       the other, so both doubled their wait at every packet, up to about
       2^37 cycles.
     - The wait doubles only after a turn of the claimer's blocking has
       ended, which a port stalled for good never lets happen (section 6.4).
       A kept port at level 0 opens after 16 to 32 idle cycles.
     - ``arbitration`` run, two-kept-port cases (consumer and source)
   * - H1
     - high
     - A port claimed by another header and relieved in that header's turn
       was not pending for a header that waited for it. With that port
       stalled for good the waiting header saw a turn end in every cycle,
       and its kept port doubled its wait at every packet (16,380 idle
       cycles at the ninth).
     - Each input keeps the turn of its own header, with a relieved bit per
       port, so another header's turn no longer counts. The run keeps the
       port within 64 idle cycles.
     - core testbench, ``stalls`` run (Verification Plan, section 2.2)
   * - H2
     - high
     - A turn ended only while the claimer was blocked. A kept port whose
       consumer takes a beat every 200 cycles blocked its claimer alone with
       the credit waits after its opened packets, and the claimer was
       unblocked in the cycle in which the next one started, so the level
       stayed at 0 and the multicast never started. Two such ports in step
       failed alike, and so did the rule before the turns.
     - A cycle in which the claimer is not blocked ends a turn. In the
       reviewer's runs the multicast then left after 2,861 cycles, and
       after 2,878 to 3,333 with two ports, and in the ``turns`` run after
       1,405 to 2,204.
     - core testbench, ``turns`` run (Verification Plan, section 2.2)
   * - H3
     - medium
     - A level that a kept port reached before a port stops for good is
       kept, up to 31, and the documents gave 128 idle cycles.
     - Kept, since a level that falls during a long blocking breaks the
       bound for ports that take turns with long packets. Sections 6.8 and
       5.3 state the wait as 128 x 2^L idle cycles for a level ``L``
       reached before the stall, and 128 cycles only for level 0.
     - reviewer's run of a stopped opened packet (levels 1, 128 and 126
       cycles)
   * - H4
     - medium
     - A free claimed port waiting for a credit, also after a packet taken
       through an opening, stopped its claimer's new claims, which step 2
       of section 6.8 did not count.
     - The opened flag lasts through the credit wait after an opened
       packet, and step 2 counts the other waits.
     - reasoning only, no run
   * - H5
     - low
     - A grant made in the last cycle of an opening survived the closing,
       so another header started on a closed claimed port and its packet
       was not marked as opened.
     - The grant carries the opening, so the packet counts as opened
       (section 6.4).
     - reasoning only, no run
   * - H6
     - low
     - Step 3 of section 6.8 took every pass of the claimer as a cycle in
       which it is blocked, and the sum left out the cycles in which the
       claimer waits unblocked between openings.
     - A turn now ends within ``P`` + 1 cycles whatever the passes, and the
       sum adds ``B`` + 2 x ``P`` + 3 cycles to each opening.
     - none needed

The reviewer found a claimer always in its head register while it holds a
claim, so the turn logic may read its destination there, and found no
unknown value that reaches an output.
