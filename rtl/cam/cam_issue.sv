// Issue control. The FIFO head issues one packet a cycle unless it has to
// wait for the map, for room in the output queue, for an empty pipeline (a
// z-buffer clear or the end of pass two) or for a hardware clear to finish.
// The end of pass two also waits for the map, so that every pass two uses up
// exactly one map, even a pass two without points.
// We follow every packet through the front stages and through a shadow of the
// back end's slots, which gives both the empty test and the credit count.
module cam_issue #(
  parameter int FRONT_STAGES = 12,
  parameter int BE_LATENCY = 8,
  parameter int QUEUE_DEPTH = 22
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        head_valid,
  input  logic [2:0]  head_type,
  input  logic [47:0] head_fields,
  output logic        head_issue,

  input  logic        pass_two,
  input  logic        map_loaded,
  input  logic        zclear_busy,
  output logic        zclear_start,
  output logic        pass2_end,

  output logic [15:0] point_x,
  output logic [15:0] point_y,
  output logic [15:0] point_z,

  output logic        tail_valid,
  output logic        tail_marker,
  output logic        tail_pass2,
  output logic [1:0]  tail_kind,

  input  logic        be_valid,
  input  logic        res_valid_be,
  input  logic        result_taken
);

  localparam logic [2:0] TYPE_POINT = 3'd0;
  localparam logic [2:0] TYPE_PASS = 3'd4;
  localparam logic [2:0] TYPE_CLEAR = 3'd5;
  localparam logic [2:0] TYPE_READOUT = 3'd6;

  localparam int CREDIT_BITS = $clog2(QUEUE_DEPTH + 1);

  typedef enum logic [1:0] {
    CLEAR_IDLE,
    CLEAR_REQUESTED,
    CLEAR_RUNNING,
    CLEAR_FINISHED
  } clear_state_t;

  logic                         is_point;
  logic                         is_marker;
  logic                         pass_two_point;
  logic                         takes_credit;
  logic                         zbuffer_clear;
  logic                         ends_pass_two;
  logic [1:0]                   marker_kind;

  logic                         pipeline_empty;
  logic                         credit_free;
  logic                         credit_release;
  clear_state_t                 clear_state;
  logic [CREDIT_BITS-1:0]       credit_used;

  logic [FRONT_STAGES-1:0]      stage_valid;
  logic [FRONT_STAGES-1:0]      stage_marker;
  logic [FRONT_STAGES-1:0]      stage_pass2;
  logic [FRONT_STAGES-1:0][1:0] stage_kind;
  logic [BE_LATENCY:0]          slot_counted;
  logic [BE_LATENCY:1]          slot_sent;

  // Head decode
  assign is_point = head_type == TYPE_POINT;
  assign is_marker = head_type == TYPE_CLEAR || head_type == TYPE_READOUT;
  assign pass_two_point = is_point && pass_two;
  assign takes_credit = pass_two_point || is_marker;
  assign zbuffer_clear = head_type == TYPE_CLEAR && head_fields[0];
  assign ends_pass_two = head_type == TYPE_PASS && !head_fields[0] && pass_two;
  assign marker_kind = head_type == TYPE_READOUT ? 2'b01 : {head_fields[1], 1'b0};

  // Issue conditions
  assign pipeline_empty = stage_valid == '0 && !be_valid && slot_sent == '0;
  assign credit_free = credit_used < CREDIT_BITS'(QUEUE_DEPTH);

  assign head_issue = head_valid
                   && !zclear_busy
                   && (!takes_credit || credit_free)
                   && (!pass_two_point || map_loaded)
                   && (!zbuffer_clear || clear_state == CLEAR_FINISHED)
                   && (!ends_pass_two || (pipeline_empty && map_loaded));

  // Z-buffer clear sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_state <= CLEAR_IDLE;
      zclear_start <= 1'b0;
    end else begin
      zclear_start <= 1'b0;
      case (clear_state)
        CLEAR_IDLE: begin
          if (head_valid && zbuffer_clear && pipeline_empty && !zclear_busy) begin
            clear_state <= CLEAR_REQUESTED;
            zclear_start <= 1'b1;
          end
        end
        CLEAR_REQUESTED: begin
          if (zclear_busy) begin
            clear_state <= CLEAR_RUNNING;
          end
        end
        CLEAR_RUNNING: begin
          if (!zclear_busy) begin
            clear_state <= CLEAR_FINISHED;
          end
        end
        CLEAR_FINISHED: begin
          if (head_issue) begin
            clear_state <= CLEAR_IDLE;
          end
        end
      endcase
    end
  end

  // End of pass two
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass2_end <= 1'b0;
    end else begin
      pass2_end <= head_issue && ends_pass_two;
    end
  end

  // Issue stage and front control pipeline
  always_ff @(posedge clk) begin
    point_x <= head_fields[15:0];
    point_y <= head_fields[31:16];
    point_z <= head_fields[47:32];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_marker <= '0;
      stage_pass2 <= '0;
      stage_kind <= '0;
    end else begin
      stage_valid <= {stage_valid[FRONT_STAGES-2:0], head_issue && (is_point || is_marker)};
      stage_marker <= {stage_marker[FRONT_STAGES-2:0], is_marker};
      stage_pass2 <= {stage_pass2[FRONT_STAGES-2:0], pass_two};
      stage_kind <= {stage_kind[FRONT_STAGES-2:0], marker_kind};
    end
  end

  assign tail_valid = stage_valid[FRONT_STAGES-1];
  assign tail_marker = stage_marker[FRONT_STAGES-1];
  assign tail_pass2 = stage_pass2[FRONT_STAGES-1];
  assign tail_kind = stage_kind[FRONT_STAGES-1];

  // Back-end slot shadow. Bit k is the slot that entered the back end k
  // cycles ago, so the last bit lines up with res_valid_be. A counted slot
  // holds its credit until its result leaves the output queue, or until it
  // comes out of the back end empty.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_counted <= '0;
      slot_sent <= '0;
    end else begin
      slot_counted <= {slot_counted[BE_LATENCY-1:0], tail_valid && (tail_marker || tail_pass2)};
      slot_sent <= {slot_sent[BE_LATENCY-1:1], be_valid};
    end
  end

  assign credit_release = slot_counted[BE_LATENCY] && !res_valid_be;

  // Output-queue credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_used <= '0;
    end else begin
      credit_used <= credit_used
                   + CREDIT_BITS'(head_issue && takes_credit)
                   - CREDIT_BITS'(credit_release)
                   - CREDIT_BITS'(result_taken);
    end
  end

endmodule
