.. ============================================================================
.. release_1_3.rst : release 1.3 of the block
.. ============================================================================

=============
Release 1.3
=============

1. Commands
===========

Release 1.3 is the layout of commit ``98af2a9``, the block at 1,200 MHz
(833.3 ps). It was made from a fresh clone of that commit with an empty
``build/``, with the commands below run on the 15 cores of one machine on
22 December 2026. The commits after ``98af2a9`` change documents, records,
the check cases (the cut-period case's input check) and the hand-off
read-back's own clocks; none of them is an input of a layout.

======================================================= ========== ==========================================
Command                                                 Time       Result
======================================================= ========== ==========================================
``make signoff SIGNOFF_RECORD=--record``                102.1 min  SIGNOFF PASS at every level; measure,
                                                                   flat-timing, scan-shift and xcheck
                                                                   passed; ``runs/signoff.csv`` renewed
``signoff run signoff/ssw_slice.toml --release -j 7``   15.2 min   SIGNOFF PASS, 29 checks
``signoff run signoff/ssw_core.toml --release -j 7``    51.2 min   SIGNOFF PASS, 28 checks
``make handoff``                                        3.1 min    views of every level built and read
                                                                   back, 77 checks passed
``make cases``                                          11.5 min   31 of 31 cases passed
``signoff run signoff/ssw_top.toml --release -j 12``    23.4 min   SIGNOFF PASS, 30 checks
``.ci/run`` on a clean clone of ``69b6af2``              7.0 min    22 of 22 steps passed
======================================================= ========== ==========================================

The verdicts of the release runs are below.

.. code-block:: text

   SIGNOFF PASS ssw_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ssw_core: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ssw_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Excerpts of the top's release run (``build/signoff/ssw_top/report.json``):

.. code-block:: text

   slack setup/func/SS   0.012831 ns (at least 0), m_axis_tready[2] to g_egress[2].u_egress.count[1]$_DFF_P_/D
   slack hold/func/FF    0.001443 ns (at least 0), g_egress[12].u_egress.g_entry[3].entry[11]$_DFF_P_/QN to g_egress[12].u_egress.m_axis_tdata[16]$_DFF_P_/SI
   goals period_ns       0.8333 (at most 0.8333)
   goals die_area_um2    54430 (at most 54431)
   ir    drop/VDD        1.9894 % (at most 2.1), 13.9 mV at u_slice3 (288.738, 46.653)
   ir    drop/VSS        2.0104 % (at most 2.1), 14.1 mV at u_slice0 (41.216, 46.269)

The slice's release run started once the slice's run of ``make signoff``
had passed, and the core's once the core's had, beside the rest of ``make
signoff``. The verdicts of ``make signoff`` itself were SIGNOFF PASS at
``ssw_slice`` (28 checks), ``ssw_core`` (27) and ``ssw_top`` (29). Its top
run read the partitions' verdicts within its first minute: the core's from
``make signoff``'s own run (the core's release run started a minute after
the top's run and emptied that folder), the slice's from the slice's
release run, which had replaced the slice's report of ``make signoff`` on
the same layout. ``make handoff`` and ``make cases`` ran after ``git pull``
of the commits that fix the read-back's clocks and the cut-period case
(section 4); they change no layout input. The release build's DEFs equal,
byte for byte, those of the working build that the record Repair Stage on
the Routed Layout (section 7) and Hold Buffers of the Routed Levels
(section 10) measured.

2. What Changed
===============

Release 1.2 (``3915172``) is the build that this release starts from. It
stays the signed-off build at 937.5 ps. The changes are listed below, each
with its record.

====================================== ===============================================================
Change                                 Record
====================================== ===============================================================
constraints at 833.3 ps; partition     Paisley-SSW Design Specification, sections 2.1, 4.x, 10.1
budgets 35% inside, 30% for the top's
route; goal ``period_ns`` at most
0.8333 at every level
locked limits: static drop shared as   Paisley-SSW Design Specification, section 11.2; Paisley-SSW
2.1% for the top, 0.9% for each        Integration Notes
partition
egress buffer restructured:            Paisley-SSW Design Specification, section 10.4; Paisley-SSW
``m_axis_tready`` selects between      Verification (``make prove-egress``)
next states, each buffer registers
the root reset itself
RVT buffers for the top's trees below  Trial Builds at 833.3 ps, section 2
the taps
repair stage: 12 ps hold and setup     Repair Stage on the Routed Layout, section 7; Trial Builds at
guards on port paths only              833.3 ps, section 5
core's constraint audit given six      Trial Builds at 833.3 ps, section 3
times the time-out (``patience = 6``)
SEC and DED counters proved to stop    Paisley-SSW Verification (``make prove-counters``)
at ``0xFFFF``
====================================== ===============================================================

The stations, the credit loops and their buffers, and the circuit latency
are those of release 1.2: the slice's and the core's path groups closed by
the flow's repair (threshold voltage and sizing) within the SLVT limit
(Paisley-SSW Design Specification, section 10.4).

3. Figures
==========

The figures below are from the sign-off runs of ``make signoff`` in the
release build (after) and in the release build of release 1.2 (before).
Hold buffers are classed by ``scripts/hold_buffers.tcl`` on the routed
layouts, with the repair stage's pads counted apart (Hold Buffers of the
Routed Levels, section 10). Power is the sign-off's ``power_mw``; the top's
figure counts the partitions and SRAMs of its level.

=================================== ===================== ===================== =====================
Figure                              ``ssw_slice``         ``ssw_core``          ``ssw_top``
=================================== ===================== ===================== =====================
Period                              937.5 / 833.3 ps      937.5 / 833.3 ps      937.5 / 833.3 ps
Synthesized cells                   15,527 / 15,650       39,495 / 39,538       10,209 / 10,988
Routed cells                        18,297 / 18,593       51,556 / 52,857       17,386 / 17,906
Cell area (um2)                     3,210.5 / 3,236.3     8,043.7 / 8,097.7     2,818.5 / 2,860.7
SLVT share of cells                 1.5% / 2.5%           13.1% / 19.3%         4.9% / 4.0%
Hold buffers and pads               1,260 / 1,308         3,896 / 3,825         2,609 / 1,671
Power (mW)                          32.84 / 36.17         13.67 / 14.84         149.43 / 164.24
Clock power (mW)                    1.30 / 1.54           3.95 / 4.26           2.19 / 2.30
Setup at SS, worst of both modes    +19.3 / +16.4 ps      +8.8 / +9.6 ps        +37.3 / +12.8 ps
Hold, worst of modes and corners    +9.0 / +11.6 ps       +11.5 / +10.9 ps      +10.0 / +1.4 ps
Static drop, VDD / VSS              0.73% / 0.79%, 0.80%  0.27% / 0.36%, 0.35%  1.81%, 1.83% /
                                                                                1.99%, 2.01%
Drop limit (share of 3%)            1.0% / 0.9%           1.0% / 0.9%           2.0% / 2.1%
Circuit latency (cycles)            8 / 8                 8 / 8                 8 / 8
Throughput (beats per cycle)        16.0 / 16.0           16.0 / 16.0           16.0 / 16.0
=================================== ===================== ===================== =====================

The block's SLVT share is 8.8% (6.1% in release 1.2), and it holds 10,728
hold buffers and pads against 11,545. Power rose by 10% in the slice, 9%
in the core and 10% in the top's figure, which counts the whole block,
against 12.5% in clock frequency. The top's setup margin fell from +37.3 to +12.8 ps: its worst
paths are the ``m_axis_tready`` inputs, whose 470 ps port delay is a fixed
time, held at the repair stage's 12 ps setup guard. Its hold margin of +1.4
ps is on paths between registers of the egress strip, which the stage
repairs to 0.

The clock figures, from ``make measure`` in the release build (no
derates), are listed below.

=================================== ===================== =====================
Figure                              Release 1.2           Release 1.3
=================================== ===================== =====================
Top's registers on ``clk``, SS      486.5 ps              464.0 ps
Levels' means apart, ``clk``        14.5 ps SS, 16.3 FF   11.2 ps SS, 14.2 FF
Levels' means apart, ``ring_clk``   16.1 ps SS, 7.9 FF    4.7 ps SS, 6.3 FF
Levels' means apart, ``scan_clk``   15.3 ps SS, 12.9 FF   13.9 ps SS, 11.2 FF
Skew over all registers, ``clk``    52.1 ps SS, 45.4 FF   45.4 ps SS, 37.0 FF
=================================== ===================== =====================

The project's checks on the release layouts: flat setup +6.1 ps at SS in
func, on an ``m_axis_tready`` path, and +2,730.5 ps in shift; flat hold
+25.5 and +1.8 ps at SS and FF in both modes; every partition budget met
(worst +22.2 ps setup and +8.6 ps hold at FF, core); all 28 scan chains
shift; no control output is unknown after reset.

4. Open or Unmet
================

* The block holds 10,728 hold buffers and pads, against the 10,000 aimed
  at (Hold Buffers of the Routed Levels, section 10).
* The repair stage keeps 12 ps guards for hold and setup on the top's port
  paths, because sessions take the constraints' mean clock arrival at
  different registers; the 4.1 ps between the flat run's and sign-off's
  capture clock on one such path was not traced (Repair Stage on the Routed
  Layout, section 8).
* The top's hold margin is +1.4 ps in sign-off, on paths between registers,
  which the repair stage takes to 0 ps.
* One branch of the restructured egress buffer, the head pointer's step on
  a pop while ``m_axis_tready`` is low (``rtl/ssw_top_egress.sv``, line
  117), is not taken by the sign-off bench: the top's branch coverage is
  99.7% (limit 90%). Whether the branch can be reached was not examined.
* The core's constraint audit needs six times the default time-out
  (``patience = 6``): it took 50 minutes in the core's run of ``make
  signoff``.
* In the trial builds about half of the top's tree buffers below the taps
  were still SLVT despite the RVT list given to the tree builder; the
  cause was not found, and they were not counted again on this build.
* The router does not keep the trunks' non-default rule on M4 to M7, and
  the flat run's clock reference differs from the top's own sessions.
* West pins of an abutted row (Paisley-SSW Integration Notes, section 7),
  the SRAM's typical-only timing view and empty layout cell, and the
  survivors' equivalence by reasoning where no proof exists stay open as in
  release 1.2; the core's two mutant survivors are unchanged.

5. Not Run
==========

* No trial of a station or look-ahead was needed at 833.3 ps, so none was
  built; the derivation of specification 10.4 stands as estimates for the
  groups that the repair closed.
* The hand-off and the cases ran on the release build after two later
  commits that change no layout input (section 1); they were not run at
  ``98af2a9`` itself, whose read-back fails the top's block view on the
  timer's warning that ``clk`` and ``ring_clk`` have no common period, and
  whose cut-period case does not parse.
