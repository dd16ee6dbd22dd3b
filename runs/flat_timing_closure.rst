.. ============================================================================
.. flat_timing_closure.rst : flat timing of the closure pass
.. ============================================================================

===============================
Flat Timing of the Closure Pass
===============================

1. Run
======

``make flat-timing`` timed the layouts of ``108d2e6`` as one design: the
top's final netlist with each partition's final netlist linked into its
instances, each instance read with its own level's SPEF, the top's constraints
of each mode, and the slow and fast corners. The results are listed below.

===== ====== ======= ============ ============ ==========================================
Mode  Corner Check   Worst        Failing      Worst path
===== ====== ======= ============ ============ ==========================================
func  SS     setup   -6.0 ps      10           ``m_axis_tready[6]`` to the egress buffer
                                               ``g_egress[6]`` count register
func  SS     hold    +21.6 ps     0            inside each slice, local reset register to
                                               a scan input
func  FF     hold    +7.5 ps      0            inside each slice, framing to route table
shift SS     setup   +2,607.6 ps  0            ``scan_in[14]`` to its entry lockup
shift SS     hold    +21.6 ps     0            as in func
shift FF     hold    +7.5 ps      0            as in func
===== ====== ======= ============ ============ ==========================================

The ten setup misses start at ``m_axis_tready`` ports. The flat run counts the
top's port budgets from the mean clock arrival of the whole block, which the
partitions lift by up to 24 ps over the top's own registers (record Clock
Balance Between Levels). The top's own sign-off run, which counts them from
the top's registers, meets them (setup +10.8 ps).

2. Partition Budgets
====================

Each partition's ports were timed in place against the budgets that the
partition was built to (section 10 of the Paisley-SSW Design Specification).
The worst port of each is listed below for func; shift gives the same pattern
with smaller misses.

========== =========== =========== =========== ===========================
Partition  Setup SS    Hold SS     Hold FF     Ports over (FF hold)
========== =========== =========== =========== ===========================
u_slice0   +13.3 ps    +11.1 ps    -3.9 ps     2
u_slice1   +13.8 ps    -2.2 ps     -3.3 ps     3
u_slice2   +12.4 ps    -2.4 ps     -1.5 ps     2
u_slice3   +11.1 ps    +2.1 ps     -3.6 ps     1
u_core     +13.9 ps    -5.0 ps     -9.3 ps     38
========== =========== =========== =========== ===========================

Setup budgets hold at every port of every copy, the outer slices (0 and 3)
included, so one slice pin placement and one budget set serve all four
placements for setup. The hold budgets are exceeded by a few ps at a few ports
of each slice and at 38 of the core's 1,436 ports at FF, while flat hold
itself is met everywhere. The budgets allow 20 ps between the levels' mean
clock arrivals, and the levels still lie up to 24 ps apart at SS and 21 ps at
FF (record Clock Balance Between Levels).

3. Tightest Ports
=================

The flat run also reports the worst flat path through each partition's
tightest port. The slack of that whole path is far larger than the budget's
margin, because the budget splits the path between the levels.

.. code-block:: text

   setup budget: u_slice0/ing_dest[22]   flat path slack 487.9 ps (SS)
   setup budget: u_core/egr_data[169]    flat path slack 504.3 ps (SS)
   hold budget:  u_slice1/ing_dest[40]   flat path slack  65.0 ps (FF)
   hold budget:  u_core/scan_in[7]       flat path slack 439.2 ps (FF)

4. Not Checked
==============

The typical corner was not timed flat. The SRAM paths rest on the SRAM's
typical-only view with its derate, so they are estimates. The run uses the
project's own flat script, not the sign-off command, which judges each level
alone with its partitions as views.
