// Map unload during a write: map_unload on u_cam0 at beat 1,000 of a map must drop the rest
// of that map, and only the next whole map loads. The probe forces the partition input and
// reads the map macros directly. +skip_unload leaves the force out, which must fail.
`timescale 1ns / 1ps

module map_unload_probe;

  localparam int MAP_BEATS = 2048;
  localparam int UNLOAD_BEAT = 1000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         npu_clk = 1'b0;
  logic         npu_rst_n = 1'b0;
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
    .pt_tdata    (64'd0),
    .pt_tvalid   (1'b0),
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

  // Pixel (row, column) of map 0 (abandoned) or map 1 (whole)
  function automatic logic [31:0] pixel(int map, int row, int column);
    return {map == 0 ? 16'hA0A0 : 16'hB1B1, 2'(0), 6'(row), 8'(column)};
  endfunction

  function automatic logic [127:0] beat_data(int map, int beat);
    logic [127:0] data;
    for (int lane = 0; lane < 4; lane++) begin
      data[32*lane +: 32] = pixel(map, beat / 32, 4 * (beat % 32) + lane);
    end
    return data;
  endfunction

  // NPU side
  task automatic send_map(int map);
    for (int beat = 0; beat < MAP_BEATS; beat++) begin
      seg_tdata  <= beat_data(map, beat);
      seg_tvalid <= 1'b1;
      seg_tlast  <= (beat == MAP_BEATS - 1);
      @(posedge npu_clk);
      while (!seg_tready) begin
        @(posedge npu_clk);
      end
    end
    seg_tvalid <= 1'b0;
    seg_tlast  <= 1'b0;
  endtask

  // Partition side: beats, the unload force and the loaded flag
  int cycle = 0;
  int maps_seen = 0;
  int partition_beat = 0;
  int last_beat_cycle[2] = '{-1, -1};
  int loaded_rises = 0;
  int loaded_cycle = -1;
  bit loaded_before = 1'b0;
  bit unload_done = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && dut.u_cam0.map_valid) begin
      if (dut.u_cam0.map_first) begin
        partition_beat = 0;
      end
      if (partition_beat == UNLOAD_BEAT && maps_seen == 0 && !unload_done) begin
        unload_done = 1'b1;
        if (!$test$plusargs("skip_unload")) begin
          $display("map_unload forced in the cycle after beat %0d of the first map reached u_cam0",
                   partition_beat);
          pulse_unload();
        end
      end
      if (dut.u_cam0.map_last) begin
        last_beat_cycle[maps_seen] = cycle;
        maps_seen++;
      end
      partition_beat++;
    end
    if (rst_n && dut.u_cam0.map_loaded === 1'b1 && !loaded_before) begin
      loaded_rises++;
      loaded_cycle = cycle;
    end
    loaded_before = rst_n && dut.u_cam0.map_loaded === 1'b1;
  end

  // One clk cycle, from falling edge to falling edge
  task automatic pulse_unload();
    fork
      begin
        @(negedge clk);
        force dut.u_cam0.map_unload = 1'b1;
        @(negedge clk);
        release dut.u_cam0.map_unload;
      end
    join_none
  endtask

  // Word of the map macros that holds a pixel: rows by parity and half, columns by parity,
  // eight pixels of one parity pair in a word
  function automatic logic [31:0] stored_pixel(int row, int column);
    logic [127:0] word;
    int address;
    address = ((row >> 1) % 16) * 16 + column / 8;
    case ((row % 2) * 4 + (column % 2) * 2 + row / 32)
      0: word = dut.u_cam0.u_backend.u_gather.g_macro[0].u_sram.u_macro.mem[address];
      1: word = dut.u_cam0.u_backend.u_gather.g_macro[1].u_sram.u_macro.mem[address];
      2: word = dut.u_cam0.u_backend.u_gather.g_macro[2].u_sram.u_macro.mem[address];
      3: word = dut.u_cam0.u_backend.u_gather.g_macro[3].u_sram.u_macro.mem[address];
      4: word = dut.u_cam0.u_backend.u_gather.g_macro[4].u_sram.u_macro.mem[address];
      5: word = dut.u_cam0.u_backend.u_gather.g_macro[5].u_sram.u_macro.mem[address];
      6: word = dut.u_cam0.u_backend.u_gather.g_macro[6].u_sram.u_macro.mem[address];
      default: word = dut.u_cam0.u_backend.u_gather.g_macro[7].u_sram.u_macro.mem[address];
    endcase
    return word[32 * ((column % 8) / 2) +: 32];
  endfunction

  function automatic void fail(string message);
    $display("MAP UNLOAD FAIL: %s", message);
    $fatal(1);
  endfunction

  initial begin
    int mismatches;
    int waited;

    repeat (40) @(posedge npu_clk);
    rst_n     = 1'b1;
    npu_rst_n = 1'b1;
    repeat (400) @(posedge clk);

    // Both maps back to back on camera 0
    fork
      begin
        send_map(0);
        send_map(1);
      end
    join_none

    waited = 0;
    while (maps_seen < 2 && waited < 20000) begin
      @(posedge clk);
      waited++;
      if (loaded_rises != 0 && maps_seen < 2) begin
        fail($sformatf("map_loaded rose at cycle %0d, before the last beat of the second map",
                       loaded_cycle));
      end
    end
    if (maps_seen < 2) begin
      fail($sformatf("%0d of 2 maps reached the partition within 20000 cycles", maps_seen));
    end
    if (!unload_done) begin
      fail("the first map never reached its unload beat");
    end

    repeat (500) @(posedge clk);
    $display("last beats at the partition: cycles %0d and %0d, map_loaded rose %0d time(s), at cycle %0d",
             last_beat_cycle[0], last_beat_cycle[1], loaded_rises, loaded_cycle);
    if (loaded_rises != 1) begin
      fail($sformatf("map_loaded rose %0d times, expected once", loaded_rises));
    end
    if (loaded_cycle <= last_beat_cycle[1]) begin
      fail("map_loaded rose before the last beat of the second map");
    end

    // Every pixel must be the second map's
    mismatches = 0;
    for (int row = 0; row < 64; row++) begin
      for (int column = 0; column < 128; column++) begin
        if (stored_pixel(row, column) !== pixel(1, row, column)) begin
          if (mismatches < 4) begin
            $display("pixel row %0d column %0d holds %h, expected %h", row, column,
                     stored_pixel(row, column), pixel(1, row, column));
          end
          mismatches++;
        end
      end
    end
    if (mismatches != 0) begin
      fail($sformatf("%0d of 8192 pixels are not the second map's", mismatches));
    end

    $display("MAP UNLOAD PASS");
    $finish;
  end

endmodule
