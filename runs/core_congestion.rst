.. ============================================================================
.. core_congestion.rst : global-route overflow and clock pins of the core
.. ============================================================================

==============================
Core Congestion and Clock Pins
==============================

1. Starting Point
=================

The core of the first pass (run ``core_routed_dcd59fc``) reached detailed
routing with its global route over the adjusted capacity on the horizontal
layers, and the detailed router cleared it. Detailed routing now starts only
from a global route without overflow. The first pass also had its clock pins
at the west end of the 265.6 um core, so its tree was about 120 ps longer than
a slice's. All runs below use the same netlist (39,495 cells) and four
threads. Placement runs were judged by ``make congestion-ssw_core``, which
derates every layer by 25%, and the later runs by the flow's own global route.
The first pass overflowed by 6,408 tracks on 5,737 gcell edges, almost all of
them on the horizontal layers: M2 (1,458), M4 (2,859) and M6 (2,078). A
placement with the same settings (run ``core_h4_base``) gave the trial route
below.

.. code-block:: text

   congestion: 3450 gcell edges over the reduced capacity, by 5589 tracks

2. Cause
========

The placement of ``core_h4_base`` was traced net by net. All but 3% of its
overflow lay between x = 110 and 170 um, over the full height of the core. The
crossbar's selection logic of all sixteen outputs was gathered between x = 55
and 115 um, and the arbiters between 100 and 180 um. The output registers of
outputs 4 to 15 stood 11 to 65 um west of their egress pins on average, and
their port buffers up to 96 um. Each of those links then ran sideways along
the north edge, over the data that the inputs east of the middle sent west to
the crossbar.

The offsets of a few output registers are listed below, for the placement of
``core_h4_base``.

======== ============== ================== ==================
Output   Pin column     Registers (mean)   Port buffer (max)
======== ============== ================== ==================
3        55.8 um        -0.1 um            1.9 um
8        143.8 um       -47.3 um           67.0 um
11       190.2 um       -58.5 um           84.6 um
14       242.0 um       -64.5 um           95.6 um
======== ============== ================== ==================

At x = 141 um, 2,141 nets had pins on both sides, against about 1,870
horizontal tracks in a column of gcells after the 25% derating. The
arbitration fabric is inherent in the RTL and needs the middle. Every input
sends its requests to all sixteen arbiters and receives their grants, and
the arbiters share seven 16-bit vectors, so they gather in the middle and
push the middle inputs 30 to 65 um off their link pins.

A second cause showed once the first was fixed. Each M5 strap pair of the
partition grid drops a via stack to every M2 rail, which takes M2 and M4
tracks along its column. A third of the overflow of the first pass lay in
the gcell columns under such a pair, about one column in six, and all of
what was left after the other fixes.

3. Fixes
========

The fixes below went into the core's settings and hook scripts, each for the
reason given.

================================= ============================================================
Fix                               Reason
================================= ============================================================
crossbar regions                  each output's selection cone (283 cells) and registers stay
(``core_place.tcl``)              under its own egress pins, in a band 10.8 um high that
                                  ends two rows below the north edge
placement density 0.58            the regions take area from the placer, so the derived
                                  density rose from 0.65 to 0.69 and packed the middle
M4 derated by 5%, M6 by none      M4 and M6 carry no cell pins, and the routed first pass
(``core_fastroute.tcl``)          filled them to 102% and 101% of their tracks in 1.08 um
                                  bands with no violation (M2 reached 79%, and keeps 25%)
VDD and VSS straps on M5 2.7 um   a strap column takes an M4 track at every other rail
apart (``core_pdn.tcl``)          only, instead of at every rail
full global route after the       the repairs reroute only the nets they touched, in a few
repairs, and an overflow gate     passes, and the gate stops the flow before detailed
(``global_route.tcl``)            routing while any gcell edge is over its capacity
================================= ============================================================

In columns, every input's head beat crosses the core once, so about 530 wires
cross every column of gcells instead of the middle alone. Total wire length
rose from 488,695 um to 536,805 um.

The overflow of the main runs is listed below in tracks. The first figure of
a flow run is its first global route and the second the route that detailed
routing starts from.

=========================== ===================================================== =================
Run                         Change                                                Overflow (tracks)
=========================== ===================================================== =================
``core_h4_base``            first pass settings, trial route after placement      5,589
``core_h4_columns``         crossbar regions, derived density 0.69                2,813
``core_h4_density60``       density set to 0.60                                   2,322
``core_routed_dcd59fc``     first pass, flow                                      6,408 / 5,646
``core_h4_pins``            regions and clock pins, flow                          3,994 / 3,891
``core_h4_capacity``        density 0.60, M4 and M6 derated by 10%                28 / 52
``core_h4_reroute``         full route after the repairs                          28 / 34
``core_h4_straps``          split M5 straps                                       7 / 13
``core_h4_final``           all fixes of the table above                          6 / 1
=========================== ===================================================== =================

The changes below were tried on the way and dropped, because they made the
overflow worse. The figures are trial routes after placement, unless a flow
run is named.

====================================================== =====================
Change                                                 Overflow (tracks)
====================================================== =====================
whole input buffers in regions under their link pins   43,164 to 44,929
inputs 6 to 9 alone in such regions                    21,438
input registers alone in regions at the south edge     4,902
all arbiters in one region at the middle               64,544
no room made for wires in global placement             8,106
placement without timing                               4,849 (setup -455 ps)
clock nets also on M2 and M3, flow                     60 (against 34)
crossbar band 16.2 um high, flow                       102 (against 52)
M2 derated by 20%, flow                                2 (against 1)
====================================================== =====================

4. Clock Pins
=============

``clk`` and ``ring_clk`` now stand at the middle of the north edge, 1.2 um
apart in the 6.2 um gap between egress ports 7 and 8. Their west slots stay
empty, so no other pin moved. In shift mode ``scan_clk`` is defined on the
same ports. The tree has one level less (8 against 9) and 1,018 buffers
against 1,058, and its own estimate of the latency fell from 349 to 364 ps
to 308 to 322 ps.

The insertion delays from clock pin to registers are listed below, as the
minimum and maximum clock tree paths of the hand-off views (rising edge,
ideal input slew), with the slice's for comparison.

============ ======== ================== ================== ==================
Clock        Corner   Before (ps)        After (ps)         Slice (ps)
============ ======== ================== ================== ==================
``clk``      SS       284.0 to 332.8     250.9 to 298.9     163.2 to 216.7
``clk``      FF       158.7 to 184.2     141.4 to 165.5     89.0 to 115.9
``ring_clk`` SS       142.1 to 153.5     86.8 to 97.0       66.9 to 77.7
``ring_clk`` FF       86.4 to 93.7       51.8 to 57.8       39.4 to 46.5
============ ======== ================== ================== ==================

The core's latest register now follows the slice's by 82 ps at SS and 50 ps
at FF, against 116 ps and 68 ps before. The rest comes from the depth of a
tree of 11,056 sinks, 145 of whose clock gates stand ahead of the input
entries.

5. Final Layout
===============

The final layout (run ``core_h4_final``) was taken to GDS and its hand-off
views. Its flow figures and a sign-off run of the ``slack``, ``electrical``
and ``ir`` checks are compared below with the first pass. Hold buffers are
counted in the routed netlist, and cells leave out taps and fillers.

==================================== ======================== ========================
Figure                               ``core_routed_dcd59fc``  ``core_h4_final``
==================================== ======================== ========================
global route overflow, first route   6,408 tracks             6 tracks
global route overflow, final         5,646 tracks             1 track
detailed route violations            7,299 to 0               7,494 to 0
setup at SS, flow final report       +6.0 ps                  +7.4 ps
setup at SS, sign-off                +21.6 ps                 +17.1 ps
hold, worst of modes and corners     +8.1 ps                  +5.4 ps
static IR drop, sign-off             0.26%                    0.32%
static IR drop, flow report          0.43%, 0.46%             1.05%, 1.93%
cells                                52,013                   53,283
hold buffers                         5,077                    5,182
clock buffers                        1,066                    1,030
minutes to GDS                       5.9                      5.6
==================================== ======================== ========================

The maps below show the gcell edges over capacity in the route that each
layout's detailed routing started from (yellow one track, orange two, red
three or more). They were drawn by ``core_congestion_map.tcl`` in
``tclsh``, from the congestion reports of those routes.

.. image:: ssw_core_congestion_before.png

.. image:: ssw_core_congestion_after.png

6. Open
=======

One gcell edge (x = 122.6 um, y = 18.2 um, at a VSS strap on the west edge of
the arbiters) stays one track over its capacity, so the gate stops the core's
flow before detailed routing and the rule is not met. The final layout was
routed with the gate lifted for that run alone, to show that the detailed
router closes the route and to leave a layout that the top can try.

The specification (section 9.4) still has the core's clock pins facing the
west region. The flow's own IR report rose from 0.46% to 1.93% at its worst,
while the sign-off analysis stays at 0.32%. The drop was not traced further.
The trial route of ``make congestion-ssw_core`` still derates every layer by
25%, so it overstates the core's overflow against the flow. The clock balance
between levels was not measured again, and the top has not been laid out with
the new pins.

7. Slice and Top
================

The final reroute and its gate (``flow/scripts/global_route.tcl``) now run
at every level. On the closure-pass layouts the slice ended 3 tracks over on
3 gcell edges beside the west pin edge of SRAM 1, on M3 and M5, where the
pin escapes turn inside the 2 um row halo. The trials below were laid out
from the slice's synthesized netlist and judged at the gate.

============================================= ============================
Slice trial                                   Final global route
============================================= ============================
2 um row halo, a quarter of each layer kept   3 tracks on 3 gcell edges
2 um halo, a fifth of M3 and a sixth of M5    2 tracks on 2 gcell edges
3 um halo, a fifth of M3 and a sixth of M5    0
3 um halo, a quarter of each layer kept       0
============================================= ============================

The slice takes the 3 um halo with the stock layer adjustments. The top's
final reroute ends one track over on one gcell edge at the core's north
edge, where an M7 strap pair over the core leaves the edge no capacity, in
every trial and in the sign-off build, so the top's gate lists it as an open
item, as the core's does. The core's own last route ended 2 tracks over on
2 gcell edges in the sign-off build, after its ports gained 10 ps of hold
margin (1 track in the closure pass). The detailed router cleared all of
them with no violation.

8. Gaps Between Slice Columns
=============================

The sign-off build of ``a12dfd7`` ended its final global route 2 tracks over
on 2 gcell edges by egress column 12, which the gate let pass only as a
listed open item. The flow was run again from the same netlist and settings
up to global routing (run ``core_gaps_control``) and wrote the same
congestion report, line for line.

.. code-block:: text

   comment: capacity:22 usage:21 congestion:1
   bbox = (201.7800, 46.7400) - (202.3500, 47.3100) on Layer -
   comment: capacity:14 usage:14 congestion:1
   bbox = (201.2100, 50.1600) - (201.7800, 50.7300) on Layer -

8.1 Cause
---------

Both edges are over on M2, by one track each. The wires that the route
guides put across them are listed below by layer. With capacities of 22 and
14 tracks, each edge kept 3 tracks on M2, where the other edges of the
band carry 7.3 M2 wires on average.

============================================ ====== ====== ======
Gcell edge                                   M2     M4     M6
============================================ ====== ====== ======
x = 202.35 um, y = 46.74 to 47.31 um         4      10     7
x = 201.78 um, y = 50.16 to 50.73 um         4      10     0
============================================ ====== ====== ======

M4 is full at both edges, and the M6 strap pair over the top rows of the core
leaves the upper edge almost no M6. Along the band of the crossbar regions
(x = 60 to 200 um, y = 39.9 to 51.3 um) the edges carry 8.8 M4 wires on
average, against about 10 tracks. Of the 35 nets across the two edges, 27
carry an input's head beat to the selection logic of several egress
columns. Every head-data bit of each input reaches all sixteen columns, and
the last repeater of such a net drives a segment 52 to 97 um long along the
north edge. ``rebuffer13171``, for example, stands at x = 166.5 um and drives
the selection cells of outputs 10 to 15 up to x = 252.8 um.

The M2 tracks were taken by the buffer entries of input 8. The gap between
egress columns 11 and 12 (x = 196.9 to 203.1 um) is one of the three gaps
between slice columns that no crossbar region covers. The regions keep
every other cell out and are filled to 32%, so placement filled the gaps
like the rest of the core, to 57% of their area in the band's rows, with
scan flops on 25%. Input 8's buffer lies 50 to 80 um east of its link pins
(x = 135.9 to 150.5 um), since the arbiters take the middle (section 2), and
27 of its registers (buffer entries, ``stored_data`` and ``in_data``) stood
in the gap between y = 44 um and the north edge of the core. A scan flop
(``SDFHx1``) has M2 pin and obstruction shapes on five M2 tracks of its row
over most of its 1.35 um width. With M4 and M6 full, the head-data wires
and the flops' own wires were left the three M2 tracks that the flops had
not taken.

8.2 Fix
-------

``core_place.tcl`` puts a soft placement blockage over each of the three
gaps between slice columns, from the bottom of the regions to the north edge
of the core (x = 62.5 to 68.7, 129.7 to 135.9 and 196.9 to 203.1 um, y = 39.7
to 51.0 um). Global placement leaves them free. Detailed placement ignores a
soft blockage, so the repairs after placement may still put cells there. In
the final layout the gaps are filled to 1.5 to 2.4% in the band, with no
flops.

A blockage with a density limit of 30% was tried first (run
``core_gaps_partial``). Global placement kept to it, but detailed placement
treats such a blockage as a full one. It moved every cell out of the gaps
and then stopped on the 22 taps under them (DPL-0033).

8.3 Results
-----------

The runs to global routing are listed below. All start from the synthesized
netlist of ``a12dfd7`` (39,495 cells) on four threads. Setup is the worst
slack of the flow's report after global routing, and overflow is given for
the first route and for the final route that the gate judges.

======================== ==================================== ============= =================
Run                      Change                               Setup (ps)    Overflow (tracks)
======================== ==================================== ============= =================
``core_gaps_control``    none, settings of ``a12dfd7``        -0.66         2 / 2
``core_gaps_partial``    gaps held to 30% density             none          stopped in detailed placement
``core_gaps_soft``       gaps kept free                       met           2 / 0
``core_gaps_hold5``      gaps kept free, hold margin 5 ps     met           0 / 1
======================== ==================================== ============= =================

The final build (run ``core_routed_gaps``) was laid out from the netlist
with the settings of ``core_gaps_soft`` and the gate without its open item,
then taken through the repair stage, the final export and the hand-off
views. Its global routing is that of ``core_gaps_soft`` exactly. It is
compared below with the signed-off layout of ``a12dfd7``. Hold buffers are
counted by ``scripts/hold_buffers.tcl`` on the extracted layouts (record
Hold Buffers of the Routed Levels, section 7), and cells and area leave out
taps and fillers. The sign-off figures of ``a12dfd7`` are those of the
release build (record Release 1.1, section 4), and those of
``core_routed_gaps`` come from a sign-off run of the ``slack`` and
``electrical`` checks alone, which both passed.

==================================== ======================== ========================
Figure                               ``a12dfd7``              ``core_routed_gaps``
==================================== ======================== ========================
global route overflow, first route   2 tracks on 2 edges      2 tracks on 2 edges
global route overflow, final         2 tracks on 2 edges      0
detailed route violations            7,402 to 0               7,828 to 0
routed wire length                   539,826 um               546,781 um
setup at SS, after the repair stage  -4.30 ps (3 endpoints)   +2.74 ps
hold, after the repair stage         +1.20 ps                 +1.04 ps
setup at SS, sign-off                +10.0 ps                 +7.8 ps
hold, sign-off                       +8.9 ps                  +8.4 ps
hold buffers                         6,059                    6,346
cells                                53,815                   53,990
cell area                            8,233.6 um2              8,215.0 um2
==================================== ======================== ========================

The repair stage of ``core_routed_gaps`` met every check in one round,
where that of ``a12dfd7`` left three setup endpoints to sign-off. It added
1,179 cells against 679.

.. code-block:: text

   eco: before slow       setup            3 failing  worst -3.27
   eco: before fast       hold             6 failing  worst -1.48
   eco: before shift_fast hold             2 failing  worst -1.25
   eco: after1 slow       setup            0 failing  worst 2.74
   eco: after1 fast       hold             0 failing  worst 1.04
   eco: after1 shift_fast hold             0 failing  worst 5.93
   eco: 11 failing checks before, none after round 1

8.4 Hold Margin of 5 ps
-----------------------

With the gaps kept free and a hold margin of 5 ps (run ``core_gaps_hold5``),
the repairs after the tree and after global routing inserted 3,152 hold
buffers, against 5,293 at 10 ps in ``core_gaps_soft``, and setup was met at
global routing. The first route had no overflow, but the final route ended
one track over on one gcell edge among the arbiters (x = 111.7 to 112.3 um,
y = 31.9 to 32.5 um), beside the M5 strap at x = 112.1 um. The nets across
it come from the inputs' circuit selection registers, the credit and
pointer registers and the arbiters' own logic. The first route of
``core_routed_gaps`` ended over at the same strap column and at the one at
x = 144.5 um, which its final route cleared. The strap columns among the
arbiters are thus the core's tightest edges now, and the hold margin stays
at 10 ps. That layout was not routed.

8.5 Not Run
-----------

The top was not laid out again with the new core views, and its own open
item is unchanged. The core's pins and outline did not change. Of the
sign-off checks only ``slack`` and ``electrical`` were run on the final
core, and IR drop, DRC, LVS and equivalence were not checked again. The
congestion maps of section 5 were not drawn again, since the final route
has no overflow. Three early trial runs were started without the calibrated
wire estimates of the flow's repairs, so their repairs differ from the
flow's, and they are left out.

9. The 1,200 MHz Grade
======================

With the constraints at 833.3 ps and the RTL of release 1.2, the repairs
after the tree added about 1,300 more rebuffer cells and 900 more rebuilt
cones than at 937.5 ps (7,011 against 5,720 rebuffers and 2,257 against
1,344 rebuilt cells at the tree stage), and the SLVT share rose from 13.1%
to about 19%. The core's middle band, where the arbiters sit, holds cells at
40 to 55% of its area against 75 to 90% at the sides, so its edges are full
of wires rather than pins. The final global route ended one track over on M2
and M4 at gcell edges between x = 100 and 160 um. The runs below all used
the same netlist, synthesized at 833.3 ps, and four threads. Each changed
one thing against the first, with the reason given.

==================== =============================================== =========== ==========
Run                  Change                                          Final route Slack at
                                                                     (edges)     global route
==================== =============================================== =========== ==========
``core_833``         none, settings of release 1.2                   11          +4.0 ps
``core_833_margin5`` setup margin of the repairs 5 ps, fewer buffers 4           +5.2 ps
``core_833_density`` the same and placement density 0.56             10          not kept
``core_833_sizing``  repairs by sizing and threshold voltage alone,  6 and 9     not kept
                     at setup margins of 10 and 5 ps
``core_833_m4``      M4 keeps no capacity back                       0           +2.5 ps
==================== =============================================== =========== ==========

Fewer buffers and a lower density did not clear the edges, which lie on
the wires that cross the middle, not on the cells there. M4 carries no
cell pins, and the first routed layout of section 1 filled it to 102% of its
tracks in 1.08 um bands with no violation, so it now keeps no capacity back,
like M6. A second run with a smaller M2 reserve over the middle band as well
(``core_833_m4_band``) gave the same route as ``core_833_m4``, so that change was dropped.

The layer adjustments are set in the floorplan stage and kept in the
database. Three trials that changed them and repeated the global route alone
kept the floorplan's values and are not counted.
