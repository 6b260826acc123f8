// Control block of the engine: the ring node, both reset synchronisers, the
// clock crossings between ring_clk and clk, the core registers, the operation
// queue, the update engine and the BIST controller. The two domains exchange
// nothing but their reset levels and two four-phase handshakes, one for
// transfers from the ring and one for read replies, each with its word held
// on the sending side.
module mrl_control (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,              // core reset pin, asynchronous
  input  logic        ring_rst_n,         // ring reset pin, asynchronous
  output logic        core_rst_n,         // synchronised core reset, active low, for every core flop of the spine
  input  logic [8:0]  s_ring_in,
  output logic [8:0]  s_ring_out,
  output logic        lookup_en,          // CONTROL.LOOKUP_EN: pop requests and issue credits only while high
  input  logic        pipe_empty,         // no popped lookup between the key station and the east output flops
  input  logic        req_overrun,        // one-cycle pulse: a request arrived while the parser held no credit
  output logic        bub_valid,          // one cycle: take a bubble now (do not pop the head; load this slot into the key station at the next edge)
  output logic [1:0]  bub_target,         // 0 first-stride write, 1 route write, 2 level step
  output logic [1:0]  bub_level,          // level - 1 (target 2)
  output logic [1:0]  bub_step,           // lk_step (target 2)
  output logic        bub_delete,         // lk_delete
  output logic [26:0] bub_tag,            // node tag
  output logic [63:0] bub_data,           // word to write, or {21'b0, bitmap, leaf base}
  output logic [9:0]  bub_addr,           // first-stride or route word address, or leaf word address in [8:0]
  input  logic        bub_done,           // one-cycle pulse: a first-stride or route write was made, or a partition reported lr_done
  input  logic [3:0]  bub_status,         // LAST_OP code with bub_done (0 for word writes)
  output logic        bist_start,         // level, to the spine BIST engine and (registered again) to the partitions
  input  logic [4:0]  bist_done,          // [0] spine engine, [k] level k (registered in the spine)
  input  logic [7:0]  spine_bist_fail,    // [3:0] first stride 0-3, [7:4] route table 0-3
  input  logic [4:1]  level_bist_fail,    // registered partition bist_fail
  input  logic [4:1]  level_bist_status   // registered partition bist_status, first bit in the cycle bist_done[k] first reads high
);

  // Reset synchronisers
  logic ring_rst_sync_n;

  mrl_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_pin_n  (rst_n),
    .rst_sync_n (core_rst_n)
  );

  mrl_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_pin_n  (ring_rst_n),
    .rst_sync_n (ring_rst_sync_n)
  );

  // The core shows itself in reset for 16 more cycles after its reset ends.
  // That is longer than three ring periods, so the ring side sees even the
  // shortest core reset.
  logic       core_reset_level_q;
  logic [3:0] core_hold_count_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_reset_level_q <= 1'b1;
      core_hold_count_q <= 4'd0;
    end else if (core_reset_level_q) begin
      core_hold_count_q <= core_hold_count_q + 4'd1;
      core_reset_level_q <= core_hold_count_q != 4'd15;
    end
  end

  // Reset levels into the other domain. Each side takes the other as in
  // reset while its own reset lasts.
  logic core_in_reset_ring;
  logic ring_out_of_reset_core;

  mrl_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_core_level_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_sync_n),
    .async_in (core_reset_level_q),
    .sync_out (core_in_reset_ring)
  );

  mrl_sync2 #(
    .RESET_VALUE (1'b0)
  ) u_ring_level_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .async_in (ring_rst_sync_n),
    .sync_out (ring_out_of_reset_core)
  );

  // Ring side
  logic        xfer_req;
  logic [87:0] xfer_data;
  logic        xfer_ack;
  logic        reply_req;
  logic [39:0] reply_data;
  logic        reply_ack;

  mrl_ctrl_ring_node u_ring_node (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_sync_n),
    .core_in_reset (core_in_reset_ring),
    .s_ring_in     (s_ring_in),
    .s_ring_out    (s_ring_out),
    .xfer_req      (xfer_req),
    .xfer_data     (xfer_data),
    .xfer_ack      (xfer_ack),
    .reply_req     (reply_req),
    .reply_data    (reply_data),
    .reply_ack     (reply_ack)
  );

  // Core registers
  logic        op_push;
  logic [82:0] op_entry;
  logic        op_pop;
  logic [82:0] op_head;
  logic [2:0]  queue_level;
  logic        op_in_flight;
  logic        op_finished;
  logic [3:0]  last_op;
  logic [15:0] op_count;
  logic        bist_request;
  logic        bist_begin;
  logic        bist_busy;
  logic        bist_complete;
  logic        bist_fail;
  logic [31:0] bist_result;

  mrl_ctrl_regs u_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ring_in_reset  (!ring_out_of_reset_core),
    .xfer_req       (xfer_req),
    .xfer_data      (xfer_data),
    .xfer_ack       (xfer_ack),
    .reply_req      (reply_req),
    .reply_data     (reply_data),
    .reply_ack      (reply_ack),
    .req_overrun    (req_overrun),
    .lookup_en      (lookup_en),
    .op_push        (op_push),
    .op_entry       (op_entry),
    .queue_level    (queue_level),
    .op_in_flight   (op_in_flight),
    .op_finished    (op_finished),
    .op_status      (bub_status),
    .last_op        (last_op),
    .op_count       (op_count),
    .bist_request_q (bist_request),
    .bist_begin     (bist_begin),
    .bist_busy      (bist_busy),
    .bist_done      (bist_complete),
    .bist_fail      (bist_fail),
    .bist_result    (bist_result)
  );

  // Operation queue and update engine
  mrl_ctrl_op_queue u_op_queue (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .push       (op_push),
    .push_entry (op_entry),
    .pop        (op_pop),
    .flush      (bist_begin),
    .head       (op_head),
    .level_q    (queue_level)
  );

  mrl_ctrl_update u_update (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .queue_level (queue_level),
    .head        (op_head),
    .hold        (bist_begin),
    .pop         (op_pop),
    .bub_valid   (bub_valid),
    .bub_target  (bub_target),
    .bub_level   (bub_level),
    .bub_step    (bub_step),
    .bub_delete  (bub_delete),
    .bub_tag     (bub_tag),
    .bub_data    (bub_data),
    .bub_addr    (bub_addr),
    .bub_done    (bub_done),
    .bub_status  (bub_status),
    .in_flight_q (op_in_flight),
    .finished    (op_finished),
    .last_op_q   (last_op),
    .op_count_q  (op_count)
  );

  // BIST controller
  mrl_ctrl_bist u_bist (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .request           (bist_request),
    .op_in_flight      (op_in_flight),
    .pipe_empty        (pipe_empty),
    .bist_done         (bist_done),
    .spine_bist_fail   (spine_bist_fail),
    .level_bist_fail   (level_bist_fail),
    .level_bist_status (level_bist_status),
    .begin_run         (bist_begin),
    .busy_q            (bist_busy),
    .bist_start        (bist_start),
    .done_q            (bist_complete),
    .fail_q            (bist_fail),
    .result            (bist_result)
  );

endmodule
