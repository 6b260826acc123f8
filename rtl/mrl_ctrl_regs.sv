// Core registers and the core side of both ring crossings.
//
// A transfer from the ring is taken into a staging register and acted on in
// the next cycle: a register write, a register read whose reply goes back
// through the second handshake, or a table operation for the queue. We take
// a transfer only while the reply handshake is idle, so a read always finds
// it free.
module mrl_ctrl_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_in_reset,
  input  logic        xfer_req,
  input  logic [87:0] xfer_data,
  output logic        xfer_ack,
  output logic        reply_req,
  output logic [39:0] reply_data,
  input  logic        reply_ack,
  input  logic        req_overrun,
  output logic        lookup_en,
  output logic        op_push,
  output logic [82:0] op_entry,
  input  logic [2:0]  queue_level,
  input  logic        op_in_flight,
  input  logic        op_finished,
  input  logic [3:0]  op_status,
  input  logic [3:0]  last_op,
  input  logic [15:0] op_count,
  output logic        bist_request_q,
  input  logic        bist_begin,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [31:0] bist_result
);

  import mrl_pkg::CMD_REG_WRITE;
  import mrl_pkg::CMD_REG_READ;
  import mrl_pkg::OP_INS_FAIL;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_BIST_CMD = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h03;
  localparam logic [7:0] ADDR_STICKY = 8'h04;
  localparam logic [7:0] ADDR_BIST_RESULT = 8'h05;
  localparam logic [7:0] ADDR_OP_COUNT = 8'h06;

  localparam logic [31:0] ID_VALUE = 32'h4D524C01;
  localparam logic [2:0]  QUEUE_DEPTH = 3'd4;

  // Crossings
  logic        reply_ready;
  logic        command_valid;
  logic [87:0] command_word;
  logic        read;
  logic [7:0]  addr;
  logic [31:0] read_value;

  mrl_ctrl_handshake_dst #(
    .WIDTH (88)
  ) u_xfer (
    .clk           (clk),
    .rst_n         (rst_n),
    .peer_in_reset (ring_in_reset),
    .accept        (reply_ready),
    .req_async     (xfer_req),
    .data_async    (xfer_data),
    .ack_q         (xfer_ack),
    .valid_q       (command_valid),
    .data_q        (command_word)
  );

  mrl_ctrl_handshake_src #(
    .WIDTH (40)
  ) u_reply (
    .clk           (clk),
    .rst_n         (rst_n),
    .peer_in_reset (ring_in_reset),
    .send          (read),
    .send_data     ({addr, read_value}),
    .ready         (reply_ready),
    // The core keeps no count of replies dropped for a ring reset
    /* verilator lint_off PINCONNECTEMPTY */
    .dropped       (),
    /* verilator lint_on PINCONNECTEMPTY */
    .req_q         (reply_req),
    .data_q        (reply_data),
    .ack_async     (reply_ack)
  );

  // Command decode
  logic [7:0]  command;
  logic [79:0] payload;
  logic [3:0]  write_value;
  logic        write;
  logic        operation;
  logic        queue_full;

  assign command = command_word[87:80];
  assign payload = command_word[79:0];
  assign addr = payload[39:32];
  assign write_value = payload[3:0];
  assign write = command_valid && command == CMD_REG_WRITE;
  assign read = command_valid && command == CMD_REG_READ;
  assign operation = command_valid && command != CMD_REG_WRITE && command != CMD_REG_READ;
  assign queue_full = queue_level == QUEUE_DEPTH;
  assign op_push = operation && !bist_busy && !queue_full;
  assign op_entry = {command[2:0], payload};

  // CONTROL and BIST_CMD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_en <= 1'b0;
      bist_request_q <= 1'b0;
    end else begin
      if (bist_begin) begin
        lookup_en <= 1'b0;
      end else if (write && addr == ADDR_CONTROL && !bist_busy) begin
        lookup_en <= write_value[0];
      end
      bist_request_q <= write && addr == ADDR_BIST_CMD && write_value[0];
    end
  end

  // STICKY, where a new event wins over a clear in the same cycle
  logic [3:0] sticky_q;
  logic [3:0] sticky_set;
  logic [3:0] sticky_clear;

  assign sticky_set[0] = op_finished && op_status == OP_INS_FAIL;
  assign sticky_set[1] = operation && !bist_busy && queue_full;
  assign sticky_set[2] = req_overrun;
  assign sticky_set[3] = (operation && bist_busy) || (bist_begin && queue_level != 3'd0);
  assign sticky_clear = (write && addr == ADDR_STICKY) ? write_value : 4'h0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky_q <= 4'h0;
    end else begin
      sticky_q <= (sticky_q & ~sticky_clear) | sticky_set;
    end
  end

  // Read data
  logic [31:0] status;

  assign status = {20'h0, last_op, 1'b0, bist_fail, bist_done, bist_busy, queue_level,
                   op_in_flight || queue_level != 3'd0};

  always_comb begin
    case (addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CONTROL: read_value = {31'h0, lookup_en};
      ADDR_STATUS: read_value = status;
      ADDR_STICKY: read_value = {28'h0, sticky_q};
      ADDR_BIST_RESULT: read_value = bist_result;
      ADDR_OP_COUNT: read_value = {16'h0, op_count};
      default: read_value = 32'h0;
    endcase
  end

endmodule
