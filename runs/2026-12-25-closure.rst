Closure at 53% utilization with the SRAMs' access power
=======================================================

The layout of signoff-record-1 (commit ``d76682f``) signed off at 51.2%
utilization against the specification's 53%, and its power gave the ten
SRAMs 0.83 mW. We resized the core and die from that layout's own area,
counted the SRAM accesses on the workload, and signed off again. A first
whole run, signoff-record-2 (commit ``2ba2555``, columns 200 um apart),
passed, but CI then found missing rail vias beside the east column (below).
After the TopMetal1 straps moved, the clean rebuild release-build-1 (``make
signoff SIGNOFF_FLAGS=--record`` from a fresh checkout of commit
``1a9314c`` with an empty build folder, 59 minutes) ended in::

    SIGNOFF PASS nacre: 30 passed; not applicable: frozen, levels, faults, record

and its own checks passed 5 of 5 (scan shift, four-state, floorplan targets,
TM2.bR, current density).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-record-1 (``d76682f``)
     - signoff-record-2 (``2ba2555``)
     - release-build-1 (``1a9314c``)
   * - Die
     - 2,407 x 2,407 um, 5,793,649 um2
     - 2,378 x 2,378 um, 5,654,884 um2
     - the same (goal 5.60 to 5.72 million)
   * - Core
     - 1,686.24 x 1,685.88 um, 2,842,798 um2
     - 1,657.92 x 1,655.64 um, 2,744,919 um2
     - the same
   * - Cells and SRAMs
     - 659,208 + 797,199 um2
     - 663,136 + 797,199 um2
     - 669,432 + 797,199 um2
   * - Utilization
     - 51.2%
     - 53.2%
     - 53.4% (own check: 53 +- 0.5)
   * - Setup at slow, func and bist / scan
     - +1.056 / +15.78 ns
     - +0.999 / +15.39 ns
     - +1.300 / +15.28 ns
   * - Hold at fast, every mode
     - +0.095 ns
     - +0.128 ns
     - +0.095 ns
   * - Power on the workload window
     - 41.11 mW (SRAMs 0.83, pads 10.48)
     - 54.78 mW (SRAMs 14.13, pads 10.48)
     - 55.28 mW (SRAMs 14.13, pads 10.48)
   * - Static drop VDD / VSS (limit 1.6%)
     - 0.316% / 0.242%
     - 0.443% / 0.324%
     - 0.371% / 0.339% (4.45 / 4.07 mV)
   * - Current density at 1.25 x peak, worst share of the allowance
     - 37.3% (VSS Metal1 rail)
     - 34.1% (VSS Metal1 rail)
     - 35.6% (VSS Metal1 rail); straps and vias under 11%
   * - Signal wire, vias
     - 2.55 m, 315,176
     - 2.65 m, 321,934
     - 2.68 m, 321,865
   * - Mutants, coverage
     - 26/30 and 17/20; 97.9% lines, 97.3% branches
     - the same
     - the same

Outline
-------

53% of the old layout's 1,456,407 um2 of cells and SRAMs needs 2,747,900
um2. We took 3,454 sites by 438 rows (2,744,919 um2, 53.06% at that area)
and a die of 2,378 um, which keeps the 360 um margin of the pad ring and
gives 17 pads a side at a 103 um pitch (``doc/plan.rst``). The own floorplan
check now allows 0.5 points. On the old outline it fails::

    FAIL utilization: 51.2% (659,208 um2 of standard cells and 797,199 um2 of macros,
    43532 instances without fill and decap, over a core of 2,842,798 um2; target 53 +- 0.5 points)

CI checks the placement, which lacks the tree and repair cells (639,128 um2
placed against 659,208 um2 final on the old layout), with a window of 1.5
points.

Global route on the smaller core
--------------------------------

Every trial ran from the floorplan to global route in about five minutes
(``runs.csv``, grt-53a to grt-53g). With the columns 100 um apart as before,
global route left 1,414 tracks of overflow, 1,211 of them vertical in the
column gap beside LB1 and LB2 (capacity 12 to 17 tracks an edge, usage up
to 21) and 172 in the window logic to the northeast. The nets there are the
line-buffer logic's, which the placer puts between the two columns, with
wires up and down to the lower and upper channels past the back-to-back
SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - Setup at global route
   * - grt-53a
     - new core, gap 100 um
     - 1,414
     - +0.942 ns
   * - grt-53b
     - 20% density limit in the gap beside LB1 and LB2
     - 1,123, moved beside LB0
     - +0.538 ns
   * - grt-53c
     - gap 100 um, placement density 0.55
     - 1,777
     - +0.948 ns
   * - grt-53d
     - gap 160 um with the limit
     - 1,736
     - +0.719 ns
   * - grt-53e
     - gap 160 um
     - 424, 385 of it in the gap beside LB2
     - +0.968 ns
   * - grt-53f
     - gap 200 um
     - 178, single tracks at SRAM edges
     - +0.827 ns

The density limit pushed the logic to the gap's ends and lengthened its
wires, and a lower placement density spread the logic and lengthened every
wire. We kept the 200 um gap without a limit. The new congestion map
(``doc/images/congestion.png``) shows single-track markers only, at the top
edge of LB2 in the gap and at the east column's corners; the detailed router
finished with 0 violations.

Clock taps of the SRAMs
-----------------------

The first routed layout on the new core failed sign-off's fanout check::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst pad_clk.u_cell/p2c 11 (at most 8)

The tree builder had put an inverter (``sg13g2_inv_8``) at the root this
time, and the walk in ``flow/cts_finish.tcl`` that collects tree nets for the
SRAM clock taps followed buffers only. It found one net, the clock pad's,
and tapped all ten SRAMs from it. A tapped net was only given a high
estimate, which kept it out of the ranking but not out of the timing step
when few nets were left. The walk now passes buffers and inverters, keeps
nets of the root's polarity and removes a net once tapped. 89 nets
qualified, each SRAM got its own, and the rerun passed every timing and
layout check. The leads over the registers' mean latency were 0.36 to 0.76
ns (target 0.7). On that layout the routed database missed hold by 0.051 ns
on eight ends at the nominal extraction, and the ECO stage added 375 hold
buffers and routed clean. On the final layout the routed database met every
check before the ECO (setup +1.29 ns, hold +0.08 ns at the nominal
extraction), so the ECO stage changed nothing.

Rail vias at an SRAM edge
-------------------------

The whole run signoff-record-2 passed on the layout with the columns 200 um
apart, but CI's flow-log check then failed on the power grid step::

    FAIL supplies: 2_4_floorplan_pdn.log: No via inserted between Metal1 and TopMetal1
    at (973.8000, 717.9800) - (974.4000, 718.4200) on VSS; ...

The TopMetal1 strap at x = 976.8 um (the 75.6 um pitch from 12 um) lay on
the west edge of the east column, so the 102 via stacks down to the rails
beside LB4 to LB7 had no room next to the SRAM's halo. Sign-off's grid check
passed, since those rails are fed from the next strap, but a via the grid
asks for and does not get is a fault of the grid. Widening the gap to 220 um
moved the edges off the straps (grt-53h) but narrowed the passage between
LB4 and LUT to 188 um, which then overflowed by 2,482 tracks. We kept the
200 um gap and moved the TopMetal1 straps instead: they start 21.84 um from
the core's west edge, which leaves every vertical SRAM edge at least 9.8 um
from a strap's center. The TopMetal2 straps, which set the TM2.bR spacing at
the ring, are unchanged.

SRAM access power
-----------------

``runs/2026-12-25-sram-power.rst`` has the cause and the counts. Sign-off
now adds 1.33 mW, HIST's counted access power, to each SRAM
(``[power] macro_mw``), so the macros carry 14.13 mW where the analysis
alone gave 0.83 mW. That is about 9.3 mW over our best estimate of 4.85 mW
for the ten, on purpose, since one figure must serve all ten and the drop
is judged locally. Power is analysed at the typical corner, the sign-off's
default (``doc/plan.rst``). With it the drop on VDD rose from 0.316% to
0.443% in signoff-record-2 and is 0.371% on the final layout, with its
moved TopMetal1 straps, against 1.6% allowed at peak. The
worst current density, on a Metal1 rail segment, is 35.6% of the allowance
against 37.3% before, because the rails changed with the placement; the
straps and vias stay under 11%.

Worst paths
-----------

From ``scripts/worst_paths.py`` on the reports of release-build-1. The
sign-off's setup report holds the worst paths of each path group, so the
ten worst of each mode come from it.

Setup, func and bist at slow (the two give the same paths):

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - From, to
     - Limited by
   * - 1.300
     - the LUT SRAM to its output register
     - the SRAM's clock-to-output at slow; its clock arrives at 1.17 ns,
       0.6 to 0.7 ns before the logic's
   * - 1.392, 1.497, 1.502, 1.506, 1.540
     - ``rst_n`` to the range-table and core clock gates in ``u_regs`` and
       to the slot phase in ``u_window``
     - the 8.5 ns bound on ``rst_n``, a reset tree of 20 to 34 buffers
   * - 1.424, 1.448
     - ``range_index`` to ``tap_weight`` in lane 3
     - 11 to 12 logic levels: the shared range table's read and the spatial
       shift
   * - 1.519, 1.525
     - the divider's first stage to its second
     - 32 to 33 levels of the stage's carry chain

Setup, scan at slow: +15.28 to +15.91 ns from the lockup latches into the
window, line buffer and input, then ``rst_n`` recovery. Shift at 25 MHz has
40 ns.

Hold at fast, in every mode: +0.095 to +0.102 ns from the window's sum tag
into the slot hold and lane weight registers, +0.102 ns from the tone
unit's curve into LUT's data input, then the input FIFO's entries at
+0.123 ns and more (pixel clock). All are two-stage paths held by the flow's
0.1 ns hold margin.

Antenna and extra rules
-----------------------

* ``make antenna`` (the strict copy of the kit's antenna deck, which counts
  a diode only on the layers at and above the one that joins it) on the
  final GDS with seal ring and fill: 0 markers in all 31 rules, 1,540 s
  (antenna-2). The layouts of signoff-record-1 and signoff-record-2 also
  gave 0; with the limits halved on the first, 764 gates lay between ratios
  100 and 197, none over 200.
* The kit's extra DRC rules: a run with ``[decks] extra_rules`` set
  (extra-drc-1, on the GDS of signoff-record-2) ran the main deck, the six
  extra-rule decks (863 rules) and density, 0 markers in 1,645 s. It showed
  that a whole run already runs the same decks, since only a release leaves
  them out, so that configuration was removed again. release-build-1 ran
  them on the final GDS: 0 markers. The 961 Pad.fR markers where a bond pad
  meets its I/O cell lie inside the kit's cells and are not counted.

Mutants
-------

The bench now has the ``tall_cut`` case in the borders run (a 513-line frame
whose last line is cut). It still has twelve runs, which took 29.95 s of
simulation together in release-build-1. The draw is unchanged and the same seven survive:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test catches it
   * - 3, select of ``u_scan_mux3`` stuck at 0
     - The RTL ties the chain ends to 0, so in test mode the pin reads 0; the
       mutant shows the video register instead, which stays 0 in shift once
       every clock gate is open (non-zero only 3 and 19 cycles after
       ``scan_en`` rises). The specification defines ``vout_data`` in shift
       only after the chains are flushed. No RTL-level check can tell them
       apart; the scan shift simulation checks the chain end on the routed
       netlist.
   * - 9, a bit of the tone state in the bin counter's gate enable
     - The counter is already 0 at a curve build unless a frame ends during
       the 512-step histogram clear after a reset, and the shortest frame
       within the limits takes about 3,000 core cycles.
   * - 17, the clock of one range-table register's gate inverted
     - The register loads half a cycle sooner. The specification leaves the
       order free for a table write during video, and in blanking no pixel
       reads the entry.
   * - 21, the second stage of the SPI request synchronizer without reset
     - The second stage takes the first stage's 0 on the first ``clk`` edge
       after ``rst_n`` rises, while the synchronized core reset is still
       low, even with ``clk`` stopped during the reset.
   * - 104, the SRAM output register also loading after writes
     - The line buffer writes with ``ren`` low, and the SRAM then holds its
       output, so the extra load takes the value already held.
   * - 106, the output credit returned every cycle
     - The counter wraps once in 32 cycles and holds the column ready low
       for one cycle, a delay far inside the 80-cycle latency bound.
   * - 107, the line buffer's full-frame term of its frame end stuck at 0
     - The new case reaches it. A line beyond the 512th never advances the
       column, and line 512's end clears it, so the column is 0 whenever the
       full-frame term is set, and the term cannot change an output.

Not run or not checked
----------------------

* Power, drop and current density at the slow and fast corners; the SRAM
  and pad views have power there but were not analysed.
* The SRAM figure covers the clock-pin energy; other pins are left to the
  analysis.
* The kit's plain antenna deck on the full layout.
* Clock gating: 154 registers in small groups hold their value without a
  gate (``doc/plan.rst``); the RTL is frozen.
