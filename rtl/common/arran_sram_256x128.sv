// 256 x 128 single-port SRAM with its BIST multiplexer and input registers

module arran_sram_256x128 (
  input  logic         clk,
  input  logic         bist_mode,
  input  logic         func_ce,
  input  logic         func_we,
  input  logic [7:0]   func_addr,
  input  logic [127:0] func_wdata,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [127:0] bist_wdata,
  output logic [127:0] rdata
);

  logic         ce_q;
  logic         we_q;
  logic [7:0]   addr_q;
  logic [127:0] wdata_q;

  always_ff @(posedge clk) begin
    if (bist_mode) begin
      ce_q    <= bist_ce;
      we_q    <= bist_we;
      addr_q  <= bist_addr;
      wdata_q <= bist_wdata;
    end else begin
      ce_q    <= func_ce;
      we_q    <= func_we;
      addr_q  <= func_addr;
      wdata_q <= func_wdata;
    end
  end

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce_q),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   (wdata_q),
    .rd_out  (rdata)
  );

endmodule
