// ----------------------------------------------------------------------------
// u3ta_clock_ctrl.sv
// Activity detection and root clock gate enables
// ----------------------------------------------------------------------------

module u3ta_clock_ctrl
  import u3ta_pkg::*;
(
  input  logic                      clock,
  input  logic                      reset_n,

  input  logic                      hub_in_valid,
  input  logic                      tun_in_valid,
  input  logic                      tun_in_ready,
  input  logic [1:0]                tun_in_adapter,
  input  logic                      ingress_busy,
  input  logic [ADAPTERS-1:0]       ingress_adapter_busy,
  input  logic                      egress_busy,
  input  logic [ADAPTERS-1:0]       egress_adapter_busy,
  input  logic                      control_pending,
  input  logic [ADAPTERS-1:0]       ingress_count_activity,
  input  logic [ADAPTERS-1:0]       egress_count_activity,
  input  logic [ADAPTERS-1:0]       clear_next,
  input  logic [ADAPTERS-1:0]       ingress_adapter_work,
  input  logic [ADAPTERS-1:0]       egress_adapter_work,

  output logic                      ingress_enable,
  output logic                      egress_enable,
  output logic [ADAPTERS-1:0]       ingress_adapter_enable,
  output logic [ADAPTERS-1:0]       egress_adapter_enable
);

  localparam int PORT_HOLD = 32;

  // --------------------------------------------------------------------------
  // Port activity window
  // --------------------------------------------------------------------------

  // The countdown covers the 31 older cycles of the window, the port valids of
  // the current cycle are added directly.
  logic       port_valid;
  logic [4:0] port_hold;
  logic       port_recent;

  assign port_valid  = hub_in_valid || tun_in_valid;
  assign port_recent = port_hold != 5'd0;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      port_hold <= 5'(PORT_HOLD - 1);
    end else if (port_valid) begin
      port_hold <= 5'(PORT_HOLD - 1);
    end else if (port_recent) begin
      port_hold <= port_hold - 5'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Group activity
  // --------------------------------------------------------------------------

  logic ingress_active;
  logic egress_active;
  logic ingress_active_last;
  logic egress_active_last;
  logic ingress_next;
  logic egress_next;

  assign ingress_active = ingress_busy || (|ingress_adapter_busy);
  assign egress_active  = egress_busy || (|egress_adapter_busy);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ingress_active_last <= 1'b1;
      egress_active_last  <= 1'b1;
    end else begin
      ingress_active_last <= ingress_active;
      egress_active_last  <= egress_active;
    end
  end

  assign ingress_next = port_valid
                     || port_recent
                     || control_pending
                     || ingress_active
                     || ingress_active_last;

  assign egress_next  = port_valid
                     || port_recent
                     || control_pending
                     || egress_active
                     || egress_active_last;

  // --------------------------------------------------------------------------
  // Adapter work
  // --------------------------------------------------------------------------

  // A first beat loads the stream checks of its adapter at the edge after it
  // enters the port register, so the transfer itself is taken as work.
  logic [ADAPTERS-1:0] tun_in_transfer;
  logic [ADAPTERS-1:0] ingress_work;
  logic [ADAPTERS-1:0] egress_work;
  logic [ADAPTERS-1:0] ingress_work_last;
  logic [ADAPTERS-1:0] egress_work_last;

  always_comb begin
    for (int adapter = 0; adapter < ADAPTERS; adapter++) begin
      tun_in_transfer[adapter] = tun_in_valid && tun_in_ready && tun_in_adapter == 2'(adapter);
    end
  end

  assign ingress_work = ingress_adapter_work | ingress_count_activity | clear_next;
  assign egress_work  = egress_adapter_work | egress_count_activity | clear_next | tun_in_transfer;

  // The work of the last cycle holds a gate open for one more cycle, in which
  // a state loaded at the edge before shows its own work.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ingress_work_last <= '1;
      egress_work_last  <= '1;
    end else begin
      ingress_work_last <= ingress_work;
      egress_work_last  <= egress_work;
    end
  end

  // --------------------------------------------------------------------------
  // Enable registers
  // --------------------------------------------------------------------------

  // Every gate is open during reset so that the synchronous resets behind the
  // gates see clock edges.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ingress_enable         <= 1'b1;
      egress_enable          <= 1'b1;
      ingress_adapter_enable <= '1;
      egress_adapter_enable  <= '1;
    end else begin
      ingress_enable         <= ingress_next;
      egress_enable          <= egress_next;
      ingress_adapter_enable <= ingress_work | ingress_work_last;
      egress_adapter_enable  <= egress_work | egress_work_last;
    end
  end

endmodule
