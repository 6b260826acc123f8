// Sending half of a four-phase handshake between the core and ring clocks.
//
// A word is loaded into data_q at the edge that raises req, and it stays put
// until ack has risen and fallen again. The far side takes the word only after
// req has passed its synchroniser, so the word has settled by then. If the far
// domain goes into reset while we hold a word, we drop it and pulse dropped.
module mrl_ctrl_handshake_src #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             peer_in_reset,
  input  logic             send,
  input  logic [WIDTH-1:0] send_data,
  output logic             ready,
  output logic             dropped,
  output logic             req_q,
  output logic [WIDTH-1:0] data_q,
  input  logic             ack_async
);

  logic ack_sync;

  mrl_sync2 u_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (ack_async),
    .sync_out (ack_sync)
  );

  assign ready = !req_q && !ack_sync && !peer_in_reset;
  assign dropped = req_q && !ack_sync && peer_in_reset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q <= 1'b0;
    end else if (send && ready) begin
      req_q <= 1'b1;
    end else if (ack_sync || peer_in_reset) begin
      req_q <= 1'b0;
    end
  end

  // The held word has no reset. The far side may already have seen req and
  // take the word in the cycles before it learns of our reset, so clearing it
  // here would hand over a word that was never sent.
  always_ff @(posedge clk) begin
    if (send && ready) begin
      data_q <= send_data;
    end
  end

endmodule
