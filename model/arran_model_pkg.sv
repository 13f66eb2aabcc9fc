// Bit-exact reference model of Arran-BPU
`timescale 1ns / 1ps
package arran_model_pkg;

  localparam int CAMERAS = 4;
  localparam int CLASSES = 8;
  localparam int GRID_CELLS = 4096;
  localparam int IMAGE_COLUMNS = 128;
  localparam int IMAGE_ROWS = 64;
  localparam int MAP_BEATS = 2048;

  // Packet types
  localparam bit [3:0] TYPE_POINT = 4'd0;
  localparam bit [3:0] TYPE_MATRIX = 4'd1;
  localparam bit [3:0] TYPE_ORIGIN = 4'd2;
  localparam bit [3:0] TYPE_SCALE = 4'd3;
  localparam bit [3:0] TYPE_PASS = 4'd4;
  localparam bit [3:0] TYPE_CLEAR = 4'd5;
  localparam bit [3:0] TYPE_READOUT = 4'd6;

  localparam bit [31:0] IDCODE = 32'h1A7B0001;
  localparam bit [31:0] MISR_TAPS = 32'h00400007;

  typedef struct {
    longint    q0;
    longint    q1;
    longint    q2;
    bit        in_front;
    bit [15:0] depth;
    int        lead;
    bit [16:0] reciprocal;
    longint    u4;
    longint    v4;
    bit        on_image;
    int        u0;
    int        v0;
    int        fu;
    int        fv;
    int        zx;
    int        zy;
  } projection_t;

  typedef struct {
    longint column;
    longint row;
    bit     in_grid;
    int     index;
  } bev_t;

  // Reciprocal
  function automatic bit [15:0] reciprocal_seed(int index);
    return 16'((64'd1 << 23) / (129 + 2 * index));
  endfunction

  function automatic int leading_one(bit [15:0] value);
    int position;
    position = -1;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (value[bit_index]) begin
        position = bit_index;
      end
    end
    return position;
  endfunction

  function automatic bit [16:0] reciprocal(bit [15:0] depth, output int lead);
    bit [15:0] normalized;
    bit [15:0] seed;
    bit [31:0] estimate;
    bit [16:0] correction;
    bit [32:0] product;
    lead = leading_one(depth);
    normalized = depth << (15 - lead);
    seed = reciprocal_seed(int'(normalized[14:9]));
    estimate = normalized * seed;
    correction = 17'((33'h1_0000_0000 - 33'(estimate)) >> 15);
    product = 33'(seed) * 33'(correction);
    return 17'(product >> 16);
  endfunction

  // Projection, depth test and pixel coordinates
  function automatic projection_t project(int coefficient[3][4], bit [15:0] x, bit [15:0] y,
                                          bit [15:0] z);
    projection_t result;
    longint accumulator[3];
    longint point[3];
    longint product;
    point[0] = longint'($signed(x));
    point[1] = longint'($signed(y));
    point[2] = longint'($signed(z));
    for (int row = 0; row < 3; row++) begin
      accumulator[row] = longint'(coefficient[row][3]) <<< 8;
      for (int column = 0; column < 3; column++) begin
        accumulator[row] += longint'(coefficient[row][column]) * point[column];
      end
    end
    result.q0 = accumulator[0] >>> 10;
    result.q1 = accumulator[1] >>> 10;
    result.q2 = accumulator[2] >>> 10;
    result.in_front = (result.q2 >= 128) && (result.q2 <= 65535);
    result.on_image = 1'b0;
    result.depth = 16'(result.q2);
    result.lead = 0;
    result.reciprocal = '0;
    result.u4 = 0;
    result.v4 = 0;
    result.u0 = 0;
    result.v0 = 0;
    result.fu = 0;
    result.fv = 0;
    result.zx = 0;
    result.zy = 0;
    if (!result.in_front) begin
      return result;
    end

    result.reciprocal = reciprocal(result.depth, result.lead);
    product = result.q0 * longint'(result.reciprocal);
    result.u4 = product >>> (12 + result.lead);
    product = result.q1 * longint'(result.reciprocal);
    result.v4 = product >>> (12 + result.lead);
    result.on_image = (result.u4 >= 0) && (result.u4 <= 2031) && (result.v4 >= 0) &&
                      (result.v4 <= 1007);
    if (result.on_image) begin
      result.u0 = int'(result.u4 >>> 4);
      result.v0 = int'(result.v4 >>> 4);
      result.fu = int'(result.u4 & 15);
      result.fv = int'(result.v4 & 15);
      result.zx = result.u0 >> 1;
      result.zy = result.v0 >> 1;
    end
    return result;
  endfunction

  // BEV cell
  function automatic bev_t bev_cell(bit [15:0] x, bit [15:0] y, bit [15:0] origin_x,
                                    bit [15:0] origin_y, bit [15:0] scale);
    bev_t result;
    longint offset;
    offset = longint'($signed(x)) - longint'($signed(origin_x));
    result.column = (offset * longint'(scale)) >>> 20;
    offset = longint'($signed(y)) - longint'($signed(origin_y));
    result.row = (offset * longint'(scale)) >>> 20;
    result.in_grid = (result.column >= 0) && (result.column <= 63) && (result.row >= 0) &&
                    (result.row <= 63);
    result.index = result.in_grid ? int'(result.row * 64 + result.column) : 0;
    return result;
  endfunction

  // Bilinear class sums and argmax
  function automatic int winning_class(bit [31:0] pixel[2][2], int fu, int fv);
    int weight[2][2];
    int sum;
    int best_sum;
    int best_class;
    weight[0][0] = (16 - fu) * (16 - fv);
    weight[1][0] = fu * (16 - fv);
    weight[0][1] = (16 - fu) * fv;
    weight[1][1] = fu * fv;
    best_sum = -1;
    best_class = 0;
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      sum = 0;
      for (int dx = 0; dx < 2; dx++) begin
        for (int dy = 0; dy < 2; dy++) begin
          sum += weight[dx][dy] * int'(pixel[dx][dy][4*class_index+:4]);
        end
      end
      if (sum > best_sum) begin
        best_sum = sum;
        best_class = class_index;
      end
    end
    return best_class;
  endfunction

  // Histogram bank of a cell for either bank count
  function automatic int histogram_bank(int cell_index, int banks);
    bit [5:0] row;
    bit [5:0] column;
    row = 6'(cell_index >> 6);
    column = 6'(cell_index);
    if (banks == 8) begin
      return int'(row[2:0] ^ column[3:1]);
    end
    return int'(row[1:0] ^ column[2:1]);
  endfunction

  // One segmentation map, 64 rows of 128 pixels
  class map_image;
    bit [31:0] pixel[IMAGE_ROWS][IMAGE_COLUMNS];
    int        set_index;
    int        label;

    function bit [127:0] beat(int index);
      bit [127:0] data;
      int row;
      int column;
      row = index / 32;
      column = 4 * (index % 32);
      for (int lane = 0; lane < 4; lane++) begin
        data[32*lane+:32] = pixel[row][column+lane];
      end
      return data;
    endfunction
  endclass

  // State of the block as seen at its ports, advanced packet by packet in stream order
  class arran_model;
    int         coefficient[CAMERAS][3][4];
    bit [15:0]  origin_x;
    bit [15:0]  origin_y;
    bit [15:0]  scale;
    bit         pass_two;
    bit [15:0]  zbuffer[CAMERAS][32][64];
    bit [7:0]   histogram[GRID_CELLS][CLASSES];
    map_image   loaded[CAMERAS];
    map_image   pending[CAMERAS][$];
    int         owed[CAMERAS];
    bit         readout_ready;
    int         errors;
    string      last_error;
    int         points;
    int         results;
    int         saturated;
    int         occluded;

    function new();
      reset();
    endfunction

    // rst_n
    function void reset();
      for (int camera = 0; camera < CAMERAS; camera++) begin
        for (int row = 0; row < 3; row++) begin
          for (int column = 0; column < 4; column++) begin
            coefficient[camera][row][column] = 0;
          end
        end
        loaded[camera] = null;
        pending[camera].delete();
        owed[camera] = 0;
      end
      origin_x = '0;
      origin_y = '0;
      scale = 16'h1000;
      pass_two = 1'b0;
      clear_zbuffer();
      clear_histogram();
      readout_ready = 1'b0;
    endfunction

    // A whole map from the NPU. A camera whose pass two ended before it had a map gives its
    // next map away unused.
    function void map_arrived(int camera, map_image image);
      if (owed[camera] > 0) begin
        owed[camera]--;
        return;
      end
      pending[camera].push_back(image);
    endfunction

    function void clear_zbuffer();
      for (int camera = 0; camera < CAMERAS; camera++) begin
        for (int row = 0; row < 32; row++) begin
          for (int column = 0; column < 64; column++) begin
            zbuffer[camera][row][column] = 16'hFFFF;
          end
        end
      end
    endfunction

    function void clear_histogram();
      for (int cell_index = 0; cell_index < GRID_CELLS; cell_index++) begin
        for (int class_index = 0; class_index < CLASSES; class_index++) begin
          histogram[cell_index][class_index] = '0;
        end
      end
    endfunction

    function bit [63:0] readout_beat(int cell_index);
      bit [63:0] data;
      for (int class_index = 0; class_index < CLASSES; class_index++) begin
        data[8*class_index+:8] = histogram[cell_index][class_index];
      end
      return data;
    endfunction

    function projection_t view(int camera, bit [63:0] data);
      return project(coefficient[camera], data[15:0], data[31:16], data[47:32]);
    endfunction

    function void packet(bit [63:0] data);
      case (data[63:60])
        TYPE_POINT: begin
          point(data);
        end
        TYPE_MATRIX: begin
          if (data[37:36] != 2'd3) begin
            coefficient[data[41:40]][data[37:36]][data[33:32]] = int'($signed(data[17:0]));
          end
        end
        TYPE_ORIGIN: begin
          origin_x = data[15:0];
          origin_y = data[31:16];
        end
        TYPE_SCALE: begin
          scale = data[15:0];
        end
        TYPE_PASS: begin
          if (pass_two && !data[0]) begin
            end_pass_two();
          end
          pass_two = data[0];
        end
        TYPE_CLEAR: begin
          if (data[0]) begin
            clear_zbuffer();
          end
          if (data[1]) begin
            clear_histogram();
          end
        end
        TYPE_READOUT: begin
          readout_ready = 1'b1;
        end
        default: begin
        end
      endcase
    endfunction

    // Every pass two uses up one map of each camera, even a pass two without points
    function void end_pass_two();
      for (int camera = 0; camera < CAMERAS; camera++) begin
        if (loaded[camera] == null) begin
          if (pending[camera].size() > 0) begin
            void'(pending[camera].pop_front());
          end else begin
            owed[camera]++;
          end
        end
        loaded[camera] = null;
      end
    endfunction

    function void point(bit [63:0] data);
      bev_t bev;
      projection_t projection;
      bit [31:0] corner[2][2];
      bit [16:0] limit;
      int class_index;
      points++;
      bev = bev_cell(data[15:0], data[31:16], origin_x, origin_y, scale);
      for (int camera = 0; camera < CAMERAS; camera++) begin
        if (pass_two && loaded[camera] == null) begin
          if (pending[camera].size() == 0) begin
            errors++;
            last_error = $sformatf("pass-two point %0d has no whole map for camera %0d", points,
                                   camera);
            continue;
          end
          loaded[camera] = pending[camera].pop_front();
        end
        projection = view(camera, data);
        if (!projection.in_front || !projection.on_image || !bev.in_grid) begin
          continue;
        end

        if (!pass_two) begin
          if (projection.depth < zbuffer[camera][projection.zy][projection.zx]) begin
            zbuffer[camera][projection.zy][projection.zx] = projection.depth;
          end
          continue;
        end

        limit = 17'(zbuffer[camera][projection.zy][projection.zx]) + 17'd64;
        if (17'(projection.depth) > limit) begin
          occluded++;
          continue;
        end
        for (int dx = 0; dx < 2; dx++) begin
          for (int dy = 0; dy < 2; dy++) begin
            corner[dx][dy] = loaded[camera].pixel[projection.v0+dy][projection.u0+dx];
          end
        end
        class_index = winning_class(corner, projection.fu, projection.fv);
        results++;
        if (histogram[bev.index][class_index] == 8'd255) begin
          saturated++;
        end else begin
          histogram[bev.index][class_index]++;
        end
      end
    endfunction
  endclass

  // BIST
  function automatic bit [31:0] misr_step(bit [31:0] signature, bit [31:0] data);
    return {signature[30:0], 1'b0} ^ (signature[31] ? MISR_TAPS : 32'h0) ^ data;
  endfunction

  function automatic bit [31:0] rotate_left(bit [31:0] value, int amount);
    int shift;
    shift = amount % 32;
    if (shift == 0) begin
      return value;
    end
    return (value << shift) | (value >> (32 - shift));
  endfunction

  // A read-data bit of one macro that always reads as one value. Macros are numbered as their
  // fail flags.
  typedef struct {
    int macro;
    int position;
    bit value;
  } stuck_bit_t;

  typedef stuck_bit_t stuck_list_t[$];

  function automatic bit [127:0] read_back(bit [127:0] word, int macro, stuck_list_t stuck);
    foreach (stuck[index]) begin
      if (stuck[index].macro == macro) begin
        word[stuck[index].position] = stuck[index].value;
      end
    end
    return word;
  endfunction

  // March C- with the given stuck read bits: SRAMs are macros 0 to srams-1 (256 x 128),
  // register files follow them (128 x 64). Returns the signature, counts reads that miss and
  // sets the fail flag of each macro that missed.
  function automatic bit [31:0] march_with_faults(int srams, int regfiles, stuck_list_t stuck,
                                                  output int mismatches,
                                                  output bit [15:0] failing);
    bit [127:0] sram_word[8][256];
    bit [63:0] regfile_word[4][128];
    bit [31:0] signature;
    bit [31:0] compacted;
    bit [31:0] fold;
    bit [127:0] sram_expected;
    bit [63:0] regfile_expected;
    bit [127:0] word;
    int address;
    bit descending;
    // Each element: direction, then up to two operations coded as 0 = w0, 1 = w1, 2 = r0, 3 = r1
    int element_direction[6];
    int element_first[6];
    int element_second[6];
    element_direction = '{0, 0, 0, 1, 1, 0};
    element_first = '{0, 2, 3, 2, 3, 2};
    element_second = '{-1, 1, 0, 1, 0, -1};
    mismatches = 0;
    failing = '0;
    signature = 32'hFFFF_FFFF;

    for (int element = 0; element < 6; element++) begin
      descending = element_direction[element] == 1;
      for (int step = 0; step < 256; step++) begin
        address = descending ? 255 - step : step;
        for (int slot = 0; slot < 2; slot++) begin
          int operation;
          operation = (slot == 0) ? element_first[element] : element_second[element];
          if (operation < 0) begin
            continue;
          end
          if (operation < 2) begin
            for (int macro = 0; macro < srams; macro++) begin
              sram_word[macro][address] = {128{operation[0]}};
            end
            if (address < 128) begin
              for (int macro = 0; macro < regfiles; macro++) begin
                regfile_word[macro][address] = {64{operation[0]}};
              end
            end
            continue;
          end

          sram_expected = {128{operation[0]}};
          regfile_expected = {64{operation[0]}};
          compacted = '0;
          for (int macro = 0; macro < srams; macro++) begin
            word = read_back(sram_word[macro][address], macro, stuck);
            if (word != sram_expected) begin
              mismatches++;
              failing[macro] = 1'b1;
            end
            fold = word[31:0] ^ word[63:32] ^ word[95:64] ^ word[127:96];
            compacted ^= rotate_left(fold, 3 * macro);
          end
          if (address < 128) begin
            for (int macro = 0; macro < regfiles; macro++) begin
              word = read_back({64'h0, regfile_word[macro][address]}, srams + macro, stuck);
              if (word[63:0] != regfile_expected) begin
                mismatches++;
                failing[srams+macro] = 1'b1;
              end
              fold = word[31:0] ^ word[63:32];
              compacted ^= rotate_left(fold, 3 * (srams + macro));
            end
          end
          signature = misr_step(signature, compacted);
        end
      end
    end
    return signature;
  endfunction

  // March C- on fault-free macros
  function automatic bit [31:0] march_signature(int srams, int regfiles, output int mismatches);
    stuck_list_t none;
    bit [15:0] failing;
    return march_with_faults(srams, regfiles, none, mismatches, failing);
  endfunction

  function automatic bit [31:0] partition_signature(output int mismatches);
    return march_signature(8, 4, mismatches);
  endfunction

  function automatic bit [31:0] histogram_signature(output int mismatches);
    return march_signature(8, 0, mismatches);
  endfunction

endpackage
