// NPU side of the map queue. It registers each seg_* beat that it takes, tags
// it with its packet's camera and first-beat flag, and pushes it into the FIFO
// a cycle later. It counts whole maps in sets of four, so that after rst_n alone
// in the middle of a set it can drop the rest of that set. While the clock side
// asks for a flush we hold the write pointer at zero and seg_tready at 0.

module bpu_map_npu #(
  parameter int DEPTH = 8
) (
  input  logic         npu_clk_int,
  input  logic         rst_core_npu_n,
  input  logic         rst_npu_n,

  input  logic [127:0] seg_tdata,
  input  logic         seg_tvalid,
  output logic         seg_tready,
  input  logic         seg_tlast,
  input  logic [1:0]   seg_tdest,

  input  logic         flush_request,
  output logic         flush_ack,

  output logic         write_clear,
  output logic         push,
  output logic [131:0] write_word,
  input  logic [$clog2(DEPTH):0] write_fill
);

  localparam int          FILL_BITS = $clog2(DEPTH) + 1;
  localparam logic [10:0] FINAL_BEAT = 11'd2047;

  logic                 flush_request_npu;
  logic                 stream_ready;
  logic                 take;
  logic                 keep;
  logic [FILL_BITS-1:0] fill_after_push;
  logic                 room_for_two;
  logic                 room_for_one;

  logic        mid_map;
  logic [10:0] beat_index;
  logic        overrun;
  logic [1:0]  map_count;
  logic        set_open;
  logic        discard;
  logic [1:0]  packet_dest;

  logic [10:0] beat_now;
  logic        overrun_now;
  logic        map_done;
  logic        set_done;
  logic [1:0]  beat_dest;

  // Flush handshake
  arran_sync2 u_flush_request_sync (
    .clk(npu_clk_int),
    .d  (flush_request),
    .q  (flush_request_npu)
  );

  always_ff @(posedge npu_clk_int) begin
    flush_ack <= flush_request_npu;
  end

  assign write_clear = flush_request_npu;

  // Stream handshake
  assign seg_tready = stream_ready & rst_core_npu_n & rst_npu_n;
  assign take = seg_tvalid & seg_tready;
  assign keep = take & !discard;

  // The ingress register holds one more word than the FIFO's fill level shows
  assign fill_after_push = write_fill + FILL_BITS'(push);
  assign room_for_two = fill_after_push <= FILL_BITS'(DEPTH - 2);
  assign room_for_one = fill_after_push <= FILL_BITS'(DEPTH - 1);

  always_ff @(posedge npu_clk_int) begin
    stream_ready <= rst_core_npu_n & rst_npu_n & !flush_request_npu
                    & (keep ? room_for_two : room_for_one);
  end

  // Packet and set tracking
  assign beat_now = mid_map ? beat_index : '0;
  assign overrun_now = mid_map & overrun;
  assign map_done = seg_tlast & (beat_now == FINAL_BEAT) & !overrun_now;
  assign set_done = map_done & (map_count == 2'd3);

  always_ff @(posedge npu_clk_int) begin
    if (!rst_npu_n) begin
      mid_map <= 1'b0;
      beat_index <= '0;
      overrun <= 1'b0;
      map_count <= '0;
      set_open <= 1'b0;
    end else if (take) begin
      mid_map <= !seg_tlast;
      beat_index <= beat_now + 1'b1;
      overrun <= overrun_now | (beat_now == FINAL_BEAT);
      if (map_done) begin
        map_count <= map_count + 1'b1;
      end
      set_open <= !set_done;
    end
  end

  // Discard after rst_n alone
  always_ff @(posedge npu_clk_int) begin
    if (!rst_npu_n) begin
      discard <= 1'b0;
    end else if (!rst_core_npu_n && set_open) begin
      discard <= 1'b1;
    end else if (take && set_done) begin
      discard <= 1'b0;
    end
  end

  // Camera of the packet
  always_ff @(posedge npu_clk_int) begin
    if (take && !mid_map) begin
      packet_dest <= seg_tdest;
    end
  end

  assign beat_dest = mid_map ? packet_dest : seg_tdest;

  // Ingress register
  always_ff @(posedge npu_clk_int) begin
    push <= keep;
    write_word <= {beat_dest, !mid_map, seg_tlast, seg_tdata};
  end

endmodule
