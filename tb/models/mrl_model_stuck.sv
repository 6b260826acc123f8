// Fault selection for the SRAM models, from plusargs
//
// +stuck=IN/AT[,IN/AT...] selects every instance whose path holds both names
// (IN may be empty, as in /u_route1), and +stuck_in=IN +stuck_at=AT selects
// one pair the same way. +stuck_row and +stuck_bit place the bit, and
// +stuck_until_ns ends the fault at that time, so that a later BIST run sees
// a good SRAM. With +stuck_spread each SRAM moves its bit by its own place
// among SRAMs of its kind (level and index), so that SRAMs that share a BIST
// engine carry their faults at different bits of a byte.
//
// +decoder=IN/AT[,IN/AT...] and +decoder_in=IN +decoder_at=AT select SRAMs
// with an address-decoder fault in the same way: a write to row
// +decoder_row also writes row +decoder_also. It ends at +stuck_until_ns too.
module mrl_model_stuck #(
  parameter int ROWS = 256,
  parameter int BITS = 64
) (
  output logic stuck,
  output int   stuck_row,
  output int   stuck_bit,
  output real  stuck_until_ns,
  output logic decoder,
  output int   decoder_row,
  output int   decoder_also
);

  string path;

  function automatic logic contains(string text, string part);
    if (part.len() == 0) begin
      return 1'b1;
    end
    for (int position = 0; position + part.len() <= text.len(); position++) begin
      if (text.substr(position, position + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Digit that follows a name in the path, or -1
  function automatic int digit_after(string text, string name);
    for (int position = 0; position + name.len() < text.len(); position++) begin
      if (text.substr(position, position + name.len() - 1) == name) begin
        if (text[position + name.len()] >= "0" && text[position + name.len()] <= "9") begin
          return text[position + name.len()] - "0";
        end
      end
    end
    return -1;
  endfunction

  function automatic int place_of(string text);
    int level;
    level = digit_after(text, "u_level");
    if (digit_after(text, "u_subtable") >= 0) begin
      return 4 * (level - 1) + digit_after(text, "u_subtable");
    end
    if (digit_after(text, "u_leaf") >= 0) begin
      return 2 * (level - 1) + digit_after(text, "u_leaf");
    end
    if (digit_after(text, "u_fs") >= 0) begin
      return digit_after(text, "u_fs");
    end
    if (digit_after(text, "u_route") >= 0) begin
      return 4 + digit_after(text, "u_route");
    end
    return 0;
  endfunction

  function automatic logic pair_matches(string text, string pair);
    int slash;
    slash = -1;
    for (int position = 0; position < pair.len(); position++) begin
      if (pair[position] == "/") begin
        slash = position;
      end
    end
    if (slash < 0) begin
      return contains(text, {pair, "."});
    end
    return contains(text, {pair.substr(slash + 1, pair.len() - 1), "."}) &&
           (slash == 0 || contains(text, pair.substr(0, slash - 1)));
  endfunction

  // Instance named by one pair, or by any pair of a comma-separated list
  function automatic logic selected(string in_name, string at_name, string list);
    string pair;
    logic  found;
    found = at_name.len() > 0 && pair_matches(path, {in_name, "/", at_name});
    pair = "";
    for (int position = 0; position <= list.len(); position++) begin
      if (position == list.len() || list[position] == ",") begin
        found = found | (pair.len() > 0 && pair_matches(path, pair));
        pair = "";
      end else begin
        pair = {pair, string'(list[position])};
      end
    end
    return found;
  endfunction

  initial begin
    string at_name;
    string in_name;
    string list;
    path = $sformatf("%m");
    stuck_row = 0;
    stuck_bit = 0;
    stuck_until_ns = 0.0;
    decoder_row = 0;
    decoder_also = 0;

    at_name = "";
    in_name = "";
    list = "";
    void'($value$plusargs("stuck_at=%s", at_name));
    void'($value$plusargs("stuck_in=%s", in_name));
    void'($value$plusargs("stuck=%s", list));
    stuck = selected(in_name, at_name, list);

    at_name = "";
    in_name = "";
    list = "";
    void'($value$plusargs("decoder_at=%s", at_name));
    void'($value$plusargs("decoder_in=%s", in_name));
    void'($value$plusargs("decoder=%s", list));
    decoder = selected(in_name, at_name, list);

    void'($value$plusargs("stuck_row=%d", stuck_row));
    void'($value$plusargs("stuck_bit=%d", stuck_bit));
    void'($value$plusargs("stuck_until_ns=%f", stuck_until_ns));
    void'($value$plusargs("decoder_row=%d", decoder_row));
    void'($value$plusargs("decoder_also=%d", decoder_also));
    if ($test$plusargs("stuck_spread")) begin
      stuck_bit = stuck_bit + place_of(path);
    end
    stuck_row = stuck_row % ROWS;
    stuck_bit = stuck_bit % BITS;
    decoder_row = decoder_row % ROWS;
    decoder_also = decoder_also % ROWS;
  end

endmodule
