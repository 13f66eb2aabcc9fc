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
