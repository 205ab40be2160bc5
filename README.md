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
top-bound-1, eight slices stacked under the north region and clocked by a tree symmetric along the
stack, is in runs/top_routed.png, as its final report draws it (flow/fmon_top/figures.tcl and image.py).

## Targets and results

The design at this commit is signed off in its base revision by run top-bound-1
(runs/fmon_top_clock.rst, Run top-bound-1): `make signoff SIGNOFF_FLAGS=--record` in the clone of the
clean build clean-5 (runs/clean_build.rst, Attempt 5, a `make signoff` from an empty `build/` at 53e8c67,
resumed once at 3d6e51d), fast-forwarded to cf55f30 on 30 December 2026 at 14:00 UTC. The only input of a
stage that changed was the top's hold swap stage, which now sets the clock chains' and the slices' leaf
buffers' flavours against the north region's flops and the specification's clock bound
(flow/fmon_top/chain_bound.tcl), so the make reran the top's final stage alone and kept every earlier
database of clean-5: the placement, the routes and the hold buffers are clean-5's, and 27 clock cells
have another flavour. Then it ran every sign-off run and own script. The slice (run fmon_slice: SIGNOFF
PASS, 28 passed) and the top (run fmon_top: SIGNOFF PASS, 29 passed) pass `signoff`, and every own script
passed in the same make. The retransmission revision is not signed off: its slice and its top give
SIGNOFF OPEN, with only the equivalence of 30 flow-hash registers of the ECO slice open as a fault of the
command (the flow's own BDD proof stands in for it, scoped to exactly the registers that the run leaves
undecided). No `make signoff` from an empty `build/` has run at this commit; clean-5 is the last, one
commit of the flow earlier.

The RTL differs from release 1.1's in one term of the top's configuration crossing
(`rtl/fmon_config_cdc.sv`), so that STATUS[1] reads 1 in every cycle with STATUS[0] at 1; the top bench's
`core_reset` run checks it (*Ailanthus-FMON specification*, RTL freeze). The top is therefore a new
layout, made by the same flow; the slice and the ECO slice have every figure equal to release 1.1's,
first measured in slice-route-8 and slice-eco-2. `make handoff` wrote both hand-off sets from
top-bound-1's databases (doc/integration.rst); `make release` has not been run at this commit; the
release bars were run on the base levels alone (runs release_fmon_slice and release_fmon_top in
top-bound-1's clone: SIGNOFF PASS, 29 and 30 passed). The last release is 1.1, made by `make release` at commit
c68b2fd (run release-2, 29 December 2026; runs/release.rst) on the databases of the clean build clean-4,
with the RTL before the change; the one before it is 1.0 (0965f7d). In the table each figure names the
run that measured it; the runs fmon_slice, fmon_top and so on are the sign-off runs inside top-bound-1.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with OCV | 900 MHz (1,111 ps) | slice +140.2 ps, top +127.6 ps (sign-off); flat +121.8 ps | fmon_slice, fmon_top, flat-7 |
| fabric clock | 400 MHz | top hclk +731.7 ps (flow's final report, extracted) | top-bound-1 |
| power | (reported) | slice 79.48 mW, top 651.86 mW at the workload, TT | fmon_slice, fmon_top |
| hold at FF | met | slice +6.2 ps; top +9.1 ps in func and shift (`u_timestamp.epoch[3]` into link 7), outputs +48.7 ps (sign-off); flat +6.2 ps at FF, +14.9 ps at TT, +27.6 ps at SS in both modes | fmon_slice, fmon_top, flat-7 |
| cycle-6 loop reserve | at least 100 ps at SS | +156.4 ps into the flow-table registers | slice-route-8 |
| throughput | 230 Gb/s a slice | 230.42 Gb/s at both levels (bench workload) | fmon_slice, fmon_top |
| latency | at most 10 cycles | 10 cycles in every run of both benches | fmon_slice, fmon_top |
| partition utilization | 53% after routing, about 2:1 | 52.1% with taps; core 152.550 x 76.140 um | top-bound-1 (scripts/cell_mix.py) |
| outline | slice at most 12,500 um2, top at most 135,000 um2 | 12,448 um2 and 125,814 um2 (171.126 x 735.210 um) | fmon_slice, fmon_top |
| top channels | at most 12 um | 6.036 um | clean-5 floorplan (kept in top-bound-1) |
| SLVT share | at most 35% of cells | slice 8.6%, top 7.2% of its own 33,879 cells, 8.4% of all 230,839 | top-bound-1 (scripts/cell_mix.py) |
| static IR drop | 3% (1.0% slice, 2.0% top) | slice 0.87% and 0.85%; top VDD 0.80%, VSS 0.75% | fmon_slice, fmon_top |
| DRC, LVS, routing | clean | both levels: 0 DRC beyond a stock block's, LVS pass, 0 router markers | fmon_slice, fmon_top |
| port-register skew | within 5% of the period | slice 30.6 ps of 55.6 ps at SS; top 5.1 ps in func (10.3 ps in shift); flat 15.5 ps at slice 1 | fmon_slice, fmon_top, flat-7 |
| clock distribution (the specification's own bound) | each slice's flops and each link's registers within 5 ps of the north region at FF, 10 ps at SS | slices -3.6 to +0.7 ps at FF and +4.3 to +8.8 ps at SS (met); links -5.4 to -2.8 ps at FF (a miss: link 6, by 0.4 ps) and +5.5 to +8.7 ps at SS (met) | top-bound-1 final routes (the hold swap stage's bound figures) |
| size | about 24,000 cells a slice, 12,000 top | 18,709 a slice and 21,508 top own at synthesis; 24,620 a slice and 33,879 top own routed | runs/sizing.rst, fmon_slice, fmon_top |
| mutants | 26 of 30, 14 of 20 control | slice 28/30 and 20/20; top 27/30 and 19/20 | fmon_slice, fmon_top |
| coverage | 90% lines and branches | slice 100% and 100%; top 98.9% and 98.0% | fmon_slice, fmon_top |

Against release 1.1 (top-clock-4, built again identically in clean-4) the new top has 3,479 hold
buffers (3,222), 33,879 own cells (33,500), 4,697.4 um2 of own cell area (4,662.8), a die one row taller
(735.210 um against 734.940, since synthesis gave 21,508 own cells against 21,406 and the north region is
sized from their area) and 651.86 mW at the workload (651.78); the mean insertion of `clk` at its
registers is 530.3 ps at SS and 354.7 ps at FF (543.4 and 361.4), and flat setup at SS is +121.8 ps
(+79.4). Its hold buffers, all made in clean-5's stages, fall otherwise between the stages: the tree stage's repair on the placement's
estimate added 550 (2,094), global route 1,917 (853) and the hold fix on the final routes 1,087 (337);
by the boundary that they serve, 3,237 of them feed slices' ingress inputs (3,030)
(scripts/hold_classes_top.tcl on clean-5's databases, runs/clean_build.rst). Why the tree stage's
estimate asked for so many fewer with one term of the RTL changed was not traced.

The slice views that `write_timing_model` writes carry none of the slice's derates, so the top read hold
across the slices' edges 7 to 34 ps better than flat timing did, which was flat-3's miss. Release 1.0's
hold fix derated every view arc by the worst pin's factor, which cost 5,816 hold buffers on the slices'
inputs. Since release 1.1 the flow corrects the views pin by pin instead, with increments computed from
flat timing of the routed stage at FF and SS (flow/fmon_top/slice_calibration.tcl, read by
flow/fmon_top/slice_sdf.tcl). Each view is written in an OpenROAD session with its corner alone loaded,
so the fast view carries the fast clock-to-output (`egress_tvalid` 212.3 ps at FF against 367.3 ps at SS
at the smallest load, in release-2's views of the same slice). In top-bound-1 every own script passed, the
top's among them: scan shift through 11 chains of 44,099 flops, the cell mix, four-state reset, flat
timing, and the fault run of each. The records are runs/clean_build.rst, runs/fmon_slice_route.rst,
runs/fmon_top_clock.rst, runs/fmon_slice_eco.rst, runs/release.rst and doc/verification_flat.rst.

## Status

Closed: the specification, interface and review documents (doc/), the Murphi models of the flow-table
rules (`make model`), the Python reference model and generated vectors, the RTL of both levels at full
size (frozen, with the two changes that *Ailanthus-FMON specification*, RTL freeze, lists), both self-checking benches, mutants and
coverage in CI, constraints by mode and level, both levels of the current RTL routed to GDS in a `make
signoff` from an empty `build/` in a fresh clone (clean-5, stopped once and resumed in the same clone;
about 10 h 25 min of stage and run time on this machine) and signed off, with the top's clock flavours
set again against the specification's bound, in the same clone (top-bound-1), flat timing of the hierarchy, the project's
own scripts (four-state reset, scan shift, cell mix and utilization, floorplan, flat timing and clock
insertion at port registers, each with its fault run), a flow that repeats (clean-4 wrote the slice's
databases identical to slice-route-8's and the top's final netlist, DEF and parasitics identical to
top-clock-4's, design review C9; clean-5's slice and ECO slice give every sign-off figure of
slice-route-8 and slice-eco-2), the
retransmission ECO with its patch, tests and sign-off configurations, the top's clock tree symmetric
along the stack with the slices, and every link at SS, within the specification's own clock bound, and release 1.1 of the base
revision on the RTL before the STATUS[1] change (release-2: both levels pass the release bars), and
both hand-off sets of the current RTL (36 files each, written from top-bound-1's databases) with the
integration notes, doc/integration.rst.

Open:

- No release of the current RTL. `make handoff` wrote both hand-off sets from top-bound-1's databases
  (doc/integration.rst), but `make release` has not been run on them. The base levels pass the release bars (`signoff run
  --release` by hand after the make, runs release_fmon_slice and release_fmon_top: SIGNOFF PASS, 29 and
  30 passed); the retransmission levels were not run with `--release`, which they fail by rule. A single `make release` from empty has never been run;
  release-2 reused clean-4's databases and took 2 h 59 min after clean-4's 4 h 30 min, on a faster
  machine than clean-5's, and no `make signoff` from empty has run at this commit (clean-5 ran one commit
  of the flow earlier; top-bound-1 reran only the top's final stage in its clone).
- The retransmission revision is not signed off. Its slice is SIGNOFF OPEN in top-bound-1 (run
  fmon_slice_eco, 28 passed; every figure equal to slice-eco-2's): the equivalence of 30 flow-hash
  registers is open with a pending row whose reason starts with `tool:`, and `make slice-eco-prove` proves
  them by BDD in its place and fails unless the sign-off run leaves exactly those 30 undecided, none
  different and every other equivalence item passed (scripts/eco_equiv_scope.py; in top-bound-1's make it
  passed, and each of its fault runs failed). The command's SAT sweep leaves them undecided in every run
  so far, the last two on 30 December 2026 with signoff 1.6d (the item alone with `--only equiv`, and
  top-bound-1's full run); its `patience` setting leaves the sweep's conflict limit as
  it was. Its top is SIGNOFF OPEN (run fmon_top_eco, 29 passed, open: levels), for that item carried up by the levels
  check, and its flat timing passes. Both levels would fail the release bars by rule, since nothing may be
  open in a release run, as they did in release-2 (release_fmon_slice_eco and release_fmon_top_eco:
  SIGNOFF FAIL, failed: equiv and levels).
- Link 6's registers miss the specification's own clock bound at FF (each slice's flops and each link's
  registers within 5 ps of the north region's flops at FF, 10 ps at SS). In top-bound-1 the slices lie
  from -3.6 to +0.7 ps at FF and +4.3 to +8.8 ps at SS and the links from -5.4 to -2.8 ps at FF and +5.5
  to +8.7 ps at SS: link 6 is 0.4 ps beyond the FF bound, every other offset is within it. The final
  flavour step sets every branch against the north region's flops and the bound, but a flavour swap moves
  a branch three times as much at SS as at FF, so link 6 could reach the FF bound only by leaving the SS
  one; its chain's cell count is set at the earlier stages against its own slice, which this run did not
  repeat (runs/fmon_top_clock.rst, Run top-bound-1). In clean-5 the links lay from -5.9 to -2.4 ps at FF
  (five links over) and +3.4 to +10.2 ps at SS (link 6 over), in top-clock-4 from -6.8 to -2.1 ps at FF.
  The port hold that the bound protects is met in flat timing (+6.2 ps at FF, flat-7). The miss stands
  in signoff/pending as the project's own row `clock-distribution`.
- Most of the top's ingress hold buffers are set at the tree and global route stages, whose estimates
  read the distribution on M5 and put the slice pins about 160 ps late at FF. In top-clock-4 every
  ingress pin kept 19.2 to 32.7 ps of hold slack on the final routes against the repair's 10 ps, and a
  scratch trial removed 1,139 of them by their slack (0 router markers) with flat timing still passing
  at 13.0 ps of hold at FF on every ingress path (runs/fmon_top_clock.rst). In clean-5 (whose hold
  buffers top-bound-1 keeps), whose hold fix on the final routes added 1,087, the surplus was not measured. The flow does not yet remove them.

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
| `make signoff` | both revisions of both levels rebuilt to GDS (the base slice, then side by side the top, the retransmission ECO on the slice and the frozen top with it), `signoff run` on each of the four configurations, the project's own scripts on the base databases, and flat timing of the retransmission revision with the BDD proof of the ECO slice's hash registers (`make slice-eco-prove` and its fault run); the verdicts are printed at the end (outside CI; from empty at the pinned thread counts, 4 h 30 min in the clean build clean-4 and about 10 h 25 min in clean-5, in two parts on a slower machine; on current databases, as in release-2, 1 h 28 min; with only the top's final stage to redo, as in top-bound-1, 3 h 4 min on the slower machine). `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make release` | `make signoff`, then `make handoff`, then `signoff run --release` on each configuration, with every verdict printed (release-2: 00:58 to 03:58 UTC, 2 h 59 min, on clean-4's current databases) |
| `make model` | the Murphi models (outside CI) |
| `make formal` | the proof of the counter snapshot |
| `make slice-final`, `make top-final` | the flow of each level to GDS (`slice-place`, `top-place` stop at detailed placement) |
| `make check-flat` | flat timing of both levels' final netlists and parasitics, and clock insertion at port registers (`make check-flat-eco`: the same for the retransmission revision) |
| `make handoff` | the views and reports for the chip team, one set a revision in build/handoff/base and build/handoff/retransmission, each with a manifest |
| `make port-paths` | the top's worst input and output paths in func at SS and FF for each revision, from the hand-off sets' databases and views (build/handoff/port_paths) |

Build output goes to `build/`. Runs are recorded in runs/ (runs.csv and one record per run that decided
something).
