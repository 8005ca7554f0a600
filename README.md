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

All figures come from release 1.1 (`doc/release.rst`): one run of `make
signoff` from a clean checkout of commit `ed5fe28` with an empty build
folder (run release-build-2 in `runs/`: the flow, the sign-off command on
every check with `--record`, and the own checks), unless the row says
otherwise. Timing is at the slow corner (1.08 V, 125 C) with max RC and 5%
OCV, and hold also at the fast corner (1.32 V, -40 C). Power, drop and
current density are at the fast corner, which draws the most.

| Target | Specification | Measured |
|---|---|---|
| Core clock, setup in func, scan and bist | 8.51 ns (scan 40 ns), no negative slack | +0.984 ns (func and bist), +15.52 ns (scan) |
| Hold at slow and fast, every mode | no negative slack | +0.109 ns |
| Port budgets, skew at port registers | the limits file | pass |
| Crossings, `rst_n`, `stat_irq` | bounded by at most 8.5 ns | pass, every crossing listed with its scheme |
| Output rate at peak load | at least 19.9 Mpixel/s | 20.044 Mpixel/s |
| Latency, `(x, y+4)` in to `(x, y)` out | at most 80 core cycles | 63 cycles |
| Cells | about 33,000, ceiling 66,000 | 37,484 synthesized; 35,741 without buffers and ties; 1,035 spare cells more in the layout |
| Core utilization, cells, spares and SRAMs over the core | 53% | 53.3% (own check: 53 +- 0.5 points), of it 0.58 points spares |
| Die area | 5.60 to 5.72 million um2 | 5,716,881 um2: die 2,391 x 2,391 um, core 1,669.44 x 1,670.76 um |
| Pads | square, 68 pads, 17 a side | 17 a side at a 104 um pitch (own check); `doc/pad_list.rst` |
| Keep-out, a fifth of the core edge, southwest | no cells or routing below TopMetal1 | clear (own check) |
| Signal routing | Metal1 to Metal5 | no signal wire above Metal5 (own check) |
| Clock gating | throughout | 98.1% of registers behind a gate (195 gates); the 91 free ones are synchronizers, pad capture, the `clk`/4 counter, SPI shift registers and the arming flag (run clock-gating-2, `doc/plan.rst`) |
| Spare cells | | 69 islands of 15 cells, 16,275 um2 (`doc/plan.rst`) |
| Power at peak load (workload, rows 8 to 17) | | 63.5 mW at fast, of it 12.6 mW in the pads and 18.2 mW in the SRAMs, an estimate that counts the SRAMs high (below); 51.7 mW at typical against release 1.0's 55.3 mW |
| Power in vertical blanking | | 6.8 mW at typical against release 1.0's 18.8 mW (runs power-blanking-1.0 and -1.1) |
| Static IR drop at peak load | under 1.6% per rail (2% at 1.25 x peak) | VDD 0.379%, VSS 0.353% at fast (`doc/ir_report.rst`) |
| Current density at 1.25 x peak | under 70% of the kit's limits | worst 35.2% of that allowance (VSS Metal1 rail) at fast; vias per cut (own check, `doc/current_density.rst`) |
| TopMetal2 spacing TM2.bR | no violation | 0 (own check) |
| DRC with seal ring, fill and density | no marker, no waiver | 0 markers |
| Antennas | no marker | 0 markers with the kit's deck and with the strict copy (runs antenna-plain-1, antenna-3) |
| LVS | clean | clean |
| Scan | eight chains, full scan | 8 chains; shift simulation passes on the routed netlist (own check) |
| Testbench on RTL and netlists | every run passes | 12 runs on RTL; on synthesized and final netlists from three random starts and all ones |
| BIST and parity on the final netlist | BIST passes, an injected line-buffer parity fault is flagged | both pass in the gate-level runs (`runs/2026-12-25-release-1.1.rst`) |
| Coverage | 90% of lines and branches | 97.9% lines, 96.7% branches |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 20 of 20 |
| Equivalence | proved | final netlist against the synthesized netlist, proved (sign-off's `equiv` check); final netlist against the RTL by sign-off's `rtl` check, in which 15,398 of 15,725 compare points are proved and 327 rest on random runs, both with `scan_en` and `test_mode` at 0; the placed netlist against the RTL, proved by CI's `eq` step with both at 0 and again with `test_mode` free |
| Four-state check, no unknown control output after reset | | pass (own check) |

The SRAMs' figure rests on the kit's Liberty and an access count on the RTL
(`make sram-power` and `make sram-power-fast`, runs sram-power-1 and
sram-power-fast-1): at fast the busiest SRAM, HIST, draws
1.70 mW, and sign-off is given that figure for each of the ten, so that the
drop near HIST and LUT is not understated. The SRAM's view at 1.32 V is
characterised at -55 C.

## State

**Signed off, release 1.1.** The clean rebuild release-build-2 (commit
`ed5fe28`) ended in `SIGNOFF PASS nacre: 30 passed; not applicable: frozen,
levels, faults, record`, with `--record` writing `runs/signoff.csv`, and the
own checks passed after it: scan shift, four-state check, floorplan targets,
TM2.bR and current density. The release check `signoff run
signoff/nacre.toml --release` on commit `7e1bf37` (run release-check-2),
which adds that record and documents only, ended in `SIGNOFF PASS nacre:
31 passed; not applicable: frozen, levels, faults` on the same build.
`make handoff` on that build (run release-handoff-2, commit `2df6b32`) wrote
36 files, read each view back and found the timing models within 16.6 ps of
flat timing. No item is pending: the project has no `signoff/pending` and no
`tb/pending`. CI (`.ci/run`) passed 7 of 7 steps in 340 s on a fresh clone of
commit `8d18323`, the last before this note. The change from release 1.0, with power before and after,
is in `runs/2026-12-25-release-1.1.rst` and `doc/release.rst`. Release 1.0
stays buildable from commit `1a9314c` (`doc/release.rst`). The tools that run
each step are named in `tools/README.rst`.

The RTL of release 1.1 is frozen as of commit `414de14`. Later RTL changes
need a reason from a report, a review or a failing test, and are made as an
ECO: a patch under `eco/` applied to a copy, with its own sign-off
configuration, while `make` still rebuilds the frozen design. The spare
islands are there for such a fix in metal alone.

Open and not checked:

* Four mutants of the new draw survive (the bars are met) and are listed in
  `runs/2026-12-25-release-1.1.rst` with the reason for each: two act only
  in scan test, which the RTL bench does not run, one makes a clock gate
  open in more cycles, which changes power only, and one is release 1.0's
  synchronizer reset. The bench is fixed for this release, so no test was
  added.
* The equivalence proofs compare scan test only with `scan_en` at 0;
  shifting is covered by the scan shift simulation, which has no delays.
  327 of 15,725 compare points of the RTL check rest on random runs.
* Power was analysed at the fast and typical corners, not at slow, and
  every power figure is an estimate from Liberty and the workload's
  activity without cell delays. The SRAM figure covers the clock pin's
  access energy and counts high. The blanking window's drop was not run.
* Three gate enable terms are needed by no bench run.
* No functional ECO has yet used the spare cells.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the specification (`interface.rst`), the plan (`plan.rst`), integration and hand-off notes, the design review table, the pad list and the drop and current-density excerpts |
| `rtl/` | the RTL, one module per file; `nacre_top` holds the pads and `nacre_core` |
| `tb/` | the self-checking top-level testbench, twelve runs |
| `model/` | the bit-exact Python model and its tests |
| `tests/` | generated cases with their generators, the scan shift and four-state benches, tests of the own scripts |
| `constraints/` | the timing constraints of the func, scan and bist modes |
| `flow/` | floorplan, pad ring, power grid, scan, clock tree, routing, ECO, fill and view scripts |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools, with their versions |
| `scripts/` | the project's own checks of targets that sign-off does not measure |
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
| `make handoff` | after `make signoff`: the hand-off folder `build/nacre/handoff/` with GDS, LEF, Liberty and SPEF at three corners, netlists, SDC per mode, pad list, drop and current-density reports and a manifest, each view read back (`doc/handoff.rst`) |
| `make report-docs` | the pad list, drop and current-density excerpts in `doc/` from the last sign-off run |
| `make antenna`, `make antenna-plain` | the strict copy of the kit's antenna deck, and the kit's own deck, on the final GDS |
| `make sram-power` | the workload on the RTL with an SRAM access monitor, and each SRAM's access power over the power window |
| `make clock-gating` | the share of registers behind a clock gate, by unit, from the synthesized netlist |
| `make power-typical`, `power-fast`, `power-blanking` | sign-off's power group on a generated copy of the configuration: peak load at typical or fast (with drop and current density), or a window of vertical blanking, each with power by unit |
| `make pictures` | the layout and congestion pictures in `doc/images` |

`.ci/run` installs what CI uses and runs `make ci`.
