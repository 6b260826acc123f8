// Ring node of one engine, on ring_clk.
//
// Every byte passes one flop from s_ring_in to s_ring_out, which decreases the
// hop count of request frames and blanks the frames that this engine takes. A
// copy of the input one cycle later feeds the parser, which checks length,
// command and CRC. Ring registers are served here, and everything else crosses
// to the core through the handshake. A read reply goes out as soon as it is
// ready, and whatever arrives meanwhile is lost.
module mrl_ctrl_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_in_reset,
  input  logic [8:0]  s_ring_in,
  output logic [8:0]  s_ring_out,
  output logic        xfer_req,
  output logic [87:0] xfer_data,
  input  logic        xfer_ack,
  input  logic        reply_req,
  input  logic [39:0] reply_data,
  output logic        reply_ack
);

  import mrl_pkg::CMD_REG_WRITE;
  import mrl_pkg::CMD_REG_READ;
  import mrl_pkg::CMD_FS_WRITE;
  import mrl_pkg::CMD_LEAF_WRITE;
  import mrl_pkg::CMD_ROUTE_WRITE;
  import mrl_pkg::CMD_NODE_INSERT;
  import mrl_pkg::CMD_NODE_DELETE;
  import mrl_pkg::CMD_READ_REPLY;

  // CRC_AFTER_HEADER is the CRC after byte 0 of a taken frame, which is
  // always 0x00 because its R bit and hop count are zero
  localparam logic [7:0] CRC_START = 8'hFF;
  localparam logic [7:0] CRC_AFTER_HEADER = 8'hF3;

  localparam logic [7:0] ADDR_RING_STATUS = 8'h40;
  localparam logic [7:0] ADDR_FRAME_ERRORS = 8'h41;
  localparam logic [7:0] ADDR_CORE_DROPS = 8'h42;

  // Forwarding
  logic       reply_active_q;
  logic [8:0] reply_byte;
  logic       blank_q;
  logic [8:0] forward_byte;

  always_comb begin
    if (s_ring_in[8] && !s_ring_in[7] && s_ring_in[6:0] != 7'd0) begin
      forward_byte = {2'b10, s_ring_in[6:0] - 7'd1};
    end else if (s_ring_in[8] && !s_ring_in[7]) begin
      forward_byte = 9'h000;
    end else if (s_ring_in[8] || !blank_q) begin
      forward_byte = s_ring_in;
    end else begin
      forward_byte = 9'h000;
    end
  end

  // A taken frame is blanked up to the next first byte. After a reply we
  // blank the same way, so that the tail of a frame cut by the reply does not
  // travel on without its head.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      s_ring_out <= 9'h000;
      blank_q <= 1'b0;
    end else begin
      s_ring_out <= reply_active_q ? reply_byte : forward_byte;

      if (reply_active_q) begin
        blank_q <= 1'b1;
      end else if (s_ring_in[8]) begin
        blank_q <= s_ring_in[7:0] == 8'h00;
      end
    end
  end

  // Parser input, with a mark on bytes that the reply displaced
  logic [8:0] rx_byte_q;
  logic       rx_lost_q;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      rx_byte_q <= 9'h000;
      rx_lost_q <= 1'b0;
    end else begin
      rx_byte_q <= s_ring_in;
      rx_lost_q <= reply_active_q;
    end
  end

  // Frame parser
  logic        collecting_q;
  logic [3:0]  byte_index_q;
  logic [3:0]  last_index_q;
  logic [7:0]  command_q;
  logic [7:0]  crc_q;
  logic [79:0] payload_q;
  logic [7:0]  crc_next;
  logic [3:0]  command_last;
  logic        first_byte;
  logic        frame_byte;
  logic        at_command;
  logic        at_check;
  logic        frame_good;

  mrl_ctrl_crc8 u_rx_crc (
    .crc_in  (crc_q),
    .data_in (rx_byte_q[7:0]),
    .crc_out (crc_next)
  );

  // Index of the check byte, or 0 for a command we do not take
  always_comb begin
    case (rx_byte_q[7:0])
      CMD_REG_WRITE: command_last = 4'd7;
      CMD_REG_READ: command_last = 4'd3;
      CMD_FS_WRITE: command_last = 4'd12;
      CMD_LEAF_WRITE: command_last = 4'd12;
      CMD_ROUTE_WRITE: command_last = 4'd12;
      CMD_NODE_INSERT: command_last = 4'd12;
      CMD_NODE_DELETE: command_last = 4'd12;
      default: command_last = 4'd0;
    endcase
  end

  assign first_byte = !rx_lost_q && rx_byte_q[8];
  assign frame_byte = !rx_lost_q && !rx_byte_q[8] && collecting_q;
  assign at_command = frame_byte && byte_index_q == 4'd1;
  assign at_check = frame_byte && byte_index_q == last_index_q;
  assign frame_good = at_check && rx_byte_q[7:0] == crc_q;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      collecting_q <= 1'b0;
      byte_index_q <= 4'd0;
      last_index_q <= 4'd0;
      command_q <= 8'h00;
      crc_q <= CRC_START;
      payload_q <= '0;
    end else if (rx_lost_q) begin
      collecting_q <= 1'b0;
    end else if (rx_byte_q[8]) begin
      collecting_q <= rx_byte_q[7:0] == 8'h00;
      byte_index_q <= 4'd1;
      crc_q <= CRC_AFTER_HEADER;
      payload_q <= '0;
    end else if (at_command) begin
      collecting_q <= command_last != 4'd0;
      byte_index_q <= 4'd2;
      last_index_q <= command_last;
      command_q <= rx_byte_q[7:0];
      crc_q <= crc_next;
    end else if (at_check) begin
      collecting_q <= 1'b0;
    end else if (frame_byte) begin
      byte_index_q <= byte_index_q + 4'd1;
      crc_q <= crc_next;
      payload_q <= {payload_q[71:0], rx_byte_q[7:0]};
    end
  end

  // One frame error for a short frame, an unknown command, a bad check byte
  // or a frame lost to a reply
  logic [1:0] frame_error_events;

  assign frame_error_events = {1'b0, first_byte && collecting_q}
                            + {1'b0, at_command && command_last == 4'd0}
                            + {1'b0, at_check && !frame_good}
                            + {1'b0, rx_lost_q && rx_byte_q[8]}
                            + {1'b0, rx_lost_q && collecting_q};

  // Decode of a good frame
  logic       is_write;
  logic       is_read;
  logic [7:0] access_addr;
  logic       is_local;
  logic       local_write;
  logic       local_read;
  logic       for_core;

  assign is_write = command_q == CMD_REG_WRITE;
  assign is_read = command_q == CMD_REG_READ;
  assign access_addr = is_read ? payload_q[7:0] : payload_q[39:32];
  assign is_local = (is_write || is_read) && access_addr >= ADDR_RING_STATUS;
  assign local_write = frame_good && is_write && is_local;
  assign local_read = frame_good && is_read && is_local;
  assign for_core = frame_good && !is_local;

  // Transfer to the core. A read is moved into the write layout, so the core
  // always finds the address in bits [39:32] of the payload.
  logic        xfer_ready;
  logic        xfer_dropped;
  logic [79:0] xfer_payload;

  assign xfer_payload = is_read ? {payload_q[47:0], 32'h0} : payload_q;

  mrl_ctrl_handshake_src #(
    .WIDTH (88)
  ) u_xfer (
    .clk           (ring_clk),
    .rst_n         (ring_rst_n),
    .peer_in_reset (core_in_reset),
    .send          (for_core),
    .send_data     ({command_q, xfer_payload}),
    .ready         (xfer_ready),
    .dropped       (xfer_dropped),
    .req_q         (xfer_req),
    .data_q        (xfer_data),
    .ack_async     (xfer_ack)
  );

  logic [1:0] core_drop_events;

  assign core_drop_events = {1'b0, for_core && !xfer_ready} + {1'b0, xfer_dropped};

  // Ring registers
  logic [7:0] frame_errors_q;
  logic [7:0] core_drops_q;
  logic       clear_frame_errors;
  logic       clear_core_drops;
  logic [8:0] frame_errors_sum;
  logic [8:0] core_drops_sum;

  assign clear_frame_errors = local_write && access_addr == ADDR_FRAME_ERRORS && payload_q[31:0] != 32'h0;
  assign clear_core_drops = local_write && access_addr == ADDR_CORE_DROPS && payload_q[31:0] != 32'h0;
  assign frame_errors_sum = {1'b0, frame_errors_q} + {7'h00, frame_error_events};
  assign core_drops_sum = {1'b0, core_drops_q} + {7'h00, core_drop_events};

  // Counters saturate at 255. A clear in the same cycle as an event leaves
  // just that event counted.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      frame_errors_q <= 8'h00;
      core_drops_q <= 8'h00;
    end else begin
      if (clear_frame_errors) begin
        frame_errors_q <= {6'h00, frame_error_events};
      end else if (frame_errors_sum[8]) begin
        frame_errors_q <= 8'hFF;
      end else begin
        frame_errors_q <= frame_errors_sum[7:0];
      end

      if (clear_core_drops) begin
        core_drops_q <= {6'h00, core_drop_events};
      end else if (core_drops_sum[8]) begin
        core_drops_q <= 8'hFF;
      end else begin
        core_drops_q <= core_drops_sum[7:0];
      end
    end
  end

  logic [7:0] local_value;

  always_comb begin
    case (access_addr)
      ADDR_RING_STATUS: local_value = {7'h00, core_in_reset};
      ADDR_FRAME_ERRORS: local_value = frame_errors_q;
      ADDR_CORE_DROPS: local_value = core_drops_q;
      default: local_value = 8'h00;
    endcase
  end

  // Replies from the core are taken only while the sender is free and no
  // ring register reply is waiting
  logic        local_pending_q;
  logic [7:0]  local_addr_q;
  logic [7:0]  local_data_q;
  logic        core_reply_valid;
  logic [39:0] core_reply;

  mrl_ctrl_handshake_dst #(
    .WIDTH (40)
  ) u_reply (
    .clk           (ring_clk),
    .rst_n         (ring_rst_n),
    .peer_in_reset (core_in_reset),
    .accept        (!reply_active_q && !local_pending_q && !local_read),
    .req_async     (reply_req),
    .data_async    (reply_data),
    .ack_q         (reply_ack),
    .valid_q       (core_reply_valid),
    .data_q        (core_reply)
  );

  // Reply sender
  logic        reply_local_q;
  logic [2:0]  reply_index_q;
  logic [7:0]  reply_crc_q;
  logic [7:0]  reply_crc_next;
  logic [39:0] reply_word;

  assign reply_word = reply_local_q ? {local_addr_q, 24'h0, local_data_q} : core_reply;

  always_comb begin
    case (reply_index_q)
      3'd0: reply_byte = 9'h180;
      3'd1: reply_byte = {1'b0, CMD_READ_REPLY};
      3'd2: reply_byte = {1'b0, reply_word[39:32]};
      3'd3: reply_byte = {1'b0, reply_word[31:24]};
      3'd4: reply_byte = {1'b0, reply_word[23:16]};
      3'd5: reply_byte = {1'b0, reply_word[15:8]};
      3'd6: reply_byte = {1'b0, reply_word[7:0]};
      default: reply_byte = {1'b0, reply_crc_q};
    endcase
  end

  mrl_ctrl_crc8 u_tx_crc (
    .crc_in  (reply_crc_q),
    .data_in (reply_byte[7:0]),
    .crc_out (reply_crc_next)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      local_pending_q <= 1'b0;
      local_addr_q <= 8'h00;
      local_data_q <= 8'h00;
      reply_active_q <= 1'b0;
      reply_local_q <= 1'b0;
      reply_index_q <= 3'd0;
      reply_crc_q <= CRC_START;
    end else begin
      if (local_read) begin
        local_pending_q <= 1'b1;
        local_addr_q <= access_addr;
        local_data_q <= local_value;
      end else if (!reply_active_q) begin
        local_pending_q <= 1'b0;
      end

      if (reply_active_q) begin
        reply_index_q <= reply_index_q + 3'd1;
        reply_crc_q <= reply_crc_next;
        reply_active_q <= reply_index_q != 3'd7;
      end else if (local_pending_q || core_reply_valid) begin
        reply_active_q <= 1'b1;
        reply_local_q <= local_pending_q;
        reply_index_q <= 3'd0;
        reply_crc_q <= CRC_START;
      end
    end
  end

endmodule
