// BIST mode into clk, and the start pulse that follows it

module bpu_bist_sync (
  input  logic clk,
  input  logic rst_core_n,
  input  logic bist_mode_tck,
  output logic bist_mode,
  output logic bist_start
);

  logic       mode_core;
  logic [2:0] mode_history;

  arran_sync2 u_bist_mode_sync (
    .clk(clk),
    .d  (bist_mode_tck),
    .q  (mode_core)
  );

  arran_buf u_bist_mode_buf (
    .a(mode_core),
    .y(bist_mode)
  );

  // We start the controllers three cycles after bist_mode rises, so that every
  // wrapper's input register already holds the BIST side of its multiplexer.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      mode_history <= '0;
      bist_start <= 1'b0;
    end else begin
      mode_history <= {mode_history[1:0], bist_mode};
      bist_start <= mode_history[1] & !mode_history[2];
    end
  end

endmodule
