// Gate-level BIST run length, in clk cycles from the Update of BIST_RUN to each controller's done
`timescale 1ns / 1ps

// Flop references into the netlists, the TAP codes and the expected signature
`include "bist_cycles_signals.svh"

module bist_cycles_probe;

  localparam real CLK_HIGH = 0.471;
  localparam real CLK_LOW = 0.472;
  localparam real NPU_HALF = 0.625;
  localparam real TCK_HALF = 10.0;
  localparam int PARTITIONS = 4;
  localparam int TOP = PARTITIONS;
  localparam int CONTROLLERS = PARTITIONS + 1;

  logic         clk = 1'b0;
  logic         npu_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         npu_rst_n = 1'b1;
  logic         tap_tck = 1'b0;
  logic         tap_tms = 1'b1;
  logic         tap_tdi = 1'b0;
  logic         tap_trst_n = 1'b1;
  logic         tap_tdo;
  longint       clk_cycles = 0;
  realtime      clk_edge = 0.0;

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
    .tap_tdo     (tap_tdo),
    .scan_en     (1'b0),
    .scan_in     (32'd0),
    .scan_out    ()
  );

  // Clocks
  // The count goes up in the same step as the rising edge, before any flop takes it.
  always begin
    #(CLK_LOW) clk = 1'b1;
    clk_cycles++;
    clk_edge = $realtime;
    #(CLK_HIGH) clk = 1'b0;
  end

  always #(NPU_HALF) npu_clk = ~npu_clk;

  always #(TCK_HALF) tap_tck = ~tap_tck;

  // Edges of the controllers' flops
  bit       watching = 1'b0;
  longint   update_cycle = -1;
  realtime  update_time = -1.0;
  realtime  update_phase;
  longint   done_cycle [CONTROLLERS];
  realtime  done_time [CONTROLLERS];
  longint   start_cycle [CONTROLLERS];
  longint   done_all_cycle = -1;
  string    names [CONTROLLERS];

  initial begin
    foreach (done_cycle[index]) begin
      done_cycle[index] = -1;
      done_time[index] = -1.0;
      start_cycle[index] = -1;
    end
    names[0] = `BIST_PARTITION_NAME_0;
    names[1] = `BIST_PARTITION_NAME_1;
    names[2] = `BIST_PARTITION_NAME_2;
    names[3] = `BIST_PARTITION_NAME_3;
    names[TOP] = "top";
  end

  always @(posedge `BIST_UPDATE) begin
    if (watching && update_cycle < 0) begin
      update_cycle = clk_cycles;
      update_time = $realtime;
      update_phase = $realtime - clk_edge;
    end
  end

  always @(posedge `BIST_DONE_ALL) begin
    if (watching && done_all_cycle < 0) begin
      done_all_cycle = clk_cycles;
    end
  end

`define BIST_WATCH(index, done, running) \
  always @(posedge done) begin \
    if (watching && done_cycle[index] < 0) begin \
      done_cycle[index] = clk_cycles; \
      done_time[index] = $realtime; \
    end \
  end \
  always @(posedge running) begin \
    if (watching) begin \
      start_cycle[index] = clk_cycles; \
    end \
  end

  `BIST_WATCH(0, `BIST_PARTITION_DONE_0, `BIST_PARTITION_RUNNING_0)
  `BIST_WATCH(1, `BIST_PARTITION_DONE_1, `BIST_PARTITION_RUNNING_1)
  `BIST_WATCH(2, `BIST_PARTITION_DONE_2, `BIST_PARTITION_RUNNING_2)
  `BIST_WATCH(3, `BIST_PARTITION_DONE_3, `BIST_PARTITION_RUNNING_3)
  `BIST_WATCH(TOP, `BIST_TOP_DONE, `BIST_TOP_RUNNING)

  // TAP
  // TMS and TDI change on the falling edge of TCK, and TDO is taken on the rising edge.
  task automatic tck_cycle(logic tms, logic tdi, output logic tdo);
    @(negedge tap_tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    tdo = tap_tdo;
  endtask

  task automatic tap_reset();
    logic unused;
    repeat (5) tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle through Shift-IR and Update-IR back to Run-Test/Idle
  task automatic load_instruction(logic [`BIST_IR_LENGTH-1:0] code);
    logic unused;
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    for (int index = 0; index < `BIST_IR_LENGTH; index++) begin
      tck_cycle(index == `BIST_IR_LENGTH - 1, code[index], unused);
    end
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
  endtask

  task automatic read_data(int length, output logic [255:0] data);
    logic unused;
    data = 'x;
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    for (int index = 0; index < length; index++) begin
      tck_cycle(index == length - 1, 1'b0, data[index]);
    end
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
  endtask

  // Run
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("BIST CYCLES FAIL: %s", message);
  endfunction

  initial begin
    int          limit;
    int          timeout;
    longint      partition_cycles;
    longint      partition_controller;
    logic [255:0] status;
    logic [255:0] signature;
    string       bits;

    if (!$value$plusargs("limit=%d", limit)) begin
      limit = 20000;
    end
    if (!$value$plusargs("timeout=%d", timeout)) begin
      timeout = 40000;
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
    watching = 1'b1;

    tap_reset();
    load_instruction(`BIST_IR_BIST_RUN);
    @(negedge tap_tck);
    if (update_cycle < 0) begin
      fail("bist_mode_tck did not rise at the Update of BIST_RUN");
      $fatal(1, "BIST CYCLES FAIL");
    end
    $display("BIST CYCLES: BIST_RUN updated at %0.3f ns, %0.3f ns after clk edge %0d", update_time, update_phase,
             update_cycle);

    if (`BIST_PARTITION_DONE_0 !== 1'b0 || `BIST_PARTITION_DONE_1 !== 1'b0 || `BIST_PARTITION_DONE_2 !== 1'b0 ||
        `BIST_PARTITION_DONE_3 !== 1'b0 || `BIST_TOP_DONE !== 1'b0) begin
      fail("a done flag is not 0 at the update");
    end

    wait (done_cycle[0] >= 0 && done_cycle[1] >= 0 && done_cycle[2] >= 0 && done_cycle[3] >= 0 &&
          done_cycle[TOP] >= 0 && done_all_cycle >= 0 || clk_cycles - update_cycle > timeout);
    repeat (4) @(posedge clk);

    for (int index = 0; index < CONTROLLERS; index++) begin
      if (done_cycle[index] < 0) begin
        fail($sformatf("%s: done never rose within %0d clk cycles of the update", names[index], timeout));
      end else if (done_time[index] <= update_time) begin
        fail($sformatf("%s: done rose at %0.3f ns, before the update at %0.3f ns", names[index], done_time[index],
                       update_time));
      end else begin
        $display("BIST CYCLES %s: start %0d and done %0d clk cycles after the update, %0d from start to done",
                 names[index], start_cycle[index] - update_cycle, done_cycle[index] - update_cycle,
                 done_cycle[index] - start_cycle[index]);
        if (start_cycle[index] < update_cycle) begin
          fail($sformatf("%s: the controller did not start after the update", names[index]));
        end
        if (done_cycle[index] - update_cycle > limit) begin
          fail($sformatf("%s: done %0d clk cycles after the update, over the limit of %0d", names[index],
                         done_cycle[index] - update_cycle, limit));
        end
      end
    end

    // Results over the TAP
    load_instruction(`BIST_IR_BIST_STATUS);
    read_data(`BIST_STATUS_LENGTH, status);
    load_instruction(`BIST_IR_BIST_SIGNATURE);
    read_data(`BIST_SIGNATURE_LENGTH, signature);
    $display("BIST CYCLES: BIST_STATUS %h", status[`BIST_STATUS_LENGTH-1:0]);
    $display("BIST CYCLES: BIST_SIGNATURE %h", signature[`BIST_SIGNATURE_LENGTH-1:0]);
    if (status[0] !== 1'b1) begin
      fail($sformatf("BIST_STATUS done bit reads %b", status[0]));
    end
    if (status[`BIST_STATUS_LENGTH-1:1] !== '0) begin
      bits = "";
      for (int index = 1; index < `BIST_STATUS_LENGTH; index++) begin
        if (status[index] !== 1'b0) begin
          bits = {bits, $sformatf(" %0d", index)};
        end
      end
      fail($sformatf("fail flags set at BIST_STATUS bits%s", bits));
    end
    for (int field = 0; field < `BIST_SIGNATURE_LENGTH / 32; field++) begin
      if (signature[32*field+:32] !== `BIST_EXPECTED_SIGNATURE) begin
        fail($sformatf("BIST_SIGNATURE bits %0d:%0d read %h, expected %h", 32 * field + 31, 32 * field,
                       signature[32*field+:32], `BIST_EXPECTED_SIGNATURE));
      end
    end

    // Figures
    // The partition's figure is that of its last copy to finish.
    partition_cycles = -1;
    partition_controller = -1;
    for (int index = 0; index < PARTITIONS; index++) begin
      if (done_cycle[index] - update_cycle > partition_cycles) begin
        partition_cycles = done_cycle[index] - update_cycle;
        partition_controller = done_cycle[index] - start_cycle[index];
      end
    end
    if (failures == 0) begin
      $display("FIGURE bist_cycles_partition %0d", partition_cycles);
      $display("FIGURE bist_cycles_top %0d", done_cycle[TOP] - update_cycle);
      $display("FIGURE bist_controller_cycles_partition %0d", partition_controller);
      $display("FIGURE bist_controller_cycles_top %0d", done_cycle[TOP] - start_cycle[TOP]);
      $display("FIGURE bist_cycles_status %0d", done_all_cycle - update_cycle);
      $display("BIST CYCLES PASS: every controller done within %0d clk cycles of the update, no fail flag set",
               limit);
      $finish;
    end
    $fatal(1, "BIST CYCLES FAIL: %0d problems", failures);
  end

endmodule
