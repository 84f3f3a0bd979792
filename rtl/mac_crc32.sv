// CRC-32 step over one RMII dibit

module mac_crc32 (
  input  logic [31:0] crc,
  input  logic [1:0]  dibit,
  output logic [31:0] next
);

  localparam logic [31:0] POLYNOMIAL = 32'h04C1_1DB7;

  logic [31:0] first;

  // Shift bit 0 first, as it arrives on the wire
  assign first = {crc[30:0], 1'b0} ^ (POLYNOMIAL & {32{crc[31] ^ dibit[0]}});
  assign next  = {first[30:0], 1'b0} ^ (POLYNOMIAL & {32{first[31] ^ dibit[1]}});

endmodule
