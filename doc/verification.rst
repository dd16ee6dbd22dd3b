.. ============================================================================
.. verification.rst : testbench, results and open checks
.. ============================================================================

===================================
Paisley-SSW Verification
===================================

1. Testbench
============

The self-checking testbench ``ssw_tb`` drives the ports of ``ssw_top`` as its
neighbours would: sixteen AXI4-Stream sources on the ingress ports, sixteen
sinks with programmable ready on the egress ports, and a ring master that
writes and reads registers through ``ring_in`` and ``ring_out``. It was written
from the Paisley-SSW Interface Specification, not from the RTL, and it never
reaches inside the design. Its scoreboard is the SystemVerilog reference model
``ssw_ref_model``, which predicts, for every egress port, the beats of every
ingress stream in order, the packet framing after errors and discards, and
every register and counter value. Data words carry their source port and a
sequence number where the specification leaves them free, so each beat is
traced to its source.

Every run also asserts the following at every clock edge:

* no handshake completes on any port during a reset cycle, the first included,
* ``m_axis_tvalid``, ``m_axis_tdata`` and ``m_axis_tlast`` hold while not ready,
* no beat of another source appears within a packet on an egress port,
* every beat of a multicast packet leaves all its egress ports in one cycle,
* every expected beat arrives before the run ends, within a bound.

Each run has a watchdog and ends with ``BENCH PASS`` or ``BENCH FAIL``.

2. Runs and results
===================

The runs are described in the Paisley-SSW Design Specification, section 12.
Their results on the RTL of commit ``0d54332`` are listed below, from the
sign-off bench (Verilator) and from the simulator (``make bench``).

==================== =========== =========== =============================
Run                  Sign-off    Simulator   Figure
==================== =========== =========== =============================
workload             pass        pass        ``egress_beats_per_cycle`` 16.0
latency              pass        pass        ``circuit_latency_cycles`` 8
packets              pass        pass
ecc                  pass        pass
main_reset           pass        pass
ring_reset           pass        pass
ring                 pass        pass
reconfig             pass        pass
arbitration          pass        pass
random, seed 1       pass        pass
random, seed 2       pass        not run
==================== =========== =========== =============================

The eleven runs take about 25 s together in Verilator, against the sign-off
bound of 40 s.

3. Open checks
==============

The checks below are not met or not run yet.

* Mutants. The sign-off draw caught 18 of 30 mutants over all modules (at
  least 85% is required) and 15 of 20 in control logic. The survivors show
  that the bench checks route-table writes, single-bit correction and
  counters on a few ports only, never runs in test mode, and never saturates
  a counter. The item is listed in ``signoff/pending``.
* Coverage of lines and branches has not been measured.
* Simulation of the synthesized and routed netlists, the scan shift
  simulation and the four-state simulation of the control outputs after
  reset have not been run.
* The source that pauses in the middle of a packet while a header at the
  pointer needs its egress port (the stall rule of the Interface
  Specification, section 5.3) is not checked by ``ssw_tb``. It was simulated
  only in a unit bench of the core that is not kept in the repository.
