run,commit,stage,wns_ns,tns_ns,hold_ns,overflow_tracks,drc,utilization_pct,die_area_um2,cell_area_um2,note
fp-r1,pre-59ddb84,global route,,,,15595,,,,,"channel density limits read as blockages by the detailed placer, GRT-0232"
fp-r2,pre-59ddb84,global route,,,,3961,,,,,channel limits removed after global placement
fp-r3,pre-59ddb84,global route,,,,57,,,,,column gap widened from 40 to 100 um
grt-1,0687c23,global route,0.80,0.00,0.10,382,,51.5,,,"first run on the committed RTL; clk slack after the tree at slow, hold at fast"
grt-modes,59ddb84+,global route,,,-1.79,,,,,,scan mode hold at slow from vin_data and scan_en: the flow repaired the func constraints only
cts-taps1,59ddb84+,clock tree,,,,,,,,,SRAM clock pins tapped by a buffer at the pins: leads 0.47 to 0.96 ns
cts-taps2,59ddb84+,clock tree,1.052,0.00,0.101,,,,,,SRAM taps beside the tree driver: leads 0.58 to 0.87 ns at slow; all six mode and corner scenes repaired
route-1,59ddb84+,detailed route,0.822,0.00,0.086,0,0,51.2,,,"19,803 violations after the first pass, 0 after the second; 110 antenna nets, 9 diodes, then 0"
signoff-timing-1,59ddb84+,sign-off timing,1.056,0.00,0.095,,,51.2,,,"sign-off's extraction; all three modes at slow, typical and fast pass"
signoff-layout-1,59ddb84+,sign-off layout,,,,,0,51.2,,,"41.1 mW on the workload window, static drop 0.32%, no router violation"
signoff-decks-1,59ddb84+,sign-off decks,,,,,142888,51.2,5793649,659208,"LVS passes; DRC fails only on fill and density rules (AFil.g, GFil.c, GFil.g, M1.j, M1Fil.c, M2.j, M2Fil.c, MnFil.h)"
signoff-full-1,c89ea52,sign-off,1.056,0.00,0.095,0,0,51.2,5793649,659208,"whole run: every check passes but record (no committed record yet); 41.1 mW, drop 0.32%, mutants 26/30 and 17/20"
signoff-record-1,d76682f,sign-off,1.056,0.00,0.095,0,0,51.2,5793649,659208,"whole run with --record: SIGNOFF PASS, 29 checks passed; runs/signoff.csv written"
sram-power-1,a09e9d7,SRAM access count,,,,,,,,,"workload window 377,600 ns on the RTL; ten SRAMs 4.73 mW at typical, HIST 1.33 mW; the sign-off analysis gave them 0.83 mW"
clock-gating-1,a112343,synthesized netlist,,,,,,,,,"2,716 of 4,681 registers (58.0%) behind a clock gate; 96.7% gated or exempt; 154 open"
grt-53a,a09e9d7+,global route,0.942,0.00,0.100,1414,,,5654884,,"core 1657.92 x 1655.64; column gap 100 um: vertical overflow 1211 in the gap beside LB1/LB2, 172 in the window logic"
grt-53b,a09e9d7+,global route,0.538,0.00,0.100,1123,,,5654884,,+ 20% density limit in the gap beside LB1/LB2: the line-buffer logic moved beside LB0 and the overflow with it
grt-53c,a09e9d7+,global route,0.948,0.00,0.101,1777,,,5654884,,"gap 100, placement density 0.55 in place of 0.60: longer wires, more overflow"
grt-53d,a09e9d7+,global route,0.719,0.00,0.100,1736,,,5654884,,gap 160 with the 20% limit
grt-53e,a09e9d7+,global route,0.968,0.00,0.101,424,,,5654884,,gap 160 without the limit: 385 vertical in the gap beside LB2
grt-53f,a09e9d7+,global route,0.827,0.00,0.100,178,,,5654884,,gap 200: single-track overflow at SRAM edges only; taken to detailed routing
grt-53g,2ba2555,global route,0.880,0.00,0.127,189,,,5654884,,"final layout (after the clock-tap fix): single-track overflow at SRAM edges; detailed route 0 violations; ECO added 375 hold buffers"
extra-drc-1,2ba2555,sign-off decks,,,,,0,53.2,5654884,663136,"--only drc with [decks] extra_rules set: the kit's main rules, its six extra-rule decks (863 rules in all) and density, 0 markers in 1,645 s; the whole run signoff-record-2 ran the same parts, since only a release leaves them out"
antenna-1,2ba2555,strict antenna deck,,,,,0,53.2,5654884,663136,"make antenna on the final GDS: 0 markers in 31 rules, 1,381 s"
signoff-record-2,2ba2555,sign-off,0.999,0.00,0.128,0,0,53.2,5654884,663136,"whole run with --record: SIGNOFF PASS, 29 checks passed; 54.78 mW with the SRAM figure, drop 0.443%; mutants 26/30 and 17/20"
ci-4,6857cb6,CI,,,,,,,,,"make ci on a fresh clone: 6 of 7 steps; the flow-log check failed on 102 missing rail vias beside the east column (PDN-0110): a TopMetal1 strap lay on its west edge"
grt-53h,6857cb6+,global route,0.811,0.00,0.100,2482,,,5654884,,"gap 220 um: edges off the straps, but the passage between LB4 and LUT (188 um) overflowed; stopped"
grt-53i,1a9314c,global route,1.265,0.00,0.100,147,,,5654884,,"TopMetal1 straps from 21.84 um, gap 200 um: no grid warning, single-track overflow only; detailed route 0 violations, no ECO needed"
ci-5,1a9314c,CI,,,,,,,,,"make ci on a fresh clone with an empty HOME: 7 of 7 steps in 487 s"
antenna-2,1a9314c,strict antenna deck,,,,,0,53.4,5654884,669432,"make antenna on the final GDS: 0 markers in 31 rules, 1,540 s"
release-build-1,1a9314c,sign-off,1.300,0.00,0.095,0,0,53.4,5654884,669432,"make signoff SIGNOFF_FLAGS=--record from a clean checkout and an empty build folder, 59 min: SIGNOFF PASS, 30 checks; own checks 5 of 5; 55.28 mW, drop 0.371%"
release-handoff-1,1a9314c,hand-off,,,,,,53.4,5654884,669432,"make handoff on release-build-1: 36 files, every view read back, models within 16.6 ps of flat timing"
release-check-1,304266d,sign-off release,1.300,0.00,0.095,0,0,53.4,5654884,669432,"signoff run --release on the build of release-build-1: SIGNOFF PASS, 31 checks (record 20 of 20), 30 min"
ci-6,c15263c,CI,,,,,,,,,"make ci on a fresh clone with an empty HOME: 7 of 7 steps in 483 s"
clock-gating-2,414de14,synthesis,,,,,,,,,"make clock-gating on the 1.1 netlist: 4,626 of 4,717 registers (98.1%) behind 195 gates; 91 free by rule"
power-fast-1.0,1a9314c,power,,,,,,53.4,5654884,669432,"make power-fast on release 1.0's build: 67.96 mW at fast; drop 0.376% / 0.341%; current density 39.8% of the allowance"
power-blanking-1.0,1a9314c,power,,,,,,53.4,5654884,669432,"make power-blanking on release 1.0's build: 18.82 mW at typical, frames run 635 to 675 us"
grt-1.1a,414de14,global route,1.041,0.00,0.101,7,,52.1,5716881,655051,"first 1.1 layout: 41 spare islands at one to 800 cells; 52.1% at placement, too low"
release-1.1-main,b94f539,sign-off,0.984,0.00,0.109,8,0,53.3,5716881,690804,"make signoff on the development build: 30 passed, record failed against 1.0's record (expected); own checks 5 of 5; 63.50 mW at fast, drop 0.379% / 0.353%; 69 spare islands"
power-typical-1.1,b94f539,power,,,,,,53.3,5716881,690804,"make power-typical: 51.67 mW at typical (55.28 in 1.0, same settings)"
power-blanking-1.1,b94f539,power,,,,,,53.3,5716881,690804,"make power-blanking: 6.79 mW at typical (18.82 in 1.0)"
antenna-3,b94f539,antenna,,,,,0,53.3,5716881,690804,"make antenna (strict copy) on release-1.1-main's GDS: 0 markers, 1,285 s"
antenna-plain-1,b94f539,antenna,,,,,0,53.3,5716881,690804,"make antenna-plain (the kit's deck) on release-1.1-main's GDS: 0 markers, 1,349 s"
ci-7,5f9e67d,CI,,,,,,,,,"make ci on a fresh clone with an empty HOME: 6 of 7 in 420 s; placement's flow-log check failed on 138 spare flop clock pins"
sram-power-fast-1,7e1bf37,power,,,,,,,,,"make sram-power-fast on the 1.1 RTL: HIST 1.696 mW at 1.32 V (the SRAM's -55 C view), all ten 6.00 mW, the same accesses as on 1.0's RTL"
ci-8,d5fa877,CI,,,,,,,,,"make ci on a fresh clone with an empty HOME: 7 of 7 steps in 428 s"
release-build-2,ed5fe28,sign-off,0.984,0.00,0.109,8,0,53.3,5716881,690804,"make signoff SIGNOFF_FLAGS=--record from a clean checkout and an empty build folder, 61 min: SIGNOFF PASS, 30 checks; own checks 5 of 5; 63.50 mW at fast, drop 0.379%; final DEF equal to release-1.1-main's"
release-check-2,7e1bf37,sign-off release,0.984,0.00,0.109,8,0,53.3,5716881,690804,"signoff run --release on the build of release-build-2: SIGNOFF PASS, 31 checks (record 20 of 20), 31 min"
release-handoff-2,2df6b32,hand-off,,,,,,53.3,5716881,690804,"make handoff on release-build-2: 36 files, every view read back, models within 16.6 ps of flat timing; flat func slack +0.748 ns setup at slow, +0.092 ns hold at fast"
ci-9,8d18323,CI,,,,,,,,,"make ci on a fresh clone with an empty HOME: 7 of 7 steps in 340 s"
func-3,1cac016,sign-off bench,,,,,,,,,"signoff run --only design,bench,coverage,mutants with the new bench checks and the RTL-only smoke run: mutants 28 of 30 and 20 of 20 (27 of 30 by the own bench), survivors 1 and 21; lines 97.9%, branches 96.9%"
gatesim-1,1cac016,sign-off gatesim,,,,,,,,,"signoff run --only gatesim with the new bench on release 1.1's synthesized and final netlists: 24 of 24"
atpg-1,494f617,ATPG,,,,,,53.3,5716881,690804,"make atpg on release 1.1's routed netlist: 1,052 patterns, test coverage 98.05% (98.40% collapsed), fault coverage 96.09%, SRAM shadow 5,861 faults (1.9%), 284 s"
atpg-tools-1,a01dca1,ATPG,,,,,,,,,"quaigh 0.0.5 on the full-scan view of release 1.1's netlist: 3,317 patterns in 206 s; Fault 0.9.4 stopped after 20 min in its first batch; each missed a testable fault on the three-gate case (quaigh 0.0.6 does not build here)"
atpg-crosscheck-1,94392c7,ATPG,,,,,,,,,"quaigh's 3,317 patterns on our fault list: 260,742 detected, none of atpg-1's untestable classes; fails on a relabelled fault list"
pattern-sim-1,f55adee,pattern simulation,,,,,,,,,"64 of atpg-1's patterns through the pads on release 1.1's routed netlist, no delays: 293,312 bits, 0 mismatches; with _00732_ held at 0: 2 mismatches (pattern-sim-fault-1); with slow-corner SDF: 0 mismatches (pattern-sim-sdf-1)"
bench-1.2-on-1.1,1c862e5,sign-off,0.984,0.00,0.109,,0,53.3,5716881,690804,"make signoff from a clean checkout, release 1.1's layout with the new bench: SIGNOFF PASS, 30 checks; own checks 8 of 8; not the release"
release-1.2-dev,e0ade63,final,0.733,0.00,0.027,195,0,53.1,5716881,682906,"SRAM test path, 34 spare islands: flow's own timing after the ECO stage (which did not run), overflow 195 before the last global-route passes; both antenna decks 0 markers on this layout before the ECO change"
atpg-2,ac487c7,ATPG,,,,,,53.1,5716881,682906,"make atpg on release-1.2-dev's netlist: 1,064 patterns, test coverage 98.53% (98.81% collapsed), SRAM shadow 3,415, SRAM read path 994; pattern-sim-2 0 mismatches, pattern-sim-fault-2 10 mismatches"
release-build-3a,ac487c7,sign-off,0.709,0.00,-0.023,,,53.1,5716881,682906,"make signoff from a clean checkout: slack failed, hold in scan mode at fast -0.023 ns (vin_fval to u_core.u_vin.sample_fval), where the flow read +0.027; stopped"
slack-1,c9a0a88,sign-off slack,0.709,0.00,0.143,,,53.2,5716881,686939,"signoff run --only parasitics,slack on the development build after the ECO, which now starts below 0.08 ns: 548 hold buffers, 63 of 63"
antenna-4,c9a0a88,antenna,,,,,0,53.2,5716881,686939,"strict copy of the kit's antenna deck on the final GDS (GDS equal to release-build-3's but for dates): 0 markers"
antenna-plain-2,c9a0a88,antenna,,,,,0,53.2,5716881,686939,"the kit's antenna deck on the same GDS: 0 markers"
release-build-3,c9a0a88,sign-off,0.709,0.00,0.143,,0,53.2,5716881,686940,"make signoff SIGNOFF_FLAGS=--record from a clean checkout and an empty build folder, 60 min: SIGNOFF PASS, 30 checks; own checks 8 of 8; 63.51 mW at fast, drop 0.379%, current density 41.5%; final DEF equal to the development build's"
atpg-3,c9a0a88,ATPG,,,,,,53.2,5716881,686940,"own check of release-build-3: 1,070 patterns, test coverage 98.48% (98.80% collapsed), fault coverage 96.22%, 25.36 ms, 374 s; self-test 124 mismatching bits on the injected copy; pattern-sim-3 0 mismatches, pattern-sim-fault-3 6"
pattern-sim-sdf-3,09baa2b,pattern simulation,,,,,,53.2,5716881,686940,"atpg-3's 64-pattern subset with SDF from release-build-3's parasitics: 0 mismatches at slow (428 s) and at fast; at fast the SRAM models' fixed 1.0 ns hold checks report 2,814,445 violations, which sign-off's Liberty timing does not share"
release-check-3,09baa2b,sign-off release,0.709,0.00,0.143,,0,53.2,5716881,686940,"signoff run --release on the build of release-build-3: SIGNOFF PASS, 31 checks (record passed), 30 min"
release-handoff-3,1300add,hand-off,,,,,,53.2,5716881,686940,"make handoff on release-build-3: 40 files with patterns, chains and test note, every view read back, models within 16.7 ps of flat timing; flat func slack +0.477 ns setup at slow, +0.132 ns hold at fast; first run at 09baa2b, repeated for a corrected test note"
ci-10,09baa2b,CI,,,,,,,,,"make ci on a fresh clone with an empty HOME: 7 of 7 steps in 375 s"
atspeed-1,c9ad9a5,timing,0.212,0.00,0.143,,,53.2,5716881,686940,"signoff --only timing with the new atspeed mode on release 1.2's layout: setup +0.212 ns at slow (a lockup latch into a scan input), worst capture path +1.089 ns, hold +0.143 ns at fast; no change needed"
atspeed-2,c9ad9a5,timing,,,,,,53.2,5716881,686940,"sta on release 1.2's layout, atspeed constraints, scan inputs cut, ideal clocks: worst capture paths 6.90 ns at slow and 4.30 ns at typical to the register, ratio 0.62"
release-1.3-dev,065d267,sign-off,0.943,0.00,0.140,,0,53.3,5716881,688302,"development build with repair in four modes, whole signoff: 26 passed; lock failed on the atspeed port entry's 'against' (fixed), drc, lvs and rebuilt started before the GDS was written (rerun: pass), record expected to fail; 25 min"
atpg-transition-1,823bbc7,ATPG,,,,,,53.2,5716881,686940,"transition ATPG on release 1.2's netlist: test coverage 98.02% (85.08% with held and no launch counted), fault coverage 81.55%, 3,596 patterns, 85.32 ms, 952 s"
pattern-sim-atspeed-1,722edfb,pattern simulation,,,,,,53.2,5716881,686940,"atpg-transition-1's 64-pattern subset on release 1.2's netlist: 0 mismatches without delays, at slow (443 s) and at fast (428 s); fanout12190 +5.4 ns at slow: 58 mismatches (delay-1); _37681_ +2.086 ns on a 0.877 ns path: passes (near-1)"
xcheck-2,70d009e,ATPG cross-check,,,,,,53.3,5716881,688302,"quaigh 0.0.5 on release 1.3's netlist, SRAM outputs as unknown inputs: 3,307 patterns in 208 s, 8.4 GB; none of the 11,509 untestable, aborted or undetected faults detected"
release-build-4,cd6f196,sign-off,0.943,0.00,0.140,,0,53.3,5716881,688302,"make signoff SIGNOFF_FLAGS=--record from a clean clone: SIGNOFF PASS, 30 passed in four modes; own checks 11 of 11; 94 min"
atpg-4,cd6f196,ATPG,,,,,,53.3,5716881,688302,"stuck-at own check of release-build-4: test coverage 98.58% (98.80% collapsed), fault coverage 96.37%, 1,065 patterns, 25.24 ms; pattern-sim-4 0 mismatches, pattern-sim-fault-4 8"
atpg-transition-2,cd6f196,ATPG,,,,,,53.3,5716881,688302,"transition own check of release-build-4: test coverage 98.19% (98.79% collapsed; 85.13% with held and no launch counted), fault coverage 81.60%, 3,552 patterns, 84.28 ms; self-test 433 bits on the slowed copy; masks match the timing (33)"
pattern-sim-atspeed-2,cd6f196,pattern simulation,,,,,,53.3,5716881,688302,"own check of release-build-4: 64 at-speed patterns, 300,672 bits, 0 mismatches without delays, at slow and at fast (2,670,717 SRAM model hold flags at fast); rebuffer8827 +5.355 ns at slow: 4 mismatches in 3 patterns (delay-2); tester-rule self-test passed"
bench-cases-2,cd6f196,bench,,,,,,,,,"own check of release-build-4: short_last_line passes (11.8 to 17.6 cycles from the ports; 14 by the probe build), flush_latency 49.80 cycles (budget 80), workload at 24 MHz/135 MHz 24.052 Mpixel/s at RTL"
antenna-5,cd6f196,antenna,,,,,0,53.3,5716881,688302,"strict copy of the kit's antenna deck on release-build-4's GDS: 0 markers"
antenna-plain-3,cd6f196,antenna,,,,,0,53.3,5716881,688302,"the kit's antenna deck on release-build-4's GDS: 0 markers"
release-check-4,e998b9e,sign-off release,0.943,0.00,0.140,,0,53.3,5716881,688302,"signoff run --release on the build of release-build-4: SIGNOFF PASS, 31 checks (record 20 of 20; mutants 27 of 30 by the own bench), 32 min"
release-handoff-4,e998b9e,hand-off,,,,,,53.3,5716881,688302,"make handoff on release-build-4: 43 files with the atspeed constraints and both pattern files, every view read back, models within 16.8 ps of flat timing; flat func slack +0.614 ns setup at slow, +0.131 ns hold at fast"
ci-11,e998b9e,CI,,,,,,,,,"make ci on a fresh clone with an empty HOME: 7 of 7 steps in 396 s"
g135-on-13,e010d54,sign-off timing,-1.175,,,,,53.3,5716881,688302,"release 1.3's routed layout with the 135 MHz grade's constraints (signoff --only slack,clocks,sdc,constrained,exceptions): lane path from the window phase -0.126 ns (5 ends), a lockup link between vin_pclk and spi_sclk -1.175 ns (no common period); rst_n +0.017 ns, SRAM reads +0.104 ns at least"
trial-a,c8004c1,placement and tree,0.077,0.00,0.100,,,,5716881,683813,"trial at the grade, one phase register: first tree run stopped on six SRAM leads of 0.80 to 0.94 ns; with the spine and the register tree delay, leads 1.09 to 1.25 ns, 57 failing ends before repair (-0.333 ns), +0.077 ns after"
trial-b,c8004c1,placement and tree,0.018,0.00,0.100,,,,5716881,691597,"trial at the grade, a phase copy per lane (81 registers): 31 failing ends before repair (-0.519 ns), +0.018 ns after, 7,784 um2 more than trial-a"
trial-c,c8004c1,placement and tree,0.070,0.00,0.100,,,,5716881,687097,"trial at the grade, a phase copy per three lanes (27 registers): 30 failing ends before repair, +0.070 ns after; repair resized 3,642 cells and inserted 686 buffers against 4,525 and 1,062 in trial-a"
flow-1,7a6c4f4,flow,0.287,0.00,0.083,144,0,53.3,5716881,689594,"development build at the grade: tree +0.040 ns, global route +0.623 ns (144 tracks of overflow on 130 edges, none short), routed +0.287 ns / +0.083 ns hold with the kit's Liberty, ECO found nothing under 0.08 ns; 24 spare islands; DEF identical to release-build-5's"
signoff135-1,7a6c4f4,sign-off,0.361,0.00,0.084,,0,53.3,5716881,689594,"signoff run signoff/nacre135.toml on flow-1: SIGNOFF FAIL, 28 passed; power and ir stopped on the workload name, record not written; --only power,ir then passed: 76.26 mW, drop 0.449% / 0.378%"
release-build-5,06f4686,sign-off,0.361,0.00,0.084,,0,53.3,5716881,689594,"make signoff SIGNOFF_FLAGS=--record from a clean clone: SIGNOFF PASS nacre (30, setup +1.154 ns) and SIGNOFF PASS nacre135 (30, setup +0.361 ns) in four modes; own checks 12 passed, 2 open in tb/pending, 2 failed (the slowed-cell runs, a fault of the check); 177 min"
atpg-5,06f4686,ATPG,,,,,,53.3,5716881,689594,"stuck-at own check of release-build-5: test coverage 98.72% (98.81% collapsed), fault coverage 96.60%, 1,051 patterns, 25.04 ms; pattern-sim-5 0 mismatches, pattern-sim-fault-5 5 mismatching bits"
atpg-transition-3,06f4686,ATPG,,,,,,53.3,5716881,689594,"transition own check of release-build-5: test coverage 93.61% (94.04% collapsed) by the usual convention, strict 86.11%, fault coverage 82.56%, 3,735 patterns, 89.07 ms; self-test 453 bits; untimed list same at both grades"
pattern-sim-atspeed-3,06f4686,pattern simulation,,,,,,53.3,5716881,689594,"own check of release-build-5 at 8.51 ns: 64 at-speed patterns, 302,400 bits, 0 mismatches without delays, at slow and at fast; the slowed-cell run passed with no mismatch (6.30 ns on _33945_, whose worst path ends at HIST's early clock), a failure of the check"
pattern-sim-atspeed-135-1,06f4686,pattern simulation,,,,,,53.3,5716881,689594,"own check of release-build-5 at 7.407 ns: 0 mismatches without delays, at slow and at fast; the slowed-cell run passed with no mismatch (5.20 ns), as at the first grade"
pattern-sim-atspeed-delay-probe,1c2101d,pattern simulation,,,,,,,,,"development build, first grade, the same site slowed by 11.10 ns (PATTERN_DELAY_EXTRA=5): 8 mismatches in 8 patterns, pattern 1 among them"
pattern-sim-atspeed-delay-3,ff5436e,pattern simulation,,,,,,53.3,5716881,689594,"fixed check on release-build-5 at 8.51 ns: 7.61 ns on _33945_ with 1.31 ns for the latest capture, 8 mismatches in 8 patterns incl. pattern 1; tester-rule self-test passed"
pattern-sim-atspeed-delay-135-1,ff5436e,pattern simulation,,,,,,53.3,5716881,689594,"the same at 7.407 ns: 6.51 ns, 8 mismatches in 8 patterns incl. pattern 1; tester-rule self-test passed"
bench-cases-135-1,06f4686,bench,,,,,,,,,"own checks of release-build-5 at the grade: flush_latency 50.88 cycles, workload 24.052 Mpixel/s; short_last_line and the probe build's overflow and short_last_line runs open in tb/pending (margin 2,636 core cycles)"
release-check-5,587c564,sign-off release,1.154,0.00,0.084,,0,53.3,5716881,689594,"signoff run signoff/nacre.toml --release on the build of release-build-5: SIGNOFF PASS, 31 checks (record 20 of 20; mutants 27 of 30 by the own bench), 36 min"
release-check135-5,ff5436e,sign-off release,0.361,0.00,0.084,,0,53.3,5716881,689594,"signoff run signoff/nacre135.toml --release on the build of release-build-5: SIGNOFF PASS, 31 checks (record 20 of 20; mutants 27 of 30 by the own bench), 35 min"
release-handoff-5,ff5436e,hand-off,,,,,,53.3,5716881,689594,"make handoff-run on release-build-5: 28 files with both grades' constraints for every mode; models within 16.5 ps of flat timing; 132 slacks of 24 read-backs against sign-off, setup and hold within 1.8 ps, removal in scan at fast 22.8 ps below sign-off's (limit 20 ps): 2 failed, listed"
antenna-6,587c564,antenna,,,,,0,53.3,5716881,689594,"strict copy of the kit's antenna deck on release-build-5's GDS: 0 markers"
antenna-plain-4,587c564,antenna,,,,,0,53.3,5716881,689594,"the kit's antenna deck on release-build-5's GDS: 0 markers"
ci-12,587c564,CI,,,,,,,,,"make ci on a fresh clone with an empty HOME: 8 of 8 steps (bench of both configurations) in 768 s"
sram-lead-selftest-1,a1d8edc,clock tree,,,,,,,,,"make sram-lead and make sram-lead-selftest on flow-1's tree (same tree as release-build-5): 10 SRAM clock leads of 1.16 to 1.31 ns; with a 3.0 ns minimum the check fails on all 10, as it must; the first attempt stopped because the script did not load the flow's own procedures, fixed"
ci-13,0b1c50a,CI,,,,,,,,,"make ci on a fresh clone with an empty HOME: 8 of 8 steps (bench of both configurations) in 823 s"
rv4-nacre,1ee8068,signoff,1.119,0,0.066,,0,53.3,5716881,689594,"release 1.4's layout with the kit's standard-cell Liberty at every corner (development build, identical to release-build-5): SIGNOFF PASS nacre: 31 passed; setup +1.119 ns atspeed, +1.213 ns func; 65.14 mW"
rv4-nacre135,1ee8068,signoff,0.144,0,0.066,,0,53.3,5716881,689594,"the same layout at grade 135 with the kit's Liberty: 30 passed, record failed (setup 0.144 ns against the 0.361 ns recorded with the platform's Liberty); 77.26 mW, drop 0.455/0.383%"
rv5-trace,1ee8068,hand-off,,,,,,,,,"scan constraints of release 1.4's hand-off timed at fast on sign-off's parasitics with the kit's Liberty: removal 0.4891 ns (rst_n to u_mbist.fail[0]) against sign-off's 0.5152 ns on the same path; 25 ps of it on the a21o_1 that joins rst_n with the synchronizer (0.0417 against 0.0667 ns), whose Liberty has state-dependent arcs"
eco-dev-1,680da74,ECO,0.287,0,0.086,,0,53.3,5716881,689594,"first run of the revision B patch on the development build's final database: 46 spares, 88 nets rerouted, 14 s, detailed route 0 violations; eq-revb EQUIVALENT both jobs"
revb135-t1,952d387,signoff,0.145,0,0.069,,,,,,"nacre135_revb --only structure, crossings, equiv, frozen, electrical, slack, clocks on eco-dev-1 (kit Liberty): all passed; frozen 0 cells added, removed, resized or moved"
revb-bench-1,e5c8b94,bench,,,,,,,,,"nacre_revb --only lock, design, bench, coverage, mutants with the patched bench: all passed; mutants 28 of 30, 20 of 20; coverage 98.6% lines, 97.7% branches"
revb-sram-power-135,7fee107,power,,,,,,,,,"HIST's access power at fast on the grade-135 workload with lines 656 pixel clocks apart: 2.35 mW (2.04 mW on the old workload)"
ec4-switch-1,96985dc,ECO,,,,,0,,,,"REV tie stacks as special wiring, switch trial: bit 1 on Via3 changed Via3 alone (2 shapes), bit 2 on Metal1 changed Metal1 alone; gate-level spi run read REV 0x3 and 0x5"
dev-revb-1,96985dc,signoff,,,,,,,,,"nacre_revb on the layout with special-wired REV stacks, stopped after placement (blocked layers on 12 cells) and parasitics (4 loaded special nets without parasitics) had failed"
ec4b,1a93429,signoff,,,,,,,,,"REV stacks written as ordinary wiring after the route (REVB_REV_STACKS=1): --only placement, routing, parasitics, frozen all passed; switch trial (bit 1, Via3) passed"
release-build-6,8312ff4,signoff,1.119,0,0.069,,0,53.3,5716881,689594,"make signoff SIGNOFF_FLAGS=--record from a clean clone: SIGNOFF PASS nacre_revb: 31 passed (setup +1.119 ns atspeed, 65.17 mW, drop 0.385/0.323%); SIGNOFF FAIL nacre135_revb on power and ir (workload named like a bench run); own checks failed on the chain file's length of chain 1"
ci-14,971f2ae,CI,,,,,,,,,"make ci on a fresh clone with an empty HOME: 10 of 10 steps (bench of both configurations of both revisions) in 1427 s"
release-own-2,d20b185,own checks,,,,,,53.3,5716881,689594,"make own-checks-revb on release-build-6's build with the chain file fixed: 16 passed, 2 open (tb/pending), 0 failed; stuck-at 98.72% (1,080 patterns), transition 93.61% (strict 86.12%, 3,734 patterns), current density 33.1% and 38.2% of the allowance"
release-135-rerun,523bd89,signoff,0.145,0,0.069,,0,53.3,5716881,689594,"nacre135_revb with --record on release-build-6's build, the workload as plusargs: SIGNOFF PASS nacre135_revb: 31 passed; 87.82 mW at the peak load, drop 0.519/0.424%"
release-layerdiff-6,8312ff4,masks,,,,,,,,,"layer_diff.py on release-build-6's GDS of release 1.4 and revision B: Metal1 to Metal5 and Via1 to Via4 changed, no other layer (--allow)"
release-handoff-6,95fcfd4,hand-off,,,,,,,,,"make handoff-run for revision B on release-build-6's build: 28 files, GDS read back, models within 16.5 ps; constraint read-back 15 of 132 over the limit (setup 10.5 to 26.8 ps, read-back lower), removal 12.3 ps; pattern checks and manifest run by hand, passed"
ci-15,fd62168,CI,,,,,,,,,"make ci on a fresh clone with an empty HOME: 10 of 10 steps in 1256 s"
release-check-revb-1,95fcfd4,signoff,1.119,0,0.069,,0,53.3,5716881,689594,"signoff run signoff/nacre_revb.toml --release on release-build-6's build: SIGNOFF PASS nacre_revb: 32 passed (record 20 of 20); nacre135_revb --release not run"
handoff-crpr-1,5df431f,hand-off,,,,,,,,,"constraint read-back of release-build-6's hand-off traced: same paths, delays within 0.4 ps; the flow's timer gives 74-82% of sign-off's reconvergence credit on opposite-edge lockup paths (-26.8 ps func fast). The same 24 sessions in sign-off's timer (make handoff-sdc with OPENROAD_EXE=OPENROAD_OPEN_EXE): 0 of 132 failed, setup/hold 0.0 ps, others 0.4 ps; func.sdc with clk at 8.50 ns: FAIL -10.0 ps at slow and typ"
rv4-nacre135-record,5df431f,signoff,0.144,0,0.066,,0,53.3,5716881,689594,"make signoff135-run SIGNOFF_FLAGS=--record on release 1.4's layout (development build, final DEF equal to release-build-6's) at the kit's Liberty: SIGNOFF PASS nacre135: 30 passed (not applicable: frozen, levels, faults, record); power 77.26 mW; runs/signoff.csv rows of nacre135 rewritten"
bench-idle-1,5df431f,bench,,,,,,,,,"signoff run signoff/nacre_revb.toml --only bench on an idle machine (load 0.6): 17 of 17 passed, 35 s wall, the twelve runs 62.1 s summed (histogram 14.2 s, resets 8.1 s, overflow 6.8 s)"
ec4-dev-2,5df431f,ECO,,,,,,,,,"ECO stage with REV stacks on by default (stacks drawn before the patch's route), development build: --only frozen, placement, routing, parasitics, lvs, antenna, grid, slack, electrical, corners passed; clocks FAILED: slew 152.25 ps (limit 150) at spare_8_flop_a/CLK at typical in four modes (148.68 ps in release-build-6); POLARITY's leaf clknet_leaf_68__00558_ rerouted with 0.9 fF more wire"
ec4-dev-3,da0155a,ECO,1.142,0,0.071,,0,53.3,5716881,689594,"stacks drawn after the patch's route, in a second incremental route (50 nets taken up), development build: leaf route equal to release-build-6's; --only clocks (32 of 32), drc, lvs, gatesim, frozen, placement, routing, parasitics, antenna, grid, slack, electrical, equiv: 13 passed"
ec4-switch-2,da0155a,ECO,,,,,,,,,"make revb-rev-switch REVB_SWITCH='1 Via3' with the stacks drawn after the patch's route: Via3 alone changed (2 shapes, 0.072 um2), 12 min; the switched netlist differs from the drawn one only in REV[1]'s input (spare_3_mux2/A1 on revb_rev_1_opposite) and equals the ec4b trial's switched netlist"
ec4-switch-gatesim,a05f356,signoff,,,,,,,,,"signoff run --only gatesim on ec4-switch-2's switched layout (REV bit 1 on Via3): the spi run fails on the final netlist from all four starts, 'register 0x10 reads 0x0003, expected 0x0001'; every other run and the synthesized netlist pass"
release-build-7,a05f356~1,signoff,,,,,,,,,"make signoff SIGNOFF_FLAGS=--release from a clean clone of da0155a: stopped during the sign-off runs after own checks atpg and pattern-sim failed (atpg-target ran before atpg under -j 2); fixed in a05f356"
release-build-8,a05f356,signoff,1.142,0,0.071,,0,53.3,5716881,689594,"make signoff SIGNOFF_FLAGS=--release from a clean clone with an empty build folder, REV stacks in the layout, 78 min: SIGNOFF PASS nacre_revb: 32 passed (setup +1.240 func, +1.142 atspeed; 65.17 mW; drop 0.385/0.323%); SIGNOFF PASS nacre135_revb: 32 passed (setup +0.171, hold +0.071, 87.82 mW, drop 0.519/0.424%); record 20/20 each; own checks 16 passed, 2 open, 0 failed (stuck-at 98.72%/1,072 patterns, transition 93.61% strict 86.12%/3,734, current density 33.2%/38.2%)"
release-handoff-8,a05f356,hand-off,,,,,,,,,"make handoff on release-build-8's build: 28 files, GDS read back, models within 16.6 ps, constraints read back in sign-off's timer: 0 of 132 failed (setup/hold 0.0 ps, others 0.3 ps); pattern files (1,072 and 3,734) and manifest (74 files) passed"
release-layerdiff-8,a05f356,masks,,,,,,,,,"layer_diff.py --allow Metal1..5,Via1..4 on release-build-8's GDS of release 1.4 and revision B: those nine layers changed, no other"
ci-16,eb610bc,CI,,,,,,,,,"make ci (.ci/run) on a fresh clone with an empty HOME: 10 of 10 steps in 1201 s"
handoff14-sdc-1,dcf491d,hand-off,,,,,,,,,"make handoff-sdc on release 1.4's views (development build) against rv4-nacre and rv4-nacre135-record, read back in sign-off's timer: 0 of 132 failed, largest 0.5 ps (output setup), removal in scan at fast 0.0 ps (22.8 ps in release-handoff-5)"
release-record-8,a05f356,signoff,1.142,0,0.071,,0,53.3,5716881,689594,"signoff run --record of nacre_revb and nacre135_revb, one after the other, on release-build-8's build (clone at a05f356, pulled to 5364901 during the first run: report scripts and their tests only): SIGNOFF PASS 31 each; rows of runs/signoff.csv rewritten (setup 1.142 / 0.171 ns, hold 0.071 ns, 65.17 / 87.82 mW)"
power-scan-1,33d1ae0,scan activity,,,,,,,,,"make scan-activity on release 1.5's final.v: the whole stuck-at (1,072) and transition (3,734) sets at the tester's timing, zero delay, 5,101,648 and 17,646,884 bits compared, 0 mismatches; toggle power with pads 47.63 mW (stuck-at) and 46.83 mW (transition); worst launch cycle 2,298.9 pJ, 270.1 mW at 8.51 ns and 310.4 mW at 7.407 ns (mean 158.6 and 182.2 mW)"
power-scan-check-1,33d1ae0,scan activity,,,,,,,,,"patterns 0 and 1 of each set through the pattern bench in the simulator (kit models, from X, VCD) against the harness, from the second pattern's shift to the end: the 45,328 nets that the simulator knew agree except by one toggle at the window's edges (1,275 and 2,441 nets); 341 nets at X there (SRAM outputs and 21 nets behind them)"
power-engine-1,14d9f6a,power,,,,,,,,,"make power-modes-energy on release 1.5's layout with sign-off's fast SPEF: energy per toggle of 45,669 nets (build/power-modes/engine/energy_per_toggle.tsv), from 9 probe jobs of the timer"
power-engine-2,47e49d8,power,,,,,,,,,"make power-modes-validate: sign-off's activity and macro figure through the engine, 65.146 / 87.789 mW against sign-off's 65.17 / 87.82 mW (-0.036 %); clock pins counted once 64.24 / 86.30 mW; drop at 1x 0.385 / 0.323 % and 0.519 / 0.424 %, current density 27.3 / 33.1 % and 36.3 / 38.2 % of the allowance at 1.25x"
power-engine-3,47e49d8,power,,,,,,,,,"make power-modes on sign-off's workload activity with SRAM counts from the enables: figure of merit 40.67 / 55.24 mW (core without pads, SRAMs counted), pads 12.58 / 15.87 mW; drop at 1.25x 0.400 / 0.325 % and 0.543 / 0.428 %, current density 27.6 / 32.7 % and 35.1 / 37.5 % of the allowance"
power-engine-4,47e49d8,power,,,,,,,,,"make power-modes on the scan activity of power-scan-1 (9 files): shift-stuckat 37.99 mW core with 15.26 mW in the SRAMs, capture-stuckat 20.05 mW, patterns-transition 37.45 mW at both grades; worst drop 0.318 %, current density 14.8 % of the allowance"
tb-rev15-1,43ae682,bench,,,,,,,,,"make bench on release 1.5's patched sources (build/rel15/revb/src/rtl) with the head's bench and +rev=1 on the spi run: 12 of 12 passed; the spi run with +rev=0x10 fails on REV reading 0x0001, and without +rev it fails as REV is read"
tb-rev15-3,7918006,bench,,,,,,,,,"the same with the bench of the resets, time and chain-end changes: 12 of 12 passed with +rev=1, the spi run fails with +rev=0x10"
tb-time-before-1,43ae682,bench,,,,,,,,,"signoff run --only bench on four processors, both grades, bench before the time cuts (load about 11): 41.7 s and 40.6 s of processor time summed, 27.0 and 24.6 ms simulated; histogram 7.5 and 7.4 s"
tb-time-2,f631b3b,bench,,,,,,,,,"make bench-time (sign-off's bench check on four processors, load 15 to 19): 12 of 12 passed at each grade, 30.1 s and 32.5 s of processor time summed, 20.2 and 18.2 ms simulated; histogram 7.4 and 7.6 s"
tb-mutants-1,91d3f7c,bench,,,,,,,,,"signoff run --only mutants, first grade, head's draw (numbering as release 1.5's): 27 of 30 by the design's own bench, 20 of 20 in control; survivors 1 and 21, mutant 4 caught only by the RTL-only smoke run"
tb-mutants-2,7918006,bench,,,,,,,,,"signoff run --only mutants, first grade: 29 of 30 (96.7 %) by the design's own bench, 20 of 20 in control; mutants 1 and 4 caught by the smoke run, survivor 21"
tb-mutants-135-2,7918006,bench,,,,,,,,,"signoff run signoff/nacre135.toml --only mutants: 29 of 30 by the design's own bench, 20 of 20 in control, survivor 21"
tb-coverage-1,7918006,bench,,,,,,,,,"signoff run --only coverage, first grade: lines 98.9 % (864 of 874), branches 98.0 % (391 of 399) by the design's own bench"
tb-coverage-135-1,7918006,bench,,,,,,,,,"signoff run signoff/nacre135.toml --only coverage: lines 98.9 %, branches 98.0 %"
tb-probes-2,7918006,bench,,,,,,,,,"make bench-probes, first grade: 12 of 12 and the case passed; one OUT_CTRL write in the first cycle after each soft reset set, the lost frame start in its one cycle, margin 14 core cycles, case kept at 2 and dropped at 3 vin_pclk cycles inside the blanking"
tb-probes-135-2,7918006,bench,,,,,,,,,"make bench-probes GRADE=135: 12 of 12 and the case passed; the overflow corner reached with a row gap of 32, one first-cycle OUT_CTRL write per set, margin 2,636 core cycles, case kept at 468 and dropped at 469 vin_pclk cycles (2,632.7 and 2,638.3 core cycles)"
tb-proof-1,f631b3b,bench,,,,,,,,,"make request-sync-proof: the request synchronizer without its reset matches the reset one behind the core's reset synchronizer (k-induction, pass); with the synchronizer bypassed the comparison fails at step 1, as it must"
power-scan-2,467cdf1,scan activity,,,,,,,,,"make scan-activity again after the script's changes: both sets simulated anew, 0 mismatches, the stuck-at files byte for byte as in power-scan-1 and the transition figures the same; launch cycles against the functional traces' worst cycle: 270.1 mW against 171.5 mW (power-func-1) at 8.51 ns, 1.58 times, and 310.4 mW against 188.2 mW (power-func-2) at 7.407 ns, 1.65 times"
power-engine-5,47e49d8,power,,,,,,,,,"make power-modes on the functional activity of power-func-1 to -5: func 40.67 / 55.24 mW core (as power-engine-3), bist 64.07 / 73.60 mW with 58.74 / 67.48 mW in the SRAMs, glitch-zero 47.16 and glitch-typ 55.82 mW on 20 us at the first grade; worst drop 0.693 % (bist 135, VDD), worst current density 40.5 % of the allowance (bist 135, VSS Metal1)"
sram-power-135-peak-1,7d7921a,power,,,,,,,,,"make sram-power-135-peak on the main line's RTL: HIST 2.349 mW at fast on grade 135's peak load (lines 656 pixel clocks apart), as release 1.5's 2.35 mW; nacre135 takes 2.35"
head-flow-1,b7ccecc,final,0.235,0.000,0.130,,,,,,"main line with revision B's function, first layout from synthesis (no REV stacks), flow's own figures at grade 135's constraints after the ECO step"
head1-timing,b7ccecc,signoff,0.110,,0.128,,,,,,"signoff --only timing,clocks,electrical on head-flow-1 at both grades: clocks 32 of 32 passed (POLARITY on the flow's tree); electrical failed: fanout 9 on sram_clock_spine_2 (limit 8); setup +0.110 ns grade 135, +1.072 ns first grade"
head-flow-2,7db2e1e,final,0.391,0.000,0.074,,,,,,"head-flow-1 from the tree step with the spine fanout cap"
head2-135-timing,7db2e1e,signoff,0.368,,0.124,,,,,,"signoff --only timing,clocks,electrical at grade 135 on head-flow-2: 8 passed, fanout within 8, setup +0.368 ns"
head-flow-3,e9f7e9f,final,,,,,,,,,"main line with the REV stack stage, flow from synthesis in a worktree of e9f7e9f"
head3-nacre,e9f7e9f,signoff,1.211,,0.077,,4,,5716881,690020,"whole signoff of nacre on head-flow-3: 29 passed; failed: drc (NW.b x4 at the REV stack block, empty sites without fillers) and record (new layout against release 1.4's rows: wire length, excepted endpoints); 64.90 mW; gatesim 24 of 24 and mutants with the bench of e9f7e9f"
stacks-build-1,dc17205,layout,0.222,0,0.081,,0,,,,"make final BUILD_DIR=build/stacks with the REV stacks, flow files of dc17205 but for one comment in flow/config.mk: plan checks (200 shapes, 36 switches) and the ECO stage's database check passed, router DRC report empty; sign-off placement, routing and parasitics passed; drc stopped after 50 min with 4 NW.b markers at the two empty sites between tie-high and tie-low (no fillers in the block)"
stacks-build-2,41a529f,layout,0.334,0,0.081,,0,,,,"make final BUILD_DIR=build/stacks2 with 39 fillers in the stack block under its placement blockages: sign-off placement failed (check_placement: 39 fillers placed under blockages); drc of its GDS (stacks-signoff-3)"
stacks-build-3,95f15d6,layout,0.334,0,0.081,,0,,,,"ECO and final stages of stacks-build-2 run again with the block's blockages removed (earlier stages kept with make -o; their scripts differ only in procedures they do not call); final GDS equal to stacks-build-2's on every mask layer (layer_diff.py)"
stacks-switch-m1,95f15d6,REV switch,,,,,,,,,"make rev-switch-trial REV_SWITCH='0 Metal1' on stacks-build-3: Metal1 alone changed, 2 shapes, 0.114 um2; REV[0] input on the tie-high's net by query"
stacks-switch-v2,95f15d6,REV switch,,,,,,,,,"make rev-switch-trial REV_SWITCH='1 Via2' on stacks-build-3: Via2 alone changed, 2 shapes, 0.072 um2; REV[1] input on the tie-high's net by query"
stacks-switch-m3,95f15d6,REV switch,,,,,,,,,"make rev-switch-trial REV_SWITCH='2 Metal3' on stacks-build-3: Metal3 alone changed, 2 shapes, 0.106 um2; REV[2] input on the tie-high's net by query; rev-stacks-selftest failed its check as drawn, as it must, and the check naming Metal5 failed"
stacks-switch-m5,95f15d6,REV switch,,,,,,,,,"make rev-switch-trial REV_SWITCH='3 Metal5' on stacks-build-3: Metal5 alone changed, 2 shapes, 0.101 um2; REV[3] input on the tie-high's net by query"
stacks-each-1,95f15d6,REV switch,,,,,,,,,"make rev-switch-each on stacks-build-3: 36 of 36 switches written and checked in the database; on stacks-build-1 with the writer of dc17205 the same run failed 4 of 36 (every Metal1 switch)"
power-func-1,b839298,activity,,,,,,,,,"make activity-func-117 and activity-cycles-117 on release 1.5's final.v, zero delay, +test=workload, bench window 982,304 to 1,359,904 ns (BENCH PASS): 45,669 nets, 313,483,632 toggles, all 45,669 equal to sign-off's activity.tcl to 6 digits; HIST 6,391 reads and 6,391 writes; worst cycle 1,459.2 pJ (171.5 mW at 8.51 ns) at 1,317,037.385 ns, 99.9th percentile 162.4 mW, mean 52.1 mW without leakage"
power-func-2,b839298,activity,,,,,,,,,"make activity-func-135 and activity-cycles-135, zero delay, grade 135's peak load, bench window 806,427 to 1,079,096 ns (BENCH PASS): 311,030,609 toggles, all 45,669 nets equal to sign-off's activity.tcl to 6 digits; HIST 6,391 reads; worst cycle 1,394.1 pJ (188.2 mW at 7.407 ns) at 906,868.840 ns, 99.9th percentile 185.8 mW, mean 69.8 mW without leakage"
power-func-3,b839298,activity,,,,,,,,,"make activity-bist-117, zero delay, +test=bist (BENCH PASS), first March run while u_mbist.busy is high, 235,348.305 to 672,353.825 ns: 24,135,153 toggles; every SRAM's BIST port 25,600 reads and 25,600 writes (shared enables of all ten marches)"
power-func-4,b839298,activity,,,,,,,,,"make activity-bist-135, zero delay, +test=bist at 7.407 and 41.667 ns (BENCH PASS), first March run 221,984.424 to 602,400.040 ns: 24,145,090 toggles, the same SRAM counts"
power-func-5,b839298,activity,,,,,,,,,"make activity-glitch-{zero,typ,fast}-117 and activity-glitch-units-117: 986,304 to 1,006,304 ns of the peak load, output monitor forced off, timing checks off; toggles 19.42 M, 29.38 M (x1.513) and 29.45 M (x1.517); core power at the engine's energy per toggle 38.90, 47.10 and 47.18 mW, glitch share 17.4% typical and 17.6% fast (lanes 27%, sums 51%, divider 56%); SRAM accesses equal, no unknown net"
power-func-6,b839298,activity,,,,,,,,,"make activity-glitch-{zero,typ,fast}-135 and activity-glitch-units-135: 810,427 to 830,427 ns of grade 135's peak load, same settings; toggles x1.515 typical and x1.519 fast; core 46.54, 56.43 and 56.54 mW, glitch share 17.5% and 17.7%; SRAM accesses equal, no unknown net"
power-engine-6,47e49d8,power,,,,,,,,,"make power-modes on the later glitch files of power-func-5 and the rewritten scan files: glitch-fast 55.95 / 66.96 mW core on 20 us (zero-delay 47.16 / 56.40 mW), glitch-typ 55.82 / 66.78 mW; worst current density 46.0 % of the allowance (glitch-fast 135, VDD Metal1); the scan modes unchanged"
stacks-signoff-3,95f15d6,signoff,,,,,0,,,,"signoff run --only placement, routing, parasitics, lvs (each its own --out) on stacks-build-3 and --only drc on stacks-build-2's equal GDS (3480 s, kit extra rules run, 961 bond-pad markers uncounted): all passed; placement on stacks-build-2 had failed (39 fillers under blockages)"
stacks-switch-signoff-m3,95f15d6,signoff,,,,,,,,,"signoff run --only placement, routing, parasitics, lvs on stacks-switch-m3: all passed; --only drc not finished by the end of the session"
ci-17,68448b3,CI,,,,,,,,,".ci/run on a fresh clone with an empty HOME: 8 of 8 steps passed in 681 s (tests, cases, bench, bench135, place, eq, early, floorplan)"
head3-gatesim-tb2,e9f7e9f,signoff,,,,,,,,,"signoff run --only gatesim at both grades on head-flow-3's netlists with the bench of f103bac (mutant 1 and 4 checks, chain ends): 1 passed each (24 items), so the chain-end checks hold where the chains are real"
head-build-1,68448b3,signoff,1.211,0.000,0.077,,0,53.3,5716881,690016,"make signoff SIGNOFF_FLAGS=--record from a clean clone with an empty build folder, 112 min: SIGNOFF PASS nacre: 30 passed and SIGNOFF PASS nacre135: 30 passed (not applicable: frozen, levels, faults, record; rows written to runs/signoff.csv); own checks 16 passed, 0 open, 0 failed; setup +1.287 / +1.211 atspeed (first grade), +0.218 (grade 135); 64.90 / 87.53 mW; drop 0.414/0.317% and 0.537/0.418%; current density 57.6% / 66.0% of the allowance at sram_clock_spine_2's rail"
head-fom-1,68448b3,power,,,,,,,,,"power engine on head-build-1's layout and sign-off activity (own energy step, SRAMs at the enables' counts): figure of merit 40.40 mW first grade, 54.95 mW grade 135 (release 1.5: 40.67 / 55.24)"
tb-time-idle-1,68448b3,bench,,,,,,,,,"make bench-time on the idle machine (load 0.16 before): sum of the twelve runs 36.32 s first grade, 43.02 s grade 135 (over 40 s), processor time as sign-off sums it"
tb-time-idle-2,68448b3,bench,,,,,,,,,"make bench-time again, idle (load 0.72): 31.64 s grade 135, 33.85 s first grade"
tb-time-idle-3,68448b3,bench,,,,,,,,,"make bench-time at grade 135, idle (load 2.09): 35.03 s"
eq-final-1,68448b3,equivalence,,,,,,,,,"make eq-final on head-build-1's routed netlist: final_func and final_test equivalent to the RTL (scan_en held at 0, test pins held both ways)"
spec-probe-a,847cdfd,probe,,,,,,,,,"RTL in Verilator at both grades, bench copy with four added tests (not committed), 46 runs: second frame after a broken line spacing dropped at 150 us (kept from 176.20 / 153.42 us), latency 91.75 cycles at a 10 MHz pixel clock, input reset in the first line gives one line of the pixels received, overflow ends with the line in which the buffer filled"
spec-probe-b,847cdfd,probe,,,,,,,,,"RTL in Verilator at both grades, own bench around nacre_top (not committed), 40 runs: vout_clk first rises 3.00 to 4.00 cycles after rst_n, frames kept from 2.05 to 2.55 pixel clocks after a reset ends, STATUS.FRAME one cycle after the outputs change, last old pixel 28.73 cycles after bit 23 (settings) and 6.97 (POLARITY)"
ci-18,6177087,CI,,,,,,,,,".ci/run on a fresh clone with an empty HOME: 8 of 8 steps passed in 876 s (tests, cases, bench 327 s, bench135 343 s, place, eq, early, floorplan)"
