// ----------------------------------------------------------------------------
// u3ta.sv
// USB3 tunnel adapter top level
// ----------------------------------------------------------------------------

module u3ta
  import u3ta_pkg::*;
#(
  parameter int REORDER_ENTRIES = 32
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // Hub side
  input  logic         hub_in_valid,
  output logic         hub_in_ready,
  input  logic [127:0] hub_in_data,
  input  logic [1:0]   hub_in_adapter,
  input  logic         hub_in_last,
  input  logic [3:0]   hub_in_bytes,
  input  logic         hub_in_header,
  input  logic         hub_in_periodic,

  output logic         hub_out_valid,
  input  logic         hub_out_ready,
  output logic [127:0] hub_out_data,
  output logic [1:0]   hub_out_adapter,
  output logic         hub_out_last,
  output logic [3:0]   hub_out_bytes,
  output logic         hub_out_header,
  output logic         hub_out_periodic,

  // Transport side
  output logic         tun_out_valid,
  input  logic         tun_out_ready,
  output logic [127:0] tun_out_data,
  output logic [1:0]   tun_out_adapter,
  output logic         tun_out_last,
  output logic [3:0]   tun_out_bytes,
  output logic         tun_out_error,

  input  logic         tun_in_valid,
  output logic         tun_in_ready,
  input  logic [127:0] tun_in_data,
  input  logic [1:0]   tun_in_adapter,
  input  logic         tun_in_last,
  input  logic [3:0]   tun_in_bytes,
  input  logic         tun_in_error,

  // Register ring
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  // Scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int ENTRY_BITS = $clog2(REORDER_ENTRIES);

  // The chains are stitched after placement, which replaces this tie.
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic                clock_free;
  logic                clk_ig;
  logic                clk_eg;
  logic [ADAPTERS-1:0] clk_ig_adapter;
  logic [ADAPTERS-1:0] clk_eg_adapter;

  logic                ingress_enable;
  logic                egress_enable;
  logic [ADAPTERS-1:0] ingress_adapter_enable;
  logic [ADAPTERS-1:0] egress_adapter_enable;
  logic [ADAPTERS-1:0] ingress_adapter_open;
  logic [ADAPTERS-1:0] egress_adapter_open;

  logic                core_reset_n;
  logic                ring_reset_n;

  u3ta_clock_gate u_gate_free (
    .clock       (core_clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clock (clock_free)
  );

  u3ta_clock_gate u_gate_ig (
    .clock       (core_clk),
    .enable      (ingress_enable),
    .test_enable (scan_en),
    .gated_clock (clk_ig)
  );

  u3ta_clock_gate u_gate_eg (
    .clock       (core_clk),
    .enable      (egress_enable),
    .test_enable (scan_en),
    .gated_clock (clk_eg)
  );

  // Whether each adapter gate passes the edge that ends the cycle, for the
  // checks behind the gates
  assign ingress_adapter_open = ingress_adapter_enable | {ADAPTERS{scan_en}};
  assign egress_adapter_open  = egress_adapter_enable | {ADAPTERS{scan_en}};

  for (genvar adapter = 0; adapter < ADAPTERS; adapter++) begin : adapter_gates
    u3ta_clock_gate u_gate_ig_adapter (
      .clock       (core_clk),
      .enable      (ingress_adapter_enable[adapter]),
      .test_enable (scan_en),
      .gated_clock (clk_ig_adapter[adapter])
    );

    u3ta_clock_gate u_gate_eg_adapter (
      .clock       (core_clk),
      .enable      (egress_adapter_enable[adapter]),
      .test_enable (scan_en),
      .gated_clock (clk_eg_adapter[adapter])
    );
  end

  u3ta_reset_sync u_core_reset_sync (
    .clock       (clock_free),
    .reset_in_n  (core_rst_n),
    .reset_out_n (core_reset_n)
  );

  u3ta_reset_sync u_ring_reset_sync (
    .clock       (ring_clk),
    .reset_in_n  (ring_rst_n),
    .reset_out_n (ring_reset_n)
  );

  // --------------------------------------------------------------------------
  // Handshake outputs in reset
  // --------------------------------------------------------------------------

  // The synchronized resets assert without a clock edge, so these outputs are
  // low as soon as a reset falls. Their registers are cleared only at the
  // next edge of their clock. Each core edge takes its own synchronizer,
  // placed by its pins, which keeps the port paths off the heavily loaded
  // core reset and short against the port budgets.
  logic hub_port_reset_n;
  logic tun_port_reset_n;
  logic hub_in_ready_register;
  logic tun_in_ready_register;
  logic hub_out_valid_register;
  logic tun_out_valid_register;
  logic ring_out_valid_register;

  u3ta_reset_sync u_hub_port_reset_sync (
    .clock       (clock_free),
    .reset_in_n  (core_rst_n),
    .reset_out_n (hub_port_reset_n)
  );

  u3ta_reset_sync u_tun_port_reset_sync (
    .clock       (clock_free),
    .reset_in_n  (core_rst_n),
    .reset_out_n (tun_port_reset_n)
  );

  assign hub_in_ready   = hub_in_ready_register && hub_port_reset_n;
  assign hub_out_valid  = hub_out_valid_register && hub_port_reset_n;
  assign tun_in_ready   = tun_in_ready_register && tun_port_reset_n;
  assign tun_out_valid  = tun_out_valid_register && tun_port_reset_n;
  assign ring_out_valid = ring_out_valid_register && ring_reset_n;

  // --------------------------------------------------------------------------
  // Control group signals
  // --------------------------------------------------------------------------

  // Configuration
  logic [3:0]                         ring_adapter_enable;
  logic [15:0]                        ring_replay_timeout;
  logic [15:0]                        ring_rewind_timeout;
  logic [15:0]                        ring_grant_interval;
  logic [15:0]                        ring_restart_interval;
  logic [7:0]                         ring_retry_limit;
  logic [ADAPTERS*COUNTERS-1:0][31:0] counter_copy;
  logic [8:0]                         status_copy;

  logic                               config_loaded;
  logic [ADAPTERS-1:0]                adapter_enable;
  logic [15:0]                        replay_timeout;
  logic [15:0]                        rewind_timeout;
  logic [15:0]                        grant_interval;
  logic [15:0]                        restart_interval;
  logic [7:0]                         retry_limit;
  logic [ADAPTERS*COUNTERS-1:0][31:0] counter_value;

  // Link control
  logic                               ctrl_valid;
  logic                               ctrl_ready;
  logic [1:0]                         ctrl_adapter;
  logic [127:0]                       ctrl_data;
  logic [ADAPTERS-1:0][1:0]           link_state;
  logic [ADAPTERS-1:0]                link_running;
  logic [ADAPTERS-1:0]                adapter_accept;
  logic [ADAPTERS-1:0]                link_accept;
  logic [ADAPTERS-1:0]                link_quiet;
  logic [ADAPTERS-1:0]                tx_clear;
  logic [ADAPTERS-1:0]                rx_clear;
  logic [ADAPTERS-1:0]                clear_next;
  logic                               control_pending;

  // Transmit side
  logic                               grant_valid;
  logic [1:0]                         grant_adapter;
  logic [7:0]                         grant_t1_freed;
  logic [7:0]                         grant_t2_freed;
  logic                               rewind_valid;
  logic [1:0]                         rewind_adapter;
  logic                               rewind_type;
  logic [7:0]                         rewind_tag;
  logic [ADAPTERS-1:0][4:0]           far_t1_credits;
  logic [ADAPTERS-1:0][3:0]           far_t2_credits;
  logic [ADAPTERS-1:0][5:0]           far_data_credits;
  logic                               consume_valid;
  logic [1:0]                         consume_adapter;
  logic                               consume_type;
  logic [4:0]                         consume_blocks;
  logic [ADAPTERS-1:0]                tx_rewound;

  // Receive side
  logic                               far_grant_valid;
  logic [1:0]                         far_grant_adapter;
  logic [7:0]                         far_grant_t1;
  logic [7:0]                         far_grant_t2;
  logic [15:0]                        far_grant_data;
  logic                               far_grant_request;
  logic                               far_grant_answer;
  logic                               far_replay_valid;
  logic [1:0]                         far_replay_adapter;
  logic                               far_replay_type;
  logic [7:0]                         far_replay_tag;
  logic [2:0]                         far_replay_unit;
  logic [STREAMS-1:0]                 replay_need;
  logic [STREAMS-1:0][10:0]           replay_position;
  logic [STREAMS-1:0]                 replay_sent;
  logic [ADAPTERS-1:0]                rx_progress;
  logic                               local_free_valid;
  logic [1:0]                         local_free_adapter;
  logic                               local_free_type;
  logic [4:0]                         local_free_blocks;

  // Counter events
  logic [ADAPTERS-1:0]                ig_count_packets;
  logic [ADAPTERS-1:0]                ig_count_header_errors;
  logic [ADAPTERS-1:0]                ig_count_payload_errors;
  logic [ADAPTERS-1:0]                ig_count_discards;
  logic [ADAPTERS-1:0]                tx_count_rewinds;
  logic [ADAPTERS-1:0]                eg_count_packets;
  logic [ADAPTERS-1:0]                eg_count_hec_errors;
  logic [ADAPTERS-1:0]                eg_count_drops;
  logic [ADAPTERS-1:0]                eg_count_duplicates;
  logic [ADAPTERS-1:0]                replay_request_count;
  logic [ADAPTERS-1:0]                restart_count;
  logic [ADAPTERS-1:0]                ig_restart_discards;
  logic [ADAPTERS-1:0]                eg_restart_discards;
  logic [ADAPTERS-1:0]                ingress_count_activity;
  logic [ADAPTERS-1:0]                egress_count_activity;

  // Activity
  logic                               ingress_busy;
  logic [ADAPTERS-1:0]                ingress_adapter_busy;
  logic                               egress_busy;
  logic [ADAPTERS-1:0]                egress_adapter_busy;
  logic [ADAPTERS-1:0]                ingress_adapter_work;
  logic [ADAPTERS-1:0]                egress_adapter_work;

  // --------------------------------------------------------------------------
  // Control group
  // --------------------------------------------------------------------------

  u3ta_ring_station u_ring_station (
    .clock            (ring_clk),
    .reset_n          (ring_reset_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid_register),
    .ring_out_data    (ring_out_data),
    .adapter_enable   (ring_adapter_enable),
    .replay_timeout   (ring_replay_timeout),
    .rewind_timeout   (ring_rewind_timeout),
    .grant_interval   (ring_grant_interval),
    .restart_interval (ring_restart_interval),
    .retry_limit      (ring_retry_limit),
    .counter_copy     (counter_copy),
    .status_copy      (status_copy)
  );

  u3ta_csr_bridge u_csr_bridge (
    .core_rst_n            (core_rst_n),
    .ring_rst_n            (ring_rst_n),
    .ring_clock            (ring_clk),
    .ring_reset_n          (ring_reset_n),
    .ring_adapter_enable   (ring_adapter_enable),
    .ring_replay_timeout   (ring_replay_timeout),
    .ring_rewind_timeout   (ring_rewind_timeout),
    .ring_grant_interval   (ring_grant_interval),
    .ring_restart_interval (ring_restart_interval),
    .ring_retry_limit      (ring_retry_limit),
    .counter_copy          (counter_copy),
    .status_copy           (status_copy),
    .core_clock            (clock_free),
    .core_reset_n          (core_reset_n),
    .config_loaded         (config_loaded),
    .adapter_enable        (adapter_enable),
    .replay_timeout        (replay_timeout),
    .rewind_timeout        (rewind_timeout),
    .grant_interval        (grant_interval),
    .restart_interval      (restart_interval),
    .retry_limit           (retry_limit),
    .counter_value         (counter_value),
    .link_state            (link_state)
  );

  u3ta_credit_mgr u_credit_mgr (
    .clock                (clock_free),
    .reset_n              (core_reset_n),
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
    .clear_next           (clear_next),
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
    .tun_out_valid        (tun_out_valid_register),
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

  // An adapter in its quiet interval ignores every beat, so its HEC errors
  // are not counted either.
  u3ta_counters u_counters (
    .clock                   (clock_free),
    .ingress_adapter_clock   (clk_ig_adapter),
    .egress_adapter_clock    (clk_eg_adapter),
    .ingress_adapter_open    (ingress_adapter_open),
    .egress_adapter_open     (egress_adapter_open),
    .reset_n                 (core_reset_n),
    .ig_count_packets        (ig_count_packets),
    .ig_count_header_errors  (ig_count_header_errors),
    .ig_count_payload_errors (ig_count_payload_errors),
    .ig_count_discards       (ig_count_discards),
    .tx_count_rewinds        (tx_count_rewinds),
    .eg_count_packets        (eg_count_packets),
    .eg_count_hec_errors     (eg_count_hec_errors & ~link_quiet),
    .eg_count_drops          (eg_count_drops),
    .eg_count_duplicates     (eg_count_duplicates),
    .replay_request_count    (replay_request_count),
    .restart_count           (restart_count),
    .ig_restart_discards     (ig_restart_discards),
    .eg_restart_discards     (eg_restart_discards),
    .ingress_count_activity  (ingress_count_activity),
    .egress_count_activity   (egress_count_activity),
    .counter_value           (counter_value)
  );

  u3ta_clock_ctrl u_clock_ctrl (
    .clock                  (clock_free),
    .reset_n                (core_reset_n),
    .hub_in_valid           (hub_in_valid),
    .tun_in_valid           (tun_in_valid),
    .tun_in_ready           (tun_in_ready_register),
    .tun_in_adapter         (tun_in_adapter),
    .ingress_busy           (ingress_busy),
    .ingress_adapter_busy   (ingress_adapter_busy),
    .egress_busy            (egress_busy),
    .egress_adapter_busy    (egress_adapter_busy),
    .control_pending        (control_pending),
    .ingress_count_activity (ingress_count_activity),
    .egress_count_activity  (egress_count_activity),
    .clear_next             (clear_next),
    .ingress_adapter_work   (ingress_adapter_work),
    .egress_adapter_work    (egress_adapter_work),
    .ingress_enable         (ingress_enable),
    .egress_enable          (egress_enable),
    .ingress_adapter_enable (ingress_adapter_enable),
    .egress_adapter_enable  (egress_adapter_enable)
  );

  // --------------------------------------------------------------------------
  // Ingress path
  // --------------------------------------------------------------------------

  logic                         hub_item_valid;
  logic                         hub_item_ready;
  logic                         hub_item_header;
  logic [1:0]                   hub_item_adapter;
  logic                         hub_item_type;
  logic [127:0]                 hub_item_data;
  logic                         hub_item_dph;
  logic [10:0]                  hub_item_length;
  logic [4:0]                   hub_item_blocks;
  logic [4:0]                   hub_item_bytes;
  logic                         hub_item_last;
  logic                         hub_verdict_valid;
  logic                         hub_verdict_error;
  logic [1:0]                   hub_verdict_adapter;
  logic                         queue_release_valid;
  logic [2:0]                   queue_release_stream;
  logic [4:0]                   queue_release_blocks;
  logic                         front_busy;
  logic [ADAPTERS-1:0]          front_adapter_busy;
  logic [ADAPTERS-1:0]          front_work;
  logic [ADAPTERS-1:0]          segment_work;
  logic [ADAPTERS-1:0]          queue_work;

  logic                         entry_write_enable;
  logic [6:0]                   entry_write_address;
  logic [127:0]                 entry_write_data;
  logic [STREAMS-1:0][7:0]      stream_write_tag;
  logic                         data_write_valid;
  logic [7:0]                   data_write_address;
  logic [1:0]                   data_write_halves;
  logic [255:0]                 data_write_data;
  logic                         data_write_slot;
  logic [ADAPTERS-1:0][4:0]     free_block;
  logic                         block_allocate_valid;
  logic [6:0]                   block_allocate_block;
  logic [4:0]                   block_allocate_owner;
  logic                         block_allocate_link;
  logic [6:0]                   block_allocate_previous;
  logic                         open_valid;
  logic [6:0]                   open_entry;
  logic [2:0]                   open_units;
  logic                         close_valid;
  logic [6:0]                   close_entry;
  logic                         close_error;
  logic                         segment_busy;
  logic [ADAPTERS-1:0]          segment_adapter_busy;

  assign ingress_adapter_work = front_work | segment_work | queue_work;

  u3ta_ingress u_ingress (
    .clock_free              (clock_free),
    .clock                   (clk_ig),
    .adapter_clock           (clk_ig_adapter),
    .adapter_open            (ingress_adapter_open),
    .reset_n                 (core_reset_n),
    .config_loaded           (config_loaded),
    .adapter_accept          (adapter_accept),
    .tx_clear                (tx_clear),
    .hub_in_valid            (hub_in_valid),
    .hub_in_ready            (hub_in_ready_register),
    .hub_in_data             (hub_in_data),
    .hub_in_adapter          (hub_in_adapter),
    .hub_in_last             (hub_in_last),
    .hub_in_bytes            (hub_in_bytes),
    .hub_in_header           (hub_in_header),
    .hub_in_periodic         (hub_in_periodic),
    .hub_item_valid          (hub_item_valid),
    .hub_item_ready          (hub_item_ready),
    .hub_item_header         (hub_item_header),
    .hub_item_adapter        (hub_item_adapter),
    .hub_item_type           (hub_item_type),
    .hub_item_data           (hub_item_data),
    .hub_item_dph            (hub_item_dph),
    .hub_item_length         (hub_item_length),
    .hub_item_blocks         (hub_item_blocks),
    .hub_item_bytes          (hub_item_bytes),
    .hub_item_last           (hub_item_last),
    .hub_verdict_valid       (hub_verdict_valid),
    .hub_verdict_error       (hub_verdict_error),
    .hub_verdict_adapter     (hub_verdict_adapter),
    .queue_release_valid     (queue_release_valid),
    .queue_release_stream    (queue_release_stream),
    .queue_release_blocks    (queue_release_blocks),
    .ig_count_packets        (ig_count_packets),
    .ig_count_header_errors  (ig_count_header_errors),
    .ig_count_payload_errors (ig_count_payload_errors),
    .ig_count_discards       (ig_count_discards),
    .ig_restart_discards     (ig_restart_discards),
    .front_busy              (front_busy),
    .front_adapter_busy      (front_adapter_busy),
    .adapter_work            (front_work)
  );

  u3ta_segmenter u_segmenter (
    .clock_free              (clock_free),
    .clock                   (clk_ig),
    .adapter_clock           (clk_ig_adapter),
    .adapter_open            (ingress_adapter_open),
    .reset_n                 (core_reset_n),
    .tx_clear                (tx_clear),
    .hub_item_valid          (hub_item_valid),
    .hub_item_ready          (hub_item_ready),
    .hub_item_header         (hub_item_header),
    .hub_item_adapter        (hub_item_adapter),
    .hub_item_type           (hub_item_type),
    .hub_item_data           (hub_item_data),
    .hub_item_dph            (hub_item_dph),
    .hub_item_length         (hub_item_length),
    .hub_item_blocks         (hub_item_blocks),
    .hub_item_bytes          (hub_item_bytes),
    .hub_item_last           (hub_item_last),
    .hub_verdict_valid       (hub_verdict_valid),
    .hub_verdict_error       (hub_verdict_error),
    .hub_verdict_adapter     (hub_verdict_adapter),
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
    .front_busy              (front_busy),
    .front_adapter_busy      (front_adapter_busy),
    .segment_busy            (segment_busy),
    .segment_adapter_busy    (segment_adapter_busy),
    .adapter_work            (segment_work)
  );

  u3ta_tx_queue u_tx_queue (
    .clock_free              (clock_free),
    .clock                   (clk_ig),
    .adapter_clock           (clk_ig_adapter),
    .adapter_open            (ingress_adapter_open),
    .reset_n                 (core_reset_n),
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
    .tun_out_valid           (tun_out_valid_register),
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
    .busy                    (ingress_busy),
    .adapter_busy            (ingress_adapter_busy),
    .adapter_work            (queue_work)
  );

  // --------------------------------------------------------------------------
  // Egress path
  // --------------------------------------------------------------------------

  logic                         egress_unit_busy;
  logic [ADAPTERS-1:0]          egress_unit_adapter_busy;
  logic                         reorder_busy;
  logic [ADAPTERS-1:0]          reorder_adapter_busy;
  logic                         rx_queue_busy;
  logic [ADAPTERS-1:0]          rx_queue_adapter_busy;
  logic                         rebuilder_busy;
  logic [ADAPTERS-1:0]          rebuilder_adapter_busy;
  logic [ADAPTERS-1:0]          egress_unit_work;
  logic [ADAPTERS-1:0]          rx_queue_work;
  logic [ADAPTERS-1:0]          rebuilder_work;

  logic [STREAMS-1:0]           header_space;
  logic [STREAMS-1:0]           header_spare;
  logic [ADAPTERS-1:0][5:0]     block_available;
  logic                         tracker_space;
  logic                         tracker_spare;
  logic                         tracker_freed;
  logic [STREAMS-1:0]           stream_waiting;
  logic                         header_write_valid;
  logic [2:0]                   header_write_stream;
  logic [7:0]                   header_write_tag;
  logic                         header_write_dph;
  logic [10:0]                  header_write_length;
  logic [95:0]                  header_write_data;
  logic                         segment_valid;
  logic [2:0]                   segment_stream;
  logic [7:0]                   segment_tag;
  logic [2:0]                   segment_unit;
  logic [8:0]                   segment_length;
  logic                         segment_last;
  logic                         segment_error;
  logic                         payload_valid;
  logic [127:0]                 payload_data;
  logic                         payload_final;
  logic                         payload_error;

  logic [ADAPTERS-1:0][6:0]     allocate_block;
  logic                         allocate_valid;
  logic [1:0]                   allocate_adapter;
  logic                         link_write_valid;
  logic [6:0]                   link_write_block;
  logic [6:0]                   link_write_next;
  logic                         queue_write_valid;
  logic                         queue_write_high;
  logic                         queue_write_final;
  logic [1:0]                   queue_write_adapter;
  logic                         queue_write_last;
  logic [ENTRY_BITS-1:0]        queue_write_entry;
  logic [7:0]                   queue_write_address;
  logic [127:0]                 queue_write_data;
  logic [6:0]                   queue_write_count;
  logic                         commit_valid;
  logic [ENTRY_BITS-1:0]        commit_entry;
  logic [6:0]                   commit_count;
  logic                         commit_last;
  logic [6:0]                   header_write_index;
  logic                         record_write_valid;
  logic [6:0]                   record_write_index;
  logic [4:0]                   record_write_head;
  logic                         record_write_error;
  logic [1:0]                   lookup_adapter;
  logic                         lookup_type;
  logic [7:0]                   lookup_tag;
  logic                         lookup_take;
  logic                         lookup_hit;
  logic [ENTRY_BITS-1:0]        lookup_entry;
  logic                         progress_valid;
  logic [ENTRY_BITS-1:0]        progress_entry;
  logic [6:0]                   progress_head_block;
  logic [6:0]                   progress_beats;
  logic                         progress_written;
  logic                         progress_error;
  logic                         tracker_free_valid;
  logic [ENTRY_BITS-1:0]        tracker_free_entry;

  logic [STREAMS-1:0]           head_ready;
  logic [STREAMS-1:0]           next_ready;
  logic [STREAMS-1:0][7:0]      head_tag;
  logic                         record_dph;
  logic [10:0]                  record_length;
  logic [6:0]                   record_head;
  logic                         record_error;
  logic                         header_pop_valid;
  logic [2:0]                   header_pop_stream;
  logic [95:0]                  header_read_data;
  logic                         data_read_slot;
  logic                         data_read_valid;
  logic [7:0]                   data_read_address;
  logic [255:0]                 data_read_data;
  logic [6:0]                   link_read_block;
  logic [6:0]                   link_read_next;
  logic                         block_free_valid;
  logic [6:0]                   block_free_block;
  logic                         abort_valid;
  logic [1:0]                   abort_adapter;

  assign egress_busy         = egress_unit_busy || reorder_busy || rx_queue_busy || rebuilder_busy;
  assign egress_adapter_busy = egress_unit_adapter_busy
                             | reorder_adapter_busy
                             | rx_queue_adapter_busy
                             | rebuilder_adapter_busy;

  // The tracker's busy terms are its entries and write context of each
  // adapter, which are exactly its work for the receive queue.
  assign egress_adapter_work = egress_unit_work
                             | reorder_adapter_busy
                             | rx_queue_work
                             | rebuilder_work;

  u3ta_egress u_egress (
    .clock_free          (clock_free),
    .clock               (clk_eg),
    .adapter_clock       (clk_eg_adapter),
    .adapter_open        (egress_adapter_open),
    .reset_n             (core_reset_n),
    .config_loaded       (config_loaded),
    .replay_timeout      (replay_timeout),
    .link_accept         (link_accept),
    .rx_clear            (rx_clear),
    .replay_sent         (replay_sent),
    .tun_in_valid        (tun_in_valid),
    .tun_in_ready        (tun_in_ready_register),
    .tun_in_data         (tun_in_data),
    .tun_in_adapter      (tun_in_adapter),
    .tun_in_last         (tun_in_last),
    .tun_in_bytes        (tun_in_bytes),
    .tun_in_error        (tun_in_error),
    .far_grant_valid     (far_grant_valid),
    .far_grant_adapter   (far_grant_adapter),
    .far_grant_t1        (far_grant_t1),
    .far_grant_t2        (far_grant_t2),
    .far_grant_data      (far_grant_data),
    .far_grant_request   (far_grant_request),
    .far_grant_answer    (far_grant_answer),
    .far_replay_valid    (far_replay_valid),
    .far_replay_adapter  (far_replay_adapter),
    .far_replay_type     (far_replay_type),
    .far_replay_tag      (far_replay_tag),
    .far_replay_unit     (far_replay_unit),
    .replay_need         (replay_need),
    .replay_position     (replay_position),
    .rx_progress         (rx_progress),
    .eg_count_hec_errors (eg_count_hec_errors),
    .eg_count_drops      (eg_count_drops),
    .eg_count_duplicates (eg_count_duplicates),
    .busy                (egress_unit_busy),
    .adapter_busy        (egress_unit_adapter_busy),
    .adapter_work        (egress_unit_work),
    .header_space        (header_space),
    .header_spare        (header_spare),
    .block_available     (block_available),
    .tracker_space       (tracker_space),
    .tracker_spare       (tracker_spare),
    .tracker_freed       (tracker_freed),
    .stream_waiting      (stream_waiting),
    .header_write_valid  (header_write_valid),
    .header_write_stream (header_write_stream),
    .header_write_tag    (header_write_tag),
    .header_write_dph    (header_write_dph),
    .header_write_length (header_write_length),
    .header_write_data   (header_write_data),
    .segment_valid       (segment_valid),
    .segment_stream      (segment_stream),
    .segment_tag         (segment_tag),
    .segment_unit        (segment_unit),
    .segment_length      (segment_length),
    .segment_last        (segment_last),
    .segment_error       (segment_error),
    .payload_valid       (payload_valid),
    .payload_data        (payload_data),
    .payload_final       (payload_final),
    .payload_error       (payload_error)
  );

  u3ta_reorder #(
    .REORDER_ENTRIES (REORDER_ENTRIES)
  ) u_reorder (
    .clock               (clk_eg),
    .reset_n             (core_reset_n),
    .rx_clear            (rx_clear),
    .busy                (reorder_busy),
    .adapter_busy        (reorder_adapter_busy),
    .header_write_valid  (header_write_valid),
    .header_write_dph    (header_write_dph),
    .header_write_stream (header_write_stream),
    .header_write_tag    (header_write_tag),
    .segment_valid       (segment_valid),
    .segment_stream      (segment_stream),
    .segment_tag         (segment_tag),
    .segment_unit        (segment_unit),
    .segment_length      (segment_length),
    .segment_last        (segment_last),
    .segment_error       (segment_error),
    .payload_valid       (payload_valid),
    .payload_data        (payload_data),
    .payload_final       (payload_final),
    .payload_error       (payload_error),
    .tracker_space       (tracker_space),
    .tracker_spare       (tracker_spare),
    .tracker_freed       (tracker_freed),
    .header_write_index  (header_write_index),
    .allocate_block      (allocate_block),
    .allocate_valid      (allocate_valid),
    .allocate_adapter    (allocate_adapter),
    .link_write_valid    (link_write_valid),
    .link_write_block    (link_write_block),
    .link_write_next     (link_write_next),
    .queue_write_valid   (queue_write_valid),
    .queue_write_high    (queue_write_high),
    .queue_write_final   (queue_write_final),
    .queue_write_last    (queue_write_last),
    .queue_write_adapter (queue_write_adapter),
    .queue_write_entry   (queue_write_entry),
    .queue_write_address (queue_write_address),
    .queue_write_data    (queue_write_data),
    .queue_write_count   (queue_write_count),
    .commit_valid        (commit_valid),
    .commit_entry        (commit_entry),
    .commit_count        (commit_count),
    .commit_last         (commit_last),
    .record_write_valid  (record_write_valid),
    .record_write_index  (record_write_index),
    .record_write_head   (record_write_head),
    .record_write_error  (record_write_error),
    .lookup_adapter      (lookup_adapter),
    .lookup_type         (lookup_type),
    .lookup_tag          (lookup_tag),
    .lookup_take         (lookup_take),
    .lookup_hit          (lookup_hit),
    .lookup_entry        (lookup_entry),
    .progress_valid      (progress_valid),
    .progress_entry      (progress_entry),
    .progress_head_block (progress_head_block),
    .progress_beats      (progress_beats),
    .progress_written    (progress_written),
    .progress_error      (progress_error),
    .tracker_free_valid  (tracker_free_valid),
    .tracker_free_entry  (tracker_free_entry)
  );

  u3ta_rx_queue #(
    .REORDER_ENTRIES (REORDER_ENTRIES)
  ) u_rx_queue (
    .clock_free          (clock_free),
    .clock               (clk_eg),
    .adapter_clock       (clk_eg_adapter),
    .adapter_open        (egress_adapter_open),
    .reset_n             (core_reset_n),
    .rx_clear            (rx_clear),
    .eg_restart_discards (eg_restart_discards),
    .local_free_valid    (local_free_valid),
    .local_free_adapter  (local_free_adapter),
    .local_free_type     (local_free_type),
    .local_free_blocks   (local_free_blocks),
    .busy                (rx_queue_busy),
    .adapter_busy        (rx_queue_adapter_busy),
    .adapter_work        (rx_queue_work),
    .header_write_valid  (header_write_valid),
    .header_write_stream (header_write_stream),
    .header_write_dph    (header_write_dph),
    .header_write_length (header_write_length),
    .header_write_data   (header_write_data),
    .segment_valid       (segment_valid),
    .segment_stream      (segment_stream),
    .segment_length      (segment_length),
    .stream_waiting      (stream_waiting),
    .header_space        (header_space),
    .header_spare        (header_spare),
    .block_available     (block_available),
    .header_write_index  (header_write_index),
    .allocate_block      (allocate_block),
    .allocate_valid      (allocate_valid),
    .allocate_adapter    (allocate_adapter),
    .link_write_valid    (link_write_valid),
    .link_write_block    (link_write_block),
    .link_write_next     (link_write_next),
    .queue_write_valid   (queue_write_valid),
    .queue_write_high    (queue_write_high),
    .queue_write_final   (queue_write_final),
    .queue_write_last    (queue_write_last),
    .queue_write_adapter (queue_write_adapter),
    .queue_write_entry   (queue_write_entry),
    .queue_write_address (queue_write_address),
    .queue_write_data    (queue_write_data),
    .queue_write_count   (queue_write_count),
    .commit_valid        (commit_valid),
    .commit_entry        (commit_entry),
    .commit_count        (commit_count),
    .commit_last         (commit_last),
    .record_write_valid  (record_write_valid),
    .record_write_index  (record_write_index),
    .record_write_head   (record_write_head),
    .record_write_error  (record_write_error),
    .head_ready          (head_ready),
    .next_ready          (next_ready),
    .head_tag            (head_tag),
    .record_stream       ({lookup_adapter, lookup_type}),
    .record_dph          (record_dph),
    .record_length       (record_length),
    .record_head         (record_head),
    .record_error        (record_error),
    .header_pop_valid    (header_pop_valid),
    .header_pop_stream   (header_pop_stream),
    .header_read_data    (header_read_data),
    .data_read_slot      (data_read_slot),
    .data_read_valid     (data_read_valid),
    .data_read_address   (data_read_address),
    .data_read_data      (data_read_data),
    .link_read_block     (link_read_block),
    .link_read_next      (link_read_next),
    .block_free_valid    (block_free_valid),
    .block_free_block    (block_free_block),
    .abort_valid         (abort_valid),
    .abort_adapter       (abort_adapter)
  );

  u3ta_rebuilder #(
    .REORDER_ENTRIES (REORDER_ENTRIES)
  ) u_rebuilder (
    .clock               (clk_eg),
    .reset_n             (core_reset_n),
    .rx_clear            (rx_clear),
    .hub_out_valid       (hub_out_valid_register),
    .hub_out_ready       (hub_out_ready),
    .hub_out_data        (hub_out_data),
    .hub_out_adapter     (hub_out_adapter),
    .hub_out_last        (hub_out_last),
    .hub_out_bytes       (hub_out_bytes),
    .hub_out_header      (hub_out_header),
    .hub_out_periodic    (hub_out_periodic),
    .local_free_valid    (local_free_valid),
    .local_free_adapter  (local_free_adapter),
    .local_free_type     (local_free_type),
    .local_free_blocks   (local_free_blocks),
    .eg_count_packets    (eg_count_packets),
    .busy                (rebuilder_busy),
    .adapter_busy        (rebuilder_adapter_busy),
    .adapter_work        (rebuilder_work),
    .head_ready          (head_ready),
    .next_ready          (next_ready),
    .head_tag            (head_tag),
    .record_dph          (record_dph),
    .record_length       (record_length),
    .record_head         (record_head),
    .record_error        (record_error),
    .header_pop_valid    (header_pop_valid),
    .header_pop_stream   (header_pop_stream),
    .header_read_data    (header_read_data),
    .data_read_slot      (data_read_slot),
    .data_read_valid     (data_read_valid),
    .data_read_address   (data_read_address),
    .data_read_data      (data_read_data),
    .link_read_block     (link_read_block),
    .link_read_next      (link_read_next),
    .block_free_valid    (block_free_valid),
    .block_free_block    (block_free_block),
    .abort_valid         (abort_valid),
    .abort_adapter       (abort_adapter),
    .lookup_adapter      (lookup_adapter),
    .lookup_type         (lookup_type),
    .lookup_tag          (lookup_tag),
    .lookup_take         (lookup_take),
    .lookup_hit          (lookup_hit),
    .lookup_entry        (lookup_entry),
    .progress_valid      (progress_valid),
    .progress_entry      (progress_entry),
    .progress_head_block (progress_head_block),
    .progress_beats      (progress_beats),
    .progress_written    (progress_written),
    .progress_error      (progress_error),
    .tracker_free_valid  (tracker_free_valid),
    .tracker_free_entry  (tracker_free_entry)
  );

endmodule
