// Z-buffer: four 128 x 64 register files with a one-cycle compare-and-write loop.
// Every point reads its word in the cycle it enters, and the read data is back two cycles
// later. A pass-one point then writes min(d, stored) under its lane's mask, and a pass-two
// point is visible when d <= stored + 64. A write reaches the macro two edges after its
// read, so the stored depth is taken from the two writes still in flight when they hit the
// same word and lane, the newer one first.

module cam_zbuffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_mode,

  input  logic         point_valid,
  input  logic         point_pass2,
  input  logic [5:0]   point_zx,
  input  logic [4:0]   point_zy,
  input  logic [15:0]  point_depth,
  output logic         visible,

  input  logic         zclear_start,
  output logic         zclear_busy,

  input  logic         bist_ren,
  input  logic [6:0]   bist_raddr,
  input  logic         bist_wen,
  input  logic [6:0]   bist_waddr,
  input  logic [63:0]  bist_wdata,
  input  logic [63:0]  bist_wmask,
  output logic [255:0] rf_rdata
);

  // Word key is {macro, address, lane}
  logic [10:0] point_key;

  assign point_key = {point_zy[4:3], point_zy[2:0], point_zx[5:2], point_zx[1:0]};

  // Read stage
  logic        s1_read;
  logic        s1_write;
  logic [10:0] s1_key;
  logic [15:0] s1_depth;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_read  <= 1'b0;
      s1_write <= 1'b0;
    end else begin
      s1_read  <= point_valid;
      s1_write <= point_valid & ~point_pass2;
    end
  end

  always_ff @(posedge clk) begin
    s1_key   <= point_key;
    s1_depth <= point_depth;
  end

  // In-flight writes
  // w1 mirrors the write held in the wrapper register, w2 the write that the macro takes
  // at the same edge as the read of the point now in s2.
  logic        s2_write;
  logic [10:0] s2_key;
  logic [15:0] s2_depth;
  logic [15:0] s2_depth_floor;
  logic        s2_near;
  logic        s2_hit_w1;
  logic        s2_hit_w2;
  logic        w1_valid;
  logic [10:0] w1_key;
  logic [15:0] w1_depth;
  logic [15:0] w2_depth;
  logic [15:0] new_depth;

  // The hits are compared a cycle early so that only the final select sits in the loop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_write  <= 1'b0;
      s2_hit_w1 <= 1'b0;
      s2_hit_w2 <= 1'b0;
      w1_valid  <= 1'b0;
    end else begin
      s2_write  <= s1_write;
      s2_hit_w1 <= s1_read & s2_write & (s1_key == s2_key);
      s2_hit_w2 <= s1_read & w1_valid & (s1_key == w1_key);
      w1_valid  <= s2_write;
    end
  end

  // d <= stored + 64 is tested as stored >= d - 64, which keeps the adder off the macro path
  always_ff @(posedge clk) begin
    s2_key         <= s1_key;
    s2_depth       <= s1_depth;
    s2_depth_floor <= s1_depth - 16'd64;
    s2_near        <= s1_depth < 16'd64;
    w1_key         <= s2_key;
    w1_depth       <= new_depth;
    w2_depth       <= w1_depth;
  end

  // Compare and select
  // Each candidate is compared with d on its own, so the macro data passes the lane
  // select, one comparator and the final select.
  logic [1:0]  s2_macro;
  logic [1:0]  s2_lane;
  logic [63:0] stored_word;
  logic [15:0] stored_depth;
  logic        below_w1;
  logic        below_w2;
  logic        below_stored;
  logic        visible_w1;
  logic        visible_w2;
  logic        visible_stored;
  logic        visible_next;

  assign s2_macro     = s2_key[10:9];
  assign s2_lane      = s2_key[1:0];
  assign stored_word  = rf_rdata[64*s2_macro +: 64];
  assign stored_depth = stored_word[16*s2_lane +: 16];

  assign below_w1       = s2_depth < w1_depth;
  assign below_w2       = s2_depth < w2_depth;
  assign below_stored   = s2_depth < stored_depth;
  assign visible_w1     = w1_depth >= s2_depth_floor;
  assign visible_w2     = w2_depth >= s2_depth_floor;
  assign visible_stored = stored_depth >= s2_depth_floor;

  always_comb begin
    if (s2_hit_w1) begin
      new_depth    = below_w1 ? s2_depth : w1_depth;
      visible_next = visible_w1;
    end else if (s2_hit_w2) begin
      new_depth    = below_w2 ? s2_depth : w2_depth;
      visible_next = visible_w2;
    end else begin
      new_depth    = below_stored ? s2_depth : stored_depth;
      visible_next = visible_stored;
    end
  end

  always_ff @(posedge clk) begin
    visible <= s2_near | visible_next;
  end

  // Hardware clear
  logic [6:0] clear_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zclear_busy   <= 1'b1;
      clear_address <= 7'd0;
    end else if (zclear_start) begin
      zclear_busy   <= 1'b1;
      clear_address <= 7'd0;
    end else if (zclear_busy) begin
      clear_address <= clear_address + 7'd1;
      if (clear_address == 7'd127) begin
        zclear_busy <= 1'b0;
      end
    end
  end

  // Macro requests
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  assign write_address = zclear_busy ? clear_address : s2_key[8:2];
  assign write_data    = {4{new_depth | {16{zclear_busy}}}};

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      write_mask[16*lane +: 16] = {16{zclear_busy | (s2_lane == 2'(lane))}};
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_macro
    logic read_enable;
    logic write_enable;

    assign read_enable  = point_valid & (point_key[10:9] == 2'(m));
    assign write_enable = zclear_busy | (s2_write & (s2_macro == 2'(m)));

    arran_rf_128x64 u_rf (
      .clk        (clk),
      .bist_mode  (bist_mode),
      .func_ren   (read_enable),
      .func_raddr (point_key[8:2]),
      .func_wen   (write_enable),
      .func_waddr (write_address),
      .func_wdata (write_data),
      .func_wmask (write_mask),
      .bist_ren   (bist_ren),
      .bist_raddr (bist_raddr),
      .bist_wen   (bist_wen),
      .bist_waddr (bist_waddr),
      .bist_wdata (bist_wdata),
      .bist_wmask (bist_wmask),
      .rdata      (rf_rdata[64*m +: 64])
    );
  end

endmodule
