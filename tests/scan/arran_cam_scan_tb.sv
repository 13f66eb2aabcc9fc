// Scan shift through the camera partition's six chains
`timescale 1ns / 1ps

module arran_cam_scan_tb;

  import scan_chain_pkg::*;

  logic       clk;
  logic [5:0] scan_in;
  logic [5:0] scan_out;

  arran_cam dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .cam_id     (2'd0),
    .pb_valid   (1'b0),
    .pb_data    (64'd0),
    .pb_ready   (),
    .res_valid  (),
    .res_marker (),
    .res_class  (),
    .res_cell   (),
    .res_ready  (1'b0),
    .map_valid  (1'b0),
    .map_first  (1'b0),
    .map_last   (1'b0),
    .map_data   (128'd0),
    .map_ready  (),
    .map_loaded (),
    .map_unload (1'b0),
    .bist_start (1'b0),
    .bist_done  (),
    .bist_fail  (),
    .bist_signature (),
    .test_mode  (1'b1),
    .bist_mode  (1'b0),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  scan_flush #(.PORTS(6)) flush (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial begin
    chain_t      chains[$];
    string       scan_file;
    int unsigned seed;
    bit          passed;

    if (!$value$plusargs("scan_file=%s", scan_file)) begin
      $fatal(1, "SCAN: no +scan_file");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    read_chains(scan_file, "arran_cam", 6, 0, chains);

    flush.run(chains, seed, passed);
    if (!passed) begin
      $fatal(1, "SCAN SHIFT FAIL arran_cam");
    end
    $display("SCAN SHIFT PASS arran_cam");
    $finish;
  end

endmodule
