// ----------------------------------------------------------------------------
// u3ta_ig_crc32.sv
// Pipelined CRC-32 check of hub payloads
// ----------------------------------------------------------------------------

module u3ta_ig_crc32
  import u3ta_pkg::*;
(
  input  logic                clock,
  input  logic                reset_n,
  input  logic [ADAPTERS-1:0] kill,

  input  logic                beat_valid,
  input  logic                beat_first,
  input  logic                beat_last,
  input  logic                beat_error,
  input  logic [3:0]          beat_shift,
  input  logic [1:0]          beat_adapter,
  input  logic [127:0]        beat_data,

  output logic                result_valid,
  output logic                result_error,
  output logic [1:0]          result_adapter,
  output logic                busy
);

  localparam logic [31:0] RESIDUE = 32'hDEBB_20E3;

  // --------------------------------------------------------------------------
  // Linear forms
  // --------------------------------------------------------------------------

  function automatic logic [31:0][127:0] data_columns();
    logic [31:0][127:0] result;
    logic [31:0]        column;
    result = '0;
    for (int index = 0; index < 128; index++) begin
      column = crc32_beat(32'd0, 128'd1 << index);
      for (int out_bit = 0; out_bit < 32; out_bit++) begin
        result[out_bit][index] = column[out_bit];
      end
    end
    return result;
  endfunction

  function automatic logic [31:0][31:0] state_columns();
    logic [31:0][31:0] result;
    logic [31:0]       column;
    result = '0;
    for (int index = 0; index < 32; index++) begin
      column = crc32_beat(32'd1 << index, 128'd0);
      for (int out_bit = 0; out_bit < 32; out_bit++) begin
        result[out_bit][index] = column[out_bit];
      end
    end
    return result;
  endfunction

  // On the first beat the carried term is the preset advanced by 16 - shift
  // zero bytes, so the zero prefix acts as if the preset were loaded right
  // before the payload.
  function automatic logic [15:0][31:0] start_values();
    logic [15:0][31:0] result;
    logic [31:0]       state;
    for (int shift = 0; shift < 16; shift++) begin
      state = 32'hFFFF_FFFF;
      for (int lane = shift; lane < 16; lane++) begin
        state = crc_reflected_byte(state, 8'd0, CRC32_POLYNOMIAL);
      end
      result[shift] = state;
    end
    return result;
  endfunction

  localparam logic [31:0][127:0] DATA_MASK  = data_columns();
  localparam logic [31:0][31:0]  STATE_MASK = state_columns();
  localparam logic [15:0][31:0]  START      = start_values();

  // --------------------------------------------------------------------------
  // Alignment to the packet end
  // --------------------------------------------------------------------------

  // The payload is moved up by `shift` bytes so that the last byte of a packet
  // of the announced length ends a beat. A packet of any other length is
  // marked as errored anyway, so its CRC result does not matter.
  logic [127:0] previous;
  logic [255:0] window;
  logic [127:0] shifted;

  logic         align_valid;
  logic         align_first;
  logic         align_last;
  logic         align_error;
  logic [3:0]   align_shift;
  logic [1:0]   align_adapter;
  logic [127:0] align_data;

  assign window  = {beat_data, beat_first ? 128'd0 : previous};
  assign shifted = 128'(window >> {5'd16 - {1'b0, beat_shift}, 3'b000});

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      align_valid <= 1'b0;
    end else begin
      align_valid <= beat_valid && !kill[beat_adapter];
    end
  end

  always_ff @(posedge clock) begin
    if (beat_valid) begin
      previous      <= beat_data;
      align_first   <= beat_first;
      align_last    <= beat_last;
      align_error   <= beat_error;
      align_shift   <= beat_shift;
      align_adapter <= beat_adapter;
      align_data    <= shifted;
    end
  end

  // --------------------------------------------------------------------------
  // Data term
  // --------------------------------------------------------------------------

  logic        part_valid;
  logic        part_first;
  logic        part_last;
  logic        part_error;
  logic [3:0]  part_shift;
  logic [1:0]  part_adapter;
  logic [31:0] part;
  logic [31:0] part_next;

  always_comb begin
    for (int out_bit = 0; out_bit < 32; out_bit++) begin
      part_next[out_bit] = ^(align_data & DATA_MASK[out_bit]);
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= align_valid && !kill[align_adapter];
    end
  end

  always_ff @(posedge clock) begin
    if (align_valid) begin
      part_first   <= align_first;
      part_last    <= align_last;
      part_error   <= align_error;
      part_shift   <= align_shift;
      part_adapter <= align_adapter;
      part         <= part_next;
    end
  end

  // --------------------------------------------------------------------------
  // State and residue compare
  // --------------------------------------------------------------------------

  logic [31:0] state;
  logic [31:0] carried;
  logic [31:0] state_next;

  always_comb begin
    for (int out_bit = 0; out_bit < 32; out_bit++) begin
      carried[out_bit] = ^(state & STATE_MASK[out_bit]);
    end
    state_next = (part_first ? START[part_shift] : carried) ^ part;
  end

  always_ff @(posedge clock) begin
    if (part_valid) begin
      state <= state_next;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= part_valid && part_last && !kill[part_adapter];
    end
  end

  always_ff @(posedge clock) begin
    if (part_valid && part_last) begin
      result_error   <= part_error || state_next != RESIDUE;
      result_adapter <= part_adapter;
    end
  end

  assign busy = align_valid || part_valid || result_valid;

endmodule
