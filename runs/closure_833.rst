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

3. Not Run
==========

Sign-off's whole run was made on the release build only. The trials ran
the ``slack`` and ``electrical`` checks, flat timing and the clock measure
alone, and ``t5`` and ``t6`` ran no sign-off check of the top.
