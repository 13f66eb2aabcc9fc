// Top level of Arran-BPU. Point-stream packets are registered at the port and
// broadcast to the four camera partitions, and their results come back through
// one queue per partition and a crossbar into the histogram banks. Clear and
// readout packets return from every partition as markers, and the top acts on
// them once all four markers are at the queue heads and the histogram path is
// empty.
module arran_bpu #(
  parameter int HIST_BANKS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         npu_clk,
  input  logic         npu_rst_n,
  input  logic [63:0]  pt_tdata,
  input  logic         pt_tvalid,
  output logic         pt_tready,
  output logic [63:0]  hist_tdata,
  output logic         hist_tvalid,
  output logic         hist_tlast,
  input  logic         hist_tready,
  input  logic [127:0] seg_tdata,
  input  logic         seg_tvalid,
  input  logic         seg_tlast,
  input  logic [1:0]   seg_tdest,
  output logic         seg_tready,
  input  logic         tap_tck,
  input  logic         tap_tms,
  input  logic         tap_tdi,
  input  logic         tap_trst_n,
  output logic         tap_tdo,
  input  logic         scan_en,
  // Bits 31:24 feed the top's own chains, which scan insertion connects.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  scan_out
);

  localparam int ADDR_BITS = 11 - $clog2(HIST_BANKS);

  // Clocks, resets and test controls
  logic npu_clk_int;
  logic rst_core_n;
  logic [3:0] rst_cam_n;
  logic npu_rst_core_n;
  logic rst_core_npu_n;
  logic rst_npu_n;
  logic test_mode_tck;
  logic test_mode;
  logic bist_mode_tck;
  logic bist_mode;
  logic bist_start;

  arran_buf u_test_mode_buf (
    .a (test_mode_tck),
    .y (test_mode)
  );

  arran_clock_mux u_npu_clock_mux (
    .clk0    (npu_clk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (npu_clk_int)
  );

  bpu_reset_ctrl u_reset_ctrl (
    .clk            (clk),
    .npu_clk_int    (npu_clk_int),
    .rst_n          (rst_n),
    .npu_rst_n      (npu_rst_n),
    .rst_core_n     (rst_core_n),
    .rst_cam_n      (rst_cam_n),
    .npu_rst_core_n (npu_rst_core_n),
    .rst_core_npu_n (rst_core_npu_n),
    .rst_npu_n      (rst_npu_n)
  );

  // Test access port and BIST status
  logic             bist_done_all;
  logic [55:0]      bist_fail_all;
  logic [159:0]     bist_signature_all;
  logic [3:0]       cam_bist_done;
  logic [3:0][11:0] cam_bist_fail;
  logic [3:0][31:0] cam_bist_signature;
  logic             hist_bist_done;
  logic [7:0]       hist_bist_fail;
  logic [31:0]      hist_bist_signature;

  // The five done flags are joined in a register, so the TAP's synchronizer sees one
  // glitch-free source.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      bist_done_all <= 1'b0;
    end else begin
      bist_done_all <= (&cam_bist_done) & hist_bist_done;
    end
  end

  assign bist_fail_all = {hist_bist_fail, cam_bist_fail};
  assign bist_signature_all = {hist_bist_signature, cam_bist_signature};

  bpu_tap u_tap (
    .tap_tck            (tap_tck),
    .tap_tms            (tap_tms),
    .tap_tdi            (tap_tdi),
    .tap_trst_n         (tap_trst_n),
    .tap_tdo            (tap_tdo),
    .rst_n              (rst_n),
    .test_mode_tck      (test_mode_tck),
    .bist_mode_tck      (bist_mode_tck),
    .bist_done_all      (bist_done_all),
    .bist_fail_all      (bist_fail_all),
    .bist_signature_all (bist_signature_all)
  );

  bpu_bist_sync u_bist_sync (
    .clk           (clk),
    .rst_core_n    (rst_core_n),
    .bist_mode_tck (bist_mode_tck),
    .bist_mode     (bist_mode),
    .bist_start    (bist_start)
  );

  // Segmentation-map path
  logic [3:0]   map_valid;
  logic         map_first;
  logic         map_last;
  logic [127:0] map_data;
  logic [3:0]   map_ready;
  logic [3:0]   map_loaded;
  logic [3:0]   map_unload;

  bpu_map_path u_map_path (
    .clk            (clk),
    .npu_clk_int    (npu_clk_int),
    .rst_core_n     (rst_core_n),
    .npu_rst_core_n (npu_rst_core_n),
    .rst_core_npu_n (rst_core_npu_n),
    .rst_npu_n      (rst_npu_n),
    .seg_tdata      (seg_tdata),
    .seg_tvalid     (seg_tvalid),
    .seg_tready     (seg_tready),
    .seg_tlast      (seg_tlast),
    .seg_tdest      (seg_tdest),
    .map_valid      (map_valid),
    .map_first      (map_first),
    .map_last       (map_last),
    .map_data       (map_data),
    .map_ready      (map_ready),
    .map_loaded     (map_loaded),
    .map_unload     (map_unload)
  );

  // Map stage
  // The map queue stands east of the keep-out, up to 400 um from a partition's map pins,
  // so each partition takes its beats and unload pulses through a register of its own,
  // which the placer sets on the way. The stage adds one beat to the credit round trip:
  // four beats can then arrive after a partition's map_ready falls, which its ten-entry
  // beat queue holds.
  logic [3:0]         cam_map_valid;
  logic [3:0]         cam_map_first;
  logic [3:0]         cam_map_last;
  logic [3:0][127:0]  cam_map_data;
  logic [3:0]         cam_map_unload;

  for (genvar k = 0; k < 4; k++) begin : g_map_stage
    always_ff @(posedge clk) begin
      if (!rst_cam_n[k]) begin
        cam_map_valid[k] <= 1'b0;
        cam_map_unload[k] <= 1'b0;
      end else begin
        cam_map_valid[k] <= map_valid[k];
        cam_map_unload[k] <= map_unload[k];
      end
    end

    always_ff @(posedge clk) begin
      cam_map_first[k] <= map_first;
      cam_map_last[k] <= map_last;
      cam_map_data[k] <= map_data;
    end
  end

  // Port gating in reset
  // The synchronized reset reaches the port registers three cycles after rst_n
  // falls, and no transfer may happen while rst_n is asserted, so we gate
  // pt_tready and hist_tvalid with rst_n itself.
  logic ingress_ready;
  logic readout_valid;

  assign pt_tready = ingress_ready & rst_n;
  assign hist_tvalid = readout_valid & rst_n;

  // Ingress and broadcast
  logic        ingress_enable;
  logic        ingress_valid;
  logic [63:0] ingress_data;
  logic        ingress_pop;
  logic [3:0]  pb_ready;
  logic        pb_valid;
  logic [63:0] pb_data;

  bpu_ingress u_ingress (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .enable    (ingress_enable),
    .pt_tdata  (pt_tdata),
    .pt_tvalid (pt_tvalid & rst_n),
    .pt_tready (ingress_ready),
    .out_valid (ingress_valid),
    .out_data  (ingress_data),
    .out_pop   (ingress_pop)
  );

  bpu_broadcast u_broadcast (
    .clk      (clk),
    .rst_n    (rst_core_n),
    .in_valid (ingress_valid),
    .in_data  (ingress_data),
    .in_pop   (ingress_pop),
    .pb_ready (pb_ready),
    .pb_valid (pb_valid),
    .pb_data  (pb_data)
  );

  // Camera partitions
  logic [3:0]       res_valid;
  logic [3:0]       res_marker;
  logic [3:0][2:0]  res_class;
  logic [3:0][11:0] res_cell;
  logic [3:0]       res_ready;
  logic [3:0][5:0]  cam_scan_out;

  arran_cam u_cam0 (
    .clk            (clk),
    .rst_n          (rst_cam_n[0]),
    .cam_id         (2'd0),
    .pb_valid       (pb_valid),
    .pb_data        (pb_data),
    .pb_ready       (pb_ready[0]),
    .res_valid      (res_valid[0]),
    .res_marker     (res_marker[0]),
    .res_class      (res_class[0]),
    .res_cell       (res_cell[0]),
    .res_ready      (res_ready[0]),
    .map_valid      (cam_map_valid[0]),
    .map_first      (cam_map_first[0]),
    .map_last       (cam_map_last[0]),
    .map_data       (cam_map_data[0]),
    .map_ready      (map_ready[0]),
    .map_loaded     (map_loaded[0]),
    .map_unload     (cam_map_unload[0]),
    .bist_start     (bist_start),
    .bist_done      (cam_bist_done[0]),
    .bist_fail      (cam_bist_fail[0]),
    .bist_signature (cam_bist_signature[0]),
    .test_mode      (test_mode),
    .bist_mode      (bist_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:0]),
    .scan_out       (cam_scan_out[0])
  );

  arran_cam u_cam1 (
    .clk            (clk),
    .rst_n          (rst_cam_n[1]),
    .cam_id         (2'd1),
    .pb_valid       (pb_valid),
    .pb_data        (pb_data),
    .pb_ready       (pb_ready[1]),
    .res_valid      (res_valid[1]),
    .res_marker     (res_marker[1]),
    .res_class      (res_class[1]),
    .res_cell       (res_cell[1]),
    .res_ready      (res_ready[1]),
    .map_valid      (cam_map_valid[1]),
    .map_first      (cam_map_first[1]),
    .map_last       (cam_map_last[1]),
    .map_data       (cam_map_data[1]),
    .map_ready      (map_ready[1]),
    .map_loaded     (map_loaded[1]),
    .map_unload     (cam_map_unload[1]),
    .bist_start     (bist_start),
    .bist_done      (cam_bist_done[1]),
    .bist_fail      (cam_bist_fail[1]),
    .bist_signature (cam_bist_signature[1]),
    .test_mode      (test_mode),
    .bist_mode      (bist_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:6]),
    .scan_out       (cam_scan_out[1])
  );

  arran_cam u_cam2 (
    .clk            (clk),
    .rst_n          (rst_cam_n[2]),
    .cam_id         (2'd2),
    .pb_valid       (pb_valid),
    .pb_data        (pb_data),
    .pb_ready       (pb_ready[2]),
    .res_valid      (res_valid[2]),
    .res_marker     (res_marker[2]),
    .res_class      (res_class[2]),
    .res_cell       (res_cell[2]),
    .res_ready      (res_ready[2]),
    .map_valid      (cam_map_valid[2]),
    .map_first      (cam_map_first[2]),
    .map_last       (cam_map_last[2]),
    .map_data       (cam_map_data[2]),
    .map_ready      (map_ready[2]),
    .map_loaded     (map_loaded[2]),
    .map_unload     (cam_map_unload[2]),
    .bist_start     (bist_start),
    .bist_done      (cam_bist_done[2]),
    .bist_fail      (cam_bist_fail[2]),
    .bist_signature (cam_bist_signature[2]),
    .test_mode      (test_mode),
    .bist_mode      (bist_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[17:12]),
    .scan_out       (cam_scan_out[2])
  );

  arran_cam u_cam3 (
    .clk            (clk),
    .rst_n          (rst_cam_n[3]),
    .cam_id         (2'd3),
    .pb_valid       (pb_valid),
    .pb_data        (pb_data),
    .pb_ready       (pb_ready[3]),
    .res_valid      (res_valid[3]),
    .res_marker     (res_marker[3]),
    .res_class      (res_class[3]),
    .res_cell       (res_cell[3]),
    .res_ready      (res_ready[3]),
    .map_valid      (cam_map_valid[3]),
    .map_first      (cam_map_first[3]),
    .map_last       (cam_map_last[3]),
    .map_data       (cam_map_data[3]),
    .map_ready      (map_ready[3]),
    .map_loaded     (map_loaded[3]),
    .map_unload     (cam_map_unload[3]),
    .bist_start     (bist_start),
    .bist_done      (cam_bist_done[3]),
    .bist_fail      (cam_bist_fail[3]),
    .bist_signature (cam_bist_signature[3]),
    .test_mode      (test_mode),
    .bist_mode      (bist_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:18]),
    .scan_out       (cam_scan_out[3])
  );

  assign scan_out = {8'd0, cam_scan_out} & {32{test_mode}};

  // Result queues
  logic [3:0]       head_valid;
  logic [3:0]       head_marker;
  logic [3:0][2:0]  head_class;
  logic [3:0][11:0] head_cell;
  logic [3:0]       head_pop;

  for (genvar k = 0; k < 4; k++) begin : g_result
    bpu_result_queue u_result_queue (
      .clk         (clk),
      .rst_n       (rst_core_n),
      .res_valid   (res_valid[k]),
      .res_marker  (res_marker[k]),
      .res_class   (res_class[k]),
      .res_cell    (res_cell[k]),
      .res_ready   (res_ready[k]),
      .head_valid  (head_valid[k]),
      .head_marker (head_marker[k]),
      .head_class  (head_class[k]),
      .head_cell   (head_cell[k]),
      .head_pop    (head_pop[k])
    );
  end

  // Crossbar
  logic                                 marker_pop;
  logic                                 markers_aligned;
  logic                                 marker_readout;
  logic                                 marker_clear;
  logic [HIST_BANKS-1:0]                bank_room;
  logic [HIST_BANKS-1:0]                update_valid;
  logic [HIST_BANKS-1:0][ADDR_BITS-1:0] update_addr;
  logic [HIST_BANKS-1:0][3:0]           update_members;
  logic [3:0][15:0]                     update_lanes;

  bpu_crossbar #(
    .HIST_BANKS (HIST_BANKS)
  ) u_crossbar (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .head_valid      (head_valid),
    .head_marker     (head_marker),
    .head_class      (head_class),
    .head_cell       (head_cell),
    .head_pop        (head_pop),
    .marker_pop      (marker_pop),
    .markers_aligned (markers_aligned),
    .marker_readout  (marker_readout),
    .marker_clear    (marker_clear),
    .bank_room       (bank_room),
    .update_valid    (update_valid),
    .update_addr     (update_addr),
    .update_members  (update_members),
    .update_lanes    (update_lanes)
  );

  // Histogram banks
  // With four banks each bank takes twice the updates, so its queue is one
  // entry deeper.
  localparam int BANK_QUEUE_DEPTH = (HIST_BANKS == 8) ? 3 : 4;

  logic [HIST_BANKS-1:0]                bank_idle;
  logic [HIST_BANKS-1:0]                bank_ce;
  logic [HIST_BANKS-1:0]                bank_we;
  logic [HIST_BANKS-1:0][ADDR_BITS-1:0] bank_addr;
  logic [HIST_BANKS-1:0][127:0]         bank_wdata;
  logic [HIST_BANKS-1:0][127:0]         bank_rdata;

  for (genvar b = 0; b < HIST_BANKS; b++) begin : g_bank
    bpu_hist_bank #(
      .ADDR_BITS   (ADDR_BITS),
      .QUEUE_DEPTH (BANK_QUEUE_DEPTH)
    ) u_bank (
      .clk            (clk),
      .rst_n          (rst_core_n),
      .update_valid   (update_valid[b]),
      .update_addr    (update_addr[b]),
      .update_members (update_members[b]),
      .update_lanes   (update_lanes),
      .room           (bank_room[b]),
      .idle           (bank_idle[b]),
      .mem_ce         (bank_ce[b]),
      .mem_we         (bank_we[b]),
      .mem_addr       (bank_addr[b]),
      .mem_wdata      (bank_wdata[b]),
      .mem_rdata      (bank_rdata[b])
    );
  end

  // Clear, markers and readout
  logic       readout_start;
  logic       readout_busy;
  logic       clear_active;
  logic [7:0] clear_addr;
  logic       read_valid;
  logic [2:0] read_macro;
  logic [7:0] read_addr;

  bpu_hist_control u_hist_control (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .markers_aligned (markers_aligned),
    .marker_readout  (marker_readout),
    .marker_clear    (marker_clear),
    .datapath_idle   (&bank_idle),
    .readout_busy    (readout_busy),
    .readout_start   (readout_start),
    .clear_active    (clear_active),
    .clear_addr      (clear_addr),
    .marker_pop      (marker_pop),
    .ingress_enable  (ingress_enable)
  );

  logic [7:0][127:0] macro_rdata;

  bpu_hist_readout #(
    .HIST_BANKS (HIST_BANKS)
  ) u_hist_readout (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .start       (readout_start),
    .busy        (readout_busy),
    .read_valid  (read_valid),
    .read_macro  (read_macro),
    .read_addr   (read_addr),
    .macro_rdata (macro_rdata),
    .hist_tdata  (hist_tdata),
    .hist_tvalid (readout_valid),
    .hist_tlast  (hist_tlast),
    .hist_tready (hist_tready & rst_n)
  );

  // Histogram macros and their BIST
  logic         sram_bist_ce;
  logic         sram_bist_we;
  logic [7:0]   sram_bist_addr;
  logic [127:0] sram_bist_wdata;

  bpu_hist_memory #(
    .HIST_BANKS (HIST_BANKS)
  ) u_hist_memory (
    .clk          (clk),
    .bist_mode    (bist_mode),
    .bank_ce      (bank_ce),
    .bank_we      (bank_we),
    .bank_addr    (bank_addr),
    .bank_wdata   (bank_wdata),
    .bank_rdata   (bank_rdata),
    .clear_active (clear_active),
    .clear_addr   (clear_addr),
    .read_valid   (read_valid),
    .read_macro   (read_macro),
    .read_addr    (read_addr),
    .bist_ce      (sram_bist_ce),
    .bist_we      (sram_bist_we),
    .bist_addr    (sram_bist_addr),
    .bist_wdata   (sram_bist_wdata),
    .macro_rdata  (macro_rdata)
  );

  // The histogram has no register files, so the controller's register-file
  // port is left open and its read data tied off.
  /* verilator lint_off PINCONNECTEMPTY */
  arran_mbist #(
    .N_SRAM (8),
    .N_RF   (0)
  ) u_hist_mbist (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .bist_mode      (bist_mode),
    .bist_start     (bist_start),
    .sram_ce        (sram_bist_ce),
    .sram_we        (sram_bist_we),
    .sram_addr      (sram_bist_addr),
    .sram_wdata     (sram_bist_wdata),
    .rf_ren         (),
    .rf_raddr       (),
    .rf_wen         (),
    .rf_waddr       (),
    .rf_wdata       (),
    .rf_wmask       (),
    .sram_rdata     (macro_rdata),
    .rf_rdata       (1'b0),
    .bist_done      (hist_bist_done),
    .bist_fail      (hist_bist_fail),
    .bist_signature (hist_bist_signature)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
