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

