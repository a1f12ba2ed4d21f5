// ----------------------------------------------------------------------------
// mutant_proof_link.sv
// Credit manager and transmit queue joined as the top joins them
// ----------------------------------------------------------------------------

module u3ta_link
  import u3ta_pkg::*;
(
  input  logic                         clock_free,
  input  logic                         clock,
  input  logic [ADAPTERS-1:0]          adapter_clock,
  input  logic [ADAPTERS-1:0]          adapter_open,
  input  logic                         reset_n,

  input  logic                         config_loaded,
  input  logic [ADAPTERS-1:0]          adapter_enable,
  input  logic [15:0]                  grant_interval,
  input  logic [15:0]                  restart_interval,
  input  logic [7:0]                   retry_limit,
  input  logic [15:0]                  rewind_timeout,

  output logic [ADAPTERS-1:0][1:0]     link_state,
  output logic [ADAPTERS-1:0]          adapter_accept,
  output logic [ADAPTERS-1:0]          link_accept,
  output logic [ADAPTERS-1:0]          link_quiet,
  output logic [ADAPTERS-1:0]          tx_clear,
  output logic [ADAPTERS-1:0]          rx_clear,
  output logic [ADAPTERS-1:0]          clear_next,
  output logic [ADAPTERS-1:0]          adapter_work,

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

  output logic [ADAPTERS-1:0]          replay_request_count,
  output logic [ADAPTERS-1:0]          restart_count,
  output logic                         control_pending,
  output logic [ADAPTERS-1:0]          tx_count_rewinds,

  output logic                         tun_out_valid,
  input  logic                         tun_out_ready,
  output logic [127:0]                 tun_out_data,
  output logic [1:0]                   tun_out_adapter,
  output logic                         tun_out_last,
  output logic [3:0]                   tun_out_bytes,
  output logic                         tun_out_error,
  // tun_out_mark is taken out for sources whose transmit queue lacks it
  output logic                         tun_out_mark,

  input  logic                         entry_write_enable,
  input  logic [6:0]                   entry_write_address,
  input  logic [127:0]                 entry_write_data,
  input  logic [STREAMS-1:0][7:0]      stream_write_tag,

  input  logic                         data_write_valid,
  input  logic [7:0]                   data_write_address,
  input  logic [1:0]                   data_write_halves,
  input  logic [255:0]                 data_write_data,
  output logic                         data_write_slot,

  output logic [ADAPTERS-1:0][4:0]     free_block,
  input  logic                         block_allocate_valid,
  input  logic [6:0]                   block_allocate_block,
  input  logic [4:0]                   block_allocate_owner,
  input  logic                         block_allocate_link,
  input  logic [6:0]                   block_allocate_previous,

  input  logic                         open_valid,
  input  logic [6:0]                   open_entry,
  input  logic [2:0]                   open_units,
  input  logic                         close_valid,
  input  logic [6:0]                   close_entry,
  input  logic                         close_error,

  output logic                         queue_release_valid,
  output logic [2:0]                   queue_release_stream,
  output logic [4:0]                   queue_release_blocks,

  input  logic                         segment_busy,
  input  logic [ADAPTERS-1:0]          segment_adapter_busy,
  output logic                         busy,
  output logic [ADAPTERS-1:0]          adapter_busy
);

  // Nets between the two units alone
  logic                        ctrl_valid;
  logic                        ctrl_ready;
  logic [1:0]                  ctrl_adapter;
  logic [127:0]                ctrl_data;
  logic [ADAPTERS-1:0]         link_running;
  logic                        grant_valid;
  logic [1:0]                  grant_adapter;
  logic [7:0]                  grant_t1_freed;
  logic [7:0]                  grant_t2_freed;
  logic                        rewind_valid;
  logic [1:0]                  rewind_adapter;
  logic                        rewind_type;
  logic [7:0]                  rewind_tag;
  logic [ADAPTERS-1:0][4:0]    far_t1_credits;
  logic [ADAPTERS-1:0][3:0]    far_t2_credits;
  logic [ADAPTERS-1:0][5:0]    far_data_credits;
  logic                        consume_valid;
  logic [1:0]                  consume_adapter;
  logic                        consume_type;
  logic [4:0]                  consume_blocks;
  logic [ADAPTERS-1:0]         tx_rewound;

  // Every other pin takes the net or port of its own name.
  u3ta_credit_mgr u_credit_mgr (
    .clock        (clock_free),
    .tun_out_kind (tun_out_data[1:0]),
    .*
  );

  u3ta_tx_queue u_tx_queue (.*);

endmodule
