package sram_fault_pkg;

  // stuck bit set by the bench, none while the name is empty
  string stuck_instance = "";
  int    stuck_bit = 0;
  bit    stuck_value = 1'b0;

  // transition fault, one bit of one word that cannot rise from 0 to 1,
  // none while the name is empty
  string rise_instance = "";
  int    rise_address = 0;
  int    rise_bit = 0;

  // escape marks are dropped, so that a flattened netlist path such as
  // \u_dm.g_bank[3].u_wrap.u_sram matches like a hierarchical one
  function automatic string plain_path(string path);
    string plain;
    plain = "";
    foreach (path[i]) begin
      if (path[i] != "\\" && path[i] != " ") begin
        plain = {plain, path.substr(i, i)};
      end
    end
    return plain;
  endfunction

  function automatic bit names(string plain, string part);
    int span;
    span = part.len();
    if (span == 0) begin
      return 1'b0;
    end
    for (int i = 0; i + span <= plain.len(); i++) begin
      if (plain.substr(i, i + span - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // one per macro instance; the path is matched again only when the bench
  // changes a name, because a search on every write halves the bench's speed
  class fault_site;
    string path;
    string stuck_seen;
    string rise_seen;
    bit    stuck_on;
    bit    rise_on;

    function new(string full_path);
      path = plain_path(full_path);
      stuck_seen = "";
      rise_seen = "";
      stuck_on = 1'b0;
      rise_on = 1'b0;
    endfunction

    function logic [63:0] stored_word(int address, logic [63:0] old_word, logic [63:0] word, int width);
      logic [63:0] result;
      if (stuck_instance != stuck_seen) begin
        stuck_seen = stuck_instance;
        stuck_on = names(path, stuck_instance);
      end
      if (rise_instance != rise_seen) begin
        rise_seen = rise_instance;
        rise_on = names(path, rise_instance);
      end
      result = word;
      if (rise_on && address == rise_address && rise_bit >= 0 && rise_bit < width) begin
        result[rise_bit] = word[rise_bit] & old_word[rise_bit];
      end
      if (stuck_on && stuck_bit >= 0 && stuck_bit < width) begin
        result[stuck_bit] = stuck_value;
      end
      return result;
    endfunction
  endclass

endpackage
