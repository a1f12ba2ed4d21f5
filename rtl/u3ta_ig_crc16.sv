// ----------------------------------------------------------------------------
// u3ta_ig_crc16.sv
// CRC-16 of a 12-byte USB3 header
// ----------------------------------------------------------------------------

module u3ta_ig_crc16 (
  input  logic [95:0] data,
  output logic [15:0] crc
);

  localparam logic [15:0] POLY_REFLECTED = 16'hD008;

  // --------------------------------------------------------------------------
  // Linear form
  // --------------------------------------------------------------------------

  function automatic logic [15:0] serial(input logic [95:0] bits);
    logic [15:0] state;
    state = 16'hFFFF;
    for (int index = 0; index < 96; index++) begin
      if (state[0] ^ bits[index]) begin
        state = (state >> 1) ^ POLY_REFLECTED;
      end else begin
        state = state >> 1;
      end
    end
    return ~state;
  endfunction

  localparam logic [15:0] OFFSET = serial(96'd0);

  function automatic logic [15:0][95:0] columns();
    logic [15:0][95:0] result;
    logic [15:0]       column;
    result = '0;
    for (int index = 0; index < 96; index++) begin
      column = serial(96'd1 << index) ^ OFFSET;
      for (int out_bit = 0; out_bit < 16; out_bit++) begin
        result[out_bit][index] = column[out_bit];
      end
    end
    return result;
  endfunction

  localparam logic [15:0][95:0] MASK = columns();

  // --------------------------------------------------------------------------
  // XOR trees
  // --------------------------------------------------------------------------

  always_comb begin
    for (int out_bit = 0; out_bit < 16; out_bit++) begin
      crc[out_bit] = OFFSET[out_bit] ^ (^(data & MASK[out_bit]));
    end
  end

endmodule
