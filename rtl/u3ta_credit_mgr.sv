// ----------------------------------------------------------------------------
// u3ta_credit_mgr.sv
// Credits, link states and control beats
// ----------------------------------------------------------------------------

module u3ta_credit_mgr
  import u3ta_pkg::*;
(
  input  logic                         clock,
  input  logic                         reset_n,

  // Configuration
  input  logic                         config_loaded,
  input  logic [ADAPTERS-1:0]          adapter_enable,
  input  logic [15:0]                  grant_interval,
  input  logic [15:0]                  restart_interval,
  input  logic [7:0]                   retry_limit,

  // Control beats
  output logic                         ctrl_valid,
  input  logic                         ctrl_ready,
  output logic [1:0]                   ctrl_adapter,
  output logic [127:0]                 ctrl_data,

  // Link state
  output logic [ADAPTERS-1:0][1:0]     link_state,
  output logic [ADAPTERS-1:0]          link_running,
  output logic [ADAPTERS-1:0]          adapter_accept,
  output logic [ADAPTERS-1:0]          link_accept,
  output logic [ADAPTERS-1:0]          link_quiet,
  output logic [ADAPTERS-1:0]          tx_clear,
  output logic [ADAPTERS-1:0]          rx_clear,
  output logic [ADAPTERS-1:0]          clear_next,

  // Transmit side
  output logic                         grant_valid,
  output logic [1:0]                   grant_adapter,
  output logic [7:0]                   grant_t1_freed,
  output logic [7:0]                   grant_t2_freed,
  output logic                         rewind_valid,
  output logic [1:0]                   rewind_adapter,
  output logic                         rewind_type,
  output logic [7:0]                   rewind_tag,
  output logic [ADAPTERS-1:0][4:0]     far_t1_credits,
  output logic [ADAPTERS-1:0][3:0]     far_t2_credits,
  output logic [ADAPTERS-1:0][5:0]     far_data_credits,
  input  logic                         tun_out_valid,
  input  logic                         tun_out_ready,
  input  logic [1:0]                   tun_out_adapter,
  input  logic [1:0]                   tun_out_kind,
  input  logic                         tun_out_last,
  input  logic                         consume_valid,
  input  logic [1:0]                   consume_adapter,
  input  logic                         consume_type,
  input  logic [4:0]                   consume_blocks,
  input  logic [ADAPTERS-1:0]          tx_rewound,

  // Receive side
  input  logic                         far_grant_valid,
  input  logic [1:0]                   far_grant_adapter,
  input  logic [7:0]                   far_grant_t1,
  input  logic [7:0]                   far_grant_t2,
  input  logic [15:0]                  far_grant_data,
  input  logic                         far_grant_request,
  input  logic                         far_grant_answer,
  input  logic                         far_replay_valid,
  input  logic [1:0]                   far_replay_adapter,
  input  logic                         far_replay_type,
  input  logic [7:0]                   far_replay_tag,
  input  logic [2:0]                   far_replay_unit,
  input  logic [STREAMS-1:0]           replay_need,
  input  logic [STREAMS-1:0][10:0]     replay_position,
  output logic [STREAMS-1:0]           replay_sent,
  input  logic [ADAPTERS-1:0]          rx_progress,
  input  logic                         local_free_valid,
  input  logic [1:0]                   local_free_adapter,
  input  logic                         local_free_type,
  input  logic [4:0]                   local_free_blocks,

  // Counters and clock control
  output logic [ADAPTERS-1:0]          replay_request_count,
  output logic [ADAPTERS-1:0]          restart_count,
  output logic                         control_pending
);

  localparam logic [3:0] HOLD_OFF       = 4'd15;
  localparam int         SELECT_TO_PORT = 3;
  localparam int         LAST_UNIT      = 4;

  localparam logic [7:0] FLAGS_PLAIN   = 8'h00;
  localparam logic [7:0] FLAGS_REQUEST = 8'h01;
  localparam logic [7:0] FLAGS_ANSWER  = 8'h02;

  // --------------------------------------------------------------------------
  // Per-adapter state
  // --------------------------------------------------------------------------

  logic [ADAPTERS-1:0][1:0]  state;
  logic [ADAPTERS-1:0]       clear_pulse;

  logic [ADAPTERS-1:0][4:0]  t1_available;
  logic [ADAPTERS-1:0][3:0]  t2_available;
  logic [ADAPTERS-1:0][5:0]  data_available;
  logic [ADAPTERS-1:0][7:0]  t1_seen;
  logic [ADAPTERS-1:0][7:0]  t2_seen;
  logic [ADAPTERS-1:0][15:0] data_seen;

  logic [ADAPTERS-1:0][7:0]  t1_freed;
  logic [ADAPTERS-1:0][7:0]  t2_freed;
  logic [ADAPTERS-1:0][15:0] data_freed;
  logic [ADAPTERS-1:0]       freed_changed;

  logic [ADAPTERS-1:0]       answer_pending;
  logic [ADAPTERS-1:0]       confirm_pending;
  logic [ADAPTERS-1:0]       quiet;
  logic [ADAPTERS-1:0]       grant_in_transit;
  logic                      tunnel_first;
  logic [ADAPTERS-1:0][3:0]  hold_off;
  logic [ADAPTERS-1:0][15:0] grant_age;
  logic [ADAPTERS-1:0]       restart_due;
  logic [ADAPTERS-1:0]       repeat_due;
  logic [ADAPTERS-1:0][7:0]  retry_count;

  // The clear reaches the other groups one cycle after the state change.
  // Their reports for the adapter in that cycle are stale and are ignored.
  assign tx_clear     = clear_pulse;
  assign rx_clear     = clear_pulse;
  assign link_state   = state;
  assign link_quiet   = quiet;

  // --------------------------------------------------------------------------
  // Received grants
  // --------------------------------------------------------------------------

  logic [ADAPTERS-1:0] grant_here;
  logic [ADAPTERS-1:0] request_in;
  logic [ADAPTERS-1:0] answer_in;
  logic [ADAPTERS-1:0] plain_in;
  logic [ADAPTERS-1:0] take_counts;

  // An adapter that has just entered REQUEST stays quiet for one
  // RESTART_INTERVAL. Replies to requests from before the restart are still
  // on the link then, and taking one would clear this end alone.
  always_comb begin
    for (int adapter = 0; adapter < ADAPTERS; adapter++) begin
      grant_here[adapter]  = far_grant_valid && far_grant_adapter == 2'(adapter) && !quiet[adapter];
      request_in[adapter]  = grant_here[adapter] && far_grant_request;
      answer_in[adapter]   = grant_here[adapter] && !far_grant_request && far_grant_answer;
      plain_in[adapter]    = grant_here[adapter] && !far_grant_request && !far_grant_answer;
      take_counts[adapter] = plain_in[adapter] && state[adapter][1];
    end
  end

  // --------------------------------------------------------------------------
  // Far credit pools
  // --------------------------------------------------------------------------

  logic [ADAPTERS-1:0][4:0] t1_next;
  logic [ADAPTERS-1:0][3:0] t2_next;
  logic [ADAPTERS-1:0][5:0] data_next;
  logic [ADAPTERS-1:0]      released;

  always_comb begin
    for (int adapter = 0; adapter < ADAPTERS; adapter++) begin
      logic        consume_here;
      logic [7:0]  t1_release;
      logic [7:0]  t2_release;
      logic [15:0] data_release;
      logic [7:0]  t1_outstanding;
      logic [7:0]  t2_outstanding;
      logic [15:0] data_outstanding;
      logic [7:0]  t1_taken;
      logic [7:0]  t2_taken;
      logic [7:0]  data_taken;
      logic [8:0]  t1_sum;
      logic [8:0]  t2_sum;
      logic [8:0]  data_sum;

      consume_here = consume_valid && consume_adapter == 2'(adapter) && !clear_pulse[adapter];

      t1_outstanding   = 8'(T1_CREDITS) - 8'(t1_available[adapter]);
      t2_outstanding   = 8'(T2_CREDITS) - 8'(t2_available[adapter]);
      data_outstanding = 16'(DATA_CREDITS) - 16'(data_available[adapter]);

      t1_release   = take_counts[adapter] ? far_grant_t1 - t1_seen[adapter] : 8'd0;
      t2_release   = take_counts[adapter] ? far_grant_t2 - t2_seen[adapter] : 8'd0;
      data_release = take_counts[adapter] ? far_grant_data - data_seen[adapter] : 16'd0;

      released[adapter] = t1_release != 8'd0 || t2_release != 8'd0 || data_release != 16'd0;

      // A count that frees more than is outstanding cannot come from the far
      // receiver, so the pool is limited to its size.
      if (t1_release > t1_outstanding) begin
        t1_release = t1_outstanding;
      end
      if (t2_release > t2_outstanding) begin
        t2_release = t2_outstanding;
      end
      if (data_release > data_outstanding) begin
        data_release = data_outstanding;
      end

      t1_taken   = 8'(consume_here && !consume_type);
      t2_taken   = 8'(consume_here && consume_type);
      data_taken = consume_here ? 8'(consume_blocks) : 8'd0;

      t1_sum   = 9'(t1_available[adapter]) + 9'(t1_release);
      t2_sum   = 9'(t2_available[adapter]) + 9'(t2_release);
      data_sum = 9'(data_available[adapter]) + 9'(data_release[7:0]);

      t1_next[adapter]   = (t1_sum > 9'(t1_taken)) ? 5'(t1_sum - 9'(t1_taken)) : 5'd0;
      t2_next[adapter]   = (t2_sum > 9'(t2_taken)) ? 4'(t2_sum - 9'(t2_taken)) : 4'd0;
      data_next[adapter] = (data_sum > 9'(data_taken)) ? 6'(data_sum - 9'(data_taken)) : 6'd0;
    end
  end

  assign far_t1_credits   = t1_available;
  assign far_t2_credits   = t2_available;
  assign far_data_credits = data_available;

  // --------------------------------------------------------------------------
  // Retry limit
  // --------------------------------------------------------------------------

  logic [ADAPTERS-1:0]      retry_hit;
  logic [ADAPTERS-1:0][7:0] retry_next;

  always_comb begin
    for (int adapter = 0; adapter < ADAPTERS; adapter++) begin
      logic [1:0] retries;
      logic       progress;
      logic [8:0] retry_sum;

      retries  = 2'(replay_request_count[adapter] && !clear_pulse[adapter])
               + 2'(tx_rewound[adapter] && !clear_pulse[adapter]);
      progress = (rx_progress[adapter] && !clear_pulse[adapter]) || released[adapter];
      retry_sum = (progress ? 9'd0 : 9'(retry_count[adapter])) + 9'(retries);

      // A limit of zero turns the restart off, while the count goes on.
      retry_hit[adapter]  = state[adapter][1] && retries != 2'd0 && retry_limit != 8'd0
                         && retry_sum >= 9'(retry_limit);
      retry_next[adapter] = (retry_sum > 9'd255) ? 8'd255 : retry_sum[7:0];
    end
  end

  // --------------------------------------------------------------------------
  // Link state machine
  // --------------------------------------------------------------------------

  logic [ADAPTERS-1:0][1:0] state_next;
  logic [ADAPTERS-1:0]      clear_now;
  logic [ADAPTERS-1:0]      enter_request;
  logic [ADAPTERS-1:0]      answer_now;
  logic [ADAPTERS-1:0]      confirm_now;
  logic [ADAPTERS-1:0]      restart_now;

  always_comb begin
    for (int adapter = 0; adapter < ADAPTERS; adapter++) begin
      state_next[adapter]    = state[adapter];
      clear_now[adapter]     = 1'b0;
      enter_request[adapter] = 1'b0;
      answer_now[adapter]    = 1'b0;
      confirm_now[adapter]   = 1'b0;
      restart_now[adapter]   = 1'b0;

      if (!(config_loaded && adapter_enable[adapter])) begin
        if (state[adapter] != LINK_DOWN) begin
          state_next[adapter] = LINK_DOWN;
          clear_now[adapter]  = 1'b1;
        end
      end else begin
        case (state[adapter])
          LINK_DOWN: begin
            state_next[adapter]    = LINK_REQUEST;
            clear_now[adapter]     = 1'b1;
            enter_request[adapter] = 1'b1;
          end
          // A request taken in REQUEST moves on to ANSWERED and stops the
          // repeats, so that no repeated request reaches a running far end.
          LINK_REQUEST: begin
            if (request_in[adapter]) begin
              state_next[adapter] = LINK_ANSWERED;
              clear_now[adapter]  = 1'b1;
              answer_now[adapter] = 1'b1;
            end else if (answer_in[adapter]) begin
              state_next[adapter]  = LINK_RUNNING;
              clear_now[adapter]   = 1'b1;
              confirm_now[adapter] = 1'b1;
              restart_now[adapter] = 1'b1;
            end
          end
          LINK_ANSWERED: begin
            if (request_in[adapter]) begin
              clear_now[adapter]  = 1'b1;
              answer_now[adapter] = 1'b1;
            end else if (plain_in[adapter]) begin
              state_next[adapter]  = LINK_RUNNING;
              restart_now[adapter] = 1'b1;
            end else if (retry_hit[adapter]) begin
              state_next[adapter]    = LINK_REQUEST;
              clear_now[adapter]     = 1'b1;
              enter_request[adapter] = 1'b1;
            end
          end
          default: begin
            if (request_in[adapter]) begin
              state_next[adapter] = LINK_ANSWERED;
              clear_now[adapter]  = 1'b1;
              answer_now[adapter] = 1'b1;
            end else if (retry_hit[adapter]) begin
              state_next[adapter]    = LINK_REQUEST;
              clear_now[adapter]     = 1'b1;
              enter_request[adapter] = 1'b1;
            end
          end
        endcase
      end
    end
  end

  // The clock control opens the adapter gates one cycle ahead of a clear.
  assign clear_next = clear_now;

  // --------------------------------------------------------------------------
  // Control beat selection
  // --------------------------------------------------------------------------

  logic        staged_valid;
  logic [1:0]  staged_adapter;
  logic        staged_replay;
  logic        staged_confirm;
  logic        staged_request;
  logic        staged_stale;
  logic [39:0] staged_body;
  logic        staged_type;
  logic [10:0] staged_position;
  logic        ctrl_confirm;
  logic        output_load;
  logic        stage_load;
  logic        select_now;

  logic [ADAPTERS-1:0]  want_answer;
  logic [ADAPTERS-1:0]  want_confirm;
  logic [ADAPTERS-1:0]  want_request;
  logic [ADAPTERS-1:0]  want_replay;
  logic [ADAPTERS-1:0]  want_update;
  logic [ADAPTERS-1:0]  want_any;
  logic [STREAMS-1:0]   replay_sent_last;
  logic [STREAMS-1:0]   stream_ready;
  logic [STREAMS-1:0]   stream_dropped;

  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      logic replay_open;
      replay_open = replay_need[stream]
                 && !replay_sent[stream]
                 && !replay_sent_last[stream]
                 && !clear_pulse[stream / 2];
      stream_ready[stream]   = replay_open && state[stream / 2][1];
      stream_dropped[stream] = replay_open && !state[stream / 2][1];
    end
    for (int adapter = 0; adapter < ADAPTERS; adapter++) begin
      logic interval_due;
      logic grant_waiting;
      // One grant per adapter at a time until it has left tun_out, so that a
      // grant held up in the transmitter is not followed at once by the next.
      grant_waiting         = (staged_valid && !staged_replay && staged_adapter == 2'(adapter))
                           || (ctrl_valid && ctrl_data[1:0] == KIND_GRANT && ctrl_adapter == 2'(adapter))
                           || grant_in_transit[adapter];
      // The hold-off spaces grants that carry new counts. A repeat of
      // unchanged counts follows GRANT_INTERVAL alone.
      interval_due          = freed_changed[adapter] ? hold_off[adapter] == 4'd0 : repeat_due[adapter];
      want_answer[adapter]  = answer_pending[adapter] && state[adapter] != LINK_DOWN && !grant_waiting;
      want_confirm[adapter] = confirm_pending[adapter] && state[adapter] == LINK_RUNNING && !grant_waiting;
      want_request[adapter] = state[adapter] == LINK_REQUEST && restart_due[adapter] && !grant_waiting;
      want_replay[adapter]  = stream_ready[2 * adapter] || stream_ready[2 * adapter + 1];
      want_update[adapter]  = state[adapter][1] && interval_due && !grant_waiting;
      want_any[adapter]     = want_answer[adapter]
                           || want_confirm[adapter]
                           || want_request[adapter]
                           || want_replay[adapter]
                           || want_update[adapter];
    end
  end

  // Round robin over the adapters
  logic [1:0] turn;
  logic [1:0] pick;
  logic       pick_valid;

  always_comb begin
    pick       = turn;
    pick_valid = 1'b0;
    for (int offset = ADAPTERS - 1; offset >= 0; offset--) begin
      if (want_any[2'(turn + 2'(offset))]) begin
        pick       = 2'(turn + 2'(offset));
        pick_valid = 1'b1;
      end
    end
  end

  // Staging register and output register form a two-beat queue. A beat in
  // either one is taken as sent, even if the link state moves on before the
  // transmitter takes it. The exception is a restart request still staged
  // when its adapter has left REQUEST, which is dropped.
  assign staged_stale = staged_request && state[staged_adapter] != LINK_REQUEST;
  assign output_load  = staged_valid && !staged_stale && (!ctrl_valid || ctrl_ready);
  assign stage_load   = !staged_valid || staged_stale || output_load;
  assign select_now   = stage_load && pick_valid;

  logic [ADAPTERS-1:0] select_answer;
  logic [ADAPTERS-1:0] select_confirm;
  logic [ADAPTERS-1:0] select_grant;
  logic [ADAPTERS-1:0] select_replay;
  logic [STREAMS-1:0]  select_stream;
  logic [7:0]          select_flags;

  always_comb begin
    select_answer  = '0;
    select_confirm = '0;
    select_grant   = '0;
    select_replay  = '0;
    select_stream  = '0;
    select_flags   = FLAGS_PLAIN;
    if (select_now) begin
      if (want_answer[pick]) begin
        select_answer[pick] = 1'b1;
        select_grant[pick]  = 1'b1;
        select_flags        = FLAGS_ANSWER;
      end else if (want_confirm[pick]) begin
        select_confirm[pick] = 1'b1;
        select_grant[pick]   = 1'b1;
      end else if (want_request[pick]) begin
        select_grant[pick] = 1'b1;
        select_flags       = FLAGS_REQUEST;
      end else if (want_replay[pick]) begin
        select_replay[pick] = 1'b1;
        if (stream_ready[2 * pick]) begin
          select_stream[2 * pick] = 1'b1;
        end else begin
          select_stream[2 * pick + 1] = 1'b1;
        end
      end else begin
        select_grant[pick] = 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      turn         <= '0;
      staged_valid <= 1'b0;
    end else if (stage_load) begin
      staged_valid <= pick_valid;
      if (pick_valid) begin
        turn <= pick + 2'd1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (select_now) begin
      staged_adapter  <= pick;
      staged_replay   <= |select_replay;
      staged_confirm  <= |select_confirm;
      staged_request  <= select_flags == FLAGS_REQUEST;
      staged_body     <= {select_flags, data_freed[pick], t2_freed[pick], t1_freed[pick]};
      staged_type     <= select_stream[2 * pick + 1];
      staged_position <= select_stream[2 * pick + 1] ? replay_position[2 * pick + 1]
                                                      : replay_position[2 * pick];
    end
  end

  // --------------------------------------------------------------------------
  // Beat assembly
  // --------------------------------------------------------------------------

  tunnel_header_t beat_header;
  logic [127:0]   beat_data;

  always_comb begin
    beat_header           = '0;
    beat_header.kind      = staged_replay ? KIND_REPLAY : KIND_GRANT;
    if (staged_replay) begin
      beat_header.kind_type = staged_type;
      beat_header.tag       = staged_position[10:3];
      beat_header.unit      = staged_position[2:0];
    end
    beat_header.hec = tunnel_hec(staged_adapter, beat_header[23:0]);

    if (staged_replay) begin
      beat_data = {96'd0, beat_header};
    end else begin
      beat_data = {48'd0, grant_crc(staged_adapter, staged_body), staged_body, beat_header};
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ctrl_valid <= 1'b0;
    end else if (output_load) begin
      ctrl_valid <= 1'b1;
    end else if (ctrl_ready) begin
      ctrl_valid <= 1'b0;
    end
  end

  // First beats at tun_out, where the tunnel header holds the kind
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      tunnel_first <= 1'b1;
    end else if (tun_out_valid && tun_out_ready) begin
      tunnel_first <= tun_out_last;
    end
  end

  always_ff @(posedge clock) begin
    if (output_load) begin
      ctrl_adapter <= staged_adapter;
      ctrl_data    <= beat_data;
      ctrl_confirm <= staged_confirm;
    end
  end

  // --------------------------------------------------------------------------
  // Per-adapter registers
  // --------------------------------------------------------------------------

  logic [ADAPTERS-1:0]       free_here;
  logic [ADAPTERS-1:0]       grant_taken;
  logic [ADAPTERS-1:0]       grant_departed;
  logic [ADAPTERS-1:0][15:0] age_step;

  always_comb begin
    for (int adapter = 0; adapter < ADAPTERS; adapter++) begin
      grant_taken[adapter]    = ctrl_valid
                             && ctrl_ready
                             && ctrl_adapter == 2'(adapter)
                             && ctrl_data[1:0] == KIND_GRANT;
      grant_departed[adapter] = tun_out_valid
                             && tun_out_ready
                             && tunnel_first
                             && tun_out_kind == KIND_GRANT
                             && tun_out_adapter == 2'(adapter);
      free_here[adapter] = local_free_valid && local_free_adapter == 2'(adapter) && !clear_pulse[adapter];
      age_step[adapter]  = (grant_age[adapter] == 16'hFFFF) ? grant_age[adapter] : grant_age[adapter] + 16'd1;
    end
  end

  always_ff @(posedge clock) begin
    for (int adapter = 0; adapter < ADAPTERS; adapter++) begin
      if (!reset_n) begin
        state[adapter]            <= LINK_DOWN;
        clear_pulse[adapter]      <= 1'b0;
        t1_available[adapter]     <= 5'(T1_CREDITS);
        t2_available[adapter]     <= 4'(T2_CREDITS);
        data_available[adapter]   <= 6'(DATA_CREDITS);
        t1_seen[adapter]          <= '0;
        t2_seen[adapter]          <= '0;
        data_seen[adapter]        <= '0;
        t1_freed[adapter]         <= '0;
        t2_freed[adapter]         <= '0;
        data_freed[adapter]       <= '0;
        freed_changed[adapter]    <= 1'b0;
        answer_pending[adapter]   <= 1'b0;
        confirm_pending[adapter]  <= 1'b0;
        quiet[adapter]            <= 1'b0;
        grant_in_transit[adapter] <= 1'b0;
        hold_off[adapter]         <= '0;
        grant_age[adapter]        <= '0;
        restart_due[adapter]      <= 1'b0;
        repeat_due[adapter]       <= 1'b0;
        retry_count[adapter]      <= '0;
      end else begin
        state[adapter]        <= state_next[adapter];
        clear_pulse[adapter]  <= clear_now[adapter];

        // Grant timers, started at the selection of a grant and again when it
        // leaves tun_out. The second start counts the three cycles from a
        // selection to tun_out, so an unhindered grant keeps the interval
        // exactly and a delayed one keeps at least the interval.
        if (enter_request[adapter] || select_grant[adapter]) begin
          grant_age[adapter]   <= 16'd1;
          restart_due[adapter] <= 1'b0;
          repeat_due[adapter]  <= 1'b0;
        end else if (grant_departed[adapter]) begin
          grant_age[adapter]   <= 16'(1 + SELECT_TO_PORT);
          restart_due[adapter] <= 1'b0;
          repeat_due[adapter]  <= 1'b0;
        end else begin
          grant_age[adapter]   <= age_step[adapter];
          restart_due[adapter] <= age_step[adapter] >= restart_interval;
          repeat_due[adapter]  <= age_step[adapter] >= grant_interval;
        end

        if (select_grant[adapter]) begin
          hold_off[adapter] <= HOLD_OFF;
        end else if (grant_departed[adapter]) begin
          hold_off[adapter] <= HOLD_OFF - 4'(SELECT_TO_PORT);
        end else if (hold_off[adapter] != 4'd0) begin
          hold_off[adapter] <= hold_off[adapter] - 4'd1;
        end

        // Protocol beats owed
        if (answer_now[adapter]) begin
          answer_pending[adapter] <= 1'b1;
        end else if (select_answer[adapter] || (clear_now[adapter] && !confirm_now[adapter])) begin
          answer_pending[adapter] <= 1'b0;
        end

        if (enter_request[adapter]) begin
          quiet[adapter] <= 1'b1;
        end else if (select_grant[adapter] || state[adapter] != LINK_REQUEST) begin
          quiet[adapter] <= 1'b0;
        end

        if (grant_taken[adapter]) begin
          grant_in_transit[adapter] <= 1'b1;
        end else if (grant_departed[adapter] || clear_pulse[adapter]) begin
          grant_in_transit[adapter] <= 1'b0;
        end

        if (confirm_now[adapter]) begin
          confirm_pending[adapter] <= 1'b1;
        end else if (select_confirm[adapter] || clear_now[adapter]) begin
          confirm_pending[adapter] <= 1'b0;
        end

        // Clear or normal update
        if (clear_now[adapter]) begin
          t1_available[adapter]   <= 5'(T1_CREDITS);
          t2_available[adapter]   <= 4'(T2_CREDITS);
          data_available[adapter] <= 6'(DATA_CREDITS);
          t1_seen[adapter]        <= '0;
          t2_seen[adapter]        <= '0;
          data_seen[adapter]      <= '0;
          t1_freed[adapter]       <= '0;
          t2_freed[adapter]       <= '0;
          data_freed[adapter]     <= '0;
          freed_changed[adapter]  <= 1'b0;
          retry_count[adapter]    <= '0;
        end else begin
          t1_available[adapter]   <= t1_next[adapter];
          t2_available[adapter]   <= t2_next[adapter];
          data_available[adapter] <= data_next[adapter];
          if (take_counts[adapter]) begin
            t1_seen[adapter]   <= far_grant_t1;
            t2_seen[adapter]   <= far_grant_t2;
            data_seen[adapter] <= far_grant_data;
          end
          if (free_here[adapter]) begin
            t1_freed[adapter]      <= t1_freed[adapter] + 8'(!local_free_type);
            t2_freed[adapter]      <= t2_freed[adapter] + 8'(local_free_type);
            data_freed[adapter]    <= data_freed[adapter] + 16'(local_free_blocks);
            freed_changed[adapter] <= 1'b1;
          end else if (select_grant[adapter]) begin
            freed_changed[adapter] <= 1'b0;
          end
          retry_count[adapter] <= retry_next[adapter];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reports to the other groups
  // --------------------------------------------------------------------------

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      grant_valid          <= 1'b0;
      rewind_valid         <= 1'b0;
      replay_sent          <= '0;
      replay_sent_last     <= '0;
      replay_request_count <= '0;
      restart_count        <= '0;
    end else begin
      grant_valid          <= |take_counts;
      rewind_valid         <= far_replay_valid
                           && state[far_replay_adapter] == LINK_RUNNING
                           && !clear_pulse[far_replay_adapter]
                           && far_replay_unit <= 3'(LAST_UNIT);
      replay_sent          <= select_stream | stream_dropped;
      replay_sent_last     <= replay_sent;
      replay_request_count <= select_replay;
      restart_count        <= restart_now;
    end
  end

  always_ff @(posedge clock) begin
    if (far_grant_valid) begin
      grant_adapter  <= far_grant_adapter;
      grant_t1_freed <= far_grant_t1;
      grant_t2_freed <= far_grant_t2;
    end
    if (far_replay_valid) begin
      rewind_adapter <= far_replay_adapter;
      rewind_type    <= far_replay_type;
      rewind_tag     <= far_replay_tag;
    end
  end

  // --------------------------------------------------------------------------
  // Link outputs
  // --------------------------------------------------------------------------

  always_comb begin
    for (int adapter = 0; adapter < ADAPTERS; adapter++) begin
      logic confirm_in_flight;
      confirm_in_flight = (staged_valid && staged_confirm && staged_adapter == 2'(adapter))
                       || (ctrl_valid && ctrl_confirm && ctrl_adapter == 2'(adapter));

      // Tunneled packets wait until the plain grant that confirms the restart
      // has been handed to the transmitter.
      link_running[adapter]   = state[adapter] == LINK_RUNNING
                             && !clear_pulse[adapter]
                             && !confirm_pending[adapter]
                             && !confirm_in_flight;
      adapter_accept[adapter] = state[adapter] == LINK_RUNNING && !clear_pulse[adapter];
      link_accept[adapter]    = state[adapter][1] && !clear_pulse[adapter];
    end
  end

  assign control_pending = staged_valid
                        || ctrl_valid
                        || (|clear_now)
                        || (|clear_pulse)
                        || (|replay_need)
                        || far_grant_valid
                        || far_replay_valid
                        || grant_valid
                        || rewind_valid;

endmodule
