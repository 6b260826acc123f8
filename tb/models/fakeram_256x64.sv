// Simulation model of the 256x64 SRAM: a write overwrites the word, and a read
// returns the old word one edge later. With +stuck_at=NAME (and +stuck_in=NAME)
// matching this instance's path, bit +stuck_bit of row +stuck_row reads as 1.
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

  mrl_model_stuck #(.ROWS(256), .BITS(64)) u_stuck (
    .stuck     (stuck),
    .stuck_row (stuck_row),
    .stuck_bit (stuck_bit)
  );

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
      if (stuck && int'(addr_in) == stuck_row) begin
        rd_out[stuck_bit] <= 1'b1;
      end
    end
  end

endmodule
