// CRC-32C of the 96-bit flow key.
module mesolite_crc32c (
  input  logic [95:0] key,
  output logic [31:0] crc
);

  localparam logic [31:0] POLYNOMIAL = 32'h82F63B78;  // 0x1EDC6F41 reflected

  // Bit-serial CRC, evaluated only on constants at elaboration.
  function automatic logic [31:0] serial_crc(input logic [95:0] data);
    logic [31:0] state;
    logic        feedback;
    state = 32'hFFFFFFFF;
    for (int i = 0; i < 96; i++) begin
      feedback = state[0] ^ data[i];
      state = state >> 1;
      if (feedback) begin
        state = state ^ POLYNOMIAL;
      end
    end
    return ~state;
  endfunction

  // Key bits that feed CRC bit j
  function automatic logic [95:0] taps(input int j);
    logic [95:0] mask;
    logic [31:0] zero_crc;
    logic [31:0] unit_crc;
    zero_crc = serial_crc('0);
    for (int i = 0; i < 96; i++) begin
      unit_crc = serial_crc(96'(1) << i);
      mask[i] = unit_crc[j] ^ zero_crc[j];
    end
    return mask;
  endfunction

  localparam logic [31:0] ZERO_KEY_CRC = serial_crc('0);

  // The CRC is affine in the key, so each bit is a balanced XOR tree
  // over a fixed set of key bits, inverted where the zero key gives 1.
  for (genvar j = 0; j < 32; j++) begin : bit_tree
    localparam logic [95:0] TAPS = taps(j);
    assign crc[j] = ^(key & TAPS) ^ ZERO_KEY_CRC[j];
  end

endmodule
