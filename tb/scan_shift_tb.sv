`timescale 1ns/1ps

// Scan shift through every chain of a layout netlist, the partition's or, with
// SCAN_SHIFT_TOP defined, the top's. Each chain gets a flush of zeros, a
// walking one, an alternating run and a pseudo-random run of its own, and we
// compare what leaves scan_out with what went in, delayed by the chain's
// length from the chain table and inverted where the chain inverts. The
// walking one also measures each chain's length and polarity on its own.
module scan_shift_tb;

`ifdef SCAN_SHIFT_TOP
  localparam int CHAINS = 32;
`else
  localparam int CHAINS = 6;
`endif

  // The flush and walking-one windows outlast the longest chain allowed, so
  // that a chain of any legal length is measured.
  localparam int LONGEST_ALLOWED = 700;
  localparam int WINDOW = 720;
  localparam int MAX_CYCLES = 2 * WINDOW + 5 * LONGEST_ALLOWED + 1;

  // Shift timing
  // Both clocks run at 200 MHz, ring_clk a quarter period behind clk. Inputs
  // change at 40% of the period and outputs are sampled just before the next
  // clk edge, after the ring_clk edge of the same cycle.
  localparam real PERIOD_NS = 5.0;
  localparam real RING_OFFSET_NS = 1.25;
  localparam real DRIVE_NS = 2.0;
  localparam real SAMPLE_NS = 4.5;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD_NS / 2) clk = ~clk;

  initial begin
    #(RING_OFFSET_NS);
    forever #(PERIOD_NS / 2) ring_clk = ~ring_clk;
  end

  // Design under test, every other input held
  // Resets are high (inactive), requests, probes and ring bytes are idle, and
  // BIST is not started.
`ifdef SCAN_SHIFT_TOP
  mrl_top dut (
    .w_req_valid  (1'b0),
    .w_req_data   (56'd0),
    .w_req_credit (),
    .e_res_valid  (),
    .e_res_data   (),
    .s_ring_in    (9'd0),
    .s_ring_out   (),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .clk          (clk),
    .ring_clk     (ring_clk),
    .rst_n        (1'b1),
    .ring_rst_n   (1'b1)
  );
`else
  mrl_level dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .lk_valid    (1'b0),
    .lk_tag      (27'd0),
    .lk_stride   (5'd0),
    .lk_upd      (1'b0),
    .lk_step     (2'd0),
    .lk_delete   (1'b0),
    .lk_data     (64'd0),
    .lk_addr     (9'd0),
    .lr_match    (),
    .lr_leaf     (),
    .lr_done     (),
    .lr_status   (),
    .bist_start  (1'b0),
    .bist_done   (),
    .bist_fail   (),
    .bist_status (),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  // Chain table
  int length [CHAINS];
  int parity [CHAINS];
  int longest;

  task automatic read_chain_table();
    string path;
    int file;
    int index;
    int chain_length;
    int chain_parity;
    int count;
    bit seen [CHAINS];
    if (!$value$plusargs("chain_table=%s", path)) begin
      $fatal(1, "no +chain_table given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open chain table %s", path);
    end
    count = 0;
    while ($fscanf(file, "%d %d %d\n", index, chain_length, chain_parity) == 3) begin
      if (index < 0 || index >= CHAINS || seen[index] || chain_length < 0 || chain_length > LONGEST_ALLOWED) begin
        $fatal(1, "bad chain table row: %0d %0d %0d", index, chain_length, chain_parity);
      end
      seen[index] = 1'b1;
      length[index] = chain_length;
      parity[index] = chain_parity;
      count++;
    end
    $fclose(file);
    if (count != CHAINS) begin
      $fatal(1, "chain table holds %0d chains, %0d expected", count, CHAINS);
    end
    longest = 0;
    foreach (length[chain]) begin
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
  endtask

  // Patterns
  logic stimulus [CHAINS][MAX_CYCLES];
  int cycles;

  task automatic build_patterns();
    logic [31:0] state;
    int alternating_end;
    int random_end;
    alternating_end = 2 * WINDOW + 2 * longest;
    random_end = alternating_end + 2 * longest;
    cycles = random_end + longest + 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      // Every chain starts its own generator, so that two chains swapped at
      // their ports cannot pass.
      state = 32'h1234_5679 ^ (32'h9e37_79b9 * (chain + 1));
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (cycle < WINDOW) begin
          stimulus[chain][cycle] = 1'b0;
        end else if (cycle == WINDOW) begin
          stimulus[chain][cycle] = 1'b1;
        end else if (cycle < 2 * WINDOW) begin
          stimulus[chain][cycle] = 1'b0;
        end else if (cycle < alternating_end) begin
          stimulus[chain][cycle] = 1'((cycle + chain) % 2);
        end else if (cycle < random_end) begin
          stimulus[chain][cycle] = state[0];
          state = {1'b0, state[31:1]} ^ (state[0] ? 32'h8020_0003 : 32'h0);
        end else begin
          stimulus[chain][cycle] = 1'b0;
        end
      end
    end
  endtask

  // Shift and compare
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int measured_length [CHAINS];
  int measured_parity [CHAINS];
  logic flushed [CHAINS];

  initial begin
    int failed;
    logic expected;
    read_chain_table();
    build_patterns();
    foreach (compared[chain]) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      measured_length[chain] = -1;
      measured_parity[chain] = -1;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #(DRIVE_NS);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stimulus[chain][cycle];
      end
      #(SAMPLE_NS - DRIVE_NS);

      for (int chain = 0; chain < CHAINS; chain++) begin
        // Polarity after the flush, and the walking one's arrival
        if (cycle == WINDOW - 1) begin
          flushed[chain] = scan_out[chain];
          measured_parity[chain] = scan_out[chain] === 1'b1 ? 1 : scan_out[chain] === 1'b0 ? 0 : -1;
        end
        if (cycle >= WINDOW && cycle < 2 * WINDOW && measured_length[chain] < 0 && measured_parity[chain] >= 0
            && scan_out[chain] !== flushed[chain]) begin
          measured_length[chain] = cycle - WINDOW;
        end

        if (cycle >= length[chain]) begin
          expected = stimulus[chain][cycle - length[chain]] ^ 1'(parity[chain]);
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle;
            end
          end
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d length %0d parity %0d measured_length %0d measured_parity %0d compared %0d mismatches %0d first_mismatch %0d",
               chain, length[chain], parity[chain], measured_length[chain], measured_parity[chain],
               compared[chain], mismatches[chain], first_mismatch[chain]);
      if (mismatches[chain] != 0 || measured_length[chain] != length[chain] || measured_parity[chain] != parity[chain]) begin
        failed++;
      end
    end
    $display("SCAN SHIFT END after %0d cycles, %0d chains failed", cycles, failed);
    if (failed != 0) begin
      $error("%0d chains failed the shift", failed);
    end
    $finish;
  end

endmodule
