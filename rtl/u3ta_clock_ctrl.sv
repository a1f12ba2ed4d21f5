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
  input  logic                      ingress_busy,
  input  logic [ADAPTERS-1:0]       ingress_adapter_busy,
  input  logic                      egress_busy,
  input  logic [ADAPTERS-1:0]       egress_adapter_busy,
  input  logic                      control_pending,
  input  logic [ADAPTERS-1:0]       ingress_count_activity,
  input  logic [ADAPTERS-1:0]       egress_count_activity,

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
      ingress_adapter_enable <= {ADAPTERS{ingress_next}} | ingress_count_activity;
      egress_adapter_enable  <= {ADAPTERS{egress_next}} | egress_count_activity;
    end
  end

endmodule
