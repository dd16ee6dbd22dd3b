.. ============================================================================
.. flat_checks.rst : flat timing script on bad inputs
.. ============================================================================

===========================
Flat Timing on Bad Inputs
===========================

1. Purpose
==========

The flat timing session (``scripts/flat_timing.tcl``, run by ``make
flat-timing``) was given inputs that it must reject, to show that it fails
on each. Every run took the functional mode at SS only. The good inputs were
the slice and core netlists and SPEF handed off in ``build/LEVEL/final/`` and
the top's ``6_final.v`` and ``6_final.spef`` of the router's results, copied
into ``build/h_flat/routed/``. On those inputs the same command passes, with
setup at +11.9 ps and hold at +0.9 ps, so each failure below comes from the
bad input alone.

The Makefile doesn't include ``mk/flat.mk`` yet, so each command names both
files. The common part of every command was:

.. code-block:: sh

   make -f Makefile -f mk/flat.mk flat-timing FLAT_INPUT_DIR=build/h_flat/routed \
       FLAT_MODES=func FLAT_CORNERS=slow FLAT_DIR=build/h_flat/check_NAME ...

2. Runs
=======

The bad inputs and their outcomes are listed below. The session's exit code
is the timer's, and make then stops with 2.

============== ============================================= ======= ====================================
Run            Bad input (added to the command)              Exit    Failing item
============== ============================================= ======= ====================================
good           none                                          0       none, ``flat func slow: PASS``
cut            ``FLAT_SDC_func=/tmp/flat_bad/ssw_top.func.   1       setup slack and every partition's
               cut.sdc``, the top's constraints with the             setup budget
               period of ``clk`` cut from 937.5 to 850.0 ps
missing_spef   ``FLAT_SPEF_ssw_core=/tmp/flat_bad/           1       input check before any reading
               ssw_core.spef``, a file that doesn't exist
wrong_spef     ``FLAT_SPEF_ssw_core=build/h_flat/routed/     1       SPEF read into ``u_core``
               ssw_slice.spef``, the slice's SPEF for the
               core
============== ============================================= ======= ====================================

The lines that each bad run printed are given below.

.. code-block:: text

   == cut
   flat func   slow  setup  worst     -75.6 ps  tns   -39778.8 ps  failing   1869
   flat func   slow  hold   worst      +0.9 ps  tns        0.0 ps  failing      0
   budget func   slow  setup  u_slice0  worst      -8.8 ps  ports  372  over   25  untimed   10  mixed   0
   budget func   slow  setup  u_slice1  worst      -9.6 ps  ports  372  over   10  untimed   10  mixed   0
   budget func   slow  setup  u_slice2  worst     -11.4 ps  ports  372  over   18  untimed   10  mixed   0
   budget func   slow  setup  u_slice3  worst      -6.2 ps  ports  372  over   23  untimed   10  mixed   0
   budget func   slow  setup  u_core    worst      -9.1 ps  ports 1428  over   78  untimed   18  mixed   0
   flat func slow: FAIL (setup -75.6 ps at 1869 endpoints, setup budget of u_slice0 over at 25 ports,
       setup budget of u_slice1 over at 10 ports, setup budget of u_slice2 over at 18 ports,
       setup budget of u_slice3 over at 23 ports, setup budget of u_core over at 78 ports)
   flat func slow: 10 s, exit 1, build/h_flat/check_cut/func_slow.log

   == missing_spef
   error: input /tmp/flat_bad/ssw_core.spef is missing
   flat func slow: FAIL (no result)
   flat func slow: 0 s, exit 1, build/h_flat/check_missing_spef/func_slow.log

   == wrong_spef
   [ERROR STA-1644] build/h_flat/routed/ssw_slice.spef: net s_axis_tdata[0] leaves u_core by a port,
       which -path reads only with link_design -hier.
   error: build/h_flat/routed/ssw_slice.spef can't be read into u_core: STA-1644
   flat func slow: FAIL (no result)
   flat func slow: 2 s, exit 1, build/h_flat/check_wrong_spef/func_slow.log

A fourth run left the core's netlist out (``FLAT_LEVELS="ssw_slice
ssw_top"``). The top then links ``u_core`` as an empty box, and the session
stopped with ``error: u_core is not linked to a netlist of its own`` and exit 1.

3. Not tried
============

The check for loaded drivers without parasitics was not reached by a bad
input of its own, because the mismatched SPEF above already stops at the
read. A budget exceeded while the flat slack is positive, the shift mode, the
FF corner and a session that ends without its verdict line were not given a
bad input. The wrapper's handling of that last case was seen only when an
earlier version of the script stopped on a Tcl error.
