// Latency probe: one pass-two point into an idle design, timed from its acceptance on
// pt_tdata to the first write of a histogram macro. The probe looks inside the design
// for the macro pins, which the sign-off testbench may not.
`timescale 1ns / 1ps

module latency_probe;

  int limit = 40;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         npu_clk = 1'b0;
  logic         npu_rst_n = 1'b0;
  logic [63:0]  pt_tdata = '0;
  logic         pt_tvalid = 1'b0;
  logic         pt_tready;
  logic [63:0]  hist_tdata;
  logic         hist_tvalid;
  logic         hist_tlast;
  logic [127:0] seg_tdata = '0;
  logic         seg_tvalid = 1'b0;
  logic         seg_tlast = 1'b0;
  logic         seg_tready;
  logic         tap_tdo;
  logic [31:0]  scan_out;

  arran_bpu dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .npu_clk     (npu_clk),
    .npu_rst_n   (npu_rst_n),
    .pt_tdata    (pt_tdata),
    .pt_tvalid   (pt_tvalid),
    .pt_tready   (pt_tready),
    .hist_tdata  (hist_tdata),
    .hist_tvalid (hist_tvalid),
    .hist_tlast  (hist_tlast),
    .hist_tready (1'b1),
    .seg_tdata   (seg_tdata),
    .seg_tvalid  (seg_tvalid),
    .seg_tlast   (seg_tlast),
    .seg_tdest   (2'd0),
    .seg_tready  (seg_tready),
    .tap_tck     (1'b0),
    .tap_tms     (1'b1),
    .tap_tdi     (1'b0),
    .tap_trst_n  (1'b0),
    .tap_tdo     (tap_tdo),
    .scan_en     (1'b0),
    .scan_in     (32'd0),
    .scan_out    (scan_out)
  );

  always #0.4715 clk = ~clk;
  always #0.625 npu_clk = ~npu_clk;

  // Histogram macro writes
  logic [7:0] macro_write;

  for (genvar m = 0; m < 8; m++) begin : g_probe
    assign macro_write[m] = dut.u_hist_memory.g_macro_sram[m].u_sram.u_macro.ce_in
                          & dut.u_hist_memory.g_macro_sram[m].u_sram.u_macro.we_in;
  end

  // Packets
  function automatic logic [63:0] matrix(int row, int col, int value);
    logic [63:0] packet;
    packet        = '0;
    packet[63:60] = 4'd1;
    packet[37:36] = 2'(row);
    packet[33:32] = 2'(col);
    packet[17:0]  = 18'(value);
    return packet;
  endfunction

  task automatic send(logic [63:0] packet);
    pt_tdata  <= packet;
    pt_tvalid <= 1'b1;
    @(posedge clk);
    while (!pt_tready) begin
      @(posedge clk);
    end
    pt_tvalid <= 1'b0;
  endtask

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    int accepted;
    int written;

    void'($value$plusargs("limit=%d", limit));

    repeat (40) @(posedge npu_clk);
    rst_n     = 1'b1;
    npu_rst_n = 1'b1;

    // Camera 0 looks along x: u = 64 + 32 y / x, v = 32 + 32 z / x
    send(matrix(0, 0, 65536));
    send(matrix(0, 1, 32768));
    send(matrix(1, 0, 32768));
    send(matrix(1, 2, 32768));
    send(matrix(2, 0, 1024));

    // A map of zeros for camera 0
    @(posedge npu_clk);
    for (int beat = 0; beat < 2048; beat++) begin
      seg_tvalid <= 1'b1;
      seg_tlast  <= (beat == 2047);
      @(posedge npu_clk);
      while (!seg_tready) begin
        @(posedge npu_clk);
      end
    end
    seg_tvalid <= 1'b0;
    seg_tlast  <= 1'b0;

    send({4'd4, 59'd0, 1'b1});
    repeat (3000) @(posedge clk);

    // One point at (10 m, 0, 0), cell 10
    pt_tdata  <= {4'd0, 12'd0, 16'd0, 16'd0, 16'd2560};
    pt_tvalid <= 1'b1;
    @(posedge clk);
    while (!pt_tready) begin
      @(posedge clk);
    end
    accepted = cycle;
    pt_tvalid <= 1'b0;

    written = -1;
    for (int wait_cycles = 0; wait_cycles < 200; wait_cycles++) begin
      @(posedge clk);
      if (written < 0 && macro_write != 8'd0) begin
        written = cycle;
      end
    end

    if (written < 0) begin
      $display("LATENCY FAIL: no histogram write within 200 cycles");
      $fatal(1);
    end

    $display("latency_cycles %0d", written - accepted);

    if (written - accepted > limit) begin
      $display("LATENCY FAIL: %0d cycles, limit %0d", written - accepted, limit);
      $fatal(1);
    end

    $display("LATENCY PASS");
    $finish;
  end

endmodule
