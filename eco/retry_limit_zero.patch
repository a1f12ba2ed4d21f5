Release 1.3.1: a RETRY_LIMIT of zero turns off the restart after retries

RTL: u3ta_credit_mgr takes no restart for retries while the core copy of
RETRY_LIMIT is zero. The retry count and every other value are unchanged.

Testbench: the review run ends with the RETRY_LIMIT case, which the run
retry_zero also runs alone. Adapter 0 is held without progress for more
than 255 retries with RETRY_LIMIT at 0 and must stay in RUNNING, with no
restart request and RESTARTS unchanged, and its held packets must leave
hub_out once the link returns. A second hold is left by a disable, held
until STATUS reads DOWN, and the other adapters' packets must then leave
hub_out. RETRY_LIMIT at 1 must then restart the adapter at its first
replay request.

Apply with patch -p1 --fuzz=0 from the repository root.

--- a/rtl/u3ta_credit_mgr.sv
+++ b/rtl/u3ta_credit_mgr.sv
@@ -236,7 +236,9 @@
       progress = (rx_progress[adapter] && !clear_pulse[adapter]) || released[adapter];
       retry_sum = (progress ? 9'd0 : 9'(retry_count[adapter])) + 9'(retries);
 
-      retry_hit[adapter]  = state[adapter][1] && retries != 2'd0 && retry_sum >= 9'(retry_limit);
+      // A limit of zero turns the restart off, while the count goes on.
+      retry_hit[adapter]  = state[adapter][1] && retries != 2'd0 && retry_limit != 8'd0
+                         && retry_sum >= 9'(retry_limit);
       retry_next[adapter] = (retry_sum > 9'd255) ? 8'd255 : retry_sum[7:0];
     end
   end
--- a/tb/u3ta_tb.sv
+++ b/tb/u3ta_tb.sv
@@ -2419,6 +2419,192 @@
   endtask
 
   // ==========================================================================
+  // Run: retry_zero, also at the end of the review run
+  // ==========================================================================
+
+  // Adapter 0 is held without progress for more retries than any non-zero
+  // limit allows and must stay in RUNNING under a limit of zero. A second hold
+  // is left by a disable, and a limit of one restarts at the first retry.
+  localparam int    RETRY_HOLD           = 300;
+  localparam string RETRY_ZERO_CHECKS[7] = '{"retry_zero_held", "retry_zero_status", "retry_zero_no_restart",
+                                             "retry_zero_restarts", "retry_zero_resumes", "retry_zero_way_out",
+                                             "retry_one_restarts"};
+
+  task automatic hold_adapter_zero(output ChannelRule rule, output HubPacket bulk);
+    longint start = cycle;
+    rule = add_rule(ACT_DROP_ADAPTER, 0, KIND_SEGMENT, 1);
+    bulk = send_data(0, 0, 1024);
+    while (rule.fired == 0 && cycle - start < 8000) @(posedge core_clk);
+  endtask
+
+  task automatic review_retry_zero();
+    ChannelRule  rule;
+    HubPacket    bulk;
+    HubPacket    held[$];
+    logic [31:0] status;
+    logic [31:0] restarts_read;
+    logic [31:0] rewinds_before;
+    logic [31:0] rewinds_after;
+    int          restarts_before = link_restarts[0];
+    int          requests_before = requests_seen[0];
+    int          replays_before;
+    int          others_before;
+    int          replays;
+    int          delivered;
+    int          others_held;
+    int          truncated_before;
+    longint      start;
+    longint      resumed;
+    longint      disabled;
+    longint      down;
+
+    ring_write_settle(ADDR_RETRY_LIMIT, 0);
+    ring_write_settle(ADDR_REPLAY_TIMEOUT, 16);
+    ring_write_settle(ADDR_REWIND_TIMEOUT, 256);
+    hub_ready_mode = READY_ALWAYS;
+    wait_ring(270);
+    read_counter(0, TX_REWINDS, rewinds_before);
+
+    // Hold with limit zero
+    hold_adapter_zero(rule, bulk);
+    if (!check(rule.fired == 1, "retry_zero_held", "the first segment of adapter 0 never reached the channel")) return;
+    start          = cycle;
+    replays_before = replays_seen[0];
+    others_before  = board.delivered_headers[1] + board.delivered_headers[2] + board.delivered_headers[3];
+    held.push_back(bulk);
+    for (int i = 0; i < 4; i++) begin
+      HubPacket header = new_header(0, i % 2);
+      send(header);
+      held.push_back(header);
+      held.push_back(send_data(0, i % 2, 64 * (i + 1)));
+    end
+    for (int i = 0; i < 6; i++) send_random(1 + i % 3, 512);
+    while (replays_seen[0] - replays_before < RETRY_HOLD && cycle - start < 40000) @(posedge core_clk);
+
+    // Counter copies are refreshed every 256 ring cycles.
+    wait_ring(270);
+    ring_read(ADDR_STATUS, status);
+    read_counter(0, RESTARTS, restarts_read);
+    read_counter(0, TX_REWINDS, rewinds_after);
+    replays = replays_seen[0] - replays_before;
+    void'(check(replays > 255 && rewinds_after != rewinds_before, "retry_zero_held",
+                $sformatf("%0d replay requests and %0d rewinds in %0d cycles without progress", replays,
+                          rewinds_after - rewinds_before, cycle - start)));
+    void'(check(status[1:0] == 2'(LINK_RUNNING), "retry_zero_status",
+                $sformatf("STATUS shows adapter 0 in state %0d after %0d retries with RETRY_LIMIT 0", status[1:0],
+                          replays + rewinds_after - rewinds_before)));
+    void'(check(requests_seen[0] == requests_before && link_restarts[0] == restarts_before &&
+                link_state[0] == LINK_RUNNING, "retry_zero_no_restart",
+                $sformatf("adapter 0 sent %0d restart requests and completed %0d exchanges with RETRY_LIMIT 0",
+                          requests_seen[0] - requests_before, link_restarts[0] - restarts_before)));
+    void'(check(restarts_read == restarts_before, "retry_zero_restarts",
+                $sformatf("RESTARTS %0d during the hold, %0d before it", restarts_read, restarts_before)));
+    note($sformatf("RETRY_LIMIT 0: %0d replay requests and %0d rewinds in %0d cycles held, %0d packets of other adapters left hub_out, payload of adapter 0 open there %0d",
+                   replays, rewinds_after - rewinds_before, cycle - start,
+                   board.delivered_headers[1] + board.delivered_headers[2] + board.delivered_headers[3] - others_before,
+                   u_hub_monitor.dph_open && u_hub_monitor.dph_adapter == 0));
+    $display("FIGURE retry_zero_replays %0d", replays);
+    $display("FIGURE retry_zero_rewinds %0d", rewinds_after - rewinds_before);
+
+    // The link returns
+    ring_write_settle(ADDR_REPLAY_TIMEOUT, 400);
+    ring_write_settle(ADDR_REWIND_TIMEOUT, 1600);
+    start = cycle;
+    drop_adapter[0] = 0;
+    for (int i = 0; i < 8; i++) send_random(i % 4, 1024);
+    delivered = 0;
+    while (cycle - start < 30000) begin
+      delivered = 0;
+      foreach (held[i]) delivered += held[i].entry.delivered;
+      if (delivered == held.size() && queue_idle() && board.outstanding(0) == 0) break;
+      @(posedge core_clk);
+    end
+    resumed = cycle - start;
+    void'(check(delivered == held.size(), "retry_zero_resumes",
+                $sformatf("%0d of %0d packets held on adapter 0 left hub_out after the link returned", delivered,
+                          held.size())));
+    wait_drained(20000, "retry_zero_resumes");
+    void'(check(requests_seen[0] == requests_before && link_restarts[0] == restarts_before, "retry_zero_no_restart",
+                $sformatf("adapter 0 sent %0d restart requests after its link returned", requests_seen[0] - requests_before)));
+    wait_ring(270);
+    read_counter(0, RESTARTS, restarts_read);
+    void'(check(restarts_read == restarts_before, "retry_zero_restarts",
+                $sformatf("RESTARTS %0d after the link returned, %0d before the hold", restarts_read, restarts_before)));
+    note($sformatf("RETRY_LIMIT 0: the held packets left hub_out within %0d cycles after the link returned", resumed));
+
+    // A link that does not recover is left by a disable, held until STATUS
+    // reads DOWN, and then the enable.
+    ring_write_settle(ADDR_REPLAY_TIMEOUT, 16);
+    ring_write_settle(ADDR_REWIND_TIMEOUT, 256);
+    hold_adapter_zero(rule, bulk);
+    start            = cycle;
+    replays_before   = replays_seen[0];
+    truncated_before = board.truncated[0];
+    others_before    = board.delivered_headers[1] + board.delivered_headers[2] + board.delivered_headers[3];
+    for (int i = 0; i < 6; i++) send_random(1 + i % 3, 512);
+    while (replays_seen[0] - replays_before < 64 && cycle - start < 8000) @(posedge core_clk);
+    others_held = board.delivered_headers[1] + board.delivered_headers[2] + board.delivered_headers[3] - others_before;
+
+    // Timers back above the bound first, because the others' replays under a
+    // limit of zero may repeat for ever with the short ones.
+    ring_write_settle(ADDR_REPLAY_TIMEOUT, 400);
+    ring_write_settle(ADDR_REWIND_TIMEOUT, 1600);
+    ring_write(ADDR_CONTROL, 32'hE);
+    disabled = cycle;
+    status   = '1;
+    while (status[1:0] != 2'(LINK_DOWN) && cycle - disabled < 20000) begin
+      wait_ring(6);
+      ring_read(ADDR_STATUS, status);
+    end
+    void'(check(status[1:0] == 2'(LINK_DOWN), "retry_zero_way_out",
+                $sformatf("STATUS %03x %0d cycles after the disable of adapter 0", status[8:0], cycle - disabled)));
+    down = cycle - disabled;
+    wait_drained(20000, "retry_zero_way_out");
+    void'(check(board.truncated[0] > truncated_before, "retry_zero_way_out",
+                "the disable did not end the open payload of adapter 0 at hub_out"));
+    note($sformatf("RETRY_LIMIT 0: %0d replay requests and %0d packets of other adapters at hub_out during the hold, STATUS read DOWN after %0d cycles, and the others drained %0d cycles after the disable",
+                   replays_seen[0] - replays_before, others_held, down, cycle - disabled));
+    drop_adapter[0] = 0;
+    ring_write_settle(ADDR_CONTROL, 32'hF);
+    wait_link_up(30000, "retry_zero_way_out");
+    for (int i = 0; i < 8; i++) send_random(i % 4, 1024);
+    wait_drained(20000, "retry_zero_way_out");
+    restarts_before = link_restarts[0];
+
+    // Limit one, with the rewind timer out of the way so that the first retry
+    // is a replay request
+    ring_write_settle(ADDR_RETRY_LIMIT, 1);
+    ring_write_settle(ADDR_REPLAY_TIMEOUT, 64);
+    ring_write_settle(ADDR_REWIND_TIMEOUT, 16'hFFFF);
+    restarts_expected[0] = 1;
+    requests_before = requests_seen[0];
+    hold_adapter_zero(rule, bulk);
+    start          = cycle;
+    replays_before = replays_seen[0];
+    board.mark_lossable(0);
+    while (requests_seen[0] == requests_before && cycle - start < 4000) @(posedge core_clk);
+    void'(check(requests_seen[0] > requests_before && replays_seen[0] - replays_before == 1, "retry_one_restarts",
+                $sformatf("%0d restart requests after %0d replay requests with RETRY_LIMIT 1",
+                          requests_seen[0] - requests_before, replays_seen[0] - replays_before)));
+    drop_adapter[0] = 0;
+    wait_link_up(30000, "retry_one_restarts");
+    restarts_expected[0] = 0;
+    void'(check(link_restarts[0] == restarts_before + 1, "retry_one_restarts",
+                $sformatf("%0d exchanges after the restart with RETRY_LIMIT 1", link_restarts[0] - restarts_before)));
+    for (int i = 0; i < 8; i++) send_random(i % 4, 1024);
+    wait_drained(20000, "retry_one_restarts");
+
+    ring_write_settle(ADDR_RETRY_LIMIT, 16);
+    ring_write_settle(ADDR_REPLAY_TIMEOUT, 1024);
+    ring_write_settle(ADDR_REWIND_TIMEOUT, 4096);
+  endtask
+
+  task automatic run_retry_zero();
+    errors_injected = 1;
+    review_retry_zero();
+  endtask
+
+  // ==========================================================================
   // Run: review, credit guarantee
   // ==========================================================================
 
@@ -2856,6 +3042,8 @@
     required.push_back("counter_eg_packets");
     foreach (EXACT_CHECK[kind]) required.push_back(EXACT_CHECK[kind]);
     required.push_back("exact_cycle_samples");
+    if (test_name == "review" || test_name == "retry_zero")
+      foreach (RETRY_ZERO_CHECKS[i]) required.push_back(RETRY_ZERO_CHECKS[i]);
     if (test_name == "latency") begin
       required.push_back("exact_cycle_situations");
       exact_minimum       = '{100, 60, 60, 40};
@@ -2886,7 +3074,11 @@
       "reset_both": run_reset_both();
       "ring":       run_ring();
       "idle":       run_idle();
-      "review":     run_review();
+      "retry_zero": run_retry_zero();
+      "review":     begin
+        run_review();
+        review_retry_zero();
+      end
       "stalled_hub_out": begin
         errors_injected = 1;
         review_stalled_hub_out();
