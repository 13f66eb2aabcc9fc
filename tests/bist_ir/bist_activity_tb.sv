// Memory BIST through the TAP on the final netlists, dumping the activity of one window
`timescale 1ns / 1ps

package bist_window_pkg;

  bit open = 1'b0;
  int cycles = 0;
  int macros = 0;
  int failures = 0;
  event closed;

  // Every macro must be read and written in the window, with an access in each cycle.
  function automatic void record(string path, int seen, int reads, int writes, int idle);
    bit good;
    good = seen == cycles && reads > 0 && writes > 0 && idle == 0;
    macros++;
    if (!good) begin
      failures++;
    end
    $display("BIST MACRO %s %s reads %0d writes %0d idle %0d of %0d cycles", good ? "active" : "QUIET",
             path, reads, writes, idle, seen);
  endfunction

endpackage

// Access counters, bound into every macro
module bist_sram_monitor (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  int seen = 0;
  int reads = 0;
  int writes = 0;
  int idle = 0;

  always @(posedge clk) begin
    if (bist_window_pkg::open) begin
      seen++;
      if (ce_in === 1'b1 && we_in === 1'b0) begin
        reads++;
      end else if (ce_in === 1'b1 && we_in === 1'b1) begin
        writes++;
      end else begin
        idle++;
      end
    end
  end

  always @(bist_window_pkg::closed) begin
    bist_window_pkg::record($sformatf("%m"), seen, reads, writes, idle);
  end

endmodule

module bist_rf_monitor (
  input logic wclk,
  input logic ren_in,
  input logic wen_in
);

  int seen = 0;
  int reads = 0;
  int writes = 0;
  int idle = 0;

  always @(posedge wclk) begin
    if (bist_window_pkg::open) begin
      seen++;
      if (ren_in === 1'b1) begin
        reads++;
      end
      if (wen_in === 1'b1) begin
        writes++;
      end
      if (ren_in !== 1'b1 && wen_in !== 1'b1) begin
        idle++;
      end
    end
  end

  always @(bist_window_pkg::closed) begin
    bist_window_pkg::record($sformatf("%m"), seen, reads, writes, idle);
  end

endmodule

bind fakeram_256x128 bist_sram_monitor bist_monitor (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind fakeregfile_128x64 bist_rf_monitor bist_monitor (.wclk(wclk), .ren_in(ren_in), .wen_in(wen_in));

module bist_activity_tb;

  localparam real CLK_HIGH = 0.471;
  localparam real CLK_LOW = 0.472;
  localparam real NPU_HALF = 0.625;
  localparam real TCK_HALF = 10.0;
  localparam int MACROS = 56;
  localparam logic [3:0] IR_BIST_RUN = 4'b0011;

  logic         clk = 1'b0;
  logic         npu_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         npu_rst_n = 1'b1;
  logic         tap_tck = 1'b0;
  logic         tap_tms = 1'b1;
  logic         tap_tdi = 1'b0;
  logic         tap_trst_n = 1'b1;
  logic         window_end = 1'b0;
  longint       clk_cycles = 0;

  arran_bpu dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .npu_clk     (npu_clk),
    .npu_rst_n   (npu_rst_n),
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
    .scan_en     (1'b0),
    .scan_in     (32'd0),
    .scan_out    ()
  );

  // Clocks
  always begin
    #(CLK_LOW) clk = 1'b1;
    clk_cycles++;
    #(CLK_HIGH) clk = 1'b0;
  end

  always #(NPU_HALF) npu_clk = ~npu_clk;

  // TMS and TDI change on the falling edge of TCK, which runs throughout.
  always #(TCK_HALF) tap_tck = ~tap_tck;

  task automatic tck_cycle(logic tms, logic tdi = 1'b0);
    @(negedge tap_tck);
    tap_tms = tms;
    tap_tdi = tdi;
  endtask

  // Test-Logic-Reset, Run-Test/Idle, then the instruction through Shift-IR and Update-IR.
  // The task returns half a TCK cycle after the rising edge that enters Update-IR.
  task automatic load_instruction(logic [3:0] code);
    repeat (5) tck_cycle(1'b1);
    tck_cycle(1'b0);
    tck_cycle(1'b1);
    tck_cycle(1'b1);
    tck_cycle(1'b0);
    tck_cycle(1'b0);
    for (int index = 0; index < 4; index++) begin
      tck_cycle(index == 3, code[index]);
    end
    tck_cycle(1'b1);
    @(posedge tap_tck);
    tck_cycle(1'b0);
  endtask

  initial begin
    string  vcd_file;
    int     window_start;
    int     window_cycles;
    longint update_cycle;
    realtime opened;

    if (!$value$plusargs("vcd=%s", vcd_file)) begin
      $fatal(1, "BIST ACTIVITY: no +vcd");
    end
    // Window
    // BIST starts 19 clk cycles after load_instruction returns and writes every word in its
    // first element, 256 cycles. The register files join the second element, up(r0, w1),
    // for its first 256 cycles (addresses 0 to 127), so every macro is read and written in
    // turn from cycle 275 to 530. The window keeps clear of both ends.
    if (!$value$plusargs("window_start=%d", window_start)) begin
      window_start = 285;
    end
    if (!$value$plusargs("window_cycles=%d", window_cycles)) begin
      window_cycles = 230;
    end

    // Resets fall after time zero, so that asynchronous clears act on their edge.
    #0.5;
    rst_n = 1'b0;
    npu_rst_n = 1'b0;
    tap_trst_n = 1'b0;
    #20.0;
    rst_n = 1'b1;
    npu_rst_n = 1'b1;
    #20.0;
    tap_trst_n = 1'b1;
    repeat (400) @(posedge clk);

    load_instruction(IR_BIST_RUN);
    update_cycle = clk_cycles;
    $display("BIST ACTIVITY: BIST_RUN updated at %0t, clk cycle %0d", $realtime, update_cycle);

    // Window between falling clk edges, so that it holds exactly window_cycles rising edges
    wait (clk_cycles == update_cycle + window_start);
    @(negedge clk);
    // Three levels hold the nets of the top and of the partitions and the pins of every
    // cell, which the power analysis matches by instance and pin name.
    $dumpfile(vcd_file);
    $dumpvars(0, window_end);
    $dumpvars(3, dut);
    bist_window_pkg::cycles = window_cycles;
    bist_window_pkg::open = 1'b1;
    opened = $realtime;
    repeat (window_cycles) @(negedge clk);
    bist_window_pkg::open = 1'b0;
    window_end = 1'b1;
    -> bist_window_pkg::closed;
    #0;
    $dumpflush;
    $display("BIST ACTIVITY: window %0t to %0t, clk cycles %0d to %0d after BIST_RUN", opened, $realtime,
             window_start, window_start + window_cycles);
    if (bist_window_pkg::macros != MACROS || bist_window_pkg::failures != 0) begin
      $fatal(1, "BIST ACTIVITY FAIL: %0d of %0d macros seen, %0d not active through the window",
             bist_window_pkg::macros, MACROS, bist_window_pkg::failures);
    end
    $display("BIST ACTIVITY PASS: %0d macros read and written in every cycle of the window", MACROS);
    $finish;
  end

endmodule
