Clock tree, SRAM clock taps and repair in every mode
====================================================

Runs grt-modes, cts-taps1, cts-taps2 and route-1 in ``runs.csv``. All ran the
full design on the working tree of the day at four threads. The RTL changed
between some of them, so their figures are close but not strictly
comparable.

Scan mode hold
--------------

The first global-route database was timed in one session with the three mode
constraints at both corners. Scan mode missed hold::

    scan_slow hold     u_core.u_spi.read_data[10]/SCD     -1.79  from vin_data[i]
    scan_fast hold     u_core.u_linebuf.col_pix[7]/SCE    -0.80  from scan_en
    scan_slow removal  u_core.u_vin.in_frame/RESET_B      -1.16  from rst_n

The flow had repaired the func constraints only. In scan mode every input
has a minimum delay of 0 against ``clk`` at its pin, so ``scan_en``,
``rst_n`` (through the reset bypass) and the chain heads need about one
clock latency of delay. ``flow/timing.tcl`` now reads every mode after the
tree and defines a scene for each mode and corner, and the tree, global
route and ECO repair and report over all six scenes. Scan hold became +0.19
ns at slow and +0.10 ns at fast.

SRAM clock taps
---------------

The SRAM clock pins sat on the register tree (arrivals 1.96 to 2.01 ns
against a register mean of 1.99 ns at slow), so the inputs had no hold lead.
The tree step now detaches them before the tree and taps each SRAM from the
tree net whose arrival comes nearest the register mean less 0.7 ns.

* cts-taps1: one buffer at the SRAM pins. The tree offers arrivals in steps,
  and the buffer hung a long wire on the tree net, so the leads came out at
  0.47 to 0.96 ns.
* cts-taps2: the tap's first buffer stands beside the tree net's driver, and
  a second buffer at the SRAM pins where no net serves; the first buffer's
  size sets the delay. Leads after repair at slow: 0.58 to 0.87 ns (HIST
  0.77, LB0 0.72, LB3 0.59, LB5 0.87, LUT 0.61). The tree: 4,315 registers
  of ``clk`` at 1.875 to 2.071 ns, port registers within 0.110 ns of their
  mean.

Timing through the stages
-------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup (ns)
     - Fast hold (ns)
     - Scan slow setup (ns)
     - Parasitics
   * - clock tree
     - +1.052
     - +0.101
     - +15.31
     - placement estimate
   * - global route
     - +0.689
     - +0.101
     - +15.66
     - global route estimate
   * - detailed route
     - +0.822
     - +0.086
     - +15.82
     - extracted, nominal rules
   * - sign-off
     - +1.056
     - +0.095
     - +15.78
     - sign-off's extraction

The bist mode equals func in every run, and TNS is 0 throughout. Global route
left 355 gcell edges over their adjusted capacity, all with free tracks; the
tightest area is the mouth of the LB2/LB3 channel into the column gap, at
113%. Detailed routing had 19,803 violations after its first pass and none
from the second on. 110 antenna nets were mended with 9 diodes.

Not checked here: the stricter antenna deck of the kit; the ECO stage ran
as a no-op on this layout and, forced, only on a copy.
