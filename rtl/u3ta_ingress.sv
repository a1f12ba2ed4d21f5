// ----------------------------------------------------------------------------
// u3ta_ingress.sv
// hub_in port, header and payload checks
// ----------------------------------------------------------------------------

module u3ta_ingress
  import u3ta_pkg::*;
(
  input  logic                clock_free,
  input  logic                clock,
  input  logic [ADAPTERS-1:0] adapter_clock,
  input  logic [ADAPTERS-1:0] adapter_open,
  input  logic                reset_n,

  input  logic                config_loaded,
  input  logic [ADAPTERS-1:0] adapter_accept,
  input  logic [ADAPTERS-1:0] tx_clear,

  input  logic                hub_in_valid,
  output logic                hub_in_ready,
  input  logic [127:0]        hub_in_data,
  input  logic [1:0]          hub_in_adapter,
  input  logic                hub_in_last,
  input  logic [3:0]          hub_in_bytes,
  input  logic                hub_in_header,
  input  logic                hub_in_periodic,

  output logic                hub_item_valid,
  input  logic                hub_item_ready,
  output logic                hub_item_header,
  output logic [1:0]          hub_item_adapter,
  output logic                hub_item_type,
  output logic [127:0]        hub_item_data,
  output logic                hub_item_dph,
  output logic [10:0]         hub_item_length,
  output logic [4:0]          hub_item_blocks,
  output logic [4:0]          hub_item_bytes,
  output logic                hub_item_last,

  output logic                hub_verdict_valid,
  output logic                hub_verdict_error,
  output logic [1:0]          hub_verdict_adapter,

  input  logic                queue_release_valid,
  input  logic [2:0]          queue_release_stream,
  input  logic [4:0]          queue_release_blocks,

  output logic [ADAPTERS-1:0] ig_count_packets,
  output logic [ADAPTERS-1:0] ig_count_header_errors,
  output logic [ADAPTERS-1:0] ig_count_payload_errors,
  output logic [ADAPTERS-1:0] ig_count_discards,
  output logic [ADAPTERS-1:0] ig_restart_discards,

  output logic                front_busy,
  output logic [ADAPTERS-1:0] front_adapter_busy,
  output logic [ADAPTERS-1:0] adapter_work
);

  localparam int SKID_DEPTH = 3;

  typedef struct packed {
    logic [127:0] data;
    logic [1:0]   adapter;
    logic         last;
    logic [3:0]   bytes;
    logic         header;
    logic         periodic;
    logic         good;
    logic         dph;
    logic [10:0]  length;
    logic [4:0]   blocks;
  } hub_beat_t;

  typedef struct packed {
    logic [127:0] data;
    logic         header;
    logic [1:0]   adapter;
    logic         kind_type;
    logic         dph;
    logic [10:0]  length;
    logic [4:0]   blocks;
    logic         last;
    logic [3:0]   bytes;
    logic         empty;
  } item_t;

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------

  logic         port_valid;
  logic [127:0] port_data;
  logic [1:0]   port_adapter;
  logic         port_last;
  logic [3:0]   port_bytes;
  logic         port_header;
  logic         port_periodic;

  always_ff @(posedge clock_free) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= hub_in_valid && hub_in_ready;
    end
  end

  always_ff @(posedge clock_free) begin
    if (hub_in_valid && hub_in_ready) begin
      port_data     <= hub_in_data;
      port_adapter  <= hub_in_adapter;
      port_last     <= hub_in_last;
      port_bytes    <= hub_in_bytes;
      port_header   <= hub_in_header;
      port_periodic <= hub_in_periodic;
    end
  end

  // --------------------------------------------------------------------------
  // Header check and decode
  // --------------------------------------------------------------------------

  logic [15:0] port_crc;
  logic [15:0] port_length;
  logic        port_dph;
  logic [4:0]  port_blocks;
  hub_beat_t   port_beat;

  u3ta_crc16 u_crc16 (
    .header (port_data[95:0]),
    .crc    (port_crc)
  );

  assign port_length  = port_data[63:48];
  assign port_dph     = port_data[4:0] == 5'(USB_TYPE_DPH);
  assign port_blocks  = 5'((port_length[10:0] + 11'd63) >> 6);

  always_comb begin
    port_beat.data     = port_data;
    port_beat.adapter  = port_adapter;
    port_beat.last     = port_last;
    port_beat.bytes    = port_bytes;
    port_beat.header   = port_header;
    port_beat.periodic = port_periodic;
    port_beat.good     = port_crc == port_data[111:96] && !(port_dph && port_length > 16'(MAX_PAYLOAD));
    port_beat.dph      = port_dph;
    port_beat.length   = port_length[10:0];
    port_beat.blocks   = port_blocks;
  end

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------

  hub_beat_t  skid [SKID_DEPTH];
  logic [1:0] skid_read;
  logic [1:0] skid_write;
  logic [1:0] skid_count;
  logic [1:0] skid_count_next;
  logic [2:0] skid_fill_next;
  logic       head_pop;
  hub_beat_t  head;

  function automatic logic [1:0] skid_step(input logic [1:0] index);
    return (index == 2'(SKID_DEPTH - 1)) ? 2'd0 : index + 2'd1;
  endfunction

  always_comb begin
    case (skid_read)
      2'd1:    head = skid[1];
      2'd2:    head = skid[2];
      default: head = skid[0];
    endcase
  end

  assign skid_count_next = skid_count + 2'(port_valid) - 2'(head_pop);
  assign skid_fill_next  = 3'(skid_count_next) + 3'(hub_in_valid && hub_in_ready);

  always_ff @(posedge clock_free) begin
    if (port_valid) begin
      skid[skid_write] <= port_beat;
    end
  end

  // hub_in_ready leaves room for the beat that may still arrive while the
  // port register moves into the buffer.
  always_ff @(posedge clock_free) begin
    if (!reset_n) begin
      skid_read    <= '0;
      skid_write   <= '0;
      skid_count   <= '0;
      hub_in_ready <= 1'b0;
    end else begin
      if (port_valid) begin
        skid_write <= skid_step(skid_write);
      end
      if (head_pop) begin
        skid_read <= skid_step(skid_read);
      end
      skid_count   <= skid_count_next;
      hub_in_ready <= config_loaded && skid_fill_next <= 3'(SKID_DEPTH - 1);
    end
  end

  // --------------------------------------------------------------------------
  // Room per stream and adapter
  // --------------------------------------------------------------------------

  logic [STREAMS-1:0][4:0]  entries_available;
  logic [ADAPTERS-1:0][5:0] blocks_available;
  logic [ADAPTERS-1:0][6:0] discard_backlog;
  logic [ADAPTERS-1:0]      room_load;

  logic [2:0] head_stream;
  logic       head_forward;
  logic       head_room;
  logic       take_header;

  assign head_stream  = {head.adapter, head.periodic};
  assign head_forward = head.header && head.good && adapter_accept[head.adapter];
  assign head_room    = entries_available[head_stream] != 5'd0
                     && (!head.dph || blocks_available[head.adapter] >= 6'(head.blocks));

  for (genvar adapter = 0; adapter < ADAPTERS; adapter++) begin : g_room
    logic [4:0] t1_available;
    logic [4:0] t2_available;
    logic [5:0] blocks;
    logic [6:0] backlog;
    logic [4:0] t1_next;
    logic [4:0] t2_next;
    logic [5:0] blocks_next;
    logic [6:0] backlog_next;
    logic [5:0] live;
    logic       block_taken;
    logic [5:0] block_freed;
    logic [4:0] t1_released;
    logic [4:0] t2_released;
    logic [5:0] blocks_released;
    logic       release_here;
    logic       t1_taken;
    logic       t2_taken;
    logic       t1_freed;
    logic       t2_freed;

    assign release_here = queue_release_valid && queue_release_stream[2:1] == 2'(adapter);
    assign t1_taken     = take_header && head_stream == 3'(2 * adapter);
    assign t2_taken     = take_header && head_stream == 3'(2 * adapter + 1);
    assign t1_freed     = release_here && !queue_release_stream[0];
    assign t2_freed     = release_here && queue_release_stream[0];
    // The pop decision arrives late, so both sums are formed ahead of it.
    assign block_taken     = take_header && head.dph && head.adapter == 2'(adapter);
    assign block_freed     = release_here ? 6'(queue_release_blocks) : 6'd0;
    assign t1_released     = t1_available + 5'(t1_freed);
    assign t2_released     = t2_available + 5'(t2_freed);
    assign blocks_released = blocks + block_freed;
    assign live         = 6'(T1_CREDITS) - 6'(t1_available) + 6'(T2_CREDITS) - 6'(t2_available);

    always_comb begin
      if (tx_clear[adapter]) begin
        t1_next     = 5'(T1_CREDITS);
        t2_next     = 5'(T2_CREDITS);
        blocks_next = 6'(DATA_CREDITS);
      end else begin
        t1_next     = t1_taken ? t1_released - 5'd1 : t1_released;
        t2_next     = t2_taken ? t2_released - 5'd1 : t2_released;
        blocks_next = block_taken ? blocks_released - 6'(head.blocks) : blocks_released;
      end
      backlog_next = backlog - 7'(backlog != 7'd0) + (tx_clear[adapter] ? 7'(live) : 7'd0);
    end

    always_ff @(posedge adapter_clock[adapter]) begin
      if (!reset_n) begin
        t1_available <= 5'(T1_CREDITS);
        t2_available <= 5'(T2_CREDITS);
        blocks       <= 6'(DATA_CREDITS);
        backlog      <= '0;
      end else begin
        t1_available <= t1_next;
        t2_available <= t2_next;
        blocks       <= blocks_next;
        backlog      <= backlog_next;
      end
    end

    assign room_load[adapter] = {t1_next, t2_next, blocks_next, backlog_next}
                            !== {t1_available, t2_available, blocks, backlog};

    assign entries_available[2 * adapter]     = t1_available;
    assign entries_available[2 * adapter + 1] = t2_available;
    assign blocks_available[adapter]          = blocks;
    assign discard_backlog[adapter]           = backlog;
  end

  // --------------------------------------------------------------------------
  // Packet sequence
  // --------------------------------------------------------------------------

  logic        payload_pending;
  logic        payload_open;
  logic        discard_header;
  logic        discard_open;
  logic [1:0]  dph_adapter;
  logic        dph_type;
  logic [3:0]  dph_shift;
  logic [6:0]  dph_last_index;
  logic [3:0]  dph_last_bytes;
  logic [6:0]  beat_index;
  logic [6:0]  beat_position;

  logic        clearing;
  logic        payload_active;
  logic        head_present;
  logic        output_free;
  logic        look_valid;
  item_t       look;
  logic        look_flush;
  logic        look_move;
  logic        take_data;
  logic        take_empty;
  logic        drop_beat;
  logic        data_discard;
  logic        new_discard;
  logic        length_match;

  assign clearing       = |tx_clear;
  assign payload_active = payload_pending || payload_open;
  assign head_present   = skid_count != 2'd0;
  assign output_free    = !hub_item_valid || hub_item_ready;
  assign look_flush     = look_valid && (look.header || look.last);

  // A header that meets an open or expected payload first closes it with an
  // empty item and takes the header in a later cycle.
  assign take_empty   = !clearing && head_present && head.header && payload_active
                     && (!look_valid || output_free);
  assign take_data    = !clearing && head_present && !head.header && payload_active
                     && (!look_valid || output_free);
  assign take_header  = !clearing && head_present && head.header && !payload_active
                     && head_forward && head_room
                     && output_free && (!look_valid || look_flush);
  assign drop_beat    = !clearing && head_present && !payload_active && !head_forward;
  assign data_discard = drop_beat && !head.header;
  assign new_discard  = data_discard && !discard_header && !discard_open;
  assign head_pop     = take_data || take_header || drop_beat;
  assign look_move    = !clearing && look_valid && output_free && (look_flush || take_data || take_empty);

  assign beat_position = payload_pending ? 7'd0 : beat_index;
  assign length_match  = beat_position == dph_last_index && head.bytes == dph_last_bytes;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      payload_pending <= 1'b0;
      payload_open    <= 1'b0;
      discard_header  <= 1'b1;
      discard_open    <= 1'b0;
      beat_index      <= '0;
    end else if (clearing) begin
      if (payload_active && tx_clear[dph_adapter]) begin
        payload_pending <= 1'b0;
        payload_open    <= 1'b0;
        discard_header  <= 1'b1;
      end
    end else begin
      if (head_pop && head.header) begin
        discard_header <= !head.good;
        discard_open   <= 1'b0;
      end
      if (take_header && head.dph) begin
        payload_pending <= 1'b1;
      end
      if (take_data) begin
        payload_pending <= 1'b0;
        payload_open    <= !head.last;
        beat_index      <= (beat_position == 7'd127) ? 7'd127 : beat_position + 7'd1;
      end
      if (take_empty) begin
        payload_pending <= 1'b0;
        payload_open    <= 1'b0;
      end
      if (data_discard && !discard_header) begin
        discard_open <= !head.last;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (take_header && head.dph) begin
      dph_adapter    <= head.adapter;
      dph_type       <= head.periodic;
      dph_shift      <= 4'd12 - head.length[3:0];
      dph_last_index <= 7'((head.length + 11'd3) >> 4);
      dph_last_bytes <= head.length[3:0] + 4'd4;
    end
  end

  // --------------------------------------------------------------------------
  // Lookahead register
  // --------------------------------------------------------------------------

  // A payload beat waits here until the next beat shows whether its last
  // bytes are CRC bytes.
  item_t head_item;
  item_t empty_item;

  always_comb begin
    head_item.data      = head.data;
    head_item.header    = head.header;
    head_item.adapter   = head.header ? head.adapter : dph_adapter;
    head_item.kind_type = head.header ? head.periodic : dph_type;
    head_item.dph       = head.dph;
    head_item.length    = head.length;
    head_item.blocks    = head.blocks;
    head_item.last      = head.last;
    head_item.bytes     = head.bytes;
    head_item.empty     = 1'b0;

    empty_item           = head_item;
    empty_item.header    = 1'b0;
    empty_item.adapter   = dph_adapter;
    empty_item.kind_type = dph_type;
    empty_item.last      = 1'b1;
    empty_item.empty     = 1'b1;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      look_valid <= 1'b0;
    end else if (clearing) begin
      look_valid <= look_valid && !tx_clear[look.adapter];
    end else begin
      look_valid <= take_data || take_empty || (take_header && look_valid) || (look_valid && !look_move);
    end
  end

  always_ff @(posedge clock) begin
    if (take_data || (take_header && look_valid)) begin
      look <= head_item;
    end else if (take_empty) begin
      look <= empty_item;
    end
  end

  // --------------------------------------------------------------------------
  // Item register
  // --------------------------------------------------------------------------

  logic [4:0] head_bytes;
  logic [4:0] look_bytes;
  logic [4:0] item_bytes;

  assign head_bytes = (head.bytes == 4'd0) ? 5'd16 : 5'(head.bytes);
  assign look_bytes = (look.bytes == 4'd0) ? 5'd16 : 5'(look.bytes);

  always_comb begin
    if (look.empty) begin
      item_bytes = 5'd0;
    end else if (look.last) begin
      item_bytes = (look_bytes >= 5'd4) ? look_bytes - 5'd4 : 5'd0;
    end else if (take_data && head.last && head_bytes < 5'd4) begin
      item_bytes = 5'd12 + head_bytes;
    end else begin
      item_bytes = 5'd16;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      hub_item_valid <= 1'b0;
    end else if (clearing) begin
      hub_item_valid <= hub_item_valid && !hub_item_ready && !tx_clear[hub_item_adapter];
    end else begin
      hub_item_valid <= look_move || (take_header && !look_valid) || (hub_item_valid && !hub_item_ready);
    end
  end

  always_ff @(posedge clock) begin
    if (look_move) begin
      hub_item_header  <= look.header;
      hub_item_adapter <= look.adapter;
      hub_item_type    <= look.kind_type;
      hub_item_data    <= look.data;
      hub_item_dph     <= look.dph;
      hub_item_length  <= look.length;
      hub_item_blocks  <= look.blocks;
      hub_item_bytes   <= item_bytes;
      hub_item_last    <= look.last;
    end else if (take_header && !look_valid) begin
      hub_item_header  <= 1'b1;
      hub_item_adapter <= head.adapter;
      hub_item_type    <= head.periodic;
      hub_item_data    <= head.data;
      hub_item_dph     <= head.dph;
      hub_item_length  <= head.length;
      hub_item_blocks  <= head.blocks;
      hub_item_bytes   <= 5'd0;
      hub_item_last    <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Payload CRC
  // --------------------------------------------------------------------------

  logic crc_busy;

  u3ta_ig_crc32 u_crc32 (
    .clock          (clock),
    .reset_n        (reset_n),
    .kill           (tx_clear),
    .beat_valid     (take_data || take_empty),
    .beat_first     (payload_pending),
    .beat_last      (take_empty || head.last),
    .beat_error     (take_empty || (head.last && !length_match)),
    .beat_shift     (dph_shift),
    .beat_adapter   (dph_adapter),
    .beat_data      (head.data),
    .result_valid   (hub_verdict_valid),
    .result_error   (hub_verdict_error),
    .result_adapter (hub_verdict_adapter),
    .busy           (crc_busy)
  );

  // --------------------------------------------------------------------------
  // Counter pulses
  // --------------------------------------------------------------------------

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ig_count_packets        <= '0;
      ig_count_header_errors  <= '0;
      ig_count_payload_errors <= '0;
      ig_count_discards       <= '0;
      ig_restart_discards     <= '0;
    end else begin
      for (int adapter = 0; adapter < ADAPTERS; adapter++) begin
        logic here;
        here = head.adapter == 2'(adapter);
        ig_count_packets[adapter]        <= take_header && here;
        ig_count_header_errors[adapter]  <= drop_beat && head.header && !head.good && here;
        ig_count_discards[adapter]       <= here && ((drop_beat && head.header && head.good) || new_discard);
        ig_count_payload_errors[adapter] <= hub_verdict_valid && hub_verdict_error
                                         && hub_verdict_adapter == 2'(adapter);
        ig_restart_discards[adapter]     <= discard_backlog[adapter] != 7'd0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Activity
  // --------------------------------------------------------------------------

  logic pipeline_busy;

  assign pipeline_busy = port_valid
                      || head_present
                      || look_valid
                      || hub_item_valid
                      || crc_busy;

  always_comb begin
    front_busy = pipeline_busy;
    for (int adapter = 0; adapter < ADAPTERS; adapter++) begin
      front_adapter_busy[adapter] = pipeline_busy
                                 || discard_backlog[adapter] != 7'd0
                                 || ig_count_packets[adapter]
                                 || ig_count_header_errors[adapter]
                                 || ig_count_payload_errors[adapter]
                                 || ig_count_discards[adapter]
                                 || ig_restart_discards[adapter];
      front_busy = front_busy || front_adapter_busy[adapter];
    end
  end

  // --------------------------------------------------------------------------
  // Adapter work
  // --------------------------------------------------------------------------

  // Any live skid entry can be the head of the next cycle, so the headers of
  // all of them count, with the one in the port register.
  logic [SKID_DEPTH-1:0] skid_live;

  always_comb begin
    for (int entry = 0; entry < SKID_DEPTH; entry++) begin
      logic [1:0] offset;
      offset = (2'(entry) >= skid_read) ? 2'(entry) - skid_read : 2'(entry + SKID_DEPTH) - skid_read;
      skid_live[entry] = offset < skid_count;
    end
  end

  always_comb begin
    for (int adapter = 0; adapter < ADAPTERS; adapter++) begin
      adapter_work[adapter] = (port_valid && port_header && port_adapter == 2'(adapter))
                           || (look_valid && look.header && look.adapter == 2'(adapter))
                           || (hub_item_valid && hub_item_adapter == 2'(adapter))
                           || discard_backlog[adapter] != 7'd0;
      for (int entry = 0; entry < SKID_DEPTH; entry++) begin
        if (skid_live[entry] && skid[entry].header && skid[entry].adapter == 2'(adapter)) begin
          adapter_work[adapter] = 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The adapter registers must not be due to change in a cycle whose edge
  // their gate holds back. The checks run on the free clock and wait for the
  // first reset, because the simulation may start from random values.
  bit reset_seen;

  always_ff @(posedge clock_free) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clock_free) begin
    if (reset_n && reset_seen) begin
      for (int adapter = 0; adapter < ADAPTERS; adapter++) begin
        assert (adapter_open[adapter] || !tx_clear[adapter]);
        assert (adapter_open[adapter] || discard_backlog[adapter] == 7'd0);
        assert (adapter_open[adapter] || !room_load[adapter]);
      end
    end
  end

endmodule
