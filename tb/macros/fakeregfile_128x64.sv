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

  // Stuck read bit
  // +fakeregfile_stuck_bit=BIT,VALUE,PATH holds read bit BIT at VALUE in the instance whose
  // name ends in PATH. A flattened netlist names the instance by one escaped identifier, so
  // the name is compared without its backslash and closing space.
  logic [63:0] stuck_mask;
  logic [63:0] stuck_value;
  string       stuck_setting;
  string       stuck_path;
  string       own_path;
  int          stuck_position;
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

  initial begin
    stuck_mask = '0;
    stuck_value = '0;
    own_path = plain_name($sformatf("%m"));
    if ($value$plusargs("fakeregfile_stuck_bit=%s", stuck_setting) &&
        $sscanf(stuck_setting, "%d,%d,%s", stuck_position, stuck_level, stuck_path) == 3 &&
        own_path.len() > stuck_path.len() &&
        own_path.substr(own_path.len() - stuck_path.len() - 1, own_path.len() - 1) == {".", stuck_path}) begin
      stuck_mask[stuck_position] = 1'b1;
      stuck_value[stuck_position] = stuck_level[0];
      $display("%s: read bit %0d stuck at %0d", own_path, stuck_position, stuck_level);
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
