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

Not yet run
-----------

- The detailed route with the signal nets on the chained database, and the correction of the north
  region's chain described above.
- The hold fix, the slew fix and the final stage of the new top, every sign-off run of it, flat timing,
  the hold buffers by class after the hold fix, and the before-and-after table of hold buffers, own
  cells, own cell area and power against release 1.0. For that table's first column, release 1.0's flow
  was rebuilt in a copy of commit 70ce1ea beside these runs; it was stopped in its second clock-fix round
  to free the machine, so its hold buffers by class are known at global route only (578, of which 456
  serve the ingress inputs).
- The hold fix against flat timing per pin in place of the views' two derates. The script that makes
  the per-pin correction (``flow/fmon_top/slice_calibration.tcl``) is written: for one corner it times
  the flat hierarchy and the top on its views, and writes SDF increments on the slices' hold checks and
  minimum clock-to-output arcs, then checks that the top with them reads every calibrated pin as flat
  timing does. On the full route above it calibrated 2,595 inputs and 4,792 outputs at FF (hold
  increments -4.6 to +20.6 ps, median +4.4) and 2,540 and 4,792 at SS (+6.5 to +35.7, median +9.2), with
  worst residuals of 0.05 and 0.08 ps against its 0.5 ps limit, and it failed, as it must, on an SDF with
  one increment changed by 1 ps (residual -0.95 ps). The increments must be read after a full timing
  update and in place of ``derate_slice_views``, and they are frozen at their read-time values while the
  repair changes a pin's load or slew. The hold fix does not use it yet.
