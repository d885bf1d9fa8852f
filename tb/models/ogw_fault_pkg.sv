// Macro fault injection and activity

package ogw_fault_pkg;

  // Stuck-at bit per macro, set by the testbench
  bit [ogw_pkg::MACRO_COUNT-1:0]       fault_active = '0;
  bit [ogw_pkg::MACRO_COUNT-1:0][7:0]  fault_address = '0;
  bit [ogw_pkg::MACRO_COUNT-1:0][6:0]  fault_bit = '0;
  bit [ogw_pkg::MACRO_COUNT-1:0]       fault_value = '0;

  // Second stuck-at bit per macro, for first-fail address checks
  bit [ogw_pkg::MACRO_COUNT-1:0]       second_fault_active = '0;
  bit [ogw_pkg::MACRO_COUNT-1:0][7:0]  second_fault_address = '0;
  bit [ogw_pkg::MACRO_COUNT-1:0][6:0]  second_fault_bit = '0;
  bit [ogw_pkg::MACRO_COUNT-1:0]       second_fault_value = '0;

  // Reads and writes per macro, counted by the models for the testbench's enable and reset checks
  longint                              read_count [ogw_pkg::MACRO_COUNT];
  longint                              write_count [ogw_pkg::MACRO_COUNT];

  // Find a token in an instance path
  function automatic bit contains(string text, string token);
    for (int i = 0; i + token.len() <= text.len(); i++) begin
      if (text.substr(i, i + token.len() - 1) == token) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Find the index k of a token "<prefix>k" in an instance path
  function automatic int token_index(string text, string prefix, int count);
    for (int k = 0; k < count; k++) begin
      if (contains(text, $sformatf("%s%0d", prefix, k))) begin
        return k;
      end
    end
    return -1;
  endfunction

  // Number a macro from its instance path, or return -1
  // The tokens may sit inside one escaped name of a flattened netlist, so they are matched as substrings.
  function automatic int macro_number(string path);
    int k;
    if (contains(path, "u_header_buffer")) begin
      k = token_index(path, "u_bank_", 4);
      return (k < 0) ? -1 : ogw_pkg::MACRO_BUFFER_0 + k;
    end
    if (contains(path, "u_rewriter")) begin
      k = token_index(path, "u_copy_", 2);
      return (k < 0) ? -1 : ogw_pkg::MACRO_TEMPLATE_0 + k;
    end
    if (contains(path, "u_class_lookup")) begin
      k = token_index(path, "u_way_", 2);
      return (k < 0) ? -1 : ogw_pkg::MACRO_CLASS_0 + k;
    end
    if (contains(path, "u_tunnel_lookup")) begin
      k = token_index(path, "u_way_", 4);
      return (k < 0) ? -1 : ogw_pkg::MACRO_TUNNEL_0 + k;
    end
    return -1;
  endfunction

  // Count one read of a macro
  // The models call this through an import, since Icarus takes no package-scoped variable as an assignment target.
  function automatic void count_read(int number);
    read_count[number] = read_count[number] + 1;
  endfunction

  // Count one write of a macro
  function automatic void count_write(int number);
    write_count[number] = write_count[number] + 1;
  endfunction

  // Set the first stuck-at bit of a macro, for benches that cannot assign package variables
  function automatic void set_fault(int number, int address, int position, bit value);
    fault_active[number] = 1'b1;
    fault_address[number] = 8'(address);
    fault_bit[number] = 7'(position);
    fault_value[number] = value;
  endfunction

  // Apply the stuck-at bits of a macro to a word read from it
  function automatic logic [127:0] apply(int number, logic [7:0] address, logic [127:0] word);
    logic [127:0] result;
    result = word;
    if ((number < 0) || (number >= ogw_pkg::MACRO_COUNT)) begin
      return result;
    end
    if (fault_active[number] && (fault_address[number] == address)) begin
      result[fault_bit[number]] = fault_value[number];
    end
    if (second_fault_active[number] && (second_fault_address[number] == address)) begin
      result[second_fault_bit[number]] = second_fault_value[number];
    end
    return result;
  endfunction

endpackage
