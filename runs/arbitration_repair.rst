.. ============================================================================
.. arbitration_repair.rst : stall rule (c) repair and its layouts
.. ============================================================================

=========================
Arbitration Repair
=========================

1. Faults
=========

The testbench's ``arbitration`` run gained four groups of cases: the stall
threshold at 15 and 17 idle cycles, a multicast to {9, 10} beside unicast
packets to port 9, which takes a beat on every third edge, six multicasts
beside unicast packets from pausing sources, and two headers behind a packet
of 1,100 beats. On the RTL of ``8328ba4`` (release 1.3) the run failed as
below, in the simulator at seed 1.

.. code-block:: text

   MISMATCH cycle=15519 stall threshold: egress 12 counted as stalled with a beat every 16 cycles, so the multicast at the pointer was passed
   MISMATCH cycle=15519 stall threshold: a unicast took egress 13 while the multicast at the pointer reserved it (a beat every 16 cycles on egress 12)
   MISMATCH cycle=17356 slow consumer: the multicast to {9, 10} has waited 545 cycles while egress 9 drains a beat in three
   MISMATCH cycle=19334 paused sources: the multicast from ingress 10 to {2, 13} has waited 1073 cycles (bound 1072)
   MISMATCH cycle=22042 paused sources: the multicast from ingress 14 to {6, 9} has waited 1889 cycles (bound 1888)
   MISMATCH cycle=24580 paused sources: the multicast from ingress 14 to {3, 4} has waited 1745 cycles (bound 1744)
   ERROR: rtl/ssw_core_input.sv:446: [ProcAssertFail] concurrent assertion failed (a_wait_bound, inputs 1 and 2)

Rule (c) dropped the reservation of a passed header, so the round robin of
the slow or pausing port granted the next unicast header at every end of
packet. The idle count reached 15 on the edge that loaded the beat after 15
idle cycles, and the input watchdog assumed packets of at most 62 beats.

2. Forms Tried
==============

Each form below was run through all eleven runs in the simulator. The form
of ``2028c86`` stands, and the Design Specification, section 6.4, describes
it. Two independent reviews of the changed sections (Paisley-SSW Design
Review, section 4) found the faults named below.

======== ================================================ ============================================
Commit   Form                                             Outcome
======== ================================================ ============================================
67d6596  one deferred header at a time, taken in turn,    all runs pass; synthesis 43,357 cells
         claims the ports stalled at its passes           (release 1.3: 39,538), ideal slack -110.5 ps
8e3af96  claims select through the reservation mux        all runs pass; 42,124 cells; core layout:
                                                          placed at a uniform 0.63, final global
                                                          route 3 edges over by one track
395b6cc  the pointer, not the inputs, reads the claims    all runs pass; 39,831 cells; core layout:
                                                          7 edges over; the independent review found
                                                          that a deferred header waiting for a port
                                                          stopped for good keeps the only place
81e2e29  claims per port, taken by passed headers whose   ``reconfig`` deadlocked (a claim kept across
         ports carry no other claim                       a one-beat packet), fixed by decoding the
                                                          start; with unicast claims three
                                                          pausing-source cases missed their limits,
                                                          so only multicast headers claim
8f3de2b  no claim added while a claimed port is stalled,  the second review's findings F1 and F2;
         one unicast packet after each claimed packet     placement TNS -25.6 ns, the yield being in
                                                          the claim select
2028c86  the yield reads a registered unicast request     all runs pass at seeds 1 to 5; 42,666 cells
======== ================================================ ============================================

A further form, in which a claimed port granted its header only through the
pointer's reservation and the claims were cleared from the inputs' status,
passed every run but laid out 20.7 ps short in sign-off at a register path
of the arbiters, and was not kept.

With the last form the slow-consumer multicast starts after 34 cycles and
the pausing-source multicasts after 10 to 143 cycles (limits 544 to 3,328),
and both long-wait headers leave whole. A copy of the RTL with the claims
held at zero fails four of the seven cases again, and one whose arbiters
ignore the pointer's reservation fails assertion ``a_idle_wait`` about 900
cycles before the scoreboard's own timeout.

3. Layouts
==========

The core's placement density of 0.58 is now below what its cells need, so
the placer worked at a uniform density of 0.62 to 0.65 instead, and the final
global route ended over capacity on M2 in the middle band and at the south
pin edge. The runs below were laid out on four threads, the clean builds from
a fresh clone.

================================= ======================================= ======================================
Run                               Change                                  Result
================================= ======================================= ======================================
clean build of ``8e3af96``        none                                    final route 3 edges over, flow stops
clean build of ``395b6cc``        none                                    7 edges over, flow stops
trial of ``81e2e29``              none                                    8 edges over
trial of ``81e2e29``              M2 reserve 0.20                         3 edges over
trials of ``8f3de2b``             M2 reserve 0.20 and 0.15                stopped at placement, TNS -25.6 ns
trials of ``2028c86``             M2 reserve 0.20 and 0.15                37 and 18 edges over
clean build of ``965dcaf``        overflow listed, detailed router left   61 edges over by 63 tracks, routed
                                  to clear it                             with 0 violations; core sign-off
                                                                          setup -4.6 ps at 1 endpoint
================================= ======================================= ======================================

The M2 reserve was left at 0.25, since neither trial cleared the route. The
miss is listed in ``signoff/pending`` as ``core_global_route``.

In the clean build of ``965dcaf`` the core's one failing endpoint in
sign-off was an input path, port to input buffer to hold buffer to register:

.. code-block:: text

   fail setup/func/SS: -0.004607 ns (at least 0), ing_data[285] to g_input[8].u_input.in_data[29]$_DFF_P_/D; 1 of 22653 endpoints miss
   0.5416    0.9150 ^ input external delay
   0.0780    1.0279 ^ input222/Y (BUFx2_ASAP7_75t_R)
   0.0647    1.0926 ^ hold23772/Y (BUFx4_ASAP7_75t_R)

The flow read the same path at +1.5 ps of setup and +31.5 ps of hold. The
port budgets count from the register nearest the mean clock arrival, which
sign-off picks on its own extraction, so port paths read differently in the
two. The repair stage read the core's output ports up to 15 ps short and
padded them for hold that sign-off found met. Trials on that routed
layout, each judged by ``signoff run signoff/ssw_core.toml --only slack``,
are listed below.

========================================= ================= ================
Repair of the routed core                 Setup (sign-off)  Hold (sign-off)
========================================= ================= ================
none                                      -5.3 ps, 2 ends   +2.4 ps
three rounds, as built                    -4.6 ps, 1 end    (met)
three rounds with 12 ps port guards       -6.4 ps, 5 ends   +2.1 ps
input buffers resized, then three rounds  -4.3 ps, 1 end    +10.8 ps
input buffers resized alone               +1.1 ps           +2.3 ps
========================================= ================= ================

With rounds, about 700 hold buffers for port paths left a register path
(``g_input[15].u_input.in_dest[0]`` to ``head_full``) 4.3 ps short. The
repair stage therefore resizes the input buffer of each input path short of
``ECO_INPUT_GUARD`` (12 ps at the core), checking hold at every endpoint it
drives, and the core takes no repair rounds. The clean build below was made
with these settings.

4. Clean Build of f70ed3b
=========================

A fresh clone of ``ea5d1e7`` ran ``make signoff SIGNOFF_RECORD=--record``
on 23 December 2026. The top's final global route stopped at its overflow
gate, two edges of the egress strip one track over, so ``f70ed3b`` lists
that miss too. The same clone was brought to ``f70ed3b``, whose other
changes are documents, and ``make signoff`` was run again. It kept every
result of the partitions, whose inputs had not changed, and laid the top out
again from its floorplan. The verdicts are below.

.. code-block:: text

   SIGNOFF PASS ssw_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ssw_core: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL ssw_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record
           fail min_period/func/SS: -0.000377 ns (at least 0), u_core/clk; 1 of 1 endpoints miss
   measure: pass
   flat-timing: FAIL
   flat func   slow  setup  worst      -0.4 ps  tns       -0.4 ps  failing      1
   flat shift  fast  hold   worst     -10.2 ps  tns     -588.3 ps  failing    153
   scan-shift: pass
   xcheck: pass

The figures against release 1.3 are listed below.

=================================== =============== ===============
Figure                              Release 1.3     ``f70ed3b``
=================================== =============== ===============
core cells, synthesized             39,538          42,666
core cells, routed                  52,857          57,627
core cell area                      8,097.7 um2     8,635.4 um2
core setup, sign-off                +9.6 ps         +1.1 ps
core hold, sign-off                 +10.9 ps        +2.3 ps
core SLVT share                     19.3%           23.9%
core power, workload                14.84 mW        16.15 mW
core drop VDD and VSS               0.36%, 0.35%    0.36%, 0.31%
slice setup and hold, sign-off      +16.4, +11.6 ps +16.4, +11.6 ps
top setup, sign-off                 +12.8 ps        +17.1 ps
top hold, sign-off                  +1.4 ps         +4.5 ps
top drop VDD and VSS                1.99%, 2.01%    1.99%, 2.01%
flat setup at SS, func              +6.1 ps         -0.4 ps
flat hold at FF, shift              +1.8 ps         -10.2 ps
clk levels at SS and FF             11.2, 14.2 ps   14.3, 18.2 ps
=================================== =============== ===============

The top's one failing check is the minimum period that the core's timing
view gives its ``clk`` pin, 833.677 ps. The view writer reads the core's
worst path between registers 0.4 ps over the period, where the core's own
sign-off reads it at +1.1 ps, and the flat run misses by the same 0.4 ps at
one endpoint. The flat shift hold at FF misses on paths inside the slices
from the ring node's held address, clocked by the ``ring_clk`` tree, to its
cfg registers on the ``clk`` tree, with the worst in slice 3. The top's
``clk`` target is the ``ring_clk`` target plus the difference of the core's
own insertions (Design Specification, section 9.6). That section gives them
as 299.8 and 100.7 ps at SS, and the core's views of this build as 350.4
and 115.0 ps, so the difference grew from 199.1 to 235.4 ps as the core's
``clk`` tree deepened, and in shift the
slices' ``clk`` pins now lag their ``ring_clk`` pins by about 36 ps more at
SS than in release 1.3. The slices' hold buffers on these paths cover most
of it. The clock balance between levels still passes (14.3 and 18.2 ps
against 20 ps).

All three misses are listed in ``signoff/pending``. Not run on this build:
``signoff run --release``, ``make handoff``, ``make cases`` and the hold
buffer count by class. The next step is a clock plan for the deeper core,
either a shallower core ``clk`` tree or a ``ring_clk`` target taken from
the core's new insertions, and a core layout with a few ps more on its
paths between registers.
