// Trie level partition: d-left node table, stash, leaf table and their BIST
//
// A probe hashes its tag into four 64x256 subtables, compares it with the
// twelve slots read and with the stash, counts the bitmap ones up to its
// stride value and reads the leaf at leaf base + count - 1 from two 256x64
// SRAMs, one stage per edge from the input flops (edge 3) to the output flops
// (edge 8). Update bubbles use the same stages: a leaf write at the leaf read
// edge, and the three node steps of an insert or delete at the subtable edges.
// Two March C- engines test the six SRAMs through the muxes in the wrappers.
module mrl_level #(
  parameter int STASH_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lk_valid,
  input  logic [26:0] lk_tag,
  input  logic [4:0]  lk_stride,
  input  logic        lk_upd,
  input  logic [1:0]  lk_step,
  input  logic        lk_delete,
  input  logic [63:0] lk_data,
  input  logic [8:0]  lk_addr,
  output logic        lr_match,
  output logic [15:0] lr_leaf,
  output logic        lr_done,
  output logic [3:0]  lr_status,
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail,
  output logic        bist_status,
  input  logic        scan_en,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out
);

  import mrl_pkg::*;

  localparam int LEAF_BITS = 16;

  logic reset_n;

  logic in_lookup;
  logic in_update;
  logic [1:0] in_step;
  logic [TAG_BITS-1:0] in_tag;
  logic [4:0] in_stride;
  logic update_clk;
  logic in_delete;
  logic [63:0] in_data;
  logic [8:0] in_addr;

  logic in_word_write;
  logic in_decide;
  logic in_read;
  logic in_node_write;
  logic [SUBTABLES-1:0][HASH_BITS-1:0] bucket_index;
  logic [SUBTABLES-1:0] subtable_ce;
  logic [SUBTABLES-1:0] bucket_enable;
  logic [SUBTABLES-1:0] bucket_write;
  logic [BUCKET_BITS-1:0] bucket_wdata;
  logic [STASH_DEPTH-1:0] stash_set;
  logic [STASH_DEPTH-1:0] stash_clear;
  logic [3:0] outcome;

  logic read_lookup;
  logic read_word_write;
  logic read_decide;
  logic read_capture;
  logic read_node_write;
  logic [TAG_BITS-1:0] read_tag;
  logic [4:0] read_stride;
  logic [SUBTABLES-1:0][BUCKET_BITS-1:0] subtable_rdata;
  logic [SUBTABLES*SLOTS-1:0] slot_valid;
  logic [SUBTABLES*SLOTS-1:0] slot_hit;
  logic [BITMAP_BITS-1:0] bucket_bitmap;
  logic [BASE_BITS-1:0] bucket_base;
  logic [STASH_DEPTH-1:0] stash_valid;
  logic [STASH_DEPTH-1:0] stash_hit;
  logic [BITMAP_BITS-1:0] stash_bitmap;
  logic [BASE_BITS-1:0] stash_base;

  logic select_match;
  logic select_word_write;
  logic select_node_write;
  logic [BITMAP_BITS-1:0] select_bitmap;
  logic [BASE_BITS-1:0] select_base;
  logic [4:0] select_stride;
  logic [BITMAP_BITS-1:0] stride_mask;
  logic [BITMAP_BITS-1:0] masked_bitmap;
  logic [15:0][1:0] ones_2;
  logic [7:0][2:0] ones_4;
  logic [3:0][3:0] ones_8;
  logic [1:0][4:0] ones_16;
  logic [5:0] ones_32;

  logic count_match;
  logic count_word_write;
  logic count_node_write;
  logic [5:0] count_ones;
  logic [BASE_BITS-1:0] count_base;
  logic [BASE_BITS-1:0] leaf_index;
  logic [1:0] leaf_ce;

  logic leaf_match;
  logic leaf_word_write;
  logic leaf_node_write;
  logic leaf_bank;
  logic [1:0] leaf_lane;
  logic [1:0][63:0] leaf_rdata;
  logic [63:0] leaf_word;

  logic bist_select;
  logic bist_select_last;
  logic bist_launch;
  logic subtable_test_ce;
  logic subtable_test_we;
  logic [HASH_BITS-1:0] subtable_test_addr;
  logic [BUCKET_BITS-1:0] subtable_test_wdata;
  logic subtable_bist_done;
  logic [SUBTABLES-1:0] subtable_fail;
  logic leaf_test_ce;
  logic leaf_test_we;
  logic [7:0] leaf_test_addr;
  logic [63:0] leaf_test_wdata;
  logic leaf_bist_done;
  logic [1:0] leaf_fail;
  logic [5:0] sram_fail;
  logic all_done;
  logic [4:0] status_shift;

  // Reset is registered once more so that its tree gets a whole cycle
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Input flops, edge 3
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_lookup <= 1'b0;
      in_update <= 1'b0;
      bist_select <= 1'b0;
    end else begin
      in_lookup <= lk_valid;
      in_update <= lk_upd;
      bist_select <= bist_start;
    end
  end

  always_ff @(posedge clk) begin
    in_step <= lk_step;
    in_tag <= lk_tag;
    in_stride <= lk_stride;
  end

  // Update fields are loaded only with lk_upd and then held until the next
  // update step, at least 32 cycles later. The leaf write at edge 7 and the
  // node write at edge 4 read them here without a pipeline of their own.
  mrl_clock_gate u_update_gate (
    .clk       (clk),
    .enable    (lk_upd),
    .scan_en   (scan_en),
    .gated_clk (update_clk)
  );

  always_ff @(posedge update_clk) begin
    in_delete <= lk_delete;
    in_data <= lk_data;
    in_addr <= lk_addr;
  end

  assign in_word_write = in_update && in_step == STEP_LEAF_WRITE;
  assign in_decide = in_update && in_step == STEP_NODE_PROBE;
  assign in_read = in_update && in_step == STEP_NODE_READ;
  assign in_node_write = in_update && in_step == STEP_NODE_WRITE;

  // Hashes, subtables sample at edge 4
  mrl_level_hash u_hash (
    .tag   (in_tag),
    .index (bucket_index)
  );

  assign subtable_ce = {SUBTABLES{in_lookup || in_decide}} | bucket_enable;

  mrl_sram_64x256 u_subtable0 (
    .clk        (clk),
    .test_sel   (bist_select),
    .func_ce    (subtable_ce[0]),
    .func_we    (bucket_write[0]),
    .func_addr  (bucket_index[0]),
    .func_wdata (bucket_wdata),
    .test_ce    (subtable_test_ce),
    .test_we    (subtable_test_we),
    .test_addr  (subtable_test_addr),
    .test_wdata (subtable_test_wdata),
    .rdata      (subtable_rdata[0])
  );

  mrl_sram_64x256 u_subtable1 (
    .clk        (clk),
    .test_sel   (bist_select),
    .func_ce    (subtable_ce[1]),
    .func_we    (bucket_write[1]),
    .func_addr  (bucket_index[1]),
    .func_wdata (bucket_wdata),
    .test_ce    (subtable_test_ce),
    .test_we    (subtable_test_we),
    .test_addr  (subtable_test_addr),
    .test_wdata (subtable_test_wdata),
    .rdata      (subtable_rdata[1])
  );

  mrl_sram_64x256 u_subtable2 (
    .clk        (clk),
    .test_sel   (bist_select),
    .func_ce    (subtable_ce[2]),
    .func_we    (bucket_write[2]),
    .func_addr  (bucket_index[2]),
    .func_wdata (bucket_wdata),
    .test_ce    (subtable_test_ce),
    .test_we    (subtable_test_we),
    .test_addr  (subtable_test_addr),
    .test_wdata (subtable_test_wdata),
    .rdata      (subtable_rdata[2])
  );

  mrl_sram_64x256 u_subtable3 (
    .clk        (clk),
    .test_sel   (bist_select),
    .func_ce    (subtable_ce[3]),
    .func_we    (bucket_write[3]),
    .func_addr  (bucket_index[3]),
    .func_wdata (bucket_wdata),
    .test_ce    (subtable_test_ce),
    .test_we    (subtable_test_we),
    .test_addr  (subtable_test_addr),
    .test_wdata (subtable_test_wdata),
    .rdata      (subtable_rdata[3])
  );

  // Node write, stash and holding register
  mrl_level_update #(
    .STASH_DEPTH (STASH_DEPTH)
  ) u_update (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .clear        (bist_launch),
    .decide_step  (read_decide),
    .delete       (in_delete),
    .slot_valid   (slot_valid),
    .slot_hit     (slot_hit),
    .stash_valid  (stash_valid),
    .stash_hit    (stash_hit),
    .read_step    (in_read),
    .capture_step (read_capture),
    .bucket       (subtable_rdata),
    .write_step   (in_node_write),
    .write_tag    (in_tag),
    .write_bitmap (in_data[BASE_BITS +: BITMAP_BITS]),
    .write_base   (in_data[BASE_BITS-1:0]),
    .bucket_enable(bucket_enable),
    .bucket_write (bucket_write),
    .bucket_wdata (bucket_wdata),
    .stash_set    (stash_set),
    .stash_clear  (stash_clear),
    .outcome      (outcome)
  );

  mrl_level_stash #(
    .DEPTH (STASH_DEPTH)
  ) u_stash (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .clear        (bist_launch),
    .probe_tag    (read_tag),
    .entry_valid  (stash_valid),
    .entry_hit    (stash_hit),
    .hit_bitmap   (stash_bitmap),
    .hit_base     (stash_base),
    .entry_set    (stash_set),
    .entry_clear  (stash_clear),
    .write_tag    (in_tag),
    .write_bitmap (in_data[BASE_BITS +: BITMAP_BITS]),
    .write_base   (in_data[BASE_BITS-1:0])
  );

  // Edge 4
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_lookup <= 1'b0;
      read_word_write <= 1'b0;
      read_decide <= 1'b0;
      read_capture <= 1'b0;
      read_node_write <= 1'b0;
    end else begin
      read_lookup <= in_lookup;
      read_word_write <= in_word_write;
      read_decide <= in_decide;
      read_capture <= in_read;
      read_node_write <= in_node_write;
    end
  end

  always_ff @(posedge clk) begin
    read_tag <= in_tag;
    read_stride <= in_stride;
  end

  // Tag compare and node select, edge 5
  mrl_level_match u_match (
    .bucket     (subtable_rdata),
    .tag        (read_tag),
    .slot_valid (slot_valid),
    .slot_hit   (slot_hit),
    .hit_bitmap (bucket_bitmap),
    .hit_base   (bucket_base)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      select_match <= 1'b0;
      select_word_write <= 1'b0;
      select_node_write <= 1'b0;
    end else begin
      select_match <= read_lookup && (|slot_hit || |stash_hit);
      select_word_write <= read_word_write;
      select_node_write <= read_node_write;
    end
  end

  always_ff @(posedge clk) begin
    select_bitmap <= bucket_bitmap | stash_bitmap;
    select_base <= bucket_base | stash_base;
    select_stride <= read_stride;
  end

  // Masked popcount, edge 6
  always_comb begin
    for (int i = 0; i < BITMAP_BITS; i++) begin
      stride_mask[i] = 5'(i) <= select_stride;
    end
  end

  assign masked_bitmap = select_bitmap & stride_mask;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      ones_2[i] = {1'b0, masked_bitmap[2*i]} + {1'b0, masked_bitmap[2*i+1]};
    end
    for (int i = 0; i < 8; i++) begin
      ones_4[i] = {1'b0, ones_2[2*i]} + {1'b0, ones_2[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      ones_8[i] = {1'b0, ones_4[2*i]} + {1'b0, ones_4[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      ones_16[i] = {1'b0, ones_8[2*i]} + {1'b0, ones_8[2*i+1]};
    end
    ones_32 = {1'b0, ones_16[0]} + {1'b0, ones_16[1]};
  end

  // The leaf write rides the add with a zero count, so the leaf address has no mux
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_match <= 1'b0;
      count_word_write <= 1'b0;
      count_node_write <= 1'b0;
    end else begin
      count_match <= select_match;
      count_word_write <= select_word_write;
      count_node_write <= select_node_write;
    end
  end

  always_ff @(posedge clk) begin
    count_ones <= select_word_write ? '0 : ones_32;
    count_base <= select_word_write ? {in_addr, 2'b00} : select_base - 1'b1;
  end

  // Leaf address, leaf SRAMs sample at edge 7
  assign leaf_index = count_base + {5'b0, count_ones};

  assign leaf_ce[0] = (count_match || count_word_write) && !leaf_index[10];
  assign leaf_ce[1] = (count_match || count_word_write) && leaf_index[10];

  mrl_sram_256x64 u_leaf0 (
    .clk        (clk),
    .test_sel   (bist_select),
    .func_ce    (leaf_ce[0]),
    .func_we    (count_word_write),
    .func_addr  (leaf_index[9:2]),
    .func_wdata (in_data),
    .test_ce    (leaf_test_ce),
    .test_we    (leaf_test_we),
    .test_addr  (leaf_test_addr),
    .test_wdata (leaf_test_wdata),
    .rdata      (leaf_rdata[0])
  );

  mrl_sram_256x64 u_leaf1 (
    .clk        (clk),
    .test_sel   (bist_select),
    .func_ce    (leaf_ce[1]),
    .func_we    (count_word_write),
    .func_addr  (leaf_index[9:2]),
    .func_wdata (in_data),
    .test_ce    (leaf_test_ce),
    .test_we    (leaf_test_we),
    .test_addr  (leaf_test_addr),
    .test_wdata (leaf_test_wdata),
    .rdata      (leaf_rdata[1])
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      leaf_match <= 1'b0;
      leaf_word_write <= 1'b0;
      leaf_node_write <= 1'b0;
    end else begin
      leaf_match <= count_match;
      leaf_word_write <= count_word_write;
      leaf_node_write <= count_node_write;
    end
  end

  always_ff @(posedge clk) begin
    leaf_bank <= leaf_index[10];
    leaf_lane <= leaf_index[1:0];
  end

  // Lane select and output flops, edge 8
  assign leaf_word = leaf_rdata[leaf_bank];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lr_match <= 1'b0;
      lr_leaf <= '0;
      lr_done <= 1'b0;
      lr_status <= OP_WORD_DONE;
    end else begin
      lr_match <= leaf_match;
      lr_leaf <= leaf_match ? leaf_word[LEAF_BITS*leaf_lane +: LEAF_BITS] : '0;
      lr_done <= leaf_word_write || leaf_node_write;
      lr_status <= leaf_node_write ? outcome : OP_WORD_DONE;
    end
  end

  // Memory BIST
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_select_last <= 1'b0;
    end else begin
      bist_select_last <= bist_select;
    end
  end

  assign bist_launch = bist_select && !bist_select_last;

  mrl_bist_engine #(
    .ADDR_BITS (HASH_BITS),
    .DATA_BITS (BUCKET_BITS),
    .MACROS    (SUBTABLES)
  ) u_bist_subtable (
    .clk        (clk),
    .rst_n      (reset_n),
    .start      (bist_select),
    .test_ce    (subtable_test_ce),
    .test_we    (subtable_test_we),
    .test_addr  (subtable_test_addr),
    .test_wdata (subtable_test_wdata),
    .rdata      (subtable_rdata),
    .done       (subtable_bist_done),
    .fail       (subtable_fail)
  );

  mrl_bist_engine #(
    .ADDR_BITS (8),
    .DATA_BITS (64),
    .MACROS    (2)
  ) u_bist_leaf (
    .clk        (clk),
    .rst_n      (reset_n),
    .start      (bist_select),
    .test_ce    (leaf_test_ce),
    .test_we    (leaf_test_we),
    .test_addr  (leaf_test_addr),
    .test_wdata (leaf_test_wdata),
    .rdata      (leaf_rdata),
    .done       (leaf_bist_done),
    .fail       (leaf_fail)
  );

  assign sram_fail = {leaf_fail, subtable_fail};
  assign all_done = bist_select && subtable_bist_done && leaf_bist_done;

  // Serial status: SRAM 0 with the rise of bist_done, then SRAMs 1 to 5
  always_ff @(posedge clk) begin
    if (!reset_n || !bist_select) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
      bist_status <= 1'b0;
      status_shift <= '0;
    end else begin
      bist_done <= all_done;
      bist_fail <= |sram_fail;
      if (all_done && !bist_done) begin
        bist_status <= sram_fail[0];
        status_shift <= sram_fail[5:1];
      end else begin
        bist_status <= status_shift[0];
        status_shift <= status_shift >> 1;
      end
    end
  end

  // Chains are stitched in the layout flow
  assign scan_out = '0;

endmodule
