===========================
Release 1.0 (make release)
===========================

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

Figures
=======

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

Hand-off sets
=============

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

Not met or not checked
======================

- The retransmission revision is not signed off, at either level, for the tool row above.
- The top's clock distribution misses the specification's own 5 ps at FF (-4.8 to +6.3 ps, slice 4), as
  in clean-2 and clean-3. It stands in signoff/pending as ``clock-distribution``, a row of the project's
  own.
- Release-1 did not start from an empty ``build/``: it reused clean-3's databases, which clean-3 had
  built from one, and ran every sign-off run, own script and release run again on them. A single ``make
  release`` from empty takes about 8 hours (clean-3's make signoff took 5 h 40 min to its base verdicts),
  has not been run to its end.
- The hand-off sets were not read by the chip's own tools, and the memories' layouts are empty cells.
