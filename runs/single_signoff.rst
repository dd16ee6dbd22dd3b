.. ============================================================================
.. single_signoff.rst : one make signoff run of the kept-port build
.. ============================================================================

==========================================
Single Sign-off Run of the Kept-Port Build
==========================================

1. Commands
===========

The run is of commit ``1165068``, whose RTL, constraints and flow are those
of ``1475e6f`` (the kept-port repair). Against the configuration of the
clean build of ``1475e6f`` (record Kept Ports Repair, section 5) it adds the
status and kept-port testbenches as extra benches of the sign-off and the
core testbench's levels run. A fresh clone with an empty ``build/`` ran the
commands below on the 15 cores of one machine on 24 and 25 December 2026.
The release runs wrote to folders of their own under ``build/release``, so
that ``build/signoff``, where the top's run reads the partitions' verdicts,
held the verdicts of ``make signoff`` throughout.

======================================================= ========== ==========================================
Command                                                 Time       Result
======================================================= ========== ==========================================
``make signoff SIGNOFF_RECORD=--record``                121 min    SIGNOFF PASS at every level; measure,
                                                                   flat-timing, scan-shift and xcheck
                                                                   passed; ``runs/signoff.csv`` renewed
``signoff run signoff/ssw_slice.toml --release -j 3``   43 min     SIGNOFF PASS, 29 checks
``signoff run signoff/ssw_core.toml --release -j 3``    128 min    SIGNOFF PASS, 28 checks
``signoff run signoff/ssw_top.toml --release -j 4``     66 min     SIGNOFF PASS, 30 checks
``make handoff``                                        3.4 min    views of every level built and read
                                                                   back, 77 checks passed
``make cases``                                          11.9 min   36 of 36 cases passed
======================================================= ========== ==========================================

The layouts took 25 minutes. The partitions' runs started together when
the layouts were done, and the top's run started once both had ended, at 01:06, so every
level's check read the verdicts that it needs. The slice's and the core's
release runs started with the partitions' runs of ``make signoff``, and the
top's once the core's verdict was written. ``make cases`` ran after ``make
handoff``, since four of its cases read the hand-off views. A first ``make
cases`` started before the hand-off failed those four for want of the
views and passed the other 32.

.. code-block:: text

   SIGNOFF PASS ssw_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ssw_core: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ssw_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   measure: pass
   flat-timing: pass
   scan-shift: pass
   xcheck: pass
   signoff: every level and check passed

   SIGNOFF PASS ssw_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ssw_core: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ssw_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Excerpts of the top's run (``build/signoff/ssw_top/report.json``):

.. code-block:: text

   slack setup/func/SS   0.02772 ns (at least 0), m_axis_tready[0] to g_egress[0].u_egress.count[1]$_DFF_P_/D
   slack hold/func/FF    0.006167 ns (at least 0), g_egress[7].u_egress.g_entry[4].entry[19]$_DFF_P_/QN to g_egress[7].u_egress.g_entry[1].entry[20]$_DFF_P_/SI
   slack setup/shift/SS  2.7399 ns (at least 0), scan_in[1] to g_scan_entry[1].u_lockup.u_latch/D
   goals period_ns       0.8333 (at most 0.8333)
   goals die_area_um2    54430 (at most 54431)
   ir    drop/VDD        1.9904 % (at most 2.1), 13.9 mV at u_slice3 (288.738, 46.653)
   ir    drop/VSS        2.012 % (at most 2.1), 14.1 mV at u_slice0 (41.216, 46.269)

The layouts repeated those of ``1475e6f``: the core's repair stage read 131
failing checks before its rounds (6 setup, 89 fast hold, 36 shift hold) and
none after, and every figure of ``runs/signoff.csv`` at the slice and the
core, and every timing figure of the top, came out equal.

2. Top's Power
==============

The clean build of ``1475e6f`` read the top's workload power as 149.42 mW,
10% below the 165.70 mW of the build before, while the core grew. The
sign-off counts each hardened block at the power of its own run (its
``report.json`` under ``build/signoff``). That top run had been started by
hand before the core's run had written its verdict, so it counted the four
slices at 36.17 mW each and nothing for the core. The sum fits exactly:

=================================== =============== ===============
Part                                ``1475e6f``     ``1165068``
=================================== =============== ===============
top's own cells                     4.76 mW         4.76 mW
four slices (4 x 36.1655 mW)        144.66 mW       144.66 mW
core                                not counted     16.54 mW
**top, workload**                   **149.42 mW**   **165.96 mW**
top drop, VDD and VSS               1.98%, 2.00%    1.99%, 2.01%
=================================== =============== ===============

The cause was reproduced on the routed top of ``e4a9910``, whose layouts
equal these. ``signoff run signoff/ssw_top.toml --only power,ir``, run with
no partition verdict present, gave:

.. code-block:: text

   PASS  power        4 of 4 items passed, 362 s
           note: the power of ssw_core, ssw_slice is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   figures: power_mw=4.7564
   drop/VDD  0.47729 % (at most 2.1), 3.34 mV at clkbuf_leaf_6_clk_tap_column11_out (242.46, 162.27)

In the run of ``1165068`` the power check notes both blocks:

.. code-block:: text

   PASS  power        4 of 4 items passed, 745 s
           note: each ssw_slice counts with the 36.17 mW of its own run
           note: each ssw_core counts with the 16.54 mW of its own run

No source of power had dropped out of the analysis itself. The top's run
must follow both partitions' runs, which ``make signoff`` does. The drop
moved by 0.01 point with the core's current, because the worst points lie
under the slices' SRAM columns (13.9 mV at ``u_slice3``, 14.1 mV at
``u_slice0``), away from the core.

3. Mutants
==========

With the kept-port testbench the top's draw caught 28 of 30 and 20 of 20
in control logic (26 of 30 in the clean build's configuration). The two
survivors are the inverted SRAM write clock of ingress 12, which no
simulation without delays can tell apart, and the inverted tick of level
18, which the core testbench's levels run kills outside the sign-off bench
(Paisley-SSW Verification, section 3.2). The slice caught 28 of 30 and 20
of 20, the core 28 of 30 and 19 of 20, with the survivors listed there. A
release run counts the design's own bench alone.

========================== ============= ============= ============= =============
Draw                       Slice         Core          Top           Bar
========================== ============= ============= ============= =============
all, every bench           28 of 30      28 of 30      28 of 30      26 of 30
control, every bench       20 of 20      19 of 20      20 of 20      14 of 20
all, own bench alone       28 of 30      26 of 30      26 of 30      26 of 30
control, own bench alone   20 of 20      17 of 20      20 of 20      14 of 20
========================== ============= ============= ============= =============

4. Not Run and Open
===================

The hold-buffer count of ``scripts/hold_buffers.tcl`` was not taken on these
layouts. The core's hold margin in sign-off is +0.4 ps (fast corner), and
its final global route ends over capacity at 765 gcell edges, listed in
``signoff/pending`` and cleared by the detailed router. The top's release
draw binds at its own bench alone, which catches 26 of 30, exactly the bar.
