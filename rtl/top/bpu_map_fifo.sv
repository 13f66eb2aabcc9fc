// Asynchronous FIFO of the map queue, written on npu_clk_int and read on clk.
// Both pointers cross in Gray code through two-flop synchronizers, and a word is
// read from its storage entry only once the write pointer that covers it has
// crossed. The write pointer is cleared only while the read side is stopped,
// and the read side restarts only once the NPU side has acknowledged that clear.

module bpu_map_fifo #(
  parameter int WIDTH = 132,
  parameter int DEPTH = 8
) (
  input  logic             npu_clk_int,
  input  logic             write_clear,
  input  logic             push,
  input  logic [WIDTH-1:0] write_word,
  output logic [$clog2(DEPTH):0] write_fill,

  input  logic             clk,
  input  logic             read_clear,
  input  logic             pop,
  output logic             empty,
  output logic [WIDTH-1:0] read_word
);

  localparam int ADDR = $clog2(DEPTH);

  logic [WIDTH-1:0] storage [DEPTH];

  logic [ADDR:0] write_pointer;
  logic [ADDR:0] write_pointer_next;
  logic [ADDR:0] write_gray;
  logic [ADDR:0] write_gray_core;
  logic [ADDR:0] read_pointer;
  logic [ADDR:0] read_pointer_next;
  logic [ADDR:0] read_gray;
  logic [ADDR:0] read_gray_npu;
  logic [ADDR:0] read_pointer_npu;

  // Write side
  assign write_pointer_next = write_pointer + 1'b1;

  always_ff @(posedge npu_clk_int) begin
    if (push) begin
      storage[write_pointer[ADDR-1:0]] <= write_word;
    end
  end

  always_ff @(posedge npu_clk_int) begin
    if (write_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  arran_sync2 #(
    .WIDTH(ADDR + 1)
  ) u_read_pointer_sync (
    .clk(npu_clk_int),
    .d  (read_gray),
    .q  (read_gray_npu)
  );

  // Fill level seen by the writer
  always_comb begin
    read_pointer_npu[ADDR] = read_gray_npu[ADDR];
    for (int bit_index = ADDR - 1; bit_index >= 0; bit_index--) begin
      read_pointer_npu[bit_index] = read_pointer_npu[bit_index + 1] ^ read_gray_npu[bit_index];
    end
  end

  assign write_fill = write_pointer - read_pointer_npu;

  // Read side
  assign read_pointer_next = read_pointer + 1'b1;

  always_ff @(posedge clk) begin
    if (read_clear) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  arran_sync2 #(
    .WIDTH(ADDR + 1)
  ) u_write_pointer_sync (
    .clk(clk),
    .d  (write_gray),
    .q  (write_gray_core)
  );

  assign empty = read_gray == write_gray_core;
  assign read_word = storage[read_pointer[ADDR-1:0]];

endmodule
