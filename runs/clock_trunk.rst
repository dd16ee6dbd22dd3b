.. ============================================================================
.. clock_trunk.rst : the top's placed clock trunks, trials and results
.. ============================================================================

=========================
Placed Clock Trunks
=========================

1. Failure
==========

In the build of release 1.1 (layouts of ``32e6443``) the top's clock came
from the tree builder, with each partition pin then moved to the mean
arrival of the top's registers on placement estimates (record Clock
Balance Between Levels). The top's registers clocked 564.2 ps after the pin
at SS, and skew over all registers was 47.3 ps at SS and 33.0 ps at FF. The
balance did not survive small changes: with the M7 grid in line with the
core's strap gaps the levels came out 56.7 ps apart, and one clean build had
103 ps of skew among the top's own registers.

2. Structure
============

Each clock mux now drives a trunk of placed buffers (``flow/scripts/
clock_trunk.tcl``), derived in section 9.6 of the Paisley-SSW Design
Specification. The tree builder builds only below the group taps, and
``flow/scripts/clock_trim.tcl`` then delays and sizes the taps to one level
per clock. The repair of the routed layout trims again on extracted wires.

3. Trials
=========

The trials below were made on the placed top of the sign-off build (the
partitions of ``32e6443``), from the tree stage to the repair stage, and
judged with ``make measure-flat`` on their routed layouts. Spreads are the
largest difference between two levels' mean arrivals (ps), ``clk`` and then
``ring_clk``.

===== =================================================== ============= ============= ==========================================
Trial Change                                              SS spread     FF spread     Finding
===== =================================================== ============= ============= ==========================================
1     trunk of BUFx16f every 50 um, one pass of the       not routed    not routed    each stage costs 35 ps at SS against 4 ps
      tree builder on taps and gates                                                  of wire; gated branches came 110 ps after
                                                                                      the registers beside them
2     gates built first, stages about 100 um, LVT         not routed    not routed    gated and free registers within 10 ps of
                                                                                      each other in every group
5     trim at both corners on placement estimates         11.0 / 15.6   22.1 / 18.7   slices 10 to 25 ps early once routed
5     the same, with a trim on extracted wires by         10.9 / 8.4    19.8 / 17.5   at FF the top's registers, on LVT paths,
      threshold voltage                                                               19 ps later than the core's
9     RVT trunk below an SLVT root                        30.4 / 16.3   24.9 / 19.5   coarse trims overshot by 20 ps
11    sizing of taps and delay cells over all three       18.1 / 12.3   22.5 / 13.2   the routed trim by threshold voltage
      threshold voltages                                                              alone could not slow the slices
13    routed trim adds and sizes delay cells, routes      13.8 / 7.8    14.2 / 5.0    every level within 7 ps of the core's
      them, then sets threshold voltages
===== =================================================== ============= ============= ==========================================

Three causes were found. A trunk stage costs about 35 ps of cell delay at SS
against some 4 ps for 50 um of its wide wire, so a trunk of short stages
makes every level late; stages are about 100 um long. The ratio of FF to SS
delay is about 0.55 for RVT cells and the partitions' trees, 0.60 for LVT
and 0.63 for SLVT, so an LVT trunk put the top's registers 19 ps later at FF
than the core's registers at one level at SS; the trunk below its root is
RVT. The tree stage's estimates put the slices' pin taps up to 15 ps
earlier than a session of the same database outside the flow, whose figures
matched the extracted wires within 3 ps, so the slices came out late once
routed; the repair stage trims again on extracted wires, where it can also
add delay cells. The cause, the trunk rule's width priced in the tree stage
alone, is in record Trunk Wire Estimates at the Taps.

4. Results
==========

The sign-off build of ``3915172`` and two builds that differ from it by one
change each were measured by ``make measure-flat``. All three used the
partitions of the sign-off build. The spreads are the largest difference
between two levels' means, and the top's registers are the mean of its own
registers on ``clk`` at SS (ps, no derates).

=================================== ========== ========== ========== ========== ========== =========
Build                               ``clk`` SS ``clk`` FF ring SS    ring FF    Top's      Overflow
                                                                                registers
=================================== ========== ========== ========== ========== ========== =========
release 1.1, tree builder           10.9       4.3        5.8        5.3        564.3      1 track
sign-off build, aligned M7 grid     14.5       16.3       16.1       7.9        486.5      0
10.8 um M7 grid                     6.7        13.6       7.3        6.3        483.5      1 track
aligned grid, density 0.78          10.5       14.9       8.8        8.0        488.1      0
=================================== ========== ========== ========== ========== ========== =========

Each build keeps its levels within the 20 ps of section 10.3 of the
Paisley-SSW Design Specification at both corners, and the top's registers
clock about 78 ps earlier than with the tree builder. A fourth build, with
the router's seed changed, repeated the 10.8 um build to the last figure
and is not counted. Skew over the registers of all six instances was 47.3
ps at SS and 33.0 ps at FF before, and is 52.1 ps and 45.4 ps in the
sign-off build. Most of it lies inside the partitions' own trees (37.6 ps
in a slice at SS), and the rest is the spread of the levels.

5. Not Done
===========

Only the sign-off build went through sign-off. The cause of the tree
stage's pessimism at the slice pins was not found, and the routed trim
works round it. The trim does not balance the top's registers against each
other beyond what the tree builder gives below each tap.
