.. ============================================================================
.. trunk_estimates.rst : trunk wire estimates in the tree stage
.. ============================================================================

================================
Trunk Wire Estimates at the Taps
================================

1. Gap
======

The top's trim (record Placed Clock Trunks, section 2) reads each slice pin
tap's level from the arrival at the slice's clock pin. In the tree stage of
the release 1.2 build these arrivals disagreed with a session that reads the
same database outside the flow, and that session agreed with the extracted
wires. The gap was measured again on a copy of the release's placed top. The
tree stage was run alone on 4 threads (the release used 8), and its
``4_cts.odb`` is identical to the release's.

The tree stage reads the slices' pins earlier than the outside session and
the extraction, not later as record Placed Clock Trunks states. The gap
grows with the distance along the channel trunk, from about 1 ps at slice 0
to 13 ps (``clk``) and 15 ps (``ring_clk``) at slice 3, at both corners. The
arrivals at the slice clock pins on the release's trimmed trunk are listed
below (ps, late rise). The outside session reads the database written right
after the trim, and the extraction is of the release's routed layout, whose
trunk cells are the same.

================== ========= ========= ========= ========= ========= =========
Pin                Stage SS  Outside   Extracted Stage FF  Outside   Extracted
                             SS        SS                  FF        FF
================== ========= ========= ========= ========= ========= =========
u_slice0/clk       296.2     297.6     295.0     164.1     165.5     164.2
u_slice1/clk       293.0     297.9     297.1     167.3     171.9     171.4
u_slice2/clk       287.7     296.6     296.8     168.3     177.1     177.2
u_slice3/clk       291.0     303.2     303.8     171.4     183.1     183.9
u_slice0/ring_clk  208.5     210.1     208.1     122.1     123.7     122.4
u_slice1/ring_clk  208.1     213.5     212.3     123.4     128.5     127.8
u_slice2/ring_clk  208.8     219.3     218.3     123.5     133.6     132.4
u_slice3/ring_clk  207.5     222.4     222.6     124.7     138.9     138.9
================== ========= ========= ========= ========= ========= =========

On the release's final layout the outside session's estimates and its SPEF
agree within 1.3 ps at every slice pin, at both corners. Routed, the slices'
levels at SS came out later than the trim's targets (516.4 to 527.2 ps
against 512.1 ps for ``clk``, 335.0 to 347.6 ps against 334.4 ps for
``ring_clk``), and the repair stage trimmed them again.

2. Cause
========

The trunk's nets carry the rule ``clock_trunk`` (twice the width and spacing
on M4 to M7), which the tree stage makes before it builds the trunk. The
router's estimates price that wider wire only in the session that made the
rule. A session that reads the rule from a database prices the trunk at the
layers' least width. The router cannot keep the rule's width on M4 to M7
either, so it routes the trunk at the least width without the extra spacing
(its log of the routing step says so, and every segment of the trunk's nets
in the routed DEF is a taper). Extraction thus agrees with the sessions that
read the database, and only the tree stage sees the fast wide wire.

The gap lies in the trunk's wires. From the root to the first channel node
the wire costs 7.1 ps at SS in the tree stage and 11.0 ps outside, and each
later wire of the channel adds 3 to 4 ps more. The slew at the slice pins
(40.1 ps against 40.2 ps) and the tap's own wire agree.

Two changes each close the gap on the untrimmed trunk, as listed below (the
trim's first reading, SS, ps). In the tree stage the rule was taken off the
trunk's 21 nets, and outside a new rule of the same widths was made in the
session and given to them.

================== ========= ========= ========== ===========
Pin                Stage     Outside   Stage,     Outside,
                                       rule off   rule made
================== ========= ========= ========== ===========
u_slice0/clk       127.6     129.1     129.2      127.6
u_slice1/clk       169.5     175.1     175.3      169.6
u_slice2/clk       211.2     223.2     223.8      211.3
u_slice3/clk       215.2     231.4     232.0      215.3
u_slice0/ring_clk  123.7     125.4     125.4      123.7
u_slice1/ring_clk  163.5     169.1     169.0      163.6
u_slice2/ring_clk  203.7     214.3     214.4      203.8
u_slice3/ring_clk  207.5     222.3     222.5      207.6
================== ========= ========= ========== ===========

Giving the loaded rule to the nets again, or a file of widenings with the
extraction rules, left the outside readings as they were.

3. Settings Excluded
====================

The other settings that differ between the stage and an outside session
were each tried in one session or both. None of them explains the gap, as
listed below.

============================================ =====================================
Setting                                      Finding
============================================ =====================================
``set_wire_rc -clock -layer M5`` of the      no change, with or without it
tree stage                                   
platform ``setRC.tcl`` after the rules       no change, the rules stay in force
extraction rules of the estimate hook        read by both; without them the
                                             outside session reads 9 to 25 ps
                                             later than the SPEF
``estimate_parasitics -global_routing``      not used by either; on the routed
                                             layout it reads slice 3 about 9 ps
                                             earlier than extraction
four scenes (both modes) against two         identical readings
partition views and clock pin capacitance    same files; slew and tap wire agree
``dont_touch`` on the trunk's nets           no change, set or unset
transition at the partition pins             within 0.1 ps, so the slew growth
                                             term agrees
thread count (4 against 8)                   identical database
============================================ =====================================

4. Fix
======

``flow/scripts/cts_post.tcl`` now takes the rule off the trunk's nets before
the modes are read, so that the trim and the repair of the tree stage price
the trunk as it will be routed. Once the repair and its reports are done the
rule goes back on those nets and on every net of a delay cell that splits
one, as the trim's buffer insertion passed it on. A rule change makes the
router estimate the net again at the next timing query, so the rule can't be
put back between the estimates. On the release's tree stage this rule of
inheritance gives exactly the 67 nets that carry the rule there. A trunk net
that the trim loses stops the stage (FLW-0938).

5. Results
==========

The tree stage with the fix was run on the same placed top. Its figures and
the release's are compared below. The gap is the largest difference between
the stage's slice levels and an outside session on a database of the same
state.

=================================== ================ ================
Figure                              Release          With the fix
=================================== ================ ================
natural levels, clk / ring_clk SS   475.0 / 334.4    489.8 / 349.4
clk targets, SS / FF                512.1 / 290.7    527.1 / 305.9
ring_clk targets, SS / FF           334.4 / 194.2    349.4 / 208.5
gap at the slice levels             14.9             1.3
largest trim error, SS / FF         5.4 / 7.2        9.5 / 10.6
delay cells                         47               50
hold buffers of the stage           1,308            1,300
worst hold slack                    7.09             6.00
nets on the trunk rule              67               70
=================================== ================ ================

Priced with the rule on, the fixed stage's own database reads the slice
levels 1.5 to 15.1 ps early, as the release's stage did. The larger trim
errors are at slices 0 and 1 (``clk`` SS +9.5 and +8.9 ps, FF -10.6 and
-9.5 ps). More of their path is now wire, whose delay hardly changes from SS
to FF, so the trunk's RVT cells can't hold both corners there. The release's
repair stage found the same split on extracted wires (slice 0 at +9.7 and
-10.0 ps).

The slice's tree stage with the fix wrote a database identical to the
release's, since no slice net carries the rule.

6. Not Done
===========

No layout was routed with the fix, so the agreement with extraction after
the fix rests on the outside session, which matched the SPEF within 2.4 ps
on the release's routed top. The repair stage, sign-off and the core's tree
stage were not run. The rule itself still asks for a width that the router
does not keep on M4 to M7, and a rule that it can keep was not tried.

7. Trial of the Fix
===================

The fix was built into a trial of the whole block at 833.3 ps, with the new
egress buffers of release 1.3. Its routed levels of ``clk`` at FF, read by
``make measure`` on extracted wires, lay 20.9 ps apart, over the 20 ps limit,
with the top's registers at 294.1 ps against 273.2 ps for slice 0, and the
flat run read hold at ``m_axis_tready`` 12.5 ps below the repair stage's
reading (-0.4 ps at FF). The fix is therefore not used, and the tree stage prices
the trunk at the rule's width as before.

A later trial without the fix (trial ``t5`` of the record Trial Builds at
833.3 ps, section 2) put the levels 22.3 ps apart, wider than with it, so
the fix did not cause the spread; the share of SLVT buffers below the top's
taps did (same record). The fix was not tried again after that.
