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
(slice bench ``tb/fmon_slice_tb.sv`` or top bench ``tb/fmon_top_tb.sv``) or the flow run that covers it. The
bench runs now exist and pass in the sign-off bench check of their level, and each row says what its run
checks. A row that still says planned names a flow run, which is recorded in runs/ when it has been made.
The later findings name the run that covers them, or say that none does.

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
     - slice ``reset`` (minimum resets in mid-packet and in mid-traffic, after which the rest of the packet
       is discarded and a SYN looked up during the table clear allocates nothing, every output checked
       cycle by cycle against the slice model), top ``core_reset`` (core resets in mid-traffic and on an
       idle link, against the bench's model of each slice), and the four-state reset simulation of the
       slice in Icarus (``make check-fourstate``), in which no control output is unknown once reset has
       acted. The benches run in Verilator, which has no X, so only the four-state run shows the X of the
       failing case
   * - R4
     - A core reset alone, with ``hclk`` running, left a counter read waiting for a snapshot that nothing
       would answer, so ``hreadyout`` stayed low for the whole reset. Afterwards the slices ran on their reset
       configuration while the registers read back the programmed one.
     - medium
     - While the fabric sees the core domain in reset, a counter or timestamp read ends in ERROR within a
       fixed bound and a pending snapshot is abandoned. When the core reset ends, the fabric sends the
       programmed configuration again.
     - top ``core_reset``. Counter and timestamp reads during a long core reset end in ERROR, a core reset
       while a snapshot is pending abandons it, and every access is held to the bound of 16 ``hclk`` cycles
       from its address phase. After each reset the slices are checked against the programmed
       configuration, which the fabric sends again
   * - R5
     - The sweep bound was only given as well within the epoch range. At shift 0, interval 4 and a timeout of
       4000 epochs, an idle flow fell into the expiry window on about one pass in five and the rest wrapped
       round to look young. Changing the epoch shift with live flows scrambled every age.
     - medium
     - Ages are 8 bits, and the register rule keeps the timeout plus one sweep round plus one epoch at most
       127 epochs. The shift changes only while every slice is disabled, and the re-enable clears the table
       (S1).
     - top ``sweep`` at shift 3, interval 4 and timeout 62, where timeout, round and one epoch add up to
       the limit of 127 epochs, and at shift 4, interval 2 and timeout 90. A segment sent after a way's
       latest expiry finds the way freed, a flow kept alive keeps its way, and the expired counters agree
       with the bench's model. The setting named at review (shift 7, interval 4, timeout 122) is not run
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
     - The source may hold ``tvalid`` low between beats. A gap before beat 2 makes the packet not TCP,
       and it is counted by ``event_gap``.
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
     - The ECO script's run on slice-route-7 (*fmon_slice retransmission ECO runs*): 4 cells added and 4
       removed, none moved, 14 nets routed again, the flow-table registers' slack unchanged at +176.2 ps
       at SS. Its run on slice-route-8 and the sign-off of that database are still to come.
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
     - The floorplan check in CI passes on the placed slice (slice-trial-7). After routing, sign-off's cell
       area gives 52.7% and the project's cell-mix script, which counts taps too, 53.3% (slice-route-7), over
       the 53%. The hold buffers (4,811) came after the core was sized. The miss stands in signoff/pending.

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
     - top ``reenable``. Flows are tracked, the slices are disabled while segments of those flows pass
       untracked, and after the re-enable the next segment of each flow is untracked (the table was cleared)
       until a SYN allocates it again. The same is done one slice at a time while the others keep their
       flows. The enable changes only on an idle link, so a re-enable in mid-packet is not part of the run
   * - S2
     - A write in the first ``hclk`` cycle after ``hresetn`` rose was acknowledged and lost, because the
       synchronizer still held the slave in reset while the address phase completed with ``hready`` high.
     - high
     - The address-phase capture is not held in the synchronized reset, since masters drive IDLE while
       ``hresetn`` is low. ``hreadyout`` stays low in a captured access's data phase until the reset ends, and
       the access is then served.
     - top ``fabric_reset``. A write to CONTROL and a read of it, queued while ``hresetn`` is low, take the
       first ``hclk`` cycle after it rises, and the read returns the written value. ``resets_together`` puts
       no access in that cycle. It checks CONTROL, the configuration and the counters after both
       resets at their minimum lengths around a write or a counter read in flight
   * - S3
     - Client credits granted soon after reset were lost for good, and the client port never recovered them.
     - high
     - At the top the first permitted credit pulse is in the cycle after the 6th rising ``clk`` edge after
       ``rst_n`` rises (two synchronizer flops, the link register and the slice's re-register). The consumer
       then grants only its free buffers, and grants occupied ones as they drain.
     - slice ``credit``. Pulses during a reset and in the cycle that ends at E0 are not counted, and pulses
       from cycle R are, as the copies and ``event_no_credit`` that follow show against the slice model.
       Top ``core_reset``. One credit per slice is pulsed in the cycle after the 6th rising ``clk`` edge
       after ``rst_n`` rises, and the copy that it allows is checked against the bench's model
   * - S4
     - The top's IR-drop check had no defined load for the eight slices, so its result said nothing about
       the rails that feed them.
     - medium
     - The top's IR analysis loads each slice instance with that slice's signed-off workload power, the SRAMs
       at 2.5 mW each included, over its M6 supply pins. The sign-off command does this by default for a
       hardened block, and an analysis without the load fails. The 1.0% and 2.0% shares then add to the 3%
       limit.
     - The ir check of the top's run fmon_top loads each slice with the power of its own signed-off run.
       On top-route-2 it failed (VDD 2.31%, VSS 3.72%, against 2.0%), because the analysis draws each
       slice pin's current at the pin's midpoint and the nearest strap of each net stood 1.6 and 3.8 um
       from it. The top grid now has a VSS and a VDD M7 strap either side of that midpoint (Power, in the
       specification), and the ir check of top-route-3 passes (fmon_top: VDD 0.80%, VSS 0.75%).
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
       counter or timestamp read after the reset may wait for the crossing to level. An estimate by reading
       the RTL gave 16 to 20 ``hclk`` cycles, beyond the bound of 16. Found by reasoning on the top RTL.
     - low
     - None needed. The run measured one extra cycle (8 against the bound of 16), and the read returns a
       correct snapshot. The estimate had counted a whole extra round trip.
     - Top ``fabric_reset_snapshot``, which passes. ``hresetn`` is held low for the minimum 4 ``hclk``
       cycles from each cycle of a counter read and of a timestamp read, the address phase to the cycle
       that completes the data phase (offsets 0 to 7, and 8 just after the read), at the four phases of
       ``hclk`` against ``clk`` and with the first read 0 to 2 cycles after ``hresetn`` rises (432 resets,
       384 of them inside a read). The first counter read and the first timestamp read after each reset
       return the bench model's values. The longest took 8 data-phase cycles (``hreadyout`` low for 7),
       first seen at offset 0 of a counter read, against the bound of 16. An undisturbed read took up to 7.
       The extra cycle is a wait for the crossing to level again. It comes only when the first read's
       address phase is the first cycle after ``hresetn`` rises, and at every offset, because the reset
       returns the request toggle to 0 whether or not a read is in flight, and the toggle stood at 1 before
       every reset of the run. With the first read one or two cycles later, the old request's round trip
       has ended within the reset. The simulation gives each synchronizer a fixed delay of two edges, and
       the formal proof of the snapshot in *Ailanthus-FMON formal verification* still holds ``hresetn``
       high.
   * - S7
     - The scan enable cannot meet 30% of the period at the top plus 30% at the slice over the 700 um
       stack. Found in run top-trial-3, where it failed by up to 273.7 ps at every slice against the slice's
       own 378 ps setup arc.
     - medium
     - ``scan_enable`` is a shift-only signal, so the top's func-mode constraints hold it at 0 by case
       analysis. The shift-mode constraints of both levels leave it free, as an input under the shift
       budget (30% of the 10 ns period), so its tree to every scan flop and clock gate is timed against
       the shift clock.
     - The slice's sign-off run on slice-route-8 (fmon_slice): in shift mode the worst setup path is
       ``scan_enable`` into a clock gate's SE, +6,362.5 ps at SS, and hold passes at every corner. The
       top's run fmon_top on top-route-3: ``scan_enable`` into ``u_slice2/scan_enable``, +5,573.2 ps at SS,
       with hold met in shift at every corner.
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

Closure findings
================

The first full pass through both flows and sign-off left misses that were traced to the causes below
(C1 to C9). Each row names the run that now covers it, or says what is still open.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C1
     - The top's clock distribution depended on the router: balanced at global route, its chains moved the
       slices' flops from -9.6 to -65.7 ps around the top's mean after the detailed route (top-route-3),
       which gave the top's hold misses and flat timing's.
     - high
     - The chains are set again on the extracted routes in two rounds, only the changed chain ends rebuilt
       and routed, then by flavour in the hold fix and on the final routes (*Ailanthus-FMON specification*,
       Clocking). The trunk still has no spacing rule, and the hold fix's routes beside it moved every slice
       by 8.5 ps, so the 5 ps at FF is not met.
     - top-route-4: slices -11.6 to +5.4 ps from the north region's flops at FF, links -5.4 to +1.0 ps;
       top-route-5: -11.6 to +5.7 ps and -5.2 to +1.2 ps; clean-2 and clean-3 (release 1.0): -4.8 to
       +6.3 ps at FF by the final report; open against the 5 ps (signoff/pending, clock-distribution)
   * - C2
     - The slice carried 4,811 hold buffers (2,969 on scan hops, 936 at input ports, 850 functional, 56 at
       memory pins), which put its utilization at 53.3%.
     - medium
     - Scan chains restitched leaf by leaf after the tree, and far clock gates given their own driver.
     - slice-route-8: 2,817 hold buffers (461, 907, 1,391, 58), utilization 52.1%
   * - C3
     - The top's static IR drop was 2.31% on VDD and 3.72% on VSS, because the analysis draws each slice
       pin's current at the pin's midpoint, 1.6 and 3.8 um from the nearest strap.
     - high
     - VSS and VDD M7 pairs either side of the pins' midpoint at 10.4 um pitch, with 4 x 7 cuts.
     - top-route-3 and top-route-4 (run fmon_top): VDD 0.80%, VSS 0.75%
   * - C4
     - ``scan_enable`` was timed in neither mode (S7).
     - medium
     - Timed in shift mode at both levels.
     - fmon_slice on slice-route-8: +6,362.5 ps; fmon_top on top-route-4: +5,628.0 ps at SS
   * - C5
     - Gate simulation of the top failed in the flow table's assertion guard.
     - medium
     - The assertions are armed by the first edge that sees reset (listed under RTL freeze).
     - gatesim 24 of 24 in fmon_slice (slice-route-8) and fmon_top (top-route-4)
   * - C6
     - Flat timing failed hold by 54.0 ps at FF (flat-1) and 22.7 ps (flat-2), and a port-register window
       by 90.2 ps (flat-1).
     - high
     - C1, and the hold fix on the extracted routes. The slice's views carry its arcs and checks without
       its derates (``write_timing_model`` takes none), so the top read hold across the slices' edges 7 to
       34 ps too well. The hold fix and the final flavour swaps now derate the views' output arcs (early
       0.87) and hold checks (early 1.27), measured so that no slice pin reads better at the top than flat
       (*fmon_top routing runs*, route 5).
     - flat-3: hold -3.1 ps at FF and -4.0 ps at SS; flat-4 on top-route-5: passes, hold +3.6 ps at FF
       and +11.9 ps at SS, windows 27.8 ps of 55.6
   * - C7
     - CI took 21.7 to 22.2 minutes against its aim of 20.
     - low
     - The function checks and the layout checks run side by side.
     - CI of 1eb6784: 12.6 minutes
   * - C8
     - CI stopped once in the top's synthesis: under CI's job server the kit flow's make ran two of its
       Yosys steps at once, which raced on their memory list (mem.json), found in the CI trial of af8fd87.
     - medium
     - Every call of the kit flow's make runs with one job.
     - CI trial of f9bd51d: passed in 14.1 minutes
   * - C9
     - The top's detailed placement is not repeatable: ``optimize_mirroring`` mirrored 11,660 instances in
       one run and 11,659 in two others from the same global placement at 8 threads, so a clean build
       does not reproduce top-route-5 cell for cell, though every stage before it does (and the whole
       slice flow: slice-route-8's database, netlist and parasitics came out identical).
     - medium
     - None yet: a clean build is judged on its own results (make signoff from a clean checkout). Seven
       more runs of the stage from the clean build's global placement (in a scratch folder) mirrored
       11,659, 11,660 and 11,659 as the flow runs it, 11,659 and 11,658 with address-space randomization
       off (``setarch -R``), and 11,658 and 11,659 with the mirroring itself on one thread, so neither the
       thread count nor the memory layout is the cause. Two more runs of the stage on 27 December 2026
       (4 threads, from top-route-5's global placement, the database written just before the mirroring)
       wrote identical databases up to ``optimize_mirroring``, which then mirrored 11,658 and 11,659
       instances (HPWL 246,693.6 and 246,693.3 um, -1.8% in both): the two results differ in three
       instances only, the repeaters wire7558 to wire7560 (BUFx16f) that stand one above the other at
       x = 76.194 um on one north-south net, mirrored in alternation the one way or the other. The
       repair before it is repeatable; the mirroring settles that chain, whose two alternating states
       differ by 0.3 um, in an order that changes from run to run. Without ``optimize_mirroring`` in the top's detailed placement and
       tree stages, two runs from that global placement (3 threads each, side by side) wrote identical
       databases of both stages, and the tree stage ended at +27.0 ps setup and +5.0 ps hold against
       the flow's +22.7 and +4.5 with the mirroring. The top flow now runs without it,
       and the clean build clean-2 wrote both stages' databases identical to those trials' (four runs
       alike; *Clean builds (make signoff)*, Attempt 2). The slice keeps it, since the slice flow repeats
       exactly. The second clean build, clean-3 (27 December 2026, commit 0965f7d, nothing taken in),
       wrote every database of the top identical to clean-2's, from synthesis through routing, both
       clock-fix rounds, the hold and slew fixes to the final database, netlist and DEF (the SPEF differs
       in its date line only), so the whole top flow now repeats at its pinned 8 threads.
     - closed: clean-3 (*Clean builds (make signoff)*, Attempt 3)

Clock distribution review
=========================

The top's clock distribution was changed after release 1.0 from a trunk with delay chains padded to the
farthest slice to a tree symmetric along the stack (*Ailanthus-FMON specification*, Clocking). The new plan
was reviewed before it was built by a reader who had no part in it and had only the requirements and the
plan. The reader recomputed the tree's coordinates, wire lengths, levels and chain solution with OpenSTA on
a netlist of the tree and the kit's libraries and extraction rules, and found them right, and showed the
four faults below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - K1
     - The wire rule of twice the width gave 0.064 um on M6 and M7, 0.048 um on M4 and M5 and 0.036 um
       on M2 and M3. None is in the kit's width table (0.032, 0.16, 0.288 um and wider on M6 and M7), and
       the deck flags an even multiple of the minimum width on pieces shorter than 0.641 um (M6.W.3 and
       M7.W.3 on a 0.3 um test piece), while the router draws such wires without complaint.
     - high
     - The distribution's runs in the strip are 0.16 um wide on M7, and every other layer keeps the
       default rule. The same width on M6 stopped the global router (GRT-0228), since the channel runs
       cross the M2 to M7 via stacks under every supply strap.
     - top-clock-4: the top routed with the rule passes sign-off's DRC (0 violations beyond a stock
       block's) and LVS in run fmon_top (SIGNOFF PASS)
   * - K2
     - The plan's reasoning for the 5 ps bound left out on-chip variation, which takes more than the bound
       from hold on every boundary class. An ingress input at FF has about 12 ps of data path against 8 ps
       of uncertainty, 5 ps of spread and 5% of the capture clock (8 ps against the view, 15 ps flat), so
       it starts at -9.6 ps in the top's run and -16.6 ps flat, not at -1 ps.
     - medium
     - The specification now tables the variation by boundary class and says that the hold repair covers
       it, not the bound. The repair times the slices as flat timing reads them.
     - top-clock-4: the hold fix with the slice views corrected pin by pin to flat timing; flat timing
       (flat-5) passes with hold +6.2 ps at FF in both modes
   * - K3
     - The upper half of the west strip carries four clock wires that the lower half does not (the spine,
       the north region's feed and lift, the root's run). Routed beside the tree's upper arms at the
       default spacing, each neighbour adds about 0.033 fF/um and would make slices 4 to 7 late against 0
       to 3 by about 6.7 ps at FF for one neighbour and 13.0 ps for two.
     - medium
     - The global route stage writes the distribution's guides: each net runs on M7 in a gcell column of
       its own, the tree east of the strip's supply straps and the spine and the north region's branch
       west of them. A spacing of 0.288 um on M7 took more tracks than a gcell holds, and the router's
       own guides had put the upper quarter net in the spine's column (28.3 fF against 20.2 fF for the
       lower one).
     - top-clock-3, clock nets routed alone and extracted: quarter and pair points within 0.2 ps, slice
       pins within 4.2 ps at FF and 4.8 ps at SS; with the chains set on those routes, the slices' flops
       -0.3 to +3.8 ps from the north region at FF; top-clock-4's final routes: slice pins within 3.5
       ps at FF, slices' flops -4.6 to -1.1 ps from the north region at FF (the links, whose chains scale
       otherwise, -6.8 to -2.1 ps); top-bound-1, with the final flavours set against the north region
       and the bound: slices -3.6 to +0.7 ps at FF and +4.3 to +8.8 ps at SS, links -5.4 to -2.8 ps at
       FF (link 6 beyond) and +5.5 to +8.7 ps at SS
   * - K4
     - The plan said that the flat check measures the port registers against a 5% window, while the bound
       is 5 ps at FF and 10 ps at SS on each slice's pin arrival plus its view's mean tree. A slice that
       meets the bound can fail such a check, since its port registers lie up to 30 ps from its own mean.
     - low
     - The text now says that the flow's reports measure the bound (FIGURE clock slice lines, on the
       extracted routes in the final report) and that the flat check measures the port registers against
       sign-off's window, a different requirement.
     - the Clocking section of the specification
