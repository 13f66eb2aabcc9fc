// Partition input register, input FIFO with bypass, and the broadcast credit.
module cam_ingress #(
  parameter int FIFO_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pb_valid,
  input  logic [3:0]  pb_type,
  input  logic [47:0] pb_fields,
  output logic        pb_ready,

  output logic        head_valid,
  output logic [2:0]  head_type,
  output logic [47:0] head_fields,
  input  logic        head_issue
);

  localparam int INDEX_BITS = $clog2(FIFO_DEPTH);
  localparam int COUNT_BITS = $clog2(FIFO_DEPTH + 1);

  // pb_ready is decided from the occupancy of the cycle before, so besides the
  // six beats that the credit rule allows after it falls we keep room for the
  // three that reach the port while it is decided and in the cycle it falls.
  localparam int LATE_BEATS = 9;
  localparam logic [COUNT_BITS-1:0] READY_LIMIT = COUNT_BITS'(FIFO_DEPTH - LATE_BEATS);

  logic                  input_valid;
  logic [3:0]            input_type;
  logic [47:0]           input_fields;
  logic                  input_kept;

  logic [50:0]           entry [FIFO_DEPTH];
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS-1:0] write_index;
  logic [COUNT_BITS-1:0] count;
  logic                  empty;
  logic                  push;
  logic                  pop;

  // Input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= pb_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_type <= pb_type;
    input_fields <= pb_fields;
  end

  // Reserved types never take an entry
  assign input_kept = input_valid && input_type < 4'd7;

  // Head, bypassing an empty FIFO
  assign empty = count == '0;
  assign head_valid = empty ? input_kept : 1'b1;
  assign head_type = empty ? input_type[2:0] : entry[read_index][50:48];
  assign head_fields = empty ? input_fields : entry[read_index][47:0];

  assign push = input_kept && !(empty && head_issue);
  assign pop = head_issue && !empty;

  // FIFO
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_index] <= {input_type[2:0], input_fields};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= '0;
      write_index <= '0;
      count <= '0;
    end else begin
      read_index <= read_index + INDEX_BITS'(pop);
      write_index <= write_index + INDEX_BITS'(push);
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // Broadcast credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pb_ready <= 1'b0;
    end else begin
      pb_ready <= count + COUNT_BITS'(input_valid) <= READY_LIMIT;
    end
  end

endmodule
