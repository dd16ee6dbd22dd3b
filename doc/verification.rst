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
``+test=packets``           pass    59     unicast, multicast, masks, misses, DEST 0, merges
                                           on every egress port, back-to-back unicast and
                                           multicast, changing and exchanged outputs, every
                                           route entry of every port hit once, route entries
                                           of the probe ports read back, every egress port
                                           reserved once, multicasts away from the pointer,
                                           ports back to circuit mode, one-beat route misses
                                           each followed at once by a packet that passes
``+test=ecc``               pass    27     single errors at all 46 bits in both modes and on
                                           every port, double errors on every port, framing
                                           after a double error, discard ended by circuit mode,
                                           injection armed while the probe ports stream
``+test=main_reset``        pass    52     reset in mid-traffic, odd writes then reset, TIMEOUT
                                           during reset, reset ended while write requests wait
                                           at every node, every counter made nonzero and read
                                           after a clearing write or a reset, drain after reset
``+test=ring_reset``        pass    14     reset in mid-traffic and while a frame leaves,
                                           first frame after reset, the settings of every
                                           node and the probe ports' counters kept, reset
                                           ending while a long frame still enters
                                           ``ring_in``
``+test=ring``              pass    21     every node, fields, decode and command errors,
                                           cut and long frames, hop counts above 7, per-port
                                           registers of every port
``+test=reconfig``          pass    22     ownership, teardown and drain, mode and route
                                           changes in traffic, status snapshots
``+test=arbitration``       pass    29     multicast deadlock cases, starvation bound, egress
                                           port stalled by its consumer and by a paused source,
                                           header losing its port, stall threshold at 15 and
                                           17 idle cycles, multicast beside a slowly draining
                                           port and beside pausing sources, headers behind a
                                           1,100-beat packet, kept ports beside a port
                                           stalled for good, claim competition on a slowly
                                           draining and on a pausing port
``+test=random +seed=1``    pass    18     random configuration, traffic and back-pressure
``+test=random +seed=2``    pass    19     as above
``+test=test_mode``         pass    5      traffic and ring forwarding on ``scan_clk`` with
                                           ``clk`` and ``ring_clk`` stopped, then back to
                                           functional mode through both resets
=========================== ======= ====== ===================================================

The printed figures are 16.000 egress beats per cycle (goal 16.0) and a
circuit latency of 8 cycles (limit 10).

One more run, ``+test=counters``, stands outside the twelve of the sign-off
bench, because it takes about 250,000 cycles (234 us simulated) and the
twelve must stay under 40 seconds together. ``make bench-long`` runs it, and
CI runs it as step ``bench-long``. It takes six counters past 65,535 events
and checks that each never falls, stops at ``0xFFFF`` and stays there while
the events go on (Interface Specification, section 8): ``BEATS_IN``,
``ROUTE_MISS``, ``DISCARD_BEATS`` and ``DRAIN_BEATS`` of ingress 13,
``CORE_DISCARDS`` of ingress 10 and ``EGRESS_BEATS`` of egress 9. Ingress 13
has no egress port selecting it and an empty route table, takes one-beat
traffic without a pause, and changes mode on every ring frame, 64 times in a
batch, so that each change to packet mode drains the circuit beats that
filled its buffers (40 a change) and the beats taken in packet mode miss the
table. The reference model does not follow ingress 13, whose beats leave no
egress port. After the counts stop, a write clears ``DRAIN_BEATS`` and a
read must return 0. In the simulator the run took 3,392 mode changes in 53
batches and passed in 12 s. ``SEC_COUNT`` and ``DED_COUNT`` are not taken
to their stop, because each injected error needs a write to ``ERR_INJECT``.
``make prove-counters`` proves that they stop (section 3.2).

The probe ports are local port k of slice k, that is ingress ports 0, 5, 10
and 15, one for each local port index. All 32 route entries of each probe
port are read back twice. The read after the second reset of ``main_reset``
expects every entry at 0. The read in ``packets`` follows the writes of the
route-table sweep, which gives every entry its own value and gives the probe
ports the complement of the usual ``DEST`` pattern, so that nearly every
``DEST`` bit is read once as 1 and once as 0. The entries that stream IDs 0
to 11 reach carry the destinations of the arbitration checks that follow the
sweep and are not complemented. Their ``DEST`` bits are still checked by the
sweep's traffic, which hits every entry.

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
``packets``     two inputs merge on each egress port, eight      sections 5.2, 5.3
                ports at a time, with no idle cycle, and no
                egress port carries a third packet in a row
                from one input while the other waits
``packets``     each input in turn holds the pointer with a      section 5.3
                multicast to a busy and a free port of one
                group of four, the group moving on every four
                inputs, so that every egress port is reserved
                once and a unicast header to it must wait
``packets``     thirteen inputs wait with multicasts to egress   section 5.3
                0 and 1 while egress 1 is busy and the pointer
                is at another input, and a unicast header to
                egress 0 must start at once
``ecc``         single errors of the sweep at other bit          sections 6.1, 6.2
                positions on each slice for the same local port
                index
``packets``     on every port but 10, six one-beat packets that  section 4.4
                miss the route table, each followed at once by a
                packet that passes and must leave whole
``ring_reset``  a ring reset that ends while a 30-byte frame     sections 3.3, 7.4
                still enters ``ring_in``: no byte of it may
                leave ``ring_out``, its write to ``SCRATCH``
                must act nowhere, and the next frames are
                served
``counters``    six counters past 65,535 events, which must      section 8
                stop at ``0xFFFF`` and stay there (outside the
                sign-off bench, ``make bench-long``)
=============== ================================================ ==================

Round robin at one egress port alternates between two waiting inputs. A
grant to the header at the pointer does not advance it, so it can add one
more packet of the same input, but never two. A multicast header away from
the pointer holds no port.

In the reset check the frames go to hops 7, 5, 3 and 1 in one reset and to
hops 6, 4 and 2 in a second one. Frames are 12 ring cycles apart and each
node delays the ring by 6 cycles, so the write requests of one group rise on
the same ring edge.

2.1 Run time
------------

Ring frames take most of the simulated time. A frame and its gap take 12
cycles of ``ring_clk``, or 60 ns, and the whole design is evaluated on every
``clk`` edge of that time, busy or idle, so the wall time follows the
simulated time. Edges of a clock that nothing follows cost little. Holding
``scan_clk`` still outside the test-mode run saved only 0.5% of the
instructions executed in the latency run. The runs therefore save frames
and the time spent waiting for them.

* The bench waits for a written register to reach its node, not for its
  frame to come back, before it sends traffic that depends on the write.
  Reads go on beside the traffic that follows them, as the read-back of
  the route-table sweep does. Frames are checked at the next point where a
  check needs their status or data.
* ``ring_reset`` reads back what it wrote before its ring resets and the
  counters of the probe ports. Entries and status words that it never wrote
  hold their reset values, which ``main_reset`` reads.
* The first read after a reset in ``main_reset`` leaves out the counters of
  the other ports that held no count, and those that ``check_counters``
  reads after its own reset. Writes that would not change a register are
  not sent.
* ``ring`` writes ``PORT_CTRL`` and ``ERR_INJECT`` of every port once, with
  their unused bits set, and reads them back after all ports are written. It
  no longer reads the core's counters, which every run reads at its end.
* The counter reads in the middle of ``packets`` and ``ecc`` are covered by
  the reads at the end of the same part, where the counts are final.
* The route-table sweep writes the entries of the reservation checks, which
  wrote 64 entries of their own before.
* The packet-mode cases of ``ecc`` use port 5 in slice 1 in place of port 13
  in slice 3, whose writes reach their node later.

The simulated time of the twelve runs fell from 307 us to 264 us, and the
instructions executed, counted under callgrind with the same build of both
benches, from 100.9 to 86.4 billion (14% less). The wall times
below are from the sign-off bench check of the top level (``signoff run
signoff/ssw_top.toml --only bench -j 3``), before with the bench of commit
``db1b5d2`` and after with the bench of this commit. Both runs were made on
the same shared machine, at a load average of about 8 before and 2 after.

======================== ============ ============ =========== ===========
Run                      Simulated    Simulated    Wall time   Wall time
                         before (us)  after (us)   before (s)  after (s)
======================== ============ ============ =========== ===========
``test=workload``        12           12           1.64        1.30
``test=latency``         4            4            0.52        0.38
``test=packets``         65           58           10.30       6.82
``test=ecc``             35           27           4.28        3.20
``test=main_reset``      60           52           7.83        7.29
``test=ring_reset``      23           14           3.06        1.40
``test=ring``            30           21           3.40        1.85
``test=reconfig``        24           22           3.11        2.13
``test=arbitration``     14           14           2.16        1.40
``test=random,seed=1``   17           17           2.37        1.97
``test=random,seed=2``   18           18           2.25        1.82
``test=test_mode``       5            5            0.43        0.53
all                      307          264          41.2        30.0
======================== ============ ============ =========== ===========

The wall time of one run varies by up to a third from one sign-off run to
the next on the shared machine. An earlier run of the same bench, at a load
average of about 5, took 28.1 s. Run one after the other, alternating
between the two benches on one machine, the twelve runs took 35.1 s before
and 31.1 s after.

The table was measured again with the bench at 833.3 ps and the RTL of
commit ``a0d0c68`` (the egress buffer of release 1.3), by the same check,
while a layout of the top ran beside it on eight threads. The simulated
times are those printed by each run.

======================== ============ ===========
Run                      Simulated    Wall time
                         (us)         (s)
======================== ============ ===========
``test=workload``        12           0.98
``test=latency``         4            0.33
``test=packets``         59           5.89
``test=ecc``             27           2.66
``test=main_reset``      52           5.52
``test=ring_reset``      14           1.44
``test=ring``            21           1.75
``test=reconfig``        22           2.00
``test=arbitration``     14           1.11
``test=random,seed=1``   18           1.70
``test=random,seed=2``   19           1.62
``test=test_mode``       5            0.43
all                      267          25.4
======================== ============ ===========

With the stall-threshold, slow-consumer, pausing-source and long-wait cases
in ``arbitration``, the sign-off bench of the core on the RTL of ``965dcaf``
ran the twelve runs in 32.1 s, the arbitration run in 3.1 s (29 us
simulated), while the slice's sign-off ran beside it.

2.2 Core Testbench
------------------

The core's own testbench (``tests/ssw_core_tb.sv``) drives ``ssw_core``
alone. Each ingress port has a slice model that starts with 8 credits, sends
a beat only with a credit and drives ``ing_dest`` on header beats alone, and
each egress port has a buffer model with room for 6 beats, a consumer that is
stopped or takes a beat every ``N`` cycles, and one ``egr_credit`` pulse per
beat taken. Every beat carries its ingress port, packet number and index, so
each run checks that every packet arrives whole and in order per pair of
ports, that a multicast beat leaves all its ports in one cycle, and the
credit limits. Each run repeats its case on all 16 egress ports from a port
picked by the seed. ``make bench-core`` runs the four runs below, CI runs them
at seeds 1 and 2, and the core's sign-off runs claims and openings as an
extra bench.

========= ================================================== ======================
Run       Case and check                                     Design Specification
========= ================================================== ======================
claims    a multicast claims a stalled port, whose consumer  6.4
          restarts; while the claimer is not blocked the
          port carries it before any other packet, and
          after the claimed packet a waiting unicast header
          goes before the multicast at the pointer
openings  a multicast claims two stalled ports and one       6.4, 6.9
          frees; each packet on it starts after 16 to 32
          idle cycles, plus 10 for the pointer's arrival
stalls    a port stalled for good that another header has    6.4, 6.8
          claimed moves one more beat; the waiting header's
          free kept port may go at most 8 x 2^KEEP_BASE + 10
          cycles (138) without a beat while its 12 unicast
          packets wait
turns     a kept port whose consumer takes a beat every 200  6.8
          cycles blocks its claimer alone, or beside a
          second one in step; the multicast must start
          within 20,000 cycles
========= ================================================== ======================

The turns limit follows the steps of section 6.8 for this traffic (``P`` is
200 cycles and at most six inputs wait), which give about 17,000 cycles. On
the RTL of this commit the multicast starts after 1,405 to 2,204 cycles. The
stalls and turns runs fail on the RTL of ``a0ed016`` (a kept port's wait
doubled to 267 cycles and more, and the multicast never started), and turns
fails in 14 of 16 cases on ``a8c1ae2``. All four runs pass at seeds 1 to 3
in the simulator and in Verilator, in 0.5 to 3.8 s each.

The levels run climbs the level of one kept port, picked by the seed. It
takes 16.8 million cycles, so it runs alone through ``make bench-levels`` and
stays out of ``make bench-core``, CI and the sign-off bench. A multicast to
{o, o+1} claims both ports while they are stalled. Port o then serves one
unicast packet at each opening, and o+1 stays held by a packet whose source
sends one beat as soon as each opening's packet leaves. The claimer is
blocked from the 16th idle cycle of o+1 up to that beat, and the beat ends a
turn, so each opening after the first raises the level of o by one (Design
Specification, sections 6.4 and 6.8). Every packet on o must start 16 x 2^L
to 32 x 2^L cycles into its blocked spell at the level ``L`` that the rule
predicts, plus 10 for the pointer, and none may start while the claimer is
not blocked. The run ends once the wait at level 18 has been checked and the
port has reached level 19. On the RTL of this commit every opening from
level 4 up came within 30 cycles of its upper limit, 8,388,589 blocked
cycles at level 18, because each spell began just after a tick of its level.
The run took 202 to 207 s at seed 1. With the tick of level 18 inverted the port
opened after 4 blocked cycles at that level.

2.3 Status Testbench
--------------------

The status testbench (``tests/ssw_status_tb.sv``) drives ``ssw_top`` through
its ports, with the ring driver of the top's testbench, and compares status
registers whose value it sets up to be known. The top's runs compare the
FIFO level and the status words only where they are 0. Every egress port
carries only the beats of the ingress port with its own number, checked in
order, and every ring frame must end with status ``DONE``. ``make
bench-status`` runs the two runs below, CI runs them as step
``bench-status``, and the sign-off of every level runs them as an extra
bench, so they count for its coverage and mutants.

============= ================================================ ====================
Run           Case and check                                   Interface
                                                               Specification
============= ================================================ ====================
fifo_levels   after reset no egress port selects any ingress   5.5, 8.2, 8.3
              port, and ports 0 to 13 take 9 to 37 circuit
              beats, ports 14 and 15 until ``s_axis_tready``
              falls. ``PORT_STATUS`` must read the beats taken
              less the 8 in the core's input buffer, with the
              mode and packet-open bits at 0, and
              ``INPUT_STATUS`` 8 beats with a circuit beat at
              the head. Each egress port then selects the
              ingress port of its number and every beat must
              leave in order
status_words  every input in packet mode sends one 24-beat     5.4, 8.3
              packet of its own stream ID to its own egress
              port, held not ready. After a ``SNAPSHOT``
              write, ``STATUS_RG[i]`` must read its own port
              in ``GRANT`` and ``REQUEST``, and
              ``STATUS_ID[i]`` the stream ID with ``STARTED``.
              The packets then leave whole
============= ================================================ ====================

The depth of 8 beats is that of the Design Specification, section 5.1. On the
RTL of this commit ports 14 and 15 stop at a FIFO level of 32, and each run
took 0.5 and 0.7 s in the simulator (3.5 and 4.6 us simulated, 48 and 65
ring frames).

2.4 Kept-Port Testbench
-----------------------

The kept-port testbench (``tests/ssw_kept_tb.sv``) drives ``ssw_top`` through
its ports, with the ring driver of the top's testbench, and times the
openings of a kept egress port, which the top's runs do not reach. Every
input is set to packet mode with two route entries, one to egress ports ``i``
and ``i+1`` and one to egress port ``i+8``. Every beat must leave whole and
in order per source, and every ring frame must end with status ``DONE``.
``make bench-kept`` runs the one run below, CI runs it as step
``bench-kept``, and the sign-off of the top runs it as an extra bench.

The run is listed below.

=========== ================================================== ====================
Run         Case and check                                     Interface
                                                               Specification
=========== ================================================== ====================
kept_ports  for each egress port ``o`` from 0 to 15, ports     4.4, 5.2, 5.3
            ``o`` and ``o+1`` are held not ready and filled
            with 6 beats each, so that both stall, and input
            ``o`` sends a multicast packet to both, which
            keeps them. Port ``o`` is then ready again and
            input ``o+8`` sends it three unicast packets of 1
            to 4 beats. Each must start after 16 to 38 idle
            cycles of the port, and the claimer must not start
            while port ``o+1`` is held. Once ``o+1`` is ready
            the claimer must leave on both ports, last on port
            ``o``
=========== ================================================== ====================

The window is the one of section 5.3 at the first level, 16 to 32 idle
cycles, widened by 6 cycles: 2 for the pointer to pass the blocked claimer
and reach input ``o+8``, 1 for the registered grant, 1 for the header to
move and 2 for the phase of the tick against the port's last beat (Design
Specification, sections 6.3 and 6.4). Idle cycles are counted at
``m_axis`` while port ``o`` is always ready, so the latency of the egress
path cancels. The first window counts from the claimer's header at the
ingress port, less the 5 edges to the core and the 2 edges from the crossbar
output register to ``m_axis``, and allows 3 more cycles for the claim. The
fill of 6 beats is the egress buffer's depth (Design Specification, section
5.2), so each filled port is free without a credit and stalls.

On the RTL of this commit the first packet started after 20 to 35 idle
cycles and the later ones after 27 to 32, at seeds 1 to 6. The run took
0.9 to 1.3 s in the simulator and 0.8 to 1.2 s in Verilator (5.6 us
simulated, 48 ring frames).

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
``ssw_core``, which counts the cycles that a header waits while no egress
port is held, stalled or sending a beat. The arm that holds the count at its
bound of 64 cycles is reached only when assertion ``a_idle_wait`` fails, so
a passing run never takes it. Its line, with both arms, is excluded from the
core and top figures for that reason. The assertion was seen to fail, about
900 cycles before the scoreboard's own timeout, on a copy of the RTL whose
arbiters ignore the pointer's reservation.

3.2 Mutants
-----------

The sign-off mutants check runs the twelve runs, and the extra benches that
each level's sign-off names (sections 2.2 to 2.4), on mutants of that
level's own modules. A mutant of a module is applied to every instance of it, so at
the slice level it acts in all four slices. At the top a mutant acts in one
instance only, such as one port of one slice. The bar is 26 of 30 mutants
drawn over all modules and 14 of 20 in control logic. The figures below were
measured on the RTL of this commit with the same draw, before with the bench
of commit ``db1b5d2`` and after with the bench of this commit
(``signoff run signoff/LEVEL.toml --only mutants -j 3``).

====== ============= ============= ==================== ====================
Level  All, before   All, after    Control, before      Control, after
====== ============= ============= ==================== ====================
slice  28 of 30      28 of 30      20 of 20             20 of 20
core   27 of 30      28 of 30      19 of 20             20 of 20
top    26 of 30      29 of 30      20 of 20             20 of 20
====== ============= ============= ==================== ====================

At the core one mutant of each draw is proved equivalent and replaced. The
mutants that the checks of section 2 catch are the following.

* Top: the unicast decode of core input 2, which takes a multicast request
  within egress ports 0 to 3 for a unicast one. The multicast packets of
  input 2 to egress 0 and 1 then hold one of the two ports away from the
  pointer while the multicast at the pointer holds the other, and
  ``packets`` stops in a deadlock. The single-bit correction of bit 19 on
  port 2 and the compare of ``BIT_A`` with 19 on port 15, both reached by
  the new bit positions of the error sweep.
* Core: the keep-input condition of egress 9 inverted, which leaves the
  round robin of that port where it was, seen when egress 9 carries a third
  packet of input 9 in a row while input 1 waits. ``keep_waiting`` of egress
  13 held low, so that a reserved grant is given up again, seen when the
  unicast header of input 8 takes egress 13 while it is reserved by input 15.

The sign-off draws leave five survivors. Each was given the test that the
specification calls for. One is killed by a run that stands outside the
sign-off bench, and the other four were worked through and found to change
no output of ``ssw_top`` under any input, so that no test can tell them
apart from the design. The sign-off check still counts all five, because it
runs only the twelve runs of its bench.

**Slice, ssw_slice_framing line 72**: ``~beat_last`` stuck at 1 in the
route-miss branch, so that a one-beat packet that misses the route table
leaves the read side discarding. Test: in ``packets``, one-beat misses each
followed at once by a packet that passes, on 15 ports. It passes on the
design and, run in the simulator on a copy of the RTL with this change, on
the mutant too. Reason: the two differ only at the next beat read after
such a miss, where the design is idle and the mutant discarding. A circuit
beat is sent and ends the discard in both. A packet-mode beat with a double
error is discarded in both, and both are discarding after it. A clean
packet-mode beat is a header in the design, and in the mutant only if its
stored header flag is set. The flag marks the first beat of a packet in
packet mode (Interface Specification, section 6.1): the write side sets it
exactly when no packet is open at the ingress, and the missed beat was
clean, so its stored
TLAST is the one it was written with and the ingress had no packet open
when it wrote the next word. The FIFO keeps order and a main reset empties
it and resets both sides together. Error injection flips at most two bits,
so a flipped flag is either corrected or makes the beat a double error.
The next clean packet-mode beat therefore always carries the flag.

**Slice, ssw_ring_node line 86**: ``armed`` stuck at 1 in ``stage_frame[0] &
armed``, so that the node forwards the strobe of a frame that was entering
it when its ring reset ended. Test: in ``ring_reset``, a ring reset that
ends while a 30-byte frame still enters ``ring_in`` (Interface
Specification, section 3.3, review item R6). The check fails on a copy of
the RTL with this change in every ring node ("1 frames left ring_out after
a ring reset that ended inside a frame"), because the root node is the one
whose input is ``ring_in``. The slice-level mutant acts in the slices' nodes
only, and there it changes nothing. A slice node's ring input is the output
of the root, core or another slice node. Every node takes its ring reset
from the same stage of the reset pipeline (Design Specification, section
3.1), so all leave reset on one edge. While a node's reset acts, its output
register is reset and ``ring_out_frame`` is gated low, so each slice node
loads a low strobe on the last edge of its reset and is armed on the first
edge after it, before its neighbour can send a strobe again. The mutant
differs only when the strobe is high at an unarmed node, which never
happens at a slice node. ``make prove-ring`` proves this by k-induction
(depth 8) on two nodes in a row with one ring reset, from any start state
once a reset has acted: the second node never sees its strobe high while it
is unarmed (``formal/ring_armed.sby``, task ``prove``). The proof's bad
input holds the second node's reset 16 cycles longer, so that it can be
reset while the first is not, and fails at step 1 (task ``reset_alone``,
case ``prove-ring-reset-alone``). The harness ties the main clock to the
ring clock, which the strobe and arming registers do not depend on.

**Core, ssw_core_input line 279**: ``next_header`` of input 7 stuck at 1.
``next_header`` enters only ``next_follows``, which only gates ``next_dest``,
the destination of the header behind a last beat. Where the beat behind the
head is not a header, the mutant lets its ``ing_dest`` through. The slice
drives ``ing_dest`` to 0 on every beat that is not a header (Interface
Specification, section 10.1), and the core's input buffer keeps the header
flag and the destination of a beat together, so the destination let through
is 0 and the request is empty in both. No run can reach a difference. The
design, unlike the mutant, does not depend on the slice's rule.
``make prove-dest`` proves the rule by k-induction (depth 2) on the whole
slice, with every input free and its two clocks independent, from any start
state: after the first ``clk`` edge, ``ing_dest`` of every port is 0 while
its ``ing_header`` is low, and ``ing_header`` is high only with ``ing_valid``
(``formal/slice_dest.sby``, task ``prove``). It reads the RTL and the SRAM
model, with each clock gate written as the latch and AND gate of its cell,
and took 4 s on this commit. The RTL has no scan chains, so the proof does
not see the scan shift that the rule exempts. The proof's bad input loads ``ing_dest``
from the route lookup in every cycle, header or not, and fails at step 1
(task ``route_always``, case ``prove-dest-route-always``). The core's side
of the argument, that the flag and the destination stay together, was
worked through by hand.

**Core, ssw_core_status line 81**: ``!(&drain_count[i])`` stuck at 1, so that
``DRAIN_BEATS`` wraps from ``0xFFFF`` to 0 instead of stopping there
(Interface Specification, section 8). Test: ``+test=counters`` (section 2),
which drains 65,535 beats of one port in about 1,640 changes to packet
mode. Killed:
the case ``bench-counter-wraps`` of ``make cases`` runs it on a copy of the
RTL with this change and sees ``DRAIN_BEATS[13] fell from ff00 to 0400
without a clear``. The run takes about 250,000 cycles, so it stands outside
the sign-off bench, and the sign-off check does not see the kill.

The slice's ``SEC_COUNT`` and ``DED_COUNT``, which no run takes to their
stop, are proved to stop. ``make prove-counters`` proves by k-induction
(depth 2) on the whole slice, with every input free and its two clocks
independent, from any start state: on every port each of the two counters,
as ``ssw_slice_regs`` wires it, never falls across a ``clk`` edge at which
neither the block's reset nor the counter's clear (a write to its register)
acts, so once at ``0xFFFF`` it stays there (``formal/slice_counters.sby``,
task ``prove``). It reads the same RTL and models as ``make prove-dest`` and
took 5 s on this commit. The proof's bad input, a copy of
``ssw_slice_counter`` without its saturation term, wraps to 0 and fails at
step 1 (task ``wraps``, case ``prove-counters-wraps``).

**Top, ssw_sram_2p line 17**: the write clock of the SRAM of ingress 12
inverted. Test: every beat into an empty FIFO is read in the cycle after
its write (Design Specification, section 4.1, edges 1 and 2), as in every
beat of ``latency``. Reason: the memory model writes on the rising edge of
``wclk`` and reads on the rising edge of ``rclk``, and a read of the row
being written gives an unknown word. Every write input of the SRAM is
driven from registers of the port's clock (the input register, the packet
state, the mode and injection registers), so it changes only just after a
rising edge. The inverted clock writes the same word to the same row on the
falling edge half a cycle earlier. A read at the following rising edge of
any other row sees the same memory either way, and a read of that row gives
the unknown word either way, so in a simulation without delays the read
data are the same in every cycle under any input. Only a simulation with
delays, or the silicon, could tell them apart.

The top's egress buffer was restructured for timing after release 1.2, and
it is proved equal to the buffer of that release. ``make prove-egress``
proves by k-induction (depth 4) that the two buffers, fed the same inputs
and started in the same, otherwise free, state, give the same
``egr_credit``, ``m_axis_tdata``, ``m_axis_tlast`` and ``m_axis_tvalid`` in
every cycle, and keep every register of the release 1.2 buffer equal to its
counterpart (``formal/egress_equiv.sby``, task ``prove``). The inputs keep
the credit rule, so a beat arrives only while the buffer holds fewer than
``EGRESS_DEPTH`` beats (Design Specification, section 5.2), and
``scan_en`` is held low. The release 1.2 buffer takes its reset through the
register that the top's reset block had in front of it. The proof reads the
buffer's RTL with each clock gate written as the latch and AND gate of its
cell, and took 1 s on this commit. Its bad input, a copy of the buffer
whose data select reads ``out_valid`` in place of ``head_valid``, starts in
reset and is compared only on what the port shows, the beat only while
``m_axis_tvalid`` is high. It fails at step 7, on a beat that arrives at an
empty queue as the beat before it leaves and takes the stale queue head
(task ``select_out_valid``, case ``prove-egress-select-out-valid``).

With the turns of a claimer's blocking (RTL of ``2430625``) the core's draw
gives the figures below, from ``signoff run signoff/ssw_core.toml --only
bench,coverage,mutants -j 5``. With the top's bench alone, on the RTL of
``48a5d02``, the same draw caught 26 of 30 and 17 of 20.

=================================== ============= ==============
Bench                               All           Control
=================================== ============= ==============
top's runs and the core testbench   28 of 30      19 of 20
(claims, openings)
=================================== ============= ==============

One more mutant was proved equivalent and replaced. The core testbench kills
the four survivors of the top's bench in the claims: ``claim_served`` never
set on egress 8, the claimer's blocked test held on egress 11, the load
condition of ``claim_index`` inverted on egress 9 and ``claim_active`` held
low on egress 13 (section 2.2, each run on a copy of the RTL with the
change). Three survivors are left, none of which a test of the sign-off
bench can tell apart from the design.

* ``ssw_core_arbiter`` line 164: ``!claimed`` of egress 13's claim index
  stuck at 1, so the index may load while the port is claimed. The pointer
  makes a header claim only while no port of its destination is claimed by
  another, so at such a load the claimer is the header at the pointer, and
  the one-hot pointer gives the index it already holds. A k-induction proof
  of the pointer and this arbiter with free inputs, run on a copy of the RTL
  of ``567e412`` and not kept in the repository, agreed.
* ``ssw_core_input`` line 280: ``next_header`` of input 7 stuck at 1. The
  look-ahead then takes the entry behind a last beat for a header even when
  it is not one, but the slice holds ``ing_dest`` at 0 on every beat that is
  not a header (Interface Specification, section 10.1, proved by ``make
  prove-dest``), so that entry requests no port and nothing changes.
* ``ssw_core_status`` line 81: the hold of the drain counter at its top
  removed. ``+test=counters`` kills it (``make bench-long``, outside the
  sign-off bench): on a copy of the RTL with the change it failed with
  ``DRAIN_BEATS[13] fell from ff00 to 0400 without a clear``.

Two one-line faults outside the sign-off draws passed every run of the top's
bench, because it compares the FIFO level and the status words only where
they are 0. Both are seen at the ports of ``ssw_top`` and are caught by the
status testbench (section 2.3).

* ``ssw_slice_regs`` line 230: the FIFO level placed at bits 5:1 of
  ``PORT_STATUS`` in place of 5:0, so a level of 1 reads as 2 and a full
  FIFO as 0. The case ``bench-fifo-level-shifted`` of ``make cases`` runs
  ``fifo_levels`` on a copy of the RTL with the change and sees
  ``PORT_STATUS[0] 00000002 with 9 beats taken, expected FIFO level 1``.
* ``ssw_core_regs`` line 64: the status word index decoded from address bits
  5:3 in place of 6:3, so ``STATUS_RG`` and ``STATUS_ID`` of inputs 8 to 15
  read the words of inputs 0 to 7. The case ``bench-status-index-short``
  runs ``status_words`` on a copy of the RTL with the change and sees
  ``STATUS_RG[8] 00010001, expected 01000100``.

The top's draw, with the status testbench as its only extra bench, left
four survivors. The inverted SRAM write clock of ingress 12 is worked
through above. The other three change outputs of ``ssw_top`` and are killed
by the tests below. Each fails on a copy of the RTL with the change (a case
of ``make cases``) and passes on the design.

* ``ssw_core_arbiter`` line 189: ``yielding`` in place of ``~yielding`` in
  ``claim_active`` of egress 9, so a kept free port serves the round robin
  while its claimer waits. The kept-port testbench (section 2.4) fails in
  the case of egress 9, on the drawn mutant with ``kept port 9: packet 1 of
  ingress 1 started after 11 idle cycles, fewer than 16``. The case
  ``bench-claim-yield-inverted`` makes the change in every arbiter.
* ``ssw_core_pointer`` line 89: bit 2 of the index term of input 6 stuck at
  0, so a claim of input 6 is recorded as input 2's and dropped at once.
  The kept-port testbench fails in the case of egress 6, on the drawn
  mutant with ``kept port 6: packet 1 of ingress 14 started after 13 idle
  cycles, fewer than 16`` (case ``bench-pointer-index-six``).
* ``ssw_core`` line 165: the tick of level 18 inverted, so a kept port at
  level 18 opens a few cycles into its claimer's blocking in place of
  4,194,304 to 8,388,608 blocked cycles. Only a port that has climbed to
  level 18 shows it, after 8 to 17 million cycles. The levels run of the
  core testbench (section 2.2, ``make bench-levels``, about 200 s) fails on
  a copy of the RTL with the tick of level 18 alone inverted, with ``levels
  egress 8: 11.19 opened the kept port after 4 blocked cycles at level 18,
  fewer than 4194304`` (case ``bench-keep-tick-18``). The run stands
  outside the sign-off bench, and the drawn mutant acts in the flattened
  top, which the core testbench cannot drive, so the top's draw still
  counts it as a survivor.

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

5. Open Items
=============

The checks below are missing or weaker than asked.

* Mutants. In the sign-off run of the current build (README) the draws
  caught 28 of 30 at the slice, 28 of 30 at the core and 28 of 30 at the
  top, and 20, 19 and 20 of 20 in control logic. A release counts the
  design's own bench alone, which caught 26 of 30 at the core and at the
  top, exactly the bar. The core's three survivors and the top's inverted
  tick of keep level 18 have no kill in the sign-off bench (section 3.2):
  two are killed by long runs outside it (``+test=counters`` and the core
  testbench's levels run), one rests on the slice's zero ``ing_dest``
  outside headers (``make prove-dest``), and one on a k-induction proof
  that was run outside the repository and not kept.
* The kept-port testbench times openings at level 0 only, with one unicast
  source and two waiting headers for each kept port, and its first window
  rests on the core's stations of the Paisley-SSW Design Specification.
  The levels run climbs one port, chosen by the seed, and from level 4 up
  every opening of the design came within 30 cycles of its upper limit, so
  the lower limit there is tested only by the fault.
* The sign-off bench of the core, the top's twelve runs with the core
  testbench's claims and openings, took 56 s against the 40 s that the bench
  check asks for, which it notes and which slows the gate and mutant checks.
  The core testbench's stalls and turns runs stand outside the sign-off
  bench for that reason, and run in ``make bench-core`` and CI.
* Only the 32 route-table entries of the four probe ports (ingress 0, 5, 10
  and 15) are read back over the ring, after reset and after the sweep, to
  keep within the run-time bound. Every entry is written and hit by a lookup.
* The runs took 28 s to 30 s of the 40 s bound in the sign-off bench check
  of the top on a loaded machine (section 2.1), and more under a heavier
  load. With the checks added for the survivors they took 21.4 s in one such
  check on a lightly loaded machine (``signoff run signoff/ssw_top.toml
  --only design,bench -j 4``); the table of section 2.1 was not measured
  again. Ring frames still take most of the time, so a new check should
  replace ring traffic rather than add to it.
* Coverage is measured on lines and branches only. Toggles, conditions and
  the ports on which a branch is taken are not counted.
* Beats that may have passed a configuration change made in traffic are
  optional in the scoreboard. If such a beat is lost, it is not reported.
  Counters of the affected ports are not compared after such a change.
* The deadlock and starvation bound is a fixed wait (300 cycles in
  ``arbitration``, 4,000 in ``random``) for a header whose egress ports are
  all ready. Under back-pressure it is checked only in the slow-consumer and
  pausing-source cases of ``arbitration``, one multicast at a time.
* Two to four multicast headers that need one stalled egress port are run
  only in the claim-competition cases of ``arbitration``, which check that no
  input starts 16 packets on that port while another waits for it, not which
  ports are claimed. The core testbench runs one claimer at a time. The level
  that a kept port keeps from turns that ended before a port stalled for good
  (design review H3), a credit wait after an opened packet beside new claims
  (H4) and a grant in the last cycle of an opening (H5) have no run.
* Snapshots taken in traffic are checked for grant exclusivity and
  circuit-owned ports only. The status words are compared with known
  values after reset and in the status testbench's one snapshot, in which
  every input holds its own port, so a waiting header's ``REQUEST`` and a
  multicast's ``GRANT`` are not compared.
* The FIFO level of ``PORT_STATUS`` and ``INPUT_STATUS`` are compared when
  traffic is quiet, and with held circuit beats in the status testbench,
  never while beats move. ``OWNER`` is compared only when traffic is quiet.
* In test mode a register access over the ring can end with ``TIMEOUT`` and
  still be applied (Interface Specification, section 3.1). The test-mode run
  sends only frames that pass through.
