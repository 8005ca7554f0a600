Design hand-off
===============

Nacre-BDE is handed to chip integration and the foundry as one folder,
``build/nacre/handoff/``, which ``make handoff`` writes from a clean checkout.
The target builds the layout and its views stage by stage, copies the files
below into the folder, reads each of them back with the tool that will consume
it and ends with ``manifest.txt``. The read-back reports stay in
``checks/`` beside the files. ``make handoff-run`` repeats the collection
and the read-back on views that already exist.

Figures marked *release-handoff-2* come from ``make handoff`` after the
clean rebuild release-build-2 of release 1.1 (commit ``ed5fe28``, die 2,391
x 2,391 um). Figures marked *handoff-grades-1* come from the views step's
constraint session and ``make handoff-run`` on the build of release 1.3
(release-build-4), with that release's sign-off run of the first grade and a
run of ``signoff/nacre135.toml`` on the same layout that covers the slack,
clocks, sdc, constrained and exceptions groups only.

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Use
     - Corner or mode
     - Made by
   * - ``nacre_top.gds``
     - mask data, with seal ring and fill
     - 
     - ``make final`` (merge, kit's seal ring, fill)
   * - ``nacre_top.lef``
     - abstract for floorplanning and routing at the board or package level
     - 
     - ``write_abstract_lef`` on the final database
   * - ``nacre_top.{slow,typ,fast}.lib``
     - timing model of the chip's pins
     - one corner each
     - ``write_timing_model``, one session per corner
   * - ``nacre_top.v``
     - final netlist without physical-only cells, for simulation and
       equivalence
     - 
     - ``write_verilog -remove_cells``
   * - ``nacre_top.physical.v``
     - final netlist with fill, antenna and bond-pad cells, for LVS and
       parasitics
     - 
     - ``write_verilog``
   * - ``nacre_top.{slow,typ,fast}.spef``
     - parasitics of the routed nets
     - one corner each
     - extraction, see below
   * - ``nacre_top.{func,scan,bist,atspeed}.sdc``
     - constraints of each mode of the first grade (117.5 MHz core clock),
       as timed at sign-off
     - one mode each
     - ``write_sdc`` after the mode files in ``constraints/`` are read
   * - ``nacre_top.grade135.{func,scan,bist,atspeed}.sdc``
     - constraints of each mode of the 135 MHz grade, as timed at its
       sign-off
     - one mode each
     - ``write_sdc`` after the mode files in ``constraints/grade135/`` are
       read
   * - ``nacre_top.pads.txt``
     - pad ring: side, order, place, cell, supplies and net of each pad
     - 
     - ``flow/pad_list.tcl``
   * - ``ir_report.txt``
     - static IR drop of each rail at peak load
     - fast
     - ``scripts/ir_report.py`` from the sign-off run
   * - ``current_density.txt``
     - supply current density at 1.25 x the peak-load current
     - fast
     - ``scripts/current_density_report.py`` from the sign-off run
   * - ``ir_report_135.txt``
     - the same at the 135 MHz grade's peak load
     - fast
     - ``scripts/ir_report.py`` from the grade's sign-off run
   * - ``current_density_135.txt``
     - the same at 1.25 x the 135 MHz grade's peak-load current
     - fast
     - ``scripts/current_density_report.py`` from the grade's sign-off run
   * - ``nacre_top.patterns.txt``
     - stuck-at scan patterns with their expected unloads (``test.rst``)
     - 
     - ``make atpg`` on the routed netlist
   * - ``nacre_top.atspeed.patterns.txt``
     - at-speed (transition-delay, launch on capture) patterns with their
       expected unloads (``test.rst``)
     - mode atspeed
     - ``make atpg-transition`` on the routed netlist
   * - ``nacre_top.chains.txt``
     - scan chains: each chain's flops from scan input to output, and the
       lockup latches
     - 
     - the layout flow's stitch step
   * - ``test.rst``
     - test pins, set-up sequence, pattern format, coverage and tester time
     - 
     - ``doc/test.rst``
   * - ``manifest.txt``
     - size, sha256 and corner or mode of every file, and the commit
     - 
     - ``scripts/handoff_manifest.py``

The first grade's constraint files keep the names of the earlier releases, so
that scripts written for them still find them. Every other grade has a folder
under ``constraints/`` and adds the folder's name before the mode. The views
step writes every grade in every mode, whichever grade the layout was closed
at, and the hand-off requires all of them.

The two power reports are made from the whole sign-off run in
``build/signoff/nacre`` and are looked for under
``build/nacre/reports/handoff/`` (make variables ``IR_REPORT`` and
``CURRENT_DENSITY_REPORT``). The hand-off stops while either is missing.

Both pattern files are read back by the checker of the pattern bench, which
compares each file's netlist digest with the routed netlist and its chain
lengths with the chain file. The patterns were made for ``6_final.v``, which is
``nacre_top.v`` with the router's one-line header.

The manifest names the commit of the checkout and, when the working tree
differs from it, says so and lists the paths that differ.

Corners
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells, pads, SRAM
     - Parasitics
   * - ``slow``
     - 1.08 V, 125 C (pads 3.0 V)
     - max RC, capacitance x 1.12
   * - ``typ``
     - 1.2 V, 25 C (pads 3.3 V)
     - nominal RC
   * - ``fast``
     - 1.32 V, -40 C (pads 3.6 V, SRAM -55 C)
     - min RC, capacitance x 0.88

Every corner's parasitics come from one extraction with the platform's rules,
the kit's nominal ones, and with the technology LEF's resistance per cut. The
corner then scales the capacitance unit of the SPEF. This is how the
sign-off's parasitics are made, and the capacitance of the whole design
agrees with them to within about 18% (on the earlier 51.2% layout, 450 pF
against the sign-off's 381 pF at typical; not measured again on the final
layout).
The kit's experimental max and min rule files gave 2.7 times the sign-off's
capacitance and a setup slack of -7 ns at the slow corner, so they are not
used.

Each timing model is written in a session that holds its corner alone,
because a session with several corners gives the fast model the slow
clock-to-output delays. The constraints carry no driving cell, which would
name one corner's library in every model, and the views step stops if one
appears.

Read-back
---------

Each view is read once in a fresh session.

.. list-table::
   :header-rows: 1

   * - View
     - Read by
     - Passes when
   * - LEF and each Liberty
     - the timer, with a small top that instantiates ``nacre_top``
       (``flow/readback_model.tcl``)
     - the macro is of class BLOCK, the LEF and the Liberty have the same
       signal pins, and ``report_checks`` finds setup and hold paths
   * - each SPEF
     - the timer, on ``nacre_top.physical.v`` with the corner's libraries
       (``flow/readback_spef.tcl``)
     - every driver that has a load is annotated
   * - each SDC of both grades, at every corner
     - the timer, on ``nacre_top.physical.v`` with the libraries and SPEF of
       the grade's sign-off run (``flow/readback_sdc.tcl``)
     - the file reads without a warning, setup and hold ends are timed, and
       the worst slack of each check is within the limit of the sign-off
       run's (``scripts/compare_signoff_slack.py``)
   * - GDS
     - KLayout (``scripts/readback_gds.py``)
     - one top cell named as the abstract, its box the abstract's, seal
       ring, fill on Activ, GatPoly and Metal1 to TopMetal2, and the metal
       layers present

Drivers without parasitics are allowed only where they drive no other pin:
``u_core.u_spi.u_arm.u_cell/Q_N``, whose net has no other pin, and the 759
outputs of the spare cells, which are on no net (760 in all,
*release-handoff-2*). Any other driver without parasitics fails the
read-back.

The model's port figures are compared with the flat design at the same corner
(``scripts/compare_models.py``, limit 20 ps). The flat design is the physical
netlist with the corner's SPEF and the hand-off ``func`` constraints, and the
model sits in the small top under the same constraints without the commands
that name inner cells. Inputs are compared by the worst setup and hold slack
from the pin, outputs by the rise and fall arrival after the rising edge of
their clock.

.. list-table:: Model against flat design, *release-handoff-2*
   :header-rows: 1

   * - Figures
     - Pins
     - slow, ps
     - typ, ps
     - fast, ps
   * - setup slack
     - ``vin_data[0]``, ``vin_data[13]``, ``vin_lval``, ``vin_fval`` at
       ``vin_pclk``, ``spi_mosi``, ``spi_cs_n`` at ``spi_sclk``
     - +16.2 to +16.4
     - +16.4 to +16.6
     - +11.3 to +11.6
   * - hold slack
     - the same
     - -0.5 to +0.2
     - -1.9 to +0.1
     - 0.0 to +1.1
   * - arrival after the clock edge
     - ``vout_data[0]``, ``vout_data[7]``, ``vout_de``, ``vout_clk`` from
       ``clk``, ``spi_miso`` from ``spi_sclk``
     - -2.1 to +4.8
     - -0.9 to +1.7
     - -1.4 to +1.5

The model's setup slack at the inputs is about 16 ps better than the flat
design's at every input, so a budget taken from the model has 16 ps less
margin than it shows. The flat design's worst slack in ``func`` is +0.748 ns
setup at slow and +0.092 ns hold at fast (*release-handoff-2*), against
the sign-off's +0.984 ns and +0.109 ns from its own extraction. The views'
extraction is the flow's, scaled per corner, and reads the lane paths about
0.24 ns slower than sign-off's.

Constraints against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each handed-off SDC is read in a session of its own per corner, as an
integrator would read it, onto ``nacre_top.physical.v`` with the SPEF that the
grade's sign-off run extracted (``parasitics/`` of ``build/signoff/nacre``
for the first grade and of ``build/signoff/nacre135`` for the 135 MHz grade,
make variables ``SIGNOFF_OUT`` and ``SIGNOFF135_OUT``). The 24 sessions run
four at a time with one thread each. ``make signoff`` runs the first grade's
configuration only, so the grade's run must be made with
``signoff/nacre135.toml`` before the hand-off, which stops while either run is
missing.

A warning while the file is read fails the session, because the timer drops a
command whose objects it cannot find and reads on. Every timed end is then
sorted by its check, and the worst slack of each is written to
``checks/sdc.[GRADE.]MODE.CORNER.txt``:

* ``setup`` and ``hold``, latches included,
* ``recovery`` and ``removal``,
* ``output_setup`` and ``output_hold``, every end at a port, the maximum
  delays to ``stat_irq`` included.

``checks/signoff_slack.txt`` sets each beside the slack item of the same name,
mode and corner in the run's ``report.json`` (for example
``setup/func/slow_1p08V_125C``), and the comparison fails on a read-back
without its report, an item on only one side, or a difference over the limit.

Sign-off and the read-back both time the standard cells with the kit's
Liberty, so that the constraints are all that differ. Until release 1.4
sign-off read the platform's copy of the libraries (revision 0.1.3), and the
read-back took the same copy.

The read-back runs in sign-off's own timer, OpenROAD, while the views come
from the layout flow's timer (``tools/README.rst``). On the same files the
two timers agree on cell and wire delays within 0.4 ps, but the flow's timer
gives a smaller reconvergence credit to paths launched and captured on
opposite clock edges: on revision B's worst ``func`` path into lockup latch
``scan_lockup_7_8`` at fast, 0.0764 ns where sign-off gives 0.1035 ns (run
handoff-crpr-1). Release 1.3's figures below were read in the flow's timer,
when the lockup paths were not the worst.

.. list-table::
   :header-rows: 1

   * - Checks
     - Largest difference seen
     - Limit
   * - setup and hold
     - 0.0 ps in sign-off's timer (handoff-crpr-1); 1.8 ps in the flow's
       timer on release 1.3 (*handoff-grades-1*)
     - 5 ps
   * - recovery, removal, output checks
     - 0.4 ps in sign-off's timer; 15.5 ps in the flow's timer (recovery
       from ``rst_n`` in scan, slow)
     - 20 ps

A 5 ps limit still catches the core clock period cut by 10 ps (release 1.3
in the flow's timer, revision B in sign-off's).

.. list-table:: Setup and hold slack against sign-off, read-back minus sign-off, *handoff-grades-1*
   :header-rows: 1

   * - Constraints
     - Setup slow, ps
     - Setup typ, ps
     - Setup fast, ps
     - Hold, ps
   * - ``func``, ``bist``
     - -1.8
     - -1.4
     - -0.3
     - 0.0 at every corner
   * - ``scan``, ``grade135.scan``
     - +0.1
     - +0.2
     - -0.3
     - 0.0 at every corner
   * - ``atspeed``, ``grade135.atspeed``
     - -1.8
     - +0.2
     - -0.3
     - 0.0 at every corner
   * - ``grade135.func``, ``grade135.bist``
     - +1,046.5 (FAIL)
     - +3,139.1 (FAIL)
     - +4,062.1 (FAIL)
     - 0.0 at every corner

As read back, the first grade's worst setup slacks are +0.941, +3.667 and
+4.359 ns in ``func`` at slow, typical and fast, and the worst hold slack of
every mode of both grades is +0.140 ns at fast (*handoff-grades-1*).

The six failures are real differences of constraints. The grade's sign-off
run timed the scan link from ``vin_pclk`` into ``spi_sclk`` (lockup latch
``scan_lockup_7_9`` into ``u_core.u_spi.shift_out[12]``) against the nearest
edges of the two clocks and reported -1.175 ns at slow. Its effective
constraints lack the 7.4 ns bound and the hold false path between the two
clocks that ``constraints/grade135/mission.sdc`` now sets, and the handed-off
files carry. Read back with the run's own effective constraints, the
same session gives -1.174 ns at slow and -0.571 ns at typical, within 1 ps of
the run. The grade's sign-off must therefore be run again on the current
constraints before its figures can stand for the handed-off files.

Each read-back and comparison was seen to fail on a bad input in
``tests/test_handoff.py``: a Liberty without an output pin, a SPEF cut after
its second net, a GDS without seal ring or fill and with a short box, a cut
GDS, figures that differ by 50 ps or lack an arc, and a hand-off folder with a
missing or empty file. ``tests/cases/gen_handoff_cases.py`` writes these cases.
The constraint read-back fails in the same tests on an SDC that names a
missing pin and on one without a clock, and the comparison fails on a core
clock period of 9.99 ns where sign-off had 10 ns, on a slack off by 11.8 ps, on
a check on one side only, and on an unreadable line, a missing report or a
sign-off report without slack items. The tests write these inputs themselves.
On the release 1.3 build, a copy of ``nacre_top.func.sdc`` with the core
clock period cut from 8.51 to 8.50 ns failed the comparison with setup
-11.8 ps at slow and -5.3 ps at fast, and a copy that names
``u_core.u_mbist.bist_enable_0/Q`` failed the read-back on its warning
(*handoff-grades-1*).

Revision B
~~~~~~~~~~

In release 1.5's commit, ``make handoff`` hands over revision B from
``build/revb`` (``make handoff-14`` hands over release 1.4), with revision
B's sign-off runs,
patterns and chain file. On release-build-6 (run release-handoff-6) the
timing models came within 16.5 ps of flat timing and the GDS read back, but
15 of the 132 constraint comparisons failed in the flow's timer: setup in
scan and atspeed at every corner, and in func and bist at fast, read 10.5 to
26.8 ps below sign-off's, against the 5 ps allowed. Each of these worst paths
passes a lockup latch between opposite edges of ``clk``.

.. list-table:: Worst paths that differed, run handoff-crpr-1
   :header-rows: 1

   * - Constraints
     - Path
     - Credit, flow's timer / sign-off, ns
     - Difference, ps
   * - ``func`` and ``bist`` at fast, both grades
     - ``g_lane[11].u_lane.product[16]`` to ``scan_lockup_7_8``
     - 0.0764 / 0.1035
     - -26.8
   * - ``scan`` and ``atspeed`` at slow, typical and fast
     - ``scan_lockup_7_7`` to ``g_lane[11].u_lane.weight_pixel[3]``
     - 0.0784 / 0.0950 at slow
     - -16.6, -13.3, -10.5

The same sessions, run unchanged in sign-off's timer on release-build-6's
hand-off, agreed on all 132 comparisons: 0.0 ps for setup and hold, 0.4 ps
at most for the others (run handoff-crpr-1). The read-back therefore runs in
that timer now. With the core clock cut from 8.51 to 8.50 ns in
``nacre_top.func.sdc``, the comparison failed at slow and typical with
-10.0 ps. On release 1.4's removal path the two timers had differed at one
gate with state-dependent arcs, the ``sg13g2_a21o_1`` that joins ``rst_n``
with the synchronizer's output (0.0417 ns in the flow's timer, 0.0667 ns at
sign-off, run rv5-trace). Revision B's removal figures agree within
0.4 ps in sign-off's timer, and so do release 1.4's constraints against its
runs at the kit's Liberty: 0 of 132 comparisons failed, at most 0.5 ps, and
removal in scan at fast within 0.0 ps (run handoff14-sdc-1).
The pattern checks and the manifest of release-handoff-6 were run by hand
after the failed step and passed (74 files).

On release-build-8, with the read-back in sign-off's timer, ``make
handoff`` passed every step (run release-handoff-8): 28 files, models within
16.6 ps of flat timing, 0 of 132 constraint comparisons failed (setup and
hold within 0.0 ps, the other checks within 0.3 ps), and the pattern files
and the manifest read back.

Using the timing models
-----------------------

* The model's delay arcs carry no derate, while its setup and hold values
  do. Read the model with the hand-off constraints, which set 5% early and
  late derates on cells and nets. Without them the clock-to-output delays
  come out 5% short.
* ``stat_irq`` and ``rst_n`` are bounded by a maximum delay that ignores
  clock latency. The model cannot leave out the chip's own clock latency, so
  in the model the ``stat_irq`` bound shows +0.167 ns at slow, 8.333 ns of
  the 8.5 ns, where the flat design has more (*release-handoff-2*). Take
  these two from the flat design.
* Exceptions with ``-to`` or ``-through`` are left out of the model. The
  video outputs' three-cycle multicycle must stay in the integrator's
  constraints, as in ``nacre_top.func.sdc``.
* The model's output pins state a maximum capacitance of 2.095 pF and a
  maximum transition of 1.2 ns at slow, below the board's 10 pF. The delay
  tables reach 15 pF, and timing was closed at 10 pF, so a load check against
  these limits will flag the board's load.

Integration
-----------

Board
~~~~~

* Every output was timed into 10 pF (``set_load 10.0`` in every mode). The
  video outputs ``vout_data[7:0]``, ``vout_de``, ``vout_lval``, ``vout_fval``
  and ``vout_clk`` must not see more than 10 pF on the board, and the
  encoder's 15 ns output delay budget rests on that load.
* ``test_mode`` and ``scan_en`` must be tied low in mission mode. The func and
  bist constraints set both to 0, so no path with either high was timed
  outside scan.
* ``vin_pclk`` must run whenever ``rst_n`` is released.

Power-up and reset
~~~~~~~~~~~~~~~~~~

The specification sets no order between the core supply (``VDD``, 1.2 V) and
the I/O supply (``IOVDD``, 3.3 V). The reset rules are those of the interface
specification, section Resets, and the integration notes, section Start-up:

#. Hold ``rst_n`` low while the supplies come up.
#. With both supplies stable, run ``clk`` and ``vin_pclk`` and keep ``rst_n``
   low for at least 200 ns more, then release it.
#. Keep ``spi_cs_n`` high while ``rst_n`` rises.
#. ``vout_clk`` first rises 3 to 5 core cycles after ``rst_n`` rises. The
   histogram is cleared by the chip in the first 600 core cycles.
#. After scan test, pulse ``rst_n`` before video or SPI use.

Keep-out for the temperature sensor
-----------------------------------

The southwest corner of the core is kept free of cells and of routing below
TopMetal1 for the temperature sensor. It spans a fifth of each core edge,
rounded up to whole sites and rows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Final layout (*release-handoff-2*)
   * - Die
     - 2,391 x 2,391 um
   * - Core
     - (360.000, 362.880) to (2,029.440, 2,033.640) um, 1,669.44 x 1,670.76 um
   * - Keep-out
     - (360.000, 362.880) to (694.080, 699.300) um, 334.08 x 336.42 um

The keep-out's box is in ``build/nacre/objects/fill_keepout.txt``, which the
fill step reads.

Not checked
-----------

* The power reports are copied as their scripts wrote them. The hand-off
  checks only that they exist and are not empty.
* The read-back uses the same timer as the views step. No second timer has
  read the models or the parasitics.
* The LEF's obstructions and pin shapes are not compared with the GDS.
* ``nacre_top.physical.v`` was read by the timer only, not by an LVS run.
* Only the worst slack of each check is compared with sign-off. A change of
  the constraints that moves no worst end goes unseen: the 10 ps shorter
  core period left the typical setup slack alone, whose worst end is bounded
  by the 8.5 ns maximum delay from ``rst_n``.
* Pulse width, slew, capacitance and fanout limits are not compared with
  sign-off.
* The timing models are written under the constraints that the layout was
  closed with and are read back with the first grade's ``func`` constraints
  only.
* The constraint read-back runs in the flow's timer, not in the one that
  sign-off runs, hence the limits above.

At the head, ``make handoff`` hands over the main line from ``build/nacre``
with its own sign-off runs, patterns and chain file. No hand-off of the main
line has been made yet.
