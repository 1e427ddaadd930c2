package sram_fault_pkg;

  // stuck bit set by the bench, none while the name is empty
  string stuck_instance = "";
  int    stuck_bit = 0;
  bit    stuck_value = 1'b0;

  // escape marks are dropped, so that a flattened netlist path such as
  // \u_dm.g_bank[3].u_wrap.u_sram matches like a hierarchical one
  function automatic bit stuck_here(string path);
    string plain;
    int    span;
    span = stuck_instance.len();
    if (span == 0) begin
      return 1'b0;
    end
    plain = "";
    foreach (path[i]) begin
      if (path[i] != "\\" && path[i] != " ") begin
        plain = {plain, path.substr(i, i)};
      end
    end
    for (int i = 0; i + span <= plain.len(); i++) begin
      if (plain.substr(i, i + span - 1) == stuck_instance) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [63:0] stored_word(string path, logic [63:0] word, int width);
    logic [63:0] result;
    result = word;
    if (stuck_here(path) && stuck_bit >= 0 && stuck_bit < width) begin
      result[stuck_bit] = stuck_value;
    end
    return result;
  endfunction

endpackage
