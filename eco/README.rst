ECO 1: ``npu_rst_n`` alone at any point of a frame
==================================================

Release 1.0 (commit a1b4b20) carries DR-18 of :doc:`../doc/design_review` as an integration
rule: ``npu_rst_n`` must not be asserted alone from the pass packet that starts a frame's
pass two until that frame's fourth map has been taken. A reset controller in the SoC has no
view of that window. This ECO makes ``npu_rst_n`` alone legal at every point of a set and
of a frame. It is made on release 1.0's routed top, the way a design is changed after its
netlist has been handed over: ``rtl/`` and the release's flow scripts stay as they are, so
that ``make`` still rebuilds release 1.0's databases, and the change stands here as patches
and as a scripted layout stage on them.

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

Bench and probe change
----------------------

The bench (``tb/arran_tb.sv``) holds the rule above, so release 1.0's top no longer passes
its ``mapsets`` run, and the partition's bench builds the ECO'd top around the partition
(``designs/arran_cam.json`` takes the two changed files from the patched copy). The
bench's NPU-side bookkeeping follows the rule above: a whole map kept for a camera already
in the open set's record counts towards the set but is not given to the model, ``npu_rst_n`` alone no longer withdraws the open set's maps from the model,
and the refusal of ``npu_rst_n`` alone in the DR-18 window goes. It adds reset points to the
``mapsets`` run under ``+npu_reset_points`` (``+npu_reset_points=NAME`` runs one), which the
ECO's run list turns on: right after the pass packet that starts pass two, the DR-18 case,
the middle of a fourth map, and each ``npu_clk`` cycle around a set's last beat and its
crossing into ``clk``. Points e and f assert both resets in either order (DR-23),
together for one to four ``npu_clk`` cycles or one after the other with nothing, one beat or
one map taken between them. Points g let the window of ``rst_n`` take the first or the last
beat of a set, and points h let the window of ``npu_rst_n`` take the last beat of a map of a
set that ``rst_n`` is discarding. The bench counts a beat taken in the window of ``rst_n``
as the RTL does, and no longer refuses one that may open a set. Each point is followed by
the maps that the NPU sends next, with other images for a resent set so that the readouts
show which copy each camera used, and two whole frames. The model package
(``model/arran_model_pkg.sv``) takes maps one by one as the bench gives them and needs no
change.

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

#. ``src``: a copy of ``rtl/`` and ``tests/probes/`` with the patches applied.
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
