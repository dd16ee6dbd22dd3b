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

5. Not Checked
==============

The balance is made at SS only, and FF follows from the same buffers. The
trial layouts ``top_balance_t4`` to ``top_balance_t10`` were not signed off; their figures come from
the flow's reports and ``make measure``.
