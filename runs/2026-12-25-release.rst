Release 1.0 from a clean checkout
=================================

Release 1.0 was built and checked on one machine at four threads, from a
fresh clone of ``main`` whose ``build`` folder was a new, empty one.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Time (UTC)
     - Result
   * - release-build-1
     - ``1a9314c``
     - ``make signoff SIGNOFF_FLAGS=--record``
     - 10:58 to 11:57, 59 min
     - ``SIGNOFF PASS nacre: 30 passed; not applicable: frozen, levels,
       faults, record``; own checks 5 passed, 0 failed
   * - release-handoff-1
     - ``1a9314c``
     - ``make handoff SIGNOFF_RUN=release-build-1``
     - about 12:00, 1.5 min
     - 36 files, every read-back and the model comparison passed
   * - release-check-1
     - ``304266d``
     - ``signoff run signoff/nacre.toml --release -j 4``
     - 12:03 to 12:33, 30 min
     - ``SIGNOFF PASS nacre: 31 passed; not applicable: frozen, levels,
       faults``; the record check found all 20 recorded figures within 2%

``make signoff`` synthesized, laid out and wrote the views, then ran the
sign-off command with ``--record``, which wrote the figures of the run into
``runs/signoff.csv``. That file was committed as ``304266d``, the only
change between the two commits, and the clone was brought to it before the
release check, so the release check read the same build folder.

The rebuilt layout equals the development build's: the final DEF is the
same byte for byte, and the final GDS differs only in 1,080 bytes, all of
them dates in the library and structure headers.

Sign-off figures of release-build-1::

    setup_slack_ns=1.3005 hold_slack_ns=0.095355 power_mw=55.285
    ir_drop_pct=0.37067 utilisation_pct=53.431 die_area_um2=5.6549e+06
    cell_area_um2=6.6943e+05 wire_length_um=2.6774e+06 vias=321865

Own checks of release-build-1 (``build/signoff/own/steps.txt``)::

    scan-sim         passed
    xprop            passed
    floorplan        passed
    tm2-spacing      passed
    current-density  passed
    5 passed, 0 failed

Hand-off manifest (first lines of ``build/nacre/handoff/manifest.txt``)::

    commit 1a9314c17509b4d7b0ad3bbbaa5c90843e006a53
    tree dirty: 1 paths differ from the commit
       M runs/signoff.csv

The one changed path is the record that the recording run had just written.

The release check noted that it left out the kit's extra DRC rules, as a
release of over 10,000 cells does; release-build-1 had run them on the same
GDS with no marker.
