run,date,commit,level,stage reached,WNS ps,TNS ps,hold WNS ps,overflow,DRC count,cell area um2,note
slice-trial-1,2026-12-25,2c6bfdd,fmon_slice,detailed placement,1.8,0.0,-3.0,0,not routed,3338.5,growth 1.3 (core 148.500 x 74.520 um); the resizer strung scan_enable through 17 buffers; placed utilization 50.5%
slice-trial-2,2026-12-25,2c6bfdd,fmon_slice,detailed placement,254.6,0.0,-11.4,0,not routed,3365.5,scan enable tree by location; placed utilization 50.7% above the 49% placement bound
slice-trial-3,2026-12-25,2c6bfdd,fmon_slice,detailed placement,254.0,0.0,-9.7,0,not routed,3367.9,growth 1.4 (core 151.956 x 76.140 um) and a 2.16 um margin all round; placed utilization 48.5%
slice-trial-4,2026-12-25,2c6bfdd,fmon_slice,global placement (flow check failed),,,,,not routed,,die equal to the core; the south and north edge rails were left unconnected (PSM-0038)
slice-trial-5,2026-12-25,2c6bfdd,fmon_slice,detailed placement (floorplan check failed),257.2,0.0,-7.1,0,not routed,3368.0,no west and east margin; the rails became supply pins on M1 and M2
slice-trial-6,2026-12-25,2c6bfdd,fmon_slice,detailed placement,254.5,0.0,-7.0,0,not routed,3367.0,core 151.956 x 76.140 um in a die of 154.116 x 80.460 um; one TIEHI drove all 512 write-mask pins and 8 buffers were left driving nothing
slice-trial-7,2026-12-25,2c6bfdd,fmon_slice,detailed placement,257.5,0.0,-6.5,0,not routed,3389.0,a tie for every load and no idle cell; placed utilization 48.7%; flow and floorplan checks pass
top-trial-1,2026-12-25,2c6bfdd,fmon_top,detailed placement,-1642.8,-654753.1,-128.4,,not routed,,views of a globally placed slice; links not held to their channels; scan enable through about 60 buffers in series
top-trial-2,2026-12-25,2c6bfdd,fmon_top,global placement (detailed placement failed),-1477.5,,,,not routed,,DPL-0036 on 1486 repair buffers that joined no group
top-trial-3,2026-12-25,1f1af2c,fmon_top,detailed placement,-372.5,-3773.8,-90.7,,not routed,,u_slice0 scan inputs on an unbuffered 700 um wire; scan enable timed in func mode
top-trial-4,2026-12-25,7c4c45a,fmon_top,detailed placement,15.3,0.0,-54.7,,not routed,4251.8,views of slice-trial-7; hclk 756.8 ps; hold misses all at slice pins of the untreed views; north region 46.9%
fmon_slice_full,2026-12-25,7c4c45a,fmon_slice,GDS and full sign-off run (FAIL),65.6,0.0,-20.8,0,0,3773.5,hold at TT and FF; port skew 69.6 ps and one clock pin 78.9 ps; 130 data pins over the slew limit; IR drop 0.92%; utilization 52.6%
slice-route-2,2026-12-25,250cf97 with flow edits landed in ccc2459,fmon_slice,GDS,129.6,0.0,-7.0,0,0,,clock balanced on the routes' parasitics; hold margin 5 ps; 15 hold endpoints miss
slice-route-3,2026-12-25,250cf97 with flow edits landed in ccc2459,fmon_slice,GDS,125.5,0.0,6.9,0,0,,hold margin 15 ps; 5683 hold buffers; VDD drop 1.075%
slice-route-5,2026-12-25,250cf97 with flow edits landed in ccc2459,fmon_slice,GDS,113.3,0.0,0.4,0,0,,buffers recentred; one hold miss mended by a flavour swap
slice-route-7,2026-12-26,ccc2459,fmon_slice,GDS and full sign-off run (PASS),146.6,0.0,6.4,0,0,3916.6,keep-out on the memory block's north edge; flavour swaps to 6 ps; utilization 53.3% by the project's reading
top-route-1,2026-12-26,9050ce7,fmon_top,detailed route (stopped),70.6,0.0,0.3,0,28,,views of slice-route-7; figures at global route; 28 router markers beside seven-cut supply stacks in the north region and at the east edge
top-route-2,2026-12-26,4c62db9,fmon_top,GDS and full sign-off run,26.6,0.0,-54.0,0,0,4571.5,supply stacks two cuts wide; chains unbalanced by routing from scratch after the balance; 617 hold endpoints at FF
slice-route-8,2026-12-26,d1ed805,fmon_slice,GDS and full sign-off run (PASS),140.2,0.0,6.2,0,0,3729.3,chains restitched leaf by leaf; far clock gates given their own driver; 2817 hold buffers (4811); utilization 52.1%; one router marker against the keep-out left to DRC
top-route-3,2026-12-26,01ed48f,fmon_top,GDS and full sign-off run (OPEN: slew),95.8,0.0,3.6,0,0,4531.8,views of slice-route-8; supply pairs at the slices' pin midpoint; hold repaired on the extracted routes (296 buffers and 563 nets) then slew (9 buffers and 14 nets) and by flavour (7 cells); 12 slew pins over the limit
top-route-4,2026-12-26,10d7def,fmon_top,GDS and full sign-off run (PASS),125.4,0.0,3.6,0,0,4609.6,chains set again on the extracted routes in two rounds (112 cells) and by flavour (18 and 24 cells); 1283 hold-fix cells; slices -11.6 to +5.4 ps from the north region at FF; flat hold -3.1 ps FF and -4.0 ps SS
top-route-5,2026-12-26,af8fd87,fmon_top,GDS and full sign-off run (PASS),125.4,0.0,3.6,0,0,4940.1,hold fix and final flavours with the slice views derated as flat timing reads them (early 0.87 on arcs and 1.27 on checks); 5816 hold buffers; resized cells legalized in the slew fix; flat-4 passes (hold +3.6 ps FF and +11.9 ps SS; setup +97.9 ps SS)
clean-1,2026-12-26,af8fd87,both,stopped in the top's first detailed route,,,,,,,make signoff from a clean clone; slice and its sign-off identical to slice-route-8 (SIGNOFF PASS); top identical through global placement then detailed placement mirrored 11660 cells against 11659
clean-2,2026-12-27,2d2a0da (65ea61e and c92ac52 taken in),both,make signoff to its end: fmon_slice and fmon_top SIGNOFF PASS,126.6,0.0,0.9,0,0,4947.3,clean clone; slice identical to slice-route-8; top without optimize_mirroring (placement and tree identical in four runs); 6190 hold buffers; clock distribution -4.8 to +6.3 ps FF and -5.0 to +6.4 ps SS; flat check PASS (hold +3.9 ps FF); flat fault run failed in its late-clock case (x20 too weak; now x40)
clean-3,2026-12-27,0965f7d,both,make signoff: fmon_slice and fmon_top SIGNOFF PASS; retransmission top stopped in its run,126.6,0.0,0.9,0,0,4947.3,clean clone with nothing taken in; every database of both levels identical to clean-2's (whole top flow repeats); own scripts all pass; base part ended after 5 h 40 min; release_fmon_slice PASS and release_fmon_slice_eco FAIL (equiv tool row) by hand
release-1,2026-12-27,0965f7d,both,make release on clean-3's databases: fmon_slice and fmon_top SIGNOFF PASS and release PASS; fmon_slice_eco and fmon_top_eco SIGNOFF OPEN and release FAIL (equiv tool row),126.6,0.0,0.9,0,0,4947.3,release 1.0; no flow stage ran again; every own script and check-flat-eco passed (retransmission flat setup +98.0 ps SS and hold +3.9 ps FF); both hand-off sets written (36 files each); 2 h 56 min
top-clock-2,2026-12-28,07d8db8 without the guide step,fmon_top,global route; clock nets routed alone and extracted in a scratch run,60.9,0.0,-0.1,0,not routed,not read,tree symmetric along the stack on the global router's own guides: strip runs on M5 at the default width; slice pins 286.2 to 316.4 ps at FF (clock nets alone and extracted); upper quarter net 28.3 fF against 20.2 fF beside the spine; tree stage 2094 hold buffers (615 in release 1.0's flow)
top-clock-3,2026-12-28,07d8db8 and the chain stage of the next commit,fmon_top,"global route, make top-clock-alone, the chain stage, the clock nets routed alone again; detailed route of the pre-chain database (0 markers)",31.4,0.0,-1.9,0,0,5344.6,"distribution guides written by the flow (M7 column of its own for each level); clock nets alone: slice pins 209.9 to 214.1 ps at FF; quarter and pair points within 0.2 ps; after the chain stage (60 cells) the slices' flops -0.3 to +3.8 ps from the north region at FF and +1.8 to +6.3 ps at SS; mean of the top's registers 349.0 ps at FF and 524.8 ps at SS (release 1.0: 466.0 and 714.7); full detailed route before the chain stage: slice pins 211.4 to 215.3 ps at FF, north region's tree 18.2 ps later than with the clock nets alone (its signal coupling), so the chain stage overshoots the region by about that"
top-clock-4,2026-12-28,0fde0a6,fmon_top,"GDS; fmon_top SIGNOFF PASS (29 passed, --record); own scripts and flat-5 pass",112.9,0.0,9.8,0,0,4662.8,"tree symmetric along the stack through every stage (make top-route 84 min, make top-final 92 min at 8 threads); chains set again on the full route (north region 374.0 to 361.9 ps at FF); hold fix with the slice views calibrated per pin: 337 hold buffers (6190 in release 1.0); 3222 hold buffers in all (6672), 33500 own cells (37199), 651.78 mW (653.05); clk mean 543.4 ps SS and 361.4 ps FF (714.7 and 466.0); slices -4.6 to -1.1 ps from the north region at FF and 0.0 to +4.1 at SS (met); links -6.8 to -2.1 ps at FF (links 2 and 4 miss); every ingress pin 19.2 to 32.7 ps of hold slack (surplus early buffers)"
recover-trial,2026-12-28,bacebbe,fmon_top,"scratch trial on top-clock-4 (build/exp/recover): hold buffers removed by slack, routed again, extracted, flat timing PASS",79.2,0.0,6.2,0,0,,"1139 of 3030 ingress hold buffers removed where every pin kept 13 ps at FF and SS; 1139 nets routed again, 0 markers; flat: setup +79.2 ps SS, hold +6.2 ps FF (inside the slices); ingress paths +13.0 ps FF (median 20.4) and +49.9 ps SS; figures are flat timing, not the top flow report"
clean-4,2026-12-28,f5f2590,both levels and both revisions,"make signoff from an empty build/ in a fresh clone: fmon_slice and fmon_top SIGNOFF PASS (29 passed each, lock compared; the slice's runs again by hand after the limits were put beside the clone), fmon_slice_eco OPEN (equiv, tool row), fmon_top_eco OPEN (levels); own scripts and flat timing of both revisions pass",112.9,0.0,9.8,0,0,4662.8,"4 h 30 min (16184 s) to the verdicts: slice 45 min, top 2 h 30 min (global route 15, clock alone and chains 12, detailed route 38, hold fix 32, slew fix 28), ECO slice 62 min at 2 threads, fmon_top run 34 min, fmon_top_eco run 68 min; every slice database identical to slice-route-8's; top's final netlist, DEF and SPEF identical to top-clock-4's; runs/signoff.csv unchanged by --record; release 1.1 (make release on these databases) not yet run"
release-2,2026-12-29,c68b2fd,both,"make release on clean-4's databases: fmon_slice and fmon_top SIGNOFF PASS and release PASS (29 and 30 passed); fmon_slice_eco and fmon_top_eco SIGNOFF OPEN and release FAIL (equiv tool row, levels)",112.9,0.0,9.8,0,0,4662.8,"release 1.1; no flow stage ran again; 2 h 59 min (00:58:43 to 03:58:09 UTC): make signoff 1 h 28 min, make handoff 8 min, release runs 83 min; every own script, check-flat-eco (setup +82.4 ps SS, hold +5.6 ps FF) and slice-eco-prove (30 of 30) passed; equiv tried again with signoff 1.6d: 30 of 4758 registers still undecided; both hand-off sets written (36 files each); runs/signoff.csv unchanged by --record"
clean-5,2026-12-29,53e8c67,both levels and both revisions,"make signoff from an empty build/ in a fresh clone, stopped at a session's end with the top in its slew fix and started again in the same clone at 3d6e51d on 2026-12-30: fmon_slice and fmon_top SIGNOFF PASS (28 and 29 passed, lock compared), fmon_slice_eco OPEN (equiv, tool row) and fmon_top_eco OPEN (levels); own scripts, flat-6 of both revisions and slice-eco-prove with its scope check pass",127.6,0.0,8.2,0,0,4697.4,"new machine (15 cores, Xeon 2.0 GHz); 17:47 to about 00:20 and 00:54 to 04:46, about 10 h 25 min in all; slice and ECO slice with every figure of slice-route-8 and slice-eco-2; new top (one term of RTL changed): synthesis 21508 own cells, die 171.126 x 735.210 um (one row taller), hold buffers added 550 at the tree, 1917 at global route, 1087 in the hold fix (3479 in all, 3222 in top-clock-4), slew fix 2 buffers, 0 markers; 33879 own cells, 651.83 mW, clk mean 537.8 ps SS and 357.5 ps FF; slices -4.4 to -1.4 ps from the north region at FF and +1.2 to +6.1 at SS (met), links -5.9 to -2.4 at FF and +3.4 to +10.2 at SS (links 0, 2, 3, 4, 6 and link 6 miss); flat setup +123.7 ps SS, hold +6.2 ps FF (retransmission +121.5 and +5.6); runs/signoff.csv renewed for both tops; no make release or make handoff"
top-bound-1,2026-12-30,cf55f30,both levels and both revisions,"make signoff --record in clean-5's clone, rerunning the top's final stage alone (flavour step against the north region and the clock bound): fmon_slice and fmon_top SIGNOFF PASS (28 and 29 passed), fmon_slice_eco OPEN (equiv, tool row, tried again) and fmon_top_eco OPEN (levels); own scripts, flat-7 of both revisions and the scoped BDD proof pass; make handoff (both sets, 36 files each) and make port-paths",127.6,0.0,9.1,0,0,4697.4,"27 clock cells given another flavour (20 then 7 in two rounds), no wire or data cell changed; offsets from the north region: slices -3.6 to +0.7 ps FF, +4.3 to +8.8 ps SS; links -5.4 to -2.8 ps FF (link 6 beyond 5 ps), +5.5 to +8.7 ps SS (clean-5: 6 offsets beyond, link 6 +10.2 ps SS); clk mean 530.3/354.7 ps SS/FF; flat setup +121.8 ps SS, hold +6.2 ps FF; 651.86 mW; 14:00 to 17:04 UTC"
