.. ============================================================================
.. core_outline.rst : width of the core partition
.. ============================================================================

=============
Core Outline
=============

1. Question
===========

The core can span the whole row of slices (289.386 x 47.520 um), so that every
link pin stands straight above the slice pin of the same port, or it can be
narrower and taller (255.420 x 53.460 um), centred, with its link pins scaled
onto its width. Both were placed from the same netlist (38,610 cells) at 53%
utilization with the same settings. Placement moves a lot between draws on
this netlist, so each outline was placed with three seeds of global
placement.

2. Result
=========

The figures below are the slow-corner setup after placement, from estimated
wires with ideal clocks, and a trial global route on M2 to M6 with the
platform's 25% capacity reduction (gcells over that capacity).

========= ========== ================ ================ ================
Outline   Seed       Worst (ps)       TNS (ps)         Gcells over
========= ========== ================ ================ ================
narrow    default    -56.8            -9,030.3         2,313
narrow    2          -14.5            -28.2            3,258
narrow    3          -21.9            -54.9            2,707
wide      default    -64.4            -491.5           6,973
wide      2          -82.8            -7,814.2         10,033
wide      3          -71.2            -12,231.6        9,620
========= ========== ================ ================ ================

A fourth wide run, which differed only in the place of the core's ring pins,
gave -69.3 ps and -21,275.8 ps. No gcell in any run exceeded its full track
count.

The wide core fails on the crossbar, from an input buffer's read pointer to a
crossbar output register (depth 12 to 15, about 110 ps of wire), and on the
arbiters. The narrow core fails on the arbiters alone.

.. code-block:: text

   wide    -64.4  15  757.7 110.0  g_input[3].u_input.read_pointer[4] -> u_crossbar.egr_data[25]
   narrow  -56.8  21  769.6  82.7  g_output[2].u_arbiter.owned -> g_output[13].u_arbiter.grant[13]

3. Decision
===========

The core is the narrow, centred outline, which is better in worst slack in
every draw, in total slack in two of three, and has a third of the wide core's
congestion. The wide core packs the crossbar and the arbiters into 45 um of
height, and the congestion sits in its middle third (x = 100 to 175 um), where
they meet. The price of the narrow core is a turn of up to 17 um for the outer
link and egress wires, in the 12 um channel and in the egress strip.

With the next netlist (39,362 cells) the narrow outline of 258.768 x 52.920
um gave -43.2 ps, -1,416.2 ps and 3,226 gcells over the reduced capacity at the
default seed. Once the slice grew for 32 route-table entries, the core kept
about this shape (265.572 x 52.110 um) with 30 um regions at the ends of the
wider slice row, and gave -55.3 ps, -3,512.3 ps and 4,139 gcells.

4. Open
=======

The worst paths need RTL changes rather than settings, and the placement
record of each level lists them. Congestion was judged by a trial global route
only.
