// One byte step of the ring's CRC-8 (polynomial 0x07, most significant bit first)
module mrl_ctrl_crc8 (
  input  logic [7:0] crc_in,
  input  logic [7:0] data_in,
  output logic [7:0] crc_out
);

  always_comb begin
    crc_out = crc_in ^ data_in;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      crc_out = {crc_out[6:0], 1'b0} ^ (crc_out[7] ? 8'h07 : 8'h00);
    end
  end

endmodule
