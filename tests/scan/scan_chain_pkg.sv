// Scan chain descriptions as the stitch writes them

package scan_chain_pkg;

  typedef struct {
    int    port;
    int    length;
    int    lockups;
    bit    inverted;
    string level;
    int    index;
  } chain_t;

  // Port index of a name such as scan_in[24], or -1
  function automatic int port_index(string name, string prefix);
    int open;
    if (name.len() < prefix.len() + 3 || name.substr(0, prefix.len() - 1) != prefix) begin
      return -1;
    end
    open = prefix.len();
    if (name[open] != "[" || name[name.len() - 1] != "]") begin
      return -1;
    end
    for (int i = open + 1; i < name.len() - 1; i++) begin
      if (name[i] < "0" || name[i] > "9") begin
        return -1;
      end
    end
    return name.substr(open + 1, name.len() - 2).atoi();
  endfunction

  // Reads one level's description into chains, with each chain's ports moved by
  // port_offset. Anything but the header, chain lines and their flop and lockup lines,
  // or counts that disagree with a chain line, ends the run.
  function automatic void read_chains(string path, string level, int expected_chains,
                                      int port_offset, ref chain_t chains[$]);
    int     file;
    int     line_number;
    int     fields;
    string  line;
    string  kind;
    string  word;
    string  scan_in;
    string  scan_out;
    string  name;
    string  domain;
    string  extra;
    int     index;
    int     element_chain;
    int     length;
    int     lockups;
    int     flops_seen;
    int     lockups_seen;
    int     first;
    chain_t chain;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN FILE %s: cannot be opened", path);
    end
    first = chains.size();
    index = -1;
    while ($fgets(line, file)) begin
      line_number++;
      kind = "";
      fields = $sscanf(line, "%s", kind);
      if (fields <= 0) begin
        continue;
      end

      if (line_number == 1) begin
        fields = $sscanf(line, "%s %s %s", kind, word, extra);
        if (kind != "level" || fields != 2 || word != level) begin
          $fatal(1, "SCAN FILE %s: line 1 is not the header of level %s", path, level);
        end
      end else if (kind == "chain") begin
        if (index >= 0 && (flops_seen != length || lockups_seen != lockups)) begin
          $fatal(1, "SCAN FILE %s: chain %0d lists %0d flops and %0d lockups, not %0d and %0d",
                 path, index, flops_seen, lockups_seen, length, lockups);
        end
        fields = $sscanf(line, "%s %d %s %s %d %d %s", kind, index, scan_in, scan_out, length,
                         lockups, extra);
        if (fields != 6 || index != chains.size() - first || length < 1 || lockups < 0
            || port_index(scan_in, "scan_in") < 0
            || port_index(scan_in, "scan_in") != port_index(scan_out, "scan_out")) begin
          $fatal(1, "SCAN FILE %s: line %0d unparsed: %s", path, line_number, line);
        end
        chain.port = port_index(scan_in, "scan_in") + port_offset;
        chain.length = length;
        chain.lockups = lockups;

        // Each SDFH stage passes its QN to the next, and the output buffer or gate
        // keeps the polarity, so an odd chain hands out its input inverted.
        chain.inverted = length % 2;
        chain.level = level;
        chain.index = index;
        chains.push_back(chain);
        flops_seen = 0;
        lockups_seen = 0;
      end else if (kind == "flop" || kind == "lockup") begin
        fields = $sscanf(line, "%s %d %s %s %s", kind, element_chain, name, domain, extra);
        if (fields != 4 || index < 0 || element_chain != index) begin
          $fatal(1, "SCAN FILE %s: line %0d unparsed: %s", path, line_number, line);
        end
        if (kind == "flop") begin
          flops_seen++;
        end else begin
          lockups_seen++;
        end
      end else begin
        $fatal(1, "SCAN FILE %s: line %0d unparsed: %s", path, line_number, line);
      end
    end
    $fclose(file);

    if (line_number == 0) begin
      $fatal(1, "SCAN FILE %s: empty", path);
    end
    if (index >= 0 && (flops_seen != length || lockups_seen != lockups)) begin
      $fatal(1, "SCAN FILE %s: chain %0d lists %0d flops and %0d lockups, not %0d and %0d",
             path, index, flops_seen, lockups_seen, length, lockups);
    end
    if (chains.size() - first != expected_chains) begin
      $fatal(1, "SCAN FILE %s: %0d chains, expected %0d", path, chains.size() - first,
             expected_chains);
    end
  endfunction

endpackage
