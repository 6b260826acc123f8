// Two-flop synchroniser for an asynchronous reset pin
module mrl_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_sync_n
);

  logic first_stage;
  logic second_stage;

  // No reset of their own: these flops make the reset
  always_ff @(posedge clk) begin
    first_stage <= rst_pin_n;
    second_stage <= first_stage;
  end

  assign rst_sync_n = second_stage;

endmodule
