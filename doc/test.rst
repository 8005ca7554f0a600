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
