// Core and NPU resets, each synchronized into clk and into npu_clk_int. The core reset
// then passes one distribution register for the top's own logic and one for each
// partition, which the placer sets beside it, so that no reset path crosses the die in one
// cycle. All five release on the same clk edge, three edges after rst_n rises.

module bpu_reset_ctrl (
  input  logic clk,
  input  logic npu_clk_int,
  input  logic rst_n,
  input  logic npu_rst_n,
  output logic rst_core_n,
  output logic [3:0] rst_cam_n,
  output logic npu_rst_core_n,
  output logic rst_core_npu_n,
  output logic rst_npu_n
);

  // Into clk
  logic rst_core_sync_n;

  arran_sync2 u_rst_core_sync (
    .clk(clk),
    .d  (rst_n),
    .q  (rst_core_sync_n)
  );

  always_ff @(posedge clk) begin
    rst_core_n <= rst_core_sync_n;
    rst_cam_n <= {4{rst_core_sync_n}};
  end

  arran_sync2 u_npu_rst_core_sync (
    .clk(clk),
    .d  (npu_rst_n),
    .q  (npu_rst_core_n)
  );

  // Into npu_clk_int
  arran_sync2 u_rst_core_npu_sync (
    .clk(npu_clk_int),
    .d  (rst_n),
    .q  (rst_core_npu_n)
  );

  arran_sync2 u_rst_npu_sync (
    .clk(npu_clk_int),
    .d  (npu_rst_n),
    .q  (rst_npu_n)
  );

endmodule
