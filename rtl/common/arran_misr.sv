// Modular MISR over the read data of a BIST run, polynomial x^32 + x^22 + x^2 + x + 1

module arran_misr #(
  parameter int N_SRAM = 8,
  parameter int N_RF   = 4
) (
  input  logic                                clk,
  input  logic                                clear,
  input  logic                                sram_valid,
  input  logic [N_SRAM*128-1:0]               sram_rdata,
  // Unused when N_RF is 0
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                                rf_valid,
  input  logic [(N_RF > 0 ? N_RF*64 : 1)-1:0] rf_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]                         signature
);

  localparam logic [31:0] Feedback = 32'h0040_0007;

  function automatic logic [31:0] rotate_left(input logic [31:0] value, input int amount);
    return (value << amount) | (value >> ((32 - amount) % 32));
  endfunction

  // Fold and rotate
  logic [31:0] sram_mix;
  logic [31:0] rf_mix;
  logic [31:0] mix;

  always_comb begin
    sram_mix = '0;
    for (int k = 0; k < N_SRAM; k++) begin
      logic [127:0] word;
      word     = sram_rdata[128*k +: 128];
      sram_mix = sram_mix ^ rotate_left(word[127:96] ^ word[95:64] ^ word[63:32] ^ word[31:0], (3 * k) % 32);
    end
  end

  if (N_RF > 0) begin : g_rf
    always_comb begin
      rf_mix = '0;
      for (int j = 0; j < N_RF; j++) begin
        logic [63:0] word;
        word   = rf_rdata[64*j +: 64];
        rf_mix = rf_mix ^ rotate_left(word[63:32] ^ word[31:0], (3 * (N_SRAM + j)) % 32);
      end
    end
  end else begin : g_no_rf
    assign rf_mix = '0;
  end

  assign mix = (sram_valid ? sram_mix : 32'd0) ^ (rf_valid ? rf_mix : 32'd0);

  // Signature update
  // We register the input word and update a cycle later, which keeps the macros' read data
  // off the signature loop and leaves the signature unchanged.
  logic        load;
  logic [31:0] mix_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      load      <= 1'b0;
      signature <= '1;
    end else begin
      load <= sram_valid | rf_valid;
      if (load) begin
        signature <= {signature[30:0], 1'b0} ^ (signature[31] ? Feedback : 32'd0) ^ mix_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    mix_q <= mix;
  end

endmodule
