.. ============================================================================
.. eco_stage.rst : repair stage on the routed layout
.. ============================================================================

=================================
Repair Stage on the Routed Layout
=================================

1. Stage
========

``make eco-LEVEL`` times a routed level on extracted wires and repairs what
still fails before the level is handed off. The router runs
``flow/scripts/eco.tcl`` through the stock flow's ``run`` target in a flow
variant of its own (``eco``), so the libraries, margins, fill cells and
routing settings are those that laid the level out. The steps are listed
below.

#. The routed database ``5_route.odb`` is read with the libraries of both
   corners, and its wires are extracted with the platform's rules.
#. The functional and shift constraints are read as two modes, as in the
   layout flow, with propagated clocks. They are read after the extraction
   because the port budgets count from the mean clock arrival, which the
   constraints find on the wires at hand. The SPEF is then read for each of
   the four scenes (func and shift at SS and FF).
#. Failing setup and hold endpoints are counted by scene, and failing slew,
   capacitance and fanout pins over all scenes, each with its worst slack. A
   level with no failing check is left as the flow finished it.
#. A repair round removes the fill, opens an incremental global route and
   runs ``repair_design``, ``repair_timing -setup`` and ``repair_timing
   -hold`` for the kinds of check that fail, with the level's
   ``SETUP_SLACK_MARGIN`` and ``HOLD_SLACK_MARGIN``. Every cell that repair
   left as it was is set LOCKED for ``detailed_placement`` and PLACED again
   after it, so only new, resized and moved cells are legalized.
#. Each net whose pins changed, or that reaches a changed cell, loses its
   wires (``odb::dbWire_destroy``). The incremental global route is closed,
   ``detailed_route`` runs with the flow's seed and iteration limit, fill is
   placed again and ``global_connect`` joins the new cells to the supplies.
#. The router's violation report, the unrouted nets, the antenna check and a
   rule check of the filled layout (``drt::check_drc``) must all be clean, or
   the stage stops with an error and changes nothing.
#. The wires are extracted again and the counts are reported once more. A
   level that still fails gets another round, up to ``ECO_ROUNDS`` (3), as
   long as each round leaves fewer failing checks.
#. The database, DEF, netlist and SPEF are written, and the stock flow's GDS
   merge (``do-gds``) runs in the same variant.

The results are copied over the level's ``6_final`` files, which
``final-LEVEL``, ``views-PARTITION``, the measurements and sign-off read. The
stage reads ``5_route.odb`` rather than ``6_final.odb`` because it writes the
latter, and a stage that read its own output would repair its last repair on
every rerun. Both databases hold the same cells and wires, since the flow's
last steps only copy the routed database and join supply pins. The stock
flow merges the GDS from ``6_final.def`` each time its ``finish`` target runs,
so a later ``make layout-LEVEL`` merges the repaired DEF.

2. Reruns
=========

The stage keeps the MD5 sum of each input in
``results/asap7/LEVEL/eco/stamp`` and reruns only when one differs, so a new
date alone changes nothing. The inputs are listed below.

=========================================== ==================================
Input                                       Contents
=========================================== ==================================
``5_route.odb``, ``5_route.sdc``            routed database and its SDC
``1_2_yosys.sdc``, ``shift.sdc``            functional and shift constraints
``flow/scripts/eco.tcl``, ``modes.tcl``     the stage's scripts
``flow/LEVEL/config.mk``, ``outline.mk``    margins, corners, fill, layers
partitions' LEF, SS and FF Liberty and GDS  top level only
``ECO_ROUNDS``                              limit on repair rounds
=========================================== ==================================

A run that fails leaves no stamp, so the next call repairs again. When a
repaired layout of an earlier run is in place and the new run finds the
level clean, the flow's own ``6_1_fill``, ``6_report`` and GDS steps are run
again, which puts the flow's results back.

3. Test on Degraded Layouts
===========================

Copies of the routed slice, core and top (``build/h_eco/degraded``,
``degraded_core`` and ``degraded_top``) were degraded in a short router
session that changes only threshold flavours, which keeps every wire and pin
valid. On the worst setup paths at SS (300 in the slice and core, 100 at the
top), one logic cell per path was made one flavour slower (SLVT to LVT, LVT
to RVT). Every cell on the 300 worst hold paths at FF, the launching flops
included, was made SLVT. The
flow's own ``6_1_fill`` and ``6_report`` steps were then run on each degraded
database, and the slice's report agreed with the stage's setup count (49
endpoints, worst -73.04 ps). A fourth copy (``build/h_eco/weak``) had the
drivers of the slice's eight widest buffered nets (BUFx12f and BUFx16f, each
on 65 loads) swapped for BUFx2 and those nets routed again, which broke the
slew limit at 520 pins.

The results of the stage on these copies are listed below. Setup is at SS in
func, hold counts add up the four scenes, and the worst hold is the least
over all scenes.

==================== ============== ============== ============== ==============
Figure               Slice, slower  Core, slower   Top, slower    Slice, weak
                     cells          cells          cells          drivers
==================== ============== ============== ============== ==============
setup before         49, -73.04 ps  0, +9.73 ps    140, -102.07   0, +7.07 ps
hold before          80, -2.03 ps   672, -8.12 ps  8, -9.37 ps    0, +13.32 ps
slew before          0              0              0              520, -261.43
setup after          0, +0.54 ps    0, +8.13 ps    0, +0.23 ps    0, +7.07 ps
hold after           0, +8.42 ps    0, +10.01 ps   0, +4.69 ps    0, +13.32 ps
slew after           0              0              0              0, +27.51 ps
rounds               1              1              2              1
cells added          624            1,301          565            8
cells resized        147            381            105            8
cells moved          0              0              219            0
touched nets         1,522          3,115          1,820          23
router violations    0              0              0              0
rule check           0              0              0              0
run time             17 s           39 s           45 s           21 s
==================== ============== ============== ============== ==============

Most of the added cells are hold buffers, since the hold repair pads
endpoints that meet hold narrowly as well as those that fail. It stopped
short of the 15 ps margin (at +8.4 ps in the slice and +5.0 ps at the top),
with no endpoint failing. At the top, the first round left three setup
endpoints at up to -0.71 ps after its new cells were legalized, and the
second round closed them by resizing one cell. The last lines of the top's
run were:

.. code-block:: text

   eco: round 2: 0 cells added, 0 removed, 1 resized, 0 moved, 21229 locked in place
   eco: round 2: 2 touched nets, 2 of them still with wires to drop
   eco: round 2: router left 0 violations and 0 unrouted nets, 0 antenna violations, rule check of the filled layout 0 violations
   eco: after2 slow       setup            0 failing  worst 0.23
   eco: after2 fast       hold             0 failing  worst 4.69
   eco: 148 failing checks before, none after round 2

Sign-off's slack and electrical checks (``--only slack,electrical`` with
``-D build=`` the copy) were run on the three repaired copies after ``make
final-LEVEL``. The slice and core passed. The top failed setup in func at SS
by 0.5 ps at two endpoints (``m_axis_tready[14]`` to ``m_axis_tdata[6]`` of
egress port 14), where the stage had read +0.23 ps. The top's setup margin
is 0, which leaves no room for that difference between the two timers. The
slacks are compared below.

========= ================ ================= =============== ================
Level     Setup, stage     Setup, sign-off   Hold, stage     Hold, sign-off
========= ================ ================= =============== ================
ssw_slice +0.54 ps         +6.5 ps           +8.42 ps        +8.3 ps
ssw_core  +8.13 ps         +20.1 ps          +10.01 ps       +9.6 ps
ssw_top   +0.23 ps         -0.5 ps           +4.69 ps        +4.5 ps
========= ================ ================= =============== ================

4. Runs on the Routed Levels
============================

The stage was run on copies of the three levels as the flow routed them for
the first pass (``build/h_eco``). No check failed at any level, so the stage
changed nothing, and every ``6_final`` file stayed byte for byte the flow's
own. The worst slacks that it read are listed below.

========= ============ =========== ============ ============ ============ ========
Level     Setup, SS    Hold, SS    Hold, FF     Slew slack   Cap slack    Time
========= ============ =========== ============ ============ ============ ========
ssw_slice +7.54 ps     +26.38 ps   +13.32 ps    117.3 ps     15.1 fF      9 s
ssw_core  +15.34 ps    +12.31 ps   +8.01 ps     79.7 ps      11.5 fF      16 s
ssw_top   +7.19 ps     +25.23 ps   +13.22 ps    174.0 ps     18.6 fF      7 s
========= ============ =========== ============ ============ ============ ========

The core's hold at FF (+8.97 ps in func, +8.01 ps in shift) is inside its
10 ps margin. The stage repairs failing checks only, so it leaves that
margin to the flow's own repairs.

A first version of the stage read the constraints before the extraction, so
that the mean clock arrivals came from estimated wires. The table below
compares both versions with the whole sign-off runs of the first pass on
the same layouts. Hold now agrees with sign-off to 0.6 ps at every level.
Setup reads below sign-off's on these layouts, but 0.7 ps above it on the
repaired top of section 3, so the stage's setup is no safe bound.

========= ============= ============= ============== ============ ============ ============
Level     Setup, first  Setup, stage  Setup,         Hold, first  Hold, stage  Hold,
          version                     sign-off       version                   sign-off
========= ============= ============= ============== ============ ============ ============
ssw_slice +11.94 ps     +7.54 ps      +33.3 ps       +13.32 ps    +13.32 ps    +13.1 ps
ssw_core  +5.96 ps      +15.34 ps     +21.6 ps       +4.99 ps     +8.01 ps     +8.1 ps
ssw_top   +4.89 ps      +7.19 ps      +8.0 ps        +13.00 ps    +13.22 ps    +12.7 ps
========= ============= ============= ============== ============ ============ ============

5. Bad Inputs and Reruns
========================

The stage was given the inputs below to see each of its checks fail or
hold.

=========================================== ===========================================
Input                                       Outcome
=========================================== ===========================================
degraded slice with a 40 x 40 nm VDD scrap  router 1 violation, rule check 1 (Min Area
on M7 in ``5_route.odb``                    on M7), error, ``6_final`` unchanged, no
                                            stamp
degraded slice with a VDD stripe over an    extraction refused the layout, error
M1 pin                                      before any repair
no ``5_route.odb``                          ``error: no routed database of ssw_core``
a later date on ``5_route.odb`` and the     inputs of ``ssw_slice`` reported unchanged
SDCs                                        since the last repair, not rerun
``ECO_ROUNDS=2`` on the command line        rerun
a clean level whose ``6_final`` held an     flow's results restored, ``6_final.odb``
earlier repair                              equal to the flow's own
=========================================== ===========================================

6. Hold Guard at the Top
========================

The clean build of ``626796d`` failed the top's sign-off on one hold path
in shift at FF, which the stage had read as passing and left alone.

.. code-block:: text

   fail hold/shift/FF: -0.000859 ns (at least 0), m_axis_tready[1] to g_egress[1].u_egress.count[2]$_DFF_P_/D; 1 of 9899 endpoints miss
   eco: before shift_fast hold             0 failing  worst 3.20

The input delay of ``m_axis_tready`` counts from the mean clock arrival,
which the constraints take at the register nearest the mean. In the
stage's session that register was ``u_exit_regs.beats[167]`` at 275.6 ps,
in sign-off's it was a lockup latch at 273.1 ps, and sign-off's capture
clock came 1.1 ps later, so sign-off read the path 4.1 ps lower. The egress
registers clock about 55 ps after the mean, so these paths have little hold
margin of their own.

A level can now set a hold guard (``ECO_HOLD_GUARD``), below which the
stage counts hold as failing. The stage's hold repair, asked for 8 ps at
the 13 endpoints short of it, inserted 1,102 buffers on about 900 nets, so
a level with a guard gets one buffer (``ECO_HOLD_CELL``) at the input pin
of each endpoint short of it instead, up to three, and the round's report
on extracted wires judges what they cost. The trials on the top are listed
below, with sign-off's slack check on each result (the whole run for the
first, ``--only slack,electrical`` for the others).

=================== ============= ========== ============== ==============
Guard               Endpoints     Buffers    Sign-off hold  Sign-off setup
=================== ============= ========== ============== ==============
0 (``626796d``)     none          0          -0.9 ps        +38.6 ps
8 ps, repair        13            1,102      not run        not run
8 ps, pads          13            13         +1.6 ps        +35.9 ps
12 ps, pads         209, then 2   211        +6.0 ps        +32.6 ps
=================== ============= ========== ============== ==============

With a guard of 8 ps sign-off read another ``m_axis_tready`` path 6.5 ps
below the stage's session, so the top takes 12 ps. The partitions keep no
guard and repair as before.

7. Guards on Port Paths at 833.3 ps
===================================

At 833.3 ps the ``m_axis_tready`` paths of the top leave a window of about
40 ps between setup at SS and hold at FF (Paisley-SSW Design Specification,
section 10.4). The clean build of ``8e2eb3c`` applied the 12 ps hold guard
to every endpoint. The stage put 497 pads at 476 endpoints, 307 of them on
the scan inputs of egress buffer entries, whose paths between registers
have no mean-arrival reference. The legalizer then found no free site near
some ``m_axis_tready`` endpoints and put their pads up to 33 um away, and
the stage ended with setup -47.1 ps after three rounds (record Trial Builds
at 833.3 ps, section 4).

The guard now applies where its reference lies: to paths from input ports
(clock ports left out) and to output ports. Paths between registers count
as failing below 0. In the same way a level can set a setup guard
(``ECO_SETUP_GUARD``), below which setup on those paths counts as failing;
the stage's setup repair then aims at the larger of the guard and the
level's setup margin, and a hold pad is kept only where the endpoint's
setup stays at its target. The partitions set neither guard; their stage
read the same figures before and after the change in this session's
builds of ``b03e716`` and ``ded72a0``.

The stages below ran on the routed top of one working build of
``b03e716``, with four threads each. With the old guard the stage ended
there as in the clean build, 497 pads and setup -47.1 ps after three
rounds. Sign-off ran with ``--only timing``; the flat run is ``make
flat-timing``.

=========================== ================ =================== ================= =================
Stage                       Pads             Stage's own         Sign-off top,     Flat, worst
                                             reading at the end  setup / hold      setup / hold
=========================== ================ =================== ================= =================
hold guard 12 ps on every   497 at 476       setup -47.1 ps      not run           not run
endpoint (``b03e716``)      endpoints        (3 rounds)
hold guard on port paths    159 at 138       +5.4 / +1.9 ps      +3.7 / +1.3 ps    -3.4 / +1.8 ps,
(``ded72a0``)               endpoints        (2 rounds)                            5 setup endpoints
as above, setup guard 9 ps  159 at 138       +11.2 / +1.8 ps     not run           not run
as above, setup guard 12 ps 159 at 138       +12.1 / +1.9 ps     +12.8 / +1.4 ps   +6.1 / +1.8 ps
(``98af2a9``)               endpoints        (2 rounds)
=========================== ================ =================== ================= =================

The flat run's worst path in the second build was ``m_axis_tready[14]`` to
egress 14's ``count[0]``, 8.8 ps below the stage's worst and 7.2 ps below
sign-off's reading of the same endpoint. Flat and sign-off took reference
registers 0.4 ps apart (503.3 and 503.7 ps at SS); the flat run's capture
clock at ``count[0]`` came 4.1 ps earlier on the flow's extracted wires,
and it reported the rising edge through the input's inverter, whose setup
time is 32.0 ps against 19.9 ps for the falling edge that sign-off
reported. The top therefore takes a setup guard of 12 ps, as for hold,
which leaves about 3 ps over the flat run's reading. In the stage's second
round the setup repair resized ten cells and added or removed none.

Sign-off's worst hold of the top at the end, +1.4 ps, is on a path between
registers (an egress entry's output to the next register's scan input in
functional mode, FF); the stage read its worst hold at +1.9 ps and the flat
run at +1.8 ps.

8. Not Done or Not Checked
==========================

* No input broke a capacitance or fanout limit. Neither Liberty nor the SDC
  limits fanout, and the weakened drivers broke slew only.
* The router never stopped on a pin that it could not reach, and the stage
  has no second attempt for that case. Such a stop fails the stage.
* The repaired top missed sign-off's setup by 0.5 ps (section 3). Port
  paths now carry the top's setup guard (section 7); paths between
  registers keep the stage's setup margin of 5 ps, and nothing was found
  to show that sign-off reads them lower.
* The cause of the 4.1 ps between the flat run's and sign-off's capture
  clock at ``count[0]`` (section 7) was not traced.
* Only sign-off's slack and electrical checks were run on the repaired
  layouts. Its rule check, LVS and equivalence were not.
* The degrading sessions live in the build folder and are not part of the
  project.
