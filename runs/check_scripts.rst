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
