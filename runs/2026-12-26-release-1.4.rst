Release 1.4: the 135 MHz speed grade
====================================

Readout ICs that give 640x512 at 60 Hz forward a 24 MHz pixel clock, which
needs at least 120 MHz at five core cycles a pixel. Release 1.4 closes the
same chip at a 135 MHz core, so that one layout signs off twice: with the
specification's locked limits at 117.5 MHz (``signoff/nacre.toml``) and with
the grade's own limits at 135 MHz (``signoff/nacre135.toml``). The plan's
section "Speed grade 135" has the budgets. One unit of the RTL changed (a
copy of the window's slot phase for each set of three lanes), and the layout
was redone from synthesis with the flow closing at the grade's constraints
in four modes.

The clean rebuild release-build-5 (``make signoff SIGNOFF_FLAGS=--record``
from a fresh clone of commit ``06f4686`` with an empty build folder) ended
in::

    SIGNOFF PASS nacre: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS nacre135: 30 passed; not applicable: frozen, levels, faults, record

and its own checks are in the table at the end. Its final DEF and
synthesized netlist are byte-identical to the development build's (flow-1),
from which the development figures below come.

Grade constraints and limits
----------------------------

``constraints/grade135`` holds the four modes at the grade's clocks: clk
7.407 ns with 0.222 ns of setup uncertainty in func, bist and atspeed,
vin_pclk 41.667 ns, vout_clk clk/4, 7.4 ns for crossings, ``rst_n`` and
``stat_irq``, and the at-speed ports at a quarter of 7.407 ns. The scan mode
is the first grade's. The limits file and the design description
``design135.json`` (clocks of the grade, twelve bench runs with
``+period_ns=7.407 +pclk_period_ns=41.667``) validated with ``signoff
validate``.

Run g135-on-13 timed release 1.3's routed layout with the grade's
constraints (``--only slack,clocks,sdc,constrained,exceptions``). Two items
failed: the lane path from the window's phase register, -0.126 ns on five
ends, and a scan-chain link from a pixel-domain lockup latch into an SPI
register's scan input, -1.175 ns. The timer had found no common period of
41.667 ns and 100 ns and judged the link against edges 4.1 ns apart; it is
used only in shift, where both domains run on ``clk``, so the grade's
functional constraints bound it like the other crossings. ``rst_n`` kept
+0.017 ns, the SRAM reads +0.104 ns at least. ``flow/path_classes.tcl``
gives the worst slack by path class, which the plan's budget table uses.

A first whole sign-off run of the grade on the development build failed
three items: ``power`` and ``ir``, because ``[power] workload`` named
``test=workload`` while the grade's run is named with its clock plusargs,
and ``record``, which a run without ``--record`` always fails. The
configuration now names the grade's run; ``--only power,ir`` then passed
(76.26 mW, drop 0.449% and 0.378%). The same first run refused
``tb/pending`` rows keyed by the configuration's name for own checks
(``must name one check of this configuration``); their key is now
``grade135:``, which no configuration uses.

SRAM clock lead
---------------

The flow now aims every SRAM clock 1.2 ns ahead of the registers' mean
latency and stops below 1.0 ns (``flow/cts_finish.tcl``, check in
``flow/timing.tcl``). The first trial (trial-a) stopped there:

::

    sram_lead: 6 SRAM clock leads under 1.0 ns: u_core.u_lb2.u_macro/A_CLK (0.933 ns),
    u_core.u_lb3.u_macro/A_CLK (0.844 ns), u_core.u_lb5.u_macro/A_CLK (0.942 ns), ...

The tree's early nets run from the clock pad to the middle of the core, and
every tap from them was too late for the macros in the upper channels. A
first spine of ``sg13g2_buf_16`` repeaters, 400 um apart along the free
lanes between the SRAM columns, reached the upper channels at 1.09 ns,
slower than one long wire: with the clock wires' estimated resistance each
stage cost about 0.17 ns. The spine that stays runs straight up from the
pad with a node at each channel's height and ribs into the channels, and two
``sg13g2_buf_4`` cells between the root and the tree's first buffer delay
the registers by about 0.25 ns. The leads then came out between 1.15 and
1.31 ns at the tree, and between 1.195 and 1.353 ns with sign-off's
parasitics on the final layout.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Lead at the tree (ns)
     - Lead, sign-off parasitics (ns)
     - Read setup slack (ns)
     - Read hold slack at fast (ns)
   * - HIST
     - 1.239
     - 1.332
     - +1.027
     - +1.693
   * - LB0
     - 1.238
     - 1.196
     - +0.812
     - +1.756
   * - LB1
     - 1.239
     - 1.195
     - +0.932
     - +1.756
   * - LB2
     - 1.212
     - 1.314
     - +1.028
     - +1.692
   * - LB3
     - 1.160
     - 1.256
     - +1.081
     - +1.715
   * - LB4
     - 1.305
     - 1.351
     - +0.773
     - +1.704
   * - LB5
     - 1.248
     - 1.242
     - +0.724
     - +1.747
   * - LB6
     - 1.306
     - 1.353
     - +0.816
     - +1.651
   * - LB7
     - 1.256
     - 1.335
     - +0.854
     - +1.681
   * - LUT
     - 1.293
     - 1.349
     - +0.985
     - +1.678

The slacks are sign-off's parasitics at the grade in func (slow for setup,
fast for hold), from ``flow/path_classes.tcl`` on the sign-off layout. The
macro inputs paid for the lead and kept 2.37 ns at least.

Lane path and utilization
-------------------------

Three trial placements at the grade ran to the tree and repair, each with
placement parasitics:

.. list-table::
   :header-rows: 1

   * - Trial
     - Registers
     - Failing ends before repair
     - After repair (ns)
     - Cell area after repair (um2)
   * - trial-a, one phase register
     - 4,717
     - 57, worst -0.333
     - +0.077
     - 683,813
   * - trial-b, a copy per lane
     - 4,798
     - 31, worst -0.519
     - +0.018
     - 691,597
   * - trial-c, a copy per three lanes
     - 4,744
     - 30, worst -1.092 (window sums)
     - +0.070
     - 687,097

Release 1.3's layout had 676,341 um2 at the same stage. Trial-c's repair
resized 3,642 cells and inserted 686 buffers, against 4,525 and 1,062 in
trial-a, and the lane cones left the critical list, so the copies of
trial-c went into the RTL. Estimated from release 1.3's growth after the
tree (11,961 um2, mostly slew buffers at global route and hold buffers in
the ECO), the layout would have ended near 53.7%, above the band, so the
spare islands went from one for every 1,000 placed cells to one for every
1,900: 24 islands instead of 36, 2,831 um2 less. The final layout came out
at 53.3% (689,594 um2 of cells), because the routed repairs added less
than in release 1.3. Equivalence (``make eq``), mutants, coverage and every
bench run passed at both grades on the changed RTL.

Flow run
--------

flow-1 built the layout in about 30 minutes at four threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Note
   * - After the tree and repair, placement parasitics
     - +0.040 (func), +0.426 (atspeed)
     - +0.100
     - leads 1.15 to 1.31 ns
   * - After global route, route parasitics
     - +0.623
     - +0.100
     - 144 tracks of overflow on 130 edges, none short
   * - Routed and extracted, before the ECO
     - +0.287
     - +0.083
     - no check under 0.08 ns, so the ECO changed nothing
   * - Sign-off at the grade (slow / fast)
     - +0.361
     - +0.084
     - SIGNOFF PASS nacre135
   * - Sign-off at the first grade
     - +1.154 (atspeed), +1.430 (func)
     - +0.084
     - SIGNOFF PASS nacre

The flow reads the routed layout 0.074 ns worse than sign-off at the grade:
it times with the kit's standard-cell Liberty, sign-off with the flow
platform's older copy, which is faster.

Bounded paths at the grade, with sign-off's parasitics: ``rst_n`` +0.668 ns
at slow (recovery +0.759 ns) and removal in scan at fast +0.539 ns,
``stat_irq`` +2.033 ns, crossings into ``clk`` +1.852 ns, out of it
+5.864 ns, video out +5.680 ns.

Path classes at the grade
-------------------------

Worst setup slack by path class in func at the slow corner (``flow/path_classes.tcl``): release 1.3's routed layout with sign-off's parasitics (g135-on-13), the trial placement with the phase copies (trial-c, placement parasitics after repair), and the release layout with sign-off's parasitics (the development sign-off run of flow-1, whose DEF is release-build-5's). In the release layout the lane path's worst end starts at a phase copy and falls under the window class.

.. list-table::
   :header-rows: 1

   * - Class (ns)
     - g135-on-13
     - trial-c
     - release layout
   * - SRAM reads, worst macro
     - +0.104
     - +0.777
     - +0.724
   * - Lane path from the phase register
     - -0.126
     - -
     - -
   * - Window, lanes and sums
     - +0.298
     - +0.421
     - +0.361
   * - Divider
     - +0.276
     - +0.556
     - +0.814
   * - Tone and histogram
     - +0.452
     - +0.584
     - +0.872
   * - Detail
     - +0.298
     - +0.467
     - +0.835
   * - Line buffer
     - +0.629
     - +1.290
     - +0.807
   * - BIST
     - +0.842
     - +1.374
     - +1.511
   * - rst_n (7.4 ns bound)
     - +0.017
     - +0.395
     - +0.668
   * - stat_irq (7.4 ns bound)
     - +1.240
     - +1.540
     - +2.033
   * - Crossings into clk
     - +2.300
     - +1.833
     - +1.852
   * - Video out
     - +6.327
     - +6.051
     - +5.680
   * - Video in
     - +16.789
     - +17.302
     - +16.054

Bench and cases
---------------

.. list-table::
   :header-rows: 1

   * - Run
     - First grade
     - Grade 135
   * - Twelve bench runs on RTL (``make bench``, ``GRADE=135``)
     - 12 passed, 20.044 Mpixel/s, 63 cycles
     - 12 passed, 24.052 Mpixel/s, 62 cycles
   * - Bench cases (``make bench-cases``)
     - 3 passed; margin 14 core cycles (probe), last row 49.80 cycles
     - 2 passed, ``short_last_line`` failed (listed): margin 2,636 core
       cycles (probe), last row 50.88 cycles
   * - Probe build (``make bench-probes``)
     - 12 passed
     - 11 passed, ``overflow`` failed (listed)

The grade's ``short_last_line`` case steps the blanking back by at most 12
pixel clocks from 150 us; at 135 MHz the margin is about 813 pixel clocks,
so no frame is dropped and the case reports that the margin is not
bracketed. The probe build prints the margin itself. The grade's overflow
run no longer lands its frame start in the one cycle in which the FIFO
overflow ends, so the grade's sign-off overflow run passes without reaching
that corner. Both are listed in ``tb/pending``; the bench is locked.

SRAM access power at the grade: HIST makes the same 6,391 reads and 6,391
writes in a window 1.2 times shorter, 2.04 mW at fast against 1.70 mW
(``make sram-power-fast GRADE=135``).

Test
----

The transition report now follows the usual convention (RV-1). On the 1.4
netlist (atpg-transition-3): headline test coverage 93.61% (collapsed
94.04%), strict 86.11%, fault coverage 82.56%, 3,735 patterns, 89.07 ms.
Stuck-at (atpg-5): 98.72% (collapsed 98.81%), 1,051 patterns. The at-speed
patterns ran through the pads at both grades with no mismatch at zero delay
and with SDF at slow and fast (``doc/test.rst``).

The slowed-cell run failed as a check at first: at both grades it slowed
``_33945_`` (the site ``_33945_/Y``, detected by pattern 1) by the slack of
its worst path, 6.30 ns at the first grade and 5.20 ns at the grade, and the
patterns still passed. That path ends at HIST's SRAM input, clocked 1.2 ns
before the registers, so the paths from the site to registers stayed on
time. With 5 ns more (11.10 ns) the same site failed 8 patterns, the
detecting one among them (run pattern-sim-atspeed-delay-probe). The check
now adds the latest capture of any endpoint through the site to the delay
(``tests/atpg/delay_path.tcl``, ``tests/atpg/slow_cell.py``, with a unit
test).

Release runs
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - release-build-5
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
       ``06f4686``: ``SIGNOFF PASS nacre: 30 passed`` (setup +1.154 ns,
       hold +0.084 ns, 64.30 mW), ``SIGNOFF PASS nacre135: 30 passed``
       (setup +0.361 ns, hold +0.084 ns, 76.26 mW); own checks below
   * - release-check-5
     - ``signoff run signoff/nacre.toml --release`` at ``587c564``:
       ``SIGNOFF PASS nacre: 31 passed`` (record 20 of 20; mutants 27 of 30
       by the design's own bench, survivors 1, 4 and 21 as in release 1.3),
       36 minutes
   * - release-check135-5
     - ``signoff run signoff/nacre135.toml --release`` at ``ff5436e`` on
       the same build:
       ``SIGNOFF PASS nacre135: 31 passed`` (record 20 of 20; mutants 27 of
       30 by the design's own bench, the same survivors), 35 minutes
   * - release-handoff-5
     - ``make handoff-run`` at ``ff5436e``: 28 files, both grades'
       constraints for every mode; every view read back, models within
       16.5 ps of flat timing; 24 constraint read-backs, 132 slacks against
       the sign-off runs, setup and hold within 1.8 ps; removal in scan at
       fast read 22.8 ps below sign-off's (0.5125 against 0.5352 ns, both
       grades' scan files), over the 20 ps limit, so the step failed and is
       listed; the pattern checks and the manifest were then run by hand
   * - antenna-6, antenna-plain-4
     - strict and plain antenna decks on the release GDS: 0 markers each
   * - ci-12
     - ``.ci/run`` on a fresh clone of ``587c564`` with an empty HOME: 8 of
       8 steps in 768 s

Own checks of release-build-5:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - scan-sim, xprop, bench-probes, atpg, pattern-sim, bench-cases,
       atpg-transition, atspeed-untimed-135, floorplan, tm2-spacing,
       current-density, current-density-135
     - passed (12)
   * - bench-probes-135, bench-cases-135
     - open: every failure listed in ``tb/pending`` (``scripts/own_pending.py``)
   * - pattern-atspeed, pattern-atspeed-135
     - failed: without delays and with SDF at slow and fast 0 mismatches at
       both grades (runs pattern-sim-atspeed-3 and -135-1), but the
       slowed-cell run passed with no mismatch at both, so the self-tests
       did not run. After the fix, on the same build from a clone of
       ``ff5436e``: the slowed-cell runs failed 8 patterns each, pattern 1
       among them, with 7.61 ns (first grade) and 6.51 ns (grade), and the
       tester-rule self-tests passed (runs pattern-sim-atspeed-delay-3 and
       -135-1)

The whole ``make signoff`` took 177 minutes and ended with the failure of
the own checks.

Two slips on the way are recorded here. The release check's clone was
fast-forwarded from ``587c564`` to ``ff5436e`` (two report scripts)
while the first grade's release check ran. And ``make handoff`` was first
started from that second clone, whose paths differ from the building
clone's: the flow's stage hashes include the command line, so it reran the
floorplan and placement into the release build folder (scan chains
identical) before it was stopped in the tree step, which wrote nothing. The
final layout, views and sign-off folders were not touched, and the
hand-off then ran as ``make handoff-run``, which starts no flow stage. A
``make`` in the building clone would now rebuild from the floorplan.

Commit ``e1259d8``'s message gives the phase copies as 22 registers; the
netlist has 27 (five bits in the first column group, four in the second,
three copies each).

What is open
------------

See the README. The grade's three bench items stand in ``tb/pending`` with
their figures; the hand-off's removal comparison is listed in the README.
