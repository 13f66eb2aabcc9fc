--- a/rtl/top/bpu_map_dist.sv
+++ b/rtl/top/bpu_map_dist.sv
@@ -1,14 +1,15 @@
 // Clock side of the map queue. It hands FIFO words in order to the camera named
 // in each word, and the head waits while that camera's registered map_ready is
-// 0. Either reset starts a flush, in which we stop reading, clear the read
-// pointer and hold flush_request until the NPU side acknowledges and the reset
-// has ended. After npu_rst_n we then pulse map_unload for every camera that
-// received a whole map of the unfinished set.
+// 0. rst_n starts a flush, in which we stop reading, clear the read pointer and
+// hold flush_request until the NPU side acknowledges and the reset has ended.
+// npu_rst_n leaves the queue alone, so map_unload is never needed.
 
 module bpu_map_dist (
   input  logic         clk,
   input  logic         rst_core_n,
+  /* verilator lint_off UNUSEDSIGNAL */
   input  logic         npu_rst_core_n,
+  /* verilator lint_on UNUSEDSIGNAL */
 
   output logic         flush_request,
   input  logic         flush_ack,
@@ -26,27 +27,15 @@
   output logic [3:0]   map_unload
 );
 
-  localparam logic [10:0] FINAL_BEAT = 11'd2047;
-
   logic        in_reset;
   logic        flush_ack_core;
   logic        flush_end;
-  logic        npu_flush;
   logic [3:0]  camera_ready;
   logic [1:0]  head_dest;
   logic [3:0]  head_select;
 
-  logic        delivered;
-  logic [10:0] beat_index;
-  logic        overrun;
-  logic [10:0] beat_now;
-  logic        overrun_now;
-  logic        map_done;
-  logic [1:0]  map_count;
-  logic [3:0]  set_cameras;
-
   // Flush handshake
-  assign in_reset = !rst_core_n | !npu_rst_core_n;
+  assign in_reset = !rst_core_n;
 
   arran_sync2 u_flush_ack_sync (
     .clk(clk),
@@ -99,43 +88,6 @@
     end
   end
 
-  // Whole maps of the open set
-  assign delivered = |map_valid;
-  assign beat_now = map_first ? '0 : beat_index;
-  assign overrun_now = !map_first & overrun;
-  assign map_done = delivered & map_last & (beat_now == FINAL_BEAT) & !overrun_now;
-
-  always_ff @(posedge clk) begin
-    if (!rst_core_n) begin
-      beat_index <= '0;
-      overrun <= 1'b0;
-    end else if (delivered) begin
-      beat_index <= beat_now + 1'b1;
-      overrun <= overrun_now | (beat_now == FINAL_BEAT);
-    end
-  end
-
-  always_ff @(posedge clk) begin
-    if (!rst_core_n) begin
-      npu_flush <= 1'b0;
-      map_count <= '0;
-      set_cameras <= '0;
-      map_unload <= '0;
-    end else begin
-      map_unload <= '0;
-      if (!npu_rst_core_n) begin
-        npu_flush <= 1'b1;
-      end
-      if (flush_end && npu_flush) begin
-        npu_flush <= 1'b0;
-        map_count <= '0;
-        set_cameras <= '0;
-        map_unload <= set_cameras;
-      end else if (map_done) begin
-        map_count <= map_count + 1'b1;
-        set_cameras <= (map_count == 2'd3) ? 4'b0000 : (set_cameras | map_valid);
-      end
-    end
-  end
+  assign map_unload = '0;
 
 endmodule
--- a/rtl/top/bpu_map_npu.sv
+++ b/rtl/top/bpu_map_npu.sv
@@ -1,7 +1,9 @@
 // NPU side of the map queue. It registers each seg_* beat that it takes, tags
 // it with its packet's camera and first-beat flag, and pushes it into the FIFO
 // a cycle later. It counts whole maps in sets of four, so that after rst_n alone
-// in the middle of a set it can drop the rest of that set. While the clock side
+// in the middle of a set it can drop the rest of that set, and records the
+// cameras that took a whole map of the open set, whose maps in the set resent
+// after npu_rst_n it drops. Only rst_n flushes the queue: while the clock side
 // asks for a flush we hold the write pointer at zero and seg_tready at 0.
 
 module bpu_map_npu #(
@@ -33,6 +35,7 @@
   logic                 stream_ready;
   logic                 take;
   logic                 keep;
+  logic                 drop;
   logic [FILL_BITS-1:0] fill_after_push;
   logic                 room_for_two;
   logic                 room_for_one;
@@ -43,6 +46,7 @@
   logic [1:0]  map_count;
   logic        set_open;
   logic        discard;
+  logic [3:0]  taken;
   logic [1:0]  packet_dest;
 
   logic [10:0] beat_now;
@@ -67,7 +71,7 @@
   // Stream handshake
   assign seg_tready = stream_ready & rst_core_npu_n & rst_npu_n;
   assign take = seg_tvalid & seg_tready;
-  assign keep = take & !discard;
+  assign keep = take & !discard & !drop;
 
   // The ingress register holds one more word than the FIFO's fill level shows
   assign fill_after_push = write_fill + FILL_BITS'(push);
@@ -114,6 +118,22 @@
     end
   end
 
+  // Cameras with a whole map of the open set
+  // A camera's bit rises only on the last beat of its own kept map, so it holds
+  // for every beat of a packet that it drops. The end of a set wins over that
+  // last beat, so no bit is carried into the next set.
+  assign drop = taken[beat_dest];
+
+  always_ff @(posedge npu_clk_int) begin
+    if (!rst_core_npu_n) begin
+      taken <= '0;
+    end else if (take && set_done) begin
+      taken <= '0;
+    end else if (keep && map_done) begin
+      taken[beat_dest] <= 1'b1;
+    end
+  end
+
   // Camera of the packet
   always_ff @(posedge npu_clk_int) begin
     if (take && !mid_map) begin
