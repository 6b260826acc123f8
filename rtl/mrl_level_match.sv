// Tag compare over the twelve slots of the four candidate buckets
module mrl_level_match (
  input  logic [mrl_pkg::SUBTABLES-1:0][mrl_pkg::BUCKET_BITS-1:0] bucket,
  input  logic [mrl_pkg::TAG_BITS-1:0] tag,
  output logic [mrl_pkg::SUBTABLES*mrl_pkg::SLOTS-1:0] slot_valid,
  output logic [mrl_pkg::SUBTABLES*mrl_pkg::SLOTS-1:0] slot_hit,
  output logic [mrl_pkg::BITMAP_BITS-1:0] hit_bitmap,
  output logic [mrl_pkg::BASE_BITS-1:0] hit_base
);

  import mrl_pkg::*;

  // Slot fields
  localparam int VALID_BIT = 84;
  localparam int TAG_LSB = 57;
  localparam int BITMAP_LSB = 25;
  localparam int BASE_LSB = 14;

  always_comb begin
    for (int j = 0; j < SUBTABLES; j++) begin
      for (int n = 0; n < SLOTS; n++) begin
        slot_valid[SLOTS*j+n] = bucket[j][SLOT_BITS*n+VALID_BIT];
        slot_hit[SLOTS*j+n] = slot_valid[SLOTS*j+n] && bucket[j][SLOT_BITS*n+TAG_LSB +: TAG_BITS] == tag;
      end
    end
  end

  // One-hot node select, at most one slot hits
  always_comb begin
    hit_bitmap = '0;
    hit_base = '0;
    for (int j = 0; j < SUBTABLES; j++) begin
      for (int n = 0; n < SLOTS; n++) begin
        hit_bitmap = hit_bitmap | ({BITMAP_BITS{slot_hit[SLOTS*j+n]}} & bucket[j][SLOT_BITS*n+BITMAP_LSB +: BITMAP_BITS]);
        hit_base = hit_base | ({BASE_BITS{slot_hit[SLOTS*j+n]}} & bucket[j][SLOT_BITS*n+BASE_LSB +: BASE_BITS]);
      end
    end
  end

endmodule
