// Node insert and delete: placement decision, bucket holding register and write-back
//
// The node probe step compares the tag with the four candidate buckets and the
// stash, and we register the outcome code with the target subtable, slot or
// stash entry. The node read step captures the target bucket into the holding
// register, and the node write step writes it back with the one slot replaced
// or cleared, or sets or clears the stash entry. Only one operation is in
// flight and its steps are at least 32 cycles apart, so the decision and the
// held bucket stay still between steps.
module mrl_level_update #(
  parameter int STASH_DEPTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic clear,

  // Node probe, compare stage
  input  logic decide_step,
  input  logic delete,
  input  logic [mrl_pkg::SUBTABLES*mrl_pkg::SLOTS-1:0] slot_valid,
  input  logic [mrl_pkg::SUBTABLES*mrl_pkg::SLOTS-1:0] slot_hit,
  input  logic [STASH_DEPTH-1:0] stash_valid,
  input  logic [STASH_DEPTH-1:0] stash_hit,

  // Node read, hash and compare stages
  input  logic read_step,
  input  logic capture_step,
  input  logic [mrl_pkg::SUBTABLES-1:0][mrl_pkg::BUCKET_BITS-1:0] bucket,

  // Node write, hash stage
  input  logic write_step,
  input  logic [mrl_pkg::TAG_BITS-1:0] write_tag,
  input  logic [mrl_pkg::BITMAP_BITS-1:0] write_bitmap,
  input  logic [mrl_pkg::BASE_BITS-1:0] write_base,

  output logic [mrl_pkg::SUBTABLES-1:0] bucket_enable,
  output logic [mrl_pkg::SUBTABLES-1:0] bucket_write,
  output logic [mrl_pkg::BUCKET_BITS-1:0] bucket_wdata,
  output logic [STASH_DEPTH-1:0] stash_set,
  output logic [STASH_DEPTH-1:0] stash_clear,
  output logic [3:0] outcome
);

  import mrl_pkg::*;

  // Slot bits [84:14], the rest of a slot and bit 255 are zero
  localparam int NODE_BITS = 1 + TAG_BITS + BITMAP_BITS + BASE_BITS;
  localparam int NODE_LSB = SLOT_BITS - NODE_BITS;

  logic [SUBTABLES-1:0][1:0] load;
  logic [SUBTABLES-1:0] least_loaded;
  logic [SUBTABLES-1:0][SLOTS-1:0] free_slot;
  logic [SLOTS-1:0] insert_slot;
  logic [STASH_DEPTH-1:0] free_entry;
  logic [SUBTABLES-1:0] hit_subtable;
  logic [SLOTS-1:0] hit_slot;

  logic [3:0] next_outcome;
  logic [SUBTABLES-1:0] next_subtable;
  logic [SLOTS-1:0] next_slot;
  logic [STASH_DEPTH-1:0] next_entry;

  logic [SUBTABLES-1:0] target_subtable;
  logic [SLOTS-1:0] target_slot;
  logic [STASH_DEPTH-1:0] target_entry;

  logic to_bucket;
  logic erase_slot;
  logic to_stash;
  logic erase_entry;

  logic hold_enable;
  logic hold_clk;
  logic [SLOTS-1:0][NODE_BITS-1:0] hold_next;
  logic [SLOTS-1:0][NODE_BITS-1:0] hold;
  logic [NODE_BITS-1:0] new_node;
  logic [SLOTS-1:0][NODE_BITS-1:0] merged;

  // Bucket loads
  always_comb begin
    for (int j = 0; j < SUBTABLES; j++) begin
      load[j] = {1'b0, slot_valid[SLOTS*j]} + {1'b0, slot_valid[SLOTS*j+1]} + {1'b0, slot_valid[SLOTS*j+2]};
    end
  end

  // Least loaded bucket, leftmost on ties
  always_comb begin
    for (int j = 0; j < SUBTABLES; j++) begin
      least_loaded[j] = 1'b1;
      for (int i = 0; i < SUBTABLES; i++) begin
        if (i < j) begin
          least_loaded[j] = least_loaded[j] && load[i] > load[j];
        end else if (i > j) begin
          least_loaded[j] = least_loaded[j] && load[i] >= load[j];
        end
      end
    end
  end

  // Lowest free slot of each bucket
  always_comb begin
    for (int j = 0; j < SUBTABLES; j++) begin
      free_slot[j][0] = !slot_valid[SLOTS*j];
      free_slot[j][1] = slot_valid[SLOTS*j] && !slot_valid[SLOTS*j+1];
      free_slot[j][2] = slot_valid[SLOTS*j] && slot_valid[SLOTS*j+1] && !slot_valid[SLOTS*j+2];
    end
  end

  always_comb begin
    insert_slot = '0;
    for (int j = 0; j < SUBTABLES; j++) begin
      insert_slot = insert_slot | ({SLOTS{least_loaded[j]}} & free_slot[j]);
    end
  end

  // Lowest free stash entry
  always_comb begin
    for (int e = 0; e < STASH_DEPTH; e++) begin
      free_entry[e] = !stash_valid[e];
      for (int i = 0; i < e; i++) begin
        free_entry[e] = free_entry[e] && stash_valid[i];
      end
    end
  end

  // Slot that holds the tag
  always_comb begin
    hit_slot = '0;
    for (int j = 0; j < SUBTABLES; j++) begin
      hit_subtable[j] = |slot_hit[SLOTS*j +: SLOTS];
      hit_slot = hit_slot | slot_hit[SLOTS*j +: SLOTS];
    end
  end

  // Placement decision
  always_comb begin
    next_outcome = OP_DEL_ABSENT;
    next_subtable = '0;
    next_slot = '0;
    next_entry = '0;
    if (|slot_hit) begin
      next_outcome = delete ? OP_DEL_BUCKET : OP_REP_BUCKET;
      next_subtable = hit_subtable;
      next_slot = hit_slot;
    end else if (|stash_hit) begin
      next_outcome = delete ? OP_DEL_STASH : OP_REP_STASH;
      next_entry = stash_hit;
    end else if (delete) begin
      next_outcome = OP_DEL_ABSENT;
    end else if (!(&slot_valid)) begin
      next_outcome = OP_INS_BUCKET;
      next_subtable = least_loaded;
      next_slot = insert_slot;
    end else if (!(&stash_valid)) begin
      next_outcome = OP_INS_STASH;
      next_entry = free_entry;
    end else begin
      next_outcome = OP_INS_FAIL;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      outcome <= OP_DEL_ABSENT;
      target_subtable <= '0;
      target_slot <= '0;
      target_entry <= '0;
    end else if (decide_step) begin
      outcome <= next_outcome;
      target_subtable <= next_subtable;
      target_slot <= next_slot;
      target_entry <= next_entry;
    end
  end

  assign to_bucket = outcome == OP_INS_BUCKET || outcome == OP_REP_BUCKET || outcome == OP_DEL_BUCKET;
  assign erase_slot = outcome == OP_DEL_BUCKET;
  assign to_stash = outcome == OP_INS_STASH || outcome == OP_REP_STASH;
  assign erase_entry = outcome == OP_DEL_STASH;

  // Holding register
  assign hold_enable = (capture_step && to_bucket) || clear;

  mrl_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (hold_enable),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_comb begin
    for (int n = 0; n < SLOTS; n++) begin
      hold_next[n] = '0;
      for (int j = 0; j < SUBTABLES; j++) begin
        hold_next[n] = hold_next[n] | ({NODE_BITS{target_subtable[j]}} & bucket[j][SLOT_BITS*n+NODE_LSB +: NODE_BITS]);
      end
      hold_next[n] = hold_next[n] & {NODE_BITS{!clear}};
    end
  end

  always_ff @(posedge hold_clk) begin
    hold <= hold_next;
  end

  // Write-back image
  assign new_node = erase_slot ? '0 : {1'b1, write_tag, write_bitmap, write_base};

  always_comb begin
    for (int n = 0; n < SLOTS; n++) begin
      merged[n] = (write_step && target_slot[n]) ? new_node : hold[n];
    end
  end

  assign bucket_wdata = {1'b0, merged[2], {NODE_LSB{1'b0}}, merged[1], {NODE_LSB{1'b0}}, merged[0], {NODE_LSB{1'b0}}};

  // SRAM and stash controls
  assign bucket_enable = {SUBTABLES{(read_step || write_step) && to_bucket}} & target_subtable;
  assign bucket_write = {SUBTABLES{write_step && to_bucket}} & target_subtable;
  assign stash_set = {STASH_DEPTH{write_step && to_stash}} & target_entry;
  assign stash_clear = {STASH_DEPTH{write_step && erase_entry}} & target_entry;

endmodule
