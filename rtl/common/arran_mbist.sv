// March C- controller for a group of 256 x 128 SRAMs and 128 x 64 register files.
// All macros run the same operation in the same cycle, one operation a cycle, and a
// register file joins in only at addresses 0 to 127. Read data comes back two cycles after
// its operation, where each macro's word is compared with the expected background into a
// sticky fail flag and folded into the signature.

module arran_mbist #(
  parameter int N_SRAM = 8,
  parameter int N_RF   = 4
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                bist_mode,
  input  logic                                bist_start,

  output logic                                sram_ce,
  output logic                                sram_we,
  output logic [7:0]                          sram_addr,
  output logic [127:0]                        sram_wdata,

  output logic                                rf_ren,
  output logic [6:0]                          rf_raddr,
  output logic                                rf_wen,
  output logic [6:0]                          rf_waddr,
  output logic [63:0]                         rf_wdata,
  output logic [63:0]                         rf_wmask,

  input  logic [N_SRAM*128-1:0]               sram_rdata,
  input  logic [(N_RF > 0 ? N_RF*64 : 1)-1:0] rf_rdata,

  output logic                                bist_done,
  output logic [N_SRAM+N_RF-1:0]              bist_fail,
  output logic [31:0]                         bist_signature
);

  // March elements
  // 0 up(w0), 1 up(r0, w1), 2 up(r1, w0), 3 down(r0, w1), 4 down(r1, w0), 5 up(r0)
  logic       running;
  logic [2:0] element;
  logic [7:0] address;
  logic       second;
  logic       clear;
  logic       launch;

  assign clear  = ~rst_n | ~bist_mode;
  assign launch = bist_start & ~running;

  logic read_op;
  logic read_value;
  logic write_value;
  logic down;
  logic address_done;
  logic element_done;

  assign read_op      = (element != 3'd0) & ~second;
  assign read_value   = (element == 3'd2) | (element == 3'd4);
  assign write_value  = (element == 3'd1) | (element == 3'd3);
  assign down         = (element == 3'd3) | (element == 3'd4);
  assign address_done = (element == 3'd0) | (element == 3'd5) | second;
  assign element_done = address_done & (down ? (address == 8'd0) : (address == 8'd255));

  always_ff @(posedge clk) begin
    if (clear) begin
      running <= 1'b0;
      element <= 3'd0;
      address <= 8'd0;
      second  <= 1'b0;
    end else if (launch) begin
      running <= 1'b1;
      element <= 3'd0;
      address <= 8'd0;
      second  <= 1'b0;
    end else if (running) begin
      second <= ~address_done;
      if (element_done) begin
        running <= (element != 3'd5);
        element <= element + 3'd1;
        address <= ((element == 3'd2) | (element == 3'd3)) ? 8'd255 : 8'd0;
      end else if (address_done) begin
        address <= down ? address - 8'd1 : address + 8'd1;
      end
    end
  end

  // Macro requests
  logic op_value;
  logic rf_active;

  assign op_value  = read_op ? read_value : write_value;
  assign rf_active = running & ~address[7];

  assign sram_ce    = running;
  assign sram_we    = running & ~read_op;
  assign sram_addr  = address;
  assign sram_wdata = {128{op_value}};
  assign rf_ren     = rf_active & read_op;
  assign rf_raddr   = address[6:0];
  assign rf_wen     = rf_active & ~read_op;
  assign rf_waddr   = address[6:0];
  assign rf_wdata   = {64{op_value}};
  assign rf_wmask   = '1;

  // Read return pipeline
  // check marks the cycle the read data is back, finish the last read of the run.
  logic [1:0] check;
  logic [1:0] check_rf;
  logic [1:0] expect_value;
  logic [2:0] finish;

  always_ff @(posedge clk) begin
    if (clear || launch) begin
      check    <= 2'b00;
      check_rf <= 2'b00;
      finish   <= 3'b000;
    end else begin
      check    <= {check[0], running & read_op};
      check_rf <= {check_rf[0], rf_active & read_op};
      finish   <= {finish[1:0], running & (element == 3'd5) & (address == 8'd255)};
    end
  end

  always_ff @(posedge clk) begin
    expect_value <= {expect_value[0], read_value};
  end

  // Compare and fail flags
  logic [N_SRAM+N_RF-1:0] mismatch;

  // The background is all zeros or all ones, so one reduction of each kind does the compare
  for (genvar k = 0; k < N_SRAM; k++) begin : g_sram_check
    logic [127:0] word;
    assign word        = sram_rdata[128*k +: 128];
    assign mismatch[k] = check[1] & (expect_value[1] ? ~&word : |word);
  end

  for (genvar j = 0; j < N_RF; j++) begin : g_rf_check
    logic [63:0] word;
    assign word               = rf_rdata[64*j +: 64];
    assign mismatch[N_SRAM+j] = check_rf[1] & (expect_value[1] ? ~&word : |word);
  end

  always_ff @(posedge clk) begin
    if (clear || launch) begin
      bist_fail <= '0;
      bist_done <= 1'b0;
    end else begin
      bist_fail <= bist_fail | mismatch;
      bist_done <= bist_done | finish[2];
    end
  end

  // Signature
  arran_misr #(
    .N_SRAM (N_SRAM),
    .N_RF   (N_RF)
  ) u_misr (
    .clk        (clk),
    .clear      (clear | launch),
    .sram_valid (check[1]),
    .rf_valid   (check_rf[1]),
    .sram_rdata (sram_rdata),
    .rf_rdata   (rf_rdata),
    .signature  (bist_signature)
  );

endmodule
