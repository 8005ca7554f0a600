Whole sign-off run
==================

Run signoff-full-1 in ``runs.csv``: ``make signoff`` on the tree of commit
``c89ea52`` (every flow stage was up to date by content, and synthesis gave
the same netlist), with ``signoff run signoff/nacre.toml -j 4``. It took 36
minutes. Every check passed but ``record``, which had no committed record
yet::

    PASS  bench        17 of 17 items passed, 236 s
    PASS  coverage     3 of 3 items passed, 262 s
    PASS  slack        63 of 63 items passed, 915 s
    PASS  rtl          7 of 7 items passed, 1168 s
    PASS  lvs          22 of 22 items passed, 1274 s
    PASS  power        5 of 5 items passed, 1665 s
    PASS  drc          3 of 3 items passed, 1700 s
    PASS  ir           2 of 2 items passed, 1814 s
    PASS  gatesim      24 of 24 items passed, 1971 s
    PASS  mutants      2 of 2 items passed, 2185 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for nacre: run once with --record, and commit it
    SIGNOFF FAIL nacre (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Run signoff-record-1 repeated the whole run with ``--record`` on commit
``d76682f`` (the same design, with the plan and pictures added), which
wrote ``runs/signoff.csv`` and ended::

    PASS  gatesim      24 of 24 items passed, 1858 s
    PASS  drc          3 of 3 items passed, 1894 s
    PASS  mutants      2 of 2 items passed, 2082 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nacre: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, every mode, slow corner
     - +1.056 ns (scan +15.78 ns)
   * - hold slack, every mode and corner
     - +0.095 ns
   * - clock latency, skew at port registers, clock slew at typical
     - 1.80 ns, 0.155 ns, 60 ps
   * - power on the workload window
     - 41.11 mW (pads 10.48, clock 5.26, SRAMs 0.83)
   * - static drop
     - VDD 0.316% (3.79 mV), VSS 0.242% (2.91 mV)
   * - cells synthesized, placed
     - 37,207 and 43,522
   * - utilization
     - 51.2%
   * - wire length
     - 2.55 m, 315,176 vias, no router violation
   * - DRC
     - 0 markers (961 at bond pads against their I/O cells not counted, as the command does for the kit's pads)
   * - coverage
     - 97.9% of lines, 97.3% of branches
   * - mutants
     - 26 of 30, and 17 of 20 in control logic

The own checks, run after it with ``make own-checks``, all passed: scan shift
of all eight chains with its selftest, the four-state check with its
selftest, the floorplan targets, TM2.bR and current density.

Surviving mutants
-----------------

Each survivor was read against the design. Two earlier survivors (the SPI
arming flop's set, and the pixel clock's test input) were answered by new
bench tests. The seven left are below; none was given a test, for the reason
in its row, and one (107) still wants a test.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test catches it
   * - 3, the select of ``u_scan_mux3`` stuck at 0
     - shows video on ``vout_data[3]`` in scan test only, and in the RTL the
       output stops within 25 cycles of ``scan_en`` rising, since every clock
       gate then opens; on the netlist the pin shows the chain. The bench's
       scan test cannot tell them apart.
   * - 9, a bit of the tone state stuck in the bin counter's gate enable
     - only clears the counter at the start of a curve build, which matters
       only when a frame ends during the 512-cycle histogram clear after a
       reset; within the frame limits no frame can end that early.
   * - 17, the clock of one range-table register's gate inverted
     - loads the same value half a cycle earlier; no delay in the bench can
       show it.
   * - 21, the second stage of the SPI request synchronizer without reset
     - the stage is flushed by its first stage during any reset with ``clk``
       running, which the specification requires.
   * - 104, the SRAM output register also loading after writes
     - the line buffer never uses the output in the cycle after a write.
   * - 106, the output credit returned every cycle
     - at COLUMNS = 2 the output takes a pixel every four cycles and the
       engine makes one every five, so the queue never fills and the credit
       limit never acts.
   * - 107, the line buffer's full-frame term of its frame end stuck at 0
     - acts only when ``vin_fval`` falls in the middle of a line after the
       512th, which the chip drops. The bench's borders run sends 514 full
       lines, so no test reaches it yet: a frame of 513 lines whose last one
       is cut would. This is a listed miss of the bench.

Not checked in this run: the kit's stricter antenna deck, and anything in
scan test beyond the shift simulation, which has no delays.
