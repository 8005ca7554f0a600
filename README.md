# Nacre-BDE

Nacre-BDE is a base-detail enhancement engine for 640x512 uncooled thermal
cameras, built as a stand-alone chip on IHP SG13G2. It takes 14-bit video from
the readout IC at 20 MHz, splits each pixel into a base (a bilateral filter
over a 9x9 window with a programmable range table) and a detail, maps the base
to 8 bits through a histogram-equalized tone curve built from the previous
frame, adds back the cored, amplified and clipped detail, and sends 8-bit
video with a forwarded clock at a quarter of the core rate. The core runs at
117.5 MHz with about 37,000 cells and ten 512x32 SRAMs inside a ring of 68
pads. Registers, tables, status and memory BIST are reached over SPI.

<img src="doc/images/layout.png" alt="Final layout" width="420">

The picture is the routed chip with seal ring and fill: the eight line
buffers in two columns west of center, the curve and histogram memories in
the southeast, and the keep-out for the temperature sensor in the southwest
corner (drawn by `make pictures`).

## Targets and results

All figures come from release 1.3 (`doc/release.rst`): one run of `make
signoff` from a clean checkout of commit `cd6f196` with an empty build
folder (run release-build-4 in `runs/`: the flow, the sign-off command on
every check with `--record`, and the own checks), unless the row says
otherwise. Timing is at the slow corner (1.08 V, 125 C) with max RC and 5%
OCV, and hold also at the fast corner (1.32 V, -40 C). Power, drop and
current density are at the fast corner, which draws the most.

| Target | Specification | Measured |
|---|---|---|
| Core clock, setup in func, bist and atspeed | 8.51 ns, no negative slack | +0.943 ns in each (the same capture path: the window's phase register into a lane's range index) |
| Scan shift clock, setup in scan | 40 ns, no negative slack | +16.04 ns |
| Hold at slow and fast, every mode | no negative slack | +0.140 ns at fast, +0.423 ns at slow (func, scan, bist and atspeed) |
| Port budgets, skew at port registers | the limits file | pass |
| Crossings, `rst_n`, `stat_irq` | bounded by at most 8.5 ns | pass, every crossing listed with its scheme |
| Output rate at peak load | at least 19.9 Mpixel/s | 20.044 Mpixel/s |
| Latency, `(x, y+4)` in to `(x, y)` out | at most 80 core cycles | 63 cycles |
| One-pixel last line, then exactly the minimum vertical blanking (bench case) | next frame whole, `STATUS.DROP` low | passes with 14 core cycles to spare (RTL probe build); 11.8 to 17.6 cycles from the ports (run bench-cases-2, own check) |
| Latency of pixel (0, H-4) at the minimum line period (bench case) | at most 80 core cycles | 49.80 cycles at `W` = 640 (run bench-cases-2) |
| Workload with a 24 MHz readout and a 135 MHz core, RTL simulation, not a sign-off | | 24.052 Mpixel/s, latency at most 62 cycles (run bench-cases-2) |
| Cells | about 33,000, ceiling 66,000 | 38,074 synthesized; 36,261 without buffers and ties; 510 spare cells more in the layout |
| Core utilization, cells, spares and SRAMs over the core | 53% | 53.3% (own check: 53 +- 0.5 points), of it 0.29 points spares |
| Die area | 5.60 to 5.72 million um2 | 5,716,881 um2: die 2,391 x 2,391 um, core 1,669.44 x 1,670.76 um |
| Pads | square, 68 pads, 17 a side | 17 a side at a 104 um pitch (own check); `doc/pad_list.rst` |
| Keep-out, a fifth of the core edge, southwest | no cells or routing below TopMetal1 | clear (own check) |
| Signal routing | Metal1 to Metal5 | no signal wire above Metal5 (own check) |
| Clock gating | throughout | 98.1% of registers behind a gate (195 gates); the 91 free ones are synchronizers, pad capture, the `clk`/4 counter, SPI shift registers and the arming flag (run clock-gating-2, `doc/plan.rst`) |
| Spare cells | | 34 islands of 15 cells, 8,020 um2 (`doc/plan.rst`) |
| Power at peak load (workload, rows 8 to 17) | | 63.5 mW at fast, of it 12.6 mW in the pads and 18.2 mW in the SRAMs, an estimate that counts the SRAMs high (below) |
| Power in vertical blanking | | 6.8 mW at typical against release 1.0's 18.8 mW (release 1.1's layout, runs power-blanking-1.0 and -1.1; not measured again) |
| Static IR drop at peak load | under 1.6% per rail (2% at 1.25 x peak) | VDD 0.382%, VSS 0.300% at fast (`doc/ir_report.rst`) |
| Current density at 1.25 x peak | under 70% of the kit's limits | worst 38.0% of that allowance (a VDD Metal1 rail) at fast; vias per cut (own check, `doc/current_density.rst`) |
| TopMetal2 spacing TM2.bR | no violation | 0 (own check) |
| DRC with seal ring, fill and density | no marker, no waiver | 0 markers |
| Antennas | no marker | 0 markers with the kit's deck and with the strict copy (runs antenna-plain-3, antenna-5) |
| LVS | clean | clean |
| Scan | eight chains, full scan | 8 chains of 589 or 590 flops; shift simulation passes on the routed netlist (own check) |
| Stuck-at test coverage (project's target, `doc/test.rst`) | at least 95%, spares left out | 98.58% (collapsed 98.80%), run atpg-4 (own check) |
| Stuck-at fault coverage | reported | 96.37% (collapsed 95.84%) |
| Stuck-at patterns, tester time at 25 MHz shift | | 1,065 (1,035 capture, 14 shift with the chain flush test first, 16 reset), 25.2 ms; the memory BIST adds about 0.5 ms |
| Stuck-at patterns through the pads on the routed netlist | every unmasked bit matches; a stuck net fails | 64 patterns, 302,784 bits, no mismatch; with one net stuck, 8 mismatching bits (run pattern-sim-fault-4) (own check) |
| At-speed mode (`atspeed`): launch and capture on `clk` at the functional period | setup and hold met at slow and fast | +0.943 ns setup at slow, +0.140 ns hold at fast (sign-off, the rows above) |
| Transition test coverage, launch on capture (project's target, `doc/test.rst`) | at least 85%, spares left out | 98.19% (collapsed 98.79%), run atpg-transition-2 (own check); 85.13% with the classes held by the test set-up and without a launch counted against it |
| Transition fault coverage | reported | 81.60% (collapsed 80.92%) |
| At-speed patterns, tester time at 25 MHz shift | | 3,552, 84.3 ms: (3,552 + 1) x 590 shift cycles and three cycles a pattern for the launch and capture |
| At-speed patterns through the pads with cell delays | every unmasked bit matches at slow and fast; a slowed cell fails | 64 patterns, 300,672 bits, no mismatch without delays and with SDF at slow and fast; one buffer slowed by 5.36 ns beyond its path's 2.22 ns slack, 4 mismatching bits (runs pattern-sim-atspeed-2, pattern-sim-atspeed-delay-2) (own check) |
| Stuck-at classes against an open tool's patterns | no fault that we class untestable is detected | none of our 11,509 untestable, aborted or undetected faults is detected by quaigh's 3,307 patterns, on release 1.3's netlist (run xcheck-2) |
| Testbench on RTL and netlists | every run passes | 12 runs on RTL, and an RTL-only run of `smoke`; on synthesized and final netlists from three random starts and all ones |
| BIST and parity on the final netlist | BIST passes, an injected line-buffer parity fault is flagged | both pass in the gate-level runs of sign-off's `gatesim` |
| Coverage | 90% of lines and branches | 98.6% lines, 97.7% branches |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30 (27 of 30 by the design's own bench, which binds at a release), 20 of 20 |
| Equivalence | proved | final netlist against the synthesized netlist, proved (sign-off's `equiv` check); final netlist against the RTL by sign-off's `rtl` check, in which 15,402 of 15,725 compare points are proved and 323 rest on random runs, both with `scan_en` and `test_mode` at 0; the placed netlist against the RTL, proved by CI's `eq` step with both at 0 and again with `test_mode` free |
| Four-state check, no unknown control output after reset | | pass (own check) |

The SRAMs' figure rests on the kit's Liberty and an access count on the RTL
(`make sram-power` and `make sram-power-fast`, runs sram-power-1 and
sram-power-fast-1): at fast the busiest SRAM, HIST, draws
1.70 mW, and sign-off is given that figure for each of the ten, so that the
drop near HIST and LUT is not understated. The SRAM's view at 1.32 V is
characterised at -55 C.

## State

**Signed off, release 1.3.** The clean rebuild release-build-4 (commit
`cd6f196`) ended in `SIGNOFF PASS nacre: 30 passed; not applicable: frozen,
levels, faults, record` in four modes (func, scan, bist and atspeed), with
`--record` writing `runs/signoff.csv`, and the own checks passed after it:
scan shift, four-state check, RTL probes, stuck-at ATPG with its self-test and target, stuck-at pattern simulation with its failing fault run, bench cases, transition ATPG with its self-test, target and mask comparison, at-speed pattern simulation without delays, at slow and at fast with the failing slowed-cell run and the tester-rule self-test, floorplan targets, TM2.bR and current density (11 of 11). The release check `signoff run signoff/nacre.toml
--release` on commit `e998b9e` (run release-check-4), which adds that
record and documents only, ended in `SIGNOFF PASS nacre: 31 passed; not
applicable: frozen, levels, faults` on the same build. `make handoff` on
that build (run release-handoff-4) wrote 43 files, the at-speed
constraints and the stuck-at and at-speed patterns among them, read each
view back and found the timing models within 16.8 ps of flat timing. Both antenna decks found no marker on the release GDS (runs
antenna-5 and antenna-plain-3). No item is pending: the project has no
`signoff/pending` and no `tb/pending`. CI (`.ci/run`) passed 7 of 7 steps in 396 s on a fresh
clone of commit `e998b9e` (run ci-11). What changed from
release 1.2, and why, is in `runs/2026-12-26-release-1.3.rst` and
`doc/release.rst`; production test, stuck-at and at-speed, is described in
`doc/test.rst`. Release 1.2 stays buildable from commit `c9a0a88`, release
1.1 from `ed5fe28` and release 1.0 from `1a9314c` (`doc/release.rst`). The
tools that run each step are named in `tools/README.rst`.

Release 1.3 did not change the RTL. The flow now repairs the at-speed mode
with the other three, so the layout was redone from synthesis. RTL changes
need a reason from a report and a review of the plan, and are made as an
ECO: a patch under `eco/` applied to a copy, with its own sign-off
configuration, while `make` still rebuilds the frozen design. The spare
islands are there for a fix in metal alone.

Open and not checked:

* The at-speed patterns target transition faults, not paths: a small delay
  on one of the longest paths can pass them (run
  pattern-sim-atspeed-near-1). No path-delay or timing-aware patterns are
  made. Port paths, the reset release and the SRAM macros' functional
  inputs are timed but not tested at speed. The launch from a random load
  is not limited in toggles, and its drop was not analysed.
* At exactly the minimum vertical blanking behind a one-pixel last line
  the chip has 14 core cycles to spare, 0.08% of the blanking
  (`doc/integration.rst`).
* Two mutants of the draw survive (the bars are met; the same two as in
  release 1.2, with reasons in `runs/2026-12-25-release-1.2.rst`): a clock gate's test enable, which acts
  only in scan shift and which the RTL probe build (`make bench-probes`)
  catches, and the SPI request synchronizer's reset, which no port test
  can see. The release check counts the design's own bench alone, and
  there the scan output multiplexer's select, which the RTL-only run
  catches, survives as well (27 of 30, release-check-4).
* The hand-off's scan, bist and atspeed constraints are not read back; the
  read-back times the func constraints.
* 1.4% of the stuck-at faults that a pattern could reach stay undetected:
  mostly buffers between the SRAM test path and the macros, the test
  multiplexers' macro-side legs (read by the memory BIST), and faults that
  only a full shift sequence shows. The functional test that covers the
  paths held still in scan test has no coverage figure (`doc/test.rst`).
* Two enable terms of the line-buffer strobe gate are needed by no input,
  by reasoning and simulation, not by proof.
* The equivalence proofs compare scan test only with `scan_en` at 0;
  shifting is covered by the scan shift and pattern simulations. 323 of
  15,725 compare points of the RTL check rest on random runs.
* Power was analysed at the fast corner, not at slow, and every power
  figure is an estimate from Liberty and the workload's activity without
  cell delays. The SRAM figure counts high. Blanking power was not measured
  again on this layout, and its drop was not run.
* No functional ECO has yet used the spare cells.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the specification (`interface.rst`), the plan (`plan.rst`), production test (`test.rst`), integration and hand-off notes, the design review table, the pad list and the drop and current-density excerpts |
| `rtl/` | the RTL, one module per file; `nacre_top` holds the pads and `nacre_core` |
| `tb/` | the self-checking top-level testbench, twelve runs, and its RTL probes |
| `model/` | the bit-exact Python model and its tests |
| `tests/` | generated cases with their generators, the scan shift, pattern and four-state benches, tests of the own scripts |
| `constraints/` | the timing constraints of the func, scan, bist and atspeed modes, and the endpoints that the atspeed mode leaves untimed |
| `flow/` | floorplan, pad ring, power grid, scan, clock tree, routing, ECO, fill and view scripts |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools, with their versions |
| `scripts/` | the project's own checks of targets that sign-off does not measure, and the stuck-at and at-speed pattern generator (`scripts/atpg`) |
| `signoff/` | the sign-off configuration and the specification's locked limits; a pending list when an item is open |
| `runs/` | the run table and the records of runs that decided something |

## Use

The build needs the machine's tools (see `tools/README.rst`), the IHP SG13G2
kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME` and the sign-off
command `signoff`, which is the project's sign-off. `build/` may be a link to a
folder elsewhere.

| Command | What it does |
|---|---|
| `make ci` | the test command: model and script tests, generated cases, sign-off's lock, design, bench, coverage and mutants, the flow through placement with its log check, equivalence of the placed netlist, early sign-off and the floorplan check |
| `make bench` | the twelve testbench runs in the simulator |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `views` | the flow stage by stage; a stage reruns only when its inputs' content changes |
| `make signoff` | the whole flow to GDS and hand-off views, the sign-off command on every check, and the own checks |
| `make scan-sim`, `make xprop` | the scan shift simulation of all eight chains and the four-state check, each with a selftest |
| `make atpg`, `make atpg-selftest`, `make atpg-target` | stuck-at patterns for the routed netlist with their coverage by class (`build/atpg/`), a check of the set against the netlist and a copy with one stuck pin, and the 95% target |
| `make pattern-sim`, `make pattern-sim-fault` | a subset of the patterns through the pads on the routed netlist, and the same with one net stuck, which must fail; `make pattern-sdf` adds cell delays |
| `make bench-probes` | the bench with internal probes of gated clocks and scan-mode registers, on the RTL |
| `make bench-cases` | the bench cases beside the twelve runs: a one-pixel last line at the minimum blanking, the last rows' latency at the minimum line period, and the workload at 24 MHz and 135 MHz, each with its figures |
| `make atpg-transition`, `make atpg-transition-selftest`, `make atpg-transition-target`, `make atspeed-untimed` | at-speed (transition-delay, launch-on-capture) patterns with their coverage by class (`build/atpg/transition/`), a check against a copy with one pin slow, the 85% target, and the masks against the at-speed timing |
| `make pattern-sim-atspeed`, `make pattern-sim-atspeed-delay`, `make pattern-sim-atspeed-selftest` | a subset of the at-speed patterns through the pads, with `PATTERN_SDF` for cell delays; the same at slow with one cell slowed, which must fail; the tester rules' self-test |
| `make atpg-tools-install`, `atpg-tools-quaigh`, `atpg-crosscheck` | the two open ATPG tools that were tried, and the cross-check of our classes with the other tool's patterns |
| `make handoff` | after `make signoff`: the hand-off folder `build/nacre/handoff/` with GDS, LEF, Liberty and SPEF at three corners, netlists, SDC per mode (the atspeed mode too), pad list, drop and current-density reports, stuck-at and at-speed patterns, chain file and test note, and a manifest, each view read back (`doc/handoff.rst`) |
| `make report-docs` | the pad list, drop and current-density excerpts in `doc/` from the last sign-off run |
| `make antenna`, `make antenna-plain` | the strict copy of the kit's antenna deck, and the kit's own deck, on the final GDS |
| `make sram-power` | the workload on the RTL with an SRAM access monitor, and each SRAM's access power over the power window |
| `make clock-gating` | the share of registers behind a clock gate, by unit, from the synthesized netlist |
| `make power-typical`, `power-fast`, `power-blanking` | sign-off's power group on a generated copy of the configuration: peak load at typical or fast (with drop and current density), or a window of vertical blanking, each with power by unit |
| `make pictures` | the layout and congestion pictures in `doc/images` |

`.ci/run` installs what CI uses and runs `make ci`.
