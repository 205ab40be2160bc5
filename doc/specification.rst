============================
Ailanthus-FMON specification
============================

Design
======

Ailanthus-FMON is the inline TCP flow monitor of a 1.6 Tb/s network inspection processor, built in ASAP7
for a core clock of 900 MHz. It has eight slices, one for each 200GbE port. A slice forwards every packet
with a fixed delay of 10 cycles. It tracks up to 1,024 TCP flows by their next expected sequence number,
drops segments of a tracked flow that arrive out of order, and copies the in-order segments to a client
port that returns credits. The top level holds the eight slices, the AHB-Lite register block, one set of
event counters for each slice, the aging sweep and the timestamp.

.. list-table:: Levels
   :header-rows: 1
   :widths: 12 16 26 46

   * - level
     - module
     - instances
     - contents
   * - partition
     - ``fmon_slice``
     - ``u_slice0`` to ``u_slice7``, one hardened block placed eight times
     - ingress and delay line, parser, checksum, hash, flow table with one SRAM per way, decision, egress
       and client ports, credit count
   * - top
     - ``fmon_top``
     - one
     - the slices, one ``fmon_slice_link`` per slice, AHB-Lite slave and registers, configuration and
       snapshot crossings, 104 event counters, sweep generator, timestamp

The parameter ``WAYS`` of ``fmon_slice`` and ``fmon_flow_table`` sets the ways per set (default 8, legal 6
to 12). The number of sets is fixed at 128, so a slice holds 128 x ``WAYS`` flows. The top instantiates
``fmon_slice`` without a parameter override, and the floorplan below is drawn for 8 ways.

A beat that enters a slice is captured by the ingress register and travels down a 10-stage delay line to
the egress and client output registers. While the first three beats of a packet pass, the parser reads the
Ethernet, IP and TCP headers, and the hash unit turns the 5-tuple into a set index and a tag. The flow table
reads the set in all ways at once, compares, decides and writes the set back. The decision reaches the beat
at stage 8, where it is forwarded, copied or dropped. The checksum unit sums the segment as it passes and
flags a bad sum on the last beat.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 12 10 26 52

   * - clock
     - port
     - frequency
     - domain
   * - core
     - ``clk``
     - 900 MHz, period 1,111 ps
     - both levels: datapath, flow table, counters, sweep, timestamp
   * - fabric
     - ``hclk``
     - 400 MHz, period 2,500 ps, asynchronous to ``clk``
     - top only: AHB-Lite slave, registers, fabric side of the crossings

SDC clock names equal the port names. The modes are ``func`` and ``shift``. In ``shift`` both clocks run
at 100 MHz and ``scan_enable`` is an input under the shift budget. Every flop has a synchronous reset or none,
because the ASAP7 scan flops have no asynchronous reset. Every control signal that crosses between the clocks
passes a two-flop synchronizer (``fmon_sync``), and a data bus that crosses is held stable while it is in
flight and qualified by a synchronized toggle. Clock gates are instances of ``fmon_clock_gate`` and SRAMs of
``fmon_way_ram``.

Slice pipeline
==============

Cycles are numbered at the slice pins. A beat is in cycle 0 when it is at the ingress pins, the ingress
register samples it at the clock edge that ends cycle 0, and the beat is at the egress pins in cycle 10. A
beat is 32 bytes, with byte 0 on ``tdata[7:0]``. Every field that a lookup needs lies in beats 0 to 2. The
deepest case is two VLAN tags and an IPv4 header with IHL 15, which puts the TCP flags byte at byte
14 + 8 + 60 + 13 = 95, the last byte of beat 2. A TCP segment has at least 14 + 20 + 20 = 54 bytes, so it
spans at least two beats and lookups are at least two cycles apart. The free cycles between them serve the
sweep.

.. list-table:: Pipeline (cycles of the first beat of a packet)
   :header-rows: 1
   :widths: 8 92

   * - cycle
     - work
   * - 0
     - beat 0 captured by the ingress register (stage 1)
   * - 1
     - decode of beat 0 (VLAN count, EtherType, IP version, IHL, protocol, lengths, TCP offset)
   * - 2
     - field capture from beat 1
   * - 3
     - field capture from beat 2, after which the tuple, sequence number, flags, payload length and the
       not-TCP classification are complete
   * - 4
     - hash to set and tag, and next expected number = seq + payload length + SYN + FIN (32 bits, wrapping)
   * - 5
     - flow table slot: arbitration (lookup first, sweep in a free slot), read address to all ways
   * - 6
     - read data, two-deep bypass, tag and sequence compares, victim choice and compare-and-update, with the
       result registered
   * - 7
     - write-back to the hit or victim way, or to the ways that a sweep frees, and the decision unit (copy
       and credit), whose decision is sent east
   * - 8
     - decision applied to beat 0 between stage 8 and stage 9, and per-packet events at the slice pins
   * - 9
     - egress and client output registers (stage 10) loaded
   * - 10
     - beat 0 at ``egress_*`` and, if copied, at ``client_*``

The delay line is ten register stages of the 290-bit beat (``tdata`` 256, ``tkeep`` 32, ``tlast``,
``tvalid``). Stage 1 is the ingress register and stage 10 the egress and client output registers. Only
``tdata`` and ``tkeep`` are clock-gated, each stage by the beat-present bit that enters it. The valid and
last bits and the per-packet decision bits are clocked in every cycle and reset. A drop clears valid and
leaves beat-present alone, so a dropped beat still moves its data to the egress register with
``egress_tvalid`` low.

Every forwarded beat leaves at cycle 10 with its ``tdata``, ``tkeep`` and ``tlast`` unchanged, and no stage
can be added or removed. The latency is therefore 10 cycles (11.1 ns) for every packet on both output ports.
The client output register loads under the same enable as the egress output register, so ``client_tdata``
and ``client_tkeep`` equal ``egress_tdata`` and ``egress_tkeep`` in every cycle. ``tuser`` is high on the
last beat of a packet classified as TCP whose checksum is bad, and low on every other beat.

A 64-byte frame fills two beats, so at one frame every two cycles a slice carries
512 bits x 450 MHz = 230.4 Gb/s, which is the full width of the bus. The lookup rate is then at its
highest, 450 million lookups per second.

Packet handling
===============

Parsing
-------

The parser classifies each packet from beats 0 to 2. A packet that fails any rule below is not TCP.

- Ethernet: the EtherType is at bytes 12 and 13, big-endian. Up to two VLAN tags (TPID 0x8100 or 0x88A8,
  4 bytes each) are skipped. After them, 0x0800 is IPv4 and 0x86DD is IPv6. A third tag or any other
  EtherType is not TCP.
- IPv4: version 4, IHL 5 to 15, protocol 6, MF clear and fragment offset 0, and total length at least
  IHL x 4 + 20. The IP payload is the total length less IHL x 4. The IPv4 header checksum is not checked.
- IPv6: version 6, next header 6 (an extension header is not TCP) and payload length at least 20. The IP
  payload is the payload length.
- TCP: data offset 5 to 15 and data offset x 4 at most the IP payload. The fields used are the ports, the
  sequence number (bytes 4 to 7 of the TCP header) and the flags byte (byte 13, with FIN in bit 0, SYN in bit
  1 and RST in bit 2). The payload length is the IP payload less data offset x 4.
- A packet that ends before the TCP flags byte is truncated and is not TCP.
- A cycle with ``tvalid`` low after the first beat and before beat 2 of a packet that has not ended is a gap.
  The packet is not TCP and also raises ``event_gap``. Its beats are forwarded as they arrive, each after
  10 cycles.
- Bytes after the end of the IP packet (14 + 4 x tags + IP length) are Ethernet padding and do not belong to
  the segment.

A packet that is not TCP is forwarded without a copy and without a lookup, with ``tuser`` low. A TCP packet
that arrives while the slice is disabled is forwarded without a copy and without a lookup, and its checksum
still sets ``tuser``.

Checksum
--------

For a packet classified as TCP, the checksum unit forms the ones' complement sum of 16-bit big-endian
words taken from the pseudo-header and from the TCP segment.

- IPv4 pseudo-header: source address, destination address, a zero byte and the protocol byte 6, and the
  16-bit TCP length.
- IPv6 pseudo-header: source address, destination address, the 32-bit TCP length, three zero bytes and the
  next-header byte 6.
- The TCP length is the IP payload length from the IP header.
- The segment runs from the first byte of the TCP header to the end of the IP packet, the checksum field
  included. An odd last byte is padded with a zero low byte.

Let S be the sum of all words as an integer, folded by S = (S mod 2^16) + floor(S / 2^16) until S is at
most 0xFFFF. The checksum is good when S equals 0xFFFF. If the frame ends before the end of the IP packet
the checksum is bad. The result sets ``tuser`` on the last beat of the packet at egress and, for a copy, at
the client port. ``event_bad_checksum`` pulses in the cycle in which that last beat is at the egress pins,
and it also pulses for a packet that is dropped. In hardware the unit masks each beat to the segment, sums
its sixteen words in a carry-save tree, accumulates with end-around carry and adds the pseudo-header at the
end. It has nine cycles after the last beat arrives.

Hash
----

The key is 37 bytes in this order: the source address (16 bytes, an IPv4 address as 12 zero bytes followed
by its 4 bytes), the destination address (16 bytes, formed the same way), the source port (2 bytes,
big-endian), the destination port (2 bytes) and one byte, 0x04 for IPv4 or 0x06 for IPv6. The hash h is the
CRC-32 of the key exactly as ``zlib.crc32(key)`` computes it in Python (reflected, polynomial 0xEDB88320,
initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF). The set index is h[6:0] and the tag is h[29:7] (23 bits).
Bits 31 and 30 are unused.

.. list-table:: Hash examples (computed with ``zlib.crc32``)
   :header-rows: 1
   :widths: 50 14 10 14

   * - flow
     - h
     - set
     - tag
   * - IPv4 10.0.0.1:1234 to 10.0.0.2:80
     - 0x9379CB44
     - 68
     - 0x26F396
   * - IPv4 192.168.1.10:49152 to 10.1.2.3:443
     - 0xFFD03FD5
     - 85
     - 0x7FA07F
   * - IPv6 [2001:db8::1]:1234 to [2001:db8::2]:80
     - 0xE05E51D5
     - 85
     - 0x40BCA3

Flow table
==========

Entries and lookups
-------------------

Each way w (0 to ``WAYS`` - 1) is one ``fakeregfile_128x64`` behind ``fmon_way_ram``, addressed by the set
index. An entry holds valid in bit 63, the tag in bits 62 to 40, the age in bits 39 to 32 and the expected
sequence number in bits 31 to 0. The age is the 8-bit epoch of the last update. A way hits when it is valid
and its tag equals the lookup's tag. A lookup is made for every TCP packet of an enabled slice while the
table is not clearing. The epoch that a lookup writes is the slice's register of ``timestamp_epoch`` in
cycle 5, the lookup's slot, which holds the value that was at the pins in cycle 4.

.. list-table:: Lookup rules
   :header-rows: 1
   :widths: 28 44 28

   * - case
     - action
     - event
   * - SYN, hit or miss
     - Allocate the hit way, else the lowest-numbered invalid way, else the oldest way, with the entry
       {1, tag, epoch, next}. Forward and copy.
     - ``event_syn``, and ``event_evict`` when a valid way of another flow was replaced
   * - hit, no SYN, seq equal to expected
     - Forward and copy, and set expected = next and age = epoch. FIN or RST frees the way (valid = 0).
     - ``event_in_order``, and ``event_closed`` when the way is freed
   * - hit, no SYN, (seq - expected) mod 2^32 >= 2^31
     - out of order behind, dropped without an update
     - ``event_behind``
   * - hit, no SYN, any other seq
     - out of order ahead, dropped without an update
     - ``event_ahead``
   * - miss, no SYN
     - untracked, forwarded without a copy or an update
     - ``event_untracked``

SYN takes precedence over FIN and RST, so a SYN segment always allocates. The oldest way is chosen only
when every way is valid. Way a is strictly before way b when (age_a - age_b) mod 256 >= 128. The oldest way
is the lowest-numbered way i that no way j is strictly before. If none qualifies, way 0 is taken, which
cannot happen while every age lies within 127 epochs of the current epoch. The comparison uses the stored
ages pairwise and never subtracts them from the epoch, which keeps it off the long path of cycle 6.

The events of a packet pulse at the slice pins in its cycle 8. *Ailanthus-FMON interface* lists which
events go together.

Ordering and bypass
-------------------

Segments of one flow may fill consecutive lookup slots, so the compare-and-update is done in the one cycle
after the read. Slots are served in order and every lookup or sweep sees the result of all earlier slots.
The write of the operation issued two cycles before lands at the same edge as the read, and the write of the
operation issued one cycle before lands after it, so both are taken from a two-deep bypass. Two lookups of
one set in consecutive lookup slots, and a sweep next to a lookup of the same set, therefore behave exactly
as if they were done one after the other in slot order. The sequence number is compared with every way's
expected number in parallel with the tag compare, both for equality and for its sign in 32-bit
serial-number arithmetic, and the hit selects results rather than data.

The SRAM model returns X when a read and a write of one address meet at one edge. The design never uses the
read data in that case, because the bypass supplies the entry.

The ordering rules are model-checked in Murphi before the flow-table RTL is written, with one model of the
per-flow segment rules and one of the cycle-6 pipeline with its two-deep bypass and the sweep slot. What the
models found, the decisions their writer made, and what they leave out are given in *Flow-table models*.
The pipeline model found no counterexample. The segment model found two rule gaps that stand as
specified behaviour, each with a bench case: a delayed duplicate SYN re-allocates the hit way and moves the
expected number back, so later segments are ahead and dropped until the way is freed; and in the base
revision a segment lost after the monitor is retransmitted behind the expected number and is always
dropped. The late change removes that stall when the retransmission ends at or before the expected number;
a retransmission that also carries newer bytes is forwarded without a copy and does not move the expected
number, so later segments are ahead and dropped until the way is freed.

The models settled these rules, which hold in both revisions:

- A SYN on a tracked flow rewinds it to the SYN's next expected number.
- An out-of-order FIN or RST does not free the way, and a behind segment never updates it.
- A zero-length in-order segment renews the age.
- Eviction, expiry, a clear or a reset ends a copy stream without a FIN, so the next copy of that flow is
  its SYN.
- A way can be freed (timeout - 1) x 2^shift + 1 cycles after its last renewal, and a timeout of 0 frees
  every valid way. The exact age bound is timeout + sweep round <= 128 epochs, so the register rule keeps
  one epoch of margin.
- The bypass works per way, newest first: the write in flight, then the write at the read's own edge,
  then the SRAM data.
- When a clear starts without a reset, an operation issued before it completes on the old table and only
  its write-back is dropped. An untracked lookup during the clear still reads the SRAM, and the data is
  never used.

Sweep
-----

The top sends ``sweep_valid`` with ``sweep_set`` to every slice once per sweep interval. The slice holds the
request, at most one at a time, and serves it in the next slot that has no lookup, as a read-modify-write of
all ways of the set. A request at the pins in cycle t is registered and offered in cycle t + 1. Because
lookups are at least two cycles apart, it is served in cycle t + 1 or t + 2. A way is freed when it is valid
and its age is at or before expire = (epoch - ``cfg_age_timeout``) mod 256, that is when
(expire - age) mod 256 < 128. The expire value is formed in the slot, so the compare in cycle 6 has no
subtraction in series. It uses the slice's epoch and timeout registers, which hold the values that were at
the pins in the cycle before the slot. ``event_expired`` gives the number of ways freed, for one cycle,
three cycles after the slot. That is cycle t + 4 for a request at the pins in cycle t, or t + 5 when a
lookup takes cycle t + 1. Sweeps run whether or not the slice is enabled.

The sweep bound keeps every age exact in 8-bit serial-number arithmetic. A way that was last updated d
epochs ago must be freed before d reaches 128. A set is visited once per round of 128 x I cycles, where I is
max(SWEEP_INTERVAL, 4), which is R = 128 x I / 2^shift epochs. A way becomes due when d reaches the timeout T
and is freed at the next visit, at most ceil(R) epochs later, with one more epoch for the epoch register's
delay and the partial epoch at the start. The register rule is therefore

    T + ceil(128 x max(SWEEP_INTERVAL, 4) / 2^shift) + 1 <= 127.

At the reset values (T = 64, I = 64, shift 16) a round is 8,192 cycles, R = 0.125 epoch and the sum is 66.
The tightest legal setting with the shortest interval is shift 7, I = 4 and T = 122, where R = 4 epochs and
the sum is exactly 127. At shift 0 a round of 512 cycles spans 512 epochs, so no timeout is legal there. The
rule is for software and is not enforced by the hardware.

Table clear
-----------

The SRAMs are not reset. A clear writes all ways of one set per cycle with the entry 0, through the write
port and its bypass, and takes 128 cycles. It starts after every reset and at every 0-to-1 change of the
effective enable. A start during a clear restarts it from set 0. Let S be the cycle in which the clear
starts (defined under Resets and Configuration). A lookup whose slot lies in cycles S to S + 127 is
untracked (forwarded without a copy, with ``event_untracked``) and is not written back. A lookup whose slot
is in cycle S + 129 or later sees the cleared table. The outcome for a slot in cycle S + 128 is free. A sweep
whose slot would fall in the clear is ignored and gives no ``event_expired``. The clear has the write port
to itself, so a write-back of an earlier lookup or sweep that meets it is dropped. That loses nothing,
because the clear removes every entry.

False hits
----------

A lookup of an untracked flow into a full set hits falsely when one of the ``WAYS`` tags equals its own, with
probability ``WAYS`` / 2^23. At 8 ways this is 9.5e-7 per lookup. In the worst case, with every lookup at the
line rate of 450 million per second being an untracked flow into a full set, a slice sees about 430 false
hits per second. A falsely hit segment is treated as a segment of the other flow. It is almost always
dropped as out of order (its sequence number equals the other flow's expected number with probability
2^-32), and a SYN takes over the way as a hit, without ``event_evict``. The earlier 19-bit tag gave about
6,900 false hits per second at the same rate.

Copies and credits
==================

A packet is copied when its result is in order or SYN, its effective ``cfg_client_enable`` is 1, and the
credit count is above 0. The decision unit decides in cycle 7 from the count as registered before that
cycle. A copy lowers the count by one, whatever the length of the packet. If the client is enabled and the
count is 0, the copy is not sent and ``event_no_credit`` pulses. With the client disabled there is neither a
copy nor ``event_no_credit``.

The count is 6 bits wide and is 0 after reset. Every ``client_credit`` pulse raises it by one. A pulse and a
copy in the same update leave it unchanged, and the copy still needs a count above 0 before it. A pulse that
arrives at a count of 63 is lost, so the consumer never grants more than 63 credits outstanding. Copies
are sent at most once every two cycles, so 63 credits keep a client at full rate over a credit round trip of
up to 126 cycles (140 ns), which leaves room for a consumer on the far side of the die. A count of 63 needs 6
bits.

Configuration
=============

The slice registers its ``cfg_*`` pins in every cycle. The effective enable and client enable are loaded from
those registers in every cycle in which stage 1 holds no beat (also in a gap inside a packet), holds a beat
that the discard after reset drops, or holds the first beat of a packet. A packet keeps the values of its
cycle 0: it uses the ``cfg_enable`` and ``cfg_client_enable`` values that were at the pins then, and a change
never takes effect inside it. ``cfg_age_timeout`` is used by the sweep as it stands in its register.

Every 0-to-1 change of the effective enable starts a table clear, as after a reset. The clear starts in the
first cycle in which the new effective enable is in force. If ``cfg_enable`` rises at the pins in cycle t
while the link is idle, that is cycle t + 2. The packet whose first beat carries the change is looked up in
its cycle 5, inside the clear, and is untracked.

At the top, a register write is sent to the core domain by the configuration crossing and reaches every
slice at once, through the core's configuration registers and the link register of each slice.

Top level
=========

Timestamp and epoch
-------------------

The timestamp is a 64-bit count of ``clk`` cycles. It is held at 0 during a core reset and counts from the
end of the top's synchronized core reset. No register enables it, and neither the configuration nor a
fabric reset changes it. It is 0 in the cycle that begins at the 2nd rising ``clk`` edge after ``rst_n``
rises (the 3rd when the first synchronizer flop misses the edge) and rises by one at every edge after that.
E0 always comes two edges after the end of that reset, and the timestamp is therefore 2 in cycle R of every
slice, whichever edge the synchronizer took. It wraps from 2^64 - 1 to 0, which takes about 650 years at
900 MHz. The low word wraps every 2^32 cycles (4.77 s), and its carry into the high word is registered one
cycle ahead, so the count is exact in every cycle.

.. list-table:: Timestamp after a core reset
   :header-rows: 1
   :widths: 60 40

   * - cycle
     - timestamp
   * - while the top's synchronized core reset holds
     - 0
   * - the cycle that begins at the edge where that reset ends (2nd or 3rd edge after ``rst_n`` rises)
     - 0
   * - cycle R of the slices
     - 2
   * - cycle R + j
     - j + 2

A read of TIMESTAMP_LO returns the low word of a snapshot of the timestamp, and a following read of
TIMESTAMP_HI returns the high word of the same snapshot. The snapshot holds the timestamp as registered in
the cycle before the ``clk`` edge that takes it. When the snapshot crossing is idle, the request leaves the
fabric at the ``hclk`` edge that ends the first cycle of the read's data phase, and the core side takes the
snapshot at the 6th ``clk`` edge after that request (the 7th when the request synchronizer misses). A read
value V therefore means that the snapshot was taken in the cycle in which the timestamp was V, which is
cycle R + V - 2 of the last core reset.

The epoch sent to the slices is ``timestamp[shift+7:shift]``, where shift is the core's copy of EPOCH_SHIFT
and values above 56 act as 56. It is registered and passes the link register, so the slice pins carry in
cycle R + j the epoch of the timestamp value j, and the epoch is 0 in cycle R. From a core reset until the
resent configuration arrives (under Resets), the shift is the reset value of 16. At that value an epoch is
65,536 cycles (72.8 us), the 8-bit epoch wraps every 18.6 ms and the default timeout of 64 epochs is 4.66 ms.

Sweep generator
---------------

Every max(SWEEP_INTERVAL, 4) cycles the generator sends one ``sweep_valid`` pulse with ``sweep_set`` to all
slices at once. ``sweep_set`` counts from 0 to 127 and wraps. The generator runs from the end of a core
reset, whether or not any slice is enabled. The minimum interval of 4 cycles leaves every slice time to
serve one request before the next arrives.

Counters
--------

Each slice has 13 counters at the top, 40 bits wide, wrapping, and 0 after a core reset. Each adds its event
pulse, and the expired counter adds the value of ``event_expired``. An event at the slice pins passes the
link register and is added a few cycles later. The width follows from the wrap time. An event that can occur
in every cycle (``event_packet`` for one-beat frames) wraps 40 bits after 2^40 / 900 MHz = 1,222 s (20.4
min). At one event per two cycles, the highest rate of the TCP results, it wraps after 2,443 s (40.7 min).
A 32-bit counter would wrap after 4.8 s and 9.5 s. The expired counter can take up to ``WAYS`` in one sweep,
but over time no more ways expire than SYN segments allocate, which is at most one per two cycles.

Register access
---------------

The fabric side holds the AHB-Lite slave and the registers. Counter and timestamp reads cross to the core
domain by a snapshot handshake. The core side copies the addressed 40-bit counter or the 64-bit timestamp
into a snapshot register in one ``clk`` cycle, taking the value registered before that cycle's increment, and
answers. A read of a low word takes the snapshot, and the high word is served from it, so a carry between
the two reads never tears the value. The register map, the responses and the wait states are given in
*Ailanthus-FMON interface*.

STATUS[0], the core reset as the fabric sees it through its synchronizer, decides whether a counter or
timestamp read gets its data. The slave looks at STATUS[0] in every cycle of the data phase, not at the
address phase. In the first data-phase cycle it holds the value that the synchronizer took at the ``hclk``
edge that ends the address phase, which is also the bit that a STATUS read with the same address phase
returns.

.. list-table:: Counter and timestamp reads around a core reset
   :header-rows: 1
   :widths: 40 60

   * - STATUS[0] in the data phase
     - response
   * - 1 in the first cycle
     - ERROR in two cycles, and no snapshot is requested
   * - 0 in the first cycle, 1 in a later cycle
     - ERROR, starting in the first cycle with STATUS[0] at 1, and the pending snapshot is abandoned
   * - 0 in every cycle
     - OKAY with the data

A read therefore ends OKAY exactly when STATUS[0] is 0 in every cycle of its data phase. This includes
``COUNTER_HI`` and ``TIMESTAMP_HI`` reads that would otherwise be served from a record. STATUS[0] rises at the
2nd ``hclk`` edge (the 3rd when the synchronizer misses) after the top's synchronized core reset begins, and
that reset begins at the 2nd ``clk`` edge (the 3rd) after ``rst_n`` falls. A read that ends before STATUS[0]
rises gets OKAY with a value from before the reset. STATUS[0] falls at the 2nd ``hclk`` edge (the 3rd) after
the synchronized reset ends, so a read in the last cycles of the reset, after ``rst_n`` has risen, still
ends with ERROR although the core already runs. STATUS[0] rises again only with the next core reset. Once a
STATUS read has returned bit 0 as 0, every later counter or timestamp read ends OKAY until ``rst_n`` falls
again.

Crossings
---------

The configuration crosses from ``hclk`` to ``clk`` by a toggle request and acknowledge, with the data held
stable in the fabric while a transfer is in flight. The held copy is loaded only when a transfer starts and
is never reset. The core side loads every field of every slice at once when it sees the request toggle. A
register write made while a transfer is in flight is sent once the acknowledge returns, with the latest
values. The snapshot crosses by a request with its index held stable and an acknowledge with the snapshot
held stable. The core reset status crosses to the fabric through ``fmon_sync``. A request is sent only while
its acknowledge matches, and the synchronizers of the acknowledges and of the core reset status run through
the fabric reset (their reset input is tied off), so they always show the core's state.

Resets
======

Each domain has its own reset, and the slices follow the core reset. No port accepts a transfer while the
logic behind it is in reset.

.. list-table:: What each reset does alone
   :header-rows: 1
   :widths: 16 34 22 28

   * - reset
     - clears
     - keeps
     - afterwards
   * - ``rst_n`` (core reset)
     - the slices (every valid, decision, credit, event, configuration and control flop), counters,
       timestamp, sweep generator, the core side of both crossings
     - the registers and the AHB-Lite slave, which keep serving
     - Each slice discards beats up to the first packet boundary and clears its table. The fabric sees the
       reset, answers counter and timestamp reads with ERROR, and sends the programmed configuration again
       when the reset ends.
   * - ``hresetn`` (fabric reset)
     - registers to their reset values, the AHB-Lite slave, the fabric side of both crossings and its
       snapshot records
     - the whole core domain, which keeps forwarding, tracking and counting
     - the fabric sends its reset values, so every slice is disabled at its next packet boundary
   * - both
     - everything above
     -
     - the slices run disabled until software enables them, except that a fabric reset that begins late in
       the core reset can let the values of the last transfer before it stand from cycle R until the reset
       values arrive (*Ailanthus-FMON interface*, Resets)

The core reset path is ``rst_n`` to ``fmon_sync`` (two flops, not themselves reset) to the core reset of the
top, then one ``fmon_slice_link`` register to the slice's ``rst_n`` pin, and the slice's own register
(``reset_q``) before it fans out. Let E0 be the first rising edge at which a slice samples ``rst_n`` high,
and cycle R the cycle that begins at E0. A beat or credit pulse at the slice pins in cycle R is the first one
that counts. At the top, E0 is the 4th rising edge of ``clk`` after ``rst_n`` rises, or the 5th when the
first synchronizer flop misses the edge.

After every reset the ingress discards beats (no egress, no client, no event) from cycle R up to and including
the first beat with ``tlast``, or until the first cycle with ``tvalid`` low, whichever comes first. On an idle
link the first packet is therefore forwarded normally, and after a gap the rest of a packet that the reset cut
is forwarded as a packet of its own. The table clear starts in cycle R (S = R), and the credit count is 0.

The fabric reset path is ``hresetn`` to ``fmon_sync`` to the fabric reset. The AHB address phase is captured
even while the synchronized reset still holds the fabric, because masters drive IDLE while ``hresetn`` is
low. A transfer captured in that time is held with ``hreadyout`` low in its data phase until the reset ends,
and is then served. An access in its data phase when the fabric reset begins is abandoned.

Configuration after a core reset
--------------------------------

During a core reset the core side of the configuration crossing holds the reset values of the registers
(every enable 0, AGE_TIMEOUT 64, SWEEP_INTERVAL 64 and EPOCH_SHIFT 16), while the fabric keeps the
programmed registers. From cycle R until the resent configuration reaches their pins, the slices therefore run
with tracking and copies disabled and a timeout of 64, unless a fabric reset overlaps the end of the core reset
(under Resets). Each forwards every packet that the discard rule lets
through, without a lookup or a copy, and the sweep generator and the epoch use an interval of 64 and a shift
of 16.

The fabric marks the configuration pending in every cycle in which STATUS[0] is 1 and sends nothing in that
time. It sends the registers as they stand in the first cycle in which STATUS[0] is 0, so a register write
made during the reset is part of the resend. A transfer that was in flight when the reset came, or that the
fabric started before it saw the reset, is acknowledged before the core reset ends, because the minimum
length of ``rst_n`` covers it (under Minimum reset lengths). The crossing is therefore idle when STATUS[0]
falls, and the resend never waits for an earlier transfer.

.. list-table:: Resend after a core reset
   :header-rows: 1
   :widths: 50 50

   * - step
     - edge
   * - the top's synchronized core reset ends
     - 2nd ``clk`` edge after ``rst_n`` rises, 3rd when the synchronizer misses
   * - STATUS[0] falls
     - 2nd ``hclk`` edge after that, 3rd when the synchronizer misses
   * - the request toggles and the held copy loads
     - the next ``hclk`` edge
   * - the core's configuration registers load
     - 3rd ``clk`` edge after the request, 4th when the synchronizer misses
   * - the slices' ``cfg_*`` pins change, through the link registers
     - the next ``clk`` edge

From the end of the synchronized reset to the slice pins the path is at most 3 ``hclk`` periods and
4 ``clk`` periods (11.9 ns), and more than 2 ``hclk`` periods and 3 ``clk`` periods. Every slice therefore
sees the resent configuration at its pins from cycle R + 6 at the earliest and cycle R + 8 at the latest,
which is the 13th rising ``clk`` edge after ``rst_n`` rises at the latest (13.3 ns). The bound assumes that a
synchronizer misses an edge only when its input changed less than 139 ps (an eighth of a ``clk`` period)
before it.

Each slice applies the resent values from the first packet whose cycle 0 is at or after that cycle (under
Configuration). A slice whose resent enable is 1 starts a table clear again in the first cycle in which the
enable is in force, which restarts the clear that began in cycle R. On an idle link that is cycle R + 10 at
the latest, so every lookup with its slot in cycle R + 139 or later sees a cleared table and is tracked.
These counts are derived from the RTL. The ``core_reset`` run checks that the slices follow the programmed
configuration after a core reset, but it does not time the resend.

Minimum reset lengths
---------------------

``rst_n`` must be low for at least 16 ``clk`` cycles, and ``hresetn`` for at least 4 ``hclk`` cycles. Both
clocks run during either reset, and at power-up both resets are asserted.

The core reset must last until a configuration request that the fabric sent just before it saw the reset
has reached the core side, so that the handshake is level when the reset ends.

.. list-table:: Core reset length
   :header-rows: 1
   :widths: 70 15 15

   * - step
     - ns
     - clk cycles
   * - the fabric sees the core reset (status synchronizer, up to 3 ``hclk`` edges)
     - 7.5
     - 6.8
   * - the last request the fabric can send before that (one ``hclk`` edge)
     - 2.5
     - 2.3
   * - that request crosses the core-side synchronizer (3 ``clk`` edges)
     - 3.3
     - 3.0
   * - the core side follows it and acknowledges (one ``clk`` edge)
     - 1.1
     - 1.0
   * - core reset needed
     - 14.4
     - 13
   * - ``rst_n`` low can exceed the synchronized reset by one cycle
     -
     - 1
   * - ``rst_n`` minimum, with two cycles of margin
     -
     - 16

The link register and the slice's ``reset_q`` delay the slice reset by two cycles but do not shorten it,
and every flop of the slice clears at the first edge with ``reset_q`` high, valid bits of all ten stages
included. The snapshot crossing levels in the same time, answering any request in reset at once with an
error. The top's counters share one adder around a ring of 13 entries and need 13 cycles of core reset to
clear, which the same length covers.

The synchronizers of the core status and of the acknowledges run through the fabric reset, so they show
the core's state when it ends. The fabric reset returns the snapshot request toggle to 0. When it interrupts
a counter or timestamp read whose request is out, the core answers that request and then the return to 0
as one more request. The first answer must reach the fabric before the first request after the reset goes
out; otherwise the first counter or timestamp read after the reset takes it for its own acknowledge and ends
OKAY with the interrupted read's value. Once the first answer has reached it, the fabric waits for the
second before it sends.

.. list-table:: Fabric reset length
   :header-rows: 1
   :widths: 76 24

   * - step
     - edge
   * - the interrupted request goes out, at the end of the read's first data-phase cycle; ``hresetn``
       falls no earlier than the start of the read's address phase, since masters drive IDLE while it is
       low
     - ``hclk`` edge e0
   * - the core answers it (request synchronizer, three stages, acknowledge toggle)
     - 6th ``clk`` edge after e0, 7th when the synchronizer misses
   * - the fabric reset ends
     - 2nd ``hclk`` edge after ``hresetn`` rises at the earliest
   * - the first new request goes out, when the read whose address phase is the first ``hclk`` cycle
       after ``hresetn`` rises is served
     - 3rd ``hclk`` edge after ``hresetn`` rises, so e0 + (N + 1) ``hclk`` periods at the earliest with
       ``hresetn`` low for N cycles
   * - the acknowledge synchronizer's first flop must hold the answer before the edge that decides it
     - e0 + (N - 1) ``hclk`` periods

The answer is at the synchronizer at most 6 ``clk`` periods and two 139 ps windows after e0 (the first
``clk`` edge is missed only within 139 ps of the request, and the answer must come 139 ps before the
``hclk`` edge), 6.94 ns at 900 MHz. With N = 3 (5.0 ns) a stale acknowledge is possible; with N = 4
(7.5 ns) it is not, with 0.56 ns to spare, less than a quarter of an ``hclk`` period. The 4 cycles hold
while 6 ``clk`` periods and 278 ps fit in 3 ``hclk`` periods: with ``hclk`` at 400 MHz, for ``clk`` at
831 MHz or faster. The same 4 cycles cover the clearing of the registers and the slave, which takes one
``hclk`` edge with the fabric reset high, even when the reset is synchronized one cycle shorter than
``hresetn`` low. These counts are derived from the RTL. The bench's ``fabric_reset_snapshot`` run holds
``hresetn`` low for 4 ``hclk`` cycles across counter and timestamp reads in flight at four phases of
``hclk`` against ``clk``; it tries neither 3 cycles nor a slower ``clk``.

Cases from the second review
============================

A second review of the design worked five cases through it. Each is settled by the rule below.

Stale flows after a re-enable
-----------------------------

A slice expected sequence number 1000 of a flow and was then disabled while segments 1000 to 4999 passed.
When it was enabled again, segment 5000 was ahead of the stale entry and was dropped, and so was every
retransmission, until the entry aged out. The rule is that every 0-to-1 change of the effective enable starts the
128-cycle table clear, as after a core reset, and lookups are untracked until it ends. This also makes the
epoch-shift rule workable. The shift may change only while every slice is disabled, and the clear at the
re-enable removes every age that was written under the old shift.

AHB write just after the fabric reset
-------------------------------------

A write in the first ``hclk`` cycle after ``hresetn`` rose was acknowledged and lost, because the
synchronizer still held the slave in reset while the address phase completed with ``hready`` high. The rule
is that the address-phase capture is not held in the synchronized reset (masters drive IDLE while ``hresetn`` is low),
and ``hreadyout`` is held low in a captured access's data phase until the reset ends. The access is then
served.

Credits granted soon after reset
--------------------------------

Credits granted just after a reset were lost for good, and the client port never got them back. The rule is
that at the top the first permitted credit pulse is in the cycle after the 6th rising ``clk`` edge after ``rst_n``
rises. The path is two synchronizer flops, the link register and the slice's re-register, with one edge lost
when the first flop misses, so E0 is the 5th edge at the latest and the rule leaves one cycle of margin. The
consumer then grants only its free buffers, and grants the occupied ones as they drain.

Load of the slices in the top's IR analysis
-------------------------------------------

The top's IR-drop check had no defined load for the eight slices. The rule is that the top's analysis loads each slice
instance with that slice's signed-off workload power, the eight SRAMs at 2.5 mW each included, over its M6
supply pins. The sign-off command does this by default for a hardened block, from the block's own run, and
an analysis without that load is a failure, not a pass. The slice's drop (at most 1.0%) is measured from its
M6 pins and the top's (at most 2.0%) from the top's pins to the slice pins, so the two add to the 3% limit.

First packet after reset on an idle link
----------------------------------------

A complete first packet was discarded when the reset ended on an idle link, because the discard waited for a
``tlast``. The rule is that the discard after reset ends at the first ``tlast`` or at the first cycle with ``tvalid``
low, whichever comes first.

Timing budgets
==============

Corners and cells
-----------------

The core clock closes at 900 MHz at SS (0.63 V, 100 C) with on-chip variation, and hold closes at FF too.
The setup uncertainty is 33 ps and the hold uncertainty 8 ps in every mode. Cells and nets are derated by 5%
early and late, and the SRAM by 10%, because it has a typical view only. Every figure that rests on the SRAM
is therefore an estimate. Ports are driven by ``BUFx2_ASAP7_75t_R`` and loaded with 5 fF. At most 35% of the
cells are SLVT, and the cycle-6 loop is planned in LVT so that SLVT is left for repair.

Port budgets
------------

Port budgets count from the mean clock arrival at the port registers (``at_mean_arrival``). The slice's
budgets are the top's, plus the top's own port buffer and wire to the slice pin, about 20 ps, because each
top port sits on the track of its slice pin 8 um away. The 20 ps is still a planning figure, because
top-trial-4 reports slack at the slice pins but not this delay. The north-side ports of the slice meet the
link registers in the channel above it and get 40% of the period each way. The slice column below is what
the slice's func-mode constraints set.

.. list-table:: Port budgets (func mode)
   :header-rows: 1
   :widths: 28 18 18 36

   * - ports
     - top
     - slice
     - derivation
   * - ingress, input
     - 500 ps
     - 520 ps
     - 500 + 20
   * - egress, output
     - 445 ps
     - 465 ps
     - 445 + 20
   * - client data, output
     - 555 ps
     - 575 ps
     - 555 + 20, with the consumer across the die
   * - client credit, input
     - 555 ps
     - 575 ps
     - 555 + 20
   * - ``cfg_*``, ``sweep_*``, ``timestamp_epoch``, ``rst_n``, input
     - none (internal)
     - 444.4 ps
     - 40% of 1,111 ps
   * - ``event_*``, output
     - none (internal)
     - 444.4 ps
     - 40% of 1,111 ps
   * - AHB-Lite, both ways
     - 1,000 ps against ``hclk``
     - none
     - top only
   * - scan ports, every mode
     - 30%
     - 30%
     - of the period (333.3 ps in func, 3 ns in shift)

The top's func-mode constraints hold ``scan_enable`` at 0 by case analysis, because it is a shift-only signal
and cannot meet 30% at the top and 30% at the slice over the 700 um stack. The shift-mode constraints of both
levels time it as an input under the shift budget (S7 in *Ailanthus-FMON design review*). In ``shift`` mode
every port has 30% of the 10 ns period. Inside the slice the ingress register has 1,111 - 33 - 520 = 558 ps
from the pin, the egress registers 613 ps to the pin, and the client registers 503 ps.

Cycle-6 loop
------------

The cycle-6 path starts at the SRAM clock and at the write-back registers that feed the bypass, runs
through the bypass, the compares and the victim choice, and ends at the result and write-back registers. It
must close in one cycle. Because the late change routes the per-way sign into the
decision, the base revision must close it with at least 100 ps of slack at SS.

.. list-table:: Cycle-6 budget (ps)
   :header-rows: 1
   :widths: 56 22 22

   * - item
     - plan
     - slice-trial-7, estimate
   * - period
     - 1,111
     - 1,111
   * - setup uncertainty
     - -33
     - -33
   * - SRAM clock to output, 218 typical with the 10% derate
     - -240
     - -239.8
   * - capture setup and the derate on the clock paths
     - -72
     - -27.7, ideal clocks
   * - logic and wire available
     - 766
     - 810.5
   * - reserve for the late change
     - -100
     - -100
   * - limit for the base revision
     - 666
     - 710.5
   * - logic, 12 levels at 45 ps (LVT at SS) in the plan, 14 levels as placed
     - 540
     - 527.3, wire included
   * - wire across the SRAM block
     - 75
     -
   * - slack above the reserve
     - 51
     - 183.2

In slice-trial-7 (placement parasitics, ideal clocks, the SRAM's typical view derated by 10%) the worst path
of the loop runs from ``rdata_out[35]`` of way 1 to ``u_flow_table.write_enable_q[7]`` and arrives at
767.1 ps, with a slack of +283.2 ps, which is 183.2 ps above the reserve. Its one slow stage is an XOR behind
a buffer with a fanout of 10 (105.6 ps). The figures rest on the SRAM's typical view and are estimates. The
ideal clocks also leave out the derate on the clock paths, which the clock tree will add. The worst slack of
the placed slice is +257.5 ps, from ``ingress_tvalid`` (520 ps budget) to ``u_ingress.in_packet_q``.

The 12 planned levels are the bypass select, the widest of the parallel compares (the sign of the 32-bit
difference of sequence numbers, next to the 23-bit tag compare, the equality compare and the pairwise age
signs), the hit and victim priority, and the write-enable select. Choosing the oldest way by subtracting each
age from the epoch would take 18 levels, 810 ps of logic and 885 ps in all, about 120 ps short of the 766 ps
before any reserve.

Floorplan
=========

Slice
-----

The slice core is sized from the synthesized standard-cell area, which the floorplan script reads from the
netlist. The cells grow by a fixed factor to their routed area, the SRAMs are added as they are, and the core
is sized for 53% utilization after routing, in a 2:1 rectangle on the site and row grid.

The plan took a growth of 1.3, because scan flops are 25% larger than plain ones (1.35 um against 1.08 um wide
in the kit) and repair, the clock tree and the SRAM hold buffers add 8 to 24%. In slice-trial-2 the placed
slice stood at 50.7%, above the placement bound of 49% (53% less about 420 um2 of clock tree, SRAM hold buffers
and scan-chain hold buffers still to come). By placement the cells had grown 1.19 times, through the scan
flops, 931 port buffers, the scan enable tree and repair, and 1.19 + 420 / 2,766.7 = 1.34. The floorplan
therefore takes 1.4, and slice-trial-3 placed at 48.5%.

.. list-table:: Slice core (first synthesis, slice-trial-7)
   :header-rows: 1
   :widths: 60 40

   * - quantity
     - value
   * - synthesized standard-cell area (18,490 cells)
     - 2,766.7 um2
   * - grown standard-cell area, x 1.4
     - 3,873.4 um2
   * - SRAMs, 8 x 8.36 x 33.6 um
     - 2,247.2 um2
   * - core area, (3,873.4 + 2,247.2) / 0.53
     - 11,548 um2
   * - core width, sqrt(2 x 11,548) = 151.98, rounded to the 0.054 um site
     - 151.956 um
   * - core height, half the width, rounded to a pair of rows (0.540 um)
     - 76.140 um
   * - die, the core with 1.08 um west and east and 2.16 um south and north
     - 154.116 x 80.460 um

The synthesized area and cell count are from the first slice synthesis (*First synthesis and the choice of
WAYS*), and slice-trial-7 holds the same netlist. The plan's core of 156 x 78 um assumed 24,000 cells and
3,230 um2. The smaller netlist outweighs the larger growth factor, so the core came out 151.956 x 76.140 um.

The die is larger than the core by a margin on every side, so that the M1 and M2 rails end inside it. With a
die equal to the core the south and north rails lay half outside the die and were left unconnected
(slice-trial-4, PSM-0038). With margins south and north only, the rails reached the west and east edges and
became supply pins on M1 and M2, which the floorplan check refuses (slice-trial-5). The west and east margins
are 1.08 um (20 sites). The south and north margins are 2.16 um, the least margin on both the row grid
(0.270 um) and the M4 track grid (0.048 um), so the SRAM pins, flush with the core's south edge, land on
tracks.

Two stacked SRAMs are 67.2 um tall, which a 2:1 core at 53% reaches at a routed standard-cell area of about
2,600 um2. Below that, the SRAMs move to one row of four facing pairs along the south edge. The floorplan
script stops with an error when the core is less than 4 um taller than two SRAMs.

The eight SRAMs stand in four columns of two in the middle of the core, flush with its south edge:
A (MY), a 14 um channel, B (R0), C (MY), a 14 um channel, D (R0). The kit places every SRAM pin on the left
edge in M4, so each pair faces its channel and B and C stand back to back. The block is
4 x 8.36 + 2 x 14 = 61.44 um wide and 67.2 um tall, and it is centred in the core, at
1.08 + (151.956 - 61.44) / 2 = 46.338 um from the west edge of the die. The floorplan script moves columns
A, B and D up to the next site (0.054 um), so A starts at 46.386 um and the channels are 14.050 and 14.006 um
wide. The flow-state unit sits in and just north of the two channels. The parser, checksum, hash and
delay stages 1 to 4 lie west of the block, and stages 5 to 10, the decision gating and the egress and client
registers east of it. The beat crosses from stage 4 to stage 5 over the SRAMs on M6 in one stage, about
65 um. Over its 67.2 um height M6 offers 1,050 tracks at a pitch of 0.064 um for the 290 bits.

Each channel is 14 um wide because it must carry every SRAM net out of the block. A channel faces four SRAMs
with 144 signal pins each (64 read data, 64 write data, two 7-bit addresses and two enables, with the write
mask tied in place and the clocks from the tree), 576 nets in all. M3 at 0.036 um and M5 at 0.048 um give
27.8 + 20.8 = 48.6 vertical tracks per um, and about 41 per um once 15% is left for straps and vias, so
576 / 41 = 14 um carries every net north even with no logic in the channel. The channel also holds the tap
cells and the hold buffers. Each SRAM has 80 inputs with a hold time of 50 ps, 55 ps with the derate, which
takes two or three hold buffers each at FF, about 50 um2 in a channel of 940 um2.

.. list-table:: Slice floorplan (um, origin at the south-west corner of the die, as placed in slice-trial-7)
   :header-rows: 1
   :widths: 46 10 10 10 10 14

   * - object
     - x0
     - y0
     - x1
     - y1
     - orientation
   * - slice outline (die)
     - 0
     - 0
     - 154.116
     - 80.460
     -
   * - core
     - 1.080
     - 2.160
     - 153.036
     - 78.300
     -
   * - west region: parser, checksum, hash, stages 1 to 4
     - 1.080
     - 2.160
     - 46.386
     - 78.300
     -
   * - way 0 (column A, south)
     - 46.386
     - 2.160
     - 54.746
     - 35.760
     - MY
   * - way 1 (column A, north)
     - 46.386
     - 35.760
     - 54.746
     - 69.360
     - MY
   * - channel 1: flow-state unit, ways 0 to 3
     - 54.746
     - 2.160
     - 68.796
     - 69.360
     -
   * - way 2 (column B, south)
     - 68.796
     - 2.160
     - 77.156
     - 35.760
     - R0
   * - way 3 (column B, north)
     - 68.796
     - 35.760
     - 77.156
     - 69.360
     - R0
   * - way 4 (column C, south)
     - 77.156
     - 2.160
     - 85.516
     - 35.760
     - MY
   * - way 5 (column C, north)
     - 77.156
     - 35.760
     - 85.516
     - 69.360
     - MY
   * - channel 2: flow-state unit, ways 4 to 7
     - 85.516
     - 2.160
     - 99.522
     - 69.360
     -
   * - way 6 (column D, south)
     - 99.522
     - 2.160
     - 107.882
     - 35.760
     - R0
   * - way 7 (column D, north)
     - 99.522
     - 35.760
     - 107.882
     - 69.360
     - R0
   * - north strip: flow-state unit, north port registers
     - 46.386
     - 69.360
     - 107.882
     - 78.300
     -
   * - east region: stages 5 to 10, decision, egress and client registers
     - 107.882
     - 2.160
     - 153.036
     - 78.300
     -

The SRAM positions are those that the floorplan script sets and prints. The logic regions are not fenced,
and the placer puts the logic there by its connections to the pins and SRAMs. Each channel carries a
placement blockage that caps its density at 60%, so that the hold buffers of the SRAM inputs still fit after
the clock tree. A keep-out of 1.0 um surrounds the SRAM block on its west, east
and north sides and lines both sides of each channel. There is none between the stacked SRAMs of a column,
between B and C, or along the south edge.

The ingress pins (290) are on the west edge and the egress and client pins with ``client_credit`` (583) on
the east edge, all in M4 and spread evenly along the edge. On the east edge ``egress_tdata[i]`` and
``client_tdata[i]`` stand side by side, and so do the other pairs, because both registers load from the same
stage 9 bit. The other 60 pins (clock, reset, configuration, sweep, epoch, events and scan) are on the north
edge in M5, over the SRAM block between x = 46.386 and 107.882 um, with ``clk`` in the middle.

Top
---

The slices are stacked in R0 with ``u_slice0`` at the south. A plain channel of 6.036 um lies north of each
slice and holds that slice's ``fmon_slice_link``, the repeaters of the north-south nets and the clock buffers.
The eighth channel lies between ``u_slice7`` and the north region. The top's own logic is in a north region of
43.242 um. The floorplan script derives the die from the slice outline and the top's synthesized area, and
places every slice on the sites and on the M4 and M5 tracks (a grid of 0.432 um across and 0.048 um up), so
that each top port lands on the track of its slice pin.

.. list-table:: Top stack and die (top-trial-4)
   :header-rows: 1
   :widths: 60 40

   * - quantity
     - value
   * - slice outline, from its abstract
     - 154.116 x 80.460 um
   * - top's own synthesized area, 21,406 cells with 6,035 flops
     - 2,989.3 um2 in the north region, 123.1 um2 in the links
   * - strips, 8 um on the 0.432 um grid, 0.432 x round(8 / 0.432)
     - 8.208 um
   * - slice pitch, 80.460 + 6 rounded up to the 0.048 um grid
     - 86.496 um, channel 6.036 um
   * - die width, 154.116 + 2 x 8.208
     - 170.532 um
   * - north region, 1.3 x 2,989.3 / 0.53 / 170.532 = 43.0 um, die height rounded up to the row
     - 43.242 um
   * - stack height, 8 x 86.496 + 43.242
     - 735.210 um
   * - die
     - 170.532 x 735.210 um

The plan's die of 172 x 702 um grows to 170.532 x 735.210 um because the slice came out 1.9 um narrower and
2.5 um taller with its edge margins, and the top's own logic came out half as large again as its estimate of
2,000 um2, which makes the north region 13.2 um taller than the planned 30 um.

A channel carries one link (42 flops), repeaters for up to 8 x 42 = 336 nets and a few clock buffers. In
top-trial-4 a channel holds 85 to 229 cells (18.4 to 62.5 um2), 2.2 to 9.9% of its rows between the 1.0 um
keep-outs. Its width is set by the keep-outs and the rows, not by its cells, and stays at half the 12 um
limit. The 8.208 um strips west and east of the slices hold the port buffers (290 a slice on the west side,
583 on the east side), so the nets to the slice pins are a few micrometres long. North-south nets between the
north region and the links run on M7 over the slices. Each slice has 42 of them (26 towards the slice, 16
events back), so at most 7 x 42 = 294 cross a slice, against 154.116 / 0.064 = 2,408 M7 tracks across its
width.

.. list-table:: Top floorplan (um, origin at the south-west corner of the die)
   :header-rows: 1
   :widths: 46 14 14 12 14

   * - object
     - x0
     - y0
     - x1
     - y1
   * - die
     - 0
     - 0
     - 170.532
     - 735.210
   * - ``u_slice`` k (R0), k = 0 to 7
     - 8.208
     - 86.496 k
     - 162.324
     - 86.496 k + 80.460
   * - channel k: ``fmon_slice_link`` k, repeaters
     - 0
     - 86.496 k + 80.460
     - 170.532
     - 86.496 (k + 1)
   * - north region: AHB-Lite, registers, crossings, counters, sweep, timestamp
     - 0
     - 691.968
     - 170.532
     - 735.210
   * - west strip: ingress port buffers
     - 0
     - 0
     - 8.208
     - 691.968
   * - east strip: egress and client port buffers
     - 162.324
     - 0
     - 170.532
     - 691.968

Ingress ports are on the west edge and egress, client and credit ports on the east edge, each at the height of
its slice pin (86.496 k plus the pin's y in the slice) on the same M4 track. The rows stop 0.54 um short of
the south and north edges of the die, because pdngen drops the vias of a rail that lies on the die edge. The
AHB-Lite, clock, reset and scan ports (113) are on the north edge.

Clocking
========

In the slice, ``clk`` enters at the middle of the north edge. The slice's own tree drives 4,758 flops
(slice-trial-7), the 16 SRAM clock pins and 11 clock gates. The SRAM clock pins are on the macros' pin edges at
about y = 33.9 and 67.5 um (31.7 um up each macro, above the 2.16 um south margin), in the channels where the
flow-state unit sits. The tree keeps the clock-pin slew at most 60 ps at
the typical corner, and the port registers (ingress, egress, client, north ports) within 30 ps of their mean
arrival. The slice's Liberty view gives the insertion delay of its tree.

At the top, ``clk`` enters at the north edge, above the slices' ``clk`` pins, beside the other clock, reset
and test ports. Its tree drives the north region, the link registers in each channel and the eight slice
``clk`` pins. The slices' flops lie behind their own trees, so the top's registers are clocked later than
the slice pins by the slice's insertion delay, and the link registers and the slices' port registers then
see the same edge. ``hclk`` enters at the north edge and reaches only the north region. Both trees are built
for the slow corner.

The distribution to the slice pins is a binary tree that is symmetric along the stack, so that every pin
sees the same buffers, the same wire lengths on the same layers and the same loads. Its branch points lie in
the west strip, at the midpoints of the channels that they serve. With channel k centred at
y\ :sub:`k` = 86.496 k + 83.478 um, the points are at the stack's middle (386.214 um), the two quarter points
(213.222 and 559.206 um) and the four pair points (126.726 + 172.992 j um). A leaf buffer in each channel,
2 um west of the slice pin, takes the channel's wire from its pair point and drives the pin and a small tap
buffer for the link. A spine carries the edge from the port to the middle in two equal segments, from a
root buffer below the port to a spine buffer in the strip and on to the middle.

.. list-table:: Distribution of ``clk`` at the top
   :header-rows: 1
   :widths: 22 22 28 28

   * - level
     - cell (LVT)
     - position (um)
     - wire it drives
   * - root
     - BUFx16f
     - 85.266, 733.2
     - 214.7 um to the spine buffer
   * - spine
     - BUFx16f
     - 2.87, 600.9
     - 214.7 um to the middle
   * - middle
     - BUFx16f
     - 2.87, 386.214
     - 173.0 um to each quarter point
   * - quarter (2)
     - BUFx16f
     - 2.87, 213.222 and 559.206
     - 86.5 um to each pair point
   * - pair (4)
     - BUFx16f
     - 2.87, 126.726 + 172.992 j
     - 43.2 um up or down the strip and 80.4 um east along the channel to each leaf
   * - leaf (8)
     - BUFx12f
     - 83.27, y\ :sub:`k`
     - the slice pin (11.2 fF at SS) and the link's tap buffer (BUFx4f)

The distribution's runs up and down the west strip are 0.16 um wide on M7 and keep 0.072 um from any other
wire, the kit's least spacing beside a wide wire. The width is the kit's next legal width after the minimum
(its width table allows 0.032, 0.16, 0.288 um and wider on M7, and no even multiple of the minimum), and it
has a fifth of the minimum wire's resistance. The runs along the channels and across the north region keep
the default rule on M6, because a wider wire there cannot pass the M2 to M7 via stacks under every supply
strap (the global router stops with GRT-0228), and each is the same in every channel. Clock nets are routed
on M4 to M8, as before, since the router counts the leaf nets of every tree as clock nets too and overflows
the north region with M6 and M7 alone.

On its own guides the router puts the strip's long runs on M5 at the default width, in whatever column has
room, where the spine and the north region's branch lie beside the tree's upper arms. The global route
stage therefore writes the distribution's guides itself. Each net runs up and down on M7 in a gcell column
of its own: the middle, quarter and pair levels side by side east of the strip's supply straps, and the
root, spine, feed and lift west of them, so that the straps stand between the tree and the other clock
wires. A pin in another column is reached along its own row on M6. The routes are not held: the detailed
router routes the distribution from these guides together with the signal nets.

The north region's tree and each link's tree have a delay chain between their tap and their head buffer,
which stands in for the slice's own tree. The north region's branch leaves the spine at the stack's middle
beside the middle buffer, so that the spine is common to every path between the region and a slice, and
rises up the strip through two BUFx16f (a feed at the middle and a lift 204 um above it) to its chain. A
chain has hops first, BUFx16f cells that each drive a wire across the die on the head's row, and then
BUFx2 cells at the head. A hop grows by about 1.4 from FF to SS and a small buffer by about 1.8, while the
slice's tree grows by 1.69 (198.5 to 270.0 ps at SS against 119.6 to 158.4 ps at FF in its views), so the
two counts are solved from both corners. The north region's chain is set against the mean of the slices'
flops and each link's chain against its own slice's flops: first on the placement estimate, then on the
global routes, then on the clock nets routed alone in detail and extracted (both estimates take the wide M7
runs as M5), then on the extracted routes of the whole design, where the flavours of the chain cells (LVT,
RVT or SLVT, which share one footprint) take the last picoseconds, so that no wire moves. Against its own
slice a link's error adds to its slice's and the north region's, so on the final routes the flavours of the
chain cells and of the slices' leaf buffers are set once more, against the north region's flops and judged
by the bound below. A flavour swap moves a branch about three times as much at SS as at FF, where a chain's
cell count moves it about 1.8 times, so it sets the SS offset for a third of its effect at FF. The north
region's swaps are chosen first, since they move every offset, and a setting is better when fewer offsets
lie beyond 95% of the bound, then when the worst is a smaller fraction of it.

The distribution must hold each slice's flops (its pin's arrival plus the mean of the view's clock tree
path) and each link's registers within 5 ps of the north region's flops at FF, and within 10 ps at SS,
with extracted parasitics. The bound keeps the nominal skew across the boundary small beside what on-chip
variation takes from hold there, which the hold repair must cover and which the bound does not include.
The variation is 5% of each path's clock branches beyond their last common pin, launch and capture
together.

.. list-table:: Clock branches beyond the common pin, by boundary class (estimate)
   :header-rows: 1
   :widths: 26 22 32 20

   * - class
     - last common pin
     - clock beyond it, each side (FF / SS)
     - hold taken (FF / SS)
   * - link k and slice k, both ways
     - leaf k output
     - link chain and tree, slice tree, about 139 / 234 ps each
     - 13.9 / 23.4 ps
   * - north region and link, both ways
     - spine buffer output
     - about 246 / 395 ps each
     - 24.6 / 39.5 ps
   * - input port to slice
     - none, the minimum delay counts from the top's mean arrival
     - capture only, about 300 / 475 ps to the flops
     - 15.0 / 23.8 ps
   * - slice to output port
     - none
     - launch only, as above
     - 15.0 / 23.8 ps

In the top's own runs a slice's tree is the view's underated arc, so half of the first class and the slice's
part of the port classes are seen only in flat timing. The hold repair therefore times the slice views
corrected pin by pin to flat timing: on the routed stage's netlist and parasitics, each slice input's hold
check and each output's minimum clock-to-output arc get the increment that makes the top read that pin as
the flat hierarchy does, at FF and at SS (release 1.0 used one early derate for all pins, 0.87 on the
output arcs and 1.27 on the hold checks, set by the worst pin). The links and their slices carry most of the boundary's nets,
and their cost is set by the slice's tree and the link's chain, not by the distribution, so the lower
insertion helps the north region's paths and the ports but not those.

The flow's reports measure the bound: they print each branch at both corners on the stage's parasitics
(FIGURE clock slice, FIGURE branch and FIGURE distribution lines), and the final report does so on the
extracted routes. The flat check measures something else, the port registers of every level against the
sign-off's window of 5% of the period around the mean of all registers, which a slice within the bound
meets with its own port registers up to 30.6 ps from its mean.

With the clock nets routed alone on these guides and extracted (top-clock-3, *fmon_top clock distribution
runs*), the slice pins see the edge 209.9 to 214.1 ps after the port at FF and 292.4 to 297.2 ps at SS
before any trimming, and the quarter and pair points agree within 0.2 ps. What remains between the pins
comes at the leaves, whose runs along the channels lie on different rows. With the chains set once on
those routes, the slices' flops lie -0.3 to +3.8 ps from the mean of the top's registers at FF and +1.8 to
+6.3 ps at SS, within the bounds, and that mean is 349.0 ps at FF and 524.8 ps at SS, against 466.0 ps and
714.7 ps for the trunk of release 1.0 (clean-3). These figures come before the signal nets are routed. In
the full detailed route the slice pins stay within 3.9 ps at FF, but the north region's own tree comes
18.2 ps later than with the clock nets alone, because its flops sit among the region's signal wiring, so
the hold fix sets the chains once more on the full route's extraction before it repairs. On the final
routes the flavours of the chains' cells and of the slices' leaf buffers are set once more, against the
north region's flops and judged by the bound itself, since a link's chain set against its own slice adds
its error to the slice's. In the top built to GDS with this distribution from the current RTL (run
top-bound-1, *fmon_top clock distribution runs*, on the routes of the clean build clean-5), the final
report on the extracted routes puts the slice pins at 212.4 to 216.6 ps at FF and 299.8 to 304.3 ps at
SS, the slices' flops -3.6 to +0.7 ps from the north region's at FF and +4.3 to +8.8 ps at SS, within the
bounds, the links' registers -5.4 to -2.8 ps at FF and +5.5 to +8.7 ps at SS, with link 6 0.4 ps beyond
the FF bound, and the mean of the top's registers at 354.7 ps at FF and 530.3 ps at SS, 24% and 26% below
release 1.0's. Flat timing puts every slice's port registers within 15.5 ps of the mean of all registers
at SS and 11.7 ps at FF. Release 1.1's top (top-clock-4, *fmon_top clock distribution runs*, built again
identically in clean-4), laid out from the RTL before the STATUS[1] change, has the same distribution
with its slices' flops -4.6 to -1.1 ps from the north region's at FF and 0.0 to +4.1 ps at SS, and its
links -6.8 to -2.1 ps at FF and +2.5 to +5.8 ps at SS. Release 1.0's trunk is described by the figures above for clean-3.

Power
=====

The slice uses M1 and M2 rails, M5 and M6 straps, and its M6 straps as its supply pins. There are 14
``VDD`` and 15 ``VSS`` pins, 0.288 um wide at a pitch of 5.4 um, each across the full width of the core.
The SRAM supply stripes in M4 join the M5 straps above them. The top joins the slices' M6 pins with pairs
of M7 straps over the whole die, and feeds its own cells in the channels, strips and north region through
M1 and M2 rails and the same M7 straps. The M7 straps are the top's supply pins along their length. The
IR-drop limit of 3% per rail is shared out as 1.0% in the slice and 2.0% at the top, because the drops add.
At the typical corner's 0.7 V the top's share is 14 mV.

.. list-table:: Load at the typical corner, 0.7 V
   :header-rows: 1
   :widths: 40 20 40

   * - item
     - power
     - current per rail
   * - one slice, SRAMs included (fmon_slice)
     - 79.95 mW
     - 114.2 mA, 8.16 mA per ``VDD`` pin and 7.61 mA per ``VSS`` pin
   * - top's own cells (fmon_top, less the eight slices)
     - 16.6 mW
     - 23.7 mA
   * - top in all (fmon_top)
     - 656.2 mW
     - 937.4 mA

The top's IR analysis does not spread a slice's current along its pins. It joins the slice to the midpoint
of each M6 pin and draws that pin's share of the current there, so the whole current of a pin runs along
the pin from the slice's centre line to the nearest M7 straps of its net. Every slice stands in R0 in one
column, so the line is x = 85.266 um for all eight. In top-route-2 the nearest straps were 1.566 um
(``VDD``) and 3.834 um (``VSS``) from the line, and that length of pin gave 14.2 of the 16.2 mV and 24.6 of
the 26.0 mV that its sign-off run measured (fmon_top), and the vias to the slice the rest. The M7 straps
add nothing, because the analysis feeds them along their length.

The grid is sized for that load. With the kit's resistances (M6 0.38 ohm per square, V6 8.2 ohm per cut)
a pin has 1.319 ohm per um. Its crossing with a 0.544 um strap holds 4 x 7 cuts at the 0.078 um cut
pitch, which is 0.293 ohm. A ``VDD`` pin carries 8.16 mA, so 14 mV allows 1.716 ohm from the line to the
strap. Less the via, that is 1.08 um of pin. The grid therefore has one ``VSS`` and one ``VDD`` strap
0.336 um either side of the line, and repeats that pair across the die. The drop is then 8.16 mA times
0.293 + 0.336 x 1.319 ohm, in parallel with the path to the next strap of the net, which is 5.7 mV (0.81%)
for ``VDD`` and 5.3 mV (0.76%) for ``VSS``. Spread evenly along the pin, the same current would drop about
1 mV. Note that the margin rests on where the analysis puts the load. A pin's current drawn midway between
two pairs would drop about 29 mV by the same calculation.

.. list-table:: Top grid
   :header-rows: 1
   :widths: 34 66

   * - item
     - value
   * - M7 straps
     - 17 pairs at a pitch of 10.4 um, ``VSS`` centred at 1.730 + 10.4 n um and ``VDD`` at
       2.402 + 10.4 n um (n = 0 to 16), each 0.544 um wide with a gap of 0.128 um, over the full height
   * - straps over a slice
     - 15 pairs, with 4 x 7 V6 cuts at each of the 210 ``VDD`` and 225 ``VSS`` crossings with the slice's
       pins
   * - top's own rails
     - M1 and M2 rails at 0.54 um, joined to every M7 strap that crosses them by M2 to M7 stacks two cuts
       wide

The width of 0.544 um is the widest in the kit's M7 width table, and a wider strap would only move the
via away from the line. The gap of 0.128 um is less than the 0.176 um that a signal wire needs between two
wide straps, so no signal is routed inside a pair. The pitch of 10.4 um puts the eighth pair on either side
over the port buffer strips, at 2.066 and 168.466 um, where it crosses every strip rail (the rows end at
7.182 um and start at 163.350 um). A pair and its spacing to signal wires take about 22 M7 tracks, so the
15 pairs over a slice leave about 2,080 of its 2,408 tracks for the 294 north-south nets.

.. list-table:: Top IR drop (typical corner, 656.2 mW)
   :header-rows: 1
   :widths: 20 40 40

   * - rail
     - top-route-2 grid (fmon_top)
     - this grid, estimate
   * - ``VDD``
     - 2.31% (16.2 mV)
     - 0.81% (5.65 mV)
   * - ``VSS``
     - 3.72% (26.0 mV)
     - 0.75% (5.28 mV)

The estimate is the sign-off's IR analysis run again on top-route-2's routed database with this grid put
in place of its own, so it has the same load and the top's placed cells. The worst drop is at the slices'
node in both rails. The top's own cells drop at most 4.1 mV (``VDD``, in the north region). The same
analysis on the power-grid stage alone, with the top's cells not yet placed, gives the same figures for the
slices. The top routed clean with the new straps (top-route-3), and its sign-off run measured 0.80% for
``VDD`` and 0.75% for ``VSS`` (fmon_top), with the slices at the 79.48 mW of slice-route-8.

Test and clock gating
=====================

Both levels have full scan. Each slice has eight chains of 594 or 595 flops (4,758 in all, slice-trial-7).
The top strings chain k of every slice through ``u_slice0`` to ``u_slice7``, 4,752 or 4,760 flops, and adds
two chains on ``clk`` of 2,912 flops each and one on ``hclk`` of 211 (top-trial-4). No chain mixes the two
clocks and no chain ends on the first stage of a synchronizer. At 100 MHz the longest chain loads in
47.6 us. Scan ports
stand in the RTL from the start, with outputs tied low until insertion.

The resets are synchronous, so a shifting flop ignores them and no reset needs a test control. Shifting can
write the SRAMs arbitrarily, and the table clear after the next reset removes whatever was written.

Clock gates are ``ICGx1_ASAP7_75t_R`` behind ``fmon_clock_gate``, with SE on ``scan_enable``, so every gate
is open during shift. A slice has 11 gates: one for the ``tdata`` and ``tkeep`` bits of each delay stage 1 to
9, and one each for the egress and client output registers, which share an enable. The enable of a stage is
its incoming beat-present bit. A gated flop that has a reset has the reset in its gate enable. The gated bits
are not reset. The top has no clock gates.

Late change
===========

The design ships in two revisions. The base revision is the design as described above. The retransmission
revision differs from it in one rule, the handling of a segment behind the expected number. The change awaits
the customer's approval, so both revisions are built and signed off.

Rule
----

A behind segment is a TCP segment of an enabled slice, looked up outside a clear, without SYN, that hits a
way and whose sequence number differs from the way's expected number with
(seq - expected) mod 2^32 >= 2^31. The base revision drops it. The retransmission revision forwards it
without a copy. In every other respect both revisions treat it alike, as the base revision treats a dropped
segment:

- The way is not written. Its expected number and its age stay as they were, and FIN or RST in the segment
  does not free it.
- The segment raises ``event_packet`` and ``event_behind`` and no other result event. It never needs a
  credit, so it takes none and never raises ``event_no_credit``, whatever the client enable and the count.
- ``event_bad_checksum`` pulses for a bad checksum, in both revisions.

.. list-table:: Behind segment in each revision
   :header-rows: 1
   :widths: 28 36 36

   * - item
     - base revision
     - retransmission revision
   * - egress
     - dropped (``egress_tvalid`` low on every beat)
     - forwarded, each beat at cycle 10 with ``tdata``, ``tkeep`` and ``tlast`` unchanged, and
       ``egress_tuser`` on the last beat when the checksum is bad
   * - client
     - no copy
     - no copy
   * - credit count
     - unchanged
     - unchanged
   * - hit way
     - unchanged
     - unchanged
   * - events
     - ``event_packet``, ``event_behind``, and ``event_bad_checksum`` for a bad checksum
     - the same
   * - counters of the slice
     - counters 0 and 5 add one, and counter 11 for a bad checksum
     - the same

An ahead segment is dropped in both revisions, and every other class is handled as in the table of lookup
rules. With the retransmission revision a segment lost after the monitor reaches the host when it is sent
again, which removes the stall described under Ordering and bypass when the retransmission ends at or before
the expected number. A retransmission that also carries newer bytes is forwarded without a copy, so the copy
stream lacks those bytes, and does not move the expected number, so later segments are ahead and dropped
until the way is freed (aging, eviction, a clear or a reset). A falsely hit segment whose sequence
number lies behind the other flow's expected number, about half of them, is forwarded without a copy instead
of dropped.

Corner cases
------------

The distance of a segment from its way is d = (seq - expected) mod 2^32. A segment is behind for d from
2^31 to 2^32 - 1 and ahead for d from 1 to 2^31 - 1, in both revisions.

- A distance of exactly 2^31 is behind. The segment with seq = expected + 2^31 mod 2^32 is dropped by the
  base revision and forwarded without a copy by the retransmission revision. A distance of 2^31 - 1 is ahead
  and dropped in both, and a segment behind by 2^31 - 1 (d = 2^31 + 1) is behind.
- A segment with SYN is never a behind segment. The allocate rule decides a SYN before any sequence
  compare, so a SYN whose sequence number lies behind the expected number of its hit way re-allocates that
  way with {1, tag, epoch, next}, is forwarded and copied under the usual credit rule, and raises
  ``event_syn``, in both revisions. This holds with FIN or RST in the same segment.
- A lookup that meets a write-back in flight compares against the newest expected number of each way. The
  bypass takes the write in flight first, then the write at the read's own edge, then the SRAM data, so the
  class is the one that the sequential rules give after every earlier slot. For lookups two cycles apart the
  earlier one's write lands at the later one's read edge, and the write in flight can only be a sweep's. An
  in-order segment with sequence number E and a payload length L of at least 1, followed two cycles later by
  a repeat of the same segment, moves the expected number to E + L, and the repeat is compared against
  E + L. The repeat is behind, dropped by the base revision and forwarded without a copy by the
  retransmission revision. If the earlier segment freed the way (an in-order FIN or RST), or a sweep in the
  cycle between them freed it, the repeat misses and is untracked in both revisions. A behind segment writes
  nothing back, so a segment in the slot after it is compared against the expected number from before it.

Implementation
--------------

The base revision is built for the change. The per-way sign of seq - expected already exists for
``event_behind``, the decision already has the outcome "forward without copy", and the class is registered
at the end of cycle 6 (``result_behind``). The retransmission revision sets the forward bit for the behind
class in the decision unit in cycle 7, so the forward bit depends on the ahead class alone. Nothing before
cycle 7 changes, the segment still counts as ``event_behind``, and no pin, register or counter changes.

The change is kept as a patch to the frozen RTL, ``eco/rtl.patch``, and ``make eco-source`` applies it to a
copy in ``build/eco/src``. It lands as an ECO script on the routed slice, proved equivalent to the patched
RTL and signed off again at both levels with the same limits. The 100 ps reserve on the cycle-6 loop stays
in case the netlist has merged the drop term into cycle 6, and sites near the flow-state unit stay free. The
clock tree, the SRAM placement, the partition outline and pins, and the top are frozen. At most 250 cells
are added or moved, and new flops join existing clock leaves and scan chains.

Planning figures
================

The sizes above were first derived from planning estimates. The table gives each estimate and, where a run
has measured it or the flow now sets it, the section above that holds the new value and the run that gave
it. The sizes derived from a figure were recomputed by the same rules. The other estimates stand until the
named run replaces them.

.. list-table::
   :header-rows: 1
   :widths: 34 20 46

   * - figure
     - planning value
     - now
   * - slice synthesized standard-cell area and cell count
     - 3,230 um2, 24,000 cells
     - measured by the first slice synthesis, under Floorplan
   * - growth from synthesized to routed standard-cell area
     - 1.3
     - set by the slice floorplan after slice-trial-2 and -3, under Floorplan
   * - slice core and die
     - 156 x 78 um
     - set by the slice floorplan (slice-trial-7), under Floorplan
   * - top's own synthesized area and cell count
     - 2,000 um2, 12,000 cells
     - measured by the top synthesis (top-trial-4), under Floorplan
   * - top die
     - 172 x 702 um
     - set by the top floorplan (top-trial-4), under Floorplan
   * - cycle-6 loop, setup and clock-path allowance, levels, slack above the reserve
     - 72 ps, 12 levels, 51 ps
     - measured at placement in slice-trial-7, an estimate on the SRAM's typical view, under Timing
       budgets. Still to be measured with the clock tree and after routing.
   * - top port buffer and wire to the slice pin
     - 20 ps
     - still the estimate, since top-trial-4 does not report it
   * - slice and top power
     - 30 mW and 245 mW
     - still the estimate, until the sign-off power runs of each level
   * - scan chain lengths
     - 560, 4,500, 2,400, 250 flops
     - measured at scan insertion (slice-trial-7, top-trial-4), under Test and clock gating
   * - wait states of a counter or timestamp read
     - about 8 ``hclk`` cycles
     - measured by the top bench's ``ahb`` run and bounded by analysis, in *Ailanthus-FMON interface*

Verification
============

A Python reference model gives the expected egress, client and counter results, and computes the checksum
and the hash as defined above. Each level has a self-checking SystemVerilog testbench written from this
specification and *Ailanthus-FMON interface*.

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 14 16 70

   * - bench
     - run
     - purpose
   * - slice
     - ``smoke``
     - a few TCP and non-TCP packets through every outcome; in the retransmission revision it goes on
       after a reset with the behind segments of Late change (behind by 1 and by 2^31 - 1, a distance of
       exactly 2^31, behind in the bypass window, with SYN), which fail on the base revision's
       expectations
   * - slice
     - ``workload``
     - sustained minimum-size traffic, printing the throughput and latency figures and giving the activity
       for power
   * - slice
     - ``headers``
     - VLAN tags, IPv4 options, IPv6, fragments, truncated and malformed headers
   * - slice
     - ``churn``
     - SYN allocation, full sets, eviction of the oldest way, FIN and RST
   * - slice
     - ``credit``
     - credit count, pulses meeting copies, the limit of 63, credits from cycle R
   * - slice
     - ``checksum``
     - good and bad sums, odd lengths, padding, frames cut short
   * - slice
     - ``reset``
     - reset in mid-packet and on an idle link, discard rule, table clear
   * - slice
     - ``r1``
     - a two-beat packet, three idle cycles and an out-of-order segment
   * - slice
     - ``gap``
     - a ``tvalid`` gap before beat 2
   * - slice
     - ``alias``
     - tuples built to share a set and tag with a tracked flow
   * - slice
     - ``aging``
     - the tightest legal aging (an epoch every 8 cycles, a sweep every 4, timeout 62), flows aged out
       at the timeout
   * - slice
     - ``clear``
     - the table clear after reset and after each re-enable, its first and last untracked slots, sweeps
       during a clear
   * - top
     - ``smoke``
     - register access and traffic through every slice
   * - top
     - ``workload``
     - sustained traffic on all slices, throughput and power activity
   * - top
     - ``ahb``
     - every register, ERROR responses, wait states within the bound
   * - top
     - ``counters``
     - counters against the model, low and high words read while counting
   * - top
     - ``core_reset``
     - core reset alone in mid-traffic and during a counter read, with credits and accesses in the first
       cycles after it
   * - top
     - ``fabric_reset``
     - fabric reset alone in mid-traffic, with a write in the first ``hclk`` cycle after it
   * - top
     - ``fabric_reset_snapshot``
     - fabric reset at each cycle of a counter or timestamp read, then the first reads checked for value and
       for the access bound
   * - top
     - ``resets_together``
     - both resets at their minimum lengths, from a random state and in each cycle of a crossing
   * - top
     - ``sweep``
     - the tightest legal sweep setting, no way older than the timeout survives a round
   * - top
     - ``reenable``
     - disable and re-enable under traffic, no stale entry survives

RTL freeze
==========

The RTL is frozen at commit 7c4c45a, which holds rtl/ and the SRAM model in tb/models as they were
routed and signed off. The first full pass of both levels called for no change to them: the slice
passed sign-off on that RTL, and the one open review finding that could have needed a change (S6) was
measured within its bound. A later change to rtl/ needs a reason from a report, a review or a failing
test, and is listed in this section with that reason and its commit.

Two changes have been made since. The first: the top's gate simulation, which runs the slices as RTL from a random start
state, failed at the first clock edge on an assertion of the flow table (the check that no lookup arrives
while the compare stage is busy), because the assertions were guarded only by the slice's reset register,
which starts random too (top sign-off run on top-route-2). The flow table now arms its assertions at the
first clock edge that sees reset (commit e2664cb), through a flag that drives nothing else, so synthesis
removes it. The change touches only the checks.

The second: the top bench's ``core_reset`` run, reading STATUS in every hclk cycle across the start of a
core reset, found STATUS 0x00000001 in the first data-phase cycle with STATUS[0] at 1, where the register
map requires STATUS[1] at 1 whenever STATUS[0] is 1 (*Ailanthus-FMON interface*, Register map). The
configuration crossing's busy flag now takes the core reset status itself, besides the pending flag that
the reset sets one hclk edge later (commit 53e8c67, ``rtl/fmon_config_cdc.sv``, one term). The slice's
RTL is unchanged; the top was laid out again from the changed RTL in the clean build clean-5, and its
clock flavours set again against the north region in run top-bound-1, which is signed off.
