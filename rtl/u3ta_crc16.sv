// ----------------------------------------------------------------------------
// u3ta_crc16.sv
// USB3 header CRC-16 over twelve bytes
// ----------------------------------------------------------------------------

module u3ta_crc16
  import u3ta_pkg::*;
(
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
    logic [31:0] value;
    value = {16'd0, seed};
    for (int byte_index = 0; byte_index < 12; byte_index++) begin
      value = crc_reflected_byte(value, bytes[8*byte_index +: 8], {16'd0, POLYNOMIAL});
    end
    return value[15:0];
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
