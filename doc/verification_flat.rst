=====================================================
Ailanthus-FMON flat timing and port-register clocks
=====================================================

The sign-off command times ``fmon_slice`` and ``fmon_top`` one level at a time. At the top each slice is a
macro described by its Liberty view, which ``flow/fmon_top/slice_views.tcl`` writes from the slice's final
database, so a path from a top port or register into a slice register is timed against a model of the
slice, and the slice's clock tree enters only through the arcs of that view. The flat check reads the final netlists and SPEF
files of both levels into one OpenSTA session, in which ``u_slice0`` to ``u_slice7`` are real cells and
wires, and times setup and hold over the whole hierarchy in both modes at three corners. The same sessions
measure the clock insertion delay at the port registers, which the top's budgets assume to lie near the
mean clock arrival (*Ailanthus-FMON specification*, sections "Port budgets" and "Clocking").

Inputs and sessions
===================

.. list-table:: Inputs
   :header-rows: 1
   :widths: 30 44 26

   * - input
     - default
     - make variable
   * - top netlist and SPEF
     - ``build/flow/fmon_top/6_final.v``, ``6_final.spef``
     - ``FLAT_TOP`` (folder)
   * - slice netlist and SPEF
     - ``build/flow/fmon_slice/6_final.v``, ``6_final.spef``
     - ``FLAT_SLICE`` (folder)
   * - slice Liberty views, slow and fast
     - ``build/flow/fmon_slice/views/fmon_slice_{slow,fast}.lib``
     - ``FLAT_SLICE_VIEWS``
   * - constraints
     - ``constraints/fmon_top.{func,shift}.sdc``, ``constraints/fmon_slice.func.sdc``
     -

Each session is one ``sta`` process (OpenSTA 3.1.0) with one corner loaded, because with several corners
loaded the generated-clock latencies of the corners mix. Up to three sessions run at a time. A session
reads the kit's NLDM Liberty of the LVT, RVT and SLVT cells of its corner (SS, TT or FF) and the typical
view of ``fakeregfile_128x64``, which is the only one the SRAM has. It then reads the netlists and links
with ``-no_black_boxes``, reads the parasitics, sets ``::clock_tree_built`` so that the clocks are
propagated, and reads the SDC. The parasitics come before the SDC, because ``at_mean_arrival`` picks the
budgets' reference register while the SDC is read. In a flat session the top SPEF is read at the top and
the slice SPEF once for each instance with ``read_spef -path u_sliceK``, and the SRAM's 10% derate of the
slice constraints is added after the top SDC, which sees no SRAM.

.. list-table:: Sessions of ``make check-flat``
   :header-rows: 1
   :widths: 14 16 20 50

   * - level
     - modes
     - corners
     - work
   * - flat
     - func, shift
     - slow, typical, fast
     - setup and hold over the hierarchy; port registers in func at slow and fast
   * - slice
     - func
     - slow, fast
     - port registers of the slice alone, with its own SDC and SPEF
   * - top
     - func
     - slow, fast
     - port registers of the top alone, with the slice views of the corner

``scripts/flat_timing.py`` writes a settings file for each session and runs ``scripts/flat_timing.tcl``,
which sources ``scripts/port_clocks.tcl`` for the port registers. The summary goes to
``build/checks/flat/summary.txt``, and each session's folder holds its log, the five worst paths of every
path group (``setup_paths.rpt``, ``hold_paths.rpt``), every failing endpoint (``setup_violators.txt``,
``hold_violators.txt``) and the annotation report.

What fails
==========

The script prints a ``FAIL:`` line and exits 1 on each of the following:

- a missing input file, a SPEF missing for any slice instance, or ``sta`` or ``FLOW_HOME`` missing
- a session that exits with an error or runs longer than one hour
- any line of a session's log that is not one of the script's own result lines, such as a warning while
  reading a netlist, a SPEF or an SDC, or an error (a cell that no library has stops the link with
  ``Warning 199 ... module ... not found``)
- a driver without parasitics, or one whose net misses parasitics at some load
- a result line that is missing (the annotation, setup and hold of each flat session, and port registers of
  ``clk`` in every slice instance and of ``hclk`` at the top in the flat port sessions)
- negative setup or hold slack at any endpoint in any mode and corner
- a port register of the flat hierarchy farther from the mean than the window

Two message numbers are silenced while the Liberty files are read, as in the flow: 1111 and 1212, on arcs
of cells that the flow never uses, in which the kit's fast and slow views differ. Top-level input ports
that drive no pin have no net in the SPEF and need none. They are listed in the summary and do not fail.
In the stand-in top of the development runs below these were ``haddr[1:0]``, which the AHB-Lite slave
ignores, ``htrans[0]`` and ``hwdata[31:16]``. Any other unannotated driver fails.

Port registers
==============

A port register takes a port's data, or drives a port, through combinational logic only, so it is an
endpoint of a timed path from an input port or a startpoint of a path to an output port. Its insertion
delay is the latency from the clock port to its clock pin with the clocks propagated and the derates of the
SDC, taken at the active edge midway between early and late, as ``::clock_arrival`` in
``/opt/signoff/sdc.tcl`` counts it for the port budgets. The reference is the mean over every register of
the clock in the session. The SRAM and the slice view are left out of it by cell name, as sign-off leaves
out every block master, because ``sta`` has no database to tell macros from cells. The SDC itself, read in
``sta``, still counts the eight SRAM clock pins of a slice that reach a register edge when it picks the
reference register, which moves the slice's mean by 0.04 ps at SS.

The window is the one ``signoff help timing`` gives for ASAP7: 5% of the period, or 30 ps where that is
larger, so 55.6 ps for ``clk`` and 125 ps for ``hclk`` in func mode. It is applied in the flat sessions at
SS and FF to the registers of the top's data ports.

.. list-table:: Ports whose registers are measured
   :header-rows: 1
   :widths: 14 86

   * - level
     - ports
   * - flat
     - ``ingress*``, ``client*_credit``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``,
       ``hready`` in; ``egress*``, ``client*`` data, ``hreadyout``, ``hrdata``, ``hresp`` out
   * - slice
     - every port but ``clk``
   * - top
     - every port but the clocks and the raw resets ``rst_n`` and ``hresetn``

The figures of each level alone are printed for comparison and are not judged here, since sign-off's check
``clocks`` judges them. At the slice level ``scan_enable`` reaches the SE pin of every scan flop (the slice's
func constraints hold it at no value), so nearly every flop counts there, as it does in the slice flow's final report. The raw resets
at the top pass only a synchronizer and have no budget against a clock. The summary gives, for each clock
and group of registers (a slice instance, or ``top``), the count, the lowest, highest and mean insertion
delay of the port registers, the mean of all registers and the largest distance of a port register from
that mean.

Limits
======

- Every figure on a path through the SRAM is an estimate, because its view is typical at every corner
  (10% derate).
- Only setup and hold are judged. Recovery, removal, pulse width, slew, capacitance and fanout are left to
  sign-off at each level.
- The top's budgets count from the mean of the flat hierarchy, which includes every slice register. The
  top alone counts from the mean of its own registers, with the slices left out as macros.
- Both SPEF files come from one set of extraction rules and are read at every corner, as in the flow.
- The port registers are measured in func mode only, and not at the typical corner.

Faults
======

``make check-flat-fault`` makes each bad input with ``scripts/flat_fault.py`` from the slice's real final
files, in ``build/checks/flat_fault``, and requires the check to fail with the line named below. A run that
passes fails the target.

.. list-table:: Faults
   :header-rows: 1
   :widths: 24 42 34

   * - fault
     - how it is made
     - line required
   * - hold buffers bypassed
     - the longest chain of hold buffers (``hold*``) whose inner nets feed only the next buffer is taken out
       of the slice netlist, and in the SPEF each buffer's two nets are joined through 1 mohm where it stood;
       timed in func and shift at FF
     - ``hold wns``, and a load of the chain among the hold violators
   * - net capacitance
     - every capacitance of the net past the slice's input buffers of ``ingress_tvalid`` times 4; func at SS
     - ``FAIL: flat func slow: setup wns``
   * - late slice clock
     - every capacitance of ``clknet_0_clk`` times 20, in the SPEF of ``u_slice6`` only; func at SS
     - ``port register u_slice6/... of clk lies ... beyond the 55.6 ps window``
   * - unknown cell
     - the first hold buffer given the kit's SRAM-flavour cell, whose Liberty is not read; func at FF
     - ``module ... not found for instance`` in the flat and the slice session
   * - missing SPEF
     - the SPEF of ``u_slice5`` names a file that does not exist
     - ``FAIL: missing input: u_slice5 SPEF``
   * - cut SPEF
     - the SPEF of ``u_slice5`` ends after half of its nets, as an interrupted extraction would; func at FF
     - ``unannotated drivers in u_slice5``

The setup fault and the clock fault are specific only while the real layout has setup slack and its port
registers inside the window. The hold fault names the chain's loads in ``fault.txt`` and looks for them in
the violator lists, so it holds even where hold already fails elsewhere.

Running
=======

``make check-flat`` runs the ten sessions in about five minutes, with about 2 GB for each flat session.
``make check-flat-fault`` takes about fifteen minutes. The script alone is run as
``python3 scripts/flat_timing.py``, with ``--modes``, ``--corners``, ``--flat-only`` to leave out the
level sessions, ``--instance-spef INSTANCE=SPEF`` for a SPEF of one instance, and the input paths.

Results
=======

Development runs
----------------

The top's final files did not exist yet for these runs. The stand-in top netlist and SPEF were written
from ``build/flow/fmon_top/5_2_detail_route.odb`` of an earlier top route (25 December 2026, 23:33),
with ``write_verilog`` and ``extract_parasitics`` as in ``flow/fmon_top/finish.tcl``, into
``build/checks/flat_dev/top``. That route was made with an earlier slice view, so the figures below show
what the check reports and are no result of the design.

Run flat-dev-4, on 26 December 2026, in ``build/checks/flat_dev/run4``, read the stand-in top and the
slice's final files of 01:21 that day.

.. list-table:: flat-dev-4, flat hierarchy (ps)
   :header-rows: 1
   :widths: 12 12 19 19 19 19

   * - mode
     - corner
     - setup WNS
     - hold WNS
     - hold TNS
     - hold failing endpoints
   * - func
     - SS
     - +82.6
     - -13.7
     - -62.7
     - 14
   * - func
     - TT
     - +227.7
     - -20.7
     - -1,702.4
     - 319
   * - func
     - FF
     - +306.6
     - -30.1
     - -11,001.1
     - 918
   * - shift
     - SS
     - +6,224.1
     - -6.7
     - -22.3
     - 5
   * - shift
     - TT
     - +6,449.8
     - -17.3
     - -163.5
     - 23
   * - shift
     - FF
     - +6,553.5
     - -25.4
     - -740.5
     - 59

The worst setup path at SS runs from ``ingress0_tvalid`` to the clock gate of the ingress register of
``u_slice0``. The worst hold misses at FF are ingress bits of ``u_slice6``, whose port registers are
clocked 37.2 ps after the flat mean, with min input delay 0 counted from that mean:

::

   func fast hold -30.1 ps: ingress6_tdata[225] -> u_slice6/u_ingress.u_stage1.q[225]$_DFF_P_/D
   func slow hold -13.7 ps: ingress5_tvalid -> u_slice5/u_ingress.beat_last$_SDFF_PP0_/D

.. list-table:: flat-dev-4, port registers of ``clk`` in the flat hierarchy (ps, 877 in each slice)
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - instance
     - SS min
     - SS max
     - SS farthest
     - FF min
     - FF max
     - FF farthest
   * - ``u_slice0``
     - 624.6
     - 653.4
     - 31.2
     - 400.8
     - 421.3
     - 21.1
   * - ``u_slice1``
     - 632.1
     - 661.0
     - 23.6
     - 401.2
     - 421.7
     - 20.7
   * - ``u_slice2``
     - 627.3
     - 656.2
     - 28.4
     - 400.2
     - 420.7
     - 21.7
   * - ``u_slice3``
     - 625.3
     - 654.2
     - 30.4
     - 400.6
     - 421.2
     - 21.2
   * - ``u_slice4``
     - 627.4
     - 656.2
     - 28.3
     - 398.3
     - 418.8
     - 23.6
   * - ``u_slice5``
     - 661.6
     - 690.4
     - 34.7
     - 427.1
     - 447.6
     - 25.7
   * - ``u_slice6``
     - 680.2
     - 709.0
     - 53.2
     - 438.6
     - 459.1
     - 37.2
   * - ``u_slice7``
     - 652.1
     - 680.9
     - 25.2
     - 421.8
     - 442.3
     - 20.5

The mean of all ``clk`` registers was 655.7 ps at SS and 421.9 ps at FF. The 59 port registers of ``hclk``
lay from 97.4 to 101.2 ps at SS (farthest 2.4 ps from the mean) and from 54.6 to 59.1 ps at FF. The slice
alone had 4,758 port registers from 270.9 to 307.4 ps at SS (mean 284.3 ps, farthest 23.1 ps) and from
153.0 to 179.3 ps at FF (farthest 16.9 ps). The stand-in top alone had four port registers of ``clk``
within 3.6 ps of its mean.

Run fault-dev-5, on 26 December 2026, in ``build/checks/flat_dev/fault5``, made every fault from the
same slice files with the stand-in top.

.. list-table:: fault-dev-5
   :header-rows: 1
   :widths: 22 78

   * - fault
     - result
   * - hold buffers bypassed
     - chain ``hold9641``, ``hold5776``, ``hold5690``, ``hold5777`` taken out. Func at FF: 934 failing hold
       endpoints against 918, and the chain's load ``u_delay_line.g_stage[2].u_register.q[32]$_DFF_P_/SI``
       at -18.5 ps in every slice
   * - net capacitance
     - ``net3761`` (15.1 fF) times 4. Setup WNS at SS -105.7 ps against +82.6 ps, 14 failing endpoints,
       worst at the clock gate of the ingress register of ``u_slice0``
   * - late slice clock
     - a port register of ``u_slice6`` 95.1 ps from the mean at SS; hold at SS fell to -64.7 ps
   * - unknown cell
     - ``hold5052`` as ``BUFx2_ASAP7_75t_SRAM``: ``Warning 199`` and ``Error: 1570 No network has been
       linked`` in the flat and the slice session
   * - missing SPEF
     - ``FAIL: missing input: u_slice5 SPEF``, no session started
   * - cut SPEF
     - 13,592 of 27,185 nets kept: 12,660 unannotated drivers in ``u_slice5`` and 933 partially annotated
       drivers of the top (``clk_slice_5/Y`` first)

Every fault failed with its line, and the target passed.

Final files
-----------

Run flat-1, on 26 December 2026 at 04:49, read the final files of slice-route-7 and top-route-2 in
``build/checks/flat``. The check fails with nine problems:

.. list-table:: flat-1, flat hierarchy (ps)
   :header-rows: 1
   :widths: 12 12 19 19 19 19

   * - mode
     - corner
     - setup WNS
     - hold WNS
     - hold TNS
     - hold failing endpoints
   * - func
     - SS
     - +63.1
     - -44.4
     - -453.3
     - 29
   * - func
     - TT
     - +216.1
     - -47.8
     - -3,989.4
     - 385
   * - func
     - FF
     - +293.5
     - -54.0
     - -13,946.3
     - 985
   * - shift
     - SS
     - +6,229.6
     - -44.4
     - -447.1
     - 27
   * - shift
     - TT
     - +6,454.1
     - -47.8
     - -1,109.2
     - 78
   * - shift
     - FF
     - +6,559.0
     - -54.0
     - -2,803.5
     - 141

The worst hold paths run from the link registers to the counters (``u_link5/event_pulse[6]`` to
``u_counters5.event_q[6]``, -54.0 ps at FF), the same paths and figures as the top's own extracted report.
Of the 985 failing endpoints at FF, 849 are ingress registers of slices 2, 6 and 7, which are clocked
late, and 58 are the counters' event and expiry registers.
The port registers of ``u_slice2`` lie 90.2 ps after the mean of all registers at SS and 66.8 ps at FF, and
those of ``u_slice3`` 56.6 ps before it at SS, beyond the 55.6 ps window. Both misses come from the top's
clock chains, which moved when they were routed (*fmon_top routing runs*, route 2). Inside each slice the
port registers lie within 28.8 ps of each other, as in the slice alone.

Run flat-fault-1, the same day at 05:45, ran ``make check-flat-fault`` on the same final files, and the
target passed: every fault failed with its own line. With the longest hold-buffer chain bypassed the
chain's loads joined the hold violators (1,001 failing endpoints at FF against 985). With the
``ingress_tvalid`` net loaded four times, setup fell to -125.2 ps at SS. With the clock root of
``u_slice6`` loaded twenty times, a port register of ``u_slice6`` lay 81.4 ps from the mean. The cell of no
library failed the link in the flat and the slice sessions, the missing SPEF stopped the run before any
session, and the SPEF cut in half left 12,660 drivers of ``u_slice5`` unannotated. Because the final files
already fail hold and the window, the hold and clock faults are judged by their own endpoints and
instance, not by the verdict alone.

Run flat-2, on 26 December 2026 at 11:40, read the final files of slice-route-8 and top-route-3 in
``build/checks/flat`` and fails with five problems, all on hold. Setup passes in both modes at every
corner, and every slice's port registers lie within 42.0 ps of the mean at SS (slice 4), inside the window
of 55.6 ps, which flat-1 missed at slice 2.

.. list-table:: flat-2, flat hierarchy (ps)
   :header-rows: 1
   :widths: 12 12 19 19 19 19

   * - mode
     - corner
     - setup WNS
     - hold WNS
     - hold TNS
     - hold failing endpoints
   * - func
     - SS
     - +109.6
     - +5.7
     - 0.0
     - 0
   * - func
     - TT
     - +241.8
     - -11.3
     - -1,353.6
     - 235
   * - func
     - FF
     - +310.2
     - -22.7
     - -6,681.1
     - 644
   * - shift
     - SS
     - +5,603.7
     - -6.5
     - -11.0
     - 4
   * - shift
     - TT
     - +5,977.1
     - -13.3
     - -1,398.5
     - 239
   * - shift
     - FF
     - +6,169.5
     - -22.7
     - -6,758.1
     - 648

The worst func hold endpoints are slice 5's ingress registers, whose clock arrives 18.5 ps after the
hierarchy's mean at FF while the top's sign-off, which reads the slice through its view, passes. In shift
mode the four misses at SS are at counter flops' SE pins, now that the scan enable is timed there.

Run flat-3, on 26 December 2026 at 18:20, read the final files of slice-route-8 and top-route-4, whose
chains were set again on the extracted routes. It fails with six problems, all on hold and all within
4.0 ps. Setup passes everywhere, and every slice's port registers lie within 28.0 ps of the mean of all
registers at SS (slice 1) and 18.2 ps at FF, inside the window of 55.6 ps.

.. list-table:: flat-3, flat hierarchy (ps)
   :header-rows: 1
   :widths: 12 12 19 19 19 19

   * - mode
     - corner
     - setup WNS
     - hold WNS
     - hold TNS
     - hold failing endpoints
   * - func
     - SS
     - +109.6
     - -4.0
     - -6.2
     - 3
   * - func
     - TT
     - +247.7
     - -0.1
     - -0.1
     - 1
   * - func
     - FF
     - +317.7
     - -3.1
     - -118.1
     - 113
   * - shift
     - SS
     - +5,616.7
     - -4.0
     - -6.2
     - 3
   * - shift
     - TT
     - +5,974.1
     - -0.1
     - -0.1
     - 1
   * - shift
     - FF
     - +6,159.5
     - -3.1
     - -118.1
     - 113

At FF the misses are ingress registers of slice 7, whose flops lie 5.5 ps after the north region's at FF
and 6.8 ps after the mean of all registers. At SS and TT they are three event bits from slice 4 into link
4's registers (``u_slice4/u_decision.event_packet`` to ``u_link4/event_pulse[0]``, -4.0 ps at SS). That
path's launch and capture share the trunk only down to ``clk_trunk_4``, and below it the slice's chain and
tree (445 ps early at SS) and the link's chain (528 ps late) lose 33.5 ps of pessimism that the common
path does not give back. The top's own sign-off reads the same path through the slice's view at +17.8 ps,
because the view's arcs and checks carry none of the slice's derates (*fmon_top routing runs*, route 4).
The shift-mode misses of flat-2 at the counters' SE pins are gone, since the flat mean and the top's mean
now lie within 9 ps.

Run flat-4, on 26 December 2026 at 23:10, read the final files of slice-route-8 and top-route-5, whose
hold fix and final flavour swaps time the slices with the views derated as flat timing reads them
(*fmon_top routing runs*, route 5). It passes: no setup or hold miss in either mode at any corner, and
every slice's port registers lie within 27.8 ps of the mean of all registers at SS (slice 1) and 18.4 ps
at FF.

.. list-table:: flat-4, flat hierarchy (ps)
   :header-rows: 1
   :widths: 12 12 19 19 19 19

   * - mode
     - corner
     - setup WNS
     - hold WNS
     - hold TNS
     - hold failing endpoints
   * - func
     - SS
     - +97.9
     - +11.9
     - 0.0
     - 0
   * - func
     - TT
     - +244.6
     - +11.7
     - 0.0
     - 0
   * - func
     - FF
     - +317.6
     - +3.6
     - 0.0
     - 0
   * - shift
     - SS
     - +5,598.7
     - +8.8
     - 0.0
     - 0
   * - shift
     - TT
     - +5,960.2
     - +6.1
     - 0.0
     - 0
   * - shift
     - FF
     - +6,145.4
     - +3.6
     - 0.0
     - 0

The worst hold path at FF is now inside the top (``u_link5/event_pulse[10]`` to
``u_counters5.event_q[10]``, +3.6 ps), the path and figure of the top's own sign-off. The paths across
the slices' edges that failed in flat-3 pass: ``ingress1_tlast`` into slice 1 at +12.1 ps and
``u_slice4/u_decision.event_evict`` into link 4 at +11.9 ps at SS, and ``u_slice4/u_decision.event_packet``
into link 4 at +21.3 ps (-4.0 ps in flat-3). Setup at SS fell from +109.6 to +97.9 ps, on
``ingress7_tvalid`` into slice 7, which carries hold buffers of the new fix.

Run flat-eco-1, on 27 December 2026 at 00:35 (``make check-flat-eco``), read the final files of the
retransmission revision: slice-eco-2 and the top of top-route-5 copied around it. It passes in both modes
at every corner: setup +100.0 ps at SS, hold +3.6 ps at FF, +11.7 ps at TT and +12.5 ps at SS in func, and
+3.6, +5.0 and +11.2 ps in shift. Every slice's port registers lie within 27.3 ps of the mean of all
registers at SS (slice 1), inside the window of 55.6 ps.

Release 1.0 (run release-1, on 27 December 2026 at 15:46 and 16:57) ran both checks on the databases of
the clean build clean-3, whose top was placed and routed again after top-route-5. Both pass in both modes
at every corner.

.. list-table:: release-1, flat hierarchy (ps)
   :header-rows: 1
   :widths: 36 32 32

   * - check
     - base (``make check-flat``)
     - retransmission (``make check-flat-eco``)
   * - setup in func at SS, TT, FF
     - +101.1, +244.6, +318.1
     - +98.0, +244.2, +317.4
   * - hold in func at SS, TT, FF
     - +14.5, +8.4, +3.9
     - +14.5, +8.4, +3.9
   * - hold in shift at SS, TT, FF
     - +14.5, +8.4, +2.5
     - +13.4, +8.4, +2.2
   * - farthest slice's port registers from the mean at SS
     - 20.4 (slice 4)
     - 20.4 (slice 4)

The worst setup path at SS runs from ``ingress4_tvalid`` into slice 4 in both. The base check's fault run
ran in the same make and each of its cases failed as it must.

Run flat-5, on 28 December 2026 at 16:48 (``make check-flat``, in the same make as the other own scripts) and
17:05 (``make check-flat-eco``), read the final files of top-clock-4, the top with the tree symmetric along
the stack, whose hold fix and final flavour step time the slices with their views corrected pin by pin to
flat timing (*fmon_top clock distribution runs*, run top-clock-4), with slice-route-8's files and, for the
retransmission revision, slice-eco-2's. Both pass in both modes at every corner.

.. list-table:: flat-5, flat hierarchy (ps)
   :header-rows: 1
   :widths: 36 32 32

   * - check
     - base (``make check-flat``)
     - retransmission (``make check-flat-eco``)
   * - setup in func at SS, TT, FF
     - +79.4, +218.4, +301.0
     - +82.4, +218.6, +301.6
   * - hold in func at SS, TT, FF
     - +28.3, +14.9, +6.2
     - +28.3, +14.8, +5.6
   * - hold in shift at SS, TT, FF
     - +28.3, +14.9, +6.2
     - +28.3, +14.8, +5.6
   * - farthest slice's port registers from the mean at SS
     - 15.8 (slice 2)
     - 15.8 (slice 2)

The worst setup path at SS is now the scan input ``scan_in[4]`` into slice 0's ``u_decision.event_packet``
(SI), which func mode times as well, and the worst hold path at FF lies inside each slice (a flow table
write-data register into its SRAM, +6.2 ps), not across a slice's edge. The base check's fault run ran in
the same make and each of its cases failed as it must.

Run flat-6, on 30 December 2026 at 02:41 (``make check-flat``, in the same make as the other own scripts,
clean build clean-5) and 04:45 (``make check-flat-eco``, same make), read the final files of clean-5's top, laid
out from the RTL with the STATUS[1] change in the configuration crossing by the same flow as top-clock-4,
with the slice's files of the same build (every figure equal to slice-route-8's) and, for the
retransmission revision, its ECO slice (every figure equal to slice-eco-2's). Both pass in both modes at
every corner.

.. list-table:: flat-6, flat hierarchy (ps)
   :header-rows: 1
   :widths: 36 32 32

   * - check
     - base (``make check-flat``)
     - retransmission (``make check-flat-eco``)
   * - setup in func at SS, TT, FF
     - +123.7, +255.0, +331.1
     - +121.5, +255.2, +330.9
   * - hold in func at SS, TT, FF
     - +27.6, +14.9, +6.2
     - +27.6, +14.8, +5.6
   * - hold in shift at SS, TT, FF
     - +27.6, +14.9, +6.2
     - +27.6, +14.8, +5.6
   * - farthest slice's port registers from the mean at SS
     - 15.6 (slice 1)
     - 15.6 (slice 1)

The worst setup path at SS is the scan input ``scan_in[6]`` into slice 0's delay line (SI), which func
mode times as well, 44.3 ps better than flat-5's worst; the worst hold path at FF lies inside each slice,
as in flat-5 (a flow-table write-data register into its SRAM, +6.2 ps). The base check's fault run ran in
the same make and each of its cases failed as it must.

Run flat-7, on 30 December 2026 at 14:54 (``make check-flat``, in the same make as the other own scripts,
run top-bound-1) and 17:02 (``make check-flat-eco``, same make), read the final files of top-bound-1's top:
clean-5's top with the flavours of 27 clock cells set again on the final routes against the
specification's clock bound (the chains' cells and the slices' leaf buffers; no wire and no data cell
changed), with clean-5's slice files and, for the retransmission revision, its ECO slice. Both pass in both
modes at every corner.

.. list-table:: flat-7, flat hierarchy (ps)
   :header-rows: 1
   :widths: 36 32 32

   * - check
     - base (``make check-flat``)
     - retransmission (``make check-flat-eco``)
   * - setup in func at SS, TT, FF
     - +121.8, +255.7, +330.9
     - +122.9, +257.0, +330.5
   * - hold in func at SS, TT, FF
     - +27.6, +14.9, +6.2
     - +27.6, +14.8, +5.6
   * - hold in shift at SS, TT, FF
     - +27.6, +14.9, +6.2
     - +27.6, +14.8, +5.6
   * - farthest slice's port registers from the mean at SS
     - 15.5 (slice 1)
     - 15.0 (slice 1)

The worst setup path at SS is again the scan input ``scan_in[6]`` into slice 0's delay line (SI), 1.9 ps
less than in flat-6, since the slices' leaf buffers now run earlier; the worst hold path at FF lies inside
each slice, as in flat-6 (a flow-table write-data register into its SRAM, +6.2 ps). The base check's fault
run ran in the same make and each of its cases failed as it must.
