=====================================
Ailanthus-FMON verification scripts
=====================================

The sign-off command judges most properties of ``fmon_slice`` and ``fmon_top``. The project's own scripts
cover what it leaves out: the state of the control outputs after a reset from power-up, the scan chains of
the placed netlists, and the share of SLVT cells and the utilization of each database. Each script has a
make target in ``mk/checks.mk`` and a fault twin that damages a copy of its input and must fail. Flat timing
across the hierarchy and the clock insertion delay at the port registers are described in *Ailanthus-FMON
flat timing and port-register clocks*, with their targets in ``mk/flat.mk``. ``make signoff`` runs every one of these scripts on the
final databases of both levels.

.. list-table:: Scripts and targets
   :header-rows: 1
   :widths: 28 36 36

   * - script
     - target
     - fault target
   * - ``scripts/fourstate_reset.py``, benches in ``tests/fourstate``
     - ``check-fourstate``
     - ``check-fourstate-fault``
   * - ``scripts/scan_shift.py``, bench in ``tests/scan``
     - ``check-scan`` (``check-scan-slice``, ``check-scan-top``)
     - ``check-scan-fault``
   * - ``scripts/cell_mix.py``
     - ``check-cellmix`` (``check-cellmix-slice``, ``check-cellmix-top``)
     - ``check-cellmix-fault``
   * - ``flow/fmon_slice_eco/prove.tcl`` and ``scripts/eco_equiv_scope.py`` (in ``mk/eco_flow.mk``)
     - ``slice-eco-prove``
     - ``slice-eco-prove-fault``

The databases are make variables. ``CHECKS_SLICE_DB`` defaults to
``build/flow/fmon_slice/3_2_detail_place.odb`` and ``CHECKS_TOP_DB`` to
``build/flow/fmon_top/3_2_detail_place.odb``, and both move to the final databases once the levels are
routed.
Output goes to ``build/checks``. Every script fails when a tool, file or expected line is missing.

Four-state reset run
====================

The RTL is simulated with Icarus Verilog (``iverilog -g2012``) from power-up, so every flop and every SRAM
word starts unknown. The SRAM is the project's model ``tb/models/fakeregfile_128x64.sv``, and the clock gate
is the kit's model of ``ICGx1_ASAP7_75t_R``, read from
``$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v``. The RTL files are taken in
the order of ``designs/fmon_slice.json`` and ``design.json``. Every input is driven to a known value from
time 0. The reset is held for its minimum length (*Ailanthus-FMON specification*, section "Minimum reset
lengths"): ``rst_n`` low for 16 ``clk`` cycles at either level, and ``hresetn`` low for 4 ``hclk`` cycles at
the top.

Every control output is checked in the middle and at the end of every cycle, from the first cycle in which
the reset has reached its flop to the end of the run, and any unknown or floating bit fails the run. Cycle
c runs from rising edge c to edge c + 1, counted from time 0.

.. list-table:: Outputs checked and the first cycle checked
   :header-rows: 1
   :widths: 14 46 12 28

   * - level
     - outputs
     - from
     - reason
   * - slice
     - ``egress_tvalid``, ``egress_tlast``, ``egress_tuser``, ``client_tvalid``, ``client_tlast``,
       ``client_tuser``, the twelve one-bit ``event_*`` pins, ``event_expired``
     - ``clk`` cycle 2
     - ``reset_q`` is loaded at edge 1 and every flop clears at edge 2
   * - top
     - ``egress{k}_tvalid``, ``_tlast``, ``_tuser`` and ``client{k}_tvalid``, ``_tlast``, ``_tuser`` for
       k = 0 to 7, and every ``event_*`` pin of ``u_slice0`` to ``u_slice7``
     - ``clk`` cycle 5
     - the core reset is up after edge 2, the link register passes it at edge 3, ``reset_q`` follows at
       edge 4 and the slice flops clear at edge 5
   * - top
     - ``hreadyout``, ``hresp``
     - ``hclk`` cycle 3
     - the fabric reset is up after edge 2, and the capture flop of the AHB-Lite slave is known at edge 3
       while the master drives IDLE

The traffic exercises the SRAM read path, which returned unknown data to ``egress_tvalid`` before the table
clear was added (*Ailanthus-FMON design review*, item R3). The script builds IPv4 TCP frames with correct
checksums, except one. Two frames of flow A (a SYN, then 100 bytes in order) arrive during the table clear
at the slice and while the slices are still disabled at the top. Three frames of flow B (a SYN, then two
segments of 100 bytes in order, the second with a bad TCP checksum) arrive after the clear. Four credit
pulses are given before flow B. The slice bench also sends a sweep every 16 cycles. At the top the bench
writes 0x0000FFFF to CONTROL at ``hclk`` cycle 30, which enables every slice and its copies, and reads
three counters at the end.

Besides the unknown values, the run fails when a count differs from the table below, when a beat at
``egress`` differs from the beat at ``ingress`` ten cycles earlier, when a ``client`` beat differs from the
``egress`` beat, or when the bench does not finish. These checks make sure that the lookups, the copies and
the checksum were exercised.

.. list-table:: Counts expected per slice
   :header-rows: 1
   :widths: 50 50

   * - count
     - value
   * - ``event_packet``
     - 5
   * - ``event_untracked`` (flow A)
     - 2
   * - ``event_syn``
     - 1
   * - ``event_in_order``
     - 2
   * - ``event_bad_checksum``, ``egress_tuser``
     - 1
   * - ``event_not_tcp``, ``event_no_credit``
     - 0
   * - egress beats
     - 19
   * - client beats (flow B)
     - 12
   * - at the top, COUNTER_LO of (slice 0, syn), (slice 7, in order), (slice 3, untracked)
     - 1, 2, 2, each with OKAY

Running
-------

``make check-fourstate`` runs both levels. The script alone is run as
``python3 scripts/fourstate_reset.py --level slice|top``. With ``--root DIR`` it reads the RTL and the SRAM
model from another tree, which the fault target uses. With ``--netlist DB`` (and ``--block DB`` at the
top) it runs the same bench on a netlist with cell models built from Liberty, as the scan script does.

``make check-fourstate-fault`` copies ``rtl`` and ``tb/models`` to ``build/checks/fourstate_fault``,
removes one reset term with sed in each copy and expects the run to report unknown outputs.

.. list-table:: Faults
   :header-rows: 1
   :widths: 14 40 46

   * - level
     - reset term removed
     - effect
   * - slice
     - ``count_q <= '0;`` in ``fmon_decision.sv`` (credit count)
     - ``event_no_credit``, ``client_tvalid``, ``client_tlast`` and ``client_tuser`` unknown from cycle 208,
       at the first copy decision
   * - top
     - ``sweep_set <= '0;`` in ``fmon_sweep.sv``
     - ``event_expired`` of every slice unknown from cycle 215, at the first sweep after the clear

Results
-------

Run checks-1, on 25 December 2026, on the RTL of commit 7c4c45a.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - slice
     - top
   * - cycles checked
     - ``clk`` 2 to 276
     - ``clk`` 5 to 434, ``hclk`` 3 to 193
   * - first cycle with every control output known
     - 2
     - 5 and ``hclk`` 3
   * - unknown control outputs after reset acted
     - 0
     - 0
   * - counts and beats
     - as expected
     - as expected in all eight slices, counters 1, 2, 2
   * - result
     - pass
     - pass
   * - fault run
     - fails, 38 unknown outputs
     - fails, 64 unknown outputs

What it leaves out
------------------

The run is on the RTL, where an ``if`` or ``case`` on an unknown value takes a known branch, so it can miss
an unknown value that a netlist would carry. The bench was also run once on the placed slice (database
8a2df345, ``--netlist``), and that run fails: ``egress_tuser``, ``client_tuser`` and
``event_bad_checksum`` are unknown on the last beat of every packet. The cause is the synthesized logic of
``u_checksum.next_index_q[3]``, whose D input reduces to v & ~v of the flop's own output. That is 0 for
any value, but unknown in a four-state simulation while the flop has never been loaded. With the twelve
``next_index_q`` flops given any known value at power-up, the netlist run has no unknown output and every
count is as expected. The netlist run is therefore not part of the target. The sign-off command's gate
simulation starts from random and all-ones states and is not affected.

Only one short sequence is run. A core reset in mid-packet, a fabric reset alone, and resets longer than the
minimum are left to the benches. The top's ``hresetn`` and ``rst_n`` are released with a fixed phase
between the clocks.

Scan shift
==========

The script writes the netlist of a database with OpenROAD (``write_verilog``) and builds a Verilog model of
every cell it uses from the kit's Liberty files at the typical corner of its threshold flavour: functions
for combinational cells, ``ff`` groups for flops, and the latch and AND of ``clock_gating_integrated_cell``
for the clock gates. Taps have no pins and get empty modules. The SRAM is the project's model. The clock
tree is zero-delay in the simulation, so the flop models have a clock-to-output delay of 20 ps, which lets
every flop sample before any of them changes. A netlist in which an instance has the name of a net (the
scan-enable tree names each buffer after its output net) is not legal Verilog, so such instances are
renamed in the copy given to the simulator, and the script prints a note.

The chains are traced in the netlist, from each ``scan_in[k]`` through buffers, inverters and assigns to
one SI pin, then from that flop's QN to the next, until ``scan_out[k]``. A hardened block is entered at its
``scan_in`` pin and its own netlist is traced, so the top's chains 0 to 7 run through the eight slices.
SDFH has only QN, so every flop inverts, and the trace counts the inversions of flops and inverters. The
trace fails a chain that breaks, forks, loops or ends at another ``scan_out`` bit, a chain whose flops do not
all have one clock port as their root (through buffers and clock gates), and a chain whose last flop is the
first stage of a synchronizer (``stage1_q``). It also fails when a scan flop is on no chain, or when any other
flop or latch, clock gates aside, is present.

The shift simulation (Icarus, ``tests/scan/scan_shift_tb.sv``) holds ``scan_enable`` at 1, drives every
clock port from one 100 MHz clock, ties every other input low and shifts a 64-bit random signature into
every chain at once, followed by zeros. A chain of L flops passes when ``scan_out[k]`` after edge n equals
the bit sent in at edge n - L, inverted when the trace found an odd number of inversions, for every edge
from L to the end of the run, which is 80 edges after the longest chain has emptied. The script also
reports at which edge the signature appeared.

Running
-------

``make check-scan-slice`` runs the slice and ``make check-scan-top`` the top, which is given the slice's
database as its block (``--block``). The script alone is run as
``python3 scripts/scan_shift.py DB_OR_NETLIST [--block DB_OR_NETLIST]``. The trace is written to
``chains.txt`` in the output folder, one line for each flop or block.

``make check-scan-fault`` writes the slice netlist, leaves the 1,000th SI pin in the file open
(``SCAN_FAULT_PIN``) and expects both the trace and the simulation to fail. ``SCAN_FAULT_DB`` and
``SCAN_FAULT_BLOCK`` point it at the top.

Results
-------

Run checks-1, on 25 December 2026, on the placed slice (database 8a2df345) and the placed top (database
593edbbc, with the same slice database as its block).

.. list-table:: Chains
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - level
     - chains
     - flops
     - clock
     - shift
   * - slice
     - 0 and 4
     - 594 each, non-inverting
     - ``clk``
     - signature after 594 edges
   * - slice
     - 1 to 3, 5 to 7
     - 595 each, inverting
     - ``clk``
     - signature after 595 edges
   * - top
     - 0 and 4
     - 4,752 each (8 x 594), non-inverting
     - ``clk``
     - signature after 4,752 edges
   * - top
     - 1 to 3, 5 to 7
     - 4,760 each (8 x 595), non-inverting
     - ``clk``
     - signature after 4,760 edges
   * - top
     - 8 and 9
     - 2,912 each, non-inverting
     - ``clk``
     - signature after 2,912 edges
   * - top
     - 10
     - 211, inverting
     - ``hclk``
     - signature after 211 edges

Every scan flop is on exactly one chain: 4,758 in the slice and 44,099 at the top. Both levels pass, the slice
in 18 s and the top in 6 min 23 s on one thread. The longest chain (4,760 flops) loads in 47.6 us at 100 MHz.
The slice netlist needed the renaming (292 buffers of the scan-enable tree), and the top's own netlist did
not.

In the fault run on the slice, chain 2 breaks after ``u_delay_line.g_stage[0].u_register.q[197]``, its
``scan_out`` stays unknown through all 675 edges, and 516 flops are reported on no chain. The same fault on
the top netlist (the 1,000th SI pin of the top's own cells) breaks chain 9 after
``u_counters6.expired_pending_q[2]``, leaves 1,910 flops on no chain, and ``scan_out[9]`` stays unknown
through all 4,840 edges. That run took 6 min 9 s.

What it leaves out
------------------

The simulation has no delays, so it shows the connections and the scan enable of every flop and clock
gate, not the timing of the shift, which the sign-off command's shift mode covers. Capture is not
simulated. The clock check follows the netlist, and the simulation drives every clock from one source, so
a chain that mixed the clocks would be found by the trace only. The script relies on the port names
``scan_in``, ``scan_out`` and ``scan_enable``, on SDFH flops with an SI pin, and on instance names that
contain ``stage1_q`` for the synchronizers' first stages.

Cell mix and utilization
========================

``scripts/cell_mix.py`` reads a database with ``openroad -python`` and counts its instances by the LEF class
of their masters. Standard cells are everything but macros, taps (class CORE WELLTAP) and fill (fillers and
decaps, class CORE SPACER). The SLVT share is the number of standard cells with the suffix ``_SL`` over all
standard cells, against at most 35% (*Ailanthus-FMON specification*, section "Corners and cells"). The
utilization is the area of cells, taps and macros over the core, against the 53% that the slice's core is
sized for (same document, section "Floorplan", "Slice"). It fails above either limit, on an unplaced instance or on a standard cell with no threshold
suffix.

At the top the macros are the eight slices, which take 79% of the core, so the top is judged with
``--judge free``: cells and taps over the core area less the macros, against the same 53%. The
specification gives no utilization for the top, and this reading is the project's own. Given the slice's
database with ``--block``, the script also gives the SLVT share over every standard cell of the chip, the
slice's cells counted once for each instance, and judges it against 35% as well.

``make check-cellmix-fault`` measures the slice, then runs it again with each limit 0.1 points below the
measured figure, and expects both runs to fail.

Results
-------

Run checks-1, on 25 December 2026.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - slice (database 8a2df345)
     - top (database 593edbbc)
   * - standard cells (LVT, RVT, SLVT)
     - 20,516 (7,324, 9,983, 3,209)
     - 29,072 (13,387, 13,108, 2,577)
   * - taps, fill, macros
     - 2,429, 0, 8
     - 11,194, 0, 8
   * - SLVT share (limit 35%)
     - 15.6%
     - 8.9%, and 14.6% of the 193,200 cells with the slices
   * - cells, taps, macros, core (um2)
     - 3,318.1, 70.8, 2,247.2, 11,569.9
     - 4,251.9, 326.4, 99,201.4, 125,192.7
   * - utilization (limit 53%)
     - 48.7%
     - 82.9%, not judged
   * - cells and taps over the core less the macros
     - 36.4%, not judged
     - 17.6% (limit 53%)
   * - result
     - pass
     - pass
   * - fault run (limits 15.5% and 48.6%)
     - fails on both
     -

These are placed databases. The utilization grows with the clock tree, the hold buffers and the repair
after placement, so the slice's figure must be read again on the routed database. On the routed slice of
slice-route-7 the flow's final report gives 53.3%, over the limit, and the miss stands in signoff/pending.

Final databases
===============

Run checks-2, on 26 December 2026, read the final databases of slice-route-7 and top-route-2
(``CHECKS_SLICE_DB=build/flow/fmon_slice/6_final.odb``, ``CHECKS_TOP_DB=build/flow/fmon_top/6_final.odb``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - result
   * - ``check-scan-slice``
     - PASS, 8 chains shift 64 bits through 4,758 flops
   * - ``check-scan-top``
     - PASS, 11 chains shift 64 bits through 44,099 flops, the slices' netlists inside
   * - ``check-cellmix-slice``
     - FAIL, utilization 53.3% (limit 53.0%); SLVT 12.2% of 26,346 cells
   * - ``check-cellmix-top``
     - PASS, 18.8% of the core outside the slices; SLVT 8.2% of the top's 32,039 cells and 11.7% of all
       242,807 cells with the slices

The four-state runs read the RTL and ran in CI on the frozen RTL. The fault targets ran in CI on the
placed slice and were not run again on these databases.

Equivalence stand-in of the ECO slice
=====================================

The sign-off run of the retransmission revision's slice leaves the next states of 30 flow-hash registers
undecided, and signoff/pending holds that item, ``fmon_slice_eco:equiv:registers``, as a ``tool:`` row.
``make slice-eco-prove`` stands in for it in two steps. ``prove.tcl`` proves the next states of the
registers named ``u_hash.lookup_set*`` and ``u_hash.lookup_tag*`` in the final netlist equal to those of the
resynthesized one by BDDs, and writes the list of registers it covered. ``eco_equiv_scope.py`` then reads
the sign-off run (``build/signoff/fmon_slice_eco``: ``report.json`` and ``equiv/points.txt``, the points
that the check did not prove) and fails unless every equiv item but ``registers`` passed, every unproved
point is an undecided register, none is different, and the undecided registers are exactly those of the
BDD proof, as many as the item reports. A missing file or an unread line fails. The fault target swaps the
next states of two registers in a copy of the final netlist (the proof must fail), and gives the
comparison a copy of the points with one more undecided register outside the proof, then one with a hash
register marked different (each must fail).

Run on the ECO slice and the fmon_slice_eco sign-off run of the clean build clean-5 (29 December 2026,
signoff 1.6d, before make signoff reached the step; a copy of the two netlists in a scratch folder):
``slice-eco-prove`` passed (30 of 30 registers proved equal; the 30 undecided registers of 4,758 are exactly
the proof's, none differ, and the five other equiv items passed), and ``slice-eco-prove-fault`` failed each
of its three faults as it must. Inside clean-5's own ``make signoff`` (30 December 2026, 04:36 to 04:46
UTC, against the fmon_slice_eco run made again at 3d6e51d) both targets gave the same results. So did
run top-bound-1's ``make signoff`` in the same clone (30 December 2026, about 17:03 UTC, against its own
fmon_slice_eco run).
