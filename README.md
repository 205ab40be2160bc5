# Ailanthus-FMON

Ailanthus-FMON is the inline TCP flow monitor of a 1.6 Tb/s network inspection processor, in ASAP7 at
900 MHz. Eight copies of one hardened partition, `fmon_slice`, each serving one 200GbE port with eight
128x64 two-port SRAMs as an eight-way flow table, stand under the top level `fmon_top`, which holds the
AHB-Lite registers, the per-slice counters, the aging sweep and the timestamp. Every packet leaves a slice
exactly 10 cycles after it arrives; in-order segments of tracked flows are copied to a client port with
credit return, out-of-order ones are dropped and untracked ones pass.

![routed fmon_slice](runs/slice_routed.png)

The routed slice (run slice-route-8, signed off): ingress west, the SRAM block in the middle, egress and
client east (flops blue, buffers green, other logic orange, memories grey). The routed top, eight slices
stacked under the north region, is in runs/top_routed.png.

## Targets and results

Both levels pass the whole of `signoff`: the slice on slice-route-8 (run fmon_slice: SIGNOFF PASS) and
the top on top-route-4 (run fmon_top: SIGNOFF PASS, 29 checks passed). The slice's utilization is 52.1% by
the project's own reading. Flat timing of the hierarchy (flat-3) still fails hold by 3.1 ps at FF and
4.0 ps at SS, and that miss stands open (see below). The RTL is frozen at commit 7c4c45a, with one change
to the flow table's assertions since (see *RTL freeze* in the specification). The retransmission revision's
slice (slice-eco-2) gives SIGNOFF OPEN, with only the equivalence of 30 flow-hash registers open as a fault
of the command, which the flow's own BDD proof stands in for.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with OCV | 900 MHz (1,111 ps) | slice +140.2 ps, top +125.4 ps (sign-off); flat +109.6 ps | fmon_slice, fmon_top, flat-3 |
| fabric clock | 400 MHz | top hclk +735.6 ps (flow, extracted) | top-route-4 |
| power | (reported) | slice 79.48 mW, top 652.6 mW at the workload, TT | fmon_slice, fmon_top |
| hold at FF | met | slice +6.2 ps; top +3.6 ps, outputs +42.1 ps (sign-off); flat -3.1 ps on 113 endpoints and -4.0 ps at SS (a miss) | fmon_slice, fmon_top, flat-3 |
| cycle-6 loop reserve | at least 100 ps at SS | +156.4 ps into the flow-table registers | slice-route-8 |
| throughput | 230 Gb/s a slice | 230.42 Gb/s at both levels (bench workload) | fmon_slice |
| latency | at most 10 cycles | 10 cycles in every run of both benches | fmon_slice |
| partition utilization | 53% after routing, about 2:1 | 52.1% with taps; core 152.550 x 76.140 um | slice-route-8 (scripts/cell_mix.py) |
| outline | slice at most 12,500 um2, top at most 135,000 um2 | 12,448 um2 and 125,767 um2 | fmon_slice, fmon_top |
| top channels | at most 12 um | 6.036 um | top-route-4 |
| SLVT share | at most 35% of cells | slice 8.6%, top 8.0% of its own cells, 8.5% of all 229,501 | slice-route-8, top-route-4 (scripts/cell_mix.py) |
| static IR drop | 3% (1.0% slice, 2.0% top) | slice 0.87% and 0.85%; top VDD 0.80%, VSS 0.75% | fmon_slice, fmon_top |
| DRC, LVS, routing | clean | both levels: 0 DRC beyond a stock block's, LVS pass, 0 router markers | fmon_slice, fmon_top |
| port-register skew | within 5% of the period | slice 30.6 ps of 55.6 ps at SS; top 4.1 ps; flat 28.0 ps at slice 1 | fmon_slice, fmon_top, flat-3 |
| size | about 24,000 cells a slice, 12,000 top | 18,709 a slice and 21,406 top own at synthesis; 24,620 a slice and 32,541 top own routed | runs/sizing.rst, slice-route-8, top-route-4 |
| mutants | 26 of 30, 14 of 20 control | slice 28/30 and 20/20; top 27/30 and 19/20 | fmon_slice, fmon_top |
| coverage | 90% lines and branches | slice 100% and 100%; top 98.9% and 98.0% | fmon_slice, fmon_top |

The top's sign-off run on top-route-4 passes every check, slew included: the hold and slew stages' routes
now cross the slices on M7 instead of going round them, which had put 12 hold buffer inputs over the limit
in top-route-3. The top's delay chains are set again on the extracted routes, which brought the slices from
-52.8..-11.2 ps around the north region's flops at FF to -11.6..+5.4 ps. Flat timing of the hierarchy
(run flat-3) passes setup and the port-register windows and fails hold by 3.1 ps at FF (slice 7's ingress
registers) and 4.0 ps at SS (slice 4's event outputs into link 4). Both are paths across a slice's edge that
the top's sign-off reads at +17.8 and +11.0 ps through the slice's views, because `write_timing_model`
writes the slice's arcs and checks without its derates, so hold across the slices' edges is 14 to 22 ps
optimistic at the top (runs/fmon_top_route.rst, route 4).
The records are runs/fmon_slice_route.rst, runs/fmon_top_route.rst, runs/fmon_slice_eco.rst and
doc/verification_flat.rst.

## Status

Closed: the specification, interface and review documents (doc/), the Murphi models of the flow-table
rules (`make model`), the Python reference model and generated vectors, the RTL of both levels at full
size (frozen), both self-checking benches, mutants and coverage in CI, constraints by mode and level, both
levels routed to GDS and signed off (slice-route-8, top-route-4), and the project's
own scripts: four-state reset, scan shift, cell mix and utilization, floorplan, flat timing and clock
insertion at port registers.

Open:

- Flat timing (`make check-flat`, run flat-3) fails hold by 3.1 ps at FF and 4.0 ps at SS and stays in
  `signoff/pending`. Two causes are found and not yet fixed: the slice's views carry its arcs and checks
  without its derates, so the top's hold repair sees the paths across the slices' edges 14 to 22 ps too
  well, and the trunk, routed without a spacing rule, moved every slice by 8.5 ps when the hold fix routed beside it,
  after the chains had been set. The distribution thus misses the 5 ps at FF that the specification asks of
  it (-11.6 to +5.4 ps in top-route-4). A tree symmetric along the stack, routed first and held, was tried
  through global route (branch top-clock-tree-wip) and is not part of the flow.
- No `make signoff` has yet run from a clean checkout: both levels' results come from builds made stage by
  stage (the slice's detailed route of slice-route-8 was taken from the router's last write by hand, and
  top-route-4 restarted from route 3's detailed route).
- The retransmission revision: its slice is SIGNOFF OPEN (slice-eco-2, the equivalence of 30 flow-hash
  registers open with a pending row whose reason starts with `tool:`, `make slice-eco-prove` in its place).
  The top around it (run fmon_top_eco on top-route-4, frozen with 0 changes) is SIGNOFF OPEN with 29
  checks passed, for the same item carried up by the levels check. The hand-off sets of both revisions
  (`make handoff`) are not made yet.
- Release 1.0: the slice passes `signoff run --release` (run release_fmon_slice on slice-route-8); the
  top's release run has not been made, and the flat timing miss above stands against a release.

`make signoff` rebuilds both levels and runs all of it; it fails until every level says SIGNOFF PASS and
every own script passes. Weaknesses found by reasoning and not yet tested are listed in
doc/design_review.rst.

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
