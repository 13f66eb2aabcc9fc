// Two-flop synchronizer for signals entering the clk domain

module arran_sync2 #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] capture;

  always_ff @(posedge clk) begin
    capture <= d;
    q <= capture;
  end

endmodule
