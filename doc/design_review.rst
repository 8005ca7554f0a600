Design review
=============

The plan was reviewed before design work by reading it against the
requirements and the kit's SRAM, pad, cell and technology views, one pass for
each kind of failure. A second set of cases came from a later reading of the
plan. Each row gives the failing case, its severity, the fix that is now in
the specification or the design, and the test or run that must show it. The
column *State* says whether that test has run and passed in the sign-off run
of ``runs/2026-12-25-signoff.rst``; where it has not, the row stays open. The
review eased no requirement. DR-15 and DR-16 come from the later reading,
DR-17 from our own work. DR-18 to DR-23 come from a reading of the signed-off
51.2% layout and its records, DR-24 to DR-27 from the closure that followed;
their state refers to ``runs/2026-12-25-closure.rst``. DR-28 to DR-37 come
from the review of the release 1.1 plan (clock gating throughout and spare
cells), read against the requirements and the plan only, before the RTL was
changed; their state refers to ``runs/2026-12-25-release-1.1.rst``.
DR-38 to DR-50 come from two readings of release 1.2's test plan
(``plan.rst``, Test, and ``test.rst``) and two of its SRAM test path, each
against the requirements and the plan only, before the RTL changed. DR-51
to DR-55 are the work items of release 1.2. Their state refers to
``runs/2026-12-25-release-1.2.rst``. DR-56 to DR-70 come from two readings
of release 1.3's at-speed plan (``plan.rst``, Test and At-speed test), each
against the requirements and that part of the plan only, before the
patterns were made. DR-71 to DR-75 are the work items of release 1.3. Their
state refers to ``runs/2026-12-26-release-1.3.rst``. RV-1 to RV-3 come from a
reading of the landed release 1.3, and SG-1 to SG-5 from a reading of the
135 MHz grade's plan (``plan.rst``, Speed grade 135) against the
requirements and release 1.3's figures, before the grade's work began.
DR-76 to DR-87 come from a second reading of that plan section, after the
trial placements, against the requirements only. DR-88 and DR-89 are the
work items of release 1.4. Their state refers to
``runs/2026-12-26-release-1.4.rst``. RV-4 to RV-6 come from a reading of
the landed release 1.4, EC-1 to EC-4 from a reading of the revision B plan
(``plan.rst``, Revision B) before the change, and RB-1 to RB-11 from a
second reading of that section against the requirements only, after the
first run of the ECO. Their state refers to
``runs/2026-12-26-release-1.5.rst``. RV-7 to RV-12 come from a reading of
the landed release 1.5, PC-1 to PC-5 from a reading of the plan's first
step of revision C (``plan.rst``, Revision C) before the work, and RC-1 to
RC-12 from a reading of that section's measures against the requirements
only, after they were written. Their state refers to
``runs/2026-12-27-power-by-mode.rst`` and ``runs/2026-12-27-main-line.rst``.
SP-1 to SP-11 come from a reading of the main line's RTL against the
interface specification, the integration notes and the hand-off notes. They
are changes to the documents alone, and their state refers to
``runs/2026-12-27-spec-probes.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 28 17 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - DR-1
     - ``rst_n`` rises while ``spi_cs_n`` is high and ``spi_sclk`` is stopped. A
       reset synchronizer on ``spi_sclk`` gets no edge, so the first bits of
       the next frame are sampled in reset.
     - high
     - SPI frame logic reset asynchronously by ``rst_n`` low or ``spi_cs_n``
       high, released by ``spi_cs_n`` falling and timed as recovery. A flag
       set by ``rst_n`` makes the port ignore a frame under way at release.
       Request toggle and write holding register on ``rst_n`` only.
     - bench ``spi`` and ``resets``; recovery check in func timing
     - passed (bench spi and resets; recovery in func timing)
   * - DR-2
     - A full frame with the plateau above every bin has a clipped total of
       327,680, which a 15-bit divisor reads as 0. A range table with entry 0
       at 0 gives a weight sum of 0 on a flat scene.
     - high
     - The curve build shifts the cumulative count and the total right
       together until the total fits 15 bits. A zero weight sum gives the
       center pixel as base. Both in the model.
     - bench ``histogram`` (total above 32,767) and ``borders`` (all-zero
       range table); model tests
     - passed (bench histogram and borders; model tests)
   * - DR-3
     - At C = 3 the engine outpaces the output by one pixel in four, and the
       flushed rows could run together with no line gap.
     - medium
     - A 16-entry output queue returns credits to the engine, which issues a
       pixel only with a credit. Every output line is followed by at least one
       ``vout_clk`` period with ``vout_lval`` low.
     - bench ``frames`` (framing of flushed rows)
     - passed (bench frames and overflow at C = 2; C = 3 not built)
   * - DR-4
     - A ten-line workload from reset reads no curve and keeps the engine busy
       less than half the time, so power and drop sit below the real peak.
     - high
     - The workload opens with a short frame so a curve exists, then drives at
       least 18 lines of the hot-cold texture. The power window is input rows
       8 to 17, marked by ``FIGURE power_start_ns`` and ``power_end_ns``.
     - bench ``workload``; sign-off power and ir on that window
     - passed (bench workload; power 41.1 mW, drop 0.32%)
   * - DR-5
     - Facing SRAMs 90 um apart leave 45 um per pin edge, which failed global
       route on this kit, and the west column's nets crowd the east column's
       channel mouth.
     - high
     - Facing-pair channels of about 160 um. If the mouth is crowded, the
       window logic moves between the two columns.
     - global route of the first placement with no overflow, congestion map
     - passed (global route without overflow after the column gap widened to 100 um)
   * - DR-6
     - If the pipeline reset holds the SRAM output registers, BIST reads
       compare against 0. One register write that both releases the pipeline
       and ends BIST puts the histogram clear in the forbidden cycle.
     - medium
     - Output registers have no reset and load on every read. Two idle cycles
       on both ports around each BIST enable edge, checked by an assertion in
       the SRAM wrapper. The pipeline is released two cycles after the last
       BIST enable falls.
     - bench ``bist`` on RTL and on the final netlist
     - passed (bench bist on RTL and both netlists)
   * - DR-7
     - A frame that ends mid-line leaves old rows in the buffers beyond the
       cut, which the flush would use unflagged.
     - medium
     - A short or cut line is completed by repeating its last pixel up to the
       frame width, so every buffer row is written in full.
     - bench ``borders`` (frame ending mid-line), gate-level runs from random
       starts
     - passed (bench borders on RTL and netlists)
   * - DR-8
     - March BIST on ten SRAMs in parallel draws 42 to 64 mW, above the grid's
       budget, mostly in the west bank with no supply pad.
     - medium
     - BIST tests one SRAM at a time.
     - bench ``bist``; BIST power in the plan
     - passed (bench bist); BIST power is the plan's estimate, not measured
   * - DR-9
     - SRAM inputs need 0.9 to 1.4 ns of hold at the slow corner, so about 900
       pins would need delay cells in the channels.
     - medium
     - The SRAM clock pins are tapped from the tree about 0.7 ns ahead of the
       registers.
     - routed timing at slow and fast, hold cell count in the run record
     - passed (SRAM clocks 0.58 to 0.87 ns early at slow; hold +0.095 ns)
   * - DR-10
     - The technology LEF gives the vias a current limit of 0.4 with no unit.
       Per square micron it would allow about 14 uA a cut.
     - medium
     - The kit's process specification (SG13G2 Process Specification, section
       2.15) gives Via1 to Via4 0.4 mA per via, TopVia1 1.4 mA per via and
       TopVia2 10 mA per via; metals in mA per um of width. The own check uses
       70% of those at 1.25 times the peak power.
     - own current-density check, seen to fail on a bad input
     - passed (worst 37% of the 70% allowance)
   * - DR-11
     - A pixel-input reset in mid-frame clears the input buffer, and the core
       never sees the frame end. A core reset in mid-frame leaves the input's
       line tracker running.
     - medium
     - Both resets clear the input buffer on both sides. After either, the
       input waits for a new frame start. An input reset ends the frame in
       the core as if ``vin_fval`` had fallen.
     - bench ``resets``
     - passed (bench resets)
   * - DR-12
     - MISO launched on the rising edge needs the read data one edge after the
       last address bit, but the synchronized return takes several edges.
     - medium
     - A read frame has eight turnaround bits between address and data.
     - bench ``spi``
     - passed (bench spi)
   * - DR-13
     - If ``vin_fval`` falls long after the last line, the flushed rows miss
       the latency limit.
     - medium
     - The specification allows at most 16 ``vin_pclk`` cycles from the last
       line's end to ``vin_fval`` falling, and the latency figure covers the
       flushed rows.
     - bench ``workload`` latency over all rows
     - passed (latency 63 cycles over all rows)
   * - DR-14
     - ``stat_irq`` is bounded to 8.5 ns, and the 4 mA output pad alone takes
       8.6 ns into 10 pF at the slow corner.
     - low
     - Every output, ``stat_irq`` included, uses the 16 mA pad.
     - func timing of the ``stat_irq`` bound
     - passed (func timing, electrical)
   * - DR-15
     - A soft reset or BIST start resets the output stage. If it reaches the
       output registers outside their load cycle, data and framing change
       inside the encoder's setup window, and a reset of the clock divider
       shortens a ``vout_clk`` pulse.
     - medium
     - The divider is reset by ``rst_n`` only. The soft resets clear the
       output registers synchronously in their normal load cycle.
     - bench ``resets`` (outputs change only in the load cycle,
       ``vout_clk`` period unbroken); assertion in the output stage
     - passed (bench resets; load-cycle assertion)
   * - DR-16
     - A short line needs the rest of its row computed before the next line
       can be taken. With no limit on line spacing, the next line overruns
       the input buffer and damages a good line.
     - medium
     - The specification sets a minimum line-start spacing of ``W`` + 16
       pixel clocks. If the input buffer still overflows, the frame ends
       with the line in which the buffer filled (SP-7), ``STATUS.OVFL`` is
       set and input is dropped until the next frame start.
     - bench ``overflow`` and ``borders``
     - passed (bench overflow and borders)
   * - DR-17
     - ``spi_cs_n`` carries a 45 ns budget against ``spi_sclk``, but the plan's
       arming flag synchronizes it into ``clk``, a crossing that no 8.5 ns
       bound can hold: the early sign-off found it unbounded.
     - medium
     - The arming flag is a flop with asynchronous set and clear in the SPI
       domain: set while ``spi_cs_n`` is high, cleared by ``rst_n``. No path
       from the pin enters ``clk``, and the 100 ns rule after ``rst_n`` is
       gone.
     - bench spi (frame across the release of ``rst_n`` ignored); crossings
     - passed (bench spi, crossings, constrained)
   * - DR-18
     - The core was sized from the floorplan's estimate of the cell area,
       which fell by sign-off, so the layout signs off at 51.2% against the
       specification's 53%. The own check allowed 53 +- 3 points.
     - medium
     - Core and die sized from the signed-off area (core 1,657.92 x
       1,655.64 um, die 2,378 um). The own check holds the final layout to
       53 +- 0.5 points and fails on the old outline.
     - whole sign-off run and own floorplan check
     - passed (release-build-1: goal die_area_um2; own floorplan check 53.4%)
   * - DR-19
     - The power analysis gives the ten SRAMs 0.83 mW, where the workload's
       access rates and the Liberty's 36 pJ a read and 42 pJ a write give
       several milliwatts. It weights each access condition by the product
       of the enables' separate duty cycles.
     - high
     - Accesses counted on the workload (``make sram-power``, 4.73 mW in
       all, HIST 1.33 mW), and HIST's figure added to every SRAM in the
       sign-off's power, drop and current density.
     - run sram-power-1; power, ir and own current-density check
     - passed (sram-power-1; release-build-1 power 55.28 mW, ir, own current-density check)
   * - DR-20
     - The specification asks for clock gating throughout, but no report
       shows which registers are behind a gate.
     - low
     - Share by unit from the synthesized netlist, each ungated group with
       its reason in the plan. 154 registers in small groups hold their
       value without a gate and stay open while the RTL is frozen.
     - run clock-gating-1 (``make clock-gating``)
     - open (154 registers, listed in the plan)
   * - DR-21
     - Mutant 107 (the line buffer's full-frame term of its frame end stuck
       at 0) survives, and no bench run drives a frame of 513 lines whose
       last line is cut.
     - low
     - Case ``tall_cut`` in the borders run, checked against the model.
       The run shows the term cannot change an output: the column count is
       always zero when line 513 is cut, so the mutant is equivalent in
       effect.
     - bench borders; mutants
     - passed (bench borders); mutant survives with that reason
   * - DR-22
     - Mutant 3 (the select of ``u_scan_mux3`` stuck at 0) survives the
       bench's scan test.
     - low
     - None at RTL: the chain ends are tied to 0 in the RTL, and the video
       register that the mutant shows stays 0 in shift after the chains
       are flushed. The scan shift simulation on the routed netlist checks
       the chain end itself.
     - own scan shift simulation
     - open (reason in the closure record; own scan shift simulation passes)
   * - DR-23
     - The kit's stricter antenna deck and its extra DRC rules were never
       run on the final GDS.
     - medium
     - Both run once on the final GDS with seal ring and fill.
     - ``make antenna``; ``signoff/nacre_extra.toml`` with ``--only drc``
     - passed (antenna-2 and release-build-1's DRC with the extra rules: 0 markers)
   * - DR-24
     - On the 53% core the line-buffer logic in the 100 um column gap
       overflows global routing by 1,211 tracks beside LB1 and LB2.
     - high
     - Columns 200 um apart; a density limit in the gap was tried and made
       it worse.
     - global route and the final route
     - passed (grt-53f and the final global route, 147 single tracks; route 0 violations)
   * - DR-25
     - The tree builder put an inverter at the clock root, the SRAM clock
       taps' walk followed buffers only, and all ten SRAMs were tapped from
       the clock pad: fanout 11 against 8.
     - medium
     - The walk passes inverters, keeps nets of the root's polarity and
       drops a net once it has a tap.
     - sign-off electrical
     - passed (release-build-1 electrical)
   * - DR-26
     - The hand-off views were extracted with the kit's experimental RC
       rules, 2.7 times sign-off's capacitance, so the timing models and
       SPEF disagreed with sign-off by several nanoseconds.
     - medium
     - The views extract with the platform's rules and the technology
       LEF's via resistances, scaled per corner as sign-off's.
     - ``make handoff``: model against flat timing per interface
     - passed (make handoff on the 53% layout: the models within 16.6 ps of flat timing on every compared arc)
   * - DR-27
     - With the columns 200 um apart a TopMetal1 strap lies on the east
       column's west edge, and the grid step cannot place 102 via stacks to
       the rails beside it.
     - medium
     - The TopMetal1 straps start 21.84 um from the core's west edge, at
       least 9.8 um from every vertical SRAM edge.
     - CI's flow-log check of the grid step
     - passed (CI on ``1a9314c``: no grid warning)
   * - DR-28
     - A stage's valid flag sits behind a gate opened by the input valid
       alone. In cycle 5 of a slot lanes 9 to 17 get no tap, the gate shuts
       with ``index_valid`` at 1, and column 7 is added twice. In the detail
       path ``cored_valid`` stays 1 and every pixel is queued about six
       times.
     - high
     - One gate per stage, opened by its input valid or its own valid, for
       data, flag and zero-forced terms together.
     - bench, all twelve runs on RTL and netlists
     - passed (bench 12 of 12 on RTL; gatesim 24 of 24 on both netlists, release-1.1-main)
   * - DR-29
     - ``sample_data`` gated on the sampled line valid misses the first
       pixel of each line, which arrives on the same edge as the rising
       ``vin_lval``.
     - high
     - The pad capture registers stay free and are listed with their
       reason.
     - bench ``smoke``, ``frames`` and ``borders``
     - passed (bench smoke, frames and borders, release-1.1-main)
   * - DR-30
     - Eighty spare islands add 17,700 um2 and take utilization from
       53.4% to 54.1%, out of the 53 +- 0.5 point window. At 53.0% exactly
       the die would be 5.729 million um2, over the goal.
     - high
     - The core is sized again from the 1.1 netlist with the spares, inside
       the die-area goal, and the island count is derived from that budget.
     - own floorplan check on the final layout; sign-off die area
     - passed (53.3% on the final layout; die 5,716,881 um2)
   * - DR-31
     - The window's ``first_at`` and ``last_at`` shift behind a gate that
       shuts when the phase empties, so the last slot of a line never
       closes and its pixel waits for the next line.
     - medium
     - The gate is opened by a start or any bit of ``phase``, ``first_at``
       or ``last_at``.
     - bench ``workload`` (latency) and ``short_line``
     - passed (workload latency 63 cycles as in 1.0; short_line)
   * - DR-32
     - ``hist_count`` was forced to zero when no pixel is counted. Under
       a load-condition gate it keeps the last count, which a reader
       without a valid would add.
     - medium
     - ``hist_count`` follows the stage rule, so it is written to zero
       after the last counted pixel.
     - bench ``frames`` and ``workload`` (tone curve against the model)
     - passed (bench frames and workload against the model)
   * - DR-33
     - ``credit_count`` loads on a start or a pop only. A ``pipe_clear``
       with results queued loses their credits, and a full queue
       deadlocks the engine.
     - medium
     - Synchronous clears count as load conditions and open the gates of
       the registers that they clear.
     - bench ``resets`` (soft resets in mid-traffic)
     - passed (bench resets)
   * - DR-34
     - The power saving cannot be read from the plan. Vertical blanking
       is not idle (four flushed rows and the curve build), most in-line
       gaps are single cycles, the peak window has no blanking, and a gate
       on one flop saves nothing.
     - medium
     - Before and after at the same window, corner and SRAM figure, by
       unit and for the clock tree; a blanking window after the curve
       build; small groups share a gate.
     - power runs of the release 1.1 record
     - passed (power-typical-1.1, power-blanking-1.1, power-fast-1.0; runs/2026-12-25-release-1.1.rst)
   * - DR-35
     - The enable budget of a gate was stated as the whole cycle. The
       gate's clock pin sees the edge ahead of its flops, and strobe
       enables carry next-state logic.
     - low
     - Budget stated against the gate's pin; sign-off times each gate's
       enable as a clock-gating check.
     - sign-off timing in every mode and corner
     - passed (release-1.1-main slack, 63 items; worst gate enable +0.984 ns)
   * - DR-36
     - Spare flops with a tied clock fail the clock-gating report; one tie
       cell drives 23 pins against the fanout limit of 8; a grid of islands
       drops cells into the SRAM pin channels and the line-buffer gap.
     - low
     - The report names and counts ``spare_*`` cells; ties are split so that
       none drives more than eight pins; grid points in the channels and
       the gap are dropped.
     - ``make clock-gating`` on the final netlist; sign-off electrical; own floorplan check
     - passed (clock-gating-2 on the routed netlist; electrical 28 of 28; own floorplan check)
   * - DR-37
     - ``pixel_last`` and ``overflow_wait`` of the video input appear in
       neither the gated nor the free list.
     - low
     - Both are gated by the pulse rule and listed.
     - ``make clock-gating``
     - passed (clock-gating-2: both behind the framing gate)
   * - DR-38
     - A stuck-at 0 on the histogram increment bit that drives ``A_DIN[3]``:
       the SRAMs are black boxes to the patterns, and the memory BIST works
       through the macros' own BIST port, so neither test sees it. 5,861 faults
       (1.9%) in front of and behind the SRAMs are tested by nothing.
     - high
     - Test path in each SRAM wrapper: in test mode the output register loads
       the functional port's data folded with address and strobes. Paid for by
       fewer spare islands (34 for 69).
     - ATPG on the new routed netlist; pattern simulation
     - passed (atpg-3: test coverage 98.48%; SRAM shadow 5,861 faults in
       atpg-1, 3,587 in atpg-3)
   * - DR-39
     - A 590-character unload read in time order rather than chain order, or a
       589-flop chain loaded from the first shift cycle, fails every pattern on
       a good die; the file defined neither.
     - high
     - ``test.rst`` defines the unload's order like the load's, with a worked
       example, and the padding of short chains (pad first, last strobe
       ignored).
     - ``make pattern-sim`` (the bench applies exactly these rules)
     - passed (pattern-sim-3: 302,784 bits, no mismatch; pattern-sim-fault-3
       failed as it must)
   * - DR-40
     - The pixel clock pad, the functional inputs of the test clock
       multiplexers, the reset synchronizers' functional paths and the scan
       output multiplexers' video inputs are held still in scan test and not
       used by the BIST: a stuck pixel clock passes production test.
     - high
     - A functional test in the production program (``test.rst``): test mode
       low, a fixed frame twice, output compared with the model.
     - the bench's ``smoke`` run; its stuck-at coverage is not measured
     - open: coverage of the functional test not measured
   * - DR-41
     - The set-up sequence could not be followed literally: no time to restore
       inputs after ``pulse none``, no strobe point, no rule for which inputs
       return to their set-up values.
     - medium
     - ``test.rst`` gives the tester cycle (40 ns, inputs at the start, strobe
       at 19 ns, ``clk`` high from 20 ns) and the capture timing for both
       pulses.
     - ``make pattern-sim``
     - passed (pattern-sim-3: 302,784 bits, no mismatch; pattern-sim-fault-3
       failed as it must)
   * - DR-42
     - In test mode the former crossings are ``clk``-to-``clk`` paths through
       the test clock multiplexers; a hold race there would fail good dice.
     - medium
     - None needed: the scan-mode constraints have one clock and no exception,
       so sign-off times setup and hold on every such path in scan mode. Stated
       in ``test.rst``.
     - sign-off timing, scan mode, slow and fast
     - passed (release-build-3: hold in scan mode +0.143 ns at fast, +0.422 ns
       at slow)
   * - DR-43
     - The patterns were only simulated without delays, which cannot show the
       lockup latches or the capture timing working.
     - medium
     - The pattern subset also runs with an SDF of the routed netlist from the
       sign-off's extracted parasitics.
     - ``make pattern-sdf``, ``make pattern-sim PATTERN_SDF=...``
     - passed (pattern-sim-sdf-3 at slow and fast: no mismatch; at fast the
       SRAM models' fixed 1.0 ns hold checks fire, which sign-off's timing
       does not share)
   * - DR-44
     - No BIST procedure or time for the tester; a BIST run with ``test_mode``
       high would miscompare every read once the test path exists.
     - medium
     - ``test.rst`` gives the BIST procedure (functional mode, time 53,100
       cycles). ``test_mode`` is 0 by case analysis in the func and bist
       constraints.
     - bench ``bist`` run; sign-off timing in bist mode
     - passed (bench bist; release-build-3 timing in bist mode; the BIST runs
       on the final netlist in gatesim)
   * - DR-45
     - Test coverage was defined differently in the plan and in ``test.rst``
       (97.83% against 98.05% on the same counts), and a spares-included test
       coverage contradicted the definition.
     - low
     - One definition, in ``test.rst``; the plan refers to it. The spares are
       reported as a class and in fault coverage.
     - ``make atpg`` report
     - passed (definitions in ``test.rst``)
   * - DR-46
     - A spare flop used by an ECO would be a register outside every chain.
     - low
     - Rule in the plan: such an ECO stitches the flop into a chain in metal
       and the patterns are made again.
     - none until an ECO uses a spare
     - open: no ECO has used a spare
   * - DR-47
     - The spare section still gave release 1.1's pitch and 69 islands; a flow
       set from it would end at 53.62%, past the 53.5% edge.
     - medium
     - Section rewritten with the new rate, pitch and the run's figures.
     - own floorplan check on the final layout
     - passed (own floorplan check, release-build-3: 53.2%)
   * - DR-48
     - The plan said the SRAM read path had over 3 ns of slack; by its own
       budget it has about 1.9 ns, and the new multiplexer takes about 0.2 ns
       of it.
     - medium
     - Budget restated with the multiplexer and the setup, about 1.4 ns left;
       sign-off times the path in func and bist mode.
     - sign-off timing, func and bist, slow
     - passed (release-build-3: worst setup-side slack +0.709 ns in func and
       bist at slow)
   * - DR-49
     - The test path's cost left out the buffers for 320 select pins; the fold
       shared among the eight line buffers leaves a buffer on one buffer's
       branch unobserved.
     - low
     - Buffers counted (about 60 cells); cells after the shared fold are
       counted by the ATPG in the SRAM shadow.
     - ATPG on the new routed netlist
     - passed (atpg-3 counts them: SRAM shadow 3,587 faults)
   * - DR-50
     - The outputs other than ``vout_data`` had no defined value while
       shifting, and pattern 0 fitted no stated kind.
     - low
     - ``test.rst``: those outputs are not compared while shifting; pattern 0
       is a shift-kind pattern with one extra edge; the ``measure`` ports are
       listed.
     - ``make pattern-sim``
     - passed (pattern-sim-3: 302,784 bits, no mismatch; pattern-sim-fault-3
       failed as it must)
   * - DR-51
     - Release 1.1 had no test patterns and no fault coverage for its full
       scan.
     - high
     - Own stuck-at ATPG on the routed netlist (``scripts/atpg``), classes and
       coverage in ``test.rst``; target 95% test coverage. Two open tools tried
       first and found wanting.
     - ``make atpg``, ``make atpg-selftest``, ``make atpg-target``, ``make
       atpg-crosscheck``
     - passed (atpg-3: test coverage 98.48%; SRAM shadow 5,861 faults in
       atpg-1, 3,587 in atpg-3)
   * - DR-52
     - No pattern had been applied through the pads to the routed netlist.
     - high
     - Pattern bench through the pads, a subset of 64 patterns, and a run with
       a stuck net that must fail.
     - ``make pattern-sim``, ``make pattern-sim-fault``
     - passed (pattern-sim-3: 302,784 bits, no mismatch; pattern-sim-fault-3
       failed as it must)
   * - DR-53
     - Release 1.1's mutants 1, 2, 4 and 21 survived; the stage-gate assertions
       were dropped; three gate-enable terms were needed by no run.
     - medium
     - New checks inside the twelve runs, an RTL-only run, an RTL probe build;
       assertions back; a case for ``hist_write``; the strobe gate's two terms
       shown to be needed by no input (by reasoning and simulation).
     - sign-off mutants and bench; ``make bench-probes``
     - passed, two survivors listed (release-build-3: 28 of 30, 20 of 20;
       survivors 1 and 21 with reasons)
   * - DR-54
     - The specification left four behaviours unstated (``FRAME_SIZE`` timing,
       what ``PAR_COUNT`` counts, a ``CORE_RST`` write during a core reset, the
       input buffer at a frame end), and ``COLUMNS`` = 3 would collide on the
       histogram SRAM.
     - low
     - Stated in ``interface.rst`` and checked by the bench; elaboration stops
       above ``COLUMNS`` = 2, and the plan says what 3 would need.
     - bench runs ``frames``, ``parity``, ``resets``, ``overflow``; elaboration
       at ``COLUMNS`` = 3
     - passed (bench; elaboration stops with the message)
   * - DR-55
     - Release 1.2 must sign off with the new RTL and bench.
     - high
     - Layout redone from synthesis; whole sign-off, own checks, release check,
       hand-off with the patterns.
     - release-build-3, release-check-3, release-handoff-3
     - passed (release-build-3: SIGNOFF PASS, 30 passed, own checks 8 of 8;
       release-check-3: SIGNOFF PASS; release-handoff-3: 40 files read back)
   * - DR-56
     - The plan said that a die failing the functional clock cannot pass the
       patterns, but gave no test supply or temperature. The worst capture path
       takes about 7.2 ns at the slow corner and 4.8 ns at 1.2 V and 25 C, so
       8.51 ns on a room-temperature tester passes a die up to about 12 ns at
       slow.
     - high
     - The plan states that the patterns are timed at the slow corner, and that
       a tester at 1.2 V and 25 C needs about 5.3 ns between the edges to be as
       strict (ratio 0.62 of the worst capture paths). The claim is gone.
     - STA of the worst capture paths at slow and typical (atspeed-2)
     - closed (atspeed-2: 0.62 at typical)
   * - DR-57
     - Transition faults are detected through any path, often a short one, so a
       small delay on one of the longest paths can pass. The reset release
       (``rst_n`` held), the port paths and the macros' inputs switch in no at-
       speed pattern.
     - high
     - None in release 1.3. The plan lists what the patterns leave; no path-
       delay or timing-aware patterns are made. These paths keep their static
       timing.
     - none
     - open
   * - DR-58
     - Nothing showed that the patterns test delay: a zero-delay simulation
       passes at any spacing, and a late gate enable or a race shows only with
       delays.
     - medium
     - The subset runs on the routed netlist with SDF at slow and fast, and
       once at slow with one cell's delay raised by more than its path's slack,
       which must fail.
     - ``make pattern-sim-atspeed``, ``make pattern-sim-atspeed-delay``
     - passed (pattern-sim-atspeed-2: 0 mismatches at slow and fast; pattern-sim-atspeed-delay-2 failed as it must)
   * - DR-59
     - The test path observes an SRAM's address, data and strobes at the fold,
       against the register's setup, while the macro pin needs them earlier
       (SRAM clock 0.7 ns early plus its setup). A 0.5 ns defect after the fold
       tap passes the patterns.
     - medium
     - None in the RTL. The plan states the gap. The macro pins keep their
       static timing in every mode.
     - sign-off timing of the macro pins
     - open
   * - DR-60
     - Launch from a random load switches several times more registers than the
       camera, and all ten SRAMs are enabled at random. The grid was judged at
       1.25 times the functional peak only.
     - medium
     - None in release 1.3. Release 1.5's layout was measured by mode
       (``plan.rst``, Revision C, Power by mode): every mode's mean over
       whole patterns at 1.25 times, each with its own SRAM figures, and the
       launch cycle against the worst functional cycle. No low-toggle fill
       is needed: the pattern means stay below the peak load, and BIST,
       which exceeds it, is within the margins on its own drop and current
       density.
     - power, drop and current density by mode at both grades
     - passed (power-engine-4 to -6: pattern means 37.9 and 37.5 mW against
       40.7 and 55.2 mW at peak; worst drop 0.693% in BIST at grade 135,
       worst current density 46.0% of the allowance in the glitch window;
       the launch cycle draws 1.58 and 1.65 times the worst functional
       cycle)
   * - DR-61
     - If any register were clocked by the core/4 divider, shift would clock it
       from scan data and capture from a loaded phase, and no test multiplexer
       covers it.
     - medium
     - No change needed: the output stage runs on ``clk`` behind a clock gate
       that the divider enables, and ``vout_clk`` is a register output. Stated
       in the plan.
     - sign-off clocks and timing in ``atspeed`` (every register on ``clk``)
     - passed (release-build-4: clocks and timing in ``atspeed``)
   * - DR-62
     - The coverage definition could leave out faults that the ATPG only gave
       up on, and kept unclear whether the SRAM shadow counts. The set-up
       classes (reset, scan enable and scan input pins) are several percent of
       the list.
     - medium
     - Test coverage leaves out only classes proven untestable by any pattern
       of the procedure. Masked, SRAM shadow and read path, aborted and
       undetected faults stay in. A stricter figure keeping the set-up classes
       in, and each class's count, are reported beside it.
     - ``make atpg-transition``
     - passed (atpg-transition-2: 98.19%, 85.13% with the set-up classes counted)
   * - DR-63
     - 85% transition and 95% stuck-at coverage are low for an automotive part
       (about 5,000 defects per million at 90% yield and 95% coverage).
     - medium
     - None. The targets stay floors and the measured figures are reported. A
       defect-level goal needs the yield, which is not known.
     - none
     - open
   * - DR-64
     - The tester rules were in tester cycles. A tester that makes the pulse
       pair with an 8.51 ns timing set would hold the inputs only 8.51 ns,
       below the 34.04 ns multicycle, and the bench would still pass. ``clk``
       between the pulses was not stated.
     - medium
     - The rules are in nanoseconds at the pads, ``clk`` stays low but for the
       two pulses, and a cycle table is given. The pattern bench asserts the 40
       ns rules in absolute time, and a self-test shows the assertion firing.
     - pattern bench assertion and its self-test
     - passed (pattern-sim-atspeed-selftest-2: both rules fire alone)
   * - DR-65
     - Nothing kept the mode closed: repair did not see it, so a later change
       could open it unseen.
     - low
     - The flow repairs and times ``atspeed`` with the other three modes, and
       sign-off times it at every corner.
     - flow repair report (four modes); sign-off timing
     - passed (release-build-4: repair in four modes, sign-off timing)
   * - DR-66
     - The pixel and SPI domains run at 50 and 100 ns in the camera but are
       tested at 8.51 ns, and their crossings as single-cycle paths. The plan's
       sentence that each path meets its camera clock was wrong for them.
     - low
     - Sentence corrected. Testing them faster is kept: they meet 8.51 ns at
       slow, and the functional crossings are bounded at 8.5 ns anyway.
     - sign-off timing in ``atspeed``
     - passed (release-build-4: ``atspeed`` setup +0.943 ns at slow)
   * - DR-67
     - The ATPG model of the clock-gate latch, the lockup latches and the SRAMs
       was not stated. A gate modelled without its latch would predict an extra
       pulse when its enable rises during the launch pulse.
     - medium
     - The plan states the model: the gate latch is open while ``clk`` is low,
       lockup latches lie on the scan paths only, SRAM outputs are unknown. The
       SDF pattern runs check the expected values.
     - ``make pattern-sim-atspeed``
     - passed (pattern-sim-atspeed-2)
   * - DR-68
     - The detection rule named the launch and capture frames so that it could
       be read as a transition at the capture edge.
     - low
     - Restated by when the pin settles: before the launch edge, and between
       launch and capture.
     - none (text)
     - closed
   * - DR-69
     - The port budget was called the scan mode's quarter, which is 10 ns there
       and 2.13 ns here.
     - low
     - Reworded: a quarter of each mode's own period.
     - sign-off port budgets
     - passed (release-build-4: sdc check)
   * - DR-70
     - The mode's worst slack is on a lockup latch into a scan input, a path
       that only shift uses.
     - low
     - None. It stays timed as the stricter choice, and the worst capture path
       is reported beside it.
     - sign-off timing in ``atspeed``
     - closed (release-build-4: after repair in four modes the worst ``atspeed`` path is a capture path, +0.943 ns)
   * - DR-71
     - Release 1.2 had no at-speed mode, so delay faults had no patterns.
     - high
     - Mode ``atspeed`` in the constraints and sign-off configuration, at the
       functional clock.
     - whole sign-off in four modes
     - passed (release-build-4: SIGNOFF PASS in four modes)
   * - DR-72
     - No transition-delay patterns or coverage.
     - high
     - Two-frame ATPG with its classes, masks from the at-speed timing, self-
       test and 85% target.
     - ``make atpg-transition``, ``make atpg-transition-selftest``, ``make
       atpg-transition-target``, ``make atspeed-untimed``
     - passed (atpg-transition-2: test coverage 98.19%, self-test and masks passed)
   * - DR-73
     - The stuck-at classes had not been cross-checked on release 1.2's
       netlist.
     - low
     - The open tool's view keeps the SRAM outputs as unknown inputs.
     - ``make atpg-crosscheck``
     - passed (xcheck-2: no untestable fault detected)
   * - DR-74
     - The integration review's two input corners had no bench case: a one-
       pixel last line with the minimum vertical blanking, and the latency of
       row H-4 at the minimum line period.
     - medium
     - Bench cases with their figures, and the readout period as a plusarg.
     - bench
     - passed (bench-cases-2: margin 14 core cycles, latency 49.80 cycles)
   * - DR-75
     - Release 1.3 must sign off with the new mode and patterns.
     - high
     - Whole sign-off, own checks, release check, hand-off with the at-speed
       constraints and patterns.
     - release-build, release-check and release-handoff of 1.3
     - passed (release-build-4, release-check-4, release-handoff-4)
   * - RV-1
     - The transition test coverage of 98.19% left the held and no-launch
       classes (40,407 faults) out of its denominator, which overstates the
       set by about ten points against the usual convention.
     - medium
     - Only tied, unused and redundant faults leave the denominator, and the
       scan-path pins (scan data and enable inputs, lockup latches, the
       ``scan_en`` tree) leave it by name, listed by group and class. The
       85% target binds on that figure, with the strict one beside it.
     - transition ATPG report and target
     - passed (release-build-5: 93.61% headline, 86.11% strict)
   * - RV-2
     - The hand-off read back the timing models and the func constraints
       only.
     - low
     - Every mode's constraints of both grades are handed off and timed on
       the final netlist with sign-off's parasitics, and their worst slacks
       are compared with sign-off's (5 ps for setup and hold, 20 ps for the
       other checks).
     - ``make handoff``
     - passed (release-handoff-8: the constraints read back in sign-off's
       timer, 0 of 132 comparisons failed, setup and hold within 0.0 ps,
       the others within 0.3 ps); open before that (release-handoff-5:
       removal in scan at fast 22.8 ps off; release-handoff-6: 15 setup
       figures up to 26.8 ps off in the layout flow's timer)
   * - RV-3
     - The 14-cycle margin after a one-pixel last line is in core cycles
       against a blanking fixed in time, so it follows the core clock.
     - low
     - Each grade prints its own margin; the integration notes give both.
     - bench case at each grade
     - passed (bench-cases-135: 2,636 core cycles at 135 MHz, 14 at
       117.5 MHz); the locked case cannot bracket the larger margin and is
       listed in ``tb/pending``
   * - SG-1
     - At 7.407 ns an SRAM read leaves about 0.15 ns before lead, multiplexer,
       wire and setup, and the macro with the smallest lead would miss.
     - high
     - A repeater spine from the clock root with ribs into each SRAM
       channel, and two buffers that delay the register tree; every lead is
       aimed at 1.2 ns, and the tree step fails below 1.0 ns.
     - placed timing at the grade by path class; the lead check seen to fail
       once
     - passed (trial-a's first tree run stopped on six leads of 0.80 to
       0.94 ns; ``make sram-lead-selftest``; release-build-5: leads
       1.195 to 1.353 ns, worst read +0.724 ns at sign-off)
   * - SG-2
     - The lane path from the window's phase register reads -0.45 ns in the
       flow at the grade, in 18 cones of 29 levels.
     - medium
     - One copy of the phase per three lanes (27 registers), after two trial
       placements; no repair area of its own, and the spare islands go to
       one per 1,900 cells (24 islands), never below 17.
     - trial placements at 7.407 ns, before and after
     - passed (trial-a and trial-c in ``plan.rst``; release-build-5: the
       worst path at the grade runs from a phase copy into a lane's range
       index, +0.361 ns)
   * - SG-3
     - ``rst_n``, ``stat_irq`` and the crossings lose 1.1 ns of their bound;
       a reset path measured 7.52 ns in release 1.1.
     - medium
     - Budgets from release 1.3's delays in the plan; the flow repairs every
       mode against 7.4 ns.
     - grade sign-off's bounded-path items
     - passed (release-build-5: ``rst_n`` +0.668 ns, ``stat_irq`` +2.033 ns,
       crossings into ``clk`` +1.852 ns)
   * - SG-4
     - Video out has three core periods, not four.
     - low
     - Budget corrected in the plan and the specification: 6.33 ns.
     - grade sign-off's port items
     - passed (release-build-5: worst video output +5.680 ns)
   * - SG-5
     - The plan scaled power by the clock alone.
     - low
     - SRAM accesses counted on the grade's workload (HIST 2.04 mW at fast);
       power, drop and current density from the grade's own run.
     - grade's power, drop and current-density runs
     - passed (release-build-5: 76.26 mW, drop 0.449% and 0.378%, current density
       37.5% of the allowance)
   * - DR-76
     - The ``rst_n`` budget did not add up to its own measurement, and the
       register tree's delay raises the scan mode's removal requirement.
     - high
     - Budget rederived from the measured parts (7.38 ns of 7.4 ns on release
       1.3's layout); the routed layout is judged on the bound at slow and on
       removal at fast.
     - grade sign-off, ``rst_n`` at slow and removal in scan at fast
     - passed (release-build-5: bound +0.668 ns, removal +0.539 ns)
   * - DR-77
     - ``rst_n`` drives about 800 resets and gate enables with no
       synchronized release.
     - high
     - None: assertion reaches every reset directly, and release comes
       through each domain's synchronizer, which ``rst_n`` holds in reset.
       The plan now says so.
     - bench ``resets`` run; sign-off ``crossings``
     - closed (release-build-5: both pass)
   * - DR-78
     - Scan seemed to run on the functional pixel and SPI clocks, with the
       lockup link's hold check lost to the new bound.
     - high
     - None to the design: ``test_mode`` puts both domains on ``clk``, and
       the scan mode times the link with setup and hold at 40 ns. The bound
       applies in the functional modes only; the plan states it.
     - sign-off ``scan`` at slow and fast
     - closed (release-build-5: scan hold +0.084 ns at fast)
   * - DR-79
     - No routed, fast-corner or OCV figure showed that the grade closes.
     - high
     - Sign-off of the routed layout at the grade in four modes at three
       corners with 5% derates.
     - grade sign-off
     - passed (release-build-5: SIGNOFF PASS nacre135, setup +0.361 ns, hold
       +0.084 ns)
   * - DR-80
     - Sign-off times with the flow platform's older Liberty, the flow with
       the kit's, which is slower.
     - high
     - Both readings are recorded; the ECO stage repairs any path under
       0.08 ns on the kit's Liberty.
     - flow's routed timing beside sign-off's
     - passed (release-build-5: kit's Liberty +0.287 ns setup, +0.083 ns hold
       before the ECO, which found nothing to repair)
   * - DR-81
     - SRAM minimum period and pulse width, the lead against each read's
       own capture register and hold of the read at fast were not shown.
     - medium
     - Sign-off's slack checks include the macros' and pads' pulse width and
       period; read slack and read hold per macro are in the record.
     - grade sign-off; path classes at slow and fast
     - passed (release-build-5: read setup +0.724 ns, read hold
       +1.651 ns at worst)
   * - DR-82
     - The utilization arithmetic could not be checked.
     - medium
     - The plan defines utilization and its base (2,789,234 um2, 27,892 um2
       a point).
     - floorplan check on the final layout
     - passed (release-build-5: 53.3%)
   * - DR-83
     - The spare island count was overstated.
     - medium
     - The layout's count stands in the plan: 24 islands, 2,360 um2
       returned, 7 above the floor.
     - none (text)
     - closed
   * - DR-84
     - The power scaling contradicted itself (38% against a window 1.2 times
       shorter).
     - medium
     - The plan separates the 60 Hz readout (40% more pixels a second) from
       the bench's workload (same lines in pixel clocks, 20%), on which
       sign-off's power is taken.
     - none (text)
     - closed
   * - DR-85
     - The measured rate of 24.052 Mpixel/s exceeds a 24 MHz input.
     - medium
     - None: the figure is a line's pixels over the time from its first to
       its last output pixel (``interface.rst``), not a sustained rate. The
       workload's margin over the 23.9 Mpixel/s goal is 0.6%.
     - none (text)
     - closed
   * - DR-86
     - The lane remedy was weakly supported and its register counts did not
       fit.
     - medium
     - The plan gives 27 registers (five bits in one column group, four in
       the other, three copies each), the netlist's count (4,744 against
       4,717) and says that the trials do not decide the area; the
       assertion is off in test mode.
     - synthesized register count; bench at both grades
     - passed (release-build-5)
   * - DR-87
     - Pin timing, grade screening and a grade identifier were missing for
       an integrator and for production test.
     - medium
     - ``interface.rst`` gives both grades' port budgets and output timing,
       ``test.rst`` how a die is screened for the grade. No register
       identifies the grade; the part number must.
     - none (text)
     - closed
   * - DR-88
     - The grade needs its own limits, sign-off configuration and
       constraints by mode.
     - high
     - ``signoff/nacre135.toml``, ``signoff/nacre135.limits.toml``,
       ``design135.json`` and ``constraints/grade135``.
     - ``signoff validate``; grade sign-off
     - passed (release-build-5)
   * - DR-89
     - Release 1.4 must sign off one layout at both grades.
     - high
     - Whole sign-off of both configurations on one clean build, own checks
       at each grade, release checks, hand-off of both grades.
     - release-build, release-check and release-handoff of 1.4
     - passed (release-build-5, release-check-5, release-check135-5); the
       hand-off's removal comparison stays open (RV-2)
   * - RV-4
     - Sign-off timed the standard cells with the flow platform's Liberty
       (0.1.3), while the flow closes on the kit's (0.1.4), about 0.07 ns
       slower on this layout; hold at fast had not been read at the kit's.
     - medium
     - Every configuration's corners name the kit's Liberty of their corner
       (``lib``). Release 1.4's layout was signed off once at it before the
       change: setup +0.144 ns at grade 135 (+0.361 ns with the platform's),
       +1.119 ns at the first grade, hold +0.066 ns.
     - sign-off of both grades at the kit's Liberty
     - passed at the first grade (rv4-nacre); at grade 135 every check
       passed but ``record`` (rv4-nacre135), and with ``--record``
       (rv4-nacre135-record): SIGNOFF PASS, 30 passed, setup +0.144 ns,
       hold +0.066 ns, 77.26 mW
   * - RV-5
     - The hand-off's read-back of the scan constraints read removal at fast
       22.8 ps below sign-off's, over the 20 ps allowed, with no cause.
     - low
     - Traced: both timers read the same path from ``rst_n`` to
       ``u_mbist.fail[0]``, and differ by 25 ps on one gate, the
       ``sg13g2_a21o_1`` that joins ``rst_n`` with the synchronizer's output
       (0.0667 ns at sign-off, 0.0417 ns in the read-back). Its Liberty has
       state-dependent arcs, and with ``test_mode`` held the two timers take
       different ones. Not mended; at the kit's Liberty the worst ends
       differ by 11.1 ps, within the limit.
     - ``make handoff`` read-back
     - traced (rv5-trace). Revision B's 15 setup differences in the
       layout flow's timer (release-handoff-6) were traced to its smaller
       reconvergence credit on opposite-edge lockup paths (handoff-crpr-1);
       the read-back now runs in sign-off's timer and every comparison
       passes (release-handoff-8). Release 1.4's constraints, read back
       the same way against its sign-off runs at the kit's Liberty, agree
       within 0.5 ps, removal in scan at fast within 0.0 ps
       (handoff14-sdc-1).
   * - RV-6
     - Grade 135's power workload kept the bench's line spacing, so a 60 Hz
       readout drew about 17% more in the SRAMs and pixel path than signed
       off.
     - low
     - The workload takes ``+line_spacing``; revision B's grade-135
       configuration runs it at 656 pixel clocks, and HIST's access power on
       it is 2.35 mW (2.04 before).
     - the grade's power, drop and current-density runs
     - passed (release-135-rerun: power, drop and current density on the
       peak-load workload)
   * - EC-1
     - The spi run reads every address against a register table that gives
       0 for unlisted ones, so it fails on ``REV`` and leaves black-hot on.
     - medium
     - The bench patch adds ``REV`` (RO, 1) and ``OUT_CTRL`` (RW, mask 1) to
       the table; the spi run checks both and leaves ``OUT_CTRL`` at 0.
     - revision B's bench at both grades
     - passed (release-build-6 and release-135-rerun, bench at both
       grades)
   * - EC-2
     - Sign-off allows twelve bench runs within 40 s, and the plan added up
       to five.
     - medium
     - The new cases join the frames and spi runs; still twelve runs. Summed
       run times on this machine under load: 61.0 s against release 1.4's
       59.8 s at the first grade, 67.6 s against 64.4 s at grade 135, so
       release 1.4's bench is over 40 s here too.
     - revision B's bench at both grades
     - passed (sign-off's bench check at both grades); over 40 s on this
       machine, as release 1.4's bench is, also without other load (62.1 s
       summed, bench-idle-1)
   * - EC-3
     - A ``POLARITY`` flop on a gated leaf loses writes, and on an early
       ungated net its scan link fails hold at fast.
     - high
     - ``POLARITY`` takes ``phase[0]``'s ungated leaf (fanout 1 to 2), island
       8, stitched just ahead of ``phase[0]``; link hold in shift at fast
       +0.268 and +0.257 ns (flow timing); write decode, reset and scan
       enable pins budgeted in the plan.
     - ECO sign-off of both grades; scan shift simulation on the ECO netlist
     - passed (release-build-6 and release-135-rerun: slack in every mode;
       scan shift of the 594-flop chain)
   * - EC-4
     - A revision that fixes Via3 alone must still change ``REV``; bits tied
       on Metal1 and Via1 would cost more masks.
     - medium
     - Tie stacks through Metal1 to Metal5, drawn by the ECO stage by
       default after the patch is routed, and written as ordinary wiring
       after their own route. The switch trial changed one layer each (bit 1
       on Via3, bit 2 on Metal1) and the gate-level spi run read 0x3 and
       0x5. Drawn before the patch's route, the stacks moved ``POLARITY``'s
       clock leaf and its slew went 2.3 ps over the limit.
     - switch trial (``make revb-rev-switch``); sign-off of a layout with the
       stacks
     - passed (release-build-8: both configurations PASS with the stacks;
       ec4-switch-2: Via3 alone changed; ec4-switch-gatesim: ``REV`` read
       0x0003 from all four starts)
   * - RB-1
     - The plan's function table and spare counts disagreed, and as written
       island 9 ran out of gates.
     - medium
     - Table corrected (0x11 decode: 2 nand2, 3 nor2, 2 inv); the ECO's
       report counts the spares used.
     - ECO report; spare count check
     - passed (spare check: 50 used, 310 left)
   * - RB-2
     - A ``REV`` bit can be switched once; a later second change of it would
       lack layers.
     - medium
     - Later metal fixes switch one bit each: ``REV`` reads 3, 7 and 15 for
       revision B's first three. Revision C added the base revision field
       and starts at 0x10 (``interface.rst``, Revisions).
     - none (text)
     - closed (plan)
   * - RB-3
     - The read-back is not qualified by a read, which would corrupt held
       data if the holding register reloads itself.
     - medium
     - None needed: the holding registers load through a clock gate that
       opens on a read, so their D pins carry the multiplexer's output
       alone; the plan says so.
     - equivalence; bench spi run
     - passed (equiv at both grades; bench spi run)
   * - RB-4
     - The clock leaf's slew, ``phase[0]``'s own paths and ``POLARITY``'s
       hold in ``func`` had no figures.
     - medium
     - Added: leaf slew 0.227 ns slow, 0.077 ns fast; ``phase[0]`` keeps
       3.085 ns setup and 0.286 ns hold; ``POLARITY`` hold +0.257 ns.
     - ``make revb-paths``; sign-off clocks and slack
     - passed (clocks and slack at both grades)
   * - RB-5
     - The write-data row moved 1.100 ns between grades where the others
       moved 1.07 ns.
     - low
     - Explained: it is an SPI crossing bounded at 8.5 and 7.4 ns.
     - none (text)
     - closed (plan)
   * - RB-6
     - Release 1.4 nets that gain pins might exceed the fanout of eight.
     - low
     - Counted: at most eight, on ``phase[0]``'s reset branch.
     - sign-off electrical
     - passed (electrical at both grades)
   * - RB-7
     - Reset naming was inconsistent, and no test kept ``POLARITY`` through
       a core reset or accessed 0x11 in the first cycle after each reset.
     - low
     - Naming fixed; the spi run checks both soft resets and ``rst_n``. The
       first-cycle accesses stay those of the resets run, which must not
       change; 0x11 is not among them.
     - bench spi run
     - passed for the resets in the spi run; an access to 0x11 in the first
       cycle after a reset is not tested (listed)
   * - RB-8
     - The bench time of the new cases was not shown.
     - medium
     - Measured (EC-2).
     - revision B's bench at both grades
     - passed (sign-off's bench check at both grades); over 40 s on this
       machine, as release 1.4's bench is, also without other load (62.1 s
       summed, bench-idle-1)
   * - RB-9
     - "Other eleven runs", "a few pixels" and the chain length were loose.
     - low
     - Every run but frames keeps release 1.4's video; spi keeps every pixel
       37 us later. The first inverted pixel is the one taken at the first
       output load after the strobe. Scan shift runs the 594-flop chain.
     - bench comparison; scan shift simulation
     - passed (bench comparison; scan shift)
   * - RB-10
     - The equivalence method for a renamed register was not stated.
     - low
     - Stated: both checkers pair registers by function.
     - ``make eq-revb``; sign-off equiv
     - passed (equiv and rtl at both grades; ``make eq-revb``)
   * - RB-11
     - A claim about blanking writes was loose, the mask script only
       reported, and the address width was unstated.
     - low
     - Claim reworded; ``layer_diff.py --allow`` fails on other layers; the
       address is seven bits.
     - mask comparison
     - passed (mask comparison on release-build-6: nine masks, none
       other)
   * - RV-7
     - ``POLARITY``'s clock pin read 148.68 ps against the 150 ps slew
       limit at typical, because a BUF1 leaf ran about 260 um to its spare
       island. A later ECO that touched that leaf's route would fail the
       clocks check.
     - low
     - In the main line ``POLARITY`` is ``u_core.u_regs.cfg_polarity``, an
       ungated register that the flow places, stitches and clocks, with the
       tree built to the limit at the slow corner.
     - sign-off clocks on the main line's layout
     - passed (head-build-1: clocks at both grades, worst slew 71.27 ps
       of 150 ps at typical, every tree pin)
   * - RV-8
     - The twelve bench runs took 62 s together on an idle machine (67.6 s at
       grade 135) against sign-off's 40 s, and gates and mutants repeat them.
     - medium
     - Runs that need no whole frame were shortened with every check kept:
       frames after a reset need no blanking, narrower frames where width is
       not the check, the 514-line frame folded into the model case
       (``doc/test.rst`` has the table).
     - bench timing at both grades
     - open in part: on the idle machine the twelve runs took 33.9 and
       36.3 s at the first grade and 31.6, 35.0 and 43.0 s at grade 135
       (tb-time-idle-1 to -3), so one of three grade-135 measurements is
       over 40 s
   * - RV-9
     - No run accessed ``OUT_CTRL`` in the first cycle after a reset ends
       (RB-7).
     - medium
     - The resets run writes ``OUT_CTRL`` in the first frame after ``rst_n``
       and, for each soft reset alone and together, in one trial per cycle
       from 28 to 38 core cycles after the reset write, one of which lands in
       the first cycle after the reset ends (probe build), and reads each back.
     - the resets run; probe build
     - passed (tb-probes-2, tb-probes-135-2; the bench at both grades)
   * - RV-10
     - Mutants 1, 4 and 21 survived; 4 only under the design's own bench.
     - medium
     - Mutant 4: the smoke run shifts a one through every chain input and
       needs ``vout_data`` low through capture where the chain ends are tied.
       Mutant 1: the smoke run reads back a register through a frame whose
       read bit arrived during scan shift. Mutant 21: shown equivalent in
       functional use by a k-induction proof (``make request-sync-proof``),
       which fails with the reset synchronizer bypassed; the test-mode case
       rests on a written argument (``doc/test.rst``).
     - mutants at both grades; the proof
     - passed for 1 and 4 (head-build-1: 29 of 30 and 20 of 20 at
       each grade by the design's own bench); 21 survives and is shown
       equivalent in functional use (tb-proof-1), in test mode by argument
       only
   * - RV-11
     - The release 1.5 record still said that EC-4 was open, the stacks off
       and the hand-off failed, with nothing naming the later record.
     - low
     - A line at the head of each superseded section names the record and
       run that replaced it.
     - none (text)
     - done
   * - RV-12
     - The README gave sign-off's grid figure as the power at peak load,
       about 11 mW above the counted SRAM accesses.
     - low
     - The README gives the figure of merit (core without pads, SRAMs at
       their counted accesses) beside sign-off's grid figure, each named.
     - power summary at both grades
     - done (README: 40.67 / 55.24 mW for release 1.5, power-engine-3;
       40.40 / 54.95 mW for the main line, head-fom-1; beside sign-off's
       64.90 / 87.53 mW)
   * - PC-1
     - The main line would be signed off at grade 135 on release 1.4's
       workload, about 10.6 mW below the peak.
     - high
     - ``nacre135`` takes the grade's peak load (lines 656 pixel clocks
       apart) and HIST's 2.35 mW counted on it.
     - the main line's grade-135 sign-off
     - passed (head-build-1: SIGNOFF PASS nacre135 at the peak load,
       87.53 mW, drop 0.537 / 0.418%)
   * - PC-2
     - Drop judged at 1.25 times one 8.5 ns launch cycle against a mean
       functional figure; sign-off's power group cannot take pattern
       activity.
     - high
     - Each mode is judged on its mean over whole patterns at 1.25 times
       that mean, in the project's own analysis; the launch cycle is compared
       with the worst functional cycle.
     - power and drop by mode at both grades
     - passed (power-engine-3 to -6 on the activity of power-func-1 to -6
       and power-scan-1; every mode within the margins)
   * - PC-3
     - Sign-off charges every SRAM the busiest one's functional access power
       in every mode and counts the SRAM clock pin twice.
     - medium
     - Every mode is priced without the macro figure, each SRAM at its
       counted accesses, the clock-pin energy once.
     - SRAM access counts by mode; power summary
     - passed (each mode's SRAM counts from its own run, priced with the
       clock pin once; the engine gives sign-off's figure within 0.036% on
       sign-off's activity, power-engine-2)
   * - PC-4
     - The grade-135 bench items would stay open through the lock, and the
       40 s budget was set from the first grade.
     - medium
     - Both grade-135 cases mended; the time is measured at grade 135.
     - bench cases and timing at grade 135
     - passed for the cases (tb-probes-135-2; ``tb/pending`` empty); the
       time at grade 135 is open in part (RV-8)
   * - PC-5
     - Revision C reading 2 and its first fix would alias revision B's
       first fix (0x03).
     - medium
     - ``REV`` bits 7:4 give the base revision; revision C reads 0x10.
     - the spi run with ``+rev`` at both revisions
     - passed (tb-rev15-3 with ``+rev=1`` on release 1.5's sources; the
       head's bench with ``+rev=0x10``)
   * - RC-1
     - The 256x48 line buffers of one measure hold three pixels a word,
       against the specification's 512x32 SRAM with two pixels and a parity
       bit per pixel, and were counted in the candidate target.
     - high
     - Moved to the rejected measures; the target counts M1 to M9 only.
     - plan text
     - done
   * - RC-2
     - That measure's area was taken as 62,800 um2; the macro outlines give
       70,960 um2, which leaves utilization outside 53 +- 0.5% at every
       allowed die.
     - high
     - Area recomputed in the rejected list.
     - plan text
     - done
   * - RC-3
     - One clock gate per set of three lanes drives 24 to 90 flops, above
       eight leaves of eight, so the tree adds buffers that cost more than
       the gate saves.
     - medium
     - Reworked: pairs of lanes share a gate in the weight and product
       stages (44 flops) and sets of three in the index stage (24), so no
       gate drives more than eight leaves; saving 0.14 / 0.18 mW.
     - tree of a trial of the measure, priced by class
     - open (no trial in this step)
   * - RC-4
     - A valid shared by three lanes masks 90 AND inputs, which needs two
       buffer levels ahead of the AND, not one gate level.
     - medium
     - Each group-1 lane keeps its own product-stage valid; about 36 mask
       buffers (0.07 / 0.10 mW) and about 180 ps on the product-to-sums path
       are counted.
     - trial synthesis and placement at 135 MHz, slow corner
     - open (no trial in this step)
   * - RC-5
     - Stage valids moved under the phase gate would not clear after a slot
       if the gate opens only on an active slot, so the sums would add a
       stale term each idle cycle.
     - medium
     - The stage valids get a self-clearing gate of their own; an assertion
       that each valid clears within three cycles of a slot's last tap, and
       isolated-slot and one-pixel-line cases against the model.
     - the assertion and cases in the next step's bench
     - open (no trial in this step)
   * - RC-6
     - A branch gate over the register file opened by a list of events misses
       ``frame_size``'s own load after a ``frame_width`` write.
     - medium
     - The branch enable is the OR of every leaf enable below it; a formal
       property and a bench case writing ``frame_width`` in mid-frame.
     - property and case in the next step
     - open (no trial in this step)
   * - RC-7
     - Timing costs were set against release 1.4's class slack (+0.361 ns)
       instead of release 1.5's (+0.171 ns), with no figure per measure.
     - medium
     - Costs against release 1.5's and the main line's slacks, with a ps
       estimate per measure on the lane path; a trial before the target.
     - trial timing at both grades
     - open (no trial in this step)
   * - RC-8
     - The order put a floorplan change after placement measures and gave a
       spine measure before the final floorplan.
     - medium
     - Order mended: RTL and floorplan decisions first, the spine after the
       final floorplan, sizing last.
     - plan text
     - done
   * - RC-9
     - The functional enable leg of the SRAM clock gates is tested by neither
       BIST nor scan.
     - medium
     - The test cost is stated (an observation flop per gate enable, or the
       faults counted as undetected).
     - ATPG of the trial netlist
     - open (no trial in this step)
   * - RC-10
     - Grade 135's figures seemed to need more than a 20 MHz readout.
     - low
     - The section states grade 135's 24 MHz readout at 60 Hz and lines 656
       pixel clocks apart.
     - plan text
     - done
   * - RC-11
     - Three later measures are priced on release 1.5's activity although
       earlier measures change it, about 0.05 to 0.1 mW counted twice.
     - low
     - Stated beside the total.
     - power by class of the trial netlist
     - open (no trial in this step)
   * - RC-12
     - One run name stood for two runs, so the worst drop had no traceable
       source.
     - low
     - Run names mended (power-engine-3, -5 and -6).
     - plan text
     - done
   * - SP-1
     - After a frame that broke the line spacing, the next frame can be dropped
       with ``STATUS.DROP`` although its blanking met the minimum, while the
       documents blamed a short blanking and promised a resume at the next
       frame.
     - high
     - ``interface.rst``, Video input, and ``integration.rst``, Errors, name a
       frame before that broke a limit as a cause of ``DROP`` and say the chip
       can resume at the frame after next.
     - spec-probe-a
     - done
   * - SP-2
     - The register table gave ``REV`` a reset value of 1 and one field, where
       the chip reads 0x10.
     - medium
     - Row mended to 0x10 with the base revision and the metal fix code.
     - RTL reading
     - done
   * - SP-3
     - No document said which line buffer holds a row, so a host could not aim
       ``PAR_INJECT`` at a row.
     - low
     - ``interface.rst``, Line buffer parity, gives the buffer of each row.
     - RTL reading
     - done
   * - SP-4
     - The first frame after a reset: how soon ``vin_fval`` may rise, and
       whether a lost frame sets a status bit, were not given.
     - medium
     - ``interface.rst``, Resets, gives the number of pixel clocks and that no
       bit is set. Memory BIST refers to the same rule, and the start-up notes
       point to it.
     - spec-probe-b
     - done
   * - SP-5
     - The latency rule held only at the grade's pixel clock, which it did not
       say.
     - medium
     - ``interface.rst``, Latency and rate, names the grade's rate.
     - spec-probe-a
     - done
   * - SP-6
     - An input reset in the first line left ``W`` undefined, and one before
       the first pixel left the output unstated.
     - low
     - ``interface.rst``, Resets, states both cases.
     - spec-probe-a
     - done
   * - SP-7
     - "Ends at the last complete line" after an overflow could mean the line
       before the overflow or the line in which the buffer filled.
     - medium
     - ``interface.rst``, Video input, and ``integration.rst``, Errors, name
       the line in which the buffer filled, and a line with no pixel taken is
       not sent.
     - spec-probe-a
     - done
   * - SP-8
     - ``STATUS.FRAME`` was said to be set when the last pixel left, where the
       chip sets it before the encoder captures the pixel.
     - low
     - ``interface.rst``, Registers, gives the cycle.
     - spec-probe-b
     - done
   * - SP-9
     - "Within a few pixels" gave a check no number for register and
       ``POLARITY`` writes in active video.
     - medium
     - ``interface.rst``, Requests that meet, gives a bound in core cycles
       after bit 23 for each.
     - spec-probe-b
     - done
   * - SP-10
     - Read literally, ``PAR_INJECT`` also changed the words that BIST writes.
     - low
     - ``interface.rst``, Line buffer parity, limits it to the video path's
       writes.
     - RTL reading
     - done
   * - SP-11
     - ``vout_clk`` was said to start about four core cycles after ``rst_n``
       rises.
     - low
     - ``interface.rst``, Video output, and ``handoff.rst``, Power-up and
       reset, give the range.
     - spec-probe-b
     - done
