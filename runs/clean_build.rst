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

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - run or check (on the base databases)
     - time
     - result
   * - fmon_top sign-off (``--record``, 8 jobs)
     - 08:03 to 08:50
     - SIGNOFF PASS, 29 passed: setup +126.6 ps at SS; hold +0.9 ps at FF in shift (``scan_enable`` to
       ``u_counters0.ring_q[0][173]``/SE), +3.9 ps at FF in func; output hold +42.8 ps; IR drop VDD 0.80%,
       VSS 0.75%; 653.05 mW; 37,199 cells, 4,947.3 um2; 0 router markers; mutants 27 of 30 and 19 of 20
   * - own checks (make signoff-checks)
     - 08:04 to 08:50
     - floorplan, four-state reset and its fault run, scan shift (8 chains of 4,758 flops; 11 chains of
       44,099) and its fault run, cell mix (slice 8.6% SLVT and 52.1%; top 7.0% of 37,199, 8.3% of
       234,159) and its fault run, flat timing: PASS (setup +101.1 ps at SS; hold +3.9 ps at FF, +8.4 at
       TT, +14.5 at SS in func, +2.5 at FF in shift; port registers at most 20.4 ps from the mean, window
       55.6 ps). The flat check's fault run failed in its third case, see below
   * - make signoff's verdicts
     - 08:50:25
     - fmon_slice PASS, fmon_top PASS, fmon_slice_eco OPEN, fmon_top_eco still running (started by hand),
       own checks failed (check-flat-fault), retransmission checks not run by this make

The flat check's fault run makes four faulty copies of the slice's files, each of which must fail flat
timing with its own line. The third loads the clock root net of ``u_slice6`` 20 times, so that its port
registers leave the 5% window. On clean-2's top that moved them to 52.6 ps from the mean of all
registers, inside the 55.6 ps window (top-route-5's less even distribution had put them outside), so the
faulty run failed on hold (-10.9 ps) and not on the window, and the case failed as it is written to. The
case now loads the root 40 times (commit 57f54cc), and the whole fault run was rerun on the clean-2 build
after make signoff: it passed (08:51 to 09:05 UTC; the late-clock case's faulty run put u_slice6's port registers 91.2 ps from the mean, beyond the 55.6 ps window, and every other case failed with its own line as before).

make release was stopped at 08:50:35, after make signoff's verdicts and in the first step of make
handoff, because the hand-off and the four release runs would have ended after this session's landing
time; none of them gave a result. The retransmission top (``make -j1 top-eco-gds``, then its run at 4 jobs, by hand from 08:03) had passed every check that it had finished by 09:08 (frozen 22 of 22 with no change against clean-2's top, slack, ir, lvs, routing, gatesim and the rest) and was still in its levels, mutants and DRC checks when the session landed; it was stopped then, with no verdict, and ``make -j1 check-flat-eco`` did not run.

The top's clock distribution in this build, from its final report against the north region's flops:
slices -4.9 to +6.2 ps at FF and -5.0 to +6.4 ps at SS (top-route-5: -11.5 to +5.8 and -8.3 to +18.5 by
the same report). SS is now within the specification's 10 ps; FF misses its 5 ps by 1.2 ps at slice 4.
The final report does not print the links' registers, which were not measured on this build.

What remains
============

A clean ``make release`` with nothing taken in while it runs: it rebuilds everything (about six hours
here, clean-2 took 6 h 9 min to the end of make signoff), then writes both hand-off sets and runs the
release bars. Both levels of the base revision are expected to come out as in clean-2, since every stage
of the slice and the top's stages through the tree repeat exactly; whether the top's later stages repeat
is what that run shows (design review, C9).
