Production test
===============

Nacre-BDE is tested with stuck-at scan patterns through eight chains and with
a memory BIST for the ten SRAMs. This note gives the test pins and modes, the
set-up that the patterns assume, the pattern file, and what the patterns
cover. The figures come from runs atpg-4 and atpg-transition-2, the own
checks of the release build release-build-4 on release 1.3's routed netlist
(``runs/2026-12-26-release-1.3.rst``).

Test pins
---------

.. list-table::
   :header-rows: 1

   * - Pin
     - In scan test
   * - ``test_mode``
     - High for the whole test. The pixel and SPI domains then run on
       ``clk`` through their test clock multiplexers, ``rst_n`` reaches every
       register past the reset synchronizers, and ``vout_data[7:0]`` show
       the chain ends.
   * - ``scan_en``
     - High to shift, low for the capture cycle. It also opens every clock
       gate through the gate's test enable.
   * - ``clk``
     - Shift clock (25 MHz) and capture clock (one pulse at the core clock's
       shape, 4.255 ns high).
   * - ``rst_n``
     - High while shifting. Low around the capture in reset patterns.
   * - ``vin_data[i]``, i = 0 to 7
     - Scan input of chain i. With the other inputs, a primary input of the
       capture cycle.
   * - ``vout_data[i]``, i = 0 to 7
     - Scan output of chain i.
   * - ``vin_pclk``, ``spi_sclk``
     - Held low. The test clock multiplexers ignore them.
   * - ``spi_cs_n``, ``spi_mosi``, ``vin_lval``, ``vin_fval``,
       ``vin_data[13:8]``
     - Primary inputs of the capture cycle, held at their set-up values while
       shifting.

The chains hold 589 or 590 scan flops each, 4,717 in all, in the order of
``build/nacre/results/scan_chains.txt``, which the layout flow writes when it
stitches them. Ten lockup latches join chain segments on different clock
branches; they are not chain positions. The 68 spare scan flops are in no
chain.

Set-up sequence
---------------

Every tester cycle is 40 ns. While shifting, ``clk`` is low for the first
20 ns of a cycle and high for the last 20 ns, the inputs change as the cycle
starts, and the outputs are strobed at 19 ns, just before ``clk`` rises.

1. Apply the set-up values of the pattern file with ``test_mode`` and
   ``scan_en`` high, ``clk``, ``vin_pclk`` and ``spi_sclk`` low. After 40 ns
   pull ``rst_n`` low for 80 ns with ``clk`` low, then wait 80 ns.
2. Shift 590 cycles. In each cycle ``vin_data[i]`` carries the next bit of
   chain i's load and ``vout_data[i]`` the next bit of the previous
   pattern's unload (nothing in the first pattern).
3. With ``clk`` low, apply the pattern's ``force`` line, which sets every
   input listed under it in the pin table, ``scan_en`` and ``rst_n``
   included. Strobe the ``measure`` line 40 ns later. Then give ``clk`` one
   pulse 4.255 ns high (``pulse clk``), or leave it low for that time
   (``pulse none``). 20 ns after that, return every input to its set-up
   value, and start the next shift 20 ns later.
4. After the last pattern, one more shift of 590 cycles unloads it. Before
   video or SPI use, ``test_mode`` must fall and ``rst_n`` be pulsed for at
   least 200 ns with the clocks running.

The chains hold 589 or 590 flops. A 589-flop chain shifts 590 cycles like
the others and takes its load one cycle later: its first shifted bit is a
pad bit of any value, and its unload is read in the first 589 strobes, the
last strobe being ignored. Outputs other than ``vout_data[7:0]`` are not
compared while shifting. The ``vout_clk`` phase counter, for example, is a
pair of scan flops and toggles with the shifted data.

The scan-mode constraints have the one clock ``clk`` at 40 ns and no
exception, so every path between registers, the former clock-domain
crossings and the paths through the lockup latches included, is timed for
setup and hold in scan mode at sign-off.

Pattern file
------------

``make atpg`` writes ``build/atpg/patterns.txt``, a plain-text file with one
item a line. Lines that start with ``#`` are comments.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``nacre-scan-patterns 1``
     - Format and version, first line.
   * - ``netlist NAME sha256 HEX``
     - The netlist that the patterns were made for.
   * - ``chains 8`` then ``chain I length N in vin_data[I] out vout_data[I]``
     - The chains, their lengths and pins.
   * - ``setup PORT=VALUE ...``
     - The inputs' values while shifting.
   * - ``pattern K KIND``
     - Pattern K, of kind ``capture`` (``scan_en`` low, one ``clk`` pulse),
       ``shift`` (``scan_en`` high, one ``clk`` pulse, a frame of the chain
       test) or ``reset`` (``rst_n`` low around the capture).
   * - ``load I BITS``
     - The load of chain I. Character j belongs to the chain's j-th flop,
       counted from the scan input, so the last character is shifted in
       first.
   * - ``force PORT=VALUE ...``
     - Inputs held from the end of the load through the capture. Buses are
       written most significant bit first.
   * - ``measure PORT=VALUE ...``
     - Outputs strobed before the capture pulse, ``X`` where unknown.
   * - ``pulse clk`` or ``pulse none``
     - The capture pulse.
   * - ``unload I BITS``
     - The expected unload of chain I after the capture, ``X`` for a masked
       bit, indexed like the load: character j is the chain's j-th flop.
       The last character is therefore strobed first.
   * - ``end``
     - End of the pattern.

For a chain of four flops, ``load 0 0111`` shifts in 1, 1, 1, 0 and
leaves 0 in the flop next to the scan input. After a capture that leaves
the flops at 1, 1, 0, 0 (from the scan input on), ``unload 0 1100`` is
strobed as 0, 0, 1, 1: the last character, the flop at the chain's end,
first.

Pattern 0 is the chain flush test: a load of ``0011`` repeated, one more
shift edge (kind ``shift``), and an unload of the same sequence moved one
flop along. The ``measure`` line lists ``stat_irq``, ``spi_miso``,
``vout_clk``, ``vout_de``, ``vout_lval``, ``vout_fval`` and
``vout_data`` (most significant bit first, as every bus in the file).

Fault model and classes
-----------------------

Faults are single stuck-at 0 and 1 faults on every pin of every cell in the
routed netlist: the cells' inputs and outputs, not the nodes inside a cell's
Boolean function. The SRAMs' pins are not fault sites, since the memory BIST
tests the arrays, and only the core side of the pads is. The 34 spare-cell
islands are counted apart. Equivalent faults are collapsed where one
combinational cell gives the same faulty function (an AND input and its
output stuck at 0) and at the two ends of a net with one load.

The patterns see a full-scan frame. Each scan flop's output is an input of
the frame and its next state an output, with the set-up held. One capture
pulse per pattern. The SRAMs are black boxes, so their outputs are unknown
and their inputs unobserved, and an unknown value is never compared. In test
mode each SRAM wrapper's output register loads the functional port's write
data folded with its address and strobes (``plan.rst``, Test), so the logic
in front of a macro is observed and the logic behind it controlled. The load
and unload through the chains are taken as fault-free, so a fault on the
scan path counts only where it changes the captured or measured values in a
shift frame.

.. list-table::
   :header-rows: 1

   * - Class
     - Faults
     - Collapsed
   * - Detected by capture patterns
     - 264,189
     - 162,398
   * - Detected by shift patterns
     - 39,007
     - 32,721
   * - Detected by reset patterns
     - 2,211
     - 1,473
   * - Tied (the fault value is a constant: tie cells, ``test_mode``)
     - 6,258
     - 5,638
   * - Blocked by the test set-up (testable with the held inputs free)
     - 106
     - 32
   * - Unused (no path to an observed point)
     - 2
     - 2
   * - Spare cells
     - 2,720
     - 2,176
   * - SRAM shadow (testable with the SRAMs' outputs free and inputs
       observed)
     - 3,483
     - 1,874
   * - SRAM read path (testable only with both of the above free)
     - 834
     - 480
   * - Redundant (proven untestable with every input free)
     - 733
     - 472
   * - Aborted (not decided within the SAT budget)
     - 30
     - 14
   * - Not detected (any other)
     - 63
     - 27
   * - All
     - 319,636
     - 207,307

Fault coverage is the detected faults over all faults. Test coverage is the
detected faults over all faults less the tied, blocked, unused and redundant
ones, which no pattern can detect. Aborted, SRAM-shadow, SRAM-read-path and
not-detected faults count against both. The spare cells are counted apart:
a spare is tested only once an ECO has put it to use.

.. list-table::
   :header-rows: 1

   * - Figure (spares left out)
     - Faults
     - Collapsed
   * - Test coverage
     - 98.58%
     - 98.80%
   * - Fault coverage
     - 96.37%
     - 95.84%

With the spare cells' faults counted as undetected, fault coverage is
95.55% (94.83% collapsed). The project's target is a test coverage of at
least 95%, on the uncollapsed count.

The SRAM shadow that remains is mostly the buffers that repair put on the
macros' input branches after the test path's fold, the tie
cells of the macros' write mask and delay pins, and the wrappers' BIST-port
logic. The SRAM read path is the macro-side leg of each test path
multiplexer, which only functional mode selects, and the memory BIST reads
through it.

Pattern count and tester time
-----------------------------

1,065 patterns: 1,035 capture, 14 shift and 16 reset patterns. At 25 MHz,
each pattern shifts 590 cycles, overlapped with the previous unload, and
takes two tester cycles to capture: (1,065 + 1) x 590 + 1,065 x 2 =
631,070 cycles, or 25.2 ms. The memory BIST adds about 0.5 ms.

Memory BIST on the tester
-------------------------

The BIST runs at the core clock in functional mode:

1. ``test_mode`` and ``scan_en`` low, ``clk`` at 117.5 MHz and ``vin_pclk``
   running, ``rst_n`` low for at least 200 ns and then high.
2. Write ``BIST_CTRL.START`` over SPI (``doc/interface.rst``, Memory BIST).
3. Wait at least 53,100 core cycles (0.45 ms) and read ``BIST_CTRL``:
   ``DONE`` and ``PASS`` must be set and ``BIST_FAIL`` must read 0.

With the SPI frames, this adds about 0.5 ms to the scan patterns' time.

Functional test
---------------

A short functional run covers what scan test holds still: the pixel clock
pad and the functional inputs of the test clock multiplexers, the reset
synchronizers' functional paths, and the functional inputs of the scan
output multiplexers on ``vout_data``. With ``test_mode`` low and real
clocks, load the range table and settings over SPI, send a 16-line frame of
a fixed image on ``vin_*``, send it again (the first frame builds the tone
curve), and compare the second output frame on ``vout_*`` with the
reference model (``model/``). The bench's ``smoke`` run is such a test. Its
stuck-at coverage has not been measured.

What is tested where
--------------------

* The scan patterns cover the standard cells, the SRAM wrappers' test
  paths, the test clock multiplexers, clock gates, lockup latches and the
  pads' core side, less the classes above.
* The memory BIST tests the SRAM arrays with March C- through the macros'
  BIST port, and with it the BIST controller's own address, data and strobe
  paths and the read path from each macro through its test multiplexer to
  the output register. It is the only test of the arrays. Its coverage of
  stuck-at faults in that logic has not been measured.
* The functional test covers the clock, reset and output paths that test
  mode bypasses (the class blocked by the test set-up).
* The at-speed patterns cover transition faults on the register-to-register
  paths at the core clock, less their classes. They test no port path and
  no reset release at speed.
* Nothing covers small delay defects on the longest paths, path-delay
  faults, the pads' analog parts or the supply grid.

Running the patterns
--------------------

``make atpg`` runs the pattern generation on the routed netlist, and
``make atpg-selftest`` checks the set against the netlist and against a copy
with one stuck pin. ``make pattern-sim`` applies the first 32 patterns and 32
more drawn with seed 1 to the routed netlist through the pads, with the kit's
cell, pad and SRAM models, and ``make pattern-sim-fault`` repeats that with a
detected net forced to its stuck value, which must fail. Both run without
cell delays. ``make pattern-sdf`` writes an SDF of the routed netlist at the
slow or the fast corner from the sign-off's extracted parasitics, and
``make pattern-sim PATTERN_SDF=...`` runs the subset with it.

At-speed patterns
-----------------

A second pattern set tests the core's paths for transition-delay faults at
the core clock, with launch on capture. It uses the chains, pins and shift
of the stuck-at set and differs only between the load and the unload. The
figures below come from run atpg-transition-2, the own check of
release-build-4, on release 1.3's routed netlist (sha256
``45550853c305f88c...``).

Pins and pulses
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pin
     - In at-speed test
   * - ``test_mode``
     - High throughout, so the pixel and SPI domains run on ``clk``.
   * - ``scan_en``
     - High to shift. Low from one tester cycle before the launch to one
       tester cycle after the capture, so every scan flop takes its
       functional input and every clock gate follows its functional enable.
   * - ``clk``
     - Shift clock (25 MHz), then two pulses 4.255 ns high whose rising
       edges are 8.51 ns apart: the launch and the capture.
   * - ``rst_n``
     - High throughout.
   * - ``vin_pclk``, ``spi_sclk``
     - Low.
   * - ``spi_cs_n``, ``spi_mosi``, ``vin_lval``, ``vin_fval``,
       ``vin_data[13:0]``
     - The pattern's value, held from one tester cycle before the launch to
       one tester cycle after the capture, the same in both frames.
   * - Outputs
     - Not strobed between the load and the unload. ``vout_data[7:0]``
       carry the unload.

The test starts and ends as the stuck-at set does (steps 1 and 4 of its
set-up sequence). A pattern takes these tester cycles of 40 ns:

1. The load, 590 shift cycles, overlapped with the previous unload as in
   the stuck-at set.
2. One cycle with ``clk`` low, ``scan_en`` low and the ``force`` line
   applied.
3. One cycle that holds the launch and the capture pulse.
4. One cycle with ``clk`` low and the inputs still held.
5. ``scan_en`` rises and the unload starts with the next pattern's load.

The launch loads the functional next state (frame 1, from the loaded state
S0 to S1), which makes the transitions, and the capture samples their
effect (frame 2, S1 to S2). The unload compares S2. The at-speed mode of
static timing (``plan.rst``, At-speed test) times every register-to-register
path at 8.51 ns and no port path.

At-speed pattern file
~~~~~~~~~~~~~~~~~~~~~

``make atpg-transition`` writes ``build/atpg/transition/patterns.txt`` in
the stuck-at format with these changes:

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``nacre-scan-patterns 2``
     - Format and version, first line.
   * - ``pattern K atspeed``
     - An at-speed pattern, the only kind in the file. There is no chain
       flush pattern, since the stuck-at set has one.
   * - ``force PORT=VALUE ...``
     - Starts with ``test_mode=1 scan_en=0 rst_n=1 vin_pclk=0 spi_sclk=0``,
       then the held inputs. Applied one tester cycle before the launch and
       held to one tester cycle after the capture.
   * - ``pulse clk clk``
     - The launch and the capture, rising edges 8.51 ns apart, each pulse
       4.255 ns high.
   * - ``unload I BITS``
     - S2, ``X`` for a masked register or an unknown bit.

There is no ``measure`` line. A reader accepts one only if every output in
it is ``X``.

Transition faults and classes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Faults are slow-to-rise and slow-to-fall faults on the pins that carry the
stuck-at faults, spare cells counted apart. A slow-to-rise fault on a pin is
detected by a pattern when the pin is 0 in frame 1 and 1 in frame 2 without
the fault, and holding it at 0 in frame 2 changes a compared bit of S2.
Slow-to-fall is the same with 1 and 0 exchanged. A pin on the clock network
is judged by its value during the pulse, so a gate's output that opens or
closes between the frames can be slow, while a free-running clock pin
never changes between frames.

The model is two copies of the stuck-at frame. Frame 2's flops load frame
1's next state. A clock gate's latch is open while ``clk`` is low, so each
frame's gate enable comes from that frame's state, and a register behind a
gate whose enable is 0 holds in that frame. A register that holds keeps its
own state, which a slow Q pin does not change, and the unload shifts
through Q at 25 MHz, so the load and the unload are taken as fault-free.
The SRAMs are black boxes in both frames. Equivalent faults are collapsed
only where the stuck-at rules hold over two frames: the input and output of
a buffer or an inverter, and the two ends of a net with one load. The
stuck-at rule for other cells (an AND input and its output) is not used.

The endpoints left out of at-speed timing are listed in
``constraints/atspeed_untimed.txt``, one name a line with ``*`` as a
wildcard. The ATPG never compares a listed register's S2 bit and never
observes an output, listed or not. A name that matches no port or register
stops the run, and the matches are written to
``build/atpg/transition/masks_used.txt`` for comparison with the list. In
atpg-transition-2 the list masks 33 endpoints: the 14 outputs and
19 registers that only held inputs feed.

Classes are taken in the order of the table. The tied, unused, SRAM and
redundant classes are the stuck-at ones. Held, no launch and masked are
added by the two frames.

.. list-table::
   :header-rows: 1

   * - Class
     - Faults
     - Collapsed
   * - Detected
     - 258,595
     - 207,662
   * - Tied (the pin has one value in the stuck-at frame: tie cells,
       ``test_mode``)
     - 12,364
     - 11,718
   * - Held by the test set-up (testable once ``rst_n``, the other held
       inputs and the test pins may change between frames, and, where a
       launch exists, ``scan_en``)
     - 23,252
     - 20,057
   * - No launch (proven: no scan load gives the transition with one
       functional clock)
     - 17,155
     - 13,952
   * - Unused (no path to a captured bit or an SRAM input)
     - 2
     - 2
   * - Spare cells
     - 2,720
     - 2,448
   * - Masked (testable only at a masked endpoint or an output)
     - 161
     - 54
   * - SRAM shadow (testable with the SRAMs' outputs free and inputs observed)
     - 2,336
     - 798
   * - SRAM read path (testable only with the held inputs and the SRAMs free)
     - 1,105
     - 829
   * - Redundant (proven untestable with everything free)
     - 774
     - 686
   * - Aborted (not decided within the SAT budget)
     - 670
     - 470
   * - Not detected (any other)
     - 502
     - 384
   * - All
     - 319,636
     - 259,060

Fault coverage is the detected faults over all faults. Test coverage leaves
out, as for the stuck-at set, the classes that no pattern in this set-up
can detect: tied, held, no launch, unused and redundant. Masked,
SRAM-shadow, SRAM-read-path, aborted and not-detected faults count against
both. Spare cells are counted apart.

.. list-table::
   :header-rows: 1

   * - Figure (spares left out)
     - Faults
     - Collapsed
   * - Test coverage
     - 98.19%
     - 98.79%
   * - Fault coverage
     - 81.60%
     - 80.92%

Our target is a test coverage of at least 85% on the uncollapsed count,
spares excluded (``make atpg-transition-target``). Counted against the
coverage instead, the held and no-launch classes would give 85.13%
(258,595 of 303,776). The masks cost 161 faults (masked class), 0.06% of
the test coverage.

In atpg-transition-1, on release 1.2's netlist, the held class held the
scan data pins (9,320 faults), which only a capture with ``scan_en`` high
would use, gated clock pins (1,413), reset pins (692) and 11,724 faults of
logic whose launch or capture needs a held input to change. The no-launch
class held the scan enable pins (9,824),
which the set-up keeps at 0, free-running clock pins (400), reset pins
(750) and 5,766 other faults: the ``scan_en`` buffer tree, and logic
whose registers one functional clock cannot move the needed way.

At-speed pattern count and tester time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

3,552 patterns. At 25 MHz, each pattern shifts 590 cycles, overlapped
with the previous unload, and takes three tester cycles between the load
and the unload: (3,552 + 1) x 590 + 3,552 x 3 = 2,106,926 cycles, or
84.28 ms.

What nothing covers
~~~~~~~~~~~~~~~~~~~

* The held and no-launch classes: the scan path and ``scan_en`` tree at
  speed, the reset tree, the free-running clock pins and logic that only a
  change of a held input launches or observes. Launch on shift would
  reach part of them.
* Paths from and to ports, which the set-up times at four core periods on
  purpose.
* The SRAM macros and the read path from them, which only the memory BIST
  runs at the core clock (its delay-fault coverage is not measured), and
  the logic that is seen only through the macros (the SRAM classes).
* Small delay defects. The gross-delay model says nothing about a path's
  slack, and the patterns do not target the longest paths.

``make atpg-transition-selftest`` replays the set on the netlist and on a
copy in which one detected pin keeps its frame-1 value in frame 2 (a buffer
named ``atspeed_hold`` in front of the pin, which the simulator holds), and
the copy must fail.

Running the at-speed patterns
-----------------------------

``make pattern-sim-atspeed`` applies the first 32 at-speed patterns of
``build/atpg/transition/patterns.txt`` and 32 more drawn with seed 1
(``PATTERN_SEED``) to the routed netlist through the pads, with the kit's
cell, pad and SRAM models. It runs without delays unless ``PATTERN_SDF``
names the SDF of a corner (``build/pattern_sim/sdf/nacre_slow.sdf`` or
``nacre_fast.sdf``, from ``make pattern-sdf``). Every unload bit that the
file does not mask must match.

The chains are loaded and unloaded as for the stuck-at patterns. Between
load and unload the bench spends three tester cycles on the launch and the
capture. Times are counted from the end of the last load cycle, when
``clk`` falls:

.. list-table::
   :header-rows: 1

   * - Time
     - Event
   * - 0 ns
     - ``scan_en`` falls and the pattern's ``force`` line is applied
   * - 60 ns
     - Launch: ``clk`` rises, 4.255 ns high
   * - 68.51 ns
     - Capture: ``clk`` rises, 4.255 ns high
   * - 120 ns
     - The inputs return to their set-up values, ``scan_en`` rises and
       the unload starts
   * - 139 ns
     - First strobe of the unload

The port multicycles of the at-speed constraints rest on two tester rules,
which the bench asserts. A run fails if an input changes within 40 ns
before a launch edge or between launch and capture, or if an output is
compared within 40 ns after the capture pulse ends. The bench takes any
two rising ``clk`` edges less than 20 ns apart as a launch and its capture.
A run also fails if such a pair is not 8.51 ns apart, or if the bench saw
fewer pairs than the subset has at-speed patterns.

The subset of the 3,552 patterns holds 64 patterns and compares 300,672
bits. The 19 masked registers account for the 1,216 bits that are not
compared.

.. list-table::
   :header-rows: 1

   * - Run
     - Delays
     - Result
   * - pattern-sim-atspeed-2
     - none
     - ``PATTERNS PASS``, 0 mismatches
   * - pattern-sim-atspeed-slow-2
     - slow corner
     - ``PATTERNS PASS``, 0 mismatches, no timing check fired
   * - pattern-sim-atspeed-fast-2
     - fast corner
     - ``PATTERNS PASS``, 0 mismatches, 2,670,717 SRAM hold flags

At the fast corner every flag comes from the SRAM models' own hold checks,
which have a fixed limit of 1.0 ns, on all ten macros. The worst input
change comes 0.545 ns after the macro's clock. The flags come at the shift
edges and at the capture edges. The SDF's 6,000 check entries for the SRAMs
do not fit the models' checks and are not applied. The flags do not change
a result, because the checks only report and the patterns never observe
an SRAM output. Sign-off holds the macros' pins to the Liberty limits at
the fast corner.

``make pattern-sim-atspeed-delay`` checks that the patterns catch one slow
cell. It takes the detected sites whose first detecting pattern is in the
subset. For each site, static timing at the slow corner with the at-speed
constraints finds the worst path through the site. The site's cell is
then slowed by that path's margin in the simulation plus the spread to the
fastest path through the site, so that the transition comes late on every
path the detecting pattern can use. The margin is the slack without
derates and uncertainty, plus the capture setup that the cell models do
not apply. The site with the smallest increase is taken, and the unchanged
subset must pass first. The target passes only if the slowed netlist
fails, with the site's detecting pattern among the failing ones.

.. list-table::
   :header-rows: 1

   * - Item
     - pattern-sim-atspeed-delay-2
   * - Site
     - ``rebuffer8827/X`` (``sg13g2_buf_1``), slow to rise, detected by
       pattern 22
   * - Worst path through it
     - ``u_core.u_window.g_lane[9].u_lane.range_index[3]`` to
       ``tap_weight[0]`` of the same lane, 11 cells
   * - Setup slack at slow
     - 2.218 ns (2.811 ns without derates and uncertainty)
   * - Spread to the fastest path
     - 1.956 ns
   * - Increase of the cell's delay
     - 5.355 ns
   * - Unchanged subset
     - ``PATTERNS PASS``
   * - Slowed subset
     - ``PATTERNS FAIL``, 4 mismatches in 3 patterns, pattern 22 among
       them

The sites come from ``build/atpg/transition/detected_sites.txt``, 48
detected output pins with their first detecting patterns.

In run pattern-sim-atspeed-near-1, on release 1.2's netlist, a subset passed with a cell on a
near-critical path slowed by only 0.2 ns more than its worst path's margin
(``_37681_``, ``sg13g2_a21oi_2``, slack 0.877 ns, increased by 2.086 ns).
The patterns target transition faults, not the longest path through a
site, so a small delay on a critical path is caught only where a pattern
happens to use that path.

``make pattern-sim-atspeed-selftest`` breaks each tester rule once on 8
patterns at zero delay. One run applies the forces 20 ns before the
launch, and another starts the unload a tester cycle early. Each run must
fail on its rule alone, with no mismatch. The checker must refuse five
pattern files with one at-speed rule broken. The targets must fail on a
missing pattern file or SDF, on the time-out, on a simulation that ends
before its verdict and on a log without its verdict line. Run
pattern-sim-atspeed-selftest-2 passed on all of them.

Only 64 of the 3,552 patterns were simulated, and the SDF runs take the
largest delay of each corner, so no run mixes early and late delays.
