SRAM access power on the workload
=================================

Run sram-power-1 in ``runs.csv``: ``make sram-power`` on the RTL of commit
a09e9d7, the bench's workload run, SRAM Liberty at typical. The sign-off
files read are those of the last whole run in ``build/signoff/nacre``,
whose power figures equal signoff-record-1's.

Cause
-----

Sign-off gave the ten SRAMs 0.83 mW (HIST 0.387 mW, LUT 0.096 mW, the line
buffers 0.042 to 0.048 mW), where the workload's access rates point to
several milliwatts. The activity file is right. Its duty cycles match the
RTL counts exactly, for example on HIST::

    u_core.u_hist.u_macro.A_MEN {6.77039e+07 0.288074}
    u_core.u_hist.u_macro.A_REN {3.38533e+07 0.144039}
    u_core.u_hist.u_macro.A_WEN {3.38506e+07 0.144034}

and 0.144039 of the window's 44,371 cycles is the 6,391 reads counted on
the RTL. The loss is in how the analysis combines them. It charges each
``A_CLK`` condition with the product of the separate duty cycles of its
pins, as if the enables were independent. In our design ``ren`` and
``wen`` are only ever high with ``men``, and never together, so a read
occurs on exactly the ``A_REN`` duty of the edges. We recomputed the
analysis's SRAM figures by hand from ``activity.tcl`` and the Liberty with
that product rule. They match ``instances.tsv`` to the microwatt (HIST
386.14 uW, LUT 94.56 uW, LB0 47.34 uW, LB2 41.45 uW internal).

.. list-table::
   :header-rows: 1

   * - SRAM and condition
     - Product of duty cycles
     - Edges where it holds
   * - HIST read, ``A_MEN & !A_WEN & A_REN``
     - 0.2881 x 0.8560 x 0.1440 = 0.0355
     - 0.1440
   * - HIST write, ``A_MEN & A_WEN & !A_REN``
     - 0.2881 x 0.1440 x 0.8560 = 0.0355
     - 0.1440
   * - HIST, ``A_MEN & A_WEN & A_REN``
     - 0.0060 (33 uW charged)
     - 0
   * - LUT read
     - 0.1440 x 1 x 0.1440 = 0.0207
     - 0.1440
   * - LB2 read
     - 0.0793 x 0.9928 x 0.0721 = 0.0057
     - 0.0721

So reads and writes are charged at a quarter on HIST, a seventh on LUT
and a thirteenth on the line buffers. The rise-only clock energy is
averaged over both clock edges and multiplied by two edges a cycle, which
gives the right energy per cycle and is not a cause.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - SRAM
     - Sign-off analysis (mW)
     - Of it on ``A_CLK`` (mW)
     - Counted on RTL (mW)
   * - HIST
     - 0.387
     - 0.371
     - 1.326
   * - LUT
     - 0.096
     - 0.092
     - 0.610
   * - LB0, LB1
     - 0.048 each
     - 0.036 each
     - 0.377 each
   * - LB2 to LB7
     - 0.042 to 0.043 each
     - 0.030 each
     - 0.341 each
   * - All ten
     - 0.833
     - 0.714
     - 4.734

Fix
---

Sign-off takes ``macro_mw.RM_IHPSG13_1P_512x32_c2_bm_bist = 1.33``, the
busiest SRAM's figure rounded up, added to each of the ten. That is 13.30
mW where the best estimate needs 4.85 mW (4.73 mW counted, plus the
analysis's 0.12 mW off the clock pins), so the SRAMs are over by 9.3 mW:
8.6 mW from giving every SRAM the HIST figure and 0.7 mW from the
analysis's own clock pin charge, which stays in. A mean figure of 0.48 mW
would come within 0.8 mW in total but would understate HIST and LUT
locally, where the drop is judged.

Not checked
-----------

* No sign-off power run has yet been made with the figure in place, so the
  54.4 mW total and the drop and current density at it are expected, not
  measured.
* The count covers the clock pin energy only. Address, data and enable pin
  energy is left to the analysis, which weights those by single-pin
  conditions.
* Other cells whose internal power has conditions on several pins go
  through the same product rule. They were not examined.
* Slow and fast were priced from the same counts with those views' SRAM
  energies. The rest of the chip was not analysed at those corners.
