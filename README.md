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
cells of release 1.4's layout by a change in metal alone (`doc/plan.rst`,
Revision B).

<img src="doc/images/layout.png" alt="Final layout" width="420">

The picture is the routed chip with seal ring and fill: the eight line
buffers in two columns west of center, the curve and histogram memories in
the southeast, and the keep-out for the temperature sensor in the southwest
corner (drawn by `make pictures`).

## Targets and results

All figures come from release 1.5, revision B (`doc/release.rst`): one run of
`make signoff SIGNOFF_FLAGS=--release` from a clean clone of commit `a05f356`
with an empty build folder (run release-build-8 in `runs/`), which rebuilt
release 1.4's layout, applied the ECO with the `REV` tie stacks, ran the
sign-off command's release check on every check of both configurations of
revision B and then the own checks, unless the row says otherwise. The first grade is judged by
`signoff/nacre_revb.toml` with the specification's locked limits, grade 135 by
`signoff/nacre135_revb.toml` with its own limits. Timing is at the slow corner
(1.08 V, 125 C) with max RC and 5% OCV, and hold also at the fast corner
(1.32 V, -40 C), with the kit's standard-cell Liberty. Power, drop and current
density are at the fast corner, which draws the most; grade 135's at its peak
load, lines 656 pixel clocks apart at 24 MHz.

| Target | First grade: limit | First grade: measured | Grade 135: limit | Grade 135: measured |
|---|---|---|---|---|
| Core clock, setup in func and bist | 8.51 ns | +1.240 ns | 7.407 ns | +0.171 ns (a phase copy into a lane's range index, as in release 1.4) |
| Core clock, setup in atspeed | 8.51 ns | +1.142 ns | 7.407 ns | +0.171 ns |
| Scan shift clock, setup in scan | 40 ns | +15.919 ns | 40 ns | +15.919 ns |
| Hold, every mode | no negative slack | +0.071 ns at fast, +0.278 ns at slow | no negative slack | +0.071 ns at fast, +0.278 ns at slow |
| Port budgets, skew at port registers | the locked limits | pass | the grade's limits (same budgets in ns) | pass |
| Output rate at peak load | at least 19.9 Mpixel/s | 20.044 Mpixel/s | at least 23.9 Mpixel/s | 24.052 Mpixel/s |
| Latency, `(x, y+4)` in to `(x, y)` out | at most 80 core cycles | 63 cycles | at most 80 core cycles | 62 cycles |
| Crossings, `rst_n`, `stat_irq` | at most 8.5 ns | pass | at most 7.4 ns | pass; `rst_n`'s recovery +0.713 ns |
| One-pixel last line, then exactly 150 us of blanking (bench case) | next frame whole | passes (bench case and probe build) | next frame whole | the probe build's margin as in release 1.4; the locked case cannot bracket it (`tb/pending`) |
| Power at peak load (workload) | | 65.17 mW | | 87.82 mW at the peak load (lines 656 pixel clocks apart; 76.26 mW on release 1.4's workload) |
| Static IR drop at peak load | under 1.6% per rail | VDD 0.385%, VSS 0.323% | under 1.6% per rail | VDD 0.519%, VSS 0.424% |
| Current density at 1.25 x peak | under 70% of the kit's limits | worst 33.2% of that allowance | under 70% of the kit's limits | worst 38.2% of that allowance (at its peak load) |
| At-speed patterns through the pads with cell delays | every unmasked bit matches at slow and fast; a slowed cell fails | pass (zero delay, SDF slow and fast); the slowed cell fails | the same at 7.407 ns | pass (zero delay, SDF slow and fast); the slowed cell fails |
| Metal-only change against release 1.4 (frozen) | no cell added, removed, resized or moved; base layers, pins, outline and TopVia1 to TopMetal2 kept | 0, 0, 0, 0; all kept | the same | 0, 0, 0, 0; all kept |

Figures that do not depend on the grade:

| Target | Specification | Measured |
|---|---|---|
| Cells | about 33,000, ceiling 66,000 | 38,196 in the synthesis of revision B's RTL (38,192 for release 1.4); the layout is release 1.4's, with 360 spare cells |
| Core utilization, cells, spares and SRAMs over the core | 53% | 53.3% (own check: 53 +- 0.5 points), of it 0.20 points spares |
| Die area | 5.60 to 5.72 million um2 | 5,716,881 um2: die 2,391 x 2,391 um, core 1,669.44 x 1,670.76 um |
| Pads | square, 68 pads, 17 a side | 17 a side at a 104 um pitch (own check); `doc/pad_list.rst` |
| Keep-out, a fifth of the core edge, southwest | no cells or routing below TopMetal1 | clear (own check) |
| Signal routing | Metal1 to Metal5 | no signal wire above Metal5 (own check) |
| Clock gating | throughout | 195 gates; 4,653 of 4,744 registers behind a gate (the 27 phase copies among them); the 91 free ones are listed in `doc/plan.rst` |
| Spare cells | at least 17 islands | 24 islands of 15 cells, 5,661 um2; revision B uses 50 (46 gates and flops, 4 ties) in 8 islands, 310 are left (own check, `doc/plan.rst`), four of them with tied inputs drive the `REV` stacks' opposite nets |
| Masks changed by revision B | only Metal1 to Metal5 and Via1 to Via4 | those nine, none other (`scripts/layer_diff.py` on both releases' GDS) |
| TopMetal2 spacing TM2.bR | no violation | 0 (own check) |
| DRC with seal ring, fill and density | no marker, no waiver | 0 markers (both sign-off runs of revision B) |
| LVS | clean | clean |
| Scan | eight chains, full scan | 7 chains of 593 flops and chain 1 of 594 with `POLARITY`; shift simulation passes on the ECO netlist (own check) |
| Stuck-at test coverage (`doc/test.rst`) | at least 95%, unused spares left out | 98.72% (collapsed 98.81%), 1,072 patterns on the ECO netlist, the used spares counted (own check) |
| Transition test coverage, launch on capture (`doc/test.rst`) | at least 85%, unused spares left out | 93.61% (collapsed 94.04%): only tied, unused and redundant faults and the scan-path pins by name leave the denominator; 86.12% with every held and no-launch fault counted against it; 3,734 patterns on the ECO netlist (own check) |
| Testbench on RTL and netlists | every run passes | 12 runs at each grade on RTL, and an RTL-only run of `smoke`; on synthesized and final netlists from three random starts and all ones, at each grade |
| BIST and parity on the final netlist | BIST passes, an injected line-buffer parity fault is flagged | both pass in the gate-level runs of both sign-offs' `gatesim` |
| Coverage | 90% of lines and branches | 98.6% lines, 97.7% branches |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30 and 20 of 20 at each grade on the patched RTL by the design's own bench alone, which binds in the release checks (survivors 1, 4 and 21); 28 of 30 with the RTL-only run as well, survivors 1 and 21, as in release 1.4 (release-build-6); the new logic's own wrong variants all fail the bench but one that stays inside its allowed window (`runs/2026-12-26-release-1.5.rst`) |
| Equivalence | proved | the ECO's netlist against the synthesized patched RTL (sign-off's `equiv`, 4,745 of 4,745 registers) and against the patched RTL (`rtl`, 326 registers' next states on random runs; `make eq-revb` proves them with the test pins held both ways); CI's `eq` step on release 1.4's placed netlist |

## State

**Signed off, release 1.5 (revision B), at both grades.** The clean rebuild
release-build-8 (a fresh clone of commit `a05f356` with an empty build
folder, `make signoff SIGNOFF_FLAGS=--release`, 78 minutes) rebuilt release
1.4's layout, applied the ECO with the `REV` tie stacks and ended in
`SIGNOFF PASS nacre_revb: 32 passed` and `SIGNOFF PASS nacre135_revb: 32
passed` (not applicable: levels, faults), each in four modes. The frozen table passed in
both: no cell added, removed, resized or moved, and base layers, pins, pin
order, outline and TopVia1 to TopMetal2 unchanged. The own checks on the
same build: 16 passed, 2 open (the grade's bench items in `tb/pending`), 0
failed. The record check compared both runs with the rows of
`runs/signoff.csv` from release-build-6 and release-135-rerun; `--record`
runs of both configurations on the same build then passed (31 each, runs
release-record-8) and wrote those rows anew. `make handoff` on that build (run
release-handoff-8) wrote 28 files, read the GDS, LEF, Liberty and SPEF
back, found the timing models within 16.6 ps of flat timing and every
constraint file of both grades, read back in sign-off's timer, within
0.0 ps of sign-off's setup and hold and 0.3 ps of its other checks (0 of
132 comparisons failed); the pattern and chain files read back and the
manifest passed. Only Metal1 to Metal5 and Via1 to Via4 differ
between the GDS of release 1.4 and of revision B (run release-layerdiff-8).
CI (`.ci/run`, empty HOME) passed 10 of 10 steps, the bench of both
revisions at both grades among them, in 1,201 s on a fresh clone of
`eb610bc` (run ci-16).
What changed and why is in `runs/2026-12-26-release-1.5.rst` and
`runs/2026-12-26-release-1.5-stacks.rst`, and in `doc/release.rst`; the
patch and its budgets in `doc/plan.rst` (Revision B); the review in
`doc/design_review.rst` (RV-4 to RV-6, EC-1 to EC-4, RB-1 to RB-11).
Release 1.4 stays buildable from commit `06f4686`, 1.3 from `cd6f196`, 1.2
from `c9a0a88`, 1.1 from `ed5fe28` and 1.0 from `1a9314c`
(`doc/release.rst`). The tools that run each step are named in
`tools/README.rst`.

Revision B changed no cell: 46 spare gates and flops and 4 spare ties now
carry the decode of 0x10 and 0x11, `POLARITY` with its write and read-back,
and an exclusive OR on each pixel bit ahead of the output registers, all
routed in Metal1 to Metal5 (`eco/revb_patch.tcl`). Each `REV` input reaches
its tie through a stack that passes Metal1 to Metal5 once, beside a net of
the opposite value, so that a later revision can switch one bit on any one
of those layers (EC-4, `eco/revb_rev_stacks.tcl`). The RTL, model and bench
of release 1.4 stay in `rtl/`, `model/` and `tb/`; revision B's are the
patches in `eco/` that `make eco-sources` applies to a copy. Release 1.4
stays buildable, and `make signoff-14` signs it off; its sign-off now reads
the kit's Liberty too (RV-4). At grade 135 release 1.4's layout gave
`SIGNOFF PASS nacre135: 30 passed` with `--record` at the kit's Liberty
(setup +0.144 ns, hold +0.066 ns, run rv4-nacre135-record on commit
`5df431f`'s development build), and its row in `runs/signoff.csv` now
holds those figures.

Open and listed:

* The twelve bench runs of revision B take 62 s summed on this machine
  without other load (35 s of wall time, run bench-idle-1), over the 40 s
  of the design description, as release 1.4's bench does; sign-off's bench
  check passes and notes it.
* `POLARITY`'s clock pin has 1.3 ps of slew to spare at typical
  (148.68 ps against 150 ps): its leaf's `sg13g2_buf_1` drives about 260 um
  to island 8. Drawing the `REV` stacks before the patch's route moved that
  leaf and failed the check (run ec4-dev-2), so a later ECO must keep the
  leaf's route.
* No bench run accesses `OUT_CTRL` in the first cycle after a reset ends;
  the resets run, which does so for release 1.4's registers, must keep
  release 1.4's output and was not changed (RB-7).
* `tb/pending` lists three bench items of grade 135 that the locked bench
  cannot reach (the one-pixel last line case, in the bench cases and the
  probe build, and the overflow run's one-cycle corner).
* The at-speed patterns target transition faults, not paths. Port paths,
  the reset release and the SRAM macros' functional inputs are timed but
  not tested at speed.
* Mutants 1 (a clock gate's test enable) and 21 (the SPI request
  synchronizer's reset) survive at each grade, and mutant 4 (scan output
  mux 3's select) survives the design's own bench, which binds in the
  release check; no test was added for them in this release.
* The first grade has 14 core cycles to spare at exactly the minimum
  vertical blanking behind a one-pixel last line (`doc/integration.rst`).
* No register identifies the speed grade; the part number must. Equivalence
  compares scan test only with `scan_en` at 0. Power was analysed at the
  fast corner only, without cell delays.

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
| `eco/` | revision B: the patches to the RTL, model and bench, the gate-level patch, the ECO stage and the `REV` tie stacks |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools, with their versions |
| `scripts/` | the project's own checks of targets that sign-off does not measure, and the stuck-at and at-speed pattern generator (`scripts/atpg`) |
| `signoff/` | the sign-off configurations of both grades for release 1.4 and for revision B, the specification's locked limits and the grade's own limits |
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
| `make signoff` | release 1.4's layout to GDS, revision B's ECO, views and synthesis, the sign-off command on every check of both grades of revision B (`signoff/nacre_revb.toml`, `signoff/nacre135_revb.toml`), and the own checks on revision B (`make own-checks-revb`); `make signoff-14` does the same for release 1.4's layout |
| `make eco-sources`, `eco-synth`, `revb-final`, `revb-views` | revision B: the patched copy of the RTL, model and bench, its synthesis, the ECO stage with its final database and GDS, and its views |
| `make eq-revb`, `revb-paths`, `revb-rev-switch` | revision B: equivalence of the ECO's netlist with the patched RTL, slack through the points that the patch joins on both databases, and the `REV` switch trial |
| `make scan-sim`, `make xprop` | the scan shift simulation of all eight chains and the four-state check, each with a selftest |
| `make atpg`, `make atpg-selftest`, `make atpg-target` | stuck-at patterns for the routed netlist with their coverage by class (`build/atpg/`), a check of the set against the netlist and a copy with one stuck pin, and the 95% target |
| `make pattern-sim`, `make pattern-sim-fault` | a subset of the patterns through the pads on the routed netlist, and the same with one net stuck, which must fail; `make pattern-sdf` adds cell delays |
| `make bench-probes` | the bench with internal probes of gated clocks and scan-mode registers, on the RTL (`GRADE=135` at the grade's clocks) |
| `make bench-cases` | the bench cases beside the twelve runs: a one-pixel last line at the minimum blanking, the last rows' latency at the minimum line period, and the workload at 24 MHz and 135 MHz, each with its figures (`GRADE=135` at the grade's clocks) |
| `make atpg-transition`, `make atpg-transition-selftest`, `make atpg-transition-target`, `make atspeed-untimed` | at-speed (transition-delay, launch-on-capture) patterns with their coverage by class (`build/atpg/transition/`), a check against a copy with one pin slow, the 85% target, and the masks against the at-speed timing |
| `make pattern-sim-atspeed`, `make pattern-sim-atspeed-delay`, `make pattern-sim-atspeed-selftest` | a subset of the at-speed patterns through the pads, with `PATTERN_SDF` for cell delays; the same at slow with one cell slowed, which must fail; the tester rules' self-test; `ATSPEED_GRADE=135` at the grade's launch-to-capture spacing |
| `make atpg-tools-install`, `atpg-tools-quaigh`, `atpg-crosscheck` | the two open ATPG tools that were tried, and the cross-check of our classes with the other tool's patterns |
| `make handoff` | after `make signoff`: revision B's hand-off folder `build/revb/handoff/` (`make handoff-14` for release 1.4's) with GDS, LEF, Liberty and SPEF at three corners, netlists, SDC per mode of both grades, pad list, drop and current-density reports of both grades, stuck-at and at-speed patterns, chain file and test note, and a manifest, each view read back (`doc/handoff.rst`) |
| `make report-docs` | the pad list, drop and current-density excerpts of both grades in `doc/` from the last sign-off runs |
| `make antenna`, `make antenna-plain` | the strict copy of the kit's antenna deck, and the kit's own deck, on the final GDS |
| `make sram-power` | the workload on the RTL with an SRAM access monitor, and each SRAM's access power over the power window (`GRADE=135` at the grade's clocks) |
| `make clock-gating` | the share of registers behind a clock gate, by unit, from the synthesized netlist |
| `make power-typical`, `power-fast`, `power-blanking` | sign-off's power group on a generated copy of the configuration: peak load at typical or fast (with drop and current density), or a window of vertical blanking, each with power by unit |
| `make pictures` | the layout and congestion pictures in `doc/images` |

`.ci/run` installs what CI uses and runs `make ci`.
