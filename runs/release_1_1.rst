.. ============================================================================
.. release_1_1.rst : release 1.1 of the block
.. ============================================================================

=============
Release 1.1
=============

1. Commands
===========

Release 1.2 (record Release 1.2) supersedes this release, which stays the
previous signed-off build.

Release 1.1 is commit ``a12dfd7`` (tag ``v1.1``, set where the release was made;
tags have not travelled with this repository's history). It was made from a fresh
clone of that commit with an empty ``build/``, with the commands below run
one after another on the 15 cores of one machine, from 21:40 to 23:54 UTC
on 21 December 2026.

======================================================= ========== ==========================================
Command                                                 Time       Result
======================================================= ========== ==========================================
``make signoff SIGNOFF_RECORD=--record``                55.3 min   SIGNOFF PASS at every level; measure,
                                                                   flat-timing, scan-shift and xcheck
                                                                   passed; ``runs/signoff.csv`` unchanged
``make handoff``                                        2.4 min    views of every level built and read
                                                                   back, 77 checks passed
``signoff run signoff/ssw_slice.toml --release -j 7``   13.4 min   SIGNOFF PASS, 28 checks
``signoff run signoff/ssw_core.toml --release -j 7``    24.3 min   SIGNOFF PASS, 27 checks
``make cases``                                          8.2 min    26 of 26 cases passed
``signoff run signoff/ssw_top.toml --release -j 12``    19.0 min   SIGNOFF PASS, 30 checks
``.ci/run`` on a clean clone                            7.2 min    19 of 19 steps passed
======================================================= ========== ==========================================

The two partitions' release runs went side by side, and ``make cases`` ran
beside them. The top's release run followed, so that its levels check read
the partitions' release verdicts. ``.ci/run`` ran on another clean clone of
``a12dfd7`` after the top's release run, with nothing else on the machine.

2. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS ssw_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS ssw_core: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS ssw_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release runs judge the layouts of ``make signoff`` with the release
bars, and add the record check, which compares each level's figures with
``runs/signoff.csv``. The verdicts of ``make signoff`` itself were SIGNOFF
PASS at ``ssw_slice`` (27 checks), ``ssw_core`` (26) and ``ssw_top`` (29).

3. The Build Repeats
====================

The release build gave the layouts of the clean build of ``32e6443``
(record Sign-off from a Clean Checkout), which had the same RTL, constraints
and flow:

* The final DEF and netlist of every level are byte for byte the same.
* The final GDS files differ only in the time stamps of their library and
  structure records (one ``BGNLIB`` and 195, 253 and 298 ``BGNSTR`` records
  at the slice, core and top); every other record is the same.
* ``make signoff SIGNOFF_RECORD=--record`` left ``runs/signoff.csv``
  unchanged, so every layout figure in it is the same.
* The flat timing summary is the same line for line, and the measurement
  logs differ only in the paths of the build.

The build took 55.3 minutes against 80.6 for ``32e6443``, on a machine
that was otherwise idle.

4. Figures
==========

The figures below are from the release build, and each equals that of the
build of ``32e6443``.

=================================== ===================== ===================== =====================
Figure                              ``ssw_slice``         ``ssw_core``          ``ssw_top``
=================================== ===================== ===================== =====================
Setup at SS, worst of both modes    +30.1 ps              +10.0 ps              +32.6 ps
Hold, worst of modes and corners    +7.8 ps               +8.9 ps               +6.0 ps
Static drop                         0.73%                 0.33%                 1.83%
Cells synthesized, routed           15,527, 18,367        39,495, 53,815        10,209, 18,502
Mutants caught (all, control)       28 of 30, 20 of 20    28 of 30, 20 of 20    29 of 30, 20 of 20
=================================== ===================== ===================== =====================

The project's checks on the same layouts: flat setup +21.9 ps at SS in
func; flat hold +20.4 and +7.7 ps in func and +16.9 and +7.7 ps in shift at
SS and FF; every partition budget met (worst +15.5 ps setup and +8.0 ps hold
at FF, core); the clock means of the six levels 10.9 ps apart on ``clk`` at
SS (limit 20 ps); every scan chain shifts; no control output is unknown
after reset. The die is 329.94 x 164.97 um (54,430 um2).

5. Mutants
==========

The sign-off draws are the same before and after the tests of this
release, since the draw follows the RTL. Their counts stay at 28, 28 and 29
of 30, because the kill of this release comes from a run outside the
sign-off bench. The five survivors are worked through in Paisley-SSW
Verification, section 3.2.

================================== ======================================== ==========================================
Survivor                           Before this release                      After
================================== ======================================== ==========================================
slice, framing after a one-beat    survived; listed as out of reach         changes no output of the top (reasoned);
route miss                                                                  the new one-beat miss check passes on it
slice, ring node strobe before     survived; listed as out of reach         changes no output of the top, proved by
it is armed                                                                 ``make prove-ring``; the new ring reset
                                                                            check catches the same change at the root
core, header behind the head of    survived; listed as out of reach         changes no output of the top (reasoned),
input 7                                                                     given the slices' 0 on ``ing_dest`` of
                                                                            other beats
core, ``DRAIN_BEATS`` past         survived; needs 65,535 drains            killed by ``+test=counters``, outside
``0xFFFF``                                                                  the sign-off bench (case
                                                                            ``bench-counter-wraps``)
top, inverted SRAM write clock     survived; seen only with delays          changes no read data in a simulation
                                                                            without delays (reasoned)
================================== ======================================== ==========================================

6. Open or Unmet
================

* Global route of the core: the last global route ends 2 tracks over on 2
  gcell edges, which the detailed router clears (``signoff/pending``,
  record Core Congestion and Clock Pins).
* Global route of the top: 1 track over on 1 gcell edge at the core's north
  edge, where nets that cross the core meet the top's M7 strap pairs out of
  line; the detailed router clears it (``signoff/pending``, record Top
  Congestion at the Core Edge).
* West pins of an abutted row: the clock, reset, test and scan pins face the
  previous switch's east edge, which has no pins there (Paisley-SSW
  Integration Notes, section 7).
* The SRAM has only a typical timing view, used with a derate, and an empty
  layout cell that the chip merges.
* Three of the four equivalent survivors rest on reasoning, not on a proof.
  The core's rests on the slices driving 0 on ``ing_dest`` for beats other
  than headers, which the ports between the levels do not state.
* ``SEC_COUNT`` and ``DED_COUNT`` are not taken to their stop by any run.

7. Not Run or Not Repeated
==========================

* The bench's run-time table (Paisley-SSW Verification, section 2.1) was not
  measured again; the sign-off bench check of the top took 21.4 s for the
  twelve runs with this bench on a lightly loaded machine.
* The routed pictures in ``runs/`` are those of the build of ``32e6443``,
  whose layouts the release build repeats; they were not drawn again.
