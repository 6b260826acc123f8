// Update engine, which turns each queued operation into bubbles.
//
// An operation leaves the queue with its first bubble and then lives in the
// bub_* registers until it finishes on bub_done, so only one is in flight.
// Word writes take one bubble and node operations three (steps 1 to 3), and
// the slot limiter keeps bubbles at least 32 cycles apart.
module mrl_ctrl_update (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  queue_level,
  input  logic [82:0] head,
  input  logic        hold,
  output logic        pop,
  output logic        bub_valid,
  output logic [1:0]  bub_target,
  output logic [1:0]  bub_level,
  output logic [1:0]  bub_step,
  output logic        bub_delete,
  output logic [26:0] bub_tag,
  output logic [63:0] bub_data,
  output logic [9:0]  bub_addr,
  input  logic        bub_done,
  input  logic [3:0]  bub_status,
  output logic        in_flight_q,
  output logic        finished,
  output logic [3:0]  last_op_q,
  output logic [15:0] op_count_q
);

  import mrl_pkg::CMD_FS_WRITE;
  import mrl_pkg::CMD_LEAF_WRITE;
  import mrl_pkg::CMD_ROUTE_WRITE;
  import mrl_pkg::CMD_NODE_INSERT;
  import mrl_pkg::CMD_NODE_DELETE;
  import mrl_pkg::STEP_LEAF_WRITE;
  import mrl_pkg::STEP_NODE_PROBE;
  import mrl_pkg::OP_WORD_DONE;

  // Loaded with a bubble and counted down, so the next bubble can follow in
  // the cycle after it reaches zero, 32 cycles after this one
  localparam logic [4:0] SLOT_WAIT = 5'd31;

  localparam logic [1:0] TARGET_FIRST_STRIDE = 2'd0;
  localparam logic [1:0] TARGET_ROUTE = 2'd1;
  localparam logic [1:0] TARGET_LEVEL = 2'd2;

  // Head decode
  logic [2:0]  head_op;
  logic [79:0] payload;
  logic        head_first_stride;
  logic        head_route;
  logic        head_leaf;
  logic        head_delete;
  logic        head_node;

  assign head_op = head[82:80];
  assign payload = head[79:0];
  assign head_first_stride = head_op == CMD_FS_WRITE[2:0];
  assign head_route = head_op == CMD_ROUTE_WRITE[2:0];
  assign head_leaf = head_op == CMD_LEAF_WRITE[2:0];
  assign head_delete = head_op == CMD_NODE_DELETE[2:0];
  assign head_node = head_op == CMD_NODE_INSERT[2:0] || head_delete;

  // Slot limiter
  logic [4:0] slot_wait_q;
  logic [1:0] steps_left_q;
  logic       slot_free;
  logic       next_step;

  assign slot_free = slot_wait_q == 5'd0;
  assign pop = queue_level != 3'd0 && !in_flight_q && slot_free && !hold;
  assign next_step = in_flight_q && steps_left_q != 2'd0 && slot_free;
  assign finished = in_flight_q && bub_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_wait_q <= 5'd0;
      bub_valid <= 1'b0;
    end else begin
      bub_valid <= pop || next_step;
      if (pop || next_step) begin
        slot_wait_q <= SLOT_WAIT;
      end else if (!slot_free) begin
        slot_wait_q <= slot_wait_q - 5'd1;
      end
    end
  end

  // Operation in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight_q <= 1'b0;
      steps_left_q <= 2'd0;
      bub_target <= TARGET_FIRST_STRIDE;
      bub_level <= 2'd0;
      bub_step <= STEP_LEAF_WRITE;
      bub_delete <= 1'b0;
      bub_tag <= '0;
      bub_data <= '0;
      bub_addr <= '0;
    end else if (pop) begin
      in_flight_q <= 1'b1;
      steps_left_q <= head_node ? 2'd2 : 2'd0;
      bub_delete <= head_delete;
      if (head_first_stride) begin
        bub_target <= TARGET_FIRST_STRIDE;
      end else if (head_route) begin
        bub_target <= TARGET_ROUTE;
      end else begin
        bub_target <= TARGET_LEVEL;
      end
      if (head_node) begin
        bub_level <= payload[79:78];
        bub_step <= STEP_NODE_PROBE;
        bub_tag <= payload[77:51];
        bub_data <= {21'h0, payload[50:8]};
        bub_addr <= 10'h000;
      end else if (head_leaf) begin
        bub_level <= payload[74:73];
        bub_step <= STEP_LEAF_WRITE;
        bub_tag <= '0;
        bub_data <= payload[63:0];
        bub_addr <= {1'b0, payload[72:64]};
      end else begin
        bub_level <= 2'd0;
        bub_step <= STEP_LEAF_WRITE;
        bub_tag <= '0;
        bub_data <= payload[63:0];
        bub_addr <= payload[73:64];
      end
    end else if (next_step) begin
      steps_left_q <= steps_left_q - 2'd1;
      bub_step <= bub_step + 2'd1;
    end else if (finished) begin
      in_flight_q <= 1'b0;
    end
  end

  // Outcome of the last operation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_op_q <= OP_WORD_DONE;
      op_count_q <= 16'h0000;
    end else if (finished) begin
      last_op_q <= bub_status;
      op_count_q <= op_count_q + 16'h0001;
    end
  end

endmodule
