.. ============================================================================
.. top_first_placement.rst : first placements of the top level
.. ============================================================================

==========================
Top First Placement
==========================

1. Runs
=======

The top was placed three times from its first netlist (15,674 cells) and the
placed abstracts of the partitions, before the outline of the first synthesis
was set. Each run changed one thing, listed below with its slow-corner setup
after placement.

===== ================================================ ============ =========== ===========
Run   Change                                           Stage        Worst (ps)  TNS (ps)
===== ================================================ ============ =========== ===========
1     channel under the core at 20% cell density       3_4 resize   none        none
2     soft blockage under the core                     3_place      -118.6      -1,488.4
3     ingress port nets left without buffers           3_place      +93.8       0
===== ================================================ ============ =========== ===========

2. Channel blockage
===================

A partial blockage (``-max_density 20``) over the channel under the core also
covered the channel's 160 tap cells. The legality check of detailed placement
counts a fixed cell under a blockage as a fault, so the run stopped there.

The channel now has a soft blockage. Global placement keeps out of it, while
clock and repair buffers may still be legalized there.

3. Ingress port buffers
=======================

Each ``s_axis_*`` port stands 2 um below its slice pin, and the slices fill
the south band. The port buffers therefore found room only above the slices,
about 70 um away, and repair strung buffers out and back.

.. code-block:: text

   330.0  330.0 ^ input external delay
    87.4  442.0 ^ max_length2970/Y (BUFx2_ASAP7_75t_R)
    83.4  525.4 ^ max_length2971/Y (BUFx2_ASAP7_75t_R)
    75.8  601.2 ^ max_length2972/Y (BUFx2_ASAP7_75t_R)
    26.8  628.1 ^ input328/Y (BUFx2_ASAP7_75t_R)
    50.4  698.2 ^ load_slew3498/Y (BUFx3_ASAP7_75t_R)
    94.1  792.3 ^ load_slew3499/Y (BUFx2_ASAP7_75t_R)
    94.6  886.9 ^ load_slew3500/Y (BUFx2_ASAP7_75t_R)
    25.4  912.3 ^ u_slice2/s_axis_tdata[104] (ssw_slice)
  -118.6         slack (VIOLATED)

The floorplan hook now marks the 560 nets that join an ``s_axis_*`` port
straight to a slice pin as don't-touch, so they stay bare wires. The slice's
own port buffer stands behind each pin. A first attempt also kept the partition
``scan_out`` nets bare, which left slews of up to 1,180 ps on the long routes
to the west edge, so only the ingress nets are kept.

4. Not checked
==============

The top's hold was not read in these runs, and the abstracts came from
partitions placed with the first outlines.
