====================================
Clean builds (make signoff)
====================================

``make signoff`` builds both revisions of both levels from the committed files and signs each off. A clean
build is one in a fresh clone with no ``build/`` folder, so that every stage runs. This record holds the
attempts made so far; none of them has reached its end.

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

What remains
============

A clean ``make signoff`` needs about five hours on this machine at 8 threads when nothing else runs: the
slice about one hour, the top about three (its clock fix, hold fix and slew fix each end in a detailed
route of the whole die of about 30 minutes), and the sign-off runs of both tops about one hour side by
side. It is to be started at the beginning of a session with the machine to itself. Because the top's
detailed placement is not repeatable (design review, C9), that build's top is a layout of its own and is
judged by its own sign-off runs, not by top-route-5's.
