// ----------------------------------------------------------------------------
// u3ta_tx_queue.sv
// Replay-safe queues, scheduler and tun_out
// ----------------------------------------------------------------------------

module u3ta_tx_queue
  import u3ta_pkg::*;
(
  input  logic                      clock_free,
  input  logic                      clock,
  input  logic [ADAPTERS-1:0]       adapter_clock,
  input  logic [ADAPTERS-1:0]       adapter_open,
  input  logic                      reset_n,

  input  logic [15:0]               rewind_timeout,

  input  logic                      ctrl_valid,
  output logic                      ctrl_ready,
  input  logic [1:0]                ctrl_adapter,
  input  logic [127:0]              ctrl_data,
  input  logic [ADAPTERS-1:0]       link_running,
  input  logic [ADAPTERS-1:0]       tx_clear,
  input  logic                      grant_valid,
  input  logic [1:0]                grant_adapter,
  input  logic [7:0]                grant_t1_freed,
  input  logic [7:0]                grant_t2_freed,
  input  logic                      rewind_valid,
  input  logic [1:0]                rewind_adapter,
  input  logic                      rewind_type,
  input  logic [7:0]                rewind_tag,
  input  logic [ADAPTERS-1:0][4:0]  far_t1_credits,
  input  logic [ADAPTERS-1:0][3:0]  far_t2_credits,
  input  logic [ADAPTERS-1:0][5:0]  far_data_credits,

  output logic                      consume_valid,
  output logic [1:0]                consume_adapter,
  output logic                      consume_type,
  output logic [4:0]                consume_blocks,
  output logic [ADAPTERS-1:0]       tx_rewound,
  output logic [ADAPTERS-1:0]       tx_count_rewinds,

  output logic                      tun_out_valid,
  input  logic                      tun_out_ready,
  output logic [127:0]              tun_out_data,
  output logic [1:0]                tun_out_adapter,
  output logic                      tun_out_last,
  output logic [3:0]                tun_out_bytes,
  output logic                      tun_out_error,

  input  logic                      entry_write_enable,
  input  logic [6:0]                entry_write_address,
  input  logic [127:0]              entry_write_data,
  input  logic [STREAMS-1:0][7:0]   stream_write_tag,

  input  logic                      data_write_valid,
  input  logic [7:0]                data_write_address,
  input  logic [1:0]                data_write_halves,
  input  logic [255:0]              data_write_data,
  output logic                      data_write_slot,

  output logic [ADAPTERS-1:0][4:0]  free_block,
  input  logic                      block_allocate_valid,
  input  logic [6:0]                block_allocate_block,
  input  logic [4:0]                block_allocate_owner,
  input  logic                      block_allocate_link,
  input  logic [6:0]                block_allocate_previous,

  input  logic                      open_valid,
  input  logic [6:0]                open_entry,
  input  logic [2:0]                open_units,
  input  logic                      close_valid,
  input  logic [6:0]                close_entry,
  input  logic                      close_error,

  output logic                      queue_release_valid,
  output logic [2:0]                queue_release_stream,
  output logic [4:0]                queue_release_blocks,

  input  logic                      segment_busy,
  input  logic [ADAPTERS-1:0]       segment_adapter_busy,
  output logic                      busy,
  output logic [ADAPTERS-1:0]       adapter_busy,
  output logic [ADAPTERS-1:0]       adapter_work
);

  localparam int DESCRIPTORS = 3;
  localparam int BUFFER      = 8;

  typedef struct packed {
    logic       segment;
    logic [2:0] stream;
    logic [6:0] entry;
    logic [7:0] tag;
    logic [2:0] unit;
    logic       last;
    logic [8:0] length;
  } descriptor_t;

  function automatic logic [6:0] entry_address(input logic [2:0] stream, input logic [4:0] index);
    return stream[0] ? {stream[2:1], 2'b11, index[2:0]} : {stream[2:1], index};
  endfunction

  // --------------------------------------------------------------------------
  // Header queue
  // --------------------------------------------------------------------------

  logic         rf_read_enable;
  logic [6:0]   rf_read_address;
  logic [127:0] rf_read_data;

  u3ta_rf_128x64 u_header_low (
    .clock         (clock),
    .write_enable  (entry_write_enable),
    .write_address (entry_write_address),
    .write_data    (entry_write_data[63:0]),
    .write_mask    ('1),
    .read_enable   (rf_read_enable),
    .read_address  (rf_read_address),
    .read_data     (rf_read_data[63:0])
  );

  u3ta_rf_128x64 u_header_high (
    .clock         (clock),
    .write_enable  (entry_write_enable),
    .write_address (entry_write_address),
    .write_data    (entry_write_data[127:64]),
    .write_mask    ('1),
    .read_enable   (rf_read_enable),
    .read_address  (rf_read_address),
    .read_data     (rf_read_data[127:64])
  );

  // --------------------------------------------------------------------------
  // Data queue
  // --------------------------------------------------------------------------

  // Writes own the even cycles and reads the odd ones. The macro inputs are
  // loaded at the end of the cycle, so data_write_slot marks the cycle whose
  // write request is taken.
  logic         phase;
  logic [1:0]   sram_enable;
  logic         sram_write;
  logic [7:0]   sram_address;
  logic [255:0] sram_write_data;
  logic [255:0] sram_read_data;
  logic         read_issue;
  logic [7:0]   read_address;
  logic         fresh_word;

  assign data_write_slot = !phase;

  // fresh_word marks that sram_write_data holds a word written in the latest
  // write slot.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      phase       <= 1'b0;
      sram_enable <= '0;
      sram_write  <= 1'b0;
      fresh_word  <= 1'b0;
    end else begin
      phase <= !phase;
      if (data_write_slot) begin
        sram_enable <= data_write_valid ? data_write_halves : 2'b00;
        sram_write  <= 1'b1;
        fresh_word  <= data_write_valid;
      end else begin
        sram_enable <= {2{read_issue}};
        sram_write  <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (data_write_slot) begin
      sram_address    <= data_write_address;
      sram_write_data <= data_write_data;
    end else begin
      sram_address    <= read_address;
    end
  end

  u3ta_sram_256x128 u_data_low (
    .clock        (clock),
    .chip_enable  (sram_enable[0]),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (sram_write_data[127:0]),
    .read_data    (sram_read_data[127:0])
  );

  u3ta_sram_256x128 u_data_high (
    .clock        (clock),
    .chip_enable  (sram_enable[1]),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (sram_write_data[255:128]),
    .read_data    (sram_read_data[255:128])
  );

  // --------------------------------------------------------------------------
  // Block pool
  // --------------------------------------------------------------------------

  logic                release_valid;
  logic [6:0]          release_entry;
  logic [6:0]          link_lookup;
  logic [6:0]          link_next;
  logic [ADAPTERS-1:0] blocks_allocated;
  logic [4:0]          release_blocks;

  u3ta_ig_block_pool u_blocks (
    .clock_free        (clock_free),
    .adapter_clock     (adapter_clock),
    .adapter_open      (adapter_open),
    .reset_n           (reset_n),
    .clear             (tx_clear),
    .allocate_valid    (block_allocate_valid),
    .allocate_block    (block_allocate_block),
    .allocate_owner    (block_allocate_owner),
    .allocate_link     (block_allocate_link),
    .allocate_previous (block_allocate_previous),
    .release_valid     (release_valid),
    .release_entry     (release_entry),
    .lookup_block      (link_lookup),
    .lookup_next       (link_next),
    .free_block        (free_block),
    .release_blocks    (release_blocks),
    .allocated         (blocks_allocated)
  );

  // --------------------------------------------------------------------------
  // Entry table
  // --------------------------------------------------------------------------

  // The DPH flag, block count and error mark of each entry are kept in
  // registers, so the scheduler can check credits before it reads the header
  // queue. The entry holds the header in bits 95 to 0, the head block in 102
  // to 96, the DPH flag in bit 103 and the block count in 108 to 104.
  logic [HEADER_ENTRIES-1:0]      table_dph;
  logic [HEADER_ENTRIES-1:0][4:0] table_blocks;
  logic [HEADER_ENTRIES-1:0]      table_error;
  logic [ADAPTERS-1:0]            table_write;

  for (genvar adapter = 0; adapter < ADAPTERS; adapter++) begin : g_table
    localparam int PER_ADAPTER = HEADER_ENTRIES / ADAPTERS;

    logic [PER_ADAPTER-1:0]      dph;
    logic [PER_ADAPTER-1:0][4:0] blocks;
    logic [PER_ADAPTER-1:0]      error;
    logic                        write_here;
    logic                        close_here;

    assign write_here = entry_write_enable && entry_write_address[6:5] == 2'(adapter);
    assign close_here = close_valid && close_entry[6:5] == 2'(adapter);

    always_ff @(posedge adapter_clock[adapter]) begin
      for (int entry = 0; entry < PER_ADAPTER; entry++) begin
        if (write_here && entry_write_address[4:0] == 5'(entry)) begin
          dph[entry]    <= entry_write_data[103];
          blocks[entry] <= entry_write_data[108:104];
          error[entry]  <= 1'b0;
        end else if (close_here && close_entry[4:0] == 5'(entry)) begin
          error[entry] <= close_error;
        end
      end
    end

    assign table_write[adapter] = write_here || close_here;

    assign table_dph[PER_ADAPTER * adapter +: PER_ADAPTER]    = dph;
    assign table_blocks[PER_ADAPTER * adapter +: PER_ADAPTER] = blocks;
    assign table_error[PER_ADAPTER * adapter +: PER_ADAPTER]  = error;
  end

  // --------------------------------------------------------------------------
  // Payload being written
  // --------------------------------------------------------------------------

  // Every DPH entry write opens the payload that the segmenter writes next,
  // and all data writes up to the next one belong to it. Its length is kept
  // so that its first segment can be scheduled before the header queue read
  // returns.
  logic        payload_start;
  logic        payload_open;
  logic [6:0]  payload_entry;
  logic [10:0] payload_length;
  logic [5:0]  payload_words;

  assign payload_start = entry_write_enable && entry_write_data[103];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      payload_open <= 1'b0;
    end else if (payload_start) begin
      payload_open <= !tx_clear[entry_write_address[6:5]];
    end else if ((close_valid && close_entry == payload_entry) || tx_clear[payload_entry[6:5]]) begin
      payload_open <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (payload_start) begin
      payload_entry  <= entry_write_address;
      payload_length <= entry_write_data[58:48];
      payload_words  <= '0;
    end else if (data_write_valid && data_write_slot) begin
      payload_words <= payload_words + 6'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Grants and replay requests
  // --------------------------------------------------------------------------

  logic       grant_hold;
  logic [1:0] grant_hold_adapter;
  logic [7:0] grant_hold_t1;
  logic [7:0] grant_hold_t2;
  logic       replay_hold;
  logic [2:0] replay_hold_stream;
  logic [7:0] replay_hold_tag;
  logic       replay_now;

  // A replay request waits one cycle when a grant of its adapter is applied,
  // so that a stream takes one position change per cycle.
  assign replay_now = replay_hold
                   && !(grant_hold && grant_hold_adapter == replay_hold_stream[2:1])
                   && !tx_clear[replay_hold_stream[2:1]];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      grant_hold  <= 1'b0;
      replay_hold <= 1'b0;
    end else begin
      grant_hold <= grant_valid && !tx_clear[grant_adapter];
      if (rewind_valid) begin
        replay_hold <= !tx_clear[rewind_adapter];
      end else if (replay_now || tx_clear[replay_hold_stream[2:1]]) begin
        replay_hold <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (grant_valid) begin
      grant_hold_adapter <= grant_adapter;
      grant_hold_t1      <= grant_t1_freed;
      grant_hold_t2      <= grant_t2_freed;
    end
    if (rewind_valid) begin
      replay_hold_stream <= {rewind_adapter, rewind_type};
      replay_hold_tag    <= rewind_tag;
    end
  end

  // --------------------------------------------------------------------------
  // Streams
  // --------------------------------------------------------------------------

  logic [STREAMS-1:0][4:0]  send_index;
  logic [STREAMS-1:0][7:0]  send_tag;
  logic [STREAMS-1:0][2:0]  send_unit;
  logic [STREAMS-1:0]       send_first;
  logic [STREAMS-1:0]       send_available;
  logic [STREAMS-1:0][4:0]  release_index;
  logic [STREAMS-1:0]       release_pending;
  logic [STREAMS-1:0]       timer_due;
  logic [STREAMS-1:0]       rewound;
  logic [STREAMS-1:0]       info_valid;
  logic [STREAMS-1:0][10:0] info_length;
  logic [STREAMS-1:0][6:0]  info_block;
  logic [STREAMS-1:0]       info_hop;
  logic [STREAMS-1:0]       stream_held;
  logic [STREAMS-1:0]       stream_work;

  logic [STREAMS-1:0]       schedule;
  logic [STREAMS-1:0]       schedule_dph;
  logic [STREAMS-1:0]       schedule_last;
  logic [STREAMS-1:0]       grant_here;
  logic [STREAMS-1:0]       replay_here;
  logic [STREAMS-1:0]       timer_allow;
  logic [STREAMS-1:0]       release_step;
  logic [STREAMS-1:0]       info_load;
  logic [STREAMS-1:0]       block_advance;

  logic                     info_return;
  logic [2:0]               info_stream;
  logic [7:0]               info_tag;
  logic [6:0]               advance_block;

  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_stream
    localparam int ADAPTER = stream / 2;

    assign grant_here[stream]  = grant_hold && grant_hold_adapter == 2'(ADAPTER);
    assign replay_here[stream] = replay_now && replay_hold_stream == 3'(stream);
    assign info_load[stream]   = info_return && info_stream == 3'(stream);

    // One rewind per adapter and cycle, so that tx_rewound counts each one.
    if (stream % 2 == 0) begin : g_first
      assign timer_allow[stream] = !replay_here[stream + 1];
    end else begin : g_second
      assign timer_allow[stream] = !replay_here[stream - 1] && !timer_due[stream - 1];
    end

    u3ta_ig_stream #(
      .SIZE ((stream % 2 == 1) ? T2_CREDITS : T1_CREDITS)
    ) u_stream (
      .clock_free      (clock_free),
      .clock           (adapter_clock[ADAPTER]),
      .clock_open      (adapter_open[ADAPTER]),
      .reset_n         (reset_n),
      .clear           (tx_clear[ADAPTER]),
      .rewind_timeout  (rewind_timeout),
      .write_tag       (stream_write_tag[stream]),
      .schedule        (schedule[stream]),
      .schedule_dph    (schedule_dph[stream]),
      .schedule_last   (schedule_last[stream]),
      .grant           (grant_here[stream]),
      .grant_freed     ((stream % 2 == 1) ? grant_hold_t2 : grant_hold_t1),
      .replay          (replay_here[stream]),
      .replay_tag      (replay_hold_tag),
      .timer_allow     (timer_allow[stream]),
      .release_step    (release_step[stream]),
      .info_load       (info_load[stream]),
      .info_tag        (info_tag),
      .info_length_in  (rf_read_data[58:48]),
      .info_head       (rf_read_data[102:96]),
      .block_advance   (block_advance[stream]),
      .block_last      (advance_block),
      .send_index      (send_index[stream]),
      .send_tag        (send_tag[stream]),
      .send_unit       (send_unit[stream]),
      .send_first      (send_first[stream]),
      .send_available  (send_available[stream]),
      .release_index   (release_index[stream]),
      .release_pending (release_pending[stream]),
      .timer_due       (timer_due[stream]),
      .rewound         (rewound[stream]),
      .info_valid      (info_valid[stream]),
      .info_length     (info_length[stream]),
      .info_block      (info_block[stream]),
      .info_hop        (info_hop[stream]),
      .held            (stream_held[stream]),
      .work            (stream_work[stream])
    );
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      tx_rewound <= '0;
    end else begin
      for (int adapter = 0; adapter < ADAPTERS; adapter++) begin
        tx_rewound[adapter] <= rewound[2 * adapter] || rewound[2 * adapter + 1];
      end
    end
  end

  assign tx_count_rewinds = tx_rewound;

  // --------------------------------------------------------------------------
  // Control beats
  // --------------------------------------------------------------------------

  // Grants and replay requests wait in a queue of their own, so that they
  // leave at the next packet boundary on tun_out and never behind a picked
  // segment that waits for its words or its verdict. Two slots keep one
  // control beat per cycle with a ready that comes from a register.
  localparam int CONTROLS = 2;

  logic [CONTROLS-1:0][127:0] control_data;
  logic [CONTROLS-1:0][1:0]   control_adapter;
  logic                       control_write;
  logic                       control_read;
  logic [1:0]                 control_count;
  logic                       take_ctrl;
  logic                       control_send;

  assign ctrl_ready = control_count != 2'(CONTROLS);
  assign take_ctrl  = ctrl_valid && ctrl_ready;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      control_write <= 1'b0;
      control_read  <= 1'b0;
      control_count <= '0;
    end else begin
      if (take_ctrl) begin
        control_write <= !control_write;
      end
      if (control_send) begin
        control_read <= !control_read;
      end
      control_count <= control_count + 2'(take_ctrl) - 2'(control_send);
    end
  end

  always_ff @(posedge clock) begin
    if (take_ctrl) begin
      control_data[control_write]    <= ctrl_data;
      control_adapter[control_write] <= ctrl_adapter;
    end
  end

  // --------------------------------------------------------------------------
  // Descriptor queue
  // --------------------------------------------------------------------------

  descriptor_t  queue [DESCRIPTORS];
  logic [95:0]  queue_data [DESCRIPTORS];
  logic [DESCRIPTORS-1:0] queue_data_valid;
  logic [1:0]   queue_write;
  logic [1:0]   queue_engine;
  logic [1:0]   queue_out;
  logic [1:0]   queue_count;
  logic [1:0]   engine_count;
  logic         queue_push;
  logic         queue_pop;
  logic         engine_done;
  logic         engine_active;
  descriptor_t  push_descriptor;
  logic [1:0]   info_slot;

  function automatic logic [1:0] queue_step(input logic [1:0] index);
    return (index == 2'(DESCRIPTORS - 1)) ? 2'd0 : index + 2'd1;
  endfunction

  // A stream may restart at unit 0, which reloads its block pointer, only
  // once the read engine has taken the pointer for each queued segment of
  // the stream and has written back the pointer of every non-last one.
  logic [STREAMS-1:0] engine_owes;

  always_comb begin
    engine_owes = '0;
    for (int slot = 0; slot < DESCRIPTORS; slot++) begin
      logic [1:0] offset;
      offset = (2'(slot) >= queue_engine) ? 2'(slot) - queue_engine
                                          : 2'(slot + DESCRIPTORS) - queue_engine;
      if (offset < engine_count && queue[slot].segment
          && !(offset == 2'd0 && engine_active && queue[slot].last)) begin
        engine_owes[queue[slot].stream] = 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      queue_write  <= '0;
      queue_engine <= '0;
      queue_out    <= '0;
      queue_count  <= '0;
      engine_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_step(queue_write);
      end
      if (engine_done) begin
        queue_engine <= queue_step(queue_engine);
      end
      if (queue_pop) begin
        queue_out <= queue_step(queue_out);
      end
      queue_count  <= queue_count + 2'(queue_push) - 2'(queue_pop);
      engine_count <= engine_count + 2'(queue_push) - 2'(engine_done);
    end
  end

  // A segment that has started on tun_out when its adapter is cleared can
  // hold words that were never written, or lack its payload's verdict, so it
  // leaves with the error mark on its last beat. A slot drops its mark while
  // it is the next to be written, before a descriptor lands in it, so the
  // mark needs no reset.
  logic [DESCRIPTORS-1:0] queue_cut;

  always_ff @(posedge clock) begin
    for (int slot = 0; slot < DESCRIPTORS; slot++) begin
      if (queue_write == 2'(slot) && queue_count != 2'(DESCRIPTORS)) begin
        queue_cut[slot] <= 1'b0;
      end else if (queue[slot].segment && tx_clear[queue[slot].stream[2:1]]) begin
        queue_cut[slot] <= 1'b1;
      end
    end
  end

  // A descriptor that is in the queue when its adapter is cleared turns
  // stale. Unless a beat of it was loaded on tun_out by the cycle of the
  // clear, it leaves the queue unsent (see the output stage), so that no
  // packet picked before a clear follows a grant of the new link.
  logic [DESCRIPTORS-1:0] queue_occupied;
  logic [DESCRIPTORS-1:0] queue_stale;

  always_comb begin
    for (int slot = 0; slot < DESCRIPTORS; slot++) begin
      logic [1:0] offset;
      offset = (2'(slot) >= queue_out) ? 2'(slot) - queue_out
                                       : 2'(slot + DESCRIPTORS) - queue_out;
      queue_occupied[slot] = offset < queue_count;
    end
  end

  always_ff @(posedge clock) begin
    for (int slot = 0; slot < DESCRIPTORS; slot++) begin
      if (!reset_n || (queue_push && queue_write == 2'(slot))) begin
        queue_stale[slot] <= 1'b0;
      end else if (queue_occupied[slot] && tx_clear[queue[slot].stream[2:1]]) begin
        queue_stale[slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      queue_data_valid <= '0;
    end else begin
      for (int slot = 0; slot < DESCRIPTORS; slot++) begin
        if (queue_push && queue_write == 2'(slot)) begin
          queue_data_valid[slot] <= push_descriptor.segment;
        end else if (info_return && info_slot == 2'(slot)) begin
          queue_data_valid[slot] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int slot = 0; slot < DESCRIPTORS; slot++) begin
      if (queue_push && queue_write == 2'(slot)) begin
        queue[slot] <= push_descriptor;
      end
      if (info_return && info_slot == 2'(slot)) begin
        queue_data[slot] <= rf_read_data[95:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Eligibility
  // --------------------------------------------------------------------------

  logic [STREAMS-1:0]      ready_stream;
  logic [STREAMS-1:0]      ready_first;
  logic [STREAMS-1:0][6:0] ready_entry;
  logic [STREAMS-1:0]      ready_dph;
  logic [STREAMS-1:0][4:0] ready_blocks;
  logic [STREAMS-1:0][8:0] ready_length;
  logic [STREAMS-1:0]      ready_last;

  always_ff @(posedge clock) begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      logic [1:0]  adapter;
      logic [6:0]  entry;
      logic        dph;
      logic [4:0]  blocks;
      logic        forward;
      logic        credit;
      logic        open_here;
      logic        unit_started;
      logic        payload_here;
      logic [10:0] data_length;
      logic [10:0] remaining;

      adapter = 2'(stream / 2);
      entry   = entry_address(3'(stream), send_index[stream]);

      // The header queue write of this cycle lands in the table at the edge,
      // so it is forwarded. Both credit compares are formed before the select.
      forward = entry_write_enable && entry_write_address == entry;
      dph     = forward ? entry_write_data[103] : table_dph[entry];
      blocks  = forward ? entry_write_data[108:104] : table_blocks[entry];
      credit  = ((stream % 2 == 1) ? far_t2_credits[adapter] != 4'd0 : far_t1_credits[adapter] != 5'd0)
             && (forward ? far_data_credits[adapter] >= 6'(entry_write_data[108:104])
                         : far_data_credits[adapter] >= 6'(table_blocks[entry]));

      // A unit is ready once its first beat is placed. Until the header
      // queue read returns, the length of an open payload comes from its
      // entry write.
      open_here    = open_valid && open_entry == entry;
      unit_started = !open_here || open_units >= send_unit[stream];
      payload_here = payload_open && payload_entry == entry;
      data_length  = info_valid[stream] ? info_length[stream] : payload_length;
      remaining    = data_length - {send_unit[stream] - 3'd1, 8'd0};

      if (!reset_n) begin
        ready_stream[stream] <= 1'b0;
      end else if (send_unit[stream] == 3'd0) begin
        ready_stream[stream] <= send_available[stream]
                             && !engine_owes[stream]
                             && (!send_first[stream] || credit);
      end else begin
        ready_stream[stream] <= (info_valid[stream] || payload_here) && unit_started;
      end

      ready_first[stream]  <= send_unit[stream] == 3'd0 && send_first[stream];
      ready_entry[stream]  <= entry;
      ready_dph[stream]    <= dph;
      ready_blocks[stream] <= blocks;
      ready_last[stream]   <= remaining <= 11'(SEGMENT_BYTES);
      ready_length[stream] <= (remaining <= 11'(SEGMENT_BYTES)) ? remaining[8:0] : 9'(SEGMENT_BYTES);
    end
  end

  // --------------------------------------------------------------------------
  // Scheduler
  // --------------------------------------------------------------------------

  // Eligibility is one cycle old. A stream whose state moved in the last
  // cycle sits out one pick, and first transmissions of an adapter wait two
  // cycles after a consume until the far credits show it.
  logic [STREAMS-1:0]  touched;
  logic [ADAPTERS-1:0] consumed_recent;
  logic [ADAPTERS-1:0] consumed_older;
  logic [STREAMS-1:0]  eligible;
  logic [2:0]          turn;
  logic [2:0]          pick;
  logic                pick_valid;
  logic                take_stream;
  logic                pick_unit_zero;

  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      logic [1:0] adapter;
      adapter = 2'(stream / 2);
      eligible[stream] = ready_stream[stream]
                      && link_running[adapter]
                      && !tx_clear[adapter]
                      && !touched[stream]
                      && !grant_here[stream]
                      && !replay_here[stream]
                      && !timer_due[stream]
                      && !(ready_first[stream] && (consumed_recent[adapter] || consumed_older[adapter]));
    end
  end

  always_comb begin
    pick       = turn;
    pick_valid = 1'b0;
    for (int offset = STREAMS; offset >= 1; offset--) begin
      if (eligible[3'(turn + 3'(offset))]) begin
        pick       = 3'(turn + 3'(offset));
        pick_valid = 1'b1;
      end
    end
  end

  assign take_stream    = queue_count != 2'(DESCRIPTORS) && pick_valid;
  assign queue_push     = take_stream;
  assign pick_unit_zero = send_unit[pick] == 3'd0;

  always_comb begin
    push_descriptor         = '0;
    push_descriptor.segment = !pick_unit_zero;
    push_descriptor.stream  = pick;
    push_descriptor.tag     = send_tag[pick];
    push_descriptor.unit    = send_unit[pick];
    push_descriptor.entry   = ready_entry[pick];
    if (pick_unit_zero) begin
      push_descriptor.last   = 1'b1;
      push_descriptor.length = 9'd12;
    end else begin
      push_descriptor.last   = ready_last[pick];
      push_descriptor.length = ready_length[pick];
    end
  end

  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      schedule[stream]      = take_stream && pick == 3'(stream);
      schedule_dph[stream]  = ready_dph[stream];
      schedule_last[stream] = ready_last[stream];
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      turn            <= '0;
      touched         <= '0;
      consumed_recent <= '0;
      consumed_older  <= '0;
      consume_valid   <= 1'b0;
      rf_read_enable  <= 1'b0;
    end else begin
      if (take_stream) begin
        turn <= pick;
      end
      for (int stream = 0; stream < STREAMS; stream++) begin
        touched[stream] <= schedule[stream]
                        || grant_here[stream]
                        || replay_here[stream]
                        || timer_due[stream]
                        || tx_clear[stream / 2];
      end
      for (int adapter = 0; adapter < ADAPTERS; adapter++) begin
        consumed_recent[adapter] <= take_stream && ready_first[pick] && pick[2:1] == 2'(adapter);
      end
      consumed_older <= consumed_recent;
      consume_valid  <= take_stream && ready_first[pick];
      rf_read_enable <= take_stream && pick_unit_zero;
    end
  end

  always_ff @(posedge clock) begin
    if (take_stream) begin
      consume_adapter <= pick[2:1];
      consume_type    <= pick[0];
      consume_blocks  <= ready_blocks[pick];
      rf_read_address <= ready_entry[pick];
    end
  end

  // --------------------------------------------------------------------------
  // Header queue return
  // --------------------------------------------------------------------------

  logic       return_issued;
  logic [1:0] return_slot;
  logic [2:0] return_stream;
  logic [7:0] return_tag;

  assign info_return = return_issued;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      return_issued <= 1'b0;
    end else begin
      return_issued <= rf_read_enable;
    end
  end

  always_ff @(posedge clock) begin
    if (take_stream && pick_unit_zero) begin
      return_slot   <= queue_write;
      return_stream <= pick;
      return_tag    <= send_tag[pick];
    end
    if (rf_read_enable) begin
      info_slot   <= return_slot;
      info_stream <= return_stream;
      info_tag    <= return_tag;
    end
  end

  // --------------------------------------------------------------------------
  // Release
  // --------------------------------------------------------------------------

  // One packet is picked per cycle. Its blocks are freed a cycle later, when
  // the owner match and the block count run from registers.
  logic       release_pick;
  logic [2:0] release_stream;
  logic       free_pending;
  logic [2:0] free_stream;

  always_comb begin
    release_pick   = 1'b0;
    release_stream = '0;
    for (int stream = STREAMS - 1; stream >= 0; stream--) begin
      if (release_pending[stream] && !tx_clear[stream / 2]) begin
        release_pick   = 1'b1;
        release_stream = 3'(stream);
      end
    end
    for (int stream = 0; stream < STREAMS; stream++) begin
      release_step[stream] = release_pick && release_stream == 3'(stream);
    end
  end

  assign release_valid = free_pending && !tx_clear[free_stream[2:1]];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      free_pending        <= 1'b0;
      queue_release_valid <= 1'b0;
    end else begin
      free_pending        <= release_pick;
      queue_release_valid <= release_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (release_pick) begin
      free_stream   <= release_stream;
      release_entry <= entry_address(release_stream, release_index[release_stream]);
    end
    if (release_valid) begin
      queue_release_stream <= free_stream;
      queue_release_blocks <= release_blocks;
    end
  end

  // --------------------------------------------------------------------------
  // Read engine
  // --------------------------------------------------------------------------

  logic        engine_segment;
  logic [2:0]  engine_stream;
  logic [6:0]  engine_entry;
  logic [2:0]  engine_unit;
  logic        engine_segment_last;
  logic [8:0]  engine_length;
  logic        engine_stale;
  logic [6:0]  engine_block;
  logic        engine_hop;
  logic [2:0]  engine_word;
  logic [2:0]  engine_last_word;
  logic        engine_odd;
  logic        engine_skip;
  logic        engine_load;
  logic        engine_reading;
  logic        engine_room;
  logic        engine_final;
  logic        engine_ready;
  logic        engine_step;
  logic [4:0]  head_beats;

  logic [6:0]  step_base;
  logic [6:0]  step_block;
  logic [2:0]  step_word;
  logic [2:0]  step_last_word;
  logic        step_odd;
  logic [1:0]  step_beats;

  logic        fetch_first;
  logic [1:0]  fetch_first_beats;
  logic        fetch_second;
  logic [1:0]  fetch_second_beats;

  logic [BUFFER-1:0][127:0] buffer;
  logic [2:0]  buffer_write;
  logic [2:0]  buffer_read;
  logic [3:0]  buffer_count;
  logic        buffer_pop;
  logic [1:0]  buffer_fill_beats;

  always_comb begin
    engine_segment      = queue[0].segment;
    engine_stream       = queue[0].stream;
    engine_entry        = queue[0].entry;
    engine_unit         = queue[0].unit;
    engine_segment_last = queue[0].last;
    engine_length       = queue[0].length;
    engine_stale        = queue_stale[0];
    for (int slot = 1; slot < DESCRIPTORS; slot++) begin
      if (queue_engine == 2'(slot)) begin
        engine_segment      = queue[slot].segment;
        engine_stream       = queue[slot].stream;
        engine_entry        = queue[slot].entry;
        engine_unit         = queue[slot].unit;
        engine_segment_last = queue[slot].last;
        engine_length       = queue[slot].length;
        engine_stale        = queue_stale[slot];
      end
    end
  end

  assign head_beats  = 5'((engine_length + 9'd15) >> 4);
  assign engine_skip = !engine_active && engine_count != 2'd0
                    && (!engine_segment || engine_length == 9'd0);
  assign engine_load = !engine_active && engine_count != 2'd0 && !engine_skip;
  assign engine_room = 4'(buffer_count) + 4'(fetch_first_beats) + 4'(fetch_second_beats) <= 4'(BUFFER - 2);

  // The first word of a segment can be taken in its load cycle, unless the
  // segment starts in a block that is still to be looked up.
  assign engine_reading = engine_active || (engine_load && !info_hop[engine_stream]);

  assign step_base      = engine_active ? engine_block : info_block[engine_stream];
  assign step_block     = (engine_active && engine_hop) ? link_next : step_base;
  assign step_word      = engine_active ? engine_word : 3'd0;
  assign step_last_word = engine_active ? engine_last_word : 3'((head_beats - 5'd1) >> 1);
  assign step_odd       = engine_active ? engine_odd : head_beats[0];
  assign engine_final   = step_word == step_last_word;
  assign step_beats     = (engine_final && step_odd) ? 2'd1 : 2'd2;

  // The next block is looked up when its first word is read, because the
  // segmenter links a block only when its first beat arrives.
  assign link_lookup   = engine_block;
  assign advance_block = step_block;
  assign read_address  = {step_block, step_word[0]};

  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      block_advance[stream] = engine_step && engine_final && !engine_segment_last
                           && engine_stream == 3'(stream);
    end
  end

  // --------------------------------------------------------------------------
  // Read permission
  // --------------------------------------------------------------------------

  // A word of the payload that is still being written is read only once the
  // write count has passed it. The word of the latest write slot is still in
  // the write data register. While the read buffer is empty and no macro read
  // is in flight it is taken from there into the first buffer entries, which
  // saves the two cycles of the macro read.
  logic       word_in_payload;
  logic [5:0] word_index;
  logic       word_written;
  logic       word_fresh;
  logic       take_fresh;

  assign word_in_payload = payload_open && payload_entry == engine_entry && !engine_stale;
  assign word_index      = {engine_unit - 3'd1, step_word};
  assign word_written    = !word_in_payload || payload_words > word_index;
  assign word_fresh      = word_in_payload && fresh_word && payload_words == word_index + 6'd1;

  assign engine_ready = engine_reading && word_written && engine_room;
  assign take_fresh   = engine_ready && word_fresh && !fetch_first && !fetch_second && buffer_count == 4'd0;
  assign read_issue   = engine_ready && !take_fresh && !data_write_slot;
  assign engine_step  = take_fresh || read_issue;
  assign engine_done  = engine_skip || (engine_step && engine_final);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      engine_active <= 1'b0;
    end else if (engine_step && engine_final) begin
      engine_active <= 1'b0;
    end else if (engine_load) begin
      engine_active <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (engine_load) begin
      engine_block     <= info_block[engine_stream];
      engine_hop       <= info_hop[engine_stream];
      engine_word      <= '0;
      engine_last_word <= 3'((head_beats - 5'd1) >> 1);
      engine_odd       <= head_beats[0];
    end
    if (engine_step) begin
      engine_block <= step_block;
      engine_hop   <= step_word[0] && !engine_final;
      engine_word  <= step_word + 3'd1;
    end
  end

  // A first segment is picked two cycles after its header at the earliest,
  // which is when the header queue read has loaded the head block. The check
  // waits for the first reset because the simulation may start from random
  // register values.
  bit reset_seen;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset_n && reset_seen) begin
      // A first segment cut by a clear may find its stream's header gone.
      assert (!(engine_load && engine_unit == 3'd1 && !info_valid[engine_stream] && !queue_cut[queue_engine]));
    end
  end

  // --------------------------------------------------------------------------
  // Read buffer
  // --------------------------------------------------------------------------

  // Macro read data is valid two cycles after the request is registered.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      fetch_first_beats  <= '0;
      fetch_second_beats <= '0;
    end else begin
      fetch_first_beats  <= read_issue ? step_beats : 2'd0;
      fetch_second_beats <= fetch_first_beats;
    end
  end

  assign fetch_first       = fetch_first_beats != 2'd0;
  assign fetch_second      = fetch_second_beats != 2'd0;
  assign buffer_fill_beats = take_fresh ? step_beats : fetch_second_beats;

  always_ff @(posedge clock) begin
    if (fetch_second) begin
      buffer[buffer_write] <= sram_read_data[127:0];
      if (fetch_second_beats == 2'd2) begin
        buffer[3'(buffer_write + 3'd1)] <= sram_read_data[255:128];
      end
    end else if (take_fresh) begin
      buffer[0] <= sram_write_data[127:0];
      if (step_beats == 2'd2) begin
        buffer[1] <= sram_write_data[255:128];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      buffer_write <= '0;
      buffer_read  <= '0;
      buffer_count <= '0;
    end else begin
      if (take_fresh) begin
        buffer_write <= 3'(step_beats);
        buffer_read  <= '0;
      end else begin
        buffer_write <= buffer_write + 3'(fetch_second_beats);
        buffer_read  <= buffer_read + 3'(buffer_pop);
      end
      buffer_count <= buffer_count + 4'(buffer_fill_beats) - 4'(buffer_pop);
    end
  end

  // --------------------------------------------------------------------------
  // Output stage
  // --------------------------------------------------------------------------

  descriptor_t    out_head;
  logic [95:0]    out_data_source;
  logic           out_present;
  logic [4:0]     out_beat;
  logic [31:0]    carry;
  logic [4:0]     out_payload_beats;
  logic [4:0]     out_total_beats;
  logic           out_in_payload;
  logic           out_available;
  logic           out_port_free;
  logic           control_first;
  logic           out_void;
  logic           out_dropping;
  logic           out_drop;
  logic           out_advance;
  logic           out_step;
  logic           out_final;
  logic [127:0]   out_beat_data;
  logic [127:0]   buffer_head;
  logic           out_verdict_wait;
  tunnel_header_t out_tunnel;

  logic out_data_valid;
  logic out_cut;
  logic out_stale;
  logic out_verdict;

  always_comb begin
    case (queue_out)
      2'd1: begin
        out_head        = queue[1];
        out_data_source = queue_data[1];
        out_data_valid  = queue_data_valid[1];
        out_cut         = queue_cut[1];
        out_stale       = queue_stale[1];
      end
      2'd2: begin
        out_head        = queue[2];
        out_data_source = queue_data[2];
        out_data_valid  = queue_data_valid[2];
        out_cut         = queue_cut[2];
        out_stale       = queue_stale[2];
      end
      default: begin
        out_head        = queue[0];
        out_data_source = queue_data[0];
        out_data_valid  = queue_data_valid[0];
        out_cut         = queue_cut[0];
        out_stale       = queue_stale[0];
      end
    endcase
  end

  assign out_present       = queue_count != 2'd0;
  assign out_payload_beats = 5'((out_head.length + 9'd15) >> 4);
  assign out_total_beats   = 5'((out_head.length + 9'd19) >> 4);
  assign out_in_payload    = out_beat < out_payload_beats;
  assign buffer_head       = buffer[buffer_read];

  // The error mark needs the CRC-32 verdict, so the last beat of a payload
  // waits while the payload is still open. A stale segment waits for no
  // payload, because a new one of its adapter can open in its entry.
  assign out_verdict_wait  = out_head.segment && out_head.last && payload_open && payload_entry == out_head.entry
                          && !out_stale;

  always_comb begin
    out_tunnel.kind      = out_head.segment ? KIND_SEGMENT : KIND_HEADER;
    out_tunnel.kind_type = out_head.stream[0];
    out_tunnel.tag       = out_head.tag;
    out_tunnel.unit      = out_head.unit;
    out_tunnel.last      = out_head.last;
    out_tunnel.length    = out_head.length;
    out_tunnel.hec       = tunnel_hec(out_head.stream[2:1], {out_head.length, out_head.last, out_head.unit,
                                                             out_head.tag, out_head.stream[0],
                                                             out_head.segment ? KIND_SEGMENT : KIND_HEADER});
  end

  always_comb begin
    if (!out_head.segment) begin
      out_available = out_data_valid;
      out_final     = 1'b1;
      out_beat_data = {out_data_source[95:0], out_tunnel};
    end else begin
      out_final     = out_beat == out_total_beats - 5'd1;
      out_available = (!out_in_payload || buffer_count != 4'd0) && !(out_final && out_verdict_wait);
      out_beat_data = {out_in_payload ? buffer_head[95:0] : 96'd0,
                       (out_beat == 5'd0) ? out_tunnel : carry};
    end
  end

  // A stale head of which no beat has been loaded on tun_out is dropped:
  // its beats are taken from the read buffer at the pace they arrive,
  // without the port, and out_dropping keeps the drop going past its first
  // beat. Control beats pass it. A stale head that had loaded a beat by the
  // cycle of its clear is sent in full, with the mark of out_cut.
  assign out_void      = out_stale && (out_beat == 5'd0 || out_dropping);
  assign out_drop      = out_present && out_void && out_available;

  // A control beat goes first whenever no segment has started on the port.
  assign out_port_free = !tun_out_valid || tun_out_ready;
  assign control_first = control_count != 2'd0 && (out_beat == 5'd0 || out_dropping);
  assign control_send  = control_first && out_port_free;
  assign out_advance   = out_present && out_available && !out_void && !control_first && out_port_free;
  assign out_step      = out_advance || out_drop;
  assign queue_pop     = out_step && out_final;
  assign buffer_pop    = out_step && out_head.segment && out_in_payload;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      out_dropping <= 1'b0;
    end else if (out_drop) begin
      out_dropping <= !out_final;
    end
  end

  // tun_out_error is the error mark of the beat at tun_out, taken into its
  // own output register with the beat: the payload's CRC-32 verdict on the
  // last beat of its last segment, and the mark on the last beat of a cut
  // segment and on every grant and replay request. A far adapter that lost
  // the rest of a segment to a core reset here takes the grants that follow
  // as its words, so the mark on them marks its packet. Once a beat has left
  // and no other follows, the register shows the verdict of the last beat
  // alone, which out_verdict keeps.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      out_beat      <= '0;
      tun_out_valid <= 1'b0;
      tun_out_last  <= 1'b0;
      out_verdict   <= 1'b0;
      tun_out_error <= 1'b0;
    end else begin
      if (out_step) begin
        out_beat <= out_final ? 5'd0 : out_beat + 5'd1;
      end
      if (control_send) begin
        tun_out_last  <= 1'b1;
        out_verdict   <= 1'b0;
        tun_out_error <= 1'b1;
      end else if (out_advance) begin
        tun_out_last  <= out_final;
        out_verdict   <= out_final && out_head.segment && out_head.last && table_error[out_head.entry];
        tun_out_error <= out_final && ((out_head.segment && out_head.last && table_error[out_head.entry])
                                       || out_cut);
      end else if (out_port_free) begin
        tun_out_error <= out_verdict;
      end
      tun_out_valid <= control_send || out_advance || (tun_out_valid && !tun_out_ready);
    end
  end

  always_ff @(posedge clock) begin
    if (buffer_pop) begin
      carry <= buffer_head[127:96];
    end
    // The select comes from control_first, so tun_out_ready reaches only
    // the load enable of these registers.
    if (control_send || out_advance) begin
      tun_out_data    <= control_first ? control_data[control_read] : out_beat_data;
      tun_out_adapter <= control_first ? control_adapter[control_read] : out_head.stream[2:1];
      tun_out_bytes   <= control_first ? 4'd0 : 4'(out_head.length + 9'd4);
    end
  end

  // --------------------------------------------------------------------------
  // Activity
  // --------------------------------------------------------------------------

  logic shared_busy;

  assign shared_busy = queue_count != 2'd0
                    || control_count != 2'd0
                    || engine_active
                    || fetch_first
                    || fetch_second
                    || buffer_count != 4'd0
                    || tun_out_valid
                    || rf_read_enable
                    || return_issued
                    || grant_hold
                    || replay_hold
                    || consume_valid
                    || free_pending
                    || queue_release_valid
                    || (|tx_rewound);

  always_comb begin
    busy = segment_busy || shared_busy;
    for (int adapter = 0; adapter < ADAPTERS; adapter++) begin
      adapter_busy[adapter] = segment_adapter_busy[adapter]
                           || shared_busy
                           || stream_held[2 * adapter]
                           || stream_held[2 * adapter + 1]
                           || blocks_allocated[adapter];
      busy = busy || adapter_busy[adapter];
    end
  end

  // --------------------------------------------------------------------------
  // Adapter work
  // --------------------------------------------------------------------------

  // Segments that the read engine has still to read advance the block
  // pointer of their stream.
  logic [ADAPTERS-1:0] engine_adapter;

  always_comb begin
    engine_adapter = '0;
    for (int slot = 0; slot < DESCRIPTORS; slot++) begin
      logic [1:0] offset;
      offset = (2'(slot) >= queue_engine) ? 2'(slot) - queue_engine
                                          : 2'(slot + DESCRIPTORS) - queue_engine;
      if (offset < engine_count && queue[slot].segment) begin
        engine_adapter[queue[slot].stream[2:1]] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int adapter = 0; adapter < ADAPTERS; adapter++) begin
      adapter_work[adapter] = (grant_valid && grant_adapter == 2'(adapter))
                           || (rewind_valid && rewind_adapter == 2'(adapter))
                           || (replay_hold && replay_hold_stream[2:1] == 2'(adapter))
                           || (rf_read_enable && return_stream[2:1] == 2'(adapter))
                           || (free_pending && free_stream[2:1] == 2'(adapter))
                           || engine_adapter[adapter]
                           || ready_stream[2 * adapter +: 2] != 2'b00
                           || stream_work[2 * adapter +: 2] != 2'b00;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The entry table changes only by its writes, so the writes stand for its
  // next value.
  always_ff @(posedge clock_free) begin
    if (reset_n && reset_seen) begin
      for (int adapter = 0; adapter < ADAPTERS; adapter++) begin
        assert (adapter_open[adapter] || !table_write[adapter]);
      end
    end
  end

endmodule
