.. ============================================================================
.. clock_balance.rst : clock arrival of the levels, cause and fixes
.. ============================================================================

============================
Clock Balance Between Levels
============================

1. Failure
==========

The measurements of the first pass (``make measure`` on the layouts of
``dcd59fc``) put the levels' mean ``clk`` arrivals 42.8 ps apart at SS,
against the 20 ps that the boundary budgets allow (section 10.3 of the
Paisley-SSW Design Specification), and the ``ring_clk`` means 37.9 ps apart.
Flat timing then found the core's ``egr_data`` outputs up to 9.6 ps short of
their hold budget at FF.

2. Cause
========

The core's clock pins stood at the west end of its 265.6 um outline, so its
tree spanned the whole width from one end. Its mean insertion at SS was 331.9
ps against 209.1 ps in a slice (late arrivals with the constraints' derates,
from the views' sessions). The top's tree gives each partition's clock pin the
arrival of a top register and cannot clock the core's pin early enough to make
up 123 ps, so the core's registers came last.

The trial layouts of the top also showed that the top's own tree is fragile.
The test clock muxes at the tree's root were cloned in every trial from
``top_ir_t3`` on until they were kept as placed (``top_balance_t10``), and in
two of them (``top_ir_t3``, ``top_balance_t5``) the clones split the tree so
that the scan entry lockups and reset registers in the channel were clocked up
to 115 ps after the top's other registers, a skew of 108 to 181 ps within the
top. The clones come from the tree builder; the other trials, with the same
clones, kept the top's skew at 28 to 39 ps.

3. Fixes
========

* The core's ``clk`` and ``ring_clk`` pins stand at the middle of its north
  edge, between the egress pins of ports 7 and 8 (record Core Congestion and
  Clock Pins). Its mean insertion at SS fell to 292.9 ps on ``clk`` and 117.1
  ps on ``ring_clk`` (160.3 ps before).
* Each partition view comes with its mean insertion per clock, and after the
  tree the top delays each partition's clock pin with buffers until the pin's
  arrival plus that insertion meets the latest level's mean at SS
  (``flow/scripts/cts_balance.tcl``). Of the buffer sizes tried at the pin,
  the one that lands nearest the target is kept, and none where none helps.
* Timing repair is kept from cloning gates at the top (``SKIP_GATE_CLONING``),
  and the test clock muxes are kept as placed ahead of the tree
  (``flow/scripts/cts_pre.tcl``), so the tree builder makes no copies of them
  either.

4. Results
==========

The tree stage's own report of the balance on the last build (``4_1_cts.log``
of the top) is below. Each slice's ``clk`` pin took one buffer and the core's
none.

.. code-block:: text

   balance: clk top registers 536.8 ps, target 536.8 ps
   balance: clk u_core/clk level mean 532.2 -> 532.2 ps with 0 buffers
   balance: clk u_slice0/clk level mean 512.0 -> 536.7 ps with 1 buffers

``make measure`` on the routed layouts of the sign-off build gives the
levels' means below (ps, propagated clocks on extracted wires, no derates).

========== ========= ========= =========== ===========
Level      clk, SS   clk, FF   ring, SS    ring, FF
========== ========= ========= =========== ===========
top        505.1     274.4     385.5       211.6
core       526.5     295.5     430.0       236.5
slice 0    525.0     282.9     414.4       230.5
slice 1    523.7     278.9     419.1       234.9
slice 2    528.7     281.6     419.7       231.4
slice 3    515.5     279.4     414.3       232.1
spread     23.6      21.0      44.5        24.9
before     42.8      16.9      37.9
========== ========= ========= =========== ===========

The five partitions now lie within 13.2 ps of each other on ``clk`` at SS
and within 15.7 ps on ``ring_clk``, against 123 ps of difference in their own
insertions. The top's own registers come 10 to 24 ps before them on ``clk``
and 29 to 45 ps before them on ``ring_clk``, although the tree stage's
estimates put them level. The balance made on estimated wires is therefore not
enough, and the spread between levels still misses the 20 ps at both corners.
A further attempt would trim the balance on the routed database, in the
repair stage that already times it on extracted wires, or delay the top's own
registers where they lead; neither was tried.

The first sign-off build of the top, made before the clock muxes were kept
(its clones split the ring tree), gave 24.9 ps on ``clk`` at SS but missed
flat hold in shift by 82.1 ps, because in shift each copy of the ring mux
took ``scan_clk`` over a wire of its own and the ring tree's levels lay 72 ps
apart. With the muxes kept, flat
hold in shift passes (+21.6 ps at SS, +7.5 ps at FF, ``make flat-timing``).

5. Balance Timed Flat
=====================

The figures of section 4 were composed: each partition's own mean insertion,
timed alone with the driving cell of its constraints on the clock port, was
added to the top's arrival at the partition's pin. The top's arrival already
holds the top's driver of that pin, so the composition counted a driver twice
and put the partitions 10 to 28 ps late. ``make measure`` now reads the
levels' means from one flat session of the routed netlists and SPEF, with
the registers that the port budgets count from. On the same layouts of
``108d2e6`` it gives the spreads below (ps).

=============== ========= =========
Clock           SS        FF
=============== ========= =========
``clk``         13.7      17.4
``ring_clk``    17.8      17.4
``scan_clk``    16.8      20.2
=============== ========= =========

In flat timing the top's own registers lie 7 ps before the whole block's
mean at both corners, and the core comes last at FF (291.7 ps against 274.4
ps for the top), because the long wire to its clock pin scales less between
the corners than the cells do.

6. Edge Rate at the Partition Pins
==================================

The partitions were then rebuilt with 10 ps more hold at their ports
(record Flat Timing of the Closure Pass), and the tops laid out on them came
out far apart. The first, in the clean build of ``4515925``, had one crossing
of the core, with a double-spaced clock wire, routed round the core's east
end (208 um for 58 um between its pins), and its own registers spread over
103 ps. Two trials without that detour, with and without a 10 ps margin on
the top's inputs, gave the spreads below.

================== ================================ ======= ======= ======= ======= ======= =======
Trial              Balance                          clk SS  clk FF  ring SS ring FF scan SS scan FF
================== ================================ ======= ======= ======= ======= ======= =======
``top_margin_t1``  mean insertion, input margin     20.7    10.5    19.1    22.0    21.8    11.9
``top_margin_t2``  mean insertion                   28.9    14.7    20.1    15.8    31.2    16.4
``top_slew_t1``    at the pin's edge, input margin  9.0     13.5    21.6    22.7    8.8     13.7
``top_slew_t2``    at the pin's edge                12.8    11.0    13.8    14.7    15.5    13.4
================== ================================ ======= ======= ======= ======= ======= =======

The cause was in the balance. The balance buffers were mostly BUFx3 cells
and gave the slices' clock pins edges of up to 50 ps, while a view's mean
insertion holds for a sharp edge. The view's own clock tree path grows with
the edge at the pin (slice ``clk``: 217.1 ps at 0 ps, 224.4 ps at 20 ps and
242.5 ps at 80 ps, slow view), so a slice behind a small buffer came 10 to
17 ps later than the balance had counted. The balance now adds that growth,
read from the view's Liberty at the pin's transition, to the mean insertion
(``flow/scripts/cts_balance.tcl``). With it every clock met the 20 ps in the
trial without the input margin (``top_slew_t2``), which also passed flat
setup and hold at both corners in both modes. With the margin
(``top_slew_t1``) flat hold missed by up to 3.0 ps, so the margin was
dropped.

The sign-off build (record Sign-off from a Clean Checkout) came out as
below. The tree stage's own report of the balance, from ``4_1_cts.log`` of
the top, is followed by the levels' means that ``make measure`` read flat on
the routed layouts (ps, no derates).

.. code-block:: text

   balance: clk top registers 530.0 ps, target 543.0 ps
   balance: clk u_core/clk level mean 543.0 -> 543.0 ps with 0 buffers
   balance: clk u_slice0/clk level mean 509.3 -> 537.7 ps with 1 buffers
   balance: ring_clk top registers 440.1 ps, target 444.6 ps
   balance: ring_clk u_slice3/ring_clk level mean 444.6 -> 444.6 ps with 0 buffers

========== ========= ========= =========== =========== ============ ============
Level      clk, SS   clk, FF   ring, SS    ring, FF    scan, SS     scan, FF
========== ========= ========= =========== =========== ============ ============
top        498.3     276.6     411.1       227.6       487.6        271.3
core       507.8     283.4     407.0       225.4       501.1        280.3
slice 0    506.8     276.6     409.4       233.7       498.7        273.1
slice 1    513.5     283.2     408.5       227.8       505.3        279.3
slice 2    507.0     284.5     406.6       228.9       498.8        280.7
slice 3    506.6     281.9     410.7       230.7       498.6        278.2
spread     15.2      7.9       4.6         8.3         17.6         9.4
========== ========= ========= =========== =========== ============ ============

Every clock meets the 20 ps at both corners, and the measurement check passes.
The balance still cannot delay the top's own registers, which the tree
stage left 13 ps under the target here. In the second clean build
(a trial commit that was not landed) they stood 15 ps under it, and the levels' means
came out 27.3 ps apart on ``clk`` at SS. Delaying the top's own registers
where they lie under the target is the next step, and was not tried.

7. Balance to the Top's Own Registers
=====================================

The balance now aims at the mean arrival of the top's own registers, which
it recomputes in each pass, because a partition pin's load on the tree also
moves the top's registers. A pin whose level lies over that mean is first
taken one or two stages up the tree, by removing the leaf buffer that drives
only that pin. Each pin then gets buffers up to the target, and the buffers
of its branch, with the tree's own buffer ahead of them, are sized to land
nearest it within a 45 ps edge at the pin. The passes end when every level
lies within 2 ps of the target, or after three. The tree stage of the clean
builds of ``626796d`` and ``32e6443``, which differ only in the top's repair
stage, reported the balance as below (SS with the constraints'
derates, placement estimates).

.. code-block:: text

   balance: clk pass 1, top registers 595.3 ps, levels within 2.3 ps of the target 595.3 ps
   balance: u_slice0/ring_clk taken off clkbuf_leaf_0__05592_ onto clknet_3_0__f__05592_
   balance: ring_clk pass 1, top registers 398.2 ps, levels within 12.2 ps of the target 398.2 ps
   balance: ring_clk pass 2, top registers 400.0 ps, levels within 2.4 ps of the target 400.0 ps

All five ``ring_clk`` pins were taken one stage up. That moved their load
onto nets that also feed the top's ring registers, so the top's mean fell
by 12 ps once the balance buffers took the load off again, and the second
pass followed it. The levels' means that ``make measure`` read flat on the
routed layouts of that build are listed below (ps, no derates).

========== ========= ========= =========== =========== ============ ============
Level      clk, SS   clk, FF   ring, SS    ring, FF    scan, SS     scan, FF
========== ========= ========= =========== =========== ============ ============
top        564.2     299.9     368.2       206.7       547.9        292.3
core       555.7     299.1     372.9       207.0       548.8        296.0
slice 0    553.3     300.3     373.0       211.3       543.9        295.9
slice 1    556.9     297.1     371.9       210.5       547.4        292.8
slice 2    556.2     296.9     373.8       211.9       546.7        292.6
slice 3    555.0     301.2     374.0       212.0       545.5        296.9
spread     10.9      4.3       5.7         5.3         5.0          4.6
========== ========= ========= =========== =========== ============ ============

Against the sign-off build of ``0182620`` the spread fell from 15.2 to 10.9
ps on ``clk`` at SS and from 17.6 to 5.0 ps on ``scan_clk``. Together with
the slice's shift margin between its two clock pins, flat hold in shift at
FF went from -6.6 ps to +1.0 ps, and to +7.7 ps once the top's repair stage
padded the egress ports' hold paths (record Flat Timing of the Closure
Pass). The top's
tree came out deeper than in the build of ``0182620`` (595 ps against 530
ps at the tree stage), and the tree builder decides that depth.

The balance rests on placement estimates. In a trial with a changed power
grid (record Top Congestion at the Core Edge) the tree builder fed slice 1
from north of the core, the routed net ran round the core's end, and the
levels came out 56.7 ps apart on ``clk`` although the tree stage had
reported them within 10.5 ps. A balance on the routed wires is the next
step. It was tried on that trial's global routes and did not hold through
the level's last global route.

8. Not Checked
==============

The balance is made at SS only, and FF follows from the same buffers. The
trial layouts were not signed off; their figures come from the flow's
reports, ``make measure`` and ``make flat-timing``, before the repair stage.
The build of ``32e6443`` is the clean sign-off build of record Sign-off from
a Clean Checkout.
