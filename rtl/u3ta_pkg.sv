// ----------------------------------------------------------------------------
// u3ta_pkg.sv
// Shared constants and tunnel header functions
// ----------------------------------------------------------------------------

package u3ta_pkg;

  // ------------------------------------------------------------------------
  // Sizes
  // ------------------------------------------------------------------------

  localparam int ADAPTERS          = 4;
  localparam int STREAMS           = 8;
  localparam int T1_CREDITS        = 24;
  localparam int T2_CREDITS        = 8;
  localparam int DATA_CREDITS      = 32;
  localparam int HEADER_ENTRIES    = 128;
  localparam int BLOCKS            = 128;
  localparam int WORDS             = 256;
  localparam int MAX_PAYLOAD       = 1024;
  localparam int SEGMENT_BYTES     = 256;
  localparam int RING_STATION      = 5;
  localparam logic [31:0] BLOCK_ID = 32'h5533_5441;

  // ------------------------------------------------------------------------
  // Tunnel header fields
  // ------------------------------------------------------------------------

  localparam logic [1:0] KIND_HEADER  = 2'd0;
  localparam logic [1:0] KIND_SEGMENT = 2'd1;
  localparam logic [1:0] KIND_GRANT   = 2'd2;
  localparam logic [1:0] KIND_REPLAY  = 2'd3;

  localparam int USB_TYPE_DPH = 8;

  typedef struct packed {
    logic [7:0] hec;
    logic [8:0] length;
    logic       last;
    logic [2:0] unit;
    logic [7:0] tag;
    logic       kind_type;
    logic [1:0] kind;
  } tunnel_header_t;

  // ------------------------------------------------------------------------
  // Link states
  // ------------------------------------------------------------------------

  localparam logic [1:0] LINK_DOWN     = 2'd0;
  localparam logic [1:0] LINK_REQUEST  = 2'd1;
  localparam logic [1:0] LINK_ANSWERED = 2'd2;
  localparam logic [1:0] LINK_RUNNING  = 2'd3;

  // ------------------------------------------------------------------------
  // Counter indices
  // ------------------------------------------------------------------------

  localparam int COUNTERS             = 12;
  localparam int CNT_IG_PACKETS       = 0;
  localparam int CNT_IG_HEADER_ERRORS = 1;
  localparam int CNT_IG_PAYLOAD_ERRORS = 2;
  localparam int CNT_IG_DISCARDS      = 3;
  localparam int CNT_TX_REWINDS       = 4;
  localparam int CNT_EG_PACKETS       = 5;
  localparam int CNT_EG_HEC_ERRORS    = 6;
  localparam int CNT_EG_DROPS         = 7;
  localparam int CNT_EG_DUPLICATES    = 8;
  localparam int CNT_RX_REPLAY_REQUESTS = 9;
  localparam int CNT_RESTARTS         = 10;
  localparam int CNT_RESTART_DISCARDS = 11;

  // ------------------------------------------------------------------------
  // Reflected CRC, LSB first
  // ------------------------------------------------------------------------

  // One byte into a reflected CRC register. A CRC narrower than 32 bits
  // passes its polynomial and state zero-extended and keeps the low bits.
  function automatic logic [31:0] crc_reflected_byte(input logic [31:0] state,
                                                     input logic [7:0]  data,
                                                     input logic [31:0] polynomial);
    logic [31:0] value;
    value = state ^ {24'd0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      value = value[0] ? ((value >> 1) ^ polynomial) : (value >> 1);
    end
    return value;
  endfunction

  // One 16-byte beat into the payload CRC-32, byte 0 first
  localparam logic [31:0] CRC32_POLYNOMIAL = 32'hEDB8_8320;

  function automatic logic [31:0] crc32_beat(input logic [31:0] state, input logic [127:0] data);
    logic [31:0] value;
    value = state;
    for (int byte_index = 0; byte_index < 16; byte_index++) begin
      value = crc_reflected_byte(value, data[8*byte_index +: 8], CRC32_POLYNOMIAL);
    end
    return value;
  endfunction

  // ------------------------------------------------------------------------
  // CRC-8, polynomial 0x07, initial value zero, MSB first
  // ------------------------------------------------------------------------

  function automatic logic [7:0] crc8_byte(input logic [7:0] state, input logic [7:0] data);
    logic [7:0] value;
    value = state ^ data;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      value = value[7] ? ((value << 1) ^ 8'h07) : (value << 1);
    end
    return value;
  endfunction

  // HEC over the adapter byte and tunnel header bits 23:0
  function automatic logic [7:0] tunnel_hec(input logic [1:0] adapter, input logic [23:0] fields);
    logic [7:0] state;
    state = crc8_byte(8'h00, {6'd0, adapter});
    state = crc8_byte(state, fields[7:0]);
    state = crc8_byte(state, fields[15:8]);
    state = crc8_byte(state, fields[23:16]);
    return state;
  endfunction

  // Grant body check over the adapter byte and body bytes 4 to 8
  function automatic logic [7:0] grant_crc(input logic [1:0] adapter, input logic [39:0] body);
    logic [7:0] state;
    state = crc8_byte(8'h00, {6'd0, adapter});
    for (int byte_index = 0; byte_index < 5; byte_index++) begin
      state = crc8_byte(state, body[8*byte_index +: 8]);
    end
    return state;
  endfunction

endpackage
