.. ============================================================================
.. hold_buffers.rst : where the hold buffers of the routed levels come from
.. ============================================================================

===================================
Hold Buffers of the Routed Levels
===================================

1. Count by Class
=================

The routed layouts of commit ``dcd59fc`` carry 1,932 hold buffers in a slice,
5,077 in the core and 5,573 in the top, or 18,378 in the whole block with its
four slices. That is 10.2% of the slice's cells, 9.8% of the core's and 27.0%
of the top's, and more than half of the top's growth from 10,209 cells to
20,665. The two main repairs logged 5,088 in the core and 5,570 in the top.
The core's log names three more single buffers and later repairs removed 14,
and the top's database holds 3 more than its log names.

``scripts/hold_buffers.tcl`` reads a level's routed database with its SPEF,
both modes and both hold corners, and finds each chain of hold buffers
(``hold*`` instances, each checked to be a buffer). It walks forward to the
ends and back to the starts, times every path through the chain's head, and
classes the chain by the path that needs its buffers most. The first class
of the table below that fits is taken, so a path from a lockup latch to a
partition pin counts as scan. Buffers and chains per class are listed below.

======================================= ============= ============= ============= ==========
Class                                   Slice         Core          Top           Block
======================================= ============= ============= ============= ==========
scan shift (SI pin or lockup latch)     1,072 / 1,068 2,943 / 2,835 975 / 841     8,206
SRAM inputs                             111 / 81      none          none          444
top ports                               none          none          1,678 / 1,222 1,678
partition boundary                      555 / 382     1,853 / 1,111 1,932 / 633   6,005
ring domain or crossing                 194 / 52      156 / 23      702 / 101     1,634
register to register                    none          125 / 80      286 / 262     411
**total**                               1,932 / 1,583 5,077 / 4,049 5,573 / 3,059 18,378
======================================= ============= ============= ============= ==========

The block column counts the slice four times. Every chain lay on a timed
path and fell in a class, so all three runs ended with ``pass``.

2. Slack Without the Buffers
============================

Each chain's slack was taken again with its hold buffers' cell delays
removed, in the scene where that is least. The table below gives the least
and the median of these figures per class, with the scene that binds most
chains. A figure above the repair's margin (15 ps in the slice and top,
10 ps in the core) marks buffers that the extracted layout doesn't need.

======================================= =============== =============== =============== ===========
Class                                   Slice (ps)      Core (ps)       Top (ps)        Binds in
======================================= =============== =============== =============== ===========
scan shift                              -3.9 / +10.0    -16.2 / +6.8    -44.1 / +10.9   FF
SRAM inputs                             -17.5 / +10.7                                   func FF
top ports                                                               -57.6 / +9.5    shift FF
partition boundary                      -26.9 / +9.0    -47.6 / -4.3    +14.7 / +39.0   FF, shift SS
ring domain or crossing                 -38.3 / -12.7   -102.8 / -72.0  -39.9 / -22.1   shift
register to register                                    -2.4 / +4.0     +8.6 / +28.0    FF
======================================= =============== =============== =============== ===========

3. Causes
=========

3.1 Scan hops between clock leaves
----------------------------------

The scan class is nearly all flop to flop, from ``QN`` straight to the next
``SI``. No hop between two flops on one clock leaf net has a hold buffer
(none of 972 in the slice, 1 of 3,788 in the core, none of 1,503 in the
top). Of the hops between leaves, 28%, 39% and 31% are buffered, and the
capture flop sits a median 22 to 40 ps later in the tree than the launching
one. The chain order doesn't jump far, since the buffered hops are a median
1.1 to 2.5 um long. A typical hop runs between two route table entries
behind their own clock gates:

.. code-block:: text

    2.7  101.5 ^ g_port[2]...g_entry[22].id[2]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
   40.9  142.3 v g_port[2]...g_entry[22].id[2]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
   16.4  158.9 v hold3006/Y (BUFx2_ASAP7_75t_R)
    3.4  121.1 ^ g_port[2]...g_entry[23].id[2]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
         28.2   slack (MET)

Without the buffer the slack is +11.8 ps, which fails only the 15 ps margin.
The median scan chain would keep +7 to +11 ps without its buffers.

3.2 Hold margin
---------------

The repairs aim at 15 ps (10 ps in the core) on top of the constraints' 8 ps
uncertainty. The script estimates, from each chain's slack without buffers
and its delay per buffer, the count at a lower margin. At 5 ps it gives 479
buffers in a slice against 1,782 at 15 ps, 2,123 in the core against 4,521
at 10 ps, and 633 in the top against 2,134. The margin is thus the largest
single cost, mostly through the scan class. Section 4 shows how a rerun at
5 ps compares.

3.3 Repair on estimated wires at the top
----------------------------------------

By the extracted layout the top needs about 2,134 hold buffers at its 15 ps
margin, yet it holds 5,573. Its boundary class, from the core's ``egr_data``
pins to the egress registers, keeps at least +14.7 ps without any buffer.
The repairs after the tree and after global routing time the top's tree on
estimated wires, and those estimates place the top's registers about 27 ps
later than extraction does, while the partitions' clock pins near the root
move little. The mean clock arrivals at FF, midway between early and late,
are listed below. The estimates were read in the flow's own step, run again
with a reporting hook ahead of its repair, and the extracted figures on the
routed layout.

=========================== ==================== ============= ==================
Pins                        Global route         Extracted     Placement estimate
                            estimate (ps)        (ps)          with the extraction
                                                               rules (ps)
=========================== ==================== ============= ==================
3,344 egress registers      288.0                261.0         256.8
``u_core/clk``              100.7                92.0          88.8
=========================== ==================== ============= ==================

Before the repair after global routing, the flow's own timing showed 257
endpoints from ``u_core/egr_data`` under the margin, for example:

.. code-block:: text

    5.4   94.1 ^ u_core/clk (ssw_core)
  232.8  326.9 v u_core/egr_data[505] (ssw_core)
    1.9  320.6 ^ g_egress[15].u_egress.g_entry[0].entry[25]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
          4.9   slack (MET)

The extracted layout gives this path +22.2 ps once its three buffers are
taken out. With the router's estimates set from the platform's extraction
rules, no boundary endpoint was under the margin before that repair, yet the
repair still added 1,016 boundary buffers, on paths that keep a median
+30.1 ps without them (section 4). The repair thus also pads paths that its
own timing shows passing.

3.4 Functional paths timed in shift
-----------------------------------

The scan flops' D arcs carry no condition on ``SE``, so the shift mode times
every path into a D pin as well as the scan paths. The ring class is made
of such paths. The ring node's held address and data (``held_addr``,
``held_wdata``) reach ``cfg_addr`` and ``cfg_wdata`` on the main tree, which
under ``scan_clk`` is one clock with the shorter ring tree:

.. code-block:: text

   0.8   50.2 ^ u_ring_node.held_addr[13]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
   1.1  118.9 ^ u_ring_node.cfg_addr[13]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
         44.6   slack (MET)

The four buffers on this slice path give 65.6 ps, and without them it misses
by 21.0 ps. The median skew in this class is 68 ps in the slice, 184 ps in
the core and 78 ps in the top. The same ring tree sits some 70 to 100 ps
ahead of the mean arrival that the shift budgets of ``ring_out_data`` count
from, which adds five or six buffers to each of those ports. Neither kind of
path carries data in shift. Capture with ``test_mode`` at 1 and ``scan_en``
at 0 is not a timed mode (section 2.2 of the Paisley-SSW Design
Specification), and the tester holds the functional ports still while it
shifts.

3.5 Partition boundaries and top ports
--------------------------------------

The boundary budgets of section 10.3 of the specification ask each output
to hold 40 ps after the mean clock arrival and let each input change 10 ps
after it, derived at FF with 10 ps for OCV. The slice's outputs need a
buffer where the launching register's early arrival lies some 20 ps before
the reference register's late one. The core's inputs miss at SS, where its
input registers are clocked about 50 ps after the reference register and an
input path gets no reconvergence credit for the common trunk (13.3 ps on the
path below, which misses by 28.8 ps without its two buffers):

.. code-block:: text

   10.0  318.1 v input external delay
   37.0  357.7 v hold9891/Y (BUFx4_ASAP7_75t_R)
   36.4  394.1 v hold9892/Y (BUFx4_ASAP7_75t_R)
    1.2  359.1 ^ g_input[13].u_input.in_dest[12]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    0.0  367.1   clock reconvergence pessimism
          44.6   slack (MET)

At the top, most buffers on ``m_axis_tready`` (736) and on the ``s_axis``
inputs to the slice pins (617) bind in shift, with a minimum delay of 0 on
every port. Their median slack without buffers is +18 and +7 ps at shift FF.

3.6 SRAM inputs and corners
---------------------------

The SRAM inputs take 111 buffers in a slice, against the estimate of about
460 in section 4.9 of the specification, because most driven inputs already
pass logic. Their remaining need comes from the 55 ps hold of the derated
typical view.

With both corners loaded in one session, as in the flow's repairs, the
fast-corner slack of boundary and port chains moves by a few picoseconds, 12
ps at most, through the register that the port budgets take as reference. The
constraints hold no generated or divided clock. A second run of the script
with the fast corner alone gave estimated counts at 15 ps within 1% of the
two-corner run, so this is not a cause here.

4. Trial Layouts
================

The clock tree, routing and finishing steps were run again from each level's
placed database of the same layouts, with only the changes named below. The
margin was set on make's command line, and the calibrated estimates came from
one line ahead of the post-tree and pre-route hooks. A rerun of the top as it
stands gave exactly its 2,806 and 2,764 buffers of the two repairs. Slack is
the worst of both modes at FF and SS for hold and func at SS for setup, taken
on the flow's own extraction, one corner and one mode a session. No sign-off
was run on these layouts. The results are listed below.

========== ======================================= ============ =========== ========= ==========
Level      Change                                  Hold buffers Cells       Hold (ps) Setup (ps)
========== ======================================= ============ =========== ========= ==========
slice      none (layout of ``dcd59fc``)            1,932        18,998      +11.3     +11.9
slice      margin 5 ps                             1,078        18,144      +4.5      +19.9
top        none (layout of ``dcd59fc``)            5,573        20,665      +5.7      +4.9
top        estimates set from extraction rules     4,686        19,641      +9.7      +3.7
top        margin 5 ps                             4,242        19,370      **-1.1**  +4.2
top        both                                    3,215        18,161      +0.4      +55.8
========== ======================================= ============ =========== ========= ==========

The margin of 5 ps alone left the top 1.1 ps short in shift at FF, since its
repair still works on estimates that differ from extraction. With both
changes the top holds 2,358 fewer buffers and meets with 0.4 ps. Its
register to register class then holds 784 buffers on paths that keep a
median +31.7 ps without them, so the repair still pads passing paths there.

5. Proposed Fixes
=================

The changes below act at the causes of section 3, ranked by the buffers that
they save in the whole block. The estimates come from the script's model on
the extracted layouts and overlap where classes overlap.

===== =============================================== ================ ============== ==============================
Rank  Change                                          Classes          Estimated      Measured
                                                                       saving
===== =============================================== ================ ============== ==============================
1     Hold margin of 5 ps at every level, once the    scan, register   about 9,100    slice 854 (3,416 for four),
      repair's estimates follow extraction            to register,                    top 2,358 with rank 3
                                                      boundary
2     Scan chains stitched again after the tree,      scan             up to 8,200,   slice 65, core 1,865 (scan
      each leaf's flops in a row and the leaves                        1,300 after    class 202 and 2,318), section 8
      taken from late to early arrival                                 rank 1
3     Top's hold repaired on extracted wires, with    all at the top   about 3,400    887 from the estimates alone
      estimates set from the extraction rules
4     Shift hold kept to scan paths, with D pins      ring, ports,     about 1,200,   not tried
      and functional ports false in the shift         boundary         the ring class
      constraints and the sign-off's shift port                        of 1,634 with
      budgets                                                          it
5     SRAM views characterized at each corner         SRAM             up to 444      not tried
6     Boundary registers kept near each partition's   boundary         not estimated  not tried
      mean arrival at SS, or the boundary split
      derived at SS as well
===== =============================================== ================ ============== ==============================

Rank 3 should come first in practice, because a lower margin is only safe
once the repair's timing agrees with extraction. Rank 4 must change the
partitions' and the top's shift constraints together with the sign-off's
shift port entries and the shift minimums of section 10.3 of the
specification, or the sign-off would still time those paths.

6. Changes Made
===============

Ranks 1 and 3 were taken into the flow. The slice and the top repair hold to
5 ps beyond the 8 ps uncertainty, and the flow's repairs read the router's
wire estimates calibrated to the extraction rules (a hook of the router's
in ``tools/``). The core keeps 10 ps: at 5 ps its final global route ended one
track over on one gcell edge, where its flow stops. The top's clock balance
(record Clock Balance Between Levels) changed its trees at the same time. The
counts of the layouts of this sign-off build, classed by the same script, are
listed below against those of ``dcd59fc``.

========== ======== ======== =============================================
Level      Before   After    After, by class
========== ======== ======== =============================================
slice      1,932    1,043    scan 288, boundary 523, ring 149, SRAM 83
core       5,077    5,182    scan 3,004, boundary 1,995, ring 161, other 22
top        5,573    4,921    ports 2,092, register to register 1,177,
                             ring 747, scan 596, boundary 309
block      18,378   14,275   the slice four times
========== ======== ======== =============================================

The slice lost 46% of its buffers and the top 12%. The top's boundary class
fell from 1,932 to 309, since its repair no longer pads the core's outputs.
Its port class grew from 1,678 to 2,092, most of it binding in shift at FF
(898 chains), where every port has a minimum delay of 0. A layout of the top
whose test clock muxes the tree builder had copied held 4,403; the muxes are
now kept as placed (record Clock Balance Between Levels), and the ring class
came back with them. The core is unchanged. Its scan class (3,004) is what
rank 2 would remove.

7. Method and Limits
====================

The script runs in the router on one level, with the variables listed below.
Each run took 10 to 30 s on two threads.

==================== ===========================================================
Variable             Value
==================== ===========================================================
``HOLD_LEVEL``       level name
``HOLD_ODB``         ``build/LEVEL/flow/results/asap7/LEVEL/base/6_final.odb``
``HOLD_SPEF``        ``build/LEVEL/final/LEVEL.spef``
``HOLD_SDCS``        ``func constraints/LEVEL.func.sdc shift constraints/LEVEL.shift.sdc``
``HOLD_VIEWS``       top only, ``build/ssw_slice/views/ssw_slice`` and
                     ``build/ssw_core/views/ssw_core``
``HOLD_OUT``         folder for ``chains.tsv`` and ``paths.rpt``
``HOLD_CORNERS``     ``fast slow`` unless set, ``fast`` for section 3.6
``PLATFORM_DIR``     the ASAP7 platform of the stock flow
==================== ===========================================================

The slack without buffers removes the buffers' cell delays and keeps the
wires, so it is close but not exact. The estimated counts assume each chain
keeps its present delay per buffer, and they undercount what the repair
inserts on estimated wires (section 4). The script was seen to fail on a
missing SPEF, on instance names that matched logic cells (unknown master)
and on a copy of the slice database with one hold buffer's output cut
(untimed and unclassified chain). Ranks 4, 5 and 6 were not tried, and no
trial layout of sections 4 and 8 went through sign-off. Section 8 reports
rank 2.

8. Scan Chains Stitched Again After the Tree
============================================

8.1 Method
----------

The slice and the core stitch their chains a second time, in the post-tree
hook ahead of the post-tree repair (``flow/scripts/scan_restitch.tcl``, run
where a level's settings set ``SCAN_RESTITCH``). Each chain keeps its cells,
its ``scan_in`` and ``scan_out`` ends, its last cell, which drives
``scan_out`` in function, its ring segment with both lockup latches, and
each synchronizer's two stages in a row. Only the order changes. The flops
of one clock leaf net follow one another, nearest first, and the ring
segment goes in as one piece on the leaf of its entry latch. Two buffers that
repair had put on single scan hops of the slice at placement go with their
hops. The script stops the flow on a chain that it can't trace, that
changes its cells or that no longer traces as re-stitched.

Leaves are taken in the stitch's sweep of the chain's band, east through its
lower half and back west through its upper half. A leaf up to 10 um ahead of
its turn may go first when the hop to it adds less hold skew. The first leaf
in reach that adds 10 ps or less is taken, else the one in reach that adds
least. The skew that a hop adds is read at FF as the late arrival of the
capturing leaf less the early arrival of the launching one, less the spread
between late and early arrival of the deepest clock net that both share,
which the timer credits back as common path. Hops within one leaf keep
about 25 ps of hold slack at FF before the post-tree repair, so 10 ps of
added skew leaves the margin.

A first version took the leaves from late to early mean arrival over the
whole band, the nearest within 5 ps of the latest left. On the slice it gave
29 scan buffers and 1,299 in all. On the core it left hops of up to 238 um
across the block, the worst setup slack before repair fell from -134 ps to
-434 ps, and the post-tree repair ended 6.1 ps short of setup, so the sweep
replaced it. The sweep's longest hop in the core is 60 um.

8.2 Counts by Class
-------------------

The counts below come from ``scripts/hold_buffers.tcl`` on each routed layout
with its SPEF, at FF and SS in both modes. The layouts before are those of
release 1.1 (``a12dfd7``). The new runs placed both levels again and came to
the same placed databases, byte for byte, so the layouts part at the clock
tree.

======================================= ============= ============= ============= =============
Class                                   Slice before  Slice after   Core before   Core after
======================================= ============= ============= ============= =============
scan shift (SI pin or lockup latch)     210           8             3,187         869
SRAM inputs                             140           158           none          none
partition boundary                      685           789           2,684         3,084
ring domain or crossing                 281           300           163           165
register to register                    9             5             25            76
**total**                               1,325         1,260         6,059         4,194
cells                                   18,367        18,297        53,815        52,433
======================================= ============= ============= ============= =============

The same script counts the scan hops from flop to flop as listed below. No
hop within a leaf carries a hold buffer, before or after.

================================ ============= ============= ============= =============
Scan hops                        Slice before  Slice after   Core before   Core after
================================ ============= ============= ============= =============
within one leaf                  1,233         4,527         3,535         9,234
between leaves                   3,599         306           7,500         1,704
between leaves, buffered         210           8             3,112         848
================================ ============= ============= ============= =============

The scan class fell by 96% in the slice and 73% in the core. The core's
remaining scan buffers lie on hops between leaves with a median length of
2.2 um, and those hops keep a median 10.6 ps without their buffers, about the
core's 10 ps margin.

The boundary class grew by 104 buffers in the slice and 400 in the core,
with no change in need. The core's 1,283 boundary endpoints common to both
layouts keep a median 1.2 ps less slack without buffers in function at FF
and 1.4 ps more in shift at SS, and the buffer delay on them rose by 4%
(54.9 to 57.3 ns in sum) while their count rose by 16%, so the repairs met
the same need with smaller buffers. The core's register to register class
grew by 51 buffers, 47 of them on 46 endpoints that had none, 34 of those
being stream ID registers in ``u_status``. These keep 10.9 to 23.0 ps
without buffers (median 16.5 ps), above the margin, so the repairs padded
them on their wire estimates.

8.3 Timing and Wire
-------------------

Slack was read by sign-off's slack and electrical groups on each final
layout (``--only slack,electrical``), both of which passed. Setup is the
worst at SS in function, and hold the worst of both modes at FF. The
figures before are those of release 1.1.

========== =========== =========== ========== ==========
Level      Setup SS    Setup SS    Hold       Hold
           before (ps) after (ps)  before     after
                                   (ps)       (ps)
========== =========== =========== ========== ==========
slice      +30.1       +19.3       +7.8       +9.0
core       +10.0       +3.9        +8.9       +10.3
========== =========== =========== ========== ==========

Neither worst setup path is a scan path. The slice's runs from an SRAM's
read data to its check register, whose SRAM view is typical only, and the
core's from ``ing_data[329]`` to an input register. The repair stage found
nothing to repair at the slice. At the core it started from 7 failing
checks, 2 setup endpoints 5.4 ps short of the flow's 10 ps setup margin and
5 hold checks at most 3.6 ps short of the hold margin, and cleared them in
one round. The repair of release 1.1 had left 3 setup endpoints 4.3 ps
short. The core's final global route ended with no gcell edge over
capacity, where release 1.1 had 2.

The hop lengths below are measured from cell centre to cell centre as the
script reports them, and the total routed wire is that of the detailed
router.

========== ================ ================ ================ ================
Level      Scan hops before Scan hops after  Routed wire      Routed wire
           (um)             (um)             before (um)      after (um)
========== ================ ================ ================ ================
slice      17,551           11,617           132,493          126,596
core       16,788           28,392           539,826          550,281
========== ================ ================ ================ ================

In the slice the order by leaf also shortened the hops. In the core the
leaves of one band lie interleaved, so a leaf's flops in a row skip over
those of others. The scan wire grew by 69% there, and the routed wire by
1.9%.

8.4 Checks
----------

The scan shift of both routed netlists passed (``make scan-shift-LEVEL
SCAN_STAGE=6_final``), and every chain shifted with no wrong bit at the
lengths of the first stitch. The post-tree and final netlists of both levels are
equivalent to the RTL (``make eq-place-LEVEL PLACED_STAGE=4_cts`` and
``6_final``). That proof holds ``scan_en`` at 0, so the chains themselves are
covered by the shift alone. The floorplan check passed at ``3_place`` and on
each post-tree database written straight after the re-stitch, with every
chain whole. On ``4_cts`` and later it fails in release 1.1 as well as now,
because the repairs put inverter pairs on some scan hops (8 in the slice
and 100 in the core of release 1.1, 6 and 197 now), which its chain walk
doesn't follow. The shift follows them. The script's own stop was seen on a copy of the
slice's post-tree database with one hop cut.

The top was not laid out again with the new partitions, so its views,
flat timing and hold counts are those of release 1.1. The whole sign-off of
the two levels was not run.

9. The Block With Placed Clock Trunks
=====================================

The sign-off build of ``3915172`` carries the re-stitched chains of section
8 in the slice and the core, the core's column gaps (record Core Congestion
and Clock Pins, section 8) and the top's placed clock trunks (record Placed
Clock Trunks). Its buffers, classed by ``scripts/hold_buffers.tcl`` on the
routed layouts with their SPEF, are listed below against release 1.1. The
repair stage's own pads (``hold_pad_*``) are not classed by the script and
are counted apart. The block counts the slice four times.

======================================= ============= ============= ============= =================
Class                                   Slice         Core          Top           Block
======================================= ============= ============= ============= =================
scan shift (SI pin or lockup latch)     210 / 8       3,187 / 604   728 / 333     4,755 / 969
SRAM inputs                             140 / 158     none          none          560 / 632
top ports                               none          none          1,251 / 624   1,251 / 624
partition boundary                      685 / 789     2,684 / 2,999 217 / 313     5,641 / 6,468
ring domain or crossing                 281 / 300     163 / 160     836 / 734     2,123 / 2,094
register to register                    9 / 5         25 / 127      434 / 201     495 / 348
repair stage pads                       0 / 0         0 / 6         422 / 404     422 / 410
**total**                               1,325 / 1,260 6,059 / 3,896 3,888 / 2,609 15,247 / 11,545
======================================= ============= ============= ============= =================

The block holds 3,702 fewer buffers, 24% fewer, short of the 10,000 aimed
at. The scan class fell by 80%, through the re-stitch. At the top the port
class halved and the register to register class fell by 54%. The top's own
registers now span 29.1 ps at SS and 26.9 ps at FF on ``clk``, against 33.9
ps and 33.0 ps before, on short trees below the taps, and the trunks share
nothing but the port buffer, the multiplexer and the root, so a path
between two levels meets OCV on most of its clock path as before. The causes of the classes that remain
are listed below.

======================================= ===================================================================
Class                                   Cause
======================================= ===================================================================
partition boundary                      the budgets' minimum delays (section 10.3 of the Paisley-SSW Design
                                        Specification), repaired with the core's 10 ps margin, which it
                                        keeps because at 5 ps its final global route ended one track over
ring domain or crossing                 functional paths between the ring and main trees timed in shift
                                        (section 3.4), rank 4 of section 5, not tried
top ports                               every port's minimum delay of 0 in shift at FF
scan shift                              hops between clock leaves that keep about 10 ps without buffers,
                                        against the core's 10 ps margin
SRAM inputs                             the 55 ps hold of the derated typical view (section 3.6)
repair stage pads                       the top's 12 ps guard on the mean-arrival register, which was not
                                        examined again on the new trunks
======================================= ===================================================================

10. The Block at 833.3 ps
=========================

The release build of ``98af2a9`` (1,200 MHz) was classed by
``scripts/hold_buffers.tcl`` on the routed layouts with their SPEF, on a
working build whose DEFs equal the release build's byte for byte. The
repair stage's pads are counted apart, as in section 9: two in the core and
159 in the top (153 RVT, four LVT and two SLVT ``BUFx2``). The first figure
of each pair is release 1.2 (section 9), the second the build at 833.3 ps;
the block counts the slice four times.

======================================= ============= ============= ============= =================
Class                                   Slice         Core          Top           Block
======================================= ============= ============= ============= =================
scan shift (SI pin or lockup latch)     8 / 17        604 / 520     333 / 395     969 / 983
SRAM inputs                             158 / 163     none          none          632 / 652
top ports                               none          none          624 / 295     624 / 295
partition boundary                      789 / 800     2,999 / 3,073 313 / 118     6,468 / 6,391
ring domain or crossing                 300 / 317     160 / 157     734 / 703     2,094 / 2,128
register to register                    5 / 11        127 / 73      201 / 1       348 / 118
repair stage pads                       0 / 0         6 / 2         404 / 159     410 / 161
**total**                               1,260 / 1,308 3,896 / 3,825 2,609 / 1,671 11,545 / 10,728
======================================= ============= ============= ============= =================

The block holds 817 fewer buffers and pads than release 1.2, 10,728 against
the 10,000 aimed at. The top lost most: its port class fell from 624 to
295, its register to register class from 201 to one, and the repair
stage's pads from 404 to 159 once its guard was kept to port paths (record
Repair Stage on the Routed Layout, section 7). The top's RTL (the
restructured egress buffer of Paisley-SSW Design Specification, section
10.4), its tree settings and the period all changed between the two
builds, and the other changes of the top's classes were not traced to one
of them. The partitions' classes moved by at most 84 buffers. The causes of
section 9 stand for the classes that remain, with the repair stage's pads
now only at port paths under the 12 ps guard.
