// Four-state reset check: from an unknown start, with tap_tck stopped and tap_trst_n
// high, rst_n and npu_rst_n at their minimum length must leave no control output and
// no mode signal unknown. +skip_core_reset leaves rst_n high, which must fail.
`timescale 1ns / 1ps

module reset_x_probe;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         npu_clk = 1'b0;
  logic         npu_rst_n = 1'b0;
  logic         pt_tready;
  logic [63:0]  hist_tdata;
  logic         hist_tvalid;
  logic         hist_tlast;
  logic         seg_tready;
  logic         tap_tdo;
  logic [31:0]  scan_out;

  arran_bpu dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .npu_clk     (npu_clk),
    .npu_rst_n   (npu_rst_n),
    .pt_tdata    (64'd0),
    .pt_tvalid   (1'b0),
    .pt_tready   (pt_tready),
    .hist_tdata  (hist_tdata),
    .hist_tvalid (hist_tvalid),
    .hist_tlast  (hist_tlast),
    .hist_tready (1'b0),
    .seg_tdata   (128'd0),
    .seg_tvalid  (1'b0),
    .seg_tlast   (1'b0),
    .seg_tdest   (2'd0),
    .seg_tready  (seg_tready),
    .tap_tck     (1'b0),
    .tap_tms     (1'b1),
    .tap_tdi     (1'b0),
    .tap_trst_n  (1'b1),
    .tap_tdo     (tap_tdo),
    .scan_en     (1'b0),
    .scan_in     (32'd0),
    .scan_out    (scan_out)
  );

  always #0.4715 clk = ~clk;
  always #0.625 npu_clk = ~npu_clk;

  // Controls that must be known
  logic [39:0] controls;

  assign controls = {pt_tready, hist_tvalid, hist_tlast, seg_tready, tap_tdo, scan_out,
                     dut.test_mode, dut.bist_mode, dut.test_mode_tck, dut.bist_mode_tck};

  initial begin
    int unknown_cycles;

    // Reset at its minimum length, 16 npu_clk cycles
    if ($test$plusargs("skip_core_reset")) begin
      rst_n = 1'b1;
    end
    repeat (16) @(posedge npu_clk);
    rst_n     = 1'b1;
    npu_rst_n = 1'b1;

    // Outputs are judged once the synchronizers and the hardware clear have run
    repeat (400) @(posedge clk);

    unknown_cycles = 0;
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(negedge clk);
      if ($isunknown(controls)) begin
        if (unknown_cycles == 0) begin
          $display("unknown control after reset: pt_tready=%b hist_tvalid=%b hist_tlast=%b seg_tready=%b tap_tdo=%b scan_out=%b modes=%b",
                   pt_tready, hist_tvalid, hist_tlast, seg_tready, tap_tdo, scan_out, controls[3:0]);
        end
        unknown_cycles++;
      end
    end

    if (unknown_cycles != 0) begin
      $display("RESET X FAIL: %0d of 200 cycles with an unknown control", unknown_cycles);
      $fatal(1);
    end

    if (pt_tready !== 1'b1) begin
      $display("RESET X FAIL: pt_tready is %b after the hardware clear", pt_tready);
      $fatal(1);
    end

    $display("RESET X PASS");
    $finish;
  end

endmodule
