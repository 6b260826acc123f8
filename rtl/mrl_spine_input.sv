// West request port, input buffer and parser credits.
//
// Requests are sampled at the west input flops and go at the next edge into
// the head register, or into one of seven store entries behind it when the
// head is taken. The head feeds the first-stride address and the key station
// straight from a flop, and a request that finds the buffer empty reaches it
// at once. We count a credit as held by the parser two cycles after its
// pulse, when the earliest request that uses it can arrive, and keep the
// credits still owed as a thermometer code, so that no adder sits in front of
// the credit flop.
module mrl_spine_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        w_req_valid,
  input  logic [55:0] w_req_data,
  output logic        w_req_credit,
  input  logic        lookup_en,
  input  logic        bub_valid,
  output logic        req_overrun,
  output logic        pop,
  output logic [55:0] head
);

  localparam int ENTRIES = 8;
  localparam int STORE_ENTRIES = ENTRIES - 1;

  function automatic logic [2:0] next_slot(logic [2:0] slot);
    return slot == 3'(STORE_ENTRIES - 1) ? 3'd0 : slot + 3'd1;
  endfunction

  // West input flops
  logic        in_valid_q;
  logic [55:0] in_data_q;

  always_ff @(posedge clk) begin
    in_valid_q <= w_req_valid;
    in_data_q <= w_req_data;
  end

  // The input flops have no reset, to keep the pin-to-flop path bare. This
  // flop remembers whether the core was in reset at the sampling edge, and a
  // request sampled then is ignored.
  logic live_q;

  always_ff @(posedge clk) begin
    live_q <= rst_n;
  end

  // Arrival check
  logic       arrival;
  logic       accept;
  logic       overrun;
  logic [3:0] held_q;

  assign arrival = in_valid_q && live_q;
  assign accept = arrival && held_q != 4'd0;
  assign overrun = arrival && held_q == 4'd0;

  // Head and store control
  logic       head_valid_q;
  logic [2:0] write_slot_q;
  logic [2:0] read_slot_q;
  logic [2:0] stored_q;
  logic       head_free;
  logic       refill;
  logic       bypass;
  logic       store_write;
  logic       head_load;

  assign pop = head_valid_q && lookup_en && !bub_valid;
  assign head_free = !head_valid_q || pop;
  assign refill = head_free && stored_q != 3'd0;
  assign bypass = head_free && stored_q == 3'd0 && accept;
  assign store_write = accept && !bypass;
  assign head_load = refill || bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      write_slot_q <= '0;
      read_slot_q <= '0;
      stored_q <= '0;
    end else begin
      if (head_free) begin
        head_valid_q <= head_load;
      end
      if (store_write) begin
        write_slot_q <= next_slot(write_slot_q);
      end
      if (refill) begin
        read_slot_q <= next_slot(read_slot_q);
      end
      if (store_write && !refill) begin
        stored_q <= stored_q + 3'd1;
      end else if (refill && !store_write) begin
        stored_q <= stored_q - 3'd1;
      end
    end
  end

  // Store entries, each on its own gated clock
  logic [55:0] store_data [STORE_ENTRIES];

  for (genvar i = 0; i < STORE_ENTRIES; i++) begin : g_store
    logic        write;
    logic        entry_clk;
    logic [55:0] data_q;

    assign write = store_write && write_slot_q == 3'(i);

    mrl_clock_gate u_gate (
      .clk       (clk),
      .enable    (write),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= in_data_q;
    end

    assign store_data[i] = data_q;
  end

  // Head register
  logic        head_clk;
  logic [55:0] head_q;

  mrl_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  // The gate opens only for a refill or a bypass, and a refill is exactly a
  // load with the store not empty. Selecting on the store count keeps the pop,
  // and the bubble behind it, off the 56 data mux selects.
  always_ff @(posedge head_clk) begin
    head_q <= stored_q != 3'd0 ? store_data[read_slot_q] : in_data_q;
  end

  assign head = head_q;

  // Credits
  //
  // Bit k of owed_q is set while more than k buffer entries are neither
  // occupied nor promised to the parser. A pop frees one entry and an issued
  // credit promises one, while an accepted request only moves an entry from
  // promised to occupied, so the code shifts by at most one place a cycle.
  logic [ENTRIES-1:0] owed_q;
  logic               credit_q;
  logic               credit_late_q;
  logic               issue;

  assign issue = lookup_en && owed_q[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed_q <= '1;
      credit_q <= 1'b0;
      credit_late_q <= 1'b0;
      held_q <= '0;
    end else begin
      if (pop && !issue) begin
        owed_q <= {owed_q[ENTRIES-2:0], 1'b1};
      end else if (issue && !pop) begin
        owed_q <= {1'b0, owed_q[ENTRIES-1:1]};
      end
      credit_q <= issue;
      credit_late_q <= credit_q;
      if (credit_late_q && !accept) begin
        held_q <= held_q + 4'd1;
      end else if (accept && !credit_late_q) begin
        held_q <= held_q - 4'd1;
      end
    end
  end

  assign w_req_credit = credit_q;

  // Overrun pulse
  logic overrun_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overrun_q <= 1'b0;
    end else begin
      overrun_q <= overrun;
    end
  end

  assign req_overrun = overrun_q;

endmodule
