Nacre-BDE interface specification
=================================

Nacre-BDE takes 14-bit video from a microbolometer readout IC, splits each
pixel into a base (a bilateral filter over a 9x9 window) and a detail (pixel
minus base), maps the base to 8 bits through a histogram-equalized tone curve,
adds back the conditioned detail and sends 8-bit video to the encoder. This
document specifies what is seen at the pins and in the registers. It is the
reference for the testbench and the Python model in ``model/``. The RTL that
implements it is frozen: a later change needs a reason from a report, a
review or a failing test. Release 1.4 changed one unit for the 135 MHz grade
(each set of three lanes selects its taps with its own copy of the slot
phase), with no change seen at the ports, and its layout was redone from
synthesis. Release 1.5 is metal revision B, a change in metal alone on
release 1.4's layout. The main line after it carries revision B's function
in its sources and is the starting point of revision C, a new layout on all
layers (see Revisions).

The chip has two speed grades, which differ only in their clocks (see Speed
grades). Throughout, a *core cycle* is one period of ``clk``, 8.51 ns at the
first grade's 117.5 MHz and 7.407 ns at grade 135's 135 MHz,
*C* is the number of window columns evaluated per cycle (``COLUMNS``, 2 in
this implementation) and *S* is the number of core cycles the engine spends on
one pixel, ceil(9/C) = 5 cycles.

Pins
----

All signal pins are 3.3 V pads. Inputs are sampled on rising clock edges.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     - 
     - core clock, 117.5 MHz at the first grade and 135 MHz at grade 135
       (25 MHz in scan mode)
   * - ``rst_n``
     - in
     - async
     - chip reset, active low
   * - ``stat_irq``
     - out
     - async
     - interrupt, high while any enabled status bit is set
   * - ``vin_pclk``
     - in
     - 
     - pixel clock forwarded by the readout IC, 20 MHz at the first grade and
       24 MHz at grade 135, free running
   * - ``vin_lval``
     - in
     - ``vin_pclk``
     - line valid
   * - ``vin_fval``
     - in
     - ``vin_pclk``
     - frame valid
   * - ``vin_data[13:0]``
     - in
     - ``vin_pclk``
     - pixel; scan inputs 7:0 in scan mode
   * - ``vout_clk``
     - out
     - 
     - output clock, ``clk``/4, 50% duty
   * - ``vout_de``
     - out
     - ``vout_clk``
     - pixel valid
   * - ``vout_lval``
     - out
     - ``vout_clk``
     - line valid
   * - ``vout_fval``
     - out
     - ``vout_clk``
     - frame valid
   * - ``vout_data[7:0]``
     - out
     - ``vout_clk``
     - output pixel; scan outputs in scan mode
   * - ``spi_sclk``
     - in
     - 
     - SPI clock, at most 10 MHz, runs only while ``spi_cs_n`` is low
   * - ``spi_cs_n``
     - in
     - ``spi_sclk``
     - SPI chip select, active low
   * - ``spi_mosi``
     - in
     - ``spi_sclk``
     - SPI data in
   * - ``spi_miso``
     - out
     - ``spi_sclk``
     - SPI data out
   * - ``scan_en``
     - in
     - 
     - scan shift enable, held low in functional use
   * - ``test_mode``
     - in
     - 
     - scan test mode, held low in functional use

``test_mode`` and ``scan_en`` must be tied low on the board. Their behaviour
is given in the integration notes.

Video input
-----------

The readout IC launches ``vin_lval``, ``vin_fval`` and ``vin_data`` from the
rising edge of ``vin_pclk``, and the chip samples them on the next rising
edge. A pixel is taken at every rising edge where ``vin_fval`` and
``vin_lval`` are both high.

* A frame starts when ``vin_fval`` is sampled high after having been sampled
  low. A frame ends when ``vin_fval`` is sampled low.
* A line is the run of pixels while ``vin_lval`` is high. Its pixel at
  position ``x`` (from 0) is column ``x``. Its row ``y`` counts the lines of
  the frame from 0.
* The first line of a frame sets the frame width ``W``.

Frame limits, which the readout IC must keep:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Min
     - Max
   * - width ``W`` (pixels in the first line)
     - 16
     - 640
   * - lines ``H``
     - 16
     - 512
   * - ``vin_fval`` high to first ``vin_lval`` high
     - 2 ``vin_pclk`` cycles
     - 
   * - ``vin_lval`` low between lines
     - 2 ``vin_pclk`` cycles
     - 
   * - line start to next line start
     - ``W`` + 16 ``vin_pclk`` cycles
     - 
   * - last ``vin_lval`` fall to ``vin_fval`` fall
     - 1 ``vin_pclk`` cycle
     - 16 ``vin_pclk`` cycles
   * - ``vin_fval`` fall to next ``vin_fval`` rise (vertical blanking)
     - 150 us
     - 

The first grade's peak load is 640x512 at 50 Hz, with 640 pixels at 20 MHz
in a 38.4 us line and about 340 us of vertical blanking. Grade 135's is
given under Speed grades.

Lines that differ from the first:

* A line shorter than ``W`` is completed by repeating its last pixel up to
  width ``W``. The output has ``W`` pixels in every line.
* Pixels beyond ``W`` in a line are dropped, and ``STATUS.SIZE`` is set.
* Lines beyond the 512th are dropped, and ``STATUS.SIZE`` is set.
* A first line longer than 640 pixels sets ``W`` = 640 and ``STATUS.SIZE``.

When the chip cannot keep up with the input, because a limit above was broken,
its input buffer overflows. The usual case is a line that starts sooner than
the minimum spacing after a short line, whose completion keeps the chip busy
for the rest of the row. The frame then ends with the line in which the
buffer filled, completed as a short line from the pixels taken, as if
``vin_fval`` had fallen. A line of which no pixel was taken is not sent.
``STATUS.OVFL`` is set, and input is dropped until the next frame start. A
frame that starts while the chip is still finishing the previous one
(vertical blanking below the minimum, or a frame before it that broke a
limit) is dropped whole, and ``STATUS.DROP`` is set.

The input buffer holds 16 entries, each a pixel or a marker for a line end, a
frame start or a frame end, and it overflows when it is full at any of them.
So a buffer that is full when ``vin_fval`` falls sets ``STATUS.OVFL`` although
every pixel was taken, and the frame comes out whole. The same holds for a
buffer that is full at the end of the frame's last line. The frame end that an
overflow writes must itself wait until the buffer has room again, which can
take as long as completing a short line. A frame start that comes while the
buffer is full, or while such a frame end is waiting, is lost with its whole
frame. ``STATUS.OVFL`` is then set and ``STATUS.DROP`` is not. This needs
``vin_fval`` low for far less than the minimum vertical blanking, such as a
single ``vin_pclk`` cycle after a frame whose last entries filled the buffer.

Processing
----------

Every output pixel is computed from the frame as received, with the border
pixels replicated. For a frame of ``W`` x ``H``, let ``P(x, y)`` be the pixel at
column ``x`` and row ``y`` after short lines are completed, and let
``Q(x, y) = P(clip(x, 0, W-1), clip(y, 0, H-1))``. All arithmetic below is on
unsigned integers unless stated, and every division rounds down.

Bilateral filter
~~~~~~~~~~~~~~~~

For the output pixel at ``(x, y)`` the center is ``c = P(x, y)``. For each of
the 81 taps ``dx, dy`` in -4..4:

* ``q = Q(x + dx, y + dy)``
* ``d = |q - c|``
* ``i = min(31, d >> RANGE_SHIFT)``, the range index
* ``k = max(|dx|, |dy|)``, the distance class, 0 to 4
* ``w = RANGE[i] >> SPATIAL[k]``, an 8-bit weight

Then ``PS`` = sum of ``w * q`` over the taps (at most 29 bits), ``WS`` = sum of
``w`` (at most 15 bits), and the base is::

    base = c            if WS = 0
    base = PS / WS      otherwise

The base is at most 16383, since it is a weighted mean of 14-bit pixels.

Tone curve
~~~~~~~~~~

Every output pixel of a frame adds one to the histogram bin ``base >> 5``
(512 bins). At the end of the frame, after its last output pixel, the chip
builds the curve for the next frame:

* ``h[n] = min(count[n], PLATEAU)`` for n = 0..511
* ``T`` = sum of ``h[n]``
* ``s`` = the smallest shift with ``(T >> s) <= 32767``, and ``D = T >> s``
* ``cum[n]`` = sum of ``h[m]`` for m < n, for n = 0..512
* ``e[n] = ((cum[n] >> s) * 4095) / D``, a 12-bit curve with ``e[0] = 0`` and
  ``e[512] = 4095``

The histogram is then cleared. If ``T`` is 0 (``PLATEAU`` = 0), the curve is
left as it was.

The mapped base is, with ``n = base >> 5`` and ``f = base & 31``::

    tone = (e[n] + (((e[n+1] - e[n]) * f) >> 5)) >> 4     once a curve exists
    tone = base >> 6                                       otherwise

No curve exists after ``rst_n``, a core reset or a memory BIST run, so the
first frame after any of them is mapped linearly.

Detail
~~~~~~

With ``d = c - base`` as a signed number, ``CORE``, ``GAIN`` and ``CLIP`` from
the registers, and ``>>>`` an arithmetic shift (rounding toward minus
infinity)::

    dc  = 0                       if |d| <= CORE
    dc  = d - CORE                if d > CORE
    dc  = d + CORE                if d < -CORE
    g   = (dc * GAIN) >>> 4
    gc  = min(CLIP, max(-CLIP, g))
    out = min(255, max(0, tone + gc))

Video output
------------

``vout_clk`` is ``clk`` divided by four: high for two core cycles and low for
two. The outputs change one core cycle after each rising edge of ``vout_clk``
and hold for the rest of its period, so the encoder captures them on the
next rising edge of ``vout_clk`` with about 25 ns of setup at the first
grade and 22 ns at grade 135. ``vout_clk`` first rises 3 to 5 core cycles
after ``rst_n`` rises, and only ``rst_n`` stops it.

* ``vout_de`` is high in each ``vout_clk`` period that carries a pixel, and
  ``vout_data`` is then that pixel. ``vout_data`` is 0 while ``vout_de`` is
  low.
* With ``OUT_CTRL.POLARITY`` at 1 (black-hot) every pixel leaves as
  ``255 - out``, its bitwise complement, in place of ``out`` (see Detail).
  ``vout_data`` stays 0 while ``vout_de`` is low, and ``vout_de``,
  ``vout_lval``, ``vout_fval``, the latency and the rate are the same at
  either polarity.
* ``vout_lval`` rises with the first pixel of a line and falls in the period
  after its last pixel. Inside a line it stays high, and periods without a
  pixel have ``vout_de`` low. It stays low for at least one period between
  lines.
* ``vout_fval`` rises with the first pixel of a frame and falls with the
  ``vout_lval`` fall after its last line.
* Lines and pixels leave in raster order. Each frame gives exactly ``W`` x ``H``
  output pixels, rows ``H - 4`` to ``H - 1`` included, which the chip computes
  after the input frame has ended.

Latency and rate
~~~~~~~~~~~~~~~~

A pixel ``(x, y)`` leaves within 80 core cycles of the arrival of pixel
``(x, y + 4)``, with ``vin_pclk`` at the grade's rate. Arrival is the rising
edge of ``vin_pclk`` that samples the pixel, and leaving is the rising edge
of ``vout_clk`` at which the encoder captures it. For the last four rows,
whose ``(x, y + 4)`` lies beyond the frame, the arrival is that of
``(x, H - 1)`` plus ``y + 5 - H`` line periods, where the line period is the
time between the last two line starts.

At the engine's rate of one pixel every ``S`` core cycles the chip produces
23.5 Mpixel/s at the first grade, so it keeps up with the 20 MHz input and
every output line follows its input line. A line's output rate, its ``W``
pixels over the time from its first to its last output pixel, is at least
19.9 Mpixel/s at the first grade's peak load. Grade 135's figures are
under Speed grades.

Speed grades
------------

The first grade serves a 20 MHz readout (640x512 at 50 Hz), and grade 135
runs the same chip faster for a 24 MHz readout (640x512 at 60 Hz). Both
grades have the same function, pads and die, and one layout is signed off
at each grade's clocks. Everything in this document holds at both grades
unless a figure is given for each, and counts in core cycles are the same at
both.

.. list-table::
   :header-rows: 1

   * - Clock
     - First grade
     - Setup uncertainty
     - Grade 135
     - Setup uncertainty
   * - ``clk`` in functional use, BIST and at-speed test
     - 117.5 MHz (8.51 ns)
     - 0.256 ns
     - 135 MHz (7.407 ns)
     - 0.222 ns
   * - ``clk`` in scan shift
     - 25 MHz (40 ns)
     - 1.2 ns
     - 25 MHz (40 ns)
     - 1.2 ns
   * - ``vin_pclk``
     - 20 MHz (50 ns)
     - 1.5 ns
     - 24 MHz (41.667 ns)
     - 1.25 ns
   * - ``vout_clk`` (``clk``/4)
     - 34.04 ns
     - 1.022 ns
     - 29.628 ns
     - 0.889 ns
   * - ``spi_sclk``
     - at most 10 MHz (100 ns)
     - 3.0 ns
     - at most 10 MHz (100 ns)
     - 3.0 ns

Hold uncertainty is 50 ps on every clock. A 24 MHz readout must not be used
with the first grade's core clock. At five core cycles a pixel it needs at
least 120 MHz, and the engine makes 23.5 Mpixel/s at 117.5 MHz.

Speed grade 135
~~~~~~~~~~~~~~~

The frame limits of the video input hold at grade 135 in the same units.
The line spacing and the ``vin_fval`` fall are counted in ``vin_pclk``
cycles, so they are shorter in time than at the first grade. The vertical
blanking is at least 150 us, which is 3,600 ``vin_pclk`` cycles at 24 MHz
and 20,250 core cycles at 135 MHz.

The grade's peak load is 640x512 at 60 Hz. At the minimum spacing the line
starts are 656 pixel clocks (27.33 us) apart, the 512 lines take 14.0 ms,
and about 2.7 ms of the 16.67 ms frame is vertical blanking.

Within a line the engine makes 27 Mpixel/s at 135 MHz, so it keeps up with
the 24 MHz input. The latency limit stays at 80 core cycles, which is 593 ns
at 135 MHz against 681 ns at 117.5 MHz. The limits and the bench's figures
at each grade are:

.. list-table::
   :header-rows: 1

   * - Quantity
     - First grade
     - Grade 135
   * - Line output rate at the peak load, limit
     - at least 19.9 Mpixel/s
     - at least 23.9 Mpixel/s
   * - Line output rate, bench workload
     - 20.044 Mpixel/s (release-build-4)
     - 24.052 Mpixel/s (bench-135, RTL)
   * - Latency, limit
     - 80 core cycles
     - 80 core cycles
   * - Latency, bench workload
     - 63 cycles (release-build-4)
     - 62 cycles (bench-135, RTL)
   * - Latency of pixel (0, ``H`` - 4) at the minimum line spacing,
       ``W`` = 640
     - 49.80 cycles (bench-cases-2)
     - 50.88 cycles (bench-cases-135)

The port budgets in nanoseconds are the same at both grades:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - Against
   * - ``vin_data``, ``vin_lval``, ``vin_fval``
     - valid at most 20 ns after the launching rising edge
     - ``vin_pclk``
   * - ``vout_data``, ``vout_de``, ``vout_lval``, ``vout_fval``
     - valid at least 15 ns before the capturing rising edge, into 10 pF
     - ``vout_clk``
   * - ``spi_cs_n``, ``spi_mosi``
     - valid at most 45 ns after the rising edge before the sampling one
     - ``spi_sclk``
   * - ``spi_miso``
     - valid at least 50 ns before the capturing rising edge
     - ``spi_sclk``

The output registers load one core cycle after ``vout_clk`` rises, so the
video outputs have three core periods to reach the encoder. After the
encoder's 15 ns and the clock uncertainty, the chip's register, wire and pad
are left 3 x 7.407 - 15 - 0.889 = 6.33 ns at grade 135, against 9.51 ns at
the first grade.

Other figures that change with the core clock:

.. list-table::
   :header-rows: 1

   * - Quantity
     - First grade
     - Grade 135
   * - Memory BIST run, about 52,000 core cycles
     - 0.44 ms
     - 0.39 ms
   * - At-speed test, launch to capture pulse
     - 8.51 ns
     - 7.407 ns
   * - Delay bound on ``rst_n``, ``stat_irq`` and the clock crossings
     - 8.5 ns
     - 7.4 ns

In at-speed test the chains still load at 25 MHz, and only the launch and
capture pulses follow the grade (``test.rst``).

SPI register port
-----------------

The port is an SPI slave in mode 0 (``spi_sclk`` low while idle). Data is
most significant bit first. ``spi_mosi`` is sampled on rising edges of
``spi_sclk``. ``spi_miso`` changes just after rising edges, and the master
samples it on the next rising edge. Bit ``k`` of a frame is the one at the
``k``-th rising edge after ``spi_cs_n`` falls, counting from 0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Write frame
     - Read frame
   * - 0
     - 0
     - 1
   * - 1 to 7
     - address A[6:0]
     - address A[6:0]
   * - 8 to 15
     - data D[15:8]
     - turnaround, ``spi_mosi`` ignored
   * - 16 to 23
     - data D[7:0]
     - ``spi_miso`` carries D[15:8], sampled at edges 16 to 23
   * - 24 to 31
     - ignored
     - ``spi_miso`` carries D[7:0], sampled at edges 24 to 31

A write takes effect when bit 23 has been received. A write frame that ends
before bit 23 changes nothing. Bits after the last ones above are ignored.
``spi_miso`` is low whenever it carries no data bit. The turnaround bits give
the read request time to cross into the core clock and the data time to come
back; the register is read 3 to 5 core cycles after bit 7.

Timing the master must keep: ``spi_sclk`` period at least 100 ns with high and
low times at least 40 ns, ``spi_cs_n`` fall to the first rising edge at least
50 ns, the last rising edge to ``spi_cs_n`` rise at least 50 ns, and
``spi_cs_n`` high for at least 200 ns between frames.

Registers
---------

Registers are 16 bits. Unlisted addresses read 0 and ignore writes. Bits not
listed read 0. RW registers read back what was written. W1C bits are cleared
by writing 1. W1P bits start an action when written 1.

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Type
     - Reset
     - Bits
   * - 0x00
     - ``ID``
     - RO
     - 0x4E42
     - chip identifier
   * - 0x01
     - ``CTRL``
     - W1P
     - 0
     - 0 ``CORE_RST``, 1 ``INPUT_RST``; each reads 1 while its reset runs
   * - 0x02
     - ``STATUS``
     - W1C
     - 0
     - 0 ``PAR``, 1 ``OVFL``, 2 ``DROP``, 3 ``SIZE``, 4 ``FRAME``, 5 ``BIST``
   * - 0x03
     - ``IRQ_EN``
     - RW
     - 0
     - enables for the ``STATUS`` bits, same positions
   * - 0x04
     - ``RANGE_SHIFT``
     - RW
     - 4
     - 3:0 range quantization shift
   * - 0x05
     - ``PLATEAU``
     - RW
     - 2048
     - 15:0 histogram clip level
   * - 0x06
     - ``GAIN``
     - RW
     - 32
     - 7:0 detail gain in sixteenths
   * - 0x07
     - ``CORE``
     - RW
     - 4
     - 7:0 detail coring threshold
   * - 0x08
     - ``CLIP``
     - RW
     - 48
     - 6:0 detail clip level
   * - 0x09
     - ``PAR_FLAGS``
     - W1C
     - 0
     - 7:0 parity error seen in line buffer 0 to 7
   * - 0x0A
     - ``PAR_COUNT``
     - RO
     - 0
     - 15:0 failed parity checks, saturating; any write clears it
   * - 0x0B
     - ``PAR_INJECT``
     - RW
     - 0
     - 3 enable, 2:0 line buffer whose written parity bits are inverted
   * - 0x0C
     - ``BIST_CTRL``
     - W1P
     - 0
     - write: 0 ``START``. read: 0 ``BUSY``, 1 ``DONE``, 2 ``PASS``
   * - 0x0D
     - ``BIST_FAIL``
     - RO
     - 0
     - 9:0 memory failed: 0 to 7 line buffers, 8 histogram, 9 curve
   * - 0x0E
     - ``FRAME_COUNT``
     - RO
     - 0
     - 15:0 output frames completed, wrapping
   * - 0x0F
     - ``FRAME_SIZE``
     - RO
     - 0
     - 9:0 width ``W`` of the last frame whose first line has ended
   * - 0x10
     - ``REV``
     - RO
     - 0x10
     - 7:4 base revision, 3:0 metal fix code (see Revisions)
   * - 0x11
     - ``OUT_CTRL``
     - RW
     - 0
     - 0 ``POLARITY`` (0 white-hot, 1 black-hot)
   * - 0x20 to 0x3F
     - ``RANGE[0..31]``
     - RW
     - 255 - 8n
     - 7:0 range weight for index n
   * - 0x40 to 0x44
     - ``SPATIAL[0..4]``
     - RW
     - 0, 0, 1, 1, 2
     - 2:0 spatial shift for distance class n

Status bits are set by events in the core clock domain and stay set until
cleared. ``stat_irq`` is high while ``STATUS & IRQ_EN`` is not zero, from a
register in the core clock domain.

* ``PAR``: a line buffer word failed its parity check.
* ``OVFL``: the input buffer overflowed.
* ``DROP``: a frame was dropped because it started too early.
* ``SIZE``: a line or frame exceeded the limits.
* ``FRAME``: the last pixel of a frame is on the video outputs. The bit is
  set one core cycle after the outputs change, before the encoder captures
  the pixel.
* ``BIST``: a memory BIST run finished.

``BIST_CTRL.DONE`` and ``PASS`` are cleared when a run starts. ``PASS`` is set
at the end of a run in which ``BIST_FAIL`` stayed 0.

``FRAME_SIZE`` takes a frame's width when the chip has taken the frame's first
line, shortly after ``vin_lval`` falls, and not when the frame starts. While
the first line comes in, it still reads the previous frame's width. A core
reset does not change it.

Requests that meet
~~~~~~~~~~~~~~~~~~

* A write to ``RANGE``, ``SPATIAL``, ``RANGE_SHIFT``, ``GAIN``, ``CORE`` or
  ``CLIP`` during active video takes effect within a few pixels. Every pixel
  that leaves 40 core cycles or more after bit 23 of the write uses the new
  values. A pixel that leaves earlier may use the old values, the new ones
  or a mix of both, so the order is free.
  A write made after the last pixel of an output frame (``STATUS.FRAME``)
  and before the next frame's first line takes effect from that frame's
  first pixel. The last four rows of a frame are computed after
  ``vin_fval`` falls, so a write made in the first part of the vertical
  blanking can still change them.
* A ``PLATEAU`` write is used by the next curve build that starts after it.
* A status event in the same cycle as a W1C write to its bit leaves the bit
  set. A parity error in the cycle of a ``PAR_COUNT`` write is counted after
  the clear.
* Parity errors in several line buffers in one cycle set each buffer's flag
  and add one to ``PAR_COUNT`` for each word.
* Consecutive pixels in one histogram bin each add one. Each count is read,
  incremented and written back within the pixel's ``S`` cycles, so the next
  pixel always reads the updated count.
* ``START`` while a BIST run is busy is ignored. ``CORE_RST`` or
  ``INPUT_RST`` written during a BIST run takes effect as usual, and the video
  pipeline stays held until the run ends.
* A ``CORE_RST`` write while the core reset runs is ignored, and the reset
  ends when the 32 cycles of the first write are over. The same holds for
  ``INPUT_RST``.
* A soft reset during an SPI access does not affect the access, because the
  SPI port and the registers are not reset by it.
* A ``POLARITY`` write during active video takes effect at an output
  register load within a few pixels, and each pixel leaves whole in one
  polarity or the other. Every pixel that leaves 12 core cycles or more
  after bit 23 of the write is in the new polarity, and a pixel that leaves
  between bit 23 and then may be in either. A write made after
  ``STATUS.FRAME`` and before the next frame's first line applies from that
  frame's first pixel, so the frame is never split between the two
  polarities.

Write window between frames
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The window opens when ``STATUS.FRAME`` is set and closes when ``vin_lval``
rises for the next frame's first line. Its length follows from the frame
limits and the latency rule when the frame's last line is full. The last
output pixel leaves at most four line periods and 80 core cycles after the
arrival of pixel ``(W - 1, H - 1)``, and the next frame's first line starts
at least the vertical blanking after that arrival. The window is therefore
at least the blanking less four line periods and 80 core cycles. The few
pixel clocks at either end of the blanking are left out, which only
shortens the figure.

.. list-table::
   :header-rows: 1

   * - Frame timing
     - First grade (us)
     - Grade 135 (us)
   * - 150 us of blanking, ``W`` = 640 at the minimum line spacing of 656
       ``vin_pclk`` cycles
     - 150 - 4 x 32.8 - 0.68 = 18.1
     - 150 - 4 x 27.33 - 0.59 = 40.1
   * - Peak load (Video input and Speed grade 135)
     - 340 - 4 x 38.4 - 0.68, about 185
     - 2,700 - 4 x 27.33 - 0.59, about 2,600

Every microsecond of line period above the minimum takes four from the
window. At exactly 150 us of blanking, a line period above about 37.3 us
leaves no window that the rule promises at either grade. A short last line
is not covered either, because its completed pixels have no arrival. The
host's response to ``stat_irq`` and its write frame up to bit 23, about
2.4 us at 10 MHz, must fit in the window.

Revisions
~~~~~~~~~

``REV`` and ``OUT_CTRL`` exist from revision B (release 1.5) on. Revision A
(releases 1.0 to 1.4) reads 0 at both addresses and ignores writes to them,
as at any unlisted address, so its video is always white-hot. Writes to
``REV`` are ignored, and its bits 15:8 read 0. ``ID`` reads 0x4E42 on every
revision.

Bits 7:4 of ``REV`` give the base revision, which changes with the base
layers: 0 for revisions A and B, 1 for revision C. Bits 3:0 give the metal
fix code. Each of its four bits is tied through a stack that a metal fix can
switch once, on any one layer from Metal1 to Metal5, so the code of a base
starts at 0 and each metal fix sets its next bit. No two parts read alike:

.. list-table::
   :header-rows: 1

   * - Part
     - ``REV``
   * - Revision A (releases 1.0 to 1.4)
     - 0x00
   * - Revision B (release 1.5)
     - 0x01
   * - Revision B, first, second and third metal fix
     - 0x03, 0x07, 0x0F
   * - Revision C
     - 0x10
   * - Revision C, first to fourth metal fix
     - 0x11, 0x13, 0x17, 0x1F

Revision B had no base field: its metal code started at 1, from the ties of
release 1.4's spare cells. A revision C part and revision B's first fix
therefore differ in bit 4 alone.

Line buffer parity
------------------

Each line buffer word holds two pixels: bits 13:0 the pixel of the even
column, bit 14 its parity bit, bits 28:15 the pixel of the odd column, bit 29
its parity bit, bits 31:30 zero. When the width is odd, the second pixel of
the last word repeats the first. The even pixel has odd parity (its 15 bits
hold an odd number of ones) and the odd pixel has even parity, following the
mixed odd and even parity of *Reliability and Diagnostics of Computer
Systems: Written Exam Questions*, section 7.11, and the parity code of
*Design of Combinational and Sequential Self-Checking Networks from VHDL
Descriptions*, section 3.3.1. A word of all zeros or all ones is therefore
not a code word. Row ``y`` of a frame is written to line buffer ``y`` mod 8.

Each pixel is checked by a parity tree split into two halves whose outputs
are complementary for a code word, and the two pixels' pairs are merged by a
two-rail checker (the same thesis, section 3.5.1.2). A word that is not a
code word sets the buffer's bit in ``PAR_FLAGS``, adds one to ``PAR_COUNT``
and sets ``STATUS.PAR``. The pixels pass on unchanged.

``PAR_COUNT`` counts failed checks, not distinct words, because a word is
checked each time it is read. The buffers are read for every row from row 4
on, and for the four rows ``H`` to ``H + 3`` computed after the frame ends,
which write nothing. A word written in row ``y`` is therefore read in the rows
from ``max(y + 1, 4)`` to ``y + 8``, where row ``y + 8`` overwrites it, or to
``H + 3`` when ``y + 8`` is ``H`` or more. One bad word adds:

.. list-table::
   :header-rows: 1

   * - Row of the word
     - Added to ``PAR_COUNT``
   * - 0, 1, 2
     - 5, 6, 7
   * - 3 to ``H - 9``, and ``H - 5``
     - 8
   * - ``H - 8``, ``H - 7``, ``H - 6``
     - 11, 10, 9
   * - ``H - 4`` to ``H - 1``
     - 7, 6, 5, 4

Only words written in the current frame are checked. Words of rows outside
the frame are never used, because border rows are replicated from row 0 and
row ``H - 1``.

While ``PAR_INJECT`` is enabled, both parity bits of every word that the
video path writes to the chosen buffer are inverted, so that the check can
be tested. BIST's writes are not changed.

Memory BIST
-----------

Writing ``BIST_CTRL.START`` runs a March C- test on each of the ten SRAMs in
turn (line buffers 0 to 7, histogram, curve), through the SRAMs' BIST ports at
core speed: write 0 to all words ascending; ascending read 0 and write all
ones; ascending read all ones and write 0; descending read 0 and write all
ones; descending read all ones and write 0; read 0 over all words. A
mismatch sets the memory's bit in ``BIST_FAIL``. A run takes about 52,000 core
cycles, 0.44 ms at the first grade and 0.39 ms at grade 135.

The video pipeline is held in reset from ``START`` until two cycles after the
last SRAM's BIST enable falls, the way a core reset holds it. The frame in
progress is lost, and video resumes at the next frame start, by the same
rule as after a reset (see Resets). Only one SRAM is active at a time, so
BIST draws far less power than the video peak load.

Scan test
---------

``test_mode`` high puts the chip in scan test. All registers then run on
``clk``, the reset synchronizers are bypassed so that ``rst_n`` acts on
every register at once, and ``vout_data[i]`` shows the end of scan chain
``i`` in place of the video. With ``scan_en`` high, each chain shifts by one
register on every rising edge of ``clk`` and takes ``vin_data[i]`` in at its
start. The eight chains each hold at most 600 registers, so 1,000 shift
cycles with ``vin_data[7:0]`` at 0 leave every chain at 0 and
``vout_data[7:0]`` at 0 until the input changes. The chip's state after
scan test is undefined, and ``rst_n`` must be pulsed before video or SPI use.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Keeps
   * - ``rst_n`` low
     - 200 ns, with ``clk`` and ``vin_pclk`` running after it
     - everything except SRAM contents
     - 
   * - ``CTRL.CORE_RST``
     - fixed at 32 core cycles
     - video pipeline, input buffer, histogram, curve, output framing
     - registers, status, counters, ``vout_clk``
   * - ``CTRL.INPUT_RST``
     - fixed at 32 core cycles
     - video input and input buffer
     - everything else
   * - ``spi_cs_n`` high
     - 200 ns
     - SPI frame logic
     - everything else

* ``rst_n`` is asserted asynchronously and released in step with each clock.
  The histogram is cleared by the chip in the first 600 core cycles after a
  reset, before any pixel can reach it.
* ``OUT_CTRL.POLARITY`` is cleared by ``rst_n``, through the core's reset
  synchronizer like the other configuration registers. Neither soft reset
  changes it, so video resumes after a core or input reset in the polarity
  it had before.
* After ``rst_n``, the core reset or the input reset, the input accepts
  video from the first frame start it sees once the reset has ended.
  ``vin_fval`` must be seen low after the end of the reset. A frame whose
  ``vin_fval`` rises 5 or more ``vin_pclk`` cycles after the end is taken,
  and the rest of a frame that was already running is dropped. One that
  starts in between may be taken or dropped. A dropped frame sets no status
  bit.
* The input reset in the middle of a frame ends that frame in the core as if
  ``vin_fval`` had fallen. The cut line is completed, and the last four rows
  are computed and sent. A first line cut by the input reset sets ``W`` to
  the pixels of it that reached the core before the reset, even below the
  minimum width, and the frame leaves as that one line. A frame cut before
  its first pixel sends nothing.
* The core reset and BIST clear the output registers at their next load, one
  core cycle after a rising edge of ``vout_clk``, so the encoder never sees a
  shortened ``vout_clk`` pulse or an output change inside its setup time. The
  frame being sent then ends without its remaining lines.
* No pin accepts a transfer while the logic behind it is in reset. Pixels
  arriving during any reset are dropped. An SPI frame is ignored if
  ``spi_cs_n`` was low when ``rst_n`` rose. SPI frames are served during the
  soft resets and during BIST.
