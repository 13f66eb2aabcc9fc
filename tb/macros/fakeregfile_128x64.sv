// Simulation model of the 128 x 64 register file macro (one read and one bit-masked write port)

module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [6:0]  waddr_in,
  input  logic [6:0]  raddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [128];

  // Stuck read bits
  // +fakeregfile_stuck_bit=BITS,VALUE,PATH holds read bits BITS (one bit, or HIGH:LOW) at VALUE
  // in every instance that PATH names. Further BITS,VALUE,PATH groups may follow, separated
  // by commas. A flattened netlist names the instance by one escaped identifier, so the name
  // is compared without its backslash and closing space.
  logic [63:0] stuck_mask;
  logic [63:0] stuck_value;
  string       stuck_setting;
  string       own_path;
  int          stuck_level;

  function automatic string plain_name(string name);
    string plain;
    plain = "";
    for (int index = 0; index < name.len(); index++) begin
      if (name[index] != "\\" && name[index] != " ") begin
        plain = {plain, name.substr(index, index)};
      end
    end
    return plain;
  endfunction

  // Dotted names, compared part by part from the end. A gate-level run may carry a part with
  // the prefix u_ (u_u_cam0 for u_cam0), so that form also matches.
  function automatic int part_count(string name);
    int count;
    count = 1;
    for (int index = 0; index < name.len(); index++) begin
      if (name[index] == ".") begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic string part_from_end(string name, int count);
    int stop;
    stop = name.len();
    for (int index = name.len() - 1; index >= -1; index--) begin
      if (index < 0 || name[index] == ".") begin
        if (count == 0) begin
          return name.substr(index + 1, stop - 1);
        end
        count--;
        stop = index;
      end
    end
    return "";
  endfunction

  function automatic bit names_instance(string own, string wanted);
    string mine;
    string theirs;
    if (part_count(own) < part_count(wanted)) begin
      return 1'b0;
    end
    for (int count = 0; count < part_count(wanted); count++) begin
      mine = part_from_end(own, count);
      theirs = part_from_end(wanted, count);
      if (theirs == "" || (mine != theirs && mine != {"u_", theirs})) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void take_setting(string setting);
    string fields[$];
    int start;
    int high;
    int low;
    start = 0;
    for (int index = 0; index <= setting.len(); index++) begin
      if (index == setting.len() || setting[index] == ",") begin
        fields.push_back(setting.substr(start, index - 1));
        start = index + 1;
      end
    end
    if (fields.size() % 3 != 0) begin
      $error("%s: +fakeregfile_stuck_bit=%s is not a list of BITS,VALUE,PATH", own_path, setting);
    end
    for (int first = 0; first + 2 < fields.size(); first += 3) begin
      if ($sscanf(fields[first], "%d:%d", high, low) != 2) begin
        high = fields[first].atoi();
        low = high;
      end
      stuck_level = fields[first+1].atoi();
      if (names_instance(own_path, fields[first+2])) begin
        for (int position = low; position <= high && position < 64; position++) begin
          stuck_mask[position] = 1'b1;
          stuck_value[position] = stuck_level[0];
        end
        if (high == low) begin
          $display("%s: read bit %0d stuck at %0d", own_path, low, stuck_level);
        end else begin
          $display("%s: read bits %0d:%0d stuck at %0d", own_path, high, low, stuck_level);
        end
      end
    end
  endfunction

  initial begin
    stuck_mask = '0;
    stuck_value = '0;
    own_path = plain_name($sformatf("%m"));
    if ($value$plusargs("fakeregfile_stuck_bit=%s", stuck_setting)) begin
      take_setting(stuck_setting);
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= (mem[raddr_in] & ~stuck_mask) | (stuck_value & stuck_mask);
    end
  end

endmodule
