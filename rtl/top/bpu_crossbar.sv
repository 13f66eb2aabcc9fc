// Result crossbar into the histogram banks. Each cycle the four queue heads
// are grouped by histogram word, so that the results of one point seen by
// several cameras become one update, and each group goes to its bank when the
// bank has room. Of two groups that need one bank in the same cycle, the one
// served least recently goes first and the other waits at its queue head.
// Markers stay at the heads until the histogram control pops all four.
module bpu_crossbar #(
  parameter  int HIST_BANKS = 8,
  localparam int BANK_BITS = $clog2(HIST_BANKS),
  localparam int ADDR_BITS = 11 - BANK_BITS
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [3:0]                           head_valid,
  input  logic [3:0]                           head_marker,
  input  logic [3:0][2:0]                      head_class,
  input  logic [3:0][11:0]                     head_cell,
  output logic [3:0]                           head_pop,
  input  logic                                 marker_pop,
  output logic                                 markers_aligned,
  output logic                                 marker_readout,
  output logic                                 marker_clear,
  input  logic [HIST_BANKS-1:0]                bank_room,
  output logic [HIST_BANKS-1:0]                update_valid,
  output logic [HIST_BANKS-1:0][ADDR_BITS-1:0] update_addr,
  output logic [HIST_BANKS-1:0][3:0]           update_members,
  output logic [3:0][15:0]                     update_lanes
);

  logic [3:0]                           point;
  logic [3:0][BANK_BITS-1:0]            bank;
  logic [3:0][ADDR_BITS-1:0]            addr;
  logic [3:0][15:0]                     lane;
  logic [3:0][3:0]                      same_word;
  logic [3:0][HIST_BANKS-1:0]           target;
  logic [3:0][HIST_BANKS-1:0]           choose;
  logic [3:0]                           win;
  logic [3:0]                           served;
  logic [3:0][3:0]                      precede_q;
  logic [HIST_BANKS-1:0]                select_any;
  logic [HIST_BANKS-1:0][ADDR_BITS-1:0] select_addr;
  logic [HIST_BANKS-1:0][3:0]           select_members;

  // Bank hash and lanes
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      point[i] = head_valid[i] & ~head_marker[i];
      bank[i] = head_cell[i][6 +: BANK_BITS] ^ head_cell[i][1 +: BANK_BITS];
      addr[i] = {head_cell[i][11:6], head_cell[i][5:BANK_BITS+1]};
      lane[i] = 16'd1 << {head_cell[i][0], head_class[i]};
      for (int b = 0; b < HIST_BANKS; b++) begin
        target[i][b] = point[i] & (bank[i] == BANK_BITS'(b));
      end
    end
  end

  // Same-word groups
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        same_word[i][j] = point[i] & point[j] & (head_cell[i][11:1] == head_cell[j][11:1]);
      end
    end
  end

  // Bank arbitration
  // Each bank takes the first of its heads in the priority order, and every
  // head of the same word goes with it. We choose by bank alone, so the word
  // compare stays off the routing path.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int b = 0; b < HIST_BANKS; b++) begin
        choose[i][b] = target[i][b];
        for (int j = 0; j < 4; j++) begin
          if (j != i) begin
            choose[i][b] = choose[i][b] & ~(target[j][b] & precede_q[j][i]);
          end
        end
      end
      win[i] = |(choose[i] & bank_room);
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      served[i] = 1'b0;
      for (int j = 0; j < 4; j++) begin
        served[i] = served[i] | (win[j] & same_word[j][i]);
      end
      head_pop[i] = served[i] | marker_pop;
    end
  end

  // Priority order, least recently served first
  // precede_q[j][i] is 1 when head j goes before head i.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int j = 0; j < 4; j++) begin
        for (int i = 0; i < 4; i++) begin
          precede_q[j][i] <= j < i;
        end
      end
    end else begin
      for (int j = 0; j < 4; j++) begin
        for (int i = 0; i < 4; i++) begin
          if ((j != i) & served[i] & ~served[j]) begin
            precede_q[j][i] <= 1'b1;
            precede_q[i][j] <= 1'b0;
          end
        end
      end
    end
  end

  // Routing to the banks
  // A bank gets the word address and the heads of its group. The lanes of all
  // four heads go to every bank in one register, and each bank counts the
  // lanes of its own group.
  always_comb begin
    for (int b = 0; b < HIST_BANKS; b++) begin
      select_any[b] = 1'b0;
      select_addr[b] = '0;
      select_members[b] = '0;
      for (int i = 0; i < 4; i++) begin
        if (choose[i][b]) begin
          select_any[b] = 1'b1;
          select_addr[b] = select_addr[b] | addr[i];
          select_members[b] = select_members[b] | same_word[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= '0;
    end else begin
      update_valid <= select_any & bank_room;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < HIST_BANKS; b++) begin
      if (select_any[b]) begin
        update_addr[b] <= select_addr[b];
        update_members[b] <= select_members[b];
      end
    end
    update_lanes <= lane;
  end

  // Markers
  assign markers_aligned = &(head_valid & head_marker);

  always_comb begin
    marker_readout = 1'b0;
    marker_clear = 1'b0;
    for (int i = 0; i < 4; i++) begin
      marker_readout = marker_readout | (head_valid[i] & head_marker[i] & head_class[i][0]);
      marker_clear = marker_clear | (head_valid[i] & head_marker[i] & head_class[i][1]);
    end
  end

endmodule
