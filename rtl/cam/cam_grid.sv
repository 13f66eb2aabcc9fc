// BEV cell of a point and the grid bounds, beside the projection.
module cam_grid (
  input  logic        clk,
  input  logic [15:0] point_x,
  input  logic [15:0] point_y,
  input  logic [15:0] origin_x,
  input  logic [15:0] origin_y,
  input  logic [15:0] scale,
  output logic [11:0] bev_cell,
  output logic        in_grid
);

  logic signed [16:0] offset_x;
  logic signed [16:0] offset_y;
  logic [15:0]        scale_held;
  logic signed [24:0] col_low;
  logic signed [24:0] col_high;
  logic signed [24:0] row_low;
  logic signed [24:0] row_high;
  logic signed [12:0] col;
  logic signed [12:0] row;

  // Offset from the grid origin. We read origin and scale one cycle after
  // issue, before a grid packet issued in that cycle can write them.
  always_ff @(posedge clk) begin
    offset_x <= 17'($signed(point_x)) - 17'($signed(origin_x));
    offset_y <= 17'($signed(point_y)) - 17'($signed(origin_y));
    scale_held <= scale;
  end

  // Partial products by scale byte
  always_ff @(posedge clk) begin
    col_low <= 25'(offset_x) * 25'($signed({1'b0, scale_held[7:0]}));
    col_high <= 25'(offset_x) * 25'($signed({1'b0, scale_held[15:8]}));
    row_low <= 25'(offset_y) * 25'($signed({1'b0, scale_held[7:0]}));
    row_high <= 25'(offset_y) * 25'($signed({1'b0, scale_held[15:8]}));
  end

  // Cell and bounds
  assign col = 13'(((34'(col_high) <<< 8) + 34'(col_low)) >>> 20);
  assign row = 13'(((34'(row_high) <<< 8) + 34'(row_low)) >>> 20);

  always_ff @(posedge clk) begin
    bev_cell <= {row[5:0], col[5:0]};
    in_grid <= col[12:6] == '0 && row[12:6] == '0;
  end

endmodule
