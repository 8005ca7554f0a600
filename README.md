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

All figures come from one whole sign-off run (`make signoff`, the sign-off
command over every check and then the own checks) on commit `d76682f` (run
signoff-record-1 in `runs/`), unless the row says otherwise. Timing is at the slow corner (1.08 V, 125 C) with
max RC and 5% OCV, and hold also at the fast corner (1.32 V, -40 C).

| Target | Specification | Measured |
|---|---|---|
| Core clock, setup in func, scan and bist | 8.51 ns (scan 40 ns), no negative slack | +1.056 ns (func and bist), +15.78 ns (scan) |
| Hold at slow and fast, every mode | no negative slack | +0.095 ns |
| Port budgets, skew at port registers | the limits file | pass; worst port skew 0.155 ns |
| Crossings, `rst_n`, `stat_irq` | bounded by at most 8.5 ns | pass, every crossing listed with its scheme |
| Output rate at peak load | at least 19.9 Mpixel/s | 20.044 Mpixel/s |
| Latency, `(x, y+4)` in to `(x, y)` out | at most 80 core cycles | 63 cycles |
| Cells | about 33,000, ceiling 66,000 | 37,207 synthesized |
| Core utilization | 53% | 51.2% (own check allows 53 +- 3 points) |
| Die and core | square, 68 pads, 17 a side | die 2,407 x 2,407 um, core 1,686.24 x 1,685.88 um |
| Keep-out, a fifth of the core edge, southwest | no cells or routing below TopMetal1 | clear (own check) |
| Signal routing | Metal1 to Metal5 | no signal wire above Metal5 (own check) |
| Power at peak load (workload, rows 8 to 17) | | 41.1 mW, 10.5 mW of it in the pads |
| Static IR drop at peak load | under 1.6% per rail (2% at 1.25 x peak) | VDD 0.316%, VSS 0.242% |
| Current density at 1.25 x peak | under 70% of the kit's limits | worst 37% of that allowance (VSS Metal1 rail); vias per cut (own check) |
| TopMetal2 spacing TM2.bR | no violation | 0 (own check) |
| DRC with seal ring, fill and density | no marker, no waiver | 0 markers |
| LVS | clean | clean |
| Scan | eight chains, full scan | 8 chains of 585 and 586 flops; shift simulation passes on the routed netlist (own check) |
| Testbench on RTL and netlists | every run passes | 12 runs on RTL; on synthesized and final netlists from three random starts and all ones |
| Coverage | 90% of lines and branches | 97.9% lines, 97.3% branches |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 |
| Equivalence and RTL match | proved | final = synthesized proved; final against RTL proved but 327 of 15,617 points, which rest on 64 random runs of 20,000 cycles |
| Four-state check, no unknown control output after reset | | pass (own check) |


## State

**Signed off.** The whole sign-off run signoff-record-1 ended in `SIGNOFF
PASS nacre: 29 passed; not applicable: frozen, rebuilt, levels, faults,
record`, with `--record` writing `runs/signoff.csv`, and the own checks
(`make own-checks`) passed after it: scan shift, four-state check, floorplan
targets, TM2.bR and current density. `signoff/pending` has no row. CI
(`.ci/run`) passed 7 of 7 steps in 374 s on a fresh clone of commit
`49a799f`.

The RTL is frozen as of commit `a112343`, the RTL of the signed-off run.
Later RTL changes need a reason from a report, a review or a failing test,
and are made as an ECO: a patch under `eco/` applied to a copy, with its own
sign-off configuration, while `make` still rebuilds the frozen design.

Open and not checked:

* Seven mutants survive (the bars are met) and are listed in
  `runs/2026-12-25-signoff.rst` with the reason for each: two act only in
  scan test or on the clock edge of a gated register, one only outside the
  specification's frame limits, one needs a reset with `clk` stopped, two
  change nothing that an output can show (an SRAM output register that also
  loads after writes, and a credit limit that never acts at COLUMNS = 2), and one
  (a frame cut inside a dropped 513th line) has no test yet and is a listed
  miss of the bench.
* The equivalence check of the placed netlist against the RTL compares scan
  test only with `scan_en` at 0; shifting is covered by the scan shift
  simulation, which has no delays.
* The kit's stricter antenna deck was not run; the router's antenna check and
  the kit's DRC pass.
* Figures of power and drop rest on the typical-corner Liberty of the SRAMs
  and pads as the kit ships them.


## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the specification (`interface.rst`), the plan (`plan.rst`), integration notes and the design review table |
| `rtl/` | the RTL, one module per file; `nacre_top` holds the pads and `nacre_core` |
| `tb/` | the self-checking top-level testbench, twelve runs |
| `model/` | the bit-exact Python model and its tests |
| `tests/` | generated cases with their generators, the scan shift and four-state benches, tests of the own scripts |
| `constraints/` | the timing constraints of the func, scan and bist modes |
| `flow/` | floorplan, pad ring, power grid, scan, clock tree, routing, ECO, fill and view scripts |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools, with their versions |
| `scripts/` | the project's own checks of targets that sign-off does not measure |
| `signoff/` | the sign-off configuration, the specification's locked limits and the pending list |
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

`.ci/run` installs what CI uses and runs `make ci`.
