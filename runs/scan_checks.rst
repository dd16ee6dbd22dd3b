.. ============================================================================
.. scan_checks.rst : scan shift and reset checks on bad inputs
.. ============================================================================

=========================================
Scan Shift and Reset Checks on Bad Inputs
=========================================

1. Purpose
==========

The scan shift check (``scripts/scan_shift.py`` with the testbench in
``tb/gate/``, run by ``make scan-shift-LEVEL``) and the reset check
(``scripts/reset_xcheck.py``, run by ``make xcheck-LEVEL``) were each run on
inputs that they must reject. All inputs are edited copies of the slice's
netlists at commit ``25bad67``: the placed netlist (``3_place``) for the scan
shift and the synthesized netlist for the reset check. The make include
``mk/gatesim.mk`` was given with ``-f`` beside the ``Makefile``.

2. Bad Inputs
=============

The edits are listed below.

=========== =================================================================
Name        Edit of the netlist copy
=========== =================================================================
swapped     The ``SI`` nets of two neighbouring cells of chain 2 exchanged
            (``g_entry[20].destination[1]`` and ``g_entry[30].destination[2]``
            of port 1's route table). The first cell then loads its own
            output and leaves the chain, which is one cell shorter.
se_low      ``SE`` of one cell of chain 1
            (``g_port[3].u_port.u_fifo_ctrl.mode_bits[12]``) tied to 0, so the
            cell captures its functional input while the chain shifts.
forced_x    The inverter that drives ``ing_valid[1]`` in the synthesized
            netlist given ``1'bx`` at its input.
=========== =================================================================

3. Runs
=======

The commands and outcomes are listed below. ``make`` exits with 2 when a
recipe fails, and the exit of the failing step is given beside it.

=========== ============================================== ======== ================================
Name        Command                                        Exit     Failing item
=========== ============================================== ======== ================================
swapped     ``make scan-shift-ssw_slice``                  2 (3)    scan cell on no chain, after the
            ``SCAN_NETLIST_ssw_slice=slice_swapped.v``              shift itself passed
se_low      ``make scan-shift-ssw_slice``                  2 (1)    chain 1, every bit from bit 0
            ``SCAN_NETLIST_ssw_slice=slice_se_low.v``
forced_x    ``make xcheck-ssw_slice``                      2 (1)    ``ing_valid[1]`` unknown in every
            ``XCHECK_NETLIST_ssw_slice=slice_synth_x.v``            sample, netlist run only
=========== ============================================== ======== ================================

The lines that each run printed are given below.

.. code-block:: text

   rule broken: 1 scan cells are on no chain, such as g_port[1].u_port.u_route_table.g_entry[20].destination[1]$_SDFF_PP0_
   SCAN PASS: 4 chains shift
   FAIL 1 scan rules broken, see build/h_scan/bad/run_swapped/ssw_slice/scan/trace.log

   SCAN chain  1  length  1212  inverted 0  bits checked  1215  wrong  1215
   SCAN FAIL: 1 of 4 chains do not shift
   ERROR: /work/main/tb/gate/ssw_gate_scan_check.sv:100: chain 1 (scan_out[1]) bit 0: x where 0 was shifted in 1212 cycles earlier
   FAIL build/h_scan/bad/run_se_low/ssw_slice/scan/shift.log

   XCHECK ing_valid        width   4  samples   617  unknown   617  high in reset     0
   XCHECK FAIL: 617 sampled output bits unknown or high in reset
   ERROR: /work/main/tb/gate/ssw_gate_xcheck_monitor.sv:40: ing_valid[1] is x at 1.876 ns
   FAIL build/h_scan/bad/run_x/ssw_slice/xcheck/netlist/sim.log

In the swapped run the traced chain is consistent, one cell shorter and of
the other polarity, so the shift passes and only the rule that every scan
cell lies on a chain fails. The RTL run of the reset check passed beside the
failing netlist run, as it must.

Two missing inputs were also tried. ``SCAN_STAGE=9_none`` stopped the scan
shift with ``error: ssw_core has no 9_none.odb, so it must be laid out
first``, and a simulator name that does not exist failed both runs of
``xcheck-ssw_slice``. Both exited with 2.

4. Not Tried
============

The tracer's stops on a chain that breaks, forks or loops, its check of a
chain that leaves at another index, and the reset check's test of an output
that is high while the reset acts were not each given a bad input.
