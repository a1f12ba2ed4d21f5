// ----------------------------------------------------------------------------
// u3ta_eg_crc32_unzero.sv
// Removes trailing zero bytes from a CRC-32 state
// ----------------------------------------------------------------------------

module u3ta_eg_crc32_unzero
  import u3ta_pkg::*;
#(
  parameter int STEP_BYTES = 1
) (
  input  logic [31:0] state,
  input  logic [1:0]  steps,
  output logic [31:0] undone
);

  // --------------------------------------------------------------------------
  // Inverse of the zero-byte update
  // --------------------------------------------------------------------------

  // Bit 31 of a shifted state is the bit that left it, because the reflected
  // polynomial has bit 31 set. That makes every shift reversible.
  function automatic logic [31:0] undo_zero_bytes(input logic [31:0] seed, input int bytes);
    logic [31:0] value;
    value = seed;
    for (int bit_index = 0; bit_index < 8 * bytes; bit_index++) begin
      value = value[31] ? (((value ^ CRC32_POLYNOMIAL) << 1) | 32'd1) : (value << 1);
    end
    return value;
  endfunction

  function automatic logic [3:0][31:0][31:0] undo_matrices();
    logic [3:0][31:0][31:0] matrices;
    logic [31:0]            unit;
    logic [31:0]            image;
    matrices = '0;
    for (int count = 0; count < 4; count++) begin
      for (int input_index = 0; input_index < 32; input_index++) begin
        unit  = 32'd1 << input_index;
        image = undo_zero_bytes(unit, count * STEP_BYTES);
        for (int output_index = 0; output_index < 32; output_index++) begin
          matrices[count][output_index][input_index] = image[output_index];
        end
      end
    end
    return matrices;
  endfunction

  localparam logic [3:0][31:0][31:0] MATRICES = undo_matrices();

  // --------------------------------------------------------------------------
  // Four maps and a select
  // --------------------------------------------------------------------------

  logic [3:0][31:0] images;

  always_comb begin
    for (int count = 0; count < 4; count++) begin
      for (int output_index = 0; output_index < 32; output_index++) begin
        images[count][output_index] = ^(state & MATRICES[count][output_index]);
      end
    end
  end

  assign undone = images[steps];

endmodule
