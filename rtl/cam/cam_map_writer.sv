// Segmentation-map writer: takes map beats on credit and writes them as full words.
// Two beats of one row hold eight pixels, which give one word for the even column bank and
// one for the odd column bank of that row's parity, so we keep the first beat of a pair and
// write both words when the second arrives. A map counts only when map_last falls on beat
// 2,048, which sets map_loaded and holds the writer until pass two ends or the map is unloaded.

module cam_map_writer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         map_valid,
  input  logic         map_first,
  input  logic         map_last,
  input  logic [127:0] map_data,
  output logic         map_ready,
  output logic         map_loaded,
  input  logic         map_unload,
  input  logic         pass2_end,

  output logic         write_valid,
  output logic [5:0]   write_row,
  output logic [3:0]   write_group,
  output logic [127:0] write_even,
  output logic [127:0] write_odd,
  input  logic         write_taken
);

  // Port registers
  logic         beat_valid;
  logic         beat_first;
  logic         beat_last;
  logic [127:0] beat_data;
  logic         unload;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      unload     <= 1'b0;
    end else begin
      beat_valid <= map_valid;
      unload     <= map_unload;
    end
  end

  always_ff @(posedge clk) begin
    beat_first <= map_first;
    beat_last  <= map_last;
    beat_data  <= map_data;
  end

  // Beat queue
  // We keep map_ready at 1 only while the queue will hold at most one beat in the next
  // cycle. Once it falls, the port register and the round trip can still deliver nine
  // beats, and these fit in the ten entries even if the writer is held all that time.
  localparam int QueueDepth = 10;

  logic         head_valid;
  logic [129:0] head_data;
  logic [3:0]   queue_count;
  logic         pop;

  cam_map_fifo #(
    .WIDTH (130),
    .DEPTH (QueueDepth)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (beat_valid),
    .push_data  ({beat_last, beat_first, beat_data}),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head_data),
    .count      (queue_count)
  );

  // Beat index
  // The counter rests at 2,048 after a last beat, so beats up to the next first are dropped.
  logic         head_last;
  logic         head_first;
  logic [127:0] head_beat;
  logic [11:0]  beat_count;
  logic [11:0]  beat_index;
  logic         discard;

  assign head_last  = head_data[129];
  assign head_first = head_data[128];
  assign head_beat  = head_data[127:0];
  assign beat_index = head_first ? 12'd0 : beat_count;
  assign discard    = beat_index[11];

  // Pair assembly
  logic [127:0] held_beat;
  logic         map_complete;

  assign write_valid  = head_valid & ~map_loaded & ~discard & beat_index[0];
  assign write_row    = beat_index[10:5];
  assign write_group  = beat_index[4:1];
  assign write_even   = {head_beat[95:64], head_beat[31:0], held_beat[95:64], held_beat[31:0]};
  assign write_odd    = {head_beat[127:96], head_beat[63:32], held_beat[127:96], held_beat[63:32]};
  assign pop          = head_valid & ~map_loaded & (discard | ~beat_index[0] | write_taken);
  assign map_complete = write_valid & write_taken & head_last & (beat_index == 12'd2047);

  // An unload also drops the rest of a map still being written, because that map belongs
  // to the set that the NPU sends again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 12'd2048;
    end else if (unload) begin
      beat_count <= 12'd2048;
    end else if (pop && !discard) begin
      beat_count <= head_last ? 12'd2048 : beat_index + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && !beat_index[0]) begin
      held_beat <= head_beat;
    end
  end

  // Loaded flag and credit
  logic       loaded_next;
  logic [3:0] count_next;

  assign loaded_next = (map_loaded | map_complete) & ~(unload | pass2_end);
  assign count_next  = queue_count + {3'd0, beat_valid} - {3'd0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_loaded <= 1'b0;
      map_ready  <= 1'b0;
    end else begin
      map_loaded <= loaded_next;
      map_ready  <= ~loaded_next & (count_next <= 4'(QueueDepth - 9));
    end
  end

endmodule
