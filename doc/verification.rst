.. ============================================================================
.. verification.rst : Paisley-SSW testbench runs and open checks
.. ============================================================================

==================================
Paisley-SSW Verification
==================================

1. Testbench
============

The top-level testbench ``ssw_tb`` drives ``ssw_top`` (instance ``dut``)
only through its ports. It was written from the Paisley-SSW Interface
Specification. A reference model (``ssw_ref_model``) mirrors every register
written over the ring. From each accepted ingress beat it predicts the beats
that every egress port must carry, in order per ingress port, and it also
predicts the counters. The ring driver (``ssw_tb_ring``) sends frames into
``ring_in`` and collects what leaves ``ring_out``. It also acts as the next
switch of the row, which takes complete frames only.

Every beat carries its ingress port in ``data[31:28]`` and a sequence number
in ``data[27:5]``. A header carries its stream ID in ``data[4:0]``. Because no
two beats are equal, an egress beat is matched to exactly one expected beat.

The checks below run in every run.

* No handshake happens and every ``s_axis_tready`` and ``m_axis_tvalid`` is
  low from the edge after the fourth low sample of ``rst_n`` to the fourth
  high sample. Every ``s_axis_tready`` is high within 8 cycles after that.
* ``m_axis_tvalid``, ``m_axis_tdata`` and ``m_axis_tlast`` hold while not ready.
* No beat of another ingress port appears on an egress port inside a packet.
* Every beat of a multicast, circuit or packet, leaves all its egress ports in
  one cycle. This is checked only on egress ports that were never held
  not-ready during the run.
* Every ring frame comes back after 42 ``ring_clk`` cycles with the expected
  status byte and read data. ``ring_out_frame`` is low while the ring reset
  acts.
* Every expected beat arrives by the end of the run. The final drain is
  bounded at 4,000 cycles.

2. Runs
=======

The runs are selected by plusargs and listed below, with their results on the
RTL of this commit and the simulated time at which each one ends.

=========================== ======= ====== ===================================================
Plusargs                    Result  Time   Stimulus
                                    (us)
=========================== ======= ====== ===================================================
``+test=workload``          pass    16     half circuit and half packet, one-to-one, full load,
                                           ``FIGURE egress_beats_per_cycle``
``+test=latency``           pass    4      circuit beats from all 16 ports under three mappings,
                                           ``FIGURE circuit_latency_cycles``
``+test=packets``           pass    70     unicast, multicast, masks, misses, DEST 0, merge,
                                           back-to-back, changing and exchanged outputs, every
                                           route entry of every port hit once, unicast beside a
                                           reserved port, ports back to circuit mode
``+test=ecc``               pass    34     single errors at all 46 bits in both modes and on
                                           every port, double errors on every port, framing
                                           after a double error, discard ended by circuit mode
``+test=main_reset``        pass    66     reset in mid-traffic, odd writes then reset, TIMEOUT
                                           during reset, every counter made nonzero and read
                                           after a clearing write or a reset, drain after reset
``+test=ring_reset``        pass    38     reset in mid-traffic and while a frame leaves,
                                           first frame after reset, every register kept
``+test=ring``              pass    30     every node, fields, decode and command errors,
                                           cut and long frames, hop counts above 7, per-port
                                           registers of every port
``+test=reconfig``          pass    27     ownership, teardown and drain, mode and route
                                           changes in traffic, status snapshots
``+test=arbitration``       pass    18     multicast deadlock cases, starvation bound, egress
                                           port stalled by its consumer and by a paused source,
                                           header losing its port
``+test=random +seed=1``    pass    17     random configuration, traffic and back-pressure
``+test=random +seed=2``    pass    18     as above
``+test=test_mode``         pass    5      traffic and ring forwarding on ``scan_clk`` with
                                           ``clk`` and ``ring_clk`` stopped, then back to
                                           functional mode through both resets
=========================== ======= ====== ===================================================

The printed figures are 16.000 egress beats per cycle (goal 16.0) and a
circuit latency of 8 cycles (limit 10). In the sign-off bench the twelve runs
took between 27 s and 35 s of wall time together, depending on the load of
the machine, against a bound of 40 s. Most of that time is spent in ring
frames.

3. Coverage
===========

Line and branch coverage is measured by the sign-off coverage check over all
twelve runs, in Verilator. The slice and core configurations run the same top
testbench and count only their own modules, and the top counts its whole
hierarchy. The instances of a module are counted as one, so a branch that is
taken on one port counts for all sixteen. The bar is 90% of lines and 90% of
branches at every level.

The figures measured on the RTL of this commit are listed below.

====== ================== ==================== ============================
Level  Lines              Branches             Branches, watchdog excluded
====== ================== ==================== ============================
slice  100% (334 of 334)  100% (127 of 127)    100% (127 of 127)
core   100% (426 of 426)  99.5% (184 of 185)   100% (183 of 183)
top    100% (730 of 730)  99.7% (295 of 296)   100% (294 of 294)
====== ================== ==================== ============================

The one branch that no run takes is in the simulation watchdog of
``ssw_core_input``, which counts the cycles that a header waits while none of
its egress ports is stalled. The arm that holds the count at its bound of
1,024 cycles is reached only when assertion ``a_wait_bound`` fails, so a
passing run never takes it. Its line, with both arms, is excluded from the
core and top figures for that reason.

4. Interpretations
==================

The points below are not stated in the specification. The testbench applies
the reading given here.

* A packet whose header has a double error is counted in ``DISCARD_BEATS``
  with all its beats, the header included.
* A packet-mode beat with a double error is delivered with TLAST set, and its
  data is not compared.
* A header that matches an entry with ``DEST`` 0 is counted in
  ``CORE_DISCARDS``, not in ``ROUTE_MISS``.
* A write to a read-only register may return ``DONE`` or ``DECODE``, but it
  must not change the register.
* Decode and command errors return exactly the one status bit.
* The first frame after a ring reset starts two ``ring_clk`` cycles after the
  fourth high sample of ``ring_rst_n``, so the node has seen the strobe low.

5. Open Items
=============

The checks below are missing or weaker than asked.

* Mutants. The sign-off draw catches 26 of 30 mutants over all modules and
  20 of 20 in control logic, which meets both bars. Four survive: the unicast
  request of one core input, the single-bit correction of one position on one
  port, one bit value of the error-injection compare on one port, and an
  inverted SRAM write clock, which a simulation without delays cannot see.
* Only 32 of the 512 route-table entries are read back over the ring, two
  per port, to keep within the run-time bound. Every entry is written and hit
  by a lookup.
* The runs use up to 35 s of the 40 s bound of the sign-off bench, so a new
  check should replace ring traffic rather than add to it.
* Coverage is measured on lines and branches only. Toggles, conditions and
  the ports on which a branch is taken are not counted. The synthesized and
  routed netlists, the scan shift and the four-state control outputs after
  reset have not been simulated.
* Beats that may have passed a configuration change made in traffic are
  optional in the scoreboard. If such a beat is lost, it is not reported.
  Counters of the affected ports are not compared after such a change.
* The deadlock and starvation bound is a fixed wait (300 cycles in
  ``arbitration``, 4,000 in ``random``) for a header whose egress ports are
  all ready. It does not follow draining under back-pressure.
* A source that pauses in the middle of a packet (the stall rule of the
  Interface Specification, section 5.3) is checked only with pauses far
  longer than 16 cycles, so the threshold itself is not checked.
* Snapshot checks cover grant exclusivity and circuit-owned ports only.
  ``STATUS_ID`` is compared only after reset.
* ``PORT_STATUS`` FIFO level, ``INPUT_STATUS`` and ``OWNER`` are compared only
  when traffic is quiet.
* In test mode a register access over the ring can end with ``TIMEOUT`` and
  still be applied (Interface Specification, section 3.1). The test-mode run
  sends only frames that pass through.
