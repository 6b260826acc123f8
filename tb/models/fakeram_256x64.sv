// Simulation model of the 256x64 SRAM: a write overwrites the word, and a read
// returns the old word one edge later. An instance that mrl_model_stuck
// selects reads bit +stuck_bit of row +stuck_row as 1.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [256];
  logic        stuck;
  int          stuck_row;
  int          stuck_bit;
  real         stuck_until_ns;

  mrl_model_stuck #(.ROWS(256), .BITS(64)) u_stuck (
    .stuck     (stuck),
    .stuck_row (stuck_row),
    .stuck_bit (stuck_bit),
    .stuck_until_ns (stuck_until_ns)
  );

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
      if (stuck && int'(addr_in) == stuck_row && (stuck_until_ns == 0.0 || $realtime < stuck_until_ns)) begin
        rd_out[stuck_bit] <= 1'b1;
      end
    end
  end

endmodule
