fmon_top first routed sign-off run
==================================

``signoff run signoff/fmon_top.toml --record`` ran on the routed top of top-route-2, with the views and
GDS of the signed-off slice (slice-route-7), on 26 December 2026 (run fmon_top, RTL of 7c4c45a, flow of
4c62db9). It took 38 minutes at 8 threads, most of them in DRC. The SRAM has a typical view only, so
every figure on an SRAM path is an estimate.

The verdict was SIGNOFF FAIL on three checks, slack, ir and gatesim. The other 26 passed: bench,
coverage, mutants, equivalence, RTL match, structure, crossings, placement, macros, grid, routing,
power, DRC, LVS, corners, parasitics, clocks, electrical, sdc, constrained, exceptions, levels and goals
among them. Each miss stands in signoff/pending:

::

   FAIL  slack        22 of 30 items passed
         fail hold/func/FF: -0.054022 ns (at least 0), u_link5/event_pulse[6]$_DFF_P_/QN to u_counters5.event_q[6]$_DFF_P_/D; 92 of 14663 endpoints miss
         fail hold/func/SS: -0.044422 ns (at least 0), u_link5/event_pulse[6]$_DFF_P_/QN to u_counters5.event_q[6]$_DFF_P_/D; 27 of 14663 endpoints miss
         fail output_hold/func/FF: -0.006932 ns (at least 0), u_slice3/client_tdata[176] to client3_tdata[176]; 539 of 4701 endpoints miss
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 2.3086 % (at most 2), 16.2 mV at u_slice7 (85.266, 643.629)
         fail drop/VSS: 3.7191 % (at most 2), 26 mV at u_slice7 (85.266, 645.945)
   FAIL  gatesim      0 of 24 items passed
         fail synth/test=smoke: fails from seed1, seed2, seed3: %Error: fmon_flow_table.sv:399: Assertion failed in fmon_top_tb.dut.u_u_slice3.u_flow_table
   SIGNOFF FAIL fmon_top (not signed off): 26 passed; failed: gatesim, ir, slack

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - fmon_top
   * - setup WNS at SS, func
     - +26.9 ps
   * - hold WNS at FF, func
     - -54.0 ps (92 endpoints), outputs -6.9 ps (539)
   * - power at the workload
     - 656.2 mW, each slice at the 79.95 mW of its own run
   * - IR drop, VDD and VSS (limit 2.0%)
     - 2.31%, 3.72%
   * - cell area of the top's own cells
     - 4,571.5 um2
   * - DRC, LVS
     - pass, pass
   * - coverage of the top bench
     - lines and branches over 90% (pass)
   * - mutants
     - pass; survivors 10, 22, 26 and 107, each answered in *Ailanthus-FMON mutant survivors*

Hold. The misses are the clock chains of top-route-2 (*fmon_top routing runs*, route 2): the slices' and
links' branches lie from 84.2 ps before to 33.7 ps after the mean of the top's registers, so paths from
early link registers to the counters, and slice 3's outputs, miss. Flat timing (run flat-1) finds the
same worst path and, inside the slices clocked late, 849 ingress registers under hold as well.

IR drop. The drop peaks over slice 7, where each slice draws about 80 mW through the vias between the
top's M7 straps and its own M6 straps. The VSS drop is the larger, with 16 pin shapes against 24 for
VDD. The grid needs more or wider M7 straps, or more vias to the slices, and that reruns the top from its
power grid.

Correction, from a later reading of this run's IR outputs: the cause given above is wrong. All eight
slices showed the same drop, and the current file shows that the analysis draws each slice pin's current
at the midpoint of the pin (x = 85.266 um for every slice), so the whole current of a pin ran along it to
the nearest strap of its net, 1.566 um away for VDD and 3.834 um for VSS. That length of M6 gave 14.2 of
the 16.2 mV and 24.6 of the 26.0 mV, the vias the rest, and the M7 straps nothing. The 24 and 16 shapes
were the top's own M7 pins. The grid of top-route-3 puts a strap of each net beside that midpoint.

Gate simulation. The slices run as RTL in the top's gate simulation, with every flop of the netlist and
of the RTL starting from a random state. An assertion of the flow table (line 399, that a lookup never
arrives while a lookup or a blocked slot is in the compare stage) is guarded only by the slice's reset
register, which itself starts random, so it fires at the first clock edge of every run, before the reset
reaches the slice. In the slice's own gate simulation the slice is the netlist, which holds no
assertion, and the runs pass. The assertion's guard needs a register that is set by the first reset,
which changes the RTL after its freeze and needs the slice to be built and signed off again.
