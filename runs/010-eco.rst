010: ECO 1, npu_rst_n alone at any point of a frame
===================================================

Release 1.0 (commit a1b4b20) allowed ``npu_rst_n`` alone only outside a window that an SoC
reset controller cannot see (DR-18). ECO 1 removes the window. Its plan, its RTL, bench and
probe patches and its scripted layout flow are in ``eco/``; the behaviour is specified in
``doc/interface.rst``, "Resets". The layout change was made on release 1.0's routed top, built
from commit b1a4ff4's flow (which rebuilds release 1.0's layouts byte for byte), with
``rtl/`` and the release's flow scripts unchanged.

The failing case on release 1.0
-------------------------------

The ECO bench (``eco/bench.patch``) adds reset points to ``+test=mapsets`` under
``+npu_reset_points`` (``tb/README.rst`` of the patched copy lists them). Run against
release 1.0's ``rtl/``, each point given alone with ``+npu_reset_points=NAME``:

.. list-table::
   :header-rows: 1

   * - Point
     - First failing line on release 1.0
   * - a, right after the pass packet that starts pass two
     - ``readout 1 beat 59 (row 0 column 59): got 0000000000000100 expected 0000000000010000``
   * - b, partitions 0 to 2 have ended a short pass two, camera 3's map in flight (DR-18)
     - ``model: pass-two point 1604 has no whole map for camera 2``
   * - c, middle of the fourth map
     - ``readout 1 beat 13 (row 0 column 13): got 0000010001000000 expected 0001010000000000``
   * - d-2, after the second-last beat of a set
     - ``readout 1 beat 13 ...: got 0000010000000001 expected 0000010001000000``
   * - d-1 and d0, on the last beat of a set
     - ``readout 1 beat 13 ...: got 0100000000010000 expected 0000000002000000``
   * - d1 to d8, each later ``npu_clk`` cycle of that beat's crossing
     - pass: the flush comes after the beat has left the queue

We repeated points b and d0 in the simulator on ``rtl/`` with the patched bench and got the
same lines (``ERROR at 38949.982 ns ... model: pass-two point 1604 has no whole map for
camera 2`` and ``ERROR at 35601.389 ns ... readout 1 beat 13``). On the patched RTL every
point passes, in both simulators, and so do all twelve runs of the bench with the new
bookkeeping. Of those twelve runs on release 1.0, only ``mapsets`` fails, at its older
``npu_rst_n`` step, which the new rule reads differently.

Review of the plan
------------------

Before the patch was written, the plan, the specification, the interface and the
requirements were worked through for every reset in each phase of a set and a frame, the
DR-17, DR-19 and DR-21 cases, ``map_unload`` and the test modes. Six faults came out, now
DR-22 to DR-27 of ``doc/design_review.rst``: the write side of the queue that ``npu_rst_n``
must not reset, resets that follow each other without overlapping, the priority of the
record's clear, both resets after scan, the count of removed registers and the chain order,
and three documents that still described release 1.0. Each is fixed in the plan or the
interface. DR-23 had no bench step until reset points e and f (below).

The netlist difference
----------------------

Synthesis of the patched RTL with the release's script took 17 s and gave 25,959 cells
(release 1.0: 26,207). Synthesis of the unchanged RTL gives release 1.0's netlist byte for
byte, and the difference script finds no change between the two, which is its test on an
unchanged input. A first, structural comparison of cones found 5,552 changed endpoints,
because synthesis rebuilds unchanged logic in other shapes when a small part changes; the
script now compares the cones' values on shared random patterns.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - Registers removed (``bpu_map_dist`` and the ``npu_rst_n`` synchronizer into ``clk``)
     - 25
   * - Registers added (``u_map_path.u_npu.taken[3:0]``)
     - 4
   * - Changed endpoints (register inputs)
     - 23, all in the map queue and the ``map_unload`` registers
   * - Cells of the new cones
     - 88 new, 33 taken from the routed layout

The layout ECO
--------------

``make eco-edit`` took release 1.0's routed top (``build/arran_bpu/final.odb``), removed the
fill, built the new cones, moved the changed endpoints to them, took the removed flops out of
their chains and put the four new ones after ``u_map_path.u_npu.beat_index[0]`` in its chain,
removed 171 cells (the 25 registers and 146 cells of the old cones left without a load),
legalized the 92 new cells with every other cell locked (3 moved more than 12 rows, the
furthest 18.5 um), and routed the 227 changed nets: no router violation, in about three
minutes. The release's repair stage then ran in the sign-off modes (47 cells new or resized,
88 nets routed again, no violation) and the final stage filled the rows again.

Timing on the flow's constraints after the edit's route read -189.6 ps, on a path from
``seg_tdest[1]`` through the new drop logic to ``taken[0]``. That path exists only in the flow
constraints, where the ``npu_clk`` flops also run on ``clk`` with the test controls free; in
the sign-off modes the worst setup slack was +12.8 ps and hold +7.1 ps before repair.

``runs/eco1-changes.png`` shows the changes over the die and
``runs/eco1-changes-map-queue.png`` around the map queue: removed cells in blue where they
stood, added ones in red, and none moved. Most of the change sits in the map queue east of
the spine; the hold buffers that repair added on the ``seg_*`` inputs lie at the east edge,
and the ``map_unload`` registers take tie cells beside them.

.. image:: eco1-changes-map-queue.png

Against the goals
-----------------

The goals were set from the plan before the first run (``signoff/arran_bpu_eco.toml``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - ECO 1
   * - ``cells_added``
     - at most 150
     - 128
   * - ``cells_removed``
     - at most 300
     - 171
   * - ``cells_resized``
     - none set
     - 10
   * - ``cells_moved``
     - at most 10
     - 0
   * - ``nets_rerouted``
     - at most 1,000
     - 484

Sign-off
--------

``signoff run signoff/arran_bpu_eco.toml -D partition_views=handoff --record -j 8`` (eco-1,
``runs/signoff-arran_bpu_eco.txt``) gave **SIGNOFF PASS** with 30 checks: ``frozen`` (ports,
pins, pin order, outline, and placement with the 171 removed cells listed), ``equiv`` and
``rtl`` against the patched RTL, the ECO bench in ``bench`` and ``gatesim``, ``mutants``,
DRC and LVS, every mode at SS and FF, ``levels`` and the seven goals. It took 79 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (bpu-8)
     - ECO 1 (eco-1)
   * - Setup, worst mode at SS
     - +30.8 ps
     - +30.6 ps
   * - Hold, worst mode at FF
     - +8.0 ps
     - +8.0 ps
   * - Flat timing, setup at SS and hold at FF
     - +24.1 ps, +7.9 ps
     - +23.1 ps, +7.9 ps
   * - Static drop at pass-two power (estimate)
     - 0.560%
     - 0.560%
   * - Power over pass two (estimate)
     - 442.5 mW
     - 442.4 mW
   * - Cells of the top's own logic, synthesized
     - 26,195
     - 25,947
   * - Wire length
     - 451,071 um
     - 452,620 um

Own checks on the ECO'd top
---------------------------

* Scan shift simulation (``make eco-scan-sim``): 32 of 32 chains, the top's eight of 794 to
  812 flops, with the scan description that the edit writes.
* Probes on the patched RTL (``make eco-probes``): latency 31 cycles, the four-state reset
  check and the map-unload probe pass. The map-unload probe's stream sends maps for cameras
  1 to 3 between its two maps for camera 0 (``eco/probes.patch``), because the ECO'd top
  drops a second map for one camera within a set; with ``+skip_unload`` it fails as it must
  (``MAP UNLOAD FAIL: map_loaded rose at cycle 3171``).
* Gate-level BIST through the TAP (``make eco-bist-cycles``): done with all 56 fail flags
  clear, 2,570 ``clk`` cycles after the update of BIST_RUN in the partitions and 2,569 at the
  top, every signature as release 1.0's. With read bit 127 of histogram macro 3 stuck at 1 it
  fails (``BIST CYCLES FAIL: fail flags set at BIST_STATUS bits 52``).
* BIST-workload drop (``make eco-bist-ir``): 0.517% of the top's 2%, as release 1.0.
* Flat timing with the partitions (``make eco-flat-timing``, on eco-1's parasitics): every
  mode passes at SS and FF, +23.1 ps setup and +7.9 ps hold.
* ``tests/check_targets.py`` with the ECO'd top (``make eco-targets``): every target passes,
  the top's chains 794 to 812 flops (2.2% spread).

Resets one after the other (DR-23)
----------------------------------

The ECO bench's reset points ``e`` and ``f`` assert both resets, overlapping by four
``npu_clk`` cycles or one after the other with nothing, one beat or one map taken between
them (``tb/README.rst`` of the patched copy). We ran each point alone on the patched RTL in
the simulator, then the whole ``+test=mapsets +seed=1 +npu_reset_points`` run as the ECO's
design description lists it, and the same in Verilator. Every run passes, with the same
simulated time in both simulators.

.. list-table::
   :header-rows: 1

   * - Run
     - Maps used after the resets
     - Simulated
     - Result
   * - ``e-4``
     - resent set, whole
     - 56,993 ns
     - pass
   * - ``e0``
     - resent set, whole
     - 56,999 ns
     - pass
   * - ``e1``
     - next set, the rest of the resent set discarded
     - 67,249 ns
     - pass
   * - ``f-4``, ``f0``, ``f1``
     - resent set, whole
     - 56,990, 55,713 and 55,719 ns
     - pass
   * - ``f2048``
     - camera 1's first map, the other resent maps
     - 53,154 ns
     - pass
   * - Whole run, points ``a`` to ``f``
     - as listed for each point
     - 936,529 ns (636 us before)
     - pass, 4.0 s in the simulator, 8.2 s in Verilator

The whole run ends with these lines::

   898014.966 ns, clk cycle 952296: reset point f2048: rst_n alone between sets, one map, then npu_rst_n alone
   mapsets: 55680 packets, 54003 points, 12929 results, 18210 occluded, 0 saturated, 289 maps counted, 68 readouts
   BENCH PASS

A trace of the reset ports and of ``u_map_path.u_npu``'s ``discard`` and ``taken``, kept out
of the bench, showed what each point is meant to reach: four ``npu_clk`` edges with both
resets low in ``e-4`` and ``f-4``, one cycle and no beat between the resets in ``e0`` and
``f0``, ``discard`` rising after ``rst_n`` in ``e1`` and falling at the end of the resent
set, and ``taken`` holding camera 1 across ``npu_rst_n`` in ``f2048`` while the record drops
its resent copy. The other eleven runs of the description pass on the new bench as well.

To see that the points can fail, we ran them on two hand mutants of ``bpu_map_npu`` in a
scratch copy of the patched RTL. In the first, the record is cleared only while both resets
are asserted, so that power-up and overlapping resets still clear it but ``rst_n`` alone does
not. In the second, ``set_open`` follows kept beats only, so a beat that the record drops
does not open a set. Both pass the mapsets run without reset points, points ``a`` to ``d``,
the three ``resets`` runs and ``review_maps``, the runs that asserted resets in a set before.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Points that fail
     - First failing line
   * - Record not cleared by ``rst_n`` alone
     - ``e0``, ``f0``, ``f1``
     - ``e0`` alone: ``ERROR at 36999.858 ns (clk cycle 39236): readout 1 beat 112 (row 1
       column 48): got 0000000001000000 expected 0001000000000000``. Whole run:
       ``ERROR at 723494.899 ns (clk cycle 767227): pt_tready held 0 for 40000 cycles with
       packet 000000f2fd79eef4``, in ``e0``.
   * - ``set_open`` raised by kept beats only
     - ``e1``
     - ``e1`` alone: ``ERROR at 59495.594 ns (clk cycle 63092): pt_tready held 0 for 40000
       cycles with packet 0000009708a4fb54``. Whole run: ``ERROR at 765841.257 ns (clk cycle
       812133): pt_tready held 0 for 40000 cycles with packet 00000024ee74fd99``, in ``e1``.

The first mutant passes ``e-4`` and ``f-4``, where both resets clear the record, ``e1``,
where the end of the discarded set clears it, and ``f2048``, where it was empty when
``rst_n`` fell.

On release 1.0's ``rtl/`` with the patched bench, points ``e-4`` to ``f1`` pass, because
after ``rst_n`` both tops take the same maps. ``f2048`` fails with ``readout 1
beat 2202 (row 34 column 26): got 0100000000000001 expected 0000000000000002``: release 1.0
flushes the queue on ``npu_rst_n`` and loads camera 1 again from the resent set. Release 1.0
allowed that ``npu_rst_n``, which falls in pass one, and specified the resent set as taken
whole, so the failure is the change of rule that the ECO makes, not a fault of the release.

Short overlaps and beats taken in a reset's window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three cases were still open in the interface: both resets asserted together for one to
three ``npu_clk`` cycles, a beat taken in the window of ``rst_n``, and a beat taken in the
window of ``npu_rst_n`` while a discard that ``rst_n`` alone started is running. We worked
each out from the patched ``bpu_map_npu`` and ``bpu_reset_ctrl``. Both resets reach the NPU
side through two-flop synchronizers on the same ``npu_clk``, so ``rst_core_npu_n`` and
``rst_npu_n`` keep the order and spacing of the pins to the cycle. ``rst_core_npu_n`` falls on
the second rising edge after ``rst_n`` falls, so the two edges before it (E1 and E2 below)
can still take beats.

* Asserted together for one to three cycles: ``seg_tready`` stays 0 from the end of the
  first reset's window until both have ended, because ``stream_ready`` also needs both
  synchronized resets high. ``npu_rst_n`` clears the packet state, ``set_open`` and
  ``discard``, ``rst_n`` clears ``taken`` and flushes the queue, and the outcome is that of
  a four-cycle overlap. Nothing in the RTL depends on the length of the common assertion.
* A beat in the window of ``rst_n`` is pushed and then cleared by the flush, but it moves
  ``mid_map``, the beat index, ``map_count`` and ``set_open`` as any other beat. ``discard``
  is set on E3 from ``set_open`` as those beats left it, so a set's first beat there opens
  the set and the rest of it is discarded, and a set's last beat there ends it.
* A beat in the window of ``npu_rst_n`` while ``discard`` is 1 has ``keep`` at 0, so it is
  neither pushed nor entered in ``taken``, but it moves the set state as well. A set's last
  beat there clears ``discard`` and ``set_open`` before ``rst_npu_n`` does. ``rst_n`` has
  emptied ``taken``, so whichever set the NPU sends next is taken whole.

An NPU can follow each outcome from the beats that it saw taken, so the interface now states
all three, and none is listed as a weakness. The bench now counts a beat taken in the window
of ``rst_n`` as the RTL does, and its refusal of ``rst_n`` alone while a first beat may be in
the window goes. The new points are ``e-3`` to ``e-1`` and ``f-3`` to ``f-1`` for the first
case, ``g0`` and ``g8191`` for the second, and ``h6143`` and ``h8191`` for the third
(``tb/README.rst`` of the patched copy). We ran each alone on the patched RTL in the
simulator, then the whole run there and in Verilator. Both simulators give the same 60 step
lines with the same times. Verilator pads a string literal chosen by a conditional
operator, so two step messages were reworded after its 13.7 s run, and the final bench then
passed in a Verilator build without optimization (157 s) with the same lines. The other
eleven runs of the description pass on the new bench as well.

.. list-table::
   :header-rows: 1

   * - Run
     - Maps used after the resets
     - Simulated
     - Result
   * - ``e-3``, ``e-2``, ``e-1``
     - resent set, whole
     - 56,994, 56,996 and 56,997 ns
     - pass
   * - ``f-3``, ``f-2``, ``f-1``
     - resent set, whole
     - 56,992, 56,993 and 56,994 ns
     - pass
   * - ``g0``
     - next set, the rest of the set opened in the window discarded
     - 60,821 ns
     - pass
   * - ``g8191``
     - next set, nothing discarded
     - 60,820 ns
     - pass
   * - ``h6143``
     - resent set, whole
     - 58,276 ns
     - pass
   * - ``h8191``
     - next set
     - 60,839 ns
     - pass
   * - Whole run, points ``a`` to ``h``
     - as listed for each point
     - 1,372,648 ns (936,529 ns before)
     - pass, 5.8 s in the simulator, 13.7 s in Verilator

The whole run ends with these lines::

   1326447.213 ns, clk cycle 1406625: reset point h8191: rst_n alone in a set, then npu_rst_n as beat 2047 of camera 3's map ends the set
   mapsets: 80300 packets, 78003 points, 22417 results, 22664 occluded, 0 saturated, 428 maps counted, 98 readouts
   BENCH PASS

A trace of the NPU side, kept out of the bench, showed each point reaching its case: one to
three ``npu_clk`` edges with both synchronized resets low and no beat taken after the first
reset's window in ``e-3`` to ``f-1``, and these edges in the others (values before each
edge)::

   g0      14640.600 ns  rst_n=0 rst_core_npu_n=1 take=1 beat=0    set_open=0 discard=0
           14641.850 ns  rst_n=0 rst_core_npu_n=1 take=1 beat=1    set_open=1 discard=0
           14644.350 ns  rst_n=0 rst_core_npu_n=0 take=0           set_open=1 discard=1
   g8191   24886.850 ns  rst_n=0 rst_core_npu_n=1 take=1 beat=2047 map_count=3 set_open=1 discard=0
           24888.100 ns  rst_n=0 rst_core_npu_n=1 take=0           map_count=0 set_open=0 discard=0
   h6143   22348.100 ns  npu_rst_n=0 rst_npu_n=1 take=1 beat=2047 keep=0 map_count=2 discard=1 taken=0000
           22349.350 ns  npu_rst_n=0 rst_npu_n=1 take=0           map_count=3 discard=1 taken=0000
   h8191   24910.600 ns  npu_rst_n=0 rst_npu_n=1 take=1 beat=2047 keep=0 map_count=3 discard=1
           24911.850 ns  npu_rst_n=0 rst_npu_n=1 take=0           map_count=0 set_open=0 discard=0

The same trace showed that in ``f1`` the window of ``npu_rst_n`` takes a second beat of
camera 2's map while the discard runs, so ``f1`` already held the third case with the set
left open. ``h6143`` is the sharper form: the beat in the window ends camera 2's map, and
``taken`` must not take it.

We ran the new points on five hand mutants of ``bpu_map_npu`` in a scratch copy of the
patched RTL. All but the fourth pass the mapsets run without reset points, and the third
and fifth also pass the three ``resets`` runs, ``review_maps`` and points ``a`` to ``f``.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Points that fail
     - First failing line
   * - ``set_open`` not cleared by ``npu_rst_n``
     - ``e-3``, ``e-2``, ``e-1``; ``e-4`` first in the whole run
     - ``e-1`` alone: ``ERROR at 42031.706 ns (clk cycle 44572): readout 1 beat 13 (row 0
       column 13): got 0000000100000001 expected 0000010000000001``
   * - Record cleared as ``rst_n`` is released, unless ``npu_rst_n`` is still asserted
     - ``f-3``, ``f-2``, ``f-1``; ``f-4`` first in the whole run
     - ``f-1`` alone: ``ERROR at 36995.143 ns (clk cycle 39231): readout 1 beat 112 (row 1
       column 48): got 0000000001000000 expected 0001000000000000``
   * - A beat taken while the ``rst_n`` pin is low cannot open a set
     - ``g0``
     - ``g0`` alone: ``ERROR at 53112.427 ns (clk cycle 56323): pt_tready held 0 for 40000
       cycles with packet 0000009708a4fb54``. Whole run: ``ERROR at 1228945.728 ns (clk
       cycle 1303230): pt_tready held 0 for 40000 cycles with packet 000000e6fdae014b``, in
       ``g0``.
   * - Beats taken while the ``rst_n`` pin is low leave the packet and set state alone
     - ``g0``, ``g8191``, and the mapsets run without points
     - ``g8191`` alone: ``ERROR at 45848.027 ns (clk cycle 48619): readout 1 beat 6 (row 0
       column 6): got 0000000000000001 expected 0000010000000000``
   * - ``discard`` cleared at once by the ``npu_rst_n`` pin, so that the window keeps beats
     - ``h6143``
     - ``h6143`` alone: ``ERROR at 60528.179 ns (clk cycle 64187): pt_tready held 0 for 40000
       cycles with packet 0000009708a4fb54``. Whole run: ``ERROR at 1328717.014 ns (clk
       cycle 1409032): pt_tready held 0 for 40000 cycles with packet 0000ff7d11b502a7``, in
       ``h6143``.

The first two mutants are caught by ``e-4`` and ``f-4`` as well. Since the RTL has nothing
that depends on the length of the common assertion, we found no mutant that only the short
overlaps catch: those points hold the stated outcome rather than guard a separate piece of
logic. ``h8191`` passes on the last mutant, because the kept last beat ends the set and
clears ``taken`` on the same edge.

Release runs on this build
--------------------------

A release run (``signoff run --release -j 10``) of the ECO's configuration, with the four
planted faults that the configuration then had (the probes and the scan shift simulation),
gave **SIGNOFF FAIL**: 30 checks passed, the four faults were caught, and ``levels`` and
``record`` failed. ``levels`` read ``arran_cam: no run of its own has judged this GDS``, and
``record`` read ``power_mw: 57.1, recorded as 442.44``, the top's power without the
partitions'. Between the two runs the partition's ``final.gds`` had been written again by a
make call in the build folder (same layout, new GDS date records), so no partition sign-off
had judged that file. A second release run with all seven faults was stopped unfinished.
The faults for the ECO'd top's gate-level BIST and BIST drop were planted by hand in a copy
and seen failing for their reason (``BIST CYCLES FAIL: fail flags set at BIST_STATUS bits 4
16 28 40``; ``BIST IR FAIL arran_bpu_eco: worst drop 32.571% against the level's share of
2%, over the limit``).

Release 1.1 (``runs/011-release.rst``) then rebuilt everything in a fresh clone of commit
7c1174c. There the flat-timing fault was seen failing by hand, and the ECO's release run
(eco-3) passed with all seven faults caught. Reset points e to h, which came later, passed
on the ECO'd netlists in sign-off's ``gatesim`` check run alone (commit 43d9a49), each at
one phase of the clocks.
