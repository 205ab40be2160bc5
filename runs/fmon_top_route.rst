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
