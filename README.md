# Ailanthus-FMON

Ailanthus-FMON is the inline TCP flow monitor of a 1.6 Tb/s network inspection processor, in ASAP7 at
900 MHz. Eight copies of one hardened partition, `fmon_slice`, each serving one 200GbE port with eight
128x64 two-port SRAMs as an eight-way flow table, stand under the top level `fmon_top`, which holds the
AHB-Lite registers, the per-slice counters, the aging sweep and the timestamp. Every packet leaves a slice
exactly 10 cycles after it arrives; in-order segments of tracked flows are copied to a client port with
credit return, out-of-order ones are dropped and untracked ones pass.

![routed fmon_slice](runs/slice_routed.png)

The routed slice (run slice-route-8, signed off): ingress west, the SRAM block in the middle, egress and
client east (flops blue, buffers green, other logic orange, memories grey). The routed top of the clean build
clean-2, eight slices stacked under the north region, is in runs/top_routed.png, as its final report draws it
(flow/fmon_top/figures.tcl and image.py).

## Targets and results

Both levels pass the whole of `signoff` in a `make signoff` from a clean checkout (clean-2, started at commit
2d2a0da, with the top flow's and the ECO flow's fixes of 65ea61e and c92ac52 taken in before their stages
ran; runs/clean_build.rst): the slice (run fmon_slice: SIGNOFF PASS, 28 passed, identical to slice-route-8)
and the top (run fmon_top: SIGNOFF PASS, 29 passed). Flat timing of that build passes in both modes at every
corner (the own check in the same make signoff). The figures below come from clean-2 unless a row names
another run. The release bars were passed on the earlier stage-by-stage builds (runs release_fmon_slice on
slice-route-8 and release_fmon_top on top-route-5); they were not run on clean-2 (see Status). The RTL is frozen at commit 7c4c45a, with one change to the flow
table's assertions since (see *RTL freeze* in the specification). The retransmission revision's slice
(slice-eco-2) gives SIGNOFF OPEN, with only the equivalence of 30 flow-hash registers open as a fault of
the command, which the flow's own BDD proof stands in for.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with OCV | 900 MHz (1,111 ps) | slice +140.2 ps, top +126.6 ps (sign-off); flat +101.1 ps | fmon_slice, fmon_top, clean-2 flat check |
| fabric clock | 400 MHz | top hclk +727.9 ps (flow's final report, extracted) | clean-2 |
| power | (reported) | slice 79.48 mW, top 653.05 mW at the workload, TT | fmon_slice, fmon_top |
| hold at FF | met | slice +6.2 ps; top +0.9 ps in shift (scan_enable to a counter flop's SE), +3.9 ps in func, outputs +42.8 ps (sign-off); flat +3.9 ps at FF, +14.5 ps at SS in func, +2.5 ps at FF in shift | fmon_slice, fmon_top, clean-2 flat check |
| cycle-6 loop reserve | at least 100 ps at SS | +156.4 ps into the flow-table registers | slice-route-8 |
| throughput | 230 Gb/s a slice | 230.42 Gb/s at both levels (bench workload) | fmon_slice |
| latency | at most 10 cycles | 10 cycles in every run of both benches | fmon_slice |
| partition utilization | 53% after routing, about 2:1 | 52.1% with taps; core 152.550 x 76.140 um | slice-route-8 (scripts/cell_mix.py) |
| outline | slice at most 12,500 um2, top at most 135,000 um2 | 12,448 um2 and 125,767 um2 | fmon_slice, fmon_top |
| top channels | at most 12 um | 6.036 um | clean-2 (as every route of the top) |
| SLVT share | at most 35% of cells | slice 8.6%, top 7.0% of its own 37,199 cells, 8.3% of all 234,159 | clean-2 (scripts/cell_mix.py) |
| static IR drop | 3% (1.0% slice, 2.0% top) | slice 0.87% and 0.85%; top VDD 0.80%, VSS 0.75% | fmon_slice, fmon_top |
| DRC, LVS, routing | clean | both levels: 0 DRC beyond a stock block's, LVS pass, 0 router markers | fmon_slice, fmon_top |
| port-register skew | within 5% of the period | slice 30.6 ps of 55.6 ps at SS; top 4.1 ps; flat 20.4 ps at slice 4 | fmon_slice, fmon_top, clean-2 flat check |
| clock distribution (the specification's own bound) | slices within 5 ps of the north region at FF, 10 ps at SS | -4.9 to +6.2 ps at FF (a miss, slice 4), -5.0 to +6.4 ps at SS (met) | clean-2 final report |
| size | about 24,000 cells a slice, 12,000 top | 18,709 a slice and 21,406 top own at synthesis; 24,620 a slice and 37,199 top own routed | runs/sizing.rst, clean-2 |
| mutants | 26 of 30, 14 of 20 control | slice 28/30 and 20/20; top 27/30 and 19/20 | fmon_slice, fmon_top |
| coverage | 90% lines and branches | slice 100% and 100%; top 98.9% and 98.0% | fmon_slice, fmon_top |

The slice views that `write_timing_model` writes carry none of the slice's derates, so the top read hold
across the slices' edges 7 to 34 ps better than flat timing did, which was flat-3's miss (hold -3.1 ps at
FF and -4.0 ps at SS). The top's hold fix and its final flavour swaps now derate the views' output arcs
(early 0.87) and hold checks (early 1.27), values measured so that no slice pin reads better at the top
than flat (flow/fmon_top/slice_derate.tcl). That cost 5,816 hold buffers on the slices' inputs and left the
top's setup and its clock distribution as they were; flat setup at SS fell from +109.6 to +97.9 ps
(flat-4). In clean-2 the top's own scripts pass: scan shift through 11 chains of 44,099 flops, the cell mix,
four-state reset and flat timing; the flat check's fault run failed in one of its cases there and passes
since (see Status). The records are runs/fmon_slice_route.rst, runs/fmon_top_route.rst (route 5), runs/fmon_slice_eco.rst,
runs/clean_build.rst and doc/verification_flat.rst.

## Status

Closed: the specification, interface and review documents (doc/), the Murphi models of the flow-table
rules (`make model`), the Python reference model and generated vectors, the RTL of both levels at full
size (frozen), both self-checking benches, mutants and coverage in CI, constraints by mode and level, both
levels routed to GDS and signed off from a clean checkout (clean-2), flat timing of the hierarchy, and the
project's own scripts: four-state reset, scan shift, cell mix and utilization, floorplan, flat
timing and clock insertion at port registers.

Open:

- The clean `make signoff` clean-2 (runs/clean_build.rst) ran to its end in 6 h 9 min: both base levels
  SIGNOFF PASS, every own script passed except one case of the flat check's fault run. That case loads
  one slice's clock root 20 times to push its port registers out of the 5% window; on clean-2's evener top
  they moved only to 52.6 ps of the 55.6 ps window, so the flat run failed on hold and not on the window,
  and the case failed. It now loads the root 40 times (mk/flat.mk); the whole fault run was rerun on the
  clean-2 build with that change: it passes (check-flat-fault ended with 0 at 09:05 UTC; the late-clock case now fails as it must, u_slice6's port registers 91.2 ps from the mean, beyond the 55.6 ps window). Two more commits were taken into that clone while it ran,
  each before the stages it touches: the top flow without `optimize_mirroring` (65ea61e) and a missing log
  folder in the ECO flow, which had stopped the retransmission phase (c92ac52); that phase was then run by
  hand with the same commands. A clean `make signoff` with nothing taken in along the way is still to run.
- The top's placement is now repeatable through the tree: without `optimize_mirroring`, four runs (clean-2
  among them) wrote identical databases of detailed placement and the tree (design review C9). Whether the
  later stages of the top repeat is not shown yet, since they have been built once from that placement.
- The top's clock distribution misses the specification's own bound of 5 ps at FF: in clean-2 the slices
  lie from -4.9 to +6.2 ps at FF (slice 4 over by 1.2 ps) and from -5.0 to +6.4 ps at SS (within 10 ps) of
  the north region's flops; top-route-5 had -11.6 to +5.7 and -8.1 to +18.7 ps. Three
  attempts are recorded in runs/fmon_top_route.rst: chains set at global route (route 3: -52.8 to -11.2 ps
  at FF), chains set again on the extracted routes (route 4: -11.6 to +5.4 ps) and a tree symmetric along
  the stack (built through global route, its detailed route unfinished, not in the flow). The bound was
  set for hold at the ports, which the hold repair with the slice derates now meets in flat timing.
- The retransmission revision: its slice is SIGNOFF OPEN (run fmon_slice_eco in clean-2, whose ECO came
  out identical to slice-eco-2: 28 passed, the equivalence of 30 flow-hash registers open with a pending row
  whose reason starts with `tool:`, `make slice-eco-prove` in its place; tried again with signoff 1.6d on
  2026-12-27, still undecided). The top around it (run fmon_top_eco in clean-2, frozen): every check it had finished when this session landed passed (frozen, 22 of 22: no change against clean-2's top; slack, ir, lvs, routing, gatesim among them); it was still in its levels, mutants and DRC checks and was stopped with the session, so it has no verdict, and the flat timing of the retransmission revision (make check-flat-eco) was not run on clean-2. On top-route-5 the same run was SIGNOFF OPEN with 29 passed, for the slice's tool row carried up by the levels check, and its flat timing passed (flat-eco-1).
- Release 1.0 is not made. clean-2 was started as `make release`, and was stopped once make signoff had
  printed its verdicts, before the hand-off and the release runs, which would have ended after this
  session's landing time. The release bars passed at both levels of the base revision on the builds made
  stage by stage (release_fmon_slice on slice-route-8, 29 passed; release_fmon_top on top-route-5, 30
  passed), not on clean-2. The retransmission revision's release runs fail by rule while its equivalence
  item is open, since nothing may be open in a release run. The hand-off command is `make handoff`; its
  base set was last written from top-route-5 and the retransmission set from top-route-4, so neither holds
  clean-2's top (doc/integration.rst, What was run).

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
| `make signoff` | both revisions of both levels rebuilt to GDS (the base slice, then side by side the top, the retransmission ECO on the slice and the frozen top with it), `signoff run` on each of the four configurations, the project's own scripts on the base databases and flat timing of the retransmission revision; the verdicts are printed at the end (outside CI; 6 h 9 min at 8 threads in the clean build clean-2). `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make release` | `make signoff`, then `make handoff`, then `signoff run --release` on each configuration, with every verdict printed |
| `make model` | the Murphi models (outside CI) |
| `make formal` | the proof of the counter snapshot |
| `make slice-final`, `make top-final` | the flow of each level to GDS (`slice-place`, `top-place` stop at detailed placement) |
| `make check-flat` | flat timing of both levels' final netlists and parasitics, and clock insertion at port registers (`make check-flat-eco`: the same for the retransmission revision) |
| `make handoff` | the views and reports for the chip team, one set a revision in build/handoff/base and build/handoff/retransmission, each with a manifest |

Build output goes to `build/`. Runs are recorded in runs/ (runs.csv and one record per run that decided
something).
