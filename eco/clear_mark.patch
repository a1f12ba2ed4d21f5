Release 1.3.2: a segment cut by its adapter's clear leaves marked

RTL: u3ta_tx_queue keeps one mark per descriptor slot. The mark of a slot
that holds a segment is set when the segment's adapter is cleared, and is
dropped while the slot is the next to be written. The mark of the slot at
the output, or of its grant or replay request, is taken with each beat that
leaves and held while tun_out stalls, and u3ta raises tun_out_error on the
last beat of a marked segment and on every grant and replay request. The
verdict register keeps its name, and every added register reads only
registers and tun_out_ready, so the change can be built from spare cells.
The read engine's check on a first segment's header allows a segment cut
by a clear.

Reference model: grants and replay requests must carry the mark, header
packets must not.

Testbench: a far-side check takes every segment that a running far adapter
would take, and requires it to carry the data that entered hub_in and its
payload's verdict, or the mark; a payload that the far end would deliver
with a good CRC-32 must equal what entered hub_in. The clear_cut run sweeps
a restart and a held disable of adapter 1 over every start cycle of a
three-segment payload, with and without tun_out stalls, and the review run
ends with the same sweep at every sixth cycle. The idle run gains a phase
in which adapter 0 goes quiet while the others carry traffic, and the gate
check, a monitor bound into u3ta outside the sign-off bench, requires every
adapter gate of a quiet adapter to close within two cycles of its work.

diff -ruN a/model/u3ta_model.sv b/model/u3ta_model.sv
--- a/model/u3ta_model.sv
+++ b/model/u3ta_model.sv
@@ -918,7 +918,13 @@
           replays[packet.adapter]++;
         end
       endcase
-      if (packet.kind() != KIND_SEGMENT) begin
+      // Grants and replay requests carry the mark (Snowberry-U3TA interface,
+      // section 3.5), header packets never do.
+      if (packet.kind() == KIND_GRANT || packet.kind() == KIND_REPLAY) begin
+        bit marked = 1;
+        foreach (packet.errors[i]) marked &= packet.errors[i];
+        void'(check(marked, "tun_out_error_mark", $sformatf("no error mark on %s", packet.describe())));
+      end else if (packet.kind() != KIND_SEGMENT) begin
         foreach (packet.errors[i]) zero_error &= !packet.errors[i];
         void'(check(zero_error, "tun_out_error_mark", $sformatf("error mark on %s", packet.describe())));
       end
diff -ruN a/rtl/u3ta.sv b/rtl/u3ta.sv
--- a/rtl/u3ta.sv
+++ b/rtl/u3ta.sv
@@ -155,6 +155,8 @@
   logic tun_in_ready_register;
   logic hub_out_valid_register;
   logic tun_out_valid_register;
+  logic tun_out_verdict;
+  logic tun_out_mark;
   logic ring_out_valid_register;
 
   u3ta_reset_sync u_hub_port_reset_sync (
@@ -175,6 +177,9 @@
   assign tun_out_valid  = tun_out_valid_register && tun_port_reset_n;
   assign ring_out_valid = ring_out_valid_register && ring_reset_n;
 
+  // The mark of a cut segment or a grant is raised on its last beat.
+  assign tun_out_error = tun_out_verdict || (tun_out_mark && tun_out_last && tun_out_valid_register);
+
   // --------------------------------------------------------------------------
   // Control group signals
   // --------------------------------------------------------------------------
@@ -623,7 +628,8 @@
     .tun_out_adapter         (tun_out_adapter),
     .tun_out_last            (tun_out_last),
     .tun_out_bytes           (tun_out_bytes),
-    .tun_out_error           (tun_out_error),
+    .tun_out_error           (tun_out_verdict),
+    .tun_out_mark            (tun_out_mark),
     .entry_write_enable      (entry_write_enable),
     .entry_write_address     (entry_write_address),
     .entry_write_data        (entry_write_data),
diff -ruN a/rtl/u3ta_tx_queue.sv b/rtl/u3ta_tx_queue.sv
--- a/rtl/u3ta_tx_queue.sv
+++ b/rtl/u3ta_tx_queue.sv
@@ -46,6 +46,7 @@
   output logic                      tun_out_last,
   output logic [3:0]                tun_out_bytes,
   output logic                      tun_out_error,
+  output logic                      tun_out_mark,
 
   input  logic                      entry_write_enable,
   input  logic [6:0]                entry_write_address,
@@ -521,6 +522,22 @@
     end
   end
 
+  // A segment that is in the queue when its adapter is cleared can hold words
+  // that were never written, or lack its payload's verdict, so it leaves with
+  // the error mark. A slot drops its mark while it is the next to be written,
+  // so the mark needs no reset.
+  logic [DESCRIPTORS-1:0] queue_cut;
+
+  always_ff @(posedge clock) begin
+    for (int slot = 0; slot < DESCRIPTORS; slot++) begin
+      if (queue_write == 2'(slot) && queue_count != 2'(DESCRIPTORS)) begin
+        queue_cut[slot] <= 1'b0;
+      end else if (queue[slot].segment && tx_clear[queue[slot].stream[2:1]]) begin
+        queue_cut[slot] <= 1'b1;
+      end
+    end
+  end
+
   always_ff @(posedge clock) begin
     if (!reset_n) begin
       queue_data_valid <= '0;
@@ -966,7 +983,7 @@
 
   always_ff @(posedge clock) begin
     if (reset_n && reset_seen) begin
-      assert (!(engine_load && engine_unit == 3'd1 && !info_valid[engine_stream]));
+      assert (!(engine_load && engine_unit == 3'd1 && !info_valid[engine_stream] && !queue_cut[queue_engine]));
     end
   end
 
@@ -1041,6 +1058,7 @@
   tunnel_header_t out_tunnel;
 
   logic out_data_valid;
+  logic out_cut;
 
   always_comb begin
     case (queue_out)
@@ -1048,16 +1066,19 @@
         out_head        = queue[1];
         out_data_source = queue_data[1];
         out_data_valid  = queue_data_valid[1];
+        out_cut         = queue_cut[1];
       end
       2'd2: begin
         out_head        = queue[2];
         out_data_source = queue_data[2];
         out_data_valid  = queue_data_valid[2];
+        out_cut         = queue_cut[2];
       end
       default: begin
         out_head        = queue[0];
         out_data_source = queue_data[0];
         out_data_valid  = queue_data_valid[0];
+        out_cut         = queue_cut[0];
       end
     endcase
   end
@@ -1121,6 +1142,17 @@
     end
   end
 
+  // The mark goes with the last beat of a cut segment and with every grant
+  // and replay request, and holds while tun_out stalls. It is joined to the
+  // verdict at the port. A far adapter that lost the rest of a segment to a
+  // core reset here takes the grants that follow as its words, so the mark
+  // on them marks its packet.
+  always_ff @(posedge clock) begin
+    if (!(tun_out_valid && !tun_out_ready)) begin
+      tun_out_mark <= out_cut || out_head.raw;
+    end
+  end
+
   always_ff @(posedge clock) begin
     if (buffer_pop) begin
       carry <= buffer_head[127:96];
diff -ruN a/tb/u3ta_gate_check.sv b/tb/u3ta_gate_check.sv
--- a/tb/u3ta_gate_check.sv
+++ b/tb/u3ta_gate_check.sv
@@ -0,0 +1,140 @@
+// ----------------------------------------------------------------------------
+// u3ta_gate_check.sv
+// Adapter clock gates of quiet adapters close
+// ----------------------------------------------------------------------------
+
+module u3ta_gate_check
+  import u3ta_pkg::*;
+  import u3ta_model::*;
+  import u3ta_tb_pkg::*;
+(
+  input logic                clock,
+  input logic                tun_in_valid,
+  input logic                tun_in_ready,
+  input logic [1:0]          tun_in_adapter,
+  input logic [ADAPTERS-1:0] ingress_adapter_enable,
+  input logic [ADAPTERS-1:0] egress_adapter_enable
+);
+
+  // An enable is registered from the work of its adapter and held for one
+  // more cycle, so a single cycle of work opens the gate for two.
+  localparam int HOLD = 2;
+
+  localparam int INGRESS = 0;
+  localparam int EGRESS  = 1;
+
+  function automatic string gate_name(int side, int adapter);
+    return $sformatf("adapter_gates[%0d].%s", adapter, side == INGRESS ? "u_gate_ig_adapter" : "u_gate_eg_adapter");
+  endfunction
+
+  // Window state per gate
+  bit     quiet_last[ADAPTERS];
+  longint window_cycles[ADAPTERS];
+  int     far_transfers[ADAPTERS];
+  int     open_cycles[2][ADAPTERS];
+  int     openings[2][ADAPTERS];
+  int     run[2][ADAPTERS];
+  int     longest[2][ADAPTERS];
+  int     unexplained[2][ADAPTERS];
+  longint first_unexplained[2][ADAPTERS];
+  bit     transfer_history[ADAPTERS][2];
+  bit     window_idle[ADAPTERS];
+  longint tick = 0;
+
+  function automatic void window_start(int adapter);
+    window_idle[adapter]   = adapter_quiet[0] && adapter_quiet[1] && adapter_quiet[2] && adapter_quiet[3];
+    window_cycles[adapter] = 0;
+    far_transfers[adapter] = 0;
+    for (int side = 0; side < 2; side++) begin
+      open_cycles[side][adapter]       = 0;
+      openings[side][adapter]          = 0;
+      run[side][adapter]               = 0;
+      longest[side][adapter]           = 0;
+      unexplained[side][adapter]       = 0;
+      first_unexplained[side][adapter] = 0;
+    end
+  endfunction
+
+  // A quiet adapter's gates open only for its far grants: the egress gate in
+  // the two cycles after each transfer at tun_in, the ingress gate for two
+  // cycles once the grant's counts reach the transmit queue.
+  function automatic void window_end(int adapter);
+    string name = window_idle[adapter] ? "gate_idle_closed" : "gate_adapter_done_closed";
+    for (int side = 0; side < 2; side++) begin
+      void'(check(window_cycles[adapter] >= 512 && openings[side][adapter] > 0, name,
+                  $sformatf("%s opened %0d times in a quiet window of %0d cycles, at least once per far grant expected",
+                            gate_name(side, adapter), openings[side][adapter], window_cycles[adapter])));
+      void'(check(longest[side][adapter] <= HOLD, name,
+                  $sformatf("%s stayed open %0d cycles in a row while adapter %0d was quiet, at most %0d allowed",
+                            gate_name(side, adapter), longest[side][adapter], adapter, HOLD)));
+      void'(check(unexplained[side][adapter] == 0, name,
+                  $sformatf("%s open in %0d cycles of a quiet adapter without a far grant before, first in cycle %0d",
+                            gate_name(side, adapter), unexplained[side][adapter], first_unexplained[side][adapter])));
+    end
+    void'(check(openings[INGRESS][adapter] <= far_transfers[adapter] + 1, name,
+                $sformatf("%s opened %0d times for %0d far grants", gate_name(INGRESS, adapter),
+                          openings[INGRESS][adapter], far_transfers[adapter])));
+    $display("NOTE %s: adapter %0d quiet for %0d cycles, %0d far grants, gates open %0d and %0d cycles (at %0.3f ns)",
+             name, adapter, window_cycles[adapter], far_transfers[adapter], open_cycles[INGRESS][adapter],
+             open_cycles[EGRESS][adapter], $realtime);
+  endfunction
+
+  // Sampled in the middle of each cycle, where the gate latches are open: a
+  // high enable passes the edge that ends the cycle.
+  always @(negedge clock) begin
+    bit transfer[ADAPTERS];
+    bit open;
+    bit explained;
+    tick++;
+    for (int adapter = 0; adapter < ADAPTERS; adapter++)
+      transfer[adapter] = tun_in_valid && tun_in_ready && tun_in_adapter == 2'(adapter);
+    for (int adapter = 0; adapter < ADAPTERS; adapter++) begin
+      if (adapter_quiet[adapter] && !quiet_last[adapter]) window_start(adapter);
+      if (adapter_quiet[adapter] && quiet_last[adapter]) begin
+        window_cycles[adapter]++;
+        for (int side = 0; side < 2; side++) begin
+          open      = side == INGRESS ? ingress_adapter_enable[adapter] : egress_adapter_enable[adapter];
+          explained = side == INGRESS || transfer_history[adapter][0] || transfer_history[adapter][1];
+          if (open) begin
+            open_cycles[side][adapter]++;
+            if (run[side][adapter] == 0) openings[side][adapter]++;
+            run[side][adapter]++;
+            if (run[side][adapter] > longest[side][adapter]) longest[side][adapter] = run[side][adapter];
+            if (!explained) begin
+              if (unexplained[side][adapter] == 0) first_unexplained[side][adapter] = tick;
+              unexplained[side][adapter]++;
+            end
+          end else begin
+            run[side][adapter] = 0;
+          end
+        end
+        if (transfer[adapter]) far_transfers[adapter]++;
+      end
+      if (!adapter_quiet[adapter] && quiet_last[adapter]) window_end(adapter);
+      quiet_last[adapter] = adapter_quiet[adapter];
+      transfer_history[adapter][1] = transfer_history[adapter][0];
+      transfer_history[adapter][0] = transfer[adapter];
+    end
+  end
+
+  // The idle run holds both windows, so a run without them fails.
+  initial begin
+    string test;
+    #1;
+    if ($value$plusargs("test=%s", test) && test == "idle") begin
+      u3ta_tb.required.push_back("gate_idle_closed");
+      u3ta_tb.required.push_back("gate_adapter_done_closed");
+    end
+  end
+
+endmodule
+
+// Bound from here, so the sign-off bench stays free of design internals
+bind u3ta u3ta_gate_check u_gate_check (
+  .clock                  (core_clk),
+  .tun_in_valid           (tun_in_valid),
+  .tun_in_ready           (tun_in_ready),
+  .tun_in_adapter         (tun_in_adapter),
+  .ingress_adapter_enable (ingress_adapter_enable),
+  .egress_adapter_enable  (egress_adapter_enable)
+);
diff -ruN a/tb/u3ta_tb.sv b/tb/u3ta_tb.sv
--- a/tb/u3ta_tb.sv
+++ b/tb/u3ta_tb.sv
@@ -280,6 +280,19 @@
     if (bench_enable) link_core_start(longint'(80.0 * 10.0 / period_ns));
   end
 
+  // Far end of the link
+  always @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      far.core_reset();
+    end else if (bench_enable) begin
+      if (hub_in_valid && hub_in_ready)
+        far.hub_in_beat(hub_in_data, hub_in_adapter, hub_in_last, hub_in_bytes, hub_in_header);
+      if (tun_out_valid && tun_out_ready)
+        far.tun_out_beat(tun_out_data, tun_out_adapter, tun_out_last, tun_out_bytes, tun_out_error, cycle);
+      if (tun_in_valid && tun_in_ready) far.tun_in_beat(tun_in_data, tun_in_adapter, tun_in_last, tun_in_bytes);
+    end
+  end
+
   // ==========================================================================
   // Ring access
   // ==========================================================================
@@ -703,6 +716,7 @@
              ledger.positions, ledger.beyond, ledger.unsure_adapters());
     $display("FIGURE cycles %0d", cycle);
     $display("FIGURE credited_drops %0d", ledger.drops);
+    far.report();
     credited_drops_zero: assert (ledger.drops == 0)
       else $error("%0d tunneled packets within their credits were asked for again", ledger.drops);
     if (failures == 0) $display("BENCH PASS");
@@ -2216,13 +2230,55 @@
     foreach (requests_seen[a]) flags_before += requests_seen[a] + answers_seen[a];
     wait_cycles(1000);
     $display("FIGURE idle_start_ns %0.1f", $realtime);
+    foreach (adapter_quiet[a]) adapter_quiet[a] = 1;
     measure_grant_gaps(int'(10000.0 / period_ns), gap_min, gap_max);
+    foreach (adapter_quiet[a]) adapter_quiet[a] = 0;
     $display("FIGURE idle_end_ns %0.1f", $realtime);
     foreach (requests_seen[a]) flags_after += requests_seen[a] + answers_seen[a];
     void'(check(hub_out_beats == beats_before && tun_out_data_packets == data_before && flags_after == flags_before,
                 "idle_quiet", "traffic during the idle window"));
     void'(check(gap_min >= 512 && gap_max <= 530, "idle_grant_interval",
                 $sformatf("idle grant gaps %0d to %0d, GRANT_INTERVAL 512", gap_min, gap_max)));
+    idle_adapter_done();
+  endtask
+
+  function automatic int far_grants_of(int adapter);
+    int count = 0;
+    foreach (grant_in_adapter[i]) if (grant_in_adapter[i] == adapter) count++;
+    return count;
+  endfunction
+
+  // Adapter 0 ends its traffic while adapters 1 to 3 go on. It counts as
+  // quiet once the second far grant after its last packet left hub_out, and
+  // after the block granted that packet, has been taken.
+  task automatic idle_adapter_done();
+    localparam int QUIET_CYCLES = 1600;
+    localparam int GRANT_TAKEN  = 64;
+    longint start;
+    longint quiet_from  = 0;
+    int     far_before  = -1;
+    int     sent_before = 0;
+    for (int i = 0; i < 8; i++) send_random(0, 512);
+    wait_sent(4000, "idle_adapter_done");
+    start = cycle;
+    while (cycle - start < 6000) begin
+      if (hub_queue.size() < 2) send_random(1 + random_range(0, 2), 512);
+      if (far_before < 0 && board.outstanding_of(0) == 0 && last_plain_grant[0] > board.last_delivery[0])
+        far_before = far_grants_of(0);
+      if (quiet_from == 0 && far_before >= 0 && far_grants_of(0) >= far_before + 2)
+        quiet_from = cycle + GRANT_TAKEN;
+      if (quiet_from != 0 && cycle == quiet_from) begin
+        sent_before = tun_out_data_packets;
+        adapter_quiet[0] = 1;
+      end
+      if (quiet_from != 0 && cycle - quiet_from >= QUIET_CYCLES) break;
+      @(posedge core_clk);
+    end
+    adapter_quiet[0] = 0;
+    void'(check(quiet_from != 0 && tun_out_data_packets - sent_before >= 20, "idle_adapter_done",
+                $sformatf("adapter 0 quiet from cycle %0d, %0d packets of other adapters meanwhile", quiet_from,
+                          tun_out_data_packets - sent_before)));
+    wait_drained(20000, "idle_adapter_done");
   endtask
 
   // ==========================================================================
@@ -2605,6 +2661,141 @@
   endtask
 
   // ==========================================================================
+  // Run: clear_cut, also at the end of the review run
+  // ==========================================================================
+
+  // A disable of adapter 1 meets its 640-byte payload, whose first, middle
+  // and last segments take the disable in every cycle of their write at
+  // hub_in and their read on tun_out. The core takes CONTROL a fixed number
+  // of cycles after a write that starts on a ring cycle divisible by four, and
+  // the payload is queued so that its DPH enters hub_in the wanted number of
+  // cycles before that. Both delays are measured again at every point, and a
+  // point that missed its cycle is run again. The restart enables the adapter
+  // at once, the disable holds it in DOWN first. Adapters 0, 2 and 3 send
+  // right behind the payload. Short restart and grant intervals let the
+  // adapter come back within a few hundred cycles.
+  localparam int CUT_ADAPTER  = 1;
+  localparam int CUT_LENGTH   = 640;
+  localparam int CUT_LANDING  = 68;
+  localparam int CUT_FIRST    = -6;
+  localparam int CUT_LAST     = 90;
+  localparam int CUT_ATTEMPTS = 5;
+  localparam int CUT_RING_SPAN = 42;
+
+  int cut_points   = 0;
+  int cut_late     = 0;
+  int cut_others   = 0;
+  int cut_kept     = 0;
+
+  // Returns the cycles by which the DPH entered hub_in before the disable
+  task automatic clear_cut_point(int ahead, bit early, bit hold, bit stall, output int reached);
+    RingRequest  disable_write = new();
+    HubPacket    dph;
+    HubPacket    others[$];
+    longint      aligned;
+    longint      write_cycle;
+    int          late_before = far.late_taken[CUT_ADAPTER];
+    tun_ready_percent = stall ? 60 : 100;
+    disable_write.words = {command_word(1, ADDR_CONTROL), 32'hF & ~(32'h1 << CUT_ADAPTER)};
+    do @(posedge ring_clk); while (ring_cycle % 4 != 0);
+    aligned = cycle;
+
+    // A start further ahead than the landing delay queues the payload before the write,
+    // which then waits four ring cycles for the next load of CONTROL.
+    if (!early) begin
+      write_cycle = cycle;
+      ring_queue.push_back(disable_write);
+      while (cycle < write_cycle + CUT_LANDING - 1 - ahead) @(posedge core_clk);
+    end else begin
+      while (cycle < aligned + CUT_RING_SPAN + CUT_LANDING - 1 - ahead) @(posedge core_clk);
+    end
+
+    // A failed CRC-32 under the disable, so that an unmarked last segment shows a lost verdict
+    dph = send_data(CUT_ADAPTER, 0, CUT_LENGTH, -1, hold);
+    for (int a = 0; a < ADAPTERS; a++)
+      if (a != CUT_ADAPTER) others.push_back(send_data(a, a == 2, 300));
+    if (early) begin
+      do @(posedge ring_clk); while (ring_cycle % 4 != 0);
+      write_cycle = cycle;
+      ring_queue.push_back(disable_write);
+    end
+    far.local_clear(CUT_ADAPTER, write_cycle + CUT_LANDING);
+    while (dph.first_cycle < 0 && cycle - write_cycle < 2000) @(posedge core_clk);
+    reached = int'(write_cycle + CUT_LANDING - dph.first_cycle);
+
+    // Enable, then wait for the exchange and the other adapters
+    while (!disable_write.done) @(posedge ring_clk);
+    if (hold) wait_cycles(80);
+    else wait_ring(4);
+    tun_ready_percent = 100;
+    ring_write(ADDR_CONTROL, 32'hF);
+    begin
+      longint start = cycle;
+      while (link_state[CUT_ADAPTER] != LINK_RUNNING && cycle - start < 4000) @(posedge core_clk);
+      void'(check(link_state[CUT_ADAPTER] == LINK_RUNNING, "clear_cut_recovers",
+                  $sformatf("adapter %0d not back in RUNNING after the clear (ahead %0d)", CUT_ADAPTER, reached)));
+      start = cycle;
+      while (!(queue_idle() && board.outstanding(0) == 0) && cycle - start < 20000) @(posedge core_clk);
+    end
+    foreach (others[i]) begin
+      cut_others++;
+      cut_kept += others[i].entry.delivered;
+      void'(check(others[i].entry.delivered, "clear_cut_others",
+                  $sformatf("%s was not delivered after a clear of adapter %0d (ahead %0d)", others[i].entry.describe(),
+                            CUT_ADAPTER, reached)));
+    end
+    cut_points++;
+    cut_late += far.late_taken[CUT_ADAPTER] - late_before;
+  endtask
+
+  task automatic review_clear_cut(int step = 1);
+    int  points_before = cut_points;
+    int  late_before   = cut_late;
+    int  taken_before  = far.segments_taken;
+    int  marked_before = far.segments_marked;
+    int  missed        = 0;
+    string missed_points = "";
+    restarts_expected[CUT_ADAPTER] = 1;
+    hub_ready_mode = READY_ALWAYS;
+    ring_write_settle(ADDR_RESTART_INTERVAL, 64);
+    ring_write_settle(ADDR_GRANT_INTERVAL, 64);
+    for (int kind = 0; kind < 4; kind++) begin
+      bit hit[int];
+      for (int ahead = CUT_FIRST; ahead <= CUT_LAST; ahead += step) begin
+        int aim = ahead;
+        for (int attempt = 0; attempt < CUT_ATTEMPTS && !hit.exists(ahead); attempt++) begin
+          int reached;
+          clear_cut_point(aim, ahead >= CUT_LANDING, kind / 2, kind % 2, reached);
+          hit[reached] = 1;
+          aim += ahead - reached;
+        end
+        if (!hit.exists(ahead)) begin
+          missed++;
+          missed_points = $sformatf("%s %0d/%0d", missed_points, kind, ahead);
+        end
+      end
+    end
+    ring_write_settle(ADDR_RESTART_INTERVAL, 256);
+    ring_write_settle(ADDR_GRANT_INTERVAL, 512);
+    restarts_expected[CUT_ADAPTER] = 0;
+    wait_drained(20000, "clear_cut_others");
+    if (missed > 0) note($sformatf("clear sweep missed kind/ahead:%s", missed_points));
+    void'(check(missed == 0, "clear_cut_swept",
+                $sformatf("%0d of %0d disable cycles not reached (kind/ahead:%s)", missed,
+                          4 * ((CUT_LAST - CUT_FIRST) / step + 1), missed_points)));
+    void'(check(cut_late > late_before, "clear_cut_swept",
+                "no segment of the cleared adapter left tun_out after its clear at a position the far end takes"));
+    note($sformatf("clear sweep: %0d points, the far end took %0d segments (%0d marked), %0d of them after the clear of adapter %0d, %0d of %0d packets of the other adapters delivered",
+                   cut_points - points_before, far.segments_taken - taken_before, far.segments_marked - marked_before,
+                   cut_late - late_before, CUT_ADAPTER, cut_kept, cut_others));
+  endtask
+
+  task automatic run_clear_cut();
+    errors_injected = 1;
+    review_clear_cut();
+  endtask
+
+  // ==========================================================================
   // Run: review, credit guarantee
   // ==========================================================================
 
@@ -3067,6 +3258,7 @@
     board  = new();
     tunnel = new(board);
     ledger = new();
+    far    = new();
     board.cut_window = 600;
     mirror_reset();
     reset_expectations();
@@ -3102,8 +3294,10 @@
                                  "S5_stalled_fill", "S5_stalled_no_replay", "S5_stalled_delivery", "T1_cut_through",
                                  "T1_error_mark", "T1_hub_out_continues", "T2_completed_while_busy", "T2_full_rate",
                                  "T2_data_credits_return", "T3_zero_length", "T4_header_burst", "T4_tun_in_ready",
-                                 "clear_in_write_fifo", "clear_at_fifo_tail", "confirm_before_tunnel"};
+                                 "clear_in_write_fifo", "clear_at_fifo_tail", "confirm_before_tunnel",
+                                 "far_segment", "far_payload", "clear_cut_swept", "clear_cut_others"};
       "stalled_hub_out": required = '{"S5_stalled_fill", "S5_stalled_no_replay", "S5_stalled_delivery"};
+      "clear_cut":  required = '{"far_segment", "far_payload", "clear_cut_swept", "clear_cut_others"};
       default: ;
     endcase
     required.push_back("final_drain");
@@ -3112,6 +3306,17 @@
     required.push_back("exact_cycle_samples");
     if (test_name == "review" || test_name == "retry_zero")
       foreach (RETRY_ZERO_CHECKS[i]) required.push_back(RETRY_ZERO_CHECKS[i]);
+    // The sweep leaves no packet that meets the exact-cycle conditions at hub_in.
+    if (test_name == "clear_cut") begin
+      string kept[$];
+      foreach (required[i]) begin
+        bit exact = 0;
+        foreach (EXACT_CHECK[kind]) exact |= required[i] == EXACT_CHECK[kind];
+        if (!exact) kept.push_back(required[i]);
+      end
+      required      = kept;
+      exact_minimum = '{default: 0};
+    end
     if (test_name == "latency") begin
       required.push_back("exact_cycle_situations");
       exact_minimum       = '{100, 60, 60, 40};
@@ -3124,6 +3329,7 @@
       "reset_ring": limit_us = 150;
       "ring":       limit_us = 160;
       "review":     limit_us = 200;
+      "clear_cut":  limit_us = 900;
       default:      limit_us = 120;
     endcase
 
@@ -3143,9 +3349,11 @@
       "ring":       run_ring();
       "idle":       run_idle();
       "retry_zero": run_retry_zero();
+      "clear_cut":  run_clear_cut();
       "review":     begin
         run_review();
         review_retry_zero();
+        review_clear_cut(6);
       end
       "stalled_hub_out": begin
         errors_injected = 1;
diff -ruN a/tb/u3ta_tb_pkg.sv b/tb/u3ta_tb_pkg.sv
--- a/tb/u3ta_tb_pkg.sv
+++ b/tb/u3ta_tb_pkg.sv
@@ -234,6 +234,10 @@
   int     grant_in_blocks[$];
   bit     credit_room[int];
 
+  // Adapters that have no work of their own, so that only far grants may
+  // open their clock gates
+  bit     adapter_quiet[ADAPTERS] = '{default: 0};
+
   function automatic void credits_sent(int stream, int blocks);
     sent_headers[stream]     = (sent_headers[stream] + 1) & 255;
     sent_blocks[stream / 2]  = (sent_blocks[stream / 2] + blocks) & 65535;
@@ -429,6 +433,271 @@
   CreditLedger ledger;
 
   // ==========================================================================
+  // Far adapter's view of tun_out
+  // ==========================================================================
+
+  // Payload of one DPH as it entered hub_in. Until its last beat the bytes
+  // are kept as they came, CRC-32 included, and then padded or cut to the
+  // data length.
+  class FarPayload;
+    int     adapter;
+    int     length;
+    bytes_t data;
+    bit     complete = 0;
+    bit     errored  = 0;
+  endclass
+
+  // Receiver of the far end of the link, which is not cleared with this block.
+  // It follows the restart exchange from the grants on both directions and
+  // takes the expected position of each stream from tun_out without loss, so
+  // a segment that leaves after a local clear is judged as the far adapter
+  // would take it. An unmarked segment must carry the bytes that entered
+  // hub_in, and an unmarked last segment the payload's CRC-32 verdict.
+  class FarCheck;
+    FarPayload   by_header[string];
+    FarPayload   hub_dph;
+    bytes_t      hub_packet;
+    TunnelPacket out_packet;
+    TunnelPacket in_packet;
+
+    int          state[ADAPTERS]     = '{default: LINK_DOWN};
+    int          next_tag[STREAMS]   = '{default: 0};
+    int          next_unit[STREAMS]  = '{default: 0};
+    FarPayload   payload[STREAMS];
+    bit          payload_marked[STREAMS];
+    bytes_t      payload_got[STREAMS];
+
+    int          segments_taken  = 0;
+    int          segments_marked = 0;
+    int          payloads_good   = 0;
+    int          payloads_marked = 0;
+    int          duplicates      = 0;
+    int          ahead           = 0;
+    int          unknown         = 0;
+    int          late_taken[ADAPTERS] = '{default: 0};
+    longint      cleared_at[ADAPTERS] = '{default: -1};
+
+    function string key(int adapter, bytes_t header12);
+      return $sformatf("%0d %s", adapter, hex_bytes(header12, 12));
+    endfunction
+
+    function void clear(int adapter, int next_state);
+      for (int stream = 2 * adapter; stream < 2 * adapter + 2; stream++) begin
+        next_tag[stream]  = 0;
+        next_unit[stream] = 0;
+        payload[stream]   = null;
+      end
+      state[adapter] = next_state;
+    endfunction
+
+    function void core_reset();
+      hub_packet = {};
+      hub_dph    = null;
+      out_packet = null;
+      in_packet  = null;
+    endfunction
+
+    // Cycle of the last local clear of an adapter, set by the runs that know it
+    function void local_clear(int adapter, longint at);
+      cleared_at[adapter] = at;
+    endfunction
+
+    // ------------------------------------------------------------------------
+    // hub_in
+    // ------------------------------------------------------------------------
+
+    function void hub_in_beat(logic [127:0] data, int adapter, bit last, int bytes, bit header);
+      bytes_t taken = beat_to_bytes(data, (last && bytes != 0) ? bytes : 16);
+      hub_packet = {hub_packet, taken};
+      if (!header && hub_dph != null) hub_dph.data = {hub_dph.data, taken};
+      if (last) begin
+        hub_in_packet(adapter, header);
+        hub_packet = {};
+      end
+    endfunction
+
+    function void hub_in_packet(int adapter, bit header);
+      if (header) begin
+        if (hub_dph != null) begin
+          hub_dph.data = {};
+          repeat (hub_dph.length) hub_dph.data.push_back(8'h00);
+          hub_dph.errored  = 1;
+          hub_dph.complete = 1;
+          hub_dph = null;
+        end
+        if (hub_packet.size() >= 12 && (hub_packet[0] & 8'h1F) == USB_TYPE_DPH) begin
+          hub_dph = new();
+          hub_dph.adapter = adapter;
+          hub_dph.length  = int'(le_value(hub_packet, 6, 2));
+          by_header[key(adapter, slice(hub_packet, 0, 12))] = hub_dph;
+        end
+      end else if (hub_dph != null) begin
+        int     size  = hub_packet.size();
+        int     count = (size >= 4) ? size - 4 : 0;
+        bit     crc_ok = size >= 4 && crc32(slice(hub_packet, 0, count)) == 32'(le_value(hub_packet, size - 4, 4));
+        hub_dph.data = {};
+        for (int i = 0; i < hub_dph.length; i++) hub_dph.data.push_back(i < count ? hub_packet[i] : 8'h00);
+        hub_dph.errored  = !crc_ok || count != hub_dph.length;
+        hub_dph.complete = 1;
+        hub_dph = null;
+      end
+    endfunction
+
+    // ------------------------------------------------------------------------
+    // Link beats
+    // ------------------------------------------------------------------------
+
+    function TunnelPacket collect(TunnelPacket packet, logic [127:0] data, int adapter, bit error);
+      if (packet == null) begin
+        packet = new();
+        packet.adapter = adapter;
+      end
+      packet.beats.push_back(data);
+      packet.errors.push_back(error);
+      return packet;
+    endfunction
+
+    function void tun_out_beat(logic [127:0] data, int adapter, bit last, int bytes, bit error, longint at);
+      out_packet = collect(out_packet, data, adapter, error);
+      if (out_packet.first_valid < 0) out_packet.first_valid = at;
+      if (last) begin
+        out_packet.last_bytes = bytes;
+        tun_out_packet(out_packet, at);
+        out_packet = null;
+      end
+    endfunction
+
+    // A restart request from the far adapter means that it is in REQUEST.
+    function void tun_in_beat(logic [127:0] data, int adapter, bit last, int bytes);
+      int type1, type2, blocks, flags;
+      in_packet = collect(in_packet, data, adapter, 0);
+      if (!last) return;
+      in_packet.last_bytes = bytes;
+      if (in_packet.kind() == KIND_GRANT && in_packet.hec_ok() &&
+          grant_fields(in_packet, type1, type2, blocks, flags) && (flags & FLAG_REQUEST))
+        clear(adapter, LINK_REQUEST);
+      in_packet = null;
+    endfunction
+
+    function void tun_out_packet(TunnelPacket packet, longint at);
+      int adapter = packet.adapter;
+      int type1, type2, blocks, flags;
+      if (!packet.hec_ok()) return;
+      case (packet.kind())
+        KIND_GRANT: begin
+          if (!grant_fields(packet, type1, type2, blocks, flags)) return;
+          if (flags & FLAG_REQUEST) clear(adapter, LINK_ANSWERED);
+          else if (flags & FLAG_ANSWER) clear(adapter, LINK_RUNNING);
+          else if (state[adapter] == LINK_ANSWERED) state[adapter] = LINK_RUNNING;
+        end
+        KIND_HEADER, KIND_SEGMENT: if (state[adapter] >= LINK_ANSWERED) take(packet, at);
+        default: ;
+      endcase
+    endfunction
+
+    // ------------------------------------------------------------------------
+    // Expected position
+    // ------------------------------------------------------------------------
+
+    function void take(TunnelPacket packet, longint at);
+      int stream = packet.stream();
+      int tag    = packet.tag();
+      int unit   = packet.unit();
+      int behind = (next_tag[stream] - tag) & 255;
+      if (tag != next_tag[stream] || unit != next_unit[stream]) begin
+        if ((behind >= 1 && behind <= 127) || (behind == 0 && unit < next_unit[stream])) duplicates++;
+        else ahead++;
+        return;
+      end
+      if (packet.kind() == KIND_HEADER && unit == 0) take_header(packet);
+      else if (packet.kind() == KIND_SEGMENT && unit >= 1) take_segment(packet, at);
+      else ahead++;
+    endfunction
+
+    function void take_header(TunnelPacket packet);
+      int     stream = packet.stream();
+      bytes_t header = slice(packet.body(), 0, 12);
+      if ((header[0] & 8'h1F) != USB_TYPE_DPH) begin
+        next_tag[stream] = (packet.tag() + 1) % 256;
+        return;
+      end
+      payload[stream]        = by_header.exists(key(packet.adapter, header)) ? by_header[key(packet.adapter, header)] : null;
+      payload_marked[stream] = 0;
+      payload_got[stream]    = {};
+      if (payload[stream] == null) unknown++;
+      next_unit[stream] = 1;
+    endfunction
+
+    function void take_segment(TunnelPacket packet, longint at);
+      int        stream = packet.stream();
+      int        unit   = packet.unit();
+      int        length = packet.length();
+      bit        marked = packet.errors[packet.errors.size() - 1];
+      bytes_t    got    = slice(packet.body(), 0, length);
+      FarPayload entry  = payload[stream];
+      string     where  = $sformatf("%s at cycle %0d", packet.describe(), packet.first_valid);
+      segments_taken++;
+      if (cleared_at[packet.adapter] >= 0 && packet.first_valid >= cleared_at[packet.adapter]) late_taken[packet.adapter]++;
+      if (packet.last_segment()) begin
+        next_tag[stream]  = (packet.tag() + 1) % 256;
+        next_unit[stream] = 0;
+      end else begin
+        next_unit[stream] = unit + 1;
+      end
+      if (entry == null) return;
+      payload_marked[stream] |= marked;
+      payload_got[stream] = {payload_got[stream], got};
+      if (marked) begin
+        segments_marked++;
+        void'(check(1, "far_segment", ""));
+      end else begin
+        int offset = (unit - 1) * SEGMENT_BYTES;
+        bit known  = entry.complete || entry.data.size() >= offset + length;
+        void'(check(length == segment_length(entry.length, unit) && packet.last_segment() == (unit == segments_of(entry.length)),
+                    "far_segment", $sformatf("%s has the wrong length or last bit for a payload of %0d bytes", where,
+                                             entry.length)));
+        if (check(known, "far_segment", $sformatf("%s left unmarked before its bytes entered hub_in (%0d of %0d)",
+                                                  where, entry.data.size(), offset + length)))
+          void'(check(got == slice(entry.data, offset, length), "far_segment",
+                      $sformatf("%s left unmarked with bytes %s from byte %0d, hub_in had %s", where,
+                                hex_bytes(slice(got, first_difference(got, entry.data, offset), 8)),
+                                first_difference(got, entry.data, offset),
+                                hex_bytes(slice(entry.data, offset + first_difference(got, entry.data, offset), 8)))));
+        if (packet.last_segment()) begin
+          if (check(entry.complete, "far_segment", $sformatf("last %s left unmarked before its payload ended at hub_in", where)))
+            void'(check(!entry.errored, "far_segment",
+                        $sformatf("last %s left unmarked, but its payload failed its CRC-32 or length at hub_in", where)));
+        end
+      end
+      if (!packet.last_segment()) return;
+      if (payload_marked[stream]) begin
+        payloads_marked++;
+        return;
+      end
+      payloads_good++;
+      void'(check(entry.complete && !entry.errored && payload_got[stream] == entry.data, "far_payload",
+                  $sformatf("payload of %0d bytes ending with %s is delivered with a good CRC-32 but differs from hub_in",
+                            entry.length, where)));
+      payload[stream] = null;
+    endfunction
+
+    function int first_difference(bytes_t got, bytes_t data, int offset);
+      foreach (got[i]) if (got[i] != data[offset + i]) return i;
+      return 0;
+    endfunction
+
+    function void report();
+      $display("FIGURE far_segments_taken %0d", segments_taken);
+      $display("FIGURE far_segments_marked %0d", segments_marked);
+      $display("FIGURE far_payloads_good %0d", payloads_good);
+      $display("NOTE far end: %0d payloads marked, %0d duplicates and %0d positions ahead dropped, %0d DPHs not seen at hub_in",
+               payloads_marked, duplicates, ahead, unknown);
+    endfunction
+  endclass
+
+  FarCheck far;
+
+  // ==========================================================================
   // Counter expectations since the last core reset
   // ==========================================================================
 
