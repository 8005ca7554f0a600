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
(`doc/interface.rst`, Speed grades). Release 1.5 is metal revision B: black-hot
video (`OUT_CTRL.POLARITY`) and a revision register (`REV`), made from the spare
cells of release 1.4's layout by a change in metal alone. The main line (this
commit) carries revision B's function in its sources, reads `REV` as 0x10 and
is laid out anew from synthesis: it is the starting point of revision C, a
power recovery on all layers (`doc/plan.rst`, Revision C).

<img src="doc/images/layout.png" alt="Final layout" width="420">

The picture is the main line's routed chip with seal ring and fill: the eight
line buffers in two columns west of center, the curve and histogram memories
in the southeast, and the keep-out for the temperature sensor in the
southwest corner (drawn by `make pictures` from run head-build-1).

## Targets and results

The figures are the main line's, from one run of
`make signoff SIGNOFF_FLAGS=--record` from a clean clone of commit `68448b3`
with an empty build folder (run head-build-1 in `runs/`), which built the
layout from RTL to GDS with the `REV` tie stacks, ran the sign-off command on
every check of both grades and the own checks, unless the row says otherwise.
The first grade is judged by `signoff/nacre.toml` with the specification's
locked limits, grade 135 by `signoff/nacre135.toml` with its own limits.
Timing is at the slow corner (1.08 V, 125 C) with max RC and 5% OCV, and hold
also at the fast corner (1.32 V, -40 C), with the kit's standard-cell Liberty.
Power, drop and current density are at the fast corner, which draws the most;
grade 135's at its peak load, lines 656 pixel clocks apart at 24 MHz. Release
1.5's signed-off figures are in `doc/release.rst`.

| Target | First grade: limit | First grade: measured | Grade 135: limit | Grade 135: measured |
|---|---|---|---|---|
| Core clock, setup in func and bist | 8.51 ns | +1.287 ns | 7.407 ns | +0.218 ns (a phase copy into a lane's range index) |
| Core clock, setup in atspeed | 8.51 ns | +1.211 ns | 7.407 ns | +0.218 ns |
| Scan shift clock, setup in scan | 40 ns | +16.012 ns | 40 ns | +16.012 ns |
| Hold, every mode | no negative slack | +0.077 ns at fast, +0.277 ns at slow | no negative slack | +0.077 ns at fast, +0.277 ns at slow |
| Port budgets, skew at port registers | the locked limits | pass | the grade's limits (same budgets in ns) | pass |
| Clock slew at every tree pin | at most 150 ps | worst 71.27 ps at typical (`POLARITY` on the flow's tree like every register) | at most 150 ps | worst 71.27 ps at typical |
| Output rate at peak load | at least 19.9 Mpixel/s | 20.044 Mpixel/s | at least 23.9 Mpixel/s | 24.052 Mpixel/s |
| Latency, `(x, y+4)` in to `(x, y)` out | at most 80 core cycles | 63 cycles | at most 80 core cycles | 62 cycles |
| Crossings, `rst_n`, `stat_irq` | at most 8.5 ns | pass | at most 7.4 ns | pass |
| One-pixel last line, then exactly 150 us of blanking (bench case) | next frame whole | passes; bracketed at 2 and 3 pixel clocks inside the minimum (14 core cycles of margin) | next frame whole | passes; bracketed at 468 and 469 pixel clocks (2,632.7 and 2,638.3 core cycles; margin 2,636) |
| Power at peak load, sign-off's grid figure (pads included, the busiest SRAM's access power charged to all ten) | | 64.90 mW | | 87.53 mW at the peak load |
| Power at peak load, figure of merit (core without pads, each SRAM at its counted accesses) | | 40.40 mW (run head-fom-1; release 1.5: 40.67 mW, run power-engine-3) | | 54.95 mW (run head-fom-1; release 1.5: 55.24 mW, run power-engine-3) |
| Static IR drop at peak load | under 1.6% per rail | VDD 0.414%, VSS 0.317% | under 1.6% per rail | VDD 0.537%, VSS 0.418% |
| Current density at 1.25 x peak | under 70% of the kit's limits | worst 57.6% of that allowance (a Metal1 rail beside `sram_clock_spine_2`) | under 70% of the kit's limits | worst 66.0% of that allowance (a Metal1 rail beside `sram_clock_spine_2`) |
| Drop and current density in the test modes at 1.25 x each mode's mean (own analysis, release 1.5's layout) | under 2% per rail, under 70% of the kit's limits | stuck-at and transition patterns 0.317% / 14.7%, BIST 0.603% / 35.2% | the same | transition patterns 0.314% / 14.6%, BIST 0.693% / 40.5% (`doc/plan.rst`, Power by mode) |
| At-speed patterns through the pads with cell delays | every unmasked bit matches at slow and fast; a slowed cell fails | pass: 64 patterns, 0 mismatches at zero delay and with slow and fast SDF; the slowed cell fails | the same at 7.407 ns | pass: 64 patterns, 0 mismatches at zero delay and with slow and fast SDF; the slowed cell fails |

Figures that do not depend on the grade:

| Target | Specification | Measured |
|---|---|---|
| Cells | about 33,000, ceiling 66,000 | 38,305 in synthesis (36,584 without buffers and ties) |
| Core utilization, cells, spares and SRAMs over the core | 53% | 53.3% (own check: 53 +- 0.5 points) |
| Die area | 5.60 to 5.72 million um2 | 5,716,881 um2: die 2,391 x 2,391 um, core 1,669.44 x 1,670.76 um |
| Pads | square, 68 pads, 17 a side | 17 a side at a 104 um pitch (own check); `doc/pad_list.rst` |
| Keep-out, a fifth of the core edge, southwest | no cells or routing below TopMetal1 | clear (own check) |
| Signal routing | Metal1 to Metal5 | no signal wire above Metal5 (own check) |
| `REV` | 0x10, each metal bit switchable on any one layer from Metal1 to Metal5 | 0x10 in the bench at both grades; switch trials on Metal1, Via2, Metal3 and Metal5 each changed that layer alone (runs stacks-switch-m1 to -m5) |
| TopMetal2 spacing TM2.bR | no violation | 0 (own check) |
| DRC with seal ring, fill and density | no marker, no waiver | 0 markers (both sign-off runs) |
| LVS | clean | clean |
| Scan | eight chains, full scan | 8 chains: chain 0 of 594 flops with `POLARITY`, seven of 593; shift simulation passes on the final netlist (own check) |
| Stuck-at test coverage (`doc/test.rst`) | at least 95%, unused spares left out | 98.62% (collapsed 98.76%), 1,085 patterns on the final netlist (own check) |
| Transition test coverage, launch on capture (`doc/test.rst`) | at least 85%, unused spares left out | 93.48% (collapsed 93.96%): only tied, unused and redundant faults and the scan-path pins by name leave the denominator; 85.95% with every held and no-launch fault counted against it; 3,749 patterns (own check) |
| Testbench on RTL and netlists | every run passes | 12 runs at each grade on RTL, and an RTL-only run of `smoke`; on synthesized and final netlists from three random starts and all ones, at each grade |
| Testbench time | twelve runs within 40 s together at each grade | 33.9 and 36.3 s summed at the first grade, 31.6, 35.0 and 43.0 s at grade 135, on the idle machine (runs tb-time-idle-1 to -3, processor time as sign-off sums it): one of three grade-135 measurements is over |
| BIST and parity on the final netlist | BIST passes, an injected line-buffer parity fault is flagged | both pass in the gate-level runs of both sign-offs' `gatesim` |
| Coverage | 90% of lines and branches | 98.9% lines, 98.0% branches |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30 and 20 of 20 at each grade by the design's own bench; mutant 21 (the SPI request synchronizer's reset) survives and is shown equivalent in functional use by a proof (`make request-sync-proof`), in test mode by argument only (`doc/test.rst`) |
| Equivalence | proved | the routed netlist against the synthesized RTL (sign-off's `equiv`) and against the RTL (`rtl`); CI's `eq` step on the placed netlist |

## State

**Signed off: the main line at both grades, and release 1.5 from its
commit.** head-build-1 (a fresh clone of commit `68448b3` with an empty
build folder, `make signoff SIGNOFF_FLAGS=--record`, 112 minutes) built the
main line from RTL to GDS and ended in `SIGNOFF PASS nacre: 30 passed` and
`SIGNOFF PASS nacre135: 30 passed` (not applicable: frozen, levels, faults,
record, whose rows it wrote to `runs/signoff.csv`), each in four modes,
with the own checks at 16 passed, 0 open, 0 failed. CI (`.ci/run`, empty
HOME) passed 8 of 8 steps in 681 s on a fresh clone of `68448b3` (run
ci-17). Later commits add documents and records only. The main line is not a
release: it is revision C's starting point, and no hand-off was made of it.

Release 1.5 (revision B) stays the signed-off release: its clean rebuild
release-build-8 (commit `a05f356`, `make signoff SIGNOFF_FLAGS=--release`)
gave `SIGNOFF PASS nacre_revb: 32 passed` and `SIGNOFF PASS nacre135_revb:
32 passed`, with its hand-off read back. It is built and signed off from its
own commit (`41832bf`, checked at `a05f356`), as `doc/release.rst` says;
its ECO stage and configurations are not at the head. Release 1.4 stays
buildable from `06f4686`, 1.3 from `cd6f196`, 1.2 from `c9a0a88`, 1.1 from
`ed5fe28` and 1.0 from `1a9314c`.

What the main line holds (`runs/2026-12-27-main-line.rst`):

* Revision B's function in `rtl/`, `model/` and `tb/`, and `REV` with a
  base revision field: 0x10 on the main line, 0x01 on revision B, 0x00 on
  revision A (`doc/interface.rst`, Revisions). The bench takes the expected
  value from `+rev`; with `+rev=1` its twelve runs pass on release 1.5's
  patched sources (run tb-rev15-3).
* The `REV` tie stacks as a stage of the flow, in a block beside the
  register file; switch trials on Metal1, Via2, Metal3 and Metal5 each
  changed that layer alone (`doc/plan.rst`, REV tie stacks).
* `POLARITY` on the flow's clock tree; the worst clock slew is 71.27 ps of
  150 (RV-7).
* Grade 135 judged at its peak load with HIST's 2.35 mW counted on it.
* A bench ready to be locked: `OUT_CTRL` accessed in the first cycle after
  each reset, both grade-135 cases mended (`tb/pending` is empty), mutants 1
  and 4 killed, and shorter runs.

Power by mode (`doc/plan.rst`, Revision C, Power by mode;
`runs/2026-12-27-power-by-mode.rst`): release 1.5's layout was priced at the
fast corner in every mode at both grades, each SRAM at its counted accesses.
Its figure of merit, the core at peak load without pads, is 40.67 mW and
55.24 mW (run power-engine-3), against sign-off's grid figure of 65.17 and
87.82 mW; the main line's is 40.40 and 54.95 mW (run head-fom-1). The
pattern means stay below the peak, BIST exceeds it and is within the margins
on its own, the worst launch cycle draws 1.58 and 1.65 times the worst
functional cycle, and glitches add 18 to 19% to the core. The plan of
measures for revision C and its review are in `doc/plan.rst` (Revision C,
Measures) and `doc/design_review.rst` (RC-1 to RC-12); its candidate target
of 34.4 and 46.8 mW is an estimate to be set in the next step.

The specification gives in numbers what it had left to the reader: when a
frame is taken after a reset, when `STATUS.FRAME` is set, how soon a
register or `POLARITY` write applies, when `vout_clk` starts, which line an
overflow or an input reset ends with, and that a frame after one that broke
the line spacing can be dropped with `STATUS.DROP` (`doc/interface.rst`;
SP-1 to SP-11 in `doc/design_review.rst`; runs spec-probe-a and
spec-probe-b in `runs/2026-12-27-spec-probes.rst`).

Open and listed:

* The bench's time at grade 135 was 31.6, 35.0 and 43.0 s in three
  measurements on the idle machine, so it meets the 40 s in two of three
  and has little margin; the first grade took 33.9 and 36.3 s.
* The current density's worst spot moved to the Metal1 rail beside the SRAM
  clock spine buffer `sram_clock_spine_2` (57.6% and 66.0% of the allowance,
  against 33.2% and 38.2% on release 1.5's layout); it passes, and is the
  first place to watch in revision C.
* Mutant 21 (the SPI request synchronizer's reset) survives; it is shown
  equivalent in functional use by a proof, in test mode by argument only.
  The smoke run's read-back in scan shift rests on the RTL's structure.
* BIST's SRAM power is an upper bound: the shared BIST enables charge every
  macro every access under the Liberty's conditions.
* Glitch power was measured on 20 us windows only, and not in the test
  modes; revision C's figure of merit is to be taken with delays.
* The `REV` switch trials were not simulated at gate level, and the DRC of
  one trial stopped before its last deck.
* The new bounds in the specification (5 pixel clocks after a reset, 40
  and 12 core cycles after a write, 3 to 5 core cycles for `vout_clk`) were
  measured only in probe benches on the RTL, which are not in the
  repository. The committed bench does not check these bounds; its
  `POLARITY` check allows four pixels after the write.
* The at-speed patterns target transition faults, not paths. No register
  identifies the speed grade. Equivalence compares scan test only with
  `scan_en` at 0.

The tools that run each step are named in `tools/README.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the specification (`interface.rst`), the plan (`plan.rst`), production test (`test.rst`), integration and hand-off notes, the design review table, the pad list and the drop and current-density excerpts |
| `rtl/` | the RTL, one module per file; `nacre_top` holds the pads and `nacre_core` |
| `tb/` | the self-checking top-level testbench, twelve runs, its RTL probes, the request synchronizer's proof, and `pending`, the bench items that stay open (empty) |
| `model/` | the bit-exact Python model and its tests |
| `tests/` | generated cases with their generators, the scan shift, pattern and four-state benches, tests of the own scripts |
| `constraints/` | the timing constraints of the func, scan, bist and atspeed modes at the first grade, in `grade135/` at the 135 MHz grade, and the endpoints that the atspeed mode leaves untimed |
| `flow/` | floorplan, pad ring, power grid, scan, clock tree, `REV` tie stacks, routing, ECO, fill and view scripts |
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
| `make signoff` | the main line from RTL to GDS with its views, the sign-off command on every check of both grades (`signoff/nacre.toml`, `signoff/nacre135.toml`), and the own checks |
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
| `make rev-switch-trial REV_SWITCH="BIT LAYER"`, `rev-switch-each`, `rev-stacks-check`, `rev-stacks-selftest` | a copy of the build with one `REV` bit switched on one layer and the layer difference, every switch written and checked in the database, the stack check on a build, and its self-test |
| `make bench-time`, `make request-sync-proof` | the twelve runs' times at each grade as sign-off takes them, and the proof that the SPI request synchronizer needs no reset in functional use |
| `make eq`, `make eq-final` | equivalence of the placed and of the routed netlist with the RTL, test pins held both ways |
| `make power-modes-energy`, `power-modes-validate`, `power-modes`, `activity-func`, `scan-activity` | power by mode on release 1.5's build, reached through the link `build/rel15`: energy per toggle, the check against sign-off, the functional, BIST, glitch and pattern activity, and the tables by class, unit and mode with drop and current density |
| `make pictures` | the layout and congestion pictures in `doc/images` |

`.ci/run` installs what CI uses and runs `make ci`.
