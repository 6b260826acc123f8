// Queue of four table operations waiting for the update engine
module mrl_ctrl_op_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [82:0] push_entry,
  input  logic        pop,
  input  logic        flush,
  output logic [82:0] head,
  output logic [2:0]  level_q
);

  localparam int DEPTH = 4;

  logic [82:0] entry_q [DEPTH];
  logic [1:0]  write_ptr_q;
  logic [1:0]  read_ptr_q;

  assign head = entry_q[read_ptr_q];

  // Entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index < DEPTH; index++) begin
        entry_q[index] <= '0;
      end
    end else if (push) begin
      entry_q[write_ptr_q] <= push_entry;
    end
  end

  // Pointers and level. A flush wins over a push or pop in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= 2'd0;
      read_ptr_q <= 2'd0;
      level_q <= 3'd0;
    end else if (flush) begin
      read_ptr_q <= write_ptr_q;
      level_q <= 3'd0;
    end else begin
      if (push) begin
        write_ptr_q <= write_ptr_q + 2'd1;
      end
      if (pop) begin
        read_ptr_q <= read_ptr_q + 2'd1;
      end
      if (push && !pop) begin
        level_q <= level_q + 3'd1;
      end else if (pop && !push) begin
        level_q <= level_q - 3'd1;
      end
    end
  end

endmodule
