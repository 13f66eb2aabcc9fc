// Stimulus helpers for the Arran-BPU testbench
`timescale 1ns / 1ps
package arran_tb_pkg;
  import arran_model_pkg::*;

  // Own generator, so that every simulator draws the same stimulus for a seed
  class random_stream;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) begin
        state = 64'd1;
      end
    endfunction

    function bit [31:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int range(int low, int high);
      bit [31:0] span;
      span = 32'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

    function bit [63:0] wide();
      bit [31:0] high;
      high = next();
      return {high, next()};
    endfunction
  endclass

  // One packet on the map stream. Without its last flag it runs into the next packet. A packet
  // sent back to back follows the previous one without the driver's two idle cycles.
  class map_job;
    int       camera;
    map_image image;
    int       length;
    bit       last;
    bit       back_to_back;
  endclass

  // Packets
  function automatic bit [63:0] point_packet(int x, int y, int z);
    return {TYPE_POINT, 12'h000, 16'(z), 16'(y), 16'(x)};
  endfunction

  function automatic bit [63:0] matrix_packet(int camera, int row, int column, int value);
    bit [63:0] data;
    data = '0;
    data[63:60] = TYPE_MATRIX;
    data[41:40] = 2'(camera);
    data[37:36] = 2'(row);
    data[33:32] = 2'(column);
    data[17:0] = 18'(value);
    return data;
  endfunction

  function automatic bit [63:0] origin_packet(int x, int y);
    return {TYPE_ORIGIN, 28'h0, 16'(y), 16'(x)};
  endfunction

  function automatic bit [63:0] scale_packet(int scale);
    return {TYPE_SCALE, 44'h0, 16'(scale)};
  endfunction

  function automatic bit [63:0] pass_packet(bit two);
    return {TYPE_PASS, 59'h0, two};
  endfunction

  function automatic bit [63:0] clear_packet(bit zbuffer, bit histogram);
    return {TYPE_CLEAR, 58'h0, histogram, zbuffer};
  endfunction

  function automatic bit [63:0] readout_packet();
    return {TYPE_READOUT, 60'h0};
  endfunction

  // Fills the bits that a packet's type leaves reserved
  function automatic bit [63:0] with_noise(bit [63:0] data, bit [63:0] noise);
    bit [63:0] used;
    case (data[63:60])
      TYPE_POINT: used = 64'h0000_FFFF_FFFF_FFFF;
      TYPE_MATRIX: used = 64'h0000_0333_0003_FFFF;
      TYPE_ORIGIN: used = 64'h0000_0000_FFFF_FFFF;
      TYPE_SCALE: used = 64'h0000_0000_0000_FFFF;
      TYPE_PASS: used = 64'h0000_0000_0000_0001;
      TYPE_CLEAR: used = 64'h0000_0000_0000_0003;
      TYPE_READOUT: used = 64'h0;
      default: used = 64'h0FFF_FFFF_FFFF_FFFF;
    endcase
    used[63:60] = 4'hF;
    return (data & used) | (noise & ~used);
  endfunction

  // Matrices, coefficients in Q8.10
  localparam int ONE = 1024;

  // Four cameras looking along +x, +y, -x and -y with a 32-pixel focal length, so that
  // neighbouring cameras share a 36 degree wedge of the scene.
  function automatic int ring_coefficient(int camera, int row, int column);
    int forward[4][3];
    int right[4][3];
    forward = '{'{1, 0, 0}, '{0, 1, 0}, '{-1, 0, 0}, '{0, -1, 0}};
    right = '{'{0, -1, 0}, '{1, 0, 0}, '{0, 1, 0}, '{-1, 0, 0}};
    if (column == 3) begin
      return 0;
    end
    case (row)
      0: return ONE * (64 * forward[camera][column] + 32 * right[camera][column]);
      1: return ONE * (32 * forward[camera][column] - (column == 2 ? 32 : 0));
      default: return ONE * forward[camera][column];
    endcase
  endfunction

  // Depth is x, u = 64 + 8 y / x and v = 32 + 8 z / x, which makes directed points easy to aim
  function automatic int aim_coefficient(int row, int column);
    int table_value[3][4];
    table_value = '{'{64 * ONE, 8 * ONE, 0, 0}, '{32 * ONE, 0, 8 * ONE, 0}, '{ONE, 0, 0, 0}};
    return table_value[row][column];
  endfunction

  // Maps
  localparam int MAP_RANDOM = 0;
  localparam int MAP_EXTREMES = 1;
  localparam int MAP_REGIONS = 2;
  localparam int MAP_FLAT = 3;

  class map_maker;
    random_stream source;

    function new(random_stream stream);
      source = stream;
    endfunction

    function map_image make(int style, int label);
      map_image image;
      bit [31:0] flat;
      image = new();
      image.label = label;
      flat = source.next();
      for (int row = 0; row < IMAGE_ROWS; row++) begin
        for (int column = 0; column < IMAGE_COLUMNS; column++) begin
          bit [31:0] value;
          bit [31:0] noise;
          int dominant;
          noise = source.next();
          case (style)
            MAP_EXTREMES: begin
              for (int class_index = 0; class_index < CLASSES; class_index++) begin
                value[4*class_index+:4] = noise[class_index] ? 4'hF : 4'h0;
              end
            end
            MAP_REGIONS: begin
              dominant = ((column / 8) + (row / 8) + label) % CLASSES;
              value = noise & 32'h5555_5555;
              value[4*dominant+:4] = 4'(12 + noise[31:30]);
            end
            MAP_FLAT: begin
              value = flat;
            end
            default: begin
              value = noise;
            end
          endcase
          image.pixel[row][column] = value;
        end
      end
      return image;
    endfunction
  endclass

  typedef bit [63:0] packet_list_t[$];

  // Scenes: matrices, grids and points
  class scene_builder;
    random_stream source;
    int           matrix[CAMERAS][3][4];
    int           misses;

    function new(random_stream stream);
      source = stream;
      misses = 0;
    endfunction

    // The camera ring, each coefficient moved by up to the spread in LSBs
    function packet_list_t ring(int spread);
      for (int camera = 0; camera < CAMERAS; camera++) begin
        for (int row = 0; row < 3; row++) begin
          for (int column = 0; column < 4; column++) begin
            matrix[camera][row][column] = ring_coefficient(camera, row, column);
            if (spread > 0) begin
              matrix[camera][row][column] += source.range(-spread, spread);
            end
          end
        end
      end
      return matrices();
    endfunction

    function packet_list_t aim();
      for (int camera = 0; camera < CAMERAS; camera++) begin
        for (int row = 0; row < 3; row++) begin
          for (int column = 0; column < 4; column++) begin
            matrix[camera][row][column] = aim_coefficient(row, column);
          end
        end
      end
      return matrices();
    endfunction

    function packet_list_t matrices();
      packet_list_t packets;
      for (int camera = 0; camera < CAMERAS; camera++) begin
        for (int row = 0; row < 3; row++) begin
          for (int column = 0; column < 4; column++) begin
            packets.push_back(matrix_packet(camera, row, column, matrix[camera][row][column]));
          end
        end
      end
      return packets;
    endfunction

    // The y (or z) that gives an exact u4 (or v4) at a depth under the aim matrix
    function int aim_offset(int depth, int target, bit vertical, output bit found);
      int coefficient[3][4];
      int estimate;
      int candidate;
      longint result;
      projection_t projection;
      for (int row = 0; row < 3; row++) begin
        for (int column = 0; column < 4; column++) begin
          coefficient[row][column] = aim_coefficient(row, column);
        end
      end
      estimate = ((target - (vertical ? 512 : 1024)) * depth) / 128;
      found = 1'b0;
      for (int step = 0; step < 400; step++) begin
        candidate = estimate + ((step % 2 == 0) ? step / 2 : -(step + 1) / 2);
        if (candidate < -32768 || candidate > 32767) begin
          continue;
        end
        if (vertical) begin
          projection = project(coefficient, 16'(depth), 16'h0, 16'(candidate));
          result = projection.v4;
        end else begin
          projection = project(coefficient, 16'(depth), 16'(candidate), 16'h0);
          result = projection.u4;
        end
        if (projection.in_front && result == longint'(target)) begin
          found = 1'b1;
          return candidate;
        end
      end
      return estimate;
    endfunction

    // Counts a miss when no point meets both targets
    function bit [63:0] aim_point(int depth, int u4, int v4);
      bit found_u;
      bit found_v;
      int y;
      int z;
      y = aim_offset(depth, u4, 1'b0, found_u);
      z = aim_offset(depth, v4, 1'b1, found_v);
      if (!found_u || !found_v) begin
        misses++;
      end
      return point_packet(depth, y, z);
    endfunction

    // Coordinates within the reach (metres times 256), heights within 1 m
    function bit [63:0] point(int reach);
      int x;
      int y;
      x = source.range(-reach, reach - 1);
      y = source.range(-reach, reach - 1);
      return point_packet(x, y, source.range(-256, 256));
    endfunction

    function packet_list_t points(int count, int reach);
      packet_list_t packets;
      repeat (count) begin
        packets.push_back(point(reach));
      end
      return packets;
    endfunction
  endclass

endpackage
