// IEEE 1149.1 test access port with a 4-bit instruction register. It reads the
// identification code and the BIST results and holds the mode register that
// sets test_mode and bist_mode. The controller and instruction reset with
// tap_trst_n, and the mode register also clears with rst_n, both asserted
// asynchronously so that they act with tap_tck stopped.

module bpu_tap (
  input  logic         tap_tck,
  input  logic         tap_tms,
  input  logic         tap_tdi,
  input  logic         tap_trst_n,
  output logic         tap_tdo,

  input  logic         rst_n,
  output logic         test_mode_tck,
  output logic         bist_mode_tck,

  input  logic         bist_done_all,
  input  logic [55:0]  bist_fail_all,
  input  logic [159:0] bist_signature_all
);

  localparam logic [3:0]  IDCODE = 4'b0001;
  localparam logic [3:0]  SCAN_MODE = 4'b0010;
  localparam logic [3:0]  BIST_RUN = 4'b0011;
  localparam logic [3:0]  BIST_STATUS = 4'b0100;
  localparam logic [3:0]  BIST_SIGNATURE = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE = 32'h1A7B0001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t     state;
  tap_state_t     state_next;
  logic           mode_reset_n;
  logic           bist_done_tck;
  logic [3:0]     instruction_shift;
  logic [3:0]     instruction;
  logic [159:0]   data_shift;
  logic [159:0]   data_shifted;
  logic [159:0]   data_capture;

  // rst_n is asynchronous to tap_tck, so the mode register's reset is released
  // through a synchronizer. tap_trst_n is timed as a TAP input and resets the
  // controller directly.
  logic mode_clear_n;

  assign mode_clear_n = tap_trst_n & rst_n;

  arran_reset_sync u_mode_reset_sync (
    .clk      (tap_tck),
    .rst_in_n (mode_clear_n),
    .rst_out_n(mode_reset_n)
  );

  // Controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tap_tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tap_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tap_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tap_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tap_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tap_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tap_tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  always_ff @(posedge tap_tck) begin
    if (state == CAPTURE_IR) begin
      instruction_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tap_tdi, instruction_shift[3:1]};
    end
  end

  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      instruction <= IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // Mode register
  // The clear comes straight from the reset pins and the register stays clear until
  // the synchronized release. A clear taken from the synchronizer's output has no edge
  // in simulation when both flops start low and high, and then never acts.
  always_ff @(posedge tap_tck or negedge mode_clear_n) begin
    if (!mode_clear_n) begin
      test_mode_tck <= 1'b0;
      bist_mode_tck <= 1'b0;
    end else if (!mode_reset_n) begin
      test_mode_tck <= 1'b0;
      bist_mode_tck <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      test_mode_tck <= 1'b0;
      bist_mode_tck <= 1'b0;
    end else if (state == UPDATE_IR) begin
      if (instruction_shift == SCAN_MODE) begin
        test_mode_tck <= 1'b1;
      end
      if (instruction_shift == BIST_RUN) begin
        bist_mode_tck <= 1'b1;
      end
    end
  end

  // BIST results, captured only once the done flag has crossed
  arran_sync2 u_bist_done_sync (
    .clk(tap_tck),
    .d  (bist_done_all),
    .q  (bist_done_tck)
  );

  // Data registers share one shift register, entered at the top bit of the
  // selected register's length
  always_comb begin
    data_capture = '0;
    data_shifted = {tap_tdi, data_shift[159:1]};
    case (instruction)
      IDCODE: begin
        data_capture[31:0] = IDCODE_VALUE;
        data_shifted[31] = tap_tdi;
      end
      BIST_STATUS: begin
        data_capture[56:0] = bist_done_tck ? {bist_fail_all, 1'b1} : '0;
        data_shifted[56] = tap_tdi;
      end
      BIST_SIGNATURE: begin
        data_capture = bist_done_tck ? bist_signature_all : '0;
      end
      default: begin
        data_shifted[0] = tap_tdi;
      end
    endcase
  end

  always_ff @(posedge tap_tck) begin
    if (state == CAPTURE_DR) begin
      data_shift <= data_capture;
    end else if (state == SHIFT_DR) begin
      data_shift <= data_shifted;
    end
  end

  // Test data out on the falling edge. We clear it with rst_n too, so that the
  // pin is known after a core reset while tap_tck is stopped.
  always_ff @(negedge tap_tck or negedge mode_clear_n) begin
    if (!mode_clear_n) begin
      tap_tdo <= 1'b0;
    end else if (!mode_reset_n) begin
      tap_tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tap_tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tap_tdo <= data_shift[0];
    end else begin
      tap_tdo <= 1'b0;
    end
  end

endmodule
