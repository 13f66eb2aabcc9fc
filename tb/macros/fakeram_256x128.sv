// Simulation model of the 256 x 128 single-port SRAM macro

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [256];

  // Stuck read bit
  // +fakeram_stuck_bit=BIT,VALUE,PATH holds read bit BIT at VALUE in the instance whose name
  // ends in PATH. A flattened netlist names the instance by one escaped identifier, so the
  // name is compared without its backslash and closing space.
  logic [127:0] stuck_mask;
  logic [127:0] stuck_value;
  string        stuck_setting;
  string        stuck_path;
  string        own_path;
  int           stuck_position;
  int           stuck_level;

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
    if ($value$plusargs("fakeram_stuck_bit=%s", stuck_setting) &&
        $sscanf(stuck_setting, "%d,%d,%s", stuck_position, stuck_level, stuck_path) == 3 &&
        own_path.len() > stuck_path.len() &&
        own_path.substr(own_path.len() - stuck_path.len() - 1, own_path.len() - 1) == {".", stuck_path}) begin
      stuck_mask[stuck_position] = 1'b1;
      stuck_value[stuck_position] = stuck_level[0];
      $display("%s: read bit %0d stuck at %0d", own_path, stuck_position, stuck_level);
    end
  end

  // A write cycle also reads, and returns the word as it was before the write
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= (mem[addr_in] & ~stuck_mask) | (stuck_value & stuck_mask);
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
