Line-buffer bank channels
=========================

Runs fp-r1 to fp-r3 and grt-1 in ``runs.csv``. All ran the full-size design
to global route at four threads.

Cause
-----

The first floorplan drew the planned bank: two columns of two facing pairs,
160 um channels between the SRAMs of a pair, 40 um between the columns, and a
density limit of 30% on each channel so that the global placer kept the
channels for the pin-edge registers. Global route stopped with GRT-0232 and
15,595 tracks of overflow, most of it in the gap between the columns and in
the 20 um corridor above the keep-out.

The layout picture showed the channels empty and the gap packed. The
detailed placer reads a partial density limit as a full blockage, so it
legalized every pin-edge register, tie and buffer of the channels out into
the nearest free rows, which were the column gap and the corridor.

Fixes
-----

* fp-r2: the channel limits are removed after global placement, so the
  detailed placer keeps the registers where the global placer put them.
  Overflow fell to 3,961 tracks, now at the mouth of the column gap, where
  both columns' nets leave for the window logic.
* fp-r3: the gap between the columns widened from 40 to 100 um. Overflow fell
  to 57 tracks. The east column now ends 90 um east of the core center.
* grt-1, the first run on the committed RTL: 382 tracks over the adjusted
  capacity on 263 gcell edges, all with free tracks left on the layer.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow (tracks)
     - Hot spot
   * - fp-r1
     - plan as drawn
     - 15,595
     - column gap, corridor above the keep-out
   * - fp-r2
     - channel limits removed after global placement
     - 3,961
     - column gap mouth
   * - fp-r3
     - column gap 100 um
     - 57
     - none above 100%
   * - grt-1
     - committed RTL
     - 382
     - column gap mouths, about 104%

Not checked in these runs: detailed routing, DRC and the current density of
the grid.
