=======================
Releases (make release)
=======================

Each release is one run of ``make release`` on databases that a ``make signoff`` from an empty
``build/`` in a fresh clone had built, recorded here with its commit. Release 1.1 is the current one.

Release 1.1 (release-2)
=======================

Release 1.1 is run release-2: ``make release SIGNOFF_FLAGS=--record`` at commit c68b2fd, started on 29
December 2026 at 00:58:43 UTC in the clone of the clean build clean-4 (*Clean builds (make signoff)*,
Attempt 4), with the locked limits beside the clone. Clean-4 had built both revisions of both levels there
from an empty ``build/`` at commit f5f2590 between 19:53 and 00:22; the clone was then fast-forwarded to
c68b2fd, whose commits after f5f2590 change records and the README only, so every stage's inputs were
unchanged and no flow stage ran again (the make log holds one ``openroad`` call, the scan fault run's
writer, and no stage of either flow). The make ran all of ``make signoff`` (the four sign-off runs, every
own script, the retransmission revision's flat timing and the BDD proof of its hash registers), ``make
handoff`` and the four release runs, and ended at 03:58:09 UTC, 2 h 59 min (10,768 s) after its start.

Against release 1.0 (commit 0965f7d) only the top changes: its clock ``clk`` is a tree symmetric along
the stack of slices (*Ailanthus-FMON specification*, Clocking), the delay chains are set on the clock's own
routes and again on the full route, and the hold fix reads the slice views corrected pin by pin from flat
timing. The slice and its retransmission ECO are release 1.0's (their databases identical byte for byte),
and the RTL is unchanged. The top's records are runs/fmon_top_clock.rst (top-clock-4, the development
build of the same flow) and *Clean builds (make signoff)*, Attempt 4.

.. list-table:: Phases of release-2 (UTC, from the make log and the run folders' file times)
   :header-rows: 1
   :widths: 40 20 40

   * - phase
     - time
     - result
   * - sign-off run fmon_slice, then fmon_slice_eco
     - 00:58 to 01:11, 01:11 to 01:23
     - SIGNOFF PASS, 28 passed; SIGNOFF OPEN, 28 passed, equiv open
   * - sign-off run fmon_top
     - 00:58 to 01:37
     - SIGNOFF PASS, 29 passed
   * - sign-off run fmon_top_eco
     - 01:23 to 02:21
     - SIGNOFF OPEN, 29 passed, levels open
   * - own scripts of the base revision
     - 00:58 to 01:27
     - all passed, each fault run failed as it must
   * - ``make check-flat-eco`` and ``make slice-eco-prove`` with its fault run
     - 02:21 to 02:26
     - PASS; 30 of 30 registers proved equal; the fault run failed as it must
   * - ``make handoff``
     - 02:26 to 02:35
     - 36 files in each set's manifest, with the sessions' logs beside them
   * - release runs, side by side
     - 02:35 to 03:58
     - see below

The sign-off runs' verdicts as make printed them:

::

   make signoff: fmon_slice: SIGNOFF PASS fmon_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   make signoff: fmon_slice_eco: SIGNOFF OPEN fmon_slice_eco (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record
   make signoff: fmon_top: SIGNOFF PASS fmon_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   make signoff: fmon_top_eco: SIGNOFF OPEN fmon_top_eco (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record
   make signoff: own checks: all passed
   make signoff: retransmission checks (flat timing, proof of the hash registers): all passed
   make signoff: not signed off: fmon_slice_eco fmon_top_eco

And the release runs':

::

   make release: fmon_slice --release: SIGNOFF PASS fmon_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   make release: fmon_top --release: SIGNOFF PASS fmon_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   make release: fmon_slice_eco --release: SIGNOFF FAIL fmon_slice_eco (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults
   make release: fmon_top_eco --release: SIGNOFF FAIL fmon_top_eco (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, faults
   make release: not released: fmon_slice_eco fmon_top_eco
   make release: failed: signoff release

The release runs of the slices ended at 02:45 and 02:46, those of the tops at 03:58. Both levels of the
base revision pass the release bars. Both levels of the retransmission revision fail them on one item,
as in release 1.0: the equivalence of 30 flow-hash registers of the ECO slice that the command leaves
undecided (``fmon_slice_eco:equiv:registers``, a pending row whose reason starts with ``tool:``), which a
release run reports as an error, and at the top the check of the level below, which reads the slice's
sign-off report:

::

   ERROR equiv        5 of 6 items passed, 436 s
           error registers: 30 of 4758 registers' next states are undecided: u_hash.lookup_set[0], u_hash.lookup_set[1], u_hash.lookup_set[2], u_hash.lookup_set[3], u_hash.lookup_set[4] and 25 more
   FAIL  levels       0 of 1 items passed, 0 s
           fail fmon_slice: build/signoff/fmon_slice_eco/report.json says OPEN [open: listed at the block's level]

Every other check of the four runs passed. ``make release`` therefore exits with a failure (code 2: make
signoff's part for the two levels that are not signed off, and the release part for their release runs),
as it must while a level is not signed off.

The equivalence item of the ECO slice was tried again in this run with signoff 1.6d, as in every run
since slice-eco-2, and gave the same result:

::

   OPEN  equiv        5 of 6 items passed, 378 s
           error registers: 30 of 4758 registers' next states are undecided: u_hash.lookup_set[0], u_hash.lookup_set[1], u_hash.lookup_set[2], u_hash.lookup_set[3], u_hash.lookup_set[4] and 25 more

``make slice-eco-prove``, inside the same make, proved the 30 registers equal by BDD, and its fault run
(two registers swapped) failed on 2 of 30 as it must.

Figures of release 1.1
----------------------

From the four sign-off runs of release-2. ``--record`` left runs/signoff.csv unchanged: every figure
equals the one that top-clock-4's and clean-4's runs recorded.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - figure
     - fmon_slice
     - fmon_slice_eco
     - fmon_top
     - fmon_top_eco
   * - setup in ``func`` at SS
     - +140.2 ps
     - +139.2 ps
     - +112.9 ps
     - +113.4 ps
   * - hold at FF, ``func`` and ``shift``
     - +6.2, +6.2 ps
     - +5.6, +5.6 ps
     - +9.8, +9.8 ps
     - +9.8, +9.8 ps
   * - power at the workload, TT
     - 79.48 mW
     - 79.48 mW
     - 651.78 mW
     - 651.78 mW
   * - static IR drop, VDD
     - 0.87%
     - 0.87%
     - 0.80%
     - 0.80%
   * - cells (the level's own, placed)
     - 24,620
     - 24,620
     - 33,500
     - 33,500
   * - cell area, taps and fill excluded
     - 3,729.3 um2
     - 3,729.3 um2
     - 4,662.8 um2
     - 4,662.8 um2
   * - ECO: added, removed, moved, resized; nets routed again
     - none
     - 4, 4, 0, 0; 122
     - none
     - 0, 0, 0, 0; 0
   * - mutants, control mutants
     - 93.3%, 100%
     - 93.3%, 100%
     - 90.0%, 95.0%
     - 90.0%, 95.0%

Flat timing of both revisions, from the same make (ps; ``scripts/flat_timing.py``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - base
     - retransmission
   * - setup in ``func`` at SS
     - +79.4
     - +82.4
   * - hold in ``func`` at FF, TT and SS
     - +6.2, +14.9, +28.3
     - +5.6, +14.8, +28.3
   * - hold in ``shift`` at FF
     - +6.2
     - +5.6
   * - farthest slice's port registers from the mean of all registers, SS (window 55.6)
     - 15.8 (u_slice2)
     - 15.8 (u_slice2)

The top against release 1.0
---------------------------

.. list-table:: (release 1.0: release-1 on clean-3; release 1.1: release-2 on clean-4)
   :header-rows: 1
   :widths: 40 20 20 20

   * - quantity
     - release 1.0
     - release 1.1
     - change
   * - hold buffers of the top (runs/fmon_top_clock.rst, by class)
     - 6,672
     - 3,222
     - -51.7%
   * - own standard cells, routed
     - 37,199
     - 33,500
     - -9.9%
   * - own cell area, taps and fill excluded
     - 4,947.3 um2
     - 4,662.8 um2
     - -5.8%
   * - power at the workload, TT (sign-off)
     - 653.05 mW
     - 651.78 mW
     - -0.2%
   * - mean insertion of ``clk`` at the top's registers, SS / FF
     - 714.7 / 466.0 ps
     - 543.4 / 361.4 ps
     - -24.0% / -22.4%
   * - setup in ``func`` at SS, top (sign-off) and flat
     - +126.6, +101.1 ps
     - +112.9, +79.4 ps
     - -13.7, -21.7 ps
   * - hold at FF, top (sign-off, ``func`` / ``shift``) and flat (``func``)
     - +3.9 / +0.9, +3.9 ps
     - +9.8 / +9.8, +6.2 ps
     - +5.9 / +8.9, +2.3 ps
   * - slices' flops from the north region's, FF / SS
     - -4.8 to +6.3 / -5.0 to +6.4 ps
     - -4.6 to -1.1 / 0.0 to +4.1 ps
     - within the bound
   * - ``make signoff`` from an empty ``build/``
     - over 7 h (clean-3's base part 5 h 40 min)
     - 4 h 30 min (clean-4)
     -
   * - ``make release`` on current databases
     - 2 h 56 min (release-1)
     - 2 h 59 min (10,768 s) (release-2)
     -

Flat setup at SS fell by 21.7 ps; the worst path is now ``scan_in[4]`` into slice 0, a port budget that
the tree's shorter insertion moves, and it keeps 79.4 ps. The hand-off sets' timing reports (both levels of both
sets, ``func`` at SS and FF, read for this record) give each level's sign-off setup and hold figures to
within 0.1 ps.

Not met or not checked in release 1.1
-------------------------------------

- The retransmission revision is not signed off, at either level, for the tool row above.
- The links' registers miss the specification's own clock bound at FF (-6.8 to -2.1 ps from the north
  region; links 2 and 4 over 5 ps by 1.8 and 0.2 ps); the slices are within it. The row
  ``clock-distribution`` stays in signoff/pending, a row of the project's own, with these figures.
- About 1,100 of the top's 3,030 ingress hold buffers are surplus on the final routes (scratch trial in
  runs/fmon_top_clock.rst); the flow does not remove them.
- Release-2 did not start from an empty ``build/``: it reused clean-4's databases, which clean-4 had
  built from one in 4 h 30 min. A single ``make release`` from empty was not run; the two runs together
  took 7 h 29 min, and a single make release from empty, which runs make signoff's part once, would take
  about 6 hours at these runs' stage times (an estimate, not measured).
- The hand-off sets were not read by the chip's own tools, and the memories' layouts are empty cells.

Release 1.0 (release-1)
=======================

Release 1.0 is run release-1: ``make release SIGNOFF_FLAGS=--record`` at commit 0965f7d, started on 27
December 2026 at 15:31:31 UTC in the clone of the clean build clean-3 (*Clean builds (make signoff)*,
Attempt 3). Clean-3 had built both revisions of both levels there from an empty ``build/`` between 09:27
and 14:32, so every stage's inputs were unchanged and no flow stage ran again. The make printed only the
final reports of the two levels' flows before it started the sign-off runs. It then ran all of ``make
signoff`` (the four sign-off runs, every own script, the retransmission revision's flat timing), ``make
handoff`` and the four release runs, and ended at 18:27:08 UTC, 2 h 56 min after its start.

.. list-table:: Phases of release-1 (UTC)
   :header-rows: 1
   :widths: 40 20 40

   * - phase
     - time
     - result
   * - sign-off runs fmon_slice and fmon_slice_eco, 4 jobs each
     - 15:31 to 15:51
     - SIGNOFF PASS, 28 passed; SIGNOFF OPEN, 28 passed, equiv open
   * - sign-off run fmon_top, 4 jobs
     - 15:40 to 16:06
     - SIGNOFF PASS, 29 passed
   * - sign-off run fmon_top_eco, 4 jobs
     - 15:51 to 16:52
     - SIGNOFF OPEN, 29 passed, levels open
   * - own scripts of the base revision
     - 15:31 to 15:55
     - all passed, each fault run failed as it must
   * - ``make check-flat-eco``
     - 16:52 to 16:57
     - PASS
   * - ``make handoff``
     - 16:57 to 17:09
     - 36 files in each set, with their manifests
   * - release runs, 3 jobs each, side by side
     - 17:09 to 18:27
     - see below

The sign-off runs' verdicts as make printed them:

::

   make signoff: fmon_slice: SIGNOFF PASS fmon_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   make signoff: fmon_slice_eco: SIGNOFF OPEN fmon_slice_eco (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record
   make signoff: fmon_top: SIGNOFF PASS fmon_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   make signoff: fmon_top_eco: SIGNOFF OPEN fmon_top_eco (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record
   make signoff: own checks: all passed
   make signoff: retransmission checks (flat timing): all passed
   make signoff: not signed off: fmon_slice_eco fmon_top_eco

And the release runs':

::

   make release: fmon_slice --release: SIGNOFF PASS fmon_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   make release: fmon_top --release: SIGNOFF PASS fmon_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   make release: fmon_slice_eco --release: SIGNOFF FAIL fmon_slice_eco (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults
   make release: fmon_top_eco --release: SIGNOFF FAIL fmon_top_eco (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, faults
   make release: not released: fmon_slice_eco fmon_top_eco
   make release: failed: signoff release

Both levels of the base revision pass the release bars. Both levels of the retransmission revision fail
them on one item, the equivalence of 30 flow-hash registers of the ECO slice that the command leaves
undecided (``fmon_slice_eco:equiv:registers``, a pending row whose reason starts with ``tool:``, with
``make slice-eco-prove`` in its place). That proof was not part of make signoff at 0965f7d. It was run
by hand on release-1's ECO slice after the release (18:28 UTC) and proved the 30 registers equal, and its
fault run, with two registers swapped, failed as it must:

::

   PASS: 30 of 30 registers proved equal (u_hash.lookup_set* u_hash.lookup_tag*)
   FAIL: 2 of 30 registers differ: {u_hash.lookup_set[0]} {u_hash.lookup_set[1]}

From a later commit on, make signoff runs both among its retransmission checks.

Nothing may be open in a release run, so the slice's run fails on the item itself and the top's on its
check of the level below, which reads the slice's sign-off report. Every other check of both runs passed.
The top's failing item:

::

   FAIL  levels       0 of 1 items passed, 0 s
           fail fmon_slice: build/signoff/fmon_slice_eco/report.json says OPEN [open: listed at the block's level]

``make release`` therefore exits with a failure (make signoff's part for the two levels that are not
signed off, and the release part for their release runs), as it must while a level is not signed off.

Figures of release 1.0
----------------------

The databases are clean-3's, and so are the figures of the four sign-off runs, which are those of
clean-3's own runs where both ran. ``--record`` renewed the retransmission top's rows of
runs/signoff.csv, which still held the figures of top-route-5.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - figure
     - fmon_slice
     - fmon_slice_eco
     - fmon_top
     - fmon_top_eco
   * - setup in ``func`` at SS
     - +140.2 ps
     - +139.2 ps
     - +126.6 ps
     - +126.6 ps
   * - hold at FF, ``func`` and ``shift``
     - +6.2, +6.2 ps
     - +5.6, +5.6 ps
     - +3.9, +0.9 ps
     - +3.9, +0.9 ps
   * - power at the workload, TT
     - 79.48 mW
     - 79.48 mW
     - 653.05 mW
     - 653.05 mW
   * - static IR drop, VDD
     - 0.87%
     - 0.87%
     - 0.80%
     - 0.80%
   * - cells
     - 24,620
     - 24,620
     - 37,199
     - 37,199
   * - ECO: added, removed, moved, resized; nets routed again
     - none
     - 4, 4, 0, 0; 122
     - none
     - 0, 0, 0, 0; 0
   * - mutants, control mutants
     - 93.3%, 100%
     - 93.3%, 100%
     - 90.0%, 95.0%
     - 90.0%, 95.0%

Flat timing of both revisions, from the same make (ps):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - base
     - retransmission
   * - setup in ``func`` at SS
     - +101.1
     - +98.0
   * - hold in ``func`` at FF and SS
     - +3.9, +14.5
     - +3.9, +14.5
   * - hold in ``shift`` at FF
     - +2.5
     - +2.2
   * - farthest slice's port registers from the mean, SS (window 55.6)
     - 20.4 (u_slice4)
     - 20.4 (u_slice4)

Hand-off sets of release 1.0
----------------------------

``make handoff`` wrote build/handoff/base and build/handoff/retransmission, 36 files each, with
``manifest.sha256`` and ``sources.sha256``. The slice's abstract is the same file in both. The timing
reports give each level's sign-off figures to within 0.1 ps. Beside the release runs, two further sets
of sessions were run on the same databases:

- Each set's constraints were read at SS in place of the project's, with the sign-off procedures loaded
  only for the report's heading, for both levels in both modes (eight sessions of
  scripts/handoff_timing.tcl). Each gave the same setup and hold lines as the set's own report.
- ``make port-paths`` (added after the release, at a later commit, with nothing of the release changed)
  gave the top's worst port paths in ``func``: input setup +126.9 ps and +127.0 ps at SS
  (``ingress4_tvalid``), output setup +314.2 ps and +314.0 ps, input hold +9.8 ps at FF (``haddr[8]``)
  and output hold +42.8 ps, base and retransmission. The output figures are those of sign-off.

Not met or not checked in release 1.0
-------------------------------------

- The retransmission revision is not signed off, at either level, for the tool row above.
- The top's clock distribution misses the specification's own 5 ps at FF (-4.8 to +6.3 ps, slice 4), as
  in clean-2 and clean-3. It stands in signoff/pending as ``clock-distribution``, a row of the project's
  own.
- Release-1 did not start from an empty ``build/``: it reused clean-3's databases, which clean-3 had
  built from one, and ran every sign-off run, own script and release run again on them. A single ``make
  release`` from empty takes about 8 hours (clean-3's make signoff took 5 h 40 min to its base verdicts),
  has not been run to its end.
- The hand-off sets were not read by the chip's own tools, and the memories' layouts are empty cells.
