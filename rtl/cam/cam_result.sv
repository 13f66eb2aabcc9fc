// Output queue and result port. Results from the back end bypass an empty
// queue straight into the output register, so the queue adds no cycle while
// res_ready stays 1. Issue control holds a credit for every slot that can
// still reach the queue, so it never overflows.
module cam_result #(
  parameter int QUEUE_DEPTH = 22
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        res_valid_be,
  input  logic        res_marker_be,
  input  logic [2:0]  res_class_be,
  input  logic [11:0] res_cell_be,

  input  logic        res_ready,
  output logic        res_valid,
  output logic        res_marker,
  output logic [2:0]  res_class,
  output logic [11:0] res_cell,
  output logic        result_taken
);

  localparam int INDEX_BITS = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(QUEUE_DEPTH - 1);

  logic                  ready_held;
  logic [15:0]           entry [QUEUE_DEPTH];
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS-1:0] write_index;
  logic [COUNT_BITS-1:0] count;
  logic                  empty;
  logic                  push;
  logic                  pop;
  logic [15:0]           incoming;
  logic [15:0]           head;
  logic [15:0]           outgoing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_held <= 1'b0;
    end else begin
      ready_held <= res_ready;
    end
  end

  assign incoming = {res_marker_be, res_class_be, res_cell_be};
  assign empty = count == '0;
  assign result_taken = ready_held && (!empty || res_valid_be);
  assign push = res_valid_be && !(empty && ready_held);
  assign pop = ready_held && !empty;

  // Queue
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_index] <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= '0;
      write_index <= '0;
      count <= '0;
    end else begin
      if (pop) begin
        read_index <= read_index == LAST_INDEX ? '0 : read_index + 1'b1;
      end
      if (push) begin
        write_index <= write_index == LAST_INDEX ? '0 : write_index + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // Output register. The queue is not a power of two deep, so the head is
  // selected by index match, which leaves no undefined read past the end.
  always_comb begin
    head = '0;
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      if (read_index == INDEX_BITS'(index)) begin
        head = entry[index];
      end
    end
  end

  assign outgoing = empty ? incoming : head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= result_taken;
    end
  end

  always_ff @(posedge clk) begin
    res_marker <= outgoing[15];
    res_class <= outgoing[14:12];
    res_cell <= outgoing[11:0];
  end

endmodule
