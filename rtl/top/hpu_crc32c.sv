// CRC-32C of a 32-bit key taken as four bytes, least significant byte first.
module hpu_crc32c (
  input  logic [31:0] key,
  output logic [31:0] crc
);

  localparam logic [31:0] POLYNOMIAL = 32'h82F6_3B78;   // reflected Castagnoli

  typedef logic [31:0] word_t;

  // Reference bit-serial CRC, used only to build the constants below.
  function automatic word_t serial_crc(input word_t data);
    word_t state;
    state = 32'hFFFF_FFFF;
    for (int i = 0; i < 32; i++) begin
      if (state[0] ^ data[i]) begin
        state = (state >> 1) ^ POLYNOMIAL;
      end else begin
        state = state >> 1;
      end
    end
    return ~state;
  endfunction

  // The key bits that feed one bit of the CRC.
  function automatic word_t key_taps(input logic [4:0] bit_index);
    word_t taps;
    word_t column;
    for (int i = 0; i < 32; i++) begin
      column  = serial_crc(word_t'(1) << i) ^ serial_crc(32'd0);
      taps[i] = column[bit_index];
    end
    return taps;
  endfunction

  localparam word_t ZERO_KEY_CRC = serial_crc(32'd0);

  // The CRC is linear in the key, so each bit is one balanced XOR tree.
  for (genvar b = 0; b < 32; b++) begin : g_bit
    localparam word_t TAPS = key_taps(5'(b));

    assign crc[b] = ZERO_KEY_CRC[b] ^ (^(key & TAPS));
  end

endmodule
