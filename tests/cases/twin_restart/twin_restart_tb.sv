// ----------------------------------------------------------------------------
// twin_restart_tb.sv
// Two blocks linked back to back, far restart
// ----------------------------------------------------------------------------

module twin_restart_tb;
  import u3ta_model::*;
  import u3ta_tb_pkg::command_word;

  timeunit 1ns;
  timeprecision 1ps;

  // Register reset values
  localparam int GRANT_INTERVAL   = 512;

  localparam int BRING_UP_CYCLES  = 20000;
  localparam int ANSWER_CYCLES    = 4000;
  localparam int DELIVERY_CYCLES  = 2000;
  localparam int PAUSE_CYCLES     = 1200;
  localparam int PAUSE_BEAT       = 2;
  localparam int PAYLOAD_BYTES    = 1024;

  // A repeat grant can wait for the other three adapters' control beats and
  // for the rest of a started 256-byte segment (17 beats), never for a picked
  // segment that has not started.
  localparam int GRANT_SLACK      = 3 + 16;
  localparam int GRANT_GAP_LIMIT  = GRANT_INTERVAL + 1 + GRANT_SLACK;
  localparam int PAUSE_GRANTS     = 2;

  localparam byte STALE_MARKER    = 8'h40;
  localparam byte HELD_MARKER     = 8'h10;
  localparam byte FRESH_MARKER    = 8'h70;

  // Paused restart run
  localparam int  DPH_CYCLE       = 300;
  localparam int  DPH_LENGTH      = 530;
  localparam int  HUB_PAUSE       = 1500;
  localparam int  DISABLE_CYCLE   = 245;
  localparam int  DISABLE_HOLD    = 16;
  localparam int  RING_SETTLE     = 14;
  localparam byte FIRST_MARKER    = 8'h20;

  // A request taken at tun_in in cycle T clears the adapter in T + 3, and
  // the answer is first valid at tun_out about 7 cycles after T. Ahead of it
  // can stand one grant of each other adapter (3 beats) and the other 16
  // beats of a started 256-byte segment.
  localparam int  ANSWER_BOUND    = 7 + 3 + 16;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic core_clk   = 1'b0;
  logic ring_clk   = 1'b0;
  logic ring_rst_n = 1'b0;
  logic a_rst_n    = 1'b0;
  logic b_rst_n    = 1'b0;

  always #0.4715 core_clk = !core_clk;
  always #5.0    ring_clk = !ring_clk;

  longint cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // --------------------------------------------------------------------------
  // Blocks
  // --------------------------------------------------------------------------

  logic         a_hub_in_valid   = 1'b0;
  logic         a_hub_in_ready;
  logic [127:0] a_hub_in_data    = '0;
  logic [1:0]   a_hub_in_adapter = '0;
  logic         a_hub_in_last    = 1'b0;
  logic [3:0]   a_hub_in_bytes   = '0;
  logic         a_hub_in_header  = 1'b0;

  logic         b_hub_out_valid;
  logic         b_hub_out_ready  = 1'b1;
  logic [127:0] b_hub_out_data;
  logic [1:0]   b_hub_out_adapter;
  logic         b_hub_out_last;
  logic [3:0]   b_hub_out_bytes;
  logic         b_hub_out_header;

  logic         a_tun_out_valid, b_tun_out_valid;
  logic         a_tun_out_ready, b_tun_out_ready;
  logic [127:0] a_tun_out_data, b_tun_out_data;
  logic [1:0]   a_tun_out_adapter, b_tun_out_adapter;
  logic         a_tun_out_last, b_tun_out_last;
  logic [3:0]   a_tun_out_bytes, b_tun_out_bytes;
  logic         a_tun_out_error, b_tun_out_error;
  logic         a_tun_in_ready, b_tun_in_ready;

  // Each hold stalls one direction of the link at the sender's tun_out.
  logic a_link_hold = 1'b0;
  logic b_link_hold = 1'b0;

  assign a_tun_out_ready = b_tun_in_ready && !a_link_hold;
  assign b_tun_out_ready = a_tun_in_ready && !b_link_hold;

  // Ring ports, index 0 of block A and 1 of block B
  logic        ring_in_valid  [2] = '{default: 1'b0};
  logic [31:0] ring_in_data   [2] = '{default: '0};
  logic        ring_out_valid [2];
  logic [31:0] ring_out_data  [2];

  /* verilator lint_off PINCONNECTEMPTY */
  u3ta block_a (
    .core_clk        (core_clk),
    .core_rst_n      (a_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .hub_in_valid    (a_hub_in_valid),
    .hub_in_ready    (a_hub_in_ready),
    .hub_in_data     (a_hub_in_data),
    .hub_in_adapter  (a_hub_in_adapter),
    .hub_in_last     (a_hub_in_last),
    .hub_in_bytes    (a_hub_in_bytes),
    .hub_in_header   (a_hub_in_header),
    .hub_in_periodic (1'b0),
    .hub_out_valid   (),
    .hub_out_ready   (1'b1),
    .hub_out_data    (),
    .hub_out_adapter (),
    .hub_out_last    (),
    .hub_out_bytes   (),
    .hub_out_header  (),
    .hub_out_periodic(),
    .tun_out_valid   (a_tun_out_valid),
    .tun_out_ready   (a_tun_out_ready),
    .tun_out_data    (a_tun_out_data),
    .tun_out_adapter (a_tun_out_adapter),
    .tun_out_last    (a_tun_out_last),
    .tun_out_bytes   (a_tun_out_bytes),
    .tun_out_error   (a_tun_out_error),
    .tun_in_valid    (b_tun_out_valid && !b_link_hold),
    .tun_in_ready    (a_tun_in_ready),
    .tun_in_data     (b_tun_out_data),
    .tun_in_adapter  (b_tun_out_adapter),
    .tun_in_last     (b_tun_out_last),
    .tun_in_bytes    (b_tun_out_bytes),
    .tun_in_error    (b_tun_out_error),
    .ring_in_valid   (ring_in_valid[0]),
    .ring_in_data    (ring_in_data[0]),
    .ring_out_valid  (ring_out_valid[0]),
    .ring_out_data   (ring_out_data[0]),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        ()
  );

  u3ta block_b (
    .core_clk        (core_clk),
    .core_rst_n      (b_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .hub_in_valid    (1'b0),
    .hub_in_ready    (),
    .hub_in_data     ('0),
    .hub_in_adapter  ('0),
    .hub_in_last     (1'b0),
    .hub_in_bytes    ('0),
    .hub_in_header   (1'b0),
    .hub_in_periodic (1'b0),
    .hub_out_valid   (b_hub_out_valid),
    .hub_out_ready   (b_hub_out_ready),
    .hub_out_data    (b_hub_out_data),
    .hub_out_adapter (b_hub_out_adapter),
    .hub_out_last    (b_hub_out_last),
    .hub_out_bytes   (b_hub_out_bytes),
    .hub_out_header  (b_hub_out_header),
    .hub_out_periodic(),
    .tun_out_valid   (b_tun_out_valid),
    .tun_out_ready   (b_tun_out_ready),
    .tun_out_data    (b_tun_out_data),
    .tun_out_adapter (b_tun_out_adapter),
    .tun_out_last    (b_tun_out_last),
    .tun_out_bytes   (b_tun_out_bytes),
    .tun_out_error   (b_tun_out_error),
    .tun_in_valid    (a_tun_out_valid && !a_link_hold),
    .tun_in_ready    (b_tun_in_ready),
    .tun_in_data     (a_tun_out_data),
    .tun_in_adapter  (a_tun_out_adapter),
    .tun_in_last     (a_tun_out_last),
    .tun_in_bytes    (a_tun_out_bytes),
    .tun_in_error    (a_tun_out_error),
    .ring_in_valid   (ring_in_valid[1]),
    .ring_in_data    (ring_in_data[1]),
    .ring_out_valid  (ring_out_valid[1]),
    .ring_out_data   (ring_out_data[1]),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // --------------------------------------------------------------------------
  // Checks and verdict
  // --------------------------------------------------------------------------

  int    failures = 0;
  string failed_checks;

  function automatic void report(string name, bit passed, string text);
    $display("CHECK %-22s %s  %s", name, passed ? "passed" : "FAILED", text);
    if (!passed) begin
      failures++;
      failed_checks = {failed_checks, " ", name};
    end
  endfunction

  task automatic finish_run();
    if (failures == 0) begin
      $display("TWIN PASS");
      $finish;
    end else begin
      $display("TWIN FAIL%s", failed_checks);
      $fatal(1, "twin run failed");
    end
  endtask

  // --------------------------------------------------------------------------
  // Block A's tun_out
  // --------------------------------------------------------------------------

  // Only the first beat of a tunneled packet holds a tunnel header.
  logic a_tun_first;

  always @(posedge core_clk) begin
    if (!a_rst_n) begin
      a_tun_first <= 1'b1;
    end else if (a_tun_out_valid && a_tun_out_ready) begin
      a_tun_first <= a_tun_out_last;
    end
  end

  wire       a_tun_taken = a_rst_n && a_tun_out_valid && a_tun_out_ready && a_tun_first;
  wire [1:0] a_tun_kind  = a_tun_out_data[1:0];
  wire [7:0] a_tun_flags = a_tun_out_data[71:64];

  logic [95:0] stale_header;
  bit          order_armed  = 1'b0;
  longint      answer_cycle = -1;
  longint      stale_cycle  = -1;

  always @(posedge core_clk) begin
    if (a_tun_taken && order_armed && a_tun_out_adapter == 2'd0) begin
      if (a_tun_kind == 2'(KIND_GRANT) && a_tun_flags[1] && answer_cycle < 0) begin
        answer_cycle = cycle;
      end
      if (a_tun_kind == 2'(KIND_HEADER) && a_tun_out_data[127:32] == stale_header && stale_cycle < 0) begin
        stale_cycle = cycle;
      end
    end
  end

  // Grant gaps of adapters 1 to 3
  bit     gap_armed    = 1'b0;
  bit     pausing      = 1'b0;
  longint last_grant   [ADAPTERS] = '{default: -1};
  longint longest_gap  [ADAPTERS] = '{default: 0};
  int     pause_grants [ADAPTERS] = '{default: 0};

  always @(posedge core_clk) begin
    if (a_tun_taken && gap_armed && a_tun_kind == 2'(KIND_GRANT)) begin
      if (last_grant[a_tun_out_adapter] >= 0 && cycle - last_grant[a_tun_out_adapter] > longest_gap[a_tun_out_adapter]) begin
        longest_gap[a_tun_out_adapter] = cycle - last_grant[a_tun_out_adapter];
      end
      last_grant[a_tun_out_adapter] = cycle;
      if (pausing) begin
        pause_grants[a_tun_out_adapter]++;
      end
    end
  end

  // Restart requests of adapter 1 at A's tun_in, answers and adapter 2's
  // first segment at A's tun_out
  logic [95:0] first_header;
  bit          paused_armed   = 1'b0;
  longint      request_cycle  = -1;
  int          requests       = 0;
  longint      reply_cycle    = -1;
  longint      segment_cycle  = -1;
  int          first_sent     = 0;
  longint      first_cycle    = -1;

  always @(posedge core_clk) begin
    if (a_tun_taken && paused_armed) begin
      if (a_tun_out_adapter == 2'd1 && a_tun_kind == 2'(KIND_HEADER) && a_tun_out_data[127:32] == first_header) begin
        first_sent++;
        first_cycle = cycle;
      end
      if (a_tun_out_adapter == 2'd1 && a_tun_kind == 2'(KIND_GRANT) && a_tun_flags[1] && request_cycle >= 0
          && reply_cycle < 0) begin
        reply_cycle = cycle;
      end
      if (a_tun_out_adapter == 2'd2 && a_tun_kind == 2'(KIND_SEGMENT) && segment_cycle < 0) begin
        segment_cycle = cycle;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Block B's tun_out
  // --------------------------------------------------------------------------

  logic b_tun_first;

  always @(posedge core_clk) begin
    if (!b_rst_n) begin
      b_tun_first <= 1'b1;
    end else if (b_tun_out_valid && b_tun_out_ready) begin
      b_tun_first <= b_tun_out_last;
    end
  end

  wire b_tun_taken = b_rst_n && b_tun_out_valid && b_tun_out_ready && b_tun_first;

  always @(posedge core_clk) begin
    if (b_tun_taken && paused_armed && b_tun_out_adapter == 2'd1 && b_tun_out_data[1:0] == 2'(KIND_GRANT)
        && b_tun_out_data[64]) begin
      requests++;
      if (request_cycle < 0) begin
        request_cycle = cycle;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Block B's hub_out
  // --------------------------------------------------------------------------

  typedef struct {
    longint       cycle;
    logic [1:0]   adapter;
    logic         header;
    logic [127:0] first_beat;
    int           bytes;
    bit           intact;
  } delivery_t;

  delivery_t deliveries[$];
  delivery_t delivery_open;
  bit        delivery_first = 1'b1;
  bytes_t    sent_payload;

  // A payload is intact when it equals the stream sent at A's hub_in, its
  // CRC-32 included.
  always @(posedge core_clk) begin
    if (b_rst_n && b_hub_out_valid && b_hub_out_ready) begin
      int valid_bytes;
      if (delivery_first) begin
        delivery_open = '{cycle, b_hub_out_adapter, b_hub_out_header, b_hub_out_data, 0, 1'b1};
      end
      valid_bytes = (b_hub_out_last && b_hub_out_bytes != '0) ? int'(b_hub_out_bytes) : 16;
      if (!b_hub_out_header) begin
        for (int index = 0; index < valid_bytes; index++) begin
          if (delivery_open.bytes + index >= sent_payload.size()
              || sent_payload[delivery_open.bytes + index] != b_hub_out_data[8*index +: 8]) begin
            delivery_open.intact = 1'b0;
          end
        end
      end
      delivery_open.bytes += valid_bytes;
      if (b_hub_out_last) begin
        if (!b_hub_out_header && delivery_open.bytes != sent_payload.size()) begin
          delivery_open.intact = 1'b0;
        end
        deliveries.push_back(delivery_open);
      end
      delivery_first = b_hub_out_last;
    end
  end

  // --------------------------------------------------------------------------
  // Block A's hub_in
  // --------------------------------------------------------------------------

  // A header packet that is not a DPH, with bytes 1 to 11 counted up from
  // the marker
  function automatic logic [95:0] plain_header(byte marker);
    logic [95:0] header = '0;
    for (int index = 1; index < 12; index++) begin
      header[8*index +: 8] = marker + 8'(index);
    end
    return header;
  endfunction

  function automatic logic [127:0] header_beat(logic [95:0] header);
    bytes_t      header_bytes;
    logic [15:0] crc;
    for (int index = 0; index < 12; index++) begin
      header_bytes.push_back(header[8*index +: 8]);
    end
    crc = crc16(header_bytes);
    return {16'h0000, crc, header};
  endfunction

  // With `more` set, valid stays high and the next beat follows at once.
  task automatic hub_beat(logic [127:0] data, int adapter, bit last, int bytes, bit header, bit more = 1'b0);
    if (!a_hub_in_valid) begin
      @(negedge core_clk);
    end
    a_hub_in_data    = data;
    a_hub_in_adapter = 2'(adapter);
    a_hub_in_last    = last;
    a_hub_in_bytes   = 4'(bytes);
    a_hub_in_header  = header;
    a_hub_in_valid   = 1'b1;
    do @(posedge core_clk); while (!a_hub_in_ready);
    @(negedge core_clk);
    a_hub_in_valid   = more;
  endtask

  task automatic send_header(int adapter, logic [95:0] header);
    hub_beat(header_beat(header), adapter, 1'b1, 0, 1'b1);
  endtask

  function automatic logic [95:0] dph_header(int length);
    logic [95:0] header = '0;
    header[7:0]   = 8'(USB_TYPE_DPH);
    header[63:48] = 16'(length);
    return header;
  endfunction

  // The hub pauses before payload beat `pause_beat`. With `burst` set, the
  // beats on either side of the pause come in consecutive cycles, and
  // otherwise one cycle apart. The hub resumes with `resumed` set.
  bit resumed = 1'b0;

  task automatic send_paused_dph(int adapter, int length, int pause_beat, int pause, bit burst = 1'b0);
    bytes_t       stream;
    bytes_t       payload;
    logic [31:0]  crc;
    logic [127:0] beat;
    int           beats;
    bit           last;

    hub_beat(header_beat(dph_header(length)), adapter, 1'b1, 0, 1'b1, burst && pause_beat != 0);

    for (int index = 0; index < length; index++) begin
      payload.push_back(8'(index * 7 + 3));
    end
    crc    = crc32(payload);
    stream = payload;
    for (int index = 0; index < 4; index++) begin
      stream.push_back(crc[8*index +: 8]);
    end
    sent_payload = stream;

    beats = (stream.size() + 15) / 16;
    for (int beat_index = 0; beat_index < beats; beat_index++) begin
      beat = '0;
      for (int index = 0; index < 16 && beat_index * 16 + index < stream.size(); index++) begin
        beat[8*index +: 8] = stream[beat_index * 16 + index];
      end
      if (beat_index == pause_beat) begin
        pausing = 1'b1;
        repeat (pause) @(posedge core_clk);
        pausing = 1'b0;
        resumed = 1'b1;
      end
      last = beat_index == beats - 1;
      hub_beat(beat, adapter, last, stream.size() % 16, 1'b0, burst && !last && beat_index + 1 != pause_beat);
    end
  endtask

  // --------------------------------------------------------------------------
  // Ring writers
  // --------------------------------------------------------------------------

  int ring_writes = 0;
  int ring_served = 0;

  // Returns once the frame has left ring_out. A served frame comes back with
  // the response bit set and its data word unchanged.
  task automatic ring_write(int block, int address, logic [31:0] data);
    logic [31:0] command;
    bit          served;

    command = command_word(1'b1, address);
    @(negedge ring_clk);
    ring_in_valid[block] = 1'b1;
    ring_in_data[block]  = command;
    @(negedge ring_clk);
    ring_in_data[block]  = data;
    @(negedge ring_clk);
    ring_in_valid[block] = 1'b0;
    ring_writes++;

    served = 1'b0;
    repeat (4) begin
      if (!served && ring_out_valid[block] && ring_out_data[block] == (command | 32'h0400_0000)) begin
        served = 1'b1;
        @(negedge ring_clk);
        served = ring_out_valid[block] && ring_out_data[block] == data;
        break;
      end
      @(negedge ring_clk);
    end
    if (served) begin
      ring_served++;
    end
  endtask

  task automatic ring_settle();
    repeat (RING_SETTLE) @(posedge ring_clk);
  endtask

  // Block A, then block B
  task automatic write_settings();
    fork
      begin
        ring_write(0, ADDR_GRANT_INTERVAL, 200);
        ring_write(0, ADDR_RESTART_INTERVAL, 64);
        ring_write(0, ADDR_REWIND_TIMEOUT, 400);
        ring_write(0, ADDR_RETRY_LIMIT, 0);
      end
      begin
        ring_write(1, ADDR_RESTART_INTERVAL, 64);
        ring_write(1, ADDR_GRANT_INTERVAL, 100);
        ring_write(1, ADDR_REPLAY_TIMEOUT, 4000);
        ring_write(1, ADDR_REWIND_TIMEOUT, 4096);
        ring_write(1, ADDR_RETRY_LIMIT, 0);
      end
    join
    ring_settle();
  endtask

  // --------------------------------------------------------------------------
  // Staging
  // --------------------------------------------------------------------------

  // The staging waits on link states and on block A's descriptor queue. The
  // checks read the ports alone.
  function automatic bit links_running();
    for (int adapter = 0; adapter < ADAPTERS; adapter++) begin
      if (block_a.u_credit_mgr.state[adapter] != 2'(LINK_RUNNING)
          || block_b.u_credit_mgr.state[adapter] != 2'(LINK_RUNNING)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_links();
    int waited = 0;
    while (!links_running() && waited < BRING_UP_CYCLES) begin
      @(posedge core_clk);
      waited++;
    end
  endtask

  // Settings are written while the cores are held in reset, so that both
  // load them before their links come up.
  task automatic bring_up(bit settings = 1'b0);
    repeat (20) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    if (settings) begin
      write_settings();
    end
    a_rst_n = 1'b1;
    b_rst_n = 1'b1;
    wait_links();
    report("twin_bring_up", links_running(), $sformatf("links running in both blocks by cycle %0d", cycle));
    repeat (200) @(posedge core_clk);
  endtask

  // --------------------------------------------------------------------------
  // Restart run
  // --------------------------------------------------------------------------

  task automatic run_restart();
    bit          staged;
    int          waited;
    logic [95:0] fresh_header;
    int          stale_delivered;
    int          fresh_delivered;

    bring_up();

    // Block B restarts with its tun_out held, so its restart request of
    // adapter 0 waits on the port.
    @(negedge core_clk);
    b_link_hold = 1'b1;
    b_rst_n     = 1'b0;
    repeat (20) @(negedge core_clk);
    b_rst_n     = 1'b1;
    while (!(b_tun_out_valid && b_tun_out_adapter == 2'd0 && b_tun_out_data[1:0] == 2'(KIND_GRANT)
             && b_tun_out_data[64])) begin
      @(posedge core_clk);
    end

    // Block A's tun_out held on a header of adapter 1, then the first header
    // of adapter 0 picked behind it
    a_link_hold = 1'b1;
    send_header(1, plain_header(HELD_MARKER));
    while (!(a_tun_out_valid && a_tun_out_adapter == 2'd1)) begin
      @(posedge core_clk);
    end
    stale_header = plain_header(STALE_MARKER);
    send_header(0, stale_header);
    while (block_a.u_tx_queue.queue_count == '0) begin
      @(posedge core_clk);
    end
    repeat (4) @(posedge core_clk);
    staged = block_a.u_tx_queue.queue_count != '0 && a_tun_out_valid && a_tun_out_adapter == 2'd1;
    report("twin_staged", staged, $sformatf("request held at B, header of adapter 0 picked in A at cycle %0d", cycle));

    // Block A takes the request and clears adapter 0. Its tun_out stays held
    // a few cycles more, so that the answer is queued against the picked
    // header when the port frees.
    @(negedge core_clk);
    b_link_hold = 1'b0;
    order_armed = 1'b1;
    waited = 0;
    while (block_a.u_credit_mgr.state[0] != 2'(LINK_ANSWERED) && waited < ANSWER_CYCLES) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (12) @(posedge core_clk);
    @(negedge core_clk);
    a_link_hold = 1'b0;

    wait_links();
    repeat (300) @(posedge core_clk);
    fresh_header = plain_header(FRESH_MARKER);
    send_header(0, fresh_header);
    repeat (DELIVERY_CYCLES) @(posedge core_clk);

    // The stale header is expected never to leave. Ahead of the answer it
    // would still be discarded by B in REQUEST, so only a later one fails.
    report("twin_answer_order", answer_cycle >= 0 && stale_cycle < answer_cycle,
           $sformatf("stale header of adapter 0 %s, answer in cycle %0d",
                     stale_cycle < 0 ? "never left A's tun_out" : $sformatf("left A's tun_out in cycle %0d", stale_cycle),
                     answer_cycle));

    stale_delivered = 0;
    fresh_delivered = 0;
    foreach (deliveries[index]) begin
      delivery_t delivery;
      delivery = deliveries[index];
      $display("NOTE B hub_out cycle %0d adapter %0d header %b bytes %032x", delivery.cycle, delivery.adapter,
               delivery.header, delivery.first_beat);
      if (delivery.header && delivery.adapter == 2'd0 && delivery.first_beat[95:0] == fresh_header) begin
        fresh_delivered++;
      end
      if (delivery.header && (delivery.first_beat[95:0] == stale_header
                              || delivery.first_beat[95:0] == plain_header(HELD_MARKER))) begin
        stale_delivered++;
      end
    end
    report("twin_delivery", deliveries.size() == 1 && fresh_delivered == 1,
           $sformatf("B's hub_out delivered %0d of the packet sent after the restart and %0d from before the clear, %0d in all",
                     fresh_delivered, stale_delivered, deliveries.size()));
    finish_run();
  endtask

  // --------------------------------------------------------------------------
  // Pause run
  // --------------------------------------------------------------------------

  task automatic run_pause();
    bit    gaps_kept;
    bit    grants_seen;
    string figures;

    bring_up();

    // One grant interval first, so that every gap of the payload has its start
    gap_armed = 1'b1;
    repeat (GRANT_GAP_LIMIT) @(posedge core_clk);
    send_paused_dph(0, PAYLOAD_BYTES, PAUSE_BEAT, PAUSE_CYCLES);
    repeat (DELIVERY_CYCLES) @(posedge core_clk);

    // A gap still open at the end counts as well.
    gaps_kept   = 1'b1;
    grants_seen = 1'b1;
    for (int adapter = 1; adapter < ADAPTERS; adapter++) begin
      if (last_grant[adapter] < 0 || cycle - last_grant[adapter] > longest_gap[adapter]) begin
        longest_gap[adapter] = last_grant[adapter] < 0 ? cycle : cycle - last_grant[adapter];
      end
      gaps_kept   &= longest_gap[adapter] <= GRANT_GAP_LIMIT;
      grants_seen &= pause_grants[adapter] >= PAUSE_GRANTS;
      figures = {figures, $sformatf(" %0d (%0d in the pause)", longest_gap[adapter], pause_grants[adapter])};
    end
    report("twin_pause_grants", grants_seen,
           $sformatf("at least %0d grants of each of adapters 1 to 3 in the pause", PAUSE_GRANTS));
    report("twin_pause_grant_gap", gaps_kept,
           $sformatf("longest grant gaps of adapters 1 to 3:%s, limit %0d", figures, GRANT_GAP_LIMIT));
    finish_run();
  endtask

  // --------------------------------------------------------------------------
  // Paused restart run
  // --------------------------------------------------------------------------

  longint run_start = 0;

  function automatic longint run_cycle(longint at);
    return at < 0 ? at : at - run_start;
  endfunction

  task automatic wait_cycle(longint at);
    while (cycle < run_start + at) begin
      @(posedge core_clk);
    end
  endtask

  // Staged from block A's descriptor queue: adapter 2's first segment at the
  // head with no beat on tun_out, and adapter 1's resent header behind it
  function automatic bit resend_staged();
    int slot;
    bit behind = 1'b0;
    slot = block_a.u_tx_queue.queue_out;
    if (block_a.u_tx_queue.queue_count < 2'd2 || !block_a.u_tx_queue.queue[slot].segment
        || block_a.u_tx_queue.queue[slot].stream[2:1] != 2'd2 || block_a.u_tx_queue.out_beat != '0) begin
      return 1'b0;
    end
    for (int offset = 1; offset < int'(block_a.u_tx_queue.queue_count); offset++) begin
      slot = (int'(block_a.u_tx_queue.queue_out) + offset) % 3;
      if (!block_a.u_tx_queue.queue[slot].segment && block_a.u_tx_queue.queue[slot].stream[2:1] == 2'd1) begin
        behind = 1'b1;
      end
    end
    return behind;
  endfunction

  task automatic run_paused_restart();
    logic [95:0] fresh_header;
    longint      delay;
    int          fresh_delivered;
    int          first_delivered;
    int          dph_delivered;
    int          payload_delivered;
    int          intact_delivered;

    bring_up(1'b1);

    first_header = plain_header(FIRST_MARKER);
    fresh_header = plain_header(FRESH_MARKER);
    @(negedge core_clk);
    b_hub_out_ready = 1'b0;
    run_start       = cycle;
    paused_armed    = 1'b1;

    fork
      // A's hub_in
      begin
        send_header(1, first_header);
        wait_cycle(DPH_CYCLE);
        send_paused_dph(2, DPH_LENGTH, 2, HUB_PAUSE, 1'b1);
      end

      // B's hub_out waits for the hub to resume.
      begin
        wait (resumed);
        @(negedge core_clk);
        b_hub_out_ready = 1'b1;
      end

      // B restarts the link of adapter 1. The disable is held for more than
      // the 12 ring cycles that the core may take to load it.
      begin
        wait_cycle(DISABLE_CYCLE);
        ring_write(1, ADDR_CONTROL, 32'h0000_000D);
        repeat (DISABLE_HOLD) @(posedge ring_clk);
        ring_write(1, ADDR_CONTROL, 32'h0000_000F);
      end

      begin
        while (request_cycle < 0 && cycle < run_start + DPH_CYCLE + HUB_PAUSE) begin
          @(posedge core_clk);
        end
        report("twin_resend_staged", request_cycle >= 0 && resend_staged(),
               $sformatf("adapter 1's header picked again behind adapter 2's waiting segment when B's request was taken in cycle %0d",
                         run_cycle(request_cycle)));
      end
    join

    wait_links();
    repeat (100) @(posedge core_clk);
    send_header(1, fresh_header);
    repeat (DELIVERY_CYCLES) @(posedge core_clk);

    report("twin_ring_writes", ring_writes == 11 && ring_served == ring_writes,
           $sformatf("%0d of %0d ring writes served", ring_served, ring_writes));

    delay = (request_cycle >= 0 && reply_cycle >= 0) ? reply_cycle - request_cycle : -1;
    $display("NOTE cycle 0 of the run is cycle %0d", run_start);
    $display("NOTE restart requests of adapter 1 taken at A's tun_in: %0d, the first in cycle %0d", requests,
             run_cycle(request_cycle));
    $display("NOTE answer at A's tun_out in cycle %0d, %0d cycles after the request", run_cycle(reply_cycle), delay);
    $display("NOTE first segment of adapter 2 started at A's tun_out in cycle %0d", run_cycle(segment_cycle));
    report("twin_answer_delay", delay >= 0 && delay <= ANSWER_BOUND && segment_cycle > reply_cycle,
           $sformatf("answer %0d cycles after the request (limit %0d), adapter 2's first segment started in cycle %0d",
                     delay, ANSWER_BOUND, run_cycle(segment_cycle)));

    report("twin_resend_order", reply_cycle >= 0 && first_cycle < reply_cycle,
           $sformatf("sends of adapter 1's first header at A's tun_out %0d, the last in cycle %0d, answer in cycle %0d",
                     first_sent, run_cycle(first_cycle), run_cycle(reply_cycle)));

    fresh_delivered   = 0;
    first_delivered   = 0;
    dph_delivered     = 0;
    payload_delivered = 0;
    intact_delivered  = 0;
    foreach (deliveries[index]) begin
      delivery_t delivery;
      delivery = deliveries[index];
      $display("NOTE B hub_out cycle %0d adapter %0d header %b bytes %0d intact %b first beat %032x",
               run_cycle(delivery.cycle), delivery.adapter, delivery.header, delivery.bytes, delivery.intact,
               delivery.first_beat);
      if (delivery.header && delivery.adapter == 2'd1 && delivery.first_beat[95:0] == fresh_header) begin
        fresh_delivered++;
      end
      if (delivery.header && delivery.adapter == 2'd1 && delivery.first_beat[95:0] == first_header) begin
        first_delivered++;
      end
      if (delivery.header && delivery.adapter == 2'd2 && delivery.first_beat[95:0] == dph_header(DPH_LENGTH)) begin
        dph_delivered++;
      end
      if (!delivery.header && delivery.adapter == 2'd2) begin
        payload_delivered++;
        intact_delivered += delivery.intact;
      end
    end
    report("twin_paused_delivery",
           fresh_delivered == 1 && first_delivered <= 1 && dph_delivered == 1 && payload_delivered == 1
           && intact_delivered == 1
           && deliveries.size() == fresh_delivered + first_delivered + dph_delivered + payload_delivered,
           $sformatf("B's hub_out delivered the fresh header %0d, the first header %0d, adapter 2's DPH %0d and payload %0d (%0d intact), %0d packets in all",
                     fresh_delivered, first_delivered, dph_delivered, payload_delivered, intact_delivered,
                     deliveries.size()));
    finish_run();
  endtask

  // --------------------------------------------------------------------------
  // Run and watchdog
  // --------------------------------------------------------------------------

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "restart";
    end
    case (test)
      "restart": run_restart();
      "pause":   run_pause();
      "paused_restart": run_paused_restart();
      default: begin
        report("twin_test", 1'b0, {"no run named ", test});
        finish_run();
      end
    endcase
  end

  initial begin
    #50us;
    report("twin_watchdog", 1'b0, $sformatf("run still going at cycle %0d", cycle));
    finish_run();
  end

endmodule
