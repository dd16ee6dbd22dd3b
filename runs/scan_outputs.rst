.. ============================================================================
.. scan_outputs.rst : end of each scan chain at its port
.. ============================================================================

==============
Scan Outputs
==============

1. Cause
========

The functional constraints budget each partition's ``scan_out`` like any
other output, with 656 ps outside, so the last cell of a chain meets an
ordinary setup check at its port. On the slice with 32 route-table entries the
two worst paths ended there. The chain's band of rows lay far below the scan
pins, and the port buffer stood at the pin, so an x1 scan flop drove the whole
route.

.. code-block:: text

   157.4  157.4 ^ g_port[0].u_port.u_fifo_ctrl.mode_bits[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
   112.0  269.3 ^ scan_out_buffer_0/Y (BUFx2_ASAP7_75t_R)
    0.8   270.2 ^ scan_out[0] (out)
  -16.9          slack (VIOLATED)

2. Fix
======

Each chain now ends on the cell of its band nearest its ``scan_out`` pin,
outside any synchronizer, and the port buffer is a BUFx4 placed next to that
cell. The one long hop moves into the chain, where the shift clock has 10 ns.
The slice's worst paths are listed below before and after, on the same netlist
(15,527 cells) and outline.

========================================= =========== =========== ===========
Path                                      First       Nearest     With BUFx4
========================================= =========== =========== ===========
worst path to ``scan_out``                -24.1       -16.9       +63.0
worst setup of the slice                  -24.1       -17.7       -15.8
total negative slack                      -97.6       -75.6       -51.0
========================================= =========== =========== ===========

3. Open
=======

The remaining failures of the slice are the route lookup at 32 entries,
listed in the placed timing record. Shift-mode timing of the chains was not
run.
