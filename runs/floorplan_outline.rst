.. ============================================================================
.. floorplan_outline.rst : outlines from the first synthesis
.. ============================================================================

=================================
Outlines from the First Synthesis
=================================

1. Result
=========

The netlists of all three levels set the outlines in ``flow/outline.mk``. Each
partition starts at 53% utilization once every flop is counted as its SDFHx1
scan twin. The die is 2:1, with the slices along the south edge and the core
centred above them. The outlines are listed below in micrometres, beside the
first estimates of the Paisley-SSW Design Specification, section 9.2.

============ ===================== ===================== ======================
Level        First estimate        Derived die           Derived core area
============ ===================== ===================== ======================
slice        67 x 72               78.084 x 85.590       75.924 x 83.430
core         200 x 35              265.572 x 52.110      263.412 x 49.950
die          284 x 142             329.940 x 164.970     325.620 x 160.650
============ ===================== ===================== ======================

The core's outline is about twice the first estimate, because its netlist has
39,362 cells and 10,649 flops against the 22,000 cells expected. The slice
follows the route table at 32 entries.

2. Cell areas
=============

The outline was derived from the areas below. A DFFHQNx1 (0.2916 um2) grows to
an SDFHx1 (0.3645 um2) at the scan swap, so each flop adds 0.0729 um2 before
the outline is sized.

========= ======== ======= ============= ============= ========== ============
Level     Cells    Flops   Cells (um2)   Scan (um2)    Macros     At 53%
========= ======== ======= ============= ============= ========== ============
slice     15,527   4,845   2,591.4       353.2         408.6      6,327 um2
core      39,362   10,649  6,174.6       776.3         0          13,115 um2
top       10,135   4,154   1,790.2       302.8         0          3,949 um2
========= ======== ======= ============= ============= ========== ============

The floorplan step reports the same figures after the swap:

.. code-block:: text

   outline: die 78.084 x 85.590 um, core 75.924 x 83.430 um (6334.3 um2)
   outline: cells 2947.9 um2 (4845 scan flops), macros 408.6 um2
   outline: utilization 53.0% of the core, cells 49.7% of the area beside macros
   outline: die 265.572 x 52.110 um, core 263.412 x 49.950 um (13157.4 um2)
   outline: cells 6950.9 um2 (10649 scan flops), macros 0.0 um2
   outline: utilization 52.8% of the core, cells 52.8% of the area beside macros

3. Derivation
=============

Partitions keep 1.08 um between die and core for pin access, and the top
keeps 2.16 um. The slices repeat at 82.512 um, a multiple of 0.432 um, which is
the common multiple of the 0.054 um site and the 0.048 um M4 and M5 track
pitches, so a slice pin lands on the same top track in every copy. The row of
four slices is 325.620 um wide, which fixes the die width and so its height.

The core leaves a region of about 30 um at each end of the slice row, which
keeps it near the narrow, tall shape that placed best (see the core outline
record) and holds the ring root (west) and the ring exit (east). The slice
width was raised in site steps until the stack below fitted half the die
width with an egress strip of at least 10.7 um.

======================== =============== ==========================================
Item                     Height (um)     Rule
======================== =============== ==========================================
south margin             2.160           top core margin
slice                    85.590          6,327 um2 over a 75.924 um core width
channel                  11.994          12 um limit, snapped down to 0.048 um
core                     52.110          13,115 um2 over a 263.412 um core width
egress strip             10.956          at least 10.7 um
north margin             2.160           rows end on a whole row
die                      164.970         half of 329.940
======================== =============== ==========================================

The strip and the end regions offer about 5,800 um2 of rows, so the top's own
cells fill them to about 36%. The channels between slices are 4.428 um wide
and carry no rows, because rows stop 2.25 um short of each partition. The core
stands at x = 32.400 um, which leaves end regions of 30.240 um (west) and
29.808 um (east).

The outline first followed the 16-entry route table (slice 69.876 x 68.580,
core 258.768 x 52.920, die 297.108 x 148.554). Those runs are in the table of
runs.

4. Pins
=======

Each port's pins stand in one column of its slice, a quarter of the slice's
core width, in the same order on the south (``s_axis_*``) and north
(``ing_*``) edges. The top's ``s_axis_*`` pins stand straight below the slice
pins, and its ``m_axis_*`` pins repeat the same columns on the north edge. The
core scales the row of slice columns onto its own core width (0.814), so the
link pins of the outer ports turn by up to 30 um in the channel. The core's
ring pins use the gap over the channel between slices 1 and 2.

5. Inside the slice
===================

The four SRAMs stand in one row at y = 34.56 um, a multiple of 2.16 um so that
their M4 pins lie on tracks. Each is placed under its own port column, found by
tracing its ``wdata_in`` pins back to the ``s_axis_tdata`` bits that feed them.
SRAM 0 (MY) sits flush with the west core edge, SRAMs 1 (R0) and 2 (MY) abut at
the middle, and SRAM 3 (R0) sits flush with the east core edge, each with its
pins towards its own port's logic. The row pieces between them are 21.8 um
long after the 2 um halo, so every piece holds a tap. A row of R0 SRAMs at the
east side of each column would leave pieces of 9 to 11 um with no tap.

6. Not yet checked
==================

Congestion of the channel and of the core is judged only by a trial global
route on the placed levels (``make congestion-LEVEL``). These netlists were
synthesized from the committed RTL with the project's own synthesis target
into a scratch folder, because the shared netlists still held the 16-entry
slice when the runs were made.
