.. ============================================================================
.. release_1_0.rst : release 1.0 of the block
.. ============================================================================

=============
Release 1.0
=============

Release 1.0 is superseded by release 1.1 (record Release 1.1), which is
signed off: its layouts pass the flat hold in shift that those of release
1.0 failed.

1. Commands
===========

The release was made from a fresh clone of commit ``0182620`` with an empty
``build/``. The commands below ran one after another on the 15 cores.

==================================================== ========== ==============================================
Command                                              Time       Result
==================================================== ========== ==============================================
``make signoff SIGNOFF_RECORD=--record``             86.6 min   every level SIGNOFF PASS; flat timing failed
                                                                (record Sign-off from a Clean Checkout)
``make handoff``                                     5.4 min    views of every level built and read back,
                                                                77 checks passed
``signoff run signoff/ssw_slice.toml --release``     19.6 min   SIGNOFF PASS, 28 checks
``signoff run signoff/ssw_core.toml --release``      36.2 min   SIGNOFF PASS, 27 checks
``signoff run signoff/ssw_top.toml --release``       29.3 min   SIGNOFF PASS, 30 checks
==================================================== ========== ==============================================

The two partitions' release runs went side by side with 7 threads each, and
the top's after them with 12, so that its levels check read their release
verdicts. ``make ci`` passed on a clean clone of the same commit (17 of 17
steps in 9 min 48 s), and ``make cases`` passed all 24 cases on the clean
build.

The release is named 1.0 in the README of the release commit, which carries
the tag ``v1.0``.

2. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS ssw_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS ssw_core: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS ssw_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release runs judge the same layouts as ``make signoff``, with the
release bars, and add the record check, which compares each level's figures
with ``runs/signoff.csv``. Every level passes them.

3. Figures
==========

The figures of the release are those of the clean build, listed in the
README with the run that made each one: setup at SS of +24.2 ps (slice),
+10.0 ps (core) and +36.3 ps (top), hold of +6.5 ps, +8.9 ps and +6.6 ps,
static drop of 0.73%, 0.33% and 1.83%, and a die of 329.94 x 164.97 um.

4. Not Signed Off
=================

The sign-off command passes at every level, but the design is not signed
off, because the project's flat timing fails in shift at FF: -6.6 ps at 50
paths inside slices 1 and 2, between the ring node's held registers on the
ring tree and its cfg registers on the main tree (record Flat Timing of the
Closure Pass). The other open items are one and two tracks of global-route
overflow at the top and the core, which the detailed router clears. All
three stand in ``signoff/pending``.

5. Skipped or Unmet
===================

* The SRAM has only a typical view and an empty layout cell. Its timing is
  an estimate, with a derate, and the chip merges its layout.
* The release commit differs from ``0182620`` in documents, records, one
  comment of the top's settings and the boundary reports of the flat timing
  script. Its clean build was not repeated.
