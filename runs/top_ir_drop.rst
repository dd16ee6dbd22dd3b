.. ============================================================================
.. top_ir_drop.rst : static drop of the top, cause and grid redesign
.. ============================================================================

=========================
Static IR Drop of the Top
=========================

1. Failure
==========

The whole sign-off of the top at ``dcd59fc`` failed only its static drop.

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 850 s
           fail drop/VDD: 43.526 % (at most 2), 305 mV at u_slice3 (288.738, 47.901)
           fail drop/VSS: 37.386 % (at most 2), 262 mV at u_slice3 (288.752, 47.517)

The analysis counts 148.7 mW, of which each slice brings 32.9 mW and its four
SRAMs 29.5 mW of that (section 11.2 of the Paisley-SSW Design Specification).
The grid then had 1.6 um M8 and M9 straps every 21.6 um, M7 straps every 10.8
um, and four feed points a net of one strap width each.

2. Where the Drop Went
======================

The drop was followed back from the worst node to the feed points along the
largest currents of the analysis's current file, with each segment's
resistance taken from its layer's sheet resistance in the analysis (0.4 ohm
per square on M7 to M9), the strap widths of the grid and the cut counts of
the via arrays in the DEF (196 cuts on V8, 147 on V7, 28 on V6). The path
summed to 292 mV against the 305 mV reported, so the model holds. The parts
of the VDD path are listed below.

=========================== ========== ==============================================
Part                        Drop       Where
=========================== ========== ==============================================
M9                          148.0 mV   12 mV per 0.8 um on the strap under the feed
                                       point, which carries all 61 mA of it
M7                          49.0 mV    down to the slice, between M8 crossings
M6 (partition pins)         49.0 mV    along the core's and the slice's M6 pins
M8                          45.2 mV    across to the slice column
V6, V7, V8                  1.4 mV
=========================== ========== ==============================================

Metal carried the drop, the vias hardly any. Half of it lay on M9 next to the
feed point, where a 1.6 um strap took a whole bump's current, so the point
feed and the sparse straps were the cause. The analysis also draws each
partition's current from the M6 pins at the partition's centre line, so the
last part runs along the pins from there to the nearest M7 strap (2.1 mA over
3.1 um on a 0.288 um pin is 8.6 mV). The V6 cuts between the top's M7 straps
and the slices' M6 pins were counted in the DEF of the final layout. Over
slice 3 the VDD net has 112 V6 arrays of 4 x 7 cuts, which is its 7 M7 straps
times its 16 M6 pins, one at every crossing, so the joins to the partitions
were complete but few.

The feed list of the specification was also stale. It kept the 71 um bump grid
of the first outline estimate, while the column pitch, which the bump pitch
equals, had become 82.485 um, and it left out the bump column at x = 319.5 um.

3. Fixes
========

The feed model and the grid were changed as follows. Sections 11.3 and 11.4
of the specification give the model and derive the grid from a drop budget.

* Feed model: bumps at the column pitch of 82.485 um, a quarter of the 2:1
  outline, so the eight sites on the die form two rows of four, four a net.
  Each bump feeds every M9 strap of its net under its 41.2 um pad, at points 4
  um apart along the strap. ``scripts/feed_points.py`` writes them from the
  top's DEF into ``signoff/ssw_top.feed.toml``.
* M8 and M9: 0.48 um straps, alternating nets 0.04 um apart, 46% of each
  layer a net. Wider straps need 0.5 or 1.0 um spacing and give less metal.
* M7 over the partitions: a partition grid of its own (run ``t1``: a pair
  every 2.16 um; ``t2``: a pair every 1.62 um with one pair on each
  partition's centre line; ``t3``: filled, a pair every 1.232 um, centre pair
  kept). The top routes no signal on M7 above a partition (none in ``t2``).

4. Results
==========

Each trial ran the top's layout from the floorplan with the partitions of
``dcd59fc``, then ``signoff run signoff/ssw_top.toml --only ir`` on it. The
drops and the flow's final setup slack are listed below.

===== ====================================== ========== ========== ========= =============
Run   Grid                                   VDD        VSS        Setup     Global route
===== ====================================== ========== ========== ========= =============
first 1.6 um M8, M9 at 21.6 um, point feeds  305 mV     262 mV     +8.0 ps   37 tracks
t1    M8, M9 filled, M7 pairs at 2.16 um     15.3 mV    13.5 mV    -4.7 ps   8 tracks
t2    M7 pairs at 1.62 um, centre pair       13.0 mV    14.5 mV    +9.8 ps   2 tracks
t3    M7 filled above partitions             12.7 mV    12.8 mV    +5.2 ps   2 tracks
===== ====================================== ========== ========== ========= =============

The limit is 14.0 mV (2.0%). ``t3`` passes on both nets, at 1.81% and 1.83%.
Along the worst paths of ``t3`` the parts were, for VDD and VSS: M9 2.4 and
4.0 mV, M8 2.6 and 0.9 mV, V7 and V8 0.3 and 0.2 mV, M7 3.1 and 4.6 mV, V6 and
the partitions' M6 pins 4.1 and 2.5 mV. The worst nodes are slice 3 on VDD and
slice 0 on VSS, the outer slices with no bump of the net above them. In ``t2``
the centre pair took the VDD drop down by 2.3 mV, but VSS at slice 0, fed from
one neighbour only, rose above the limit until M7 was filled.

The first setup figure is from the sign-off run of ``dcd59fc``; the others are
the flow's own final report. The global-route column gives the tracks over
capacity before the detailed router.

5. Not Checked
==============

No whole sign-off was run on these trials. The margin is 1.2 mV on each net,
and the power that the analysis counts changes with every layout. The path
breakdown is this record's own reading of the analysis's files and leaves out
current that reaches the worst node along other routes (0.3 to 0.5 mV).
