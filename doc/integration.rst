==========================
Ailanthus-FMON integration
==========================

The chip places ``fmon_top`` as one hard block of 171.126 x 735.210 um. It contains eight
instances of the hardened partition ``fmon_slice`` (154.710 x 80.460 um), stacked in R0 from
``u_slice0`` at the south, and the top level's own logic in a north region. The top routes on M1 to M7 and
the slice on M1 to M6, so the chip routes over the block on M8 and above. The function behind the pins is
given in *Ailanthus-FMON interface*, and the floorplan and clock plan in *Ailanthus-FMON specification*.

This document describes the hand-off sets of the current RTL, which ``make handoff`` wrote at commit
cf55f30 from the databases of run top-bound-1 (*fmon_top clock distribution runs*, Run top-bound-1): the
slice and the ECO slice of the clean build clean-5 (*Clean builds (make signoff)*, Attempt 5) and the top
of clean-5 with the flavours of its clock chains and of the slices' leaf buffers set again on the final
routes against the specification's clock bound. Both levels of the base revision pass sign-off, and so
does flat timing of the two together (see Views). The slice passes in run fmon_slice and the top in run
fmon_top, both with the verdict SIGNOFF PASS. The retransmission revision is not signed off. Its slice
(run fmon_slice_eco) and its top (run fmon_top_eco, the base top around the ECO slice) both end SIGNOFF
OPEN. The equivalence check of the ECO slice leaves the next states of 30 flow-hash registers undecided,
which ``signoff/pending`` lists as a tool row with the flow's BDD proof in its place, and the top's run
carries that open item up through its check of the levels below. The other checks of both runs passed,
apart from those that do not apply to them. The figures below come from these runs, from the layouts and
from the hand-off sets, unless a figure names another run.

These sets are not a release: ``make release`` has not been run on these databases. The base levels
pass the release bars (``signoff run --release`` on each, runs release_fmon_slice and release_fmon_top
in the same clone, 30 December 2026 from 17:13 UTC: SIGNOFF PASS, 29 and 30 passed). The retransmission
levels were not run with ``--release``; nothing may be open in a release run, so they would fail on
their open item. The last release, 1.1 (commit c68b2fd, run
release-2, *Releases (make release)*, Release 1.1), was laid out from the RTL before the change to the
configuration crossing, and its top returns STATUS 0x00000001 in the first data-phase cycle of a core
reset, where STATUS[1] must be 1 with STATUS[0] (*Ailanthus-FMON interface*, Register map). Its sets must
not be used with this RTL. The current top is a new layout of the same floorplan rules: its die is one row
taller than release 1.1's (735.210 um against 734.940 um), and the slices keep their places.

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
hold repair of release 1.0 timed the views with derates (early 0.87 on their arcs and 1.27 on their hold
checks) that make no slice pin read better than flat. The flow corrects the views pin by
pin instead, with SDF increments on each slice input's hold check and each output's minimum
clock-to-output arc computed from flat timing of the routed stage at FF and SS
(``flow/fmon_top/slice_calibration.tcl``); those increments hold for one top layout only and are not part
of the hand-off set. A chip team that times the block through the views should therefore time the
hierarchy flat for hold across the slices' edges, or derate the ``fmon_slice`` instances' views as
release 1.0 did. Each view is written in a session with its own corner alone loaded, so that the fast
view carries the fast clock-to-output. Timing of the whole hierarchy is the project's flat check. In
top-bound-1 it passes on both revisions in both modes at every corner, with hold in ``func`` and ``shift``
of +6.2 ps at FF and +27.6 ps at SS (base) and +5.6 ps and +27.6 ps (retransmission), and setup in
``func`` of +121.8 ps and +122.9 ps at SS (flat-7, *Ailanthus-FMON flat timing and port-register clocks*).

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
     - ``u_delay_line.g_stage[5].u_register.q[208]``
     - ``u_egress.u_stage9.q[24]``
   * - ``fmon_top``
     - ``clk``
     - ``u_counters5.read_value[1]``
     - the same
   * - ``fmon_top``
     - ``hclk``
     - ``u_snapshot_cdc.index_hold_q[0]``
     - the same

Read at SS in place of the project's constraints, release 1.1's hand-off constraints gave the same setup
and hold figures as its sets' reports for both levels in both modes. That reading was not repeated on
these sets (see What was run).

.. list-table:: Revisions of each view
   :header-rows: 1
   :widths: 30 35 35

   * - views
     - base revision
     - retransmission revision
   * - slice GDS, views, netlist, SPEF
     - the slice of clean-5 (every sign-off figure equal to slice-route-8's)
     - the ECO on that slice (every sign-off figure equal to slice-eco-2's)
   * - top GDS
     - the top of top-bound-1, with the base slice's GDS
     - the ECO top, the layout of top-bound-1's top streamed again with the ECO slice's GDS
   * - top netlist, SPEF
     - the top of top-bound-1 (clean-5's routes and cells, 27 clock cells of another flavour)
     - the top of top-bound-1, copied into the ECO top's folder
   * - IR reports
     - sign-off runs fmon_slice and fmon_top
     - sign-off runs fmon_slice_eco and fmon_top_eco
   * - constraints
     - the same constraints, with each layout's reference registers
     - the same

The table names the files that ``make handoff`` writes into each set. Both sets were written in the
clone of top-bound-1 (see What was run).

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
most 250 cells. It adds 4 cells and removes 4 (slice-eco-2; clean-5's ECO gives every sign-off figure of it). The clock
tree, the memory placement, the slice's outline and pins, and the top are frozen, so the slice's abstract
is the same file in both sets and the top keeps its own cells and wires (sign-off run fmon_top_eco found
no change against the base top). The slice's GDS, timing models, netlist and SPEF and the top's GDS
are new for the retransmission revision and must be taken from its own set.

Pins
====

.. list-table:: ``fmon_top`` pins (as in every route of the top)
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
east on M4, 60 north on M5, ``clk`` at x = 76.860 um).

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

``clk`` is distributed through a tree symmetric along the stack (*Ailanthus-FMON specification*,
Clocking), entering at the same pin as in release 1.0. The final report of top-bound-1 gives:

.. list-table:: Clock insertion delay of ``fmon_top`` (top-bound-1 final report, extracted routes)
   :header-rows: 1
   :widths: 40 30 30

   * - from the top's pin to
     - SS
     - FF
   * - the top's own ``clk`` registers
     - 521.8 to 540.6 ps, mean 530.3 ps
     - 347.8 to 360.9 ps, mean 354.7 ps
   * - the eight slice ``clk`` pins
     - 299.8 to 304.3 ps
     - 212.4 to 216.6 ps
   * - the slices' flops, from the north region's flops
     - +4.3 to +8.8 ps
     - -3.6 to +0.7 ps
   * - the links' registers, from the north region's flops
     - +5.5 to +8.7 ps
     - -5.4 to -2.8 ps
   * - the ``hclk`` registers
     - 95.0 to 106.1 ps, mean 101.7 ps
     - 53.3 to 64.2 ps, mean 59.3 ps

At TT the mean arrival is 418.9 ps for ``clk`` and 74.4 ps for ``hclk`` (sign-off run fmon_top;
the same in fmon_top_eco). The ECO top has the same tree. Link 6's registers lie 0.4 ps beyond the specification's own
5 ps at FF (a miss that the project lists; port hold across the links is met in flat timing); every other
offset is within the bound. Release 1.1's top had the slices' flops at 0.0 to +4.1 ps at SS and -4.6 to
-1.1 ps at FF, and the links at +2.5 to +5.8 ps and -6.8 to -2.1 ps, with a mean of 543.4 ps at SS and
361.4 ps at FF.

Release 1.0's trunk, for comparison:

.. list-table:: Clock insertion delay of ``fmon_top``, release 1.0 (clean-3 final report)
   :header-rows: 1
   :widths: 40 30 30

   * - from the top's pin to
     - SS
     - FF
   * - the top's own ``clk`` registers
     - 708.4 to 735.9 ps, mean 714.7 ps
     - 450.7 to 472.0 ps, mean 466.0 ps
   * - the eight slice ``clk`` pins
     - 475.4 to 486.8 ps
     - 322.1 to 333.2 ps
   * - the slices' flops, from the mean of the top's registers
     - -5.0 to +6.4 ps
     - -4.8 to +6.3 ps
   * - the ``hclk`` registers
     - 92.2 to 104.8 ps, mean 99.7 ps
     - 51.6 to 60.4 ps, mean 57.2 ps

.. list-table:: ``clk`` pin of ``fmon_slice`` (Liberty views of the base slice)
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
of the ECO slice differ from these by less than 0.01 fF and 0.2 ps. The slice's port registers lie within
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
at about the block's mean insertion delay (530.3 ps at SS and 354.7 ps at FF for ``clk``, in both
revisions; 543.4 ps and 361.4 ps in release 1.1, 714.7 ps and 466.0 ps in release 1.0), or the difference
comes out of the budget. Every input is driven by ``BUFx2_ASAP7_75t_R``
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
10 ns period. ``make port-paths`` reports the worst input and output paths of the top in ``func`` at SS
and FF for each revision, from the databases and slice views of the hand-off sets with the project's
constraints (build/handoff/port_paths). Its output paths are those that sign-off reports.

.. list-table:: Worst port paths of ``fmon_top`` in ``func``
   :header-rows: 1
   :widths: 18 17 19 46

   * - check
     - base
     - retransmission
     - path
   * - input setup, SS
     - +159.3 ps
     - +159.7 ps
     - ``scan_in[4]`` to the pin of ``u_slice0``
   * - output setup, SS
     - +313.7 ps
     - +313.5 ps
     - ``client1_tkeep[31]`` from the pin of ``u_slice1``
   * - input hold, FF
     - +12.6 ps
     - +12.6 ps
     - ``haddr[2]`` to ``u_ahb_slave.address_q[2]``
   * - output hold, FF
     - +48.7 ps
     - +48.7 ps
     - ``scan_out[9]`` from ``u_counters3.ring_q[0][272]``

No port path fails in either mode at any corner in either set.

Supplies
========

The supply pins of the top are its M7 straps, which run the full height of the die. ``VDD`` has 17
straps 0.544 um wide at x = 2.699 + 10.4 n um (n = 0 to 16), and ``VSS`` has 17 at x = 2.027 + 10.4 n um
(as in every route of the top). The pin list also holds the ends of the M1 and M2 rails on the west and east edges, which
the sign-off IR analysis does not take as sources. The M7 straps join the slices' M6 straps (14 for
``VDD`` and 15 for ``VSS``, 0.288 um wide at a pitch of 5.4 um). The supply is 0.7 V.

The static IR drop is limited to 3% of the supply per rail for the whole block, shared as 1.0% in the slice
and 2.0% at the top, because the drops add. What is left for the chip's grid up to the top's straps is the
3% less both levels' drops. The figures below are the sign-off runs' worst drops, at the workload's power
of 651.86 mW for the top (fmon_top) with the 79.48 mW of each slice (fmon_slice), at TT. The runs of the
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
  registers at SS in the base slice's final report and +156.8 ps in the ECO slice's, against its reserve of
  100 ps) and the memories' input hold at FF
- the slice's power and, through it, the IR drop of both levels, since the memories draw only what their
  view and the sign-off configuration state (all four sign-off runs)

What was run
============

Both sets were written by ``make handoff-base`` and ``make handoff-retransmission`` at commit cf55f30 in
the clone of top-bound-1 on 30 December 2026 (the base set from 16:00 to 16:10 UTC, while the retransmission top's sign-off run was still running; the retransmission set's timing reports from 16:07 to 16:17 and its IR reports and manifest at 17:07, once that run had ended, since a first make of it stopped at the IR reports for want of the run's report), after that clone's ``make signoff`` had
written the sign-off runs fmon_slice, fmon_top, fmon_slice_eco and fmon_top_eco whose IR reports they
carry. Each set holds 36 files. Their timing reports give each level's sign-off figures to within 0.1 ps
(the top: setup +127.6 ps at SS in the base set and +127.6 ps in the retransmission set, hold +9.1 ps
at FF in ``func`` and ``shift`` in the base set and +9.1 ps in the retransmission set). The worst port
paths above come from ``make port-paths`` on the same databases and views, run after the sets in the same
clone. The sets' constraints were not read in place of the project's for these sets (release 1.1's were,
with a scratch script that is not part of the repository), ``make release`` was not run, and the sets
were not read by the chip's own tools.
