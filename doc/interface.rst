.. ============================================================================
.. interface.rst : Paisley-SSW ports, registers and behaviour
.. ============================================================================

=====================================
Paisley-SSW Interface Specification
=====================================

1. Overview
===========

Paisley-SSW is a 16-port AXI4-Stream switch. Each of the sixteen ingress
ports carries 32-bit data with TLAST and a valid/ready handshake, and is
configured either as circuit-routed (a fixed connection to one or more
egress ports) or as packet-switched (the first beat of each packet is a
header whose stream ID selects a route-table entry). Every port moves one
beat per cycle of ``clk`` at 1,200 MHz. Configuration and status registers
are reached over a daisy-chained byte ring on its own clock.

This document states what is seen at the ports and registers. Numbers that
the testbench checks are given here once.

2. Top-Level Ports
==================

The ports of ``ssw_top`` are listed below. Vectors are packed: port ``i``
owns bits ``[32i+31:32i]`` of a data vector and bit ``i`` of the others.

================== ========= ====== ============ ===============================
Port               Direction Width  Clock        Description
================== ========= ====== ============ ===============================
``clk``            in        1                   main clock, 833.3 ps
``rst_n``          in        1      async        main reset, active low
``s_axis_tdata``   in        512    ``clk``      ingress data
``s_axis_tlast``   in        16     ``clk``      ingress last beat
``s_axis_tvalid``  in        16     ``clk``      ingress valid
``s_axis_tready``  out       16     ``clk``      ingress ready
``m_axis_tdata``   out       512    ``clk``      egress data
``m_axis_tlast``   out       16     ``clk``      egress last beat
``m_axis_tvalid``  out       16     ``clk``      egress valid
``m_axis_tready``  in        16     ``clk``      egress ready
``ring_clk``       in        1                   ring clock, 5.0 ns
``ring_rst_n``     in        1      async        ring reset, active low
``ring_in_data``   in        8      ``ring_clk`` ring bytes in
``ring_in_frame``  in        1      ``ring_clk`` ring frame strobe in
``ring_out_data``  out       8      ``ring_clk`` ring bytes out
``ring_out_frame`` out       1      ``ring_clk`` ring frame strobe out
``scan_clk``       in        1                   scan shift clock, 10 ns
``test_mode``      in        1      static       selects ``scan_clk`` for both trees
``scan_en``        in        1      static       scan shift enable
``scan_in``        in        28     ``scan_clk`` scan chain inputs
``scan_out``       out       28     ``scan_clk`` scan chain outputs
================== ========= ====== ============ ===============================

In functional operation ``test_mode``, ``scan_en`` and ``scan_in`` are held
at 0 and ``scan_out`` is not used.

3. Clocks and Resets
====================

3.1 Clocks
----------

``clk``, ``ring_clk`` and ``scan_clk`` are asynchronous to each other. With
``test_mode`` at 1, ``scan_clk`` drives every register of both the main and the
ring domain. The ring then forwards frames on ``scan_clk`` as usual, but it
carries no register access: a node's answer window assumes ``clk`` at its
functional rate, so an access made in test mode can end with ``TIMEOUT`` and
still be applied, in full or in part. Registers are set up before
``test_mode`` is raised.

3.2 Main reset
--------------

``rst_n`` is synchronized inside the block and acts as a synchronous reset of
the whole main domain. It must be held low for at least 8 cycles of ``clk``.
After power-up or a scan shift its release also waits for the ring reset
(section 3.3). From the fourth rising edge of ``clk`` at which ``rst_n`` is
sampled low until the fourth rising edge at which it is sampled high, every
``s_axis_tready`` and every ``m_axis_tvalid`` is low. After that,
``s_axis_tready`` of every port is high within 8 cycles, and a beat offered in
the first cycle in which it is high is accepted and delivered as usual.

The reset in effect is ``rst_n`` delayed by four ``clk`` edges, so a release
shorter than four cycles ends it for as many cycles, and ``s_axis_tready`` is
high in those cycles.

A main reset empties every FIFO and buffer, so beats in flight are lost, and
returns every register of every node to its reset value. A ring access that
reaches a node during main reset completes with status ``TIMEOUT`` and is
never applied later. The ring continues to forward frames.

3.3 Ring reset
--------------

``ring_rst_n`` is synchronized inside the block and acts as a synchronous
reset of the ring domain, with the same latency as the main reset counted in
``ring_clk`` cycles. It must be held low for at least 8 cycles of
``ring_clk``. While it acts, ``ring_out_frame`` is low and no frame is
forwarded. Traffic continues and no register changes, except that a write
whose frame had reached its node before the reset may have been applied
although its frame never returns. A frame that is cut by a ring reset is
dropped by every node (section 7.4).

After the reset, a node ignores the ring until it has seen ``ring_in_frame``
low. A strobe sampled low at the fourth edge of ``ring_clk`` at which
``ring_rst_n`` is sampled high, the last edge of the reset, counts as seen
low, so a frame whose byte 0 is sampled at the next edge is acted on.

After power-up or a scan shift, ``rst_n`` must stay low until ``ring_rst_n``
has been low for 8 cycles of ``ring_clk``. The ring reset reaches the nodes
only at the fourth edge of ``ring_clk`` at which ``ring_rst_n`` is sampled
low, and until then the ring side of each node runs on the state left by
power-up or the shift. It can raise a request, which a main side already out
of reset would carry out with address and data that were never reset.

4. Data Path
============

4.1 Beats and latency
---------------------

A beat is transferred on an edge of ``clk`` at which valid and ready are both
high. Within one ingress port, beats leave every egress port in the order in
which they entered. The latency of a beat is the number of ``clk`` edges from
the edge at which it enters an ingress port (edge 0) to the edge at which it
leaves an egress port. A circuit-routed beat with no contention has a latency
of 8. The specification bound is 10.

4.2 Flow control
----------------

``s_axis_tready`` is driven from a register. While an egress port is held
ready, every ingress port that feeds it alone sustains one beat per cycle.
When an egress port is not ready, the beats for it are buffered, and
``s_axis_tready`` of the ports feeding it falls once their FIFOs are full.
Beats are never dropped for lack of room. ``m_axis_tvalid``, once high, stays
high with the same data until the beat is taken. ``m_axis_tlast`` is low
whenever ``m_axis_tvalid`` is low, so it is known from reset on, while
``m_axis_tdata`` is unknown until the first beat leaves the port.

Each ingress port's beats wait in its FIFO of 32 words and then in the
core's input buffer, which holds up to 8 beats of that port. The FIFO level
in ``PORT_STATUS`` counts the words written and not yet read, and
``INPUT_STATUS`` counts the beats in the core's input buffer. While no
egress port takes a port's beats, the first 8 fill the core's input buffer
and the rest stay in the FIFO, so once the beats in between have arrived
the two counts add up to the beats taken. ``s_axis_tready`` falls once the
FIFO level passes 29, and the beats already taken fill it to at most 32.

4.3 Port modes
--------------

The mode of an ingress port is the ``MODE`` field of its ``PORT_CTRL``
register (section 8.2). It is circuit-routed after reset. A change of mode
takes effect at the next packet boundary at the ingress port, that is at once
in circuit mode or with no packet open, and otherwise after the beat with
TLAST. Beats already accepted keep the mode in which they were accepted.

In circuit mode each beat is sent, with its TLAST, to every egress port whose
``CIRCUIT`` register (section 8.3) has ``ENABLE`` set and ``SOURCE`` equal to
the ingress port. The beat leaves all of them together, when all of them can
take it. While no egress port selects the ingress port, its beats are held,
unless the port is now in packet mode, in which case its remaining circuit
beats are discarded and counted in ``DRAIN_BEATS`` (section 5.5).

In packet mode the first beat accepted with no packet open is the header,
and the packet ends with the beat that has TLAST set. A single beat with
TLAST is a one-beat packet. The header's ``data[4:0]`` is its stream ID.
The header is forwarded as the first beat of the packet.

4.4 Route table
---------------

Each ingress port has ``ROUTE_ENTRIES`` route-table entries (32). An entry
holds ``VALID``, ``ID[4:0]``, ``MASK[4:0]`` and ``DEST[15:0]``. A header with
stream ID ``sid`` matches a valid entry when ``((sid ^ ID) & MASK) == 0``. The
lowest-numbered matching entry gives the packet's destination mask, bit ``o``
for egress port ``o``. A header that matches no entry is discarded with the
rest of its packet, counted once in ``ROUTE_MISS``, and its beats are counted
in ``DISCARD_BEATS``.

5. Switch Core Behaviour
========================

5.1 Output ownership
--------------------

Each egress port is owned either by a circuit connection (``ENABLE`` set in
its ``CIRCUIT`` register) or by packet traffic. A write that changes an
egress port's ``CIRCUIT`` register takes effect as soon as no started packet
holds that egress port. A header whose grant for that egress port is
loaded at the edge at which the write is applied does not start there, and
goes on waiting for its other egress ports. A header granted one edge
earlier starts at that edge, and the change waits for its TLAST beat. A
circuit-owned egress port serves no packet, and is removed from the
destination of every waiting header at every decision. A header whose
destination becomes empty is discarded with the rest of its packet and
counted in ``CORE_DISCARDS``.

5.2 Packets
-----------

An egress port that grants a packet is held by it from its header to its
TLAST beat, and carries no other beat in between. A multicast packet (more
than one destination bit) starts only when every egress port in its
destination grants it in the same cycle, and each of its beats leaves all of
them together. Packets from different ingress ports to one egress port
follow each other with no idle cycle when both are waiting. Packets from one
ingress port follow each other with no idle cycle, to the same or to
different egress ports, when their egress ports are free. These hold while
the egress ports are neither reserved nor kept for another header (section
5.3). A multicast header also waits for the rotating pointer of section 5.3,
which can leave idle cycles before it.

5.3 Arbitration
---------------

Each egress port serves waiting unicast headers in round-robin order of
ingress port. One rotating pointer, shared by all egress ports, visits in
turn every ingress port that has a waiting header. The header at the pointer
reserves its destination: each egress port in it grants that header next, as
soon as it is free, and a multicast header starts only through this
reservation. The pointer moves on to the next ingress port with a waiting
header when the header at the pointer starts, when it is discarded or its
destination becomes empty, or when any egress port in its destination is
stalled or kept for another header. The pointer comes back to a passed
header in a later turn.

An egress port is stalled once it has been free for 16 cycles without room
for a beat (its consumer has stopped), or held for 16 cycles by a started
packet that moved no beat in them (its source has paused, or its consumer
has stopped). A consumer that takes a beat at least once in every 16 cycles
never stalls its egress port while the packet's source keeps sending, and
neither does a source that sends a beat at least once in every 16 cycles.

A multicast header that the pointer passes because of a stall keeps the
egress ports of its destination that are stalled then, unless another
header already keeps one of its egress ports. A kept port, once free, waits
for the pointer to come back to that header, and the pointer passes every
other header that needs it. While the header waits for a stalled egress
port, each of its free kept ports serves one packet of the header at the
pointer after each 16 to 32 idle cycles in which the header stays blocked
without a break, and is then kept again. A cycle in which no egress port of
the header is stalled starts the count again, so a kept port stays idle
beside an egress port whose stalls are shorter than that wait, such as one
held by a packet with a beat after every 17 to 30 idle cycles, until that
packet ends. That wait
doubles only after every egress port that blocked the header has moved on, or
the header was not blocked for a cycle, while it still waits. A header whose
egress ports keep draining therefore finds all of them free at last, and one
that waits for an egress port stalled for good leaves each of its kept ports
to other traffic after at most 128 idle cycles, unless that wait had already
doubled earlier in the header's wait. A pending change of
``CIRCUIT`` on a kept port takes effect first and ends the keeping. A
unicast header keeps no port, because its egress port serves it in round
robin.

These rules give the properties below, which the testbench checks.

* No set of waiting headers deadlocks while the egress ports they need keep
  draining.
* A multicast header whose egress ports are all ready starts, even if another
  egress port stays stalled for good, whether by its consumer or by the
  source of the packet that holds it.
* Every waiting header starts within a bounded time while its egress ports
  keep draining, at any rate at which the consumers take and the sources
  send beats, whatever other traffic there is. The bound grows with the
  longest time that any started packet holds an egress port, whatever port
  it holds, because a multicast header whose egress ports are all free waits
  while the pointer serves a header that waits for a long packet elsewhere.
  Packet length has no limit. The Paisley-SSW Design Specification, section
  6.8, derives the bound.

A ready egress port is one that is not stalled.

5.4 Status words
----------------

Each ingress port ``i`` of the core has a request-and-grant status word. Its
``REQUEST`` field is the destination of the packet at the head of that input
after circuit-owned egress ports are removed (0 if none). A started packet
shows its destination in ``REQUEST`` until its TLAST beat has left. The
``GRANT`` field is the set of egress ports whose arbiter grants that input. A
write to ``SNAPSHOT`` captures the status words of all sixteen inputs in one
cycle.

5.5 Draining a circuit
----------------------

A circuit beat at the head of an ingress port in the core is discarded, with
its flow-control credit returned, when the port's mode is packet and no
egress port selects the port. Each such beat is counted in ``DRAIN_BEATS``.
The input's ``INPUT_STATUS`` register shows when no beat is left.

6. Errors
=========

6.1 FIFO word and SEC-DED code
------------------------------

Each beat is stored in its port's FIFO as a 46-bit word, laid out as follows.

========== ======= =====================================
Bits       Field   Description
========== ======= =====================================
31:0       data    ``s_axis_tdata`` of the port
32         last    ``s_axis_tlast``
37:33      sid     stream ID of the beat's packet
38         header  first beat of a packet in packet mode
45:39      check   SEC-DED check bits
========== ======= =====================================

The code is a Hamming code over the 39 payload bits with an overall parity
bit. A single-bit error in any of the 46 bits is corrected and counted in
``SEC_COUNT``. A double-bit error is counted in ``DED_COUNT``.

6.2 Error injection
-------------------

A write to a port's ``ERR_INJECT`` register arms an inversion of one or two
chosen bits of the next word written into that port's FIFO after the write.
The word is stored inverted at those bits, and the enables clear once used.
A bit chosen by both ``BIT_A`` and ``BIT_B`` is inverted once.

6.3 Double errors
-----------------

A beat with a double error is handled by the mode in which it was accepted.

* Circuit mode: the beat is forwarded as read, uncorrected.
* Packet mode, on a header: the packet is discarded.
* Packet mode, on a later beat: the beat is delivered with TLAST set, which
  ends the packet at every egress port.

After a double error in packet mode, the following beats are discarded up to
and including the next clean beat with TLAST, or up to, and not including,
the next clean beat with the header flag set, whichever comes first, or up to
the first beat accepted in circuit mode. A clean beat has no error or a
corrected single error. A clean beat with both the header flag and TLAST, a
one-beat packet, ends the discard and is kept. Discarded beats are counted in
``DISCARD_BEATS``.

7. Configuration Ring
=====================

7.1 Frames
----------

The ring carries one byte and a frame strobe on each cycle of ``ring_clk``.
A frame is nine bytes, and ``ring_in_frame`` is high on all nine and low
before the first. Frames must be separated by at least 3 cycles with the
strobe low. The bytes are listed below.

==== =============== =========================================
Byte Field           Description
==== =============== =========================================
0    ``HOP``         hop count
1    ``CMD``         ``0x01`` read, ``0x02`` write
2    ``ADDR[15:8]``  register address, high byte
3    ``ADDR[7:0]``   register address, low byte
4    ``DATA[31:24]`` write data, or read data on the way out
5    ``DATA[23:16]``
6    ``DATA[15:8]``
7    ``DATA[7:0]``
8    ``STATUS``      0 from the sender, set by the target node
==== =============== =========================================

7.2 Nodes and hop count
-----------------------

The nodes are visited in the order below. A node that receives ``HOP`` of 1
is the target and forwards ``HOP`` as 0; a node that receives a larger value
forwards it less one; a node that receives 0 forwards the frame unchanged.

==== ========== ===================
Hop  Node       Registers
==== ========== ===================
1    root       section 8.1
2    slice 0    section 8.2, ports 0 to 3
3    slice 1    section 8.2, ports 4 to 7
4    core       section 8.3
5    slice 2    section 8.2, ports 8 to 11
6    slice 3    section 8.2, ports 12 to 15
7    exit       section 8.4
==== ========== ===================

Each node delays the ring by exactly 6 cycles of ``ring_clk``, so a frame
leaves ``ring_out`` 42 cycles after it enters ``ring_in``. Frames to hop
counts above 7 pass through to the next switch of the row.

7.3 Access and status
---------------------

The target node replaces the status byte with the result below, and for a
read replaces the data bytes with the read data. The status byte has exactly
one bit set.

=== ============= =================================================
Bit Name          Meaning
=== ============= =================================================
0   ``DONE``      the access was carried out
1   ``TIMEOUT``   the main domain gave no answer in time; nothing was applied
2   ``DECODE``    no register at the address; nothing was written
3   ``COMMAND``   unknown command; nothing was done
=== ============= =================================================

An unknown command returns ``COMMAND`` at any address. A read of a
write-only register returns 0, and a write to a read-only register returns
``DONE`` and changes nothing. A read that ends with ``TIMEOUT`` or ``DECODE``
returns 0 in the data bytes.

A write is applied in one ``clk`` cycle, so any hardware use of the register
sees either the old or the new value of all 32 bits. An access that ends with
``TIMEOUT`` is never applied later. Register accesses are specified for a
``clk`` period of at most 937.5 ps. With a slower ``clk`` an access can end
with ``TIMEOUT`` and still be applied.

7.4 Cut and long frames
-----------------------

A node acts only on a complete frame: nine bytes with the strobe high, after
a cycle with the strobe low. A frame whose strobe falls before its ninth byte
is not acted on by any node. Its bytes are forwarded with the strobe as it
was received, so the frame stays cut at every later node. Bytes that left a
node before the strobe fell may already carry a changed ``HOP`` or read data.
Bytes with the strobe still high after the ninth are forwarded and not acted
on.

8. Registers
============

All registers are 32 bits wide and live in the main clock domain. Fields not
listed read as 0 and ignore writes. Counters are 16 bits wide, stop at
``0xFFFF``, and are cleared by a write of any value. Addresses not listed
return status ``DECODE``.

8.1 Root node
-------------

The root node holds the registers below.

======= =========== ==== ============== =================
Address Name        Type Reset          Description
======= =========== ==== ============== =================
0x0000  ``ID``      RO   ``0x53535701`` switch identifier
0x0004  ``SCRATCH`` RW   0              free for software
======= =========== ==== ============== =================

8.2 Slice nodes
---------------

Each slice node holds four port register sets, for its local ports 0 to 3
at base addresses ``0x0000``, ``0x0100``, ``0x0200`` and ``0x0300``. Local port
``p`` of slice ``k`` is ingress port ``4k+p``. The offsets are listed below.

========= ================= ==== ===== ========================================
Offset    Name              Type Reset Description
========= ================= ==== ===== ========================================
0x00      ``PORT_CTRL``     RW   0     bit 0 ``MODE``: 0 circuit, 1 packet
0x04      ``PORT_STATUS``   RO   0     bits 5:0 FIFO level, bit 8 mode in
                                       effect at the ingress, bit 9 packet open
0x08      ``ERR_INJECT``    RW   0     bits 5:0 ``BIT_A``, bit 6 ``EN_A``,
                                       bits 13:8 ``BIT_B``, bit 14 ``EN_B``
0x10      ``BEATS_IN``      CNT  0     beats accepted at the ingress port
0x14      ``SEC_COUNT``     CNT  0     single-bit errors corrected
0x18      ``DED_COUNT``     CNT  0     double-bit errors detected
0x1C      ``ROUTE_MISS``    CNT  0     packets with no route-table match
0x20      ``DISCARD_BEATS`` CNT  0     beats discarded in the slice
0x80 + 4e ``ROUTE[e]``      RW   0     bit 31 ``VALID``, bits 28:24 ``ID``,
                                       bits 20:16 ``MASK``, bits 15:0 ``DEST``
========= ================= ==== ===== ========================================

``e`` runs from 0 to ``ROUTE_ENTRIES`` - 1. An ``ERR_INJECT`` bit index above
45 inverts no bit, and its enable still clears at the next word.

8.3 Core node
-------------

The core node holds the registers below, for egress port ``o`` and ingress
port ``i`` from 0 to 15.

========== ==================== ==== ===== =======================================
Address    Name                 Type Reset Description
========== ==================== ==== ===== =======================================
0x000 + 4o ``CIRCUIT[o]``       RW   0     bit 4 ``ENABLE``, bits 3:0 ``SOURCE``
0x040      ``SNAPSHOT``         WO         write captures all status words
0x100 + 8i ``STATUS_RG[i]``     RO   0     bits 31:16 ``GRANT``, 15:0 ``REQUEST``,
                                           as captured
0x104 + 8i ``STATUS_ID[i]``     RO   0     bits 4:0 stream ID of the started
                                           packet, bit 8 ``STARTED``, as captured.
                                           While ``STARTED`` is 0, bits 4:0 keep
                                           the ID of the last packet that started
                                           at the input (0 after reset)
0x200 + 4i ``CORE_DISCARDS[i]`` CNT  0     packets discarded in the core
0x240 + 4i ``DRAIN_BEATS[i]``   CNT  0     circuit beats discarded (section 5.5)
0x280 + 4o ``OWNER[o]``         RO   0     ownership in effect: bit 4 circuit,
                                           bits 3:0 source, read 0 while bit 4
                                           is 0, bit 8 set while ``CIRCUIT``
                                           differs from the ownership in effect
0x2C0 + 4i ``INPUT_STATUS[i]``  RO   0     bits 3:0 beats in the core's input
                                           buffer, bit 8 circuit beat at head
========== ==================== ==== ===== =======================================

8.4 Exit node
-------------

The exit node holds the registers below.

=========== =================== ==== ============== ===============================
Address     Name                Type Reset          Description
=========== =================== ==== ============== ===============================
0x0000      ``ID``              RO   ``0x53535702`` exit identifier
0x0004      ``SCRATCH``         RW   0              free for software
0x0100 + 4o ``EGRESS_BEATS[o]`` CNT  0              beats sent on egress port ``o``
=========== =================== ==== ============== ===============================

9. Concurrent Requests
======================

Where two requests meet on one register or resource, the outcome is as
listed below.

============================================== ===============================================
Requests in the same ``clk`` cycle             Outcome
============================================== ===============================================
counter write and counted event                the write wins; the counter reads 0
route-table write and lookup of that entry     the lookup uses the old entry
``ERR_INJECT`` write and a FIFO write          the injection applies to the next FIFO write
``PORT_CTRL`` write and a packet boundary      the new mode applies from the next beat
``SNAPSHOT`` write and a grant change          the snapshot holds the state before the change
``CIRCUIT`` write and a waiting header         the header is judged with the ownership in
                                               effect, from the next decision on
``CIRCUIT`` write while a packet holds the     the change waits until that packet's TLAST
egress port                                    beat has left
two ring accesses                              cannot meet: one frame carries one access
============================================== ===============================================

10. Partition Ports
===================

The block is built from four copies of the slice partition (``u_slice0`` to
``u_slice3``) and one core partition (``u_core``). Their ports are listed
here for integration. Every partition port is registered inside the
partition. ``rst_n`` and ``ring_rst_n`` of a partition are already
synchronized, and act as synchronous resets.

10.1 Slice (``ssw_slice``)
--------------------------

The slice's ports are listed below. Bits are per local port as at the top.

==================== ==== ====== ==============================================
Port                 Dir  Width  Description
==================== ==== ====== ==============================================
``clk``, ``rst_n``   in   1      main clock and synchronous reset
``ring_clk``         in   1      ring clock
``ring_rst_n``       in   1      ring synchronous reset
``s_axis_tdata``     in   128    ingress data
``s_axis_tlast``     in   4      ingress last
``s_axis_tvalid``    in   4      ingress valid
``s_axis_tready``    out  4      ingress ready
``ing_valid``        out  4      beat to the core
``ing_data``         out  128    beat data
``ing_last``         out  4      beat TLAST
``ing_header``       out  4      beat is a packet header
``ing_dest``         out  64     destination of a header beat, 16 bits per port
``ing_packet_mode``  out  4      port's configured mode is packet (level)
``ing_credit``       in   4      one pulse per beat freed in the core
``ring_in_data``     in   8      ring bytes in
``ring_in_frame``    in   1      ring strobe in
``ring_out_data``    out  8      ring bytes out
``ring_out_frame``   out  1      ring strobe out
``scan_en``          in   1      scan shift enable
``test_mode``        in   1      test mode
``scan_in``          in   4      scan chain inputs
``scan_out``         out  4      scan chain outputs
==================== ==== ====== ==============================================

On every port the slice holds ``ing_dest`` at 0 while ``ing_header`` is low,
and it raises ``ing_header`` only together with ``ing_valid``. It follows that
``ing_dest`` is 0 in every cycle in which ``ing_valid`` is low and on every
beat that is not a header. Both rules hold after every rising edge of ``clk``
at which ``scan_en`` is low, whatever the state of the slice before that edge,
so they hold during reset and from the first edge after a scan shift. While
``scan_en`` is high the output registers shift scan data.

10.2 Core (``ssw_core``)
------------------------

The core's ports are listed below, for all sixteen ports.

==================== ==== ====== ==============================================
Port                 Dir  Width  Description
==================== ==== ====== ==============================================
``clk``, ``rst_n``   in   1      main clock and synchronous reset
``ring_clk``         in   1      ring clock
``ring_rst_n``       in   1      ring synchronous reset
``ing_valid``        in   16     beat from a slice
``ing_data``         in   512    beat data
``ing_last``         in   16     beat TLAST
``ing_header``       in   16     beat is a packet header
``ing_dest``         in   256    destination of a header beat (section 10.1)
``ing_packet_mode``  in   16     port's configured mode is packet
``ing_credit``       out  16     one pulse per beat freed in the core
``egr_valid``        out  16     beat to an egress buffer
``egr_data``         out  512    beat data
``egr_last``         out  16     beat TLAST
``egr_credit``       in   16     one pulse per beat sent from an egress buffer
``ring_in_data``     in   8      ring bytes in
``ring_in_frame``    in   1      ring strobe in
``ring_out_data``    out  8      ring bytes out
``ring_out_frame``   out  1      ring strobe out
``scan_en``          in   1      scan shift enable
``test_mode``        in   1      test mode
``scan_in``          in   8      scan chain inputs
``scan_out``         out  8      scan chain outputs
==================== ==== ====== ==============================================
