.. ============================================================================
.. closure_pass.rst : sign-off build of the closure pass
.. ============================================================================

=====================
Closure Sign-off Pass
=====================

1. Build
========

Every level was laid out from the RTL of ``dcd59fc`` with the flow of commit
``108d2e6``: synthesis, the partitions side by side, the repair stage on each
routed level (it found nothing to repair at any level), the partitions'
views, the top, its repair stage, its final files and the bump feed points.
The targets were the ones that ``make signoff-build`` calls, run one after
another in one working build. No ``make signoff`` ran from a clean checkout
in this pass.

=========== ======== ========= ========= ========= ============ ==========
Level       Cells    Setup SS  Hold      Drop      Global route Hold
            routed   (ps)      (ps)                overflow     buffers
=========== ======== ========= ========= ========= ============ ==========
ssw_slice   18,071   +18.7     +5.7      0.73%     4 tracks     1,043
ssw_core    53,283   +17.1     +5.4      0.32%     1 track      5,182
ssw_top     19,790   +10.8     +8.6      1.83%     37 tracks    4,921
=========== ======== ========= ========= ========= ============ ==========

Slack and drop are the whole sign-off runs' figures (``runs/signoff.csv``),
hold the worst of both modes at SS, TT and FF. The overflow is that of the
global route handed to the detailed router, which left no violation at any
level. Only the core's flow has a gate on that overflow so far, so the slice
and the top still reach detailed routing with 4 and 37 tracks over.

2. Verdicts
===========

The whole sign-off ran at each level with ``--record``, the partitions side
by side with 7 threads each and then the top with 10.

.. code-block:: text

   SIGNOFF PASS ssw_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS ssw_core: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS ssw_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's own checks gave the results below on the same layouts.

=================== ========= ===========================================================
Check               Result    Figures
=================== ========= ===========================================================
scan shift          pass      every chain of every level, routed netlists
reset X check       pass      every level, netlists and RTL
measurements        FAIL      clock balance: clk 23.6 ps (SS) and 21.0 ps (FF),
                              ring_clk 44.5 and 24.9 ps, against 20 ps; all else passes
flat timing         FAIL      func setup -6.0 ps at 10 ``m_axis_tready`` paths (SS);
                              hold +21.6 ps (SS), +7.5 ps (FF) in both modes; shift
                              setup +2,607.6 ps; partitions' hold budgets up to 9.3 ps
                              over at FF
=================== ========= ===========================================================

The misses stand in ``signoff/pending`` with their causes, together with the
core's last track of global-route overflow. The records of the pass are Static
IR Drop of the Top, Core Congestion and Clock Pins, Clock Balance Between
Levels, Hold Buffers of the Routed Levels and Repair Stage on the Routed
Layout.

3. Not Done
===========

No ``make signoff`` ran from a clean checkout, and ``make cases`` was not run
on this build. The hand-off views were built on it after the sign-off runs.
The clock balance was tried twice in this pass (the core's clock pins and the
top's balance buffers); the trim of the balance on the routed database was
not tried.
