// Subtable bucket indices of a node tag
module mrl_level_hash (
  input  logic [mrl_pkg::TAG_BITS-1:0] tag,
  output logic [mrl_pkg::SUBTABLES-1:0][mrl_pkg::HASH_BITS-1:0] index
);

  import mrl_pkg::*;

  always_comb begin
    for (int j = 0; j < SUBTABLES; j++) begin
      for (int b = 0; b < HASH_BITS; b++) begin
        index[j][b] = ^(tag & HASH_ROW[j][b]);
      end
    end
  end

endmodule
