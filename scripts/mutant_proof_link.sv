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

  u3ta_credit_mgr u_credit_mgr (
    .clock                (clock_free),
    .reset_n              (reset_n),
    .config_loaded        (config_loaded),
    .adapter_enable       (adapter_enable),
    .grant_interval       (grant_interval),
    .restart_interval     (restart_interval),
    .retry_limit          (retry_limit),
    .ctrl_valid           (ctrl_valid),
    .ctrl_ready           (ctrl_ready),
    .ctrl_adapter         (ctrl_adapter),
    .ctrl_data            (ctrl_data),
    .link_state           (link_state),
    .link_running         (link_running),
    .adapter_accept       (adapter_accept),
    .link_accept          (link_accept),
    .link_quiet           (link_quiet),
    .tx_clear             (tx_clear),
    .rx_clear             (rx_clear),
    .grant_valid          (grant_valid),
    .grant_adapter        (grant_adapter),
    .grant_t1_freed       (grant_t1_freed),
    .grant_t2_freed       (grant_t2_freed),
    .rewind_valid         (rewind_valid),
    .rewind_adapter       (rewind_adapter),
    .rewind_type          (rewind_type),
    .rewind_tag           (rewind_tag),
    .far_t1_credits       (far_t1_credits),
    .far_t2_credits       (far_t2_credits),
    .far_data_credits     (far_data_credits),
    .tun_out_valid        (tun_out_valid),
    .tun_out_ready        (tun_out_ready),
    .tun_out_adapter      (tun_out_adapter),
    .tun_out_kind         (tun_out_data[1:0]),
    .tun_out_last         (tun_out_last),
    .consume_valid        (consume_valid),
    .consume_adapter      (consume_adapter),
    .consume_type         (consume_type),
    .consume_blocks       (consume_blocks),
    .tx_rewound           (tx_rewound),
    .far_grant_valid      (far_grant_valid),
    .far_grant_adapter    (far_grant_adapter),
    .far_grant_t1         (far_grant_t1),
    .far_grant_t2         (far_grant_t2),
    .far_grant_data       (far_grant_data),
    .far_grant_request    (far_grant_request),
    .far_grant_answer     (far_grant_answer),
    .far_replay_valid     (far_replay_valid),
    .far_replay_adapter   (far_replay_adapter),
    .far_replay_type      (far_replay_type),
    .far_replay_tag       (far_replay_tag),
    .far_replay_unit      (far_replay_unit),
    .replay_need          (replay_need),
    .replay_position      (replay_position),
    .replay_sent          (replay_sent),
    .rx_progress          (rx_progress),
    .local_free_valid     (local_free_valid),
    .local_free_adapter   (local_free_adapter),
    .local_free_type      (local_free_type),
    .local_free_blocks    (local_free_blocks),
    .replay_request_count (replay_request_count),
    .restart_count        (restart_count),
    .control_pending      (control_pending)
  );

  u3ta_tx_queue u_tx_queue (
    .clock                   (clock),
    .adapter_clock           (adapter_clock),
    .reset_n                 (reset_n),
    .rewind_timeout          (rewind_timeout),
    .ctrl_valid              (ctrl_valid),
    .ctrl_ready              (ctrl_ready),
    .ctrl_adapter            (ctrl_adapter),
    .ctrl_data               (ctrl_data),
    .link_running            (link_running),
    .tx_clear                (tx_clear),
    .grant_valid             (grant_valid),
    .grant_adapter           (grant_adapter),
    .grant_t1_freed          (grant_t1_freed),
    .grant_t2_freed          (grant_t2_freed),
    .rewind_valid            (rewind_valid),
    .rewind_adapter          (rewind_adapter),
    .rewind_type             (rewind_type),
    .rewind_tag              (rewind_tag),
    .far_t1_credits          (far_t1_credits),
    .far_t2_credits          (far_t2_credits),
    .far_data_credits        (far_data_credits),
    .consume_valid           (consume_valid),
    .consume_adapter         (consume_adapter),
    .consume_type            (consume_type),
    .consume_blocks          (consume_blocks),
    .tx_rewound              (tx_rewound),
    .tx_count_rewinds        (tx_count_rewinds),
    .tun_out_valid           (tun_out_valid),
    .tun_out_ready           (tun_out_ready),
    .tun_out_data            (tun_out_data),
    .tun_out_adapter         (tun_out_adapter),
    .tun_out_last            (tun_out_last),
    .tun_out_bytes           (tun_out_bytes),
    .tun_out_error           (tun_out_error),
    .entry_write_enable      (entry_write_enable),
    .entry_write_address     (entry_write_address),
    .entry_write_data        (entry_write_data),
    .stream_write_tag        (stream_write_tag),
    .data_write_valid        (data_write_valid),
    .data_write_address      (data_write_address),
    .data_write_halves       (data_write_halves),
    .data_write_data         (data_write_data),
    .data_write_slot         (data_write_slot),
    .free_block              (free_block),
    .block_allocate_valid    (block_allocate_valid),
    .block_allocate_block    (block_allocate_block),
    .block_allocate_owner    (block_allocate_owner),
    .block_allocate_link     (block_allocate_link),
    .block_allocate_previous (block_allocate_previous),
    .open_valid              (open_valid),
    .open_entry              (open_entry),
    .open_units              (open_units),
    .close_valid             (close_valid),
    .close_entry             (close_entry),
    .close_error             (close_error),
    .queue_release_valid     (queue_release_valid),
    .queue_release_stream    (queue_release_stream),
    .queue_release_blocks    (queue_release_blocks),
    .segment_busy            (segment_busy),
    .segment_adapter_busy    (segment_adapter_busy),
    .busy                    (busy),
    .adapter_busy            (adapter_busy)
  );

endmodule
