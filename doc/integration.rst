==========================
Ailanthus-FMON integration
==========================

The chip places ``fmon_top`` as one hard block of 171.126 x 734.940 um (top-route-5). It contains eight
instances of the hardened partition ``fmon_slice`` (154.710 x 80.460 um, slice-route-8), stacked in R0 from
``u_slice0`` at the south, and the top level's own logic in a north region. The top routes on M1 to M7 and
the slice on M1 to M6, so the chip routes over the block on M8 and above. The function behind the pins is
given in *Ailanthus-FMON interface*, and the floorplan and clock plan in *Ailanthus-FMON specification*.

Both levels of the base revision pass sign-off, and so does flat timing of the two together (see Views).
The slice passes sign-off in run fmon_slice (on slice-route-8) and the top in run fmon_top (on
top-route-5), both with the verdict SIGNOFF PASS. The retransmission revision is
not signed off. Its slice (run fmon_slice_eco, on slice-eco-2) and its top (run fmon_top_eco, the top of
top-route-5 around the slice of slice-eco-2) both end SIGNOFF OPEN. The equivalence check of the ECO
slice leaves the next states of 30 flow-hash registers undecided, which ``signoff/pending`` lists as a tool
row with the flow's BDD proof in its place, and the top's run carries that open item up through its check
of the levels below. The other checks of both runs passed, apart from those that do not apply to them. The
figures below come from these four runs, from the layouts and from the hand-off sets written from them.

Views
=====

``make handoff`` writes one set of views and reports for each revision, the base revision in
``build/handoff/base`` and the retransmission revision in ``build/handoff/retransmission``. It builds the
layouts and views it needs through the flow's own targets. The timing reports are written by
``scripts/handoff_timing.tcl`` in one OpenROAD session per mode and corner, from the final database, its
SPEF and the mode's constraints. The IR reports are taken from the sign-off run of each level and
revision, and ``scripts/handoff_ir.py`` refuses a run that did not read the database of the set. A missing
input stops the target. ``manifest.sha256`` lists every file of a set with its hash (``sha256sum -c``
checks it), and ``sources.sha256`` lists the databases, views and sign-off reports that the set was written
from.

.. list-table:: Hand-off set of one revision
   :header-rows: 1
   :widths: 36 64

   * - file
     - content
   * - ``fmon_slice/fmon_slice.lef``
     - abstract of the slice, pins and M6 supply straps, with every layer it uses blocked
   * - ``fmon_slice/fmon_slice.gds``
     - layout of the slice. The way memories (``fakeregfile_128x64``) have no layout in the kit, so
       their cells are empty, and the memories' layouts must be merged by the chip team.
   * - ``fmon_slice/fmon_slice_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models at SS, TT and FF, written from the final database and its SPEF with the slice's
       ``func`` constraints
   * - ``fmon_slice/fmon_slice.v``, ``fmon_slice.spef``
     - netlist without fill and tap cells, and the extracted parasitics
   * - ``fmon_slice/fmon_slice.func.sdc``, ``fmon_slice.shift.sdc``
     - constraints of each mode (see Port budgets)
   * - ``fmon_top/fmon_top.gds``
     - layout of the top with the slice's layout in every instance
   * - ``fmon_top/fmon_top.v``, ``fmon_top.spef``
     - netlist of the top, with the slices as instances of ``fmon_slice``, and its parasitics
   * - ``fmon_top/fmon_top.func.sdc``, ``fmon_top.shift.sdc``
     - constraints of each mode
   * - ``timing/LEVEL.MODE.CORNER.rpt``
     - setup and hold of one level in one mode at one corner with extracted parasitics: worst and total
       slack, failing endpoints, clock latency, and the ten worst paths of each path group
   * - ``ir/LEVEL.VDD.rpt``, ``LEVEL.VSS.rpt``, ``LEVEL.*.voltage.csv``, ``LEVEL.summary.txt``
     - static IR drop of each rail from the level's sign-off run, the voltage at every cell pin, and the
       run's verdict on the drop

No abstract or timing model of ``fmon_top`` itself is written. The chip times the block from the top's
netlist and SPEF with the slice's Liberty views, and the top's timing reports are made that way, so the
slices enter them only through their views. Note that the views carry none of the slice's derates, so hold
on paths across a slice's edge reads 7 to 34 ps better through them than through both netlists. The top's
hold repair therefore timed the views with derates (early 0.87 on their arcs and 1.27 on their hold
checks) that make no slice pin read better than flat, and a chip team that times the block through the
views should apply the same derates to the ``fmon_slice`` instances, or time the hierarchy flat. Timing of
the whole hierarchy is the project's flat check: its run flat-4 on slice-route-8 and top-route-5 passes in
both modes at every corner, with hold +3.6 ps at FF and +11.9 ps at SS, and its run flat-eco-1 on the
retransmission revision passes with hold +3.6 ps at FF and +12.5 ps at SS (*Ailanthus-FMON flat timing and
port-register clocks*).

The project's constraints count the port budgets from the register nearest the mean clock arrival, which a
procedure of the sign-off tools finds when the constraints are read. The hand-off constraints name that
register as found in the set's layout at SS, so they can be read without that procedure. At TT and FF the
project's sessions pick other registers near the mean, and each timing report names the one of its
session.

.. list-table:: Reference registers of the hand-off constraints, both modes
   :header-rows: 1
   :widths: 18 12 35 35

   * - level
     - clock
     - base set
     - retransmission set
   * - ``fmon_slice``
     - ``clk``
     - ``u_delay_line.g_stage[5].u_register.q[208]`` (slice-route-8)
     - ``u_egress.u_stage9.q[24]`` (slice-eco-2)
   * - ``fmon_top``
     - ``clk``
     - ``u_counters6.ring_q[0][56]`` (top-route-5)
     - the same (ECO top)
   * - ``fmon_top``
     - ``hclk``
     - ``u_ahb_slave.timestamp_high_q[19]`` (top-route-5)
     - the same (ECO top)

Read at SS in place of the project's constraints, the hand-off constraints gave the same setup and hold
figures as the set's reports for both levels in both modes, in both sets.

.. list-table:: Revisions of each view
   :header-rows: 1
   :widths: 30 35 35

   * - views
     - base revision
     - retransmission revision
   * - slice GDS, views, netlist, SPEF
     - slice-route-8
     - slice-eco-2, the ECO on slice-route-8
   * - top GDS
     - top-route-5, with the GDS of slice-route-8
     - the ECO top, the layout of top-route-5 streamed again with the GDS of slice-eco-2
   * - top netlist, SPEF
     - top-route-5
     - top-route-5, copied into the ECO top's folder
   * - IR reports
     - sign-off runs fmon_slice and fmon_top
     - sign-off runs fmon_slice_eco and fmon_top_eco
   * - constraints
     - the same constraints, with each layout's reference registers
     - the same

The table names the files that ``make handoff`` writes into each set. The retransmission set in
build/handoff/retransmission was last written from top-route-4 and is stale (see What was run).

Every file of a set belongs to its revision. The two sets must not be mixed, because the top's timing in
each set is computed with that set's slice views. A missing file of the ECO's slice or top stops
``make handoff-retransmission`` with its name.

Revisions
=========

The base and retransmission revisions have the same pins, registers, counters, outline and supply pins.
They differ in one rule (*Ailanthus-FMON specification*, Late change). A behind segment, a TCP segment
without SYN of an enabled slice that is looked up outside a table clear, hits a way and has
(seq - expected) mod 2^32 >= 2^31, is dropped by the base revision and forwarded without a copy by the
retransmission revision. In both it leaves the way and
the credit count unchanged and raises ``event_packet`` and ``event_behind``. The base revision is the one
to use until the customer approves the change.

The ECO changes the slice only, in the decision unit in cycle 7 of the pipeline, and may add or move at
most 250 cells. Run slice-eco-2 added 4 cells and removed 4. The clock tree, the memory placement, the
slice's outline and pins, and the top are frozen, so the slice's abstract is the same file in both sets and
the top keeps its own cells and wires (sign-off run fmon_top_eco found no change against top-route-5). The
slice's GDS, timing models, netlist and SPEF and the top's GDS are new for the retransmission revision and
must be taken from its own set.

Pins
====

.. list-table:: ``fmon_top`` pins (top-route-5, as in every route of the top)
   :header-rows: 1
   :widths: 16 10 10 64

   * - side
     - layer
     - pins
     - signals
   * - west
     - M4
     - 2,320
     - ``ingress{k}_*`` of the eight slices, 290 each, each at the height of its slice pin
       (86.496 k um plus the pin's height in the slice)
   * - east
     - M4
     - 4,664
     - ``egress{k}_*``, ``client{k}_*`` and ``client{k}_credit``, 583 a slice, placed like the ingress pins
   * - north
     - M5
     - 113
     - AHB-Lite, ``clk`` (x = 85.068 um), ``hclk`` (x = 47.580 um), ``rst_n``, ``hresetn``, ``scan_enable``,
       ``scan_in`` and ``scan_out``

The stream pins connect straight to the slice pins through one port buffer in the strips beside the stack,
with no register at the top. Inside the top each slice has its own pins on the same sides (290 west and 583
east on M4, 60 north on M5, ``clk`` at x = 76.860 um, slice-route-8).

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - clock
     - ``func``
     - ``shift``
     - reaches
   * - ``clk``
     - 900 MHz (1,111 ps)
     - 100 MHz
     - the north region, the link register of each slice and the eight slice ``clk`` pins
   * - ``hclk``
     - 400 MHz (2,500 ps), asynchronous to ``clk``
     - 100 MHz
     - the north region only

The constraints carry a setup uncertainty of 33 ps and a hold uncertainty of 8 ps, and derate cells and
nets by 5% early and late and the memories by 10%. Both trees were built for SS. The top's tree balances
each slice pin early by the slice's own insertion delay, so that the slices' flops meet the top's
registers. The insertion delays below are midway between the early and late arrivals.

.. list-table:: Clock insertion delay of ``fmon_top`` (top-route-5 final report)
   :header-rows: 1
   :widths: 40 30 30

   * - from the top's pin to
     - SS
     - FF
   * - the top's own ``clk`` registers
     - 701.9 to 717.3 ps, mean 708.3 ps
     - 460.5 to 473.7 ps, mean 467.1 ps
   * - the eight slice ``clk`` pins
     - 465.7 to 492.5 ps
     - 316.6 to 333.9 ps
   * - the slices' flops, from the mean of the top's registers
     - -8.3 to +18.5 ps
     - -11.5 to +5.8 ps
   * - the ``hclk`` registers
     - 93.9 to 102.3 ps, mean 98.7 ps
     - 52.4 to 59.0 ps, mean 56.4 ps

At TT the mean arrival is 556.2 ps for ``clk`` and 71.5 ps for ``hclk`` (sign-off runs fmon_top and
fmon_top_eco). The ECO top has the same tree, and the views of slice-eco-2 move the slices' flops by at
most 0.2 ps.

.. list-table:: ``clk`` pin of ``fmon_slice`` (Liberty views of slice-route-8)
   :header-rows: 1
   :widths: 28 24 24 24

   * - view
     - pin capacitance
     - clock tree, rise
     - clock tree, fall
   * - ``fmon_slice_slow``
     - 11.24 fF
     - 198.5 to 270.0 ps
     - 209.3 to 276.3 ps
   * - ``fmon_slice_typical``
     - 11.60 fF
     - 148.3 to 197.9 ps
     - 151.8 to 202.4 ps
   * - ``fmon_slice_fast``
     - 12.15 fF
     - 119.6 to 158.4 ps
     - 120.9 to 163.4 ps

The clock tree entries are the views' ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs. The views
of slice-eco-2 differ from these by less than 0.01 fF and 0.2 ps. The slice's port registers lie within
30.6 ps of the slice's mean arrival of 285.6 ps at SS, and within 19.3 ps of 161.8 ps at FF (sign-off run
fmon_slice). In run fmon_slice_eco they lie within 30.7 ps of 285.8 ps and within 19.4 ps of 161.9 ps.

Resets
======

Both resets are active low and asynchronous at the top's pins, and each passes a two-flop synchronizer of
its own clock. The top's constraints bound the wire from each reset pin to its synchronizer by the period
of that clock, without clock latency, and time no hold on it, so the chip has no timing to meet at these
pins other than the minimum lengths.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - pin
     - minimum low
     - resets
   * - ``rst_n``
     - 16 ``clk`` cycles
     - the slices, the counters, the timestamp, the sweep generator and the core side of the crossings.
       The registers keep their values and the bus is served, and the programmed configuration is sent
       again when the reset ends.
   * - ``hresetn``
     - 4 ``hclk`` cycles
     - the registers, the AHB-Lite slave and the fabric side of the crossings. The core domain keeps
       forwarding, and every slice is disabled at its next packet boundary.

Both clocks must run during either reset, and both resets are asserted at power-up. The stream inputs are
taken from the cycle after the 5th rising ``clk`` edge after ``rst_n`` rises, and the first cycle of every
port after each reset is tabled under Resets in *Ailanthus-FMON interface*.

Port budgets
============

The budgets count from the mean clock arrival at the top's registers, not from the edge at the ``clk`` or
``hclk`` pin. A chip register that launches into the block or captures from it should therefore be clocked
at about the block's mean insertion delay (708.3 ps at SS and 467.1 ps at FF for ``clk``, top-route-5, in
both revisions), or the difference comes out of the budget. Every input is driven by ``BUFx2_ASAP7_75t_R``
and every output is loaded with 5 fF in the constraints, and every minimum delay is 0.

.. list-table:: Port budgets of ``fmon_top``
   :header-rows: 1
   :widths: 40 24 36

   * - ports
     - clock
     - budget, each way
   * - ``ingress{k}_*``, input
     - ``clk``
     - 500 ps
   * - ``egress{k}_*``, output
     - ``clk``
     - 445 ps
   * - ``client{k}_*`` data, output
     - ``clk``
     - 555 ps
   * - ``client{k}_credit``, input
     - ``clk``
     - 555 ps
   * - AHB-Lite, both ways
     - ``hclk``
     - 1,000 ps
   * - ``scan_in``, ``scan_out``, ``scan_enable``
     - ``clk``, and ``hclk`` for bit 10
     - 30% of the period (333.3 ps in ``func``, 3 ns in ``shift``)
   * - ``rst_n``, ``hresetn``
     - none
     - asynchronous

The top's ``func`` constraints hold ``scan_enable`` at 0, and in ``shift`` mode every port has 30% of the
10 ns period. Sign-off reports the worst output path of the block in each mode and corner. The worst input
paths were found in sessions that read a set's database, SPEF and slice views with the project's
constraints.

.. list-table:: Worst port paths of ``fmon_top`` in ``func``
   :header-rows: 1
   :widths: 18 17 19 46

   * - check
     - base (top-route-5)
     - retransmission (ECO top)
     - path
   * - input setup, SS
     - +126.7 ps
     - +126.7 ps
     - ``ingress7_tvalid`` to the pin of ``u_slice7``
   * - output setup, SS
     - +301.0 ps
     - +300.7 ps
     - ``client1_tkeep[31]`` from the pin of ``u_slice1`` (sign-off runs fmon_top and fmon_top_eco)
   * - input hold, FF
     - +10.9 ps
     - +10.9 ps
     - ``haddr[7]`` to ``u_ahb_slave.address_q[7]``
   * - output hold, FF
     - +42.0 ps
     - +42.0 ps
     - ``scan_out[9]`` from ``u_counters5.ring_q[0][194]`` (sign-off runs fmon_top and fmon_top_eco)

No port path fails in either mode at any corner in either set.

Supplies
========

The supply pins of the top are its M7 straps, which run the full height of the die. ``VDD`` has 17
straps 0.544 um wide at x = 2.699 + 10.4 n um (n = 0 to 16), and ``VSS`` has 17 at x = 2.027 + 10.4 n um
(top-route-5). The pin list also holds the ends of the M1 and M2 rails on the west and east edges, which
the sign-off IR analysis does not take as sources. The M7 straps join the slices' M6 straps (14 for
``VDD`` and 15 for ``VSS``, 0.288 um wide at a pitch of 5.4 um, slice-route-8). The supply is 0.7 V.

The static IR drop is limited to 3% of the supply per rail for the whole block, shared as 1.0% in the slice
and 2.0% at the top, because the drops add. What is left for the chip's grid up to the top's straps is the
3% less both levels' drops. The figures below are the sign-off runs' worst drops, at the workload's power
of 653.2 mW for the top (fmon_top) with the 79.48 mW of each slice (fmon_slice), at TT. The runs of the
retransmission revision (fmon_slice_eco and fmon_top_eco) gave the same power and the same drops.

.. list-table:: Static IR drop and the drop left for the chip
   :header-rows: 1
   :widths: 12 20 20 16 32

   * - rail
     - slice (fmon_slice)
     - top (fmon_top)
     - both levels
     - left of 3% (21 mV)
   * - ``VDD``
     - 0.87% (6.09 mV)
     - 0.80% (5.63 mV)
     - 1.67% (11.7 mV)
     - 1.33% (9.3 mV)
   * - ``VSS``
     - 0.85% (5.93 mV)
     - 0.75% (5.25 mV)
     - 1.60% (11.2 mV)
     - 1.40% (9.8 mV)

Both levels keep within their shares. The top's drop peaks over ``u_slice7`` on both rails and the slice's
at its way memories.

Estimates
=========

The way memories have a typical Liberty view only, which the constraints derate by 10% at every corner.
These figures rest on it and are estimates:

- every path that starts or ends at a memory, among them the cycle-6 loop (+156.4 ps into the flow-table
  registers at SS in the final report of slice-route-8 and +156.8 ps in slice-eco-2, against its reserve of
  100 ps) and the memories' input hold at FF
- the slice's power and, through it, the IR drop of both levels, since the memories draw only what their
  view and the sign-off configuration state (all four sign-off runs)

What was run
============

The base set was written again on 27 December 2026 at 00:37 by ``make -j3 handoff-base`` with
``HANDOFF_TOP_SIGNOFF=build/signoff/dev_fmon_top``, the folder of run fmon_top on top-route-5, two threads
a session, after that run had ended. Only the top's files, reports and the IR reports were written anew;
the slice's files are those of slice-route-8, as before. The set holds 36 files. Its timing sessions gave
the top's sign-off figures to within 0.1 ps (setup +125.4 ps at SS, hold +3.6 ps at FF and +20.7 ps at SS
in ``func``, +2.8 ps at TT in ``shift``).

The retransmission set was not written again, and still holds the top of top-route-4 from the first
hand-off. ``make handoff-retransmission`` began the ECO again from its source copy, because the ECO's
settings file now records its thread count, and it was stopped within a minute (*fmon_slice ECO runs*,
Retransmission top on top-route-5). The figures of the retransmission revision above come from its
sign-off run fmon_top_eco on top-route-5 and from sessions beside it.

The clean build clean-2 (*Clean builds (make signoff)*, Attempt 2) built the top again, placed without
``optimize_mirroring``, and its own run fmon_top passes sign-off (SIGNOFF PASS, setup +126.6 ps at SS,
hold +0.9 ps at FF in ``shift`` and +3.9 ps in ``func``, output hold +42.8 ps, IR drop 0.80% and 0.75%,
653.05 mW). Its outline, pins and supply pins are those of the floorplan that every route of the top
shares; its clock insertion differs slightly (``clk`` mean 714.7 ps at SS and 466.0 ps at FF at the north
region's registers, against 708.3 and 467.1 ps in top-route-5). Neither hand-off set was written from it,
and the figures of this document that name top-route-5 are that route's.

The worst input paths under Port budgets come from sessions run beside the hand-off (one corner each, the
set's netlist, SPEF and slice views with the project's constraints), not from ``make handoff``. Flat
timing of the retransmission revision ran as flat-eco-1 and passes. The sets were not read by the chip's
own tools.
