===========================
Top trial through placement
===========================

The top ``fmon_top`` was synthesized with the slice as a black box, floorplanned with the eight slices
stacked, given its power grid and scan flops, and placed at 900 MHz (``clk``) and 400 MHz (``hclk``).
The slice views came from the slice's placed database of run slice-trial-7, before its clock tree
(``build/flow/fmon_slice/3_2_detail_place.odb``, SHA-256 ``2a3cbe95cf8b9a1f...``). Every figure below
is from run top-trial-4 unless another run is named. Timing rests on the slice's placed, untreed views
and on placement parasitics, so it is an estimate.

Flow
====

``make top-views``, ``top-synth``, ``top-floorplan``, ``top-pdn``, ``top-scan``, ``top-global-place``
and ``top-place`` (``mk/flow_top.mk``) run the stages below. Each writes its database to
``build/flow/fmon_top/`` and reruns when the content of its inputs changes.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - stage
     - work
   * - slice views
     - ``flow/fmon_top/slice_views.tcl``, one session for each corner (SS, TT, FF). The clock port
       has no driving cell, and the abstract LEF is written in the slow session.
   * - ``1_synth``
     - ORFS synthesis at the slow corner, the slice from its slow view, each ``fmon_slice_link`` kept
       as its own module
   * - ``2_1_floorplan``
     - die and stack derived from the slice LEF and the top's synthesized area, slices placed by
       script, taps, regions, pins on the slice tracks
   * - ``2_2_pdn``
     - M1 and M2 rails, M7 straps (the top's supply pins), M7 to the slices' M6 pins
   * - ``2_3_scan``
     - 6,035 flops swapped to ``SDFH``
   * - ``3_1_global_place``
     - placement by wire length, chains 8 to 10 stitched, port buffers
   * - ``3_2_detail_place``
     - electrical repair, setup repair at SS, legalization, reports of both modes and the picture

Synthesis
=========

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - quantity
     - planned
     - top-trial-4
   * - the top's own cells (slices excluded)
     - 12,000
     - 21,406
   * - flops
     - 4,160 counter flops
     - 6,035
   * - synthesized area, north region logic
     - 2,000 um2
     - 2,989.3 um2
   * - synthesized area, eight links
     -
     - 123.1 um2

Flat synthesis merged the eight equal link registers of the configuration, sweep, epoch and reset
into one flop that drove all eight slices. Each ``fmon_slice_link`` instance is therefore kept as a
module of its own (``SYNTH_KEEP_MODULES``), and each link has 42 flops and 85 cells.

Floorplan
=========

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - quantity
     - value
   * - slice outline (from its LEF)
     - 154.116 x 80.460 um
   * - slice pitch and channel
     - 86.496 um, channel 6.036 um
   * - west and east strips
     - 8.208 um each
   * - north region, 1.3 x 2,989.3 / 0.53 / 170.532, to the row
     - 43.242 um
   * - die
     - 170.532 x 735.210 um
   * - ``u_slice`` k (R0)
     - x = 8.208 um, y = 86.496 k um
   * - layers
     - M2 to M7 for signals and clocks

A slice sits on the site grid and on the M4 and M5 tracks (0.432 um across, 0.048 um up), so every
ingress, egress and client port lies on the M4 track of its slice pin. The check in
``flow/fmon_top/tracks.tcl`` runs after the floorplan and after placement::

    tracks: 6984 ports on their slice pins' tracks

The 113 north ports are on M5. ``clk`` and each ``scan_in[k]``, ``scan_out[k]`` (k = 0 to 7) stand above
the slice pin of the same name. The rows stop 0.54 um short of the south and north edges, because
pdngen drops the vias of a rail on the die edge (PDN-0195). Both supply nets pass
``check_power_grid``.

Placement
=========

.. list-table:: Timing after placement (placement parasitics, ideal clocks)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - group
     - setup WNS at SS
     - setup TNS at SS
     - hold WNS at FF
     - failing hold endpoints
   * - ``clk``, func
     - 15.3 ps
     - 0
     - -54.7 ps
     - 4,786 of 18,911
   * - ``hclk``, func
     - 756.8 ps
     - 0
     - 10.0 ps
     - 0 of 453
   * - crossings and resets (path delay), func
     - 856.5 ps
     - 0
     -
     -
   * - ``clk``, shift
     - 6,237.6 ps
     - 0
     - -54.7 ps
     - 4,786
   * - ``hclk``, shift
     - 6,256.8 ps
     - 0
     - 10.0 ps
     - 0

The worst ``clk`` paths are the functional-mode scan inputs of ``u_slice0``, which run 700 um from the
north edge to the south slice at the 30% port budget::

    u_slice0/scan_in[0] (fmon_slice)      910.31  894.98   15.33 (MET)
    u_slice0/scan_in[7] (fmon_slice)      913.36  894.94   18.42 (MET)
    u_slice6/ingress_tvalid (fmon_slice)  698.11  527.10  171.02 (MET)

The path is the port buffer and six ``BUFx16f`` repeaters, about 76 ps each. The worst ``hclk`` path
is ``hrdata[31]`` at 756.8 ps.

Every failing hold endpoint starts or ends at a slice pin. The slice views carry the delay of the
slice's untreed clock gates into their loads as the clock tree path (2.7 ns at SS), and the top's ideal
clock takes it off the slice's output arcs, so a slice output appears at -44.7 ps. The figure has no
meaning until the slice has its tree. Hold is not repaired before the top's tree.

.. list-table:: Utilization after placement (cells over free rows, taps excluded)
   :header-rows: 1
   :widths: 40 20 20 20

   * - region
     - cells
     - area
     - utilization
   * - north region
     - 20,814
     - 3,413.4 um2
     - 46.9%
   * - channels 0 to 7
     - 85 to 229 each
     - 18.4 to 62.5 um2
     - 2.2 to 9.9%
   * - west strip
     - 2,320
     - 169.1 um2
     - 3.4%
   * - east strip
     - 4,664
     - 340.0 um2
     - 6.8%

Each link lies within its channel (link 0 from y = 82.08 to 85.05 um, link 7 from 687.15 to 689.58 um).
The placed top holds 20,723 north-region cells (3,406.4 um2), 680 link cells (147.6 um2), 7,075 port
buffers (516.1 um2), 594 repeaters (181.7 um2) and 11,194 taps and end caps. The scan chains hold
2,912, 2,912 and 211 flops. Each synchronizer's first stage feeds the scan input of its own second
stage, and no chain ends on a first stage.

.. image:: top_placed.png
   :alt: placed top: slices grey, north-region logic blue, links red, repeaters orange, port buffers green

Runs and fixes
==============

.. list-table::
   :header-rows: 1
   :widths: 14 40 16 14 16

   * - run
     - change
     - ``clk`` setup WNS
     - failing setup
     - result
   * - top-trial-1
     - regions without groups, timing-driven placement
     - -1,642.8 ps
     - 2,839
     - placed
   * - top-trial-2
     - groups, fanout limit of 20
     - -1,477.5 ps (global)
     -
     - DPL-0036 on 1,486 cells
   * - top-trial-3
     - placement by wire length, new cells join groups
     - -372.5 ps
     - 14
     - placed
   * - top-trial-4
     - scan enable held low in func, repeater every 100 um, views of slice-trial-7
     - 15.3 ps
     - 0
     - placed

In top-trial-1 the links were not held to their channels (link 0 spread from y = 78.6 to 672.8 um),
because the placer reads a region only through a group. The resizer inside timing-driven placement
also strung the scan enable through about 60 buffers in series (3.2 ns to ``u_slice0/scan_enable``).
Each region now has a group, and ``set_max_fanout 20`` gives the scan enable and the core reset a tree.

In top-trial-2 the legalizer failed::

    [INFO DPL-0034] Detailed placement failed on the following 1486 instances:
    [ERROR DPL-0036] Detailed placement failed.

Repair buffers join no group, and the placer and the legalizer keep such cells out of every region, so
the core reset's buffers ended far from their loads (600 ps slews). Placement now runs by wire length,
and before each legalization every new cell joins the group of the region it lies in, or of the
nearest channel when it lies over a slice (``join_groups`` in ``flow/fmon_top/setup.tcl``). Port buffers
half off the die and buffers that the resizer put beyond the die are judged by their origin, moved
into the core.

In top-trial-3 the scan inputs of ``u_slice0`` failed by 372.5 ps: a ``BUFx24`` drove the 700 um wire
alone (2,620 ps slew). A wire limit of 100 um in ``repair_design`` put six repeaters on it, and the
repeaters over slices moved to the channels. The scan enable to every slice failed by up to 273.7 ps
against the slice's own 378 ps setup arc. It is constant in functional operation and is now held at 0
by case analysis in func mode, and at 1 in shift mode.

Sign-off
========

``signoff run signoff/fmon_top.toml --early build/flow/fmon_top/1_synth.v`` and the same run on
``build/flow/fmon_top/3_2_detail_place.odb`` both end in SIGNOFF PARTIAL with lock, sdc,
constrained and exceptions passing, and the placed database passes the tap rule too. Both note that
``rst_n`` and ``hresetn`` are timed by ``set_max_delay`` alone. OpenROAD's ``check_setup`` in the flow
reports those two ports as missing an input delay and their synchronizers' first stages as
unconstrained, which is expected for asynchronous inputs.

Open items
==========

- No clock tree, routing, extraction, IR drop or DRC has been run on the top.
- The slice views are from an untreed slice, so slice-pin slack and all hold figures are estimates.
  The views are to be written again from the slice's routed database.
- The abstract LEF obstructs M1 to M6 from y = 2.137 um up, so the slice's south margin is open to the
  top's routing. That holds only while the slice has no wires there.
- The slice views carry the slice's own 5% derate, and the top's 5% derate applies to them again.
- The func-mode scan inputs of ``u_slice0`` keep only 15.3 ps over 700 um of wire.
