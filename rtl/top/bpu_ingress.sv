// Point-stream ingress. Every beat is registered at the port, packets of the
// reserved types are dropped, and the rest wait in a four-entry skid buffer
// for the broadcast. pt_tready is registered, so it is only 1 while the buffer
// can still take the beat in the input register and one more beat after it.
module bpu_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic [63:0] pt_tdata,
  input  logic        pt_tvalid,
  output logic        pt_tready,
  output logic        out_valid,
  output logic [63:0] out_data,
  input  logic        out_pop
);

  localparam int DEPTH = 4;

  logic        ready_q;
  logic        accept;
  logic        in_valid_q;
  logic [63:0] in_data_q;
  logic        keep;
  logic [63:0] skid_q [DEPTH];
  logic [1:0]  write_ptr_q;
  logic [1:0]  read_ptr_q;
  logic [2:0]  count_q;
  logic [2:0]  committed;

  assign pt_tready = ready_q;
  assign accept = pt_tvalid & ready_q;

  // Input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= accept;
    end
  end

  // The data register loads every cycle and in_valid_q qualifies it, which keeps
  // pt_tvalid off 64 enables inside its input budget.
  always_ff @(posedge clk) begin
    in_data_q <= pt_tdata;
  end

  // Type decode
  assign keep = in_valid_q & (in_data_q[63:60] < 4'd7);

  // Skid buffer
  always_ff @(posedge clk) begin
    if (keep) begin
      skid_q[write_ptr_q] <= in_data_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= 2'd0;
      read_ptr_q <= 2'd0;
      count_q <= 3'd0;
    end else begin
      if (keep) begin
        write_ptr_q <= write_ptr_q + 2'd1;
      end
      if (out_pop) begin
        read_ptr_q <= read_ptr_q + 2'd1;
      end
      count_q <= count_q + {2'd0, keep} - {2'd0, out_pop};
    end
  end

  assign out_valid = count_q != 3'd0;
  assign out_data = skid_q[read_ptr_q];

  // Port ready
  // We count a beat as taken whenever ready is 1, so pt_tvalid stays off
  // this path and the port keeps its whole input budget.
  assign committed = count_q + {2'd0, in_valid_q} + {2'd0, ready_q} - {2'd0, out_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= enable & (committed < 3'(DEPTH));
    end
  end

endmodule
