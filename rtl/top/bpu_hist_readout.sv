// Histogram readout. Words are read in cell order, and each macro keeps its
// last word on the read port until it is read again, so we read a macro again
// only after both cells of its word have gone out and need no read buffer.
// Every beat passes through the hist_tdata register, which holds while
// hist_tready is 0.
module bpu_hist_readout #(
  parameter int HIST_BANKS = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  output logic              busy,
  output logic              read_valid,
  output logic [2:0]        read_macro,
  output logic [7:0]        read_addr,
  input  logic [7:0][127:0] macro_rdata,
  output logic [63:0]       hist_tdata,
  output logic              hist_tvalid,
  output logic              hist_tlast,
  input  logic              hist_tready
);

  localparam int BANK_BITS = $clog2(HIST_BANKS);

  logic                 active_q;
  logic [10:0]          issue_word_q;
  logic                 issue_done_q;
  logic [11:0]          beat_q;
  logic                 beat_done_q;
  logic [7:0]           pending_q;
  logic [7:0]           read_delay_q;
  logic [7:0]           arrived_q;
  logic [11:1]          issue_cell;
  logic [BANK_BITS-1:0] issue_bank;
  logic [BANK_BITS-1:0] beat_bank;
  logic [2:0]           beat_macro;
  logic [7:0]           issue_select;
  logic [7:0]           beat_select;
  logic                 out_free;
  logic                 beat_ready;
  logic                 load;
  logic                 word_sent;
  logic                 valid_q;
  logic                 last_q;
  logic [63:0]          data_q;

  // Word placement
  assign issue_cell = issue_word_q;
  assign issue_bank = issue_cell[6 +: BANK_BITS] ^ issue_cell[1 +: BANK_BITS];
  assign beat_bank = beat_q[6 +: BANK_BITS] ^ beat_q[1 +: BANK_BITS];

  if (HIST_BANKS == 8) begin : g_eight_banks
    assign read_macro = issue_bank;
    assign read_addr = {issue_cell[11:6], issue_cell[5:4]};
    assign beat_macro = beat_bank;
  end else begin : g_four_banks
    assign read_macro = {issue_bank, issue_cell[11]};
    assign read_addr = {issue_cell[10:6], issue_cell[5:3]};
    assign beat_macro = {beat_bank, beat_q[11]};
  end

  // Reads
  assign read_valid = active_q & ~issue_done_q & ~pending_q[read_macro];
  assign issue_select = read_valid ? (8'd1 << read_macro) : 8'd0;

  // Beats
  assign out_free = ~valid_q | hist_tready;
  assign beat_ready = active_q & ~beat_done_q & arrived_q[beat_macro];
  assign load = out_free & beat_ready;
  assign word_sent = load & beat_q[0];
  assign beat_select = word_sent ? (8'd1 << beat_macro) : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      issue_word_q <= 11'd0;
      issue_done_q <= 1'b0;
      beat_q <= 12'd0;
      beat_done_q <= 1'b0;
      pending_q <= 8'd0;
      read_delay_q <= 8'd0;
      arrived_q <= 8'd0;
    end else if (start) begin
      active_q <= 1'b1;
      issue_word_q <= 11'd0;
      issue_done_q <= 1'b0;
      beat_q <= 12'd0;
      beat_done_q <= 1'b0;
      pending_q <= 8'd0;
      read_delay_q <= 8'd0;
      arrived_q <= 8'd0;
    end else begin
      if (read_valid) begin
        issue_word_q <= issue_word_q + 11'd1;
        issue_done_q <= &issue_word_q;
      end
      if (load) begin
        beat_q <= beat_q + 12'd1;
        beat_done_q <= &beat_q;
      end
      if (valid_q & hist_tready & last_q) begin
        active_q <= 1'b0;
      end
      pending_q <= (pending_q | issue_select) & ~beat_select;
      read_delay_q <= issue_select;
      arrived_q <= (arrived_q | read_delay_q) & ~beat_select;
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      last_q <= 1'b0;
    end else if (out_free) begin
      valid_q <= beat_ready;
      last_q <= beat_ready & (&beat_q);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      data_q <= beat_q[0] ? macro_rdata[beat_macro][127:64] : macro_rdata[beat_macro][63:0];
    end
  end

  assign busy = active_q;
  assign hist_tdata = data_q;
  assign hist_tvalid = valid_q;
  assign hist_tlast = last_q;

endmodule
