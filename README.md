# Ailanthus-FMON

Ailanthus-FMON is the inline TCP flow monitor of a 1.6 Tb/s network inspection processor, in ASAP7 at
900 MHz. Eight copies of one hardened partition, `fmon_slice`, each serving one 200GbE port with eight
128x64 two-port SRAMs as an eight-way flow table, stand under the top level `fmon_top`, which holds the
AHB-Lite registers, the per-slice counters, the aging sweep and the timestamp. Every packet leaves a slice
exactly 10 cycles after it arrives; in-order segments of tracked flows are copied to a client port with
credit return, out-of-order ones are dropped and untracked ones pass.

![routed fmon_slice](runs/slice_routed.png)

The routed slice (run slice-route-8, signed off): ingress west, the SRAM block in the middle, egress and
client east (flops blue, buffers green, other logic orange, memories grey). The routed top of run
top-clock-4 (the tree symmetric along the stack, signed off and not yet released), eight slices stacked under
the north region, is in runs/top_routed.png, as its final report draws it (flow/fmon_top/figures.tcl and
image.py).

## Targets and results

This is release 1.0, made by `make release` at commit 0965f7d (run release-1, 27 December 2026;
runs/release.rst) on the databases of the clean build clean-3, which `make signoff` had built from a
fresh clone with nothing taken in (runs/clean_build.rst, Attempt 3). The base revision is signed off:
the slice (run fmon_slice: SIGNOFF PASS, 28 passed) and the top (run fmon_top: SIGNOFF PASS, 29 passed)
pass `signoff` and its release bars (release_fmon_slice and release_fmon_top: SIGNOFF PASS), and every
own script passed in the same make. The retransmission revision is not signed off: its slice and its top
give SIGNOFF OPEN, with only the equivalence of 30 flow-hash registers of the ECO slice open as a fault of
the command (the flow's own BDD proof stands in for it), and so fail the release bars by rule. Every
database of both levels is identical to those of the earlier clean build clean-2 (and the slice's to
slice-route-8's), so figures first measured there are clean-3's as well; a row names another run where it
has one. The RTL is frozen at commit 7c4c45a, with one change to the flow table's assertions since (see
*RTL freeze* in the specification). The commits after 0965f7d up to 70ce1ea change records and documents, runs/signoff.csv
(as release-1's `--record` renewed it), signoff/pending (one row of the project's own, under a key that
`signoff` does not judge) and `make port-paths`, and no input of a flow stage. The commits after 70ce1ea
replace the top's clock distribution on the way to release 1.1 (next section); the top that they build is
signed off in run top-clock-4 (SIGNOFF PASS, 28 December 2026) and built again by `make signoff` from an
empty `build/` in a fresh clone of f5f2590 (clean-4, runs/clean_build.rst, Attempt 4: 4 h 30 min; final
netlist, DEF and parasitics identical to top-clock-4's; fmon_slice and fmon_top SIGNOFF PASS). The table
below keeps release 1.0's figures until a release on the new distribution replaces them.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with OCV | 900 MHz (1,111 ps) | slice +140.2 ps, top +126.6 ps (sign-off); flat +101.1 ps | fmon_slice, fmon_top, clean-3 flat check |
| fabric clock | 400 MHz | top hclk +727.9 ps (flow's final report, extracted) | clean-3 |
| power | (reported) | slice 79.48 mW, top 653.05 mW at the workload, TT | fmon_slice, fmon_top |
| hold at FF | met | slice +6.2 ps; top +0.9 ps in shift (scan_enable to a counter flop's SE), +3.9 ps in func, outputs +42.8 ps (sign-off); flat +3.9 ps at FF, +14.5 ps at SS in func, +2.5 ps at FF in shift | fmon_slice, fmon_top, clean-3 flat check |
| cycle-6 loop reserve | at least 100 ps at SS | +156.4 ps into the flow-table registers | slice-route-8 |
| throughput | 230 Gb/s a slice | 230.42 Gb/s at both levels (bench workload) | fmon_slice |
| latency | at most 10 cycles | 10 cycles in every run of both benches | fmon_slice |
| partition utilization | 53% after routing, about 2:1 | 52.1% with taps; core 152.550 x 76.140 um | slice-route-8 (scripts/cell_mix.py) |
| outline | slice at most 12,500 um2, top at most 135,000 um2 | 12,448 um2 and 125,767 um2 | fmon_slice, fmon_top |
| top channels | at most 12 um | 6.036 um | clean-3 (as every route of the top) |
| SLVT share | at most 35% of cells | slice 8.6%, top 7.0% of its own 37,199 cells, 8.3% of all 234,159 | clean-3 (scripts/cell_mix.py) |
| static IR drop | 3% (1.0% slice, 2.0% top) | slice 0.87% and 0.85%; top VDD 0.80%, VSS 0.75% | fmon_slice, fmon_top |
| DRC, LVS, routing | clean | both levels: 0 DRC beyond a stock block's, LVS pass, 0 router markers | fmon_slice, fmon_top |
| port-register skew | within 5% of the period | slice 30.6 ps of 55.6 ps at SS; top 4.1 ps; flat 20.4 ps at slice 4 | fmon_slice, fmon_top, clean-3 flat check |
| clock distribution (the specification's own bound) | slices within 5 ps of the north region at FF, 10 ps at SS | -4.8 to +6.3 ps at FF (a miss, slice 4), -5.0 to +6.4 ps at SS (met) | clean-3 final report |
| size | about 24,000 cells a slice, 12,000 top | 18,709 a slice and 21,406 top own at synthesis; 24,620 a slice and 37,199 top own routed | runs/sizing.rst, clean-3 |
| mutants | 26 of 30, 14 of 20 control | slice 28/30 and 20/20; top 27/30 and 19/20 | fmon_slice, fmon_top |
| coverage | 90% lines and branches | slice 100% and 100%; top 98.9% and 98.0% | fmon_slice, fmon_top |

The slice views that `write_timing_model` writes carry none of the slice's derates, so the top read hold
across the slices' edges 7 to 34 ps better than flat timing did, which was flat-3's miss (hold -3.1 ps at
FF and -4.0 ps at SS). In release 1.0 the top's hold fix and its final flavour swaps derated the views'
output arcs (early 0.87) and hold checks (early 1.27), values set by the worst pin so that no slice pin read
better at the top than flat. That cost 5,816 hold buffers on the slices' inputs; flat setup at SS fell from
+109.6 to +97.9 ps (flat-4). The flow after 70ce1ea corrects the views pin by pin instead, with increments
computed from flat timing of the routed stage at FF and SS (flow/fmon_top/slice_calibration.tcl, read by
flow/fmon_top/slice_sdf.tcl); in top-clock-4 its hold fix added 337 buffers. In clean-3 every own script passes, the top's among them: scan shift through 11 chains of
44,099 flops, the cell mix, four-state reset, flat timing, and the fault run of each. The records are
runs/fmon_slice_route.rst, runs/fmon_top_route.rst (route 5), runs/fmon_slice_eco.rst,
runs/clean_build.rst and doc/verification_flat.rst.

## Status

Closed: the specification, interface and review documents (doc/), the Murphi models of the flow-table
rules (`make model`), the Python reference model and generated vectors, the RTL of both levels at full
size (frozen), both self-checking benches, mutants and coverage in CI, constraints by mode and level, both
levels routed to GDS and signed off in a `make signoff` from a clean checkout with nothing taken in
(clean-3), flat timing of the hierarchy, the project's own scripts (four-state reset, scan shift, cell mix
and utilization, floorplan, flat timing and clock insertion at port registers, each with its fault run),
a flow that repeats (clean-3 wrote every database of both levels identical to clean-2's, design review
C9), the retransmission ECO with its patch, tests and sign-off configurations, the hand-off sets of both
revisions (`make handoff`, written in release-1, 36 files each) with the integration notes
(doc/integration.rst), and release 1.0 of the base revision (release-1: both levels pass the release
bars).

Open:

- The retransmission revision is not signed off. Its slice is SIGNOFF OPEN in release-1 (run
  fmon_slice_eco, 28 passed; the ECO is identical to slice-eco-2's): the equivalence of 30 flow-hash
  registers is open with a pending row whose reason starts with `tool:`, and `make slice-eco-prove` proves
  them by BDD in its place. The command's SAT sweep leaves them undecided in every run so far, the last
  with signoff 1.6d; its `patience` setting leaves the sweep's conflict limit as it was. Its top is SIGNOFF
  OPEN (run fmon_top_eco, 29 passed), for that item carried up by the levels check, and its flat timing
  passes. Both levels fail the release bars by rule, since nothing may be open in a release run
  (release_fmon_slice_eco and release_fmon_top_eco: SIGNOFF FAIL, failed: equiv and levels). These are
  the only items that fail, so `make release` ends with a failure.
- The top's clock distribution misses the specification's own bound (each slice's flops and each link's
  registers within 5 ps of the north region's flops at FF, 10 ps at SS). In release 1.0 (clean-2 and
  clean-3, identical) the slices lie from -4.8 to +6.3 ps at FF (slice 4 over by 1.3 ps) and from -5.0 to
  +6.4 ps at SS; earlier attempts are recorded in runs/fmon_top_route.rst. With the tree symmetric along
  the stack (top-clock-4) the slices lie from -4.6 to -1.1 ps at FF and 0.0 to +4.1 ps at SS, within the
  bound, but the links lie from -6.8 to -2.1 ps at FF (links 2 and 4 over by 1.8 and 0.2 ps) and +2.5 to
  +5.8 ps at SS, because each link's chain is set against its own slice and the north region's against
  the slices' mean, and the chains scale from FF to SS otherwise than the slices' trees. The port hold
  that the bound protects is met in flat timing (+6.2 ps at FF). The miss stands in signoff/pending as
  the project's own row `clock-distribution`.
- Release 1.1 is not made. The top's flow after 70ce1ea, with the tree symmetric along the stack, the
  chains set on the clock's own routes and again on the full route, and the hold fix against flat
  timing per pin, was run to GDS once in the development build (top-clock-4, runs/fmon_top_clock.rst:
  `make top-route` 84 min and `make top-final` 92 min at 8 threads) and signed off there: fmon_top
  SIGNOFF PASS (29 passed), the retransmission top around it SIGNOFF OPEN on the slice's `tool:` row
  alone, flat timing of both revisions passing in both modes at every corner (flat-5) and every own script
  passing. Against release 1.0 it has 3,222 hold buffers
  (6,672), 33,500 own cells (37,199), 4,662.8 um2 of own cell area (4,947.3) and 651.78 mW at the workload
  (653.05), and the mean insertion of `clk` is 543.4 ps at SS and 361.4 ps at FF (714.7 and 466.0).
  `make signoff` from an empty `build/` in a fresh clone of f5f2590 (clean-4, 28 and 29 December 2026)
  built the same databases in 4 h 30 min and gave the same verdicts: fmon_slice and fmon_top SIGNOFF
  PASS (29 passed each), fmon_slice_eco OPEN on its `tool:` row, fmon_top_eco OPEN on levels alone,
  every own script and flat timing of both revisions passing. Release 1.1, `make release` on clean-4's
  databases (about three hours, as release-1 took), has not been run, so release 1.0 (commit 0965f7d)
  stands. About 3,000 of the ingress hold buffers are set at the tree and
  global route stages, whose estimates read the distribution on M5 and put the slice pins about 160 ps
  late at FF; on the final routes every ingress pin keeps 19.2 to 32.7 ps of hold slack against the
  repair's 10 ps. A scratch trial removed 1,139 of them by their slack on the final routes (0 router
  markers) and flat timing still passed with 13.0 ps of hold at FF on every ingress path
  (runs/fmon_top_clock.rst); the flow does not yet remove them.
- Release-1 reused clean-3's databases, built from an empty `build/` by clean-3's own make, and ran every
  sign-off run, own script, hand-off and release run again on them. A single `make release` from empty
  has not been run to its end; at clean-4's stage times it would take about 6 hours (an estimate, not
  measured), against about 8 on release 1.0's flow.

The hand-off command is `make handoff` (both sets; `make handoff-base` and `make handoff-retransmission`
write one each).

`make signoff` rebuilds both revisions of both levels and runs all of it; it fails until every level says
SIGNOFF PASS and every own script passes, so it fails on the retransmission revision's open item.
`make release` adds the hand-off sets and `signoff run --release` on each level. Weaknesses found by
reasoning and not yet tested are listed in doc/design_review.rst.

## Tools

The project needs, on PATH: `signoff` (the sign-off command: only its SIGNOFF PASS is sign-off), OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, SymbiYosys
with Z3, KLayout, Python 3, and for `make model` rumur (Debian package).

## Use

| command | what it does |
|---|---|
| `make ci` | the landing checks, which CI runs through `.ci/run`: `signoff run --only lock,design,bench,mutants,coverage` at both levels, the slice flow through detailed placement with the flow's checks, `signoff run --early` on the placed slice and the synthesized top, and the floorplan and flow checks with their damaged inputs |
| `make signoff` | both revisions of both levels rebuilt to GDS (the base slice, then side by side the top, the retransmission ECO on the slice and the frozen top with it), `signoff run` on each of the four configurations, the project's own scripts on the base databases, and flat timing of the retransmission revision with the BDD proof of the ECO slice's hash registers (`make slice-eco-prove` and its fault run); the verdicts are printed at the end (outside CI; about seven hours at 8 threads from empty: in the clean build clean-3 the base levels and the own scripts had ended 5 h 40 min after the start; on current databases, as in release-1, 1 h 26 min). `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make release` | `make signoff`, then `make handoff`, then `signoff run --release` on each configuration, with every verdict printed (release-1: 15:31 to 18:27 UTC on clean-3's current databases) |
| `make model` | the Murphi models (outside CI) |
| `make formal` | the proof of the counter snapshot |
| `make slice-final`, `make top-final` | the flow of each level to GDS (`slice-place`, `top-place` stop at detailed placement) |
| `make check-flat` | flat timing of both levels' final netlists and parasitics, and clock insertion at port registers (`make check-flat-eco`: the same for the retransmission revision) |
| `make handoff` | the views and reports for the chip team, one set a revision in build/handoff/base and build/handoff/retransmission, each with a manifest |
| `make port-paths` | the top's worst input and output paths in func at SS and FF for each revision, from the hand-off sets' databases and views (build/handoff/port_paths) |

Build output goes to `build/`. Runs are recorded in runs/ (runs.csv and one record per run that decided
something).
