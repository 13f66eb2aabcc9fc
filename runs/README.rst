Runs
====

Each row is a run that decided something. Slack is the func mode at SS unless stated, in
ps. Hold is the worst hold slack, at SS before the clock tree and at FF after it. Area is the placed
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
   * - :doc:`003-first-route` cam-1
     - arran_cam
     - 7b08577
     - detailed route, stopped
     - +23.1 (flow)
     - 0
     - +8.5 (flow)
     - 0
     - 716
     - 6,517
   * - :doc:`003-first-route` cam-4
     - arran_cam
     - 7b08577
     - sign-off
     - +27.0
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 6,415
   * - :doc:`003-first-route` bpu-1
     - arran_bpu
     - 7b08577
     - sign-off
     - -150.1
     - -427
     - +8.1 (FF)
     - 0
     - 0
     - 5,120
   * - :doc:`004-second-pass` cam-5
     - arran_cam
     - 00e3033
     - sign-off, layout of cam-4
     - +27.0
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 6,415
   * - :doc:`004-second-pass` bpu-2
     - arran_bpu
     - a9ae3de
     - sign-off
     - +84.6
     - 0
     - +7.6 (FF)
     - 0
     - 0
     - 5,357
   * - :doc:`005-rail-ends` cam-6
     - arran_cam
     - 1bc7b9f
     - sign-off, rebuilt layout of cam-5
     - +27.0
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 6,415
   * - :doc:`005-rail-ends` cam-7
     - arran_cam
     - c442ca1
     - sign-off, lvs failed (wells)
     - +31.0
     - 0
     - +4.7 (FF)
     - 0
     - 0
     - 6,426
   * - :doc:`005-rail-ends` cam-8
     - arran_cam
     - bffdf36
     - sign-off
     - +31.0
     - 0
     - +4.7 (FF)
     - 0
     - 0
     - 6,426
   * - :doc:`005-rail-ends` bpu-3
     - arran_bpu
     - bffdf36
     - sign-off
     - +83.5
     - 0
     - +9.9 (FF)
     - 0
     - 0
     - 5,323
   * - :doc:`006-release` cam-9
     - arran_cam
     - 9bd5bd1
     - release sign-off, rebuilt from an empty folder
     - +31.0
     - 0
     - +4.7 (FF)
     - 0
     - 0
     - 6,426
   * - :doc:`006-release` bpu-4
     - arran_bpu
     - 9bd5bd1
     - release sign-off, rebuilt from an empty folder
     - +83.5
     - 0
     - +9.9 (FF)
     - 0
     - 0
     - 5,323
   * - :doc:`007-outline` cam-10
     - arran_cam
     - d360bbe
     - partial sign-off (slack, electrical, power, ir, clocks, goals)
     - +33.3
     - 0
     - +7.8 (FF)
     - 1 (global route)
     - 0
     - 6,429
   * - :doc:`007-outline` bpu-5
     - arran_bpu
     - d360bbe
     - partial sign-off, electrical failed (scan_out[28] port buffer)
     - +111.2
     - 0
     - +9.1 (FF)
     - 3 (global route)
     - 0
     - 5,318
   * - :doc:`007-outline` cam-11
     - arran_cam
     - 7eafb38
     - partial sign-off (slack, electrical, power, ir, clocks)
     - +24.2
     - 0
     - +8.0 (FF)
     - 2 (global route)
     - 0
     - 6,418
   * - :doc:`007-outline` bpu-6
     - arran_bpu
     - 7eafb38
     - partial sign-off (slack, electrical, clocks)
     - +30.8
     - 0
     - +8.0 (FF)
     - 1 (global route)
     - 0
     - not measured
   * - :doc:`007-outline` cam-12
     - arran_cam
     - eddd644
     - make signoff in a fresh clone, sign-off
     - +24.2
     - 0
     - +8.0 (FF)
     - 2 (global route)
     - 0
     - 6,418
   * - :doc:`007-outline` bpu-7
     - arran_bpu
     - eddd644
     - make signoff in a fresh clone, sign-off
     - +30.8
     - 0
     - +8.0 (FF)
     - 1 (global route)
     - 0
     - 5,355
   * - :doc:`008-release` cam-13
     - arran_cam
     - a1b4b20
     - make signoff in a fresh clone, sign-off
     - +24.2
     - 0
     - +8.0 (FF)
     - 2 (global route)
     - 0
     - 6,418
   * - :doc:`008-release` bpu-8
     - arran_bpu
     - a1b4b20
     - make signoff in a fresh clone, sign-off
     - +30.8
     - 0
     - +8.0 (FF)
     - 1 (global route)
     - 0
     - 5,355
   * - :doc:`008-release` cam-14
     - arran_cam
     - a1b4b20
     - release sign-off on the layout of cam-13
     - +24.2
     - 0
     - +8.0 (FF)
     - 2 (global route)
     - 0
     - 6,418
   * - :doc:`008-release` bpu-9
     - arran_bpu
     - a1b4b20
     - release sign-off on the layout of bpu-8
     - +30.8
     - 0
     - +8.0 (FF)
     - 1 (global route)
     - 0
     - 5,355
   * - :doc:`008-release` cam-15
     - arran_cam
     - cbd90b6
     - release sign-off on the layout of cam-13, later bench
     - +24.2
     - 0
     - +8.0 (FF)
     - 2 (global route)
     - 0
     - 6,418
   * - :doc:`008-release` bpu-10
     - arran_bpu
     - cbd90b6
     - release sign-off on the layout of bpu-8, later bench
     - +30.8
     - 0
     - +8.0 (FF)
     - 1 (global route)
     - 0
     - 5,355
   * - :doc:`009-other-draws`
     - both
     - fc21ac9
     - draws 2 to 4 of the sampled checks on the layouts of cam-13 and bpu-8
     - -
     - -
     - -
     - -
     - 0 (every draw)
     - -
   * - :doc:`009-other-draws`, merged bench
     - both
     - b1a4ff4
     - top mutant draws 2 to 4, partition draw 4, gatesim with the widened ``bist_fault``
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`010-eco` eco-1
     - arran_bpu (ECO 1)
     - 7454462 (layout from 2e84447's scripts)
     - functional ECO on the layout of bpu-8, full sign-off
     - +30.6
     - 0
     - +8.0 (FF)
     - 0 (ECO route)
     - 0
     - 5,347
   * - :doc:`011-release` cam-16
     - arran_cam
     - 7c1174c
     - make signoff in a fresh clone, sign-off (release 1.1)
     - +24.2
     - 0
     - +8.0 (FF)
     - 2 (global route)
     - 0
     - 6,418
   * - :doc:`011-release` bpu-11
     - arran_bpu
     - 7c1174c
     - make signoff in a fresh clone, sign-off of release 1.0's top
     - +30.8
     - 0
     - +8.0 (FF)
     - 1 (global route)
     - 0
     - 5,355
   * - :doc:`011-release` eco-2
     - arran_bpu (ECO 1)
     - 7c1174c
     - make signoff in a fresh clone, sign-off of the ECO'd top
     - +30.6
     - 0
     - +8.0 (FF)
     - 0 (ECO route)
     - 0
     - 5,347
   * - :doc:`011-release` cam-17
     - arran_cam
     - 7c1174c
     - release sign-off started too early, ``faults`` failed
     - +24.2
     - 0
     - +8.0 (FF)
     - 2 (global route)
     - 0
     - 6,418
   * - :doc:`011-release` cam-18
     - arran_cam
     - 7c1174c
     - release sign-off on the layout of cam-16
     - +24.2
     - 0
     - +8.0 (FF)
     - 2 (global route)
     - 0
     - 6,418
   * - :doc:`011-release` bpu-12
     - arran_bpu
     - 7c1174c
     - release sign-off on the layout of bpu-11
     - +30.8
     - 0
     - +8.0 (FF)
     - 1 (global route)
     - 0
     - 5,355
   * - :doc:`011-release` eco-3
     - arran_bpu (ECO 1)
     - 7c1174c
     - release sign-off on the layout of eco-2
     - +30.6
     - 0
     - +8.0 (FF)
     - 0 (ECO route)
     - 0
     - 5,347
   * - :doc:`012-ci`
     - arran_bpu (ECO 1), arran_cam
     - 245ef6f
     - CI on the ECO'd top: lock, design, bench, coverage and mutants, early runs on placed layouts
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`013-signoff` cam-19
     - arran_cam
     - 3ca2992
     - make signoff in a fresh clone, bench that holds ECO 1
     - +24.2
     - 0
     - +8.0 (FF)
     - 2 (global route)
     - 0
     - 6,418
   * - :doc:`013-signoff` eco-4
     - arran_bpu (ECO 1)
     - 3ca2992
     - make signoff in a fresh clone, sign-off of the ECO'd top, bench that holds ECO 1
     - +30.6
     - 0
     - +8.0 (FF)
     - 0 (ECO route)
     - 0
     - 5,347
   * - :doc:`013-signoff` cam-20
     - arran_cam
     - 3ca2992
     - release sign-off on the layout of cam-19
     - +24.2
     - 0
     - +8.0 (FF)
     - 2 (global route)
     - 0
     - 6,418
   * - :doc:`013-signoff` eco-5
     - arran_bpu (ECO 1)
     - 3ca2992
     - release sign-off on the layout of eco-4
     - +30.6
     - 0
     - +8.0 (FF)
     - 0 (ECO route)
     - 0
     - 5,347
   * - :doc:`014-signoff` cam-21
     - arran_cam
     - c4818f8
     - make signoff in a fresh clone, release 1.0's bench and ECO 1's bench patch
     - +24.2
     - 0
     - +8.0 (FF)
     - 2 (global route)
     - 0
     - 6,418
   * - :doc:`014-signoff` cam-22
     - arran_cam
     - c4818f8
     - sign-off again on the layout of cam-21, with the lock beside the clone
     - +24.2
     - 0
     - +8.0 (FF)
     - 2 (global route)
     - 0
     - 6,418
   * - :doc:`014-signoff` bpu-13
     - arran_bpu
     - c4818f8
     - make signoff in a fresh clone, sign-off of release 1.0's top
     - +30.8
     - 0
     - +8.0 (FF)
     - 1 (global route)
     - 0
     - 5,355
   * - :doc:`014-signoff` eco-6
     - arran_bpu (ECO 1)
     - c4818f8
     - make signoff in a fresh clone, sign-off of the ECO'd top
     - +30.6
     - 0
     - +8.0 (FF)
     - 0 (ECO route)
     - 0
     - 5,347
   * - :doc:`014-signoff` CI
     - arran_bpu (ECO 1), arran_bpu, arran_cam
     - c4818f8
     - CI in a fresh clone: bench checks of both tops, early runs on placed layouts
     - -
     - -
     - -
     - -
     - -
     - -
