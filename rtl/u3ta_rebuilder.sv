// ----------------------------------------------------------------------------
// u3ta_rebuilder.sv
// Hub-side packet rebuild and CRC regeneration
// ----------------------------------------------------------------------------

module u3ta_rebuilder
  import u3ta_pkg::*;
#(
  parameter  int REORDER_ENTRIES = 64,
  localparam int ENTRY_BITS      = $clog2(REORDER_ENTRIES)
) (
  input  logic                        clock,
  input  logic                        reset_n,
  input  logic [ADAPTERS-1:0]         rx_clear,

  // Hub port
  output logic                        hub_out_valid,
  input  logic                        hub_out_ready,
  output logic [127:0]                hub_out_data,
  output logic [1:0]                  hub_out_adapter,
  output logic                        hub_out_last,
  output logic [3:0]                  hub_out_bytes,
  output logic                        hub_out_header,
  output logic                        hub_out_periodic,

  // Control group
  output logic                        local_free_valid,
  output logic [1:0]                  local_free_adapter,
  output logic                        local_free_type,
  output logic [4:0]                  local_free_blocks,
  output logic [ADAPTERS-1:0]         eg_count_packets,
  output logic                        busy,
  output logic [ADAPTERS-1:0]         adapter_busy,
  output logic [ADAPTERS-1:0]         adapter_work,

  // Receive queue
  input  logic [STREAMS-1:0]          head_ready,
  input  logic [STREAMS-1:0]          next_ready,
  input  logic [STREAMS-1:0][7:0]     head_tag,
  input  logic                        record_dph,
  input  logic [10:0]                 record_length,
  input  logic [6:0]                  record_head,
  input  logic                        record_error,
  output logic                        header_pop_valid,
  output logic [2:0]                  header_pop_stream,
  input  logic [95:0]                 header_read_data,
  input  logic                        data_read_slot,
  output logic                        data_read_valid,
  output logic [7:0]                  data_read_address,
  input  logic [255:0]                data_read_data,
  output logic [6:0]                  link_read_block,
  input  logic [6:0]                  link_read_next,
  output logic                        block_free_valid,
  output logic [6:0]                  block_free_block,
  output logic                        abort_valid,
  output logic [1:0]                  abort_adapter,

  // Reorder tracker
  output logic [1:0]                  lookup_adapter,
  output logic                        lookup_type,
  output logic [7:0]                  lookup_tag,
  output logic                        lookup_take,
  input  logic                        lookup_hit,
  input  logic [ENTRY_BITS-1:0]       lookup_entry,
  output logic                        progress_valid,
  output logic [ENTRY_BITS-1:0]       progress_entry,
  input  logic [6:0]                  progress_head_block,
  input  logic [6:0]                  progress_beats,
  input  logic                        progress_written,
  input  logic                        progress_error,
  output logic                        tracker_free_valid,
  output logic [ENTRY_BITS-1:0]       tracker_free_entry
);

  // Slots from launch to the port: two cycles to the macro output, the
  // aligner register, the CRC register and the port register.
  localparam int OUTPUT_SLOTS = 8;
  localparam int STORE_DEPTH  = OUTPUT_SLOTS - 1;

  localparam logic [1:0] SLOT_HEADER = 2'd0;
  localparam logic [1:0] SLOT_DATA   = 2'd1;
  localparam logic [1:0] SLOT_TAIL   = 2'd2;

  localparam logic [1:0] TAIL_FROM_DATA = 2'd0;
  localparam logic [1:0] TAIL_EMPTY     = 2'd1;
  localparam logic [1:0] TAIL_RUNNING   = 2'd2;

  typedef struct packed {
    logic        valid;
    logic [1:0]  kind;
    logic        dph;
    logic        two_beats;
    logic [2:0]  stream;
    logic        first;
    logic        final_low;
    logic        final_high;
    logic [4:0]  last_bytes;
    logic        error;
    logic [1:0]  tail_source;
    logic [15:0] keep_lanes;
    logic        releases;
  } slot_t;

  typedef struct packed {
    logic        valid;
    logic [1:0]  kind;
    logic [2:0]  stream;
    logic        first;
    logic        final_beat;
    logic [4:0]  last_bytes;
    logic        error;
    logic [1:0]  tail_source;
    logic        releases;
  } beat_t;

  typedef struct packed {
    logic [127:0] data;
    logic [1:0]   adapter;
    logic         last;
    logic [3:0]   bytes;
    logic         header;
    logic         periodic;
    logic         releases;
  } out_t;

  // --------------------------------------------------------------------------
  // Candidate packet
  // --------------------------------------------------------------------------

  logic                    candidate_valid;
  logic [2:0]              candidate_stream;
  logic [7:0]              candidate_tag;
  logic [2:0]              round_robin;

  logic                    launch_header;
  logic [STREAMS-1:0]      select_request;
  logic                    select_enable;
  logic                    pick_valid;
  logic [2:0]              pick;

  assign lookup_adapter = candidate_stream[2:1];
  assign lookup_type    = candidate_stream[0];
  assign lookup_tag     = candidate_tag;

  // The stream being popped this cycle offers its second entry instead.
  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (launch_header && candidate_stream == 3'(stream)) begin
        select_request[stream] = next_ready[stream];
      end else begin
        select_request[stream] = head_ready[stream];
      end
      if (rx_clear[stream / 2]) begin
        select_request[stream] = 1'b0;
      end
    end
  end

  assign select_enable = !candidate_valid || launch_header;

  always_comb begin
    logic [2:0] stream;
    pick_valid = 1'b0;
    pick       = 3'd0;
    for (int offset = 1; offset <= STREAMS; offset++) begin
      stream = round_robin + 3'(offset);
      if (!pick_valid && select_request[stream]) begin
        pick_valid = 1'b1;
        pick       = stream;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      candidate_valid  <= 1'b0;
      candidate_stream <= 3'd0;
      candidate_tag    <= 8'd0;
      round_robin      <= 3'd7;
    end else if (select_enable) begin
      candidate_valid <= pick_valid;
      if (pick_valid) begin
        candidate_stream <= pick;
        candidate_tag    <= head_tag[pick] + 8'(launch_header && candidate_stream == pick);
        round_robin      <= pick;
      end
    end else if (rx_clear[candidate_stream[2:1]]) begin
      candidate_valid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Current packet
  // --------------------------------------------------------------------------

  logic                    packet_open;
  logic [2:0]              packet_stream;
  logic                    packet_tracked;
  logic [ENTRY_BITS-1:0]   packet_entry;
  logic [6:0]              packet_head;
  logic                    packet_error;
  logic [6:0]              packet_beats;
  logic [4:0]              packet_last_bytes;
  logic [4:0]              packet_blocks;
  logic                    packet_tail;
  logic [6:0]              packet_beat;
  logic [6:0]              packet_block;
  logic                    packet_started;
  logic                    packet_cleared;
  logic                    final_launched;
  logic                    launch_hold;

  logic [6:0]              record_beats;
  logic [4:0]              record_last_bytes;
  logic [4:0]              record_blocks;

  assign record_beats      = 7'((12'(record_length) + 12'd15) >> 4);
  assign record_blocks     = 5'((12'(record_length) + 12'd63) >> 6);
  assign record_last_bytes = (record_length[3:0] == 4'd0) ? 5'd16 : {1'b0, record_length[3:0]};

  assign link_read_block = packet_block;

  // --------------------------------------------------------------------------
  // Launch
  // --------------------------------------------------------------------------

  logic [3:0]              outstanding;
  logic                    credit_one;
  logic                    credit_two;
  logic                    clear_current;
  logic [6:0]              written_beats;
  logic                    written_all;
  logic [6:0]              written_head;
  logic                    written_error;
  logic [6:0]              beats_left;
  logic                    word_two;
  logic                    word_final;
  logic [6:0]              word_end;
  logic                    word_ready;
  logic [6:0]              word_block;
  logic                    launch_word;
  logic                    launch_tail;
  logic                    launch_abort;
  logic                    release_entry;
  logic                    packet_close;
  logic                    normal_close;
  logic                    header_only;
  logic                    release_push;
  logic [15:0]             keep_lanes;
  slot_t                   slot_launch;

  assign credit_one = outstanding <= 4'(OUTPUT_SLOTS - 1);
  assign credit_two = outstanding <= 4'(OUTPUT_SLOTS - 2);

  assign clear_current = packet_cleared || rx_clear[packet_stream[2:1]];

  // A packet still being written at launch is followed through its tracker
  // entry up to its final word. A packet written in full before its launch
  // takes everything from its launch record, because its entry may be gone.
  assign progress_valid = packet_open && packet_tracked && !final_launched && !clear_current;
  assign progress_entry = packet_entry;

  assign written_beats = progress_valid ? progress_beats : packet_beats;
  assign written_all   = progress_valid ? progress_written : 1'b1;
  assign written_head  = progress_valid ? progress_head_block : packet_head;
  assign written_error = progress_valid ? progress_error : packet_error;

  assign beats_left = packet_beats - packet_beat;
  assign word_two   = beats_left >= 7'd2;
  assign word_end   = packet_beat + (word_two ? 7'd2 : 7'd1);
  assign word_final = word_end == packet_beats;
  assign word_ready = written_beats >= word_end && (!word_final || written_all);

  // A new block starts every fourth beat and comes from the link table.
  always_comb begin
    if (packet_beat == 7'd0) begin
      word_block = written_head;
    end else if (packet_beat[1:0] == 2'd0) begin
      word_block = link_read_next;
    end else begin
      word_block = packet_block;
    end
  end

  assign launch_abort = packet_open && !launch_hold && clear_current && !final_launched && credit_one;

  assign launch_tail = packet_open && !launch_hold && credit_one
                      && (final_launched || (packet_beats == 7'd0 && written_all && !clear_current));

  assign launch_word = packet_open && !launch_hold && !clear_current && !final_launched
                      && packet_beats != 7'd0 && data_read_slot && word_ready
                      && (word_two ? credit_two : credit_one);

  assign launch_header = !packet_open && !launch_hold && candidate_valid && credit_one
                        && !rx_clear[candidate_stream[2:1]];

  assign header_only  = launch_header && !record_dph;
  assign packet_close = launch_abort || launch_tail || (launch_word && word_final && !packet_tail);
  assign normal_close = packet_close && !launch_abort && !clear_current;
  assign release_push = normal_close || header_only;

  // The entry of a tracked packet is released as soon as its final word, or
  // the tail of an empty payload, is launched.
  assign release_entry = packet_tracked && ((launch_word && word_final) || (launch_tail && !final_launched));

  assign lookup_take       = launch_header;
  assign header_pop_valid  = launch_header;
  assign header_pop_stream = candidate_stream;

  assign data_read_valid   = launch_word;
  assign data_read_address = {word_block, packet_beat[1]};

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      keep_lanes[lane] = 5'(lane) < packet_last_bytes;
    end
  end

  always_comb begin
    slot_launch             = '0;
    slot_launch.stream      = packet_stream;
    slot_launch.last_bytes  = packet_last_bytes;
    slot_launch.keep_lanes  = keep_lanes;
    slot_launch.error       = written_error;
    slot_launch.tail_source = TAIL_FROM_DATA;
    slot_launch.releases    = release_push;
    if (launch_header) begin
      slot_launch.valid  = 1'b1;
      slot_launch.kind   = SLOT_HEADER;
      slot_launch.dph    = !header_only;
      slot_launch.stream = candidate_stream;
    end else if (launch_word) begin
      slot_launch.valid      = 1'b1;
      slot_launch.kind       = SLOT_DATA;
      slot_launch.two_beats  = word_two;
      slot_launch.first      = packet_beat == 7'd0;
      slot_launch.final_low  = word_final && !word_two;
      slot_launch.final_high = word_final && word_two;
    end else if (launch_abort) begin
      slot_launch.valid       = 1'b1;
      slot_launch.kind        = SLOT_TAIL;
      slot_launch.last_bytes  = 5'd16;
      slot_launch.error       = 1'b1;
      slot_launch.tail_source = packet_started ? TAIL_RUNNING : TAIL_EMPTY;
    end else if (launch_tail) begin
      slot_launch.valid = 1'b1;
      slot_launch.kind  = SLOT_TAIL;
      if (!final_launched) begin
        slot_launch.tail_source = TAIL_EMPTY;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      packet_open       <= 1'b0;
      packet_stream     <= 3'd0;
      packet_tracked    <= 1'b0;
      packet_entry      <= '0;
      packet_head       <= 7'd0;
      packet_error      <= 1'b0;
      packet_beats      <= 7'd0;
      packet_last_bytes <= 5'd16;
      packet_blocks     <= 5'd0;
      packet_tail       <= 1'b0;
      packet_beat       <= 7'd0;
      packet_block      <= 7'd0;
      packet_started    <= 1'b0;
      packet_cleared    <= 1'b0;
      final_launched    <= 1'b0;
      launch_hold       <= 1'b0;
    end else begin
      launch_hold <= launch_word && word_two;

      if (launch_header && record_dph) begin
        packet_open       <= 1'b1;
        packet_stream     <= candidate_stream;
        packet_tracked    <= lookup_hit;
        packet_entry      <= lookup_entry;
        packet_head       <= record_head;
        packet_error      <= record_error;
        packet_beats      <= record_beats;
        packet_last_bytes <= record_last_bytes;
        packet_blocks     <= record_blocks;
        packet_tail       <= record_beats == 7'd0 || record_last_bytes >= 5'd13;
        packet_beat       <= 7'd0;
        packet_started    <= 1'b0;
        packet_cleared    <= 1'b0;
        final_launched    <= 1'b0;
      end else if (packet_close) begin
        packet_open <= 1'b0;
      end else if (packet_open && rx_clear[packet_stream[2:1]]) begin
        packet_cleared <= 1'b1;
      end

      if (launch_word) begin
        packet_beat    <= word_end;
        packet_block   <= word_block;
        packet_started <= 1'b1;
        final_launched <= word_final;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Block frees and aborts
  // --------------------------------------------------------------------------

  // A block is freed only after its link has been read, because a freed
  // block can be taken and linked again at once. The previous block goes
  // when a word starts the next one, and the last block one cycle after
  // the final word, when it is the current block. These frees only return
  // the block to the bitmap. Its credit is returned with the packet.
  logic final_free;
  logic boundary_free;

  assign boundary_free = launch_word && packet_beat != 7'd0 && packet_beat[1:0] == 2'd0;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      final_free       <= 1'b0;
      block_free_valid <= 1'b0;
      block_free_block <= 7'd0;
      abort_valid      <= 1'b0;
      abort_adapter    <= 2'd0;
    end else begin
      final_free       <= launch_word && word_final;
      block_free_valid <= boundary_free || (final_free && !rx_clear[packet_stream[2:1]]);
      block_free_block <= packet_block;

      abort_valid   <= launch_abort;
      abort_adapter <= packet_stream[2:1];
    end
  end

  // --------------------------------------------------------------------------
  // Launch pipeline
  // --------------------------------------------------------------------------

  // The macros answer two cycles after launch, so the slot waits in two
  // registers and meets its data at the aligner.
  slot_t slot_wait;
  slot_t slot_arrive;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      slot_wait   <= '0;
      slot_arrive <= '0;
    end else begin
      slot_wait   <= slot_launch;
      slot_arrive <= slot_wait;
    end
  end

  // --------------------------------------------------------------------------
  // Byte aligner
  // --------------------------------------------------------------------------

  logic [127:0] aligner_data;
  beat_t        aligner_beat;
  logic [127:0] keep_arrive;
  logic [127:0] keep_high;

  logic         high_valid;
  beat_t        high_beat;
  logic [127:0] high_data;
  logic [15:0]  high_keep_lanes;

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      keep_arrive[8*lane +: 8] = {8{!slot_arrive.final_low || slot_arrive.keep_lanes[lane]}};
      keep_high[8*lane +: 8]   = {8{!high_beat.final_beat || high_keep_lanes[lane]}};
    end
  end

  // Read data goes through one select and a lane mask before its register.
  always_comb begin
    aligner_beat = '0;
    aligner_data = '0;
    if (slot_arrive.valid) begin
      aligner_beat.valid       = 1'b1;
      aligner_beat.kind        = slot_arrive.kind;
      aligner_beat.stream      = slot_arrive.stream;
      aligner_beat.first       = slot_arrive.first;
      aligner_beat.final_beat  = slot_arrive.final_low;
      aligner_beat.last_bytes  = slot_arrive.last_bytes;
      aligner_beat.error       = slot_arrive.error;
      aligner_beat.tail_source = slot_arrive.tail_source;
      aligner_beat.releases    = slot_arrive.releases && !slot_arrive.two_beats;
      case (slot_arrive.kind)
        SLOT_HEADER: aligner_data = {32'd0, header_read_data};
        SLOT_DATA:   aligner_data = data_read_data[127:0] & keep_arrive;
        default:     aligner_data = '0;
      endcase
    end else if (high_valid) begin
      aligner_beat = high_beat;
      aligner_data = high_data & keep_high;
    end
  end

  beat_t        align_beat;
  logic [127:0] align_data;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      align_beat <= '0;
      high_valid <= 1'b0;
      high_beat  <= '0;
    end else begin
      align_beat <= aligner_beat;
      high_valid <= slot_arrive.valid && slot_arrive.kind == SLOT_DATA && slot_arrive.two_beats;
      high_beat.valid       <= 1'b1;
      high_beat.kind        <= SLOT_DATA;
      high_beat.stream      <= slot_arrive.stream;
      high_beat.first       <= 1'b0;
      high_beat.final_beat  <= slot_arrive.final_high;
      high_beat.last_bytes  <= slot_arrive.last_bytes;
      high_beat.error       <= slot_arrive.error;
      high_beat.tail_source <= slot_arrive.tail_source;
      high_beat.releases    <= slot_arrive.releases;
    end
  end

  always_ff @(posedge clock) begin
    align_data      <= aligner_data;
    high_data       <= data_read_data[255:128];
    high_keep_lanes <= slot_arrive.keep_lanes;
  end

  // --------------------------------------------------------------------------
  // CRC stage
  // --------------------------------------------------------------------------

  logic [31:0]  crc_state;
  logic [31:0]  crc_seed;
  logic [31:0]  crc_next;
  logic [31:0]  crc_partial;
  logic [15:0]  header_crc;
  logic [3:0]   zero_bytes;

  // Lanes past the payload were zeroed, so the beat CRC covers trailing
  // zeros. They are taken back out in two steps, four bytes at a time here
  // and single bytes after the register.
  assign zero_bytes = 4'(5'd16 - align_beat.last_bytes);
  assign crc_seed   = align_beat.first ? 32'hFFFF_FFFF : crc_state;

  u3ta_eg_crc32 u_crc32 (
    .state      (crc_seed),
    .data       (align_data),
    .next_state (crc_next)
  );

  u3ta_eg_crc32_unzero #(
    .STEP_BYTES (4)
  ) u_unzero_words (
    .state  (crc_next),
    .steps  (zero_bytes[3:2]),
    .undone (crc_partial)
  );

  u3ta_crc16 u_crc16 (
    .header (align_data[95:0]),
    .crc    (header_crc)
  );

  /* verilator lint_off UNUSEDSIGNAL */
  beat_t        crc_beat;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [127:0] crc_data;
  logic [31:0]  crc_value;
  logic [1:0]   crc_zero_bytes;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      crc_beat  <= '0;
      crc_state <= 32'hFFFF_FFFF;
    end else begin
      crc_beat <= align_beat;
      if (align_beat.valid && align_beat.kind == SLOT_DATA) begin
        crc_state <= crc_next;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (align_beat.kind == SLOT_HEADER) begin
      crc_data <= {16'd0, header_crc, align_data[95:0]};
    end else begin
      crc_data <= align_data;
    end

    crc_zero_bytes <= 2'd0;
    if (align_beat.kind == SLOT_DATA) begin
      crc_value <= align_beat.final_beat ? crc_partial : crc_next;
      if (align_beat.final_beat) begin
        crc_zero_bytes <= zero_bytes[1:0];
      end
    end else if (align_beat.tail_source == TAIL_RUNNING) begin
      crc_value <= crc_state;
    end else begin
      crc_value <= 32'hFFFF_FFFF;
    end
  end

  // --------------------------------------------------------------------------
  // CRC insertion
  // --------------------------------------------------------------------------

  logic [31:0]  crc_fixed;
  logic [31:0]  crc_result;
  logic [31:0]  crc_final;
  logic [31:0]  crc_insert;
  out_t         insert_beat;

  u3ta_eg_crc32_unzero #(
    .STEP_BYTES (1)
  ) u_unzero_bytes (
    .state  (crc_value),
    .steps  (crc_zero_bytes),
    .undone (crc_fixed)
  );

  assign crc_result = crc_beat.error ? crc_fixed : ~crc_fixed;
  assign crc_insert = (crc_beat.kind == SLOT_TAIL && crc_beat.tail_source == TAIL_FROM_DATA) ? crc_final
                                                                                              : crc_result;

  always_ff @(posedge clock) begin
    if (crc_beat.valid && crc_beat.kind == SLOT_DATA && crc_beat.final_beat) begin
      crc_final <= crc_result;
    end
  end

  // Lane k of the beat takes CRC byte (k - last_bytes) mod 16 where that
  // byte exists. The tail beat holds the bytes that spilled past lane 15.
  always_comb begin
    logic [3:0] crc_byte;
    logic       crc_lane;
    insert_beat          = '0;
    insert_beat.adapter  = crc_beat.stream[2:1];
    insert_beat.periodic = crc_beat.stream[0];
    insert_beat.releases = crc_beat.releases;
    for (int lane = 0; lane < 16; lane++) begin
      crc_byte = 4'(lane) - crc_beat.last_bytes[3:0];
      if (crc_beat.kind == SLOT_TAIL) begin
        crc_lane = 5'(lane) + 5'd12 < crc_beat.last_bytes;
      end else begin
        crc_lane = crc_beat.kind == SLOT_DATA && crc_beat.final_beat
                   && 5'(lane) >= crc_beat.last_bytes && crc_byte < 4'd4;
      end
      if (crc_lane) begin
        insert_beat.data[8*lane +: 8] = crc_insert[8*crc_byte[1:0] +: 8];
      end else begin
        insert_beat.data[8*lane +: 8] = crc_data[8*lane +: 8];
      end
    end
    case (crc_beat.kind)
      SLOT_HEADER: begin
        insert_beat.header = 1'b1;
        insert_beat.last   = 1'b1;
      end
      SLOT_DATA: begin
        insert_beat.last = crc_beat.final_beat && crc_beat.last_bytes <= 5'd12;
        if (insert_beat.last) begin
          insert_beat.bytes = 4'(crc_beat.last_bytes + 5'd4);
        end
      end
      default: begin
        insert_beat.last  = 1'b1;
        insert_beat.bytes = 4'(crc_beat.last_bytes - 5'd12);
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Output store and port register
  // --------------------------------------------------------------------------

  out_t                          store [STORE_DEPTH];
  logic [$clog2(STORE_DEPTH)-1:0] store_read;
  logic [$clog2(STORE_DEPTH)-1:0] store_write;
  logic [3:0]                    store_count;
  logic                          port_pop;
  logic                          port_load;
  logic                          load_from_store;
  logic                          load_from_pipe;
  logic                          store_push;
  logic                          port_releases;
  out_t                          port_next;

  assign port_pop        = hub_out_valid && hub_out_ready;
  assign port_load       = !hub_out_valid || port_pop;
  assign load_from_store = port_load && store_count != 4'd0;
  assign load_from_pipe  = port_load && store_count == 4'd0 && crc_beat.valid;
  assign store_push      = crc_beat.valid && !load_from_pipe;
  out_t                          store_head;

  always_comb begin
    store_head = store[0];
    for (int slot = 1; slot < STORE_DEPTH; slot++) begin
      if (store_read == $clog2(STORE_DEPTH)'(slot)) begin
        store_head = store[slot];
      end
    end
  end

  assign port_next = load_from_store ? store_head : insert_beat;

  function automatic logic [$clog2(STORE_DEPTH)-1:0] store_step(input logic [$clog2(STORE_DEPTH)-1:0] pointer);
    return (pointer == $clog2(STORE_DEPTH)'(STORE_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      hub_out_valid    <= 1'b0;
      hub_out_data     <= '0;
      hub_out_adapter  <= 2'd0;
      hub_out_last     <= 1'b0;
      hub_out_bytes    <= 4'd0;
      hub_out_header   <= 1'b0;
      hub_out_periodic <= 1'b0;
      port_releases    <= 1'b0;
      store_read       <= '0;
      store_write      <= '0;
      store_count      <= 4'd0;
      outstanding      <= 4'd0;
      eg_count_packets <= '0;
    end else begin
      if (port_load) begin
        hub_out_valid <= load_from_store || load_from_pipe;
        if (load_from_store || load_from_pipe) begin
          hub_out_data     <= port_next.data;
          hub_out_adapter  <= port_next.adapter;
          hub_out_last     <= port_next.last;
          hub_out_bytes    <= port_next.bytes;
          hub_out_header   <= port_next.header;
          hub_out_periodic <= port_next.periodic;
          port_releases    <= port_next.releases;
        end
      end
      if (load_from_store) begin
        store_read <= store_step(store_read);
      end
      if (store_push) begin
        store_write <= store_step(store_write);
      end
      store_count <= store_count + 4'(store_push) - 4'(load_from_store);
      outstanding <= outstanding + 4'(slot_launch.valid) + 4'(launch_word && word_two) - 4'(port_pop);

      for (int adapter = 0; adapter < ADAPTERS; adapter++) begin
        eg_count_packets[adapter] <= port_pop && hub_out_header && hub_out_adapter == 2'(adapter);
      end
    end
  end

  always_ff @(posedge clock) begin
    if (store_push) begin
      store[store_write] <= insert_beat;
    end
  end

  // --------------------------------------------------------------------------
  // Release queue
  // --------------------------------------------------------------------------

  // A packet keeps its header entry and its data credits until its last beat
  // has left hub_out. The record is queued when the closing slot is launched
  // and taken when that beat leaves the port. Each queued record has its
  // closing slot among the outstanding slots, so OUTPUT_SLOTS records are
  // enough and the queue never holds up a launch.
  localparam int RELEASE_DEPTH = OUTPUT_SLOTS;
  localparam int RELEASE_BITS  = $clog2(RELEASE_DEPTH);

  typedef struct packed {
    logic [2:0] stream;
    logic [4:0] blocks;
  } release_t;

  release_t                  release_record [RELEASE_DEPTH];
  logic [RELEASE_DEPTH-1:0]  release_live;
  logic [RELEASE_BITS-1:0]   release_read;
  logic [RELEASE_BITS-1:0]   release_write;
  logic [RELEASE_BITS:0]     release_count;
  release_t                  release_new;
  release_t                  release_head;
  logic                      release_pop;
  logic                      release_due;

  always_comb begin
    release_new.stream = header_only ? candidate_stream : packet_stream;
    release_new.blocks = header_only ? 5'd0 : packet_blocks;
  end

  always_comb begin
    release_head = release_record[0];
    for (int index = 1; index < RELEASE_DEPTH; index++) begin
      if (release_read == RELEASE_BITS'(index)) begin
        release_head = release_record[index];
      end
    end
  end

  assign release_pop = port_pop && port_releases;
  assign release_due = release_pop && release_live[release_read] && !rx_clear[release_head.stream[2:1]];

  // A clear drops the records of its adapter, because its entries, blocks
  // and freed counts restart from zero and may already be taken again.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      release_live  <= '0;
      release_read  <= '0;
      release_write <= '0;
      release_count <= '0;
    end else begin
      for (int index = 0; index < RELEASE_DEPTH; index++) begin
        if (rx_clear[release_record[index].stream[2:1]]) begin
          release_live[index] <= 1'b0;
        end
      end
      if (release_push) begin
        release_live[release_write] <= 1'b1;
        release_write               <= release_write + 1'b1;
      end
      if (release_pop) begin
        release_read <= release_read + 1'b1;
      end
      release_count <= release_count + (RELEASE_BITS+1)'(release_push) - (RELEASE_BITS+1)'(release_pop);
    end
  end

  always_ff @(posedge clock) begin
    if (release_push) begin
      release_record[release_write] <= release_new;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      tracker_free_valid <= 1'b0;
      tracker_free_entry <= '0;
      local_free_valid   <= 1'b0;
      local_free_adapter <= 2'd0;
      local_free_type    <= 1'b0;
      local_free_blocks  <= 5'd0;
    end else begin
      tracker_free_valid <= release_entry;
      tracker_free_entry <= packet_entry;

      local_free_valid   <= release_due;
      local_free_adapter <= release_head.stream[2:1];
      local_free_type    <= release_head.stream[0];
      local_free_blocks  <= release_head.blocks;
    end
  end

  // --------------------------------------------------------------------------
  // Clock requests
  // --------------------------------------------------------------------------

  assign busy = candidate_valid || packet_open || launch_hold || outstanding != 4'd0
                || final_free || block_free_valid || tracker_free_valid || local_free_valid || abort_valid
                || eg_count_packets != '0;

  always_comb begin
    for (int adapter = 0; adapter < ADAPTERS; adapter++) begin
      adapter_busy[adapter] = (candidate_valid && candidate_stream[2:1] == 2'(adapter))
                              || (packet_open && packet_stream[2:1] == 2'(adapter))
                              || (final_free && packet_stream[2:1] == 2'(adapter))
                              || (block_free_valid && block_free_block[6:5] == 2'(adapter))
                              || (abort_valid && abort_adapter == 2'(adapter));
    end
  end

  // --------------------------------------------------------------------------
  // Adapter work
  // --------------------------------------------------------------------------

  // The candidate pops its header entry, the open packet frees blocks or is
  // aborted, and the release at the head of the queue returns its entry and
  // blocks to the receive queue, each in the next cycle.
  always_comb begin
    for (int adapter = 0; adapter < ADAPTERS; adapter++) begin
      adapter_work[adapter] = (candidate_valid && candidate_stream[2:1] == 2'(adapter))
                              || (packet_open && packet_stream[2:1] == 2'(adapter))
                              || (final_free && packet_stream[2:1] == 2'(adapter))
                              || (release_count != '0 && release_head.stream[2:1] == 2'(adapter));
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

  always_ff @(posedge clock) begin
    if (reset_n && reset_seen) begin
      assert (outstanding <= 4'(OUTPUT_SLOTS));
      assert (!(store_push && store_count == 4'(STORE_DEPTH)));
      assert (!(release_push && !release_pop && release_count == (RELEASE_BITS+1)'(RELEASE_DEPTH)));
      assert (!(release_pop && release_count == '0));

      // Launch records against the tracker and the header entry
      assert (!(launch_header && lookup_hit && !record_dph));
      assert (!(slot_arrive.valid && slot_arrive.kind == SLOT_HEADER
                && (header_read_data[4:0] == 5'(USB_TYPE_DPH)) != slot_arrive.dph));
    end
  end

endmodule
