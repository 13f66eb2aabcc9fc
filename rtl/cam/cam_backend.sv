// Camera partition back end: z-buffer, map writer, gather, bilinear sums, argmax and BIST.
// A packet entering in cycle t reads the z-buffer and, for a pass-two point, the map in the
// same cycle. The occlusion decision and the four corner pixels are registered at edge t+3,
// the class sums take three more cycles and the argmax two, so every slot comes out exactly
// eight cycles after it entered. Pass-one points and occluded points leave an empty slot.

module cam_backend (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         be_valid,
  input  logic         be_marker,
  input  logic         be_pass2,
  input  logic [10:0]  be_u4,
  input  logic [9:0]   be_v4,
  input  logic [15:0]  be_depth,
  input  logic [11:0]  be_cell,
  input  logic [2:0]   be_marker_kind,

  output logic         res_valid_be,
  output logic         res_marker_be,
  output logic [2:0]   res_class_be,
  output logic [11:0]  res_cell_be,

  input  logic         zclear_start,
  output logic         zclear_busy,
  input  logic         pass2_end,

  input  logic         map_valid,
  input  logic         map_first,
  input  logic         map_last,
  input  logic [127:0] map_data,
  output logic         map_ready,
  output logic         map_loaded,
  input  logic         map_unload,

  input  logic         bist_mode,
  input  logic         bist_start,
  output logic         bist_done,
  output logic [11:0]  bist_fail,
  output logic [31:0]  bist_signature
);

  localparam int Latency = 8;

  // BIST requests
  logic          bist_start_q;
  logic          sram_ce;
  logic          sram_we;
  logic [7:0]    sram_addr;
  logic [127:0]  sram_wdata;
  logic          rf_ren;
  logic [6:0]    rf_raddr;
  logic          rf_wen;
  logic [6:0]    rf_waddr;
  logic [63:0]   rf_wdata;
  logic [63:0]   rf_wmask;
  logic [1023:0] map_rdata;
  logic [255:0]  rf_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_start_q <= 1'b0;
    end else begin
      bist_start_q <= bist_start;
    end
  end

  // Z-buffer
  logic point;
  logic visible;

  assign point = be_valid & ~be_marker;

  cam_zbuffer u_zbuffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .bist_mode    (bist_mode),
    .point_valid  (point),
    .point_pass2  (be_pass2),
    .point_zx     (be_u4[10:5]),
    .point_zy     (be_v4[9:5]),
    .point_depth  (be_depth),
    .visible      (visible),
    .zclear_start (zclear_start),
    .zclear_busy  (zclear_busy),
    .bist_ren     (rf_ren),
    .bist_raddr   (rf_raddr),
    .bist_wen     (rf_wen),
    .bist_waddr   (rf_waddr),
    .bist_wdata   (rf_wdata),
    .bist_wmask   (rf_wmask),
    .rf_rdata     (rf_rdata)
  );

  // Map writer
  logic         write_valid;
  logic [5:0]   write_row;
  logic [3:0]   write_group;
  logic [127:0] write_even;
  logic [127:0] write_odd;
  logic         write_taken;

  cam_map_writer u_map_writer (
    .clk         (clk),
    .rst_n       (rst_n),
    .map_valid   (map_valid),
    .map_first   (map_first),
    .map_last    (map_last),
    .map_data    (map_data),
    .map_ready   (map_ready),
    .map_loaded  (map_loaded),
    .map_unload  (map_unload),
    .pass2_end   (pass2_end),
    .write_valid (write_valid),
    .write_row   (write_row),
    .write_group (write_group),
    .write_even  (write_even),
    .write_odd   (write_odd),
    .write_taken (write_taken)
  );

  // Gather
  logic [31:0] pixel00;
  logic [31:0] pixel10;
  logic [31:0] pixel01;
  logic [31:0] pixel11;

  cam_gather u_gather (
    .clk         (clk),
    .bist_mode   (bist_mode),
    .point_valid (point & be_pass2),
    .point_u0    (be_u4[10:4]),
    .point_v0    (be_v4[9:4]),
    .pixel00     (pixel00),
    .pixel10     (pixel10),
    .pixel01     (pixel01),
    .pixel11     (pixel11),
    .write_valid (write_valid),
    .write_row   (write_row),
    .write_group (write_group),
    .write_even  (write_even),
    .write_odd   (write_odd),
    .write_taken (write_taken),
    .bist_ce     (sram_ce),
    .bist_we     (sram_we),
    .bist_addr   (sram_addr),
    .bist_wdata  (sram_wdata),
    .map_rdata   (map_rdata)
  );

  // Slot pipeline
  // A marker carries its kind in the low bits of tag, a point its BEV cell.
  logic        slot_valid [1:Latency-1];
  logic        slot_marker [1:Latency-1];
  logic [11:0] slot_tag [1:Latency-1];
  logic        slot_pass2 [1:3];
  logic [3:0]  slot_fu [1:3];
  logic [3:0]  slot_fv [1:3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 1; s < Latency; s++) begin
        slot_valid[s] <= 1'b0;
      end
    end else begin
      slot_valid[1] <= be_valid;
      slot_valid[2] <= slot_valid[1];
      slot_valid[3] <= slot_valid[2];
      slot_valid[4] <= slot_valid[3] & (slot_marker[3] | (slot_pass2[3] & visible));
      for (int s = 5; s < Latency; s++) begin
        slot_valid[s] <= slot_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    slot_marker[1] <= be_marker;
    slot_tag[1]    <= be_marker ? {9'd0, be_marker_kind} : be_cell;
    slot_pass2[1]  <= be_pass2;
    slot_fu[1]     <= be_u4[3:0];
    slot_fv[1]     <= be_v4[3:0];
    for (int s = 2; s < Latency; s++) begin
      slot_marker[s] <= slot_marker[s-1];
      slot_tag[s]    <= slot_tag[s-1];
    end
    for (int s = 2; s <= 3; s++) begin
      slot_pass2[s] <= slot_pass2[s-1];
      slot_fu[s]    <= slot_fu[s-1];
      slot_fv[s]    <= slot_fv[s-1];
    end
  end

  // Class sums and argmax
  logic [95:0] class_sum;
  logic [2:0]  winner;

  cam_bilinear u_bilinear (
    .clk       (clk),
    .pixel00   (pixel00),
    .pixel10   (pixel10),
    .pixel01   (pixel01),
    .pixel11   (pixel11),
    .fu        (slot_fu[3]),
    .fv        (slot_fv[3]),
    .class_sum (class_sum)
  );

  cam_argmax u_argmax (
    .clk       (clk),
    .class_sum (class_sum),
    .winner    (winner)
  );

  // Result register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid_be  <= 1'b0;
      res_marker_be <= 1'b0;
    end else begin
      res_valid_be  <= slot_valid[Latency-1];
      res_marker_be <= slot_valid[Latency-1] & slot_marker[Latency-1];
    end
  end

  always_ff @(posedge clk) begin
    res_class_be <= slot_marker[Latency-1] ? slot_tag[Latency-1][2:0] : winner;
    res_cell_be  <= slot_marker[Latency-1] ? 12'd0 : slot_tag[Latency-1];
  end

  // BIST controller
  // Macros 0 to 7 are the map macros (2 * bank + y[5]), 8 to 11 the z-buffer.
  arran_mbist #(
    .N_SRAM (8),
    .N_RF   (4)
  ) u_mbist (
    .clk            (clk),
    .rst_n          (rst_n),
    .bist_mode      (bist_mode),
    .bist_start     (bist_start_q),
    .sram_ce        (sram_ce),
    .sram_we        (sram_we),
    .sram_addr      (sram_addr),
    .sram_wdata     (sram_wdata),
    .rf_ren         (rf_ren),
    .rf_raddr       (rf_raddr),
    .rf_wen         (rf_wen),
    .rf_waddr       (rf_waddr),
    .rf_wdata       (rf_wdata),
    .rf_wmask       (rf_wmask),
    .sram_rdata     (map_rdata),
    .rf_rdata       (rf_rdata),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_signature (bist_signature)
  );

endmodule
