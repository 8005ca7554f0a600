Release 1.1: clock gating throughout and spare cells
====================================================

Release 1.0 gated 58.0% of its registers and carried no spare cells. For
1.1 we gated every register that can hold its value, added islands of
spare cells for metal-only fixes, sized the core again for both, and moved
the power grid checks to the fast corner, which draws the most. The plan's
changed sections were reviewed before the RTL changed (``doc/design_review.rst``,
DR-28 to DR-37). The RTL's only changes are the gates and the enable logic
that they replace. The bench is unchanged.

The whole run on the development build, release-1.1-main (commit
``b94f539``, ``make signoff`` without ``--record``), ended in::

    SIGNOFF FAIL nacre (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults

Every check passed but ``record``, which compares the figures with release
1.0's record in ``runs/signoff.csv``: cell area 690,804 against 669,432 um2,
power 63.50 mW (fast) against 55.29 mW (typical), setup slack 0.984 against
1.300 ns and 6,016 excepted endpoints against 5,924, each outside its
tolerance. That is the change itself, so the release build writes a new
record (``doc/release.rst``). The own checks then passed 5 of 5 (scan shift,
four-state, floorplan targets, TM2.bR, current density).

The clean rebuild release-build-2 (``make signoff SIGNOFF_FLAGS=--record``
from a fresh checkout of commit ``ed5fe28`` with an empty build folder,
61 minutes) wrote the new record and ended in::

    SIGNOFF PASS nacre: 30 passed; not applicable: frozen, levels, faults, record

Its own checks passed 5 of 5, its figures equal release-1.1-main's, and its
final DEF equals release-1.1-main's byte for byte. The release check and
the hand-off on that build are in ``doc/release.rst``: ``signoff run
signoff/nacre.toml --release`` at ``7e1bf37`` (release-check-2), which adds
the record and documents only, ended in ``SIGNOFF PASS nacre: 31 passed``,
and ``make handoff`` (release-handoff-2) wrote 36 files with every view
read back.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (release-build-1, ``1a9314c``)
     - Release 1.1 (release-1.1-main, ``b94f539``)
   * - Registers behind a clock gate
     - 2,716 of 4,681 (58.0%), 104 gates
     - 4,626 of 4,717 (98.1%), 195 gates
   * - Die
     - 2,378 x 2,378 um, 5,654,884 um2
     - 2,391 x 2,391 um, 5,716,881 um2 (goal 5.60 to 5.72 million)
   * - Core
     - 1,657.92 x 1,655.64 um
     - 1,669.44 x 1,670.76 um
   * - Cells (synthesis, logic without buffers and ties)
     - 37,207, 35,413
     - 37,484, 35,741
   * - Spare cells
     - none
     - 69 islands, 1,035 cells, 16,275 um2
   * - Cells and SRAMs
     - 669,432 + 797,199 um2
     - 690,804 (spares included) + 797,199 um2
   * - Utilization
     - 53.4%
     - 53.3% (0.58 points of it spares)
   * - Setup at slow, func and bist / scan
     - +1.300 / +15.28 ns
     - +0.984 / +15.52 ns
   * - Hold at fast, every mode
     - +0.095 ns
     - +0.109 ns
   * - Power at peak load, typical (make power-typical)
     - 55.28 mW
     - 51.67 mW
   * - Power at peak load, fast
     - 67.96 mW (power-fast-1.0)
     - 63.50 mW (sign-off's own figure)
   * - Power in vertical blanking, typical (make power-blanking)
     - 18.82 mW
     - 6.79 mW
   * - Static drop at fast, VDD / VSS (limit 1.6%)
     - 0.376% / 0.341%
     - 0.379% / 0.353% (5.01 / 4.66 mV)
   * - Current density at 1.25 x fast peak, worst
     - 39.8% of the allowance (VSS Metal1)
     - 35.2% of the allowance (VSS Metal1)
   * - Wire length
     - 2.68 m
     - 2.64 m

Release 1.0's typical figure is its sign-off run's own. Its fast and
blanking figures come from ``make power-fast`` and ``make power-blanking``
on release 1.0's build (runs power-fast-1.0 and power-blanking-1.0). The
release 1.1 typical and blanking figures come from the same targets on the
1.1 layout (power-typical-1.1, power-blanking-1.1), with the same window,
corner and SRAM figure (1.33 mW a macro at typical, none in blanking).

Clock gating
------------

Run clock-gating-2 on the 1.1 netlist, against clock-gating-1 on 1.0's:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers 1.0 / 1.1
     - Gated 1.0
     - Gated 1.1
   * - lanes
     - 1,350 / 1,386
     - 0.0%
     - 100%
   * - window (without lanes and sums)
     - 1,184
     - 98.6%
     - 100%
   * - sums
     - 45
     - 0.0%
     - 100%
   * - divider
     - 156
     - 0.0%
     - 100%
   * - detail
     - 37
     - 0.0%
     - 100%
   * - tone
     - 253
     - 82.2%
     - 100%
   * - line buffer
     - 267
     - 79.8%
     - 100%
   * - SRAM wrappers, all ten
     - 330
     - 97.0%
     - 100%
   * - registers
     - 393
     - 84.0%
     - 100%
   * - BIST
     - 67
     - 0.0%
     - 100%
   * - video output
     - 187
     - 91.4%
     - 98.9%
   * - video input
     - 310
     - 85.5%
     - 88.4%
   * - SPI
     - 94
     - 43.6%
     - 47.9%
   * - clocks and resets
     - 8
     - 0.0%
     - 50.0%
   * - total
     - 4,681 / 4,717
     - 58.0%
     - 98.1%

The lanes grew by 36 flops, a second and third valid per lane, which their
stage gates need. The 91 registers left without a gate are listed with
their reasons in ``doc/plan.rst`` (synchronizers, pad capture, the ``clk``/4
counter, the SPI shift registers and the arming flag). The routed netlist
gives the same figures and lists the 138 spare flops apart.

Power by unit
-------------

``make power-units`` (``scripts/power_by_unit.py``) on each run, in mW.
Unnamed cells take the unit of the nets they drive, so a cell between two
units can land in either.

.. list-table::
   :header-rows: 1

   * - Unit
     - Peak, typical, 1.0
     - Peak, typical, 1.1
     - Peak, fast, 1.0
     - Peak, fast, 1.1
     - Blanking, 1.0
     - Blanking, 1.1
   * - lanes
     - 16.57
     - 15.14
     - 20.07
     - 18.34
     - 6.81
     - 0.003
   * - window control and sums
     - 2.92
     - 2.86
     - 3.55
     - 3.46
     - 0.31
     - 0.002
   * - divider
     - 1.95
     - 0.83
     - 2.40
     - 1.02
     - 0.73
     - 0.19
   * - tone
     - 0.56
     - 0.37
     - 0.68
     - 0.45
     - 0.36
     - 0.20
   * - line buffer
     - 0.72
     - 0.57
     - 0.86
     - 0.67
     - 0.27
     - 0.000
   * - ten SRAMs with their wrappers
     - 14.75
     - 14.65
     - 18.89
     - 18.78
     - 0.60
     - 0.55
   * - registers
     - 0.98
     - 0.58
     - 1.18
     - 0.70
     - 0.37
     - 0.05
   * - BIST
     - 0.34
     - 0.001
     - 0.41
     - 0.002
     - 0.34
     - 0.000
   * - video input and output, SPI, clocks and resets, detail
     - 0.70
     - 0.53
     - 0.85
     - 0.64
     - 0.45
     - 0.15
   * - clock tree
     - 5.12
     - 5.14
     - 6.27
     - 6.22
     - 4.77
     - 1.69
   * - clock gates
     - 0.20
     - 0.54
     - 0.23
     - 0.65
     - 0.17
     - 0.31
   * - pads
     - 10.48
     - 10.48
     - 12.58
     - 12.57
     - 3.64
     - 3.64
   * - total
     - 55.28
     - 51.67
     - 67.96
     - 63.50
     - 18.82
     - 6.79

At peak load the lanes still work in five cycles of six, and most idle
cycles are single gaps between slots, in which the stage gates pass the
edge that clears the valid. So the saving at peak is 3.61 mW (6.5%), most
of it in the divider, the registers and BIST, whose clocks now run only
with work. In blanking the lanes, sums, window, BIST and register file stop
and the tree below the gates with them: 12.03 mW (64%) less. What remains
there is the forwarded ``vout_clk`` into its 10 pF load (3.6 mW of the pads'
3.64 mW), the free part of the clock tree, the gates' own clock pins, and
the curve build for the next frame in the divider, tone and HIST. The gates
cost 0.34 mW more at peak than release 1.0's 104.

The SRAMs in the blanking window carry no ``macro_mw``, so their accesses
during the curve build are undercounted by up to about 1.5 mW, as noted
in ``make power-blanking``.

Power grid at the fast corner
-----------------------------

Sign-off now takes its power, drop and current density at the fast corner
(``[power] corner`` in ``signoff/nacre.toml``), with HIST's fast access
figure, 1.70 mW, for every SRAM. The SRAM's fast view is at -55 C, the
cells' and pads' at -40 C. Release 1.1 takes 63.50 mW there: 18.16 mW in
the SRAMs, 12.57 mW in the pads and 6.87 mW of clock power. The drop is
0.379% on VDD and 0.353% on VSS, and the worst current density at 1.25
times that power is 35.2% of the allowance, on a VSS Metal1 rail (own
check ``current-density``). The drop picture in ``doc/images/ir_drop.png``
now has a scale in millivolts.

Worst paths by unit
-------------------

From ``scripts/worst_paths.py`` on release-1.1-main:

.. list-table::
   :header-rows: 1

   * - Check
     - Slack (ns)
     - Start unit, end unit
     - Path
   * - setup, func and bist, slow
     - 0.984
     - port, registers
     - ``rst_n`` to the gate of range-table entry 31, under the 8.5 ns
       bound on ``rst_n``. The reset bypass of test mode puts ``rst_n``
       into the gates' enables, which open while their unit is in reset.
   * - setup, func and bist, slow
     - 1.081
     - window, lanes
     - ``u_window.phase[2]`` to lane 10's ``range_index``, 29 levels
       (window multiplexer, difference, shift, saturation)
   * - setup, scan, slow
     - 15.52
     - scan lockup, lanes
     - lockup latch 6 to a lane's ``index_pixel`` in shift
   * - hold, func, fast
     - 0.112
     - video input FIFO
     - ``g_entry[14].entry_data`` to ``g_entry[12]`` (scan path)
   * - hold, func, fast
     - 0.113
     - tone, LUT
     - ``curve_high[1]`` into the LUT's data pins
   * - hold, scan, fast
     - 0.109
     - port, video input
     - ``vin_data[13]`` into ``sample_data[13]``

Memory BIST and parity on the final netlist
-------------------------------------------

The sign-off's gate-level check ran all twelve bench runs on the
synthesized and the final routed netlist (spares included), from three
random start states and from all ones: 24 of 24 passed. The final
netlist's ``bist`` and ``parity`` runs from the first random start::

    [1.0 ns] test bist, seed 1, clk period 8.510 ns
    [44852.0 ns] frame bist-before-1 checked: 32 x 16
    [232650.6 ns] frame bist-before-2 checked: 32 x 16
    [690545.8 ns] memory BIST took about 451.8 us (53086 core cycles)
    [744237.8 ns] frame bist-after-1 checked: 32 x 16
    [913791.0 ns] frame bist-after-2 cut after 6 rows and 23 pixels, as allowed
    [1424575.8 ns] 5 output frames checked
    BENCH PASS

    [1.0 ns] test parity, seed 1, clk period 8.510 ns
    [50196.2 ns] frame parity-0 checked: 32 x 16
    ...
    [1364787.0 ns] frame parity-7 checked: 32 x 16
    [1537063.4 ns] frame parity-none checked: 16 x 16
    [1548915.8 ns] 9 output frames checked
    BENCH PASS

The ``parity`` run fails unless ``PAR_FLAGS`` names exactly the buffer
whose parity was inverted, ``PAR_COUNT`` counts, ``STATUS.PAR`` is set and
``stat_irq`` rises, and the last frame leaves them clear. The BIST took the
same 53,086 cycles as in release 1.0.

Mutants
-------

The RTL changed, so the sign-off drew new mutants. 26 of 30 were caught
(one more proved equivalent) and 20 of 20 in control logic, above the bars
of 85% and 70%. The bench is fixed for this release, so no test was added.
The four survivors:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test catches it
   * - 1, the test enable of the ``frame_read`` gate stuck at 0
     - The test enable acts only in scan shift, which the RTL bench does
       not run. The scan shift simulation of the routed netlist shifts
       through every gate's test enable.
   * - 2, bit 2 of ``ev_par`` inverted in the line buffer's strobe gate
       enable
     - The enable then opens the gate in more cycles. An extra edge on a
       register that would hold its value changes no output, only power.
   * - 4, the test clock multiplexer of ``vin_pclk`` stuck on the pixel
       clock
     - The multiplexer selects ``clk`` only in test mode, which the RTL
       bench does not run. The scan shift simulation clocks the pixel
       domain through it.
   * - 21, the second stage of the SPI request synchronizer without reset
     - As in release 1.0: it takes the first stage's 0 on the first ``clk``
       edge after ``rst_n`` rises, while the synchronized core reset is
       still low.

Antennas
--------

Both antenna decks ran on release-1.1-main's final GDS: the kit's own deck
(``make antenna-plain``) and the stricter copy, which counts a diode only
on the layers at and above the one that joins it (``make antenna``). Each
marked no gate (runs antenna-plain-1 and antenna-3). The sign-off's own
``antenna`` check passed as well.

What failed on the way
----------------------

* The first whole run stopped in ``rtl``, ``structure``, ``crossings`` and
  ``equiv``: the routed netlist declared ``spare_0_tielo_a`` both as a wire
  and as a cell, which the netlist reader refuses. The tie nets were
  renamed (``spare_N_low_a``) and the flow ran again from placement.
* CI's placement step failed its flow-log check on 138 unclocked register
  pins, all of them spare flops' clock pins, tied low by design. The check
  now counts those pins apart and still fails on any other (new tests).
  The sign-off's ``constrained`` check passed with the spares.
* ``make handoff`` first stopped in the SPEF read-back: 759 drivers
  without parasitics, every one a spare cell's open output, which the timer
  reports on no net. The read-back now counts a driver on no net with the
  drivers that have no load, and still fails on any other.
* A first trial placed 41 islands at one island to 800 cells, and the
  layout ended at 52.1% at placement. One island to 550 cells gave 69
  islands and 53.3% at the end.
* The stage gates' ``$past`` assertions sampled the gated registers after
  their update in the simulator, and failed on correct valids. They were
  dropped. The assertions that remain use no ``$past`` across a gate.

Not run or not checked
----------------------

* Power at the slow corner. Every power figure is an estimate from Liberty
  and activity without cell delays, so glitches are left out.
* The blanking window's drop and current density.
* The equivalence proofs compare scan test with ``scan_en`` at 0 only. 327
  of 15,725 compare points of the RTL check rest on random cycles.
* The line buffer's strobe gate has two enable terms that no bench run
  needs (``|write_select`` and ``fifo_pop``), and the tone unit's read gate
  one (``hist_write``). They were kept for a write at the very end of a
  frame and a pixel during the clear after reset.
* The spare cells were not exercised by a functional ECO.

Release 1.0 clock-gating report
-------------------------------

The report of run clock-gating-1 on release 1.0's netlist, as it stood in
the plan.

``scripts/clock_gating.py`` (``make clock-gating``) reads the flat
synthesized netlist and follows each register's clock pin back through
buffers, inverters, pads and the test clock multiplexers. A register counts
as gated when every path to its clock source passes a clock gate. The check
fails on a line it cannot read, on a clock that reaches anything else (logic,
a constant, an undriven net) and on a netlist with no register. The figures
below come from run clock-gating-1, on the netlist synthesized from the
frozen RTL (commit ``a112343``). It has 4,681
registers and 104 clock gates. Every register traced to ``clk``, to
``vin_pclk`` or ``spi_sclk`` through their test multiplexers, or to a gate on
one of them. No register is clocked from another register, so the ``clk``/4
divider in ``nacre_vout`` drives only the ``vout_clk`` pad.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Registers
     - Gated
     - Share
   * - ``u_core.u_vin``
     - ``nacre_vin``
     - 310
     - 265
     - 85.5%
   * - ``u_core.u_linebuf``
     - ``nacre_linebuf``
     - 267
     - 213
     - 79.8%
   * - ``u_core.u_lb0`` to ``u_lb7``, together
     - ``nacre_sram``
     - 264
     - 256
     - 97.0%
   * - ``u_core.u_window``
     - ``nacre_window``
     - 1,184
     - 1,168
     - 98.6%
   * - ``u_core.u_window.g_lane[0..17].u_lane``, together
     - ``nacre_lane``
     - 1,350
     - 0
     - 0.0%
   * - ``u_core.u_window.u_sums``
     - ``nacre_sums``
     - 45
     - 0
     - 0.0%
   * - ``u_core.u_divider``
     - ``nacre_divider``
     - 156
     - 0
     - 0.0%
   * - ``u_core.u_tone``
     - ``nacre_tone``
     - 253
     - 208
     - 82.2%
   * - ``u_core.u_hist`` and ``u_lut``, together
     - ``nacre_sram``
     - 66
     - 64
     - 97.0%
   * - ``u_core.u_detail``
     - ``nacre_detail``
     - 37
     - 0
     - 0.0%
   * - ``u_core.u_vout``
     - ``nacre_vout``
     - 187
     - 171
     - 91.4%
   * - ``u_core.u_spi``
     - ``nacre_spi``
     - 94
     - 41
     - 43.6%
   * - ``u_core.u_regs``
     - ``nacre_regs``
     - 393
     - 330
     - 84.0%
   * - ``u_core.u_mbist``
     - ``nacre_mbist``
     - 67
     - 0
     - 0.0%
   * - ``u_core.u_clkrst``
     - ``nacre_clkrst``
     - 8
     - 0
     - 0.0%
   * - total
     -
     - 4,681
     - 2,716
     - 58.0%

``nacre_tables`` has no registers. The SRAM clock pins are not registers and
are not counted. The routed netlist of the 51.2% layout (signoff-record-1)
gives the same figures for every unit and adds the ten lockup latches of the scan chains,
for 2,724 of 4,691 (58.1%). Seven of them are clocked through the gate of
input FIFO entry 0 and one through the gate of output queue entry 2.

Ungated registers in release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1,965 ungated registers fall into the groups below. The reasons come
from the always blocks of each unit's RTL. A register "loads every edge" when
its always block assigns it with no condition. In the netlist, none of these
except ``bit_index`` carries an enable in its instance name.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Count
     - Clock
     - Reason
   * - lanes
     - ``range_index``, ``spatial_class``, ``index_valid``, ``index_pixel``,
       ``tap_weight``, ``weight_pixel``, ``product``, ``weight``
     - 1,350
     - ``clk``
     - pipeline stages that load every edge
   * - sums
     - ``sum_ps``, ``sum_ws``, ``sum_valid``
     - 45
     - ``clk``
     - slot accumulator and its flag, loaded every edge
   * - divider
     - ``g_stage[*]`` ``remainder``, ``divisor``, ``quotient``, ``tag``,
       ``valid``
     - 156
     - ``clk``
     - pipeline stages that load every edge
   * - detail
     - ``cored``, ``cored_negative``, ``cored_tone``, ``cored_tag``,
       ``cored_valid``, ``det_pixel``, ``det_tag``, ``det_valid``
     - 37
     - ``clk``
     - pipeline stages that load every edge
   * - tone
     - ``hist_read``, ``hist_write``, ``read_delay``, ``read_ready``,
       ``read_done``, ``lut_read``, ``lut_write``, ``hist_count``, ``step``,
       ``div_req_valid``, ``tone_valid``
     - 40
     - ``clk``
     - memory strobes, the count written back and the curve step, loaded
       every edge (``hist_count`` is forced to zero when no pixel is
       counted)
   * - window
     - ``phase``, ``first_at``, ``last_at``
     - 11
     - ``clk``
     - slot phase and lane-stage flags, shifted every edge
   * - line buffer
     - ``abort_last``, ``write_follow``, ``read_issue``, ``read_delay``,
       ``read_check``, ``write_select``, ``fifo_pop``, ``ev_par``,
       ``ev_ovfl``, ``ev_drop``, ``ev_size``
     - 25
     - ``clk``
     - strobes and event pulses, loaded every edge
   * - SRAM wrappers
     - ``read_pending`` in each of the ten
     - 10
     - ``clk``
     - the enable of the output register's own gate, loaded every edge
   * - BIST
     - ``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_addr``,
       ``bist_data``, ``check_valid``, ``check_value``, ``finish``
     - 20
     - ``clk``
     - BIST port and check pipeline, loaded every edge (constant outside a
       run)
   * - registers
     - ``status``, ``par_flags``, ``stat_irq``
     - 15
     - ``clk``
     - sticky flags that take the events every edge
   * - video output
     - ``phase``, ``out_pop``, ``ev_frame``
     - 4
     - ``clk``
     - the ``clk``/4 counter and two pulses, loaded every edge
   * - clocks and resets
     - ``pipe_run``, ``pipe_clear``, ``vin_run``, ``vin_abort``
     - 4
     - ``clk``
     - reset controls, loaded every edge
   * - SPI
     - ``request_taken``, ``access_valid``
     - 2
     - ``clk``
     - toggle edge detector, loaded every edge
   * - video input
     - ``sample_data``, ``sample_lval``, ``sample_fval``, ``fval_last``,
       ``pixel_last``, ``overflow_wait``
     - 19
     - ``vin_pclk``
     - pad capture and framing, loaded every pixel clock edge
   * - SPI
     - ``shift_in``, ``shift_out``, ``bit_index``
     - 44
     - ``spi_sclk``
     - shift registers and bit counter, loaded every SPI edge. The SPI clock
       runs only during a frame, and ``bit_index`` holds only at 32, after
       the last bit.
   * - video input, SPI, clocks and resets
     - ``u_read_sync``, ``u_write_sync``, ``u_acknowledge_sync``,
       ``u_request_sync``, ``u_sys_sync``, ``u_vin_sync``
     - 28
     - the receiving side's
     - two-flop synchronizers, which must sample every edge
   * - SPI
     - ``u_arm``
     - 1
     - ``spi_sclk``
     - arming flag, set and cleared only asynchronously. Its data input is
       its own output, so no clock edge changes it.

In test mode ``clk`` replaces ``vin_pclk`` and ``spi_sclk`` through the test
clock multiplexers, and ``scan_en`` opens every gate during shift.

Open in release 1.0
~~~~~~~~~~~~~~~~~~~

These 154 registers hold their value in some cycles and have no gate in the
frozen RTL, so the exception for registers that load every edge does not
cover them. The synthesized netlist names each of them as a register with
an enable, held through logic on the free clock.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Count
     - Clock
     - Loads when
   * - BIST
     - ``state``, ``gap``, ``memory``, ``element``, ``count``, ``phase``,
       ``busy``, ``hold``, ``bist_en``, ``done``, ``pass``, ``fail``
     - 47
     - ``clk``
     - sequencer steps and failures, during a BIST run and at its start
       and end
   * - registers
     - ``cfg_range_shift``, ``cfg_clip``, ``cfg_par_inject``,
       ``cfg_spatial``, ``irq_enable``
     - 36
     - ``clk``
     - an SPI write to the register
   * - registers
     - ``core_reset``, ``core_reset_count``, ``input_reset``,
       ``input_reset_count``
     - 12
     - ``clk``
     - a soft reset write and the 32 cycles of its pulse
   * - line buffer
     - ``mode``, ``ending``, ``line_full``, ``pad_count``, ``flush_count``,
       ``written``, ``tone_seen``, ``last_buffer``, ``step_busy``,
       ``step_half``, ``step_first``, ``step_emit``, ``step_tag``,
       ``col_valid``
     - 29
     - ``clk``
     - sequencer events, steps and column handshakes
   * - video output
     - ``write_pointer``, ``read_pointer``, ``line_open``, ``frame_open``
     - 12
     - ``clk``
     - a result written or taken, or a pipeline clear
   * - video input
     - ``in_frame``, ``write_gray``
     - 6
     - ``vin_pclk``
     - a frame edge or a FIFO push
   * - window
     - ``credit_count``
     - 5
     - ``clk``
     - a slot start or an output pop, not both
   * - tone
     - ``state``, ``phase``, ``lut_valid``
     - 5
     - ``clk``
     - curve build steps
   * - SPI
     - ``frame_read``, ``acknowledge_toggle``
     - 2
     - ``spi_sclk``, ``clk``
     - bit 0 of a frame, an access

Together with the registers that load every edge, the synchronizers and the
arming flag, 4,527 of the 4,681 registers (96.7%) are gated or exempt. The
lanes load every edge by construction, and they also load between lines and
frames, when no slot runs. A gate on the slot phase would stop them there,
but that is an RTL change. The 154 open registers stay ungated in this
release because the RTL is frozen. They are small groups (at most 47 bits
each) that load rarely, and the synthesis keeps their enable multiplexers
because every register is kept under its source name for the sign-off's
RTL check.
