========================
Ailanthus-FMON interface
========================

This is what is seen at the ports and registers of ``fmon_slice`` and ``fmon_top``. The function behind it
is given in *Ailanthus-FMON specification*. Cycles are counted at the slice pins, and cycle n of a packet is
n cycles after the cycle in which its first beat is at the ingress pins. A value is "in cycle t" when it is at
a pin during that cycle and is sampled at the rising edge that ends it.

Slice ports
===========

Every output is driven directly by a flop, except ``scan_out``, which is 0 in the RTL. An input marked
"ignored in reset" has no effect while the slice is in reset.

.. list-table:: ``fmon_slice``
   :header-rows: 1
   :widths: 22 6 7 7 7 17 34

   * - port
     - dir
     - width
     - side
     - clock
     - reset value
     - meaning
   * - ``clk``
     - in
     - 1
     - north
     -
     -
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - north
     - clk
     -
     - reset, active low, synchronous to ``clk``, registered inside before it fans out
   * - ``ingress_tvalid``
     - in
     - 1
     - west
     - clk
     - ignored in reset
     - a beat is present
   * - ``ingress_tdata``
     - in
     - 256
     - west
     - clk
     - ignored in reset
     - beat data, byte 0 on bits 7 to 0
   * - ``ingress_tkeep``
     - in
     - 32
     - west
     - clk
     - ignored in reset
     - byte enables, contiguous from bit 0
   * - ``ingress_tlast``
     - in
     - 1
     - west
     - clk
     - ignored in reset
     - last beat of a packet
   * - ``egress_tvalid``
     - out
     - 1
     - east
     - clk
     - 0
     - a forwarded beat is present
   * - ``egress_tdata``
     - out
     - 256
     - east
     - clk
     - not reset
     - beat data
   * - ``egress_tkeep``
     - out
     - 32
     - east
     - clk
     - not reset
     - byte enables
   * - ``egress_tlast``
     - out
     - 1
     - east
     - clk
     - 0
     - last beat of a packet
   * - ``egress_tuser``
     - out
     - 1
     - east
     - clk
     - 0
     - bad TCP checksum, on the last beat only
   * - ``client_tvalid``
     - out
     - 1
     - east
     - clk
     - 0
     - a copied beat is present
   * - ``client_tdata``
     - out
     - 256
     - east
     - clk
     - not reset
     - equal to ``egress_tdata`` in every cycle
   * - ``client_tkeep``
     - out
     - 32
     - east
     - clk
     - not reset
     - equal to ``egress_tkeep`` in every cycle
   * - ``client_tlast``
     - out
     - 1
     - east
     - clk
     - 0
     - last beat of a copied packet
   * - ``client_tuser``
     - out
     - 1
     - east
     - clk
     - 0
     - bad TCP checksum, on the last copied beat only
   * - ``client_credit``
     - in
     - 1
     - east
     - clk
     - ignored in reset
     - each cycle high returns one credit
   * - ``cfg_enable``
     - in
     - 1
     - north
     - clk
     - ignored in reset
     - tracking enabled (at 0 every packet passes untracked, with no table update and no copy)
   * - ``cfg_client_enable``
     - in
     - 1
     - north
     - clk
     - ignored in reset
     - copies allowed
   * - ``cfg_age_timeout``
     - in
     - 7
     - north
     - clk
     -
     - sweep timeout in epochs
   * - ``sweep_valid``
     - in
     - 1
     - north
     - clk
     - ignored in reset
     - sweep request, a one-cycle pulse at least 4 cycles after the previous one
   * - ``sweep_set``
     - in
     - 7
     - north
     - clk
     -
     - set to sweep, with ``sweep_valid``
   * - ``timestamp_epoch``
     - in
     - 8
     - north
     - clk
     -
     - current epoch
   * - ``event_*`` (12 ports, see Events)
     - out
     - 1 each
     - north
     - clk
     - 0
     - one-cycle pulses
   * - ``event_expired``
     - out
     - 4
     - north
     - clk
     - 0
     - number of ways freed by a sweep, for one cycle
   * - ``scan_enable``
     - in
     - 1
     - north
     -
     -
     - scan shift enable and test enable of every clock gate, 0 in func mode and 1 in shift mode
   * - ``scan_in``
     - in
     - 8
     - north
     - clk
     -
     - scan chain inputs, unused in the RTL
   * - ``scan_out``
     - out
     - 8
     - north
     - clk
     - 0
     - scan chain outputs, 0 until scan insertion

Top ports
=========

Names are literal, with k from 0 to 7 (for example ``ingress0_tdata`` and ``client7_credit``). The stream
ports of slice k connect straight to the pins of ``u_slice`` k, with no register at the top, and have the
widths, reset values and meaning of the slice ports above.

.. list-table:: ``fmon_top``
   :header-rows: 1
   :widths: 26 6 7 9 8 14 30

   * - port
     - dir
     - width
     - side
     - clock
     - reset value
     - meaning
   * - ``clk``
     - in
     - 1
     - north
     -
     -
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - north
     - none
     -
     - core reset, active low, asynchronous, synchronized inside
   * - ``hclk``
     - in
     - 1
     - north
     -
     -
     - fabric clock, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - north
     - none
     -
     - fabric reset, active low, asynchronous, synchronized inside
   * - ``ingress{k}_tvalid``, ``_tdata``, ``_tkeep``, ``_tlast``
     - in
     - 1, 256, 32, 1
     - west, beside slice k
     - clk
     - ignored in reset
     - ingress of slice k
   * - ``egress{k}_tvalid``, ``_tdata``, ``_tkeep``, ``_tlast``, ``_tuser``
     - out
     - 1, 256, 32, 1, 1
     - east, beside slice k
     - clk
     - as the slice
     - egress of slice k
   * - ``client{k}_tvalid``, ``_tdata``, ``_tkeep``, ``_tlast``, ``_tuser``
     - out
     - 1, 256, 32, 1, 1
     - east, beside slice k
     - clk
     - as the slice
     - copies of slice k
   * - ``client{k}_credit``
     - in
     - 1
     - east, beside slice k
     - clk
     - ignored in reset
     - credit return of slice k
   * - ``hsel``
     - in
     - 1
     - north
     - hclk
     -
     - slave select
   * - ``haddr``
     - in
     - 12
     - north
     - hclk
     -
     - byte address (bits 1 and 0 are ignored)
   * - ``htrans``
     - in
     - 2
     - north
     - hclk
     -
     - transfer type (NONSEQ and SEQ are transfers)
   * - ``hwrite``
     - in
     - 1
     - north
     - hclk
     -
     - write
   * - ``hsize``
     - in
     - 3
     - north
     - hclk
     -
     - transfer size (only 2, a word, is supported)
   * - ``hwdata``
     - in
     - 32
     - north
     - hclk
     -
     - write data, in the data phase
   * - ``hready``
     - in
     - 1
     - north
     - hclk
     -
     - the bus's HREADY
   * - ``hreadyout``
     - out
     - 1
     - north
     - hclk
     - 1
     - low while a captured access waits in its data phase
   * - ``hrdata``
     - out
     - 32
     - north
     - hclk
     - 0
     - read data, valid in the cycle that completes a read and 0 outside a read's data phase
   * - ``hresp``
     - out
     - 1
     - north
     - hclk
     - 0
     - high in both cycles of an ERROR response
   * - ``scan_enable``
     - in
     - 1
     - north
     -
     -
     - scan shift enable for both levels
   * - ``scan_in``
     - in
     - 11
     - north
     - clk, hclk
     -
     - Bit k (0 to 7) enters chain k of ``u_slice0``. Bits 9 and 8 enter the top chains on ``clk`` and bit 10
       the top chain on ``hclk``.
   * - ``scan_out``
     - out
     - 11
     - north
     - clk, hclk
     - 0
     - Bit k leaves chain k at ``u_slice7``. Each slice's ``scan_out[k]`` feeds ``scan_in[k]`` of the slice
       above it. Bits 10 to 8 are 0 in the RTL.

Streams
=======

All stream ports are 256-bit AXI4-Stream without ``tready``. Every beat offered is taken.

Ingress. The source may hold ``tvalid`` low between beats of a packet. ``tkeep`` is all
ones on every beat but the last, and on the last beat it is contiguous from bit 0 with at least bit 0 set.
Bytes whose ``tkeep`` bit is 0 are ignored. A packet with a gap in ``tvalid`` is still forwarded, each beat
10 cycles after it arrived, and a gap before beat 2 makes the packet not TCP (``event_gap``).

Egress. Every beat of a forwarded packet is at the egress pins exactly 10 cycles after it was at the ingress
pins, with equal ``tdata``, ``tkeep`` and ``tlast``. All beats of a packet share one decision, so a packet is
forwarded whole or dropped whole. ``egress_tuser`` is high only on the last beat of a packet classified as TCP
whose checksum is bad. While ``egress_tvalid`` is low, ``egress_tlast`` and ``egress_tuser`` are low.
``egress_tdata`` and ``egress_tkeep`` show, 10 cycles later, every beat that was at the ingress pins with
``tvalid`` high while the slice was out of reset, whether it was forwarded, dropped or discarded, and hold
their value in every other cycle. They are unknown until the first such beat after power-up. A reset stops
the beats that are still in the delay line. When ``rst_n`` is first low at the pin in cycle t, a beat from
cycle t - 8 or earlier still reaches these pins, a later beat never does, and the pins hold the last beat
that reached them until the first beat taken after the reset arrives.

Client. A copied packet appears at the client port in the same cycles as at the egress port.
``client_tdata`` and ``client_tkeep`` equal ``egress_tdata`` and ``egress_tkeep`` in every cycle.
``client_tvalid`` and ``client_tlast`` are high only for copied beats, and ``client_tuser`` equals
``egress_tuser`` on a copied last beat.

Credits. Every cycle with ``client_credit`` high returns one credit, and a copy takes one credit whatever its
length. The count is 0 after reset and at most 63. A pulse in cycle t is in the count from cycle t + 2. The
copy of a packet is decided in its cycle 7 from the count in that cycle, so pulses up to the packet's cycle 5
can pay for it, and a pulse in its cycle 6 meets its copy in the same update, leaving the count unchanged. A
packet that is in order or SYN, with the client enabled and the count at 0, is not copied and raises
``event_no_credit``. A pulse at a count of 63 with no copy in the same update is lost. The consumer must
therefore never have more than 63 credits outstanding.

Configuration, sweep and epoch
==============================

The slice registers every north-side input in every cycle. A packet uses the values of ``cfg_enable`` and
``cfg_client_enable`` that were at the pins in its cycle 0. A lookup has its slot in cycle 5 of its packet.
A sweep whose pulse is at the pins in cycle t has its slot in cycle t + 1, or in cycle t + 2 when cycle
t + 1 is the slot of a lookup. Lookups and sweeps use the registered epoch and timeout as they stand in
the slot, which hold the values that were at the pins one cycle before. A lookup therefore writes as its
age the ``timestamp_epoch`` of cycle 4 of its packet, and a sweep forms its expire value from
``timestamp_epoch`` and ``cfg_age_timeout`` as they were at the pins in the cycle before its slot. A 0-to-1
change of the enable that a packet uses starts the table clear, as does every reset.

``sweep_valid`` is a one-cycle pulse, and two pulses are at least 4 cycles apart. A pulse while the previous
one is still pending is outside this interface, and its outcome is not specified. ``sweep_set`` is valid with
the pulse. ``timestamp_epoch`` may change in any cycle.

Events
======

Every event output is registered. A packet discarded after reset raises no event.

.. list-table:: Slice events and counter indices
   :header-rows: 1
   :widths: 6 22 50 22

   * - index
     - port
     - pulses for
     - cycle at the slice pins
   * - 0
     - ``event_packet``
     - every packet that is not discarded
     - cycle 8 of the packet
   * - 1
     - ``event_in_order``
     - a hit without SYN whose sequence number equals the expected one
     - cycle 8
   * - 2
     - ``event_syn``
     - a SYN of an enabled slice outside a clear
     - cycle 8
   * - 3
     - ``event_evict``
     - with ``event_syn``, when a valid way of another flow was replaced
     - cycle 8
   * - 4
     - ``event_closed``
     - with ``event_in_order``, when FIN or RST freed the way
     - cycle 8
   * - 5
     - ``event_behind``
     - a hit without SYN, (seq - expected) mod 2^32 >= 2^31
     - cycle 8
   * - 6
     - ``event_ahead``
     - a hit without SYN, any other unequal sequence number
     - cycle 8
   * - 7
     - ``event_untracked``
     - a TCP miss without SYN, a TCP packet of a disabled slice, or a TCP lookup during a clear
     - cycle 8
   * - 8
     - ``event_not_tcp``
     - a packet that is not TCP
     - cycle 8
   * - 9
     - ``event_gap``
     - with ``event_not_tcp``, for a gap before beat 2
     - cycle 8
   * - 10
     - ``event_no_credit``
     - with ``event_in_order`` or ``event_syn``, when the client is enabled and the count is 0
     - cycle 8
   * - 11
     - ``event_bad_checksum``
     - a TCP packet with a bad checksum, also when it is dropped
     - cycle 10 of its last beat
   * - 12
     - ``event_expired``
     - the number of ways that a sweep freed (a count, 4 bits)
     - once, in cycle t + 4 after the pulse at the pins in cycle t, or t + 5 when cycle t + 1 is the slot of a
       lookup

Each packet raises ``event_packet`` and exactly one of indices 1, 2, 5, 6, 7 and 8. A sweep that frees
nothing, or that is ignored during a clear, leaves ``event_expired`` at 0.

At the top, counter e of slice k adds event e of ``u_slice`` k. An event reaches its counter a few cycles
after it is at the slice pins, through the link register and the counter's own registers, so a counter read
whose address phase begins 16 or more ``clk`` cycles after the start of the cycle in which the last event is
at the slice pins includes every event. Counters are
40 bits, wrapping, and 0 after a core reset.

Revisions
=========

The ports, registers and counters are the same in the base revision and the retransmission revision. The
revisions differ only at the egress port, for a behind segment (``event_behind``). The table gives what is
seen for one behind segment.

.. list-table:: Behind segment
   :header-rows: 1
   :widths: 30 35 35

   * - pins or register
     - base revision
     - retransmission revision
   * - ``egress_tvalid``, ``egress_tlast``
     - low on every beat, as for a drop
     - ``egress_tvalid`` high for every beat 10 cycles after it arrived, with ``egress_tlast`` on the last
   * - ``egress_tdata``, ``egress_tkeep``
     - the beats 10 cycles later, as for every beat
     - the same
   * - ``egress_tuser``
     - low
     - high on the last beat when the checksum is bad
   * - ``client_tvalid``, ``client_tlast``, ``client_tuser``
     - low
     - low
   * - credit count
     - unchanged
     - unchanged
   * - events in cycle 8
     - ``event_packet`` and ``event_behind``
     - the same
   * - ``event_bad_checksum``
     - in cycle 10 of the last beat when the checksum is bad
     - the same
   * - counters of the slice
     - 0 and 5 add one, and 11 for a bad checksum
     - the same

In either revision a behind segment never raises ``event_no_credit``, and it leaves its way unchanged, so a
later segment of the flow gets the result that it would get without it. A distance (seq - expected) mod 2^32 of exactly 2^31 is behind. A segment with SYN
is a SYN in both revisions, whatever its sequence number.

Register access
===============

The slave is AHB-Lite on ``hclk``. A transfer is captured when ``hsel``, ``hready`` and ``htrans[1]`` are
high. Only word accesses (``hsize`` = 2) are supported, and ``haddr[1:0]`` are ignored. A write takes
``hwdata`` in the cycle in which its data phase completes. Unmapped addresses read 0 and ignore writes, with
OKAY. Writes to read-only registers are ignored, with OKAY.

An ERROR response takes two cycles, the first with ``hreadyout`` low and ``hresp`` high, the second with
both high. A write that ends in ERROR has no effect. ``hsize`` is checked first, so a wrong size gets
ERROR at every address.

The data phase of an access lasts from the cycle after its address phase to the cycle with ``hreadyout``
high, both included, so an access without wait states has a data phase of one cycle.

.. list-table:: Responses
   :header-rows: 1
   :widths: 56 22 22

   * - access
     - data-phase cycles
     - response
   * - register read or write, unmapped address, ``COUNTER_HI`` or ``TIMESTAMP_HI`` served from a record
     - 1
     - OKAY
   * - read that takes a snapshot (counter or timestamp)
     - 5 to 7 in the ``ahb`` run, at most 9 by analysis
     - OKAY
   * - ``hsize`` other than 2
     - 2
     - ERROR
   * - counter or timestamp read while STATUS[0] is 1
     - 2
     - ERROR
   * - counter or timestamp read whose snapshot is abandoned because the core reset starts during the wait
     - at most 10
     - ERROR
   * - access captured while the fabric reset still holds the slave
     - up to 2 more than above, after the reset ends
     - as above

Every access completes within 16 ``hclk`` cycles of its address phase. The bound holds for a snapshot
abandoned by a core reset, for an access captured just after ``hresetn`` rises, and for the first counter or
timestamp read after a fabric reset in the middle of a snapshot read, which can wait one more cycle for the
crossing to level (S6 in *Ailanthus-FMON design review*). It is checked by the ``ahb``, ``core_reset``,
``fabric_reset`` and ``fabric_reset_snapshot`` runs, and by the bus monitor in every run.

Register map
============

.. list-table::
   :header-rows: 1
   :widths: 22 22 8 12 36

   * - offset
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ID
     - RO
     - 0x464D4F4E
     - "FMON" in ASCII
   * - 0x004
     - CONTROL
     - RW
     - 0
     - [7:0] slice enable, [15:8] client enable
   * - 0x008
     - AGE_TIMEOUT
     - RW
     - 64
     - [6:0] timeout in epochs
   * - 0x00C
     - SWEEP_INTERVAL
     - RW
     - 64
     - [15:0] cycles between sweeps
   * - 0x010
     - EPOCH_SHIFT
     - RW
     - 16
     - [5:0] timestamp bit of epoch bit 0
   * - 0x014
     - STATUS
     - RO
     -
     - [0] core in reset, [1] configuration busy
   * - 0x018
     - TIMESTAMP_LO
     - RO
     -
     - [31:0] of a fresh timestamp snapshot
   * - 0x01C
     - TIMESTAMP_HI
     - RO
     -
     - [31:0] high word of the timestamp record
   * - 0x100 + 0x80 k + 8 e
     - COUNTER_LO(k, e)
     - RO
     -
     - [31:0] of a fresh snapshot of counter e of slice k
   * - 0x104 + 0x80 k + 8 e
     - COUNTER_HI(k, e)
     - RO
     -
     - [7:0] bits 39 to 32 of the counter record

k is 0 to 7 and e is 0 to 12 (the indices under Events). Every bit not listed reads 0 and ignores writes.

.. list-table:: Fields
   :header-rows: 1
   :widths: 24 76

   * - field
     - meaning
   * - CONTROL[k]
     - ``cfg_enable`` of slice k
   * - CONTROL[8 + k]
     - ``cfg_client_enable`` of slice k
   * - AGE_TIMEOUT[6:0]
     - ``cfg_age_timeout`` of every slice
   * - SWEEP_INTERVAL[15:0]
     - cycles from one sweep pulse to the next. Values below 4 act as 4 and read back as written.
   * - EPOCH_SHIFT[5:0]
     - ``timestamp_epoch`` = timestamp[shift+7:shift]. Values above 56 act as 56 and read back as written.
   * - STATUS[0]
     - 1 while the fabric sees the core domain in reset, through its synchronizer
   * - STATUS[1]
     - 1 while a configuration transfer is in flight or pending (pending in every cycle with STATUS[0] at
       1), from the cycle after the data phase of an OKAY write to CONTROL, AGE_TIMEOUT, SWEEP_INTERVAL or
       EPOCH_SHIFT, changed or not
   * - TIMESTAMP_LO
     - low word of a snapshot of the 64-bit timestamp, taken by this read
   * - TIMESTAMP_HI
     - high word of the last timestamp snapshot, or of a fresh snapshot taken first if there is none
   * - COUNTER_LO(k, e)
     - low word of a snapshot of the whole 40-bit counter, taken by this read
   * - COUNTER_HI(k, e)
     - bits 39 to 32 of the last counter snapshot if it was of the same counter, else of a fresh snapshot
       taken first

A snapshot copies the counter or timestamp as registered in one ``clk`` cycle between the address phase and
the response. The fabric keeps one record of the last counter snapshot and one of the last timestamp
snapshot. Both records are dropped by a fabric reset and while the fabric sees the core domain in reset. A
register write reaches the slices through the configuration crossing. Once STATUS[1] reads 0 after a write,
every slice's ``cfg_*`` pins hold the written values, and each slice applies them from its next packet. A
write reaches every slice's ``cfg_*`` pins at most 16 ``clk`` cycles after its data phase ends, outside a
core reset.

Two rules for software are not enforced by the hardware. AGE_TIMEOUT + ceil(128 x max(SWEEP_INTERVAL, 4) /
2^shift) + 1 must be at most 127, and EPOCH_SHIFT changes only while every slice is disabled (the re-enable
then clears the tables).

Resets
======

No port accepts a transfer while the logic behind it is in reset. ``rst_n`` must be low for at least 16
``clk`` cycles and ``hresetn`` for at least 4 ``hclk`` cycles, both clocks running. At power-up both resets
are asserted.

In the slice, E0 is the first rising edge at which the slice samples ``rst_n`` high, and cycle R is the cycle
that begins at E0. At the top, E0 is the 4th rising edge of ``clk`` after ``rst_n`` rises, or the 5th when the
synchronizer's first flop misses the edge. A table clear that starts in cycle S makes every lookup with its
slot in cycles S to S + 127 untracked and ignores every sweep with its slot there. Lookups and sweeps from
cycle S + 129 see the cleared table, and the outcome in cycle S + 128 is free. After a reset S is R. After a
0-to-1 change of the enable, S is the first cycle in which the new value is in force, cycle t + 2 for a
change at the pins in cycle t on an idle link.

The core reset alone (``rst_n``) resets the slices, counters, timestamp and sweep generator. The fabric keeps
its registers and serves the bus throughout. Counter and timestamp reads get ERROR while STATUS[0] is 1, and
register writes are taken and sent when the core reset ends. When the fabric sees the end of the core reset,
it sends the programmed configuration again. The slices run disabled until it arrives, and an enabled slice
then clears its table once more.

The fabric reset alone (``hresetn``) returns the registers to their reset values and resets the slave. The
core domain keeps forwarding, tracking and counting. After the reset the fabric sends the reset values,
which reach every slice's ``cfg_*`` pins at most 16 ``clk`` cycles after ``hresetn`` rises, so every slice is
disabled at its next packet boundary. A fabric reset may be followed by one more transfer of the values that
the last transfer before it carried, and the reset values then follow. Where the fabric reset begins during a
core reset or before the resend that follows it, that transfer can reach the ``cfg_*`` pins from cycle R, and
its values stay in force until the reset values arrive.

.. list-table:: First cycle of each port after a reset
   :header-rows: 1
   :widths: 22 39 39

   * - port
     - after ``rst_n`` (core reset)
     - after ``hresetn`` (fabric reset)
   * - slice ``ingress_*``
     - Cycle R. Beats are discarded from R up to and including the first ``tlast``, or until the first
       cycle with ``tvalid`` low, whichever comes first, so after a gap the rest of a packet that the
       reset cut is forwarded as a packet of its own.
     - not affected
   * - slice ``client_credit``
     - cycle R
     - not affected
   * - slice ``cfg_*``, ``timestamp_epoch``
     - Cycle R, with reset values (or with the values of that transfer, under the fabric reset above).
       After a core reset alone the configuration is sent again and reaches the pins between R + 6 and
       R + 8, and the enables in force stay 0 until the first packet boundary at or after that.
     - not affected
   * - slice ``sweep_valid``
     - A pulse whose slot falls after the clear (from S + 129). Earlier pulses are ignored.
     - not affected
   * - slice outputs
     - ``egress_tvalid``, ``client_tvalid`` and every event are low from the second cycle after ``rst_n``
       is first low at the pin. A beat taken in cycle R leaves in cycle R + 10.
     - not affected
   * - top ``ingress{k}_*``
     - the cycle after the 5th rising ``clk`` edge after ``rst_n`` rises (cycle R at the latest), with the
       discard rule
     - not affected
   * - top ``client{k}_credit``
     - Pulses count from the cycle after the 5th edge. The consumer sends its first pulse in the cycle
       after the 6th edge, granting only its free buffers, and grants occupied ones as they drain.
     - not affected
   * - top stream outputs
     - ``tvalid`` low from the cycle after the 6th rising edge after ``rst_n`` falls at the latest, which
       can cut a packet short without ``tlast``
     - not affected, though the slices become disabled at a packet boundary
   * - AHB-Lite
     - Served in every cycle. Counter and timestamp reads are answered from the cycle in which STATUS[0]
       reads 0, within 3 ``hclk`` edges after the core reset ends.
     - The first ``hclk`` cycle after ``hresetn`` rises. The access is captured, held with ``hreadyout``
       low until the fabric reset ends (at most 3 ``hclk`` edges after ``hresetn`` rises), and then
       served. While ``hresetn`` is low masters drive IDLE, and an access in its data phase when the fabric
       reset begins is abandoned.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - requests
     - outcome
   * - two lookups of one set in consecutive lookup slots
     - as if done one after the other in slot order, so the second sees the update of the first through the
       bypass (two back-to-back in-order segments of a flow are both in order)
   * - a sweep and a lookup on one set
     - In slot order. In one cycle the lookup goes first and the sweep takes the next free slot, one cycle
       later. A lookup after the sweep misses a way that the sweep freed, and a sweep after an in-order
       lookup sees the renewed age.
   * - a sweep pulse while one is pending
     - not allowed (pulses are at least 4 cycles apart), and the outcome is not specified
   * - SYN into a full set
     - the hit way if the flow has one, without ``event_evict``, and otherwise the oldest way (the
       lowest-numbered that no way is strictly before), with ``event_evict``
   * - SYN with FIN or RST in one segment
     - SYN wins, and the segment allocates
   * - SYN behind the expected number of its hit way
     - SYN wins in both revisions. The segment re-allocates the way, is forwarded, is copied under the usual
       client and credit rules, and raises ``event_syn``.
   * - a segment two cycles after an in-order segment of its flow
     - compared against the expected number that the earlier segment wrote, through the bypass, so a repeat
       of a segment with a payload is behind (dropped in the base revision, forwarded without a copy in the
       retransmission revision)
   * - a credit pulse and a copy in one update
     - The count is unchanged, and the copy still needs a count above 0 before it. Streams gives the cycles.
   * - two copies in a row with one credit
     - the first is copied, the second raises ``event_no_credit``
   * - a configuration change during a packet
     - the packet keeps the values that were at the pins in its cycle 0, and the next packet whose first beat
       reaches the ingress pins after the change uses the new ones
   * - a register write during a configuration transfer
     - taken at once (OKAY) and sent when the acknowledge returns, with the latest values of every register
   * - a register write while the core domain is in reset
     - taken (OKAY) and sent when the fabric sees the core reset end
   * - a counter read while the counter counts
     - Returns the counter as it stood in one ``clk`` cycle between the address phase and the response, and
       which events of that window are included is free. A high word read next returns the high bits of the same snapshot.
   * - a counter read when a core reset begins
     - ERROR if the fabric sees the reset before the snapshot returns, OKAY with the snapshot otherwise,
       and either way within the 16-cycle bound
   * - a lookup or a sweep during a table clear
     - The lookup is untracked and not written back. The sweep is ignored.
   * - a 0-to-1 enable change during a table clear
     - the clear restarts from set 0 and ends 128 cycles later
   * - a write-back that meets the clear's writes
     - dropped, since the clear removes the entry in any case
   * - an access in the first cycle after a reset
     - see the table of first cycles under Resets
