.. ============================================================================
.. top_egress_density.rst : egress buffers under their pins
.. ============================================================================

====================
Top Egress Density
====================

1. Cause
========

Each egress buffer should stand under its own ``m_axis_*`` pins. With the
placement density that the flow derives from the free area (0.60), the top's
cells spread over the whole egress strip and both end regions. Egress buffer 0
was pushed into the west region under the ring root, and buffers 1 to 5
followed it west by about 20 um, more than one port column (18.6 um).

2. Fix
======

The top places at a density of 0.8. The strip and the end regions hold the
top's cells at about 54%, so the buffers can now gather under their pins. The
offset of each buffer's cell centroid from the centre of its pin column is
listed below, in micrometres, for the same netlist (10,064 cells).

======== ============== ==============
Buffer   Density 0.60   Density 0.80
======== ============== ==============
0        -3.3           -0.8
1        -19.5          0.8
2        -23.4          1.8
3        -20.1          3.5
4        -23.1          -1.2
5        -19.9          -1.4
6        -14.7          -1.6
7        -11.1          -1.7
8        -14.1          -4.4
9        -10.2          -5.3
10       -6.4           -5.8
11       -1.9           -6.1
12       -4.0           -8.1
13       0.1            24.5
14       3.7            14.7
15       1.0            4.5
======== ============== ==============

Worst setup slack at SS after placement rose from +70.3 ps to +105.5 ps, and
worst ideal-clock hold at FF stayed near +2.6 ps.

3. Open
=======

Buffers 13 and 14 now sit 15 to 25 um east of their pins, beside the ring
exit and the beat counters of the exit registers, which read all sixteen
ports. In the later outline for 32 route-table entries, buffers 0 to 11 lie
within 10 um of their pins, and buffers 12 and 13 about 20 um east of them. A region for each buffer was not tried, because legalization of
fenced cells can move them far.
