fmon_top clock distribution runs
================================

Release 1.0 distributed ``clk`` at the top through a trunk down the column of the slices' clock pins,
with delay chains padded to the farthest slice and set again on the extracted routes in two clock-fix
rounds. Its mean insertion was 714.7 ps at SS and 466.0 ps at FF, and its hold fix added 6,190 buffers
(clean-2, clean-3). These runs replace it with the tree that is symmetric along the stack, which the
specification derives under Clocking. Every run here starts from a slice built again from an empty
``build/`` on 28 December 2026 (44 minutes, every figure of its final report equal to slice-route-8's:
setup +140.1 ps, hold +6.2 ps, mean clock 285.6 ps at SS) and from the top's placement, which the new
tree does not change.

Review of the plan
------------------

The plan was reviewed before it was built (*Ailanthus-FMON design review*, Clock distribution review).
Its first form gave the distribution a wire rule of twice the width, which is no legal width in the kit
(K1), and left out on-chip variation in the reasoning for the 5 ps bound (K2). The reviewer also showed
that the clock wires that only the upper half of the west strip carries can couple into the tree's upper
arms (K3). The rule became 0.16 um on M7, and the spine and the north region's branch moved west of the
strip's supply straps.

Run top-clock-2: the tree on the router's own guides
----------------------------------------------------

Run top-clock-2 built the tree in the tree stage (``4_1_cts``) and took it through global route and into
detailed route. Four faults of the first attempts were found and fixed on the way:

- The tree builder's long-wire repair (``-repair_clock_nets``) buffered the distribution, which it saw as
  five long wires (``[INFO RSZ-0048] Inserted 7 buffers in 5 nets``), differently in each half, so the
  quarter points' inputs lay 12.8 ps apart at FF. That repair found no long wire below the heads in
  release 1.0, so it is off, and the distribution's nets are kept from the resizer.
- A 0.16 um rule on M6 stopped the global router (``[ERROR GRT-0228] Horizontal edge usage exceeds the
  maximum allowed``), because a wide wire along a channel cannot pass the M2 to M7 via stacks under
  every supply strap. The wide rule is now on M7 alone.
- Clock nets on M6 and M7 alone overflowed the north region, since the router counts the leaf nets of
  every tree as clock nets (extra iterations past 30 of 50 on a route that release 1.0 finished in 4).
  Clock nets stay on M4 to M8.
- The chain balance oscillated between one and two hops on every link, because a first hop drives
  only half a crossing and so measures about 18.5 ps at FF against 32 ps for an interior one. Hops
  are now chosen once, when a chain is first built, and the later rounds change small buffers only.

On the router's own guides the strip's long vertical runs came out on M5 at the default width, in the
gcell column at the die's west edge. Closing M3 and M5 in the strip by a region adjustment moved only
the spine to M7, and a global adjustment of M5 moved nothing in the full design. The symmetric nets
were routed alike (the quarter nets 180.0 and 180.2 um, 172.6 and 172.5 um of it on M5), but the clock nets routed alone in
detail and extracted (the next section's method, on the database of this run) put the slice pins 286.2
to 316.4 ps after the port at FF and 377.0 to 419.6 ps at SS. The two quarter nets differ in load,
20.2 fF against 28.3 fF, because the upper one runs in the same edge column as the spine and the north
region's feed. The north region's flops came 58 ps before the slices' mean at FF, because its chain was
set on the estimate of those M5 routes.

The tree stage of this run also added 2,094 hold buffers, against 615 in release 1.0's flow at the same
stage (rebuilt on 28 December 2026 from the same placement), and by class at global route 1,970 of its 2,050
serve the ingress inputs (``scripts/hold_classes_top.tcl``; release 1.0's flow: 456 of 578). The ingress
minimum delay counts from the reference register of the top's mean arrival, whose clock path is derated
early, while the slice pin's clock is derated late, and the two share no path in the timer (no
reconvergence credit), so each picosecond of insertion on either side costs hold. The estimates of
the tree and global route stages take the distribution as M5 at the default width, which makes it slower
than release 1.0's trunk there (slice pins 381.6 ps at FF at the tree stage and 340.9 ps at global route,
against 303.1 ps at release 1.0's global route), and the hold repair paid for it. The extracted routes are
far faster (about 212 ps), so the repair at those stages must be judged again once it reads them.

Run top-clock-3: the tree on its own guides
-------------------------------------------

The global route stage now writes the distribution's guides itself (``flow/fmon_top/clock_guides.tcl``):
each net runs up and down on M7 at its wide rule in a gcell column of its own, the middle, quarter and
pair levels side by side east of the strip's straps and the root, spine, feed and lift west of them, and
reaches a pin in another column along that pin's row on M6. A first trial of the guides on top-clock-2's
global route (with fixed column numbers in a scratch script) put the slice pins within 7.3 ps of each other at FF, with the
upper quarter point still 2.5 ps after the lower one. The flow's own run, top-clock-3 (commit 07d8db8,
``make top-global-route`` then ``make top-clock-alone``), routed the clock nets alone from the stage's
database with 0 markers and extracted them (06:22 to 06:37 UTC, beside the full detailed route):

.. list-table:: Clock nets routed alone and extracted (ps)
   :header-rows: 1
   :widths: 34 22 22 22

   * - quantity
     - router's guides (top-clock-2)
     - own guides (top-clock-3)
     - release 1.0 (clean-3 final)
   * - slice pins, FF
     - 286.2 to 316.4
     - 209.9 to 214.1
     - 322.1 to 333.2
   * - slice pins, SS
     - 377.0 to 419.6
     - 292.4 to 297.2
     - 475.4 to 486.8
   * - slices' flops, FF
     - 425.2 to 461.5
     - 348.9 to 353.1
     - 461.1 to 472.2
   * - slices' flops, SS
     - 611.3 to 653.9
     - 526.7 to 531.4
     - 709.7 to 721.1
   * - north region's flops, FF / SS
     - 388.1 / 560.9
     - 328.6 / 487.7
     - 466.0 / 714.7 (mean of all registers)
   * - quarter points' inputs, FF
     - 184.5 and 192.0
     - 133.6 and 133.8
     - no such point

The two quarter points now agree within 0.2 ps and the four pair points within 0.2 ps. What remains
between the slice pins (4.2 ps at FF, 4.8 ps at SS) comes at the leaves: the two leaves of one pair
differ by up to 3.6 ps (pair 1: slice 2's leaf input 190.7 ps, slice 3's 194.3 ps at FF), since each
reaches its channel on M6 along a different row. The slices' flops come about a quarter earlier than in release 1.0
at both corners. The chains were set on the estimate of the global route, so the north region's flops lie
20.0 to 24.2 ps before the slices' at FF (38.0 to 42.8 ps at SS), and the links 12 to 22 ps before their
own slices at FF. They must be set again on these extracted routes before the signal nets are routed.

The release 1.0 column takes clean-3's pins and adds the view's mean tree (139.0 ps at FF, 234.3 ps at SS)
so that the rows compare alike.

Chains on the clock's own routes
--------------------------------

A new stage, ``5_1_clock_chains`` (``flow/fmon_top/clock_chains.tcl``), reads the global route's database
with the parasitics of the clock nets routed alone, sets every chain once against the slices' flops with
the hops kept and the small buffers counted from their own extracted step, legalizes only the new cells,
routes their nets incrementally and writes the distribution's guides again. On top-clock-3 it changed all
nine chains (60 cells built again; the north region's from 5 to 7 small buffers, the links' from 5 to 6
or 7) in about a minute. The clock nets of its database, routed alone once more by the clock-alone
scripts in a scratch folder (0 markers) and extracted, gave:

.. list-table:: After the chains were set on the clock's own routes (top-clock-3, ps)
   :header-rows: 1
   :widths: 40 30 30

   * - quantity
     - FF
     - SS
   * - mean of the top's registers
     - 349.0
     - 524.8
   * - slices' flops from that mean
     - -0.3 to +3.8
     - +1.8 to +6.3
   * - links' registers from their own slice's flops
     - -3.0 to +0.4
     - +1.8 to +7.5
   * - release 1.0: mean of the top's registers (clean-3)
     - 466.0
     - 714.7
   * - release 1.0: slices' flops from that mean (clean-3)
     - -4.8 to +6.3
     - -5.0 to +6.4

On the clock's own routes the slices' flops now lie within the specification's bounds of 5 ps at FF and
10 ps at SS of the north region, and the insertion is 25% lower at FF and 27% lower at SS than release
1.0's. These are figures before the signal nets are routed, without their coupling on the channels' M6
runs and the chains' short nets, which the hold fix's flavour step and the final report must show. That
stage was run outside make, with the same script that the make target runs; ``make top-route``
now routes the database that it writes.

Full detailed route
-------------------

The detailed route of top-clock-3's global route before the chain stage (commit 07d8db8, started 06:16
UTC beside the other runs, database written 07:03) routed the whole top with the distribution on its own
guides: 0 markers and no open net (``FIGURE routing violations 0, nets without wires 0``). Extracted in a
session of its own and reported by the clock-alone report's script on that database, it gave:

.. list-table:: Clock nets alone against the full route, top-clock-3 before the chain stage (ps, FF)
   :header-rows: 1
   :widths: 40 30 30

   * - quantity
     - clock nets alone
     - full route
   * - slice pins
     - 209.9 to 214.1
     - 211.4 to 215.3
   * - slices' flops
     - 348.9 to 353.1
     - 350.3 to 354.3
   * - links' registers
     - 330.2 to 339.7
     - 330.4 to 342.1
   * - north region's flops
     - 328.6
     - 346.8
   * - the lift's output
     - 155.8
     - 157.0

The signal nets move the slice pins and the links by 1 to 2 ps and keep the pins within 3.9 ps of each
other (4.5 ps at SS, 294.3 to 298.8 ps), so the distribution's symmetry holds in the full route. The north
region's own tree, however, is 18.2 ps later at FF in the full route, while its feed and lift move by
1.2 ps: the region's 5,488 flops sit among its densest signal wiring, which the clock nets routed alone
do not see. The chain stage, which sets the region's chain on the clock nets alone, would therefore put
the region about 18 ps after the slices in the full route. The region's chain must be set with the
coupling of its own tree counted, on the full route's extraction (its cells stand at the region's head
and only their short nets would be routed again) or against a measured allowance. The links' chains are
not affected.

Run top-clock-4: the new top to GDS
-----------------------------------

Run top-clock-4 took the new distribution through every stage of the top's flow at commit 0fde0a6, on
the placement and tree of top-clock-3 (the clock nets routed alone gave the same figures to the tenth of a
picosecond): ``make top-route`` from 08:58 to 10:22 UTC (5,047 s, beside the hold fix's trial below and the
slice's sign-off run) and ``make top-final`` from 14:33 to 16:05 UTC (5,530 s, beside the retransmission
slice's sign-off run for its first 12 minutes), 8 threads each. Two changes of that commit came from the
previous section: a chain with the same hops gains or loses small buffers at its head's end only, so that
on a routed database only short nets at the head change; and the hold fix sets the chains once more on the
full route's extraction before it repairs, and times the slices with their views calibrated pin by pin to
flat timing (``flow/fmon_top/slice_calibration.tcl`` at both corners side by side, read by
``flow/fmon_top/slice_sdf.tcl``) in place of the two view derates of release 1.0.

.. list-table:: Stages of top-clock-4 (8 threads)
   :header-rows: 1
   :widths: 30 14 56

   * - stage
     - minutes
     - result
   * - tree (``4_1_cts``)
     - 4.2
     - 2,094 hold buffers (1,935 endpoints) in the func-mode repair on the placement's estimate
   * - shift-mode hold (``4_2``)
     - 1.6
     - none added (worst +5.0 ps)
   * - global route
     - 16.6
     - 0 overflow; 853 more hold buffers; setup +31.4 ps, hold -1.9 ps on the route's estimate
   * - clock nets routed alone, extracted and reported
     - 12.7
     - slice pins 209.9 to 214.1 ps at FF, as in top-clock-3
   * - chain stage
     - 1.2
     - 15 cells added
   * - detailed route
     - 47.6
     - 0 markers, no net without wires
   * - extraction, netlist, calibration at both corners
     - 4
     - 2,593 slice inputs annotated at FF and 2,540 at SS
   * - hold fix
     - 40
     - chains set on the full route: the north region's from 7 to 6 small buffers, 11 chain cells swapped by
       flavour, 0 added; then setup +114.1 ps, hold -2.6 ps; 337 hold buffers for 336 endpoints, 675 nets
       routed again, 0 markers
   * - slew fix
     - 36
     - 4 buffers, 1 cell resized, 8 nets routed again, 0 markers; the router's sweep of the whole die after
       the incremental route takes nearly all of it
   * - finish, calibration of the final routes, flavour step, reports, GDS
     - 13
     - no chain cell swapped on the final routes

The chain stage had set the chains on the clock nets routed alone, so on the full route the north region's
flops came 13 to 17 ps after the slices' at FF (374.0 ps against 357.2 to 360.3 ps), as the previous
section foresaw. The hold fix's first step set them again on the full route's extraction: the region's chain
lost one small buffer at its head, the links' chains were trimmed by flavour, and the region's flops moved
to 361.9 ps at FF and 543.0 ps at SS, with no cell added. A trial of the same stage (in build/exp/holdtest,
on top-clock-3's full route before the chain stage, with its own calibration) had added 13 chain cells and
120 hold buffers and routed 262 nets again with 0 markers.

.. list-table:: Final report of top-clock-4 against release 1.0 (clean-3), extracted routes
   :header-rows: 1
   :widths: 46 27 27

   * - quantity
     - release 1.0 (clean-3)
     - top-clock-4
   * - mean of the top's registers, FF / SS (ps)
     - 466.0 / 714.7
     - 361.4 / 543.4
   * - slices' flops from the north region's, FF (ps)
     - -4.8 to +6.3
     - -4.6 to -1.1
   * - slices' flops from the north region's, SS (ps)
     - -5.0 to +6.4
     - 0.0 to +4.1
   * - slice pins, FF / SS (ps)
     - 322.1 to 333.2 / 475.4 to 486.8
     - 218.0 to 221.5 / 308.8 to 312.9
   * - setup at SS, ``clk`` (ps)
     - +126.6
     - +113.0
   * - hold in func at FF / SS (ps)
     - +3.9 / +14.5
     - +9.8 / +29.7
   * - hold in shift at FF (ps)
     - +0.9
     - +9.8
   * - ``hclk`` setup at SS (ps)
     - +727.9
     - +731.7

Hold buffers by class
~~~~~~~~~~~~~~~~~~~~~

``scripts/hold_classes_top.tcl`` traces each hold buffer of a database back through buffers to the port,
slice pin or cell that drives it and forward to what it reaches. Release 1.0's columns come from its flow
rebuilt from commit 70ce1ea beside these runs (its hold fix added 6,190 buffers, as in clean-2); the
counts are of the buffers that each database holds, so a later stage includes the earlier ones.

.. list-table:: Hold buffers of the top by the boundary that they serve
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - class
     - 1.0, global route
     - 1.0, after hold fix
     - top-clock-4, tree
     - top-clock-4, global route
     - top-clock-4, after hold fix
     - change
   * - ingress inputs to a slice
     - 456
     - 6,215
     - 1,970
     - 2,802
     - 3,030
     - -3,185
   * - scan hops
     - 28
     - 145
     - 20
     - 22
     - 126
     - -19
   * - credit inputs
     - 5
     - 26
     - 8
     - 16
     - 16
     - -10
   * - other inputs
     - 6
     - 7
     - 6
     - 6
     - 6
     - -1
   * - link to slice
     - 0
     - 2
     - 0
     - 0
     - 0
     - -2
   * - slice to link
     - 27
     - 181
     - 0
     - 0
     - 0
     - -181
   * - link to north region
     - 21
     - 22
     - 15
     - 15
     - 15
     - -7
   * - north region to link
     - 11
     - 13
     - 10
     - 10
     - 10
     - -3
   * - inside the north region
     - 24
     - 61
     - 18
     - 19
     - 19
     - -42
   * - all
     - 578
     - 6,672
     - 2,047
     - 2,890
     - 3,222
     - -3,450

The calibrated hold fix added 337 buffers where release 1.0's derated one added 6,190, and none between a
slice and its link, where the single derate, set by the worst pin, had put 181. Most of the ingress
buffers now come from the tree and global route stages, whose estimates read the distribution on M5 at
the default width and put the slice pins about 160 ps late at FF (380.2 ps at the tree stage against
220.3 ps extracted). On the final database with the calibrated views (build/exp/margin, one openroad
session reading 6_final with its calibration), every one of the 2,320 slice ingress pins has a hold slack
of 19.2 to 32.7 ps at its worst corner against the repair's margin of 10 ps: 1,597 pins with one hold
buffer lie at 19.2 to 31.7 ps (median 23.2), 688 with two at 19.9 to 32.7 ps (median 28.8), and the 16
pins without one at 26.6 to 31.7 ps. Most of the ingress buffers are therefore surplus on the extracted
routes; how many could go was not measured. Two ways remain: give the early stages' estimate of the
distribution its routed delay, or remove hold buffers by their slack on the full route's extraction at the
start of the hold fix, before it repairs.

Before and after
~~~~~~~~~~~~~~~~

.. list-table:: The top against release 1.0
   :header-rows: 1
   :widths: 40 20 20 20

   * - quantity
     - release 1.0 (clean-3)
     - top-clock-4
     - change
   * - hold buffers of the top (by class, above)
     - 6,672
     - 3,222
     - -51.7%
   * - own standard cells, routed (``scripts/cell_mix.py``)
     - 37,199
     - 33,500
     - -9.9%
   * - own cell area, taps and fill excluded (um2)
     - 4,947.3
     - 4,662.8
     - -5.8%
   * - power at the workload, TT (sign-off, mW)
     - 653.05
     - 651.78
     - -0.2%
   * - mean insertion of ``clk`` at the top's registers, SS / FF (ps)
     - 714.7 / 466.0
     - 543.4 / 361.4
     - -24.0% / -22.4%
   * - SLVT share of the top's own cells
     - 7.0%
     - 7.8%
     -
   * - the top's flow to GDS (minutes, 8 threads)
     - 252 from detailed placement (clean-3, 03:51 to 08:03; detailed placement and tree 13 of them)
     - 176 from the tree (84 in ``make top-route``, 92 in ``make top-final``)
     - about -70

The links and the north region
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification's bound (Clocking) holds each link's registers as well as each slice's flops within 5 ps
of the north region's at FF and 10 ps at SS. The flow sets each link's chain against its own slice and the
north region's against the slices' mean, and the errors of the two add: at FF the links lie -6.8 to -2.1
ps from the north region (link 2 at -6.8 ps and link 4 at -5.2 ps, beyond the bound), at SS +2.5 to +5.8
ps. The slices are within it. The cause is in the corners: the north region's chain comes out 2.4 ps after
the slices' mean at FF and 2.3 ps before it at SS, and a link's chain lies 1.0 to 3.0 ps before its slice
at FF and 0.7 to 3.1 ps after it at SS, because the chains' hops and small buffers scale from FF to SS
otherwise than the slices' own trees, which the views carry, and no choice of flavours makes them meet at
both corners. A scratch trial on the final database (build/exp/linktrim, one openroad session, no
wire moved, nothing written) gave the flavour step a cost that also holds each link to the north region's
flops: it swapped one cell on links 2, 4 and 6 and put the links at -5.0 to -2.1 ps at FF and +4.6 to
+8.0 ps at SS, with link 2 at the bound and 8.0 ps after its own slice at SS. That only moves the miss, so
the flow was not changed; the chains' make-up must match the slices' scaling from FF to SS, which is
left for the next round.

Trial: surplus ingress buffers removed on the final routes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A scratch trial (build/exp/recover, not part of the flow; 8 threads, 18:44 to 19:17 UTC) measured how many
of the ingress hold buffers could go. On the slew fix's database with the final extraction and the
calibrated views, it read the worst hold path of each slice ingress pin at FF and at SS, took each hold
buffer's delay from the path, and removed a buffer with one load where every pin that it serves kept 13
ps (the fix's 10 ps and 3 ps for the routes) at both corners. 1,139 of the 3,030 qualified. Each one's
load moved to its input net and the buffer and its output net were deleted (``remove_buffers`` inside an
incremental global route stopped with ``[ERROR GRT-0703] No segment was found in the routing that connects
to the pin position``), and the 1,139 nets were routed again as the hold fix does: 0 markers after the
third pass (33 minutes). Extracted and timed flat (``scripts/flat_timing.py`` on the trial's netlist and
parasitics), the top then passes in both modes at every corner with the same worst figures as flat-5
(setup +79.2 ps at SS, hold +6.2 ps at FF, both inside the slices), and the 2,360 paths from the ingress
ports keep 13.0 ps (median 20.4) of hold at FF and 49.9 ps at SS. So about 1,100 hold buffers, a third of
the top's, are surplus on the extracted routes; a stage that removes them belongs at the start of the hold
fix, or the early stages' estimate of the distribution must be corrected at its cause.

Sign-off of top-clock-4
~~~~~~~~~~~~~~~~~~~~~~~

On the databases of top-clock-4 and slice-route-8's slice (rebuilt from an empty ``build/`` on 28 December
2026), in the development build:

- fmon_top (``make signoff-top SIGNOFF_FLAGS=--record``, 8 jobs, 16:56 to 17:34 UTC): SIGNOFF PASS, 29
  passed. Setup +112.9 ps at SS (``scan_in[4]`` into slice 0), hold +9.8 ps at FF in both modes
  (``u_timestamp.epoch[7]`` into link 7), power 651.78 mW at the workload, static IR drop 0.80% on VDD and
  0.75% on VSS, 0 DRC violations beyond a stock block's, LVS passes, 0 router markers, mutants 27/30 and
  19/20 control. A first run of the same check without ``--record`` (16:10 to 16:51) failed only its record
  item (cell area 4,662.8 um2 against the 4,947.3 recorded for release 1.0), so runs/signoff.csv was renewed.
- fmon_top_eco (the frozen top around the retransmission slice, ``--record``, 4 jobs, 16:57 to 18:13 UTC):
  SIGNOFF OPEN, 29 passed, open: levels, which carries up the retransmission slice's pending ``tool:`` row
  and nothing else, as in release 1.0. Setup +113.4 ps at SS, hold +9.8 ps at FF, 651.78 mW.
- fmon_slice_eco (4 jobs, 14:35 to 14:47 UTC, signoff 1.6d): SIGNOFF OPEN, 29 passed, open: equiv, the
  pending ``tool:`` row, tried again as the command's guide asks: still 30 of 4,758 registers' next states
  undecided (``u_hash.lookup_set*``, ``u_hash.lookup_tag*``). ``make slice-eco-prove`` proves the 30 equal
  by BDD (30 of 30) and its fault run fails as it must.
- Own scripts (``make signoff-checks``, 16:32 to 16:58): all pass, each fault run failing as it must:
  the slice's floorplan, four-state reset of both levels, scan shift through 11 chains of 44,099 flops,
  the cell mix (top: 33,500 own cells, SLVT 7.8%; 8.5% of all 230,460 cells) and flat timing (flat-5 in
  *Ailanthus-FMON flat timing and port-register clocks*: setup +79.4 ps at SS, hold +6.2 ps at FF; every
  slice's port registers within 15.8 ps of the mean of all registers at SS). ``make check-flat-eco``
  passes too (setup +82.4 ps at SS, hold +5.6 ps at FF).

Run top-bound-1: the flavours set against the north region
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top laid out again for the STATUS[1] change (clean-5, *Clean builds (make signoff)*, Attempt 5) had
its flavour step set each link against its own slice, as top-clock-4 did, and ended with the links at
-5.9 to -2.4 ps from the north region's flops at FF (links 0, 2, 3, 4 and 6 beyond the bound) and +3.4 to
+10.2 ps at SS (link 6 beyond it), where top-clock-4 had met the SS bound. The netlist differs from
top-clock-4's in a few cells, and that was enough to move link 6 past it, because a link's error adds to
its slice's and the north region's.

The flavour step of the hold swap stage now sets the chains' cells and the slices' leaf buffers against
the north region's flops and judges each setting by the bound itself (flow/fmon_top/chain_bound.tcl,
commit cf55f30). Measured one cell at a time on clean-5's final database (a scratch OpenROAD session
outside the flow, nothing written), a flavour swap shifts a branch about three times as
much at SS as at FF: a BUFx2 to RVT +1.8 ps at FF and +5.5 ps at SS, to SLVT -0.9 and -3.0 ps; a slice's
leaf buffer (BUFx12f) to SLVT -2.0 and -5.8 ps. A small buffer more or less in a chain shifts it by
about 10.5 and 18.7 ps, 1.8 times. So the flavours can set the SS offsets for a third of their effect at
FF, which the earlier trial on top-clock-4 (above, build/exp/linktrim) did not use: it held the north
region's chain against the slices' mean and left the slices' leaf buffers out, so moving a link only
moved the miss. The step now chooses the north region's swaps first (none, one, or two on different
cells), since they move every offset at once, and for each choice takes every other branch's best swaps;
a setting is better when fewer of the 32 offsets lie beyond 95% of the bound, then when the worst offset
is a smaller fraction of its corner's bound. The choice is made twice, the second time on the swapped
database. The same choice computed offline from the measured swaps predicted one offset outside the
bound (link 6 at -5.3 ps at FF).

``make signoff SIGNOFF_FLAGS=--record`` in the clone of clean-5, fast-forwarded to cf55f30, reran the
top's final stage alone (the finish from the slew fix's database, the calibration, the hold swap with the
new step, the reports and the GDS; 14:00 to 14:31 UTC on 30 December 2026, 8 threads) and then every
sign-off run and own script. No stage before it changed, so the placement, the routes, the parasitics and
the 3,479 hold buffers are clean-5's; only the flavours of 27 clock cells differ (20 in the first round,
7 in the second), none of a data cell.

.. list-table:: Offsets from the north region's flops (hold swap stage of top-bound-1, extracted routes)
   :header-rows: 1
   :widths: 34 22 22 22

   * - database
     - corner
     - slices
     - links
   * - before the step (finish)
     - FF
     - -5.8 to -2.7 ps (0, 2, 3 beyond)
     - -7.3 to -3.8 ps (0, 1, 2, 3, 4, 6 beyond)
   * -
     - SS
     - -3.0 to +1.8 ps
     - -0.8 to +5.9 ps
   * - after the step (final)
     - FF
     - -3.6 to +0.7 ps
     - -5.4 to -2.8 ps (6 beyond, by 0.4 ps)
   * -
     - SS
     - +4.3 to +8.8 ps
     - +5.5 to +8.7 ps
   * - clean-5, for comparison
     - FF
     - -4.4 to -1.4 ps
     - -5.9 to -2.4 ps (0, 2, 3, 4, 6 beyond)
   * -
     - SS
     - +1.2 to +6.1 ps
     - +3.4 to +10.2 ps (6 beyond)

The measured offsets after the step equal those that the second round predicted, to 0.1 ps. Link 6
remains 0.4 ps early at FF: to reach -5.0 ps by flavour it would have to move +1.2 ps later at FF and so
about +3.6 ps later at SS, to +12.3 ps. Its chain's cell count, which shifts both corners in the other
ratio, is set before the final routes against its own slice (the tree, global route, clock chain and hold
fix stages), which this run did not repeat. The final report on the extracted routes gives the slice pins
212.4 to 216.6 ps at FF and 299.8 to 304.3 ps at SS, and the mean of the top's ``clk`` registers 354.7 ps
at FF and 530.3 ps at SS (clean-5: 357.5 and 537.8): the north region's chain and the slices' leaf buffers
are faster than before. Setup +127.6 ps at SS and hold +9.1 ps at FF on the top's own paths (final report,
func), against +127.6 and +8.2 ps in clean-5.

Sign-off of top-bound-1 (the same make, ended 17:04:22 UTC, 3 h 4 min after its start):

- fmon_slice (4 jobs, 14:00 to 14:20 UTC): SIGNOFF PASS, 28 passed, every figure as in clean-5.
- fmon_slice_eco (4 jobs, to 14:38): SIGNOFF OPEN, 28 passed, open: equiv, the pending ``tool:`` row:
  still 30 of 4,758 registers' next states undecided with signoff 1.6d. The item was also tried alone
  before the make (``signoff run signoff/fmon_slice_eco.toml --only equiv`` on clean-5's ECO slice, 13:53
  UTC, 258 s, in a scratch folder) with the same result. ``make slice-eco-prove`` proved the 30 equal by
  BDD and found them exactly the undecided ones; its fault runs failed as they must.
- fmon_top (8 jobs, 14:31 to 15:42): SIGNOFF PASS, 29 passed. Setup +127.6 ps at SS, hold +9.1 ps at FF in
  func and shift (``u_timestamp.epoch[3]`` into link 7), outputs +48.7 ps at FF, power 651.86 mW at the
  workload, static IR drop 0.80% on VDD and 0.75% on VSS, port-register skew 5.1 ps in func and 10.3 ps
  in shift, 0 DRC violations beyond a stock block's, LVS passes, 0 router markers, mutants 27/30 and
  19/20 control. runs/signoff.csv renewed: hold 0.009107 ns (0.008165 in clean-5), power 651.858 mW.
- fmon_top_eco (4 jobs, to 16:52): SIGNOFF OPEN, 29 passed, open: levels, the ECO slice's item carried
  up and nothing else. Setup +127.6 ps, hold +9.1 ps, 651.86 mW.
- Own scripts (``make signoff-checks``): all passed, each fault run failing as it must: the slice's
  floorplan, four-state reset of both levels, scan shift through 11 chains, the cell mix (top: 33,879 own
  cells, 2,453 SLVT, 7.2%; 8.4% of all 230,839) and flat timing (flat-7 in *Ailanthus-FMON flat timing and
  port-register clocks*: setup +121.8 ps at SS, hold +6.2 ps at FF). ``make check-flat-eco`` passed
  (setup +122.9 ps at SS, hold +5.6 ps at FF).

``make handoff-base`` (16:00 to 16:10 UTC), ``make handoff-retransmission`` (its timing reports 16:07 to
16:17 in a first make that stopped at the IR reports because fmon_top_eco's run had not ended, then the
rest at 17:07) and ``make port-paths`` (17:08 to 17:13) ran in the same clone. After them the base
levels' release bars were run by hand, side by side: ``signoff run signoff/fmon_slice.toml --release``
(3 jobs, 17:13 UTC, 1,563 s: SIGNOFF PASS, 29 passed) and the same for fmon_top (8 jobs, 4,366 s: SIGNOFF
PASS, 30 passed). The retransmission levels were not run with ``--release``. Each set holds 36 files;
doc/integration.rst describes them.

Not yet run
~~~~~~~~~~~

- A ``make signoff`` from an empty ``build/`` in a fresh clone on this flow, and so release 1.1, at the
  time of this record. Both were run afterwards: clean-4 (*Clean builds (make signoff)*, Attempt 4: 4 h 30
  min, the same databases) and release-2 (*Releases (make release)*, Release 1.1).
- The removal of the surplus ingress hold buffers in the flow (the trial above).
- Link 6's FF offset (top-bound-1): a chain stage that sets each link's cell count against the north
  region's flops, which needs the top's stages from the tree on to run again.
- The slew fix spends 36 minutes in the router's sweep of the whole die for 8 nets; it was not shortened.
