fmon_slice placement trial
==========================

The slice was taken from synthesis to detailed placement at 900 MHz with the project's flow (``make
slice-report``, 8 threads), on the slice RTL of commit 2c6bfdd. Timing is read at the slow corner for setup
and the fast corner for hold, with placement parasitics, ideal clocks, scan flops and clock gates in place,
5% derates on cells and nets, 10% on the SRAM and the SDC's uncertainty. The SRAM has a typical view only,
so every figure on an SRAM path is an estimate. The last run, slice-trial-7 in runs.csv, gave the results
below.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - slice-trial-7
   * - cells after synthesis
     - 18,490 standard cells and 8 SRAMs, 2,766.7 um2 of standard cells
   * - flops, all swapped to SDFH
     - 4,758
   * - cells after placement
     - 20,516, with 2,429 taps and end caps besides (22,945)
   * - buffers and inverters after placement
     - 6,721, of which 931 at the ports and 292 in the scan enable tree
   * - SLVT share
     - 15.6% of cells
   * - core and die
     - 151.956 x 76.140 um in a die of 154.116 x 80.460 um
   * - utilization after placement
     - 48.7% (3,389.0 um2 of cells and taps, 2,247.2 um2 of SRAM)
   * - setup WNS and TNS, slow
     - +257.5 ps, 0 ps
   * - hold WNS, fast, not yet repaired
     - -6.5 ps (SRAM write data, 50 ps hold)
   * - trial global route
     - 0 overflow, 26.2% of the derated tracks used (M2 40%, M3 32%)
   * - scan chains
     - 8, of 594 or 595 flops each, every flop once, one clock
   * - flow checks at global placement, func and shift
     - pass
   * - floorplan check at placement
     - pass
   * - ``signoff run --early`` on the placed database
     - lock, placement (taps), exceptions, constrained and sdc pass

The worst setup endpoints are these, all with at least 257 ps to spare.

.. list-table::
   :header-rows: 1
   :widths: 40 40 8 12

   * - start
     - end
     - levels
     - slack
   * - ``ingress_tvalid`` (520 ps budget)
     - ``u_ingress.in_packet_q``
     - 6
     - +257.5 ps
   * - ``u_flow_table.slot_seq_q[3]`` (sequence number of the slot)
     - ``u_flow_table.result_closed``
     - 12
     - +264.7 ps
   * - ``u_flow_table.g_way[1].u_ram.u_macro`` (read data)
     - ``u_flow_table.write_enable_q[7]``
     - 14
     - +283.2 ps

The cycle-6 loop runs from the SRAM read data through the bypass, the compares and the victim choice to
the write-enable registers. Its worst path, from ``rdata_out[35]`` of way 1, arrives at 767.1 ps:

::

     1  239.8  239.8 v u_flow_table.g_way[1].u_ram.u_macro/rdata_out[35] (fakeregfile_128x64)
    10   40.8  280.6 v _21859_/Y (BUFx2_ASAP7_75t_SL)
     1  105.6  386.2 v _22601_/Y (XOR2x2_ASAP7_75t_L)
     ...
     5   43.6  723.0 ^ _23188_/Y (AND4x2_ASAP7_75t_SL)
     1   26.1  749.1 ^ _25480_/Y (AO32x1_ASAP7_75t_SL)
     1   18.0  767.1 ^ _25481_/Y (BUFx2_ASAP7_75t_SL)
               283.2   slack (MET)

That is 527 ps of logic and wire in 14 levels after the 240 ps of the derated SRAM, against the 666 ps that
the plan allows after the 100 ps reserve. The one slow stage is the XOR behind a buffer with a fanout of 10
(105.6 ps). No RTL path needs restructuring at this stage.

Scan enable
-----------

In slice-trial-1 the worst path ran from ``scan_enable`` to the SE pin of ``u_parser.s1_offset[7]``, with
1.8 ps to spare. The resizer had repaired the 4,769-pin net by slew, one buffer after another along its
Steiner tree, 17 deep:

::

   333.3  333.3 v input external delay
    44.7  379.9 v input2293/Y (BUFx2_ASAP7_75t_L)
    51.8  431.6 v load_slew407/Y (BUFx12f_ASAP7_75t_R)
    ...
    37.7 1389.0 v load_slew368/Y (BUFx12f_ASAP7_75t_R)

That was at global placement, where the timing-driven passes had kept their trial buffers; repair at
detailed placement brought it back to +1.8 ps. Gain buffering before placement (``repair_design
-pre_placement -buffer_gain 4``) made it worse (-1,516 ps at global placement), since the placer's passes
strung the net again. Global placement now keeps none of its trial buffers, and the scan stage builds the
scan enable as a tree by location: groups of at most 24 pins, a buffer at the centre of each, and 12 a
group above them, 256, 32 and 4 buffers. The scan enable now reaches its farthest pin through six
buffers, three of them the tree's, by 636 ps, and the worst slack of the slice, on another path, rose to
+254.6 ps.

Core size
---------

The core was first sized from 1.3 times the synthesized area. In slice-trial-2 the placed slice stood at
50.7%, above the placement bound of 49% that the floorplan check derives (53% less about 420 um2 of clock
tree, SRAM hold buffers and scan-chain hold buffers still to come). By placement the cells had already grown
1.19 times, through the scan flops, 931 port buffers, the scan enable tree and repair, so the floorplan now
takes a growth of 1.4. The core rose from 148.500 x 74.520 um to 151.956 x 76.140 um and placement from
50.7% to 48.5%, with timing unchanged.

Edge margins
------------

A die equal to the core (slice-trial-4) put the south and north rails half outside the die, and the flow
check refused the database:

::

   [WARNING PSM-0038] Unconnected shape on net VSS at (0.000um, -0.009um) - (44.280um, 0.009um), layer: M1.

With margins south and north only (slice-trial-5), the rails reached the west and east edges and became
supply pins on M1 and M2, which the floorplan check refused (``supply pin VSS is on ['M1', 'M2', 'M6'],
not M6``). The core now stops 1.08 um short of the west and east edges and 2.16 um short of the south and
north edges. 2.16 um is the least margin on both the row grid (0.270 um) and the M4 track grid (0.048 um),
so the SRAM pins, flush with the core's south edge, land on tracks.

Ties and idle cells
-------------------

Up to slice-trial-6 the floorplan asked ``repair_tie_fanout`` for the RVT tie cells, while synthesis maps
ties in the first flavour, LVT, so the single ``TIEHIx1_ASAP7_75t_L`` kept all 512 write-mask pins of the
eight SRAMs. The stitch also left the eight buffers that had driven the tied ``scan_out`` ports with no
load. The flow check now refuses a cell that drives nothing, and on the slice-trial-6 database it failed
eight times (``_27879_ drives nothing``). The floorplan now picks the tie cells' flavour from the synthesis
settings and gives every load its own tie, and the stitch removes the old drivers of ``scan_out``.

.. list-table:: Before and after
   :header-rows: 1
   :widths: 34 22 22 22

   * - run
     - WNS
     - placed utilization
     - core
   * - slice-trial-1, resizer chain, growth 1.3
     - +1.8 ps
     - 50.5%
     - 148.500 x 74.520 um
   * - slice-trial-2, scan enable tree
     - +254.6 ps
     - 50.7%
     - 148.500 x 74.520 um
   * - slice-trial-6, growth 1.4, margins
     - +254.5 ps
     - 48.5%
     - 151.956 x 76.140 um
   * - slice-trial-7, ties
     - +257.5 ps
     - 48.7%
     - 151.956 x 76.140 um

Not run or not met
------------------

Hold is not repaired and clocks are ideal, so the hold figure shows only where repair will act after the
clock tree. The clock tree, routing, extraction, IR drop and the signoff timing groups were not run. The
cell count is 20,516 against the specification's estimate of about 24,000, because the synthesized slice
is smaller than planned. pdngen could not drop 88 M4-M5 vias where an M5 strap meets the end of the supply
bars of column C (PDN-0110); the SRAMs reach the grid through their other straps, and the grid check
passes. In shift mode the flow check moves the case analysis from the ``scan_enable`` port to the scan
flops' SE pins, because OpenSTA passes no clock edge through a clock gate whose SE is held at 1, and the
gated registers would otherwise be unclocked in that session. The SDC itself keeps the port held.
