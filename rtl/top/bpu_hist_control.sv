// Histogram clear and marker handling. After reset, and for every histogram
// clear marker, all macros are written with zeros in parallel, one address a
// cycle. A marker is taken only when all four queue heads hold it and the
// crossbar and the banks are empty, and the four markers are popped once its
// readout or clear has finished. A clear marker behind a readout marker
// therefore waits for the readout's last beat.
module bpu_hist_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       markers_aligned,
  input  logic       marker_readout,
  input  logic       marker_clear,
  input  logic       datapath_idle,
  input  logic       readout_busy,
  output logic       readout_start,
  output logic       clear_active,
  output logic [7:0] clear_addr,
  output logic       marker_pop,
  output logic       ingress_enable
);

  typedef enum logic [1:0] {
    IDLE,
    READOUT,
    CLEAR,
    POP
  } state_t;

  state_t     state_q;
  state_t     state_next;
  logic [7:0] clear_addr_q;
  logic       enable_q;
  logic       marker_ready;

  assign marker_ready = markers_aligned & datapath_idle;

  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE: begin
        if (marker_ready) begin
          if (marker_readout) begin
            state_next = READOUT;
          end else if (marker_clear) begin
            state_next = CLEAR;
          end else begin
            state_next = POP;
          end
        end
      end
      READOUT: begin
        if (!readout_busy) begin
          state_next = POP;
        end
      end
      CLEAR: begin
        if (&clear_addr_q) begin
          state_next = enable_q ? POP : IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // The reset state is CLEAR, so the hardware clear starts as reset ends.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= CLEAR;
      clear_addr_q <= 8'd0;
      enable_q <= 1'b0;
    end else begin
      state_q <= state_next;
      if (state_q == CLEAR) begin
        clear_addr_q <= clear_addr_q + 8'd1;
      end
      if ((state_q == CLEAR) & (&clear_addr_q)) begin
        enable_q <= 1'b1;
      end
    end
  end

  assign readout_start = (state_q == IDLE) & marker_ready & marker_readout;
  assign clear_active = state_q == CLEAR;
  assign clear_addr = clear_addr_q;
  assign marker_pop = state_q == POP;
  assign ingress_enable = enable_q;

endmodule
