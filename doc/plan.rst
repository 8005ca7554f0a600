Nacre-BDE design plan
=====================

Nacre-BDE is a base-detail enhancement engine for a 640x512 uncooled thermal
camera, built as a stand-alone chip on IHP SG13G2. The core runs at 117.5 MHz
with about 33,000 cells and ten 512x32 single-port SRAMs, inside a ring of 68
pads. The behaviour at the pins and registers is specified in
``interface.rst``. This note gives the structure behind it: units, clocks,
memories, floorplan, power and test, with the sizes and margins they rest
on. Figures marked *estimate* come from hand calculation or from the SRAM's
Liberty, not from a run.

Units
-----

The chip is one flat level, ``nacre``. ``nacre_top`` holds the pads and one
``nacre_core``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``nacre_vin``
     - ``vin_pclk``, ``clk``
     - pixel capture at the pads, line and frame markers, 16-entry
       asynchronous FIFO with Gray pointers, overflow handling
   * - ``nacre_linebuf``
     - ``clk``
     - line buffers LB0 to LB7, column sequencer, border clamp, short-line
       completion, flush of the last four rows, parity write and check
   * - ``nacre_window``
     - ``clk``
     - 9x9 window registers, column issue with output credits
   * - ``nacre_lane`` (9C)
     - ``clk``
     - difference, range index, range weight, spatial shift, weight times
       pixel
   * - ``nacre_tables``
     - ``clk``
     - range and spatial table read multiplexers beside the lanes
   * - ``nacre_sums``
     - ``clk``
     - pixel and weight sum trees, accumulation over the slot
   * - ``nacre_divider``
     - ``clk``
     - pipelined divider, shared by the base and the curve build
   * - ``nacre_tone``
     - ``clk``
     - histogram in HIST, curve build into LUT, interpolated mapping
   * - ``nacre_detail``
     - ``clk``
     - detail, coring, gain, clip and the final sum
   * - ``nacre_vout``
     - ``clk``
     - ``clk``/4 divider, output queue, output registers and framing
   * - ``nacre_spi``, ``nacre_regs``
     - ``spi_sclk``, ``clk``
     - SPI slave, toggle handshake into the register file
   * - ``nacre_mbist``
     - ``clk``
     - March C- on each SRAM in turn through its BIST port
   * - ``nacre_clkrst``
     - all
     - reset synchronizers, soft reset and BIST hold, test clock muxes

SRAMs, clock gates, synchronizers, clock muxes and pads sit behind the
wrappers ``nacre_sram``, ``nacre_clock_gate``, ``nacre_sync``,
``nacre_clock_mux`` and ``nacre_pad_*``.

Rate and window columns
~~~~~~~~~~~~~~~~~~~~~~~

The window is evaluated C columns a cycle by 9C lanes, so a pixel takes
S = ceil(9/C) cycles. We build C = 2, which gives S = 5 and 23.5 Mpixel/s
against the 20 Mpixel/s of the readout. C = 3 would give S = 3, but the
output takes one pixel in four cycles, so it would be paced to 29.4 Mpixel/s
for 50% more lanes. The first synthesis decided: at C = 2 the chip
synthesizes to about 37,000 cells against the planned 33,000, and the 18
more lanes of C = 3 would add about 10,000 (the engine alone grew from 25,700
to 36,000 cells in a trial synthesis of the two), so C = 2 stays.

A line of width W occupies the engine for (W + 4) x S cycles, since four
replicated columns finish the right border. At W = 640 that is 3,220 cycles
or 27.4 us, inside the specification's minimum line spacing of
(W + 16) x 50 ns = 32.8 us. Each line takes two SRAM cycles per word (read
all eight buffers, then write the live word), so 640 SRAM cycles against the
3,220 that the engine spends.

Latency
~~~~~~~

The specification allows 80 core cycles from the arrival of ``(x, y+4)`` to
the output of ``(x, y)``. The window is complete when ``(x+4, y+4)`` arrives,
4 pixels or 23.5 cycles later, so the pipeline has about 56 cycles. The
budget at plan:

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycles
   * - wait for ``(x+4, y+4)``
     - 23.5
   * - pad registers and FIFO crossing
     - 4
   * - column assembly and window load
     - 2
   * - engine busy with the previous pixel, then this one
     - 10
   * - lanes
     - 4
   * - sums and accumulation
     - 3
   * - divider
     - 8
   * - tone and detail
     - 5
   * - output queue, slot and register
     - 5
   * - total, against 80
     - 64.5

The measured figure comes from the bench's ``workload`` run.

End of frame
~~~~~~~~~~~~

After the frame's last line, the four rows ``H - 4`` to ``H - 1`` are computed
from the buffers with the bottom row replicated: 4 x 3,220 = 12,880 cycles at
W = 640. The curve build then reads the 512 histogram bins twice and divides
512 times, about 2,000 cycles. The 15,000 cycles take 128 us, inside the
specification's minimum vertical blanking of 150 us, and the peak-load timing
leaves about 340 us.

Arithmetic widths
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Range
     - Bits
   * - range weight, after the spatial shift
     - 0 to 255
     - 8
   * - weight sum, 81 taps
     - 0 to 20,655
     - 15
   * - pixel sum, 81 taps
     - 0 to 338,387,265
     - 29
   * - histogram count
     - 0 to 327,680
     - 19
   * - curve dividend ``(cum >> s) * 4095``
     - 0 to 134,180,865
     - 28
   * - curve entry
     - 0 to 4,095
     - 12

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - ``clk``
     - south pad
     - 8.51 ns, 40 ns in scan
     - the whole core
   * - ``vin_pclk``
     - west pad
     - 50 ns
     - pad capture and FIFO write side; on ``clk`` in test mode
   * - ``spi_sclk``
     - north pad
     - 100 ns
     - SPI frame logic; on ``clk`` in test mode
   * - ``vout_clk``
     - east pad, generated
     - 34.04 ns
     - forwarded with the output data

Setup uncertainty is 3% of each period and hold uncertainty 50 ps. Derates
are 5% early and late on cells and nets. Timing closes at the slow corner
(1.08 V, 125 C) and hold also at the fast corner (1.32 V, -40 C).

Crossings:

* Pixels cross from ``vin_pclk`` to ``clk`` through the asynchronous FIFO. Its
  Gray pointers pass through two-flop synchronizers, and its words are read
  only after the write pointer that covers them has been synchronized.
* SPI accesses cross by a request toggle from ``spi_sclk`` to ``clk`` and an
  acknowledge toggle back. Write data and read data are held stable in
  their registers while the toggles cross.
* Resets are asserted asynchronously and released through a synchronizer in
  each domain.

Every crossing and asynchronous pin is bounded by a maximum delay of 8.5 ns
with the hold check removed.

Video output timing
~~~~~~~~~~~~~~~~~~~

The output registers load only in the core cycle after the one that raises
``vout_clk``, so each output has three core cycles, 25.5 ns, to reach the
encoder before the next rising edge of ``vout_clk``. The constraints give
that path a three-cycle multicycle from ``clk`` to ``vout_clk``. An assertion
in ``nacre_vout`` checks that the outputs change only in the load cycle.
With the specification's 15 ns output delay, 10.5 ns remain for the pads
and wires, and the 16 mA pad takes about 4 ns into 10 pF (*estimate* from
the pad Liberty).

SPI timing
~~~~~~~~~~

``spi_mosi`` and ``spi_cs_n`` arrive 45 ns after the rising edge that
samples the previous bit, so they have 55 ns less the pad delay. MISO is
launched on the rising edge and must reach the pin 50 ns before the next,
which leaves about 45 ns. A falling-edge launch would leave none.

Memories
--------

All ten memories are RM_IHPSG13_1P_512x32_c2_bm_bist, 416.64 x 191.34 um,
with every signal pin on the bottom edge.

.. list-table::
   :header-rows: 1

   * - Memory
     - Words used
     - Content
   * - LB0 to LB7
     - 320
     - one raw line each, two pixels and two parity bits a word
   * - HIST
     - 512
     - one 19-bit count a bin
   * - LUT
     - 512
     - curve entries n and n + 1 in bits 11:0 and 27:16

Read timing binds. Clock to ``A_DOUT`` is 6.4 to 6.7 ns at the slow corner,
and ``A_DOUT`` allows only 64 fF. Every output is therefore captured in the
next cycle by a register at the pin edge inside ``nacre_sram``, with no
reset, loaded on every functional or BIST read. With 5% derate and the
setup uncertainty, 8.51 - 0.26 - 1.05 x 6.7 = 1.2 ns remain for the wire
and the register's setup.

Input hold also binds. The SRAM inputs need 0.9 to 1.4 ns of hold at the
slow corner. The SRAM clock pins are tapped about 0.7 ns ahead of the
register tree, which gives the read path 0.7 ns and leaves the input setup
about 5 ns of its margin.

BIST drives one SRAM at a time. From the Liberty's 36 pJ a read and 42 pJ a
write at the typical corner, one SRAM at 117.5 MHz draws about 4.6 mW
(*estimate*), against 42 to 64 mW for all ten in parallel.

Floorplan
---------

The floorplan follows the data flow from west to east: pixels enter on the
west edge, pass the line-buffer bank, the window and lanes at the bank's
channel mouths, the divider and tone mapper, and leave on the east edge.

* The die is square with 17 pads a side. The west edge carries the 17 video
  input pads and no supply pad. The east edge carries the 12 video outputs,
  one core supply pair and three I/O supply pads. The north edge carries SPI
  and test, two core pairs and seven I/O supply pads. The south edge carries
  the clock, reset and ``stat_irq``, two core pairs and ten I/O supply
  pads.
* The core utilization target is 53%, cells and macros over the core area.
* The southwest core corner, a square one fifth of the core edge, is kept
  for the temperature sensor. It has no cells, no rows and no routing below
  TopMetal1.
* LB0 to LB7 form two columns west of the center, above the keep-out. Each
  column holds two facing pairs: the lower SRAM of a pair is mirrored with
  its pins up, the upper one unmirrored with its pins down, and the channel
  between them, about 160 um, holds both SRAMs' pin-edge registers.
* HIST and LUT form a facing pair in the southeast.
* Signals route on Metal1 to Metal5. TopMetal1 and TopMetal2 carry power.

Sizes, as set in ``flow/config.mk`` and the floorplan scripts:

* Synthesis gives about 538,000 um2 of standard cells. Scan flops add about
  68,000 um2, and the tree, repair and ties about 15%, so about 700,000 um2.
  With the ten SRAMs (797,199 um2) that is 1.50 mm2, which at 53% needs a
  core of 2.83 mm2: 1,686.24 x 1,685.88 um (3,513 sites by 446 rows).
* The die adds about 360 um a side for the seal ring offset, bond pads, the
  180 um pad cells and the core ring, so it is 2,407 um square. The pads sit
  at a 105 um pitch with 25 um gaps, so no two pads abut.
* The keep-out is 337 um square. The two SRAM columns stand 100 um apart,
  because a 40 um gap overflowed at global route (``runs/``), so the east
  column ends about 90 um east of the core center.
* At sign-off the utilization is 51.2%: 659,208 um2 of cells and 797,199 um2
  of SRAMs over the core.

The placed and routed figures, run by run, are in ``runs/``.

Power grid
----------

A core ring on TopMetal1 and TopMetal2 joins the ten core supply pads.
TopMetal1 straps run vertical and TopMetal2 straps horizontal over the core,
Metal1 follows the rows, and each SRAM gets horizontal Metal5 straps across
its Metal4 supply stripes, joined to TopMetal1. The keep-out gets TopMetal1
and TopMetal2 only.

Peak power was estimated at 25 to 40 mW; sign-off measures 41.1 mW on the
workload's window (10.5 mW of it in the pads), so 1.25 times peak is about
51 mW, or 43 mA a rail at 1.2 V. The specification allows a static drop of 2% at
1.25 times peak, which is 1.6% at the peak itself, the figure that sign-off
measures: 19 mV at 1.2 V. Current density stays under 70% of the kit's limits
at 1.25 times peak. The SG13G2 Process Specification, section 2.15, gives the
limits per via for the cut layers (0.4 mA for Via1 to Via4, 1.4 mA for
TopVia1, 10 mA for TopVia2) and per micron of width for the metals (1 mA on
Metal1, 2 mA on Metal2 to Metal5, 15 mA on TopMetal1, 16 mA on TopMetal2).
TopMetal2 lines wider than 5 um keep 5 um apart where they run side by side
for over 50 um (rule TM2.bR), rings included.

Test
----

* Full scan with eight chains of about equal length, stitched by placement.
  Chain i enters on ``vin_data[i]`` and leaves on ``vout_data[i]`` while
  ``test_mode`` is high. Scan flops replace every register after the
  floorplan.
* Clock gates are ``sg13g2_slgcp_1``, opened by ``scan_en``. In test mode
  the pixel and SPI domains run on ``clk`` through the test clock muxes, the
  reset synchronizers are bypassed so that ``rst_n`` reaches every reset pin,
  and lockup latches join chain segments of different clock branches. No
  chain ends on a synchronizer's first stage.
* Memory BIST as above, started and read over SPI. A register bit inverts
  the parity written into a chosen line buffer.
