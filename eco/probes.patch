--- a/tests/probes/map_unload_probe.sv
+++ b/tests/probes/map_unload_probe.sv
@@ -1,5 +1,7 @@
 // Map unload during a write: map_unload on u_cam0 at beat 1,000 of a map must drop the rest
-// of that map, and only the next whole map loads. The probe forces the partition input and
+// of that map, and only the next whole map for camera 0 loads. That map comes in the next
+// set, after maps for cameras 1 to 3, since the top drops a second map for one camera within
+// a set. The probe forces the partition input and
 // reads the map macros directly. +skip_unload leaves the force out, which must fail.
 `timescale 1ns / 1ps
 
@@ -19,6 +21,7 @@
   logic [127:0] seg_tdata = '0;
   logic         seg_tvalid = 1'b0;
   logic         seg_tlast = 1'b0;
+  logic [1:0]   seg_tdest = 2'd0;
   logic         seg_tready;
   logic         tap_tdo;
   logic [31:0]  scan_out;
@@ -38,7 +41,7 @@
     .seg_tdata   (seg_tdata),
     .seg_tvalid  (seg_tvalid),
     .seg_tlast   (seg_tlast),
-    .seg_tdest   (2'd0),
+    .seg_tdest   (seg_tdest),
     .seg_tready  (seg_tready),
     .tap_tck     (1'b0),
     .tap_tms     (1'b1),
@@ -67,8 +70,9 @@
   endfunction
 
   // NPU side
-  task automatic send_map(int map);
+  task automatic send_map(int map, int camera);
     for (int beat = 0; beat < MAP_BEATS; beat++) begin
+      seg_tdest  <= 2'(camera);
       seg_tdata  <= beat_data(map, beat);
       seg_tvalid <= 1'b1;
       seg_tlast  <= (beat == MAP_BEATS - 1);
@@ -163,16 +167,19 @@
     npu_rst_n = 1'b1;
     repeat (400) @(posedge clk);
 
-    // Both maps back to back on camera 0
+    // Both maps on camera 0, a set apart
     fork
       begin
-        send_map(0);
-        send_map(1);
+        send_map(0, 0);
+        for (int camera = 1; camera < 4; camera++) begin
+          send_map(2, camera);
+        end
+        send_map(1, 0);
       end
     join_none
 
     waited = 0;
-    while (maps_seen < 2 && waited < 20000) begin
+    while (maps_seen < 2 && waited < 40000) begin
       @(posedge clk);
       waited++;
       if (loaded_rises != 0 && maps_seen < 2) begin
@@ -181,7 +188,7 @@
       end
     end
     if (maps_seen < 2) begin
-      fail($sformatf("%0d of 2 maps reached the partition within 20000 cycles", maps_seen));
+      fail($sformatf("%0d of 2 maps reached the partition within 40000 cycles", maps_seen));
     end
     if (!unload_done) begin
       fail("the first map never reached its unload beat");
