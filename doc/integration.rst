==========================
Ailanthus-FMON integration
==========================

The chip places ``fmon_top`` as one hard block of 170.532 x 735.210 um (top-route-2). It contains eight
instances of the hardened partition ``fmon_slice`` (154.116 x 80.460 um, slice-route-7), stacked in R0 from
``u_slice0`` at the south, and the top level's own logic in a north region. The top routes on M1 to M7 and
the slice on M1 to M6, so the chip routes over the block on M8 and above. The function behind the pins is
given in *Ailanthus-FMON interface*, and the floorplan and clock plan in *Ailanthus-FMON specification*.

The design is not signed off. The slice passes sign-off (run fmon_slice, on slice-route-7). The top's
sign-off run (fmon_top, on top-route-2) fails on hold, static IR drop and gate simulation, and the
misses are listed in ``signoff/pending``. The figures below come from those runs and from the layouts
slice-route-7 and top-route-2, and they will change when both levels are built again.

Views
=====

``make handoff`` writes one set of views and reports for each revision, the base revision in
``build/handoff/base`` and the retransmission revision in ``build/handoff/retransmission``. It builds the
layouts and views it needs through the flow's own targets. The timing reports are written by
``scripts/handoff_timing.tcl`` in one OpenROAD session per mode and corner, from the final database, its
SPEF and the mode's constraints. The IR reports are taken from the sign-off run of each level, which
``make signoff`` makes, and ``scripts/handoff_ir.py`` refuses a run that did not read the database of the
set. A missing input stops the target. ``manifest.sha256`` lists every file of a set with its hash
(``sha256sum -c`` checks it), and ``sources.sha256`` lists the databases, views and sign-off reports that
the set was written from.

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
slices enter them only through their views. Timing of the whole hierarchy from both netlists is the
project's flat check (run flat-1, *Ailanthus-FMON flat timing and port-register clocks*).

The project's constraints count the port budgets from the register nearest the mean clock arrival, which a
procedure of the sign-off tools finds when the constraints are read. The hand-off constraints name that
register as found in the set's layout at SS (in the base set from slice-route-7, ``u_checksum.s7_total[16]``
for the slice in both modes, and from top-route-2, ``u_counters4.ring_q[0][207]`` for ``clk`` and
``u_ahb_slave.timestamp_high_q[12]`` for ``hclk``), so they can be read without that procedure. At TT and FF
the project's sessions pick other registers near the mean, and each timing report names the one of its
session. Read at SS in place of the project's constraints, the hand-off constraints gave the same
figures as the reports (slice +146.2 ps setup and +12.7 ps hold, top +26.9 ps and -44.4 ps, both in
``func``, in the hand-off sessions on slice-route-7 and top-route-2).

.. list-table:: Revisions of each view
   :header-rows: 1
   :widths: 30 35 35

   * - views
     - base revision
     - retransmission revision
   * - slice views, netlist, SPEF
     - slice-route-7
     - the ECO on the routed base slice, not built yet
   * - top GDS, netlist, SPEF
     - top-route-2, with the views of slice-route-7
     - the top with the ECO slice, not built yet
   * - IR reports
     - sign-off runs fmon_slice and fmon_top
     - the sign-off runs of the ECO configurations, not run yet
   * - constraints
     - the same constraints, with each layout's reference registers
     - the same

Every file of a set belongs to its revision. The two sets must not be mixed, because the top's timing in
each set is computed with that set's slice views. Until the ECO's slice and top exist,
``make handoff-retransmission`` stops at the first missing file with its name.

Revisions
=========

The base and retransmission revisions have the same pins, registers, counters, outline and supply pins.
They differ in one rule (*Ailanthus-FMON specification*, Late change). A behind segment, a TCP segment
without SYN of an enabled slice that is looked up outside a table clear, hits a way and has
(seq - expected) mod 2^32 >= 2^31, is dropped by the base revision and forwarded without a copy by the
retransmission revision. In both it leaves the way and
the credit count unchanged and raises ``event_packet`` and ``event_behind``. The base revision is the one
to use until the customer approves the change.

The ECO changes the slice only, in the decision unit in cycle 7 of the pipeline, and adds or moves at most
250 cells. The clock tree, the memory placement, the slice's outline and pins, and the top are frozen, so
the slice's abstract keeps its pins and the top keeps its own cells and wires. The slice's timing models, its
GDS and the top's GDS are new for the retransmission revision and must be taken from its own set.

Pins
====

.. list-table:: ``fmon_top`` pins (top-route-2)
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
     - AHB-Lite, ``clk`` (x = 84.828 um), ``hclk`` (x = 47.436 um), ``rst_n``, ``hresetn``, ``scan_enable``,
       ``scan_in`` and ``scan_out``

The stream pins connect straight to the slice pins through one port buffer in the strips beside the stack,
with no register at the top. Inside the top each slice has its own pins on the same sides (290 west and 583
east on M4, 60 north on M5, ``clk`` at x = 76.620 um, slice-route-7).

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

.. list-table:: Clock insertion delay of ``fmon_top`` (top-route-2 final report)
   :header-rows: 1
   :widths: 40 30 30

   * - from the top's pin to
     - SS
     - FF
   * - the top's own ``clk`` registers
     - 648.3 to 759.8 ps, mean 747.2 ps
     - 423.6 to 509.4 ps, mean 499.3 ps
   * - the eight slice ``clk`` pins
     - 416.4 to 534.3 ps
     - 281.9 to 373.8 ps
   * - the slices' flops, from the mean of the top's registers
     - -84.2 to +33.7 ps
     - -67.6 to +24.3 ps
   * - the ``hclk`` registers
     - 95.5 to 102.7 ps, mean 100.5 ps
     - 52.7 to 59.8 ps, mean 57.6 ps

At TT the mean arrival is 591.0 ps for ``clk`` and 72.9 ps for ``hclk`` (sign-off run fmon_top). The
spread of the slices' flops about the top's mean is the top's hold miss (see Port budgets), and the clock
chains that set it are to be balanced again.

.. list-table:: ``clk`` pin of ``fmon_slice`` (Liberty views of slice-route-7)
   :header-rows: 1
   :widths: 28 24 24 24

   * - view
     - pin capacitance
     - clock tree, rise
     - clock tree, fall
   * - ``fmon_slice_slow``
     - 11.05 fF
     - 217.5 to 275.7 ps
     - 225.8 to 285.5 ps
   * - ``fmon_slice_typical``
     - 11.41 fF
     - 163.3 to 206.2 ps
     - 167.8 to 210.8 ps
   * - ``fmon_slice_fast``
     - 11.96 fF
     - 132.1 to 167.4 ps
     - 134.3 to 171.6 ps

The clock tree entries are the views' ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs. The
slice's port registers lie within 23.1 ps of the slice's mean arrival of 284.3 ps at SS, and within
16.9 ps of 162.5 ps at FF (sign-off run fmon_slice).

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
at about the block's mean insertion delay (747.2 ps at SS and 499.3 ps at FF for ``clk``, top-route-2), or
the difference comes out of the budget. Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output is
loaded with 5 fF in the constraints, and every minimum delay is 0.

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
10 ns period. Sign-off reports the worst input and the worst output of the block in each mode and corner.

.. list-table:: Worst port paths in ``func`` (sign-off run fmon_top, on top-route-2)
   :header-rows: 1
   :widths: 30 16 54

   * - check
     - slack
     - path
   * - input setup, SS
     - +26.9 ps
     - ``ingress2_tvalid`` to the pin of ``u_slice2``
   * - output setup, SS
     - +271.5 ps
     - ``client2_tdata[254]``
   * - output hold, FF
     - -6.9 ps
     - ``client3_tdata[176]``, with 539 of 4,701 outputs missing, all egress and client outputs of slice 3

The outputs of slice 3 change early because that slice's clock arrives 67.6 ps before the top's mean at FF
(top-route-2). Until the top's clock is balanced again, the chip must give those outputs 6.9 ps more hold.

Supplies
========

The supply pins of the top are its M7 straps, which run the full height of the die. ``VDD`` has 16
straps 0.544 um wide at x = 7.828 + 10.8 n um (n = 0 to 15) and 8 short straps at x = 3.328 um, one beside
each slice, and ``VSS`` has 16 straps at x = 2.428 + 10.8 n um (top-route-2). The pin list also holds the
ends of the M1 and M2 rails on the west and east edges, which the sign-off IR analysis does not take as
sources. The M7 straps join the slices' M6 straps (14 for ``VDD`` and 15 for ``VSS``, 0.288 um wide at a
pitch of 5.4 um, slice-route-7). The supply is 0.7 V.

The static IR drop is limited to 3% of the supply per rail for the whole block, shared as 1.0% in the slice
and 2.0% at the top, because the drops add. What is left for the chip's grid up to the top's straps is the
3% less both levels' drops. The figures below are the sign-off runs' worst drops, at the workload's power
of 656.2 mW for the top (fmon_top) with the 79.95 mW of each slice (fmon_slice), at TT.

.. list-table:: Static IR drop and the drop left for the chip
   :header-rows: 1
   :widths: 12 20 20 16 32

   * - rail
     - slice (fmon_slice)
     - top (fmon_top)
     - both levels
     - left of 3% (21 mV)
   * - ``VDD``
     - 0.92% (6.47 mV)
     - 2.31% (16.2 mV)
     - 3.23% (22.6 mV)
     - none, 0.23% (1.6 mV) over
   * - ``VSS``
     - 0.89% (6.20 mV)
     - 3.72% (26.0 mV)
     - 4.60% (32.2 mV)
     - none, 1.60% (11.2 mV) over

The top's drop peaks over ``u_slice7`` and misses its 2.0% on both rails, so the block already uses more
than its 3% and leaves the chip no drop. Even with both levels at their shares the block would use the
whole 3%. The top's grid is to be reworked (more or wider M7 straps, or more vias to the slices), and
the chip's budget follows from that run.

Estimates
=========

The way memories have a typical Liberty view only, which the constraints derate by 10% at every corner.
These figures rest on it and are estimates:

- every path that starts or ends at a memory, among them the cycle-6 loop (+176.2 ps into the flow-table
  registers at SS, slice-route-7, against its reserve of 100 ps) and the memories' input hold at FF
- the slice's power and, through it, the IR drop of both levels, since the memories draw only what their
  view and the sign-off configuration state (fmon_slice and fmon_top)

What was run
============

The base set was written by ``make handoff-base`` with the flow folders pointed at copies of the final files
of slice-route-7 and top-route-2, because both levels are being built again. It holds 36 files. In ``func``
mode its six timing sessions gave the sign-off runs' figures at every corner. In ``shift`` mode the sessions
read the present constraints, which time ``scan_enable`` as a port, while the sign-off runs read the earlier
ones that held it at 1, so the setup figures differ (slice +6,368.5 ps against +6,592.1 ps at SS) and hold
is the same. The hand-off constraints of both modes were read once in place of the project's at SS, as noted
under Views, and gave the same figures. ``make handoff-fault`` takes the top's IR reports for the slice and
times the slice with a SPEF cut off after half of its nets, and both fail with their own lines. The
retransmission set was not written, because its slice and top do not exist yet.
