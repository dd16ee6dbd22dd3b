.. ============================================================================
.. cell_counts.rst : first synthesis cell counts of every level
.. ============================================================================

===========================
First Synthesis Cell Counts
===========================

1. Run
======

Each level was synthesized flat at the slow corner (SS, 0.63 V, 100 C) from
the RVT, LVT and SLVT views, against its functional constraints at a clock
of 937.5 ps, with four threads. The top reads ``ssw_slice`` and ``ssw_core``
as black boxes. The counts below were made by this command:

.. code-block:: sh

   make synth

All levels were built from the RTL and constraints of commit ``6b6f149``,
with the synthesis script and make include that were delivered with this
record. The tool versions are listed in ``tools/README.rst``.

2. Counts
=========

The counts of each level are given below, next to the plan's estimate.
Cells are standard cells. SRAMs and the partition boxes are counted as
macros. Logic cells leave out buffers and tie cells. The SLVT share is taken
over the standard cells. The slack is the synthesis estimate of the layout
at 937.5 ps, with clocks taken as ideal.

========= ====== ====== ====== ====== ======= ==== ===== ========
Level     Cells  Logic  Flops  Macros Area    SLVT Slack Estimate
                 cells                (um2)   (%)  (ps)  (cells)
========= ====== ====== ====== ====== ======= ==== ===== ========
ssw_slice 10,955 10,949  3,117      4 1,744.9  0.5     1   19,000
ssw_core  39,362 39,353 10,649      0 6,174.6 12.3     2   22,000
ssw_top   10,064 10,059  4,154      5 1,783.2  1.3     0   12,000
========= ====== ====== ====== ====== ======= ==== ===== ========

The areas are of standard cells only. Each slice adds four SRAMs of
82.4 um2. All flip-flops are DFFHQNx1, so each one has the SDFHx1 scan twin
that the flow puts in its place. Every level keeps SLVT far below the
specification's 35%.

The core is 1.8 times its estimate, and its flip-flops alone (10,649) are
half of it. Sign-off allows a synthesized core of up to 66,000 logic cells
(1.5 times the locked size of 44,000), so the core passes that bar, but its
outline must be sized from these counts and not from the estimate. The
slice is 8,000 cells under its estimate at 16 route-table entries, and the
top is 2,000 cells under its estimate.

3. Route-Table Size
===================

The slice was synthesized at four values of ``ROUTE_ENTRIES``, each from a
temporary copy of the package in ``build/h_synth/``, with a command of this
form:

.. code-block:: sh

   make synth-ssw_slice PKG=build/h_synth/re32/ssw_pkg.sv SYNTH_ROOT=build/h_synth/re32

The results are listed below. The latest path is the one that sets the
slack.

======= ====== ===== ======= ==== ===== ===================================
Entries Cells  Flops Area    SLVT Slack Latest path
                     (um2)   (%)  (ps)
======= ====== ===== ======= ==== ===== ===================================
8        8,648 2,253 1,321.3  0.5     1 input register to SRAM write data
16      10,955 3,117 1,744.9  0.5     1 input register to SRAM write data
24      13,153 3,981 2,166.1  1.1     6 local reset to register read data
32      15,527 4,845 2,591.4  0.9     4 check register to route destination
======= ====== ===== ======= ==== ===== ===================================

Each entry costs about 290 cells and 108 flip-flops in a slice (27 bits in
each of four ports). A value of 32 brings the slice nearest 19,000 cells, at
15,527, and is the recommended value. At 32 the route lookup closes in one
station with 4 ps to spare by the synthesis estimate, so the circuit latency
stays at 8. That margin is small, and the slice's placed timing must confirm
it before the value is fixed.

4. Equivalence
==============

Each netlist was proved equal to its RTL with ``make eq-LEVEL``, and the
netlist of each level after global placement, with scan flops and chains in
place, with ``make eq-place-LEVEL`` (``scan_en`` held at 0). The results are
given below.

========= =========== ========== ==============================================
Level     Synthesized Placed     Conditions
========= =========== ========== ==============================================
ssw_slice equal       equal      clocks ``clk`` and ``ring_clk``, no x allowed
ssw_core  equal       equal      clocks ``clk`` and ``ring_clk``, no x allowed
ssw_top   equal       equal      ``test_mode`` at 0, an x of the RTL may take
                                 any value
========= =========== ========== ==============================================

5. Open Points
==============

The following points were found or left unchecked in these runs.

* The top's egress queue has five entries and a 3-bit read index, so as far
  as the text shows its read can pass the end, which is x in the RTL. The
  top's equivalence therefore lets an x take any value. A queue of eight
  entries, or a read guarded to the five, would remove the x.
* Every level meets 937.5 ps by 0 to 2 ps only, by an estimate. Hold,
  scan shift and the placed timing were not checked here.
* The port budgets count from the mean clock arrival at the registers, which
  synthesis cannot know, so synthesis takes the clocks as ideal. Before that
  setting the core's boundary outputs missed by 9 ps.
* Crossings and glitches on clocks and resets are not judged by these
  equivalence runs, because several clocks are present.
