Production test
===============

Nacre-BDE is tested with stuck-at scan patterns through eight chains and with
a memory BIST for the ten SRAMs. This note gives the test pins and modes, the
set-up that the patterns assume, the pattern file, and what the patterns
cover. The figures come from run atpg-3, the own check of the release
build release-build-3 on release 1.2's routed netlist
(``runs/2026-12-25-release-1.2.rst``).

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
     - 261,965
     - 160,923
   * - Detected by shift patterns
     - 39,424
     - 33,254
   * - Detected by reset patterns
     - 2,048
     - 1,382
   * - Tied (the fault value is a constant: tie cells, ``test_mode``)
     - 6,390
     - 5,668
   * - Blocked by the test set-up (testable with the held inputs free)
     - 98
     - 30
   * - Unused (no path to an observed point)
     - 2
     - 2
   * - Spare cells
     - 2,720
     - 2,176
   * - SRAM shadow (testable with the SRAMs' outputs free and inputs
       observed)
     - 3,587
     - 1,874
   * - SRAM read path (testable only with both of the above free)
     - 994
     - 451
   * - Redundant (proven untestable with every input free)
     - 737
     - 470
   * - Aborted (not decided within the SAT budget)
     - 34
     - 14
   * - Not detected (any other)
     - 65
     - 27
   * - All
     - 318,064
     - 206,271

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
     - 98.48%
     - 98.80%
   * - Fault coverage
     - 96.22%
     - 95.82%

With the spare cells' faults counted as undetected, fault coverage is
95.40% (94.81% collapsed). The project's target is a test coverage of at
least 95%, on the uncollapsed count.

The SRAM shadow that remains is mostly the buffers that repair put on the
macros' input branches after the test path's fold, the tie
cells of the macros' write mask and delay pins, and the wrappers' BIST-port
logic. The SRAM read path is the macro-side leg of each test path
multiplexer, which only functional mode selects, and the memory BIST reads
through it.

Pattern count and tester time
-----------------------------

1,070 patterns: 1,040 capture, 15 shift and 15 reset patterns. At 25 MHz,
each pattern shifts 590 cycles, overlapped with the previous unload, and
takes two tester cycles to capture: (1,070 + 1) x 590 + 1,070 x 2 =
634,030 cycles, or 25.4 ms. The memory BIST adds about 0.5 ms.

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
* Nothing covers transition or other delay faults (no at-speed patterns are
  written), the pads' analog parts or the supply grid.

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
figures below come from run atpg-transition-1 on the routed netlist of
release 1.3, whose layout is release 1.2's (sha256 ``da643410b9eedf23...``).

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
atpg-transition-1 the list masks 33 endpoints: the 14 outputs and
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
     - 257,169
     - 206,829
   * - Tied (the pin has one value in the stuck-at frame: tie cells,
       ``test_mode``)
     - 12,308
     - 11,694
   * - Held by the test set-up (testable once ``rst_n``, the other held
       inputs and the test pins may change between frames, and, where a
       launch exists, ``scan_en``)
     - 23,149
     - 20,017
   * - No launch (proven: no scan load gives the transition with one
       functional clock)
     - 16,740
     - 13,742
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
     - 2,436
     - 796
   * - SRAM read path (testable only with the held inputs and the SRAMs free)
     - 1,425
     - 829
   * - Redundant (proven untestable with everything free)
     - 779
     - 684
   * - Aborted (not decided within the SAT budget)
     - 673
     - 471
   * - Not detected (any other)
     - 502
     - 384
   * - All
     - 318,064
     - 257,950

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
     - 98.02%
     - 98.79%
   * - Fault coverage
     - 81.55%
     - 80.95%

Our target is a test coverage of at least 85% on the uncollapsed count,
spares excluded (``make atpg-transition-target``). Counted against the
coverage instead, the held and no-launch classes would give 85.08%
(257,169 of 302,255). The masks cost 161 faults (masked class), 0.06% of
the test coverage.

The held class holds the scan data pins (9,320 faults), which only a
capture with ``scan_en`` high would use, gated clock pins (1,413), reset
pins (692) and 11,724 faults of logic whose launch or capture needs a held
input to change. The no-launch class holds the scan enable pins (9,824),
which the set-up keeps at 0, free-running clock pins (400), reset pins
(750) and 5,766 other faults: the ``scan_en`` buffer tree, and logic
whose registers one functional clock cannot move the needed way.

At-speed pattern count and tester time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

3,596 patterns. At 25 MHz, each pattern shifts 590 cycles, overlapped
with the previous unload, and takes three tester cycles between the load
and the unload: (3,596 + 1) x 590 + 3,596 x 3 = 2,133,018 cycles, or
85.32 ms.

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
