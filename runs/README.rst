Runs
====

Each row is a run that decided something. Slack is the func mode at SS unless stated, in
ps; hold is the worst hold slack before the clock tree, at SS. Area is the placed
standard-cell area of the level's own cells, without macros, partitions or fill. The record of each run gives the cause, the fix and the
report lines.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`001-first-synthesis`
     - arran_cam
     - 33477c1
     - synthesis and placement, six aims
     - +44.3 (80% aim)
     - 0
     - -
     - -
     - -
     - 6,320
   * - :doc:`002-first-placement`
     - arran_cam
     - 563baf5
     - scan stitch
     - +44.3
     - 0
     - -6.8
     - 0 (estimate)
     - not run
     - 6,320
   * - :doc:`002-first-placement`
     - arran_bpu
     - 563baf5
     - scan stitch
     - -45.5
     - -62.3
     - -5.9
     - 0 (estimate)
     - not run
     - 4,820
