.. ============================================================================
.. top_congestion.rst : global-route overflow of the top at the core's edge
.. ============================================================================

===============================
Top Congestion at the Core Edge
===============================

1. Failure
==========

The top's final global route ends one track over the adjusted capacity on
one gcell edge, in the gcell row along the core's north edge. The flow's gate
lets detailed routing go on only because the item is listed as open, and the
detailed router clears it with no violation. The congestion report of the
build of ``626796d`` reads as below. The clean build of ``0182620`` had the
same miss at x = 231.4 um.

.. code-block:: text

   violation type: Vertical congestion
        srcs: net:_05465_ net:_05466_ net:clknet_leaf_30__05593_
        comment: capacity:2 usage:3 congestion:1
        bbox = (252.5100, 153.3300) - (253.0800, 153.9000) on Layer -

2. Cause
========

The top routes over the core on M7 only, since M1 to M6 belong to the core.
Over the core the top's M7 straps stand in pairs every 1.62 um from the
core's west edge (x = 32.4 um), and the nets that cross the core run in the
0.46 um gaps between the pairs. North and south of the core the top's own
pairs stand every 10.8 um from the west edge of the top's rows (x = 2.16
um), out of line with those gaps. A net that leaves a gap where a top pair
stands must step aside, and the only place to change layer is the gcell row
along the core's edge, where M5 and M6 also belong to the core. That row
keeps two vertical tracks at the reported edge, and three nets cross there.

3. Trial: M7 Pairs in Line With the Core's Gaps
===============================================

In run ``top_pdn_aligned_t1`` the top's M7 pairs north and south of the core
stood every 9.72 um (six of the core's pitches), each centred on one of the
core's pairs (offset 1.694 um, derived from the core's placed position). The
rest of the grid, the partitions and the netlist were those of the build of
``626796d``. The final global route came out clean.

.. code-block:: text

   overflow: 0 gcell edges over the adjusted capacity

The changed grid moved the top's placement and its clock tree, and the tree
came out far worse. The levels' means, measured flat on the routed layouts
(``make measure``, ps, no derates), are listed below against the build of
``626796d`` with the 10.8 um pitch.

======================= ======== ======== ========= ========= ========= =========
Run                     clk SS   clk FF   ring SS   ring FF   scan SS   scan FF
======================= ======== ======== ========= ========= ========= =========
``626796d``, 10.8 um    10.9     4.3      5.7       5.3       5.0       4.6
``top_pdn_aligned_t1``  56.7     51.5     50.3      26.9      55.5      50.3
======================= ======== ======== ========= ========= ========= =========

Flat timing of the trial missed shift hold at FF by 3.6 ps at 31 endpoints,
and passed in func at both corners (setup +20.6 ps, hold +7.7 ps at FF).

The tree builder had fed slice 1's clock pin, which lies in the channel
south of the core, from a buffer in the egress strip north of it. The net
from that buffer (``clknet_3_1__f__05593_``) was routed round the core's west
end: 247.7 um of wire against about 141 um between its pins, which put slice
1's registers 57 ps after slice 0's. The tree stage balances on placement
estimates, which cannot see that detour, and had reported the levels within
10.5 ps.

A second trial balanced the trial's clock pins again on its global routes (a
script on the trial's global-route database, not landed). The global routes
showed the same spread as the finished layout (50.2 ps on ``clk`` at SS). A
search over one buffer more or less at each pin, the sizes of the pin's
branch and the tree net that feeds the branch narrowed it to 20.9 ps on
``clk`` and 19.5 ps on ``ring_clk`` in 7 minutes. The level's last global
route, which routes every net again, then laid the clock nets anew, and the
spread came back to 56.5 ps. Neither trial was kept.

4. Outcome
==========

The grid of the 10.8 um pitch stays, and the one-track miss stays open in
``signoff/pending``. The aligned grid removes the overflow, but it needs a
clock balance that holds on the routed wires. The next step is a balance
that sees the routes of the clock nets and keeps them, or a tree whose
branches to the partitions do not cross the core.

======================= =========== ========== =========================
Run                     Overflow    Flat hold  Clock balance (worst)
======================= =========== ========== =========================
``626796d``, 10.8 um    1 track     +1.0 ps    10.9 ps
``top_pdn_aligned_t1``  0           -3.6 ps    56.7 ps
======================= =========== ========== =========================

5. Not Checked
==============

The trial was not signed off, and its IR drop was not analyzed. The
re-balance on the global routes ran as a script outside the flow, on the
trial's database only.

6. Aligned Grid With the Placed Trunks
======================================

With the top's clock built as placed trunks (record Placed Clock Trunks),
the aligned grid was laid out again on the partitions of the working tree.
The trunks run in the channel and the egress strip and reach the core's
clock pins from the strip, so no clock branch crosses the core, and the
repair stage trims the trunks on the routed wires. The three top builds
below differ from each other by one change each. The balance is the largest
spread of the levels' means on ``clk`` from ``make measure-flat``.

=============================== =========== ============== ==============
Build                           Overflow    Balance at SS  Balance at FF
=============================== =========== ============== ==============
10.8 um grid                    1 track     6.7 ps         13.6 ps
aligned grid (9.72 um)          0           14.5 ps        16.3 ps
aligned grid, density 0.78      0           10.5 ps        14.9 ps
=============================== =========== ============== ==============

The aligned grid holds the balance, so it is kept, the top's overflow gate
no longer lets an overflow through, and its row is gone from
``signoff/pending``. Its IR drop is judged by the sign-off runs of the
record Release 1.2.
