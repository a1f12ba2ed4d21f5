// ----------------------------------------------------------------------------
// u3ta_reorder.sv
// Reorder tracker of buffered data packets
// ----------------------------------------------------------------------------

module u3ta_reorder
  import u3ta_pkg::*;
#(
  parameter  int REORDER_ENTRIES = 64,
  localparam int ENTRY_BITS      = $clog2(REORDER_ENTRIES)
) (
  input  logic                         clock,
  input  logic                         reset_n,
  input  logic [ADAPTERS-1:0]          rx_clear,
  output logic                         busy,
  output logic [ADAPTERS-1:0]          adapter_busy,

  // Egress checks
  input  logic                         header_write_valid,
  input  logic                         header_write_dph,
  input  logic [2:0]                   header_write_stream,
  input  logic [7:0]                   header_write_tag,
  input  logic                         segment_valid,
  input  logic [2:0]                   segment_stream,
  input  logic [7:0]                   segment_tag,
  input  logic [2:0]                   segment_unit,
  input  logic [8:0]                   segment_length,
  input  logic                         segment_last,
  input  logic                         segment_error,
  input  logic                         payload_valid,
  input  logic [127:0]                 payload_data,
  input  logic                         payload_final,
  input  logic                         payload_error,
  output logic                         tracker_space,
  output logic                         tracker_spare,
  output logic                         tracker_freed,

  // Receive queue
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [6:0]                   header_write_index,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [ADAPTERS-1:0][6:0]     allocate_block,
  output logic                         allocate_valid,
  output logic [1:0]                   allocate_adapter,
  output logic                         link_write_valid,
  output logic [6:0]                   link_write_block,
  output logic [6:0]                   link_write_next,
  output logic                         queue_write_valid,
  output logic                         queue_write_high,
  output logic                         queue_write_final,
  output logic                         queue_write_last,
  output logic [1:0]                   queue_write_adapter,
  output logic [ENTRY_BITS-1:0]        queue_write_entry,
  output logic [7:0]                   queue_write_address,
  output logic [127:0]                 queue_write_data,
  output logic [6:0]                   queue_write_count,
  input  logic                         commit_valid,
  input  logic [ENTRY_BITS-1:0]        commit_entry,
  input  logic [6:0]                   commit_count,
  input  logic                         commit_last,
  output logic                         record_write_valid,
  output logic [6:0]                   record_write_index,
  output logic [4:0]                   record_write_head,
  output logic                         record_write_error,

  // Rebuilder
  input  logic [1:0]                   lookup_adapter,
  input  logic                         lookup_type,
  input  logic [7:0]                   lookup_tag,
  input  logic                         lookup_take,
  output logic                         lookup_hit,
  output logic [ENTRY_BITS-1:0]        lookup_entry,
  input  logic                         progress_valid,
  input  logic [ENTRY_BITS-1:0]        progress_entry,
  output logic [6:0]                   progress_head_block,
  output logic [6:0]                   progress_beats,
  output logic                         progress_written,
  output logic                         progress_error,
  input  logic                         tracker_free_valid,
  input  logic [ENTRY_BITS-1:0]        tracker_free_entry
);

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  logic [REORDER_ENTRIES-1:0] entry_valid;
  logic [2:0]                 entry_stream    [REORDER_ENTRIES];
  logic [7:0]                 entry_tag       [REORDER_ENTRIES];
  logic [4:0]                 entry_header    [REORDER_ENTRIES];
  logic [6:0]                 entry_head      [REORDER_ENTRIES];
  logic [6:0]                 entry_committed [REORDER_ENTRIES];
  logic [REORDER_ENTRIES-1:0] entry_written;
  logic [REORDER_ENTRIES-1:0] entry_error;
  logic [REORDER_ENTRIES-1:0] entry_owned;
  logic [REORDER_ENTRIES-1:0] entry_cleared;

  always_comb begin
    for (int entry = 0; entry < REORDER_ENTRIES; entry++) begin
      entry_cleared[entry] = entry_valid[entry] && rx_clear[entry_stream[entry][2:1]];
    end
  end

  // --------------------------------------------------------------------------
  // Free entries
  // --------------------------------------------------------------------------

  logic                  allocate_entry;
  logic [ENTRY_BITS-1:0] free_index;

  always_comb begin
    free_index = '0;
    for (int entry = REORDER_ENTRIES - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        free_index = ENTRY_BITS'(entry);
      end
    end
  end

  // At least one and at least two free entries, as a tree of flag pairs.
  always_comb begin
    logic [REORDER_ENTRIES-1:0] one;
    logic [REORDER_ENTRIES-1:0] two;
    int                         width;
    one   = ~entry_valid;
    two   = '0;
    width = REORDER_ENTRIES;
    while (width > 1) begin
      for (int pair = 0; pair < width / 2; pair++) begin
        two[pair] = two[2 * pair] || two[2 * pair + 1] || (one[2 * pair] && one[2 * pair + 1]);
        one[pair] = one[2 * pair] || one[2 * pair + 1];
      end
      if (width % 2 == 1) begin
        two[width / 2] = two[width - 1];
        one[width / 2] = one[width - 1];
      end
      width = (width + 1) / 2;
    end
    tracker_space = one[0];
    tracker_spare = two[0];
  end

  assign allocate_entry = header_write_valid && header_write_dph && !rx_clear[header_write_stream[2:1]];

  // --------------------------------------------------------------------------
  // Segment match
  // --------------------------------------------------------------------------

  logic                       segment_take;
  logic [REORDER_ENTRIES-1:0] segment_match;
  logic                       segment_hit;
  logic [ENTRY_BITS-1:0]      segment_entry;

  assign segment_take = segment_valid && !rx_clear[segment_stream[2:1]];

  always_comb begin
    segment_entry = '0;
    for (int entry = 0; entry < REORDER_ENTRIES; entry++) begin
      segment_match[entry] = entry_valid[entry] && entry_stream[entry] == segment_stream
                             && entry_tag[entry] == segment_tag;
      if (segment_match[entry]) begin
        segment_entry = segment_entry | ENTRY_BITS'(entry);
      end
    end
    segment_hit = segment_match != '0;
  end

  // --------------------------------------------------------------------------
  // Write context
  // --------------------------------------------------------------------------

  // Segments of a stream arrive in order, so only the newest DPH of each
  // stream takes data and its last block can be kept per stream.
  logic [STREAMS-1:0][6:0] stream_tail;

  logic                  context_valid;
  logic [ENTRY_BITS-1:0] context_entry;
  logic [2:0]            context_stream;
  logic [1:0]            context_adapter;
  logic [3:0]            context_beat;
  logic [6:0]            context_base;
  logic [6:0]            context_block;
  logic                  context_first;
  logic                  context_last;

  logic                  beat_take;
  logic                  beat_allocate;
  logic [6:0]            beat_block;

  assign context_adapter = context_stream[2:1];
  assign beat_take       = payload_valid && context_valid && !rx_clear[context_adapter];
  assign beat_allocate = beat_take && context_beat[1:0] == 2'd0;
  assign beat_block    = beat_allocate ? allocate_block[context_adapter] : context_block;

  assign allocate_valid   = beat_allocate;
  assign allocate_adapter = context_adapter;

  assign link_write_valid = beat_allocate && !(context_first && context_beat == 4'd0);
  assign link_write_block = context_block;
  assign link_write_next  = beat_block;

  assign queue_write_valid   = beat_take;
  assign queue_write_high    = context_beat[0];
  assign queue_write_final   = payload_final;
  assign queue_write_last    = payload_final && context_last;
  assign queue_write_adapter = context_adapter;
  assign queue_write_entry   = context_entry;
  assign queue_write_address = {beat_block, context_beat[1]};
  assign queue_write_data    = payload_data;
  assign queue_write_count   = context_base + 7'(context_beat) + 7'd1;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      context_valid   <= 1'b0;
      context_entry   <= '0;
      context_stream  <= 3'd0;
      context_beat    <= 4'd0;
      context_base    <= 7'd0;
      context_block   <= 7'd0;
      context_first   <= 1'b0;
      context_last    <= 1'b0;
    end else if (segment_take) begin
      context_valid   <= segment_hit && segment_length != 9'd0;
      context_entry   <= segment_entry;
      context_stream  <= segment_stream;
      context_beat    <= 4'd0;
      context_base    <= {segment_unit - 3'd1, 4'd0};
      context_block   <= stream_tail[segment_stream];
      context_first   <= segment_unit == 3'd1;
      context_last    <= segment_last;
    end else if (beat_take) begin
      context_beat  <= context_beat + 4'd1;
      context_block <= beat_block;
      if (payload_final) begin
        context_valid <= 1'b0;
      end
    end else if (rx_clear[context_adapter]) begin
      context_valid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Rebuilder lookups
  // --------------------------------------------------------------------------

  logic [REORDER_ENTRIES-1:0] lookup_match;
  logic                       lookup_found;
  logic                       finish_free;
  logic [ENTRY_BITS-1:0]      finish_entry;

  always_comb begin
    lookup_entry = '0;
    for (int entry = 0; entry < REORDER_ENTRIES; entry++) begin
      lookup_match[entry] = entry_valid[entry] && entry_stream[entry] == {lookup_adapter, lookup_type}
                            && entry_tag[entry] == lookup_tag;
      if (lookup_match[entry]) begin
        lookup_entry = lookup_entry | ENTRY_BITS'(entry);
      end
    end
    lookup_found = lookup_match != '0;
  end

  // An entry that frees in this cycle is not offered. Its launch record is
  // written at the same edge and the receive queue passes it on at once.
  assign lookup_hit = lookup_found && !(finish_free && lookup_entry == finish_entry);

  assign progress_head_block = entry_head[progress_entry];
  assign progress_beats      = entry_committed[progress_entry];
  assign progress_written    = entry_written[progress_entry];
  assign progress_error      = entry_error[progress_entry];

  // --------------------------------------------------------------------------
  // Written entries
  // --------------------------------------------------------------------------

  // An entry whose payload is all written leaves the tracker unless the
  // rebuilder has taken it. One entry is picked per cycle and freed in the
  // next, when its head block and error flag go to the launch record of its
  // header entry. The free is dropped if the rebuilder took the entry or its
  // adapter was cleared in between.
  logic [REORDER_ENTRIES-1:0] finish_ready;
  logic                       finish_any;
  logic [ENTRY_BITS-1:0]      finish_pick;
  logic                       finish_valid;

  assign finish_ready = entry_valid & entry_written & ~entry_owned & ~entry_cleared
                        & ~(REORDER_ENTRIES'(finish_valid) << finish_entry);

  always_comb begin
    finish_pick = '0;
    for (int entry = REORDER_ENTRIES - 1; entry >= 0; entry--) begin
      if (finish_ready[entry]) begin
        finish_pick = ENTRY_BITS'(entry);
      end
    end
    finish_any = finish_ready != '0;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      finish_valid <= 1'b0;
      finish_entry <= '0;
    end else begin
      finish_valid <= finish_any;
      finish_entry <= finish_pick;
    end
  end

  always_ff @(posedge clock) begin
    record_write_index <= {entry_stream[finish_pick][2:1], entry_header[finish_pick]};
    record_write_head  <= entry_head[finish_pick][4:0];
    record_write_error <= entry_error[finish_pick];
  end

  assign finish_free        = finish_valid && !entry_owned[finish_entry] && !entry_cleared[finish_entry];
  assign record_write_valid = finish_free;

  // --------------------------------------------------------------------------
  // Entry updates
  // --------------------------------------------------------------------------

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      entry_valid   <= '0;
      tracker_freed <= 1'b0;
    end else begin
      entry_valid   <= (entry_valid & ~entry_cleared
                        & ~(REORDER_ENTRIES'(tracker_free_valid) << tracker_free_entry)
                        & ~(REORDER_ENTRIES'(finish_free) << finish_entry))
                       | (REORDER_ENTRIES'(allocate_entry) << free_index);
      tracker_freed <= tracker_free_valid || finish_free || entry_cleared != '0;
    end
  end

  always_ff @(posedge clock) begin
    for (int entry = 0; entry < REORDER_ENTRIES; entry++) begin
      if (allocate_entry && free_index == ENTRY_BITS'(entry)) begin
        entry_stream[entry]    <= header_write_stream;
        entry_tag[entry]       <= header_write_tag;
        entry_header[entry]    <= header_write_index[4:0];
        entry_committed[entry] <= 7'd0;
        entry_written[entry]   <= 1'b0;
        entry_error[entry]     <= 1'b0;
        entry_owned[entry]     <= 1'b0;
      end else begin
        if (commit_valid && commit_entry == ENTRY_BITS'(entry)) begin
          entry_committed[entry] <= commit_count;
          entry_written[entry]   <= entry_written[entry] || commit_last;
        end
        if (segment_take && segment_match[entry] && segment_length == 9'd0) begin
          entry_written[entry] <= entry_written[entry] || segment_last;
          entry_error[entry]   <= entry_error[entry] || segment_error;
        end
        if (beat_take && payload_final && context_entry == ENTRY_BITS'(entry)) begin
          entry_error[entry] <= entry_error[entry] || payload_error;
        end
        if (lookup_take && lookup_hit && lookup_match[entry]) begin
          entry_owned[entry] <= 1'b1;
        end
      end
      if (beat_allocate && context_first && context_beat == 4'd0 && context_entry == ENTRY_BITS'(entry)) begin
        entry_head[entry] <= beat_block;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (beat_allocate) begin
      stream_tail[context_stream] <= beat_block;
    end
  end

  // --------------------------------------------------------------------------
  // Clock requests
  // --------------------------------------------------------------------------

  always_comb begin
    adapter_busy = '0;
    for (int entry = 0; entry < REORDER_ENTRIES; entry++) begin
      if (entry_valid[entry]) begin
        adapter_busy[entry_stream[entry][2:1]] = 1'b1;
      end
    end
    if (context_valid) begin
      adapter_busy[context_adapter] = 1'b1;
    end
  end

  assign busy = entry_valid != '0 || context_valid || tracker_freed;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The flag is a bit, so it starts at 0 in simulation even when every
  // register starts at a random value. The checks wait for the first reset.
  bit reset_seen;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset_n && reset_seen) begin
      assert (!(segment_take && !segment_hit));
      assert (!(allocate_entry && !tracker_space));

      // Ownership
      assert (!(lookup_take && lookup_hit && entry_owned[lookup_entry]));
      assert (!(progress_valid && !(entry_valid[progress_entry] && entry_owned[progress_entry])));
      assert (!(tracker_free_valid && !(entry_valid[tracker_free_entry] && entry_owned[tracker_free_entry])));

      // Words only for a payload still being written
      assert (!(commit_valid && !(entry_valid[commit_entry] && !entry_written[commit_entry])));

      // An entry is freed once, by the rebuilder or as written in full
      assert (!(finish_free && !(entry_valid[finish_entry] && entry_written[finish_entry])));
      assert (!(finish_free && tracker_free_valid && finish_entry == tracker_free_entry));
    end
  end

endmodule
