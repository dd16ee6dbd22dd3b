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
``t3`` on, and in two of them (``t3``, ``t5``) the clones split the tree so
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
* Timing repair is kept from cloning gates at the top (``SKIP_GATE_CLONING``).
  The tree builder's own clones of the clock muxes remain.

4. Results
==========

The tree stage's own report of the balance on the last build (``4_1_cts.log``
of the top) is below. Each slice's ``clk`` pin took one buffer, the core's
none, and two slices' ``ring_clk`` pins one each.

.. code-block:: text

   balance: clk top registers 651.8 ps, target 651.8 ps
   balance: clk u_core/clk level mean 645.2 -> 645.2 ps with 0 buffers
   balance: clk u_slice0/clk level mean 617.2 -> 650.8 ps with 1 buffers
   balance: ring_clk u_slice0/ring_clk level mean 487.9 -> 513.4 ps with 1 buffers

``make measure`` on the routed layouts of the sign-off build gives the
levels' means below (ps, propagated clocks on extracted wires, no derates).

========== ========= ========= =========== ===========
Level      clk, SS   clk, FF   ring, SS    ring, FF
========== ========= ========= =========== ===========
top        547.9     292.7     357.2       200.3
core       558.4     299.4     391.3       212.8
slice 0    565.2     302.6     390.7       219.2
slice 1    572.8     302.9     391.7       215.1
slice 2    564.4     303.7     366.4       203.8
slice 3    567.4     302.7     365.6       203.0
spread     24.9      11.0      34.5        18.9
before     42.8      16.9      37.9
========== ========= ========= =========== ===========

The ``clk`` spread fell from 42.8 to 24.9 ps at SS and passes at FF. At the
tree stage the estimated means lay within 10.5 ps (645.2 to 655.3 ps), so the
routed clock wires moved the levels by up to 20 ps. The core's ``ring_clk``
level came out 34 ps after the top's registers although the estimate put it
3 ps after, and no buffer was added there. The balance made on estimated
wires is therefore not enough at SS. A further attempt would trim the balance
buffers on the routed database, in the repair stage that already times it on
extracted wires; that was not tried.

The same layouts also moved flat hold in shift from +23.5 ps to a miss of
82.1 ps (SS). A top laid out without the balance (run ``t9``) missed by 57.9
ps, so most of the change comes with the new trees rather than with the
balance buffers. Section 10.3 of the specification gives the cause. Both
misses are listed in signoff/pending.

5. Not Checked
==============

The balance is made at SS only, and FF follows from the same buffers. The
trial layouts ``t4`` to ``t9`` were not signed off; their figures come from
the flow's reports and ``make measure``.
