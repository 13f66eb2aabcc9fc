// One histogram bank: a short queue of word updates in front of a
// read-modify-write pipeline on a single-port macro. An update presents its
// read, and two cycles later its incremented word with the read data, so the
// bank completes one update every two cycles. An update that arrives while its
// word is being read is added to the update in flight instead of queueing.
module bpu_hist_bank #(
  parameter int ADDR_BITS = 8,
  parameter int QUEUE_DEPTH = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 update_valid,
  input  logic [ADDR_BITS-1:0] update_addr,
  input  logic [3:0]           update_members,
  input  logic [3:0][15:0]     update_lanes,
  output logic                 room,
  output logic                 idle,
  output logic                 mem_ce,
  output logic                 mem_we,
  output logic [ADDR_BITS-1:0] mem_addr,
  output logic [127:0]         mem_wdata,
  input  logic [127:0]         mem_rdata
);

  localparam int PTR_BITS = $clog2(QUEUE_DEPTH);
  localparam logic [PTR_BITS-1:0] LAST_PTR = PTR_BITS'(QUEUE_DEPTH - 1);

  logic [ADDR_BITS-1:0] queue_addr_q [QUEUE_DEPTH];
  logic [15:0][2:0]     queue_amount_q [QUEUE_DEPTH];
  logic [PTR_BITS-1:0]  write_ptr_q;
  logic [PTR_BITS-1:0]  read_ptr_q;
  logic [PTR_BITS-1:0]  next_write_ptr;
  logic [PTR_BITS-1:0]  next_ptr;
  logic [PTR_BITS:0]    count_q;
  logic [15:0][2:0]     update_amount;
  logic [ADDR_BITS-1:0] head_addr;
  logic [15:0][2:0]     head_amount;
  logic [ADDR_BITS-1:0] next_head_addr;
  logic                 queue_empty;
  logic                 head_stale_q;
  logic                 candidate_valid;
  logic [ADDR_BITS-1:0] candidate_addr;
  logic [15:0][2:0]     candidate_amount;
  logic                 update_hits_reading;
  logic                 candidate_stale;
  logic                 issue;
  logic                 update_to_reading;
  logic                 update_to_issue;
  logic                 enqueue;
  logic                 dequeue;
  logic                 reading_valid_q;
  logic [ADDR_BITS-1:0] reading_addr_q;
  logic [15:0][3:0]     reading_amount_q;
  logic [15:0][3:0]     joined_amount;
  logic                 writing_valid_q;
  logic [ADDR_BITS-1:0] writing_addr_q;
  logic [15:0][3:0]     writing_amount_q;
  logic [15:0][3:0]     merged_amount;
  logic [15:0][8:0]     lane_sum;

  // Lane counts of the arriving update
  always_comb begin
    for (int l = 0; l < 16; l++) begin
      update_amount[l] = 3'd0;
      for (int k = 0; k < 4; k++) begin
        update_amount[l] = update_amount[l] + {2'd0, update_members[k] & update_lanes[k][l]};
      end
    end
  end

  // Queue head
  // The queue need not be a power of two deep, so we select entries by index
  // match and leave no read past the last one.
  assign queue_empty = count_q == '0;
  assign next_ptr = (read_ptr_q == LAST_PTR) ? '0 : read_ptr_q + 1'b1;
  assign next_write_ptr = (write_ptr_q == LAST_PTR) ? '0 : write_ptr_q + 1'b1;

  always_comb begin
    head_addr = '0;
    head_amount = '0;
    next_head_addr = '0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (read_ptr_q == PTR_BITS'(e)) begin
        head_addr = queue_addr_q[e];
        head_amount = queue_amount_q[e];
      end
      if (next_ptr == PTR_BITS'(e)) begin
        next_head_addr = queue_addr_q[e];
      end
    end
  end

  // Issue
  // A read one cycle behind an update of the same word would see the word
  // before that update's write, so such a candidate waits. For a queued
  // candidate the compare is made a cycle ahead, in head_stale_q.
  assign candidate_valid = update_valid | ~queue_empty;
  assign candidate_addr = queue_empty ? update_addr : head_addr;
  assign candidate_amount = queue_empty ? update_amount : head_amount;
  assign update_hits_reading = reading_valid_q & (update_addr == reading_addr_q);
  assign candidate_stale = queue_empty ? update_hits_reading : head_stale_q;
  assign issue = candidate_valid & ~writing_valid_q & ~candidate_stale;

  // Merge into updates in flight
  // An update starts with at most 4 in a lane and takes in at most two more
  // arrivals, so its lane amounts stay within 12 and fit in four bits.
  assign update_to_reading = update_valid & update_hits_reading;
  assign update_to_issue = update_valid & issue & ~queue_empty & (update_addr == candidate_addr);
  assign enqueue = update_valid & ~update_to_reading & ~update_to_issue & ~(issue & queue_empty);
  assign dequeue = issue & ~queue_empty;

  always_comb begin
    for (int l = 0; l < 16; l++) begin
      joined_amount[l] = {1'b0, candidate_amount[l]} + {1'b0, update_amount[l]};
      merged_amount[l] = reading_amount_q[l] + {1'b0, update_amount[l]};
    end
  end

  // Update queue
  always_ff @(posedge clk) begin
    if (enqueue) begin
      queue_addr_q[write_ptr_q] <= update_addr;
      queue_amount_q[write_ptr_q] <= update_amount;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      count_q <= '0;
    end else begin
      if (enqueue) begin
        write_ptr_q <= next_write_ptr;
      end
      if (dequeue) begin
        read_ptr_q <= next_ptr;
      end
      count_q <= count_q + {{PTR_BITS{1'b0}}, enqueue} - {{PTR_BITS{1'b0}}, dequeue};
    end
  end

  // Stale check a cycle ahead
  // Only an entry already queued behind the issuing one can match it, since
  // an update arriving with the issuing word joins it instead of queueing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_stale_q <= 1'b0;
    end else begin
      head_stale_q <= dequeue & (count_q > (PTR_BITS + 1)'(1)) & (next_head_addr == candidate_addr);
    end
  end

  // The crossbar decides a cycle ahead, so we keep a place for the update now
  // at the input as well.
  assign room = ({1'b0, count_q} + {{(PTR_BITS + 1){1'b0}}, update_valid}) < (PTR_BITS + 2)'(QUEUE_DEPTH);
  assign idle = ~update_valid & queue_empty & ~reading_valid_q & ~writing_valid_q;

  // Read-modify-write stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading_valid_q <= 1'b0;
      writing_valid_q <= 1'b0;
    end else begin
      reading_valid_q <= issue;
      writing_valid_q <= reading_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      reading_addr_q <= candidate_addr;
      for (int l = 0; l < 16; l++) begin
        reading_amount_q[l] <= update_to_issue ? joined_amount[l] : {1'b0, candidate_amount[l]};
      end
    end
    if (reading_valid_q) begin
      writing_addr_q <= reading_addr_q;
      writing_amount_q <= update_to_reading ? merged_amount : reading_amount_q;
    end
  end

  // Macro request
  assign mem_ce = writing_valid_q | issue;
  assign mem_we = writing_valid_q;
  assign mem_addr = writing_valid_q ? writing_addr_q : candidate_addr;

  // Saturating increments
  always_comb begin
    for (int l = 0; l < 16; l++) begin
      lane_sum[l] = {1'b0, mem_rdata[8*l +: 8]} + {5'd0, writing_amount_q[l]};
      mem_wdata[8*l +: 8] = lane_sum[l][8] ? 8'hFF : lane_sum[l][7:0];
    end
  end

endmodule
