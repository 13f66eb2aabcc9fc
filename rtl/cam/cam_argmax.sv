// Class with the largest of the eight sums, the lowest class among equals

module cam_argmax (
  input  logic        clk,
  input  logic [95:0] class_sum,
  output logic [2:0]  winner
);

  // Pairs and quads
  // A higher class replaces a lower one only when its sum is strictly larger.
  logic [11:0] pair_sum [4];
  logic        pair_index [4];
  logic [11:0] quad_sum [2];
  logic [1:0]  quad_index [2];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [11:0] low;
      logic [11:0] high;
      low           = class_sum[24*p +: 12];
      high          = class_sum[24*p+12 +: 12];
      pair_index[p] = high > low;
      pair_sum[p]   = pair_index[p] ? high : low;
    end
    for (int q = 0; q < 2; q++) begin
      logic upper;
      upper         = pair_sum[2*q+1] > pair_sum[2*q];
      quad_sum[q]   = upper ? pair_sum[2*q+1] : pair_sum[2*q];
      quad_index[q] = upper ? {1'b1, pair_index[2*q+1]} : {1'b0, pair_index[2*q]};
    end
  end

  logic [11:0] s1_sum [2];
  logic [1:0]  s1_index [2];

  always_ff @(posedge clk) begin
    s1_sum   <= quad_sum;
    s1_index <= quad_index;
  end

  // Final compare, registered by the caller
  assign winner = (s1_sum[1] > s1_sum[0]) ? {1'b1, s1_index[1]} : {1'b0, s1_index[0]};

endmodule
