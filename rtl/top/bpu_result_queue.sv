// Result queue of one partition. Every result is written into the storage,
// and the head register takes it from there, or straight from the input when
// nothing older is waiting, so the head register is the spine repeater stage.
// res_ready is registered and falls while fewer than seven places are free, counted
// before this cycle's pop:
// six beats may still arrive after it falls, and one more is on its way.
module bpu_result_queue #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        res_valid,
  input  logic        res_marker,
  input  logic [2:0]  res_class,
  input  logic [11:0] res_cell,
  output logic        res_ready,
  output logic        head_valid,
  output logic        head_marker,
  output logic [2:0]  head_class,
  output logic [11:0] head_cell,
  input  logic        head_pop
);

  localparam int PTR_BITS = $clog2(DEPTH);
  localparam int READY_LIMIT = DEPTH + 1 - 7;

  logic [15:0]         store_q [DEPTH];
  logic [PTR_BITS-1:0] write_ptr_q;
  logic [PTR_BITS-1:0] read_ptr_q;
  logic [PTR_BITS:0]   waiting_q;
  logic [PTR_BITS:0]   waiting_next;
  logic                head_valid_q;
  logic [15:0]         head_q;
  logic                head_valid_next;
  logic                head_free;
  logic                store_empty;
  logic                head_load;
  logic [PTR_BITS+1:0] total_next;
  logic                ready_q;

  // Storage
  // The write does not depend on the pop, which comes late from the crossbar.
  // A result that goes straight to the head is written all the same and
  // skipped by the read pointer.
  always_ff @(posedge clk) begin
    if (res_valid) begin
      store_q[write_ptr_q] <= {res_marker, res_class, res_cell};
    end
  end

  assign head_free = ~head_valid_q | head_pop;
  assign store_empty = waiting_q == '0;
  assign head_load = head_free & (~store_empty | res_valid);
  assign waiting_next = waiting_q + {{PTR_BITS{1'b0}}, res_valid} - {{PTR_BITS{1'b0}}, head_load};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      waiting_q <= '0;
    end else begin
      if (res_valid) begin
        write_ptr_q <= write_ptr_q + 1'b1;
      end
      if (head_load) begin
        read_ptr_q <= read_ptr_q + 1'b1;
      end
      waiting_q <= waiting_next;
    end
  end

  // Head register
  assign head_valid_next = head_free ? (~store_empty | res_valid) : 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
    end else begin
      head_valid_q <= head_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_q <= store_empty ? {res_marker, res_class, res_cell} : store_q[read_ptr_q];
    end
  end

  assign head_valid = head_valid_q;
  assign head_marker = head_q[15];
  assign head_class = head_q[14:12];
  assign head_cell = head_q[11:0];

  // Result credit
  // The count leaves out this cycle's pop, which comes late from the crossbar. It is then
  // one too high at most, so res_ready can only fall early, never late.
  assign total_next = {1'b0, waiting_q} + {{(PTR_BITS + 1){1'b0}}, res_valid}
                    + {{(PTR_BITS + 1){1'b0}}, head_valid_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= total_next <= (PTR_BITS + 2)'(READY_LIMIT);
    end
  end

  assign res_ready = ready_q;

endmodule
