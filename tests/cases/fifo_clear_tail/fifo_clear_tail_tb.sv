// ----------------------------------------------------------------------------
// fifo_clear_tail_tb.sv
// Receive queue write FIFO under a clear at its tail
// ----------------------------------------------------------------------------

module fifo_clear_tail_tb;
  import u3ta_pkg::*;

  localparam int FIFO_WORDS      = 7;
  localparam int REORDER_ENTRIES = 64;
  localparam int ENTRY_BITS      = $clog2(REORDER_ENTRIES);
  localparam int SPACERS         = FIFO_WORDS - 1;
  localparam int BURST           = 3;
  localparam int DRAIN_CYCLES    = 40;

  // --------------------------------------------------------------------------
  // Clock, reset and unit
  // --------------------------------------------------------------------------

  logic clock   = 1'b0;
  logic reset_n = 1'b0;

  always #0.5 clock = !clock;

  logic [ADAPTERS-1:0]   rx_clear            = '0;
  logic                  queue_write_valid   = 1'b0;
  logic                  queue_write_high    = 1'b0;
  logic                  queue_write_final   = 1'b0;
  logic                  queue_write_last    = 1'b0;
  logic [1:0]            queue_write_adapter = '0;
  logic [ENTRY_BITS-1:0] queue_write_entry   = '0;
  logic [7:0]            queue_write_address = '0;
  logic [127:0]          queue_write_data    = '0;
  logic [6:0]            queue_write_count   = '0;
  logic                  data_read_valid     = 1'b0;
  logic [7:0]            data_read_address   = '0;

  logic                  commit_valid;
  logic [ENTRY_BITS-1:0] commit_entry;
  logic [6:0]            commit_count;
  logic                  commit_last;
  logic                  data_read_slot;
  logic [255:0]          data_read_data;

  /* verilator lint_off PINCONNECTEMPTY */
  u3ta_rx_queue #(
    .REORDER_ENTRIES (REORDER_ENTRIES)
  ) dut (
    .clock_free          (clock),
    .clock               (clock),
    .adapter_clock       ({ADAPTERS{clock}}),
    .adapter_open        ('1),
    .reset_n             (reset_n),
    .rx_clear            (rx_clear),
    .eg_restart_discards (),
    .local_free_valid    (1'b0),
    .local_free_adapter  (2'd0),
    .local_free_type     (1'b0),
    .local_free_blocks   (5'd0),
    .busy                (),
    .adapter_busy        (),
    .adapter_work        (),
    .header_write_valid  (1'b0),
    .header_write_stream (3'd0),
    .header_write_dph    (1'b0),
    .header_write_length (11'd0),
    .header_write_data   (96'd0),
    .segment_valid       (1'b0),
    .segment_stream      (3'd0),
    .segment_length      (9'd0),
    .stream_waiting      ('0),
    .header_space        (),
    .header_spare        (),
    .block_available     (),
    .header_write_index  (),
    .allocate_block      (),
    .allocate_valid      (1'b0),
    .allocate_adapter    (2'd0),
    .link_write_valid    (1'b0),
    .link_write_block    (7'd0),
    .link_write_next     (7'd0),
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
    .record_write_valid  (1'b0),
    .record_write_index  (7'd0),
    .record_write_head   (5'd0),
    .record_write_error  (1'b0),
    .head_ready          (),
    .next_ready          (),
    .head_tag            (),
    .record_stream       (3'd0),
    .record_dph          (),
    .record_length       (),
    .record_head         (),
    .record_error        (),
    .header_pop_valid    (1'b0),
    .header_pop_stream   (3'd0),
    .header_read_data    (),
    .data_read_slot      (data_read_slot),
    .data_read_valid     (data_read_valid),
    .data_read_address   (data_read_address),
    .data_read_data      (data_read_data),
    .link_read_block     (7'd0),
    .link_read_next      (),
    .block_free_valid    (1'b0),
    .block_free_block    (7'd0),
    .abort_valid         (1'b0),
    .abort_adapter       (2'd0)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // --------------------------------------------------------------------------
  // Words and expected commits
  // --------------------------------------------------------------------------

  typedef struct {
    logic [7:0]            address;
    logic [127:0]          low;
    logic [127:0]          high;
    bit                    two_beats;
    logic [ENTRY_BITS-1:0] entry;
    logic [6:0]            count;
    logic                  last;
  } word_t;

  word_t expected[$];
  word_t written[$];
  int    serial;
  int    tail;
  int    trial;
  int    errors;
  string first_error;

  function automatic void trial_error(input string message);
    if (errors == 0) begin
      first_error = message;
    end
    errors++;
  endfunction

  function automatic word_t new_word(input bit two_beats);
    word_t word;
    word.address   = 8'(serial);
    word.low       = {32'h4c4f_5700, 32'(serial), ~32'(serial), 32'(trial)};
    word.high      = {32'h4849_4700, 32'(serial), ~32'(serial), 32'(trial)};
    word.two_beats = two_beats;
    word.entry     = ENTRY_BITS'(serial);
    word.count     = 7'(serial >> ENTRY_BITS);
    word.last      = serial[0];
    serial++;
    return word;
  endfunction

  // Commits in FIFO order
  always @(posedge clock) begin
    if (reset_n && commit_valid) begin
      if (expected.size() == 0) begin
        trial_error($sformatf("commit of entry %0d with none expected", commit_entry));
      end else begin
        word_t word;
        word = expected.pop_front();
        if (commit_entry !== word.entry || commit_count !== word.count || commit_last !== word.last) begin
          trial_error($sformatf("commit entry %0d count %0d last %0d, expected %0d %0d %0d",
                                commit_entry, commit_count, commit_last, word.entry, word.count, word.last));
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  // Inputs change after the falling edge, so every task returns at one.
  task automatic drive_beat(input logic [1:0] adapter, input word_t word, input bit high,
                            input logic [ADAPTERS-1:0] clear);
    queue_write_valid   = 1'b1;
    queue_write_high    = high;
    queue_write_final   = !word.two_beats;
    queue_write_last    = word.last;
    queue_write_adapter = adapter;
    queue_write_entry   = word.entry;
    queue_write_address = word.address;
    queue_write_data    = high ? word.high : word.low;
    queue_write_count   = word.count;
    rx_clear            = clear;
    @(negedge clock);
    queue_write_valid   = 1'b0;
    rx_clear            = '0;
  endtask

  // The clear mask is given with the first beat only.
  task automatic write_word(input logic [1:0] adapter, input bit two_beats,
                            input logic [ADAPTERS-1:0] clear = '0);
    word_t word;
    word = new_word(two_beats);
    expected.push_back(word);
    written.push_back(word);
    drive_beat(adapter, word, 1'b0, clear);
    if (two_beats) begin
      drive_beat(adapter, word, 1'b1, '0);
    end
    tail = (tail + 1) % FIFO_WORDS;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clock);
  endtask

  // Waits for every expected commit, then for the macro write behind it.
  task automatic drain();
    int cycles;
    cycles = 0;
    while (expected.size() != 0 && cycles < DRAIN_CYCLES) begin
      @(negedge clock);
      cycles++;
    end
    if (expected.size() != 0) begin
      trial_error($sformatf("no commit of entry %0d (%0d missing)", expected[0].entry, expected.size()));
      expected.delete();
    end
    idle(4);
  endtask

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  // Data come back two cycles after the read slot that takes the address.
  task automatic read_back();
    foreach (written[index]) begin
      word_t word;
      word = written[index];
      while (!data_read_slot) begin
        @(negedge clock);
      end
      data_read_valid   = 1'b1;
      data_read_address = word.address;
      @(negedge clock);
      data_read_valid   = 1'b0;
      @(negedge clock);
      if (data_read_data[127:0] !== word.low) begin
        trial_error($sformatf("low half at address %0d is %h, expected %h",
                              word.address, data_read_data[127:0], word.low));
      end
      if (word.two_beats && data_read_data[255:128] !== word.high) begin
        trial_error($sformatf("high half at address %0d is %h, expected %h",
                              word.address, data_read_data[255:128], word.high));
      end
    end
    written.delete();
  endtask

  // --------------------------------------------------------------------------
  // Trial
  // --------------------------------------------------------------------------

  // Slot `slot` is given an adapter-1 word, which drains, and the tail
  // comes round to it after six adapter-0 words. The adapter-0 word written
  // there next meets a clear of adapter 1 with its first beat. The last
  // `ahead` of the six words are written back to back, so the FIFO still
  // holds them and the word cannot bypass it.
  task automatic run_trial(input int slot, input bit write_slot, input bit two_beats,
                           input int ahead, output bit passed);
    string label;
    bit    start_read_slot;
    label = $sformatf("slot %0d, ", slot);
    if (write_slot) label = {label, "write slot, "};
    else            label = {label, "read slot, "};
    if (two_beats)  label = {label, "2 beats, "};
    else            label = {label, "1 beat, "};
    label = {label, $sformatf("%0d ahead", ahead)};
    errors = 0;
    trial++;

    do begin
      write_word(2'd1, 1'b0);
      idle(1);
    end while (tail != (slot + 1) % FIFO_WORDS);
    drain();

    for (int word = 0; word < SPACERS - ahead; word++) begin
      write_word(2'd0, 1'b0);
      idle(1);
    end
    drain();

    // At a falling edge data_read_slot gives the phase of the next rising
    // edge, and the phase turns with every word of the burst.
    start_read_slot = !write_slot ^ (ahead % 2 == 1);
    while (data_read_slot != start_read_slot) begin
      @(negedge clock);
    end
    for (int word = 0; word < ahead; word++) begin
      write_word(2'd0, 1'b0);
    end

    if (data_read_slot == write_slot || dut.fifo_tail != 3'(slot) || dut.fifo_adapter[slot] !== 2'd1
        || (ahead > 0 && dut.fifo_count == '0)) begin
      trial_error($sformatf("hazard not set up: tail %0d, its adapter %0d, %0d words held, read slot %b",
                            dut.fifo_tail, dut.fifo_adapter[slot], dut.fifo_count, data_read_slot));
    end
    write_word(2'd0, two_beats, ADAPTERS'(1 << 1));
    drain();
    read_back();

    passed = errors == 0;
    if (passed) begin
      $display("CASE %s: PASS", label);
    end else begin
      $display("CASE %s: FAIL, %s (%0d errors)", label, first_error, errors);
    end
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    int trials;
    int failures;
    bit passed;

    repeat (4) @(negedge clock);
    reset_n = 1'b1;
    @(negedge clock);

    trials   = 0;
    failures = 0;
    for (int slot = 0; slot < FIFO_WORDS; slot++) begin
      for (int phase = 0; phase < 2; phase++) begin
        for (int beats = 1; beats <= 2; beats++) begin
          for (int ahead = 0; ahead <= BURST; ahead += BURST) begin
            run_trial(slot, phase == 1, beats == 2, ahead, passed);
            trials++;
            failures += passed ? 0 : 1;
          end
        end
      end
    end

    if (failures == 0) begin
      $display("CASE PASS %0d trials", trials);
      $finish;
    end else begin
      $display("CASE FAIL %0d of %0d trials", failures, trials);
      $fatal(1, "trials failed");
    end
  end

  initial begin
    #100us;
    $display("CASE FAIL time-out at %0t", $time);
    $fatal(1, "time-out");
  end

endmodule
