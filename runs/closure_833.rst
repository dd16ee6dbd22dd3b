.. ============================================================================
.. closure_833.rst : trial builds of the block at 833.3 ps
.. ============================================================================

=============================
Trial Builds at 833.3 ps
=============================

1. Starting Point
=================

The layouts of release 1.2 were repaired for 937.5 ps. Before any change of
RTL the same RTL was built at 833.3 ps, first with the partition budgets of
release 1.2 (30% inside) and then with those of specification 10.1 (35%
inside). The flow's repairs closed most path groups by threshold voltage and
sizing (specification 10.4). The trials below decided the changes that
release 1.3 keeps. Each used four to eight threads and the partitions of the
build before it, unless a change of theirs is named.

2. Trials
=========

The trials are listed below, with sign-off's ``slack`` check of the top
(``--only slack,electrical``) where it ran, and the project's flat timing
and clock balance where they ran.

========= ============================================= ============= ============= ===============================
Trial     Change                                        Top setup /   Flat          Clock levels at FF
                                                        hold, SS/FF   setup / hold  (``make measure``)
========= ============================================= ============= ============= ===============================
``t2``    RTL of release 1.2, budgets 35% inside        -5.4 / -1.0   not run       not run
``t3``    egress buffer restructured, guard 12 ps       +10.1 / +8.6  not run       not run
``t4``    routed-width trunk estimates, guard 8 ps      +15.9 / +7.0  +7.7 / -0.4   20.9 ps apart (fail)
``t5``    estimates as before, guard 12 ps              not run       -2.4 / +3.7   22.3 ps apart (fail)
``t6``    RVT buffer list for the top's trees           not run       -0.0 / +5.0   19.0 ps apart
========= ============================================= ============= ============= ===============================

The partitions of ``t2`` signed off at 833.3 ps with setup slack of +16.4
ps (slice) and +9.6 ps (core) and hold of +11.6 and +10.9 ps. Their
``slack`` check is the one quoted in specification 10.4.

In ``t2`` the top missed setup by 5.4 ps from ``m_axis_tready[0]`` to
``m_axis_tdata[27]`` and hold by 1.0 ps on the same kind of path in shift
at FF. Its repair stage had padded those endpoints to its 12 ps hold guard,
which took the setup margin that the 470 ps port delay leaves. The egress
buffer was restructured (specification 10.4), and in ``t3`` the top met
both with margin.

In ``t4`` the repair stage's guard was lowered to 8 ps from sign-off's
readings on the trunks (at most 5.2 ps below the stage's), and the tree
stage priced the trunk at its routed width (record Trunk Wire Estimates at
the Taps). The flat run then read hold at ``m_axis_tready`` 12.5 ps below
the repair stage, -0.4 ps, and the levels of ``clk`` lay 20.9 ps apart at
FF, the top's registers late. ``t5`` undid both changes and came out worse
on the levels (22.3 ps), so neither change had caused them. The top's
registers were late at FF and early at SS against the slices (292.0 ps
against 269.7 to 276.0 ps at FF, 485.6 ps against 489.4 to 496.3 ps at SS),
and three quarters of the buffers below the top's taps were SLVT, whose
delay shrinks more from SS to FF than the partitions' RVT trees. ``t6``
gave the tree builder RVT buffers alone, and the levels came 19.0 ps apart
at FF.

The flat setup of ``t6`` missed by less than 0.05 ps at one endpoint, the
scan input of a slice's first chain cell behind the top's entry lockup
latch, which the flat run times in functional mode. That path was not
examined further. The guard went back to 12 ps, and the tree stage's
estimates stay as they were.

3. Clean Build of the Release 1.3 Settings
==========================================

The whole block was built once more from a fresh build folder at commit
``8e2eb3c`` (``make signoff-build``, partitions at 4 threads). The slice's
repair stage found nothing to repair, and the core's padded two output
ports and ended with setup +4.35 ps and hold +0.08 ps in its own reading.

* ``signoff run signoff/ssw_slice.toml`` (without ``--record``): 28 checks
  passed, setup +16.4 ps, hold +11.6 ps; only ``record`` failed, since
  ``runs/signoff.csv`` holds the figures of release 1.2 at 937.5 ps.
* ``signoff run signoff/ssw_core.toml``: 23 checks passed, setup +9.6 ps,
  hold +10.9 ps; ``sdc``, ``exceptions``, ``clocks`` and ``constrained``
  ended with the constraint audit's time-out of 60 minutes, after 1,332 of
  the core's 1,436 ports, and ``record`` failed as for the slice. With
  ``patience = 6`` in the core's configuration the four checks passed in
  3,776 s (``--only``, 4 threads, nothing else running), so the default
  time-out would have stopped them again.
* The top was not judged by sign-off. Its repair stage ended with two
  setup endpoints failing, worst -47.1 ps, after three rounds.

4. The Top's Egress Window
==========================

Before the repair stage the routed top met setup by 37.7 ps at its worst
``m_axis_tready`` endpoint and hold by 2.9 ps (shift, FF), with two or three
buffers of the flow's hold repair on each of those inputs. The stage counts
hold short of its 12 ps guard as failing and put 497 pads at 476 endpoints,
most of them scan inputs of egress buffer entries. The worst endpoint after
the stage, ``m_axis_tready[13]`` to egress 13's ``tail[0]``, read 11.3 ps of
hold before the stage, so one pad was added; it was timed at its pin with
setup to spare, but the legalizer put it 33.2 um from its pin and 35.3 um
from its driver, and the path came out 51.1 ps short at SS (105 ps lost).

A trial of the stage that puts each pad into the free site nearest its pin,
the endpoints with the least setup first, and keeps a pad only with 10 ps of
setup left, found no free site within 10 um for 75 of its 490 pads, and
ended with 12 setup endpoints failing, worst -116.4 ps. It was not kept.
The egress strip has no room left for pads near the ``m_axis_tready``
endpoints; the next step is room for them at placement, or hold delay
placed once on each ``m_axis_tready`` input ahead of its fanout.

5. Guards Kept to Port Paths
============================

Neither of those steps was needed. Of the 497 pads, 307 sat on the scan
inputs of egress entries, paths between registers that the guard's cause
(the mean-arrival reference of the port budgets) does not touch. The
repair stage now applies its 12 ps hold guard to paths from input ports and
to output ports only, and a 12 ps setup guard to the same paths, since the
flat run read them up to 8.8 ps below the stage. On the same routed top it
then placed 159 pads at 138 endpoints and ended after two rounds with setup
+12.1 ps and hold +1.9 ps; sign-off's timing checks read +12.8 ps and +1.4
ps, and flat timing passed in both modes at both corners (+6.1 ps setup,
+1.8 ps hold). The trials and the derivation of the setup guard are in the
record Repair Stage on the Routed Layout, section 7.

6. Not Run
==========

Sign-off's whole run was made on the release build only. The trials ran
the ``slack`` and ``electrical`` checks, flat timing and the clock measure
alone, and ``t5`` and ``t6`` ran no sign-off check of the top. The clean
build of section 3 ran no flat timing, clock measure, hand-off or release
run, and its top no sign-off check.

The release build of ``98af2a9`` then ran ``make signoff`` whole, with every
project check, and the release runs of every level (record Release 1.3).
