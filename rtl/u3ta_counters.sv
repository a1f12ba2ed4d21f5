// ----------------------------------------------------------------------------
// u3ta_counters.sv
// Per-adapter event counters
// ----------------------------------------------------------------------------

module u3ta_counters
  import u3ta_pkg::*;
(
  input  logic                                     clock,
  input  logic [ADAPTERS-1:0]                      ingress_adapter_clock,
  input  logic [ADAPTERS-1:0]                      egress_adapter_clock,
  input  logic [ADAPTERS-1:0]                      ingress_adapter_open,
  input  logic [ADAPTERS-1:0]                      egress_adapter_open,
  input  logic                                     reset_n,

  input  logic [ADAPTERS-1:0]                      ig_count_packets,
  input  logic [ADAPTERS-1:0]                      ig_count_header_errors,
  input  logic [ADAPTERS-1:0]                      ig_count_payload_errors,
  input  logic [ADAPTERS-1:0]                      ig_count_discards,
  input  logic [ADAPTERS-1:0]                      tx_count_rewinds,
  input  logic [ADAPTERS-1:0]                      eg_count_packets,
  input  logic [ADAPTERS-1:0]                      eg_count_hec_errors,
  input  logic [ADAPTERS-1:0]                      eg_count_drops,
  input  logic [ADAPTERS-1:0]                      eg_count_duplicates,
  input  logic [ADAPTERS-1:0]                      replay_request_count,
  input  logic [ADAPTERS-1:0]                      restart_count,
  input  logic [ADAPTERS-1:0]                      ig_restart_discards,
  input  logic [ADAPTERS-1:0]                      eg_restart_discards,

  output logic [ADAPTERS-1:0]                      ingress_count_activity,
  output logic [ADAPTERS-1:0]                      egress_count_activity,
  output logic [ADAPTERS*COUNTERS-1:0][31:0]       counter_value
);

  // --------------------------------------------------------------------------
  // Increment registers
  // --------------------------------------------------------------------------

  // Every event is first registered on the free clock. The same events raise
  // the adapter clock enable for the next cycle, so the gated counter below
  // is clocked exactly when its registered increment is present.
  logic [ADAPTERS-1:0][COUNTERS-1:0][1:0] event_count;
  logic [ADAPTERS-1:0][COUNTERS-1:0][1:0] increment;

  always_comb begin
    for (int adapter = 0; adapter < ADAPTERS; adapter++) begin
      event_count[adapter][CNT_IG_PACKETS]         = {1'b0, ig_count_packets[adapter]};
      event_count[adapter][CNT_IG_HEADER_ERRORS]   = {1'b0, ig_count_header_errors[adapter]};
      event_count[adapter][CNT_IG_PAYLOAD_ERRORS]  = {1'b0, ig_count_payload_errors[adapter]};
      event_count[adapter][CNT_IG_DISCARDS]        = {1'b0, ig_count_discards[adapter]};
      event_count[adapter][CNT_TX_REWINDS]         = {1'b0, tx_count_rewinds[adapter]};
      event_count[adapter][CNT_EG_PACKETS]         = {1'b0, eg_count_packets[adapter]};
      event_count[adapter][CNT_EG_HEC_ERRORS]      = {1'b0, eg_count_hec_errors[adapter]};
      event_count[adapter][CNT_EG_DROPS]           = {1'b0, eg_count_drops[adapter]};
      event_count[adapter][CNT_EG_DUPLICATES]      = {1'b0, eg_count_duplicates[adapter]};
      event_count[adapter][CNT_RX_REPLAY_REQUESTS] = {1'b0, replay_request_count[adapter]};
      event_count[adapter][CNT_RESTARTS]           = {1'b0, restart_count[adapter]};
      event_count[adapter][CNT_RESTART_DISCARDS]   = 2'(ig_restart_discards[adapter])
                                                   + 2'(eg_restart_discards[adapter]);
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      increment <= '0;
    end else begin
      increment <= event_count;
    end
  end

  // --------------------------------------------------------------------------
  // Clock activity
  // --------------------------------------------------------------------------

  always_comb begin
    for (int adapter = 0; adapter < ADAPTERS; adapter++) begin
      ingress_count_activity[adapter] = ig_count_packets[adapter]
                                     || ig_count_header_errors[adapter]
                                     || ig_count_payload_errors[adapter]
                                     || ig_count_discards[adapter]
                                     || tx_count_rewinds[adapter]
                                     || restart_count[adapter]
                                     || ig_restart_discards[adapter]
                                     || eg_restart_discards[adapter];
      egress_count_activity[adapter]  = eg_count_packets[adapter]
                                     || eg_count_hec_errors[adapter]
                                     || eg_count_drops[adapter]
                                     || eg_count_duplicates[adapter]
                                     || replay_request_count[adapter];
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  for (genvar adapter = 0; adapter < ADAPTERS; adapter++) begin : adapter_counters
    for (genvar number = 0; number < COUNTERS; number++) begin : counter
      localparam bit EGRESS_SIDE = number >= CNT_EG_PACKETS && number <= CNT_RX_REPLAY_REQUESTS;

      logic        counter_clock;
      logic [31:0] value;

      if (EGRESS_SIDE) begin : egress_clocked
        assign counter_clock = egress_adapter_clock[adapter];
      end else begin : ingress_clocked
        assign counter_clock = ingress_adapter_clock[adapter];
      end

      always_ff @(posedge counter_clock) begin
        if (!reset_n) begin
          value <= '0;
        end else begin
          value <= value + 32'(increment[adapter][number]);
        end
      end

      assign counter_value[COUNTERS * adapter + number] = value;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Each increment must meet an open gate, or it is lost. The flag is a bit,
  // so it starts at 0 in simulation even when every register starts at a
  // random value. The checks wait for the first reset.
  bit reset_seen;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset_n && reset_seen) begin
      for (int adapter = 0; adapter < ADAPTERS; adapter++) begin
        for (int number = 0; number < COUNTERS; number++) begin
          if (number >= CNT_EG_PACKETS && number <= CNT_RX_REPLAY_REQUESTS) begin
            assert (egress_adapter_open[adapter] || increment[adapter][number] == 2'd0);
          end else begin
            assert (ingress_adapter_open[adapter] || increment[adapter][number] == 2'd0);
          end
        end
      end
    end
  end

endmodule
