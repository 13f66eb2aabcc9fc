// Pixel coordinates, image bounds and the drop decision, registered as the
// back end's input.
module cam_pixel (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [25:0] q0,
  input  logic [25:0] q1,
  input  logic [16:0] r,
  input  logic [3:0]  p,
  input  logic [15:0] d,
  input  logic        in_front,

  input  logic [11:0] bev_cell,
  input  logic        in_grid,
  input  logic        tail_valid,
  input  logic        tail_marker,
  input  logic        tail_pass2,
  input  logic [1:0]  tail_kind,

  output logic        be_valid,
  output logic        be_marker,
  output logic        be_pass2,
  output logic [10:0] be_u4,
  output logic [9:0]  be_v4,
  output logic [15:0] be_depth,
  output logic [11:0] be_cell,
  output logic [2:0]  be_marker_kind
);

  logic signed [34:0] u_low_1;
  logic signed [33:0] u_high_1;
  logic signed [34:0] v_low_1;
  logic signed [33:0] v_high_1;
  logic signed [42:0] u_2;
  logic signed [42:0] v_2;
  logic [1:0][3:0]    p_pipe;
  logic [1:0][15:0]   d_pipe;
  logic [1:0]         front_pipe;

  logic [4:0]         shift;
  logic signed [23:0] u4;
  logic signed [23:0] v4;
  logic               on_image;
  logic               kept;
  logic [1:0]         marker_kind;

  // Partial products by r, split at bit 9
  always_ff @(posedge clk) begin
    u_low_1 <= 35'($signed(q0)) * 35'($signed({1'b0, r[8:0]}));
    u_high_1 <= 34'($signed(q0)) * 34'($signed({1'b0, r[16:9]}));
    v_low_1 <= 35'($signed(q1)) * 35'($signed({1'b0, r[8:0]}));
    v_high_1 <= 34'($signed(q1)) * 34'($signed({1'b0, r[16:9]}));
  end

  always_ff @(posedge clk) begin
    u_2 <= (43'(u_high_1) <<< 9) + 43'(u_low_1);
    v_2 <= (43'(v_high_1) <<< 9) + 43'(v_low_1);
  end

  always_ff @(posedge clk) begin
    p_pipe <= {p_pipe[0], p};
    d_pipe <= {d_pipe[0], d};
    front_pipe <= {front_pipe[0], in_front};
  end

  // Image bounds. The shift is at least 19, so 24 bits hold u4 and v4.
  assign shift = 5'd12 + 5'(p_pipe[1]);
  assign u4 = 24'(u_2 >>> shift);
  assign v4 = 24'(v_2 >>> shift);
  assign on_image = u4 >= 0 && u4 <= 24'sd2031 && v4 >= 0 && v4 <= 24'sd1007;

  assign kept = front_pipe[1] && in_grid && on_image;

  // Back-end input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      be_valid <= 1'b0;
      be_marker <= 1'b0;
      be_pass2 <= 1'b0;
      marker_kind <= '0;
    end else begin
      be_valid <= tail_valid && (tail_marker || kept);
      be_marker <= tail_marker;
      be_pass2 <= tail_pass2;
      marker_kind <= tail_kind;
    end
  end

  assign be_marker_kind = {1'b0, marker_kind};

  always_ff @(posedge clk) begin
    be_u4 <= u4[10:0];
    be_v4 <= v4[9:0];
    be_depth <= d_pipe[1];
    be_cell <= bev_cell;
  end

endmodule
