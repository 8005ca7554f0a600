Specification points measured on the main line's RTL
======================================================

A reading of the main line's RTL against ``doc/interface.rst``,
``doc/integration.rst`` and ``doc/handoff.rst`` found no fault of the design,
but one promise that the chip does not keep, a stale ``REV`` row and ten
behaviours that the documents left to the reader. We read the RTL for each
point and measured the ones that need a figure in two probe benches, then
wrote each point once into the specification (design review rows SP-1 to
SP-11).

Probes
------

Both probes ran the RTL of the main line (``rtl/`` unchanged since 68448b3)
in Verilator with the bench's build flags and the kit's cell, pad and SRAM
models, at the first grade (``clk`` 8.51 ns, ``vin_pclk`` 50 ns) and grade
135 (7.407 ns, 41.667 ns), with the SPI port at 100 ns as in the bench.
Everything was observed at the pins (``vin_*``, ``vout_*``, registers over
SPI). Internal signals were read only to explain what the pins showed.

* spec-probe-a: a copy of the bench with four added tests (recovery after a
  frame that broke the line spacing, latency at a 10 MHz pixel clock, the
  input reset in the first line, the line an overflow completes). 46 runs,
  each ending in BENCH PASS. The copy still passed the bench's smoke,
  overflow, resets and flush_latency runs.
* spec-probe-b: a small bench around ``nacre_top`` that takes the reference
  model from ``tb/nacre_tb_pkg.sv`` (start of ``vout_clk``, the first frame
  taken after each reset, ``STATUS.FRAME`` timing, register writes to
  effect). 40 runs, each ending in BENCH PASS. In the write runs no pixel
  outside a write's window differed from the model.

The probe benches were scratch work and are not in the repository. Neither
was run in the simulator the flow names, at gate level or with synchronizer
metastability, and the 10 MHz latency was measured at the first grade only.

Results
-------

.. list-table::
   :header-rows: 1

   * - Point
     - First grade
     - Grade 135
   * - Frame of ``W`` = 640 whose row ``H`` - 2 has one pixel and whose row
       ``H`` - 1 starts 2 pixel clocks later, then a 32 x 16 frame after 150 us
     - second frame dropped, ``STATUS`` 0x16 (20-pixel last row) or 0x14
       (8 pixels)
     - the same
   * - Shortest blanking that keeps the second frame, 20 / 8 pixel last row
     - 176.20 / 176.80 us
     - 153.42 / 153.92 us
   * - Worst latency of ``(x, y)`` after ``(x, y + 4)``, 640 x 16 at the
       minimum spacing, ``vin_pclk`` 50 ns / 100 ns
     - 62.38 / 91.75 cycles
     - not run
   * - Input reset after ``k`` pixels of the first line (k = 12, 100, 639)
     - one line of ``k`` - 1 or ``k`` pixels, ``FRAME_SIZE`` the same,
       ``STATUS`` 0x10
     - the same
   * - Input reset before the first pixel
     - nothing sent, ``STATUS`` 0x00
     - the same
   * - Overflow in a row with pixels taken / at the row's first pixel
     - frame ends with that row, padded / with the row before
     - the same
   * - ``rst_n`` rise to the first rise of ``vout_clk`` (30 release phases)
     - 3.00 to 4.00 cycles (fourth ``clk`` edge)
     - 3.00 to 4.00 cycles
   * - Latest ``vin_fval`` rise that loses the frame / earliest that keeps
       it, after the end of the reset (``CORE_RST``, ``INPUT_RST``, BIST)
     - 2.00 / 2.05 pixel clocks
     - 2.00 / 2.05 pixel clocks
   * - The same after ``rst_n`` rises (two ``clk`` phases)
     - 2.40 to 2.45 / 2.45 to 2.50
     - 2.45 to 2.50 / 2.50 to 2.55
   * - Status bit set by a lost frame
     - none
     - none
   * - Outputs change for a frame's last pixel, ``STATUS.FRAME`` set,
       ``stat_irq`` rises, encoder captures
     - cycle 0, 1, 2, 3
     - the same
   * - Latest pixel with an old setting after bit 23 of a write to
       ``RANGE``, ``SPATIAL``, ``RANGE_SHIFT``, ``GAIN``, ``CORE`` or
       ``CLIP`` (1,233 / 1,014 writes)
     - 28.73 cycles (``RANGE_SHIFT``)
     - 28.71 cycles
   * - Latest pixel in the old polarity after bit 23 of a ``POLARITY`` write
       (560 / 478 writes)
     - 6.97 cycles
     - 6.97 cycles

The writes fell at random times, at input line ends and in the last four
rows, on frames 16 to 80 pixels wide. The worst delays were in mid-line. At
line ends they reached 28.00 / 26.89 cycles and in the last four rows 27.08
/ 27.96 cycles.

From the RTL
------------

* The second frame is lost because the chip still completes row ``H`` - 2
  and row ``H`` - 1 to 640 pixels each, then computes the last four rows and
  builds the curve. With the 20-pixel row it starts the last four rows 53.6
  us after ``vin_fval`` falls and can take a frame again after 176.3 us
  (about 20,700 core cycles, where 150 us holds 17,626) at the first grade,
  and after 46.7 and 153.5 us at grade 135. With the 8-pixel row no
  overflow happens, so ``STATUS.DROP`` alone is set.
* A write is taken at the ``spi_sclk`` edge of bit 23, crosses into ``clk``
  through a two-flop synchronizer and loads the register at the fourth
  ``clk`` edge, 3 to 4 cycles later (measured on every write). A pixel's
  engine slot, in which the lanes read ``RANGE_SHIFT`` and the range
  weights, is 23 to 26 cycles before its capture, and the output register
  that applies ``POLARITY`` loads every fourth cycle, 3 cycles before the
  capture. A late synchronizer adds one cycle. The bounds of 40 and 12 core
  cycles in ``interface.rst`` leave 9 and 4 cycles above these for pads and
  gate delays.
* ``vout_clk`` is the upper bit of a counter released by the system
  synchronizer, so it first rises at the fourth ``clk`` edge after ``rst_n``
  rises, or the fifth when the synchronizer is late.
* The input side's reset is released at the second ``vin_pclk`` edge after
  the core side's, and both frame-valid registers reset high, so
  ``vin_fval`` must be low at the third edge. After ``rst_n`` the core side
  is released at the third ``clk`` edge. The 5 pixel clocks in
  ``interface.rst`` allow one more edge for a late synchronizer at both
  grades.
* Row ``y`` is written to line buffer ``row[2:0]``, and ``row`` is loaded
  with 0 when a frame is accepted. ``PAR_INJECT`` inverts the parity bits of
  the word register of the video path, and BIST writes through the SRAMs'
  own BIST data port.
