// 128 x 64 register file (1R1W) with its BIST multiplexer and input registers

module arran_rf_128x64 (
  input  logic        clk,
  input  logic        bist_mode,
  input  logic        func_ren,
  input  logic [6:0]  func_raddr,
  input  logic        func_wen,
  input  logic [6:0]  func_waddr,
  input  logic [63:0] func_wdata,
  input  logic [63:0] func_wmask,
  input  logic        bist_ren,
  input  logic [6:0]  bist_raddr,
  input  logic        bist_wen,
  input  logic [6:0]  bist_waddr,
  input  logic [63:0] bist_wdata,
  input  logic [63:0] bist_wmask,
  output logic [63:0] rdata
);

  logic        ren_q;
  logic [6:0]  raddr_q;
  logic        wen_q;
  logic [6:0]  waddr_q;
  logic [63:0] wdata_q;
  logic [63:0] wmask_q;

  always_ff @(posedge clk) begin
    if (bist_mode) begin
      ren_q   <= bist_ren;
      raddr_q <= bist_raddr;
      wen_q   <= bist_wen;
      waddr_q <= bist_waddr;
      wdata_q <= bist_wdata;
      wmask_q <= bist_wmask;
    end else begin
      ren_q   <= func_ren;
      raddr_q <= func_raddr;
      wen_q   <= func_wen;
      waddr_q <= func_waddr;
      wdata_q <= func_wdata;
      wmask_q <= func_wmask;
    end
  end

  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (wen_q),
    .ren_in    (ren_q),
    .waddr_in  (waddr_q),
    .raddr_in  (raddr_q),
    .wdata_in  (wdata_q),
    .wmask_in  (wmask_q),
    .rdata_out (rdata)
  );

endmodule
