# Nacre-BDE

Nacre-BDE is a base-detail enhancement engine for 640x512 uncooled thermal
cameras, built as a stand-alone chip on IHP SG13G2. It takes 14-bit video from
the readout IC, splits each pixel into a base (a bilateral filter over a 9x9
window with a programmable range table) and a detail, maps the base to 8 bits
through a histogram-equalized tone curve built from the previous frame, adds
back the cored, amplified and clipped detail, and sends 8-bit video with a
forwarded clock at a quarter of the core rate. About 38,000 cells and ten
512x32 SRAMs sit inside a ring of 68 pads. Registers, tables, status and
memory BIST are reached over SPI.

One layout is signed off at two speed grades: the first grade runs the core at
117.5 MHz for a 20 MHz readout (640x512 at 50 Hz), and grade 135 at 135 MHz for
a 24 MHz readout (640x512 at 60 Hz). The grades differ only in their clocks
(`doc/interface.rst`, Speed grades).

<img src="doc/images/layout.png" alt="Final layout" width="420">

The picture is the routed chip with seal ring and fill: the eight line
buffers in two columns west of center, the curve and histogram memories in
the southeast, and the keep-out for the temperature sensor in the southwest
corner (drawn by `make pictures`).

## Targets and results

All figures come from release 1.4 (`doc/release.rst`): one run of `make
signoff` from a clean clone of commit `06f4686` with an empty build folder
(run release-build-5 in `runs/`: the flow once, the sign-off command on every
check of both grades with `--record`, and the own checks), unless the row
says otherwise. The first grade is judged by `signoff/nacre.toml` with the
specification's locked limits, grade 135 by `signoff/nacre135.toml` with its
own limits, on the same layout. Timing is at the slow corner (1.08 V, 125 C)
with max RC and 5% OCV, and hold also at the fast corner (1.32 V, -40 C).
Power, drop and current density are at the fast corner, which draws the most.

| Target | First grade: limit | First grade: measured | Grade 135: limit | Grade 135: measured |
|---|---|---|---|---|
| Core clock, setup in func and bist | 8.51 ns | +1.430 ns | 7.407 ns | +0.361 ns (a phase copy into a lane's range index) |
| Core clock, setup in atspeed | 8.51 ns | +1.154 ns | 7.407 ns | +0.361 ns |
| Scan shift clock, setup in scan | 40 ns | +15.955 ns | 40 ns | +15.955 ns |
| Hold, every mode | no negative slack | +0.084 ns at fast, +0.312 ns at slow | no negative slack | +0.084 ns at fast, +0.312 ns at slow |
| Port budgets, skew at port registers | the locked limits | pass | the grade's limits (same budgets in ns) | pass |
| Crossings, `rst_n`, `stat_irq` | at most 8.5 ns | pass | at most 7.4 ns | pass; `rst_n` +0.668 ns, `stat_irq` +2.033 ns |
| SRAM clock lead over the registers' mean latency | | 1.195 to 1.353 ns | at least 1.0 ns | 1.195 to 1.353 ns (sign-off's parasitics); worst read +0.724 ns |
| Output rate at peak load | at least 19.9 Mpixel/s | 20.044 Mpixel/s | at least 23.9 Mpixel/s | 24.052 Mpixel/s |
| Latency, `(x, y+4)` in to `(x, y)` out | at most 80 core cycles | 63 cycles | at most 80 core cycles | 62 cycles |
| One-pixel last line, then exactly 150 us of blanking (bench case) | next frame whole | 14 core cycles to spare (RTL probe build) | next frame whole | 2,636 core cycles to spare (probe build); the locked case cannot bracket it (`tb/pending`) |
| Latency of pixel (0, H-4) at the minimum line period (bench case) | at most 80 core cycles | 49.80 cycles | at most 80 core cycles | 50.88 cycles |
| Power at peak load (workload) | | 64.30 mW | | 76.26 mW |
| Static IR drop at peak load | under 1.6% per rail | VDD 0.380%, VSS 0.319% | under 1.6% per rail | VDD 0.449%, VSS 0.378% |
| Current density at 1.25 x peak | under 70% of the kit's limits | worst 32.6% of that allowance | under 70% of the kit's limits | worst 37.5% of that allowance |
| At-speed patterns through the pads with cell delays | every unmasked bit matches at slow and fast; a slowed cell fails | pass (zero delay, SDF slow and fast); slowed cell: see State | the same at 7.407 ns | pass (zero delay, SDF slow and fast); slowed cell: see State |

Figures that do not depend on the grade:

| Target | Specification | Measured |
|---|---|---|
| Cells | about 33,000, ceiling 66,000 | 38,192 synthesized; 36,374 without buffers and ties; 360 spare cells more in the layout |
| Core utilization, cells, spares and SRAMs over the core | 53% | 53.3% (own check: 53 +- 0.5 points), of it 0.20 points spares |
| Die area | 5.60 to 5.72 million um2 | 5,716,881 um2: die 2,391 x 2,391 um, core 1,669.44 x 1,670.76 um |
| Pads | square, 68 pads, 17 a side | 17 a side at a 104 um pitch (own check); `doc/pad_list.rst` |
| Keep-out, a fifth of the core edge, southwest | no cells or routing below TopMetal1 | clear (own check) |
| Signal routing | Metal1 to Metal5 | no signal wire above Metal5 (own check) |
| Clock gating | throughout | 195 gates; 4,653 of 4,744 registers behind a gate (the 27 phase copies among them); the 91 free ones are listed in `doc/plan.rst` |
| Spare cells | at least 17 islands | 24 islands of 15 cells, 5,661 um2 (`doc/plan.rst`) |
| TopMetal2 spacing TM2.bR | no violation | 0 (own check) |
| DRC with seal ring, fill and density | no marker, no waiver | 0 markers (both sign-off runs) |
| LVS | clean | clean |
| Scan | eight chains, full scan | 8 chains of 593 flops; shift simulation passes on the routed netlist (own check) |
| Stuck-at test coverage (`doc/test.rst`) | at least 95%, spares left out | 98.72% (collapsed 98.81%), 1,051 patterns, run atpg-5 (own check) |
| Transition test coverage, launch on capture (`doc/test.rst`) | at least 85%, spares left out | 93.61% (collapsed 94.04%): only tied, unused and redundant faults and the scan-path pins by name leave the denominator; 86.11% with every held and no-launch fault counted against it; 3,735 patterns, 89.1 ms at 25 MHz, run atpg-transition-3 (own check) |
| Testbench on RTL and netlists | every run passes | 12 runs at each grade on RTL, and an RTL-only run of `smoke`; on synthesized and final netlists from three random starts and all ones, at each grade |
| BIST and parity on the final netlist | BIST passes, an injected line-buffer parity fault is flagged | both pass in the gate-level runs of both sign-offs' `gatesim` |
| Coverage | 90% of lines and branches | 98.6% lines, 97.7% branches |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30 and 20 of 20 at each grade (27 of 30 by the design's own bench, which binds at a release); survivors 1 and 21, and 4 at release, as in release 1.3 |
| Equivalence | proved | sign-off's `equiv` and `rtl` checks at each grade (325 of 15,806 RTL compare points on random runs), both with `scan_en` and `test_mode` at 0; CI's `eq` step on the placed netlist |

## State

**Signed off, release 1.4, at both grades.** The clean rebuild
release-build-5 (a fresh clone of commit `06f4686` with an empty build
folder) built the flow once and ended in `SIGNOFF PASS nacre: 30 passed` and
`SIGNOFF PASS nacre135: 30 passed` (not applicable: frozen, levels, faults,
record) in four modes each (func, scan, bist and atspeed), with `--record`
writing both rows of `runs/signoff.csv`. Its own checks ended with 12
passed, 2 open and 2 failed. The open ones are the grade's bench cases and
probe build, whose failing items `tb/pending` lists (below). The failed ones
were the slowed-cell runs at both grades, which passed with no mismatch: the
check took the cell's delay from a path that ends at an SRAM clocked 1.2 ns
early, so the paths to registers stayed on time. After the fix (commit
`1c2101d`) the slowed-cell runs and the tester-rule self-tests of both
grades passed on the same build (runs pattern-sim-atspeed-delay-3 and
-135-1). The release checks `signoff run signoff/nacre.toml --release` and
the same for `signoff/nacre135.toml` at commits `587c564` and `ff5436e`,
which add the record, documents and two report scripts, ended in `SIGNOFF PASS nacre: 31 passed` and
`SIGNOFF PASS nacre135: 31 passed` on the same build (runs release-check-5
and release-check135-5). `make handoff-run` on that build (run
release-handoff-5) wrote 28 files, both grades' constraints for every mode
among them, read each view back, found the timing models within 16.5 ps of
flat timing and the handed-off constraints within 1.8 ps of sign-off's
setup and hold; one removal check differs by more than its limit (below).
Both antenna decks found no marker on the release GDS (runs antenna-6 and
antenna-plain-4). CI (`.ci/run`) passed 8 of 8 steps, the bench of both
configurations among them, in 768 s on a fresh clone of `587c564` (run
ci-12), and again in 823 s on `0b1c50a` (run ci-13). What changed from release 1.3, and why, is in
`runs/2026-12-26-release-1.4.rst` and `doc/release.rst`; the grade's budgets
are in `doc/plan.rst` (Speed grade 135), its timing for users in
`doc/interface.rst` and `doc/integration.rst`, and production test at both
grades in `doc/test.rst`. Release 1.3 stays buildable from commit `cd6f196`,
1.2 from `c9a0a88`, 1.1 from `ed5fe28` and 1.0 from `1a9314c`
(`doc/release.rst`). The tools that run each step are named in
`tools/README.rst`.

Release 1.4 changed the RTL in one unit for the grade: each set of three
lanes selects its taps with its own copy of the window's slot phase (27
registers), a change with its reason from the trial placements and the
review (SG-2 in `doc/design_review.rst`). The layout was redone from
synthesis. A later RTL change needs a reason from a report, a review or a
failing test, and reruns equivalence, mutants, coverage and every bench run
at both grades. The spare islands are there for a fix in metal alone.

Open and listed:

* The hand-off's read-back of the scan constraints (both grades) at the
  fast corner reads the worst removal slack 22.8 ps below sign-off's
  (0.5125 against 0.5352 ns, on the input reset of the pixel FIFO), over
  the 20 ps that the comparison allows for checks other than setup and
  hold. The two timers' handling of that check was not traced.
* `tb/pending` lists three bench items of grade 135 that the locked bench
  cannot reach: the one-pixel last line case cannot bracket a margin of
  2,636 core cycles (it steps back 12 pixel clocks at most), in the bench
  cases and in the probe build, and the overflow run no longer meets its
  one-cycle corner at the grade's clocks, so the grade's sign-off overflow
  run passes without reaching it.
* The at-speed patterns target transition faults, not paths, and are
  applied at each grade's spacing from the same files. Port paths, the
  reset release and the SRAM macros' functional inputs are timed but not
  tested at speed. The launch is not limited in toggles, and its drop was
  not analysed.
* At the first grade the chip has 14 core cycles to spare at exactly the
  minimum vertical blanking behind a one-pixel last line
  (`doc/integration.rst`).
* Two mutants survive at each grade, as in release 1.3: a clock gate's test
  enable, which acts only in scan shift and which the RTL probe build
  catches, and the SPI request synchronizer's reset, which no port test can
  see.
* 1.3% of the stuck-at faults that a pattern could reach stay undetected,
  mostly around the SRAM test path. The functional test that covers the
  paths held still in scan test has no coverage figure (`doc/test.rst`).
* Sign-off times the standard cells with the flow platform's Liberty, the
  flow with the kit's, which reads about 0.07 ns slower on this layout;
  the flow closes on the kit's.
* The grade's workload keeps the bench's lines in pixel clocks, so a real
  60 Hz readout at the minimum line spacing draws about 17% more in the
  SRAMs and the pixel path than the grade's 76.26 mW shows.
* No register identifies the grade; the part number must.
* Two enable terms of the line-buffer strobe gate are needed by no input,
  by reasoning and simulation, not by proof. The equivalence proofs compare
  scan test only with `scan_en` at 0. Power was analysed at the fast corner
  only, without cell delays. No functional ECO has yet used the spare cells.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the specification (`interface.rst`), the plan (`plan.rst`), production test (`test.rst`), integration and hand-off notes, the design review table, the pad list and the drop and current-density excerpts |
| `rtl/` | the RTL, one module per file; `nacre_top` holds the pads and `nacre_core` |
| `tb/` | the self-checking top-level testbench, twelve runs, its RTL probes, and `pending`, the bench items that stay open |
| `model/` | the bit-exact Python model and its tests |
| `tests/` | generated cases with their generators, the scan shift, pattern and four-state benches, tests of the own scripts |
| `constraints/` | the timing constraints of the func, scan, bist and atspeed modes at the first grade, in `grade135/` at the 135 MHz grade, and the endpoints that the atspeed mode leaves untimed |
| `flow/` | floorplan, pad ring, power grid, scan, clock tree, routing, ECO, fill and view scripts |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools, with their versions |
| `scripts/` | the project's own checks of targets that sign-off does not measure, and the stuck-at and at-speed pattern generator (`scripts/atpg`) |
| `signoff/` | the sign-off configurations of both grades, the specification's locked limits and the grade's own limits |
| `runs/` | the run table and the records of runs that decided something |

## Use

The build needs the machine's tools (see `tools/README.rst`), the IHP SG13G2
kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME` and the sign-off
command `signoff`, which is the project's sign-off. `build/` may be a link to a
folder elsewhere.

| Command | What it does |
|---|---|
| `make ci` | the test command: model and script tests, generated cases, sign-off's lock, design, bench, coverage and mutants, the flow through placement with its log check, equivalence of the placed netlist, early sign-off and the floorplan check |
| `make bench` | the twelve testbench runs in the simulator; `GRADE=135` runs them at the 135 MHz grade's clocks |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `views` | the flow stage by stage; a stage reruns only when its inputs' content changes |
| `make signoff` | the whole flow to GDS and hand-off views, the sign-off command on every check of both grades (`signoff/nacre.toml`, `signoff/nacre135.toml`), and the own checks, once where no clock enters them and at each grade where one does |
| `make scan-sim`, `make xprop` | the scan shift simulation of all eight chains and the four-state check, each with a selftest |
| `make atpg`, `make atpg-selftest`, `make atpg-target` | stuck-at patterns for the routed netlist with their coverage by class (`build/atpg/`), a check of the set against the netlist and a copy with one stuck pin, and the 95% target |
| `make pattern-sim`, `make pattern-sim-fault` | a subset of the patterns through the pads on the routed netlist, and the same with one net stuck, which must fail; `make pattern-sdf` adds cell delays |
| `make bench-probes` | the bench with internal probes of gated clocks and scan-mode registers, on the RTL (`GRADE=135` at the grade's clocks) |
| `make bench-cases` | the bench cases beside the twelve runs: a one-pixel last line at the minimum blanking, the last rows' latency at the minimum line period, and the workload at 24 MHz and 135 MHz, each with its figures (`GRADE=135` at the grade's clocks) |
| `make atpg-transition`, `make atpg-transition-selftest`, `make atpg-transition-target`, `make atspeed-untimed` | at-speed (transition-delay, launch-on-capture) patterns with their coverage by class (`build/atpg/transition/`), a check against a copy with one pin slow, the 85% target, and the masks against the at-speed timing |
| `make pattern-sim-atspeed`, `make pattern-sim-atspeed-delay`, `make pattern-sim-atspeed-selftest` | a subset of the at-speed patterns through the pads, with `PATTERN_SDF` for cell delays; the same at slow with one cell slowed, which must fail; the tester rules' self-test; `ATSPEED_GRADE=135` at the grade's launch-to-capture spacing |
| `make atpg-tools-install`, `atpg-tools-quaigh`, `atpg-crosscheck` | the two open ATPG tools that were tried, and the cross-check of our classes with the other tool's patterns |
| `make handoff` | after `make signoff`: the hand-off folder `build/nacre/handoff/` with GDS, LEF, Liberty and SPEF at three corners, netlists, SDC per mode of both grades, pad list, drop and current-density reports of both grades, stuck-at and at-speed patterns, chain file and test note, and a manifest, each view read back (`doc/handoff.rst`) |
| `make report-docs` | the pad list, drop and current-density excerpts of both grades in `doc/` from the last sign-off runs |
| `make antenna`, `make antenna-plain` | the strict copy of the kit's antenna deck, and the kit's own deck, on the final GDS |
| `make sram-power` | the workload on the RTL with an SRAM access monitor, and each SRAM's access power over the power window (`GRADE=135` at the grade's clocks) |
| `make clock-gating` | the share of registers behind a clock gate, by unit, from the synthesized netlist |
| `make power-typical`, `power-fast`, `power-blanking` | sign-off's power group on a generated copy of the configuration: peak load at typical or fast (with drop and current density), or a window of vertical blanking, each with power by unit |
| `make pictures` | the layout and congestion pictures in `doc/images` |

`.ci/run` installs what CI uses and runs `make ci`.
