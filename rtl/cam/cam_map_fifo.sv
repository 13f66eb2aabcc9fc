// Beat queue between the map port register and the map writer, with one-hot pointers

module cam_map_fifo #(
  parameter int WIDTH = 130,
  parameter int DEPTH = 10
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic                       head_valid,
  output logic [WIDTH-1:0]           head_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int CountWidth = $clog2(DEPTH + 1);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0] write_slot;
  logic [DEPTH-1:0] read_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= DEPTH'(1);
      read_slot  <= DEPTH'(1);
      count      <= '0;
    end else begin
      if (push) begin
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      end
      if (pop) begin
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      end
      count <= count + CountWidth'(push) - CountWidth'(pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && write_slot[i]) begin
        entry[i] <= push_data;
      end
    end
  end

  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | (entry[i] & {WIDTH{read_slot[i]}});
    end
  end

  assign head_valid = (count != '0);

endmodule
