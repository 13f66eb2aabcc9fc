diff --git a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -22,15 +22,21 @@
 model runs through the queue up to that readout packet, and each beat on ``hist_*`` is
 compared with the model's histogram. Pass-two points take the maps that the NPU-side
 bookkeeping counted, and that bookkeeping applies the reset and set rules of the
-interface: only maps of exactly 2,048 beats count, ``rst_n`` alone drops the rest of a
-started set, and ``npu_rst_n`` drops the unfinished set and restarts the NPU at a new set.
-Every pass two uses up one map of each camera, even a pass two without points, so a
-camera whose map comes after the end of its pass two gives that map away unused.
-
-The bench keeps the integration rule on ``npu_rst_n`` (Arran-BPU interface, section
-Resets). It counts the pass twos begun and the whole sets taken since ``rst_n``, and a test
-that asserts ``npu_rst_n`` alone while a begun pass two still waits for its set fails with
-a ``bench sequencing:`` message.
+interface: only maps of exactly 2,048 beats count, and ``rst_n`` alone drops the rest of a
+started set. Every pass two uses up one map of each camera, even a pass two without points,
+so a camera whose map comes after the end of its pass two gives that map away unused.
+
+The bookkeeping also keeps the interface's record of the cameras whose whole map of the
+open set was taken (Arran-BPU interface, section Resets). A later whole map for a camera in
+the record counts towards the set but is not given to the model. The record is emptied at
+the end of each set and by ``rst_n``. ``npu_rst_n`` alone takes nothing back from the model
+and clears only the set count, so after it the test sends the open set again and each
+camera keeps the map that it took first. When both resets overlap, ``rst_n`` empties the
+record and ``npu_rst_n`` clears the discard, so the resent set is taken whole. Resets that
+do not overlap act on the bookkeeping one after the other, each as it would alone. A beat
+that the NPU offered before ``npu_rst_n`` fell can still be taken in the reset's window, and
+it counts as taken before the reset, so the bench applies the reset to its bookkeeping only
+at the next falling edge of ``npu_clk``, when its NPU driver has stopped.
 
 Every reset port starts at 1 and falls half a nanosecond later. An asynchronous reset
 in RTL or in a cell model acts on its falling edge in simulation, so a reset that is
@@ -62,9 +68,10 @@
 The sign-off tool adds ``+period_ns=<clk period>`` as the last plusarg, and the bench
 takes its ``clk`` period from it. ``npu_clk`` runs at 1.25 ns and ``tap_tck`` at 20 ns, with
 phases that never line up with ``clk``. ``+error_limit=N`` keeps a run going for N
-mismatches instead of one, for debugging. ``+npu_reset_alone`` turns the last recovery of
-``+test=mapsets`` into ``npu_rst_n`` alone, which the bench must refuse with its
-sequencing message.
+mismatches instead of one, for debugging. ``+npu_reset_points`` adds the reset points
+(below) to the end of ``+test=mapsets``, and ``+npu_reset_points=NAME`` runs the first frame
+of that test and then point ``NAME`` alone (``a``, ``b``, ``c``, a group ``d``, ``e`` or
+``f`` whole, or one of its points, such as ``d-2``, ``e1`` or ``f2048``).
 
 The macro models take stuck read bits from a plusarg, so that a run can give BIST faulty
 macros without reaching into the design. ``+fakeram_stuck_bit=BITS,VALUE,PATH`` holds the
@@ -84,7 +91,8 @@
 
 Times are the simulated time and the wall time of one run on the RTL, measured with
 Verilator on this machine. The simulated times are those of the partition's sign-off bench
-check in the release 1.1 build (``runs/011-release.rst``). All twelve runs take about 7 seconds together.
+check in the release 1.1 build (``runs/011-release.rst``). The twelve runs take about 8
+seconds together, and about 22 with the reset-point run added.
 
 .. list-table::
    :header-rows: 1
@@ -135,7 +143,8 @@
      - 0.6 s each
    * - ``+test=mapsets +seed=1``
      - The first set of maps after power-up used whole. ``npu_rst_n`` with cameras 0 and 1
-       loaded and camera 2 half sent, then the set sent again. ``rst_n`` alone at the same
+       loaded and camera 2 half sent, then the set sent again with new images, of which
+       cameras 0 and 1 drop theirs and keep their first maps. ``rst_n`` alone at the same
        place, the rest of the set dropped and the next set used whole. Maps of cameras 0
        to 2, a pass two of three points that partitions 0 to 2 finish while camera 3 has no
        map, then both resets at beat 1,024 of camera 3's map, the set sent again and a
@@ -143,6 +152,10 @@
        partitions' input registers, and a frame on the reset grid.
      - 99 us
      - 0.7 s
+   * - ``+test=mapsets +seed=1 +npu_reset_points``
+     - The mapsets run, then the reset points (below).
+     - 1,373 us
+     - 13.7 s
    * - ``+test=review_points +seed=1``
      - Points on all four lanes of one z-buffer word back to back in all 24 orders, one
        lane again and again, then pass two at depth + 64 (visible) and + 65 (occluded).
@@ -177,6 +190,130 @@
      - 71 to 92 us
      - 0.7 s each
 
+Points ``a`` to ``d`` assert ``npu_rst_n`` alone for its minimum length at 14 places in a
+set and a frame. At each one the NPU sends the open set again, if one was open, and the
+frame around the point is read out, followed by two whole frames of 400 points on new sets.
+The resent maps are new images, so that every readout shows which copy each camera used.
+Each point must give at least 100 pass-two results, and the bench checks whether a set was
+open when the reset fell.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Point
+     - Where ``npu_rst_n`` falls
+     - Maps kept
+   * - ``a``
+     - Right after the pass packet that starts pass two is taken, with cameras 0 and 1
+       loaded and camera 2 half sent
+     - Cameras 0 and 1 keep their first maps, cameras 2 and 3 take the resent ones
+   * - ``b``
+     - After partitions 0 to 2 end a pass two of three points, at beat 1,024 of camera 3's
+       map (the case of DR-18)
+     - Cameras 0 to 2 drop the resent maps after using their first ones, camera 3 takes the
+       resent one
+   * - ``c``
+     - At beat 1,024 of the fourth map (camera 2) of a set sent in the order 1, 3, 0, 2,
+       with pass two waiting for it
+     - Cameras 1, 3 and 0 keep their first maps, camera 2 takes the resent one
+   * - ``d-2``
+     - After the second-last beat of a set's fourth map (camera 3) is taken, so the last
+       beat is never offered
+     - Cameras 0 to 2 keep their first maps, camera 3 takes the resent one
+   * - ``d-1``
+     - Between the offer of that last beat and the ``npu_clk`` edge that takes it
+     - Whole set as first sent, because the RTL takes the beat in the reset's window. The
+       bench would send the set again if it did not.
+   * - ``d0`` to ``d8``
+     - 0 to 8 ``npu_clk`` cycles after the cycle in which the last beat was taken, one
+       point a cycle, each 0.2 ns after a falling edge of ``npu_clk``
+     - Whole set as first sent, and the NPU goes on with the next set
+
+The points of ``d`` cover the last beat's way through the map queue into ``clk``. In the RTL
+that beat reaches ``u_cam3``'s ``map_valid`` and ``map_last`` about 4.6 ``npu_clk`` cycles
+after it was taken, and ``map_loaded`` rises about 6.1 cycles after it, so ``d8`` falls well
+after the beat has reached its partition.
+
+Points ``e`` and ``f`` assert both resets, each for its minimum length, either together
+or one after the other (Arran-BPU interface, section Resets). Group ``e`` asserts
+``npu_rst_n`` first, at beat 1,024 of camera 2's map with cameras 0 and 1 loaded, and
+group ``f`` asserts ``rst_n`` first. The number of a point is the count of beats taken
+between the two resets, or, when negative, the count of ``npu_clk`` cycles in which both are
+asserted. Four such cycles make an overlap, and one to three have the same outcome: the two
+resets act as one. With no common cycle they act one after the other, on the beats taken
+between them. Every point is followed by a frame on the maps that the NPU sends next, then
+by two whole frames on new sets, as for the other points.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Point
+     - Resets
+     - Maps used in the frame after them
+   * - ``e-4`` to ``e-1``
+     - ``rst_n`` falls four to one ``npu_clk`` cycles before ``npu_rst_n`` rises
+     - The resent set, whole. Its first beat is offered after ``npu_rst_n`` rises, while
+       ``rst_n`` still holds ``seg_tready`` at 0.
+   * - ``e0``
+     - ``rst_n`` falls one ``npu_clk`` cycle after ``npu_rst_n`` rises, and the NPU offers
+       the resent set only once ``rst_n`` has closed ``seg_tready``
+     - The resent set, whole: no set was started since ``npu_rst_n``, so nothing is
+       discarded, and ``rst_n`` has emptied the record of cameras 0 and 1
+   * - ``e1``
+     - ``rst_n`` falls right after the first beat of the resent set is taken. That beat
+       is camera 0's, which the record drops, but it opens the set.
+     - The next set, sent in the order 3, 2, 1, 0. ``rst_n`` discards the rest of the
+       resent set.
+   * - ``f-4`` to ``f-1``
+     - ``rst_n`` at beat 1,024 of camera 2's map, with cameras 0 and 1 whole, and
+       ``npu_rst_n`` falls four to one ``npu_clk`` cycles before ``rst_n`` rises
+     - The resent set, whole
+   * - ``f0``
+     - ``rst_n`` with the maps of cameras 0 and 1 of a set taken and the NPU idle, then
+       ``npu_rst_n`` one ``npu_clk`` cycle after ``rst_n`` rises
+     - The resent set, whole: ``npu_rst_n`` ends the discard that ``rst_n`` started
+   * - ``f1``
+     - As ``f0``, but ``npu_rst_n`` falls right after the first beat of camera 2's map is
+       taken, which is discarded. The window of ``npu_rst_n`` takes the second beat, which
+       is discarded too.
+     - The resent set, whole
+   * - ``f2048``
+     - ``rst_n`` between sets, so nothing is discarded, then camera 1's map of the next set
+       is taken whole, then ``npu_rst_n`` with the NPU idle
+     - Camera 1's first map, and the resent maps of cameras 3, 0 and 2. The resent set
+       comes in the order 1, 3, 0, 2, and the record drops camera 1's copy.
+
+Points ``g`` and ``h`` let the window of a reset take a beat: the reset falls 0.3 ns after
+the falling edge of ``npu_clk`` on which the beat is offered, and the next rising edge takes
+it. The number of a point is the place of that beat in its set of 8,192 (the set is sent
+in the order 0, 1, 2, 3). The beat counts as taken on the NPU side, although the flush or
+the discard drops it. Each point is followed by a frame and two whole frames, as above.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Point
+     - Resets
+     - Maps used in the frame after them
+   * - ``g0``
+     - ``rst_n`` alone between sets, as the first beat of the next set is offered. The
+       window takes beats 0 and 1, which open the set.
+     - The next set, sent in the order 3, 2, 1, 0. The NPU goes on from beat 2, and the
+       rest of the opened set is discarded.
+   * - ``g8191``
+     - ``rst_n`` alone as the last beat of a set is offered. The window takes it, and the
+       set has ended.
+     - The next set, sent in the order 3, 2, 1, 0, and nothing is discarded
+   * - ``h6143``
+     - ``rst_n`` alone with the maps of cameras 0 and 1 of a set taken, then the rest of the
+       set, and ``npu_rst_n`` as camera 2's last beat is offered. The window takes that
+       beat while the discard runs, so camera 2 must not enter the record.
+     - The resent set, whole
+   * - ``h8191``
+     - As ``h6143``, but ``npu_rst_n`` falls as camera 3's last beat is offered, which
+       ends the discarded set
+     - The next set, sent in the order 3, 2, 1, 0
+
 The front-end sweep gives every camera the same matrix, whose depth is about ``2x`` and
 whose focal coefficients grow with the depth range, so that points reach both image borders
 at every position of the leading one of ``d`` (7 to 15). At each position it sends random
@@ -198,9 +335,9 @@
 310 cycles of ``rst_n`` rising, that ``tap_tdo`` is 0 outside Shift-IR and Shift-DR, that
 ``scan_out`` is 0 while ``test_mode`` is 0, and that no control output is unknown after
 reset. Assertions hold every master to its beat while valid is 1 and ready is 0. A
-watchdog ends a run after 400 us, and a stalled port ends it after 40,000 cycles. At
-start-up the bench checks the model on the worked example of the specification
-(``d = 256`` gives ``r = 65532``) and on a fault-free March C- run.
+watchdog ends a run after 400 us (2,000 us with ``+npu_reset_points``), and a stalled port
+ends it after 40,000 cycles. At start-up the bench checks the model on the worked example
+of the specification (``d = 256`` gives ``r = 65532``) and on a fault-free March C- run.
 
 With solid backgrounds the fold of a good read is 0 in every lane, so a stuck-at-0 in a
 fold or in the XORs that join the folds into the MISR input shows only on a faulty read
diff --git a/tb/arran_tb.sv b/tb/arran_tb.sv
--- a/tb/arran_tb.sv
+++ b/tb/arran_tb.sv
@@ -128,8 +128,8 @@
   function automatic void fail(string message);
     errors++;
     $display("ERROR at %0.3f ns (clk cycle %0d): %s", $realtime, clk_cycles, message);
-    $display("  %0d packets taken, %0d readouts done, %0d map packets ended, %0d counted, beat %0d of the current map",
-             packets_accepted, readouts_finished, maps_ended, maps_counted, seg_beat);
+    $display("  %0d packets taken, %0d readouts done, %0d map packets ended, %0d counted, %0d dropped, beat %0d of the current map",
+             packets_accepted, readouts_finished, maps_ended, maps_counted, maps_dropped, seg_beat);
     if (errors >= error_limit) begin
       finish_run();
     end
@@ -288,11 +288,9 @@
   longint    packets_accepted = 0;
   int        readouts_requested = 0;
 
-  // Frames and whole sets since rst_n. Every pass two uses one map of each camera, so the
-  // frame whose pass two started last takes set number pass_twos_begun.
+  // Pass twos begun since rst_n
   bit        stream_pass_two = 1'b0;
   int        pass_twos_begun = 0;
-  int        sets_whole = 0;
 
   always @(posedge clk) begin
     point_taken = pt_tvalid && pt_tready === 1'b1 && rst_n;
@@ -554,13 +552,15 @@
   int     set_maps = 0;
   bit     set_started = 1'b0;
   bit     set_discard = 1'b0;
+  bit     set_open_at_reset = 1'b0;
+  bit     set_kept[CAMERAS] = '{default: 1'b0};
   bit     packet_spoiled = 1'b0;
-  int     set_index = 0;
   int     packet_camera = 0;
   map_job packet_job;
   int     rst_low_edges = 0;
   int     npu_low_edges = 0;
   int     maps_counted = 0;
+  int     maps_dropped = 0;
   int     maps_ended = 0;
 
   always @(posedge npu_clk) begin
@@ -578,7 +578,7 @@
         fail("seg_tready is unknown");
       end
     end
-    if (checking && seg_tvalid && seg_tready === 1'b1 && npu_rst_n) begin
+    if (checking && seg_tvalid && seg_tready === 1'b1) begin
       take_beat();
     end
   end
@@ -589,8 +589,11 @@
       packet_job = npu_current;
       packet_spoiled = set_discard;
     end
+    // A beat taken in the window of rst_n is flushed, but it moves the NPU side's set
+    // state as any other, so a set that it leaves open is discarded
     if (!rst_n) begin
       packet_spoiled = 1'b1;
+      set_discard = 1'b1;
     end
     set_started = 1'b1;
     seg_beat++;
@@ -604,22 +607,24 @@
       return;
     end
 
-    // Only whole maps count towards a set, discarded ones included
+    // Only whole maps count towards a set, discarded and dropped ones included. A camera
+    // keeps the first whole map of the open set that it was given.
     if (!packet_spoiled) begin
-      packet_job.image.set_index = set_index;
-      model.map_arrived(packet_camera, packet_job.image);
-      maps_counted++;
+      if (set_kept[packet_camera]) begin
+        maps_dropped++;
+      end else begin
+        set_kept[packet_camera] = 1'b1;
+        model.map_arrived(packet_camera, packet_job.image);
+        maps_counted++;
+      end
     end
     seg_beat = 0;
     set_maps++;
     if (set_maps == 4) begin
-      if (!set_discard) begin
-        sets_whole++;
-      end
       set_maps = 0;
       set_started = 1'b0;
       set_discard = 1'b0;
-      set_index++;
+      set_kept = '{default: 1'b0};
     end
   endfunction
 
@@ -634,7 +639,7 @@
     model.reset();
     stream_pass_two = 1'b0;
     pass_twos_begun = 0;
-    sets_whole = 0;
+    set_kept = '{default: 1'b0};
     if (set_started) begin
       set_discard = 1'b1;
       packet_spoiled = 1'b1;
@@ -643,36 +648,31 @@
     test_mode_possible = 1'b0;
   endfunction
 
+  // npu_rst_n keeps every map already taken, and the kept cameras of the open set
   function automatic void npu_reset_taken();
-    if (set_started) begin
-      for (int camera = 0; camera < CAMERAS; camera++) begin
-        map_image kept[$];
-        foreach (model.pending[camera][position]) begin
-          if (model.pending[camera][position].set_index != set_index) begin
-            kept.push_back(model.pending[camera][position]);
-          end
-        end
-        model.pending[camera] = kept;
-      end
-    end
+    set_open_at_reset = set_started;
     seg_beat = 0;
     set_maps = 0;
     set_started = 1'b0;
     set_discard = 1'b0;
     packet_spoiled = 1'b0;
-    set_index++;
+    npu_state_known = 1'b1;
+  endfunction
+
+  // The NPU stops at the falling edge of npu_clk after the reset falls. A beat that it
+  // offered before the reset can still be taken at the rising edge in between, and that
+  // beat counts as taken before the reset, so the bookkeeping waits for the falling edge.
+  task automatic npu_reset_settle();
     npu_jobs.delete();
     if (npu_busy) begin
       npu_abort = 1'b1;
     end
-    npu_state_known = 1'b1;
-  endfunction
+    @(negedge npu_clk);
+    npu_reset_taken();
+  endtask
 
   task automatic core_reset_begin();
     settle_off_edges();
-    if (!set_started && npu_busy) begin
-      fail("bench sequencing: rst_n alone while a first map beat may be in the window");
-    end
     core_reset_taken();
     rst_n = 1'b0;
   endtask
@@ -683,18 +683,11 @@
     rst_n = 1'b1;
   endtask
 
-  // npu_rst_n alone is not allowed from the start of a frame's pass two until the last beat
-  // of that frame's set. A partition that has ended pass two on a map of that set would load
-  // the resent map as well, and rst_n must come with it.
   task automatic npu_reset_begin();
     settle_off_edges();
-    if (pass_twos_begun > sets_whole) begin
-      fail($sformatf("bench sequencing: npu_rst_n alone after pass two of frame %0d began, %s",
-                     pass_twos_begun, "before its set was whole"));
-    end
-    npu_reset_taken();
     npu_rst_n = 1'b0;
     reset_fall = $realtime;
+    npu_reset_settle();
   endtask
 
   // The NPU offers its first beat after a reset once seg_tready can no longer take it
@@ -704,13 +697,14 @@
     end
   endtask
 
+  // rst_n empties the record and npu_rst_n clears the discard, so the set is sent again whole
   task automatic both_resets_begin();
     settle_off_edges();
-    npu_reset_taken();
     core_reset_taken();
     rst_n = 1'b0;
     npu_rst_n = 1'b0;
     reset_fall = $realtime;
+    npu_reset_settle();
   endtask
 
   // Holds a reset for exactly its minimum length from its fall
@@ -1401,6 +1395,7 @@
   task automatic run_mapsets();
     bit [63:0] points[$];
     map_job jobs[4];
+    bit one_point;
     power_up();
     ring_scene();
 
@@ -1408,40 +1403,252 @@
     queue_set('{2, 0, 3, 1});
     frame(400);
 
-    step("npu_rst_n with cameras 0 and 1 loaded and camera 2 half sent, then the set again");
-    queue_set('{0, 1, 2, 3});
-    push(pass_packet(1'b0));
-    points = scene.points(400, 18 * 256);
-    push_all(points);
-    wait_map_beat(2, 1024, 0.3);
-    npu_reset_begin();
+    // One reset point alone follows the first frame
+    one_point = $value$plusargs("npu_reset_points=%s", reset_point_choice);
+    if (!one_point) begin
+
+      step("npu_rst_n with cameras 0 and 1 loaded and camera 2 half sent, then the set again");
+      // Cameras 0 and 1 keep their first maps, and the resent copies are new images
+      queue_set('{0, 1, 2, 3});
+      push(pass_packet(1'b0));
+      points = scene.points(400, 18 * 256);
+      push_all(points);
+      wait_map_beat(2, 1024, 0.3);
+      npu_reset_begin();
+      npu_window();
+      queue_set('{0, 1, 2, 3});
+      hold_reset();
+      npu_rst_n = 1'b1;
+      push(pass_packet(1'b1));
+      push_all(points);
+      push(pass_packet(1'b0));
+      readout();
+
+      step("rst_n alone at the same place, the rest of the set dropped, then a whole set");
+      queue_set('{0, 1, 2, 3});
+      push_all(points);
+      wait_map_beat(2, 1024, 0.7);
+      core_reset();
+      queue_set('{1, 0, 3, 2});
+      ring_scene();
+      frame(400);
+
+      // Partitions 0 to 2 have used and released their maps of the unfinished set. Both resets
+      // clear the record, so the resent set loads them again for a new frame.
+      step("both resets after partitions 0 to 2 end a short pass two, camera 3 half sent");
+      for (int camera = 0; camera < 3; camera++) begin
+        jobs[camera] = queue_map(camera, camera);
+      end
+      push(pass_packet(1'b0));
+      points = scene.points(400, 18 * 256);
+      push_all(points);
+      wait_maps_sent();
+      flush();
+      cycles(100);
+      push(pass_packet(1'b1));
+      for (int index = 0; index < 3; index++) begin
+        push(points[index]);
+      end
+      push(pass_packet(1'b0));
+      flush();
+      cycles(200);
+      jobs[3] = queue_map(3, 3);
+      wait_map_beat(3, 1024, 0.3);
+      both_resets_begin();
+      npu_window();
+      foreach (jobs[camera]) begin
+        queue_again(jobs[camera]);
+      end
+      hold_reset();
+      rst_n = 1'b1;
+      npu_rst_n = 1'b1;
+      ring_scene();
+      frame(400);
+      reset_after_origin();
+    end
+
+    // The simulator inlines a task at each call, so every point runs from one call
+    if (one_point || $test$plusargs("npu_reset_points")) begin
+      npu_reset_points();
+    end
+  endtask
+
+  // The partitions' input registers still hold the last packet after rst_n, so the origin
+  // packet sent last must not come back into the reset grid.
+  task automatic reset_after_origin();
+    step("rst_n alone right after a grid origin packet, then a frame on the reset grid");
+    push(origin_packet(-3 * 256, -5 * 256));
+    flush();
+    cycles(40);
+    core_reset();
+    queue_set('{3, 1, 2, 0});
+    configure_ring(6);
+    frame(400);
+  endtask
+
+  // npu_rst_n alone at points of a set and of a frame, npu_rst_n and rst_n one after the
+  // other, and beats taken in the window of a reset. +npu_reset_points runs every point at
+  // the end of the run, and +npu_reset_points=NAME runs only the first frame and point NAME
+  // (a letter from a to h, or a letter and number such as d3 or f-1 for one point).
+  localparam int RESET_POINT_COUNT = 400;
+  localparam int CROSSING_CYCLES = 8;
+  localparam int OVERLAP_CYCLES = 4;
+  localparam int SET_BEATS = 4 * MAP_BEATS;
+  string reset_point_choice = "";
+
+  function automatic bit reset_point_chosen(string name);
+    return reset_point_choice == "" || reset_point_choice == name ||
+           (reset_point_choice.len() == 1 && name.substr(0, 0) == reset_point_choice);
+  endfunction
+
+  // Resent maps are new images, so that the readouts show which copy each camera used
+  function automatic void queue_resent_set(int order[4]);
+    foreach (order[index]) begin
+      void'(queue_map(order[index], MAP_RANDOM));
+    end
+  endfunction
+
+  // The NPU sends the open set again, or goes on with the next set if none was open
+  task automatic npu_reset_end(int order[4]);
     npu_window();
-    queue_set('{0, 1, 2, 3});
+    if (set_open_at_reset) begin
+      step("a set was open at the reset and is sent again");
+      queue_resent_set(order);
+    end else begin
+      step("no set was open at the reset, so the next set follows");
+    end
     hold_reset();
     npu_rst_n = 1'b1;
-    push(pass_packet(1'b1));
-    push_all(points);
-    push(pass_packet(1'b0));
+  endtask
+
+  // The readout of the frame around the point, then two whole frames. Their sets are queued
+  // first and wait in the map queue, so that they load during the readouts.
+  task automatic end_reset_point();
+    int order[4];
+    repeat (2) begin
+      random_order(order);
+      queue_set(order);
+    end
     readout();
+    frame(RESET_POINT_COUNT);
+    frame(RESET_POINT_COUNT);
+  endtask
+
+  task automatic npu_reset_points();
+    string names[3] = '{"a", "b", "c"};
+    int npu_first[6] = '{-OVERLAP_CYCLES, -3, -2, -1, 0, 1};
+    int core_first[7] = '{-OVERLAP_CYCLES, -3, -2, -1, 0, 1, MAP_BEATS};
+    int core_window[2] = '{0, SET_BEATS - 1};
+    int npu_window_in_discard[2] = '{3 * MAP_BEATS - 1, SET_BEATS - 1};
+    string point_names[$];
+    int point_offsets[$];
+    string label;
+    foreach (names[index]) begin
+      point_names.push_back(names[index]);
+      point_offsets.push_back(0);
+    end
+    for (int offset = -2; offset <= CROSSING_CYCLES; offset++) begin
+      point_names.push_back("d");
+      point_offsets.push_back(offset);
+    end
+    foreach (npu_first[index]) begin
+      point_names.push_back("e");
+      point_offsets.push_back(npu_first[index]);
+    end
+    foreach (core_first[index]) begin
+      point_names.push_back("f");
+      point_offsets.push_back(core_first[index]);
+    end
+    foreach (core_window[index]) begin
+      point_names.push_back("g");
+      point_offsets.push_back(core_window[index]);
+    end
+    foreach (npu_window_in_discard[index]) begin
+      point_names.push_back("h");
+      point_offsets.push_back(npu_window_in_discard[index]);
+    end
+
+    ring_scene();
+    foreach (point_names[index]) begin
+      label = point_names[index];
+      if (index >= $size(names)) begin
+        label = $sformatf("%s%0d", point_names[index], point_offsets[index]);
+      end
+      if (reset_point_chosen(label)) begin
+        reset_point(point_names[index], point_offsets[index]);
+      end
+    end
+  endtask
+
+  // Each point's frames must give results, or a wrong map could go unseen
+  task automatic reset_point(string name, int offset);
+    int results;
+    string label;
+    results = model.results;
+    label = name;
+    case (name)
+      "a": reset_at_pass_two();
+      "b": reset_after_short_pass_two();
+      "c": reset_in_fourth_map();
+      "d": reset_on_crossing(offset);
+      "e": npu_reset_then_core(offset);
+      "f": core_reset_then_npu(offset);
+      "g": core_reset_on_offer(offset);
+      default: npu_reset_in_discard(offset);
+    endcase
+    if (name != "a" && name != "b" && name != "c") begin
+      label = $sformatf("%s%0d", name, offset);
+    end
+    if (model.results - results < RESET_POINT_COUNT / 4) begin
+      fail($sformatf("bench: reset point %s gave %0d pass-two results", label,
+                     model.results - results));
+    end
+  endtask
+
+  function automatic void expect_open_set(bit open);
+    if (set_open_at_reset != open) begin
+      fail($sformatf("bench: a set was %sopen when npu_rst_n fell", open ? "not " : ""));
+    end
+  endfunction
 
-    step("rst_n alone at the same place, the rest of the set dropped, then a whole set");
+  function automatic void expect_discard(bit discarding);
+    if (set_discard != discarding) begin
+      fail($sformatf("bench: the rest of the set is %sdiscarded after rst_n",
+                     discarding ? "not " : ""));
+    end
+  endfunction
+
+  task automatic reset_at_pass_two();
+    bit [63:0] points[$];
+    int begun;
+    step("reset point a: npu_rst_n alone right after the pass packet that starts pass two");
     queue_set('{0, 1, 2, 3});
+    push(pass_packet(1'b0));
+    points = scene.points(RESET_POINT_COUNT, 18 * 256);
     push_all(points);
-    wait_map_beat(2, 1024, 0.7);
-    core_reset();
-    queue_set('{1, 0, 3, 2});
-    ring_scene();
-    frame(400);
+    wait_map_beat(2, 1024, 0.3);
+    flush();
+    begun = pass_twos_begun;
+    push(pass_packet(1'b1));
+    push_all(points);
+    wait (pass_twos_begun != begun);
+    npu_reset_begin();
+    expect_open_set(1'b1);
+    npu_reset_end('{0, 1, 2, 3});
+    push(pass_packet(1'b0));
+    end_reset_point();
+  endtask
 
-    // Partitions 0 to 2 have used and released their maps of the unfinished set, so a resent
-    // set after npu_rst_n alone would load them a second time. Both resets are the recovery.
-    // +npu_reset_alone asserts npu_rst_n alone here, which the bench must refuse.
-    step("both resets after partitions 0 to 2 end a short pass two, camera 3 half sent");
+  // Partitions 0 to 2 have used and released their maps of the open set, and drop the
+  // resent copies
+  task automatic reset_after_short_pass_two();
+    bit [63:0] points[$];
+    step("reset point b: npu_rst_n alone after partitions 0 to 2 end a short pass two");
     for (int camera = 0; camera < 3; camera++) begin
-      jobs[camera] = queue_map(camera, camera);
+      void'(queue_map(camera, camera));
     end
     push(pass_packet(1'b0));
-    points = scene.points(400, 18 * 256);
+    points = scene.points(RESET_POINT_COUNT, 18 * 256);
     push_all(points);
     wait_maps_sent();
     flush();
@@ -1453,36 +1660,313 @@
     push(pass_packet(1'b0));
     flush();
     cycles(200);
-    jobs[3] = queue_map(3, 3);
+    void'(queue_map(3, MAP_FLAT));
     wait_map_beat(3, 1024, 0.3);
-    if ($test$plusargs("npu_reset_alone")) begin
-      npu_reset_begin();
+    npu_reset_begin();
+    expect_open_set(1'b1);
+    npu_reset_end('{0, 1, 2, 3});
+    end_reset_point();
+  endtask
+
+  task automatic reset_in_fourth_map();
+    bit [63:0] points[$];
+    step("reset point c: npu_rst_n alone in the middle of the fourth map, pass two waiting");
+    queue_set('{1, 3, 0, 2});
+    points = scene.points(RESET_POINT_COUNT, 18 * 256);
+    push(pass_packet(1'b0));
+    push_all(points);
+    push(pass_packet(1'b1));
+    push_all(points);
+    wait_map_beat(2, 1024, 0.3);
+    npu_reset_begin();
+    expect_open_set(1'b1);
+    npu_reset_end('{1, 3, 0, 2});
+    push(pass_packet(1'b0));
+    end_reset_point();
+  endtask
+
+  // Offset -2 puts the fall after the set's second-last beat is taken, so the last beat is
+  // never offered and the set stays open. Offset -1 puts it between the offer of the last beat
+  // and the edge that can take it, inside the reset. From offset 0 on, the last beat was taken
+  // before the fall and crosses into clk during the reset.
+  task automatic reset_on_crossing(int offset);
+    bit [63:0] points[$];
+    int waited;
+    if (offset == -2) begin
+      step("reset point d-2: npu_rst_n alone before the last beat of a set is offered");
+    end else if (offset == -1) begin
+      step("reset point d-1: npu_rst_n alone as the last beat of a set is offered");
     end else begin
-      both_resets_begin();
+      step($sformatf("reset point d%0d: npu_rst_n alone %0d npu_clk cycles after %s", offset,
+                     offset, "the last beat of a set was taken"));
     end
-    npu_window();
-    foreach (jobs[camera]) begin
-      queue_again(jobs[camera]);
+    queue_set('{0, 1, 2, 3});
+    points = scene.points(RESET_POINT_COUNT, 18 * 256);
+    push(pass_packet(1'b0));
+    push_all(points);
+    if (offset == -2) begin
+      wait_map_beat(3, MAP_BEATS - 2, 0.6);
+    end else begin
+      wait_map_beat(3, MAP_BEATS - 1, 0.0);
     end
-    hold_reset();
-    rst_n = 1'b1;
-    npu_rst_n = 1'b1;
+    if (offset >= 0) begin
+      waited = 0;
+      while (set_started) begin
+        @(negedge npu_clk);
+        waited++;
+        if (waited == STALL_LIMIT) begin
+          fail("the last beat of a set was never taken");
+          return;
+        end
+      end
+      repeat (offset) begin
+        @(negedge npu_clk);
+      end
+    end
+    #(0.2);
+    npu_reset_begin();
+    if (offset == -2) begin
+      expect_open_set(1'b1);
+    end else if (offset >= 0) begin
+      expect_open_set(1'b0);
+    end
+    npu_reset_end('{0, 1, 2, 3});
+    push(pass_packet(1'b1));
+    push_all(points);
+    push(pass_packet(1'b0));
+    end_reset_point();
+  endtask
+
+  // The frame after rst_n, on the maps that the NPU sends next
+  task automatic frame_after_core_reset();
+    bit [63:0] points[$];
     ring_scene();
-    frame(400);
-    reset_after_origin();
+    points = scene.points(RESET_POINT_COUNT, 18 * 256);
+    push(pass_packet(1'b0));
+    push_all(points);
+    push(pass_packet(1'b1));
+    push_all(points);
+    push(pass_packet(1'b0));
+    end_reset_point();
   endtask
 
-  // The partitions' input registers still hold the last packet after rst_n, so the origin
-  // packet sent last must not come back into the reset grid.
-  task automatic reset_after_origin();
-    step("rst_n alone right after a grid origin packet, then a frame on the reset grid");
-    push(origin_packet(-3 * 256, -5 * 256));
-    flush();
-    cycles(40);
+  // Group e: npu_rst_n alone with cameras 0 and 1 loaded and camera 2 half sent, then rst_n.
+  // A negative point number is the count of npu_clk cycles in which both are asserted, at the
+  // end of npu_rst_n, and the resets then act as one. Otherwise it is the count of beats taken
+  // between the resets, which act one after the other.
+  task automatic npu_reset_then_core(int between);
+    realtime core_fall;
+    string unit;
+    unit = "cycles";
+    if (between == -1) begin
+      unit = "cycle";
+    end
+    if (between < 0) begin
+      step($sformatf("reset point e%0d: rst_n joins npu_rst_n for its last %0d npu_clk %s",
+                     between, -between, unit));
+    end else if (between == 0) begin
+      step("reset point e0: npu_rst_n alone, then rst_n alone one npu_clk cycle after it");
+    end else begin
+      step("reset point e1: npu_rst_n alone, one beat of the resent set, then rst_n alone");
+    end
+    queue_set('{0, 1, 2, 3});
+    wait_map_beat(2, 1024, 0.3);
+    npu_reset_begin();
+    expect_open_set(1'b1);
+
+    // The NPU offers the resent set only once rst_n has closed seg_tready, so that no beat
+    // is taken in the window of rst_n
+    if (between < 0) begin
+      #(reset_fall + RESET_NS + between * NPU_PERIOD - $realtime);
+      settle_off_edges();
+      core_reset_taken();
+      rst_n = 1'b0;
+      core_fall = $realtime;
+      #(-between * NPU_PERIOD);
+      npu_rst_n = 1'b1;
+      queue_resent_set('{0, 1, 2, 3});
+      #(core_fall + RESET_NS - $realtime);
+      rst_n = 1'b1;
+      frame_after_core_reset();
+      return;
+    end
+
+    // Nothing is taken between the resets, so nothing is discarded, and rst_n empties the
+    // record: every camera takes its resent map
+    if (between == 0) begin
+      hold_reset();
+      npu_rst_n = 1'b1;
+      #(NPU_PERIOD);
+      core_reset_begin();
+      expect_discard(1'b0);
+      reset_fall = $realtime;
+      npu_window();
+      queue_resent_set('{0, 1, 2, 3});
+      hold_reset();
+      rst_n = 1'b1;
+      frame_after_core_reset();
+      return;
+    end
+
+    // The first beat of the resent set opens it, although the record drops that beat, so
+    // rst_n discards the rest of it and the next set is used
+    npu_reset_end('{0, 1, 2, 3});
+    wait_map_beat(0, 1, 0.3);
     core_reset();
-    queue_set('{3, 1, 2, 0});
-    configure_ring(6);
-    frame(400);
+    expect_discard(1'b1);
+    queue_set('{3, 2, 1, 0});
+    frame_after_core_reset();
+  endtask
+
+  // Group f: rst_n alone in a set whose maps of cameras 0 and 1 were taken, then npu_rst_n. The
+  // point numbers are those of group e, and both asserted together are at the end of rst_n.
+  // In f2048 rst_n falls between sets, and camera 1's map of the next set is taken before
+  // npu_rst_n, so camera 1 keeps that map.
+  task automatic core_reset_then_npu(int between);
+    bit [63:0] points[$];
+    realtime core_fall;
+    string unit;
+    unit = "cycles";
+    if (between == -1) begin
+      unit = "cycle";
+    end
+    if (between < 0) begin
+      step($sformatf("reset point f%0d: npu_rst_n joins rst_n for its last %0d npu_clk %s",
+                     between, -between, unit));
+    end else if (between == 0) begin
+      step("reset point f0: rst_n alone in a set, then npu_rst_n alone one npu_clk cycle later");
+    end else if (between == 1) begin
+      step("reset point f1: rst_n alone in a set, one beat of its next map, then npu_rst_n alone");
+    end else begin
+      step("reset point f2048: rst_n alone between sets, one map, then npu_rst_n alone");
+    end
+
+    if (between == MAP_BEATS) begin
+      core_reset();
+      expect_discard(1'b0);
+      ring_scene();
+      points = scene.points(RESET_POINT_COUNT, 18 * 256);
+      push(pass_packet(1'b0));
+      push_all(points);
+      void'(queue_map(1, MAP_RANDOM));
+      wait_maps_sent();
+      npu_reset_begin();
+      expect_open_set(1'b1);
+      npu_reset_end('{1, 3, 0, 2});
+      push(pass_packet(1'b1));
+      push_all(points);
+      push(pass_packet(1'b0));
+      end_reset_point();
+      return;
+    end
+
+    // npu_rst_n clears the discard that rst_n started, and the resent set is taken whole
+    void'(queue_map(0, MAP_RANDOM));
+    void'(queue_map(1, MAP_RANDOM));
+    if (between < 0) begin
+      void'(queue_map(2, MAP_RANDOM));
+      void'(queue_map(3, MAP_RANDOM));
+      wait_map_beat(2, 1024, 0.7);
+      core_reset_begin();
+      core_fall = $realtime;
+      #(core_fall + RESET_NS + between * NPU_PERIOD - $realtime);
+      npu_reset_begin();
+      #(reset_fall - between * NPU_PERIOD - $realtime);
+      rst_n = 1'b1;
+    end else begin
+      wait_maps_sent();
+      core_reset();
+      if (between == 0) begin
+        #(NPU_PERIOD);
+      end else begin
+        void'(queue_map(2, MAP_RANDOM));
+        wait_map_beat(2, 1, 0.3);
+      end
+      npu_reset_begin();
+    end
+    expect_open_set(1'b1);
+    npu_reset_end('{0, 1, 2, 3});
+    frame_after_core_reset();
+  endtask
+
+  // Waits until a beat of a set sent in the order 0, 1, 2, 3 is offered on seg_*, then a
+  // fraction of a cycle. The beat is then taken on the next rising edge of npu_clk.
+  task automatic wait_set_offer(int set_beat, real phase);
+    int camera;
+    int beat;
+    int waited;
+    camera = set_beat / MAP_BEATS;
+    beat = set_beat % MAP_BEATS;
+    waited = 0;
+    forever begin
+      @(negedge npu_clk);
+      #(phase);
+      if (npu_busy && seg_tvalid && npu_current.camera == camera &&
+          (beat == 0 ? packet_job != npu_current
+                     : packet_job == npu_current && seg_beat == beat)) begin
+        return;
+      end
+      waited++;
+      if (waited == 60000) begin
+        fail($sformatf("beat %0d of camera %0d was never offered", beat, camera));
+        return;
+      end
+    end
+  endtask
+
+  // Group g: rst_n alone as a beat of a set is offered, so that its window takes that beat.
+  // The point number is the beat's place in the set. The beat is flushed but counts as taken:
+  // beat 0 opens the set, whose rest is then discarded, and beat 8,191 ends it.
+  task automatic core_reset_on_offer(int set_beat);
+    if (set_beat == 0) begin
+      step("reset point g0: rst_n alone as the first beat of a set is offered");
+    end else begin
+      step("reset point g8191: rst_n alone as the last beat of a set is offered");
+    end
+    if (set_started) begin
+      fail("bench: a set is open before reset point g");
+    end
+    queue_set('{0, 1, 2, 3});
+    wait_set_offer(set_beat, 0.3);
+    core_reset();
+    expect_discard(set_beat == 0);
+    queue_set('{3, 2, 1, 0});
+    frame_after_core_reset();
+  endtask
+
+  // Group h: rst_n alone in a set whose maps of cameras 0 and 1 were taken, then npu_rst_n
+  // as a beat of the discarded rest of the set is offered, so that its window takes that
+  // beat. The beat is discarded but counts. Beat 6,143 ends camera 2's map, which must not
+  // enter the record, and the set is sent again. Beat 8,191 ends the set, and the next set
+  // follows.
+  task automatic npu_reset_in_discard(int set_beat);
+    int ended;
+    string beat_text;
+    beat_text = "camera 2's map is offered";
+    if (set_beat == SET_BEATS - 1) begin
+      beat_text = "camera 3's map ends the set";
+    end
+    step($sformatf("reset point h%0d: rst_n alone in a set, then npu_rst_n as beat %0d of %s",
+                   set_beat, set_beat % MAP_BEATS, beat_text));
+    void'(queue_map(0, MAP_RANDOM));
+    void'(queue_map(1, MAP_RANDOM));
+    wait_maps_sent();
+    core_reset();
+    expect_discard(1'b1);
+    void'(queue_map(2, MAP_RANDOM));
+    void'(queue_map(3, MAP_RANDOM));
+    wait_set_offer(set_beat, 0.3);
+    ended = maps_ended;
+    npu_reset_begin();
+    if (maps_ended != ended + 1) begin
+      fail("bench: the window of npu_rst_n did not take the last beat of the map");
+    end
+    expect_open_set(set_beat != SET_BEATS - 1);
+    npu_reset_end('{0, 1, 2, 3});
+    if (!set_open_at_reset) begin
+      queue_set('{3, 2, 1, 0});
+    end
+    frame_after_core_reset();
   endtask
 
   // Review cases on points
@@ -2267,10 +2751,16 @@
     end
     expected_histogram = histogram_signature(mismatches);
 
+    // The reset points of the mapsets run take about 540 us more
     fork
       begin
-        #400us;
-        fail($sformatf("watchdog: test %s still running after 400 us", test_name));
+        if ($test$plusargs("npu_reset_points")) begin
+          #2000us;
+        end else begin
+          #400us;
+        end
+        fail($sformatf("watchdog: test %s still running after %0d us", test_name,
+                       $test$plusargs("npu_reset_points") ? 2000 : 400));
         finish_run();
       end
     join_none
