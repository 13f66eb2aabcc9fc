// Segmentation-map gather: eight map macros in four banks by row and column parity.
// A pass-two point reads one word from every bank in the cycle it enters, because its four
// bilinear neighbours have the four parities. Two cycles later we pick the macro half, the
// pixel within the word and the bank of each corner, and register the four corner pixels.
// Map writes share the single ports and wait for any cycle where a read uses their macros.

module cam_gather (
  input  logic          clk,
  input  logic          bist_mode,

  input  logic          point_valid,
  input  logic [6:0]    point_u0,
  input  logic [5:0]    point_v0,
  output logic [31:0]   pixel00,
  output logic [31:0]   pixel10,
  output logic [31:0]   pixel01,
  output logic [31:0]   pixel11,

  input  logic          write_valid,
  input  logic [5:0]    write_row,
  input  logic [3:0]    write_group,
  input  logic [127:0]  write_even,
  input  logic [127:0]  write_odd,
  output logic          write_taken,

  input  logic          bist_ce,
  input  logic          bist_we,
  input  logic [7:0]    bist_addr,
  input  logic [127:0]  bist_wdata,
  output logic [1023:0] map_rdata
);

  // Bank requests
  // An even column or row bank takes the neighbour one step on when u0 or v0 is odd.
  logic [7:0] read_select;
  logic [7:0] bank_address [4];
  logic [1:0] bank_pixel [4];
  logic [3:0] bank_half;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [5:0] column_pair;
    logic [4:0] row_pair;

    if (bank % 2 == 1) begin : g_odd_column
      assign column_pair = point_u0[6:1];
    end else begin : g_even_column
      assign column_pair = point_u0[6:1] + {5'd0, point_u0[0]};
    end

    if (bank / 2 == 1) begin : g_odd_row
      assign row_pair = point_v0[5:1];
    end else begin : g_even_row
      assign row_pair = point_v0[5:1] + {4'd0, point_v0[0]};
    end

    assign bank_address[bank]    = {row_pair[3:0], column_pair[5:2]};
    assign bank_pixel[bank]      = column_pair[1:0];
    assign bank_half[bank]       = row_pair[4];
    assign read_select[2*bank]   = point_valid & ~row_pair[4];
    assign read_select[2*bank+1] = point_valid & row_pair[4];
  end

  // Write requests
  // A word pair goes to the even and odd column banks of its row parity.
  logic [2:0] write_macro_even;
  logic [2:0] write_macro_odd;
  logic [7:0] write_select;

  assign write_macro_even = {write_row[0], 1'b0, write_row[5]};
  assign write_macro_odd  = {write_row[0], 1'b1, write_row[5]};
  assign write_taken      = write_valid & ~read_select[write_macro_even] & ~read_select[write_macro_odd];

  for (genvar m = 0; m < 8; m++) begin : g_macro
    localparam bit OddColumn = ((m / 2) % 2) == 1;

    logic       macro_ce;
    logic [7:0] macro_address;

    assign write_select[m] = write_taken & ((write_macro_even == 3'(m)) | (write_macro_odd == 3'(m)));
    assign macro_ce        = read_select[m] | write_select[m];
    assign macro_address   = read_select[m] ? bank_address[m/2] : {write_row[4:1], write_group};

    arran_sram_256x128 u_sram (
      .clk        (clk),
      .bist_mode  (bist_mode),
      .func_ce    (macro_ce),
      .func_we    (write_select[m]),
      .func_addr  (macro_address),
      .func_wdata (OddColumn ? write_odd : write_even),
      .bist_ce    (bist_ce),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_wdata (bist_wdata),
      .rdata      (map_rdata[128*m +: 128])
    );
  end

  // Select pipeline
  logic [1:0] s1_pixel [4];
  logic [1:0] s2_pixel [4];
  logic [3:0] s1_half;
  logic [3:0] s2_half;
  logic       s1_u_odd;
  logic       s1_v_odd;
  logic       s2_u_odd;
  logic       s2_v_odd;

  always_ff @(posedge clk) begin
    s1_pixel <= bank_pixel;
    s1_half  <= bank_half;
    s1_u_odd <= point_u0[0];
    s1_v_odd <= point_v0[0];
    s2_pixel <= s1_pixel;
    s2_half  <= s1_half;
    s2_u_odd <= s1_u_odd;
    s2_v_odd <= s1_v_odd;
  end

  // Macro, pixel and corner select
  logic [31:0] bank_data [4];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [127:0] word;
      word            = s2_half[bank] ? map_rdata[128*(2*bank+1) +: 128] : map_rdata[128*(2*bank) +: 128];
      bank_data[bank] = word[32*s2_pixel[bank] +: 32];
    end
  end

  always_ff @(posedge clk) begin
    pixel00 <= bank_data[{s2_v_odd, s2_u_odd}];
    pixel10 <= bank_data[{s2_v_odd, ~s2_u_odd}];
    pixel01 <= bank_data[{~s2_v_odd, s2_u_odd}];
    pixel11 <= bank_data[{~s2_v_odd, ~s2_u_odd}];
  end

endmodule
