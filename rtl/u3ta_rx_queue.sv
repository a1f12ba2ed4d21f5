// ----------------------------------------------------------------------------
// u3ta_rx_queue.sv
// Egress header and data queues with block allocation
// ----------------------------------------------------------------------------

module u3ta_rx_queue
  import u3ta_pkg::*;
#(
  parameter  int REORDER_ENTRIES = 64,
  localparam int ENTRY_BITS      = $clog2(REORDER_ENTRIES)
) (
  input  logic                         clock_free,
  input  logic                         clock,
  input  logic [ADAPTERS-1:0]          adapter_clock,
  input  logic [ADAPTERS-1:0]          adapter_open,
  input  logic                         reset_n,
  input  logic [ADAPTERS-1:0]          rx_clear,

  // Control group
  output logic [ADAPTERS-1:0]          eg_restart_discards,
  input  logic                         local_free_valid,
  input  logic [1:0]                   local_free_adapter,
  input  logic                         local_free_type,
  input  logic [4:0]                   local_free_blocks,
  output logic                         busy,
  output logic [ADAPTERS-1:0]          adapter_busy,
  output logic [ADAPTERS-1:0]          adapter_work,

  // Egress checks
  input  logic                         header_write_valid,
  input  logic [2:0]                   header_write_stream,
  input  logic                         header_write_dph,
  input  logic [10:0]                  header_write_length,
  input  logic [95:0]                  header_write_data,
  input  logic                         segment_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]                   segment_stream,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [8:0]                   segment_length,
  input  logic [STREAMS-1:0]           stream_waiting,
  output logic [STREAMS-1:0]           header_space,
  output logic [STREAMS-1:0]           header_spare,
  output logic [ADAPTERS-1:0][5:0]     block_available,

  // Reorder tracker
  output logic [6:0]                   header_write_index,
  output logic [ADAPTERS-1:0][6:0]     allocate_block,
  input  logic                         allocate_valid,
  input  logic [1:0]                   allocate_adapter,
  input  logic                         link_write_valid,
  input  logic [6:0]                   link_write_block,
  input  logic [6:0]                   link_write_next,
  input  logic                         queue_write_valid,
  input  logic                         queue_write_high,
  input  logic                         queue_write_final,
  input  logic                         queue_write_last,
  input  logic [1:0]                   queue_write_adapter,
  input  logic [ENTRY_BITS-1:0]        queue_write_entry,
  input  logic [7:0]                   queue_write_address,
  input  logic [127:0]                 queue_write_data,
  input  logic [6:0]                   queue_write_count,
  output logic                         commit_valid,
  output logic [ENTRY_BITS-1:0]        commit_entry,
  output logic [6:0]                   commit_count,
  output logic                         commit_last,
  input  logic                         record_write_valid,
  input  logic [6:0]                   record_write_index,
  input  logic [4:0]                   record_write_head,
  input  logic                         record_write_error,

  // Rebuilder
  output logic [STREAMS-1:0]           head_ready,
  output logic [STREAMS-1:0]           next_ready,
  output logic [STREAMS-1:0][7:0]      head_tag,
  input  logic [2:0]                   record_stream,
  output logic                         record_dph,
  output logic [10:0]                  record_length,
  output logic [6:0]                   record_head,
  output logic                         record_error,
  input  logic                         header_pop_valid,
  input  logic [2:0]                   header_pop_stream,
  output logic [95:0]                  header_read_data,
  output logic                         data_read_slot,
  input  logic                         data_read_valid,
  input  logic [7:0]                   data_read_address,
  output logic [255:0]                 data_read_data,
  input  logic [6:0]                   link_read_block,
  output logic [6:0]                   link_read_next,
  input  logic                         block_free_valid,
  input  logic [6:0]                   block_free_block,
  input  logic                         abort_valid,
  input  logic [1:0]                   abort_adapter
);

  localparam int FIFO_WORDS = 7;
  localparam int FIFO_BITS  = $clog2(FIFO_WORDS);

  // --------------------------------------------------------------------------
  // Header queue pointers
  // --------------------------------------------------------------------------

  logic [STREAMS-1:0][4:0] write_pointer;
  logic [STREAMS-1:0][4:0] read_pointer;
  logic [STREAMS-1:0][4:0] entry_count;
  logic [STREAMS-1:0][4:0] held_count;
  logic [STREAMS-1:0]      stream_write;
  logic [STREAMS-1:0]      stream_pop;
  logic [STREAMS-1:0]      stream_free;
  logic [STREAMS-1:0]      pointer_load;

  function automatic logic [4:0] stream_capacity(input int stream);
    return (stream % 2 == 1) ? 5'(T2_CREDITS) : 5'(T1_CREDITS);
  endfunction

  function automatic logic [6:0] entry_address(input logic [2:0] stream, input logic [4:0] pointer);
    return {stream[2:1], 5'(pointer + (stream[0] ? 5'(T1_CREDITS) : 5'd0))};
  endfunction

  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      stream_write[stream] = header_write_valid && header_write_stream == 3'(stream) && !rx_clear[stream / 2];
      stream_pop[stream]   = header_pop_valid && header_pop_stream == 3'(stream) && !rx_clear[stream / 2];
      stream_free[stream]  = local_free_valid && {local_free_adapter, local_free_type} == 3'(stream)
                             && !rx_clear[stream / 2];
      header_space[stream] = held_count[stream] < stream_capacity(stream);
      header_spare[stream] = held_count[stream] < stream_capacity(stream) - 5'd1;
      head_ready[stream]   = entry_count[stream] >= 5'd1
                             && !(entry_count[stream] == 5'd1 && stream_waiting[stream]);
      next_ready[stream]   = entry_count[stream] >= 5'd2
                             && !(entry_count[stream] == 5'd2 && stream_waiting[stream]);
    end
  end

  // An entry is waiting until the rebuilder pops it, and held until its
  // packet has left hub_out. Room for new headers counts the held entries.
  for (genvar stream = 0; stream < STREAMS; stream++) begin : stream_pointers
    localparam logic [4:0] LAST_POINTER = stream_capacity(stream) - 5'd1;

    logic [4:0] write_next;
    logic [4:0] read_next;
    logic [4:0] count_next;
    logic [4:0] held_next;
    logic [7:0] tag_next;
    logic [4:0] write_load;
    logic [4:0] read_load;
    logic [4:0] count_load;
    logic [4:0] held_load;
    logic [7:0] tag_load;

    always_comb begin
      write_load = write_next;
      read_load  = read_next;
      tag_load   = tag_next;
      if (rx_clear[stream / 2]) begin
        write_load = 5'd0;
        read_load  = 5'd0;
        count_load = 5'd0;
        held_load  = 5'd0;
        tag_load   = 8'd0;
      end else begin
        if (stream_write[stream]) begin
          write_load = (write_next == LAST_POINTER) ? 5'd0 : write_next + 5'd1;
        end
        if (stream_pop[stream]) begin
          read_load = (read_next == LAST_POINTER) ? 5'd0 : read_next + 5'd1;
          tag_load  = tag_next + 8'd1;
        end
        count_load = count_next + 5'(stream_write[stream]) - 5'(stream_pop[stream]);
        held_load  = held_next + 5'(stream_write[stream]) - 5'(stream_free[stream]);
      end
    end

    always_ff @(posedge adapter_clock[stream / 2]) begin
      if (!reset_n) begin
        write_next <= 5'd0;
        read_next  <= 5'd0;
        count_next <= 5'd0;
        held_next  <= 5'd0;
        tag_next   <= 8'd0;
      end else begin
        write_next <= write_load;
        read_next  <= read_load;
        count_next <= count_load;
        held_next  <= held_load;
        tag_next   <= tag_load;
      end
    end

    assign pointer_load[stream] = {write_load, read_load, count_load, held_load, tag_load}
                              !== {write_next, read_next, count_next, held_next, tag_next};

    assign write_pointer[stream] = write_next;
    assign read_pointer[stream]  = read_next;
    assign entry_count[stream]   = count_next;
    assign held_count[stream]    = held_next;
    assign head_tag[stream]      = tag_next;
  end

  // --------------------------------------------------------------------------
  // Header register files
  // --------------------------------------------------------------------------

  logic         header_write_enable;
  logic [6:0]   header_write_address;
  logic [127:0] header_write_word;
  logic         header_record_dph;
  logic [10:0]  header_record_length;
  logic         header_read_enable;
  logic [6:0]   header_read_address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] header_read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      header_write_enable <= 1'b0;
      header_read_enable  <= 1'b0;
    end else begin
      header_write_enable <= stream_write != '0;
      header_read_enable  <= stream_pop != '0;
    end
  end

  assign header_write_index = entry_address(header_write_stream, write_pointer[header_write_stream]);

  always_ff @(posedge clock) begin
    header_write_address <= header_write_index;
    header_write_word    <= {32'd0, header_write_data};
    header_record_dph    <= header_write_dph;
    header_record_length <= header_write_length;
    header_read_address  <= entry_address(header_pop_stream, read_pointer[header_pop_stream]);
  end

  u3ta_rf_128x64 u_header_low (
    .clock         (clock),
    .write_enable  (header_write_enable),
    .write_address (header_write_address),
    .write_data    (header_write_word[63:0]),
    .write_mask    ({64{1'b1}}),
    .read_enable   (header_read_enable),
    .read_address  (header_read_address),
    .read_data     (header_read_word[63:0])
  );

  u3ta_rf_128x64 u_header_high (
    .clock         (clock),
    .write_enable  (header_write_enable),
    .write_address (header_write_address),
    .write_data    (header_write_word[127:64]),
    .write_mask    ({64{1'b1}}),
    .read_enable   (header_read_enable),
    .read_address  (header_read_address),
    .read_data     (header_read_word[127:64])
  );

  assign header_read_data = header_read_word[95:0];

  // --------------------------------------------------------------------------
  // Launch records
  // --------------------------------------------------------------------------

  // Each header entry has a record of what the rebuilder needs to launch its
  // packet in one cycle. The DPH flag and the payload length are written
  // with the header register file, and the tracker writes the head block and
  // the error flag when it frees the entry of a payload written in full. The
  // rebuilder reads the record at the head of its candidate stream.
  logic [STREAMS-1:0]       stream_dph;
  logic [STREAMS-1:0][10:0] stream_length;
  logic [STREAMS-1:0][4:0]  stream_head;
  logic [STREAMS-1:0]       stream_error;
  logic [ADAPTERS-1:0]      record_load;

  for (genvar adapter = 0; adapter < ADAPTERS; adapter++) begin : adapter_records
    logic        header_here;
    logic        record_here;
    logic [31:0] dph;
    logic [31:0] error;
    logic [10:0] length [32];
    logic [4:0]  head   [32];

    assign header_here = header_write_enable && header_write_address[6:5] == 2'(adapter);
    assign record_here = record_write_valid && record_write_index[6:5] == 2'(adapter);

    logic [31:0] dph_next;

    always_comb begin
      dph_next = dph;
      if (rx_clear[adapter]) begin
        dph_next = '0;
      end else if (header_here) begin
        dph_next[header_write_address[4:0]] = header_record_dph;
      end
    end

    always_ff @(posedge adapter_clock[adapter]) begin
      if (!reset_n) begin
        dph <= '0;
      end else begin
        dph <= dph_next;
      end
    end

    // The lengths, heads and error flags change only by their writes, so the
    // writes stand for their next values.
    assign record_load[adapter] = dph_next !== dph || header_here || record_here;

    always_ff @(posedge adapter_clock[adapter]) begin
      if (header_here) begin
        length[header_write_address[4:0]] <= header_record_length;
      end
      if (record_here) begin
        head[record_write_index[4:0]]  <= record_write_head;
        error[record_write_index[4:0]] <= record_write_error;
      end
    end

    for (genvar type_bit = 0; type_bit < 2; type_bit++) begin : stream_records
      localparam int STREAM = 2 * adapter + type_bit;

      logic [4:0] offset;

      assign offset = 5'(entry_address(3'(STREAM), read_pointer[STREAM]));

      assign stream_dph[STREAM]    = dph[offset];
      assign stream_length[STREAM] = length[offset];
      assign stream_head[STREAM]   = head[offset];
      assign stream_error[STREAM]  = error[offset];
    end
  end

  // A record written in this cycle is passed on, because the tracker no
  // longer offers the entry it came from.
  logic [6:0] record_index;
  logic       record_bypass;

  assign record_index  = entry_address(record_stream, read_pointer[record_stream]);
  assign record_bypass = record_write_valid && record_write_index == record_index;

  assign record_dph    = stream_dph[record_stream];
  assign record_length = stream_length[record_stream];
  assign record_head   = {record_stream[2:1], record_bypass ? record_write_head : stream_head[record_stream]};
  assign record_error  = record_bypass ? record_write_error : stream_error[record_stream];

  // --------------------------------------------------------------------------
  // Block bitmaps and reservations
  // --------------------------------------------------------------------------

  logic [ADAPTERS-1:0][31:0] free_map;
  logic [ADAPTERS-1:0]       block_load;
  logic [2:0]                reserve_blocks;

  assign reserve_blocks = 3'((10'(segment_length) + 10'd63) >> 6);

  always_comb begin
    for (int adapter = 0; adapter < ADAPTERS; adapter++) begin
      allocate_block[adapter] = {2'(adapter), 5'd0};
      for (int index = 31; index >= 0; index--) begin
        if (free_map[adapter][index]) begin
          allocate_block[adapter] = {2'(adapter), 5'(index)};
        end
      end
    end
  end

  // The bitmap gets a block back as soon as the rebuilder has read its link,
  // but the count of available blocks, which the egress checks against
  // each segment, gets it back only when the packet has left hub_out. The
  // count therefore never exceeds the free bits of the bitmap.
  for (genvar adapter = 0; adapter < ADAPTERS; adapter++) begin : adapter_blocks
    logic        allocate_here;
    logic        free_here;
    logic        return_here;
    logic        reserve_here;
    logic [31:0] map;
    logic [5:0]  available;
    logic [31:0] map_next;
    logic [5:0]  available_next;

    assign allocate_here = allocate_valid && allocate_adapter == 2'(adapter);
    assign free_here     = block_free_valid && block_free_block[6:5] == 2'(adapter);
    assign return_here   = local_free_valid && local_free_adapter == 2'(adapter);
    assign reserve_here  = segment_valid && segment_stream[2:1] == 2'(adapter);

    always_comb begin
      map_next = map;
      if (rx_clear[adapter]) begin
        map_next       = '1;
        available_next = 6'(DATA_CREDITS);
      end else begin
        if (allocate_here) begin
          map_next[allocate_block[adapter][4:0]] = 1'b0;
        end
        if (free_here) begin
          map_next[block_free_block[4:0]] = 1'b1;
        end
        available_next = available + (return_here ? 6'(local_free_blocks) : 6'd0)
                                   - (reserve_here ? 6'(reserve_blocks) : 6'd0);
      end
    end

    always_ff @(posedge adapter_clock[adapter]) begin
      if (!reset_n) begin
        map       <= '1;
        available <= 6'(DATA_CREDITS);
      end else begin
        map       <= map_next;
        available <= available_next;
      end
    end

    assign free_map[adapter]        = map;
    assign block_available[adapter] = available;
    assign block_load[adapter]      = {map_next, available_next} !== {map, available};
  end

  // --------------------------------------------------------------------------
  // Next-block links
  // --------------------------------------------------------------------------

  logic [6:0] link_table [BLOCKS];

  always_ff @(posedge clock) begin
    if (link_write_valid) begin
      link_table[link_write_block] <= link_write_next;
    end
  end

  assign link_read_next = link_table[link_read_block];

  // --------------------------------------------------------------------------
  // Write FIFO
  // --------------------------------------------------------------------------

  // A word is built in the tail entry from its two beats and counts once it
  // is closed. Runs of one-beat segments need one macro write per beat while
  // the macros take one every other cycle. The excess is at most half a word
  // per stream plus one for the slot phase, so six closed words and the one
  // being built are kept.
  logic [7:0]            fifo_address [FIFO_WORDS];
  logic [127:0]          fifo_low     [FIFO_WORDS];
  logic [127:0]          fifo_high    [FIFO_WORDS];
  logic [FIFO_WORDS-1:0] fifo_low_enable;
  logic [FIFO_WORDS-1:0] fifo_high_enable;
  logic [1:0]            fifo_adapter [FIFO_WORDS];
  logic [ENTRY_BITS-1:0] fifo_entry   [FIFO_WORDS];
  logic [6:0]            fifo_count_after [FIFO_WORDS];
  logic [FIFO_WORDS-1:0] fifo_last;

  logic [FIFO_BITS-1:0]  fifo_head;
  logic [FIFO_BITS-1:0]  fifo_tail;
  logic [FIFO_BITS:0]    fifo_count;
  logic                  fifo_open;
  logic                  write_phase;

  logic                  beat_in;
  logic                  beat_low;
  logic                  beat_close;
  logic                  write_slot;
  logic                  bypass;
  logic                  pop;
  logic                  write_low_enable;
  logic                  write_high_enable;
  logic [7:0]            write_address;
  logic [127:0]          write_low;
  logic [127:0]          write_high;
  logic [ENTRY_BITS-1:0] write_entry;
  logic [6:0]            write_count;
  logic                  write_last;

  function automatic logic [FIFO_BITS-1:0] fifo_step(input logic [FIFO_BITS-1:0] pointer);
    return (pointer == FIFO_BITS'(FIFO_WORDS - 1)) ? '0 : pointer + 1'b1;
  endfunction

  assign beat_in    = queue_write_valid && !rx_clear[queue_write_adapter];
  assign beat_low   = beat_in && !queue_write_high;
  assign beat_close = beat_in && (queue_write_high || queue_write_final);
  assign write_slot = write_phase;
  assign bypass     = write_slot && fifo_count == '0 && beat_close;
  assign pop        = write_slot && fifo_count != '0;

  // Reads of the words are written as a select, so a pointer value past
  // the last word reads word 0 rather than an undefined value.
  logic [7:0]            head_address;
  logic [127:0]          head_low;
  logic [127:0]          head_high;
  logic                  head_low_enable;
  logic                  head_high_enable;
  logic [ENTRY_BITS-1:0] head_entry;
  logic [6:0]            head_count;
  logic                  head_last;
  logic [1:0]            tail_adapter;

  always_comb begin
    head_address     = fifo_address[0];
    head_low         = fifo_low[0];
    head_high        = fifo_high[0];
    head_low_enable  = fifo_low_enable[0];
    head_high_enable = fifo_high_enable[0];
    head_entry       = fifo_entry[0];
    head_count       = fifo_count_after[0];
    head_last        = fifo_last[0];
    tail_adapter     = fifo_adapter[0];
    for (int word = 1; word < FIFO_WORDS; word++) begin
      if (fifo_head == FIFO_BITS'(word)) begin
        head_address     = fifo_address[word];
        head_low         = fifo_low[word];
        head_high        = fifo_high[word];
        head_low_enable  = fifo_low_enable[word];
        head_high_enable = fifo_high_enable[word];
        head_entry       = fifo_entry[word];
        head_count       = fifo_count_after[word];
        head_last        = fifo_last[word];
      end
      if (fifo_tail == FIFO_BITS'(word)) begin
        tail_adapter = fifo_adapter[word];
      end
    end
  end

  // The FIFO is empty on a bypass, so the head word is the one being built.
  always_comb begin
    if (bypass) begin
      write_low_enable  = !queue_write_high || head_low_enable;
      write_high_enable = queue_write_high;
      write_address     = queue_write_address;
      write_low         = queue_write_high ? head_low : queue_write_data;
      write_high        = queue_write_data;
      write_entry       = queue_write_entry;
      write_count       = queue_write_count;
      write_last        = queue_write_last;
    end else begin
      write_low_enable  = pop && head_low_enable;
      write_high_enable = pop && head_high_enable;
      write_address     = head_address;
      write_low         = head_low;
      write_high        = head_high;
      write_entry       = head_entry;
      write_count       = head_count;
      write_last        = head_last;
    end
  end

  assign commit_valid = write_low_enable || write_high_enable;
  assign commit_entry = write_entry;
  assign commit_count = write_count;
  assign commit_last  = write_last;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      fifo_head        <= '0;
      fifo_tail        <= '0;
      fifo_count       <= '0;
      fifo_open        <= 1'b0;
      fifo_low_enable  <= '0;
      fifo_high_enable <= '0;
      write_phase      <= 1'b0;
    end else begin
      write_phase <= !write_phase;

      if (beat_low) begin
        fifo_low_enable[fifo_tail]  <= 1'b1;
        fifo_high_enable[fifo_tail] <= 1'b0;
      end
      if (beat_in && queue_write_high) begin
        fifo_high_enable[fifo_tail] <= 1'b1;
      end

      // A clear drops the words of its adapter but leaves their slots.
      for (int word = 0; word < FIFO_WORDS; word++) begin
        if (rx_clear[fifo_adapter[word]] && !(beat_in && FIFO_BITS'(word) == fifo_tail)) begin
          fifo_low_enable[word]  <= 1'b0;
          fifo_high_enable[word] <= 1'b0;
        end
      end

      if (beat_close) begin
        fifo_tail <= fifo_step(fifo_tail);
        fifo_open <= 1'b0;
      end else if (beat_low) begin
        fifo_open <= 1'b1;
      end else if (fifo_open && rx_clear[tail_adapter]) begin
        fifo_open <= 1'b0;
      end

      if (bypass || pop) begin
        fifo_head <= fifo_step(fifo_head);
      end
      fifo_count <= fifo_count + (FIFO_BITS+1)'(beat_close && !bypass) - (FIFO_BITS+1)'(pop);
    end
  end

  always_ff @(posedge clock) begin
    if (beat_low) begin
      fifo_low[fifo_tail]     <= queue_write_data;
      fifo_address[fifo_tail] <= queue_write_address;
      fifo_adapter[fifo_tail] <= queue_write_adapter;
      fifo_entry[fifo_tail]   <= queue_write_entry;
    end
    if (beat_in && queue_write_high) begin
      fifo_high[fifo_tail] <= queue_write_data;
    end
    if (beat_in) begin
      fifo_count_after[fifo_tail] <= queue_write_count;
      fifo_last[fifo_tail]        <= queue_write_last;
    end
  end

  // --------------------------------------------------------------------------
  // Data macros
  // --------------------------------------------------------------------------

  // Writes take the even cycles and reads the odd ones, so one port carries
  // both directions. Every macro input comes straight from a register.
  logic         ram_enable_low;
  logic         ram_enable_high;
  logic         ram_write;
  logic [7:0]   ram_address;
  logic [127:0] ram_data_low;
  logic [127:0] ram_data_high;

  assign data_read_slot = !write_phase;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ram_enable_low  <= 1'b0;
      ram_enable_high <= 1'b0;
      ram_write       <= 1'b0;
    end else if (write_slot) begin
      ram_enable_low  <= write_low_enable;
      ram_enable_high <= write_high_enable;
      ram_write       <= 1'b1;
    end else begin
      ram_enable_low  <= data_read_valid;
      ram_enable_high <= data_read_valid;
      ram_write       <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    ram_address   <= write_slot ? write_address : data_read_address;
    ram_data_low  <= write_low;
    ram_data_high <= write_high;
  end

  u3ta_sram_256x128 u_data_low (
    .clock        (clock),
    .chip_enable  (ram_enable_low),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (ram_data_low),
    .read_data    (data_read_data[127:0])
  );

  u3ta_sram_256x128 u_data_high (
    .clock        (clock),
    .chip_enable  (ram_enable_high),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (ram_data_high),
    .read_data    (data_read_data[255:128])
  );

  // --------------------------------------------------------------------------
  // Restart discards
  // --------------------------------------------------------------------------

  logic [ADAPTERS-1:0][5:0] discards_pending;
  logic [ADAPTERS-1:0]      discards_load;

  for (genvar adapter = 0; adapter < ADAPTERS; adapter++) begin : adapter_discards
    logic [5:0] discards_new;
    logic [5:0] pending;
    logic       pulse;
    logic [5:0] pending_next;
    logic       pulse_next;

    always_comb begin
      discards_new = 6'(abort_valid && abort_adapter == 2'(adapter));
      if (rx_clear[adapter]) begin
        discards_new = discards_new
                       + 6'(entry_count[2 * adapter]) + 6'(entry_count[2 * adapter + 1])
                       + 6'(header_write_valid && header_write_stream[2:1] == 2'(adapter));
      end
    end

    assign pulse_next   = pending != 6'd0;
    assign pending_next = pending + discards_new - 6'(pending != 6'd0);

    always_ff @(posedge adapter_clock[adapter]) begin
      if (!reset_n) begin
        pending <= 6'd0;
        pulse   <= 1'b0;
      end else begin
        pulse   <= pulse_next;
        pending <= pending_next;
      end
    end

    assign discards_pending[adapter]    = pending;
    assign eg_restart_discards[adapter] = pulse;
    assign discards_load[adapter]       = {pending_next, pulse_next} !== {pending, pulse};
  end

  // --------------------------------------------------------------------------
  // Clock requests
  // --------------------------------------------------------------------------

  always_comb begin
    for (int adapter = 0; adapter < ADAPTERS; adapter++) begin
      adapter_busy[adapter] = held_count[2 * adapter] != 5'd0 || held_count[2 * adapter + 1] != 5'd0
                              || free_map[adapter] != '1
                              || block_available[adapter] != 6'(DATA_CREDITS)
                              || discards_pending[adapter] != 6'd0
                              || eg_restart_discards[adapter];
    end
  end

  assign busy = adapter_busy != '0 || fifo_count != '0 || fifo_open
                || ram_enable_low || ram_enable_high || header_write_enable || header_read_enable;

  // --------------------------------------------------------------------------
  // Adapter work
  // --------------------------------------------------------------------------

  // A waiting header entry can be picked by the rebuilder and popped in the
  // next cycle. Restart discards count down by themselves.
  always_comb begin
    for (int adapter = 0; adapter < ADAPTERS; adapter++) begin
      adapter_work[adapter] = entry_count[2 * adapter] != 5'd0 || entry_count[2 * adapter + 1] != 5'd0
                              || discards_pending[adapter] != 6'd0
                              || eg_restart_discards[adapter];
    end
  end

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

  // Header entries that hold a packet not yet launched, and which of them
  // hold a DPH
  logic [HEADER_ENTRIES-1:0] held_waiting;
  logic [HEADER_ENTRIES-1:0] held_dph;
  logic [6:0]                pop_index;

  assign pop_index = entry_address(header_pop_stream, read_pointer[header_pop_stream]);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      held_waiting <= '0;
      held_dph     <= '0;
    end else begin
      for (int adapter = 0; adapter < ADAPTERS; adapter++) begin
        if (rx_clear[adapter]) begin
          held_waiting[32 * adapter +: 32] <= '0;
        end
      end
      if (stream_write != '0) begin
        held_waiting[header_write_index] <= 1'b1;
        held_dph[header_write_index]     <= header_write_dph;
      end
      if (stream_pop != '0) begin
        held_waiting[pop_index] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset_n && reset_seen) begin
      assert (!(beat_close && !bypass && fifo_count == (FIFO_BITS+1)'(FIFO_WORDS)));
      assert (!(beat_in && queue_write_high && !fifo_open));
      assert (!(beat_low && fifo_open));
      assert (!(allocate_valid && !rx_clear[allocate_adapter] && free_map[allocate_adapter] == '0));

      // Launch records are written and read only for waiting packets
      assert (!(stream_write != '0 && held_waiting[header_write_index]));
      assert (!(stream_pop != '0 && !held_waiting[pop_index]));
      assert (!(record_write_valid && !(held_waiting[record_write_index] && held_dph[record_write_index])));
    end
  end

  // The adapter registers must not be due to change in a cycle whose edge
  // their gate holds back.
  always_ff @(posedge clock_free) begin
    if (reset_n && reset_seen) begin
      for (int adapter = 0; adapter < ADAPTERS; adapter++) begin
        assert (adapter_open[adapter] || !rx_clear[adapter]);
        assert (adapter_open[adapter] || discards_pending[adapter] == 6'd0);
        assert (adapter_open[adapter] || !(pointer_load[2 * adapter] || pointer_load[2 * adapter + 1]));
        assert (adapter_open[adapter] || !record_load[adapter]);
        assert (adapter_open[adapter] || !block_load[adapter]);
        assert (adapter_open[adapter] || !discards_load[adapter]);
      end
    end
  end

endmodule
