.. ============================================================================
.. placed_timing.rst : setup of every level after placement
.. ============================================================================

===============
Placed Timing
===============

1. Result
=========

Each level was placed from its netlist with the outlines of the floorplan
record and timed at SS with estimated wires and ideal clocks. The SRAMs use
their typical view with the 10% derate of the constraints, so the slice figures
are estimates. The results are listed below.

========= ======== ============= ============= ================= ===========
Level     Cells    Worst (ps)    TNS (ps)      Hold at FF (ps)   Gcells over
========= ======== ============= ============= ================= ===========
slice     16,795   -15.8         -51.0         -0.6              3
core      45,000   -55.3         -3,512.3      +9.5              4,139
top       11,194   +89.2         0             +4.3              0
========= ======== ============= ============= ================= ===========

Hold is read before the clock tree, so it shows only the SRAM inputs' own hold
requirement, which the tree step must cover. The last column counts gcells
over the reduced capacity in a trial global route. No gcell exceeds its full
capacity.

2. Worst paths
==============

The five worst setup paths of each level are listed below, with the logic
depth in cells and the cell and wire shares of the path delay in ps.

======= ======== ======= ======= ======= =================================================================
Level   Slack    Depth   Cells   Wires   Start and end
======= ======== ======= ======= ======= =================================================================
slice   -15.8    15      770.1   33.0    ``check_payload[35]`` to ``u_framing.out_dest[0]`` (port 3)
slice   -15.3    16      775.4   29.7    ``check_payload[35]`` to ``u_framing.out_dest[5]`` (port 3)
slice   -13.1    14      763.8   36.5    ``check_payload[35]`` to ``u_framing.out_dest[9]`` (port 3)
slice   -6.8     14      751.5   39.5    ``check_payload[35]`` to ``u_framing.out_dest[13]`` (port 3)
slice   +11.2    14      736.8   37.8    ``check_payload[35]`` to ``u_framing.out_dest[10]`` (port 3)
core    -55.3    23      766.7   88.9    ``g_output[12].u_arbiter.owned`` to ``g_output[0].u_arbiter.grant[15]``
core    -51.7    14      800.8   64.9    ``g_input[2].u_input.read_pointer[0]`` to ``u_crossbar.egr_data[58]``
core    -40.7    24      751.2   113.9   ``g_output[2].u_arbiter.owned`` to ``g_input[14].u_input.buffered_two``
core    -36.1    15      772.3   88.8    ``g_input[5].u_input.read_pointer[6]`` to ``u_crossbar.egr_data[78]``
core    -32.6    17      700.7   101.8   ``g_output[5].u_arbiter.owned`` to ``u_crossbar.egr_last[14]``
top     +89.2    8       316.5   1.4     ``m_axis_tready[11]`` to ``g_egress[11].u_egress.count[2]``
top     +95.3    7       293.2   3.7     ``m_axis_tready[12]`` to ``g_egress[12].u_egress.count[1]``
top     +96.3    9       310.1   0.8     ``m_axis_tready[7]`` to ``g_egress[7].u_egress.count[2]``
top     +98.4    8       300.2   3.7     ``m_axis_tready[12]`` to ``g_egress[12].u_egress.count[2]``
top     +104.2   8       244.7   32.1    ``u_reset.egress_rst_n`` to ``m_axis_tvalid[14]``
======= ======== ======= ======= ======= =================================================================

3. Diagnosis
============

Slice. The failing paths are the route lookup at 32 entries, from the corrected
word's stream ID through 32 masked compares and the lowest-match select to the
destination register. Wires are only 30 to 40 ps, so the cure is a second
station for the lookup, for example the 32 match bits or the matching index
registered after the check stage and the destination selected in the next
cycle. The circuit latency then becomes 9, within the limit of 10.

Core. Every failing path is logic depth, with wires at 60 to 115 ps. The
arbiters' registered ``owned`` flag feeds, in one cycle, the decision whether
each input's beat moves, and that decision feeds the other arbiters' grants,
the input buffers' state and the crossbar's last flags. Ownership changes only
when software writes ``CIRCUIT``, so the RTL can register the per-input masks
derived from it and apply an ownership change one cycle later. The second group
runs from an input buffer's read pointer through its read multiplexer and the
16-way crossbar multiplexer to the output register. Keeping the head entry of
each input buffer in a register of its own would let the crossbar start from a
flop.

Top. Each ``m_axis_tready`` fans out through seven to nine stages of buffers
to the registers of its egress buffer, within its 470 ps budget.

4. Core after the RTL change
============================

The core's two groups of long paths were shortened in the RTL at commit
``0d54332``. Each input now holds its head beat in a register of its own, so
the crossbar starts from a flop, and each input keeps its own copy of the
ownership in effect, loaded from the arbiters' next values, so the move
decision no longer spans all sixteen arbiters. The behaviour is the same cycle
for cycle, and the netlist is proved equal to the RTL. All three levels were
then placed again from the netlists of that commit (runs ``slice_placed_0d54332``,
``core_head_register`` and ``top_placed_0d54332``). The figures are compared
below.

========= ================ ================ ================ ================
Level     Worst before     Worst after      TNS after        Hold at FF after
========= ================ ================ ================ ================
slice     -15.8            -15.8            -51.0            -0.6
core      -55.3            +8.8             0                +14.7
top       +89.2            +15.8            0                +4.3
========= ================ ================ ================ ================

The core's worst path is now the register read from ``local_rst_n`` to
``u_regs.cfg_rdata[15]`` at +8.8 ps, depth 13. The top's worst path moved to
``u_reset.egress_rst_n`` to ``m_axis_tvalid[1]`` at +15.8 ps, a reset register
that fans out to the sixteen egress ports, which this placement put farther
from port 1. The slice is unchanged, with the route lookup at 32 entries as its
worst path.

5. Not checked
==============

Shift mode, clock skew and the port budgets against the clock tree were not
timed. The top was timed with the placed partitions' abstracts, not flat. The
core's result moves by 15 ps or more between placement draws (core outline
record), so one run does not settle whether it meets the 47 ps mark.
