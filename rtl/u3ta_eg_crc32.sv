// ----------------------------------------------------------------------------
// u3ta_eg_crc32.sv
// CRC-32 update over one 16-byte beat
// ----------------------------------------------------------------------------

module u3ta_eg_crc32 (
  input  logic [31:0]  state,
  input  logic [127:0] data,
  output logic [31:0]  next_state
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB8_8320;
  localparam int          INPUTS     = 160;

  // --------------------------------------------------------------------------
  // Update matrix
  // --------------------------------------------------------------------------

  function automatic logic [31:0] crc_bytes(input logic [31:0] seed, input logic [127:0] bytes);
    logic [31:0] value;
    value = seed;
    for (int byte_index = 0; byte_index < 16; byte_index++) begin
      value = value ^ {24'd0, bytes[8*byte_index +: 8]};
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        value = value[0] ? ((value >> 1) ^ POLYNOMIAL) : (value >> 1);
      end
    end
    return value;
  endfunction

  // Each output bit is a plain XOR of a fixed set of inputs, so the tree is
  // built balanced rather than as the serial byte loop.
  function automatic logic [31:0][INPUTS-1:0] update_matrix();
    logic [31:0][INPUTS-1:0] matrix;
    logic [INPUTS-1:0]       unit;
    logic [31:0]             image;
    matrix = '0;
    for (int input_index = 0; input_index < INPUTS; input_index++) begin
      unit  = '0;
      unit[input_index] = 1'b1;
      image = crc_bytes(unit[31:0], unit[INPUTS-1:32]);
      for (int output_index = 0; output_index < 32; output_index++) begin
        matrix[output_index][input_index] = image[output_index];
      end
    end
    return matrix;
  endfunction

  localparam logic [31:0][INPUTS-1:0] MATRIX = update_matrix();

  // --------------------------------------------------------------------------
  // XOR trees
  // --------------------------------------------------------------------------

  always_comb begin
    for (int output_index = 0; output_index < 32; output_index++) begin
      next_state[output_index] = ^({data, state} & MATRIX[output_index]);
    end
  end

endmodule
