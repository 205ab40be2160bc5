fmon_top routing runs
=====================

The top is taken from its placed database to GDS by ``make top-final`` at 8 threads, with the views of
the signed-off slice (slice-route-7), each written in a session of its own corner from the slice's final
database and extracted parasitics. Timing is read at SS for setup and at SS and FF for hold, with the
constraints' 5% derates and the SRAM's 10%. The slices' internal paths are not in these figures: the top
sees each slice through its Liberty view, and flat timing covers the whole.

.. list-table:: Stages after placement
   :header-rows: 1
   :widths: 24 76

   * - stage
     - work
   * - ``4_1_cts``
     - a trunk for ``clk`` with a chain of hops and delay buffers in front of every branch (north
       region, each link, each slice pin), a tree for ``hclk``, chains solved at both corners so that
       the north flops, the link flops and the flops inside each slice (pin arrival plus the view's
       tree) meet, setup and hold repair in ``func``
   * - ``4_2_shift_hold``
     - hold repair in ``shift``
   * - ``5_1_global_route``
     - global route, five rounds of chain balance on the routes' parasitics, setup and hold repair with
       incremental routing
   * - ``5_2_detail_route``
     - fill, detailed route (stops on any marker or open net)
   * - ``6_final``
     - extraction, hold by cell flavour in each mode, database, DEF and netlist, reports of both modes
   * - GDS
     - KLayout from the DEF with the kit's cell layouts and the slice's GDS

Route 1
-------

Route 1 (top-route-1, 2026-12-26, flow of 9050ce7) reached global route with no overflow (11.2% of the
tracks, M2 21.1%, M4 18.2%), setup +70.6 ps at SS and hold +0.3 ps at FF, and the slices' flops within
12.6 ps of the top's mean arrival at SS. Detailed routing came down from 12,387 markers to 28 in five
passes and then stayed at 28 through the passes on stubborn tiles, so the run was stopped:

::

   [INFO DRT-0199]   Number of violations = 47.
   [INFO DRT-0195] Start 5th guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 29.
   [INFO DRT-0195] Start 6th guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 28.
   [INFO DRT-0195] Start 7th guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 28.

Every marker lay against a supply via stack. Sixteen spacing markers and five shorts were on M3 in the
north region, each beside a stack under an M7 strap, and eight end-of-line markers were on M4 and M5
at the east edge, between egress and client port pins and the stacks of the last VDD strap:

::

   Metal Spacing  srcs: net:VSS net:net7819          (56.664, 717.137) on M3
   Short          srcs: net:_06932_ net:VDD          (94.680, 707.113) on M3
   Lef58EolKeepOut srcs: net:VDD net:egress3_tlast   (170.357, 299.424) on M4

The stacks that join the M2 rails to the M7 straps were seven cuts wide, with pads of 0.50 um on M3, M4
and M5 at every rail crossing, which blocked about 14 of the M3 tracks under each strap in every row,
and reached 0.18 um from the die's east edge. The grid now limits them to two cuts (``-max_columns 2``),
whose pads are 0.12 um wide and end 0.37 um from the east edge. That changes the grid, so route 2 reran
the top from its power grid.

Route 2
-------

Route 2 (top-route-2, 2026-12-26) reran the top from its power grid with the two-cut stacks. Global
routing used 10.8% of the tracks (M2 21.7%, M3 9.4%, where route 1 had 10.4%) with no overflow, and
detailed routing converged in 36 minutes with no marker (8,812, 1,002, 602, 8, 0 markers after the
passes). The stacks cleared every marker of route 1.

Its timing, with extracted parasitics, misses hold by 54.0 ps at FF:

::

   FIGURE func clk setup slow: worst 26.6 ps, total 0.0 ps, 0 of 18911 endpoints failing
   FIGURE func clk hold fast: worst -54.0 ps, total -3683.8 ps, 617 of 18911 endpoints failing
   FIGURE func clk hold slow: worst -44.4 ps, total -447.1 ps, 27 of 18911 endpoints failing
   FIGURE func hclk hold fast: worst 7.8 ps, total 0.0 ps, 0 of 453 endpoints failing

The misses are where the clock branches no longer meet. The chains were balanced in five rounds on
the global routes, but the stage then repaired timing and routed every net again from scratch, and the
new routes of the chains' hops changed their delays. At the end of global routing slice 2's flops were
77.0 ps after the mean of the top's registers and slice 3's 31.8 ps before it, and after detailed
routing and extraction the slices lay from 84.2 ps before to 33.7 ps after the mean at SS:

.. list-table:: Clock at the slices' flops, SS, from the mean of the top's registers
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - point
     - slice 0
     - slice 2
     - slice 3
     - slice 7
   * - after the chain balance (4_1_cts)
     - -2.4 ps
     - +2.5 ps
     - -3.2 ps
     - -9.0 ps
   * - end of global route
     - -17.0 ps
     - +77.0 ps
     - -31.8 ps
     - -10.1 ps
   * - extracted (6_final)
     - -75.0 ps
     - +33.7 ps
     - -84.2 ps
     - -34.3 ps

Of the 617 failing endpoints at FF, 525 are slice 3's egress and client outputs, whose registers are
clocked 67.6 ps early, and the rest are the event and expiry paths from the link registers into the
counters. Setup keeps +26.6 ps.

An ECO stage (``make top-eco``) sets the chains' small buffers again on the extracted routes, repairs
hold and routes the touched nets. Its first run moved 2,366 nets and added 123 hold buffers, but the
detailed route started from 486,274 markers and stood at 604,876 at 60% of its first pass, so it was
stopped. The cells it moved were legalized with every other cell free to move, since with the others
locked the new chain buffers found no room in the channels (DPL-0033, 78 overlaps). Route 2 without
the ECO is the database that went to GDS and to the sign-off run.

The next run balances the chains on the final global routes and keeps those routes, and the ECO's
routing is to be found out on a smaller set of nets. A first version of hold by cell flavour for the
top crashed in OpenSTA (signal 11 in ``sta::Properties::getProperty``) and was taken out of the flow.

Route 3
-------

Route 3 (top-route-3, 2026-12-26, flow of 68fa5cd) reran the whole top with the views of slice-route-8,
the new supply grid (VSS and VDD M7 pairs straddling the slices' pin midpoint, see *Ailanthus-FMON
specification*, Power) and two new stages after the detailed route. The distribution is the one of
route 2. From the new floorplan to GDS it took 57 minutes for the first pass and 31 for the hold stages,
at 8 threads.

Global route ended without overflow, with setup +124.0 ps and hold -3.0 ps at the end of its repair. The
detailed route took 31 minutes and ended clean. As in route 2, the detailed routes moved the slices'
flops, now from -9.6 to -65.7 ps around the top's mean at SS, and hold at FF came out at -46.8 ps on 56
endpoints, the event and expiry paths from the link registers of slices 5 and 6 into the counters.

The ECO of route 2 had stopped at 486,274 router markers. The cause was the extraction in the same
session: extraction drops the router's patches from the database that it reads, so the router then sees
them as markers everywhere. The hold stage (``5_3_hold_fix``) therefore extracts in a session of its own,
then reads the routed database and the parasitics, removes the fill, repairs hold with a margin of 10 ps,
legalizes only the new buffers with every other cell locked (new buffers join the groups of the regions
that they stand in), destroys the wires of every net whose pins changed, and runs global and detailed
routing on those nets. A first try without the groups stopped in legalization (DPL-0036, 285 buffers
unplaced), and a second one that extracted in the same session started the detailed route with 185,830
markers at 20% and was stopped.

.. list-table:: Hold stages of route 3
   :header-rows: 1
   :widths: 40 30 30

   * - step
     - hold at FF
     - change
   * - detailed route, extracted
     - -46.8 ps, 56 endpoints
     -
   * - hold repair on the extracted routes
     - +10.0 ps (repair's own reading)
     - 296 buffers, 563 nets routed again, 0 markers after 5 passes
   * - final database, extracted again
     - -4.9 ps, 2 endpoints
     - the new routes took 15 ps from two paths
   * - cell flavour (``6_1_hold_swap``, 3 ps margin)
     - +3.2 ps
     - 3 cells swapped (two link flops LVT to RVT, one inverter SLVT to LVT)

Setup stayed at +96.5 ps at SS. The chains still move with the routes, so the hold buffers stand in for a
balanced distribution, and the slices' flops still lie up to 65.7 ps before the top's mean.

A first sign-off run on this database failed on slew: 13 pins over the 320 ps limit at SS, all inputs of
new hold buffers (worst ``hold9053/A``, 501 ps). Each is fed by a link's output inverter over a net that the
hold fix routed again from the channel to the north region, about 85 um, and whose new route carries
40 to 44 fF. A slew stage (``5_4_slew_fix``) now follows the hold fix in the same way, with
``repair_design`` on the extracted routes: it found 19 slew violations, resized one cell, added 9 buffers
and routed 14 nets again with no marker, but it did not buffer the nets of those hold buffers, and 12 of
them stay over the limit (501 ps at SS, 459 ps at FF). Why ``repair_design`` leaves them is not yet
found. The flavour pass on the final database then swapped 7 cells (three link flops LVT to RVT, four link
inverters SLVT to LVT), for hold +3.6 ps at FF and setup +95.7 ps at SS.

The same first run failed two more checks that did not concern the layout. The raw resets' crossings were
listed for func mode only, and shift mode, which now leaves the scan enable free, sees them too; the
entries now name both modes. The levels check found no slice run that had judged the slice GDS, because
that run had been made in another checkout; the final run below is made beside the slice's own.

``signoff run signoff/fmon_top.toml --record`` on the final database (run fmon_top, 2026-12-26) gave
SIGNOFF OPEN, with 28 checks passed and electrical open, its slew misses listed in signoff/pending:

::

   slack      setup/func/SS  0.095798 ns, ingress4_tvalid to u_slice4/ingress_tvalid
   slack      hold/func/FF   0.003583 ns, u_link4/event_expired[1] to u_counters4.expired_q[1]
   slack      output_hold/func/FF 0.013319 ns, u_slice4/client_tdata[236] to client4_tdata[236]
   slack      setup/shift/SS 5.5732 ns, scan_enable to u_slice2/scan_enable
   ir         drop/VDD 0.80386 % (at most 2), drop/VSS 0.75029 %
   electrical slew/func/SS 12 pins over; worst hold9053/A 0.5009 ns (at most 0.32)
   power      652.1 mW at the workload, TT
   SIGNOFF OPEN fmon_top (not signed off): 28 passed; open: electrical

Symmetric tree trial
--------------------

Between routes 3 and 4 a tree symmetric along the stack was tried in build/exp/clk, on the scripts kept on
the branch top-clock-tree-wip: the trunk down the west strip to the stack's middle, equal branches to the
quarter and pair points on M6 and M7 with a rule of 0.16 um width and 0.08 um spacing, a leaf beside each
slice's pin, global routes written by the scripts, and every clock net routed in detail before the signal
nets and held as special wires. In run top-clock-1 the clock's own detailed routes and extraction put the
slices' pins within 2.8 ps of each other at SS and 2.7 ps at FF, but the north region's chain, set on the
routes' estimate, came out 17 ps short at SS, so the slices' flops lay +15.8 to +18.6 ps from the top's mean
at SS. The detailed route of the signal nets around the held clock stopped twice at 9 shorts on M2 in the
north region, against signal pins, which ten passes did not mend, and the length balance on the clock's
extracted routes did not finish. The trial ended there, and route 4 went back to the trunk of route 3.

Route 4
-------

Route 4 (top-route-4, 2026-12-26) kept route 3 up to its detailed route, whose inputs had not changed,
and replaced the stages after it. Route 3 had left the slices' flops from -9.4 to -65.8 ps around the
top's mean at SS and the links from -80 ps, which the hold fix then covered with buffers on the
link-to-counter nets. The new stage ``5_3_clock_fix`` sets the delay chains again on the extracted routes
against the north region's flops, in two rounds, each of which extracts in a session of its own, rebuilds
only the end of a chain that changes, legalizes its new cells with every other cell locked and routes only
their nets. The hold fix (now ``5_4_hold_fix``) first sets the chains' cells by flavour, and the final
stage does that once more on the final routes, before the data cells' flavours.

A first trial of the clock fix (in build/exp/cfix) took each branch's own mean hop as the step of a new
hop. A branch's first hop drives only half a crossing, so branches with one or two hops gave steps of 17 to
20 ps at FF where a new interior hop takes 33 to 35 ps, and the slices came out 75 ps late. The step is now
the median of all interior hops (34.5 ps at FF and 46.3 ps at SS in the first round). That trial also
found that the legalizer kept a new cell that took a destroyed cell's name locked, because the list of new
cells was taken by name; the new cells are now collected as they are made.

.. list-table:: Branches of clk against the north region's flops, top-route-4 (ps)
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - step
     - slices FF
     - slices SS
     - links FF
     - links SS
   * - detailed route (as route 3)
     - -55.2 to -13.7
     - -69.0 to -12.6
     - -61.1 to -31.1
     - -81.9 to -44.4
   * - clock fix, round 1 (16 chains, 106 cells, 122 nets)
     - -12.3 to +12.5
     - -10.7 to +18.2
     - -6.6 to +16.5
     - -9.4 to +21.7
   * - clock fix, round 2 (8 chains, 6 cells, 14 nets), then flavours (18 cells)
     - -8.3 to +6.2
     - -11.0 to +12.8
     - -3.5 to +3.7
     - -3.0 to +3.5
   * - flavours on the final routes (24 cells)
     - -11.6 to +5.4
     - -8.4 to +18.8
     - -5.4 to +1.0
     - -2.6 to +7.4

Between the third and the last line, after the hold and slew fixes, the slices lay -16.9 to +3.3 ps at FF
and -14.9 to +2.2 ps at SS from the top's mean (the final stage's first report).

The second round's predictions held to a few picoseconds where only small buffers changed, but missed by
10 to 18 ps where a hop was added or taken away, because the last hop's new wire to the head is routed
anew. The hold fix then moved every branch below the top of the trunk by about 8.5 ps, without touching a
clock net: the coupling of ``clk_trunk_7_out``, the trunk's first segment, fell from 14.1 to 8.0 fF when the
hold fix routed its neighbours again (its total capacitance from 21.9 to 16.0 fF). The trunk runs without
a spacing rule, so its delay still depends on what the router lays beside it, and the flavours on the final
routes can take back only part of that, because most chains have few cells left to swap. The distribution
therefore misses the 5 ps at FF that the specification asks of it, by up to 6.6 ps (slice 1), and the 10 ps at SS by up to 8.8 ps (slice 1), and the hold
repair covers the rest.

Hold on the extracted routes of the clock fix was -17.2 ps at FF on 1,260 endpoints with the 10 ps margin,
now mostly the slices' ingress inputs, since the slices no longer lie 30 to 50 ps before the top's mean.
The hold fix added 1,283 cells (1,034 hold buffers by the resizer's count) and routed 2,564 nets again with
no marker. Its incremental global route now has M8 as its top layer with no capacity, as the global route
stage has: in route 3 it kept the detailed router's M7, with which the global router takes every slice as
closed, and the nets that cross a slice went round its end on M2 and M3 at two and a half times the length,
which were the 12 slew misses of route 3. The slew fix found 4 slew violations, resized one cell, added 6
buffers on 3 nets and found no net that goes round a slice. With nothing to repair it no longer runs the
router. The final flavour pass swapped 24 chain cells and two data cells.

.. list-table:: Stages after the detailed route, top-route-4 (8 threads)
   :header-rows: 1
   :widths: 40 20 40

   * - stage
     - minutes
     - result
   * - clock fix, two rounds with their extractions
     - 66
     - 0 markers in each round
   * - hold fix with its extraction
     - 34
     - hold -17.2 ps before, 0 markers
   * - slew fix with its extraction
     - 33
     - 6 buffers, 0 markers
   * - final database, flavours, reports, GDS
     - 7
     - setup +125.4 ps at SS, hold +3.6 ps at FF and +17.8 ps at SS

Each incremental detailed route takes 30 minutes however few nets change, since the router's passes cover
the whole die.

``signoff run signoff/fmon_top.toml -j 8 --record`` on the final database (run fmon_top, 2026-12-26,
44 minutes) gave SIGNOFF PASS. A first run the same hour failed only because the pending row of route 3's
slew misses no longer matched anything, and the row was taken out.

::

   slack      setup/func/SS  0.12536 ns, u_snapshot_cdc.index_q[6]$_DFFE_PP_/QN to u_snapshot_cdc.data[36]$_DFFE_PP_/D
   slack      hold/func/FF   0.003641 ns, u_link5/event_pulse[10]$_DFF_P_/QN to u_counters5.event_q[10]$_DFF_P_/D
   slack      hold/func/SS   0.017814 ns, u_slice4/event_packet to u_link4/event_pulse[0]$_DFF_P_/D
   slack      output_hold/func/FF 0.042149 ns, u_counters5.ring_q[0][194]$_DFF_P_/QN to scan_out[9]
   slack      setup/shift/SS 5.628 ns, scan_enable to u_slice2/scan_enable
   electrical slew/func/SS 0 pins over; worst u_link6/slice_cfg_age_timeout[0]$_DFF_P_/SE 0.2651 ns (at most 0.32)
   ir         drop/VDD 0.80386 % (at most 2), drop/VSS 0.75029 %
   power      652.6 mW on the run test=workload, mode func, corner TT
   SIGNOFF PASS fmon_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing on the same files (flat-3, *Ailanthus-FMON flat timing and port-register clocks*) still fails
hold by 3.1 ps at FF and 4.0 ps at SS, on paths that cross a slice's edge. The SS miss is the path that
sign-off reports at +17.8 ps above, and the worst FF miss (``ingress7_tdata[96]``) reads +11.0 ps at the top.
A trial in build/exp/views_s4 measured why. ``write_timing_model`` takes no derate into the views: views
written from the slice's constraints without their four global derates are byte for byte the flow's views.
Each output arc has one table, filled from the late delays without derate (event_packet: 344.9 ps at SS
into 1.4 fF, against 326.1 ps early), and the top's early derate of 0.95 on it still leaves the slice's
clock-to-output 17.6 ps later than the flat path. The input hold checks are the slice's underated ones
(ingress_tdata[96]: 84.8 ps at FF, 95.7 ps with the slice's derates), and the top derates no library check,
so the slice's own variation margin of 11 ps at FF and 20 ps at SS is lost at the top. Hold through the
slices' edges is therefore optimistic at the top by 14 to 22 ps, and setup there by 28 to 38 ps, which flat
timing still meets. The top's constraints are to derate the slice's arcs and checks by those amounts, or its
hold repair is to read flat timing's boundary paths, before the top is built again.

Route 5
-------

Route 5 (top-route-5, 2026-12-26) kept route 4 up to its clock fix, whose inputs had not changed, and ran
the hold fix, the slew fix and the final stage again with the slices' views derated for hold as flat
timing reads them (``flow/fmon_top/slice_derate.tcl``).

The derates were measured on top-route-4 and slice-route-8 (in build/exp/derate). For every slice pin
the worst hold slack was read at the top-side pin (the driver of a slice input, the loads of a slice
output) in two sessions of one corner each: the top with the slice's views, as sign-off times it, and the
flat hierarchy, as the flat check does. Without a derate the top read these pins 7.4 to 16.4 ps better
than flat timing at FF on the inputs and 11.1 to 14.4 ps on the outputs, and 13.2 to 28.8 ps and 21.5 to
33.8 ps at SS. An early cell derate on the slice instances scales the view's output arcs for hold only,
and an early check derate lengthens the view's hold checks only; neither moved setup at any ingress pin.
Three pairs were tried before the one used:

.. list-table:: Top minus flat hold slack on slice pins whose flat slack is under 40 ps (ps)
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - output arcs, checks
     - FF in, worst
     - FF out, worst
     - SS in, worst
     - SS out, worst
     - FF in, median
     - SS in, median
   * - 0.95, 1.00 (the SDC alone)
     - +16.4
     - +14.4
     - +28.8
     - +33.8
     - +12.9
     - +20.3
   * - 0.88, 1.20
     - +4.3
     - +0.2
     - +3.9
     - -2.1
     - -3.7
     - -0.4
   * - 0.86, 1.25
     - +1.3
     - -3.7
     - -0.7
     - -9.0
     - -7.8
     - -5.6
   * - 0.87, 1.27 (used)
     - +0.1
     - -1.7
     - -2.5
     - -5.5
     - -9.4
     - -7.6

With 0.87 and 1.27 no slice pin reads better at the top than flat, within 0.1 ps
(``u_slice5/ingress_tvalid`` at FF), and the median input is 9.4 ps worse at FF, which the hold fix pays
for in buffers. The sign-off runs, the flow's reports and the hand-off timing read the constraints
without these derates.

On the extracted routes of the clock fix, with the derates, hold was -23.0 ps at FF (TNS -28,449.5 ps)
and 2,668 endpoints lay under the hold fix's 10 ps margin, nearly all of them the slices' ingress inputs,
against 1,260 in route 4 without the derates. The hold fix added 5,816 hold buffers (all
``BUFx2_ASAP7_75t_R``; the resizer's RSZ-0032 line counts only its last pass, 765) and routed 11,039
nets again with no marker; the stage took 52 minutes while another 8-thread run shared the machine. The
slew fix then stopped at its first try: repair_design had resized a link register
(``u_link7/event_pulse[7]``, SDFHx1 to SDFHx2), which the stage kept locked as an old cell, and the
legalizer's check found it over a new hold buffer (DPL-0033). The stage now legalizes resized cells with
the new ones and routes the nets of any that move; on the second try it resized that one register (5
nets), added 6 buffers on 3 nets, routed 14 nets again with no marker, and found no net round a slice.
The final stage swapped 24 chain cells on the final routes and, with the derates, two data cells (a link
register to RVT and an inverter to LVT).

.. list-table:: Branches of clk against the north region's flops on the final routes (ps)
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - run
     - slices FF
     - slices SS
     - links FF
     - links SS
   * - top-route-4
     - -11.6 to +5.4
     - -8.4 to +18.8
     - -5.4 to +1.0
     - -2.6 to +7.4
   * - top-route-5
     - -11.6 to +5.7
     - -8.1 to +18.7
     - -5.2 to +1.2
     - -2.7 to +7.5

The distribution is that of route 4 within 0.3 ps, and misses the specification's 5 ps at FF and 10 ps
at SS by the same amounts (slice 1): the 5,816 buffers did not move the trunk. The flow's final report
gives setup +125.4 ps at SS, hold +3.6 ps at FF (``u_link5/event_pulse[10]`` to ``u_counters5``, inside
the top) and +20.7 ps at SS, read without the derates.

Flat timing on the final files of route 5 and slice-route-8 (flat-4, *Ailanthus-FMON flat timing and
port-register clocks*) passes: hold +3.6 ps at FF, +11.7 ps at TT and +11.9 ps at SS in func, and the
same at FF in shift; setup +97.9 ps at SS (``ingress7_tvalid``, 25.5 ps less than in flat-3, the ingress
hold buffers); every slice's port registers within 27.8 ps of the mean of all registers at SS (window
55.6 ps).

``signoff run signoff/fmon_top.toml -j 4 --record`` on the final database (run fmon_top, 2026-12-26
23:06 to 00:34, beside other runs) gave SIGNOFF PASS and renewed the top's row of runs/signoff.csv:
the top's own cell area grew from 4,609.6 to 4,940.1 um2 with the hold buffers, its wire from 290,689 to
292,978 um and its power from 652.6 to 653.2 mW.

::

   slack      setup/func/SS  0.12537 ns, u_snapshot_cdc.index_q[6]$_DFFE_PP_/QN to u_snapshot_cdc.data[36]$_DFFE_PP_/D
   slack      hold/func/FF   0.003647 ns, u_link5/event_pulse[10]$_DFF_P_/QN to u_counters5.event_q[10]$_DFF_P_/D
   slack      hold/func/SS   0.020743 ns, u_link3/slice_cfg_enable$_DFF_P_/QN to u_link4/slice_cfg_age_timeout[0]$_DFF_P_/SI
   slack      hold/shift/TT  0.002753 ns, scan_enable to u_link6/slice_timestamp_epoch[5]$_DFF_P_/SE
   slack      output_hold/func/FF 0.042034 ns, u_counters5.ring_q[0][194]$_DFF_P_/QN to scan_out[9]
   slack      setup/shift/SS 5.6102 ns, scan_enable to u_slice2/scan_enable
   electrical slew/func/SS 0 pins over; worst u_link6/slice_cfg_age_timeout[0]$_DFF_P_/SE 0.2645 ns (at most 0.32)
   ir         drop/VDD 0.80386 % (at most 2), drop/VSS 0.75029 %
   goals      die_area_um2 1.2577e+05 (at most 1.35e+05)
   SIGNOFF PASS fmon_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's own scripts on the final database pass: ``make check-scan-top`` shifts 64 bits through
all 11 chains (44,099 flops), and ``make check-cellmix-top`` counts 37,074 standard cells of the top's
own, 7.0% SLVT (8.3% of all 234,034 with the slices), and 20.3% of the core less the slices.

``signoff run signoff/fmon_top.toml --release -j 5`` on the same database (run release_fmon_top,
2026-12-27 00:35 to 02:00, beside the retransmission top's run), with the top's new row of
runs/signoff.csv compared, passed the release bars as well:

::

   SIGNOFF PASS fmon_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 34 12 12 26

   * - run
     - change
     - setup SS
     - hold FF
     - outcome
   * - top-route-1
     - first route with the signed-off slice's views
     - +70.6 ps (global route)
     - +0.3 ps (global route)
     - 28 router markers beside supply stacks, stopped
   * - top-route-2
     - supply stacks two cuts wide
     - +26.6 ps
     - -54.0 ps
     - routed clean, GDS; hold misses from the chains, ECO route stopped
   * - top-route-3
     - slice-route-8's views, supply pairs at the pins' midpoint, hold stages on the extracted routes
     - +95.7 ps
     - +3.6 ps
     - routed clean, GDS; hold, IR and gate simulation pass in sign-off, 12 slew pins over
   * - top-route-4
     - chains set again on the extracted routes, flavours in the hold fix and on the final routes, M7 open in the ECO routes
     - +125.4 ps
     - +3.6 ps
     - routed clean, GDS; SIGNOFF PASS; flat hold -3.1 ps at FF and -4.0 ps at SS
   * - top-route-5
     - hold fix and final flavours with the slice views derated as flat timing reads them; resized cells legalized in the slew fix
     - +125.4 ps
     - +3.6 ps
     - routed clean, GDS; flat timing passes (flat-4)
