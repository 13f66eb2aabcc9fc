Design review
=============

The plan was reviewed before design work by readers who had only the requirements and
the plan, again later on the map-set rules, and once more after RTL freeze on the changes
made since the first review (DR-18 to DR-21), and once more on the plan of ECO 1 (DR-22 to
DR-27), which changes the released top (``eco/README.rst``). Each row is a case that failed on the
plan as it then stood, the fix now in :doc:`specification` and :doc:`interface`, and the
bench run or flow run that shows the fix holds. Bench runs are named by their plusargs
(``tb/README.rst`` lists them).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A readout or clear right behind a point started before that point's update was
       written, because the partitions looked idle while the point was still in the
       broadcast stage.
     - serious
     - Clear and readout travel through every partition as in-order markers. The top acts
       only when all four markers are back and its own queues are empty, and a histogram
       clear waits for the last readout beat.
     - ``+test=review_points``: a point followed in the next cycle by a readout, a clear or a
       pass change, in every bank.
   * - DR-2
     - Two points on neighbouring cells of one z-buffer word in successive cycles: the
       second forwarded the whole masked word of the first and lost its own lane.
     - serious
     - Forwarding per word and per depth lane, newest match first, over both in-flight
       write stages.
     - ``+test=review_points``: back-to-back points on all four lanes of one word in every order
       and on one lane repeatedly, then pass two.
   * - DR-3
     - A pass-two point could read a map still in flight, or the next frame's map could
       overwrite the current one during pass one. Map beats could be lost when
       ``map_ready`` fell.
     - serious
     - A map-loaded flag per partition, set by a complete map and released when pass two
       ends. Pass-two points wait for it and map writes wait while it is set.
       ``map_ready`` follows the credit rule.
     - ``+test=review_maps``: pass two right after the last map beat, the next frame's map
       during pass one, map backpressure with random ``seg_tvalid``.
   * - DR-4
     - A reset of one domain in the middle of a map left the writer's beat count and half
       word, so the next map was written out of step. After ``rst_n`` alone the tail of a
       map was taken as a new one.
     - serious
     - Each queued beat carries a first-beat flag that restarts the writer. A map counts
       only with ``seg_tlast`` on beat 2,048. Both sides of the queue are flushed by a
       handshake.
     - ``+test=resets``: each reset alone at odd and even beats at minimum length, then a
       clean map and pass two; early and missing ``seg_tlast``.
   * - DR-5
     - ``rst_n`` alone from a random start, with ``tap_tck`` stopped, left ``test_mode``
       and ``bist_mode`` unknown.
     - serious
     - ``rst_n`` also clears the TAP's mode register asynchronously, through a reset
       synchronizer on ``tap_tck``.
     - ``+test=resets`` with ``tap_tck`` stopped; the four-state reset simulation.
   * - DR-6
     - ``scan_en`` registered at the partition edge arrived a cycle late and was itself
       scanned. Held at 1 in the flow's constraints it left shift hold unrepaired.
     - serious
     - Static controls and scan ports are buffered nets, never registered or scanned. The
       flow's constraints leave ``scan_en`` and ``test_mode`` free.
     - Scan shift simulation through every chain; sign-off timing in shift and capture.
   * - DR-7
     - Top IR drop with each bump taken as one point read about 2.9% at 1.25 times the
       power, against a 2.25% share.
     - serious
     - Each bump feeds the mesh over its pad footprint. The split is 0.4% in the
       partition and 2.0% at the top.
     - Sign-off IR at both levels, and the BIST-workload IR run.
   * - DR-8
     - A point seen by two cameras sent two updates to one word in a cycle, and points
       along one grid axis fell into one bank, so the histogram fell to half a point a
       cycle.
     - serious
     - A hashed bank index (row and column bits XORed). Same-word updates of one cycle are
       merged, and later updates merge with one still in flight.
     - ``+test=workload``: ray-ordered streams along x and y, a same-cell stream and
       points seen by several cameras, with points per cycle printed.
   * - DR-9
     - A core sized from the synthesized area at 54% ends at 56 to 60% once scan, hold
       buffers and repair are added.
     - serious
     - Utilization is measured on the routed partition, and the core is sized from the
       expected routed area and redone from the first placed run.
     - ``tests/check_layout.py`` on the placed partition in CI, and on the routed one at
       sign-off.
   * - DR-10
     - The z-buffer loop, not the map read, is the tightest one-cycle path, and a late
       register-file clock takes its margin.
     - minor
     - The loop is named as the critical path. Register files, compare logic and wrapper
       flops are placed together, with balanced clocks.
     - Placed and routed timing reports of the loop in ``runs/``.
   * - DR-11
     - A point at u 127.5 or v 63.5 needed neighbours in column 128 or row 64.
     - minor
     - A point is on the image only if ``(u0, v0)`` lies in columns 0 to 126 and rows 0
       to 62.
     - ``+test=review_points``: points on every image border.
   * - DR-12
     - Points outside the 64 x 64 BEV grid wrapped into a far cell.
     - minor
     - A grid-bounds drop beside the cell index.
     - ``+test=review_points``: points just outside each grid edge.
   * - DR-13
     - Memories kept power-up or BIST contents after reset, so pass one never wrote and
       pass two rejected every point.
     - minor
     - ``rst_n`` starts a hardware clear of the z-buffers and the histogram, with
       ``pt_tready`` low until it ends. ``rst_n`` is required after BIST.
     - ``+test=resets`` and ``+test=bist``: traffic in the first cycle ``pt_tready`` rises
       after reset, and after BIST then reset.
   * - DR-14
     - A TAP reset or new instruction during BIST dropped ``bist_mode`` asynchronously,
       so macro inputs captured mixed values and controllers set stale fail flags.
     - minor
     - ``bist_mode`` is synchronized into ``clk``. The multiplexers switch only while the
       controllers are idle, and the controllers clear when ``bist_mode`` falls.
     - ``+test=bist``: BIST interrupted by ``tap_trst_n``, then run again to a pass.
   * - DR-15
     - ``rst_n`` alone in mid-readout ended the packet without ``hist_tlast``.
     - minor
     - The truncated packet is specified in :doc:`interface`.
     - ``+test=resets``: ``rst_n`` during readout, then a full readout.
   * - DR-16
     - After power-up with no map in progress, the flush rule discarded the first map, so
       one camera ran a frame ahead of the others for good, or pass two hung.
     - serious
     - A set counter on the NPU side. After ``rst_n`` alone, beats are discarded only when
       a set of four maps was started, and then up to the end of that set. Nothing is
       discarded after ``npu_rst_n`` or at power-up.
     - ``+test=mapsets``: the first set after power-up is used in full.
   * - DR-17
     - A reset of one domain part-way through a set of four maps hung pass two (the
       restarted set found its first camera still loaded) or left one camera a frame
       behind.
     - serious
     - Maps are reset by set. After ``rst_n`` alone the rest of a started set is
       discarded. After ``npu_rst_n`` alone the top releases every camera loaded from the
       unfinished set (new partition input ``map_unload``) and the NPU resends the set.
       ECO 1 replaces the release by the record of DR-18 and holds ``map_unload`` at 0.
     - ``+test=mapsets``: each reset alone part-way through a set, then pass two.
   * - DR-18
     - ``npu_rst_n`` alone after partitions 0 to 2 had ended a short pass two on maps of a
       set whose fourth map was still in flight. Those cameras were free, so the resent set
       loaded them a second time, and the next frame's pass two stalled.
     - serious
     - Release 1.0 carried it as an integration rule: no ``npu_rst_n`` alone from the pass
       packet that starts a frame's pass two until that frame's fourth map was taken. ECO 1
       fixes it in the top: ``npu_rst_n`` no longer flushes the map queue, and the NPU
       side keeps a record of the cameras with a whole map of the open set and drops their
       maps in the resent set, so each camera keeps the map it took first
       (:doc:`interface`, "Resets").
     - ``+test=mapsets`` with ``+npu_reset_points`` (ECO bench): ``npu_rst_n`` alone right
       after the pass packet that starts pass two, in this case, in the middle of a fourth
       map, and at each ``npu_clk`` cycle of the last beat's crossing, each followed by the
       resent set and two whole frames. Release 1.0 fails points a to d0
       (``runs/010-eco.rst``).
   * - DR-19
     - A pass two without points ended before camera 3's map had arrived. The late map then
       served the next frame, so camera 3 ran a frame behind, or the next pass two stalled
       when the following set came in the order 3, 0, 1, 2.
     - serious
     - The pass packet that ends pass two waits for the map, as a pass-two point does, so
       every pass two uses up exactly one map of each camera (:doc:`specification`,
       "Partition flow control"). The model follows.
     - ``+test=review_maps``: an empty pass two before camera 3's map, then a set in the
       order 3, 0, 1, 2 and a whole frame. It stalls on the RTL before the fix.
   * - DR-20
     - The specification gave 5,960 scanned flops at the top and 745 a chain, figures from
       before the distribution registers, and a reason for eight chains that no longer
       held.
     - minor
     - The specification gives 6,494 flops, 812 a chain, the five lockup latches, and that
       four chains could not hold them.
     - ``tests/check_targets.py`` holds the chains of the stitched layouts to their limits.
       It does not compare the specification's figures.
   * - DR-21
     - ``map_unload`` was specified only for a loaded map. During a map write it also
       abandons the map, which a bench written from the port table would not expect.
     - minor
     - :doc:`interface`, "Partition ports": ``map_unload`` also abandons a map being
       written, and beats up to the next first beat are dropped.
     - ``make probes``: ``tests/probes/map_unload_probe.sv`` forces ``map_unload`` at beat
       1,000 and checks that only the next map loads, with all 8,192 pixels.
   * - DR-22
     - The ECO's plan did not say which registers of the queue's write side ``npu_rst_n``
       still resets. Any of the ingress register, the write pointer or the synchronized
       read pointer cleared by it would lose a taken beat or replay old ones.
     - serious
     - ``eco/README.rst``, "What npu_rst_n still resets": only the packet state, the set
       counter and the discard. The write side is cleared only by the flush that
       ``rst_n`` starts.
     - ``+test=mapsets +npu_reset_points``: points d-2 to d8 assert ``npu_rst_n`` around the
       last beat of a set, from before it is offered until it has reached its partition.
   * - DR-23
     - The interface called resets that follow each other "the same as overlapping".
       ``npu_rst_n`` alone, one beat of the resent set, then ``rst_n`` alone, discards the
       rest of that set instead.
     - minor
     - :doc:`interface`, "Resets": overlap means both asserted together for four
       ``npu_clk`` cycles, and one to three have the same outcome; resets that are not
       asserted together act one after the other on the beats taken between them. Beats
       taken in either reset's window count on the NPU side.
     - ``+test=mapsets +npu_reset_points`` (ECO bench), points e and f: ``npu_rst_n`` then
       ``rst_n`` (e) and ``rst_n`` then ``npu_rst_n`` (f), asserted together for four to
       one ``npu_clk`` cycles (e-4 to e-1, f-4 to f-1, the resent set taken whole) or one
       after the other with nothing (e0, f0), one beat (e1, f1) or one map (f2048) taken
       between them, each followed by two whole frames. e1 is this case: the rest of the
       resent set is discarded and the next set used. In f2048 camera 1 keeps the map it
       took after ``rst_n``. Points g: the window of ``rst_n`` takes a set's first beat
       (g0, the rest discarded) or its last (g8191, nothing discarded). Points h: the window
       of ``npu_rst_n`` takes a map's last beat while a discard runs (h6143, the resent set
       taken whole; h8191, the set ended and the next one used). A record that ``rst_n``
       alone does not clear fails e0, f0 and f1, a window beat of ``rst_n`` that cannot
       open a set fails g0, and a discard that ``npu_rst_n`` clears before its window ends
       fails h6143 (``runs/010-eco.rst``).
   * - DR-24
     - Setting and clearing the record on one beat (a kept fourth map) had no stated
       priority. If setting won, a camera was carried into the next set and lost its map.
     - minor
     - The end of a set clears the record, whether its fourth map is kept or dropped
       (``eco/README.rst``, "RTL change").
     - Every ``mapsets`` reset point ends sets with a kept fourth map and checks the next
       two frames whole.
   * - DR-25
     - After scan the record and the set counter hold any value. ``rst_n`` alone or
       ``npu_rst_n`` alone then drops or discards maps of the first set.
     - minor
     - :doc:`interface`, "Resets": both resets after scan, as at power-up.
     - ``make eco-probes``: the four-state reset check, from unknown registers through both
       resets, passes on the patched RTL. No bench run shifts scan before a reset.
   * - DR-26
     - The plan said the ``map_unload`` registers would stay and counted 23 removed
       registers. Synthesis also removes the ``npu_rst_n`` synchronizer into ``clk``, and
       appending new flops to a chain's end could cross a clock domain.
     - minor
     - 25 registers are removed. The new flops follow a register of their own clock in its
       chain, so no lockup latch is needed.
     - ``make eco-scan-sim``: all 32 chains of the ECO'd top shift, with the new
       description. The difference's counts are in ``runs/010-eco.rst``.
   * - DR-27
     - DR-17's fix, the note that a restarted set finds its cameras free, and DR-18's
       integration rule contradicted the ECO'd top.
     - minor
     - This table, :doc:`interface` and :doc:`integration` state both releases' rules.
     - Reading of the documents only.

Changes to the plan
-------------------

DR-17 adds the partition input ``map_unload`` and a set counter on each side of the map
queue. The change was checked against the same cases before it was written into
:doc:`interface`: a set restarted after ``npu_rst_n`` finds every camera of that set free
(release 1.0; after ECO 1 the cameras keep their maps and the resent ones are dropped),
and a set cut by ``rst_n`` alone is dropped whole, so each frame's four maps still come
from one set. A map write that meets a pass-two read after ``map_unload`` waits for the
read (:doc:`interface`, "Ordering and shared resources").

Two later changes were checked the same way. The top has eight scan chains rather than
four, because the first synthesis put 5,960 scanned flops at the top, 1,490 a chain, and
the distribution registers later brought it to 6,494 (DR-20), so the top has 32 scan
ports. Every chain still stays within one level and ends on a scan
port, and the scan shift simulation flushes all 32. ``HIST_BANKS`` is 4, because the
four results of one point share a word and merge, so one update a cycle is needed
against a capacity of two, and the ray, same-cell and four-camera streams of the
workload run still take one point a cycle.

The distribution registers at the top (:doc:`specification`, "Top-level distribution
registers") were checked against the same cases. The top and the four partitions leave
reset on one edge, so no partition can miss a packet that the top accepts first. A
partition's ``map_ready`` falls with at most two beats queued, and four more can then
arrive through the port register, the round trip and the new stage, six in all against
ten entries. A result queue's credit counted before the pop can only fall early. The
bench's resets, map-set and workload runs cover the three, with both points-per-cycle
figures still 1.0000.
