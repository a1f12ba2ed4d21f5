// ----------------------------------------------------------------------------
// u3ta_gate_check.sv
// Adapter clock gates of quiet adapters close
// ----------------------------------------------------------------------------

module u3ta_gate_check
  import u3ta_pkg::*;
  import u3ta_model::*;
  import u3ta_tb_pkg::*;
(
  input logic                clock,
  input logic                tun_in_valid,
  input logic                tun_in_ready,
  input logic [1:0]          tun_in_adapter,
  input logic [ADAPTERS-1:0] ingress_adapter_enable,
  input logic [ADAPTERS-1:0] egress_adapter_enable
);

  // An enable is registered from the work of its adapter and held for one
  // more cycle, so a single cycle of work opens the gate for two.
  localparam int HOLD = 2;

  localparam int INGRESS = 0;
  localparam int EGRESS  = 1;

  function automatic string gate_name(int side, int adapter);
    return $sformatf("adapter_gates[%0d].%s", adapter, side == INGRESS ? "u_gate_ig_adapter" : "u_gate_eg_adapter");
  endfunction

  // Window state per gate
  bit     quiet_last[ADAPTERS];
  longint window_cycles[ADAPTERS];
  int     far_transfers[ADAPTERS];
  int     open_cycles[2][ADAPTERS];
  int     openings[2][ADAPTERS];
  int     run[2][ADAPTERS];
  int     longest[2][ADAPTERS];
  int     unexplained[2][ADAPTERS];
  longint first_unexplained[2][ADAPTERS];
  bit     transfer_history[ADAPTERS][2];
  bit     window_idle[ADAPTERS];
  longint tick = 0;

  function automatic void window_start(int adapter);
    window_idle[adapter]   = adapter_quiet[0] && adapter_quiet[1] && adapter_quiet[2] && adapter_quiet[3];
    window_cycles[adapter] = 0;
    far_transfers[adapter] = 0;
    for (int side = 0; side < 2; side++) begin
      open_cycles[side][adapter]       = 0;
      openings[side][adapter]          = 0;
      run[side][adapter]               = 0;
      longest[side][adapter]           = 0;
      unexplained[side][adapter]       = 0;
      first_unexplained[side][adapter] = 0;
    end
  endfunction

  // A quiet adapter's gates open only for its far grants: the egress gate in
  // the two cycles after each transfer at tun_in, the ingress gate for two
  // cycles once the grant's counts reach the transmit queue.
  function automatic void window_end(int adapter);
    string name = window_idle[adapter] ? "gate_idle_closed" : "gate_adapter_done_closed";
    for (int side = 0; side < 2; side++) begin
      void'(check(window_cycles[adapter] >= 512 && openings[side][adapter] > 0, name,
                  $sformatf("%s opened %0d times in a quiet window of %0d cycles, at least once per far grant expected",
                            gate_name(side, adapter), openings[side][adapter], window_cycles[adapter])));
      void'(check(longest[side][adapter] <= HOLD, name,
                  $sformatf("%s stayed open %0d cycles in a row while adapter %0d was quiet, at most %0d allowed",
                            gate_name(side, adapter), longest[side][adapter], adapter, HOLD)));
      void'(check(unexplained[side][adapter] == 0, name,
                  $sformatf("%s open in %0d cycles of a quiet adapter without a far grant before, first in cycle %0d",
                            gate_name(side, adapter), unexplained[side][adapter], first_unexplained[side][adapter])));
    end
    void'(check(openings[INGRESS][adapter] <= far_transfers[adapter] + 1, name,
                $sformatf("%s opened %0d times for %0d far grants", gate_name(INGRESS, adapter),
                          openings[INGRESS][adapter], far_transfers[adapter])));
    $display("NOTE %s: adapter %0d quiet for %0d cycles, %0d far grants, gates open %0d and %0d cycles (at %0.3f ns)",
             name, adapter, window_cycles[adapter], far_transfers[adapter], open_cycles[INGRESS][adapter],
             open_cycles[EGRESS][adapter], $realtime);
  endfunction

  // Sampled in the middle of each cycle, where the gate latches are open: a
  // high enable passes the edge that ends the cycle.
  always @(negedge clock) begin
    bit transfer[ADAPTERS];
    bit open;
    bit explained;
    tick++;
    for (int adapter = 0; adapter < ADAPTERS; adapter++)
      transfer[adapter] = tun_in_valid && tun_in_ready && tun_in_adapter == 2'(adapter);
    for (int adapter = 0; adapter < ADAPTERS; adapter++) begin
      if (adapter_quiet[adapter] && !quiet_last[adapter]) window_start(adapter);
      if (adapter_quiet[adapter] && quiet_last[adapter]) begin
        window_cycles[adapter]++;
        for (int side = 0; side < 2; side++) begin
          open      = side == INGRESS ? ingress_adapter_enable[adapter] : egress_adapter_enable[adapter];
          explained = side == INGRESS || transfer_history[adapter][0] || transfer_history[adapter][1];
          if (open) begin
            open_cycles[side][adapter]++;
            if (run[side][adapter] == 0) openings[side][adapter]++;
            run[side][adapter]++;
            if (run[side][adapter] > longest[side][adapter]) longest[side][adapter] = run[side][adapter];
            if (!explained) begin
              if (unexplained[side][adapter] == 0) first_unexplained[side][adapter] = tick;
              unexplained[side][adapter]++;
            end
          end else begin
            run[side][adapter] = 0;
          end
        end
        if (transfer[adapter]) far_transfers[adapter]++;
      end
      if (!adapter_quiet[adapter] && quiet_last[adapter]) window_end(adapter);
      quiet_last[adapter] = adapter_quiet[adapter];
      transfer_history[adapter][1] = transfer_history[adapter][0];
      transfer_history[adapter][0] = transfer[adapter];
    end
  end

  // The idle run holds both windows, so a run without them fails.
  initial begin
    string test;
    #1;
    if ($value$plusargs("test=%s", test) && test == "idle") begin
      u3ta_tb.required.push_back("gate_idle_closed");
      u3ta_tb.required.push_back("gate_adapter_done_closed");
    end
  end

endmodule

// Bound from here, so the sign-off bench stays free of design internals
bind u3ta u3ta_gate_check u_gate_check (
  .clock                  (core_clk),
  .tun_in_valid           (tun_in_valid),
  .tun_in_ready           (tun_in_ready),
  .tun_in_adapter         (tun_in_adapter),
  .ingress_adapter_enable (ingress_adapter_enable),
  .egress_adapter_enable  (egress_adapter_enable)
);
