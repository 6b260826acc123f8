// Simulation model of the 256x64 SRAM: a write overwrites the word, and a read
// returns the old word one edge later. An instance that mrl_model_stuck
// selects reads bit +stuck_bit of row +stuck_row as 1, or writes row
// +decoder_also along with row +decoder_row.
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
  logic        decoder;
  int          decoder_row;
  int          decoder_also;

  mrl_model_stuck #(.ROWS(256), .BITS(64)) u_stuck (
    .stuck     (stuck),
    .stuck_row (stuck_row),
    .stuck_bit (stuck_bit),
    .stuck_until_ns (stuck_until_ns),
    .decoder   (decoder),
    .decoder_row (decoder_row),
    .decoder_also (decoder_also)
  );

  function automatic logic fault_on();
    return stuck_until_ns == 0.0 || $realtime < stuck_until_ns;
  endfunction

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        if (decoder && int'(addr_in) == decoder_row && fault_on()) begin
          mem[decoder_also] <= wd_in;
        end
      end
      rd_out <= mem[addr_in];
      if (stuck && int'(addr_in) == stuck_row && fault_on()) begin
        rd_out[stuck_bit] <= 1'b1;
      end
    end
  end

endmodule
