// Segmentation-map queue from the NPU stream to the four partitions

module bpu_map_path (
  input  logic         clk,
  input  logic         npu_clk_int,
  input  logic         rst_core_n,
  input  logic         npu_rst_core_n,
  input  logic         rst_core_npu_n,
  input  logic         rst_npu_n,

  input  logic [127:0] seg_tdata,
  input  logic         seg_tvalid,
  output logic         seg_tready,
  input  logic         seg_tlast,
  input  logic [1:0]   seg_tdest,

  output logic [3:0]   map_valid,
  output logic         map_first,
  output logic         map_last,
  output logic [127:0] map_data,
  input  logic [3:0]   map_ready,
  // map_ready already holds the queue while a camera is loaded, and the unload
  // after npu_rst_n follows from the beats we delivered, so map_loaded is unused.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   map_loaded,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   map_unload
);

  logic         flush_request;
  logic         flush_ack;
  logic         write_clear;
  logic         push;
  logic [131:0] write_word;
  logic [3:0]   write_fill;
  logic         read_clear;
  logic         pop;
  logic         empty;
  logic [131:0] read_word;

  bpu_map_npu u_npu (
    .npu_clk_int   (npu_clk_int),
    .rst_core_npu_n(rst_core_npu_n),
    .rst_npu_n     (rst_npu_n),
    .seg_tdata     (seg_tdata),
    .seg_tvalid    (seg_tvalid),
    .seg_tready    (seg_tready),
    .seg_tlast     (seg_tlast),
    .seg_tdest     (seg_tdest),
    .flush_request (flush_request),
    .flush_ack     (flush_ack),
    .write_clear   (write_clear),
    .push          (push),
    .write_word    (write_word),
    .write_fill    (write_fill)
  );

  bpu_map_fifo u_fifo (
    .npu_clk_int(npu_clk_int),
    .write_clear(write_clear),
    .push       (push),
    .write_word (write_word),
    .write_fill (write_fill),
    .clk        (clk),
    .read_clear (read_clear),
    .pop        (pop),
    .empty      (empty),
    .read_word  (read_word)
  );

  bpu_map_dist u_dist (
    .clk           (clk),
    .rst_core_n    (rst_core_n),
    .npu_rst_core_n(npu_rst_core_n),
    .flush_request (flush_request),
    .flush_ack     (flush_ack),
    .read_clear    (read_clear),
    .pop           (pop),
    .empty         (empty),
    .read_word     (read_word),
    .map_valid     (map_valid),
    .map_first     (map_first),
    .map_last      (map_last),
    .map_data      (map_data),
    .map_ready     (map_ready),
    .map_unload    (map_unload)
  );

endmodule
