ECO 1: ``npu_rst_n`` alone at any point of a frame
==================================================

Release 1.0 (commit a1b4b20) carries DR-18 of :doc:`../doc/design_review` as an integration
rule: ``npu_rst_n`` must not be asserted alone from the pass packet that starts a frame's
pass two until that frame's fourth map has been taken. A reset controller in the SoC has no
view of that window. This ECO makes ``npu_rst_n`` alone legal at every point of a set and
of a frame. It is made on release 1.0's routed top, the way a design is changed after its
netlist has been handed over: ``rtl/`` and the release's flow scripts stay as they are, so
that ``make`` still rebuilds release 1.0, and the change stands here as patches and as a
scripted layout stage on release 1.0's databases.

The partition does not change. It is placed four times, and every case below is served
by a change at the top.

Why release 1.0 fails
---------------------

On ``npu_rst_n`` alone the top flushed both sides of the map queue, pulsed ``map_unload``
for every camera that had taken a whole map of the open set, and the NPU sent the set
again. A camera that had already used its map of that set in pass two and released it at
the end of pass two was then free, so it loaded the resent map a second time and ran a set
ahead. The flush also threw away beats that the NPU had already seen taken on ``seg_*``:
if the fourth map's last beat was still in the queue, the NPU could take the set as sent
while the top had lost part of it.

The behaviour after the ECO
---------------------------

The NPU side of the queue keeps a record, ``taken``, of the cameras whose whole map of the
open set it has taken and kept. The record lives in the ``npu_clk`` domain, where the
beats are taken, and is cleared when a set's fourth whole map is counted and by ``rst_n``.

``npu_rst_n`` alone then does this:

* The queue is not flushed. Every beat already taken on ``seg_*`` (including the up to
  three beats of the reset window) is delivered, in order, as before the reset, unless it
  belongs to a map that the NPU side drops, or a discard that ``rst_n`` alone started is
  still running. Such a discarded beat still counts, so a set that ends in the window of
  ``npu_rst_n`` is not sent again.
* The map that was being sent is cut where it stood. Its beats go to its camera, which
  does not count it (it has no last beat on beat 2,048) and drops it when that camera's
  next map begins with a first beat.
* The NPU sends the open set again from beat 0 of its first map. A set is open from the
  first beat of its first map taken on ``seg_*`` until the last beat of its fourth whole
  map has been taken; if none is open, the NPU goes on with the next set.
* On the NPU side, a map whose camera is in ``taken`` is dropped whole. It still counts
  towards the set, so the set ends after its fourth whole map as before.
* ``map_unload`` is no longer pulsed. Every map-loaded flag, points, the histogram and the
  configuration are kept.

So each camera keeps the one map of the open set that it took first, whether it still
holds it, is still receiving it from the queue, or has already used it in pass two and
released it. A camera whose map was cut takes the resent one whole.

``rst_n`` alone is unchanged (the queue is flushed, the rest of a started set is
discarded on the NPU side, the partitions are cleared) and also clears ``taken``. When
the two resets overlap, in either order, ``rst_n`` clears ``taken`` and flushes the queue,
``npu_rst_n`` clears the discard, and the NPU sends the open set again, which is taken
whole: the frame starts again, as in release 1.0. The resets overlap when both are asserted
together for at least four ``npu_clk`` cycles. One to three such cycles give the same
outcome, since ``seg_tready`` stays 0 until both have ended. Resets that are not asserted
together act one after the other on the beats taken between them (DR-23). A beat taken in
the window of ``rst_n`` is flushed, but it counts on the NPU side as any other: a set that it
opens is discarded, and a set that it ends is over.

A side effect, stated in :doc:`../doc/interface`: a second whole map for one camera within
one set is dropped rather than stalling the queue. The NPU must still send one map per
camera in a set; a stream that breaks this rule has no specified outcome.

RTL change
----------

``eco/rtl.patch`` changes two files of the top.

``bpu_map_npu``
  Adds ``taken[3:0]``, set for the packet's camera when a whole map is taken and kept
  (not discarded, not dropped), cleared by ``rst_n`` (its synchronized form in
  ``npu_clk``) and when a set ends. A beat is dropped when ``taken`` holds its packet's
  camera (the ``seg_tdest`` of a first beat, the packet's camera on later beats). A
  dropped beat is not pushed, exactly as a discarded one. ``taken`` of a camera can only
  rise on its own map's last beat, so the decision holds for a whole packet without a
  register of its own.

``bpu_map_dist``
  The flush is started by ``rst_n`` alone. The record of delivered maps (the beat index,
  the set count, the cameras of the set) and the ``map_unload`` pulse go, and
  ``map_unload`` is held at 0. The distribution registers for ``map_unload`` in
  ``arran_bpu`` stay, and synthesis ties their inputs low.

The end of a set clears ``taken`` even when the set's fourth map is itself kept, so no
camera is carried into the next set.

Four registers are added, in ``npu_clk``, and 25 removed, in ``clk``: the beat index and
its overrun flag, the set count, the set's cameras, the NPU-flush flag, the four
``map_unload`` registers of ``bpu_map_dist``, and the two-flop synchronizer of
``npu_rst_n`` into ``clk``, which nothing reads any more.

What ``npu_rst_n`` still resets
-------------------------------

Beats that were taken must survive ``npu_rst_n``, so nothing on the write side of the
queue may be cleared by it.

.. list-table::
   :header-rows: 1

   * - ``npu_clk`` registers of the queue
     - Cleared by
   * - Ingress register (``push``, ``write_word``)
     - nothing; ``push`` falls a cycle after ``seg_tready`` does
   * - Write pointer and its Gray copy, FIFO storage
     - the flush that ``rst_n`` starts (``write_clear``)
   * - Synchronized read pointer, flush request synchronizer, ``flush_ack``
     - nothing; they follow the clock side
   * - ``stream_ready``
     - either reset, through its input term
   * - Packet state (``mid_map``, beat index, overrun), set counter, ``set_open``, discard
     - ``npu_rst_n``
   * - ``taken``
     - ``rst_n``, and the end of a set

The flush handshake needs only ``npu_clk`` to run, so a flush that ``rst_n`` starts also
completes while ``npu_rst_n`` is asserted.

Bench change
------------

``eco/bench.patch`` changes the bench (``tb/arran_tb.sv``) to the rule above. Its NPU-side
bookkeeping keeps the record of the cameras whose whole map of the open set was taken. A
later whole map for a camera in the record counts towards the set but is not given to the
model. The record is emptied at the end of each set and by ``rst_n``. ``npu_rst_n`` alone
takes nothing back from the model and clears only the set count, so after it the test
sends the open set again and each camera keeps the map that it took first. When both
resets overlap, ``rst_n`` empties the record and ``npu_rst_n`` clears the discard, so the
resent set is taken whole. Resets that do not overlap act on the bookkeeping one after the
other, each as it would alone. A beat that the NPU offered before ``npu_rst_n`` fell can
still be taken in the reset's window, and it counts as taken before the reset, so the
bench applies the reset to its bookkeeping only at the next falling edge of ``npu_clk``,
when its NPU driver has stopped. The bench counts a beat taken in the window of ``rst_n``
as the RTL does.

The patch removes what the bench did for DR-18's integration rule: the ``bench
sequencing:`` refusal of ``npu_rst_n`` alone after a pass two began, the refusal of
``rst_n`` alone while a first beat of a set may be in its window, and ``+npu_reset_alone``.
In ``+test=mapsets`` the set sent again after ``npu_rst_n`` with cameras 0 and 1 loaded
and camera 2 half sent now carries new images, of which cameras 0 and 1 drop theirs and
keep their first maps.

``+npu_reset_points`` adds the reset points below to the end of ``+test=mapsets``, and
``+npu_reset_points=NAME`` runs the first frame of that test and then point ``NAME`` alone
(``a``, ``b``, ``c``, one of the groups ``d`` to ``h`` whole, or one of its points, such as
``d-2``, ``e1``, ``f2048`` or ``h6143``). The ECO's run list turns it on for the
``mapsets`` run, which then takes 1,373 us of simulated time and about 14 seconds on the
RTL. The watchdog allows 2,000 us with ``+npu_reset_points`` and 400 us otherwise. The
model package (``model/arran_model_pkg.sv``) takes maps one by one as the bench gives them
and needs no change. On the ECO'd top, sign-off's default mutant draw catches 27 of 30 and
17 of 20 with this bench, the six survivors that ``tb/README.rst`` lists for release 1.0's
top (eco-6, ``runs/014-signoff.rst``).

Points ``a`` to ``d`` assert ``npu_rst_n`` alone for its minimum length at 14 places in a
set and a frame. At each one the NPU sends the open set again, if one was open, and the
frame around the point is read out, followed by two whole frames of 400 points on new sets.
The resent maps are new images, so that every readout shows which copy each camera used.
Each point must give at least 100 pass-two results, and the bench checks whether a set was
open when the reset fell.

.. list-table::
   :header-rows: 1

   * - Point
     - Where ``npu_rst_n`` falls
     - Maps kept
   * - ``a``
     - Right after the pass packet that starts pass two is taken, with cameras 0 and 1
       loaded and camera 2 half sent
     - Cameras 0 and 1 keep their first maps, cameras 2 and 3 take the resent ones
   * - ``b``
     - After partitions 0 to 2 end a pass two of three points, at beat 1,024 of camera 3's
       map (the case of DR-18)
     - Cameras 0 to 2 drop the resent maps after using their first ones, camera 3 takes the
       resent one
   * - ``c``
     - At beat 1,024 of the fourth map (camera 2) of a set sent in the order 1, 3, 0, 2,
       with pass two waiting for it
     - Cameras 1, 3 and 0 keep their first maps, camera 2 takes the resent one
   * - ``d-2``
     - After the second-last beat of a set's fourth map (camera 3) is taken, so the last
       beat is never offered
     - Cameras 0 to 2 keep their first maps, camera 3 takes the resent one
   * - ``d-1``
     - Between the offer of that last beat and the ``npu_clk`` edge that takes it
     - Whole set as first sent, because the RTL takes the beat in the reset's window. The
       bench would send the set again if it did not.
   * - ``d0`` to ``d8``
     - 0 to 8 ``npu_clk`` cycles after the cycle in which the last beat was taken, one
       point a cycle, each 0.2 ns after a falling edge of ``npu_clk``
     - Whole set as first sent, and the NPU goes on with the next set

The points of ``d`` cover the last beat's way through the map queue into ``clk``. In the RTL
that beat reaches ``u_cam3``'s ``map_valid`` and ``map_last`` about 4.6 ``npu_clk`` cycles
after it was taken, and ``map_loaded`` rises about 6.1 cycles after it, so ``d8`` falls well
after the beat has reached its partition.

Points ``e`` and ``f`` assert both resets, each for its minimum length, either together
or one after the other (DR-23). Group ``e`` asserts ``npu_rst_n`` first, at beat 1,024 of
camera 2's map with cameras 0 and 1 loaded, and group ``f`` asserts ``rst_n`` first. The
number of a point is the count of beats taken between the two resets, or, when negative,
the count of ``npu_clk`` cycles in which both are asserted. Four such cycles make an
overlap, and one to three have the same outcome: the two resets act as one. With no common
cycle they act one after the other, on the beats taken between them. Every point is
followed by a frame on the maps that the NPU sends next, then by two whole frames on new
sets, as for the other points.

.. list-table::
   :header-rows: 1

   * - Point
     - Resets
     - Maps used in the frame after them
   * - ``e-4`` to ``e-1``
     - ``rst_n`` falls four to one ``npu_clk`` cycles before ``npu_rst_n`` rises
     - The resent set, whole. Its first beat is offered after ``npu_rst_n`` rises, while
       ``rst_n`` still holds ``seg_tready`` at 0.
   * - ``e0``
     - ``rst_n`` falls one ``npu_clk`` cycle after ``npu_rst_n`` rises, and the NPU offers
       the resent set only once ``rst_n`` has closed ``seg_tready``
     - The resent set, whole: no set was started since ``npu_rst_n``, so nothing is
       discarded, and ``rst_n`` has emptied the record of cameras 0 and 1
   * - ``e1``
     - ``rst_n`` falls right after the first beat of the resent set is taken. That beat
       is camera 0's, which the record drops, but it opens the set.
     - The next set, sent in the order 3, 2, 1, 0. ``rst_n`` discards the rest of the
       resent set.
   * - ``f-4`` to ``f-1``
     - ``rst_n`` at beat 1,024 of camera 2's map, with cameras 0 and 1 whole, and
       ``npu_rst_n`` falls four to one ``npu_clk`` cycles before ``rst_n`` rises
     - The resent set, whole
   * - ``f0``
     - ``rst_n`` with the maps of cameras 0 and 1 of a set taken and the NPU idle, then
       ``npu_rst_n`` one ``npu_clk`` cycle after ``rst_n`` rises
     - The resent set, whole: ``npu_rst_n`` ends the discard that ``rst_n`` started
   * - ``f1``
     - As ``f0``, but ``npu_rst_n`` falls right after the first beat of camera 2's map is
       taken, which is discarded. The window of ``npu_rst_n`` takes the second beat, which
       is discarded too.
     - The resent set, whole
   * - ``f2048``
     - ``rst_n`` between sets, so nothing is discarded, then camera 1's map of the next set
       is taken whole, then ``npu_rst_n`` with the NPU idle
     - Camera 1's first map, and the resent maps of cameras 3, 0 and 2. The resent set
       comes in the order 1, 3, 0, 2, and the record drops camera 1's copy.

Points ``g`` and ``h`` let the window of a reset take a beat: the reset falls 0.3 ns after
the falling edge of ``npu_clk`` on which the beat is offered, and the next rising edge takes
it. The number of a point is the place of that beat in its set of 8,192 (the set is sent
in the order 0, 1, 2, 3). The beat counts as taken on the NPU side, although the flush or
the discard drops it. Each point is followed by a frame and two whole frames, as above.

.. list-table::
   :header-rows: 1

   * - Point
     - Resets
     - Maps used in the frame after them
   * - ``g0``
     - ``rst_n`` alone between sets, as the first beat of the next set is offered. The
       window takes beats 0 and 1, which open the set.
     - The next set, sent in the order 3, 2, 1, 0. The NPU goes on from beat 2, and the
       rest of the opened set is discarded.
   * - ``g8191``
     - ``rst_n`` alone as the last beat of a set is offered. The window takes it, and the
       set has ended.
     - The next set, sent in the order 3, 2, 1, 0, and nothing is discarded
   * - ``h6143``
     - ``rst_n`` alone with the maps of cameras 0 and 1 of a set taken, then the rest of the
       set, and ``npu_rst_n`` as camera 2's last beat is offered. The window takes that
       beat while the discard runs, so camera 2 must not enter the record.
     - The resent set, whole
   * - ``h8191``
     - As ``h6143``, but ``npu_rst_n`` falls as camera 3's last beat is offered, which
       ends the discarded set
     - The next set, sent in the order 3, 2, 1, 0

Probe change and design description
-----------------------------------

``eco/probes.patch`` gives the map-unload probe a stream that keeps the one-map-per-camera
rule, since the ECO'd top drops a second map for one camera within a set.

``eco/design.py`` writes the ECO's design description: the release's, with the patched
files taken from the copy and ``+npu_reset_points`` added to the ``mapsets`` run.
``make ci`` builds the copy and this description at every landing and runs the ECO's
bench, coverage and mutant checks, and its early sign-off on the synthesized netlist placed
and stitched by the release's flow.

Layout method
-------------

The ECO is a make target on release 1.0's routed top, ``build/arran_bpu/final.odb``, with
its own build folder ``build/arran_bpu_eco`` and one checkpoint a step:

#. ``src``: a copy of ``rtl/``, ``model/`` and ``tb/`` with the patches applied.
#. ``synth``: synthesis of the patched top with the release's script and settings.
#. ``diff``: the netlist difference. Registers, macros and ports are matched by name. An
   endpoint (a register or macro input, or an output port) is changed when its fan-in
   cone, evaluated back to registers, macros and ports on 4,096 random patterns that both
   netlists share, gives other values. Synthesis rebuilds unchanged logic in other shapes
   from run to run, so a cone's structure alone says nothing. A register only in the new
   netlist is added, one only in the old is removed. The changed cones are built from the
   new netlist's cells, except that a cell whose cone matches an old cell's exactly, by
   function of each cell and ignoring buffers, inverter pairs, drive strength and
   threshold flavour, is taken from the routed layout where that old cell still stands.
   Patterns can miss a difference that only rare values show, so the final netlist is
   proved against the patched RTL by the sign-off equivalence checks.
#. ``edit``: on the routed database, the fill is taken out, the new cells are created and
   connected, the changed endpoints are moved to the new cones, the removed scan flops are
   taken out of their chains by giving each one's scan input to its successor, and the new
   registers take their clock and scan enable from the register of the same clock that the
   difference names beside them and follow it in its scan chain, so that no chain gains a
   change of clock domain. The removed registers go, and so does every cell of the old
   cones that drives nothing any more. Each new cell is set at the centre of the cells it
   connects to, and legalized with every other cell locked. The nets whose pins changed
   lose their wires and are routed again, globally and in detail, alone.
#. ``repair``: the release's timing ECO stage (``flow/eco.tcl``) in the sign-off modes at
   the slow and fast corner. It changes only what misses and routes what it changed.
#. ``final``: the release's final stage (``flow/final.tcl``): fill, checks, the final
   database, netlist and extraction. The fill cells are named by row and site, so fill
   that did not move keeps its name, and only the gaps around changed cells differ.
#. ``gds``, and the scan description of the new chains, which ``edit`` writes.

The timing paths and the layout picture are read after ``place``, before routing.

Goals
-----

Set from this plan before the first run, in ``signoff/arran_bpu_eco.toml``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - From the plan
   * - ``cells_added``
     - at most 150
     - 4 registers and about 30 gates of the new logic, tie cells for ``map_unload``,
       repair buffers, and the fill cells that close the gaps
   * - ``cells_removed``
     - at most 300
     - 23 registers and about 90 gates of the old logic, and the fill cells that the new
       cells replace
   * - ``cells_moved``
     - at most 10
     - none is planned, since every cell but the new ones is locked
   * - ``nets_rerouted``
     - at most 1,000
     - about 150 changed nets, and the neighbours that the router moves to make room
