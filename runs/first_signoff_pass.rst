.. ============================================================================
.. first_signoff_pass.rst : first pass of every level to GDS and sign-off
.. ============================================================================

==============================
First Pass to GDS and Sign-off
==============================

1. Scope
========

Every level was taken from its synthesized netlist through the clock tree,
routing and GDS, and the partitions' views were written for the top. The
layouts were built by ``make signoff-build`` steps at commit ``dcd59fc`` (the
RTL of that commit is the frozen RTL), and the whole sign-off runs, the flat
timing run and the project's measurements were made on those layouts. Each
level takes 1 to 6 minutes from netlist to GDS on four threads, so every fix
below was judged on a full layout rather than at placement.

2. Layout Results
=================

The figures of the flow's own final report are listed below, with setup at
SS on extracted wires. Hold buffers are those that the repairs after the tree
and after global routing added.

=========== ======== ========= ============ ============= ================ ==========
Level       Cells    Setup     Hold buffers Global route  Detailed route   Minutes
                     (SS)                   overflow      violations
=========== ======== ========= ============ ============= ================ ==========
ssw_slice   18,998   +11.9 ps  1,932        3 tracks      0                1.8
ssw_core    52,013   +6.0 ps   5,088        6,408 tracks  0                5.9
ssw_top     20,665   +4.9 ps   5,570        37 tracks     0                1.6
=========== ======== ========= ============ ============= ================ ==========

The core's global routes overflow on the horizontal layers, which carry the
crossbar across its 265.6 um width (M4 67%, M6 69% of tracks used). The
detailed router cleared every overflow, so no change was made for it. The
pictures are ``runs/ssw_top_routed.png``, ``runs/ssw_core_routed.png`` and
``runs/ssw_slice_routed.png``.

3. Faults Found and Fixed
=========================

The first layouts and sign-off runs of the pass found the faults below. Each
was fixed in the flow, the floorplan, the RTL or the testbench, and the
next layout was checked for it.

==================================== ================================== ====================================
Finding                              Cause                              Fix and outcome
==================================== ================================== ====================================
scan_out[0] has fighting drivers     a tie net kept the port's name     the stitch step renames it; passes
(slice structure)                    after the chain took the port
scan_in ports meet logic with no     port buffering skips inputs under  the stitch step buffers them and
buffer (slice, core)                 case analysis, and repair later    keeps the buffers; passes
                                     removed an added buffer
560 top inputs and 16 outputs meet   the router holds a net between a   buffers at every such port, in four
partition pins with no buffer        port and a partition pin fixed     rows under the slices (die 3.264 um
                                                                        taller); passes
hold in shift, ring to main paths    only the functional mode was       both modes in the repairs after the
and ring ports (slice -43 ps,        repaired                           tree and after global routing;
core -128 ps, top ring_rst_n                                            flat shift hold +23.5 ps (SS)
-12.5 ps)
entry lockups at the west edge left  the timer carries no constant      lockups beside the pins they feed;
a 146 ps setup miss in func          through a latch                    later moved into the RTL
partition scan_in differ in the      lockups added after synthesis      ``ssw_scan_lockup`` in the top's
top's equivalence (24 pins)                                             RTL
drop at an SRAM 3.4% against the     one M5 strap pair over each SRAM   M5 straps of its own at 1.08 um;
slice's 1.0%                                                            0.73%
23 VDD-VSS spacing faults on M8      1.6 um straps 0.8 um apart, the    1.2 um apart; 0 faults
and M9                               rule asks 1.0 um
every gate-level run fails from the  the testbench scored beats before  scoring starts after the first
all-ones start                       the first reset                    reset; passes
m_axis_tlast unknown after reset     data register without reset        tlast gated by tvalid; the reset
                                                                        X check passes
==================================== ================================== ====================================

4. Flat Timing
==============

``make flat-timing`` read the three netlists with each partition's SPEF at
its instances and the top's constraints in both modes. All paths meet at both
corners, as the summary of that run shows:

.. code-block:: text

   flat func   slow  setup  worst      +9.5 ps  tns        0.0 ps  failing      0
   flat func   slow  hold   worst     +23.5 ps  tns        0.0 ps  failing      0
   flat func   fast  hold   worst      +9.0 ps  tns        0.0 ps  failing      0
   flat shift  slow  setup  worst   +2449.8 ps  tns        0.0 ps  failing      0
   flat shift  slow  hold   worst     +23.5 ps  tns        0.0 ps  failing      0
   flat shift  fast  hold   worst      +9.0 ps  tns        0.0 ps  failing      0

The partitions' own share of each boundary path is also checked against the
budgets of their constraints. Setup budgets hold with 22 ps or more to spare.
Hold budgets are exceeded at a few ports, so the run fails:

.. code-block:: text

   budget func   slow  hold   u_core    worst      -5.7 ps  ports 1436  over    2
   budget func   fast  hold   u_slice0  worst      -0.4 ps  ports  376  over    1
   budget func   fast  hold   u_core    worst      -8.8 ps  ports 1436  over   59
   budget shift  fast  hold   u_core    worst      -9.6 ps  ports 1444  over   67

The core's outputs (``egr_data``) leave their registers 1 to 9 ps sooner after
the core's mean clock arrival than the 40 ps that the budget assumes, when the
core is timed in place. Alone, the core meets its output hold, so the budget
holds only without the in-place shift of its mean arrival. The top absorbs
this (flat hold +9.0 ps at FF), but the budget has no margin for it yet.

5. Measurements
===============

The project's measurement scripts (``make measure``) gave the figures below
on these layouts.

===================================== ================= ==================================
Measurement                           Target            Result
===================================== ================= ==================================
utilization, slice                    at most 70%       56.0% (core beside the SRAMs)
utilization, core                     at most 70%       62.0%
utilization, top's rows               at most 70%       34.1%
channels                              as placed, 12 um  22 gaps as the floorplan states
SLVT share, slice, core, top          at most 35%       0.9%, 15.0%, 4.8%
SLVT share, whole block               at most 35%       6.4% of 148,670 cells
clk insertion, slice, core, top (SS)  none              211, 335, 481 ps (means)
clk skew, slice, core, top (SS)       none              38.9, 33.9, 35.7 ps
clk balance between levels (SS)       20 ps             42.8 ps, **missed**
clk balance between levels (FF)       20 ps             16.9 ps
ring_clk balance between levels       20 ps             37.9 ps (SS), 26.6 ps (FF),
                                                        **missed**
===================================== ================= ==================================

The top's tree drives the core's clock pin as early as it can (about 120 ps),
and the core's own tree is 125 ps longer than a slice's, so the core's
registers end up later than the others at SS. A trial with no useful skew in
any tree (``-useful_skew 0``) left the core's skew at 14.7 ps after its tree
but moved the balance only from 34.5 to 30.0 ps, and was not kept. Balancing
needs either a shorter tree inside the core or added delay ahead of the
slices and the top's own registers.

6. Sign-off Runs
================

The whole sign-off runs were made on the layouts of section 2 with the
testbench of commit ``db1b5d2``, each with ``--record``, in the command's
default folders (``build/signoff/LEVEL``). Their verdicts and main figures
are listed below. Setup is the functional mode at SS; hold is the worst of
both modes and all three corners.

=========== ============== ======== ========= ============ ============ ===========
Level       Verdict        Setup    Hold      IR drop      Power        Mutants
=========== ============== ======== ========= ============ ============ ===========
ssw_slice   PASS, 27       +33.3 ps +13.1 ps  0.73% (1.0)  32.9 mW      28/30, 20/20
ssw_core    PASS, 26       +21.6 ps +8.1 ps   0.26% (1.0)  13.2 mW      27/30, 19/20
ssw_top     FAIL (ir), 28  +8.0 ps  +12.7 ps  43.5% (2.0)  148.7 mW     26/30, 20/20
=========== ============== ======== ========= ============ ============ ===========

The last lines of the partitions' runs were:

.. code-block:: text

   SIGNOFF PASS ssw_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS ssw_core: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The first whole run of the top was started while the partitions' runs were
still going, and its ``levels`` check found no verdict of either partition:

.. code-block:: text

   FAIL  levels       0 of 2 items passed, 0 s
           fail ssw_slice: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL ssw_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

Every other check of that run passed, DRC included (0 markers outside the
14 rules that stock blocks also break, on 113 of 561 windows). The top was
then run whole again after the partitions had passed:


.. code-block:: text

   PASS  levels       2 of 2 items passed, 0 s
   FAIL  ir           0 of 2 items passed, 850 s
           fail drop/VDD: 43.526 % (at most 2), 305 mV at u_slice3 (288.738, 47.901)
           fail drop/VSS: 37.386 % (at most 2), 262 mV at u_slice3 (288.752, 47.517)
   SIGNOFF FAIL ssw_top (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

With the partitions' power now counted (148.7 mW for the whole block, 3.8 mW
in the top's own cells), the top's drop fails by far (section 7). The
top's power and drop figures in ``runs/signoff.csv`` are those of this run.
With the item on the pending list the verdict reads SIGNOFF OPEN.

The first runs of the pass, before the fixes of section 3, failed in the
classes below. Each line is the first failing item of its class.

=============== ===================================================================
Class           Failing item (level)
=============== ===================================================================
structure       ``drivers``: scan_out[0] with drivers that can fight (slice)
electrical      ``port_buffers``: 560 top ports, then 16, then ``clk`` (top);
                scan_in[0..3] (slice), scan_in[0..7] (core)
slack           hold/shift/SS -42.8 ps, request to its synchronizer (slice);
                -127.8 ps, held_write to cfg_write (core); ring_rst_n -12.5 ps
                (top); setup/func/SS -6.9 ps at ing_valid[15] (core)
ir              drop/VDD 3.43% at an SRAM (slice)
equiv           ``macros``: 24 partition scan_in pins (top)
gatesim         all 24 runs from the all-ones start (slice, core)
mutants         22 of 30 (slice), 24 of 30 (core)
routing         23 VDD-VSS spacing faults on M8 and M9 in the router's last check
                (top), found before sign-off
=============== ===================================================================

7. Not Done or Not Met
======================

* The levels' clock trees are not balanced to 20 ps at SS (section 5).
* The partitions' hold budgets have no margin for the in-place shift of
  their mean clock arrival (section 4).
* The top's static drop is 43.5% on VDD and 37.4% on VSS, against its 2.0%
  share. The first whole run of the top read 1.73%, because the partitions'
  runs had not yet given their power and the blocks then counted with none.
  With their own runs' power (a slice 32.9 mW, the core 13.2 mW), the M8 and
  M9 straps at 21.6 um from four feed points a net cannot carry the current.
  The feed list of the specification (section 11.3) also leaves out the bump
  column at x = 319.5 um, which the 71 um grid puts on the die, next to the
  worst point in ``u_slice3``. Denser and wider top straps, the missing
  bumps and each bump modelled over its pad are the next steps. The item is
  in ``signoff/pending``.
* IR drop is judged by the sign-off command's own check only; the project
  has no script of its own for it.
* The top is fed at the specification's assumed bump points, not at a real
  bump map.
