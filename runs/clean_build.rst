====================================
Clean builds (make signoff)
====================================

``make signoff`` builds both revisions of both levels from the committed files and signs each off. A clean
build is one in a fresh clone with no ``build/`` folder, so that every stage runs. This record holds the
attempts made so far.

Attempt 1 (clean-1)
===================

``make signoff SIGNOFF_FLAGS=--record``, started on 26 December 2026 at 22:27:12 UTC in a fresh clone of
commit af8fd87 (flow of top-route-5), with an empty ``build/``. Two earlier
starts the same evening (at dbb26a9 and cfbce59) were stopped after 51 and 20 minutes, because the flow
changed under them: the top's hold fix took the slice derates, and a trial of the new slew stage (on
route 5) stopped on a resized register, which the start at cfbce59 would have met too.

What it showed, stage by stage, against the development build:

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - stage
     - time (UTC)
     - result
   * - slice synthesis to GDS
     - 22:27 to 23:25
     - databases of every stage, the final netlist and DEF identical to slice-route-8's; the SPEF and
       the GDS differ only in their date stamps; the three Liberty views and the abstract identical
   * - fmon_slice sign-off (``--record``, 4 jobs)
     - 23:25 to 23:38
     - SIGNOFF PASS, 28 passed; every figure equal to slice-route-8's (setup +140.21 ps, hold +6.185 ps,
       79.478 mW, die 12,448 um2)
   * - top synthesis to global placement
     - 23:25 to 23:31
     - databases identical to the development build's
   * - top detailed placement
     - 23:31 to 23:32
     - differs: ``optimize_mirroring`` mirrored 11,660 instances, against 11,659 in the development build
       and in a second run of the stage from the same global placement at the same 8 threads (a
       scratch folder, 23:33), so the stage is not repeatable and the clean top is its own layout from here
   * - top clock tree, global route
     - 23:32 to 23:55
     - ran; not compared, since the placement differed
   * - retransmission ECO (2 threads)
     - from 23:38
     - synthesis of the patched RTL done (23:39); stopped in the base's elaboration, before the cones

It was stopped at about 00:23, during the top's first detailed route, so that the session's work could land in
time: at the stage times of top-route-5 the top would have reached sign-off at about 03:10 and both tops'
sign-off runs, which take 65 to 75 minutes side by side, would have ended after 04:15. No verdict of the
top or of the retransmission revision came from it.

The CI trial of af8fd87 the same evening stopped in the top's synthesis: under CI's job server the kit
flow's make ran two of its Yosys steps at once, which raced on their memory list (``mem.json``,
``JSONDecodeError`` in ``mem_dump.py``). Every call of the kit flow's make now runs with one job; the CI
trial of f9bd51d passed in 14.1 minutes.

Attempt 2 (clean-2)
===================

``make release SIGNOFF_FLAGS=--record`` (make signoff, then make handoff and the release runs), started on
27 December 2026 at 02:41:25 UTC in a fresh clone of commit 2d2a0da with an empty ``build/``, on a machine
with nothing else running but the trials named here. Two commits were taken into the clone by fast-forward
while it ran, each before any stage that reads the files it changed:

- 65ea61e (03:06 UTC, while the slice was in detailed routing): the top flow without
  ``optimize_mirroring`` (design review, C9). It changes flow/fmon_top/detail_place.tcl and cts.tcl and a
  document, which no slice stage reads; the top's first stage began at 03:47.
- c92ac52 (04:07 UTC): the ECO flow's base elaboration makes its own log folder. In the clean build make
  ran that step before any other step of the ECO had made the folder, so the shell could not open its
  log and the retransmission phase stopped (``2_base.log: No such file or directory``); make signoff went
  on with the other phases, as it is written to. The ECO and its runs were then started by hand in the
  same clone with the commands of that phase (``make -j1 slice-eco``, then ``signoff run
  signoff/fmon_slice_eco.toml -j 4 --record``; for the top ``make -j1 top-eco-gds``, its run and ``make
  -j1 check-flat-eco``).

What it gave, stage by stage (times in UTC, figures from each stage's log):

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - stage
     - time
     - result
   * - slice synthesis to GDS
     - 02:41 to 03:46
     - final database, netlist and DEF identical to slice-route-8's (third time)
   * - fmon_slice sign-off (``--record``, 4 jobs)
     - 03:46 to 04:00
     - SIGNOFF PASS, 28 passed; figures equal to slice-route-8's (setup +140.21 ps, hold +6.185 ps,
       79.478 mW), so its row of runs/signoff.csv is unchanged
   * - top synthesis to global placement
     - 03:47 to 03:51
     - identical to the development build's
   * - top detailed placement and tree, without ``optimize_mirroring``
     - 03:51 to 04:04
     - both databases identical to those of three trial runs of the same stages from top-route-5's
       global placement (two at 3 threads, one at 8): four runs alike. Tree stage: setup +27.0 ps,
       hold +5.0 ps
   * - top global route
     - to 04:17
     - setup +126.0 ps, hold +0.8 ps (development build, top-route-5: +124.0 and -3.0)
   * - top detailed route
     - to 05:06
     - 0 markers after the last pass
   * - clock fix, two rounds on the extracted routes
     - to 06:22
     - round 1: 16 chains changed, 96 cells added, 112 nets routed again; round 2: 10 chains changed,
       36 cells, 46 nets; 0 markers
   * - hold fix (slice views derated)
     - to 07:17
     - 6,190 hold buffers, 11,441 nets routed again, 0 markers
   * - slew fix
     - to 07:56
     - 6 buffers added and 1 cell resized, 11 and 2 nets routed again, 0 markers
   * - final flavour swaps, reports, GDS
     - to 08:03
     - 25 chain cells swapped; final report: setup +126.6 ps at SS, hold +3.9 ps at FF and +14.5 ps at
       SS in func, +0.9 ps at FF in shift; hclk setup +727.9 ps
   * - retransmission ECO on the slice (2 threads, by hand after c92ac52)
     - 04:07 to 05:30
     - final database and netlist identical to slice-eco-2's
   * - fmon_slice_eco sign-off (``--record``, 4 jobs)
     - to 05:45
     - SIGNOFF OPEN, 28 passed, open: equiv (the pending tool row, tried again with signoff 1.6d: still
       undecided)

@@CLEAN2TOP@@

The top's clock distribution in this build, from its final report against the north region's flops:
slices -4.9 to +6.2 ps at FF and -5.0 to +6.4 ps at SS (top-route-5: -11.5 to +5.8 and -8.3 to +18.5 by
the same report). SS is now within the specification's 10 ps; FF misses its 5 ps by 1.2 ps at slice 4.
The final report does not print the links' registers, which were not measured on this build.

What remains
============

A clean ``make signoff`` needs about five hours on this machine at 8 threads when nothing else runs: the
slice about one hour, the top about three (its clock fix, hold fix and slew fix each end in a detailed
route of the whole die of about 30 minutes), and the sign-off runs of both tops about one hour side by
side. It is to be started at the beginning of a session with the machine to itself. Because the top's
detailed placement is not repeatable (design review, C9), that build's top is a layout of its own and is
judged by its own sign-off runs, not by top-route-5's.
