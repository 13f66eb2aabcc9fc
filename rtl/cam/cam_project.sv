// Projection by the camera matrix: partial products, row sums and q.
module cam_project (
  input  logic                  clk,
  input  logic [15:0]           point_x,
  input  logic [15:0]           point_y,
  input  logic [15:0]           point_z,
  input  logic [2:0][3:0][17:0] matrix,
  output logic [2:0][25:0]      q
);

  logic [15:0]        coordinate [3];
  logic signed [25:0] product_low [3][3];
  logic signed [25:0] product_high [3][3];
  logic signed [17:0] offset [3];
  logic signed [27:0] sum_low [3];
  logic signed [26:0] sum_high [3];
  logic signed [35:0] acc [3];

  assign coordinate[0] = point_x;
  assign coordinate[1] = point_y;
  assign coordinate[2] = point_z;

  // Each coordinate splits into a signed high byte and an unsigned low byte.
  // The matrix is read here, one cycle after issue, and a matrix packet writes
  // at its own issue edge, so every point sees the matrix of its issue cycle.
  always_ff @(posedge clk) begin
    for (int row = 0; row < 3; row++) begin
      for (int col = 0; col < 3; col++) begin
        product_low[row][col] <= 26'($signed(matrix[row][col])) * 26'($signed({1'b0, coordinate[col][7:0]}));
        product_high[row][col] <= 26'($signed(matrix[row][col])) * 26'($signed(coordinate[col][15:8]));
      end
      offset[row] <= $signed(matrix[row][3]);
    end
  end

  // Row sums
  always_ff @(posedge clk) begin
    for (int row = 0; row < 3; row++) begin
      sum_low[row] <= 28'(product_low[row][0]) + 28'(product_low[row][1]) + 28'(product_low[row][2]);
      sum_high[row] <= 27'(product_high[row][0]) + 27'(product_high[row][1]) + 27'(product_high[row][2])
                     + 27'(offset[row]);
    end
  end

  // acc = sum_high * 256 + sum_low, q = acc >>> 10
  always_comb begin
    for (int row = 0; row < 3; row++) begin
      acc[row] = (36'(sum_high[row]) <<< 8) + 36'(sum_low[row]);
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < 3; row++) begin
      q[row] <= acc[row][35:10];
    end
  end

endmodule
