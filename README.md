# Ailanthus-FMON

Ailanthus-FMON is the inline TCP flow monitor of a 1.6 Tb/s network inspection processor, in ASAP7 at
900 MHz. Eight copies of one hardened partition, `fmon_slice`, each serving one 200GbE port with eight
128x64 two-port SRAMs as an eight-way flow table, stand under the top level `fmon_top`, which holds the
AHB-Lite registers, the per-slice counters, the aging sweep and the timestamp. Every packet leaves a slice
exactly 10 cycles after it arrives; in-order segments of tracked flows are copied to a client port with
credit return, out-of-order ones are dropped and untracked ones pass.

![placed fmon_slice](runs/slice_placed.png)

The placed slice (run slice-trial-7): ingress west, the SRAM block in four columns of two along the south
edge, egress and client east.

## Targets and results

The design is not signed off. No level has been routed or run through the whole of `signoff` yet; the
figures below come from the runs named, on the commits named.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS with OCV | 900 MHz (1,111 ps) | slice placed, ideal clocks: WNS +257.5 ps, TNS 0 | slice-trial-7, 2c6bfdd |
| core clock at the top | 900 MHz | top placed, ideal clocks: WNS +15.3 ps | top-trial-4, 7c4c45a |
| fabric clock | 400 MHz | top placed: hclk WNS +756.8 ps | top-trial-4, 7c4c45a |
| hold at FF | met | slice -6.5 ps, top -54.7 ps (before the clock tree and hold repair) | slice-trial-7, top-trial-4 |
| throughput | 230 Gb/s a slice | 230.42 Gb/s at both levels (bench workload) | bench, 98efbf3 and 7c4c45a |
| latency | at most 10 cycles | 10 cycles in every run of both benches | bench |
| cycle-6 loop reserve | at least 100 ps at SS | +283.2 ps placed | slice-trial-7 |
| partition utilization | 53% after routing, about 2:1 | 48.7% placed, core 151.956 x 76.140 um | slice-trial-7 |
| top channels | at most 12 um | 6.036 um | top-trial-4 |
| SLVT share | at most 35% of cells | slice 15.6% placed | slice-trial-7 |
| static IR drop | 3% (1.0% slice, 2.0% top) | not run | |
| size | about 24,000 cells a slice, 12,000 top | 18,490 a slice, 21,406 top own (synthesis) | runs/sizing.rst |
| mutants | 26 of 30, 14 of 20 control | slice 28/30 and 20/20; top 26/30 and 19/20 | CI |
| coverage | 90% lines and branches | slice 100% and 100% (top not yet measured) | signoff coverage |

## Status

Closed for the trial netlist: the specification, interface and review documents (doc/), the Murphi models
of the flow-table rules (`make model`), the Python reference model and generated vectors, the RTL of both
levels at full size, both self-checking benches passing, mutants in CI, constraints by mode and level, and
both levels placed on their designed floorplans at 900 MHz.

Open: clock trees, routing, GDS and the full sign-off runs of both levels; the project's own scripts that
need routed databases (flat timing, skew and insertion at port registers); every item in
`signoff/pending`. Weaknesses found by reasoning and not yet tested are listed in doc/design_review.rst.

## Tools

The project needs, on PATH: `signoff` (the sign-off command: only its SIGNOFF PASS is sign-off), OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, SymbiYosys
with Z3, KLayout, Python 3, and for `make model` rumur (Debian package).

## Use

| command | what it does |
|---|---|
| `make ci` | the landing checks, which CI runs through `.ci/run`: `signoff run --only lock,design,bench,mutants` at both levels, the slice flow through detailed placement with the flow's checks, `signoff run --early` on the placed slice and the synthesized top, and the floorplan and flow checks with their damaged inputs |
| `make model` | the Murphi models (outside CI) |
| `make formal` | the proof of the counter snapshot |
| `make slice-place`, `make top-place` | the flow of each level to detailed placement |

Build output goes to `build/`. Runs are recorded in runs/ (runs.csv and one record per run that decided
something).
