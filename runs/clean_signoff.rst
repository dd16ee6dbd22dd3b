.. ============================================================================
.. clean_signoff.rst : make signoff from a clean checkout
.. ============================================================================

==================================
Sign-off from a Clean Checkout
==================================

1. Run
======

A fresh clone of commit ``0182620``, with an empty ``build/``, ran
``make signoff SIGNOFF_RECORD=--record`` on the 15 cores in 86.6 minutes:
synthesis of the three levels, both partitions side by side to GDS, the
repair stage on each routed partition, their views, the top, its repair
stage, its final files and the bump feed points, then the whole sign-off of
the partitions side by side, of the top, and the project's own checks. The
feed points that it wrote equal the committed ones. ``runs/signoff.csv`` is
the record of this run, and the routed pictures in ``runs/`` are drawn from
its layouts. Later commits change documents, records and one comment of the
top's settings, and add report paths to the flat timing script.

2. Levels
=========

The sign-off figures of each level are listed below. Slack and drop are the
whole runs' figures, hold is the worst of both modes at SS, TT and FF, and
the hold buffers are counted by name in the final netlists.

=========== ======== ========= ========= ========= ============ ==========
Level       Cells    Setup SS  Hold      Drop      Global route Hold
            routed   (ps)      (ps)                overflow     buffers
=========== ======== ========= ========= ========= ============ ==========
ssw_slice   18,285   +24.2     +6.5      0.73%     0            1,197
ssw_core    53,815   +10.0     +8.9      0.33%     2 tracks     6,059
ssw_top     18,688   +36.3     +6.6      1.83%     1 track      3,619
=========== ======== ========= ========= ========= ============ ==========

The repair stage found nothing to repair at the slice and the top. At the
core it inserted 679 cells and resized 228 in one round, for three hold
endpoints short of the flow's hold margin (worst -0.91 ps in shift at FF, +2.22
ps after), and left three setup endpoints 4.3 ps short of the flow's 10 ps
setup margin, which sign-off reads as +10.0 ps.

The overflow is that of the final global route, which the gate reports
before detailed routing. The core's two tracks and the top's one are listed
in ``signoff/pending``, and the detailed router left no violation at any
level. The block holds 14,466 hold buffers (14,275 in the closure pass); the
slices and the core gained some for their 10 ps of port hold margin, and
the new top has 1,302 fewer. The top's drop is 1.81% on VDD and
1.83% on VSS at 148.45 mW.

.. code-block:: text

   SIGNOFF PASS ssw_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS ssw_core: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS ssw_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

3. Project Checks
=================

The project's own checks gave the results below on the same layouts.

=================== ========= ===========================================================
Check               Result    Figures
=================== ========= ===========================================================
measurements        pass      levels' means 15.2/7.9 ps apart on ``clk`` (SS/FF),
                              4.6/8.3 ps on ``ring_clk``, 17.6/9.4 ps on ``scan_clk``;
                              utilization, SLVT share and channels within their limits
flat timing         FAIL      func setup +24.4 ps, hold +24.6 ps (SS) and +6.9 ps (FF);
                              shift hold +24.6 ps at SS and -6.6 ps at FF at 50
                              endpoints; every partition budget met
scan shift          pass      every chain of every level, routed netlists
reset X check       pass      every level, netlists and RTL
=================== ========= ===========================================================

``make signoff`` therefore ended with ``signoff: failed: flat-timing``. The
shift miss lies inside slices 1 and 2, between their ring node's held
registers, on the ring tree, and its cfg registers, on the main tree. In
shift both trees carry ``scan_clk`` and each slice closed its shift hold
with both clock pins reached at one time, while the top reaches them up to
12 ps apart, and the OCV of the top's two trees comes on top (record Flat
Timing of the Closure Pass). The item is in ``signoff/pending``.

4. Attempt on the Shift Miss
============================

A second clean build, of a trial commit on top of ``0182620`` that was not
landed (trial ``flat_shift_skew_trial``), gave the partitions'
flow 35 ps of pin skew in shift, as an early and late source latency of
their ``ring_clk`` pin that only the layout flow sets. Flat shift hold then
passed at both corners. Its top, however, came out with its own registers
15 ps under the balance target at the tree stage, which the balance cannot
raise, and the levels' means lay 27.3 ps apart on ``clk`` at SS, with flat
setup 12.8 ps short at 346 endpoints, the worst from ``m_axis_tready``.
That build was stopped during its sign-off runs and the change kept out,
so the miss above stands with one attempt.

5. Not Checked
==============

Only one clean run was made of the landed commit. The runs of this record
are not repeated at other thread counts. The TT corner is judged by the
sign-off command, not by the project's flat timing and measurements.
