// Histogram macros and their functional request multiplexers.
module bpu_hist_memory #(
  parameter  int HIST_BANKS = 8,
  localparam int ADDR_BITS = 11 - $clog2(HIST_BANKS)
) (
  input  logic                                 clk,
  input  logic                                 bist_mode,
  input  logic [HIST_BANKS-1:0]                bank_ce,
  input  logic [HIST_BANKS-1:0]                bank_we,
  input  logic [HIST_BANKS-1:0][ADDR_BITS-1:0] bank_addr,
  input  logic [HIST_BANKS-1:0][127:0]         bank_wdata,
  output logic [HIST_BANKS-1:0][127:0]         bank_rdata,
  input  logic                                 clear_active,
  input  logic [7:0]                           clear_addr,
  input  logic                                 read_valid,
  input  logic [2:0]                           read_macro,
  input  logic [7:0]                           read_addr,
  input  logic                                 bist_ce,
  input  logic                                 bist_we,
  input  logic [7:0]                           bist_addr,
  input  logic [127:0]                         bist_wdata,
  output logic [7:0][127:0]                    macro_rdata
);

  logic [7:0]        macro_bank_ce;
  logic [7:0]        macro_bank_we;
  logic [7:0][7:0]   macro_bank_addr;
  logic [7:0][127:0] macro_bank_wdata;

  // Bank to macro
  if (HIST_BANKS == 8) begin : g_eight_banks
    assign macro_bank_ce = bank_ce;
    assign macro_bank_we = bank_we;
    assign macro_bank_addr = bank_addr;
    assign macro_bank_wdata = bank_wdata;
    assign bank_rdata = macro_rdata;
  end else begin : g_four_banks
    // Each bank owns macros 2b and 2b+1, chosen by the top address bit. The
    // bank presents the word's address again with its write, when the read
    // data is due, so the same bit selects the read data.
    for (genvar m = 0; m < 8; m++) begin : g_macro
      assign macro_bank_ce[m] = bank_ce[m / 2] & (bank_addr[m / 2][8] == 1'(m % 2));
      assign macro_bank_we[m] = bank_we[m / 2];
      assign macro_bank_addr[m] = bank_addr[m / 2][7:0];
      assign macro_bank_wdata[m] = bank_wdata[m / 2];
    end
    for (genvar b = 0; b < HIST_BANKS; b++) begin : g_bank
      assign bank_rdata[b] = bank_addr[b][8] ? macro_rdata[2*b+1] : macro_rdata[2*b];
    end
  end

  // Macros
  for (genvar m = 0; m < 8; m++) begin : g_macro_sram
    logic         read_here;
    logic         func_ce;
    logic         func_we;
    logic [7:0]   func_addr;
    logic [127:0] func_wdata;

    assign read_here = read_valid & (read_macro == 3'(m));

    always_comb begin
      if (clear_active) begin
        func_ce = 1'b1;
        func_we = 1'b1;
        func_addr = clear_addr;
        func_wdata = '0;
      end else if (read_here) begin
        func_ce = 1'b1;
        func_we = 1'b0;
        func_addr = read_addr;
        func_wdata = macro_bank_wdata[m];
      end else begin
        func_ce = macro_bank_ce[m];
        func_we = macro_bank_we[m];
        func_addr = macro_bank_addr[m];
        func_wdata = macro_bank_wdata[m];
      end
    end

    arran_sram_256x128 u_sram (
      .clk        (clk),
      .bist_mode  (bist_mode),
      .func_ce    (func_ce),
      .func_we    (func_we),
      .func_addr  (func_addr),
      .func_wdata (func_wdata),
      .bist_ce    (bist_ce),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_wdata (bist_wdata),
      .rdata      (macro_rdata[m])
    );
  end

endmodule
