Release 1.2: stuck-at patterns and test coverage
================================================

Release 1.1 showed that the eight chains shift, but it had no test
patterns and no coverage figure. For 1.2 we generated stuck-at patterns for
the routed netlist, measured their coverage by class, applied a subset
through the pads on the routed netlist, and wrote the test note
``doc/test.rst``. The first ATPG run, on release 1.1's netlist, left 1.9%
of the faults in front of and behind the SRAMs, which neither the patterns
nor the memory BIST (through the macros' own BIST port) test. Each SRAM
wrapper therefore got a test path, paid for by fewer spare islands, after a
design review of the change, and the layout was redone from synthesis. The
bench gained checks for the survivors of release 1.1's mutants and for four
behaviours that ``doc/interface.rst`` now states.

The clean rebuild release-build-3 (``make signoff SIGNOFF_FLAGS=--record``
from a fresh checkout of commit ``c9a0a88`` with an empty build folder, 60
minutes) ended in::

    SIGNOFF PASS nacre: 30 passed; not applicable: frozen, levels, faults, record

and its own checks passed 8 of 8: scan shift, four-state check, RTL probes,
ATPG with its self-test and the 95% target, pattern simulation with its
failing fault run, floorplan targets, TM2.bR and current density. Both
antenna decks found no marker on the same layout (runs antenna-4 and
antenna-plain-2, on the development build, whose final DEF equals the
release build's byte for byte and whose GDS equals it but for the date
fields). On the same build, ``signoff run signoff/nacre.toml --release`` at
``09baa2b`` (release-check-3, 30 minutes) ended in ``SIGNOFF PASS nacre: 31 passed; not applicable: frozen, levels, faults``, and ``make
handoff`` (release-handoff-3) wrote 40 files with every view read back,
the patterns, chain file and test note among them, and found the timing
models within 16.7 ps of flat timing (flat func slack +0.477 ns setup at
slow, +0.132 ns hold at fast). CI (``.ci/run`` with an empty HOME) passed
7 of 7 steps in 375 s on ``09baa2b`` (run ci-10).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (release-build-2)
     - Release 1.2 (release-build-3)
   * - Setup at slow, func and bist
     - +0.984 ns
     - +0.709 ns (a recovery check; setup +0.724 ns)
   * - Hold at fast
     - +0.109 ns
     - +0.143 ns
   * - Cells, synthesis
     - 37,484
     - 38,074
   * - Spare cells
     - 69 islands, 1,035 cells, 16,275 um2
     - 34 islands, 510 cells, 8,020 um2
   * - Utilization
     - 53.3%
     - 53.2%
   * - Power at peak load, fast
     - 63.50 mW
     - 63.51 mW
   * - Static drop at fast, VDD / VSS
     - 0.379% / 0.353%
     - 0.379% / 0.302%
   * - Current density at 1.25 x peak
     - 35.2% of the allowance
     - 41.5% of the allowance (a VDD Metal1 rail)
   * - Mutants (with the RTL-only run)
     - 26 of 30, 20 of 20
     - 28 of 30 (27 by the own bench), 20 of 20
   * - Coverage, lines and branches
     - 97.9%, 96.7%
     - 98.6%, 97.7%
   * - Stuck-at test coverage
     - none
     - 98.48% (run atpg-3)

Stuck-at patterns
-----------------

The generator is our own (``scripts/atpg``, ``make atpg``), because neither
open tool served (below). It reads ``6_final.v`` of the routed database,
the cells' functions from the kit's typical Liberty and the chain file, and
builds a full-scan frame. A 64-pattern, three-valued fault simulator in C++
takes random patterns until a block of 64 detects fewer than 256 new
faults, SAT (python-sat 1.9.dev27, glucose 4, 20,000 conflicts per query)
on each remaining fault's cone makes the rest, and a greedy cover and
reverse-order simulation drop patterns that add nothing. Seed 1, four
threads; two runs wrote identical files. The model, the classes and the
definitions are in ``doc/test.rst``.

atpg-1 ran on release 1.1's routed netlist (sha256 ``25c2371d...1854``),
atpg-2 on release 1.2's (``84fcf06c...e4eb``, run release-1.2-dev):

.. list-table::
   :header-rows: 1

   * - Class (uncollapsed)
     - atpg-1, release 1.1
     - atpg-2, release 1.2
   * - detected by capture / shift / reset patterns
     - 258,229 / 39,343 / 2,245
     - 261,468 / 37,664 / 2,285
   * - tied
     - 5,453
     - 6,390
   * - blocked by the test set-up
     - 95
     - 98
   * - unused
     - 2
     - 2
   * - spare cells
     - 5,520
     - 2,720
   * - SRAM shadow
     - 5,861
     - 3,415
   * - SRAM read path (a class from atpg-2 on)
     - 
     - 994
   * - redundant
     - 701
     - 737
   * - aborted
     - 28
     - 34
   * - not detected
     - 63
     - 65
   * - all
     - 317,540
     - 315,872
   * - test coverage, spares left out (collapsed)
     - 98.05% (98.40%)
     - 98.53% (98.81%)
   * - fault coverage, spares left out (collapsed)
     - 96.09% (95.62%)
     - 96.25% (95.82%)
   * - patterns (capture, shift, reset)
     - 1,052 (1,020, 15, 17)
     - 1,064 (1,033, 14, 17)
   * - tester time at 25 MHz
     - 24.93 ms
     - 25.22 ms
   * - run time, four threads
     - 284 s
     - 421 s

atpg-2's report::

    class                             uncollapsed  collapsed
    detected by capture patterns           261468     161217
    detected by shift patterns              37664      32806
    detected by reset patterns               2285       1522
    tied                                     6390       5668
    blocked by the test set-up                 98         30
    unused                                      2          2
    spare cells                              2720       2176
    SRAM shadow                              3415       1864
    SRAM read path                            994        451
    redundant                                 737        470
    aborted                                    34         14
    not detected                               65         27
    all                                    315872     206247
    uncollapsed  spares excluded  fault coverage  96.25%   test coverage  98.53%
    collapsed    spares excluded  fault coverage  95.82%   test coverage  98.81%
    1064 patterns: 1033 capture, 14 shift, 17 reset
    (1064 + 1) x 590 shift cycles + 1064 x 2 capture cycles = 630478 cycles, 25.22 ms

atpg-3 is the own check of release-build-3, on the final netlist after the
ECO's hold buffers (sha256 ``da643410...7018``), and gives the README's
figures: test coverage 98.48% (98.80% collapsed), fault coverage 96.22%
(95.82%), 1,070 patterns (1,040 capture, 15 shift, 15 reset), 25.36 ms,
374 s. Its classes differ from atpg-2's only in the detected counts, the
SRAM shadow (3,587, the ECO's buffers on the macros' input branches among
them) and the total of 318,064 faults; ``doc/test.rst`` gives them all.

Undetected faults by place (atpg-2, uncollapsed): clock gates 46 of 1,560
(44 redundant, 2 not detected), lockup latches 30 of 80 (17 tied, 12 not
detected, 1 redundant), synchronizers 30 of 336 (28 redundant: a second
stage's scan input equals its data input, so its scan enable is truly
redundant; 2 tied), pads 7 of 76 (3 tied, 4 blocked). The 12 lockup-latch
faults are those that only a shift over many cycles shows (a latch enable
stuck open): the frame judges load and unload as fault-free, so they stay
not detected, although the flush test on a tester would catch them.

The first complete run on release 1.1's netlist wrote 2,064 patterns in
485 s. Covering each fault with the fewest patterns that detect it, before
the reverse-order pass, halved the count with the same 194,386 collapsed
faults detected. In every run no SAT test missed its fault in simulation,
compaction lost no fault, and no fault proven untestable was later
detected.

``make atpg-selftest`` simulates the set on the netlist (0 mismatches) and
on a copy with one input pin tied low (110 mismatching bits on release
1.2's netlist), and fails on a site that is tied or a pattern file that was
altered. ``make atpg-target`` fails below 95% (seen with the bar at 99%).

The SRAM test path
~~~~~~~~~~~~~~~~~~

atpg-1 left 5,861 faults (1.9%) in logic seen only by an SRAM's inputs and
on the 320 output-register inputs that load unknown SRAM data. A structural
count before the run gave 2,832 unobservable input-side pin faults and 640
on the register inputs. We first meant to leave them to the memory BIST, as
the fix costs about 440 cells and 7,500 um2 and would take the utilization
from 53.35% to 53.6% inside a die already at its area goal. Both readings of
the test plan showed that this was wrong: the BIST drives the macros' own
BIST port, so the functional port's write data, parity, address and strobes
are tested by nothing (DR-38).

In test mode each wrapper's output register now loads
``din ^ {20'd0, ren, wen, men, addr}`` in place of the macro's output. The
change to the plan was read twice against the requirements and the plan
before the RTL changed (DR-47 to DR-49: the stale spare figures, a wrong
slack claim for the read path, the buffers left out of the cost). The
spare islands go from one per 550 placed cells to one per 1,000, 34 islands
instead of 69, so the die stays as it was. Synthesis gave 590 more cells
than release 1.1, since it maps part of the multiplexers into AND-OR cells,
and the routed layout ends at 53.1%.

atpg-2 shows the effect: the SRAM shadow fell from 5,861 to 3,415 faults,
994 more are the macro-side legs of the new multiplexers (the SRAM read
path, which only functional mode selects and the BIST reads through), and
test coverage rose from 98.05% to 98.53%. What remains in the shadow is
mostly the buffers that repair put on the macros' input branches after the
fold (the synthesized netlist has only 27 more XOR and XNOR cells than
release 1.1's, as synthesis merged or remapped the fold), the tie
cells of the macros' write-mask and delay pins, and the wrappers' BIST-port
logic.

The front end first refused the new netlist (``chain 0 runs from
vin_data[0] to None``): repair had put a pair of inverters between scan
output multiplexer 0 and its pad. It now follows buffers and inverter pairs
there, and stops on an odd count.

Open ATPG tools
~~~~~~~~~~~~~~~

``atpg_tools.mk`` writes the full-scan view in BENCH and cell form (55,919
gates; the two forms agreed on 64 random patterns over 4,104 outputs, and
disagreed in 42 bits with one gate changed), and runs both tools on a
three-gate case whose 18 pin faults, 13 testable, are worked out in
``tests/cases/atpg_tools/README.rst``.

.. list-table::
   :header-rows: 1

   * - Tool
     - Small case
     - Whole design
   * - quaigh 0.0.6 (crates.io)
     - does not build: its dependency ``rustsat-kissat`` clones a repository
       from GitHub at build time (``failed to resolve address for
       github.com``)
     - not run
   * - quaigh 0.0.5
     - default: 2 patterns, 12 of 13 testable faults (it merges each XOR
       input's faults into the output's); ``--with-redundant-faults``:
       13 of 13
     - 206 s, 8.3 GB, 3,317 patterns, 99.80% of its own 128,154 faults; a
       second run wrote the same file
   * - Fault 0.9.4 (PyPI fault-dft)
     - 3 patterns, 12 of 13 in most runs (it forces a pin's fault on the
       whole net, and its compaction varies from run to run)
     - stopped after 20 minutes inside its first batch of 100 random
       vectors (350 core-seconds a vector); 4 vectors alone: 62.75%

Neither tool's fault list is ours (quaigh counts faults on its own split-up
gates, Fault on whole nets), neither sees the scan path, resets or gate
enables, and quaigh cannot fault-simulate a given set. So neither figure is
comparable with ours, and our generator stands in for both.

quaigh's patterns still serve as an independent check of our
untestability proofs (``make atpg-crosscheck``, on release 1.1's netlist
and atpg-1's classes). Its 3,317 patterns, converted to our format with the
SRAM-output columns dropped and their responses computed by our simulator,
detected 260,742 faults (274,364 with ``rst_n`` held high, since quaigh
fills that unread input mostly with 0) and none that atpg-1 classed tied,
blocked, unused, SRAM shadow, redundant or not detected. They detected no
fault that our set missed. The check failed, as it must, on a fault list
with one detected fault relabelled redundant. It rests on our own model and
simulator, so an error shared by the proofs and the simulator cannot show
in it. On release 1.2's netlist the view exporter stops (``320 nets of the
cell view have no driver``: the SRAM outputs now reach only the test
multiplexers' held-off leg), so the cross-check was not run again.

Patterns through the pads
-------------------------

``make pattern-sim`` applies the first 32 patterns and 32 more drawn with
seed 1 to ``6_final.v`` with the kit's cell, pad and SRAM models and the
real chain order: set-up, loads shifted in at 25 MHz on ``vin_data[7:0]``,
unloads compared on ``vout_data[7:0]``, one capture pulse of 4.255 ns.
Cells have no delays (``-nospecify``) unless an SDF is given.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist and patterns
     - Result
   * - pattern-sim-1
     - release 1.1, atpg-1
     - ``PATTERNS PASS``: 64 patterns, 293,312 bits, 0 mismatches, 28 s
   * - pattern-sim-fault-1 (``_00732_`` held at 0, with its detecting
       pattern 324 added)
     - release 1.1, atpg-1
     - ``PATTERNS FAIL``: 2 mismatches in pattern 324, chain 0; the target
       passes because it failed
   * - pattern-sim-sdf-1 (slow-corner SDF from release 1.1's sign-off
       parasitics)
     - release 1.1, atpg-1
     - ``PATTERNS PASS``: 293,312 bits, 0 mismatches; the simulator's
       timing checks (report-only) found 0 violations
   * - the 48 detected sites of the site list, each forced in turn with
       pattern 0 and its detecting pattern
     - release 1.1, an earlier pattern set
     - each detected, 1 to 1,323 mismatching bits
   * - pattern-sim-3 and pattern-sim-fault-3, own checks of release-build-3
     - release 1.2, atpg-3
     - ``PATTERNS PASS``: 64 patterns, 302,784 bits, 0 mismatches; with
       ``_00732_`` held at 0, ``PATTERNS FAIL`` with 6 mismatches
   * - pattern-sim-sdf-3 (slow corner), pattern-sim-sdf-fast-3 (fast corner)
     - release 1.2, atpg-3, SDF from release-build-3's parasitics
     - ``PATTERNS PASS`` at both corners: 302,784 bits, 0 mismatches (428 s at
       slow). The simulator's report-only timing checks found none at slow;
       at fast the SRAM models flag hold against their own fixed 1.0 ns
       limits (2,814,445 times on 10 macros, all on line buffers in the
       300 listed): the SDF's 6,000 SRAM check entries do not fit the
       models' checks and were not applied, and sign-off holds those pins to
       the Liberty's limits in scan mode at fast, where they pass

The bench's checker refuses a pattern file with a wrong length, count,
line, kind or netlist digest (18 broken files tried), and a shift-only
file with one expected bit inverted fails at exactly that bit.

Bench
-----

The bench keeps its twelve runs and their checks. New checks inside them:
a scan capture and shift in ``smoke`` (outputs low after 1,000 zero
shifts), an SPI read and a ``clk``-rate line through the test clock
multiplexers in ``overflow``, the input buffer full exactly when
``vin_fval`` falls and a frame start lost in the cycle of a waiting
overflow end (``overflow``), ``FRAME_SIZE`` on either side of a first
line's end (``frames``), the exact ``PAR_COUNT`` for each buffer and for
one bad row (``parity``), a ``CORE_RST`` write during a core reset and a
frame during the clear after reset (``resets``). Each was seen to fail on a
patched copy of the RTL. The bench rules of the sign-off allow twelve runs
and no look inside the design, so two more kinds of check stand apart:

* An RTL-only run of ``smoke`` (``[[extra_bench]]`` with
  ``NACRE_TB_RTL_ONLY``) checks that the scan outputs stay low in test
  mode, where the netlists show chain ends.
* ``make bench-probes`` (an own check of ``make signoff``) builds the bench
  with internal probes: no edge on the line-buffer strobe gate or the 54
  lane gates in 143 us of blanking, registers behind closed gates and in
  the pixel and SPI domains loading on every ``clk`` edge in scan shift, and
  the exact cycle of the lost frame start.

The stage-gate assertions of release 1.0 came back in seven places,
sampling the valids on the free ``clk`` one edge apart. Each fails on a
copy with that stage's gate enable broken. An attempt inside the divider's
generate loop failed in Verilator, which gives every iteration the first
iteration's ``$past`` sample, so the divider's check compares all stages as
one vector outside the loop.

The three gate-enable terms that no run needed:

* The tone read gate's ``hist_write``: ``resets`` now sends 11 pixels into
  the histogram during the clear after reset. Without the term it fails at
  the ports (a bin reads 0, expected 2).
* The line-buffer strobe gate's ``fifo_pop`` and ``|write_select``: the
  probes counted no cycle in any run where either term alone opens the
  gate. By reasoning, ``fifo_pop`` is high only while ``fifo_valid`` is
  still high (but for an input reset on the same edge), and every write
  that sets ``write_select`` is followed by ``fifo_pop``, ``read_delay`` or
  the fill and flush modes, which open the gate anyway. No test can need
  them, and that is shown by reasoning and simulation only, not proved.

Mutants
-------

The RTL text changed, so the sign-off drew again (run func-3, ``--only
design,bench,coverage,mutants``, before the SRAM test path): 28 of 30
caught (one more proved equivalent) and 20 of 20 in control logic; by the
design's own bench alone, which binds at a release, 27 of 30. The draw of
release-build-3, on the RTL with the test path, gave the same: 28 of 30,
20 of 20, survivors 1 and 21. The release check counts the design's own
bench alone, without the RTL-only run, and there mutant 4 survives too (27
of 30, as the draws above say). Release 1.1 had 26 of 30 with survivors 1,
2, 4 and 21.

.. list-table::
   :header-rows: 1

   * - Mutant
     - 1.1
     - 1.2
   * - 1, the test enable of the SPI ``frame_read`` gate stuck at 0
     - survived
     - survives. It acts only while ``scan_en`` is high, and at RTL no port
       shows the gated register's value in scan shift. The probe build
       catches it, and the routed netlist's scan shift and pattern runs
       shift through every gate's test enable.
   * - 2, bit 2 of ``ev_par`` inverted in the line buffer's strobe gate
       enable
     - survived
     - caught by the bench
   * - 4, the select of scan output multiplexer 3 stuck at 0
     - survived
     - caught by the RTL-only ``smoke`` run
   * - 21, the SPI request synchronizer's second stage without reset
     - survived
     - survives. In functional mode it takes the first stage's 0 on the
       first ``clk`` edge after ``rst_n`` rises, before any register that
       reads it leaves reset. Only in test mode with ``clk`` stopped through
       the ``rst_n`` pulse can it keep an old 1, and the specification
       requires an ``rst_n`` pulse after scan test. No port test can see it.

Release 1.1's record named mutant 4 as the test clock multiplexer of
``vin_pclk``; the sign-off's own files show the scan output multiplexer of
chain 3. Its reason there was wrong as well, and this table corrects it.

Coverage (release-build-3): lines 98.6%, branches 97.7%, the same by the
own bench alone. The bench's twelve runs took 40 s in all, the sign-off's
stated bound.

RTL
---

Besides the SRAM test path and the assertions, ``nacre_window`` stops
elaboration when a pixel takes fewer than four cycles, which the
single-port histogram needs (``COLUMNS`` above 2); the simulator and
synthesis stop at ``COLUMNS`` = 3 with the message, and the bench build now
makes Verilator's elaboration ``$fatal`` an error. Before the test path,
synthesis of the changed RTL wrote a netlist byte-identical to release
1.1's (sha256 ``135f14eb...``). With it, synthesis gave 590 more cells, and
sign-off's ``equiv`` and ``rtl`` checks compared the new netlists with the
RTL (release-build-3).

gatesim-1 (``--only gatesim`` on release 1.1's netlists with the new bench):
24 of 24 runs passed, from random starts and all ones, on the synthesized
and the final netlist.

What failed on the way
----------------------

* The probe checks were first declared as an ``[[extra_bench]]``. The
  mutant check then stopped: ``the bench does not build: Can't find
  definition of 'u_core' in dotted scope 'nacre_tb.dut.u_core'``, since the
  mutants run on a flattened design. The probe build became an own check.
* ``make pattern-sim-fault`` first failed on the right fault: the site's
  detecting pattern was not among the 64 of the subset. The target now adds
  it, and runs the subset once without the fault, which must pass.
* The first ATPG flow took 485 s and wrote 2,064 patterns (above).
* The first clean build with the SRAM test path, release-build-3a at
  ``ac487c7``, failed sign-off's ``slack`` check on one path::

      fail hold/scan/fast_1p32V_m40C: -0.023017 ns (at least 0), vin_fval to
      u_core.u_vin.sample_fval$_DFF_PP1_/D; 1 of 15337 endpoints miss

  The flow's own extraction had read +0.027 ns there, above the ECO's
  trigger of 0, so the routed design was left as it was. The ECO now
  starts below 0.08 ns and repairs hold to the flow's 0.1 ns margin
  (``flow/route.mk``). On the development build the repair added 548 hold
  buffers and sign-off's slack check then passed, with hold at +0.143 ns
  and setup at +0.709 ns (run slack-1). The build was stopped and started
  again at ``c9a0a88`` (release-build-3).
* Before the test path was decided, a clean build of release 1.1's layout
  with the new bench (commit ``1c862e5``, run bench-1.2-on-1.1) ended in
  ``SIGNOFF PASS nacre: 30 passed`` and 8 of 8 own checks. It is not the
  release, but it shows the new bench passing every sign-off check on the
  netlists that it had not seen.
* The router warns at the tree and the ECO that switching neighbours could
  disturb a few nets ahead of reset pins (``RSZ-9971``, 6 nets at the ECO,
  2 at release 1.1's tree). No limit covers crosstalk, and sign-off does not
  judge it; it is listed here and not checked further.

Not run
-------

* Transition and other delay faults; no at-speed patterns.
* Chain faults over whole shift sequences: the frame takes the load and
  unload as fault-free, so 12 lockup-latch faults stay not detected.
* Equivalence in scan mode with ``scan_en`` = 1 (as in 1.1).
* A functional ECO on the spares.
