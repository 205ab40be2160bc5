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
slices -4.8 to +6.3 ps at FF and -5.0 to +6.4 ps at SS (top-route-5: -11.5 to +5.8 and -8.3 to +18.5 by
the same report). SS is now within the specification's 10 ps; FF misses its 5 ps by 1.3 ps at slice 4. (Earlier versions of this record gave -4.9 to +6.2 ps at FF,
taken as differences of the report's rounded columns; the report prints -4.8 and +6.3.)
The final report does not print the links' registers, which were not measured on this build.

Attempt 3 (clean-3)
===================

``make signoff SIGNOFF_FLAGS=--record``, started on 27 December 2026 at 09:27:52 UTC in a fresh clone of
commit 0965f7d with an empty ``build/``. Nothing was taken into the clone while it ran. Beside it, on the
same clone's finished databases and in folders of their own, two release runs of the slices were started
by hand (below); they change no file that make reads.

Every database was compared with clean-2's by its checksum as it was written (``md5sum`` of the ``.odb``
files; the GDS files differ in their date stamps only).

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - stage
     - time (UTC)
     - result
   * - slice synthesis to GDS
     - 09:28 to 10:25
     - every stage's database identical to clean-2's, hence to slice-route-8's (fourth time)
   * - fmon_slice sign-off (``--record``, 4 jobs)
     - 10:25 to 10:37
     - SIGNOFF PASS, 28 passed; runs/signoff.csv unchanged by the record (figures equal)
   * - top synthesis to global route
     - 10:25 to 10:52
     - every database identical to clean-2's: synthesis, floorplan, grid, scan, global and detailed
       placement, tree (``4_1_cts`` 70efd4a3, as in four earlier runs) and global route
   * - top detailed route
     - to 11:36
     - identical to clean-2's
   * - clock fix, round 1
     - to 12:14
     - identical to clean-2's
   * - clock fix, round 2
     - to 12:53
     - identical to clean-2's
   * - hold fix (slice views derated)
     - to 13:50
     - identical to clean-2's (6,190 hold buffers)
   * - slew fix
     - to 14:26
     - identical to clean-2's
   * - final flavour swaps, reports, GDS
     - to 14:32
     - final database, netlist and DEF identical to clean-2's; the SPEF differs in its date line only.
       Final report as clean-2's: setup +126.6 ps at SS, hold +3.9 ps at FF and +14.5 ps at SS in func,
       hclk setup +727.9 ps
   * - retransmission ECO on the slice (2 threads)
     - 10:37 to 11:51
     - final database and netlist identical to clean-2's and slice-eco-2's
   * - fmon_slice_eco sign-off (``--record``, 4 jobs)
     - 11:51 to 12:07
     - SIGNOFF OPEN, 28 passed; open: equiv, the pending tool row (30 of 4,758 registers' next states
       undecided, u_hash.lookup_set among them; signoff 1.6d)

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - run or check
     - time (UTC)
     - result
   * - release_fmon_slice (``signoff run signoff/fmon_slice.toml --release -j 3``, by hand in its own
       folder, on clean-3's slice)
     - 11:06 to 11:23
     - SIGNOFF PASS, 29 passed
   * - release_fmon_slice_eco (the same for the retransmission slice)
     - 12:09 to 12:28
     - SIGNOFF FAIL, 29 passed, failed: equiv. Nothing may be open in a release run, so the tool row fails
       here by rule; this is the listed miss of the retransmission revision
   * - fmon_top sign-off (``--record``, 8 jobs)
     - 14:32 to 15:07
     - SIGNOFF PASS, 29 passed; every figure equal to clean-2's (setup +126.6 ps at SS; hold +0.9 ps at FF
       in shift, +3.9 ps at FF in func; IR drop 0.80%; 653.05 mW; 37,199 cells, 4,947.3 um2; 0 router
       markers), so runs/signoff.csv is unchanged by the record
   * - own checks (make signoff-checks)
     - 14:32 to 14:58
     - all passed: floorplan, four-state reset, scan shift (8 chains of 4,758 flops; 11 chains of 44,099),
       cell mix (slice 8.6% SLVT and 52.1%; top 7.0%, 8.3% of 234,159), flat timing (setup +101.1 ps at
       SS; hold +3.9 ps at FF, +14.5 at SS in func, +2.5 at FF in shift; port registers at most 20.4 ps
       from the mean, window 55.6 ps), and the fault run of each; the flat fault run's late-clock case
       failed as it must (u_slice6's port registers 91.2 ps from the mean)
   * - retransmission top (``make -j1 top-eco-gds``, then fmon_top_eco at 4 jobs)
     - from 14:32
     - GDS written at 14:32. By 15:17 its run had passed 27 checks (frozen, equiv, slack, ir, lvs,
       routing, gatesim among them, none failed) and was in its levels, mutants and DRC checks; it was
       stopped with the landing of this work, with no verdict, and ``make -j1 check-flat-eco`` had not
       started

make signoff had not printed its verdicts when it was stopped. The base revision's part of it ended at
15:07:35, 5 h 40 min after the start: both levels SIGNOFF PASS and every own script passed.

After clean-3: release 1.0
==========================

The retransmission top's run and flat timing on a clean build, and the release: ``make release`` (make
signoff, then make handoff and the four release runs) takes about eight hours from an empty ``build/``,
longer than one working session. Since the flow repeats exactly, the clone of clean-3 holds the databases
that make would build; ``make release SIGNOFF_FLAGS=--record`` in it finds every stage current, so it
runs the four sign-off runs, the own scripts, both hand-off sets and the release runs on clean-3's build,
about three hours. ``make handoff-base`` was run on clean-2's identical build (27 December 2026, 09:40 to
09:47 UTC) and wrote its 36 files and manifest.

That make was run next, in clean-3's clone from 15:31 UTC the same day, and is release 1.0 (run release-1,
*Releases (make release)*, Release 1.0). It found every stage current, ran no flow stage again, and took 2 h 56 min in
all. In it the retransmission top's run gave SIGNOFF OPEN (29 passed, levels open for the ECO slice's tool
row) and ``make check-flat-eco`` passed, so clean-3's databases now have every verdict of make signoff.

Attempt 4 (clean-4)
===================

``make signoff SIGNOFF_FLAGS=--record``, started on 28 December 2026 at 19:53:06 UTC in a fresh clone of
commit f5f2590 (the flow of 0fde0a6, which built top-clock-4) with an empty ``build/``, 8 threads for the
base flows and 2 for the ECO as pinned. Nothing was taken into the clone while it ran.

The clone stood in a folder with no copy of the locked limits beside it, so the two slice-level runs that
make signoff started (fmon_slice at 20:38, fmon_slice_eco at 21:52) could not compare the lock and gave
``N/A lock``. The limits were put beside the clone at 22:16, before any top run began; both slice runs
were then run again by hand in the same clone, without ``--record`` and each in its own folder
(``signoff run signoff/LEVEL.toml -j 3 --out build/signoff/lock_LEVEL``), on the same databases, and
those verdicts are the ones given here. The top's two runs compared the lock inside make signoff.

Every database was compared with the development build's, in which top-clock-4 was made. The slice's and
the ECO slice's ``.odb`` files are identical byte for byte. From the top's global route on, the ``.odb``
files differ in their bytes, but what they hold does not: the global route's DEF and route guides
(written from both databases with ``write_def`` and ``write_guides``), the clock nets' parasitics before
the chain stage, the detailed route's netlist and parasitics, and the final netlist, DEF and parasitics
(SPEF after its date lines) are identical to top-clock-4's, and every stage log prints the same figures.
So clean-4 is top-clock-4 built again from the committed files, and figures first measured on
top-clock-4 are clean-4's as well.

.. list-table:: Stages of clean-4 (UTC, from each stage's log)
   :header-rows: 1
   :widths: 34 18 48

   * - stage
     - time
     - result
   * - slice synthesis to GDS
     - 19:53 to 20:38 (45 min; detailed route 33 min)
     - every database identical to slice-route-8's (fifth time)
   * - fmon_slice sign-off (``--record``, 4 jobs, inside make)
     - 20:38 to 20:50
     - SIGNOFF PASS, 27 passed; lock not compared (above); runs/signoff.csv unchanged by the record
   * - fmon_slice sign-off again, lock beside the clone (3 jobs, by hand)
     - 22:16 to 22:28
     - SIGNOFF PASS, 29 passed (lock and record among them)
   * - slice views, top synthesis to detailed placement
     - 20:38 to 20:45
     - identical to top-clock-4's
   * - top tree and shift-mode hold repair
     - to 20:50
     - identical to top-clock-4's
   * - top global route
     - to 21:05 (15 min)
     - same layout as top-clock-4's (DEF and guides)
   * - clock nets routed alone, extraction, chain stage
     - to 21:17 (12 min)
     - same parasitics and report as top-clock-4's
   * - top detailed route
     - to 21:56 (38 min)
     - 0 markers; netlist and parasitics identical to top-clock-4's
   * - extraction, netlist, calibration of the slice views at both corners
     - to 22:00 (4 min)
     -
   * - hold fix
     - to 22:32 (32 min)
     - as in top-clock-4: chains set again on the full route, 337 hold buffers, 675 nets routed again,
       0 markers
   * - slew fix
     - to 23:00 (28 min)
     - as in top-clock-4: 4 buffers added, 1 cell resized, 8 nets routed again
   * - finish, calibration, final flavour swaps, reports, GDS
     - to 23:08 (8 min)
     - final netlist, DEF and parasitics identical to top-clock-4's: setup +113.0 ps at SS, hold +9.8 ps
       at FF in both modes, hclk setup +731.7 ps
   * - retransmission ECO on the slice (2 threads)
     - 20:50 to 21:52 (62 min)
     - final database and netlist identical to slice-eco-2's (release 1.0's)
   * - fmon_slice_eco sign-off (``--record``, 4 jobs, inside make)
     - 21:52 to 22:02
     - SIGNOFF OPEN, 27 passed, open: equiv; lock not compared (above)
   * - fmon_slice_eco sign-off again, lock beside the clone (3 jobs, by hand)
     - 22:16 to 22:28
     - SIGNOFF OPEN, 29 passed, open: equiv (the pending tool row: 30 of 4,758 registers' next states
       undecided, signoff 1.6d)

.. list-table:: Runs and checks on clean-4's databases (UTC)
   :header-rows: 1
   :widths: 34 18 48

   * - run or check
     - time
     - result
   * - fmon_top sign-off (``--record``, 8 jobs)
     - 23:08 to 23:43 (34 min)
     - SIGNOFF PASS, 29 passed, lock among them; every figure equal to top-clock-4's (setup +112.9 ps at
       SS, hold +9.8 ps at FF, 651.78 mW, 33,500 cells of its own at 4,662.8 um2, 0 router markers),
       so runs/signoff.csv is unchanged by the record
   * - own checks (make signoff-checks)
     - 23:08 to 23:33 (24 min)
     - all passed: floorplan, four-state reset, scan shift (8 chains of 4,758 flops; 11 chains of
       44,099), cell mix, flat timing (setup +79.4 ps at SS; hold +6.2 ps at FF, +14.9 at TT, +28.3 at
       SS in both modes), and each fault run failed as it must
   * - retransmission top (``make -j1 top-eco-gds``, then fmon_top_eco at 4 jobs)
     - 23:08 to 00:17 (GDS at 23:08, run 68 min)
     - SIGNOFF OPEN, 29 passed, lock among them; open: levels (the ECO slice's tool row carried up), as
       in release 1.0
   * - ``make -j1 check-flat-eco``
     - 00:17 to 00:23
     - PASS (setup +82.4 ps at SS; hold +5.6 ps at FF, +14.8 at TT, +28.3 at SS in both modes);
       ``make slice-eco-prove`` 30 of 30 registers proved equal, and its fault run failed as it must
   * - make signoff's verdicts
     - 00:22:48
     - fmon_slice PASS, fmon_top PASS, fmon_slice_eco OPEN (equiv), fmon_top_eco OPEN (levels); own
       checks all passed; retransmission checks all passed. make exits 2, as it must while the
       retransmission revision is open

make signoff took 4 h 30 min (16,184 s) from an empty ``build/``, to its verdicts at 00:22:48: the base
revision's flows 3 h 15 min (slice 45 min, top 2 h 30 min), the base revision signed off with every own
script 3 h 50 min from the start, and the retransmission top's run and flat timing the remaining 40
minutes. Against clean-3 (5 h 40 min
for the base revision's part; its retransmission top was stopped with no verdict), the top's flow took 2 h 30 min
where clean-3's took 4 h 7 min: the tree balanced by construction removed both clock-fix rounds (38 and
39 minutes in clean-3), and the hold fix (32 against 57 minutes) routes 675 nets again where it routed
11,441. The slice took 45 minutes here and 57 in clean-3 on the same inputs with the same result; only
the time differs.

The top's clock distribution in this build is top-clock-4's (runs/fmon_top_clock.rst): slices -4.6 to
-1.1 ps from the north region at FF and 0.0 to +4.1 ps at SS, links -6.8 to -2.1 ps at FF and +2.5 to
+5.8 ps at SS (links 2 and 4 over the bound at FF; the pending row ``clock-distribution`` stays).

Release on clean-4
------------------

``make release SIGNOFF_FLAGS=--record`` ran on clean-4's databases in the same clone, fast-forwarded to
c68b2fd (records only) with the locked limits beside it, on 29 December 2026 from 00:58:43 to 03:58:09
UTC: run release-2, release 1.1 (*Releases (make release)*, Release 1.1). No flow stage ran again. Both
base levels passed the release bars; the retransmission revision's two levels failed them by rule on the
pending ``tool:`` row, as in release 1.0. Clean-4 and release-2 together took 7 h 29 min; a single
``make release`` from an empty ``build/`` would run make signoff's part once and take about 6 hours at
their stage times, which has not been measured.

Attempt 5 (clean-5)
===================

``make signoff SIGNOFF_FLAGS=--record``, started on 29 December 2026 at 17:46:48 UTC in a fresh clone of
commit 53e8c67 (the top's configuration crossing sets STATUS[1] from the first cycle of a core reset; the
locked top bench that checks it) with an empty ``build/`` and the locked limits beside the clone, on a
new machine (15 cores of an Intel Xeon at 2.0 GHz, 47 GB), 8 threads for the base flows and 2 for the ECO
as pinned. The slice's RTL is unchanged; the top's differs from top-clock-4's in one term, so the top is
a new layout. The end of the session stopped the make at about 00:20 UTC on 30 December with the top in
its slew fix. The clone's ``build/`` was kept, the clone was fast-forwarded to 3d6e51d (documents, records
and the ECO slice's scope check; no input of a stage built before the stop), and
``make signoff SIGNOFF_FLAGS=--record`` was started again in it at 00:54:52 UTC. The top resumed at the
extraction ahead of its slew fix; the ECO's source copy was made again, since the specification is one
of its inputs, and no ECO stage ran again; every sign-off run ran again at 3d6e51d.

.. list-table:: Stages of clean-5 (UTC, from each stage's log)
   :header-rows: 1
   :widths: 34 18 48

   * - stage
     - time
     - result
   * - slice synthesis to GDS
     - 17:47 to 19:19 (92 min; detailed route 70 min)
     - routed with the one marker against the keep-out at the memories' north edge that the stage
       lists and leaves to DRC, as in every slice route since slice-route-8; final report: setup
       +140.1 ps at SS, hold +6.2 ps at FF, 24,620 cells
   * - fmon_slice sign-off (``--record``, 4 jobs, inside make; again at 3d6e51d from 00:54 to 01:12,
       with the same verdict and figures)
     - 19:19 to 19:34
     - SIGNOFF PASS, 28 passed, lock among them; every figure equal to slice-route-8's (18,709 cells at
       synthesis, setup +140.21 ps, hold +6.185 ps, 79.478 mW, die 12,448 um2), so runs/signoff.csv is
       unchanged by the record. The development build's databases are not on this machine, so the
       files were not compared byte for byte
   * - slice views, top synthesis to detailed placement
     - 19:19 to 19:27
     -
   * - top tree and shift-mode hold repair
     - to 19:35
     -
   * - top global route
     - to 20:02 (27 min)
     -
   * - clock nets routed alone, extraction, chain stage
     - to 20:25 (23 min)
     -
   * - top detailed route
     - to 22:00 (95 min)
     - 0 markers (first pass 9,396)
   * - extraction, netlist, calibration of the slice views at both corners
     - to 22:11 (11 min)
     -
   * - hold fix
     - to 23:40 (89 min)
     - 1,087 hold buffers, 2,176 nets routed again, 0 markers, no net without wires (top-clock-4: 337
       buffers, 675 nets); slices -4.1 to -0.9 ps from the mean at FF in its clock figures
   * - slew fix
     - 23:41 to about 00:20 (stopped); again 00:55 to 01:59 (64 min, nearly all in detailed routing)
     - 1 slew miss, 2 buffers, 3 nets routed again, 0 markers, no net without wires
   * - finish, calibration of the slice views on the final routes, hold swap, final reports, GDS
     - 02:00 to 02:16
     - final report: setup +127.6 ps at SS, hold +8.2 ps at FF (func), hclk setup +731.7 ps, 33,879
       own cells, 4,697.4 um2; 1 chain cell swapped on the final routes
   * - fmon_top sign-off (``--record``, 8 jobs, inside make)
     - 02:19 to 03:37
     - SIGNOFF PASS, 29 passed, lock among them (DRC 74 min of it)
   * - frozen top copied around the ECO slice, its GDS
     - 02:19 to about 02:20
     -
   * - fmon_top_eco sign-off (``--record``, 4 jobs, inside make)
     - about 02:20 to 04:36
     - SIGNOFF OPEN, 29 passed, lock and frozen among them; open: levels (the ECO slice's run is OPEN
       on its pending tool row); setup +127.6 ps at SS, hold +8.2 ps at FF, 651.83 mW, 0 changes to the
       frozen top
   * - own checks on the base databases (``signoff-checks``)
     - 02:19 to 02:57
     - all passed, each fault run failed as it must (details below)
   * - ``make check-flat-eco``, ``make slice-eco-prove`` and its fault run
     - 04:36 to 04:46
     - all passed: flat timing of the retransmission revision (flat-6, setup +121.5 ps at SS, hold +5.6 ps
       at FF); 30 of 30 hash registers proved equal by BDD, and the run's 30 undecided registers of 4,758
       exactly the proof's, none different, every other equiv item passed; each fault run failed (2
       registers differ; 1 undecided register outside the proof; 1 point different). A
       ``make check-flat-eco`` by hand in the same clone from 03:50 to 04:10, while the fmon_top_eco run
       was in its DRC, gave the same figures
   * - retransmission ECO on the slice (2 threads)
     - 19:34 to 21:42 (ECO route 19:37 to 21:38)
     - 1 pin, 4 cells, 6 leaf nets in the changed cones; routed with 0 markers after 27 passes
   * - fmon_slice_eco sign-off (``--record``, 4 jobs, inside make; again at 3d6e51d from 01:12 to 01:28,
       with the same verdict and figures)
     - 21:42 to 22:03
     - SIGNOFF OPEN, 28 passed, lock among them, open: equiv (the pending tool row, tried again with
       signoff 1.6d: 30 of 4,758 registers' next states undecided, every other equiv item passed);
       every figure equal to slice-eco-2's (setup +139.15 ps, hold +5.646 ps, 4 cells added or moved,
       122 nets routed again)
   * - ``make slice-eco-prove`` and its fault run, by hand at commit 9cc2287 on a copy of the ECO
       slice's two netlists, against the run above
     - 22:10 to 22:12
     - PASS: 30 of 30 registers proved equal by BDD, and the 30 undecided registers are exactly the
       proof's, none differ, every other equiv item passed; each of the three faults failed as it must

``make signoff`` ended at 04:46:27 UTC, 3 h 52 min after it was started again and about 10 h 25 min of
stage and run time in all, and printed:

.. code-block:: text

   make signoff: fmon_slice: SIGNOFF PASS fmon_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   make signoff: fmon_slice_eco: SIGNOFF OPEN fmon_slice_eco (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record
   make signoff: fmon_top: SIGNOFF PASS fmon_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   make signoff: fmon_top_eco: SIGNOFF OPEN fmon_top_eco (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record
   make signoff: own checks: all passed
   make signoff: retransmission checks (flat timing, proof of the hash registers): all passed
   make signoff: not signed off: fmon_slice_eco fmon_top_eco

The base revision is signed off at both levels on the RTL of 53e8c67; the retransmission revision stays
open on the ECO slice's pending tool row alone, and the make fails on it as it must.

Own checks on the base databases, in the same make: four-state reset of both levels (no control output
unknown after reset acted; its fault runs: 38 and 64 unknown outputs); scan shift through 8 chains of
4,758 flops in the slice and 11 chains of 44,099 flops in the top (its fault run: chain 3 breaks and gives
no signature); cell mix (slice 8.6% SLVT of 24,620 cells and 52.1% utilization; top 7.2% of its own
33,879, 8.4% of all 230,839 with its slices; its fault runs fail at limits 0.1 point below the measured
figures); floorplan; flat timing (flat-6, below; its fault runs fail on hold, setup and an unannotated
slice).

Flat timing of the base revision (``make check-flat``, 02:41, run flat-6 in doc/verification_flat.rst):
setup +123.7 ps at SS, +255.0 at TT and +331.1 at FF in func; hold +27.6, +14.9 and +6.2 ps at SS, TT and
FF in both modes. The worst setup path at SS is the scan input ``scan_in[6]`` into slice 0's delay line
(SI), the worst hold path at FF lies inside each slice (a flow-table write-data register into its SRAM).
Every slice's port registers lie within 15.6 ps of the mean of all registers at SS (slice 1) and 11.6 ps
at FF (slice 0).

The new top against top-clock-4 (release 1.1's top, built again identically in clean-4):

.. list-table:: fmon_top, clean-5 against top-clock-4 (sign-off run fmon_top unless named)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - clean-5
     - top-clock-4
   * - own cells at synthesis (run's ``synth_cells``)
     - 21,508
     - 21,406
   * - die (floorplan: north region sized from the own cells' area)
     - 171.126 x 735.210 um, 125,814 um2
     - 171.126 x 734.940 um, 125,767 um2
   * - setup at SS, hold at FF (func and shift)
     - +127.6 ps, +8.2 ps
     - +112.9 ps, +9.8 ps
   * - own cells routed, own cell area
     - 33,879, 4,697.4 um2
     - 33,500, 4,662.8 um2
   * - power at the workload (TT)
     - 651.83 mW
     - 651.78 mW
   * - wire length
     - 299,721 um
     - 296,643 um
   * - ``clk`` mean insertion at the top's registers, SS and FF (final report)
     - 537.8 ps, 357.5 ps
     - 543.4 ps, 361.4 ps
   * - slices' flops from the north region's, FF and SS (hold swap's branch figures)
     - -4.4 to -1.4 ps, +1.2 to +6.1 ps
     - -4.6 to -1.1 ps, 0.0 to +4.1 ps
   * - links' registers from the north region's, FF and SS
     - -5.9 to -2.4 ps (links 0, 2, 3, 4, 6 over 5 ps), +3.4 to +10.2 ps (link 6 over 10 ps)
     - -6.8 to -2.1 ps (links 2 and 4 over), +2.5 to +5.8 ps
   * - hold buffers added: tree stage, global route, hold fix
     - 550, 1,917, 1,087
     - 2,094, 853, 337
   * - hold buffers in the final database (ingress inputs among them)
     - 3,479 (3,237)
     - 3,222 (3,030)
   * - flat setup at SS, hold at FF
     - +123.7 ps, +6.2 ps
     - +79.4 ps, +6.2 ps

The hold-buffer counts by stage are those that each stage's log reports; the totals by class come from
``scripts/hold_classes_top.tcl`` on clean-5's databases after the tree (489, of them 409 on ingress
inputs), after global and detailed route (2,392, 2,278) and final (3,479, 3,237). The tree stage's repair
on the placement's estimate added a quarter of what it added in top-clock-4, and global route and the
hold fix on the final routes added the rest; the totals differ by 8%. Why the estimate at the tree stage
differs by so much for a netlist that differs in one term and 102 cells after synthesis was not traced.

Records made from this build: runs/signoff.csv (renewed by ``--record``: the top's figures changed, the
slice's and the ECO slice's did not; the retransmission top's changed as the base top's did), runs/top_routed.png (the final report's picture of the
top), and the figures in the README, the specification's clock distribution and doc/verification_flat.rst.
The databases are kept in the clone's ``build/`` on this machine only. No ``make release`` and no
``make handoff`` ran on them. The same clone, fast-forwarded to cf55f30, then ran run top-bound-1
(*fmon_top clock distribution runs*), which reran the top's final stage alone with the flavour step set
against the specification's clock bound, kept every earlier stage of this build, and wrote the hand-off
sets from its databases.
