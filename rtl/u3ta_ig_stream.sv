// ----------------------------------------------------------------------------
// u3ta_ig_stream.sv
// Send, release and rewind state of one stream
// ----------------------------------------------------------------------------

module u3ta_ig_stream #(
  parameter int SIZE = 24
) (
  input  logic        clock,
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
  output logic        held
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

  always_ff @(posedge clock) begin
    if (!reset_n || clear) begin
      send_index <= '0;
      send_tag   <= '0;
      send_unit  <= '0;
      new_tag    <= '0;
    end else if (jump) begin
      send_tag   <= jump_tag;
      send_unit  <= '0;
      send_index <= jump_index;
    end else if (schedule && !grant && !replay) begin
      if (send_unit == 3'd0 && send_first) begin
        new_tag <= new_tag + 8'd1;
      end
      if ((send_unit == 3'd0 && !schedule_dph) || (send_unit != 3'd0 && schedule_last)) begin
        send_tag   <= send_tag + 8'd1;
        send_unit  <= '0;
        send_index <= index_step(send_index);
      end else begin
        send_unit <= send_unit + 3'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Release position
  // --------------------------------------------------------------------------

  always_ff @(posedge clock) begin
    if (!reset_n || clear) begin
      release_index <= '0;
      release_tag   <= '0;
      target_tag    <= '0;
    end else begin
      if (release_step) begin
        release_index <= index_step(release_index);
        release_tag   <= release_tag + 8'd1;
      end
      if (grant_moves) begin
        target_tag <= grant_freed;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Rewind timer
  // --------------------------------------------------------------------------

  // Counts down from REWIND_TIMEOUT, a value of zero acting as one.
  always_ff @(posedge clock) begin
    if (!reset_n || clear || !outstanding || grant_moves || timer_apply) begin
      timer     <= rewind_timeout;
      timer_due <= 1'b0;
    end else if (!timer_due) begin
      timer     <= timer - 16'd1;
      timer_due <= timer[15:1] == 15'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Current packet
  // --------------------------------------------------------------------------

  always_ff @(posedge clock) begin
    if (!reset_n || clear) begin
      info_valid <= 1'b0;
    end else if (schedule && send_unit == 3'd0) begin
      info_valid <= 1'b0;
    end else if (info_load && info_tag == send_tag) begin
      info_valid <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (info_load && info_tag == send_tag) begin
      info_length <= info_length_in;
      info_block  <= info_head;
      info_hop    <= 1'b0;
    end else if (block_advance) begin
      info_block <= block_last;
      info_hop   <= 1'b1;
    end
  end

endmodule
