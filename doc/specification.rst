.. ============================================================================
.. specification.rst : Paisley-SSW architecture, floorplan, clocking and budgets
.. ============================================================================

==================================
Paisley-SSW Design Specification
==================================

1. Design
=========

Paisley-SSW is a 16-port AXI4-Stream switch in ASAP7 that runs at 1,200 MHz
(833.3 ps). Each ingress port is either circuit-routed or packet-switched, and
moves one 32-bit beat per cycle. What is seen at the ports and registers is
fixed by the Paisley-SSW Interface Specification. This document describes how
the block is built to meet it.

1.1 Levels
----------

The block is built on three levels. Four copies of one ingress slice sit along
the south edge, one switch core sits above them, and the top level joins them
with the top-level logic. The levels are listed below. Cell estimates count kit
cells after synthesis and before scan insertion. The locked limit of each level
is twice its estimate.

========= ============== ================================ =============================================== ========= =======
Level     Module         Instances                        Contents                                        Estimate  Limit
========= ============== ================================ =============================================== ========= =======
slice     ``ssw_slice``  ``u_slice0`` to ``u_slice3``     four ingress ports, each with an SRAM FIFO,     19,000    38,000
                                                          SEC-DED encode and check, route table and
                                                          lookup, and one ring node
core      ``ssw_core``   ``u_core``                       16 input buffers, 16 merge arbiters, circuit    22,000    44,000
                                                          configuration, registered 16 x 16 crossbar,
                                                          credit counters, status words and one ring node
top       ``ssw_top``    one                              16 egress buffers, ring root and exit nodes,    12,000    24,000
                                                          clock muxes and reset synchronizers
========= ============== ================================ =============================================== ========= =======

The whole block holds about 110,000 cells and 16 SRAM macros. Slice ``k`` holds
ingress ports ``4k`` to ``4k+3``. Its ``ing_*`` bits connect to the core's bits
of the same ports.

1.2 Sizing parameter
--------------------

The number of route-table entries per port, ``ROUTE_ENTRIES`` in the package
``ssw_pkg``, moves the slice size more than anything else. It was planned at
16 and may be set from 8 to 32. It is a package constant, not a module
parameter, because a hardened partition is instantiated without parameter
overrides. Each entry adds 108 flops to a slice (27 per port) and about 290
cells with its lookup and read-back logic. The first synthesis gave the slice
the counts below, so ``ROUTE_ENTRIES`` is set to 32, which brings the slice
nearest to 19,000 cells. Throughput does not depend on it.

======= ====== =====
Entries Cells  Flops
======= ====== =====
8       8,648  2,253
16      10,955 3,117
24      13,153 3,981
32      15,527 4,845
======= ====== =====

1.3 Wrapped library cells
-------------------------

The RTL names library cells only inside the four wrappers below.

=================== ========================== =========================================================
Wrapper             Cell                       Use
=================== ========================== =========================================================
``ssw_sram_2p``     ``fakeregfile_32x46``      FIFO of one ingress port, both clocks on ``clk``
``ssw_clock_gate``  ``ICGx1_ASAP7_75t_R``      register banks written by the ring, ``SE`` from ``scan_en``
``ssw_sync``        two flops                  two-flop synchronizer of one bit, no reset
``ssw_clock_mux``   ``AO22x2_ASAP7_75t_R``     selects ``scan_clk`` when ``test_mode`` is 1
=================== ========================== =========================================================

The simulation model of ``fakeregfile_32x46`` is written for the project. It
registers the read address at ``rclk`` and writes at ``wclk`` under the bit mask
``wmask_in``. A read and a write of the same address in one cycle return an
unknown word. The model shipped with the kit is not used, because it ORs each
write into the stored word, ignores the mask and has a syntax fault in its port
list. The FIFO writes whole words, so ``wmask_in`` is tied to all ones. The kit
has no multiplexer cell, so ``ssw_clock_mux`` is an AND-OR cell with an inverter
on the select. ``test_mode`` is static, so the select needs no glitch
protection.

1.4 Partition links
-------------------

All partition ports are registered inside their partition, inputs and outputs,
including the resets, the credits and the ring bytes. The links between levels
are listed below.

====================== ====================================================================== ============ =========
Link                   Signals per port                                                       Wires/port   Total
====================== ====================================================================== ============ =========
slice to core          ``ing_valid``, ``ing_data[31:0]``, ``ing_last``, ``ing_header``,       53           848
                       ``ing_dest[15:0]``, ``ing_packet_mode`` and ``ing_credit`` back
core to egress buffer  ``egr_valid``, ``egr_data[31:0]``, ``egr_last`` and ``egr_credit``     35           560
                       back
ring                   8 data bits and a frame strobe between neighbouring nodes              9            9 per hop
====================== ====================================================================== ============ =========

2. Clocks, Modes and Corners
============================

2.1 Clocks
----------

The block has three clocks, asynchronous to each other. They are listed below.
The main clock's period is that of the 1,200 MHz grade. It was 937.5 ps up to
release 1.2, and a layout closed at 833.3 ps also meets 937.5 ps, because hold
does not depend on the period and the budgets are shares of it.

============== =========== ======== ====================================
Clock          Period      Mode     Source
============== =========== ======== ====================================
``clk``        833.3 ps    func     port ``clk``
``ring_clk``   5.0 ns      func     port ``ring_clk``
``scan_clk``   10.0 ns     shift    port ``scan_clk``, through both muxes
============== =========== ======== ====================================

Two ``ssw_clock_mux`` cells stand at the root of the top level, one in front of
the main tree and one in front of the ring tree. With ``test_mode`` at 1 both
select ``scan_clk``, so all scan flops shift on one clock. The two trees are
balanced for function and not against each other (section 8.2).

2.2 Modes
---------

Timing is closed in two modes. In ``func``, ``test_mode`` and ``scan_en`` are
held at 0. In ``shift``, both are held at 1, ``scan_clk`` drives both trees and
the scan ports carry data. A partition's shift constraints define ``scan_clk``
on its ``clk`` and ``ring_clk`` ports. Capture with ``test_mode`` at 1 and
``scan_en`` at 0 is not a timed mode.

2.3 Corners and derates
-----------------------

Setup is closed at the slow corner and hold at the slow and fast corners, as
listed below. The typical corner is used for power and IR drop.

========= ================================== ======================= ================
Corner    Library                            Checks                  Wire RC
========= ================================== ======================= ================
SS        0.63 V, 100 C                      setup and hold          maximum
TT        0.70 V, 25 C                       power, IR drop          nominal
FF        0.77 V, 0 C                        hold                    minimum
========= ================================== ======================= ================

OCV is 5% early and 5% late on all paths. Clock uncertainty is 28 ps for setup
and 8 ps for hold on all three clocks, ``scan_clk`` included.

2.4 SRAM timing view
--------------------

``fakeregfile_32x46`` has a typical view only, with 218 ps from ``rclk`` to read
data and 50 ps of setup and of hold on each input. It is used at all corner with
a 10% derate, which gives 240 ps access and 55 ps setup and hold. Figures that
rest on this view are estimates, and the documents mark them so. Its power is
counted at 1.5 mW per macro.

2.5 Clock gating
----------------

Register banks that only the ring writes stand behind an ``ssw_clock_gate``,
with the enable from the bank's write strobe and the test enable from
``scan_en``. There is one gate per register or per route-table entry, not one
per bit. The slice has 136 such gates (32 entries, ``PORT_CTRL`` and
``ERR_INJECT`` for each port), the core has 17 (16 ``CIRCUIT`` registers and the
snapshot) and the top has 2.

2.6 Crossings
-------------

The signals that cross between clock domains are listed below. Nothing else
crosses.

=========================== ================= ======================= =========================================
Signal                      From              To                      Scheme
=========================== ================= ======================= =========================================
``rst_n``                   port (async)      ``clk``                 ``ssw_sync`` at the top root
``ring_rst_n``              port (async)      ``ring_clk``            ``ssw_sync`` at the top root
ring node request           ``ring_clk``      ``clk``                 ``ssw_sync`` in each node
ring node acknowledge       ``clk``           ``ring_clk``            ``ssw_sync`` in each node
ring node address and data  ``ring_clk``      ``clk``                 held under the handshake, max 833.3 ps
ring node result            ``clk``           ``ring_clk``            held under the handshake, max 5.0 ns
=========================== ================= ======================= =========================================

The address and data change only while the request is low, and the result
changes only at the edge at which the acknowledge rises. Each is read at least
two destination cycles after it settles. Their paths are constrained with a
datapath-only maximum delay of one period of the capturing clock. The reset
inputs have a false path to the first synchronizer stage only, because they are
asynchronous at the pins. ``test_mode`` and ``scan_en`` are static and are set
as constants in each mode.

3. Resets
=========

3.1 Reset pipeline
------------------

Every reset is synchronous, because ASAP7 has no scan flop with an asynchronous
reset. Each domain's reset passes the stages below before it acts.

===== ======================================= ==========================================
Edge  Stage                                   Place
===== ======================================= ==========================================
1     first flop of ``ssw_sync``              top root
2     second flop of ``ssw_sync``             top root
3     root register                           top root
4     boundary register (local reset)         each partition, and each egress buffer
===== ======================================= ==========================================

The local reset acts from the fourth edge at which the pin is sampled low to the
fourth edge at which it is sampled high. ``ring_rst_n`` passes the same stages
in ``ring_clk``, and the top's root and exit nodes take their local ring reset
at the same depth. A boundary register may be duplicated to drive its fan-out,
and all copies count as the same stage.

3.2 A reset of one domain alone
-------------------------------

Each domain can be reset while the other runs. The effects are listed below.

================================ ============================================= =============================================
Item                             Main reset alone                              Ring reset alone
================================ ============================================= =============================================
FIFOs, buffers, beats in flight  emptied, lost                                 unchanged, traffic continues
registers of all nodes           return to reset values                        unchanged
``s_axis_tready``                low in every reset cycle                      unchanged
``m_axis_tvalid``                low in every reset cycle                      unchanged
ring frames                      forwarded, accesses end with ``TIMEOUT``      none forwarded, ``ring_out_frame`` low
handshake, main side             follows the request, does not act             sees the request fall and drops acknowledge
handshake, ring side             unchanged                                     request low, waits for acknowledge low
after the reset                  ``s_axis_tready`` high within 8 cycles        nodes wait for the strobe to be low once
================================ ============================================= =============================================

An access whose request reached the main side before a ring reset is applied,
and its frame is cut by the reset. Software reads such a register back after a
ring reset. Section 7.4 gives the handshake rules that keep a reset of one
domain from creating, repeating or losing an access.

3.3 Ports in reset
------------------

No port accepts or offers a transfer while the logic behind it is in reset.
``s_axis_tready`` is its registered value ANDed with the inactive state of the
slice's local reset register itself, and ``m_axis_tvalid`` likewise with a
copy of the boundary register in its own egress buffer, which gates nothing
else. Both are therefore low in the first reset cycle, before any other
register has been reset. ``ring_out_frame`` is gated in the same way by the
exit node's local ring reset.

3.4 Cost of the synchronous reset
---------------------------------

A synchronous reset costs a gate in front of each reset flop, so only state that
decides behaviour is reset. This covers valid flags, pointers and levels, credit
counters, framing and discard state, arbiter state, handshake state, counters,
configuration registers and the ring byte path. Data registers and FIFO and
buffer storage are not reset, because valid flags guard them.

A clock-gated bank takes its reset value through its shared write-data bus,
which the local reset forces to zero while it opens all gates of the bank. A
route table then needs one reset gate per bus bit instead of one per flop. The
snapshot registers load zero the same way, from status words that are zero in
reset. Counters fold the reset into their clear. With these rules the reset adds
about 2% of a slice's or the top's cells and about 5% of the core's (estimates).

4. Data Path
============

4.1 Stations
------------

A circuit beat with no contention passes the stations below. Edge 0 is the edge
of the ``s_axis`` handshake.

===== ======== ================================================================================
Edge  Level    Station
===== ======== ================================================================================
0     slice    input register at the south pins
1     slice    SEC-DED encode with error injection, SRAM write
2     slice    SRAM read (the macro registers the address, data about 240 ps after the edge)
3     slice    SEC-DED check and correct register
4     slice    route lookup for headers, slice output register on the ``ing_*`` ports
5     core     core input register at the ``ing_*`` pins
6     core     crossbar output register on the ``egr_*`` ports, past the input buffer by bypass
7     top      egress buffer output register, ``m_axis_tvalid`` high, by bypass
8     top      transfer out
===== ======== ================================================================================

A register-to-register path at SS has about 725 ps for logic and wire, which is
833.3 ps less the 28 ps uncertainty, about 60 ps clock to output and about 20 ps
setup of a scan flop, before OCV. The SRAM read station has about 545 ps after
the derated access time for the syndrome, decode and correction. Section 10.4
lists the path groups that this binds and how each is closed. A beat takes
the same stations in the slice in either mode, so order within a port is kept.

4.2 Latency and throughput
--------------------------

A circuit beat leaves at edge 8 against the specification's bound of 10, which
leaves 2 spare stations. They are held for a second route-lookup station
(section 4.8) and for the long routes of the outer slices and of the lateral
egress paths, should a route not close in one station. A bypass is taken only
when the buffer is empty. A beat that finds a beat ahead of it in a buffer
leaves one edge later per buffer, and a packet header waits in the core for a
registered grant (section 6.3).

At one beat per cycle per port the block moves 16 x 32 bits x 1,200 MHz, which
is 614.4 Gbit/s or 76.8 GB/s. Four ports move 19.2 GB/s, the rate of one x16
LPDDR5X channel at 9,600 MT/s.

4.3 FIFO and word
-----------------

Each ingress port writes each accepted beat into its ``fakeregfile_32x46`` as
one 46-bit word. The word is laid out as in the Interface Specification, section
6.1, with data in bits 31:0, last in bit 32, stream ID in bits 37:33, the header
flag in bit 38 and the check bits in bits 45:39. The stream ID is ``data[4:0]``
of the packet's header and is stored with each beat of the packet. In circuit
mode the header flag and the stream ID are 0.

The FIFO holds 32 words. It never reads and writes one address in the same
cycle, because a write needs a free entry and the reader only reads written
entries. The model's unknown read therefore marks a design fault.

4.4 SEC-DED code
----------------

The code is an extended Hamming code over codeword positions 1 to 45. The powers
of two (1, 2, 4, 8, 16 and 32) hold check bits ``c0`` to ``c5``. The other 39
positions, in increasing order, hold payload bits 0 to 38, where the payload is
word bits 38:0. The position of each payload bit is listed below.

============== ================
Payload bits   Positions
============== ================
0              3
1 to 3         5 to 7
4 to 10        9 to 15
11 to 25       17 to 31
26 to 38       33 to 45
============== ================

Check bit ``cj`` for ``j`` from 0 to 5 is the XOR of the payload bits whose
position has bit ``j`` set. ``c6`` is the XOR of all 39 payload bits and of
``c0`` to ``c5``, so the 46 stored bits have even parity. The word holds ``cj``
in bit ``39+j``.

The decoder forms a 6-bit syndrome ``s``, the XOR of the stored check bit and
the recomputed one for each ``j``, and the parity ``p`` of all 46 stored bits.
It classifies the word as below.

=============== ============= ===================================================
Parity ``p``    Syndrome      Result
=============== ============= ===================================================
0               0             clean
1               0             single error in ``c6``, payload correct
1               1 to 45       single error at position ``s``, corrected
0               not 0         double error
1               46 to 63      treated as a double error
=============== ============= ===================================================

A corrected single error counts once in ``SEC_COUNT`` and a double error once in
``DED_COUNT``. Four codewords for the testbench are given below, with the word
in hexadecimal and the check bits from ``c6`` down to ``c0``.

===================================== =============== ==================
Payload                               Check bits      Word
===================================== =============== ==================
all zero                              0000000         ``0x000000000000``
data ``0x00000001``                   1000011         ``0x218000000001``
header, stream ID 5, data ``0x5``     0101010         ``0x154A00000005``
data ``0x12345678``                   1101101         ``0x368012345678``
===================================== =============== ==================

Error injection inverts the chosen bits of the next word written after an
``ERR_INJECT`` write, after the check bits are formed (Interface Specification,
section 6.2).

4.5 Mode of each word
---------------------

A beat keeps the mode in which it was accepted, and a double error can corrupt
the header and last flags, so the read side cannot infer the mode from the word.
Each port therefore keeps one mode flop per FIFO entry beside the SRAM (32 per
port). It is written with the word and read with it, and error injection does
not reach it. The read side uses this mode to choose the error rule and tracks
packet framing itself, from the mode, the header flag and the last flag of clean
beats.

4.6 Double errors
-----------------

A beat with a double error is handled by its mode, as in the Interface
Specification, section 6.3. In circuit mode it is forwarded as read. In packet
mode on a header the packet is discarded. In packet mode on a later beat the
beat is delivered with TLAST set, which closes the packet at all its egress
ports.

After a double error in packet mode the read side discards beats until one of
three things ends the discard. A clean beat with TLAST and without the header
flag ends it and is itself discarded. A clean beat with the header flag ends it
and is kept as the next packet's header. A clean beat with both the header flag
and TLAST, a one-beat packet, ends the discard and is kept. The first beat
accepted in circuit mode ends it and is kept. A double error on a packet's last
beat therefore costs no following packet. Each beat discarded after the FIFO
read is counted in ``DISCARD_BEATS`` and returns its core credit inside the
slice.

The core sees only whole packets, and it tells packet beats from circuit beats
by framing alone. A header opens a packet unless it also has TLAST. A beat
inside an open packet belongs to that packet, and any other beat is a circuit
beat.

4.7 Route lookup
----------------

The lookup compares the stream ID of a clean header with each valid entry of its
port, ``((sid ^ ID) & MASK) == 0``, and takes ``DEST`` from the lowest-numbered
match. It sits between the check register and the slice output register. A
header with no match is discarded with the rest of its packet, counted once in
``ROUTE_MISS``, and its beats are counted in ``DISCARD_BEATS``. The slice does
not know circuit ownership, so it sends ``DEST`` unchanged and the core removes
circuit-owned outputs (section 6.1).

4.8 Lookup at 32 entries
------------------------

The lowest matching entry is chosen by a tree of pairs, so the lookup's depth
grows with the logarithm of the entry count. At 32 entries it closes in the one
station between the check register and the slice output register, by the
synthesis estimate at SS with 4 ps to spare, so the circuit latency stays at 8.
Should placed timing show otherwise, the lookup takes a second station, the
latency becomes 9 and one spare station remains.

4.9 Hold at the SRAM inputs
---------------------------

The derated view asks for 55 ps of hold on each SRAM input at all corners. At FF
a scan flop gives about 30 ps from clock to output, so with the 8 ps hold
uncertainty about 33 ps must be added on each of the 58 driven inputs (write
data, both addresses and both enables). The slice adds this delay next to the
macro pins, which takes about two buffers per input and about 460 cells per
slice (estimate). The write data passes the error-injection XOR and needs less.

4.10 Figures printed by the testbench
-------------------------------------

The locked goals read two figures that the testbench prints. They are defined
below.

================================ ========== ===========================================================
Figure                           Goal       Definition
================================ ========== ===========================================================
``circuit_latency_cycles``       at most 10 largest latency, counted as in section 4.1, over the circuit
                                            beats of the latency run, sent with no contention from
                                            all ports, outer slices included
``egress_beats_per_cycle``       at least   egress beats over a window in which all ports
                                 16.0       stream, divided by the window's cycles, in the
                                            workload run only
================================ ========== ===========================================================

In the workload run each ingress port is offered a beat in each cycle, half the
ports circuit-routed and half sending back-to-back packets of mixed length, on a
one-to-one mapping, with all ``m_axis_tready`` high.

5. Flow Control
===============

Beyond the FIFO, flow control uses credits, because a ready signal cannot cross
the registered stations in one cycle. A depth that lets a port move one beat per
cycle is the round trip of its credit loop plus one. The extra entry covers the
path through the buffer, in which a beat spends one more cycle than by bypass,
so a port that has stalled once returns to full rate without first draining.

5.1 Slice to core
-----------------

Each slice port keeps a credit counter, set to ``CORE_IN_DEPTH`` in reset, and
reads its FIFO only with a credit. The core sends one ``ing_credit`` pulse, from
a register, for each beat that leaves its input buffer, whether it is moved or
discarded. The loop is traced below for a beat read at edge 2 that takes the
core's bypass.

===== ======== ===================================================================
Edge  Level    Event
===== ======== ===================================================================
2     slice    FIFO read, counter decremented (decision in the cycle before)
3     slice    check register
4     slice    output register, ``ing_valid`` high
5     core     core input register
6     core     beat leaves the input buffer, ``ing_credit`` register high
7     slice    boundary register holds the credit
8     slice    counter incremented
9     slice    the same credit is spent on the next read
===== ======== ===================================================================

The round trip is 7 cycles, and 8 through the buffer. The depth is 7 + 1 = 8,
which equals ``CORE_IN_DEPTH`` in the package. The core input register is a
pipeline stage and is not counted. It holds no beat when the buffer is full,
because all 8 credits are then spent.

5.2 Core to egress
------------------

The core keeps a credit counter for each egress port, set to ``EGRESS_DEPTH`` in
reset. Each beat sent on ``egr_valid`` takes one. The top sends one registered
``egr_credit`` pulse for each beat that leaves ``m_axis``. The loop is traced
below.

===== ======== ===================================================================
Edge  Level    Event
===== ======== ===================================================================
6     core     crossbar output register loaded, counter decremented
7     top      egress output register, ``m_axis_tvalid`` high
8     top      transfer out, ``egr_credit`` register high
9     core     boundary register holds the credit
10    core     counter incremented
11    core     the same credit is spent on the next send
===== ======== ===================================================================

The round trip is 5 cycles, and 6 through the buffer. The depth is 5 + 1 = 6,
which equals ``EGRESS_DEPTH``. The egress buffer holds 6 beats, its output
register included. With ``m_axis_tready`` held high at most 4 credits are out at
any edge, so the counter does not fall below 2. The counter reaches 0 when the
consumer has stopped, and also when it takes beats more slowly than the port
sends them. The packet that holds such a port spends each returned credit on
its next beat, so the counter is 0 in most cycles. A counter at 0 alone
therefore does not stall a port: the arbitration counts a port as stalled only
after 16 cycles in which it moved no beat while held, or had no credit while
free (section 6.4).

The testbench checks both loops in the workload run, where each port must
sustain one beat per cycle.

5.3 Ingress ready
-----------------

``s_axis_tready`` comes from a register. It is loaded high at an edge only if
the FIFO level, as held in the cycle before that edge, is at most ``FIFO_DEPTH``
- 3 = 29 words. Three beats can still arrive that this level does not count: the
beat in the input register, the beat accepted at that edge and the beat accepted
at the next. Reads are ignored, which is safe. At full rate the FIFO holds one
or two words, so the threshold costs no throughput.

6. Switch Core
==============

6.1 Ownership in effect
-----------------------

Each egress port is owned by a circuit (``ENABLE`` set in its ``CIRCUIT``
register) or by packet traffic. The core keeps the ownership in effect for each
port, readable in ``OWNER``. A change of ``CIRCUIT`` takes effect as soon as no
started packet holds the port. While a change waits, ``OWNER`` bit 8 is set and
the port starts no new packet, so the change takes effect once the current
packet's last beat has moved, even under back-to-back packets.

At every decision the core removes circuit-owned ports from the destination of
each waiting header, which gives its effective destination. A header whose
effective destination becomes empty is discarded with the rest of its packet and
counted in ``CORE_DISCARDS``.

6.2 Circuit beats
-----------------

A circuit beat at the head of input ``i`` goes to each egress port whose
ownership in effect is a circuit from ``i``. It moves to all of them in one
cycle, when all of them have a credit. The crossbar select of a circuit-owned
port comes from the ownership register, so no arbitration lies in this path.
While no port selects the input, its circuit beats wait. The exception is drain
(section 6.6).

6.3 Merge arbiters and registered grants
----------------------------------------

Each egress port has a merge arbiter that holds the port from a packet's header
to its TLAST beat. Grants are registered. Arbitration, the multicast all-grant
check and the crossbar select in one cycle take about 1,018 ps in LVT at SS
(estimate), more than the 725 ps of section 4.1, so the chain is cut at the
grant registers. The arbiters decide from registered requests: the core input
register and the entries of the input buffer, which hold the effective
destination of each input's head header and of the header behind it. A header
moves in the cycle after all ports of its effective destination hold their
grants. Each beat then moves only when all its targets have a credit.

A header that finds its ports free is in the core input register at edge 5,
holds its grants at edge 6 and is loaded into the crossbar output register at
edge 7. It leaves ``m_axis`` at edge 9, one edge after a circuit beat. Its
following beats leave one per cycle. A multicast header waits one more cycle if
the pointer has to move to its input first.

6.4 Rotating pointer and reservation
------------------------------------

Each egress port serves waiting unicast headers in round-robin order of input.
It grants a unicast header only when it is free or its current packet's last
beat moves in that cycle, when it is neither reserved nor claimed (but see the
turn after a claimed packet, below), and when it keeps a credit for the header. No other packet can then take that credit, so the
granted header starts in the next cycle. No arbiter holds a grant for a header
that has not started, except through the pointer or a claim.

One rotating pointer, shared by all ports, visits in turn every input that has a
waiting header, unicast or multicast. The header at the pointer reserves its
effective destination. Each reserved port grants that header next, as soon as it
is free, ahead of any round-robin choice and ahead of the next header of the
input that it serves. A multicast header starts only through this reservation
or through claims (below).
The pointer moves on to the next input with a waiting header when one of the
following occurs:

a. the header at the pointer starts,
b. it is discarded, or its effective destination becomes empty,
c. any port in its destination is stalled, or is kept for another header by a
   closed claim (below).

A port is stalled after 16 cycles in which a started packet held it and moved no
beat, because that packet's source has paused or the port's consumer has
stopped, and after 16 cycles in which it was free and had no egress credit,
because its consumer has stopped. Each port keeps a 4-bit idle count. It counts
the cycles without the registered ``egr_valid`` while the port is held or has no
credit, holds at 15, and is cleared when a beat moves or when the port is free
with a credit. It therefore reaches 15 at the edge that loads the beat that
follows 15 idle cycles, and that beat in the register cancels it. The port
counts as stalled only from the 16th cycle without a beat, so a packet with a
beat every 16 cycles never stalls its port, and one with 16 idle cycles between
beats does. A consumer that takes a beat at least once in every 16 cycles
returns a credit as often, so a port that drains slowly is not stalled: the
counter of section 5.2 is at 0 in most cycles, but a beat still moves. A header
that is passed is visited again in a later turn.

A multicast header passed under rule (c) claims each port of its destination
that is stalled at that pass. It claims only while no port of its destination
is claimed by another header and none of the ports that it already claims is
stalled, so a header that waits for a stopped port does not collect the ports
that stall briefly meanwhile. A unicast header makes no claim, because its
port serves it in round robin. A port that never stalls is never claimed. A
claim ends when its header starts or is discarded, and when the port becomes
circuit-owned, since a pending ``CIRCUIT`` change takes effect first
(section 6.1).

A claimed port is closed or open, and grants only the header at the pointer.
A closed claimed port grants no round-robin choice and no other header. When
free, it grants its claimer while the pointer is at that header, and the
pointer passes every other header that needs it, except in the cycle in which
the claimer holds its grant there, since the claimer starts in that cycle if it
holds all its grants. A claimed header therefore starts only through a visit of
the pointer, which reserves its other ports, and the pointer moves on from it
in turn.

The claimer of a port is blocked while a port of its destination is stalled.
A free closed port whose claimer is blocked counts ticks of period
16 x 2^L cycles, ``L`` being the port's level, and opens at the second
tick, after 16 x 2^L to 32 x 2^L cycles in which the claimer stays blocked.
A cycle in which the claimer is not blocked clears the first tick, so a
closed port stays closed while no stall that blocks its claimer lasts more
than 16 x 2^L cycles. An open port grants whichever header
at the pointer requests it, unicast or multicast, and the pointer does not pass
a header for it. It closes again when a packet starts on it, and when its
claimer is no longer blocked. The claim stays throughout. A header granted in
the last cycle of an opening starts after the port has closed, and its packet
counts as taken through the opening. A claimed port that holds a packet taken
through an opening, or waits for a credit after one, does not stop its
claimer's new claims even when it is stalled.

The blocking of a waiting header passes in turns. A turn ends in the first
cycle in which every port of the header's destination that was stalled when
the turn began has had a cycle without a stall since, and the next turn begins
in that cycle. A cycle in which the header is not blocked therefore ends a
turn as well. Each input keeps a relieved bit for every port, set by a cycle
in which the port is not stalled and cleared when a turn ends or the header
leaves. A port of the destination is pending while it is stalled and not
relieved, and the turn ends when no port is pending. Whoever has claimed a
port, only the waiting header's own turn counts. The level of a claimed port starts at 0
with the claim and rises by one, up to 31, at an opening only if a turn of its
claimer has ended since the port last opened (or, for its first opening, since
the claim). A port stalled for good is pending in every turn after the one in
which it stalls, so no later turn ends. A claimer that waits for such a port leaves each of its free claimed ports
to the pointer's headers, one packet after each 16 to 32 idle cycles, and at
most 128 after the rises that the stall allows (section 6.8), besides the
pointer's arrival at a header that needs it, however many ports it has
claimed and whatever stalls that port. Ports that
keep their claimer blocked by taking turns end turns, and the doubling wait
ends the one way in which they can keep it blocked (section 6.8).

After a packet taken through a claim, a port serves a waiting unicast header
through its round robin before the next claim or reservation, so back-to-back
claims of multicast headers cannot keep a slowly draining port from its
unicast headers.

Rule (c) keeps one stalled port from parking the pointer, so multicast headers
that do not need that port keep starting. The claims keep a passed multicast
header from being overtaken, at each end of packet, on the ports that it was
passed for. A header claims only while no port of its destination is claimed by
another, so claims are never held against each other (section 6.8).

The pointer visits headers at the head of their input. A header behind a packet
reaches the pointer once the packet's last beat has moved.

A reserved or closed claimed port stays idle until its header can start, even
if a unicast header for it waits, unless it opens. This is the cost of starting
multicast packets fairly. It does not arise in the workload run, whose mapping
is one-to-one.

6.5 Back-to-back packets
------------------------

The next owner of a port is decided in the cycle in which the current packet's
last beat moves, from the headers already waiting. The round-robin arbiters also
read the header behind the packet at the head of each input, from its entry in
the input buffer, and count it as waiting in the cycle in which the last beat
ahead of it is at the head. A grant made to it is dropped and decided afresh if
that last beat does not move in the cycle, so nothing waits on such a grant. The example below shows input 3
sending a packet to port 7 followed by a packet to port 9.

============= ====================================================================
Edge          Event
============= ====================================================================
``n``         last beat of the first packet loaded into port 7's output register,
              port 9's grant register loaded for input 3 from the look-ahead
``n+1``       header of the second packet loaded into port 9's output register
============= ====================================================================

While the ports are free and not reserved for another header, there is no idle
cycle between packets from one input, whether they go to the same or to
different ports, nor between packets from different inputs to one port. A
multicast packet behind another still waits for the pointer.

6.6 Discards and drain
----------------------

A header whose effective destination is empty is discarded in the core with the
rest of its packet. When input ``i`` is in packet mode, as shown by its
``ing_packet_mode`` wire, and no port selects it, each circuit beat at its head
is discarded, counted in ``DRAIN_BEATS`` and its credit returned. This clears
circuit beats that were left in the buffers when a circuit was torn down.
``INPUT_STATUS`` shows the beats in the input buffer and whether the head is a
circuit beat, so software can see when the input has drained. Each discarded
beat sends its ``ing_credit`` pulse.

``ing_packet_mode`` is a level wire from the slice's ``PORT_CTRL`` register,
registered at both ends. It is the configured mode, not the mode of the beat.

6.7 Status words and snapshot
-----------------------------

Each input of the core has a request-and-grant status word and a stream-ID word,
as the status registers in *ATOLL: A Next Generation System Area Network*,
section 4.1, are meant to show which message holds which port. ``REQUEST`` is
the effective destination of the head packet, or 0. ``GRANT`` is the set of
ports whose arbiter grants the input, whether for a started packet, a
reservation or a claim. ``STATUS_ID`` holds the stream ID of the started packet
and a ``STARTED`` bit. A write to ``SNAPSHOT`` captures the words of all 16
inputs in one cycle, through one clock gate, so software reads one consistent
state of the ownership of all ports. Two inputs that request one port, with only
one holding its grant, show a blocking.

6.8 Freedom from deadlock and starvation
----------------------------------------

The arbitration is free of deadlock because nothing that waits holds anything
that another waiter needs, apart from the header at the pointer and the headers
that hold claims, which are ordered as below. A started packet
holds its ports and waits only for their credits and for the beats of its
source. Credits return as the consumers take beats, and the slice delivers whole
packets only, so a started packet ends once its source sends its last beat. A
unicast grant is made only when the header can start in the next cycle, so it is
not held while waiting. This includes a grant to a look-ahead header, which is
made in the cycle in which the beat ahead of it leaves. The only ports held for
a header that has not started are the reservations of the header at the pointer
and the closed claims of passed multicast headers. The pointer passes any header
that needs a port closed for another, so the header at the pointer never waits
for a claim. A header takes claims only while no port of its destination is
claimed by another. A header that waits for another header's claim therefore
holds no claim made after that one, and the other header needs none of its
claimed ports. Such waits run forward in the order of the claims and cannot
close into a cycle. The case of two multicast headers that each hold one of two
ports cannot occur. An open port waits for nothing.

Let ``P`` be the longest time, in cycles, that any started packet holds a port,
or that a free port waits for a credit, at the rates at which the sources send
and the consumers take beats. A packet of 8 beats into a consumer that takes a
beat on every third edge holds its port for about 8 x 3 + 8 = 32 cycles. A
packet of 3 beats whose source leaves 18 idle cycles before each beat after the
header holds it for about 3 x 19 + 8 = 65 cycles. ``P`` is therefore defined for
a slowly draining consumer and for a pausing source, and it grows with the
longest packet on any port.

A visit of the pointer lasts at most 2 x ``P`` + 3 cycles, and one cycle when it
passes a header under rule (b) or (c). A header that is not passed finds each
of its ports unclaimed, open or claimed by itself. Each finishes its current
packet within ``P`` cycles, serves at most one waiting unicast header first if
that packet was taken through a claim (section 6.4), and then grants the header,
which starts in the cycle after its last grant. The pointer reaches any input
after at most 15 other visits, so it comes back to a header within
``B`` = 16 x (2 x ``P`` + 3) cycles, and a header that is not passed starts
within ``B`` cycles. A unicast header may start earlier through its port's round
robin. With packets of up to 8 beats sent at full rate, ``P`` is 8 and ``B`` is
304 cycles.

A header that is passed starts at the first visit at which none of its ports is
stalled or closed for another header. The bound of such a header follows from
four steps, for a header ``h`` whose ports keep draining.

1. Claims of others. While a port of ``h`` is claimed by another header ``g``,
   ``h`` makes no claim. ``g`` starts within its own bound and the claim ends.
   The port's next claim goes to the first multicast header that the pointer
   passes for it after ``g``'s visit, so the claims of one port pass in the
   pointer's turn, and ``h`` takes it, or finds the port unclaimed at a visit,
   after at most 15 other claimers. Such waits run forward in the order of the
   claims, so they form chains of at most 15 headers.
2. Its own claims. At each pass ``h`` claims its stalled ports, unless one of
   its claimed ports is stalled while it neither holds nor waits for a credit
   after a packet taken through an opening. Such a stall comes from a packet
   that held the port before the claim, or from the one unicast packet that a
   port serves after a packet taken through a claim, with the credit wait
   after it, and ends within 2 x ``P`` cycles. A port of ``h`` that it has not
   claimed stalls only by a packet of another header, and ``h`` claims it at
   its next pass at which it is stalled. With at most 16 ports, ``h`` claims
   at most 15 times after its first claim, each within ``B`` + 2 x ``P``
   cycles.
3. Openings. A claimed port opens only while ``h`` is blocked, and serves one
   packet of at most ``P`` cycles. A turn of ``h``'s blocking (section 6.4)
   ends within ``G`` = ``P`` + 1 cycles of its start, since a port that is
   stalled when the turn begins stops being stalled within ``P`` cycles (a
   stall lasts while one packet holds the port or while the free port waits
   for a credit) and is relieved at that cycle. From one opening of a port to
   its next, at least 16 x 2^L cycles pass at level ``L``, since the port
   opens at the second tick of that period. The later of two consecutive
   openings rises if a turn ended between them, so of any ``G`` / 16 + 1
   consecutive openings of a port one rises. Let ``K`` be the least level
   with 16 x 2^K at least ``B`` + 2 x ``P`` + 2 cycles. A port opens at most
   ``K`` x (``G`` / 16 + 2) times below level ``K``. Before an opening ``h``
   can be unblocked for up to ``B`` + 2 x ``P`` + 3 cycles while it waits for
   a visit, and the opening then comes within 32 x 2^(K-1) <
   2 x (``B`` + 2 x ``P`` + 2) cycles of its blocking.
4. No opening from level ``K``. A closed port at level ``K`` or above opens only
   after ``h`` has been blocked for 16 x 2^K, at least ``B`` + 2 x ``P`` + 2,
   cycles while the port was free. Within ``P`` of those cycles every packet on the ports of ``h``
   has ended, and no other starts on its closed ports, so ``h`` is not blocked
   from then on, unless a port that it has not claimed stalls, which step 2
   covers. The pointer visits it within ``B`` cycles, finds none of its ports
   stalled or closed for another header, and it starts within 2 x ``P`` + 3
   cycles.

A multicast header whose ports keep draining therefore starts within a finite
bound, the sum of ``B`` for its first visit, 15 x (``B`` + ``P``) for its own
claims, at most 16 x ``K`` x (``G`` / 16 + 2) openings of at most
3 x (``B`` + 2 x ``P`` + 3) + ``P`` cycles each, and the waits of step 1. The
levels stop at 31, so the bound holds while 16 x 2^31 is at least
``B`` + 2 x ``P`` + 2, that is for ``P`` up to 1.0 x 10^9 cycles, 0.84 s at
833.3 ps. A passed unicast header is granted by its port's round robin after at
most 15 other unicast packets, besides the multicast packets that the port
serves through reservations, claims and openings meanwhile, each within the
bound above and each holding it for at most ``P`` cycles. Between two of its
unicast packets the port serves at most one packet taken through a claim.

These bounds are loose, and the runs below start every header far sooner. In
the arbitration run's slow-consumer and pausing-source cases the multicast
starts within 10 to 143 cycles, and in its claim-competition cases no input
starts 16 packets on the shared port while a header of another waits for it.
Beside a port stalled for good, one free claimed port served its packets
within 39 and 44 cycles, and two went at most 32 and 31 cycles without a beat
(seed 1). The core's own testbench (Verification Plan, section 2.2) runs the
claims, openings and turns on every egress port. The run's limits of 16 x (``P`` + 2) cycles (544 to 3,328) hold for its light
traffic and are not the bound.

A port stalled for good keeps the headers that need it waiting. A free port
that such a header has claimed opens while the header is blocked and serves
the headers at the pointer, one packet after each 16 to 32 idle cycles at
level 0. A port stalled for good is pending in every turn after the one in
which it stalls, and the header stays blocked, so at most that one turn ends
after the stall. Each free claimed port of the header then rises at most
twice more, at its first opening after the stall for a turn that had ended
since its last opening, and at a later one for the turn of the stall. A port
at level ``L`` when the port stalls therefore serves after at most
128 x 2^L idle cycles, and one at level 0 after at most 128, however many
ports the header has claimed and whatever stalls the port: a consumer that
stops, a paused source or a packet taken through an opening. A level that
rose earlier in the header's wait, each time after a turn ended or the
header was unblocked, is kept, up to 31. No rule of the claims can tell a
port stalled for good from one held longer than any wait so far, and the
bound above needs the levels to rise in that case.

The bound of every header grows with ``P`` whatever port holds the longest
packet, because a multicast header whose ports are all free waits for the
pointer while it serves a header that waits for a long packet elsewhere.

The testbench asserts these properties as follows.

=================== ===================================================================
Run                 Check
=================== ===================================================================
arbitration         Two multicast headers to {4, 5}, and three to {4, 5}, {5, 6} and
                    {6, 4}, wait while all these ports are busy, and all of them start.
arbitration         A unicast header to port 0 starts while two inputs send
                    back-to-back multicast packets to {0, 1}.
arbitration         A multicast header starts while a unicast header waits for a port
                    whose consumer has stopped for good.
arbitration         A header whose only port becomes circuit-owned is discarded, and
                    multicast headers behind it start.
arbitration         A packet with a beat every 16 cycles does not stall its port, and
                    one with 17 cycles between beats does.
arbitration         A multicast behind unicast packets to a port that takes a beat
                    on every third edge starts within 16 x (``P`` + 2) cycles.
arbitration         Six multicasts behind unicast packets from pausing sources start
                    within 16 x (``P`` + 2) cycles.
arbitration         Two headers wait behind a packet of 1,100 beats and start when it
                    ends.
arbitration         A multicast claims ports 12 and 13 while both are stalled. Port 12
                    frees while 13 stays stalled for good, by its consumer and, in a
                    second case, by its source, and a multicast to {12, 14} and a
                    unicast to 12 must leave within 2,000 cycles.
arbitration         A multicast claims ports 13, 14 and 15 while all are stalled. Ports
                    13 and 15 free while 14 stays stalled for good, by its consumer
                    and, in a second case, by its source, and 12 unicast packets to
                    each of 13 and 15 follow: neither port may go 2,000 cycles without
                    a beat while its packets wait.
arbitration         Four multicasts to a port that takes a beat on every second edge,
                    and two multicasts and a unicast to a port held by pausing
                    sources, 40 packets each: no input may start 16 packets on that
                    port while a header of another waits for it.
arbitration         In the deadlock cases, a header whose ports are all ready fails the
                    run if it waits for more than 300 cycles.
every run           Assertion ``a_idle_wait`` fails if a header waits for 64 cycles
                    while no port is held, stalled or sending a beat.
random              A header whose ports are all ready fails the run if it waits for
                    more than 4,000 cycles. The run's packets and rates are random
                    and ``P`` is not computed.
=================== ===================================================================

6.9 A packet that does not end
------------------------------

A packet whose source stops before its TLAST beat keeps its ports for as long as
the source waits. The block does not time out an open packet, because an
AXI4-Stream source may pause. A ``CIRCUIT`` change on such a port waits, with
``OWNER`` bit 8 set. After 16 cycles without a beat the port counts as stalled,
so a header at the pointer that needs it is passed (rule (c) of section 6.4),
a passed multicast header claims the port, and multicast headers that do not
need the port keep starting. Only the headers that need the port wait for the
pause, and the bound of section 6.8 grows for them, since ``P`` includes it. A
free port that a multicast header claims while it waits for such a packet is
kept for it, and opens while the header stays blocked, so the headers that need
that port get one packet after each 16 to 32 idle cycles of it (at most 128
after the rises of its level that the stall allows), through the
pointer (section 6.4). The
state shows in a snapshot, and it is cleared when the source ends the packet or
by a main reset.

7. Configuration Ring
=====================

7.1 Frames and nodes
--------------------

The ring carries one byte and a frame strobe on each ``ring_clk`` cycle. A frame
has nine bytes, with the strobe high on all of them: hop count, command, address
high and low, four data bytes and a trailing status byte (Interface
Specification, section 7.1). The nodes are visited in the order below. The wires
between nodes are plain connections.

==== ================== ==================== ==========================
Hop  Node               Instance             Registers
==== ================== ==================== ==========================
1    root               top, west end        ``ID``, ``SCRATCH``
2    slice 0            ``u_slice0``         ports 0 to 3
3    slice 1            ``u_slice1``         ports 4 to 7
4    core               ``u_core``           core registers
5    slice 2            ``u_slice2``         ports 8 to 11
6    slice 3            ``u_slice3``         ports 12 to 15
7    exit               top, east end        ``ID``, ``SCRATCH``, ``EGRESS_BEATS``
==== ================== ==================== ==========================

Each node is one ``ssw_ring_node``. A node that receives ``HOP`` 1 is the target
and forwards 0, a node that receives more forwards one less, and a node that
receives 0 forwards the frame unchanged. The twelve switches of a row thus form
one ring without strap pins. Each node writes the register block of its level,
which applies a write in the cycle of ``cfg_req`` and returns registered
``cfg_rdata`` and ``cfg_error`` in the next cycle.

7.2 Node delay
--------------

A node has an input register and an output register on its ring ports, and
delays each byte by ``RING_NODE_DELAY`` = 6 ring cycles. A byte loaded into the
input register at edge ``t`` is loaded into the output register at ``t`` + 5 and
into the next node's input register at ``t`` + 6. A frame crosses the seven
nodes in 42 cycles. The delay is the shortest that lets a write's status leave
in byte 8 in the worst case of both synchronizers, as traced below. ``t8`` is
the edge at which byte 8 enters the input register, and times in the clk domain
are counted from the rise of the request.

======================================================= =========== =========================
Step                                                    Domain      Worst case
======================================================= =========== =========================
byte 8 in the input register, strobe still high         ring        ``t8``
request register high                                   ring        ``t8`` + 1 (time 0)
first synchronizer stage holds the request              clk         1,875 ps (2 periods)
second stage                                            clk         2,812.5 ps
``cfg_req`` register high                               clk         3,750 ps
write applied, ``cfg_rdata`` and ``cfg_error`` held     clk         4,687.5 ps
result held, acknowledge high                           clk         5,625 ps
first synchronizer stage holds the acknowledge          ring        ``t8`` + 3
second stage                                            ring        ``t8`` + 4
status loaded into the output register                  ring        ``t8`` + 5
status in the next node                                 ring        ``t8`` + 6
======================================================= =========== =========================

The first clk stage can take two periods, one of alignment and one for a sample
that resolves low. The acknowledge rises between 3,750 ps and about 5,700 ps
after the request, which straddles the ring edge at 5 ns, so the ring side holds
it two flops later at ``t8`` + 4 at the latest. The output register loads the
status at ``t8`` + 5 through a multiplexer from the synchronized acknowledge and
the held result, which gives 6. A write waits for byte 8 because it may act only
on a complete frame.

A read has no side effect and is requested after byte 3. Its synchronized
acknowledge is seen at ``t3`` + 4 at the latest, and byte 4 is loaded into the
output register at ``t4`` + 5 = ``t3`` + 6. The read thus has one ring cycle
more than the write, which a ring-side register for the 32 data bits takes.

7.3 Handshake
-------------

A node crosses each access with a four-phase request and acknowledge on held
address, data and result. The ring side raises the request, holds it until it
sees the acknowledge high or declares a timeout, and then lowers it. The main
side acts on a rising request, holds the result and raises the acknowledge, and
lowers the acknowledge when it sees the request low. The main side keeps a
record of the synchronized request and acts when the request is high, the record
is low and its local reset is inactive.

7.4 Reset rules of the handshake
--------------------------------

The rules below keep a reset of one domain from creating, repeating or losing an
access.

* During its local reset the main side acts on nothing, holds the acknowledge
  low and keeps its record equal to the synchronized request. A request that
  is high when the reset ends is therefore not acted on.
* A ring reset lowers the request. The main side sees it fall and drops the
  acknowledge.
* After its local reset the ring side raises a request only while it sees the
  acknowledge low, and ignores the ring until it has seen the strobe low.

7.5 Timeout
-----------

If the synchronized acknowledge is still low when the result must be loaded, the
ring side writes ``TIMEOUT`` into the status byte, and for a read 0 into the
data bytes. It then lowers the request. The main side acts, if at all, within
3,750 ps of the request and acknowledges within 5,700 ps, so an access that has
timed out was not applied and is not applied later. An access that reaches a
node during its main reset always times out.

7.6 Cut and long frames
-----------------------

A node acts on a write only after all nine bytes have arrived with the strobe
high, the first of them after a cycle with the strobe low. A frame whose strobe
falls earlier is not acted on, and its bytes are forwarded with the strobe as
they came. Bytes that left the node before the strobe fell may already carry the
decremented hop count or read data, which a later node ignores because it also
sees a cut frame. Bytes with the strobe still high after byte 8 are forwarded
and not acted on.

7.7 Spacing of frames
---------------------

The Interface Specification, section 7.1, asks for at least 3 cycles with the
strobe low between frames. That gap is what a write followed by a read to the
same node needs. The write lowers its request at ``t8`` + 5, the main side drops
the acknowledge within 3,750 ps, and the ring side sees it low after ``t8`` + 7.
The read's request comes at ``t8`` + 8 at the earliest. The acknowledge falls
well clear of the ring edge, so this path has no synchronizer uncertainty.

8. Test
=======

8.1 Scan
--------

Scan is full. All flops become SDFH scan flops after the floorplan, and the
chains are stitched by location after the first global placement. In the
slice and the core they are stitched again once the clock tree is built. Each
chain keeps its cells, ends, segment and lockup latches, and its order
changes so that the flops of one clock leaf follow one another and a hop
between two leaves adds as little hold skew as it can. Scan ports
stand in the RTL of all levels, with ``scan_out`` tied to 0, so that each
partition's RTL and layout views have the same ports. The chain counts below
keep each chain under about 1,500 flops. The flop counts are estimates for 16
route-table entries.

======== ============ ======== ============== ===================
Level    Flops        Chains   Per chain      Top-level pins
======== ============ ======== ============== ===================
slice    3,100        4        about 780      ``scan_in[4k+3:4k]``
core     10,000       8        about 1,250    ``scan_in[23:16]``
top      4,100        4        about 1,030    ``scan_in[27:24]``
======== ============ ======== ============== ===================

The 28 chains reach ``scan_in`` and ``scan_out`` at the top, with ``scan_out``
numbered like ``scan_in``. In the core the input buffers take about 6,400 of the
flops, at 50 bits for each of 8 entries of 16 inputs.

8.2 Lockup latches and segments
-------------------------------

The main and ring trees are balanced for function, not against each other. At FF
they can differ by 40 to 80 ps (estimate), more than the shift hold slack
between them. The ring-domain flops of each level therefore form a chain segment
of their own, entered and left through a DLLx1 lockup latch, and shift hold is
closed inside each level. The two stages of each synchronizer are stitched one
after the other, and no chain ends on a first stage, so that a first stage
drives only its second stage. Clock gates take their test enable from
``scan_en``, which is distributed by a buffer tree.

8.3 Shift timing
----------------

In ``shift`` all top ports have 2.0 ns each way, with a minimum of 0. Each
``scan_in`` passes a DLLx1 lockup latch on the main tree, placed beside the
partition pin or scan cell that it feeds. The 24 latches of the partitions'
chains stand in the top's RTL (``ssw_scan_lockup``), so that the synthesized
and the routed netlists agree, and the flow adds the four of the top's own
chains. A latch opens half a shift period after the edge, so the partitions
see no new bit before then. It is clocked by the top's tree, ahead of the
partitions' own clock insertion (up to about 0.5 ns), so a partition's shift
constraints give its
``scan_in`` pins a minimum input delay of 4.0 ns and a maximum of 7.0 ns, which
leaves 3.0 ns inside. The ``scan_out`` routes go straight to the pins and have
5.0 ns between the partition's 3.0 ns and the 2.0 ns outside. The 2.0 ns budget
thus leaves ample room at 10 ns and mainly limits the chip's test wiring.

9. Floorplan
============

9.1 Outline and pins
--------------------

The outline is a 2:1 rectangle with its long edges north and south. Its width is
the pitch of four array columns, so each slice serves one column. The pins are
placed as listed below.

=============================================================== ======== ==================================================
Pins                                                            Edge     Order
=============================================================== ======== ==================================================
``s_axis_*``                                                    south    by port, port 0 at the west end, 18.98 um each
``m_axis_*``                                                    north    by port, port 0 at the west end, 18.98 um each
``clk``, ``rst_n``, ``scan_clk``, ``test_mode``, ``scan_en``    west
``scan_in``, ``scan_out``                                       west
``ring_clk``, ``ring_rst_n``, ``ring_in_*``                     west
``ring_out_*``                                                  east
=============================================================== ======== ==================================================

Each port's 35 pins lie within its 18.98 um column, in the order of the
neighbouring tile's columns. A column is a quarter of the slice's core width,
and the four columns of each slice repeat at the 82.512 um slice pitch.

9.2 Placement of the levels
---------------------------

The regions below were derived from the first synthesis at 53% utilization,
with every flop counted as its SDFHx1 scan twin (section 9.5). Coordinates are
in micrometres from the south-west corner of the die, and the plan's first
estimates are given beside them.

=================== ===================== ============== ================ ==========================================
Region              Size                  First estimate Lower-left       Contents
=================== ===================== ============== ================ ==========================================
die                 329.940 x 164.970     284 x 142      0, 0             whole block
port buffer strip   325.620 x 3.096       none           2.160, 1.080     buffers of the ingress inputs
slice ``k``         78.084 x 85.590       67 x 72        see below        ingress ports ``4k`` to ``4k+3``
channel             325.620 x 11.994      284 x 12       2.160, 89.766    slice-to-core routes
core                265.572 x 52.110      200 x 35       32.400, 101.760  switch core, centred above the slices
west region         30.240 x 52.110       42 x 35        2.160, 101.760   ring root, clock muxes, reset synchronizers
east region         29.808 x 52.110       42 x 35        297.972, 101.760 ring exit
egress strip        325.620 x 10.020      284 x 21       2.160, 153.870   16 egress buffers, lateral egress routes
=================== ===================== ============== ================ ==========================================

Slice ``k`` has its lower-left corner at (2.160 + 82.512k, 4.176). The four
slices stand in a row along the south edge, 4.428 um apart, all in
orientation R0, so one pin placement and one budget set serve all four copies.
They repeat at 82.512 um, a multiple of 0.432 um, which is the common multiple
of the 0.054 um site and the 0.048 um M4 and M5 track pitches, so a slice pin
lands on the same top track in every copy. The width of the slice row fixes
the die width, and so its height. The core is narrower than the slice row and
taller than planned, because its netlist has 39,000 cells against the 22,000
expected. Of the shapes tried, a core that spans the slice row and one that
leaves about 30 um at each end, the narrower one placed with better slack and
about a third of the congestion, at the cost of outer link wires that turn by
up to 30 um in the channel.

9.3 Inside a slice
------------------

Data flows from the south pins to the north pins. The four SRAMs (6.08 x 16.8
um) stand in one row across the middle at y = 34.56 um, each under its own
port's column, found by tracing its write-data pins back to the ingress pins
that feed it. SRAM 0 (MY) sits flush with the west core edge, SRAMs 1 (R0) and
2 (MY) abut at the middle, and SRAM 3 (R0) sits flush with the east core edge,
each with its pin edge towards its own port's logic. The input registers and
encoders lie south of the row, and the check, lookup, route table and output
registers lie north of it. The row pieces between the SRAMs are 19.8 um long
after a 3 um halo, so every piece holds a tap, which a row of SRAMs at the
east side of each column would not give. The ring input and the clock, reset and scan pins
are on the west edge of the slice, the ring output on the east edge and the
``ing_*`` pins on the north edge in port order.

9.4 Channel and core pins
-------------------------

The plain channel between the slices and the core is 12 um, the specification's
maximum. Slices 1 and 2 lie wholly under the core, and their ports route
straight up. The two inner ports of slices 0 and 3 also route straight up, and
the two outer ports of each, 106 wires per side, turn toward the core's ends in
the channel and the regions beside the core. The 12 um channel holds about 250
horizontal tracks on M4 and 187 on M6, so the turning wires take about a quarter
of them. The core's ring pins are on its south edge at the middle, between
slices 1 and 2. Its ``clk`` and ``ring_clk`` pins stand at the middle of its
north edge, between the egress pins of ports 7 and 8, so that its trees start
at the centre of its registers and the top's tree reaches them from the egress
strip. With them at the west end, the core's registers were clocked 125 ps
after the slices' at SS. Its reset, test and scan pins face the west region.

The egress buffers stand in the north strip, each under its pins. The crossbar
does the lateral movement, so the core places each port's ``egr_*`` pins as near
as it can to that port's column. Ports 3 to 12 then route straight up, and ports
0 to 2 and 13 to 15 turn in the strip.

9.5 Outline from the first synthesis
------------------------------------

Each partition's core area is its cell area, with flops counted as scan flops,
plus its macros, over 0.53. The areas of the first synthesis are listed below.

========= ======== ======= ============= ============= ========== ============
Level     Cells    Flops   Cells (um2)   Scan (um2)    Macros     At 53%
========= ======== ======= ============= ============= ========== ============
slice     15,527   4,845   2,591.4       353.2         408.6      6,327 um2
core      39,362   10,649  6,174.6       776.3         0          13,115 um2
top       10,135   4,154   1,790.2       302.8         0          3,949 um2
========= ======== ======= ============= ============= ========== ============

The heights of the stack add up as follows: south margin 1.080 um, port
buffer strip 3.096 um (four rows and the 2 um halo below the slices), slice
85.590 um, channel 11.994 um (the 12 um limit, snapped to the 0.048 um track
grid), core 52.110 um, egress strip 10.020 um and north margin 1.080 um, which
is 164.970 um, half the width, so the outline is 2:1. The slice width was raised
in site steps until the stack fitted in half the die width. The port buffer
strip was added after the first routed pass, because the 544 ingress inputs
reached the slice pins with no buffer between. It first made the die 168.210 um
tall, and the north and south margins were then cut from 2.160 um to the
partitions' own 1.080 um, with the egress strip 0.912 um lower, to bring the
outline back to 2:1. The west and east margins stay at 2.160 um, since the
slice row sets the width. The top's own cells fill the strip and the end
regions to about 36%.

9.6 Clock trees
---------------

The three clock pins enter on the west edge (section 9.1). Each passes a port
buffer and then its ``ssw_clock_mux`` in the west region, and each of the two
multiplexers drives a trunk of placed buffers, one for ``clk`` and one for
``ring_clk``. In shift both trunks carry ``scan_clk``. The partitions' trees
are built by the tree builder with a skew bound of 30 ps.

A trunk stage costs about 35 ps of cell delay at SS, against some 4 ps for
50 um of the trunk's wire, and a wire longer than about 100 um slows the next
stage by its slew, so stages are about 100 um long. Each trunk has the nodes
listed below.

===================== =========================================== ============================================
Node                  Place                                       Drives
===================== =========================================== ============================================
root                  beside its multiplexer                      north1, the south wire, slice 0's tap
north1                egress strip, a third of the way to the     the core's tap and the strip node
                      core's clock pin
strip                 egress strip, at the core's clock pin       ``clk``: the octet nodes; ``ring_clk``: east1
south1, south2        channel, beside the pins of slices 1 and 2  the next node and the tap of that slice
octet (``clk``)       egress strip, midpoint of eight columns     four pair nodes
pair (``clk``)        egress strip, midpoint of two columns       one tap for each column, and the end regions
east1 (``ring_clk``)  egress strip, between the core's pin and    the east region's tap
                      the east edge
===================== =========================================== ============================================

A tap is a buffer beside a partition clock pin, or at the centroid of a group
of the top's own registers: the registers of each egress column, of the west
and east regions and of the channel. The groups are taken from the
placement, and a region that holds none of a clock's registers gets no tap.
The tree builder builds below the group taps only, first on the nets behind
the 98 clock gates and then on the taps' nets, with a skew bound of 15 ps. Built in one pass, the gated branches came
some 110 ps after the registers beside them. The trunk's nets carry a rule
of twice the width and spacing of each layer on M4 to M7, but the router
keeps neither on those layers, so the trunk is routed at the least width.
The tree stage's estimates price the wide wire all the same.

The root, the multiplexers and the port buffers of the clock pins lie on
every path of their clock, so they are SLVT. Below the root every trunk cell
is RVT, as the partitions' trees are, so that every level's delay shrinks
by about one ratio from SS to FF (0.55 for RVT, 0.60 for LVT and 0.63 for
SLVT). With LVT trunks the top's registers came 19 ps later at FF than the
core's, at one level at SS. The tree builder is given RVT buffers for the
trees below the taps as well. Left to choose, it took SLVT for three
quarters of them up to release 1.2, and at 833.3 ps the levels then lay
22.3 ps apart at FF in a trial build. About half of them still come out
SLVT after the clock-tree stage, for a reason not yet found.

Each level's mean arrival is its target. The slices' ``ring_clk`` pins are
the farthest from their multiplexer, and slice 3's, through the root, south1,
south2 and its tap, sets the ``ring_clk`` target: its arrival plus the
slice's own mean ``ring_clk`` insertion. The core is laid out with its two
clock pins at one time in shift, so its pins must see ``scan_clk`` together,
and the ``clk`` target is the ``ring_clk`` target plus the difference of the
core's own insertions, 299.8 ps less 100.7 ps at SS. After the tree, delay
buffers go in ahead of each trunk node whose taps all arrive early, then
ahead of each tap, and each tap and its delay buffers are sized to the
targets at SS and FF. A partition pin's level is its arrival plus the
partition's mean insertion from its view, at the transition that the pin
sees. The trim after the tree works on placement estimates, so the repair
of the routed layout trims the trunks again on extracted wires: delay
buffers are added and sized and routed, and a last pass changes threshold
voltages alone. The estimates put the slices' pin taps up to 15 ps early,
most at slice 3, and the routed levels of the slices come out late before
that second trim. A trial build whose tree stage priced the trunk at its
routed width ended with the levels' means 20.9 ps apart on ``clk`` at FF,
over the limit of section 10.3, so that change is not used.

The arrivals at the trunks' nodes in the sign-off build of ``3915172`` are
listed below, as ``make measure`` reads them on extracted wires without
derates, at each node's output and counted from the edge at the clock pin. The
port buffer and the multiplexer take 40.3 ps at SS and 23.8 ps at FF ahead of
the main trunk, and 42.1 ps and 25.3 ps ahead of the ring trunk. Where a node
has delay buffers ahead of it, they are counted in its arrival.

=================== ============ ============ ============ ============
Node                ``clk`` SS   ``clk`` FF   ``ring`` SS  ``ring`` FF
=================== ============ ============ ============ ============
root                101.1        58.2         68.4         41.5
north1              157.6        95.2         133.5        83.0
core's tap          203.9        127.4        194.8        122.5
strip               250.4        149.5        219.3        136.2
south1              184.0        106.8        116.2        72.6
south2              236.7        140.8        156.5        97.4
slice taps          274.1-288.0  158.3-165.1  203.7-207.4  119.1-126.4
octet nodes         301.4-331.0  179.7-195.0
pair nodes          346.2-386.6  210.2-230.8
column taps         382.1-419.1  230.5-248.5
end region taps     370.1-415.7  228.5-247.3  277.0-293.2  155.9-185.4
channel tap         415.1        234.2
=================== ============ ============ ============ ============

The ``ring_clk`` target is thus slice 3's tap at 204.5 ps, its pin wire and
the slice's own mean ``ring_clk`` insertion, some 323 ps in all at SS, and
the ``clk`` target follows by the difference of the core's insertions at the
transitions that its pins see. The top's own registers clock 486.5 ps after the pin at
SS, against 564.3 ps with the tree builder's tree. The levels' means of the
sign-off build are listed below, as the flat session of ``make measure``
reads them. A level's mean is that of its own registers, and the spread is
the largest difference between two levels' means, which section 10.3 limits
to 20 ps.

========== ================ ================ ================ ================
Level      ``clk`` SS       ``clk`` FF       ``ring_clk`` SS  ``ring_clk`` FF
========== ================ ================ ================ ================
top        486.5            288.9            323.2            196.0
slice 0    496.4            273.4            329.6            188.1
slice 1    486.1            272.6            326.1            191.7
slice 2    481.9            276.7            326.5            189.6
slice 3    486.5            279.5            323.5            194.2
core       485.8            282.1            313.5            189.9
spread     14.5             16.3             16.1             7.9
========== ================ ================ ================ ================

Skew over the registers of all six instances is 52.1 ps at SS and 45.4 ps
at FF on ``clk``, most of it inside the partitions (37.6 ps in a slice and
28.2 ps in the core at SS). In shift, where ``scan_clk`` drives both trunks,
the levels' means lie 15.3 ps apart at SS and 12.9 ps at FF.

9.7 Pictures
------------

The floorplan of the top and the routed top of the sign-off build of
``3915172`` are shown below. Supply straps are not drawn, and the hatched
areas are the partitions and the placement blockages of the channels.

.. figure:: ../runs/ssw_top_2_floorplan.png
   :width: 100%

   Floorplan of the top: four slices along the south edge over the port
   buffer strip, the channel, the core with the west and east regions
   beside it, and the egress strip along the north edge.

.. figure:: ../runs/ssw_top_routed.png
   :width: 100%

   Routed top of the clean build of ``f70ed3b``.

10. Budgets
===========

10.1 Partition boundaries
-------------------------

Each partition budget gives the inside 35% of the period, from the clock edge to
the output pin or from the input pin to setup. The top's route between two
partitions gets the remaining 30%. The outer slices set the route length. The
shares are listed below.

============== ============ ============ ============ ===========
Clock          Period       Inside (35%) Route (30%)  Inside (35%)
============== ============ ============ ============ ===========
``clk``        833.3 ps     291.7 ps     250.0 ps     291.7 ps
``ring_clk``   5.0 ns       1.75 ns      1.5 ns       1.75 ns
``scan_clk``   10.0 ns      3.5 ns       3.0 ns       3.5 ns
============== ============ ============ ============ ===========

Up to release 1.2 the shares were 30% inside and 40% for the route. At 833.3
ps those shares would leave 250 ps inside and take the worst partition port of
the release 1.2 layouts, a core input at +8.8 ps against 281.25 ps, to about
-22 ps. The route used far less than its share. In the flat run of release 1.2
the longest boundary route, from slice 0's ``ing_dest`` pins through two
buffers to the core's input pins, took 131 ps, and the worst boundary paths
had the slacks below at 937.5 ps.

============================ ============ =================
Boundary                     Flat slack   At 833.3 ps
============================ ============ =================
south ports to slices        +269.5 ps    +165.3 ps
slices to core               +379.5 ps    +275.3 ps
core to egress strip         +339.6 ps    +235.4 ps
============================ ============ =================

A route of 250 ps therefore leaves about 119 ps over the longest route, and
each partition gets 291.7 ps inside, more than the 281.25 ps of release 1.2.

The shares are counted from the ideal clock edge. A partition's constraints also
carry the 28 ps setup uncertainty, so about 264 ps remain inside for ``clk``.
The slice's south pins use the same 35%, which leaves the top 211.6 ps after
the 330 ps outside for a route of a few micrometres. Paths between the core and
the egress strip give the top 541.6 ps for its register or logic and the route.

10.2 Top ports
--------------

The port budgets of the top are listed below. All ports are driven by a
BUFx4_ASAP7_75t_R.

=============================== ======== ============= ========= =========================
Ports                           Mode     Delay (max)   Load      Inside the top
=============================== ======== ============= ========= =========================
``s_axis_*`` (south)            func     330 ps        4 fF      route to the slice pins
``m_axis_*`` (north)            func     470 ps        10 fF     335.3 ps after uncertainty
``ring_*``                      func     2.0 ns        10 fF     about 3.0 ns
every port                      shift    2.0 ns        10 fF     8.0 ns less uncertainty
=============================== ======== ============= ========= =========================

``s_axis_tready`` and ``m_axis_tready`` take the budget of their edge. The
minimum delay of all ports is 0.

10.3 Hold at the boundaries
---------------------------

Each budget also sets a minimum delay at FF, so hold at all partition boundaries
closes inside the partitions and the channels need no hold buffers. The clock
trees of all partitions are balanced to one insertion delay at their registers.
The budget is derived below.

========================================================== ==========
Item                                                       FF
========================================================== ==========
hold of the capturing scan flop                            9 ps
hold uncertainty                                           8 ps
5% OCV on the uncommon clock paths (about 200 ps)          10 ps
skew between the registers of two partitions               20 ps
**required from launch edge to capture input**             **47 ps**
driving partition, register clock edge to output pin       at least 40 ps
receiving partition, input pin to register                 at least 10 ps
channel route                                              at least 0 ps
**supplied**                                               **50 ps**
========================================================== ==========

A scan flop at FF gives about 30 ps from clock to output, and the output buffer
that a long route needs anyway brings the driving side above 40 ps. The same
minimums hold for ``ring_clk`` and, in shift, for ``scan_clk``.

The 20 ps between two partitions is kept by the top's trunks (section 9.6).
Each partition's view carries its mean insertion per clock, and each tap is
trimmed until the pin's arrival plus that insertion meets its clock's target,
first on placement estimates and again on the routed wires. On the routed
layout of the sign-off build of ``3915172`` the levels' means lie 14.5 ps
apart on ``clk`` at SS and 16.3 ps at FF, 16.1 ps and 7.9 ps on ``ring_clk``,
and 15.3 ps and 12.9 ps on ``scan_clk`` in shift, timed flat.

In shift both trees of a partition carry ``scan_clk``, and the top reaches a
slice's two clock pins at different times, because each trunk is trimmed to
its own clock's target. The core's two pins are kept together (section 9.6)
and come 3.1 ps apart at FF in shift, but each slice's ``clk`` pin comes 34
to 41 ps after its ``ring_clk`` pin there. The slice is therefore laid out
for its two pins up to 40 ps apart either way in shift: its shift constraints
give ``ring_clk`` a source latency of plus and minus 40 ps when the layout
flow sets ``SHIFT_PIN_SKEW``, so that its hold repair covers the paths
between its two trees. The common-path credit takes that latency off the
paths within one tree. Sign-off and the partition's views take both pins at
one time. A slice's pins that come up to 1 ps further apart are covered by
the 5 ps margin of the slice's hold repair. The top's test clock muxes are
kept as placed ahead of the trunks. When the tree builder copied them, each
copy took ``scan_clk`` over a wire of its own, the ring tree's levels lay 72
ps apart in shift, and flat hold in shift missed by 82 ps.

10.4 Path groups at 833.3 ps
----------------------------

The release 1.2 layouts were repaired for 937.5 ps, so their setup slack
at 833.3 ps is roughly the slack at 937.5 ps less the 104.2 ps of the shorter
period. A partition port would lose only the 31.25 ps of its inside share
at the old share of 30%, and it gains 10.4 ps at the new share of 35%. The
path groups that this takes below zero are listed below, with the slack of the
placed layouts of the same RTL built at 833.3 ps (SS, scan flops, clock gates,
OCV and uncertainty, ideal clocks at placement and propagated after the clock
tree). The slacks are in ps, and the first column is from the release 1.2
sign-off runs.

========= ============================================ ========== ========== ========== ==========
Level     Path group                                   937.5 ps   833.3 ps   Placed     Tree
                                                       sign-off   estimate   833.3 ps   833.3 ps
========= ============================================ ========== ========== ========== ==========
slice     SRAM read to check register                  +19.3      -84.9      +78.1      +17.2
slice     check register, route lookup, out register   +47.1      -57.1      -5.2       +32.6
slice     input register, encoder, SRAM write          +67.3      -36.9      +110.5     +30.5
slice     ring address to read data (crossing bound)   +68.7      -35.5      +24.7      +31.2
slice     output ports (35% inside)                    +33.1      +43.5      +44.7      -10.7
core      credit flags to grants, pointer and moves    +18.8      -85.4      -17.7      none
core      grants and holds to credit counters          +21.7      -82.5      -15.0      +67.2
core      head of an input to grants                   +32.3      -71.9      -2.4       +38.0
core      head of an input to crossbar data            +42.2      -62.0      +47.9      +101.7
core      input ports (35% inside)                     +8.8       +19.2      +116.8     +29.8
top       ``m_axis_tready`` to egress registers        +37.3      -66.9      +39.4      +1.0
top       ring request to access registers (crossing)  +68.7      -35.5      +290.6     +17.7
top       exit node beat counter                       +81.2      -23.0      +67.7      +58.3
top       egress reset to ``m_axis`` outputs           +87.9      -16.3      -62.4      -2.3
========= ============================================ ========== ========== ========== ==========

"None" means that no endpoint's worst path belongs to the group any more.
The groups still short after the tree are closed by the repairs after
routing. In a trial build of the same settings the levels signed off at
833.3 ps with setup slack of +16.4 ps (slice), +9.6 ps (core) and +10.1 ps
(top, with the restructured groups below), the slice's output ports
included.
Most of the difference between the estimate and the placed figures is
threshold voltage. The release 1.2 layouts held 1.5% SLVT cells in a
slice, 13.1% in the core and 4.9% in the top, because 937.5 ps asked for
little more. At 833.3 ps the flow's repair takes the critical cells of these
groups to SLVT and LVT and sizes them, within the 35% limit. The SRAM read
station is an example. Its syndrome tree is eight XOR levels deep, about 50
ps each in RVT at SS, and the same tree in SLVT recovers more than the 85 ps
that the estimate lacks.

The stations stay as in section 4.1, so the circuit latency stays at 8
cycles and no credit loop grows. The one-cycle decisions of the core (each
output's grant, and the multicast start and ready combine over all sixteen
outputs) stay in one cycle. They are closed by the same repair, at -17.7 ps
placed and met after the tree, so they need neither a station nor a
look-ahead. A station in the slice's read path or in the crossbar would lie
inside a credit loop and would first need its buffer deepened (section 5).

Two groups of the top are restructured in the RTL, because the port delays
there are fixed times that do not shrink with the period. With the RTL of
release 1.2 the routed top missed sign-off's setup by 5.4 ps and hold by
1.0 ps (shift, FF) on the same ``m_axis_tready`` paths, which the repair
stage's hold pads had squeezed from both sides.

* ``m_axis_tready`` arrives 470 ps after the mean clock edge, which leaves
  about 290 ps to the first register after the 28 ps uncertainty, the 5%
  early derate of the capture clock and setup. In the egress buffer it
  selected the output register's data and reached the queue's count and
  pointers through an adder. The next count, pointers, valid flag and
  clock-gate enables are now formed for both values of ``m_axis_tready``
  from registered state, and ``m_axis_tready`` only selects between them.
  The data select comes from a register that repeats "the queue holds a
  beat", so ``m_axis_tready`` no longer reaches any data bit.
* The egress reset register gated ``m_axis_tvalid`` and ``m_axis_tlast`` of
  all sixteen ports along the 330 um north edge, -62.4 ps at placement. Each
  egress buffer now registers the root reset itself (section 3.1), in one
  copy for the ``m_axis_tvalid`` gate and one for the rest of the buffer,
  so the outputs still go low in the same cycle.

The new buffer's outputs were proved equal to the old buffer's cycle for
cycle by k-induction, for every input sequence that keeps the credit rule of
section 5.2. It costs 47 flops and about 800 cells of the top (16 buffers).

The restructured ``m_axis_tready`` paths leave a window of about 40 ps
between setup at SS and hold at FF, and the repair stage of the routed top
must place its hold pads inside it. Its 12 ps hold guard, which covers the
mean-arrival reference of other sessions, applies to paths from input ports
and to output ports only; on paths between registers it had put 307 pads on
the egress entries' scan inputs, and the pads of ``m_axis_tready`` were
then legalized up to 33 um from their pins. The same paths carry a 12 ps
setup guard, since the flat run reads their setup up to 8.8 ps below the
stage. The derivation and the trials are in the record Repair Stage on the
Routed Layout, section 7.

11. Power
=========

11.1 Layers
-----------

The routing and supply layers of each level are listed below. M6 and M8 run
horizontally and M7 and M9 vertically.

========== ======================= ========================= =================================
Level      Signals                 Supply                    Supply pins
========== ======================= ========================= =================================
partitions M1 to M6                M1, M2 rails, M5, M6      M6 straps
top        M1 to M7                M7, M8, M9                M9 straps (feed points)
========== ======================= ========================= =================================

M8 and M9 carry power only. M7 straps cross the M6 pins of all partitions with a
via at each crossing and join them to the top's M8 grid, because M8 runs in the
same direction as the M6 pins and cannot reach them alone. M7 is also the only
signal layer of the top above a partition, so its straps leave tracks for the
clock, reset and scan routes that cross the slices.

11.2 Static IR drop
-------------------

The static drop limit of 3% per rail is shared between the levels, because their
drops add. The shares are listed below for the 0.70 V typical supply. They
were 2.0% and 1.0% up to release 1.2. At 1,200 MHz the slices draw about 10 to
12% more, and the top's worst drop, on the path under an outer slice, rises
from 1.83% to an estimated 2.02 to 2.05%. M7 to M9 on that path are already
full, so the top takes 0.1% more of the limit. The partitions then keep 0.9%,
against an estimated 0.81% for a slice and 0.30% for the core at 1,200 MHz.

=============== ======== ==========
Level           Share    Drop
=============== ======== ==========
top             2.1%     14.7 mV
each partition  0.9%     6.3 mV
total           3.0%     21 mV
=============== ======== ==========

The activity comes from the workload run. The requirement counts each SRAM at
1.5 mW. The sign-off analysis counts each SRAM at its Liberty power at the
workload's activity, about 5.9 mW (mostly the internal energy of its clock
pins), plus those 1.5 mW, so about 7.4 mW. That is the condition signed off,
and it is stricter than the requirement's. Under it the levels draw the power
below on the sign-off build of ``32e6443``, which is 212 mA on each rail.

=============== ========== ===========
Level           Power      Of which
=============== ========== ===========
each slice      32.8 mW    29.5 mW in its four SRAMs
core            13.6 mW
top cells       3.5 mW
block           148.5 mW
=============== ========== ===========

11.3 Feed model
---------------

The top is fed from the chip's bumps, which land on its M9 straps. The bumps
stand on a square grid at the array's column pitch, a quarter of the outline
width (82.485 um, which matches the 82.512 um slice pitch within 0.03 um),
with VDD and VSS alternating in a checkerboard. The grid is aligned with the
slice columns, so a bump stands over the middle of each slice and of each
quarter of the core. Because the pitch is the column pitch, every switch of
the row and the columns above it see the same feed wherever the switch stands
in the row. The 2:1 outline is exactly four pitches by two, so eight bump
sites fall on the die, two rows of four, and each net has four.

======= ===================================================================
Net     Bump centres (x, y in um)
======= ===================================================================
VDD     (41.24, 41.24), (206.21, 41.24), (123.73, 123.73), (288.70, 123.73)
VSS     (123.73, 41.24), (288.70, 41.24), (41.24, 123.73), (206.21, 123.73)
======= ===================================================================

Each bump sits on a round pad of half the bump pitch (41.2 um), as usual for
flip-chip bumps, and the pad's via array joins every M9 strap of its net
that passes under it. The drop analysis therefore feeds each bump at points
4 um apart along each such strap, inside the pad's outline. The points are
generated from the top's layout by the project's feed-point script, which
fails when the outline is not four by two pitches or a pad covers no strap
of its net.

This model is an assumption of this specification. It is replaced by the
chip's bump map once that is known.

11.4 Top power grid
-------------------

The grid of the top is derived from a budget of 14 mV, the top's share up to
release 1.2, which leaves 0.7 mV of the present 14.7 mV share for the rise of
the slices' current at 1,200 MHz. The budget is taken along
the path of the worst load. That is a slice with no bump of the net above it
(slices 1 and 3 on VDD, 0 and 2 on VSS). Its 47 mA arrive partly from the
bump over the core, 82.5 um to the north along M9 and M7, and partly from the
bump over the neighbouring slice, 82.5 um away along M8. The outer slices have
one such neighbour only, so they are the worst. The straps and the budget of
each part of the path are listed below, with the drop along the worst path of
each net in the sign-off analysis of the layout (run ``t3`` of the top's drop
record in runs/). The parts were found by following the largest currents of
that analysis back from the worst node to the pads.

============================ ===================================== ========== ======== ========
Part of the path             Grid                                  Budget     VDD      VSS
============================ ===================================== ========== ======== ========
M9 from the pads             0.48 um straps, 1.04 um pitch a net   3.5 mV     2.4 mV   4.0 mV
M8 across the slice row      0.48 um straps, 1.04 um pitch a net   3.0 mV     2.6 mV   0.9 mV
V7 and V8                    every crossing of two straps of a net 0.5 mV     0.3 mV   0.2 mV
M7 down to the partitions    0.544 um straps, a pair every         4.5 mV     3.1 mV   4.6 mV
                             1.232 um above the slices and 1.62
                             um above the core
V6 and the partitions' M6    M7 pair on each partition's centre    2.5 mV     4.1 mV   2.5 mV
**sum along the path**                                             **14 mV**  12.4 mV  12.3 mV
**worst drop, sign-off**                                                      12.7 mV  12.8 mV
============================ ===================================== ========== ======== ========

The VDD path runs partly along the core's own M6 pins, which is why its last
part is over its budget while the total is met. The sum along the path falls
0.3 to 0.5 mV short of the sign-off figure, because the path leaves out the
currents that reach the worst node along other routes.

M8 and M9 carry power only, so their straps fill them: 0.48 um is the widest
strap that needs no wide-metal spacing, and 0.04 um apart they give each net
46% of both layers, an effective sheet resistance of 0.87 ohm per square at
the sign-off's 0.4 ohm per square. The top routes no signal above a slice,
so there M7 is filled with straps of alternating nets, 0.072 um apart. Above
the core the pairs stand 1.62 um apart, because the top's clock tree crosses
the core on M7 between the egress strip and the channel. With the core
covered as well, the tree ran round the core's ends and the channel's
registers were clocked up to 130 ps after the others. Over the top's own rows
and the channel the straps stand a pair every 9.72 um, six of the core's
pair pitches, each pair in line with one of the core's pairs, which leaves M7
to the routes there. A net that crosses the core in a gap between the core's
pairs then goes on in a gap north and south of it. With pairs every 10.8 um,
out of line with those gaps, the final global route ended one track over in
the gcell row along the core's north edge. The sign-off analysis draws a partition's current from its M6 pins at the
partition's centre line, so one M7 pair stands on that line, with the VDD strap
0.31 um west of it. The top's own cells draw 3.8 mW through their M1 and M2
rails and their M5 and M6 straps, and the worst node of neither net lies in the
top's own rows.

11.5 Threshold voltages
-----------------------

SLVT cells are at most 35% of the cells of each level, counted by a project
script. The other threshold flavours are not limited.

12. Testbench Runs
==================

The self-checking top-level testbench has the runs below. The Paisley-SSW Design
Review names them as the tests that cover its findings.

=============== ======================================================================
Run             Drives and checks
=============== ======================================================================
workload        full load on all ports, half circuit and half packets, one-to-one,
                prints ``egress_beats_per_cycle`` and gives the activity for power
latency         circuit beats with no contention from all ports, prints
                ``circuit_latency_cycles``
packets         unicast and multicast packets, back-to-back from one input to the
                same and to changing ports, route misses beyond the core's depth
ecc             single and double errors injected on header, body and last beats,
                counters and the framing of later packets
main_reset      main reset alone in mid-traffic, register read-back, a beat in the
                first cycle after reset, no handshake in any reset cycle
ring_reset      ring reset alone in mid-traffic and while a frame leaves, registers
                unchanged, a frame in the first cycles after reset
ring            all nodes and registers, status byte, cut and long frames, frames to
                hop counts above 7, minimum frame spacing
reconfig        ownership changes under traffic, waiting headers, circuit teardown and
                drain
arbitration     the deadlock and starvation cases of section 6.8
random          random traffic, configuration and stalls against the reference model
test_mode       traffic and ring forwarding on ``scan_clk`` with the functional clocks
                stopped, then functional mode again
=============== ======================================================================
