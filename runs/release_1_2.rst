.. ============================================================================
.. release_1_2.rst : release 1.2 of the block
.. ============================================================================

=============
Release 1.2
=============

1. Commands
===========

Release 1.3 (record Release 1.3) is the block at 1,200 MHz; this release
stays the signed-off build at 937.5 ps.

Release 1.2 is the layout of commit ``3915172``. It was made from a fresh
clone of that commit with an empty ``build/``, with the commands below run
one after another on the 15 cores of one machine on 22 December 2026. The
commits after ``3915172`` change documents and records only.

======================================================= ========== ==========================================
Command                                                 Time       Result
======================================================= ========== ==========================================
``make signoff SIGNOFF_RECORD=--record``                68.7 min   SIGNOFF PASS at every level; measure,
                                                                   flat-timing, scan-shift and xcheck
                                                                   passed; ``runs/signoff.csv`` renewed
``make handoff``                                        2.5 min    views of every level built and read
                                                                   back, 77 checks passed
``signoff run signoff/ssw_slice.toml --release -j 7``   13.5 min   SIGNOFF PASS, 28 checks
``signoff run signoff/ssw_core.toml --release -j 7``    30.5 min   SIGNOFF PASS, 27 checks
``make cases``                                          8.2 min    28 of 28 cases passed
``signoff run signoff/ssw_top.toml --release -j 12``    20.1 min   SIGNOFF PASS, 30 checks
``.ci/run`` on a clean clone of ``2c542fd``              7.7 min    20 of 20 steps passed
======================================================= ========== ==========================================

The two partitions' release runs went side by side, and ``make cases`` ran
beside them. The top's release run followed, so that its levels check read
the partitions' release verdicts. The verdicts are below.

.. code-block:: text

   SIGNOFF PASS ssw_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS ssw_core: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS ssw_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The verdicts of ``make signoff`` itself were SIGNOFF PASS at ``ssw_slice``
(27 checks), ``ssw_core`` (26) and ``ssw_top`` (29). The release build's
layouts are the same, byte for byte in DEF and netlist, as those of the
builds that the records Placed Clock Trunks and Hold Buffers of the Routed
Levels (section 9) measured on the working tree.

2. What Changed
===============

Release 1.1 (``a12dfd7``) is the build that this release starts from. The
RTL, the testbench and the constraints are the same. The layout changes are
listed below, each with its record.

====================================== ===============================================================
Change                                 Record
====================================== ===============================================================
top clock built as placed trunks,      Placed Clock Trunks; Paisley-SSW Design Specification,
trimmed per tap at SS and FF, and      section 9.6
again on the routed wires
top M7 straps in line with the core's  Top Congestion at the Core Edge, section 6
strap gaps; no global-route overflow
core's column gaps kept free in        Core Congestion and Clock Pins, section 8
global placement; no overflow
scan chains of the slice and the core  Hold Buffers of the Routed Levels, section 8
stitched again after the tree
hold pads for endpoints that the       Hold Buffers of the Routed Levels, section 9
repair leaves short
the slices' zero ``ing_dest`` outside  Paisley-SSW Verification, section 3.2 (``make prove-dest``)
headers stated and proved
====================================== ===============================================================

3. Figures
==========

The figures below are from the sign-off runs of ``make signoff`` in the
release build (after) and in the release build of release 1.1 (before).
Hold buffers are classed by ``scripts/hold_buffers.tcl`` on the routed
layouts, with the repair stage's pads counted apart (Hold Buffers of the
Routed Levels, section 9). Power is the sign-off's ``power_mw``; the top's
figure counts the partitions and SRAMs of its level.

=================================== ===================== ===================== =====================
Figure                              ``ssw_slice``         ``ssw_core``          ``ssw_top``
=================================== ===================== ===================== =====================
Routed cells                        18,367 / 18,297       53,815 / 51,556       18,502 / 17,386
Hold buffers and pads               1,325 / 1,260         6,059 / 3,896         3,888 / 2,609
Cell area (um2)                     3,216.4 / 3,210.5     8,233.6 / 8,043.7     2,837.9 / 2,818.5
Power (mW)                          32.85 / 32.84         13.59 / 13.67         148.51 / 149.43
Clock power (mW)                    1.31 / 1.30           3.87 / 3.95           1.28 / 2.19
Setup at SS, worst of both modes    +30.1 / +19.3 ps      +10.0 / +8.8 ps       +32.6 / +37.3 ps
Hold, worst of modes and corners    +7.8 / +9.0 ps        +8.9 / +11.5 ps       +6.0 / +10.0 ps
Static drop                         0.73% / 0.73%         0.33% / 0.27%         1.83% / 1.83%
Final global route overflow         0 / 0                 2 tracks / 0          1 track / 0
=================================== ===================== ===================== =====================

The block holds 11,545 hold buffers and pads against 15,247 (slice counted
four times), 24% fewer. The top's own power rose from 3.53 mW to 4.38 mW,
nearly all of it in the clock (1.28 mW to 2.19 mW), because the trunks
drive their wide wires with large buffers. The slice's setup margin fell
by 10.8 ps with the re-stitched chains, on its SRAM read path.

The clock figures, from ``make measure`` in the release build (no derates),
are listed below.

=================================== ===================== =====================
Figure                              Release 1.1           Release 1.2
=================================== ===================== =====================
Top's registers on ``clk``, SS      564.3 ps              486.5 ps
Levels' means apart, ``clk``        10.9 ps SS, 4.3 FF    14.5 ps SS, 16.3 FF
Levels' means apart, ``ring_clk``   5.8 ps SS, 5.3 FF     16.1 ps SS, 7.9 FF
Levels' means apart, ``scan_clk``   4.9 ps SS, 4.6 FF     15.3 ps SS, 12.9 FF
Skew over all registers, ``clk``    47.3 ps SS, 33.0 FF   52.1 ps SS, 45.4 FF
=================================== ===================== =====================

The project's checks on the release layouts: flat setup +7.0 ps at SS in
func, on a path inside the core; flat hold +24.7 and +5.2 ps in func and
+24.7 and +3.7 ps in shift at SS and FF; every partition budget met (worst
+21.2 ps setup and +9.6 ps hold at FF, core); every scan chain shifts; no
control output is unknown after reset; SLVT 6.1% of the block's cells.

4. Open or Unmet
================

* The block holds 11,545 hold buffers and pads, against the 10,000 aimed
  at. The classes that remain and their causes are in section 9 of the
  record Hold Buffers of the Routed Levels.
* The top's repair stage still pads ports to a 12 ps guard (404 pads); its
  cause was not examined again on the trunks.
* The core keeps a hold margin of 10 ps, since at 5 ps its final global
  route ended one track over among its arbiters.
* The levels now lie 14.5 to 16.3 ps apart on ``clk`` against 4.3 to 10.9
  ps before, within the 20 ps limit, and skew over all registers grew.
* West pins of an abutted row (Paisley-SSW Integration Notes, section 7),
  the SRAM's typical-only timing view and empty layout cell, the survivors'
  equivalence by reasoning where no proof exists, and ``SEC_COUNT`` and
  ``DED_COUNT`` never taken to their stop stay open as in release 1.1.

5. Not Run
==========

* The bench's run-time table (Paisley-SSW Verification, section 2.1) was not
  measured again.
