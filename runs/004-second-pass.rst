Second pass of the top: distribution registers, power mesh and full sign-off
===========================================================================

The first full sign-off of the top (bpu-1, :doc:`003-first-route`) failed its static drop
by a factor of almost five, and flat timing across the hierarchy missed by 24.6 ps. This
pass changed the top's RTL at the cause of the timing misses, rebuilt its M8 and M9 mesh,
and took the top from synthesis to GDS and a full sign-off run again. The partition's
layout and its passing run (cam-4) stand, since its RTL did not change.

Timing
------

Flat timing had found three kinds of failing path: the synchronized core reset fanning out
across the die into ``u_cam3`` (-21.5 ps), the 128-bit map bus from the map queue east of
the keep-out into ``u_cam2`` (-18.1 ps), and a result queue's credit, computed behind the
crossbar's pop (-24.6 ps). Commit 00e3033 registers the core reset once more for the top and
once per partition, registers the map beats and ``map_unload`` once per partition, and
counts the result credit before the pop (:doc:`../doc/specification`, "Top-level
distribution registers"). The bench passed all 11 runs with both points-per-cycle figures
at 1.0000, coverage passed, and the mutant check kept the same six survivors.

The top's flow constraints also timed the scan ports and ``test_mode`` at the functional
period, so repair spent buffers on test-only paths. They are now bounded by 6 ns for setup
(commit a9ae3de).

Power grid
----------

The drop of bpu-1 was reproduced on the old floorplan by a static analysis with the
partitions' and macros' power alone (404 of 417 mW): 9.37% against 9.38% in sign-off. Two
causes showed in it.

* The M8 and M9 straps covered 6% of each layer for each net, and each bump fed one strap.
  The mesh is now 0.46 um straps 0.08 um apart, VSS and VDD in turn, about 43% of each
  layer for each net, and each bump feeds every strap of its net under its pad on a 4 um
  grid (commit 02af229).
* The analysis puts a hardened block's current at the middle of each of its pin shapes.
  The partition's abstract gave each M6 strap as one 274 um shape, so a partition's 90 mW
  entered the top at 31 points on its centre line, through the straps' own resistance. The
  abstract now also lists each strap as pieces 2.16 um long inside it (commit eefb1b7).

.. list-table::
   :header-rows: 1

   * - Floorplan analysed
     - Worst drop, VDD
   * - Old mesh, whole-strap abstract
     - 9.37%
   * - New mesh, whole-strap abstract
     - 3.59%
   * - New mesh, abstract with pieces
     - 0.37% (VSS 0.37%)

These figures come from our own analysis of the floorplan, with the figures of bpu-1's power
report, and are estimates. The sign-off figure is below.

Layout
------

The top went from synthesis to GDS in 5 minutes on 8 threads, at 25,968 cells after
synthesis. Flow figures are the flow's own, on its constraints.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Notes
   * - Placement
     - +87.8
     - -
     - -45.5 ps in run 002
   * - Clock tree
     - -12.8
     - +4.4
     - 1,761 hold buffers
   * - Global route
     - +10.2
     - +5.6
     - no overflow
   * - ECO
     - +82.5
     - +8.1
     - 243 hold buffers, 0 router markers

The flow's final report read -48.0 ps setup and -41.0 ps hold. Both paths exist only under
the flow's constraints, which leave ``test_mode`` free: ``seg_tvalid`` into an NPU-side
flop clocked through the clock multiplexer by ``clk``, and the multiplexer's select against
``npu_clk``. No sign-off mode has either, because each holds ``test_mode``.

Sign-off
--------

The first full run of the new top (bpu-2, layout scripts of commit a9ae3de, RTL of 00e3033)
passed 28 checks and failed one, ``levels``: the partition's passing run cam-4 had been made
before the top's RTL changed, and a partition's run reads the top's bench. The partition
was signed off again on the same layout (cam-5, SIGNOFF PASS, 27 checks, setup +27.0 ps,
hold +8.2 ps, 90.2 mW). The top's run on this layout was begun again but cut off with the
machine, and was not repeated: the BIST-workload drop below led to a new partition
floorplan first (:doc:`005-rail-ends`).

.. list-table::
   :header-rows: 1

   * - Figure
     - bpu-1
     - bpu-2
   * - Setup, SS (ps)
     - -150.1
     - +84.6
   * - Hold, FF (ps)
     - +8.1
     - +7.6
   * - Static drop, VDD and VSS
     - 9.47%, 9.39%
     - 0.529%, 0.504%
   * - Power (mW)
     - 417
     - 418.2
   * - Clock skew and port skew (ps)
     - -
     - 26.3, 15.3
   * - Router markers, DRC
     - 0, clean
     - 0, clean

Lines from bpu-2's report:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 5312 s
     drop/VDD  0.52857 % (at most 2), 3.7 mV at clkbuf_2_0_0_clk (278.532, 204.39)
     drop/VSS  0.50386 % (at most 2), 3.53 mV at sram_clock_buffer_6 (332.1, 232.2)
   PASS  slack        84 of 84 items passed, 2472 s
   FAIL  levels       0 of 1 items passed, 0 s
     fail arran_cam: build/signoff/arran_cam/report.json says PASS, but changed since:
     rtl/top/bpu_reset_ctrl.sv, rtl/top/bpu_result_queue.sv, rtl/top/arran_bpu.sv

Own checks on this layout
-------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift simulation, both final netlists (``make scan-sim``)
     - 32 of 32 chains pass; top chains 811 to 812 flops, 4 lockup latches
   * - ``tests/check_targets.py``
     - SLVT 12.9% at the top, chains, channels (11.66 um) and layers pass
   * - Latency and four-state reset probes (``make probes``)
     - 31 cycles; no control output unknown after reset
   * - Static drop with the BIST workload (``make bist-ir``)
     - partition 0.450% on VSS at 49.1 mW, over its 0.4% share; top 0.530% on VDD at
       234 mW, against 2.0%
   * - Flat timing (``make flat-timing``)
     - passes in every mode: setup +26.7 ps at SS (func, bist), hold +4.4 ps at FF; the worst path into a partition has +179.3 ps (-24.6 ps in run 003)

The BIST-workload figures come from our own analysis, not sign-off's. The partition reads
0.450% there at 49 mW, against 0.399% in sign-off's analysis at 90 mW with the functional
workload, at the same spot beside the z-buffer register files. The two analyses differ in
how the macros' power enters the grid, and were not reconciled. The two levels' drops
together, 0.98%, stay well inside the requirement's 3%, but the partition's own share is
missed, and this stands in ``signoff/pending``.
