fmon_slice first routed sign-off run
====================================

The slice was taken from its placed database (slice-trial-7) through the clock tree, global and detailed
routing and the GDS with the project's back-end stages, then through the whole of ``signoff run
signoff/fmon_slice.toml`` (run fmon_slice_full, 2026-12-25, RTL of commit 7c4c45a; the back-end stages
were landed afterwards in 250cf97). The SRAM has a typical view only, so every figure on an SRAM path is
an estimate.

The verdict was SIGNOFF FAIL. Every check of function, logic, layout and decks passed: bench, coverage,
mutants, gate simulation, size, equivalence, RTL match, structure, crossings, placement, macros, grid,
routing, power, IR drop, DRC and LVS, as did corners, parasitics, sdc, constrained and exceptions. These
failed, and each stands in signoff/pending:

::

    slack hold/func/FF fail -0.02075 ns (at least 0), ingress_tlast to u_ingress.beat_last$_SDFF_PP0_/D; 181 of 14936 endpoints miss
    slack hold/func/SS fail -0.002874 ns, u_delay_line.g_stage[2].u_register.q[125]$_DFF_P_/QN to u_delay_line.g_stage[1].u_register.q[125]$_DFF_P_/SI
    clocks port_skew/func/SS/clk fail 0.069599 ns (at most 0.05555), u_delay_line.g_stage[2].u_register.q[193]$_DFF_P_/CLK at 0.3702, mean 0.3006; 70 of 4758 port registers over
    clocks slew/func/TT fail 78.942 ps (at most 60), u_delay_line.g_stage[1].u_register.q[196]$_DFF_P_/CLK; 1 of 4758 pins over
    electrical slew/func/SS fail 130 pins over; worst _19470_/A 0.5343 ns (at most 0.32)
    record run error runs/signoff.csv has no row for fmon_slice

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - placed (slice-trial-7)
     - routed (fmon_slice_full)
   * - setup WNS at SS, func
     - +257.5 ps
     - +65.6 ps
   * - hold WNS at FF, func
     - -6.5 ps (ideal clocks)
     - -20.8 ps
   * - cells (placed, fill and taps aside)
     - 20,516
     - 25,390
   * - cell area
     - 3,389.0 um2
     - 3,773.5 um2
   * - utilization
     - 48.7%
     - 52.6%
   * - clock latency, skew
     - ideal
     - 300.6 ps mean, 95.5 ps
   * - IR drop
     - not run
     - 0.92% (limit 1.0%)
   * - power at the workload
     - not run
     - 79.8 mW, 59.9 mW of it in the SRAMs
   * - DRC, router violations
     - not routed
     - 0 beyond a stock block's, 0

The worst setup path after routing runs from ``u_flow_table.slot_seq_q[3]`` through two fanout buffers
to the sequence compare and ``u_flow_table.result_closed``, at +65.6 ps. That is under the 100 ps that
the late change needs on the compare-and-update path, so the reserve is listed as a miss. The clock root
carries five delay buffers ahead of the register tree, and the port registers of the delay line beside
the SRAM block are clocked up to 69.6 ps from the mean. Hold repair after routing, the port-register
balance and the slew of the long delay-line nets are the next work, as a scripted stage on the routed
database.
