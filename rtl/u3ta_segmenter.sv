// ----------------------------------------------------------------------------
// u3ta_segmenter.sv
// Header entries, tags and payload blocks
// ----------------------------------------------------------------------------

module u3ta_segmenter
  import u3ta_pkg::*;
(
  input  logic                     clock_free,
  input  logic                     clock,
  input  logic [ADAPTERS-1:0]      adapter_clock,
  input  logic [ADAPTERS-1:0]      adapter_open,
  input  logic                     reset_n,
  input  logic [ADAPTERS-1:0]      tx_clear,

  input  logic                     hub_item_valid,
  output logic                     hub_item_ready,
  input  logic                     hub_item_header,
  input  logic [1:0]               hub_item_adapter,
  input  logic                     hub_item_type,
  input  logic [127:0]             hub_item_data,
  input  logic                     hub_item_dph,
  input  logic [10:0]              hub_item_length,
  input  logic [4:0]               hub_item_blocks,
  input  logic [4:0]               hub_item_bytes,
  input  logic                     hub_item_last,

  input  logic                     hub_verdict_valid,
  input  logic                     hub_verdict_error,
  input  logic [1:0]               hub_verdict_adapter,

  output logic                     entry_write_enable,
  output logic [6:0]               entry_write_address,
  output logic [127:0]             entry_write_data,
  output logic [STREAMS-1:0][7:0]  stream_write_tag,

  output logic                     data_write_valid,
  output logic [7:0]               data_write_address,
  output logic [1:0]               data_write_halves,
  output logic [255:0]             data_write_data,
  input  logic                     data_write_slot,

  input  logic [ADAPTERS-1:0][4:0] free_block,
  output logic                     block_allocate_valid,
  output logic [6:0]               block_allocate_block,
  output logic [4:0]               block_allocate_owner,
  output logic                     block_allocate_link,
  output logic [6:0]               block_allocate_previous,

  output logic                     open_valid,
  output logic [6:0]               open_entry,
  output logic [2:0]               open_units,
  output logic                     close_valid,
  output logic [6:0]               close_entry,
  output logic                     close_error,

  input  logic                     front_busy,
  input  logic [ADAPTERS-1:0]      front_adapter_busy,
  output logic                     segment_busy,
  output logic [ADAPTERS-1:0]      segment_adapter_busy,
  output logic [ADAPTERS-1:0]      adapter_work
);

  localparam int VERDICTS = 3;

  // --------------------------------------------------------------------------
  // Write pointers per stream
  // --------------------------------------------------------------------------

  logic [STREAMS-1:0][4:0] write_index;
  logic [STREAMS-1:0]      stream_load;
  logic                    header_take;
  logic [2:0]              header_stream;

  assign header_stream = {hub_item_adapter, hub_item_type};

  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_stream
    localparam logic [4:0] LAST_INDEX = (stream % 2 == 1) ? 5'(T2_CREDITS - 1) : 5'(T1_CREDITS - 1);

    logic [4:0] index;
    logic [7:0] tag;
    logic [4:0] index_next;
    logic [7:0] tag_next;

    always_comb begin
      index_next = index;
      tag_next   = tag;
      if (tx_clear[stream / 2]) begin
        index_next = '0;
        tag_next   = '0;
      end else if (header_take && header_stream == 3'(stream)) begin
        index_next = (index == LAST_INDEX) ? 5'd0 : index + 5'd1;
        tag_next   = tag + 8'd1;
      end
    end

    always_ff @(posedge adapter_clock[stream / 2]) begin
      if (!reset_n) begin
        index <= '0;
        tag   <= '0;
      end else begin
        index <= index_next;
        tag   <= tag_next;
      end
    end

    assign stream_load[stream] = {index_next, tag_next} !== {index, tag};

    assign write_index[stream]      = index;
    assign stream_write_tag[stream] = tag;
  end

  // --------------------------------------------------------------------------
  // Open payload
  // --------------------------------------------------------------------------

  logic        open_input_done;
  logic        open_written;
  logic [1:0]  open_adapter;
  logic [10:0] open_length;
  logic [6:0]  open_total;
  logic [6:0]  store_index;
  logic [6:0]  open_block;

  logic        open_killed;
  logic        padding;
  logic        closing;
  logic        item_killed;
  logic        item_data;
  logic        item_store;

  logic [1:0]  verdict_count;
  logic        verdict_error [VERDICTS];
  logic [1:0]  verdict_adapter [VERDICTS];

  assign open_killed = tx_clear[open_adapter];
  assign padding     = open_valid && open_input_done && store_index != open_total;
  assign closing     = open_valid && open_input_done && open_written
                    && verdict_count != 2'd0 && !open_killed;
  assign item_killed = tx_clear[hub_item_adapter];
  assign item_data   = hub_item_valid && !hub_item_header && !item_killed;
  assign item_store  = item_data && open_valid && store_index != open_total;

  // --------------------------------------------------------------------------
  // Beat placement
  // --------------------------------------------------------------------------

  logic         beat_wanted;
  logic         beat_go;
  logic         beat_new_block;
  logic         beat_final;
  logic         beat_completes;
  logic         allocate_wait;
  logic         pending_free;
  logic [6:0]   beat_block;
  logic [7:0]   beat_address;
  logic [4:0]   beat_limit;
  logic [10:0]  beat_remaining;
  logic [127:0] beat_data;
  logic [6:0]   fresh_block;

  logic [127:0] low_data;

  assign beat_wanted    = (item_store || padding) && !open_killed;
  assign beat_new_block = store_index != 7'd0 && store_index[1:0] == 2'd0;
  assign beat_final     = store_index == open_total - 7'd1;
  assign beat_completes = store_index[0] || beat_final;
  assign pending_free   = !data_write_valid || data_write_slot;
  assign fresh_block    = {open_adapter, free_block[open_adapter]};

  // The block pool sees an allocation one cycle after it is registered here,
  // so its free block is stale for that adapter in the next cycle.
  assign allocate_wait  = block_allocate_valid && block_allocate_block[6:5] == open_adapter;

  assign beat_go        = beat_wanted
                       && !(beat_new_block && allocate_wait)
                       && !(beat_completes && !pending_free);
  assign beat_block     = beat_new_block ? fresh_block : open_block;
  assign beat_address   = {beat_block, store_index[1]};
  assign beat_remaining = open_length - {store_index, 4'd0};

  always_comb begin
    if (!item_store) begin
      beat_limit = 5'd0;
    end else if (beat_remaining < 11'd16 && 5'(beat_remaining) < hub_item_bytes) begin
      beat_limit = 5'(beat_remaining);
    end else begin
      beat_limit = hub_item_bytes;
    end
    for (int lane = 0; lane < 16; lane++) begin
      beat_data[8*lane +: 8] = (5'(lane) < beat_limit) ? hub_item_data[8*lane +: 8] : 8'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Item handshake
  // --------------------------------------------------------------------------

  logic header_wait;
  logic header_allocate;

  assign header_allocate = hub_item_dph && hub_item_blocks != 5'd0;
  assign header_wait     = padding
                        || (hub_item_dph && open_valid && !closing)
                        || (header_allocate && block_allocate_valid
                            && block_allocate_block[6:5] == hub_item_adapter);

  always_comb begin
    if (item_killed) begin
      hub_item_ready = 1'b1;
    end else if (hub_item_header) begin
      hub_item_ready = !header_wait;
    end else if (item_store) begin
      hub_item_ready = beat_go;
    end else begin
      hub_item_ready = 1'b1;
    end
  end

  assign header_take = hub_item_valid && hub_item_header && !item_killed && !header_wait;

  // --------------------------------------------------------------------------
  // Header entry write
  // --------------------------------------------------------------------------

  logic [4:0] take_index;
  logic [6:0] take_entry;
  logic [6:0] head_block;

  assign take_index = write_index[header_stream];
  assign take_entry = hub_item_type ? {hub_item_adapter, 2'b11, take_index[2:0]}
                                    : {hub_item_adapter, take_index};
  assign head_block = header_allocate ? {hub_item_adapter, free_block[hub_item_adapter]} : 7'd0;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      entry_write_enable <= 1'b0;
    end else begin
      entry_write_enable <= header_take;
    end
  end

  // The block count of a header that is not a DPH is written as zero.
  always_ff @(posedge clock) begin
    if (header_take) begin
      entry_write_address <= take_entry;
      entry_write_data    <= {19'd0, hub_item_dph ? hub_item_blocks : 5'd0, hub_item_dph, head_block,
                              hub_item_data[95:0]};
    end
  end

  // --------------------------------------------------------------------------
  // Block allocation
  // --------------------------------------------------------------------------

  logic allocate_header;
  logic allocate_beat;

  assign allocate_header = header_take && header_allocate;
  assign allocate_beat   = beat_go && beat_new_block;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      block_allocate_valid <= 1'b0;
    end else begin
      block_allocate_valid <= allocate_header || allocate_beat;
    end
  end

  always_ff @(posedge clock) begin
    if (allocate_header) begin
      block_allocate_block    <= head_block;
      block_allocate_owner    <= take_entry[4:0];
      block_allocate_link     <= 1'b0;
      block_allocate_previous <= '0;
    end else if (allocate_beat) begin
      block_allocate_block    <= fresh_block;
      block_allocate_owner    <= open_entry[4:0];
      block_allocate_link     <= 1'b1;
      block_allocate_previous <= open_block;
    end
  end

  // --------------------------------------------------------------------------
  // Word assembly
  // --------------------------------------------------------------------------

  logic pending_final;
  logic pending_adapter_killed;
  logic [1:0] pending_adapter;

  assign pending_adapter_killed = tx_clear[pending_adapter];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      data_write_valid <= 1'b0;
    end else begin
      if (beat_go && beat_completes) begin
        data_write_valid <= 1'b1;
      end else if (data_write_slot || pending_adapter_killed) begin
        data_write_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (beat_go && !store_index[0]) begin
      low_data <= beat_data;
    end
    if (beat_go && beat_completes) begin
      data_write_address <= beat_address;
      data_write_halves  <= store_index[0] ? 2'b11 : 2'b01;
      data_write_data    <= store_index[0] ? {beat_data, low_data} : {128'd0, beat_data};
      pending_final      <= beat_final;
      pending_adapter    <= open_adapter;
    end
  end

  // --------------------------------------------------------------------------
  // Open payload state
  // --------------------------------------------------------------------------

  logic pending_taken;

  assign pending_taken = data_write_valid && data_write_slot && !pending_adapter_killed;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      open_valid      <= 1'b0;
      open_input_done <= 1'b0;
      open_written    <= 1'b0;
      open_units      <= '0;
      close_valid     <= 1'b0;
    end else begin
      close_valid <= closing;
      if (header_take && hub_item_dph) begin
        open_valid      <= 1'b1;
        open_input_done <= 1'b0;
        open_written    <= hub_item_length == 11'd0;
        open_units      <= '0;
      end else if (closing || open_killed) begin
        open_valid <= 1'b0;
      end else begin
        if (item_data && open_valid && hub_item_last) begin
          open_input_done <= 1'b1;
        end
        // A unit counts once its first beat is placed, so that the transmit
        // queue can schedule it while the rest is still being written.
        if (beat_go && store_index[3:0] == 4'd0) begin
          open_units <= open_units + 3'd1;
        end
        if (pending_taken && pending_final) begin
          open_written <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (header_take && hub_item_dph) begin
      open_entry   <= take_entry;
      open_adapter <= hub_item_adapter;
      open_length  <= hub_item_length;
      open_total   <= 7'((hub_item_length + 11'd15) >> 4);
      open_block   <= head_block;
      store_index  <= '0;
    end else if (beat_go) begin
      open_block  <= beat_block;
      store_index <= store_index + 7'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (closing) begin
      close_entry <= open_entry;
      close_error <= verdict_error[0];
    end
  end

  // --------------------------------------------------------------------------
  // Verdict queue
  // --------------------------------------------------------------------------

  logic [1:0] verdict_count_next;
  logic       verdict_error_next [VERDICTS];
  logic [1:0] verdict_adapter_next [VERDICTS];

  always_comb begin
    verdict_count_next = '0;
    for (int slot = 0; slot < VERDICTS; slot++) begin
      verdict_error_next[slot]   = 1'b0;
      verdict_adapter_next[slot] = '0;
    end
    for (int slot = 0; slot < VERDICTS; slot++) begin
      if (2'(slot) < verdict_count && !(slot == 0 && closing) && !tx_clear[verdict_adapter[slot]]) begin
        verdict_error_next[verdict_count_next]   = verdict_error[slot];
        verdict_adapter_next[verdict_count_next] = verdict_adapter[slot];
        verdict_count_next = verdict_count_next + 2'd1;
      end
    end
    if (hub_verdict_valid && !tx_clear[hub_verdict_adapter] && verdict_count_next < 2'(VERDICTS)) begin
      verdict_error_next[verdict_count_next]   = hub_verdict_error;
      verdict_adapter_next[verdict_count_next] = hub_verdict_adapter;
      verdict_count_next = verdict_count_next + 2'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      verdict_count <= '0;
    end else begin
      verdict_count <= verdict_count_next;
    end
  end

  always_ff @(posedge clock) begin
    verdict_error   <= verdict_error_next;
    verdict_adapter <= verdict_adapter_next;
  end

  // --------------------------------------------------------------------------
  // Activity
  // --------------------------------------------------------------------------

  logic own_busy;

  assign own_busy = (open_valid && open_input_done)
                 || data_write_valid
                 || entry_write_enable
                 || block_allocate_valid
                 || close_valid
                 || verdict_count != 2'd0;

  assign segment_busy         = front_busy || own_busy;
  assign segment_adapter_busy = front_adapter_busy | {ADAPTERS{own_busy}};

  // --------------------------------------------------------------------------
  // Adapter work
  // --------------------------------------------------------------------------

  // An open payload allocates and links blocks of its adapter and closes its
  // entry with the CRC-32 verdict.
  always_comb begin
    for (int adapter = 0; adapter < ADAPTERS; adapter++) begin
      adapter_work[adapter] = open_valid && open_adapter == 2'(adapter);
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The flag is a bit, so it starts at 0 in simulation even when every
  // register starts at a random value. The checks wait for the first reset.
  bit reset_seen;

  always_ff @(posedge clock_free) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clock_free) begin
    if (reset_n && reset_seen) begin
      for (int stream = 0; stream < STREAMS; stream++) begin
        assert (adapter_open[stream / 2] || !stream_load[stream]);
      end
    end
  end

endmodule
