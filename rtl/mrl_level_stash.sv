// Overflow stash of a level
//
// Each entry holds a node (valid, tag, bitmap, leaf base) in flops and is
// compared with the probe tag in the same stage as the bucket slots. An entry
// is written or cleared at one edge by the node write step. The valid bits sit
// on the free-running clock so that reset and the BIST start clear them, while
// the node fields are loaded through one clock gate per entry.
module mrl_level_stash #(
  parameter int DEPTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic clear,
  input  logic [mrl_pkg::TAG_BITS-1:0] probe_tag,
  output logic [DEPTH-1:0] entry_valid,
  output logic [DEPTH-1:0] entry_hit,
  output logic [mrl_pkg::BITMAP_BITS-1:0] hit_bitmap,
  output logic [mrl_pkg::BASE_BITS-1:0] hit_base,
  input  logic [DEPTH-1:0] entry_set,
  input  logic [DEPTH-1:0] entry_clear,
  input  logic [mrl_pkg::TAG_BITS-1:0] write_tag,
  input  logic [mrl_pkg::BITMAP_BITS-1:0] write_bitmap,
  input  logic [mrl_pkg::BASE_BITS-1:0] write_base
);

  import mrl_pkg::*;

  logic [DEPTH-1:0][TAG_BITS-1:0] entry_tag;
  logic [DEPTH-1:0][BITMAP_BITS-1:0] entry_bitmap;
  logic [DEPTH-1:0][BASE_BITS-1:0] entry_base;

  // Valid bits
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid | entry_set) & ~entry_clear;
    end
  end

  // Node fields
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;
    logic [TAG_BITS-1:0] tag;
    logic [BITMAP_BITS-1:0] bitmap;
    logic [BASE_BITS-1:0] base;

    mrl_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_set[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      tag <= write_tag;
      bitmap <= write_bitmap;
      base <= write_base;
    end

    assign entry_tag[e] = tag;
    assign entry_bitmap[e] = bitmap;
    assign entry_base[e] = base;
  end

  // Compare and node select
  always_comb begin
    hit_bitmap = '0;
    hit_base = '0;
    for (int e = 0; e < DEPTH; e++) begin
      entry_hit[e] = entry_valid[e] && entry_tag[e] == probe_tag;
      hit_bitmap = hit_bitmap | ({BITMAP_BITS{entry_hit[e]}} & entry_bitmap[e]);
      hit_base = hit_base | ({BASE_BITS{entry_hit[e]}} & entry_base[e]);
    end
  end

endmodule
