// ----------------------------------------------------------------------------
// u3ta_ring_station.sv
// Register ring station and configuration registers
// ----------------------------------------------------------------------------

module u3ta_ring_station
  import u3ta_pkg::*;
(
  input  logic                                     clock,
  input  logic                                     reset_n,

  input  logic                                     ring_in_valid,
  input  logic [31:0]                              ring_in_data,
  output logic                                     ring_out_valid,
  output logic [31:0]                              ring_out_data,

  output logic [3:0]                               adapter_enable,
  output logic [15:0]                              replay_timeout,
  output logic [15:0]                              rewind_timeout,
  output logic [15:0]                              grant_interval,
  output logic [15:0]                              restart_interval,
  output logic [7:0]                               retry_limit,

  input  logic [ADAPTERS*COUNTERS-1:0][31:0]       counter_copy,
  input  logic [8:0]                               status_copy
);

  // --------------------------------------------------------------------------
  // Register addresses (word index, byte address bits 15:2)
  // --------------------------------------------------------------------------

  localparam logic [13:0] WORD_ID               = 14'h000;
  localparam logic [13:0] WORD_CONTROL          = 14'h001;
  localparam logic [13:0] WORD_REPLAY_TIMEOUT   = 14'h002;
  localparam logic [13:0] WORD_REWIND_TIMEOUT   = 14'h003;
  localparam logic [13:0] WORD_GRANT_INTERVAL   = 14'h004;
  localparam logic [13:0] WORD_RESTART_INTERVAL = 14'h005;
  localparam logic [13:0] WORD_RETRY_LIMIT      = 14'h006;
  localparam logic [13:0] WORD_STATUS           = 14'h007;
  localparam logic [7:0]  COUNTER_PAGE          = 8'h01;

  localparam logic [3:0]  RESET_CONTROL          = 4'hF;
  localparam logic [15:0] RESET_REPLAY_TIMEOUT   = 16'd1024;
  localparam logic [15:0] RESET_REWIND_TIMEOUT   = 16'd4096;
  localparam logic [15:0] RESET_GRANT_INTERVAL   = 16'd512;
  localparam logic [15:0] RESET_RESTART_INTERVAL = 16'd256;
  localparam logic [7:0]  RESET_RETRY_LIMIT      = 8'd16;

  // --------------------------------------------------------------------------
  // Frame parsing
  // --------------------------------------------------------------------------

  logic        stage_valid;
  logic        stage_second;
  logic [31:0] stage_data;
  logic        command_hit;
  logic        command_active;
  logic        command_write;
  logic [13:0] command_word;
  logic        data_write;
  logic        data_read;
  logic [31:0] read_data;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      stage_valid  <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_valid  <= ring_in_valid;
      stage_second <= stage_valid && !stage_second;
    end
  end

  always_ff @(posedge clock) begin
    stage_data <= ring_in_data;
  end

  // A command is served only when its data word is already at ring_in, so a
  // lone word leaves unchanged.
  assign command_hit = stage_valid
                    && !stage_second
                    && stage_data[31:28] == 4'(RING_STATION)
                    && !stage_data[26]
                    && ring_in_valid;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      command_active <= 1'b0;
    end else begin
      command_active <= command_hit;
    end
  end

  always_ff @(posedge clock) begin
    if (command_hit) begin
      command_write <= stage_data[27];
      command_word  <= stage_data[15:2];
    end
  end

  assign data_write = command_active && command_write;
  assign data_read  = command_active && !command_write;

  // --------------------------------------------------------------------------
  // Output stage
  // --------------------------------------------------------------------------

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= stage_valid;
      if (command_hit) begin
        ring_out_data <= stage_data | 32'h0400_0000;
      end else if (data_read) begin
        ring_out_data <= read_data;
      end else begin
        ring_out_data <= stage_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      adapter_enable   <= RESET_CONTROL;
      replay_timeout   <= RESET_REPLAY_TIMEOUT;
      rewind_timeout   <= RESET_REWIND_TIMEOUT;
      grant_interval   <= RESET_GRANT_INTERVAL;
      restart_interval <= RESET_RESTART_INTERVAL;
      retry_limit      <= RESET_RETRY_LIMIT;
    end else if (data_write) begin
      case (command_word)
        WORD_CONTROL:          adapter_enable   <= stage_data[3:0];
        WORD_REPLAY_TIMEOUT:   replay_timeout   <= stage_data[15:0];
        WORD_REWIND_TIMEOUT:   rewind_timeout   <= stage_data[15:0];
        WORD_GRANT_INTERVAL:   grant_interval   <= stage_data[15:0];
        WORD_RESTART_INTERVAL: restart_interval <= stage_data[15:0];
        WORD_RETRY_LIMIT:      retry_limit      <= stage_data[7:0];
        default: ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Read multiplexer
  // --------------------------------------------------------------------------

  // The copies are padded to 64 words so that no index runs past the end.
  logic [63:0][31:0] counter_table;
  logic [1:0]        counter_adapter;
  logic [3:0]        counter_number;
  logic [5:0]        counter_index;

  assign counter_table   = {{(64 - ADAPTERS * COUNTERS) * 32{1'b0}}, counter_copy};
  assign counter_adapter = command_word[5:4];
  assign counter_number  = command_word[3:0];
  assign counter_index   = 6'(COUNTERS) * 6'(counter_adapter) + 6'(counter_number);

  always_comb begin
    read_data = '0;
    if (command_word[13:6] == COUNTER_PAGE) begin
      if (counter_number < 4'(COUNTERS)) begin
        read_data = counter_table[counter_index];
      end
    end else begin
      case (command_word)
        WORD_ID:               read_data = BLOCK_ID;
        WORD_CONTROL:          read_data = {28'd0, adapter_enable};
        WORD_REPLAY_TIMEOUT:   read_data = {16'd0, replay_timeout};
        WORD_REWIND_TIMEOUT:   read_data = {16'd0, rewind_timeout};
        WORD_GRANT_INTERVAL:   read_data = {16'd0, grant_interval};
        WORD_RESTART_INTERVAL: read_data = {16'd0, restart_interval};
        WORD_RETRY_LIMIT:      read_data = {24'd0, retry_limit};
        WORD_STATUS:           read_data = {23'd0, status_copy};
        default:               read_data = '0;
      endcase
    end
  end

endmodule
