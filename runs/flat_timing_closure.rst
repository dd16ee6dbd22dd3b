.. ============================================================================
.. flat_timing_closure.rst : flat timing of the sign-off build
.. ============================================================================

===============================
Flat Timing of the Closure Pass
===============================

1. Run
======

``make flat-timing`` timed the layouts of the clean build of ``0182620``
(record Sign-off from a Clean Checkout) as one design: the top's final
netlist with each partition's final netlist linked into its instances, each
instance read with its own level's SPEF, the top's constraints of each mode,
and the slow and fast corners. ``make signoff`` ran it at ``0182620``, and it
was run again on the same layouts with the boundary reports of commit
``ec85a14``, with the same verdicts. The results are listed below.

===== ====== ======= ============ ============ ==========================================
Mode  Corner Check   Worst        Failing      Worst path
===== ====== ======= ============ ============ ==========================================
func  SS     setup   +24.4 ps     0            inside slices 0 and 2, check register
                                               to the framing's destination
func  SS     hold    +24.6 ps     0            inside the core, arbiter grant to a
                                               status scan input
func  FF     hold    +6.9 ps      0            inside the top, egress 12 output to a
                                               scan input of its head
shift SS     setup   +2,483.9 ps  0            ``scan_in`` to its entry lockup
shift SS     hold    +24.6 ps     0            as in func at SS
shift FF     hold    -6.6 ps      50           slices 1 and 2, ring node held address
                                               to cfg address
===== ====== ======= ============ ============ ==========================================

The shift misses lie between a slice's ring tree and its main tree, which
both carry ``scan_clk`` in shift. Each slice closed its shift hold with its
two clock pins reached at one time, while the top reaches them up to 12 ps
apart (clk later at slices 1 and 2), and the two trees of the top add their
own OCV, about 16 ps at FF. The worst path is below.

.. code-block:: text

   Startpoint: u_slice1/u_ring_node.held_addr[14]$_DFFE_PP_ (scan_clk)
   Endpoint: u_slice1/u_ring_node.cfg_addr[14]$_DFFE_PP_ (scan_clk)
     145.1 ^ clkbuf_leaf_1__05592_/Y (INVx13_ASAP7_75t_R)   ring tree, slice pin
     209.0 ^ u_slice1/u_ring_node.held_addr[14]$_DFFE_PP_/CLK
     312.0   data arrival time
     177.4 ^ balance_u_slice1_clk_01226/Y (BUFx6f_ASAP7_75t_R)   main tree, slice pin
     305.0 ^ u_slice1/u_ring_node.cfg_addr[14]$_DFFE_PP_/CLK
     318.7   data required time
      -6.6   slack (VIOLATED)

2. Boundaries
=============

The worst flat path across each boundary of the block is listed below, in
func. Every one holds with room, and the outer slices (0 and 3) hold as the
inner ones do, so one slice pin placement serves all four placements.

=================== ======= ========== ================================================================
Boundary            Check   Slack      Worst path
=================== ======= ========== ================================================================
ports to slices     setup   +246.9 ps  ``s_axis_tdata[368]`` to ``u_slice2`` port 3 input register (SS)
ports to slices     hold    +20.4 ps   ``s_axis_tdata[300]`` to ``u_slice2`` port 1 input register (FF)
slices to core      setup   +378.4 ps  ``u_slice0`` port 1 header to core input 1 (SS)
slices to core      hold    +89.8 ps   ``u_slice2`` port 3 destination to core input 11 (FF)
core to egress      setup   +334.0 ps  crossbar ``egr_valid[0]`` to egress 0 count (SS)
core to egress      hold    +32.4 ps   crossbar ``egr_data[340]`` to egress 10 entry 2 (FF)
=================== ======= ========== ================================================================

The core-to-egress hold path at FF is excerpted below. The egress entry is
clocked through its clock gate, 36 ps after the crossbar register.

.. code-block:: text

   Startpoint: u_core/u_crossbar.egr_data[340]$_DFF_P_ (clk)
   Endpoint: g_egress[10].u_egress.g_entry[2].entry[20]$_DFF_P_ (clk)
     266.3 ^ u_core/u_crossbar.egr_data[340]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     308.8 ^ u_core/u_crossbar.egr_data[340]$_DFF_P_/QN
     331.7 v u_core/output1127/Y (BUFx2_ASAP7_75t_R)
     332.9   data arrival time
     268.7 ^ g_egress[10].u_egress.g_entry[2].u_entry_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
     302.6 ^ g_egress[10].u_egress.g_entry[2].entry[20]$_DFF_P_/CLK
     300.5   data required time
      32.4   slack (MET)

3. Partition Budgets
====================

Each partition's ports were timed in place against the budgets that the
partition was built to (section 10 of the Paisley-SSW Design Specification),
each port's part measured from the partition's own mean clock arrival. The
OCV of the top's tree up to the partition's clock pin is common to the port's
register and to that mean, and the partition's own run has none of it, so
it is taken off as common path pessimism. Inputs that a partition's
constraints hold at a constant in a mode (``scan_in`` in func) have no budget
there. The worst port of each partition is listed below.

========== =========== =========== =========== =========== ===========
Partition  Setup SS    Hold SS     Hold FF     Shift SS    Shift FF
========== =========== =========== =========== =========== ===========
u_slice0   +22.3 ps    +68.1 ps    +13.8 ps    +65.9 ps    +14.7 ps
u_slice1   +27.2 ps    +58.5 ps    +13.6 ps    +65.7 ps    +14.8 ps
u_slice2   +29.7 ps    +50.3 ps    +13.6 ps    +65.9 ps    +14.9 ps
u_slice3   +17.6 ps    +60.3 ps    +13.7 ps    +65.9 ps    +14.8 ps
u_core     +15.4 ps    +58.4 ps    +7.4 ps     +58.1 ps    +7.8 ps
========== =========== =========== =========== =========== ===========

Every budget holds at every port of every copy, the outer slices included,
so one budget set serves all four slice placements. In the closure pass,
before the common path was taken off and with ``scan_in`` counted in func,
the check read the hold budgets up to 9.3 ps over at FF (core, 38 ports),
while flat hold itself was met. The setup budgets also read 23 ps higher at
SS than before for the same reason.

The closure pass's layouts (``108d2e6``) missed flat setup by 6.0 ps at ten
``m_axis_tready`` paths, which the flat run counts from the whole block's
mean clock arrival. On the sign-off build the top's own registers lie
within the balance of the other levels, and those paths hold.

4. Shift Hold Closed
====================

Each slice is now built for its two clock pins up to 40 ps apart in shift.
The layout flow gives ``ring_clk`` a source latency of plus and minus 40 ps
in the slice's shift constraints, which the common-path credit takes off the
paths within one tree, so only the paths between the ring and main trees see
it, and the slice's hold repair in shift adds buffers on those paths.
Sign-off and the views keep both pins at one time, so the slice's own
sign-off still judges them that way. The top's balance also changed (record
Clock Balance Between Levels): each tree now brings the partitions' pins to
the mean of the top's own registers on that tree. On the clean build of
``626796d`` the top reaches each slice's ``clk`` pin 37 to 43 ps after its
``ring_clk`` pin at FF in shift (late arrivals), against up to 12 ps on the
build of ``0182620``, and the core's ``clk`` pin 8 ps before its
``ring_clk`` pin. The ring node's paths from its held address to its cfg
address, the worst of ``0182620``, now hold by 8.4 ps (slice 3) to 13.0 ps
(slice 2) at FF in shift.

The clean build of ``32e6443`` timed flat as below. It differs from that
of ``626796d`` only in the top's repair stage, which now pads the top's
endpoints whose hold lies under 12 ps (record Repair Stage on the Routed
Layout).

===== ====== ======= ============ ============ ==========================================
Mode  Corner Check   Worst        Failing      Worst path
===== ====== ======= ============ ============ ==========================================
func  SS     setup   +21.9 ps     0            inside slice 0, check register to the
                                               framing's destination
func  SS     hold    +20.4 ps     0            ``m_axis_tready[2]`` to egress 2 data
func  FF     hold    +7.7 ps      0            inside slice 2, framing output to a scan
                                               input of the route table
shift SS     setup   +2,574.8 ps  0            ``scan_in[12]`` to its entry lockup
shift SS     hold    +16.9 ps     0            ``m_axis_tready[2]`` to egress 2 data
shift FF     hold    +7.7 ps      0            as in func at FF
===== ====== ======= ============ ============ ==========================================

On ``626796d`` the worst hold paths had been the egress ports'
``m_axis_tready`` inputs, +3.4 ps at FF in func and +1.0 ps in shift. Their
input delay counts from the mean clock arrival, while the egress registers
of the north strip clock about 55 ps after it. Every partition budget holds,
the worst being the core's hold at FF (+8.0 ps in func, +8.7 ps in shift)
and its setup at SS (+15.5 ps).

5. Not Checked
==============

The typical corner was not timed flat. The SRAM paths rest on the SRAM's
typical-only view with its derate, so they are estimates. The run uses the
project's own flat script, not the sign-off command, which judges each level
alone with its partitions as views. The budget check leaves the top's route
between two partitions to the flat paths of section 2.
