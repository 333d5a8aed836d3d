// CRC-32 update by one byte, most significant bit first, no reflection
module drb_crc32_byte
  import drb_pkg::*;
(
  input  logic [31:0] crc,
  input  logic [7:0]  data,
  output logic [31:0] crc_next
);

  logic [31:0] value;
  logic        feedback;

  always_comb begin
    value = crc;
    for (int i = 7; i >= 0; i--) begin
      feedback = value[31] ^ data[i];
      value = {value[30:0], 1'b0};
      if (feedback) begin
        value = value ^ CRC_POLY;
      end
    end
    crc_next = value;
  end

endmodule
