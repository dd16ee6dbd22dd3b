.. ============================================================================
.. integration.rst : Paisley-SSW notes for the chip integrator
.. ============================================================================

==================================
Paisley-SSW Integration Notes
==================================

1. Design
=========

Paisley-SSW is a 16-port AXI4-Stream switch in ASAP7 at 1,200 MHz
(833.3 ps). It is delivered as one hard block, ``ssw_top``, that contains four
copies of the ingress slice (``ssw_slice``) and one switch core
(``ssw_core``). The interface row of the chip carries twelve switches side by
side. Ingress streams enter from the interface tiles that abut the south edge,
egress streams leave into the array tiles above the north edge, and the
configuration ring runs from each switch to its east neighbour.

Figures that depend on the layout are taken from the current build and are
marked as such. They are the layouts of commit ``32e6443``, built by one
``make signoff`` from a clean checkout (record Sign-off from a Clean
Checkout), read by ``make handoff`` and ``make measure``, and the whole
sign-off runs of those layouts. Release 1.1 carries the RTL, constraints
and flow of that commit, and its release build, from a fresh clone of the
release commit, is recorded in the record Release 1.1. The Paisley-SSW Pin
and Budget Tables hold the pins of the same build. They are kept in tables so that they can be
refreshed from the next build. Figures that rest on the typical-only SRAM
view or on estimates are marked as estimates.

2. Hand-off Views
=================

2.1 Files
---------

``make handoff`` builds the views of every level from its last routed
database into ``build/handoff/LEVEL/``. Nothing it builds is committed. The
files of each level are listed below, with ``ssw_top`` as the example.

=============================== ==================================================================
File                            Contents
=============================== ==================================================================
``ssw_top.gds``                 layout, with the GDS of both partitions merged
``ssw_top.lef``                 outline, signal pins, supply pins and obstructions
``ssw_top_slow.lib``            timing model at SS (0.63 V, 100 C)
``ssw_top_typical.lib``         timing model at TT (0.70 V, 25 C)
``ssw_top_fast.lib``            timing model at FF (0.77 V, 0 C)
``ssw_top.v``                   netlist, with the partitions as cells and the fill, decap and
                                tap cells included
``ssw_top.spef``                parasitics of the routed level
``ssw_top.func.sdc``            constraints of the functional mode
``ssw_top.shift.sdc``           constraints of the scan shift mode
=============================== ==================================================================

Each timing model is written in a session of its own from the level's
functional constraints, without their driving cells, so that no corner leaks
into another and the port driver does not enter the arcs. The top's models are
written with the partitions' models of the same corner loaded. The models
cover the functional mode only. Scan shift is timed on the netlist, the SPEF
and the shift SDC. The models also leave out the exceptions of the SDC that
end at a point or pass through one, such as the false path to ``scan_out``,
so they can be tighter than the SDC at such ports.

One SPEF serves all three corners, because ASAP7 has one set of extraction
rules. It is therefore delivered once and not under corner names. The SDC
files are written from the routed level, so the port budgets name their
reference pins and need no procedures of the sign-off install.
``build/handoff/MANIFEST`` holds the SHA-256 of every file.

The kit has no layout of the SRAM ``fakeregfile_32x46``. Its cell is empty in
the GDS of the slice and of the top, and the chip must merge the SRAM layout
before tape-out. Timing through the SRAM rests on its typical-only view with a
10% derate at every corner (Paisley-SSW Design Specification, section 2.4),
so it is an estimate.

2.2 Read-back
-------------

``make handoff-readback`` reads every view back with the open tools. KLayout
reads each GDS and checks its top cell, outline, layers and empty cells, and
that the partitions merged into the top equal their own GDS. The timer reads
each level's netlist with the LEF and Liberty of its cells and partitions,
checks that every instance is linked to a cell with timing, reads both SDC
files and the SPEF, and runs ``report_checks`` at every corner. The top's own
LEF and Liberty are read on a netlist that instantiates the block once. A
missing file, an error or an unexpected warning fails the read-back. The
results on the current build are listed below.

=============================== =============== ==================================================
Run                             Result          Notes
=============================== =============== ==================================================
``make handoff-readback``       77 of 77 pass   219 adder carry outputs in a slice and 14 in the
                                                top drive no load and have no parasitics
``make handoff-cases``          4 of 4 fail     truncated Liberty, LEF without its macro, missing
                                                shift SDC, GDS with a renamed top cell
=============================== =============== ==================================================

3. Outline and Placement
========================

3.1 Outline
-----------

The outline is a 2:1 rectangle with its long edges north and south. Its width
is the array's four-column pitch, so the column pitch is a quarter of it. Its
figures are listed below.

============================ ====================== ==========
Item                         Value                  Unit
============================ ====================== ==========
width                        329.940                um
height                       164.970                um
area                         54,430                 um2
array column pitch           82.485                 um
row of twelve switches       3,959.28 x 164.970     um
============================ ====================== ==========

The origin of every position in this document is the south-west corner of the
outline. The block is placed in orientation R0 only, because the ingress and
egress columns follow the port order of the neighbouring tiles.

3.2 Neighbours
--------------

The switches of a row abut. The ring output of each switch, on its east edge,
meets the ring input of the next switch on its west edge, and a frame whose
hop count is above 7 passes on to the next switch (Paisley-SSW Interface
Specification, section 7.2). A pair of ring pins connects by abutment only if
both stand at the same height on the same layer. The interface tiles abut the
south edge and must place their pins at the positions of the ingress columns.
The array tiles above the north edge take the egress columns, whose
``m_axis`` pins stand straight above the ``s_axis`` pins of the same port.

3.3 Keep-outs and routing over the block
----------------------------------------

The LEF obstructs M1 to M9 over the whole outline. The block routes its
signals on M1 to M7 and carries its supply on M8 and M9, so no chip wire may
cross it on any layer of the kit. The chip reaches the block only at the pins
on its edges and at the M9 supply straps, which are the landing points of the
bumps (section 6.2).

4. Pins
=======

All signal pins are 0.024 um wide and reach 0.084 um into the outline. Their
edges and layers are listed below. Every pin with its position is listed in
the Paisley-SSW Pin and Budget Tables, section 3.1, which is generated from
the LEF of the hand-off.

=========== ========================================================= ======= ==========================
Edge        Pins                                                      Layer   Position (current build)
=========== ========================================================= ======= ==========================
south       ``s_axis_*`` of ports 0 to 15, 35 pins per port           M5      x 3.756 to 326.172
north       ``m_axis_*`` of ports 0 to 15, 35 pins per port           M5      x 3.756 to 326.172
west        ``scan_in[27:0]``, ``scan_out[27:0]``                     M4      y 90.348 to 101.148
west        ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``,         M4      y 104.316 to 151.308
            ``scan_clk``, ``test_mode``, ``scan_en``,
            ``ring_in_frame``, ``ring_in_data[7:0]``
east        ``ring_out_frame``, ``ring_out_data[7:0]``                M4      y 126.252 to 151.308
=========== ========================================================= ======= ==========================

The 35 pins of a port stand in one column at a 0.528 um pitch, from west to
east in the order ``tvalid``, ``tready``, ``tlast`` and ``tdata`` from bit 0
upwards. Each slice holds four port columns, and the slices repeat at
82.512 um, a multiple of 0.432 um, so a pin lands on the same track in every
slice. The slice pitch is 0.027 um wider than the array's column pitch, so
from the first slice to the fourth the columns drift 0.081 um east against
the array columns.

5. Clocks, Modes and Test
=========================

5.1 Clocks and modes
--------------------

The block has three clocks, asynchronous to each other. Their pins are listed
below.

============== =========== ======= ======== ================== ==========================================
Pin            Period      Layer   Edge     y (current build)  Use
============== =========== ======= ======== ================== ==========================================
``clk``        833.3 ps    M4      west     104.316            main clock, ``func``
``ring_clk``   5.0 ns      M4      west     110.604            configuration ring, ``func``
``scan_clk``   10.0 ns     M4      west     116.844            both trees in ``shift``
============== =========== ======= ======== ================== ==========================================

Two clock multiplexers at the root of the top, one ahead of the main tree and
one ahead of the ring tree, select ``scan_clk`` when ``test_mode`` is 1. In
``func``, ``test_mode`` and ``scan_en`` are held at 0, and in ``shift`` both
are held at 1. Both pins are static, so the multiplexers need no glitch
protection. Capture with ``scan_en`` at 0 and ``test_mode`` at 1 is not a
timed mode.

5.2 Insertion delay and skew
----------------------------

The insertion delay from each clock pin to the registers of all levels is
listed below, as ``make measure`` reads it in one flat session of the routed
netlists and extracted wires of the current build, with propagated clocks
and without derates. Skew is the spread over the registers of all six
partition and top instances. The spread of the levels' mean arrivals is the
balance that the Paisley-SSW Design Specification limits to 20 ps (section
10.3).

=============== =========== ======== ================== ========== =================
Clock           Tree        Corner   Insertion (ps)     Skew (ps)  Level means apart
=============== =========== ======== ================== ========== =================
``clk``         main        SS       462.3 to 514.4     52.1       14.5 ps
``clk``         main        FF       261.1 to 306.5     45.4       16.3 ps
``ring_clk``    ring        SS       312.1 to 330.4     18.3       16.1 ps
``ring_clk``    ring        FF       185.9 to 202.3     16.4       7.9 ps
``scan_clk``    both        SS       310.4 to 510.6     200.2      15.3 ps
``scan_clk``    both        FF       184.7 to 304.2     119.5      12.9 ps
=============== =========== ======== ================== ========== =================

In shift ``scan_clk`` drives the main and ring trees, which are balanced for
function and not against each other, so its skew spans both. Scan paths
between the two trees pass lockup latches (section 5.3).

``make measure`` reads SS and FF only. The port budgets of section 6.1 count
from the mean ``clk`` arrival at the top's own registers, which the flat
session reads as 486.5 ps at SS and 288.9 ps at FF (without derates). Each
clock mux drives a trunk of placed buffers with one tap for each partition
clock pin and each group of the top's registers, trimmed to one level per
clock (Paisley-SSW Design Specification, section 9.6). Most of the skew lies
inside the partitions' own trees.

5.3 Scan
--------

Scan is full, with 28 chains between ``scan_in`` and ``scan_out`` of the same
index. The chains are stitched by location after global placement, and those
of the slice and the core again after the clock tree, with the flops of each
clock leaf in a row. The second stitch keeps every chain's cells, so the
lengths below, as the stitching step reported them in the current build, hold
for both.

================== ============ ================ =======================================
Chains             Level        Cells per chain  Ring-domain segment
================== ============ ================ =======================================
``[4k+3:4k]``      slice ``k``  1,209 to 1,212   112 cells on chain ``4k+1``
``[23:16]``        core         1,387 to 1,394   90 cells on chain 18
``[27:24]``        top          1,037 to 1,039   237 cells on chain 24
================== ============ ================ =======================================

The ring-domain flops of each level form a segment of their own, entered and
left through a DLLx1 lockup latch, because the main and ring trees are not
balanced against each other. Each ``scan_in`` pin also passes a DLLx1 lockup
latch on the main tree, 28 in all, placed beside the partition pin or scan
cell that it feeds. A latch opens half a shift period after the edge. The
``scan_out`` routes go straight to their pins. Clock gates take their test
enable from ``scan_en``.

5.4 Resets
----------

``rst_n`` and ``ring_rst_n`` are asynchronous at the pins and active low. Each
is synchronized by two flops at the root of the top and then acts as a
synchronous reset of its own domain, from the fourth edge at which it is
sampled low to the fourth edge at which it is sampled high. The minimum pulse
and the behaviour of the ports in reset are given in the Paisley-SSW Interface
Specification, section 3. In ``shift`` both resets are timed like data against
``scan_clk``, so the tester holds them still while it shifts.

6. Port Budgets and Power
=========================

6.1 Port budgets
----------------

The budgets of the top's ports are listed below. Each maximum is the time that
the chip uses outside the block, and each minimum is the earliest change that
the block allows. Every input is driven by a BUFx4_ASAP7_75t_R in the
constraints.

======== ============== ====================================== ========= ========= ===========
Mode     Clock          Ports                                  Max (ps)  Min (ps)  Output load
======== ============== ====================================== ========= ========= ===========
func     ``clk``        ``s_axis_tdata``, ``s_axis_tlast``,    330       0         4 fF
                        ``s_axis_tvalid``, ``s_axis_tready``
func     ``clk``        ``m_axis_tdata``, ``m_axis_tlast``,    470       0         10 fF
                        ``m_axis_tvalid``, ``m_axis_tready``
func     ``ring_clk``   ``ring_in_*``, ``ring_out_*``          2,000     0         10 fF
shift    ``scan_clk``   every data, scan and reset port        2,000     0         10 fF
======== ============== ====================================== ========= ========= ===========

The delays count from the mean clock arrival at the top's own registers, not
from the clock pin. The chip must therefore launch and capture at the
neighbouring tiles with its clock balanced to that arrival (section 5.2). In
``func``, ``rst_n`` and ``ring_rst_n`` reach their first synchronizer stage
within one period of their clock, with no hold check, and ``scan_out`` is not
timed. The partitions' own budgets are listed in the Paisley-SSW Pin and
Budget Tables, sections 1.3 and 2.3.

6.2 Supply pins and feed
------------------------

The supply pins are straps on M9 that run from south to north over the whole
core of the block, VDD and VSS alternating 0.04 um apart. They are listed
below.

======= ======= ======== ============= ====================== ============
Net     Layer   Straps   Width (um)    Centres (um)           Pitch (um)
======= ======= ======== ============= ====================== ============
VDD     M9      313      0.480         x 2.980 to 327.460     1.040
VSS     M9      313      0.480         x 2.460 to 326.940     1.040
======= ======= ======== ============= ====================== ============

The straps reach from y 1.071 to y 163.899. The block is fed as the chip's
bumps would feed it (Paisley-SSW Design Specification, section 11.3): bumps
on a square grid at the column pitch of 82.485 um, VDD and VSS alternating in
a checkerboard with VDD at the south-west site, a bump over the middle of each
slice, eight on the die. Each bump is taken to sit on a round pad of 41.2 um,
whose via array joins every M9 strap of its net under it. Because the pitch is
the column pitch, every switch of the row sees the same feed. The feed points
will be taken from the chip's bump map once it is known.

6.3 Current and static drop
---------------------------

Power is read at TT (0.70 V, 25 C) with the activity of the testbench's
``workload`` run, each level on its own layout, and the top counts each
partition at the power of that partition's own sign-off run. The figures of
the sign-off run of the current build are listed below against the shares
of the 3% limit, which are 0.9% for each partition and 2.1% for the top
(2.0% and 1.0% up to release 1.2).

=================== ============ ============ ============ ========= ============
Level               Power (mW)   Drop VDD     Drop VSS     Share     Result
=================== ============ ============ ============ ========= ============
each slice          36.17        0.79%        0.80%        0.9%      met
core                16.54        0.28%        0.29%        0.9%      met
top, whole block    165.96       1.99%        2.01%        2.1%      met
=================== ============ ============ ============ ========= ============

The top's worst drop lies under the slices' SRAM columns. The block draws
about 237 mA on each of VDD and VSS at 0.70 V (estimate). Of each slice's
power, 32.34 mW is counted for its four SRAMs: the sign-off
analysis takes each SRAM's Liberty power at the workload's activity, which
rests on the typical-only view and is an estimate, plus the 1.5 mW per SRAM
of the Paisley-SSW Design Specification. That is the condition signed off
(section 11.2 of the specification), and it is stricter than 1.5 mW per SRAM.

7. Open Items
=============

The items below are open in the current build. None is listed in
``signoff/pending``.

=============================================== =============================================================
Item                                            State in the current build
=============================================== =============================================================
west pins in an abutted row                     the clock, reset, test and scan pins face the previous
                                                switch's east edge, which has no pins there, and the block
                                                is obstructed on every layer, so the chip cannot reach them
                                                without a channel between switches
SRAM layout                                     empty SRAM cell in the GDS, for the chip to merge
=============================================== =============================================================
