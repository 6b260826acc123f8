// Stuck-bit selection for the SRAM models, from plusargs
module mrl_model_stuck #(
  parameter int ROWS = 256,
  parameter int BITS = 64
) (
  output logic stuck,
  output int   stuck_row,
  output int   stuck_bit
);

  function automatic logic contains(string text, string part);
    if (part.len() == 0) begin
      return 1'b1;
    end
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    string path;
    string at_name;
    string in_name;
    path = $sformatf("%m");
    at_name = "";
    in_name = "";
    stuck = 1'b0;
    stuck_row = 0;
    stuck_bit = 0;
    if ($value$plusargs("stuck_at=%s", at_name)) begin
      void'($value$plusargs("stuck_in=%s", in_name));
      void'($value$plusargs("stuck_row=%d", stuck_row));
      void'($value$plusargs("stuck_bit=%d", stuck_bit));
      stuck_row = stuck_row % ROWS;
      stuck_bit = stuck_bit % BITS;
      stuck = contains(path, {at_name, "."}) && contains(path, in_name);
    end
  end

endmodule
