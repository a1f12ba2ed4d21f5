// ----------------------------------------------------------------------------
// mutant_proof_front.sv
// Ingress and segmenter joined as the top joins them
// ----------------------------------------------------------------------------

module u3ta_front
  import u3ta_pkg::*;
(
  input  logic                      clock_free,
  input  logic                      clock,
  input  logic [ADAPTERS-1:0]       adapter_clock,
  input  logic                      reset_n,

  input  logic                      config_loaded,
  input  logic [ADAPTERS-1:0]       adapter_accept,
  input  logic [ADAPTERS-1:0]       tx_clear,

  input  logic                      hub_in_valid,
  output logic                      hub_in_ready,
  input  logic [127:0]              hub_in_data,
  input  logic [1:0]                hub_in_adapter,
  input  logic                      hub_in_last,
  input  logic [3:0]                hub_in_bytes,
  input  logic                      hub_in_header,
  input  logic                      hub_in_periodic,

  input  logic                      queue_release_valid,
  input  logic [2:0]                queue_release_stream,
  input  logic [4:0]                queue_release_blocks,

  output logic [ADAPTERS-1:0]       ig_count_packets,
  output logic [ADAPTERS-1:0]       ig_count_header_errors,
  output logic [ADAPTERS-1:0]       ig_count_payload_errors,
  output logic [ADAPTERS-1:0]       ig_count_discards,
  output logic [ADAPTERS-1:0]       ig_restart_discards,

  output logic                      entry_write_enable,
  output logic [6:0]                entry_write_address,
  output logic [127:0]              entry_write_data,
  output logic [STREAMS-1:0][7:0]   stream_write_tag,

  output logic                      data_write_valid,
  output logic [7:0]                data_write_address,
  output logic [1:0]                data_write_halves,
  output logic [255:0]              data_write_data,
  input  logic                      data_write_slot,

  input  logic [ADAPTERS-1:0][4:0]  free_block,
  output logic                      block_allocate_valid,
  output logic [6:0]                block_allocate_block,
  output logic [4:0]                block_allocate_owner,
  output logic                      block_allocate_link,
  output logic [6:0]                block_allocate_previous,

  output logic                      open_valid,
  output logic [6:0]                open_entry,
  output logic [2:0]                open_units,
  output logic                      close_valid,
  output logic [6:0]                close_entry,
  output logic                      close_error,

  output logic                      segment_busy,
  output logic [ADAPTERS-1:0]       segment_adapter_busy
);

  // Item and verdict interface
  logic                hub_item_valid;
  logic                hub_item_ready;
  logic                hub_item_header;
  logic [1:0]          hub_item_adapter;
  logic                hub_item_type;
  logic [127:0]        hub_item_data;
  logic                hub_item_dph;
  logic [10:0]         hub_item_length;
  logic [4:0]          hub_item_blocks;
  logic [4:0]          hub_item_bytes;
  logic                hub_item_last;
  logic                hub_verdict_valid;
  logic                hub_verdict_error;
  logic [1:0]          hub_verdict_adapter;
  logic                front_busy;
  logic [ADAPTERS-1:0] front_adapter_busy;

  u3ta_ingress u_ingress (
    .clock_free              (clock_free),
    .clock                   (clock),
    .adapter_clock           (adapter_clock),
    .reset_n                 (reset_n),
    .config_loaded           (config_loaded),
    .adapter_accept          (adapter_accept),
    .tx_clear                (tx_clear),
    .hub_in_valid            (hub_in_valid),
    .hub_in_ready            (hub_in_ready),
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
    .front_adapter_busy      (front_adapter_busy)
  );

  u3ta_segmenter u_segmenter (
    .clock                   (clock),
    .adapter_clock           (adapter_clock),
    .reset_n                 (reset_n),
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
    .segment_adapter_busy    (segment_adapter_busy)
  );

endmodule
