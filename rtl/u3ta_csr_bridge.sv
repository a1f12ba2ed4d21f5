// ----------------------------------------------------------------------------
// u3ta_csr_bridge.sv
// Configuration and counter crossings between ring and core
// ----------------------------------------------------------------------------

module u3ta_csr_bridge
  import u3ta_pkg::*;
(
  input  logic                                     core_rst_n,
  input  logic                                     ring_rst_n,

  // Ring domain
  input  logic                                     ring_clock,
  input  logic                                     ring_reset_n,
  input  logic [3:0]                               ring_adapter_enable,
  input  logic [15:0]                              ring_replay_timeout,
  input  logic [15:0]                              ring_rewind_timeout,
  input  logic [15:0]                              ring_grant_interval,
  input  logic [15:0]                              ring_restart_interval,
  input  logic [7:0]                               ring_retry_limit,
  output logic [ADAPTERS*COUNTERS-1:0][31:0]       counter_copy,
  output logic [8:0]                               status_copy,

  // Core domain
  input  logic                                     core_clock,
  input  logic                                     core_reset_n,
  output logic                                     config_loaded,
  output logic [3:0]                               adapter_enable,
  output logic [15:0]                              replay_timeout,
  output logic [15:0]                              rewind_timeout,
  output logic [15:0]                              grant_interval,
  output logic [15:0]                              restart_interval,
  output logic [7:0]                               retry_limit,
  input  logic [ADAPTERS*COUNTERS-1:0][31:0]       counter_value,
  input  logic [ADAPTERS-1:0][1:0]                 link_state
);

  localparam int CONFIG_BITS = 4 + 4 * 16 + 8;
  localparam int STATUS_COPY = ADAPTERS * COUNTERS;

  // --------------------------------------------------------------------------
  // Handshake resets
  // --------------------------------------------------------------------------

  // Either reset clears the handshake registers of both sides, so a transfer
  // in flight is abandoned and started again from a known state.
  logic either_reset_n;
  logic ring_bridge_reset_n;
  logic core_bridge_reset_n;

  assign either_reset_n = core_rst_n & ring_rst_n;

  u3ta_reset_sync u_ring_bridge_reset_sync (
    .clock       (ring_clock),
    .reset_in_n  (either_reset_n),
    .reset_out_n (ring_bridge_reset_n)
  );

  u3ta_reset_sync u_core_bridge_reset_sync (
    .clock       (core_clock),
    .reset_in_n  (either_reset_n),
    .reset_out_n (core_bridge_reset_n)
  );

  // --------------------------------------------------------------------------
  // Configuration, ring side
  // --------------------------------------------------------------------------

  logic                   config_request;
  logic                   config_staged;
  logic                   config_acknowledge;
  logic                   config_acknowledge_ring;
  logic                   config_idle;
  logic [CONFIG_BITS-1:0] config_transfer;

  assign config_idle = ring_bridge_reset_n
                    && config_acknowledge_ring == config_request
                    && !config_staged;

  always_ff @(posedge ring_clock) begin
    if (!ring_bridge_reset_n) begin
      config_request <= 1'b0;
      config_staged  <= 1'b0;
    end else if (config_staged) begin
      config_request <= !config_request;
      config_staged  <= 1'b0;
    end else if (config_idle) begin
      config_staged <= 1'b1;
    end
  end

  // The transfer set is loaded one cycle ahead of the request toggle and then
  // held until the core has acknowledged it.
  always_ff @(posedge ring_clock) begin
    if (config_idle) begin
      config_transfer <= {ring_adapter_enable,
                          ring_replay_timeout,
                          ring_rewind_timeout,
                          ring_grant_interval,
                          ring_restart_interval,
                          ring_retry_limit};
    end
  end

  u3ta_sync #(.WIDTH(1)) u_config_acknowledge_sync (
    .clock    (ring_clock),
    .data_in  (config_acknowledge),
    .data_out (config_acknowledge_ring)
  );

  // --------------------------------------------------------------------------
  // Configuration, core side
  // --------------------------------------------------------------------------

  logic config_request_core;
  logic config_load;

  u3ta_sync #(.WIDTH(1)) u_config_request_sync (
    .clock    (core_clock),
    .data_in  (config_request),
    .data_out (config_request_core)
  );

  assign config_load = core_bridge_reset_n && config_request_core != config_acknowledge;

  always_ff @(posedge core_clock) begin
    if (!core_bridge_reset_n) begin
      config_acknowledge <= 1'b0;
    end else begin
      config_acknowledge <= config_request_core;
    end
  end

  function automatic logic [15:0] at_least_one(input logic [15:0] value);
    return (value == 16'd0) ? 16'd1 : value;
  endfunction

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      config_loaded    <= 1'b0;
      adapter_enable   <= 4'hF;
      replay_timeout   <= 16'd1024;
      rewind_timeout   <= 16'd4096;
      grant_interval   <= 16'd512;
      restart_interval <= 16'd256;
      retry_limit      <= 8'd16;
    end else if (config_load) begin
      config_loaded    <= 1'b1;
      adapter_enable   <= config_transfer[75:72];
      replay_timeout   <= at_least_one(config_transfer[71:56]);
      rewind_timeout   <= at_least_one(config_transfer[55:40]);
      grant_interval   <= at_least_one(config_transfer[39:24]);
      restart_interval <= at_least_one(config_transfer[23:8]);
      retry_limit      <= config_transfer[7:0];
    end
  end

  // --------------------------------------------------------------------------
  // Counter and status copies, core side
  // --------------------------------------------------------------------------

  logic        copy_request;
  logic        copy_staged;
  logic        copy_acknowledge;
  logic        copy_acknowledge_core;
  logic        copy_idle;
  logic [5:0]  copy_index;
  logic [31:0] transfer_value;

  assign copy_idle = core_bridge_reset_n
                  && copy_acknowledge_core == copy_request
                  && !copy_staged;

  u3ta_sync #(.WIDTH(1)) u_copy_acknowledge_sync (
    .clock    (core_clock),
    .data_in  (copy_acknowledge),
    .data_out (copy_acknowledge_core)
  );

  always_ff @(posedge core_clock) begin
    if (!core_bridge_reset_n) begin
      copy_request <= 1'b0;
      copy_staged  <= 1'b0;
      copy_index   <= '0;
    end else if (copy_staged) begin
      copy_request <= !copy_request;
      copy_staged  <= 1'b0;
    end else if (copy_idle) begin
      copy_staged <= 1'b1;
      copy_index  <= (copy_index == 6'(STATUS_COPY)) ? 6'd0 : copy_index + 6'd1;
    end
  end

  // The walk reads a table of 64 words: the counters, the status word after
  // them, and zeros so that no index runs past the end.
  logic [63:0][31:0] copy_table;

  assign copy_table = {{(63 - STATUS_COPY) * 32{1'b0}}, 23'd0, config_loaded, link_state, counter_value};

  always_ff @(posedge core_clock) begin
    if (copy_idle) begin
      transfer_value <= copy_table[copy_index];
    end
  end

  // --------------------------------------------------------------------------
  // Counter and status copies, ring side
  // --------------------------------------------------------------------------

  // The ring side walks its own index in step with the core side. Both are
  // reset together, and every request toggle produces exactly one load.
  logic       copy_request_ring;
  logic       copy_load;
  logic [5:0] copy_index_ring;

  u3ta_sync #(.WIDTH(1)) u_copy_request_sync (
    .clock    (ring_clock),
    .data_in  (copy_request),
    .data_out (copy_request_ring)
  );

  assign copy_load = ring_bridge_reset_n && copy_request_ring != copy_acknowledge;

  always_ff @(posedge ring_clock) begin
    if (!ring_bridge_reset_n) begin
      copy_acknowledge <= 1'b0;
      copy_index_ring  <= '0;
    end else begin
      copy_acknowledge <= copy_request_ring;
      if (copy_load) begin
        copy_index_ring <= (copy_index_ring == 6'(STATUS_COPY)) ? 6'd0 : copy_index_ring + 6'd1;
      end
    end
  end

  always_ff @(posedge ring_clock) begin
    if (!ring_reset_n) begin
      counter_copy <= '0;
      status_copy  <= '0;
    end else if (copy_load) begin
      if (copy_index_ring == 6'(STATUS_COPY)) begin
        status_copy <= transfer_value[8:0];
      end else begin
        counter_copy[copy_index_ring] <= transfer_value;
      end
    end
  end

endmodule
