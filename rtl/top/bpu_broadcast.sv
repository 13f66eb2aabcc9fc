// Broadcast repeater register from the ingress to the four partitions.
module bpu_broadcast (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  output logic        in_pop,
  input  logic [3:0]  pb_ready,
  output logic        pb_valid,
  output logic [63:0] pb_data
);

  logic credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= &pb_ready;
    end
  end

  assign in_pop = in_valid & credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pb_valid <= 1'b0;
    end else begin
      pb_valid <= in_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (in_pop) begin
      pb_data <= in_data;
    end
  end

endmodule
