.. ============================================================================
.. scan_enable_tree.rst : buffer tree of scan_en and scan outputs
.. ============================================================================

=================
Scan Enable Tree
=================

1. Cause
========

After the scan swap every flop's ``SE`` pin hangs on ``scan_en``. The
functional constraints hold ``scan_en`` at 0 by case analysis, so the timer
sees no transition on the net, repair finds no slew to fix, and the resizer
leaves the nets of such ports alone. In the first core run all 10,585 ``SE``
pins sat on the port's net. Asking repair to treat case-analysis ports like
the others did not change that, because the net still showed no slew.

The scan outputs had the same gap. Port buffering runs before stitching, when
each ``scan_out`` is tied, and it passes tied ports over. The repair report of
the core listed nine output ports without a buffer, the slowest of them
``scan_out[2]`` at a slew of 311 ps.

2. Fix
======

The stitching hook lifts the case analysis on ``scan_en`` for one repair after
the chains are joined, and sets it again when the functional SDC held it. It
also puts a BUFx2 between the last cell of each chain and its ``scan_out`` port
when no port buffer is there. The counts in the core are listed below.

================================== =========== ===========
Figure                             Before      After
================================== =========== ===========
nets that carry ``SE`` pins        1           283
largest ``SE`` fanout on one net   10,585      64
loads on the ``scan_en`` port net  10,730      1
``scan_out`` ports with a buffer   0 of 8      8 of 8
================================== =========== ===========

3. Not checked
==============

The tree's insertion delay and shift-mode timing were not read, because the
shift constraints are not loaded in the layout flow. Three ``egr_data`` outputs
of the core end on an inverter after repair rather than a buffer, which the
sign-off electrical check may not accept.
