# Ailanthus-FMON

Ailanthus-FMON is the inline TCP flow monitor of a 1.6 Tb/s network inspection processor, in ASAP7 at
900 MHz. Eight copies of one hardened partition, `fmon_slice`, each serving one 200GbE port with eight
128x64 two-port SRAMs as an eight-way flow table, stand under the top level `fmon_top`, which holds the
AHB-Lite registers, the per-slice counters, the aging sweep and the timestamp. Every packet leaves a slice
exactly 10 cycles after it arrives; in-order segments of tracked flows are copied to a client port with
credit return, out-of-order ones are dropped and untracked ones pass.

![routed fmon_slice](runs/slice_routed.png)

The routed slice (run slice-route-8, signed off): ingress west, the SRAM block in the middle, egress and
client east (flops blue, buffers green, other logic orange, memories grey). The routed top (top-route-5), eight
slices stacked under the north region, is in runs/top_routed.png, as its final report draws it
(flow/fmon_top/figures.tcl and image.py).

## Targets and results

Both levels pass the whole of `signoff`: the slice on slice-route-8 (run fmon_slice: SIGNOFF PASS) and
the top on top-route-5 (run fmon_top: SIGNOFF PASS, 29 checks passed). Flat timing of the hierarchy passes
in both modes at every corner (flat-4), now that the top's hold repair times the slices' views as flat
timing reads them. Both levels also pass `signoff run --release` (runs release_fmon_slice and
release_fmon_top). These come from builds made stage by stage; the first clean `make signoff` (clean-1) reproduced the slice exactly and was
stopped in the top's routing (see Status). The RTL is frozen at commit 7c4c45a, with one change to the flow
table's assertions since (see *RTL freeze* in the specification). The retransmission revision's slice
(slice-eco-2) gives SIGNOFF OPEN, with only the equivalence of 30 flow-hash registers open as a fault of
the command, which the flow's own BDD proof stands in for.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with OCV | 900 MHz (1,111 ps) | slice +140.2 ps, top +125.4 ps (sign-off); flat +97.9 ps | fmon_slice, fmon_top, flat-4 |
| fabric clock | 400 MHz | top hclk +735.6 ps (flow, extracted) | top-route-5 |
| power | (reported) | slice 79.48 mW, top 653.2 mW at the workload, TT | fmon_slice, fmon_top |
| hold at FF | met | slice +6.2 ps; top +3.6 ps, outputs +42.0 ps (sign-off; +2.8 ps at TT in shift); flat +3.6 ps at FF, +11.9 ps at SS | fmon_slice, fmon_top, flat-4 |
| cycle-6 loop reserve | at least 100 ps at SS | +156.4 ps into the flow-table registers | slice-route-8 |
| throughput | 230 Gb/s a slice | 230.42 Gb/s at both levels (bench workload) | fmon_slice |
| latency | at most 10 cycles | 10 cycles in every run of both benches | fmon_slice |
| partition utilization | 53% after routing, about 2:1 | 52.1% with taps; core 152.550 x 76.140 um | slice-route-8 (scripts/cell_mix.py) |
| outline | slice at most 12,500 um2, top at most 135,000 um2 | 12,448 um2 and 125,767 um2 | fmon_slice, fmon_top |
| top channels | at most 12 um | 6.036 um | top-route-5 |
| SLVT share | at most 35% of cells | slice 8.6%, top 7.0% of its own 37,074 cells, 8.3% of all 234,034 | slice-route-8, top-route-5 (scripts/cell_mix.py) |
| static IR drop | 3% (1.0% slice, 2.0% top) | slice 0.87% and 0.85%; top VDD 0.80%, VSS 0.75% | fmon_slice, fmon_top |
| DRC, LVS, routing | clean | both levels: 0 DRC beyond a stock block's, LVS pass, 0 router markers | fmon_slice, fmon_top |
| port-register skew | within 5% of the period | slice 30.6 ps of 55.6 ps at SS; top 4.1 ps; flat 27.8 ps at slice 1 | fmon_slice, fmon_top, flat-4 |
| clock distribution (the specification's own bound) | slices within 5 ps of the north region at FF, 10 ps at SS | -11.6 to +5.7 ps at FF, -8.1 to +18.7 ps at SS (a miss) | top-route-5 |
| size | about 24,000 cells a slice, 12,000 top | 18,709 a slice and 21,406 top own at synthesis; 24,620 a slice and 37,074 top own routed | runs/sizing.rst, slice-route-8, top-route-5 |
| mutants | 26 of 30, 14 of 20 control | slice 28/30 and 20/20; top 27/30 and 19/20 | fmon_slice, fmon_top |
| coverage | 90% lines and branches | slice 100% and 100%; top 98.9% and 98.0% | fmon_slice, fmon_top |

The slice views that `write_timing_model` writes carry none of the slice's derates, so the top read hold
across the slices' edges 7 to 34 ps better than flat timing did, which was flat-3's miss (hold -3.1 ps at
FF and -4.0 ps at SS). The top's hold fix and its final flavour swaps now derate the views' output arcs
(early 0.87) and hold checks (early 1.27), values measured so that no slice pin reads better at the top
than flat (flow/fmon_top/slice_derate.tcl). That cost 5,816 hold buffers on the slices' inputs and left the
top's setup and its clock distribution as they were; flat setup at SS fell from +109.6 to +97.9 ps. The
top's own scripts pass on top-route-5: scan shift through 11 chains of 44,099 flops, and the cell mix.
The records are runs/fmon_slice_route.rst, runs/fmon_top_route.rst (route 5), runs/fmon_slice_eco.rst,
runs/clean_build.rst and doc/verification_flat.rst.

## Status

Closed: the specification, interface and review documents (doc/), the Murphi models of the flow-table
rules (`make model`), the Python reference model and generated vectors, the RTL of both levels at full
size (frozen), both self-checking benches, mutants and coverage in CI, constraints by mode and level, both
levels routed to GDS and signed off (slice-route-8, top-route-5), flat timing of the hierarchy (flat-4),
and the project's own scripts: four-state reset, scan shift, cell mix and utilization, floorplan, flat
timing and clock insertion at port registers.

Open:

- No `make signoff` has yet run to its end from a clean checkout. The first (clean-1, at af8fd87, the flow
  of top-route-5) rebuilt the slice and its sign-off run identically to slice-route-8 (SIGNOFF PASS, every
  figure equal) and was stopped during the top's first detailed route, so that the session could land; a
  whole clean run takes about five hours (runs/clean_build.rst). The top's detailed placement is not
  repeatable (`optimize_mirroring` mirrored from 11,658 to 11,660 instances in eight runs from the same
  input, design review C9), so a clean top is a layout of its own.
- The top's clock distribution misses the specification's own bound of 5 ps at FF and 10 ps at SS
  (slices -11.6 to +5.7 ps and -8.1 to +18.7 ps from the north region's flops in top-route-5). Three
  attempts are recorded in runs/fmon_top_route.rst: chains set at global route (route 3: -52.8 to -11.2 ps
  at FF), chains set again on the extracted routes (route 4: -11.6 to +5.4 ps) and a tree symmetric along
  the stack (built through global route, its detailed route unfinished, not in the flow). The bound was
  set for hold at the ports, which the hold repair with the slice derates now meets in flat timing.
- The retransmission revision: its slice is SIGNOFF OPEN (slice-eco-2, the equivalence of 30 flow-hash
  registers open with a pending row whose reason starts with `tool:`, `make slice-eco-prove` in its place;
  tried again with signoff 1.6d on 2026-12-26, still undecided). The top around it (run fmon_top_eco on
  top-route-5, frozen with 0 changes) is SIGNOFF OPEN with 29 checks passed, for the same item carried up
  by the levels check. Its flat timing passes (flat-eco-1 on slice-eco-2 and top-route-5: setup +100.0 ps
  at SS, hold +3.6 ps at FF and +12.5 ps at SS).
- Release 1.0 is not made. The release bars pass at both levels of the base revision on the builds made
  stage by stage: the slice in run release_fmon_slice (slice-route-8, 29 passed) and the top in run
  release_fmon_top (top-route-5, 30 passed, with its row of runs/signoff.csv compared). Still missing: one
  `make release` from a clean checkout (make signoff, make handoff and the release runs of every level),
  and the retransmission revision's release runs, which its open equivalence item fails, since nothing may
  be open in a release run. The hand-off command is `make handoff`; its base set was last written from
  top-route-5 and the runs fmon_slice and fmon_top, and the retransmission set, last written from
  top-route-4, is stale (doc/integration.rst, What was run).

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
| `make signoff` | both revisions of both levels rebuilt to GDS (the base slice, then side by side the top, the retransmission ECO on the slice and the frozen top with it), `signoff run` on each of the four configurations, the project's own scripts on the base databases and flat timing of the retransmission revision; the verdicts are printed at the end (outside CI; about five hours at 8 threads by the stage times of the runs in runs/, since no clean run has ended yet). `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make release` | `make signoff`, then `make handoff`, then `signoff run --release` on each configuration, with every verdict printed |
| `make model` | the Murphi models (outside CI) |
| `make formal` | the proof of the counter snapshot |
| `make slice-final`, `make top-final` | the flow of each level to GDS (`slice-place`, `top-place` stop at detailed placement) |
| `make check-flat` | flat timing of both levels' final netlists and parasitics, and clock insertion at port registers (`make check-flat-eco`: the same for the retransmission revision) |
| `make handoff` | the views and reports for the chip team, one set a revision in build/handoff/base and build/handoff/retransmission, each with a manifest |

Build output goes to `build/`. Runs are recorded in runs/ (runs.csv and one record per run that decided
something).
