// Scan shift through every chain of the top: its own eight and the six of each partition
`timescale 1ns / 1ps

module arran_bpu_scan_tb;

  import scan_chain_pkg::*;

  localparam logic [3:0] SCAN_MODE = 4'b0010;

  logic        clk;
  logic [31:0] scan_in;
  logic [31:0] scan_out;
  logic        tap_tck = 1'b0;
  logic        tap_tms = 1'b1;
  logic        tap_tdi = 1'b0;
  logic        tap_trst_n = 1'b1;

  // npu_clk stays low, so a chain through the NPU-side flops passes only once test_mode
  // has moved them to clk.
  arran_bpu dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .npu_clk     (1'b0),
    .npu_rst_n   (1'b1),
    .pt_tdata    (64'd0),
    .pt_tvalid   (1'b0),
    .pt_tready   (),
    .hist_tdata  (),
    .hist_tvalid (),
    .hist_tlast  (),
    .hist_tready (1'b0),
    .seg_tdata   (128'd0),
    .seg_tvalid  (1'b0),
    .seg_tlast   (1'b0),
    .seg_tdest   (2'd0),
    .seg_tready  (),
    .tap_tck     (tap_tck),
    .tap_tms     (tap_tms),
    .tap_tdi     (tap_tdi),
    .tap_trst_n  (tap_trst_n),
    .tap_tdo     (),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_flush #(.PORTS(32)) flush (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // One TCK cycle of 20 ns, with TMS and TDI set ahead of the rising edge
  task automatic tck_cycle(logic tms, logic tdi);
    tap_tms = tms;
    tap_tdi = tdi;
    #10 tap_tck = 1'b1;
    #10 tap_tck = 1'b0;
  endtask

  // SCAN_MODE through Test-Logic-Reset, Shift-IR and Update-IR, then Run-Test/Idle
  task automatic load_scan_mode();
    #1 tap_trst_n = 1'b0;
    #10 tap_trst_n = 1'b1;
    repeat (5) tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);
    tck_cycle(1'b0, 1'b0);
    for (int i = 0; i < 4; i++) begin
      tck_cycle(i == 3, SCAN_MODE[i]);
    end
    tck_cycle(1'b1, 1'b0);
    repeat (2) tck_cycle(1'b0, 1'b0);
  endtask

  initial begin
    chain_t      chains[$];
    string       top_file;
    string       partition_file;
    int unsigned seed;
    bit          passed;

    if (!$value$plusargs("scan_file=%s", top_file)) begin
      $fatal(1, "SCAN: no +scan_file");
    end
    if (!$value$plusargs("partition_scan_file=%s", partition_file)) begin
      $fatal(1, "SCAN: no +partition_scan_file");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    read_chains(top_file, "arran_bpu", 8, 0, chains);
    for (int copy = 0; copy < 4; copy++) begin
      read_chains(partition_file, "arran_cam", 6, 6 * copy, chains);
    end
    foreach (chains[c]) begin
      if (chains[c].level == "arran_cam") begin
        chains[c].level = $sformatf("u_cam%0d", chains[c].port / 6);
      end
    end

    // Both clocks are stopped while test_mode changes.
    load_scan_mode();

    flush.run(chains, seed, passed);
    if (!passed) begin
      $fatal(1, "SCAN SHIFT FAIL arran_bpu");
    end
    $display("SCAN SHIFT PASS arran_bpu");
    $finish;
  end

endmodule
