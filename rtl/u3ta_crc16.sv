// ----------------------------------------------------------------------------
// u3ta_crc16.sv
// USB3 header CRC-16 over twelve bytes
// ----------------------------------------------------------------------------

module u3ta_crc16 (
  input  logic [95:0] header,
  output logic [15:0] crc
);

  localparam logic [15:0] POLYNOMIAL = 16'hD008;
  localparam logic [15:0] SEED       = 16'hFFFF;
  localparam logic [15:0] FINAL_XOR  = 16'hFFFF;

  // --------------------------------------------------------------------------
  // Header matrix
  // --------------------------------------------------------------------------

  function automatic logic [15:0] crc_bytes(input logic [15:0] seed, input logic [95:0] bytes);
    logic [15:0] value;
    value = seed;
    for (int byte_index = 0; byte_index < 12; byte_index++) begin
      value = value ^ {8'd0, bytes[8*byte_index +: 8]};
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        value = value[0] ? ((value >> 1) ^ POLYNOMIAL) : (value >> 1);
      end
    end
    return value;
  endfunction

  function automatic logic [15:0][95:0] header_matrix();
    logic [15:0][95:0] matrix;
    logic [95:0]       unit;
    logic [15:0]       image;
    matrix = '0;
    for (int input_index = 0; input_index < 96; input_index++) begin
      unit  = 96'd1 << input_index;
      image = crc_bytes(16'd0, unit);
      for (int output_index = 0; output_index < 16; output_index++) begin
        matrix[output_index][input_index] = image[output_index];
      end
    end
    return matrix;
  endfunction

  localparam logic [15:0][95:0] MATRIX   = header_matrix();
  localparam logic [15:0]       CONSTANT = crc_bytes(SEED, 96'd0) ^ FINAL_XOR;

  // --------------------------------------------------------------------------
  // XOR trees
  // --------------------------------------------------------------------------

  always_comb begin
    for (int output_index = 0; output_index < 16; output_index++) begin
      crc[output_index] = CONSTANT[output_index] ^ (^(header & MATRIX[output_index]));
    end
  end

endmodule
