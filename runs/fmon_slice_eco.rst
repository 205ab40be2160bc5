fmon_slice retransmission ECO runs
==================================

The retransmission revision is made by ``make slice-eco`` from the routed base slice. The patched RTL
(``make eco-source``, the patch in eco/) is synthesized with the base slice's settings, the registers
whose next-state logic changed are found by comparing it with the base netlist, and their fan-in cones are
taken from the new netlist. On the routed base database the old cone cells go, the new ones are placed in
free sites near their connections with every other cell locked, and only the nets whose pins changed are
routed again. Extraction, timing at both corners, the final database, GDS and the views follow, in
build/eco/flow/fmon_slice. The script fails if more than 250 cells are added or moved.

Trial on slice-route-7
----------------------

The first full run (2026-12-26) took slice-route-7 as its base. One register changed, the decision's
forward bit (``u_decision.decision_forward``), whose cone is four cells fed by six existing registers.

.. list-table:: ECO on slice-route-7
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - base
     - after the ECO
   * - cells added, removed, moved, resized
     -
     - 4, 4, 0, 0
   * - nets routed again
     -
     - 14, with no router marker
   * - setup at SS, whole slice
     - +146.6 ps
     - +146.5 ps
   * - hold at FF and SS
     - +6.4 ps, +12.7 ps
     - +7.1 ps, +13.6 ps
   * - flow-table registers (cycle-6 loop), SS
     - +176.2 ps
     - +176.2 ps
   * - the changed register's D pin, setup at SS
     - +676.4 ps
     - +750.9 ps

The new cells stand 0.18 to 0.61 um from the places that the script first gave them. The change lands in
cycle 7, so the cycle-6 loop keeps its whole reserve; the reserve of +176.2 ps was not needed.

slice-eco-2 on slice-route-8
----------------------------

Run slice-eco-2 (2026-12-26) took the signed-off base, slice-route-8. A first attempt routed its touched
nets in 50 minutes at 2 threads and then stopped on an error in the script's last lines, which wrote no
database. The second attempt completed, and the recorded inputs of every stage match the files of
1eb6784. The patched copy in build/eco/src equals a fresh copy made by the steps of ``make eco-source``,
file by file. The change found is the one of the trial, the decision's forward bit with its four-cell cone.

The four new cells stand 0.18 to 0.61 um from the places that the script first gave them, and no other
cell moved. Detailed routing took 53.6 minutes and ended with no marker in its 27th round, after 118
markers in the first. The router laid new wires on 137 nets: the 14 whose pins changed and 123 that it
moved, clock nets among them. The fix stage swapped no cell and left its two worst hold endpoints at FF
as they are, because both lie outside the ECO's cone:

::

   not the ECO's path, left as it is: hold fast u_checksum.s4_tcp_length[4]$_DFF_P_/SI
   not the ECO's path, left as it is: hold fast u_flow_table.g_way[0].u_ram.u_macro/wdata_in[18]

.. list-table:: ECO on slice-route-8 (flow figures)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - base
     - after the ECO
   * - cells added, removed, moved, resized
     -
     - 4, 4, 0, 0
   * - nets whose pins changed
     -
     - 14, with no router marker
   * - setup at SS, whole slice
     - +140.1 ps
     - +139.7 ps
   * - hold at FF and SS
     - +6.2 ps, +27.2 ps
     - +5.6 ps, +27.4 ps
   * - flow-table registers (cycle-6 loop), SS
     - +156.4 ps
     - +156.8 ps
   * - the changed register's D pin, setup at SS
     - +732.1 ps
     - +784.3 ps
   * - the changed register's D pin, hold at FF and SS
     - +60.5 ps, +127.7 ps
     - +56.5 ps, +128.7 ps

The flow's BDD proof of the flow hash's registers (``make slice-eco-prove``) passed, and its planted fault
failed as it must. Its logs were read for this record and it was not run again. The netlists that it
compared are the 1_synth.v and 6_final.v that sign-off read.

::

   PASS: 30 of 30 registers proved equal (u_hash.lookup_set* u_hash.lookup_tag*)
   fault: next states of the first two registers exchanged
   FAIL: 2 of 30 registers differ: {u_hash.lookup_set[0]} {u_hash.lookup_set[1]}

Sign-off of slice-eco-2
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/fmon_slice_eco.toml -j 4 --out build/signoff/eco_slice_s4`` (run fmon_slice_eco,
2026-12-26, 11 minutes) failed on two checks:

::

   slack     setup/func/SS  0.13915 ns, scan_enable to u_delay_line.g_stage[1].u_register.u_clock_gate.u_icg/SE
   slack     hold/func/FF   0.005646 ns, u_flow_table.write_data_q[18]$_SDFF_PP0_/QN to u_flow_table.g_way[0].u_ram.u_macro/wdata_in[18]
   frozen    cells_added 4, cells_removed 4, cells_moved 0, cells_resized 0, nets_rerouted 122; clock_tree 0 changes, placement 0 changes
   equiv     registers: 30 of 4758 registers' next states are undecided: u_hash.lookup_set[0], u_hash.lookup_set[1], ... and 25 more
   record    run: runs/signoff.csv has no row for fmon_slice_eco: run once with --record, and commit it
   SIGNOFF FAIL fmon_slice_eco (not signed off): 28 passed; failed: equiv, record; not applicable: antenna, rebuilt, levels, faults

The equivalence check compares the final netlist with the resynthesized one. The final netlist keeps the
base's mapping of the flow hash, in which each bit is an XOR of about 150 key bits, and resynthesis maps
those trees differently. The check's SAT sweeping does not decide the next states of the 30 hash registers,
and an undecided proof is a failure. Every other register, all 598 outputs, every clock, reset and set,
and all 1,168 macro inputs were proved equal. The BDD proof above covers exactly these 30 registers, but
signoff/pending has no row for the item, so it fails instead of standing open.

The record check fails because runs/signoff.csv holds no figures for fmon_slice_eco yet. They are written
by a run with ``--record``, which was not made.

The retransmission revision of the slice is therefore not signed off. The figures below are those of the
sign-off runs, base against ECO.

.. list-table:: Sign-off of slice-route-8 and slice-eco-2
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - slice-route-8 (run fmon_slice)
     - slice-eco-2 (run fmon_slice_eco)
   * - verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF OPEN, 28 passed, equiv open (first run: FAIL, equiv and record)
   * - setup in func at SS, TT, FF
     - +140.2, +305.8, +361.5 ps
     - +139.2, +304.2, +360.6 ps
   * - hold in func at SS, TT, FF
     - +27.2, +14.9, +6.2 ps
     - +27.4, +14.4, +5.6 ps
   * - setup in shift at SS (scan_enable)
     - +6,362.5 ps
     - +6,361.5 ps
   * - port registers from the mean, SS (limit 55.6 ps)
     - 30.6 ps
     - 30.7 ps
   * - clock slew at TT
     - 20.0 ps
     - 20.0 ps
   * - worst data slew at SS (limit 320 ps)
     - 285.9 ps
     - 285.9 ps
   * - IR drop VDD, VSS (limit 1%)
     - 0.869%, 0.847%
     - 0.869%, 0.847%
   * - power at the workload, TT
     - 79.48 mW
     - 79.48 mW
   * - DRC violations (markers of stock rules, not judged)
     - 0 (11,575)
     - 0 (11,589)
   * - LVS, routing opens and shorts
     - pass, 0, 0
     - pass, 0, 0
   * - equivalence with the synthesized netlist
     - 4,758 of 4,758 registers
     - 4,728 proved, 30 undecided
   * - final netlist against the RTL
     - 4,746 of 4,779 registers proved, the rest on random cycles
     - 4,746 of 4,779 registers proved, the rest on random cycles
   * - frozen against slice-route-8
     - not applicable
     - pass, 122 nets routed again
   * - bench, gate simulation
     - 12 runs, 24 of 24
     - 12 runs, 24 of 24
   * - coverage, lines and branches
     - 100% (461), 100% (112)
     - 100% (461), 100% (112)
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - cells at synthesis, placed
     - 18,709, 24,620
     - 18,377, 24,620
   * - utilization, wire length
     - 52.06%, 204,162 um
     - 52.06%, 204,203 um

The hold at FF lost 0.5 ps on the flow-table write data into way 0's memory, a path outside the ECO's
cone. The two mutant survivors are the same as the base's, an inverted constant bit in the flow hash and a
stuck read enable of one memory.

The undecided proof is a limit of the command's SAT sweeping on these XOR trees, not a difference that
anything found, so the item stands in signoff/pending as ``fmon_slice_eco:equiv:registers`` with a reason
that begins with ``tool:``, and ``make slice-eco-prove`` stands in for it. The run was then made again
with ``--record`` (``signoff run signoff/fmon_slice_eco.toml -j 4 --record --out
build/signoff/fmon_slice_eco``, run fmon_slice_eco, 2026-12-26), with the same figures:

::

   SIGNOFF OPEN fmon_slice_eco (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record

Not met or not checked in slice-eco-2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- equiv: 30 hash registers undecided, as above, open in signoff/pending. Only the flow's BDD proof covers
  them. The revision is therefore SIGNOFF OPEN, not signed off.
- The script counts 137 nets with new wires, and sign-off's frozen check counts 122 nets routed again.
  The difference was not traced.
- Not applicable in sign-off: antenna (the kit has no antenna rules), rebuilt, levels and faults.
- As in the base run, DRC ran on 36 of the die's 144 windows, LVS traced metal and vias to the cells' pins
  without extracting devices, the memories are black boxes with typical timing only, and the equivalence
  and RTL checks held scan_enable at 0 and did not compare scan_out.
- logs/1_synth.log and logs/2_base.log of the ECO flow hold the printout of a dry run made after the
  build, not the logs of synthesis and of the base's elaboration. Their results are those that the
  recorded inputs name, but the logs themselves are lost.
- The top of the retransmission revision (signoff/fmon_top_eco.toml) was not run.

Retransmission top on top-route-4
---------------------------------

The top of the retransmission revision is the base top of top-route-4, unchanged, with the slice of
slice-eco-2 inside: ``make top-eco-gds`` copies the top's final files and streams its GDS again around the
ECO slice's GDS. ``signoff run signoff/fmon_top_eco.toml -j 8 --record`` (run fmon_top_eco, 2026-12-26,
50 minutes) gave SIGNOFF OPEN. A first run failed only on the raw resets' crossings in shift mode, whose
entries named func mode alone in this configuration; they now name both modes, as in the base top's.

::

   slack      setup/func/SS  0.12536 ns, u_snapshot_cdc.index_q[6]$_DFFE_PP_/QN to u_snapshot_cdc.data[36]$_DFFE_PP_/D
   slack      hold/func/SS   0.018287 ns, u_slice4/event_packet to u_link4/event_pulse[0]$_DFF_P_/D
   slack      hold/func/FF   0.003641 ns, u_link5/event_pulse[10]$_DFF_P_/QN to u_counters5.event_q[10]$_DFF_P_/D
   frozen     every kind and layer: 0 changes against the base top's DEF
   goals      eco_top_changes 0 (at most 0), die_area_um2 1.2577e+05 (at most 1.35e+05)
   levels     fmon_slice: build/signoff/fmon_slice_eco/report.json says OPEN [open: listed at the block's level]
   SIGNOFF OPEN fmon_top_eco (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record

The only open item is the slice's own open equivalence item, which the levels check carries up. Flat timing
was not run on the retransmission revision, so the boundary hold misses of flat-3 on the base revision
must be taken to stand for it too.

Retransmission top on top-route-5
---------------------------------

After route 5 of the base top (*fmon_top routing runs*, route 5), ``make top-eco-gds`` copied its final
files into the ECO top's folder and streamed the GDS again around slice-eco-2's GDS (2026-12-27 00:27;
``make -o`` kept the ECO slice's files as they stand, since its settings file now records the ECO's thread
count and would otherwise start the ECO again). ``signoff run signoff/fmon_top_eco.toml -j 4 --record``
(run fmon_top_eco, 00:37 to 02:14, beside the base top's release run) gave SIGNOFF OPEN again, with the same
single open item, and renewed its row of runs/signoff.csv:

::

   slack      setup/func/SS  0.12537 ns, u_snapshot_cdc.index_q[6]$_DFFE_PP_/QN to u_snapshot_cdc.data[36]$_DFFE_PP_/D
   slack      output_setup/func/SS 0.30074 ns, u_slice1/client_tkeep[31] to client1_tkeep[31]
   slack      hold/func/FF   0.003647 ns, u_link5/event_pulse[10]$_DFF_P_/QN to u_counters5.event_q[10]$_DFF_P_/D
   slack      output_hold/func/FF 0.042034 ns, u_counters5.ring_q[0][194]$_DFF_P_/QN to scan_out[9]
   ir         drop/VDD 0.80386 % (at most 2), drop/VSS 0.75029 %
   frozen     every kind and layer: 0 changes against the base top's DEF
   levels     fmon_slice: build/signoff/fmon_slice_eco/report.json says OPEN
   SIGNOFF OPEN fmon_top_eco (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record

Flat timing of the retransmission revision on these files (flat-eco-1, ``make check-flat-eco``,
2026-12-27 00:35) passes in both modes at every corner: setup +100.0 ps at SS, hold +3.6 ps at FF,
+11.7 ps at TT and +12.5 ps at SS in func, and every slice's port registers within 27.3 ps of the mean
(*Ailanthus-FMON flat timing and port-register clocks*).

The hand-off set of this revision was not written again: ``make handoff-retransmission``, started with the
same ``-o`` options, still began the ECO again from its source copy (its synthesis and the base's
elaboration) and was stopped within a minute. It had rewritten the source copy, the settings file, the
inputs records of those two stages, the base's elaboration and their two logs, and touched none of the
ECO's databases, netlists, views or GDS. The set in
build/handoff/retransmission therefore still holds the top of top-route-4.

Both revisions in release-1
---------------------------

``make release`` on clean-3's databases (run release-1, *Releases (make release)*, Release 1.0) ran the ECO slice's
and the retransmission top's sign-off runs again and wrote this revision's hand-off set. The ECO slice
was identical to slice-eco-2's, and the retransmission top was clean-3's base top around it:

::

   SIGNOFF OPEN fmon_slice_eco (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN fmon_top_eco (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record

The top's frozen check found no change against clean-3's base top (22 of 22), and its figures are that
top's: setup +126.6 ps at SS, hold +3.9 ps at FF in func and +0.9 ps in shift, 653.05 mW. Flat timing of
the revision passes (setup +98.0 ps at SS, hold +3.9 ps at FF and +14.5 ps at SS in func, +2.2 ps at FF
in shift). The set in build/handoff/retransmission now holds clean-3's top around the ECO slice. The
equivalence check's ``patience`` setting was tried beside it, from a temporary configuration that
included signoff/fmon_slice_eco.toml and added ``patience = 10`` (``signoff run --only equiv``, in a folder
of its own, on the development build's ECO slice, whose final netlist is identical and whose resynthesized netlist
differs only in its source-path attributes; the configuration was not committed). The sweep ran with the same
conflict limit of 50,000 and left the same 30 registers undecided.
