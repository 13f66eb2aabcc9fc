// Bilinear class sums S[c] of the four corner pixels, three pipeline stages.
// We interpolate along u first and then along v, which gives exactly the sum of the four
// products W(dx,dy) * score, since each weight is a u factor times a v factor. Each step is
// written as a * 16 + f * (b - a), one signed multiply in place of two.

module cam_bilinear (
  input  logic        clk,
  input  logic [31:0] pixel00,
  input  logic [31:0] pixel10,
  input  logic [31:0] pixel01,
  input  logic [31:0] pixel11,
  input  logic [3:0]  fu,
  input  logic [3:0]  fv,
  output logic [95:0] class_sum
);

  // Along u
  function automatic logic [7:0] blend(input logic [3:0] a, input logic [3:0] b, input logic [3:0] f);
    logic signed [9:0] a_wide;
    logic signed [9:0] b_wide;
    logic signed [9:0] f_wide;
    a_wide = {6'd0, a};
    b_wide = {6'd0, b};
    f_wide = {6'd0, f};
    return 8'((a_wide <<< 4) + f_wide * (b_wide - a_wide));
  endfunction

  logic [7:0] top [8];
  logic [7:0] bottom [8];

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      top[c]    = blend(pixel00[4*c +: 4], pixel10[4*c +: 4], fu);
      bottom[c] = blend(pixel01[4*c +: 4], pixel11[4*c +: 4], fu);
    end
  end

  logic [7:0] s1_top [8];
  logic [7:0] s1_bottom [8];
  logic [3:0] s1_fv;

  always_ff @(posedge clk) begin
    s1_top    <= top;
    s1_bottom <= bottom;
    s1_fv     <= fv;
  end

  // Along v
  logic        [7:0]  s2_top [8];
  logic signed [12:0] s2_step [8];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      logic signed [12:0] top_wide;
      logic signed [12:0] bottom_wide;
      logic signed [12:0] fv_wide;
      top_wide    = {5'd0, s1_top[c]};
      bottom_wide = {5'd0, s1_bottom[c]};
      fv_wide     = {9'd0, s1_fv};
      s2_top[c]  <= s1_top[c];
      s2_step[c] <= fv_wide * (bottom_wide - top_wide);
    end
  end

  // Class sums
  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      logic signed [12:0] top_wide;
      top_wide               = {5'd0, s2_top[c]};
      class_sum[12*c +: 12] <= 12'((top_wide <<< 4) + s2_step[c]);
    end
  end

endmodule
