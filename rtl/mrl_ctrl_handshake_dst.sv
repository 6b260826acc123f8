// Receiving half of a four-phase handshake between the core and ring clocks.
//
// The word is taken into data_q in the cycle after req is seen high through
// the synchroniser, which is when the far side holds it still, and ack is
// raised at the same edge. A req counts only if it was seen low first while
// neither domain was in reset, so a req left high across a reset is never
// taken twice.
module mrl_ctrl_handshake_dst #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             peer_in_reset,
  input  logic             accept,
  input  logic             req_async,
  input  logic [WIDTH-1:0] data_async,
  output logic             ack_q,
  output logic             valid_q,
  output logic [WIDTH-1:0] data_q
);

  logic req_sync;
  logic armed_q;
  logic take;

  mrl_sync2 u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (req_async),
    .sync_out (req_sync)
  );

  assign take = req_sync && armed_q && accept && !peer_in_reset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
      ack_q <= 1'b0;
      valid_q <= 1'b0;
      data_q <= '0;
    end else begin
      if (take || peer_in_reset) begin
        armed_q <= 1'b0;
      end else if (!req_sync && !ack_q) begin
        armed_q <= 1'b1;
      end

      if (take) begin
        ack_q <= 1'b1;
      end else if (!req_sync) begin
        ack_q <= 1'b0;
      end

      valid_q <= take;

      if (take) begin
        data_q <= data_async;
      end
    end
  end

endmodule
