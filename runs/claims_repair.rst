.. ============================================================================
.. claims_repair.rst : open claims, the ring delay and the clean build
.. ============================================================================

=========================
Claims Repair
=========================

1. Faults
=========

The claims of the arbitration repair (runs record *Arbitration Repair*)
kept a free claimed port idle while another port of its claimer stayed
stalled, and let a multicast that found its port claimed by another be
overtaken without bound. The testbench's ``arbitration`` run gained a
kept-port case, with egress 13 stalled by its consumer and by its source,
and two claim-competition cases. On the RTL of ``076769f`` it failed all
four, in the simulator at seed 1.

.. code-block:: text

   MISMATCH cycle=26179 kept port: with egress 13 stalled by its consumer, the packets of ingress 3 to {12, 14} and of ingress 4 to 12 have not left after 2001 cycles
   MISMATCH cycle=28801 kept port: with egress 13 stalled by its source, the packets of ingress 3 to {12, 14} and of ingress 4 to 12 have not left after 2001 cycles
   MISMATCH cycle=29734 claim competition on egress 4: ingress 10 started 16 packets while a header of ingress 14 waited (0 of its 40 packets started)
   MISMATCH cycle=32799 claim competition on egress 11: ingress 7 started 16 packets while a header of ingress 3 waited (1 of its 40 packets started)

A trace of the egress 11 case showed the hand-over. The claimer of egress 11
started while the pointer, passed on a cycle earlier by the port's stall,
stood at ingress 3, which saw the claim that was ending and was passed
again. The next header in turn took the new claim, every time. Egress 4
takes a beat on every second edge, so its credit counter is at 0 in most
cycles, and a counter at 0 counted as a stall.

2. Forms Tried
==============

Each form was run through all eleven runs at seeds 1 to 5. The form of
``a8c1ae2`` stands, and the Design Specification, section 6.4, describes it.

======== ================================================ ============================================
Commit   Form                                             Outcome
======== ================================================ ============================================
fc384c0  stall after 16 cycles without a beat or a        all runs pass, kept-port cases 274 to 296
         credit; a claimed port grants its claimer only   cycles; synthesis 42,753 cells, ideal slack
         at the pointer; a free claimed port opens for    -18.0 ps; an opened port's wait doubled at
         one packet after two ticks                       every opening, without end for good stalls
2e5cd5c  openings only while the claimer is blocked;      all runs pass, 167 to 220 cycles; the design
         the wait doubles only when an opened packet      review found G1 to G6 (Design Review,
         blocks the claimer                               section 4)
57db385  an open port grants the pointer's header;        all runs pass; the reviewer's G1 case starts
         starts close openings; the wait doubles after    its multicast at cycle 785 (never before);
         another port of the claimer opened               45,259 cells, -57.6 ps, over the size limit
a8c1ae2  the open port's grant through the pointer's      all runs pass; 43,729 cells (limit 44,000),
         reservation; opened starts seen a cycle late     ideal slack -24.9 ps
======== ================================================ ============================================

3. Layouts
==========

The first core of the repair, on the RTL of ``fc384c0``, laid out with a
register path 70.5 ps short, a register read through a wire with a 338 ps
edge, and with mean insertions of 297.7 ps on ``clk`` and 123.2 ps on
``ring_clk`` at SS. The core of ``f70ed3b`` had 350.4 and 115.0 ps. In shift
the top brings all ring levels to one target, so a partition's pins are at
one time only if its difference of insertions is the slice's 104.4 ps. The
core now delays its ring tree at the pin to a 105 ps difference
(``RING_CLOCK_GAP``).

The core of ``a8c1ae2`` took three delay buffers (196.4 ps to 96.6 ps at the
tree, on estimated wires). Its views give 326.2 and 234.5 ps at SS and 176.2
and 131.0 ps at FF, a difference of 91.6 ps against the slice's 104.4 ps
(45.2 against 50.6 ps at FF). Its final global route ended 250 tracks over on
234 gcell edges, listed open, and the detailed router left no violation. The
sign-off slack check (``--only slack``) on the layout after the repair stage
read:

.. code-block:: text

   FAIL  slack        29 of 30 items passed, 385 s
           fail setup/func/SS: -0.009327 ns (at least 0), ing_data[274] to g_input[8].u_input.in_data[18]$_DFF_P_/D; 5 of 23047 endpoints miss, by 0.02801 ns in all

The five paths come from input ports through two hold buffers and a
BUFx3 that drives a 28 fF wire to the register. The sizing step of the
repair stage had taken the first hold buffer for the input buffer. Its
timing view gave the ``clk`` pin a minimum period of 835.2 ps. The repair
stage now sizes the last buffer of the input chain, and the core takes one
round, with hold pads per endpoint (``ECO_HOLD_GUARD`` 1 ps) in place of the
repair's own hold fix. On the same routed layout:

.. code-block:: text

   eco: 30 failing checks before, 2 after round 1, left to sign-off
   PASS  slack        30 of 30 items passed, 253 s
   figures: period_ns=0.8333 setup_slack_ns=0.003965 hold_slack_ns=0.007358

and the view's minimum period fell to 828.9 ps.

4. Clean Build
==============

A fresh clone of ``85e5743`` ran ``make signoff SIGNOFF_RECORD=--record`` on
23 December 2026 in 107.4 minutes. The core's layout repeated the trial
above exactly (three delay buffers, the same overflow and repair figures).

.. code-block:: text

   SIGNOFF PASS ssw_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL ssw_core (not signed off): 26 passed; failed: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
   SIGNOFF FAIL ssw_top (not signed off): 27 passed; failed: slack, levels; not applicable: frozen, antenna, rebuilt, faults, record
           fail pending/min_period/func/SS: nothing fails under the pending row ssw_top:slack:min_period/func/SS: remove the row
           fail ssw_core: build/signoff/ssw_core/report.json says FAIL
   measure: pass
   flat-timing: pass
   scan-shift: pass
   xcheck: pass

The top's slack check failed only on the stale pending row of the core's
minimum period, which the core now meets. With the row removed, ``signoff
run signoff/ssw_top.toml --only slack,levels`` on the same build passed
``slack`` (36 of 36) and left ``levels`` open on the core's listed miss. The
core's only failing check is its mutants (Verification Plan, section 3.2).
The figures against the build of ``f70ed3b`` are below.

=================================== =============== ===============
Figure                              ``f70ed3b``     ``85e5743``
=================================== =============== ===============
core cells, synthesized             42,666          43,729
core cells, routed                  57,627          60,390
core cell area                      8,635.4 um2     8,947.8 um2
core setup, sign-off                +1.1 ps         +4.0 ps
core hold, sign-off                 +2.3 ps         +7.4 ps
core clk minimum period, view       833.7 ps        828.9 ps
core clk and ring_clk at SS         350.4, 115.0 ps 326.2, 234.5 ps
core SLVT share                     23.9%           27.2%
core power, workload                16.15 mW        16.33 mW
core drop                           0.36%           0.32%
core final global route over        61 edges        234 edges
core mutants caught                 27 of 30        24 of 30
top setup and hold, sign-off        +17.1, +4.5 ps  +30.0, +3.0 ps
top drop                            2.01%           2.01%
top power, workload                 165.55 mW       165.70 mW
top final global route over         2 edges         0 edges
flat setup at SS, func              -0.4 ps         +4.7 ps
flat hold at FF, shift              -10.2 ps        +3.1 ps
clk levels at SS and FF             14.3, 18.2 ps   14.6, 18.6 ps
ring_clk levels at SS and FF        7.4, 10.5 ps    11.8, 7.4 ps
scan_clk levels at SS and FF        19.3, 13.8 ps   14.5, 16.4 ps
=================================== =============== ===============

On the same build ``make handoff`` passed its 77 read-back checks and
``make cases`` passed 31 of 31 cases, once the hand-off views existed (a
first ``make cases`` before ``make handoff`` failed the four hand-off cases
for want of those views). ``.ci/run`` on a clean clone of ``b0ad46c`` passed
22 of 22 steps in 10 min 52 s. Not run on this build: ``signoff run
--release``. The slice's layout did not change.
