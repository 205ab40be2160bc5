# Ailanthus-FMON

Ailanthus-FMON is the inline TCP flow monitor of a 1.6 Tb/s network inspection processor, in ASAP7 at
900 MHz. Eight copies of one hardened partition, `fmon_slice`, each serving one 200GbE port with eight
128x64 two-port SRAMs as an eight-way flow table, stand under the top level `fmon_top`, which holds the
AHB-Lite registers, the per-slice counters, the aging sweep and the timestamp. Every packet leaves a slice
exactly 10 cycles after it arrives; in-order segments of tracked flows are copied to a client port with
credit return, out-of-order ones are dropped and untracked ones pass.

![routed fmon_slice](runs/slice_routed.png)

The routed slice (run slice-route-8, signed off): ingress west, the SRAM block in the middle, egress and
client east (flops blue, buffers green, other logic orange, memories grey). The routed top of release 1.1
(run top-clock-4, built again identically in clean-4), eight slices stacked under the north region and
clocked by a tree symmetric along the stack, is in runs/top_routed.png, as its final report draws it
(flow/fmon_top/figures.tcl and image.py).

## Targets and results

The RTL at this commit is not yet laid out and signed off. It differs from release 1.1 in one term of
the top's configuration crossing (`rtl/fmon_config_cdc.sv`): STATUS[1] reads 1 in every cycle with
STATUS[0] at 1, where release 1.1 returns STATUS 0x00000001 in the first data-phase cycle of a core reset;
the top bench's `core_reset` run checks it and fails on release 1.1's RTL. The clean build clean-5 of this
RTL (runs/clean_build.rst, Attempt 5) was stopped with the top in its slew fix, after a hold fix with 0
router markers; its slice is SIGNOFF PASS and its ECO slice SIGNOFF OPEN on the tool row alone, each with
every figure equal to release 1.1's. Until a build of this RTL is signed off, the
figures below are those of release 1.1, laid out from the RTL before the change.

This is release 1.1, made by `make release` at commit c68b2fd (run release-2, 29 December 2026;
runs/release.rst, *Release 1.1*) on the databases of the clean build clean-4, which `make signoff` had
built from an empty `build/` in a fresh clone of f5f2590 in 4 h 30 min (runs/clean_build.rst, Attempt 4);
the commits between the two change records and this file only. The previous release is 1.0, commit
0965f7d (release-1). The base revision is signed off: the slice (run fmon_slice: SIGNOFF PASS, 28 passed)
and the top (run fmon_top: SIGNOFF PASS, 29 passed) pass `signoff` and its release bars
(release_fmon_slice and release_fmon_top: SIGNOFF PASS, 29 and 30 passed), and every own script passed in the same make. The retransmission revision is not signed
off: its slice and its top give SIGNOFF OPEN, with only the equivalence of 30 flow-hash registers of the
ECO slice open as a fault of the command (the flow's own BDD proof stands in for it), and so fail the
release bars by rule. Release 1.1 changes only the top against release 1.0: the clock `clk` is a tree
symmetric along the stack of slices, and the hold fix reads the slice views corrected pin by pin from
flat timing (runs/fmon_top_clock.rst); the slice and its ECO are release 1.0's, byte for byte, and so
are their figures, first measured in slice-route-8 and slice-eco-2. The top's databases are identical in
content to those of top-clock-4 (final netlist, DEF and parasitics), so figures first measured there are
clean-4's and release-2's as well; a row names the run that measured it. The RTL is frozen at commit
7c4c45a, with one change to the flow table's assertions since (see *RTL freeze* in the specification).

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with OCV | 900 MHz (1,111 ps) | slice +140.2 ps, top +112.9 ps (sign-off); flat +79.4 ps | fmon_slice, fmon_top, release-2 flat check |
| fabric clock | 400 MHz | top hclk +731.7 ps (flow's final report, extracted) | clean-4 |
| power | (reported) | slice 79.48 mW, top 651.78 mW at the workload, TT | fmon_slice, fmon_top |
| hold at FF | met | slice +6.2 ps; top +9.8 ps in func and shift (`u_timestamp.epoch[7]` into link 7), outputs +42.8 ps (sign-off); flat +6.2 ps at FF, +14.9 ps at TT, +28.3 ps at SS in both modes | fmon_slice, fmon_top, release-2 flat check |
| cycle-6 loop reserve | at least 100 ps at SS | +156.4 ps into the flow-table registers | slice-route-8 |
| throughput | 230 Gb/s a slice | 230.42 Gb/s at both levels (bench workload) | fmon_slice, fmon_top |
| latency | at most 10 cycles | 10 cycles in every run of both benches | fmon_slice, fmon_top |
| partition utilization | 53% after routing, about 2:1 | 52.1% with taps; core 152.550 x 76.140 um | release-2 (scripts/cell_mix.py) |
| outline | slice at most 12,500 um2, top at most 135,000 um2 | 12,448 um2 and 125,767 um2 | fmon_slice, fmon_top |
| top channels | at most 12 um | 6.036 um | clean-4 floorplan (as every route of the top) |
| SLVT share | at most 35% of cells | slice 8.6%, top 7.8% of its own 33,500 cells, 8.5% of all 230,460 | release-2 (scripts/cell_mix.py) |
| static IR drop | 3% (1.0% slice, 2.0% top) | slice 0.87% and 0.85%; top VDD 0.80%, VSS 0.75% | fmon_slice, fmon_top |
| DRC, LVS, routing | clean | both levels: 0 DRC beyond a stock block's, LVS pass, 0 router markers | fmon_slice, fmon_top |
| port-register skew | within 5% of the period | slice 30.6 ps of 55.6 ps at SS; top 4.0 ps in func (7.8 ps in shift); flat 15.8 ps at slice 2 | fmon_slice, fmon_top, release-2 flat check |
| clock distribution (the specification's own bound) | each slice's flops and each link's registers within 5 ps of the north region at FF, 10 ps at SS | slices -4.6 to -1.1 ps at FF and 0.0 to +4.1 ps at SS (met); links -6.8 to -2.1 ps at FF (a miss: links 2 and 4) and +2.5 to +5.8 ps at SS | top-clock-4 final report (clean-4 identical) |
| size | about 24,000 cells a slice, 12,000 top | 18,709 a slice and 21,406 top own at synthesis; 24,620 a slice and 33,500 top own routed | runs/sizing.rst, release-2 |
| mutants | 26 of 30, 14 of 20 control | slice 28/30 and 20/20; top 27/30 and 19/20 | fmon_slice, fmon_top |
| coverage | 90% lines and branches | slice 100% and 100%; top 98.9% and 98.0% | fmon_slice, fmon_top |

The run named fmon_slice, fmon_top and so on is each level's sign-off run inside release-2. Against
release 1.0 the top has 3,222 hold buffers (6,672), 33,500 own cells (37,199), 4,662.8 um2 of own cell
area (4,947.3) and 651.78 mW at the workload (653.05), and the mean insertion of `clk` at its registers
is 543.4 ps at SS and 361.4 ps at FF (714.7 and 466.0); flat setup at SS is 21.7 ps lower (+79.4 against
+101.1 ps, on `scan_in[4]` into slice 0) and every hold figure higher (runs/release.rst, *The top against
release 1.0*).

The slice views that `write_timing_model` writes carry none of the slice's derates, so the top read hold
across the slices' edges 7 to 34 ps better than flat timing did, which was flat-3's miss. Release 1.0's
hold fix derated every view arc by the worst pin's factor, which cost 5,816 hold buffers on the slices'
inputs. Release 1.1 corrects the views pin by pin instead, with increments computed from flat timing of
the routed stage at FF and SS (flow/fmon_top/slice_calibration.tcl, read by
flow/fmon_top/slice_sdf.tcl); its hold fix added 337 buffers. Each view is written in an OpenROAD session
with its corner alone loaded, so the fast view carries the fast clock-to-output (`egress_tvalid` 212.3 ps
at FF against 367.3 ps at SS at the smallest load, in release-2's views). In release-2 every own script
passes, the top's among them: scan shift through 11 chains of 44,099 flops, the cell mix, four-state
reset, flat timing, and the fault run of each. The records are runs/fmon_slice_route.rst,
runs/fmon_top_clock.rst, runs/fmon_slice_eco.rst, runs/clean_build.rst, runs/release.rst and
doc/verification_flat.rst.

## Status

Closed: the specification, interface and review documents (doc/), the Murphi models of the flow-table
rules (`make model`), the Python reference model and generated vectors, the RTL of both levels at full
size (frozen), both self-checking benches, mutants and coverage in CI, constraints by mode and level, both
levels routed to GDS and signed off in a `make signoff` from an empty `build/` in a fresh clone (clean-4,
4 h 30 min), flat timing of the hierarchy, the project's own scripts (four-state reset, scan shift, cell
mix and utilization, floorplan, flat timing and clock insertion at port registers, each with its fault
run), a flow that repeats (clean-4 wrote the slice's databases identical to slice-route-8's and the top's
final netlist, DEF and parasitics identical to top-clock-4's, design review C9), the retransmission ECO
with its patch, tests and sign-off configurations, the hand-off sets of both revisions (`make handoff`,
written in release-2, 36 files each in their manifests) with the integration notes
(doc/integration.rst), the top's clock tree symmetric along the stack with the slices within the
specification's own clock bound, and release 1.1 of the base revision (release-2: both levels pass the release bars).

Open:

- The RTL of this commit (the STATUS[1] mend in the top's configuration crossing) is not yet laid out and
  signed off. The clean build clean-5 ran `make signoff` on it from an empty `build/` (runs/clean_build.rst,
  Attempt 5) and was stopped at the end of the session, about 00:20 UTC, with the top in its slew fix: the slice and the ECO slice gave
  release 1.1's verdicts and figures (fmon_slice SIGNOFF PASS, 28 passed; fmon_slice_eco SIGNOFF OPEN on
  the tool row alone), and no sign-off run, flat timing or own script has been made on the new top or on
  the retransmission top around it. Each top stage took about 1.6 times as long as in clean-4 on this
  machine.
- The retransmission revision is not signed off. Its slice is SIGNOFF OPEN in release-2 (run
  fmon_slice_eco, 28 passed; the ECO is identical to slice-eco-2's): the equivalence of 30 flow-hash
  registers is open with a pending row whose reason starts with `tool:`, and `make slice-eco-prove` proves
  them by BDD in its place and fails unless the sign-off run leaves exactly those 30 undecided, none
  different and every other equivalence item passed (scripts/eco_equiv_scope.py; on clean-5's ECO slice
  and its sign-off run it passed, and each of its fault runs failed). The command's SAT sweep leaves them undecided in every run so far, the last
  release-2's with signoff 1.6d; its `patience` setting leaves the sweep's conflict limit as it was. Its
  top is SIGNOFF OPEN (run fmon_top_eco, 29 passed), for that item carried up by the levels check, and
  its flat timing passes. Both levels fail the release bars by rule, since nothing may be open in a
  release run (release_fmon_slice_eco and release_fmon_top_eco: SIGNOFF FAIL, failed: equiv and levels). These are the only items that fail, so `make release` ends with a failure.
- The links' registers miss the specification's own clock bound (each slice's flops and each link's
  registers within 5 ps of the north region's flops at FF, 10 ps at SS). With the tree symmetric along the
  stack (top-clock-4, and so clean-4 and release-2) the slices lie from -4.6 to -1.1 ps at FF and 0.0 to
  +4.1 ps at SS, within the bound (release 1.0: -4.8 to +6.3 ps at FF, a miss), but the links lie from
  -6.8 to -2.1 ps at FF (links 2 and 4 over by 1.8 and 0.2 ps) and +2.5 to +5.8 ps at SS, because each
  link's chain is set against its own slice and the north region's against the slices' mean, and the
  chains scale from FF to SS otherwise than the slices' trees (runs/fmon_top_clock.rst). The port hold
  that the bound protects is met in flat timing (+6.2 ps at FF). The miss stands in signoff/pending as
  the project's own row `clock-distribution`.
- About 3,000 of the top's ingress hold buffers are set at the tree and global route stages, whose
  estimates read the distribution on M5 and put the slice pins about 160 ps late at FF; on the final
  routes every ingress pin keeps 19.2 to 32.7 ps of hold slack against the repair's 10 ps. A scratch
  trial removed 1,139 of them by their slack on the final routes (0 router markers) and flat timing still
  passed with 13.0 ps of hold at FF on every ingress path (runs/fmon_top_clock.rst); the flow does not yet
  remove them.
- Release-2 reused clean-4's databases, built from an empty `build/` by clean-4's own make, and ran every
  sign-off run, own script, hand-off and release run again on them. A single `make release` from empty
  has not been run; the two runs together took 7 h 29 min, and one `make release` from empty, which runs make
  signoff's part once, would take about 6 hours at their stage times (an estimate, not measured).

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
| `make signoff` | both revisions of both levels rebuilt to GDS (the base slice, then side by side the top, the retransmission ECO on the slice and the frozen top with it), `signoff run` on each of the four configurations, the project's own scripts on the base databases, and flat timing of the retransmission revision with the BDD proof of the ECO slice's hash registers (`make slice-eco-prove` and its fault run); the verdicts are printed at the end (outside CI; 4 h 30 min at the pinned thread counts from empty in the clean build clean-4; on current databases, as in release-2, 1 h 28 min). `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make release` | `make signoff`, then `make handoff`, then `signoff run --release` on each configuration, with every verdict printed (release-2: 00:58 to 03:58 UTC, 2 h 59 min, on clean-4's current databases) |
| `make model` | the Murphi models (outside CI) |
| `make formal` | the proof of the counter snapshot |
| `make slice-final`, `make top-final` | the flow of each level to GDS (`slice-place`, `top-place` stop at detailed placement) |
| `make check-flat` | flat timing of both levels' final netlists and parasitics, and clock insertion at port registers (`make check-flat-eco`: the same for the retransmission revision) |
| `make handoff` | the views and reports for the chip team, one set a revision in build/handoff/base and build/handoff/retransmission, each with a manifest |
| `make port-paths` | the top's worst input and output paths in func at SS and FF for each revision, from the hand-off sets' databases and views (build/handoff/port_paths) |

Build output goes to `build/`. Runs are recorded in runs/ (runs.csv and one record per run that decided
something).
