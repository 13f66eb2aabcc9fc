Outline at 54% utilization, pass-two power, review fixes and make signoff
==========================================================================

The signed-off layouts cam-8 and bpu-3 (run 005) stood on an outline sized from
placement, at 53.0% routed partition utilization and a 216,597 um2 top. This run redoes
the outline from the cam-8 figures, takes power over pass two only, applies the fixes of a
review made after RTL freeze, and signs off both levels with ``make signoff`` in a fresh
clone with an empty build folder.

Outline
-------

cam-8 used 18,918 um2 of cells, taps and macros in a 35,700 um2 core. At 54% the core
needs 35,030 um2. The top is 3:2, so its area follows from the partition's width: the
partition lost one strap pitch of width (2.16 um) and six rows (1.62 um), and the top kept
its 11.66 um channels. The first top height tried, 376.38 um, put the north partitions
12 nm above the core, since the macro grid rounds up (``MPL-0034``). 376.92 um is the
nearest height near 3:2 whose north partition origin lies on the 0.048 um grid
(:doc:`../doc/specification`, "Outline at RTL freeze").

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal or target
     - cam-8, bpu-3
     - cam-12, bpu-7
   * - Partition die
     - at most 36,000 um2
     - 36,578 um2
     - 35,848 um2
   * - Partition utilization, routed
     - 54%, within 0.5 points
     - 53.0%
     - 54.1%
   * - Top die
     - at most 214,500 um2
     - 216,597 um2
     - 212,818 um2
   * - Spine
     - holds the histogram macros
     - 111.8 um
     - 111.24 um

Each outline was judged at global route before detailed routing: the partition on the new
outline left 1 to 2 tracks of overflow on as many gcell edges after global routing, with
setup +12.5 to +18.5 ps and hold +7.8 to +8.5 ps in the flow's view, and the top 2 to 3
tracks. Detailed routing ended with no violation at both levels in every run below.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Inputs
     - Result
   * - cam-10, bpu-5
     - New outline, RTL of 00e3033
     - Partial sign-off. Partition setup +33.3 ps, hold +7.8 ps, 96.5 mW over pass two,
       drop 0.272%, goal met. Top setup +111.2 ps, hold +9.1 ps, goal met, but
       ``electrical`` failed: ``port_buffers: 1 ports meet logic with no buffer or pad
       between: scan_out[28]``.
   * - cam-11, bpu-6
     - The fix of DR-19 (commit 1f4fdc0) and a buffer after each gated scan output (7eafb38)
     - Partial sign-off. Partition setup +24.2 ps, hold +8.0 ps, 96.3 mW, drop 0.272%. Top
       setup +30.8 ps (``hist_tready`` into the readout registers), hold +8.0 ps,
       ``electrical`` passed.
   * - cam-12, bpu-7
     - ``make signoff`` in a fresh clone of eddd644 with an empty build folder
     - See below. The partition's synthesised netlist, routed DEF and hand-off Liberty are
       byte for byte those of cam-11.

At the top an AND with ``test_mode`` drives each scan output, and in earlier layouts a
repair buffer had stood between each gate and its port by chance. On the new outline
``scan_out[28]`` had none. The scan stitch now adds the scan output buffer after every gate.

Pass-two power
--------------

Neither configuration gave ``[power]`` a window, so power and drop were taken over the
whole workload run, while the drop limit stands at pass-two power. The workload now
prints ``pass2_start_ns`` and ``pass2_end_ns``, the first and last accepted beat of the
pass-two point stream (13,184 and 16,012 ns), and both configurations take power over
them. On the same partition layout (cam-11):

.. list-table::
   :header-rows: 1

   * - Window
     - Partition power
     - Partition drop
     - Top power
     - Top drop
   * - Whole run
     - 90.2 mW
     - 0.272%
     - 418.4 mW (bpu-3)
     - 0.509% (bpu-3)
   * - Pass two
     - 96.3 mW
     - 0.272%
     - 442.5 mW (bpu-7)
     - 0.560% (bpu-7)

The drop hardly moves, because the macros draw the specification's fixed power whatever the
window, and they dominate it. The BIST-workload analysis keeps its own window, 230 clk
cycles of the second March element with all 56 macros accessed in every cycle
(``tests/bist_ir/README.rst``).

Review after RTL freeze
-----------------------

A reviewer with no part in the documents worked cases through the changes made since
the plan's review (``map_unload`` and the set counters, the eight top chains, the
distribution registers) and showed four faults, entered as DR-18 to DR-21 in
:doc:`../doc/design_review`. The RTL change for DR-19 is the only one since the freeze.
Its reason is that review: a pass two without points ended before a late map, and the
camera ran a frame behind. The bench's new ``review_maps`` step stalls on the RTL before
the fix::

    ERROR at 101666.554 ns (clk cycle 107812): pt_tready held 0 for 40000 cycles with packet 000000470fe10241
    BENCH FAIL

DR-18 stays a limitation of the RTL, with an integration rule that the bench enforces.

make signoff
------------

``make signoff`` in a fresh clone of eddd644 with an empty build folder passed every step
in 166 minutes (``SIGN-OFF OF BOTH LEVELS PASSED``). The own checks that need no sign-off
output (scan shift simulation, probes, layout check, targets, BIST-workload drop) were run
in the same clone while the top's sign-off ran, and ``make signoff`` found them up to date.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (SS)
     - Hold (FF)
     - Power, drop
   * - arran_cam (cam-12)
     - SIGNOFF PASS, 27 checks, goal met
     - +24.2 ps
     - +8.0 ps
     - 96.3 mW, 0.272%
   * - arran_bpu (bpu-7)
     - SIGNOFF PASS, 28 checks, ``levels`` and 3 goals
     - +30.8 ps
     - +8.0 ps
     - 442.5 mW, 0.560%

Own checks: scan shift 32 of 32 chains, latency 31 cycles, reset X and map-unload probes
pass, BIST done 2,570 and 2,569 cycles after BIST_RUN, flat timing +24.1 ps setup and
+7.9 ps hold, BIST-workload drop 0.264% and 0.517%, utilization 54.1%. The lock check is
N/A in the clone; ``signoff lock`` in the working copy gave LOCK PASS. Not run: the release
run with the planted faults, and handoff-parasitics and flat-timing-runs, which came after
eddd644.
