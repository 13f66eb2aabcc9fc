{
  "top": "arran_cam",
  "files": [
    "rtl/common/arran_misr.sv",
    "rtl/common/arran_mbist.sv",
    "rtl/common/arran_sram_256x128.sv",
    "rtl/common/arran_rf_128x64.sv",
    "rtl/cam/cam_delay.sv",
    "rtl/cam/cam_ingress.sv",
    "rtl/cam/cam_issue.sv",
    "rtl/cam/cam_config.sv",
    "rtl/cam/cam_project.sv",
    "rtl/cam/cam_grid.sv",
    "rtl/cam/cam_recip.sv",
    "rtl/cam/cam_pixel.sv",
    "rtl/cam/cam_zbuffer.sv",
    "rtl/cam/cam_map_fifo.sv",
    "rtl/cam/cam_map_writer.sv",
    "rtl/cam/cam_gather.sv",
    "rtl/cam/cam_bilinear.sv",
    "rtl/cam/cam_argmax.sv",
    "rtl/cam/cam_backend.sv",
    "rtl/cam/cam_result.sv",
    "rtl/cam/arran_cam.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "arran_tb",
    "files": [
      "rtl/common/arran_buf.sv",
      "rtl/common/arran_clock_mux.sv",
      "rtl/common/arran_sync2.sv",
      "rtl/common/arran_reset_sync.sv",
      "rtl/top/bpu_reset_ctrl.sv",
      "rtl/top/bpu_tap.sv",
      "rtl/top/bpu_bist_sync.sv",
      "rtl/top/bpu_ingress.sv",
      "rtl/top/bpu_broadcast.sv",
      "rtl/top/bpu_result_queue.sv",
      "rtl/top/bpu_crossbar.sv",
      "rtl/top/bpu_hist_bank.sv",
      "rtl/top/bpu_hist_memory.sv",
      "rtl/top/bpu_hist_control.sv",
      "rtl/top/bpu_hist_readout.sv",
      "rtl/top/bpu_map_npu.sv",
      "rtl/top/bpu_map_fifo.sv",
      "rtl/top/bpu_map_dist.sv",
      "rtl/top/bpu_map_path.sv",
      "rtl/top/arran_bpu.sv",
      "model/arran_model_pkg.sv",
      "tb/arran_tb_pkg.sv",
      "tb/arran_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_cam0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=bist +seed=1",
      "+test=bist_fault +seed=1 +fakeram_stuck_bit=127:96,1,u_sram.u_macro,95:64,0,g_macro[1].u_sram.u_macro,95:64,0,g_macro_sram[1].u_sram.u_macro +fakeregfile_stuck_bit=31:0,0,u_rf.u_macro,63:32,1,g_macro[1].u_rf.u_macro",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=resets +seed=3",
      "+test=mapsets +seed=1",
      "+test=review_points +seed=1",
      "+test=review_maps +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/arran_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/arran_cam.tcl",
    "sdc": [
      "constraints/arran_cam/flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
