// Reciprocal of the depth in six stages: depth test and normalization, seed
// table, the two products of one Newton step, each split over two cycles.
// The depth d, its lead position p and the in-front flag travel alongside for
// the pixel stage.
module cam_recip (
  input  logic        clk,
  input  logic [25:0] q2,
  output logic        in_front,
  output logic [15:0] d,
  output logic [3:0]  p,
  output logic [16:0] r
);

  typedef logic [63:0][15:0] seed_list_t;

  function automatic seed_list_t seed_list();
    seed_list_t seeds;
    for (int i = 0; i < 64; i++) begin
      seeds[i] = 16'((1 << 23) / (129 + 2 * i));
    end
    return seeds;
  endfunction

  localparam seed_list_t SEED = seed_list();

  logic [3:0]       lead;
  logic [15:0]      m_next;
  logic [31:0]      e;

  logic [5:0]       front_pipe;
  logic [5:0][15:0] d_pipe;
  logic [5:0][3:0]  p_pipe;
  logic [15:0]      m_1;
  logic [15:0]      m_2;
  logic [15:0]      t_2;
  logic [15:0]      t_3;
  logic [15:0]      t_4;
  logic [23:0]      e_low_3;
  logic [23:0]      e_high_3;
  logic [16:0]      f_4;
  logic [24:0]      r_low_5;
  logic [23:0]      r_high_5;

  // Depth test and normalization
  always_comb begin
    lead = 4'd7;
    for (int position = 8; position < 16; position++) begin
      if (q2[position]) begin
        lead = 4'(position);
      end
    end
  end

  assign m_next = q2[15:0] << (4'd15 - lead);

  always_ff @(posedge clk) begin
    front_pipe <= {front_pipe[4:0], !q2[25] && q2[24:16] == '0 && q2[15:7] != '0};
    d_pipe <= {d_pipe[4:0], q2[15:0]};
    p_pipe <= {p_pipe[4:0], lead};
    m_1 <= m_next;
  end

  // Seed
  always_ff @(posedge clk) begin
    t_2 <= SEED[m_1[14:9]];
    m_2 <= m_1;
  end

  // e = m * T, by seed byte
  always_ff @(posedge clk) begin
    e_low_3 <= 24'(m_2) * 24'(t_2[7:0]);
    e_high_3 <= 24'(m_2) * 24'(t_2[15:8]);
    t_3 <= t_2;
  end

  // f = (2^32 - e) >> 15
  assign e = (32'(e_high_3) << 8) + 32'(e_low_3);

  always_ff @(posedge clk) begin
    f_4 <= 17'((33'h1_0000_0000 - 33'(e)) >> 15);
    t_4 <= t_3;
  end

  // r = (T * f) >> 16, by f split at bit 9
  always_ff @(posedge clk) begin
    r_low_5 <= 25'(t_4) * 25'(f_4[8:0]);
    r_high_5 <= 24'(t_4) * 24'(f_4[16:9]);
  end

  always_ff @(posedge clk) begin
    r <= 17'(((33'(r_high_5) << 9) + 33'(r_low_5)) >> 16);
  end

  assign in_front = front_pipe[5];
  assign d = d_pipe[5];
  assign p = p_pipe[5];

endmodule
