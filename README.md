# Ailanthus-FMON

Ailanthus-FMON is the inline TCP flow monitor of a 1.6 Tb/s network inspection processor, in ASAP7 at
900 MHz. Eight copies of one hardened partition, `fmon_slice`, each serving one 200GbE port with eight
128x64 two-port SRAMs as an eight-way flow table, stand under the top level `fmon_top`, which holds the
AHB-Lite registers, the per-slice counters, the aging sweep and the timestamp. Every packet leaves a slice
exactly 10 cycles after it arrives; in-order segments of tracked flows are copied to a client port with
credit return, out-of-order ones are dropped and untracked ones pass.

![routed fmon_slice](runs/slice_routed.png)

The routed slice (run slice-route-7, signed off): ingress west, the SRAM block in the middle, egress and
client east (flops blue, buffers green, other logic orange, memories grey). The routed top, eight slices
stacked under the north region, is in runs/top_routed.png.

## Targets and results

The design is not signed off. The slice passes the whole of `signoff` (run fmon_slice: SIGNOFF PASS, on
slice-route-7); the project's own cell-mix script puts its utilization at 53.3%, over the 53% target. The
top is routed to GDS (top-route-2) with its hold missed by 54.0 ps at FF, because its clock chains moved
when they were routed. The RTL is frozen at commit 7c4c45a (see *RTL freeze* in the specification).

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with OCV | 900 MHz (1,111 ps) | slice +146.2 ps, top +26.9 ps (sign-off); flat +63.1 ps | fmon_slice, fmon_top, flat-1 |
| fabric clock | 400 MHz | top hclk +729.7 ps (flow, extracted) | top-route-2 |
| power | (reported) | slice 79.95 mW, top 656.2 mW at the workload, TT | fmon_slice, fmon_top |
| hold at FF | met | slice +6.4 ps; top -54.0 ps on 92 endpoints, outputs -6.9 ps (sign-off); flat -54.0 ps on 985 | fmon_slice, fmon_top, flat-1 |
| cycle-6 loop reserve | at least 100 ps at SS | +176.2 ps into the flow-table registers | slice-route-7 |
| throughput | 230 Gb/s a slice | 230.42 Gb/s at both levels (bench workload) | fmon_slice |
| latency | at most 10 cycles | 10 cycles in every run of both benches | fmon_slice |
| partition utilization | 53% after routing, about 2:1 | 53.3% with taps (a miss), 52.7% by sign-off's cell area; core 151.956 x 76.140 um | slice-route-7 |
| top channels | at most 12 um | 6.036 um | top-route-2 |
| SLVT share | at most 35% of cells | slice 12.2%, top 8.2% of its own cells, 11.7% of all 242,807 | slice-route-7, top-route-2 (scripts/cell_mix.py) |
| static IR drop | 3% (1.0% slice, 2.0% top) | slice 0.92%; top VDD 2.31%, VSS 3.72% (a miss) | fmon_slice, fmon_top |
| DRC, LVS, routing | clean | both levels: 0 DRC beyond a stock block's, LVS pass, 0 router markers | fmon_slice, fmon_top |
| port-register skew | within 5% of the period | slice 23.1 ps of 55.6 ps at SS; flat 90.2 ps at slice 2 (a miss) | fmon_slice, flat-1 |
| size | about 24,000 cells a slice, 12,000 top | 18,490 a slice and 21,406 top own at synthesis; 26,346 a slice and 32,039 top own routed | runs/sizing.rst, slice-route-7, top-route-2 |
| mutants | 26 of 30, 14 of 20 control | slice 28/30 and 20/20; top 27/30 and 19/20 | fmon_slice, fmon_top |
| coverage | 90% lines and branches | slice 100% and 100%; top 98.9% and 98.0% | fmon_slice, fmon_top |

The top's first full sign-off run (fmon_top, on top-route-2) gives SIGNOFF FAIL on three checks: hold
(-54.0 ps at FF, from the clock chains), static IR drop (VDD 2.31%, VSS 3.72%, limit 2.0%) and gate
simulation (an assertion in the slice RTL that fires from the random start state). DRC, LVS, crossings,
equivalence, coverage, mutants and the other 20 checks pass. Flat timing of the hierarchy (run flat-1)
fails hold and the port-register window for the same clock chains. Every miss stands in
`signoff/pending`, and runs/fmon_top_signoff_1.rst and runs/fmon_top_route.rst give the causes.

## Status

Closed: the specification, interface and review documents (doc/), the Murphi models of the flow-table
rules (`make model`), the Python reference model and generated vectors, the RTL of both levels at full
size (frozen), both self-checking benches, mutants and coverage in CI, constraints by mode and level, the
slice routed and signed off, the top routed to GDS, and the project's own scripts: four-state reset,
scan shift, cell mix and utilization, floorplan, flat timing and clock insertion at port registers.

Open, each in `signoff/pending` with its figure: the slice's utilization (53.3%), the top's hold (the
clock chains, and the ECO that sets them again on the routes, whose route did not converge), the top's IR
drop, the top's gate simulation (the flow table's assertion guard, an RTL change after the freeze), and
flat timing of the hierarchy. `make signoff`
rebuilds both levels and runs all of it; it fails until every level says SIGNOFF PASS and every own
script passes. Weaknesses found by reasoning and not yet tested are listed in doc/design_review.rst.

## Tools

The project needs, on PATH: `signoff` (the sign-off command: only its SIGNOFF PASS is sign-off), OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, SymbiYosys
with Z3, KLayout, Python 3, and for `make model` rumur (Debian package).

## Use

| command | what it does |
|---|---|
| `make ci` | the landing checks, which CI runs through `.ci/run`: `signoff run --only lock,design,bench,mutants,coverage` at both levels, the slice flow through detailed placement with the flow's checks, `signoff run --early` on the placed slice and the synthesized top, and the floorplan and flow checks with their damaged inputs |
| `make signoff` | both levels rebuilt to GDS, `signoff run` on each, and the project's own scripts on the final databases (hours; outside CI) |
| `make model` | the Murphi models (outside CI) |
| `make formal` | the proof of the counter snapshot |
| `make slice-final`, `make top-final` | the flow of each level to GDS (`slice-place`, `top-place` stop at detailed placement) |
| `make check-flat` | flat timing of both levels' final netlists and parasitics, and clock insertion at port registers |
| `make handoff` | the views and reports for the chip team, one set a revision in build/handoff/base and build/handoff/retransmission, each with a manifest |

Build output goes to `build/`. Runs are recorded in runs/ (runs.csv and one record per run that decided
something).
