First route and sign-off of both levels
=======================================

Both levels went from the clock tree through detailed route, ECO, GDS and the hand-off
views, on the RTL of commit b669be8 and the layout scripts that landed in commit
7b08577. Timing below is sign-off's, with extracted
parasitics, at SS for setup and FF for hold, unless it says flow.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Router markers
     - Utilization
   * - cam-1
     - arran_cam
     - detailed route, stopped
     - +23.1 (flow, global route)
     - 0
     - +8.5 (flow)
     - 0
     - 716
     - 53.0%
   * - cam-2
     - arran_cam
     - sign-off
     - +46
     - 0
     - +7.9
     - 0
     - 0
     - 52.9%
   * - cam-3
     - arran_cam
     - sign-off, hand-off views
     - +19.9
     - 0
     - +8.3
     - 0
     - 0
     - 52.8%
   * - cam-4
     - arran_cam
     - sign-off
     - +27.0
     - 0
     - +8.2
     - 0
     - 0
     - 53.0%
   * - bpu-1
     - arran_bpu
     - sign-off
     - -150.1
     - -427
     - +8.1
     - 0
     - 0
     - -

Router stuck on the register-file pins (cam-1). Detailed route stopped with 716 markers
after four rounds (``DRT-9910``). Every marker lay at x = 158.1 um, the west pin edge of
the R0 register files ``u_zbuffer.g_macro[2]`` and ``[3]``: 342 M4 spacing, 156 M4
shorts, 154 end-of-line keep-outs, 13 V5 cut spacing. The placement grid put that edge
exactly on an M5 track, so the router stacked the vias of neighbouring pins on one
track, while the mirrored column's pin edge lay between tracks and routed clean. Moving
the east column 16 nm west closed the route in six rounds (3,333, 804, 326, 102, 59, 0
markers).

SRAM clock pins (cam-1 and cam-2). Hung straight on the nearest leaf, the SRAM clock pins
raised a leaf's load from 18 to 74 fF and clocked the register files 60 to 70 ps after
their flops (``report_clock_skew``: 93 ps of setup skew at
``u_zbuffer.g_macro[3].u_rf.u_macro/rclk``, 222 ps). Each SRAM now has its own buffer fed
two levels above its nearest leaf. Hold buffers at the tree fell from 3,788 to 858 and
setup WNS rose from +20.6 to +32.3 ps.

Partition sign-off. cam-2 failed ``electrical`` (seven input ports straight into gates),
``gatesim`` (the resets runs from random starts), ``rtl`` and ``record``. The clock-tree
stage now buffers every input port that reaches a gate, and ``electrical`` passed in
cam-3. The ``gatesim`` failure came from the top's TAP in the bench: from a random start
with ``tap_tck`` stopped, the mode register's clear had no edge to act on, and BIST
overwrote the histogram after reset. The mode register now clears straight from the
reset pins (commit b669be8), and cam-4 passed ``gatesim`` 22 of 22. ``rtl`` fails on 432
registers in the multiplier, adder and select pipelines, which synthesis moved and which
the equivalence check proves; they are now listed as retimed. In cam-4 every other check
passed: setup +27.0 ps, hold +8.2 ps, clock skew 30.5 ps, port skew 9.0 ps, IR drop
0.399% (limit 0.4%, an estimate, because the SRAM power is the specification's figure),
power 90.2 mW, DRC and LVS clean.

Top sign-off (bpu-1). Placed with the routed partition's hand-off views, no overflow at
global route, a clean route in six rounds and 47 hold buffers from the ECO. Sign-off
passed 23 checks, among them gatesim, equiv, rtl, lvs, drc, routing and clocks, and
failed these:

* ``slack``: -150 ps from ``scan_in[27]`` to a map-queue flop's SI pin in func and bist,
  because the timer does not follow ``scan_en`` through the flop. The false path now
  covers every scan-input path into clk flops and bounds those into npu_clk flops.
* ``crossings`` and ``constrained``: entries that still named the old BIST done sources,
  ``rst_n``'s direct clear of the TAP mode register, and the scan inputs. Each now has an
  entry with its reason, and the early run on the routed top passes ``constrained``,
  ``exceptions`` and ``sdc``.
* ``ir``: 9.47% on VSS and 9.39% on VDD at ``u_cam2`` (140.4, 66.8) against the top's 2.0%
  share, at 417 mW, of which 404 mW is in the partitions and macros. The partitions draw
  their current through the top grid into their M6 pins, and that connection is too thin.
  This is open.
* ``levels`` (the partition had not passed its own run) and ``record``.

Flat timing across the hierarchy on these layouts (``make flat-timing``) found 48 setup
misses at SS in func and bist, worst -24.6 ps: the synchronized reset into ``u_cam3``
(44 endpoints, -21.5 ps, 500 ps of buffers at the top and a launch clock 78 ps after
``u_cam3``'s), map data into ``u_cam2`` (-18.1 ps) and one top path in the result queue
(-24.6 ps). Hold passes everywhere (+8.1 ps). These are open.

After the scan-input constraints were corrected, the top was taken through the ECO and
timed again twice. The scan-input misses were gone, and one functional endpoint missed
setup by 3.3 ps and then by 4.4 ps: ``u_map_path.u_dist.map_data[20]`` into
``u_cam2``'s ``map_data[20]``, a bus of about 400 um from the map queue east of the
keep-out through 13 small buffers. Hold was +8.1 ps and ``electrical`` passed. Two reruns
of the top from the same inputs gave different layouts, while the partition reproduced
exactly. The top's flow constraints still time ``scan_en``, ``scan_in``, ``scan_out``
and the clock multiplexer's select at the functional period, so repair spends itself on
test paths; a trial with those paths at the tester's 10 ns closed the flow constraints
at +25.5 ps. Wider M8 and M9 straps for the IR drop were refused by the kit above
2.0 um, so the mesh needs more straps rather than wider ones. Both are the next work.
