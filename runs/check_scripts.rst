.. ============================================================================
.. check_scripts.rst : the project's layout checks on bad inputs
.. ============================================================================

================================
Layout Checks on Bad Inputs
================================

1. Purpose
==========

The two checks that CI runs on the placed core, ``scripts/check_floorplan.tcl``
(floorplan and scan targets) and ``flow/scripts/place_checks.tcl``
(constraints, macros and supplies), were each run once on an input that they
must reject, to show that they fail. Both were run on the core's databases of
commit ``8d1bd25``.

2. Runs
=======

The inputs and outcomes are listed below.

==================== ============================================ ======= =================================
Check                Bad input                                    Exit    Failing item
==================== ============================================ ======= =================================
floorplan and scan   the core's database after the first          1       ``supply_pin_layers``
                     floorplan step, before the power grid
placement            the placed core with a constraint added      1       ``unmatched_constraints``
                     that names a port the design lacks
==================== ============================================ ======= =================================

The lines that each run printed are given below.

.. code-block:: text

   check supply_pin_layers: FAIL (supply pins on , expected M6)
   check ssw_core: 11 passed, 1 failed

   check unmatched_constraints: FAIL (1: {[WARNING STA-0366] port 'no_such_port' not found.})
   check unconstrained_endpoints: pass
   checks: 1 failed

3. Not tried
============

The other items of both scripts (utilization, pin sides, keep-outs, macro
orientation, chains, unconstrained endpoints, illegal macros, unconnected
supplies) were not each given a bad input.

4. Measurement scripts
======================

The four layout measurement scripts (``scripts/measure_*.tcl``, run by
``mk/measure.mk``) were each run once on an input that they must reject. The
good inputs were the routed databases (``6_final.odb`` with its SPEF) of all
three levels, made from commit ``25bad67`` with the clock-tree settings that
were then committed as ``5b71823``. The Makefile did not include ``mk/measure.mk`` yet, so
make was called with ``-f Makefile -f mk/measure.mk``. Each script exited
with 1, and make with 2.

The inputs and outcomes are listed below.

=============== =============================================== ======= ================================
Script          Bad input                                       Exit    Failing item
=============== =============================================== ======= ================================
channels        the routed top with ``u_slice2`` moved 1 um     1       ``slice_channel``,
                east (origin changed in a copy of the                   ``slice_pitch``
                database)
SLVT share      the routed slice with every RVT and LVT cell    1       ``ssw_slice slvt``
                swapped for its SLVT twin in a copy
utilization     the routed core against a limit lowered from    1       ``ssw_core utilization``
                70% to 60%
clocks          the placed slice (``3_place.odb``), which has   1       ``clk`` and ``ring_clk`` trees
                no clock tree
flat clocks     level results older than the core's database    1       stale results
=============== =============================================== ======= ================================

The commands were as follows, with ``BAD`` for the folder of the bad
databases and ``DB`` for that of the routed ones.

.. code-block:: sh

   make -f Makefile -f mk/measure.mk measure-ssw_top MEASURE_ITEMS_ssw_top=channels \
       MEASURE_DB=$BAD/ssw_top_slice2_moved.odb
   make -f Makefile -f mk/measure.mk measure-ssw_slice MEASURE_ITEMS_ssw_slice=vt \
       MEASURE_DB=$BAD/ssw_slice_all_slvt.odb
   make -f Makefile -f mk/measure.mk measure-ssw_core MEASURE_ITEMS_ssw_core=utilization \
       MEASURE_UTILIZATION_LIMIT=60 MEASURE_DB=$DB/ssw_core_6_final.odb
   make -f Makefile -f mk/measure.mk measure-ssw_slice MEASURE_ITEMS_ssw_slice=clocks \
       MEASURE_MODES=func MEASURE_CORNERS=slow MEASURE_DB=$DB/ssw_slice_3_place.odb
   touch $DB/ssw_core_6_final.odb
   make -f Makefile -f mk/measure.mk measure-flat MEASURE_MODES=func MEASURE_CORNERS=fast \
       MEASURE_DIR=build/h_meas/final

The lines that each run printed are given below.

.. code-block:: text

   measure slice_channel u_slice1 to u_slice2      5.428 um  FAIL (expected 4.428)
   measure slice_pitch   u_slice1 to u_slice2     83.512 um  FAIL (expected 82.512)
   measure slice_channel u_slice2 to u_slice3      3.428 um  FAIL (expected 4.428)
   measure slice_pitch   u_slice2 to u_slice3     81.512 um  FAIL (expected 82.512)
   measure ssw_top channels: FAIL (22 gaps, 4 off the floorplan)

   measure cells: 18798, 0 RVT, 0 LVT, 18798 SLVT, 0 other; 21754 taps, fillers and decaps left out
   measure ssw_slice slvt: FAIL (100.0% of 18798 cells, limit 35.0%)

   measure ssw_core utilization: FAIL (63.5% of the core beside macros, limit 60.0%)

   measure ssw_slice clk from clk at slow: 4734 sinks, insertion 1286.3 to 3030.7 ps, mean 2653.7,
       skew 1744.5 ps, early to late up to 632.2 ps: FAIL (4734 sinks with no buffer from the root,
       skew over 30 ps)
   measure ssw_slice ring_clk from ring_clk at slow: 113 sinks, insertion 73.5 to 163.1 ps,
       mean 145.4, skew 89.6 ps, early to late up to 31.0 ps: FAIL (113 sinks with no buffer from
       the root, skew over 30 ps)
   measure ssw_slice clocks at slow: FAIL (2 trees failed)

   measure flat slvt: FAIL (build/h_meas/final/ssw_core/vt.txt is older than
       /var/cache/paisley-build/h_meas/db/ssw_core_6_final.odb, or it is gone)
   measure flat clocks: FAIL (build/h_meas/final/ssw_core/clocks_func_fast.txt is older than
       /var/cache/paisley-build/h_meas/db/ssw_core_6_final.odb, or it is gone)

Two long lines of the clock run are wrapped here. The flat clock script also
refused a set of results from two corners (``holds the slow corner, not
fast``, exit 1).

4.1 Not tried
-------------

The utilization limit was lowered rather than a layout made fuller. The
per-level skew limit was not met on good layouts either (the core at SS, the
top in shift mode), so that item is also seen to fail on real input. The
channel limit of 12 um was not crossed on its own, because any move of a
partition first shows as a gap off the floorplan.

5. Other Records
================

The scan shift and reset checks on bad inputs are recorded in
``runs/scan_checks.rst``, and the flat timing session in
``runs/flat_checks.rst``.
