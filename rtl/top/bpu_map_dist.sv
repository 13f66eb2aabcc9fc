// Clock side of the map queue. It hands FIFO words in order to the camera named
// in each word, and the head waits while that camera's registered map_ready is
// 0. Either reset starts a flush, in which we stop reading, clear the read
// pointer and hold flush_request until the NPU side acknowledges and the reset
// has ended. After npu_rst_n we then pulse map_unload for every camera that
// received a whole map of the unfinished set.

module bpu_map_dist (
  input  logic         clk,
  input  logic         rst_core_n,
  input  logic         npu_rst_core_n,

  output logic         flush_request,
  input  logic         flush_ack,

  output logic         read_clear,
  output logic         pop,
  input  logic         empty,
  input  logic [131:0] read_word,

  output logic [3:0]   map_valid,
  output logic         map_first,
  output logic         map_last,
  output logic [127:0] map_data,
  input  logic [3:0]   map_ready,
  output logic [3:0]   map_unload
);

  localparam logic [10:0] FINAL_BEAT = 11'd2047;

  logic        in_reset;
  logic        flush_ack_core;
  logic        flush_end;
  logic        npu_flush;
  logic [3:0]  camera_ready;
  logic [1:0]  head_dest;
  logic [3:0]  head_select;

  logic        delivered;
  logic [10:0] beat_index;
  logic        overrun;
  logic [10:0] beat_now;
  logic        overrun_now;
  logic        map_done;
  logic [1:0]  map_count;
  logic [3:0]  set_cameras;

  // Flush handshake
  assign in_reset = !rst_core_n | !npu_rst_core_n;

  arran_sync2 u_flush_ack_sync (
    .clk(clk),
    .d  (flush_ack),
    .q  (flush_ack_core)
  );

  // The minimum reset length is far longer than the acknowledge round trip, so
  // by the time the reset ends flush_ack_core can no longer hold an old value.
  assign flush_end = flush_request & flush_ack_core & !in_reset;

  always_ff @(posedge clk) begin
    if (in_reset) begin
      flush_request <= 1'b1;
    end else if (flush_end) begin
      flush_request <= 1'b0;
    end
  end

  assign read_clear = in_reset;

  // Head of the queue
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      camera_ready <= '0;
    end else begin
      camera_ready <= map_ready;
    end
  end

  assign head_dest = read_word[131:130];
  assign head_select = 4'b0001 << head_dest;
  assign pop = !flush_request & !empty & camera_ready[head_dest];

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      map_valid <= '0;
    end else if (pop) begin
      map_valid <= head_select;
    end else begin
      map_valid <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      map_first <= read_word[129];
      map_last <= read_word[128];
      map_data <= read_word[127:0];
    end
  end

  // Whole maps of the open set
  assign delivered = |map_valid;
  assign beat_now = map_first ? '0 : beat_index;
  assign overrun_now = !map_first & overrun;
  assign map_done = delivered & map_last & (beat_now == FINAL_BEAT) & !overrun_now;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      beat_index <= '0;
      overrun <= 1'b0;
    end else if (delivered) begin
      beat_index <= beat_now + 1'b1;
      overrun <= overrun_now | (beat_now == FINAL_BEAT);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      npu_flush <= 1'b0;
      map_count <= '0;
      set_cameras <= '0;
      map_unload <= '0;
    end else begin
      map_unload <= '0;
      if (!npu_rst_core_n) begin
        npu_flush <= 1'b1;
      end
      if (flush_end && npu_flush) begin
        npu_flush <= 1'b0;
        map_count <= '0;
        set_cameras <= '0;
        map_unload <= set_cameras;
      end else if (map_done) begin
        map_count <= map_count + 1'b1;
        set_cameras <= (map_count == 2'd3) ? 4'b0000 : (set_cameras | map_valid);
      end
    end
  end

endmodule
