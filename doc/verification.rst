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
``+test=workload``          pass    12     half circuit and half packet, one-to-one, full load,
                                           ``FIGURE egress_beats_per_cycle``
``+test=latency``           pass    4      circuit beats from all 16 ports under three mappings,
                                           ``FIGURE circuit_latency_cycles``
``+test=packets``           pass    65     unicast, multicast, masks, misses, DEST 0, merge,
                                           back-to-back unicast and multicast, changing and
                                           exchanged outputs, every route entry of every port
                                           hit once, route entries of the probe ports read
                                           back, unicast beside a reserved port, ports back to
                                           circuit mode
``+test=ecc``               pass    35     single errors at all 46 bits in both modes and on
                                           every port, double errors on every port, framing
                                           after a double error, discard ended by circuit mode,
                                           injection armed while the probe ports stream
``+test=main_reset``        pass    60     reset in mid-traffic, odd writes then reset, TIMEOUT
                                           during reset, reset ended while write requests wait
                                           at every node, every counter made nonzero and read
                                           after a clearing write or a reset, drain after reset
``+test=ring_reset``        pass    23     reset in mid-traffic and while a frame leaves,
                                           first frame after reset, the settings of every
                                           node and the probe ports' counters kept
``+test=ring``              pass    30     every node, fields, decode and command errors,
                                           cut and long frames, hop counts above 7, per-port
                                           registers of every port
``+test=reconfig``          pass    24     ownership, teardown and drain, mode and route
                                           changes in traffic, status snapshots
``+test=arbitration``       pass    14     multicast deadlock cases, starvation bound, egress
                                           port stalled by its consumer and by a paused source,
                                           header losing its port
``+test=random +seed=1``    pass    17     random configuration, traffic and back-pressure
``+test=random +seed=2``    pass    18     as above
``+test=test_mode``         pass    5      traffic and ring forwarding on ``scan_clk`` with
                                           ``clk`` and ``ring_clk`` stopped, then back to
                                           functional mode through both resets
=========================== ======= ====== ===================================================

The printed figures are 16.000 egress beats per cycle (goal 16.0) and a
circuit latency of 8 cycles (limit 10).

The probe ports are local port k of slice k, that is ingress ports 0, 5, 10
and 15, one for each local port index. All 32 route entries of each probe
port are read back twice. The read after the second reset of ``main_reset``
expects every entry at 0. The read in ``packets`` follows the writes of the
route-table sweep, which gives every entry its own value and gives the probe
ports the complement of the usual ``DEST`` pattern, so that nearly every
``DEST`` bit is read once as 1 and once as 0.

The checks added for the mutant survivors are listed below, with the rule of
the Paisley-SSW Interface Specification that each one applies.

=============== ================================================ ==================
Run             Stimulus and check                               Specification
=============== ================================================ ==================
``packets``     every input in turn streams back-to-back         section 5.2
                multicast packets to its own pair of outputs,
                eight inputs at a time, and its beats must
                leave with no idle cycle
``packets``     all 32 entries of the probe ports read back      sections 4.4, 8.2
                after the sweep writes them
``main_reset``  all 32 entries of the probe ports read back      section 8.2
                after a reset
``main_reset``  a write frame to every node, timed so that the   sections 3.2, 7.3
                main reset ends while its request waits at the
                node, must end with ``TIMEOUT`` and leave the
                register unchanged
``ecc``         ``ERR_INJECT`` written while the probe ports     sections 6.2, 9
                stream, after which ``SEC_COUNT`` must have
                risen by exactly one
=============== ================================================ ==================

In the reset check the frames go to hops 7, 5, 3 and 1 in one reset and to
hops 6, 4 and 2 in a second one. Frames are 12 ring cycles apart and each
node delays the ring by 6 cycles, so the write requests of one group rise on
the same ring edge.

Ring frames take most of the simulated time, so some reads were trimmed to
make room. ``ring_reset`` reads the counters of the probe ports alone, and
the runs that inject no errors no longer read ``PORT_CTRL``, ``ERR_INJECT``,
``SEC_COUNT`` and ``DED_COUNT`` at their end. The route entries read after a
reset are the 128 of the probe ports, in place of entries 0 to 15 of
every port. The simulated time of the twelve runs fell from 343 us to
307 us. In the sign-off bench they took 33 s to 39 s of wall time together
(bound 40 s), in the sign-off runs of the three levels on a loaded machine.
On the same machine they took 42 s to 44 s before these changes.

3. Coverage
===========

3.1 Lines and branches
----------------------

Line and branch coverage is measured by the sign-off coverage check over all
twelve runs, in Verilator. The slice and core configurations run the same top
testbench and count only their own modules, and the top counts its whole
hierarchy. The instances of a module are counted as one, so a branch that is
taken on one port counts for all sixteen. The bar is 90% of lines and 90% of
branches at every level.

The slice and core figures below were measured on the RTL and bench of this
commit, with the watchdog points described below left out of the core. The
top was not measured again. Its figures are from the RTL and bench of commit
``cac6ad3``, where the same points were left out of its branches.

====== ================== ==================== ==================
Level  Lines              Branches             Bench
====== ================== ==================== ==================
slice  100% (334 of 334)  100% (127 of 127)    this commit
core   100% (424 of 424)  100% (183 of 183)    this commit
top    100% (730 of 730)  100% (294 of 294)    ``cac6ad3``
====== ================== ==================== ==================

The one branch that no run takes is in the simulation watchdog of
``ssw_core_input``, which counts the cycles that a header waits while none of
its egress ports is stalled. The arm that holds the count at its bound of
1,024 cycles is reached only when assertion ``a_wait_bound`` fails, so a
passing run never takes it. Its line, with both arms, is excluded from the
core and top figures for that reason.

3.2 Mutants
-----------

The sign-off mutants check runs the twelve runs on mutants of each level's
own modules. A mutant of a module is applied to every instance of it, so at
the slice level it acts in all four slices. The bar is 26 of 30 mutants drawn
over all modules and 14 of 20 in control logic. The figures before and after
the checks of section 2 were added are listed below. Both were measured on the
slice and core RTL of this commit, with the same draw. The figures before
were made with the bench of commit ``cac6ad3``.

====== ============= ============= ==================== ====================
Level  All, before   All, after    Control, before      Control, after
====== ============= ============= ==================== ====================
slice  22 of 30      28 of 30      20 of 20             20 of 20
core   24 of 30      27 of 30      19 of 20             19 of 20
====== ============= ============= ==================== ====================

At the top a mutant acts in one instance only. There the bench catches 26 of
30 and 20 of 20 in control logic, as it did before, and the same four
survive: the unicast decode of one core input, the single-bit correction of
one position on one port, one bit value of the error-injection compare on one
port, and an inverted SRAM write clock, which a simulation without delays
can't see. Each of the first three is tied to one port and one input, bit
position or injection index, and a sweep that reaches all of them does not
fit in the bound on run time.

The mutants that the new checks catch at the slice and core levels are the
following.

* Slice: a stuck ``DEST`` bit of one route entry, the reset value of one
  ``MASK`` bit of two entries and the read decode of route entries (two
  mutants), all seen in the read-back of the probe ports. The request record
  of the ring node inverted, which applies a write on every cycle of its
  request, so ``ERR_INJECT`` hits many words in a stream.
* Core: the same request record, seen in ``reconfig`` as unexpected beats on
  the egress port that a ``CIRCUIT`` write takes under traffic, and in the
  reset check as a changed ``CIRCUIT`` register. Two mutants that keep a
  multicast packet from following the one before it, seen as idle cycles in
  the multicast streams.

The survivors are listed below with the reason that the bench can't reach
them or has not.

=============================================== ==========================================
Survivor                                        Reason
=============================================== ==========================================
slice, ``ssw_slice_framing`` line 72:           after a one-beat packet the next
discard state set after a one-beat route        packet-mode beat always carries the header
miss                                            flag, and a header with a double error is
                                                discarded in both states, so no port sees
                                                the difference
slice, ``ssw_ring_node`` line 86: strobe        every node leaves the ring reset on the
forwarded before the node is armed              same edge, and the node ahead of a slice
                                                keeps its strobe low through the reset and
                                                for several cycles after, so a slice node is
                                                always armed first
core, ``ssw_core_arbiter`` line 158: the        not caught: multicast streams through
keep-input condition of egress 9 inverted       egress 9 still leave no idle cycle, and
                                                the merge gap check watches egress 0 only
core, ``ssw_core_input`` line 279: the beat     the beat behind a last beat is a header or
behind the head always taken as a header        a circuit beat, and a circuit beat carries
                                                ``DEST`` 0, so the request formed is empty
core, ``ssw_core_status`` line 81:              needs 65,535 drained beats on one port
``DRAIN_BEATS`` counts on past ``0xFFFF``
core, control, ``ssw_core_arbiter`` line 115:   not analyzed
``keep_waiting`` of egress 13
=============================================== ==========================================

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

* Mutants. The sign-off draws catch 28 of 30 mutants at the slice, 27 of 30
  at the core and 26 of 30 at the top, and 20, 19 and 20 of 20 in control
  logic, which meets both bars at every level (section 3.2). The top is at
  its bar with no margin.
* Only the 32 route-table entries of the four probe ports (ingress 0, 5, 10
  and 15) are read back over the ring, after reset and after the sweep, to
  keep within the run-time bound. Every entry is written and hit by a lookup.
* The runs take 33 to 39 s of the 40 s bound of the sign-off bench on a
  loaded machine, so a new check should replace ring traffic rather than add
  to it.
* Coverage is measured on lines and branches only. Toggles, conditions and
  the ports on which a branch is taken are not counted.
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
