Release 1.5: REV tie stacks in the layout, hand-off read-back
=============================================================

Release 1.5's first build (release-build-6) tied the ``REV`` inputs by
ordinary routing, and its hand-off failed 15 of 132 constraint comparisons.
Both are mended here, and release 1.4's grade-135 record now holds its
figures at the kit's Liberty. The clean build release-build-8 (``make
signoff SIGNOFF_FLAGS=--release`` from a fresh clone of commit ``a05f356``
with an empty build folder, 78 minutes) rebuilt release 1.4's layout,
applied the ECO with the stacks, ran the release check of both
configurations against the record of release-build-6 and ended in::

    SIGNOFF PASS nacre_revb: 32 passed; not applicable: levels, faults
    SIGNOFF PASS nacre135_revb: 32 passed; not applicable: levels, faults

REV tie stacks (EC-4)
---------------------

With the stacks switched on by default and drawn before the patch's route
(run ec4-dev-2), every layout check passed but ``clocks``:

.. code-block:: text

    fail slew/func/typ_1p20V_25C: 152.25 ps (at most 150), spare_8_flop_a/CLK; 2 of 4755 pins over

``spare_8_flop_a`` is ``POLARITY``. Its leaf, ``clknet_leaf_68__00558_``, is
driven by an ``sg13g2_buf_1`` next to ``phase[0]`` and runs about 260 um to
island 8. In release-build-6 the pin read 148.68 ps. The stacks took up 46
nets near their shapes and the router drew the leaf again beside them with
0.9 fF more wire (0.0287 to 0.0296 pF in the timer, slew at the driver
0.1448 to 0.1484 ns at typical).

The stage now routes the patch first, exactly as without stacks, and then
draws the stacks and takes up the nets in their way in a second incremental
route (run ec4-dev-3). The leaf's DEF entry is then byte-identical to
release-build-6's, and 50 nets are taken up, two clock trunks among them.

.. list-table::
   :header-rows: 1

   * - Run
     - Stacks drawn
     - Slew at ``spare_8_flop_a/CLK``, typical
     - Sign-off checks run
   * - release-build-6
     - none
     - 148.68 ps
     - all, PASS
   * - ec4-dev-2
     - before the patch's route
     - 152.25 ps (FAIL)
     - 12, ``clocks`` failed
   * - ec4-dev-3
     - after the patch's route
     - 148.68 ps
     - 13 (``clocks``, ``drc``, ``lvs``, ``gatesim`` among them), all
       passed
   * - release-build-8
     - after the patch's route
     - 148.68 ps
     - all, PASS

The pin keeps 1.3 ps to the limit. That margin comes from the plan's
choice of leaf (EC-3) and not from the stacks.

The switch trial ran again with the new order (run ec4-switch-2, ``make
revb-rev-switch REVB_SWITCH="1 Via3"``)::

    layer        number   shapes    area_um2
    Via3             49        2       0.072
    layers changed: 1 (Via3)

The switched netlist differs from the drawn one in one pin,
``spare_3_mux2/A1`` on ``revb_rev_1_opposite``. Sign-off's ``gatesim`` on
the switched layout (run ec4-switch-gatesim) failed only the spi run on the
final netlist, from all four starts::

    BENCH FAIL: reset value: register 0x10 reads 0x0003, expected 0x0001 (mask 0xffff)

Hand-off constraint read-back
-----------------------------

The failing comparisons were traced on release-build-6's hand-off (run
handoff-crpr-1). Both timers find the same worst paths and agree on every
cell and wire delay within 0.4 ps. They differ in the clock reconvergence
credit on paths launched and captured on opposite edges of ``clk``, which
pass the scan lockup latches:

.. list-table::
   :header-rows: 1

   * - Constraints
     - Path
     - Credit, layout flow's timer / sign-off's, ns
     - Difference, ps
   * - ``func``, ``bist`` at fast
     - ``g_lane[11].u_lane.product[16]`` to ``scan_lockup_7_8/D``
     - 0.0764 / 0.1035
     - -26.8
   * - ``scan``, ``atspeed`` at slow
     - ``scan_lockup_7_7`` to ``g_lane[11].u_lane.weight_pixel[3]/SCD``
     - 0.0784 / 0.0950
     - -16.6

On like edges both timers gave the same credit (0.0434 and 0.0433 ns). None of the three
settings of the flow's timer that were tried changed its figure. The same 24 sessions,
unchanged, in sign-off's timer gave 0 failures of 132, setup and hold within
0.0 ps and the other checks within 0.4 ps. With the core clock cut to
8.50 ns in ``nacre_top.func.sdc`` the comparison failed (-10.0 ps at slow
and typical), and the handoff tests pass with that timer. The read-back
now runs there (``tools/README.rst``).

On release-build-8's build ``make handoff`` passed every step (run
release-handoff-8)::

    compare_models: 3 corners, limit 20 ps, 0 failed
    compare_signoff_slack: 24 read-backs, 132 slacks compared, largest setup or hold difference 0.0 ps, limits 5 ps for setup and hold and 20 ps for the others, 0 failed
    readback_gds: 58 layers in build/revb/handoff/nacre_top.gds, 0 failed
    handoff_manifest: 74 files, commit a05f35645a8a

``signoff run --record`` of both configurations on the same build then
wrote their rows of ``runs/signoff.csv`` anew (run release-record-8)::

    SIGNOFF PASS nacre_revb: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS nacre135_revb: 31 passed; not applicable: levels, faults, record

Release 1.4 at grade 135 (RV-4)
-------------------------------

``make signoff135-run SIGNOFF_FLAGS=--record`` on release 1.4's layout at
the kit's Liberty (run rv4-nacre135-record)::

    SIGNOFF PASS nacre135: 30 passed; not applicable: frozen, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Record before (platform Liberty)
     - Record now (kit Liberty)
   * - Setup
     - +0.361 ns
     - +0.144 ns
   * - Hold
     - +0.084 ns
     - +0.066 ns
   * - Power
     - 76.26 mW
     - 77.26 mW

Own checks under make signoff
-----------------------------

The first attempt at the clean build (release-build-7, stopped) showed
``atpg`` and ``pattern-sim`` failing inside ``make signoff``::

    atpg-target: build/revb/own/atpg/report.txt has no test coverage line

``make signoff`` runs the own checks beside the sign-off runs with ``-j 2``,
and the steps' own makes inherited it, so ``atpg-target`` started before
``atpg`` had written its report. In release-build-6 the same steps had
first failed for another reason and then passed in a serial rerun, which
hid this. The steps now run with ``-j 1`` (commit ``a05f356``), and the
build was started again from an empty folder.

release-build-8's own checks then passed inside ``make signoff``::

    16 passed, 2 open (tb/pending), 0 failed

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - release-build-6 (no stacks)
     - release-build-8 (stacks)
   * - Setup, func and bist, first grade / grade 135
     - +1.214 / +0.145 ns
     - +1.240 / +0.171 ns
   * - Setup, atspeed, first grade
     - +1.119 ns
     - +1.142 ns
   * - Hold at fast / slow
     - +0.069 / +0.282 ns
     - +0.071 / +0.278 ns
   * - Power, first grade / grade 135
     - 65.17 / 87.82 mW
     - 65.17 / 87.82 mW
   * - Drop VDD, VSS, first grade
     - 0.385%, 0.323%
     - 0.385%, 0.323%
   * - Current density, first grade / grade 135
     - 33.1% / 38.2%
     - 33.2% / 38.2%
   * - Stuck-at coverage, patterns
     - 98.72%, 1,080
     - 98.72%, 1,072
   * - Transition coverage (strict), patterns
     - 93.61% (86.12%), 3,734
     - 93.61% (86.12%), 3,734
   * - Mutants, own bench alone
     - 27 of 30 (release check)
     - 27 of 30; survivors 1, 4 and 21

The worst lane path's setup gained 26 ps at both grades, with the start
and end points of release-build-6. The two clock trunks that the stacks took
up (``clknet_2_0__f__00558_`` and ``clknet_3_1_0__00558_``) are the only
clock nets routed again, so the gain most likely comes from that path's
clock skew; it was not traced. The masks
that changed are Metal1 to Metal5 and Via1 to Via4, as before (run
release-layerdiff-8).

Bench time
----------

On an idle machine the twelve runs of revision B's bench took 62.1 s
summed and 35 s of wall time (run bench-idle-1): histogram 14.2 s, resets
8.1 s, overflow 6.8 s. The 40 s of the design description is missed on
this machine under no load too, as by release 1.4's bench.

Not done
--------

* RB-7: no bench run accesses ``OUT_CTRL`` in the first cycle after a
  reset.
* The bench stays over 40 s.
* Mutant 4 survives the design's own bench in the release check, as in
  release 1.2 and in release-build-6's release check; no test was added.
* release-handoff-8 carries ``doc/test.rst`` as of ``a05f356``, with
  release-build-6's pattern figures (1,080 stuck-at patterns); the note now
  gives release-build-8's (1,072), which the hand-off's pattern file holds.
* Release 1.4's whole hand-off was not made again; only its constraints
  were read back in sign-off's timer against its runs at the kit's Liberty
  (run handoff14-sdc-1): 0 of 132 comparisons failed, at most 0.5 ps.
