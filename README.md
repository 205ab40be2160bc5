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

The design is not signed off. The slice has been routed once and run through the whole of `signoff`
(run fmon_slice_full: SIGNOFF FAIL on hold, clock skew and slew at port registers, and data slew; every
other check passed, DRC and LVS included). The top is placed, not yet routed. The figures below come from
the runs named; fmon_slice_full ran on the RTL of 7c4c45a with the back-end stages that were landed
afterwards in 250cf97.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with OCV | 900 MHz (1,111 ps) | slice routed and extracted: +65.6 ps; top placed, ideal clocks: +15.3 ps | fmon_slice_full, top-trial-4 |
| fabric clock | 400 MHz | top placed: hclk +756.8 ps | top-trial-4 |
| hold at FF | met | slice routed: -20.8 ps on 181 endpoints (not yet repaired after routing); top placed: -54.7 ps | fmon_slice_full, top-trial-4 |
| cycle-6 loop reserve | at least 100 ps at SS | +283.2 ps placed; +65.6 ps routed on the compare path (a miss) | slice-trial-7, fmon_slice_full |
| throughput | 230 Gb/s a slice | 230.42 Gb/s at both levels (bench workload) | bench |
| latency | at most 10 cycles | 10 cycles in every run of both benches | bench |
| partition utilization | 53% after routing, about 2:1 | 52.6%, core 151.956 x 76.140 um | fmon_slice_full |
| top channels | at most 12 um | 6.036 um | top-trial-4 |
| SLVT share | at most 35% of cells | slice 15.6% placed, top 8.9% of its own cells | checks-1 in doc/verification_scripts.rst |
| static IR drop | 3% (1.0% slice, 2.0% top) | slice 0.92% | fmon_slice_full |
| DRC, LVS, routing | clean | slice: 0 DRC beyond a stock block's, LVS pass, 0 router violations | fmon_slice_full |
| size | about 24,000 cells a slice, 12,000 top | 18,490 a slice, 21,406 top own (synthesis) | runs/sizing.rst |
| mutants | 26 of 30, 14 of 20 control | slice 28/30 and 20/20; top 27/30 and 19/20 | doc/verification_mutants.rst |
| coverage | 90% lines and branches | slice 100% and 100%; top not yet measured | fix_slice_quality |

## Status

Closed for the trial netlist: the specification, interface and review documents (doc/), the Murphi models
of the flow-table rules (`make model`), the Python reference model and generated vectors, the RTL of both
levels at full size, both self-checking benches passing, mutants in CI, constraints by mode and level, and
both levels placed on their designed floorplans at 900 MHz.

Open: the misses of the slice's full sign-off run and the cycle-6 reserve after routing (each in
`signoff/pending`), the top's clock trees, routing, GDS and full sign-off run, the project's own scripts
that need routed databases of both levels (flat timing, skew and insertion at port registers), coverage
at the top, and RTL freeze. Weaknesses found by reasoning and not yet tested are listed in doc/design_review.rst.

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
