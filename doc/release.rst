Release 1.0
===========

Release 1.0 of Nacre-BDE is built from commit ``1a9314c`` and checked at
``304266d``, which adds only the sign-off record of that build. Its layout
is the 53% layout of ``runs/2026-12-25-closure.rst``: a 2,378 x 2,378 um die with 68
pads, a 1,657.92 x 1,655.64 um core at 53.4% utilization, ten 512x32 SRAMs
and 35,413 logic cells, closed at 117.5 MHz in the func, scan and bist
modes.

Sign-off
--------

release-build-1 started from a clean checkout with an empty build folder,
and the other two runs used its build, on one machine at four threads
(``runs/2026-12-25-release.rst``).

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Result
   * - release-build-1
     - ``make signoff SIGNOFF_FLAGS=--record`` (synthesis, layout, views,
       the sign-off command on every check, the own checks)
     - ``SIGNOFF PASS nacre: 30 passed``; own checks 5 of 5
   * - release-check-1
     - ``signoff run signoff/nacre.toml --release``
     - ``SIGNOFF PASS nacre: 31 passed; not applicable: frozen, levels,
       faults``
   * - release-handoff-1
     - ``make handoff``
     - 36 files, every view read back, models within 16.6 ps of flat timing

The figures of the README come from release-build-1, whose figures
``runs/signoff.csv`` records. A release run leaves out the kit's extra DRC
rules on a design of this size. release-build-1 ran them on the same GDS
with no marker.

Hand-off
--------

``make handoff`` writes ``build/nacre/handoff/`` (``doc/handoff.rst``):

* ``nacre_top.gds``, the layout with seal ring and fill;
* ``nacre_top.lef``, the abstract;
* ``nacre_top.{slow,typ,fast}.lib``, the timing models, one corner each;
* ``nacre_top.v`` and ``nacre_top.physical.v``, the final netlist without
  and with physical-only cells;
* ``nacre_top.{slow,typ,fast}.spef``, parasitics at max, nominal and min RC;
* ``nacre_top.{func,scan,bist}.sdc``, the constraints per mode;
* ``nacre_top.pads.txt``, the pad list (``doc/pad_list.rst``);
* ``ir_report.txt`` and ``current_density.txt``, the drop per rail at peak
  load and the current density at 1.25 times peak (``doc/ir_report.rst``,
  ``doc/current_density.rst``);
* ``manifest.txt``, with each file's size, checksum, corner or mode and the
  commit, and ``checks/``, the read-back reports.

Estimates
---------

* Power (55.3 mW at peak load) and therefore drop and current density rest
  on the kit's typical Liberty and the workload's activity. The SRAMs'
  access power is counted on the RTL and given to the analysis as the
  busiest SRAM's figure for all ten, about 9.3 mW above our best estimate
  (``runs/2026-12-25-sram-power.rst``). The pads' 10.5 mW is the typical
  view's.
* The slow and fast corners were not analysed for power.

Open, listed and not checked
----------------------------

* Seven mutants survive the sign-off's draw (26 of 30 and 17 of 20 caught,
  above the bars). Each is listed with its reason in
  ``runs/2026-12-25-closure.rst``: mutant 3 (scan output select) cannot be
  told apart at RTL level, and mutants 9, 17, 21, 104, 106 and 107 change
  nothing an output can show within the specification.
* 154 registers in small groups hold their value without a clock gate
  (``doc/plan.rst``, Clock gating); the RTL is frozen.
* The equivalence proofs compare scan test with ``scan_en`` at 0 only. 328
  of 15,617 compare points of the RTL check rest on 64 random runs of
  20,000 cycles.
* The kit's plain antenna deck was not run on the full layout. The strict
  copy found no marker.
* The hand-off's scan and bist constraints are not read back, the LEF's
  obstructions are not compared with the GDS, and the physical netlist was
  not compared with the layout by LVS outside the sign-off.

``signoff/pending`` and ``tb/pending`` have no row.

Rebuilding
----------

From a checkout with the machine's tools (``tools/README.rst``), the IHP
SG13G2 kit in ``$PDK_ROOT`` and OpenROAD-flow-scripts in ``$FLOW_HOME``::

    make signoff
    signoff run signoff/nacre.toml --release
    make handoff

The build repeats at four threads: the clean rebuild's final DEF equals the
development build's byte for byte, and its GDS differs only in header dates.
