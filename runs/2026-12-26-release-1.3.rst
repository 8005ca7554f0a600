Release 1.3: at-speed patterns
==============================

Release 1.2 handed over stuck-at patterns only, so a die whose slowest path
missed the core clock passed its production test. For 1.3 we added a
launch-on-capture timing mode, ``atspeed``, at the functional clock,
extended the pattern generator to transition-delay faults over two frames,
applied a subset of the at-speed patterns through the pads with cell
delays, and added two bench cases for input corners of the specification.
The RTL did not change. The layout was redone from synthesis because the
flow now repairs in four modes.

The clean rebuild release-build-4 (``make signoff SIGNOFF_FLAGS=--record``
from a fresh clone of commit ``cd6f196`` with an empty build folder) ended
in::

    SIGNOFF PASS nacre: 30 passed; not applicable: frozen, levels, faults, record

and its own checks passed 11 of 11 (scan shift, four-state check, RTL
probes, stuck-at ATPG with its self-test and target, stuck-at pattern
simulation with its failing fault run, bench cases, transition ATPG with its
self-test, target and mask comparison, at-speed pattern simulation without
delays, at slow and at fast with the failing slowed-cell run and the
tester-rule self-test, floorplan targets, TM2.bR and current density), 94
minutes in all. On the same build, ``signoff run signoff/nacre.toml
--release`` at ``e998b9e`` (release-check-4, 32 minutes) ended in
``SIGNOFF PASS nacre: 31 passed; not applicable: frozen, levels, faults``
(record 20 of 20; mutants 27 of 30 by the own bench, survivors 1, 4 and 21
as in release 1.2), and ``make handoff`` (release-handoff-4) wrote 43 files
with every view read back, the at-speed constraints and patterns among them,
and found the timing models within 16.8 ps of flat timing. CI (``.ci/run``
with an empty HOME) passed 7 of 7 steps in 396 s on ``e998b9e`` (run
ci-11).

Mode and constraints
--------------------

``constraints/atspeed.sdc`` holds ``test_mode`` at 1, ``scan_en`` at 0 and
``rst_n`` at 1 by case analysis, and times ``clk`` at 8.51 ns with 0.256 ns
of setup and 0.05 ns of hold uncertainty. Ports get 2.13 ns at each side
and a multicycle of four periods for setup, since the tester holds the
inputs from 40 ns before the launch and strobes no output until 40 ns
after the capture. The pattern bench asserts both rules (below). The
locked limits name no such mode, so ``signoff/nacre.toml`` adds a clock
entry and a port entry for it. The first whole run of the development
build failed the lock check on that port entry (``files that are not
locked set timing.port.against, which moves the locked budgets``); the
entry now leaves ``against`` at the pads' default, which is pin timing,
and the lock check passed.

Run atspeed-1 timed the mode on release 1.2's layout (``signoff run
--only timing``) before anything else changed:

.. list-table::
   :header-rows: 1

   * - Figure
     - atspeed-1, release 1.2's layout
     - release-build-4
   * - Setup at slow
     - +0.212 ns, a lockup latch into the next segment's scan input
     - +0.943 ns, a capture path (the window's phase register into a lane's
       range index), as in func and bist
   * - Worst capture path at slow
     - +1.089 ns, a lane's product into the sum tree
     - +0.943 ns, the same path
   * - Hold at fast / slow
     - +0.143 ns / +0.422 ns
     - +0.140 ns / +0.423 ns
   * - Timed endpoints, all modes
     - 48,960
     - 48,960

So the mode needed no change to the layout. The flow's timing repair now
reads the four modes (``flow/cts.mk``), so that no later change can open
the mode unseen. That changed repair's choices, and the final netlist
differs from release 1.2's. The shift path that bound atspeed-1 was
repaired with the rest, and the worst at-speed path is now a capture path
that the functional mode shares.

Run atspeed-2 compared the worst capture paths at slow and at typical
with ideal clocks (``sta`` with the at-speed constraints and the scan
inputs cut): 6.90 ns and 4.30 ns from clock edge to register, a ratio of
0.62. The plan takes from it the spacing that a room-temperature tester
needs (about 5.3 ns) to be as strict as 8.51 ns at slow.

``make atspeed-untimed`` lists the endpoints that the mode leaves without
a check once every port path is cut: the 14 outputs, 19 registers that
only held inputs feed (the pixel samplers and three SPI registers), and 8
scan inputs fed by scan-in pins, which only shift uses and which are not
masked. The committed list ``constraints/atspeed_untimed.txt`` and the
ATPG's masks matched it on both netlists. The script refuses a log whose
count and list differ, a missing section or an unparsed line
(``tests/test_atspeed.py``).

Review
------

Two readings of the at-speed plan against the requirements gave fifteen
findings (DR-56 to DR-70). The plan now states the test conditions and the
spacing a room-temperature tester needs, the tester rules in nanoseconds
with a cycle table, the ATPG's model of the clock-gate latch, the coverage
definition, and what the patterns leave. Left open with their reasons:
no path-delay or timing-aware patterns, the macros' inputs observed at the
fold rather than at the pins, no toggle limit or drop analysis for the
launch, and targets that stay floors.

Transition-delay ATPG
---------------------

The generator (``scripts/atpg``, ``make atpg-transition``) unrolls the
stuck-at frame twice: the launch frame from the loaded state, the capture
frame from the launch's next state. Each clock gate is a latch open while
``clk`` is low, so a register behind a closed gate holds in that frame.
The held inputs keep one value in both frames and no output is observed.
Random blocks of 64 patterns, then SAT (python-sat 1.9.dev27, glucose 4,
20,000 conflicts a query) on each remaining fault's two-frame cone, then
the same cover and reverse-order compaction as for stuck-at. Seed 1, four
threads; two runs wrote the same file. The stuck-at flow gave release
1.2's figures unchanged on release 1.2's netlist.

.. list-table::
   :header-rows: 1

   * - Class (uncollapsed)
     - atpg-transition-1, release 1.2's netlist
     - atpg-transition-2, release-build-4
   * - detected
     - 257,169
     - 258,595
   * - tied
     - 12,308
     - 12,364
   * - held by the test set-up
     - 23,149
     - 23,252
   * - no launch
     - 16,740
     - 17,155
   * - unused
     - 2
     - 2
   * - spare cells
     - 2,720
     - 2,720
   * - masked
     - 161
     - 161
   * - SRAM shadow
     - 2,436
     - 2,336
   * - SRAM read path
     - 1,425
     - 1,105
   * - redundant
     - 779
     - 774
   * - aborted
     - 673
     - 670
   * - not detected
     - 502
     - 502
   * - all
     - 318,064
     - 319,636
   * - test coverage, spares left out (collapsed)
     - 98.02% (98.79%)
     - 98.19% (98.79%)
   * - the same with held and no launch counted against it
     - 85.08%
     - 85.13%
   * - fault coverage, spares left out (collapsed)
     - 81.55% (80.95%)
     - 81.60% (80.92%)
   * - patterns, tester time at 25 MHz
     - 3,596, 85.32 ms
     - 3,552, 84.28 ms
   * - run time, four threads
     - 952 s
     - about 16 minutes

The held class is mostly the scan data pins (which only a capture with
``scan_en`` high would use), gated clock pins, reset pins and logic whose
launch or capture needs a held input to change. The no-launch class is
mostly the scan enable pins and their buffer tree, free-running clock pins
and registers that one functional clock cannot move the needed way.

What failed on the way: the first model let a gated flop that holds in the
capture frame read its own faulty Q pin, so a slow Q pin counted as
detected; the hold path now reads a fault-free copy. Freeing ``scan_en``
with the other held inputs made launch on shift explain nearly every
no-launch fault, so it is freed only once a launch under the set-up
exists. The first complete run took 1,544 s; pruning the two-frame cones
by three-valued constants and asking for a launch before a detection took
it to about 950 s, and two encoding slips made on the way were caught by
comparing the small cases with the unpruned version. The 673 aborted
faults were not retried with a larger budget.

``make atpg-transition-selftest`` replays the set on the netlist (0
mismatching bits) and on a copy in which one detected pin keeps its
launch value in the capture frame (433 mismatching bits in atpg-
transition-2, with ``_33854_/A`` held), and fails on a site
that has no launch. ``make atpg-transition-target`` fails below 85%, on an
unparsed figure and on a missing report.

Cross-check with the open tool
------------------------------

The view exporter stopped on release 1.2's netlist because test mode
holds every SRAM output off: the BENCH view dropped those outputs with the
gates that read them, while the cell view kept them. The outputs are now
inputs of the view named ``macro:INSTANCE/PIN``, kept even where nothing
reads them, and ``make atpg-crosscheck`` replays them as unknown. Any other
undriven net stops the exporter. A small case with a macro shows that a
pattern that detects a fault only through a known macro output is not
credited, and that the check fails when the model holds that output
known.

Run xcheck-2 on release 1.3's netlist (``45550853...``, the development
build, which release-build-4 reproduced byte for byte): quaigh 0.0.5 ran
208 s in 8.4 GB and wrote 3,307 patterns; all were replayed with the 320
SRAM columns unknown. They detected 266,610 of our faults as listed
(279,309 with ``rst_n`` held high) and none that our stuck-at run classed
tied, blocked, unused, redundant, SRAM shadow, SRAM read path, aborted or
not detected. They detected no fault that our set missed. The check rests
on our own model and simulator, so an error that the proofs and the
simulator share cannot show in it.

At-speed patterns through the pads
----------------------------------

``make pattern-sim-atspeed`` applies the first 32 at-speed patterns and 32
drawn with seed 1 to ``6_final.v`` with the kit's cell, pad and SRAM
models: load at 25 MHz on ``vin_data``, ``scan_en`` low with the forces
60 ns before the launch, launch and capture 8.51 ns apart, unload from
120 ns after the last load edge on ``vout_data``. The bench's checker fails
a run on an input change within 40 ns before a launch or between launch
and capture, a compare within 40 ns after the capture pulse, or a pair not
8.51 ns apart. The 19 masked registers leave 1,216 of 301,888 bits
uncompared.

.. list-table::
   :header-rows: 1

   * - Run
     - Delays
     - Result
   * - pattern-sim-atspeed-1, -slow-1, -fast-1
     - none, slow, fast; release 1.2's netlist, atpg-transition-1
     - ``PATTERNS PASS``, 300,672 bits, 0 mismatches at each; 443 s at
       slow, 428 s at fast
   * - pattern-sim-atspeed-2, -slow-2, -fast-2, own checks of
       release-build-4
     - none, slow, fast; SDF from release-build-4's parasitics
     - ``PATTERNS PASS``, 300,672 bits, 0 mismatches at each
   * - pattern-sim-atspeed-delay-1
     - slow, ``fanout12190`` (``sg13g2_buf_1``) +5.400 ns
     - ``PATTERNS FAIL``, 58 mismatches in 24 patterns
   * - pattern-sim-atspeed-delay-2, own check of release-build-4
     - slow, ``rebuffer8827`` (``sg13g2_buf_1``) +5.355 ns: its site
       ``rebuffer8827/X`` (slow to rise, detected by pattern 22) lies on
       ``u_core.u_window.g_lane[9].u_lane.range_index[3]`` to ``tap_weight[0]``
       of the same lane, slack 2.218 ns at slow (2.811 ns without derates
       and uncertainty); increase = margin 3.199 + spread 1.956 + 0.2 ns
     - ``PATTERNS FAIL``, 4 mismatches in 3 patterns, pattern 22 among them;
       the unchanged subset passed first
   * - pattern-sim-atspeed-near-1
     - slow, ``_37681_`` +2.086 ns, 0.2 ns over its worst path's margin
       (slack 0.877 ns)
     - ``PATTERNS PASS``: the detecting pattern carries the transition on
       a shorter path, so this small delay escapes

At the slow corner no timing check of the simulator fires. At the fast
corner only the SRAM models' own hold checks do (a fixed 1.0 ns limit,
2,670,717 flags in pattern-sim-atspeed-fast-2 on the ten macros, at shift
and launch edges); they only
report, no pattern observes an SRAM output, and sign-off holds the macro
pins to their Liberty limits. The slowed cell is slowed by its worst
path's margin in the simulation (slack without derates and uncertainty,
plus the capture setup) and by the spread to the fastest path through the
site, so that the transition is late on whichever path the pattern uses.
``make pattern-sim-atspeed-selftest`` shows both tester rules firing alone
(forces 20 ns before the launch; an unload 26 ns after the capture), and
the targets failing on a missing file or SDF, a time-out, a simulation
without its verdict and a log without its verdict line.

The first site choice, the site with the least slack and the increase set
to that slack, did not fail on a development set: the pattern used a
shorter path. The increase now includes the spread. Only 64 of the
patterns were simulated with delays, and each SDF run takes one corner's
largest delays.

Bench cases
-----------

``make bench-cases`` runs three cases beside the twelve runs, each with
the figures it must print (run bench-cases-2 in release-build-4; the
figures equal the development run's):

.. list-table::
   :header-rows: 1

   * - Case
     - Figure
   * - ``short_last_line``: 640 x 16, last line one pixel long,
       ``vin_fval`` falling one pixel clock later, the next frame exactly
       150 us later
     - taken whole, ``STATUS.DROP`` low; margin 14 core cycles (probe
       build, to one cycle), between 11.8 and 17.6 from the ports (one
       pixel clock resolution)
   * - ``flush_latency``: line starts ``W`` + 16 pixel clocks apart,
       ``vin_fval`` falling 16 pixel clocks after the last line
     - pixel (0, 12) leaves 49.80 core cycles after its arrival at
       ``W`` = 640, 49.62 at 16 (budget 80); worst of the last four rows
       51.92
   * - ``workload_24mhz``: ``workload`` with a 41.667 ns readout and a
       7.407 ns core, at RTL, not a sign-off
     - 24.052 Mpixel/s, largest latency 61.13 cycles (20.044 and 62.38 at
       the design clocks)

The probe build shows where the 14 cycles go: from the ``vin_fval`` fall,
the short line is completed by cycle 3,214, the four flush rows by 16,056,
the curve build by 17,625, and the frame start needs 13 more cycles to
reach the line buffer, against 17,626 cycles of blanking. At
``+period_ns=8.6`` the case fails with ``DROP`` (seen), and a copy of the
RTL with a delayed frame end made the latency case fail at 85.80 cycles.
The margin is 0.08% of the blanking; ``doc/integration.rst`` states it. The
twelve runs keep their stimulus; their own blanking is one pixel clock
longer than the minimum.

Not run or not checked
----------------------

* No path-delay or timing-aware patterns; a small delay on a critical path
  can pass (pattern-sim-atspeed-near-1).
* No drop analysis of the launch cycle and no toggle limit in the ATPG.
* 64 of the at-speed patterns were simulated with delays; no run mixes
  early and late delays.
* The SRAM macros' functional inputs are observed at the fold, not at the
  pins.
* Antenna decks: both ran on the release GDS with no marker (runs
  antenna-plain-3 and antenna-5).
