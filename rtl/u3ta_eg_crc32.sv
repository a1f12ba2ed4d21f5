// ----------------------------------------------------------------------------
// u3ta_eg_crc32.sv
// CRC-32 update over one 16-byte beat
// ----------------------------------------------------------------------------

module u3ta_eg_crc32
  import u3ta_pkg::*;
(
  input  logic [31:0]  state,
  input  logic [127:0] data,
  output logic [31:0]  next_state
);

  localparam int INPUTS = 160;

  // --------------------------------------------------------------------------
  // Update matrix
  // --------------------------------------------------------------------------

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
      image = crc32_beat(unit[31:0], unit[INPUTS-1:32]);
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
