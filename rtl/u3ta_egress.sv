// ----------------------------------------------------------------------------
// u3ta_egress.sv
// Tunnel receive checks, replay requests and realignment
// ----------------------------------------------------------------------------

module u3ta_egress
  import u3ta_pkg::*;
(
  input  logic                         clock_free,
  input  logic                         clock,
  input  logic [ADAPTERS-1:0]          adapter_clock,
  input  logic [ADAPTERS-1:0]          adapter_open,
  input  logic                         reset_n,

  // Configuration and control
  input  logic                         config_loaded,
  input  logic [15:0]                  replay_timeout,
  input  logic [ADAPTERS-1:0]          link_accept,
  input  logic [ADAPTERS-1:0]          rx_clear,
  input  logic [STREAMS-1:0]           replay_sent,

  // Transport port
  input  logic                         tun_in_valid,
  output logic                         tun_in_ready,
  input  logic [127:0]                 tun_in_data,
  input  logic [1:0]                   tun_in_adapter,
  input  logic                         tun_in_last,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                   tun_in_bytes,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                         tun_in_error,

  // Control group
  output logic                         far_grant_valid,
  output logic [1:0]                   far_grant_adapter,
  output logic [7:0]                   far_grant_t1,
  output logic [7:0]                   far_grant_t2,
  output logic [15:0]                  far_grant_data,
  output logic                         far_grant_request,
  output logic                         far_grant_answer,
  output logic                         far_replay_valid,
  output logic [1:0]                   far_replay_adapter,
  output logic                         far_replay_type,
  output logic [7:0]                   far_replay_tag,
  output logic [2:0]                   far_replay_unit,
  output logic [STREAMS-1:0]           replay_need,
  output logic [STREAMS-1:0][10:0]     replay_position,
  output logic [ADAPTERS-1:0]          rx_progress,
  output logic [ADAPTERS-1:0]          eg_count_hec_errors,
  output logic [ADAPTERS-1:0]          eg_count_drops,
  output logic [ADAPTERS-1:0]          eg_count_duplicates,
  output logic                         busy,
  output logic [ADAPTERS-1:0]          adapter_busy,
  output logic [ADAPTERS-1:0]          adapter_work,

  // Room in the queues and the tracker
  input  logic [STREAMS-1:0]           header_space,
  input  logic [STREAMS-1:0]           header_spare,
  input  logic [ADAPTERS-1:0][5:0]     block_available,
  input  logic                         tracker_space,
  input  logic                         tracker_spare,
  input  logic                         tracker_freed,
  output logic [STREAMS-1:0]           stream_waiting,

  // Accepted packets
  output logic                         header_write_valid,
  output logic [2:0]                   header_write_stream,
  output logic [7:0]                   header_write_tag,
  output logic                         header_write_dph,
  output logic [10:0]                  header_write_length,
  output logic [95:0]                  header_write_data,
  output logic                         segment_valid,
  output logic [2:0]                   segment_stream,
  output logic [7:0]                   segment_tag,
  output logic [2:0]                   segment_unit,
  output logic [8:0]                   segment_length,
  output logic                         segment_last,
  output logic                         segment_error,
  output logic                         payload_valid,
  output logic [127:0]                 payload_data,
  output logic                         payload_final,
  output logic                         payload_error
);

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------

  logic         port_valid;
  logic [127:0] port_data;
  logic [1:0]   port_adapter;
  logic         port_last;
  logic         port_error;

  always_ff @(posedge clock_free) begin
    if (!reset_n) begin
      tun_in_ready <= 1'b0;
      port_valid   <= 1'b0;
    end else begin
      tun_in_ready <= config_loaded;
      port_valid   <= tun_in_valid && tun_in_ready;
    end
  end

  // The byte count of the last beat follows from the length field.
  always_ff @(posedge clock_free) begin
    if (tun_in_valid && tun_in_ready) begin
      port_data    <= tun_in_data;
      port_adapter <= tun_in_adapter;
      port_last    <= tun_in_last;
      port_error   <= tun_in_error;
    end
  end

  // --------------------------------------------------------------------------
  // Packet framing
  // --------------------------------------------------------------------------

  logic       framed;
  logic       in_packet;
  logic       packet_take;
  logic [1:0] packet_adapter;
  logic [4:0] packet_beat;
  logic [4:0] packet_payload_beats;
  logic [4:0] packet_tunnel_beats;

  logic       first_beat;
  logic       next_beat;
  logic       packet_cleared;

  assign first_beat     = port_valid && framed && !in_packet;
  assign packet_cleared = rx_clear[packet_adapter];
  assign next_beat      = port_valid && in_packet && packet_take && !packet_cleared;

  // --------------------------------------------------------------------------
  // Tunnel header decode
  // --------------------------------------------------------------------------

  tunnel_header_t header;
  logic [2:0]     stream;
  logic           hec_good;
  logic           body_good;
  logic           is_header;
  logic           is_segment;
  logic           is_grant;
  logic           is_replay;
  logic           is_dph;
  logic [15:0]    dph_length;
  logic [4:0]     tunnel_beats;
  logic [4:0]     payload_beats;
  logic [2:0]     blocks_needed;

  assign header     = tunnel_header_t'(port_data[31:0]);
  assign stream     = {port_adapter, header.kind_type};
  assign hec_good   = tunnel_hec(port_adapter, port_data[23:0]) == header.hec;
  assign body_good  = grant_crc(port_adapter, port_data[71:32]) == port_data[79:72];
  assign is_header  = header.kind == KIND_HEADER;
  assign is_segment = header.kind == KIND_SEGMENT;
  assign is_grant   = header.kind == KIND_GRANT;
  assign is_replay  = header.kind == KIND_REPLAY;
  assign is_dph     = port_data[36:32] == 5'(USB_TYPE_DPH);
  assign dph_length = port_data[95:80];

  assign tunnel_beats  = 5'((10'(header.length) + 10'd19) >> 4);
  assign payload_beats = 5'((10'(header.length) + 10'd15) >> 4);
  assign blocks_needed = 3'((10'(header.length) + 10'd63) >> 6);

  // --------------------------------------------------------------------------
  // Stream state
  // --------------------------------------------------------------------------

  logic [STREAMS-1:0][7:0]  expected_tag;
  logic [STREAMS-1:0][2:0]  expected_unit;
  logic [STREAMS-1:0][10:0] remaining;
  logic [STREAMS-1:0]       requested;
  logic [STREAMS-1:0]       lost_dph;
  logic [STREAMS-1:0]       timer_running;
  logic [STREAMS-1:0]       check_load;

  always_comb begin
    for (int index = 0; index < STREAMS; index++) begin
      replay_position[index] = {expected_tag[index], expected_unit[index]};
      stream_waiting[index]  = expected_unit[index] == 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Position check
  // --------------------------------------------------------------------------

  logic [7:0]  tag_behind;
  logic [2:0]  stream_unit;
  logic [10:0] stream_remaining;
  logic        position_match;
  logic        position_behind;
  logic [8:0]  segment_expected;
  logic        well_formed;

  assign stream_unit      = expected_unit[stream];
  assign stream_remaining = remaining[stream];
  assign tag_behind       = expected_tag[stream] - header.tag;
  assign position_match   = tag_behind == 8'd0 && header.unit == stream_unit;
  assign position_behind  = (tag_behind != 8'd0 && !tag_behind[7])
                            || (tag_behind == 8'd0 && header.unit < stream_unit);

  // A segment must carry the share of its payload that the data length of
  // its DPH gives. Anything else is taken as a corrupt header.
  assign segment_expected = (stream_remaining >= 11'd256) ? 9'd256 : stream_remaining[8:0];

  always_comb begin
    well_formed = 1'b1;
    if (is_header) begin
      well_formed = header.unit == 3'd0 && (!is_dph || dph_length <= 16'(MAX_PAYLOAD));
    end else if (is_segment) begin
      well_formed = header.unit != 3'd0 && header.unit <= 3'd4;
      if (position_match) begin
        well_formed = well_formed && header.length == segment_expected
                      && header.last == (stream_remaining <= 11'd256);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Room
  // --------------------------------------------------------------------------

  // The record registered last cycle is taken by the queues at this edge, so
  // its claim is counted here as well. The claim has its own registers
  // because the record fans out to every tracker entry.
  logic       claim_header;
  logic       claim_dph;
  logic [2:0] claim_stream;
  logic [2:0] claim_blocks;
  logic       header_room;
  logic       tracker_room;
  logic       block_room;
  logic [2:0] blocks_pending;

  assign header_room  = (claim_header && claim_stream == stream) ? header_spare[stream] : header_space[stream];
  assign tracker_room = claim_dph ? tracker_spare : tracker_space;

  assign blocks_pending = (claim_stream[2:1] == port_adapter) ? claim_blocks : 3'd0;
  assign block_room     = 7'(block_available[port_adapter]) >= 7'(blocks_pending) + 7'(blocks_needed);

  // --------------------------------------------------------------------------
  // Decision
  // --------------------------------------------------------------------------

  logic tunneled;
  logic checked;
  logic header_bad;
  logic duplicate;
  logic ahead;
  logic room;
  logic accept;
  logic accept_header;
  logic accept_segment;
  logic drop_room;
  logic lose_dph;
  logic grant_good;
  logic replay_good;

  assign tunneled   = first_beat && (is_header || is_segment);
  assign checked    = tunneled && link_accept[port_adapter] && !rx_clear[port_adapter];
  assign header_bad = first_beat && (!hec_good || (is_grant && !body_good) || (checked && !well_formed));
  assign duplicate  = checked && hec_good && well_formed && position_behind;
  assign ahead      = checked && hec_good && well_formed && !position_match && !position_behind;
  assign room       = is_header ? (header_room && (!is_dph || tracker_room)) : block_room;
  assign accept     = checked && hec_good && well_formed && position_match && room;
  assign drop_room  = checked && hec_good && well_formed && position_match && !room;
  assign lose_dph   = drop_room && is_header && is_dph && !tracker_room;

  assign accept_header  = accept && is_header;
  assign accept_segment = accept && is_segment;

  assign grant_good  = first_beat && hec_good && is_grant && body_good;
  assign replay_good = first_beat && hec_good && is_replay;

  // --------------------------------------------------------------------------
  // Framing state
  // --------------------------------------------------------------------------

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      framed               <= 1'b0;
      in_packet            <= 1'b0;
      packet_take          <= 1'b0;
      packet_adapter       <= 2'd0;
      packet_beat          <= 5'd0;
      packet_payload_beats <= 5'd0;
      packet_tunnel_beats  <= 5'd0;
    end else begin
      if (port_valid && !framed) begin
        framed <= port_last;
      end

      // An accepted segment takes the beats its length gives. Other packets
      // and any surplus end at the next last beat.
      if (first_beat) begin
        packet_adapter       <= port_adapter;
        packet_beat          <= 5'd0;
        packet_payload_beats <= payload_beats;
        packet_tunnel_beats  <= tunnel_beats;
        if (accept_segment && tunnel_beats > 5'd1) begin
          in_packet   <= 1'b1;
          packet_take <= 1'b1;
        end else begin
          in_packet   <= !port_last;
          packet_take <= 1'b0;
        end
      end else if (port_valid && in_packet) begin
        packet_beat <= packet_beat + 5'd1;
        if (packet_take && !packet_cleared) begin
          if (packet_beat + 5'd2 == packet_tunnel_beats) begin
            in_packet   <= !port_last;
            packet_take <= 1'b0;
          end
        end else begin
          in_packet   <= !port_last;
          packet_take <= 1'b0;
        end
      end else if (packet_cleared) begin
        packet_take <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Realignment
  // --------------------------------------------------------------------------

  // Payload starts at byte 4 of the first beat. Each payload beat is bytes
  // 4 to 15 of one beat and bytes 0 to 3 of the next, so it leaves one
  // cycle after its first part arrived.
  logic        saved_valid;
  logic [95:0] saved_data;
  logic        saved_final;
  logic        saved_end;
  logic        saved_error;
  logic        emit;
  logic [4:0]  save_index;
  logic        save_beat;

  assign save_index = first_beat ? 5'd0 : packet_beat + 5'd1;
  assign save_beat  = (first_beat && accept_segment) || next_beat;
  assign emit       = saved_valid && !packet_cleared && (saved_end || next_beat);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      saved_valid   <= 1'b0;
      saved_final   <= 1'b0;
      saved_end     <= 1'b0;
      saved_error   <= 1'b0;
      payload_valid <= 1'b0;
      payload_final <= 1'b0;
      payload_error <= 1'b0;
    end else begin
      payload_valid <= emit;
      payload_final <= saved_final;
      payload_error <= saved_end ? saved_error : port_error;

      if (save_beat) begin
        saved_valid <= save_index < (first_beat ? payload_beats : packet_payload_beats);
        saved_final <= save_index + 5'd1 == (first_beat ? payload_beats : packet_payload_beats);
        saved_end   <= save_index + 5'd1 == (first_beat ? tunnel_beats : packet_tunnel_beats);
        saved_error <= port_error;
      end else if (emit || packet_cleared) begin
        saved_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (save_beat) begin
      saved_data <= port_data[127:32];
    end
    if (emit) begin
      payload_data <= {port_data[31:0], saved_data};
    end
  end

  // --------------------------------------------------------------------------
  // Accepted packet records
  // --------------------------------------------------------------------------

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      header_write_valid <= 1'b0;
      header_write_dph   <= 1'b0;
      segment_valid      <= 1'b0;
      claim_header       <= 1'b0;
      claim_dph          <= 1'b0;
      claim_blocks       <= 3'd0;
    end else begin
      header_write_valid <= accept_header;
      header_write_dph   <= accept_header && is_dph;
      segment_valid      <= accept_segment;
      claim_header       <= accept_header;
      claim_dph          <= accept_header && is_dph;
      claim_blocks       <= accept_segment ? blocks_needed : 3'd0;
    end
  end

  always_ff @(posedge clock) begin
    header_write_stream <= stream;
    claim_stream        <= stream;
    header_write_tag    <= header.tag;
    header_write_length <= dph_length[10:0];
    header_write_data   <= port_data[127:32];
    segment_stream      <= stream;
    segment_tag         <= header.tag;
    segment_unit        <= header.unit;
    segment_length      <= header.length;
    segment_last        <= header.last;
    segment_error       <= port_error;
  end

  // --------------------------------------------------------------------------
  // Grants, replay requests and counts
  // --------------------------------------------------------------------------

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      far_grant_valid     <= 1'b0;
      far_replay_valid    <= 1'b0;
      rx_progress         <= '0;
      eg_count_hec_errors <= '0;
      eg_count_drops      <= '0;
      eg_count_duplicates <= '0;
    end else begin
      far_grant_valid  <= grant_good;
      far_replay_valid <= replay_good;
      for (int adapter = 0; adapter < ADAPTERS; adapter++) begin
        rx_progress[adapter]         <= accept && port_adapter == 2'(adapter);
        eg_count_hec_errors[adapter] <= header_bad && port_adapter == 2'(adapter);
        eg_count_drops[adapter]      <= (ahead || drop_room) && port_adapter == 2'(adapter);
        eg_count_duplicates[adapter] <= duplicate && port_adapter == 2'(adapter);
      end
    end
  end

  always_ff @(posedge clock) begin
    far_grant_adapter  <= port_adapter;
    far_grant_t1       <= port_data[39:32];
    far_grant_t2       <= port_data[47:40];
    far_grant_data     <= port_data[63:48];
    far_grant_request  <= port_data[64];
    far_grant_answer   <= port_data[65];
    far_replay_adapter <= port_adapter;
    far_replay_type    <= header.kind_type;
    far_replay_tag     <= header.tag;
    far_replay_unit    <= header.unit;
  end

  // --------------------------------------------------------------------------
  // Stream updates and replay timers
  // --------------------------------------------------------------------------

  logic [15:0] timeout_last;

  assign timeout_last = (replay_timeout == 16'd0) ? 16'd0 : replay_timeout - 16'd1;

  for (genvar index = 0; index < STREAMS; index++) begin : stream_checks
    logic        here;
    logic        advance;
    logic        timer_run;
    logic        timer_expired;
    logic        ask_ahead;
    logic        ask_tracker;
    logic [7:0]  tag;
    logic [2:0]  unit;
    logic [10:0] left;
    logic        asked;
    logic        lost;
    logic [15:0] count;
    logic        need;

    assign here          = port_adapter == 2'(index / 2) && header.kind_type == 1'(index % 2);
    assign advance       = accept && here;
    assign ask_ahead     = ahead && here && !asked;
    assign ask_tracker   = tracker_freed && lost;
    assign timer_run     = unit != 3'd0 || asked;
    assign timer_expired = timer_run && count >= timeout_last;

    logic [7:0]  tag_next;
    logic [2:0]  unit_next;
    logic [10:0] left_next;
    logic        asked_next;
    logic        lost_next;
    logic [15:0] count_next;
    logic        need_next;

    always_comb begin
      tag_next   = tag;
      unit_next  = unit;
      left_next  = left;
      asked_next = asked;
      lost_next  = lost;
      if (rx_clear[index / 2]) begin
        tag_next   = 8'd0;
        unit_next  = 3'd0;
        left_next  = 11'd0;
        asked_next = 1'b0;
        lost_next  = 1'b0;
        count_next = 16'd0;
        need_next  = 1'b0;
      end else begin
        if (advance) begin
          if (is_header && is_dph) begin
            unit_next = 3'd1;
            left_next = dph_length[10:0];
          end else if (is_header || header.last) begin
            tag_next  = header.tag + 8'd1;
            unit_next = 3'd0;
            left_next = 11'd0;
          end else begin
            unit_next = header.unit + 3'd1;
            left_next = left - 11'(header.length);
          end
        end

        if (advance) begin
          asked_next = 1'b0;
        end else if (ask_ahead) begin
          asked_next = 1'b1;
        end

        if (lose_dph && here) begin
          lost_next = 1'b1;
        end else if (ask_tracker) begin
          lost_next = 1'b0;
        end

        if (advance || ask_ahead || !timer_run || timer_expired) begin
          count_next = 16'd0;
        end else begin
          count_next = count + 16'd1;
        end

        need_next = (need && !replay_sent[index]) || ask_ahead || ask_tracker || (timer_expired && !advance);
      end
    end

    always_ff @(posedge adapter_clock[index / 2]) begin
      if (!reset_n) begin
        tag   <= 8'd0;
        unit  <= 3'd0;
        left  <= 11'd0;
        asked <= 1'b0;
        lost  <= 1'b0;
        count <= 16'd0;
        need  <= 1'b0;
      end else begin
        tag   <= tag_next;
        unit  <= unit_next;
        left  <= left_next;
        asked <= asked_next;
        lost  <= lost_next;
        count <= count_next;
        need  <= need_next;
      end
    end

    assign timer_running[index] = timer_run;
    assign check_load[index]    = {tag_next, unit_next, left_next, asked_next, lost_next, count_next, need_next}
                              !== {tag, unit, left, asked, lost, count, need};

    assign expected_tag[index]  = tag;
    assign expected_unit[index] = unit;
    assign remaining[index]     = left;
    assign requested[index]     = asked;
    assign lost_dph[index]      = lost;
    assign replay_need[index]   = need;
  end

  // --------------------------------------------------------------------------
  // Clock requests
  // --------------------------------------------------------------------------

  always_comb begin
    for (int adapter = 0; adapter < ADAPTERS; adapter++) begin
      adapter_busy[adapter] = expected_unit[2 * adapter] != 3'd0 || expected_unit[2 * adapter + 1] != 3'd0
                              || requested[2 * adapter +: 2] != 2'd0 || lost_dph[2 * adapter +: 2] != 2'd0
                              || replay_need[2 * adapter +: 2] != 2'd0
                              || (in_packet && packet_adapter == 2'(adapter))
                              || rx_progress[adapter] || eg_count_hec_errors[adapter]
                              || eg_count_drops[adapter] || eg_count_duplicates[adapter];
    end
  end

  assign busy = adapter_busy != '0 || port_valid || in_packet || saved_valid || payload_valid
                || header_write_valid || segment_valid || far_grant_valid || far_replay_valid;

  // --------------------------------------------------------------------------
  // Adapter work
  // --------------------------------------------------------------------------

  // A tunneled first beat in the port register leads to a header or segment
  // record of its adapter, and each record to a write of its receive queue
  // state. Grants and replay requests load no register of the adapter.
  always_comb begin
    for (int adapter = 0; adapter < ADAPTERS; adapter++) begin
      adapter_work[adapter] = (port_valid && (is_header || is_segment) && port_adapter == 2'(adapter))
                           || (header_write_valid && header_write_stream[2:1] == 2'(adapter))
                           || (segment_valid && segment_stream[2:1] == 2'(adapter))
                           || expected_unit[2 * adapter] != 3'd0 || expected_unit[2 * adapter + 1] != 3'd0
                           || requested[2 * adapter +: 2] != 2'd0
                           || lost_dph[2 * adapter +: 2] != 2'd0
                           || replay_need[2 * adapter +: 2] != 2'd0;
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

  // A DPH within its header credit always finds a tracker entry, because only
  // packets still being written, or being emitted, hold one.
  always_ff @(posedge clock) begin
    if (reset_n && reset_seen) begin
      assert (!(lose_dph && header_room));
    end
  end

  // The stream checks must not be due to change in a cycle whose edge their
  // gate holds back.
  always_ff @(posedge clock_free) begin
    if (reset_n && reset_seen) begin
      for (int index = 0; index < STREAMS; index++) begin
        assert (adapter_open[index / 2] || !rx_clear[index / 2]);
        assert (adapter_open[index / 2] || !timer_running[index]);
        assert (adapter_open[index / 2] || !check_load[index]);
      end
    end
  end

endmodule
