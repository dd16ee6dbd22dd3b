.. ============================================================================
.. kept_ports.rst : turns of a claimer's blocking and the kept ports
.. ============================================================================

=================
Kept Ports Repair
=================

1. Fault
========

A multicast to {13, 14, 15} that waits for egress 14, stalled for good, keeps
13 and 15 once they are free. The level of a kept port rose at each opening
that followed an opening of another kept port of the same header, so with
two kept ports that other traffic takes, both levels rose at every packet
and the idle time before each packet doubled, up to about 2^37 cycles. The
testbench's ``arbitration`` run gained the case, with egress 14 stopped by
its consumer and by a paused source. On the RTL of ``a8c1ae2`` both checks
failed in the simulator at seed 1.

.. code-block:: text

   MISMATCH t=34601000 cycle=36889 two kept ports: with egress 14 stalled by its consumer, egress 13 moved no beat of ingress 5 for 2001 cycles while 6 of its 12 packets had not left
   MISMATCH t=40364000 cycle=43033 two kept ports: with egress 14 stalled by its source, egress 13 moved no beat of ingress 5 for 2001 cycles while 6 of its 12 packets had not left

A port stalled for good can't be told from one held by a long packet, but it
never moves on. The level now rises only after a turn of the header's
blocking has ended, that is after every port that was stalled when the turn
began has had a cycle without a stall (Design Specification, section 6.4).

2. Forms Tried
==============

Each form ran all eleven runs at seeds 1 to 5. The form of ``2430625``
stands. Cell counts are of the core's synthesis (limit 44,000), at the
effort named.

======== ============================================= ===========================================
Commit   Form                                          Outcome
======== ============================================= ===========================================
a0ed016  a relieved bit per output for its claimer's   all runs pass, two kept ports at most 64
         turn, a turn ending only while the claimer    and 62 idle cycles; 43,273 cells (high),
         is blocked, level-0 period 32 cycles          45,154 at the default; the design review
                                                       found H1 to H6 (Design Review, section 4)
48a5d02  relieved only for the output's own claimer,   all runs and the review's four runs pass;
         an unblocked cycle ends a turn, opened flag   43,998 cells (high), 43,393 (maximum); the
         through the credit wait, grant in the last    core's final global route 619 gcell edges
         open cycle counts as opened                   over by 714 tracks, its detailed route at
                                                       5,766 violations after four passes when
                                                       it was stopped
2430625  the turn kept by each input with a relieved   all runs and the review's four runs pass,
         bit per port, level-0 period 16 cycles        two kept ports at most 32 and 31 idle
                                                       cycles; 43,603 cells (maximum), ideal
                                                       slack -58.8 ps
======== ============================================= ===========================================

The relieved bit per output of ``48a5d02`` needed the claim owner of every
output at every input, 256 wires across the core. In ``2430625`` only the 16
stall bits cross the core, and the 256 relieved bits sit in the inputs beside
the destinations they serve. The level-0 period was halved because a kept
port can rise twice after a port stalls for good, once for a turn that ended
before and once for the turn of the stall, and the wait must stay within 128
idle cycles.

The core's synthesis moved by up to 2,000 cells between forms and draws at
the default effort. It now runs at maximum effort, which keeps the best of a
maximum, a high and a default build.

3. Tests and Mutants
====================

The design review's runs of H1 and H2 went into the core's own testbench as
``stalls`` and ``turns`` (Verification Plan, section 2.2). ``stalls`` failed
on ``a0ed016`` with a kept port's wait doubled to 267 cycles and more, and
``turns`` failed there in all 16 cases and on ``a8c1ae2`` in 14, the
multicast never starting. The core's mutants, on the RTL of ``2430625``,
with the top's runs and the core testbench's ``claims`` and ``openings``
(``signoff run signoff/ssw_core.toml --only bench,coverage,mutants -j 5``):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 734 s
   PASS  coverage     4 of 4 items passed, 744 s
           note: lines: 100.0% by the design's own bench alone, which is what binds at a release
   FAIL  mutants      2 of 3 items passed, 1340 s
           fail pending/*: nothing fails under the pending row ssw_core:mutants: remove the row

The draw caught 28 of 30 and 19 of 20 in control logic, and the row was
removed. The three survivors are worked through in the Verification Plan,
section 3.2. The runs of the sign-off bench took 56 s together against the
40 s that the check asks for, which slows the gate and mutant checks.

4. Layouts
==========

The core of ``a0ed016`` (high effort) laid out with its final global route 5
gcell edges over, and one repair round left sign-off setup at +0.6 ps and
hold at +9.5 ps. The core of ``2430625`` (maximum effort) ended its final
global route 783 tracks over on 765 gcell edges in the middle of the core
(x = 120 to 180 um), listed open, and the detailed router cleared it in its
third pass. The repair stage then read:

.. code-block:: text

   eco: before slow       setup            6 failing  worst -10.53
   eco: after1 slow       setup            9 failing  worst -9.74
   eco: after2 slow       setup            2 failing  worst -3.09
   eco: 23 failing checks before, 2 after round 3, left to sign-off

The failing paths ran from the egress registers of port 2 to its output
pins. The core took one repair round since the claims repair, and now takes
up to three. On the three-round layout sign-off read:

.. code-block:: text

   FAIL  slack        28 of 30 items passed, 919 s
           fail hold/func/FF: -0.000632 ns (at least 0), g_input[1].u_input.stream_id[3]$_SDFFE_PP0P_/QN to u_status.stream_id_q[8]$_DFF_P_/D; 5 of 23551 endpoints miss, by 0.002034 ns in all
   figures: period_ns=0.8333 setup_slack_ns=0.006389 hold_slack_ns=-0.000632

The repair stage had read that endpoint at 1.98 ps. Register paths now get
hold pads up to 4 ps (``ECO_REGISTER_HOLD_GUARD``), as port paths already
did up to their guard.
