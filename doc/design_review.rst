============================
Ailanthus-FMON design review
============================

The design was reviewed before any design work by readers who had no part in it and had only the
requirements and the proposed design. Each looked for one kind of failure (ordinary operation, limits and
errors and mode changes, and the budgets), worked concrete cases through the design step by step, and
reported only faults that it could show with a failing case. Eleven faults were shown (R1 to R11), and all
are fixed in *Ailanthus-FMON specification*. A second review of the design found five more cases (S1 to S5),
which the specification settles in its section "Cases from the second review". Three more faults (S6 to S8)
came to light in the design work and the first runs, and are listed under Later findings.

When the two reviews were written, none of the covering tests had run. Each of their rows names the bench run
(slice bench ``tb/fmon_slice_tb.sv`` or top bench ``tb/fmon_top_tb.sv``) or the flow run that was planned for
it. A flow run is recorded in runs/ when it has been made. The later findings name the run that covers them,
or say that none does.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Every bit of the delay line, valid included, was clock-gated by valid. After a packet and one idle
       cycle, stage 1 still held valid high, so egress and client sent the last beat again, and a dropped
       packet let the previous packet's beat out a second time.
     - high
     - Only ``tdata`` and ``tkeep`` are gated. Valid, last and the decision bits are clocked in every cycle
       and reset, and a drop clears valid. A gated flop with a reset carries the reset in its gate enable.
     - slice ``r1`` (a two-beat packet, three idle cycles and an out-of-order segment, with exactly
       two beats at egress)
   * - R2
     - IPv4 fragments were parsed as TCP. A first fragment advanced a tracked flow's expected number by its
       own payload only, so every later segment of the flow was dropped. In a later fragment, payload bytes
       stood where the flags are read, and a set SYN bit there evicted a live flow.
     - high
     - A packet with MF set or a non-zero fragment offset is not TCP. It is forwarded untracked, with
       ``tuser`` low.
     - slice ``headers`` (SYN, a fragment and the next in-order segment, which is copied, and a later
       fragment with SYN at the flags offset, which allocates nothing)
   * - R3
     - Reset reached the flops only. At power-up the SRAM model returns X, so the first lookup drove X onto
       ``egress_tvalid``. After a core reset in mid-traffic the first beat seen could lie inside a packet and
       was parsed as headers, and old entries outlived the restarted epoch.
     - high
     - After every reset each slice clears all 128 sets, all ways at once, and lookups are untracked until the
       clear ends. The ingress discards beats up to the first packet boundary.
     - planned: slice ``reset`` (reset in mid-packet, no X, no headless packet, no allocation), top
       ``core_reset``, and the four-state reset simulation of the slice in Icarus
   * - R4
     - A core reset alone, with ``hclk`` running, left a counter read waiting for a snapshot that nothing
       would answer, so ``hreadyout`` stayed low for the whole reset. Afterwards the slices ran on their reset
       configuration while the registers read back the programmed one.
     - medium
     - While the fabric sees the core domain in reset, a counter or timestamp read ends in ERROR within a
       fixed bound and a pending snapshot is abandoned. When the core reset ends, the fabric sends the
       programmed configuration again.
     - planned: top ``core_reset`` (a counter read during a long core reset returns within the bound, and the
       slices then follow the programmed configuration)
   * - R5
     - The sweep bound was only given as well within the epoch range. At shift 0, interval 4 and a timeout of
       4000 epochs, an idle flow fell into the expiry window on about one pass in five and the rest wrapped
       round to look young. Changing the epoch shift with live flows scrambled every age.
     - medium
     - Ages are 8 bits, and the register rule keeps the timeout plus one sweep round plus one epoch at most
       127 epochs. The shift changes only while every slice is disabled, and the re-enable clears the table
       (S1).
     - planned: top ``sweep`` at the tightest legal setting (shift 7, interval 4, timeout 122), where no valid
       way older than the timeout survives one round
   * - R6
     - With a 19-bit tag an untracked flow hit falsely with probability 8 / 2^19 per lookup and was then
       dropped as out of order, which at minimum size came to thousands of legal packets a second in each
       slice.
     - medium
     - The tag is 23 bits (with an 8-bit age in the same entry), so the rate is 8 / 2^23, about 9.5e-7 per
       lookup, as the specification states.
     - slice ``alias`` with tuples built to share a set and tag with a tracked flow. The rate itself
       is derived, because random false hits at 9.5e-7 are too rare to count in simulation
   * - R7
     - The parse at fixed offsets assumed that beats 0 to 2 arrive in consecutive cycles. A one-cycle gap
       before beat 2 made the parser sample an idle bus, and the wrong tuple caused a false drop or a false
       allocation.
     - medium
     - The ingress keeps ``tvalid`` high from the first beat to ``tlast``. A gap before beat 2 makes the
       packet not TCP, and it is counted by ``event_gap``.
     - slice ``gap`` (the packet passes without a lookup and the event is counted)
   * - R8
     - A counter wider than 32 bits, read in two accesses, tore on a carry between the reads
       (0x0_FFFF_FFFF read as 0x1_FFFF_FFFF).
     - medium
     - The low-word read snapshots the whole counter and the high word is served from that snapshot.
     - top ``counters`` (low then high word read while the counter counts, against the model), and the
       proof of the snapshot path in *Ailanthus-FMON formal verification* (``make formal``), which covers
       the carry into bit 32 that simulation cannot reach. A fabric reset during a snapshot read is not in
       the proof
   * - R9
     - The retransmission change needs the sign of seq - expected for the hit way. Comparators in every way
       cost about 740 cells, and one comparator behind a 32-bit way mux about 250 cells and 19 levels.
       Neither fits the ECO limit of 250 cells and the cycle-6 loop.
     - high
     - The base revision computes the per-way serial-number sign for a use of its own, counting
       out-of-order behind and ahead apart. The change then touches only the decision.
     - planned: trial ECO script on the first routed slice, counting cells added or moved and the placed
       slack of the cycle-6 loop with the change
   * - R10
     - Choosing the oldest way by subtracting each age from the epoch before comparing made the cycle-6 loop
       18 levels, about 120 ps short in LVT at SS, with no room for the ECO reserve. The sweep test had two
       carry chains in series.
     - high
     - Stored ages are compared pairwise in serial-number arithmetic, and the sweep compares with an expire
       value formed beforehand. The loop is about 12 levels and the reserve 100 ps.
     - slice-trial-7: slice synthesis and placement at SS with the 5% and 10% derates; the loop's slack is
       +283.2 ps (an estimate, on the SRAM's typical view)
   * - R11
     - Utilization was to be fixed at the first synthesis. Scan flops (25% larger), repair, the clock tree and
       the SRAM hold buffers put the routed slice at 59 to 65% in a 144 x 72 um core, and the stack of
       slices outgrew the top die.
     - medium
     - The slice core is sized from the synthesized area times about 1.3 at 53% (about 156 x 78 um), and the
       top die (about 172 x 702 um) is derived from the slice outline. The runs have since replaced the
       factor and both sizes, as *Ailanthus-FMON specification* gives them under Floorplan.
     - planned: the floorplan check in CI on the placed slice, and the utilization after routing in the
       slice's sign-off run

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - A slice expected sequence number 1000 of a flow, was disabled while segments 1000 to 4999 passed,
       and was enabled again. Segment 5000 was ahead of the stale entry and was dropped, and so was every
       retransmission until the entry aged out.
     - high
     - Every 0-to-1 change of the effective enable starts the 128-cycle table clear, as after a core reset,
       and lookups are untracked until it ends. The clear also makes the epoch-shift rule workable.
     - planned: top ``reenable`` (disable and re-enable under traffic, after which the live flow is looked up
       afresh)
   * - S2
     - A write in the first ``hclk`` cycle after ``hresetn`` rose was acknowledged and lost, because the
       synchronizer still held the slave in reset while the address phase completed with ``hready`` high.
     - high
     - The address-phase capture is not held in the synchronized reset, since masters drive IDLE while
       ``hresetn`` is low. ``hreadyout`` stays low in a captured access's data phase until the reset ends, and
       the access is then served.
     - planned: top ``fabric_reset`` (a write in the first cycle after the reset reads back) and
       ``resets_together``
   * - S3
     - Client credits granted soon after reset were lost for good, and the client port never recovered them.
     - high
     - At the top the first permitted credit pulse is in the cycle after the 6th rising ``clk`` edge after
       ``rst_n`` rises (two synchronizer flops, the link register and the slice's re-register). The consumer
       then grants only its free buffers, and grants occupied ones as they drain.
     - planned: slice ``credit`` (pulses from cycle R count) and top ``core_reset`` (pulses from the cycle
       after the 6th edge count)
   * - S4
     - The top's IR-drop check had no defined load for the eight slices, so its result said nothing about
       the rails that feed them.
     - medium
     - The top's IR analysis loads each slice instance with that slice's signed-off workload power, the SRAMs
       at 2.5 mW each included, over its M6 supply pins. The sign-off command does this by default for a
       hardened block, and an analysis without the load fails. The 1.0% and 2.0% shares then add to the 3%
       limit.
     - planned: the ir check of the top's sign-off run, after the slice's run has passed
   * - S5
     - A complete first packet was discarded when the reset ended on an idle link, because the discard
       waited for a ``tlast``.
     - medium
     - The discard after reset ends at the first ``tlast`` or at the first cycle with ``tvalid`` low,
       whichever comes first.
     - slice ``reset`` (a reset that ends on an idle link, after which the first packet is forwarded)

Later findings
==============

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S6
     - A fabric reset arrives while a counter read waits for its snapshot. The reset returns the fabric's
       request toggle to its reset value while the core side still answers the old request, so the first
       counter or timestamp read after the reset may wait one extra round trip of the snapshot crossing,
       about 16 to 20 ``hclk`` cycles by estimate, beyond the stated bound of 16. Found by reasoning on the
       top RTL.
     - low
     - None yet, open. By the same reasoning the read returns a correct snapshot, and only the bound is
       exceeded.
     - Not tested. The formal proof of the snapshot in *Ailanthus-FMON formal verification* holds
       ``hresetn`` high, so it does not cover the case, and no bench run places a fabric reset inside a
       snapshot read.
   * - S7
     - The scan enable cannot meet 30% of the period at the top plus 30% at the slice over the 700 um
       stack. Found in run top-trial-3, where it failed by up to 273.7 ps at every slice against the slice's
       own 378 ps setup arc.
     - medium
     - ``scan_enable`` is a shift-only signal, so the top's func-mode constraints hold it at 0 by case
       analysis.
     - The top's shift-mode timing (top-trial-4). The shift-mode constraints hold ``scan_enable`` at 1, so
       the scan enable's own net is timed in neither mode. The scan inputs of ``u_slice0``, over the same
       700 um, meet their 3 ns shift budget with +6,237.6 ps there.
   * - S8
     - Flat synthesis of the top merged the eight links' equal registers (configuration, sweep, epoch and
       reset) into single flops that drove all eight slices, which would put 700 um wires between register
       stages and leave the channels without their link registers. Found in the top's synthesis
       (*Top trial through placement*, Synthesis).
     - medium
     - The top keeps each ``fmon_slice_link`` as a module of its own (``SYNTH_KEEP_MODULES``), so each link
       has its own 42 flops.
     - The link placement check of top-trial-4 (every link within its channel, link 0 from y = 82.08 to
       85.05 um)
