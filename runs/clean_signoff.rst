.. ============================================================================
.. clean_signoff.rst : make signoff from a clean checkout
.. ============================================================================

==================================
Sign-off from a Clean Checkout
==================================

1. Runs
=======

A fresh clone with an empty ``build/`` ran ``make signoff
SIGNOFF_RECORD=--record`` on the 15 cores: synthesis of the three levels,
both partitions side by side to GDS, the repair stage on each routed
partition, their views, the top, its repair stage, its final files and the
bump feed points, then the whole sign-off of the partitions side by side, of
the top, and the project's own checks. Two such runs were made this way, as
listed below.

=========== ========== ============================================================
Commit      Minutes    Result
=========== ========== ============================================================
``626796d`` 93.8       SIGNOFF PASS at ``ssw_slice`` and ``ssw_core``, SIGNOFF FAIL
                       at ``ssw_top`` on one hold path (-0.9 ps); every project
                       check passed
``32e6443`` 80.6       SIGNOFF PASS at every level, every project check passed
=========== ========== ============================================================

``32e6443`` adds the top's hold guard in the repair stage (record Repair
Stage on the Routed Layout) and changes nothing else, so both runs built the
same partitions and the same top up to its repair stage, file for file.
``runs/signoff.csv`` is the record of the run of ``32e6443``, and the routed
pictures in ``runs/`` are drawn from its layouts. The feed points that both
runs wrote equal the committed ones.

2. Levels
=========

The sign-off figures of each level of ``32e6443`` are listed below. Slack
and drop are the whole runs' figures, hold is the worst of both modes at SS,
TT and FF, and the hold buffers are counted by name in the final netlists.

=========== ======== ========= ========= ========= ============ ==========
Level       Cells    Setup SS  Hold      Drop      Global route Hold
            routed   (ps)      (ps)                overflow     buffers
=========== ======== ========= ========= ========= ============ ==========
ssw_slice   18,367   +30.1     +7.8      0.73%     0            1,325
ssw_core    53,815   +10.0     +8.9      0.33%     2 tracks     6,059
ssw_top     18,502   +32.6     +6.0      1.83%     1 track      3,677
=========== ======== ========= ========= ========= ============ ==========

The repair stage found nothing to repair at the slice. At the core it
inserted 679 cells and resized 228 in one round, for three hold endpoints
short of the flow's hold margin, and left three setup endpoints 4.3 ps short
of the flow's 10 ps setup margin, which sign-off reads as +10.0 ps, as in the
build of ``0182620``. At the top it padded 209 endpoints whose hold lay under
its 12 ps guard, and two more in a second round.

The overflow is that of the final global route, which the gate reports
before detailed routing. The core's two tracks and the top's one are listed
in ``signoff/pending``, and the detailed router left no violation at any
level. The block holds 15,036 hold buffers, against 14,466 in the build of
``0182620``: each slice gained 128 for the shift margin between its two
clock pins (record Flat Timing of the Closure Pass), and the top 58: the
flow's own hold buffers at the top fell from 3,619 to 3,466, and the repair
stage's pads add 211. The top's drop is 1.81% on VDD and 1.83% on VSS at
148.51 mW.

.. code-block:: text

   SIGNOFF PASS ssw_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS ssw_core: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS ssw_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

3. Project Checks
=================

The project's own checks gave the results below on the layouts of
``32e6443``.

=================== ========= ===========================================================
Check               Result    Figures
=================== ========= ===========================================================
measurements        pass      levels' means 10.9/4.3 ps apart on ``clk`` (SS/FF),
                              5.7/5.3 ps on ``ring_clk``, 5.0/4.6 ps on ``scan_clk``;
                              utilization, SLVT share and channels within their limits
flat timing         pass      func setup +21.9 ps, hold +20.4 ps (SS) and +7.7 ps (FF);
                              shift hold +16.9 ps (SS) and +7.7 ps (FF); every
                              partition budget met
scan shift          pass      every chain of every level, routed netlists
reset X check       pass      every level, netlists and RTL
=================== ========= ===========================================================

``make signoff`` ended with ``signoff: every level and check passed``.

4. The Miss of the First Run
============================

The run of ``626796d`` failed the top's slack check on one path.

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 92 s
           fail hold/shift/FF: -0.000859 ns (at least 0), m_axis_tready[1] to g_egress[1].u_egress.count[2]$_DFF_P_/D; 1 of 9899 endpoints miss, by 0.000859 ns in all

The repair stage had read that path as +3.2 ps and left the top as routed.
The constraints count the port's input delay from the mean clock arrival,
which they take at a register near the mean, and sign-off took another
register, 2.5 ps earlier, with the capture clock 1.1 ps later. The top's
repair stage now pads every endpoint whose hold lies under 12 ps. On the
same run the project's checks all passed: flat hold held by +1.0 ps at FF in
shift on the same kind of path, and the levels' means lay as in section 3.

5. Earlier Run of ``0182620``
=============================

The clean run of ``0182620`` (86.6 minutes) gave SIGNOFF PASS at every level
and failed only the project's flat timing, by 6.6 ps of hold in shift at FF
at 50 endpoints inside slices 1 and 2, between the ring node's held
registers on the ring tree and its cfg registers on the main tree. Its
figures are listed below.

=========== ======== ========= ========= ========= ============ ==========
Level       Cells    Setup SS  Hold      Drop      Global route Hold
            routed   (ps)      (ps)                overflow     buffers
=========== ======== ========= ========= ========= ============ ==========
ssw_slice   18,285   +24.2     +6.5      0.73%     0            1,197
ssw_core    53,815   +10.0     +8.9      0.33%     2 tracks     6,059
ssw_top     18,688   +36.3     +6.6      1.83%     1 track      3,619
=========== ======== ========= ========= ========= ============ ==========

A second clean build then, of a trial commit that was not landed, gave the
partitions' flow 35 ps of pin skew in shift. Flat shift hold passed, but its
top's own registers came 15 ps under the balance target at the tree stage,
the levels' means lay 27.3 ps apart on ``clk`` at SS, and flat setup missed
by 12.8 ps at 346 endpoints. The fix of this record's runs balances to the
top's own registers (record Clock Balance Between Levels) and builds the
slices for 40 ps between their two pins.

6. Not Checked
==============

The runs of this record are not repeated at other thread counts. The TT
corner is judged by the sign-off command, not by the project's flat timing
and measurements.
