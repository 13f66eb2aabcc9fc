// Configuration registers, written at the issue of their packet.
module cam_config (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            cam_id,

  input  logic                  write,
  input  logic [2:0]            packet_type,
  /* verilator lint_off UNUSEDSIGNAL */
  // Reserved bits of configuration packets
  input  logic [47:0]           fields,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [2:0][3:0][17:0] matrix,
  output logic [15:0]           origin_x,
  output logic [15:0]           origin_y,
  output logic [15:0]           scale,
  output logic                  pass_two
);

  localparam logic [2:0] TYPE_MATRIX = 3'd1;
  localparam logic [2:0] TYPE_ORIGIN = 3'd2;
  localparam logic [2:0] TYPE_SCALE = 3'd3;
  localparam logic [2:0] TYPE_PASS = 3'd4;

  logic       own_matrix;
  logic [1:0] row;
  logic [1:0] col;

  assign row = fields[37:36];
  assign col = fields[33:32];

  // Matrix packets for other cameras, and row 3, are taken without effect
  assign own_matrix = write && packet_type == TYPE_MATRIX && fields[41:40] == cam_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      matrix <= '0;
    end else begin
      for (int r = 0; r < 3; r++) begin
        for (int c = 0; c < 4; c++) begin
          if (own_matrix && row == 2'(r) && col == 2'(c)) begin
            matrix[r][c] <= fields[17:0];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      origin_x <= '0;
      origin_y <= '0;
      scale <= 16'h1000;
      pass_two <= 1'b0;
    end else if (write) begin
      if (packet_type == TYPE_ORIGIN) begin
        origin_x <= fields[15:0];
        origin_y <= fields[31:16];
      end
      if (packet_type == TYPE_SCALE) begin
        scale <= fields[15:0];
      end
      if (packet_type == TYPE_PASS) begin
        pass_two <= fields[0];
      end
    end
  end

endmodule
