// ----------------------------------------------------------------------------
// u3ta_ig_stream.sv
// Send, release and rewind state of one stream
// ----------------------------------------------------------------------------

module u3ta_ig_stream #(
  parameter int SIZE = 24
) (
  input  logic        clock_free,
  input  logic        clock,
  input  logic        clock_open,
  input  logic        reset_n,
  input  logic        clear,
  input  logic [15:0] rewind_timeout,
  input  logic [7:0]  write_tag,

  input  logic        schedule,
  input  logic        schedule_dph,
  input  logic        schedule_last,

  input  logic        grant,
  input  logic [7:0]  grant_freed,
  input  logic        replay,
  input  logic [7:0]  replay_tag,
  input  logic        timer_allow,
  input  logic        release_step,

  input  logic        info_load,
  input  logic [7:0]  info_tag,
  input  logic [10:0] info_length_in,
  input  logic [6:0]  info_head,
  input  logic        block_advance,
  input  logic [6:0]  block_last,

  output logic [4:0]  send_index,
  output logic [7:0]  send_tag,
  output logic [2:0]  send_unit,
  output logic        send_first,
  output logic        send_available,
  output logic [4:0]  release_index,
  output logic        release_pending,
  output logic        timer_due,
  output logic        rewound,
  output logic        info_valid,
  output logic [10:0] info_length,
  output logic [6:0]  info_block,
  output logic        info_hop,
  output logic        held,
  output logic        work
);

  logic [7:0]  release_tag;
  logic [7:0]  target_tag;
  logic [7:0]  new_tag;
  logic [15:0] timer;

  // --------------------------------------------------------------------------
  // Positions relative to the oldest held packet
  // --------------------------------------------------------------------------

  function automatic logic [4:0] index_add(input logic [4:0] base, input logic [5:0] offset);
    logic [5:0] sum;
    sum = 6'(base) + 6'(offset);
    if (sum >= 6'(SIZE)) begin
      sum = sum - 6'(SIZE);
    end
    return 5'(sum);
  endfunction

  function automatic logic [4:0] index_step(input logic [4:0] index);
    return (index == 5'(SIZE - 1)) ? 5'd0 : index + 5'd1;
  endfunction

  logic [7:0]  sent_ahead;
  logic [7:0]  written_ahead;
  logic [7:0]  send_ahead;
  logic [7:0]  freed_ahead;
  logic [7:0]  replay_ahead;
  logic        grant_moves;
  logic        grant_jump;
  logic        replay_apply;
  logic        timer_apply;
  logic        jump;
  logic [7:0]  jump_tag;
  logic [4:0]  jump_index;
  logic        outstanding;

  assign sent_ahead    = new_tag - target_tag;
  assign written_ahead = write_tag - target_tag;
  assign send_ahead    = send_tag - target_tag;
  assign freed_ahead   = grant_freed - target_tag;
  assign replay_ahead  = replay_tag - target_tag;

  assign grant_moves  = grant && freed_ahead != 8'd0 && freed_ahead <= sent_ahead;
  assign grant_jump   = grant_moves && send_ahead < freed_ahead;
  assign replay_apply = replay && !grant && replay_ahead <= sent_ahead && replay_ahead < written_ahead;
  assign timer_apply  = timer_due && timer_allow && !grant && !replay;
  assign outstanding  = new_tag != target_tag;

  // Grants, replay requests and the timer move the send position to unit 0
  // of a held tag, at most one of them in a cycle.
  assign jump       = grant_jump || replay_apply || timer_apply;
  assign jump_tag   = grant ? grant_freed : (replay ? replay_tag : target_tag);
  assign jump_index = index_add(release_index, 6'(jump_tag - release_tag));

  assign send_first      = send_tag == new_tag;
  assign send_available  = send_tag != write_tag;
  assign release_pending = release_tag != target_tag;
  assign rewound         = !clear && (replay_apply || timer_apply);
  assign held            = release_tag != write_tag || timer_due;

  // --------------------------------------------------------------------------
  // Send position
  // --------------------------------------------------------------------------

  logic [4:0] send_index_next;
  logic [7:0] send_tag_next;
  logic [2:0] send_unit_next;
  logic [7:0] new_tag_next;

  always_comb begin
    send_index_next = send_index;
    send_tag_next   = send_tag;
    send_unit_next  = send_unit;
    new_tag_next    = new_tag;
    if (clear) begin
      send_index_next = '0;
      send_tag_next   = '0;
      send_unit_next  = '0;
      new_tag_next    = '0;
    end else if (jump) begin
      send_tag_next   = jump_tag;
      send_unit_next  = '0;
      send_index_next = jump_index;
    end else if (schedule && !grant && !replay) begin
      if (send_unit == 3'd0 && send_first) begin
        new_tag_next = new_tag + 8'd1;
      end
      if ((send_unit == 3'd0 && !schedule_dph) || (send_unit != 3'd0 && schedule_last)) begin
        send_tag_next   = send_tag + 8'd1;
        send_unit_next  = '0;
        send_index_next = index_step(send_index);
      end else begin
        send_unit_next = send_unit + 3'd1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      send_index <= '0;
      send_tag   <= '0;
      send_unit  <= '0;
      new_tag    <= '0;
    end else begin
      send_index <= send_index_next;
      send_tag   <= send_tag_next;
      send_unit  <= send_unit_next;
      new_tag    <= new_tag_next;
    end
  end

  // --------------------------------------------------------------------------
  // Release position
  // --------------------------------------------------------------------------

  logic [4:0] release_index_next;
  logic [7:0] release_tag_next;
  logic [7:0] target_tag_next;

  always_comb begin
    release_index_next = release_index;
    release_tag_next   = release_tag;
    target_tag_next    = target_tag;
    if (clear) begin
      release_index_next = '0;
      release_tag_next   = '0;
      target_tag_next    = '0;
    end else begin
      if (release_step) begin
        release_index_next = index_step(release_index);
        release_tag_next   = release_tag + 8'd1;
      end
      if (grant_moves) begin
        target_tag_next = grant_freed;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      release_index <= '0;
      release_tag   <= '0;
      target_tag    <= '0;
    end else begin
      release_index <= release_index_next;
      release_tag   <= release_tag_next;
      target_tag    <= target_tag_next;
    end
  end

  // --------------------------------------------------------------------------
  // Rewind timer
  // --------------------------------------------------------------------------

  // Counts down from REWIND_TIMEOUT, a value of zero acting as one. With no
  // packet outstanding the timer is reloaded only when the stream is picked,
  // which is the cycle before a first transmission makes a packet
  // outstanding. It therefore keeps its value while the adapter gate is shut,
  // also across a configuration load, and still starts from the timeout of
  // that cycle.
  logic [15:0] timer_next;
  logic        timer_due_next;
  logic        timer_reload;
  logic        timer_run;

  assign timer_reload = clear || grant_moves || timer_apply || (!outstanding && schedule);
  assign timer_run    = outstanding && !timer_due;

  always_comb begin
    timer_next     = timer;
    timer_due_next = timer_due;
    if (timer_reload) begin
      timer_next     = rewind_timeout;
      timer_due_next = 1'b0;
    end else if (timer_run) begin
      timer_next     = timer - 16'd1;
      timer_due_next = timer[15:1] == 15'd0;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      timer     <= rewind_timeout;
      timer_due <= 1'b0;
    end else begin
      timer     <= timer_next;
      timer_due <= timer_due_next;
    end
  end

  // --------------------------------------------------------------------------
  // Current packet
  // --------------------------------------------------------------------------

  logic        info_take;
  logic        info_valid_next;
  logic [10:0] info_length_next;
  logic [6:0]  info_block_next;
  logic        info_hop_next;

  assign info_take = info_load && info_tag == send_tag;

  always_comb begin
    info_valid_next = info_valid;
    if (clear) begin
      info_valid_next = 1'b0;
    end else if (schedule && send_unit == 3'd0) begin
      info_valid_next = 1'b0;
    end else if (info_take) begin
      info_valid_next = 1'b1;
    end
  end

  always_comb begin
    info_length_next = info_length;
    info_block_next  = info_block;
    info_hop_next    = info_hop;
    if (info_take) begin
      info_length_next = info_length_in;
      info_block_next  = info_head;
      info_hop_next    = 1'b0;
    end else if (block_advance) begin
      info_block_next = block_last;
      info_hop_next   = 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      info_valid <= 1'b0;
    end else begin
      info_valid <= info_valid_next;
    end
  end

  always_ff @(posedge clock) begin
    info_length <= info_length_next;
    info_block  <= info_block_next;
    info_hop    <= info_hop_next;
  end

  // --------------------------------------------------------------------------
  // Adapter work
  // --------------------------------------------------------------------------

  // A stream with something to send, to release or to time loads itself or
  // is picked by the scheduler in the next cycle.
  assign work = send_available || send_unit != 3'd0 || release_pending || outstanding || timer_due;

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
      assert (clock_open || !clear);
      assert (clock_open || !timer_run);
      assert (clock_open || {send_index_next, send_tag_next, send_unit_next, new_tag_next}
                            === {send_index, send_tag, send_unit, new_tag});
      assert (clock_open || {release_index_next, release_tag_next, target_tag_next}
                            === {release_index, release_tag, target_tag});
      assert (clock_open || {timer_next, timer_due_next} === {timer, timer_due});
      assert (clock_open || {info_valid_next, info_length_next, info_block_next, info_hop_next}
                            === {info_valid, info_length, info_block, info_hop});
    end
  end

endmodule
