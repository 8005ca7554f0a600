Integration notes
=================

These notes are for the board and the system around Nacre-BDE. The pin
behaviour is specified in ``interface.rst``. The chip has two speed grades,
the first at 117.5 MHz for a 20 MHz readout and grade 135 at 135 MHz for a
24 MHz readout. The notes hold for both unless a grade is named.

Board
-----

* ``test_mode`` and ``scan_en`` must be tied low. With ``test_mode`` high the
  chip is in scan test: ``vin_data[7:0]`` become scan inputs and
  ``vout_data[7:0]`` scan outputs, and the pixel and SPI logic run on
  ``clk``. The scan patterns, their set-up and the tester's memory BIST
  procedure are in ``test.rst``; the board only needs the two pins
  reachable by the tester.
* ``vin_pclk`` must run whenever ``rst_n`` is released, because the input's
  reset is released in step with it.
* Every output drives up to 10 pF through a 16 mA pad.
* ``stat_irq`` is a level. Clear it by writing 1 to the ``STATUS`` bits that
  are set, or by clearing their enables.
* ``spi_miso`` is always driven. It is low outside the data bits of a read.

Die and pads
------------

The die is 2,391 x 2,391 um with 68 pads, 17 a side at a 104 um pitch,
listed with their positions in ``pad_list.rst`` (generated from the final
layout). Video input is on the west edge, video output on the east, SPI and
test on the north, and clock, reset and ``stat_irq`` on the south. The
core supply (``VDD``/``VSS``, 1.2 V) has five pairs of pads, two on the
north, two on the south and one on the east; the I/O ring (``IOVDD``/
``IOVSS``, 3.3 V) has the other 20 supply pads. The southwest corner of the
core, 334.08 x 336.42 um from (360, 362.88) um, is held for the temperature
sensor and has no cells and no routing below TopMetal1.

At the first grade's peak load the chip draws an estimated 64.3 mW at the
fast corner, the corner of highest power, with a static drop of 0.38% on
``VDD`` (``ir_report.rst``, release-build-5). At the
typical corner the same load draws about 51.7 mW, and in vertical blanking
about 6.8 mW. At grade 135 the workload's pixel rate is 20% higher and
the chip draws 76.3 mW with a drop of 0.45% on ``VDD``; a real 60 Hz
readout at the minimum line spacing draws somewhat more
(``plan.rst``, Speed grade 135). The views
and checks that integration receives are described in ``handoff.rst``.

The layout carries 24 islands of spare cells for fixes in metal alone,
named ``spare_<island>_<cell>`` in the final netlist and the hand-off's
netlists. Each holds two NAND2, two NOR2, two inverters, a MUX2, a 1x and a
4x buffer and two scan flops (``sg13g2_sdfrbpq_1``), with inputs on the
island's tie cells and outputs open. Their positions are in the layout
flow's ``reports/3_spares.rpt``.

Start-up
--------

1. Hold ``rst_n`` low for at least 200 ns with ``clk`` and ``vin_pclk``
   running, then release it.
2. Keep ``spi_cs_n`` high while ``rst_n`` rises. A frame already under way
   at that moment is ignored, and the frames after it are taken as
   ``interface.rst``, section Resets, gives.
3. Optionally run memory BIST: write ``BIST_CTRL.START``, poll ``BIST_CTRL``
   until ``DONE``, and read ``PASS`` and ``BIST_FAIL``.
4. Write the range and spatial tables and the tone and detail settings.
5. Start the video. The first frame is mapped linearly, and each later frame
   uses the curve built from the frame before it.

Video timing
------------

The readout IC must keep the frame limits of the specification at both
grades: line starts at least ``W`` + 16 pixel clocks apart, ``vin_fval``
falling within 16 pixel clocks of the last line, and at least 150 us of
vertical blanking. At the first grade, 640x512 at 50 Hz with a 20 MHz pixel
clock, the lines are 38.4 us apart and the blanking is about 340 us, so the
limits hold with margin. At grade 135, 640x512 at 60 Hz with a 24 MHz pixel
clock, the lines can be as close as the minimum spacing, 656 pixel clocks
(27.33 us), which the grade's core clock is chosen to serve. The blanking is
then about 2.7 ms.

The 150 us minimum is tight for one frame shape. Behind a last line of one
pixel at full width, the chip completes that line, flushes the last four
rows and builds the tone curve before it can take the next frame start. That
work takes a fixed number of core cycles, about 17,620, while the minimum
blanking is fixed in time. The margin is therefore counted in core cycles
and grows with the core clock:

.. list-table::
   :header-rows: 1

   * - Grade
     - 150 us in core cycles
     - Margin at exactly 150 us
     - Share of the blanking
     - Run
   * - First, 117.5 MHz
     - 17,625
     - 14 core cycles
     - 0.08%
     - bench case ``short_last_line``, RTL probe build, release 1.3
       (bench-cases-2)
   * - 135, 135 MHz
     - 20,250
     - 2,636 core cycles
     - 13%
     - RTL probe build (bench-cases-135)

At the first grade ``clk`` must not run more than 0.08% below 117.5 MHz when
the readout IC uses the minimum. The case fails with ``STATUS.DROP`` at a
core period of 8.6 ns (release 1.3). At grade 135 the blanking is not what
limits the clock, because a 24 MHz readout needs at least 120 MHz for its
lines, and at 120 MHz 150 us still holds 18,000 core cycles. With the usual
blanking of several hundred microseconds the margin is large at either
grade.

The bench case ``short_last_line`` brackets the margin at each grade: it
doubles its step into the blanking until a frame is dropped and then
halves it. At the first grade a frame is kept 2 pixel clocks inside the
minimum and dropped at 3; at grade 135 it is kept at 468 and dropped at 469
pixel clocks (2,632.7 and 2,638.3 core cycles), around the probe build's
2,636 (run tb-probes-135-2 in ``runs/runs.csv``).

The encoder samples ``vout_*`` on the rising edge of ``vout_clk``. The output
carries a pixel in at most one ``vout_clk`` period in four core cycles, and in
practice one period in about 1.2 (the engine makes a pixel every five core
cycles), so ``vout_de`` marks the valid periods. At both grades the outputs
are valid at least 15 ns before that edge into 10 pF, with ``vout_clk`` at
34.04 ns at the first grade and 29.628 ns at grade 135.

Speed grade 135
---------------

Both grades are the same layout, signed off once at each grade's clocks.
The board, pads, supplies and start-up are the same, and only the clock
frequencies change (``interface.rst``, Speed grades). What differs for
integration:

* The grade is signed off by ``signoff/nacre135.toml``, whose limits are in
  ``signoff/nacre135.limits.toml``. ``make signoff`` runs both
  configurations on one build.
* The grade's mode constraints are in ``constraints/grade135/`` (``func``,
  ``scan``, ``bist`` and ``atspeed``, with the clocks and bounds in
  ``mission.sdc``). They repeat the first grade's exceptions with the
  grade's clocks. The hand-off carries them as
  ``nacre_top.grade135.<mode>.sdc`` beside the first grade's files.
* The port budgets in nanoseconds are the first grade's, and ``rst_n``,
  ``stat_irq`` and the clock crossings are bounded by 7.4 ns instead of
  8.5 ns.
* The bench runs at the grade's clocks with ``make bench GRADE=135`` and
  ``make bench-cases GRADE=135``, which take them from ``design135.json``.
  The overflow run sets its row gap from the clocks, so its frame start
  meets the one cycle in which a buffer overflow ends at both grades.
* Memory BIST takes about 0.39 ms instead of 0.44 ms. The tester applies the
  at-speed launch and capture pulses 7.407 ns apart and loads the chains at
  25 MHz as before (``test.rst``).

Errors
------

* ``STATUS.PAR`` with ``PAR_FLAGS`` names the line buffer that returned a
  word with a parity error. The pixels pass on unchanged. A persistent error
  in one buffer points to an SRAM fault, which BIST can confirm.
* ``STATUS.OVFL`` means the input broke the line spacing limit. That frame
  ends with the line in which the buffer filled, completed as a short line
  from the pixels taken. The chip resumes at the first frame that starts
  after it has finished this one, which can be the frame after next.
* ``STATUS.DROP`` means a frame started before the previous one was
  finished, because the vertical blanking was too short or the frame before
  it broke a limit. That frame is not output.

Revisions
---------

Release 1.5 is metal revision B, and the main line after it is the start
of revision C, which keeps revision B's function on a new layout. Software
that must run on every revision reads ``REV`` (0x10) after reset: 0x00 on
revision A, 0x01 on revision B and 0x10 on revision C, with a metal fix
setting the next bit of the low four (``doc/interface.rst``, Revisions).
Only revisions B and C have ``OUT_CTRL`` (0x11); a write to it on revision A
is ignored, like any write to an unlisted address, and the video stays
white-hot.
Black-hot video is selected by writing ``OUT_CTRL.POLARITY`` between frames,
after ``STATUS.FRAME`` and before the next frame starts, so that no frame
is split (``doc/interface.rst``, Write window between frames). Pins, pads
and port timing are those of release 1.4 at both grades.
