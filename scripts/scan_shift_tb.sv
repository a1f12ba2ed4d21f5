// ----------------------------------------------------------------------------
// scan_shift_tb.sv
// Shift of every scan chain of a netlist
// ----------------------------------------------------------------------------

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  CHAINS  = 8;
  localparam int  EXTRA   = 256;
  localparam real PERIOD  = 10.0;

  // ==========================================================================
  // Block in shift mode
  // ==========================================================================

  logic         shift_clock = 0;
  logic         core_rst_n  = 0;
  logic         ring_rst_n  = 0;
  logic         scan_en     = 1;
  logic [7:0]   scan_in     = '0;
  wire  [7:0]   scan_out;

  wire          hub_in_ready;
  wire          hub_out_valid;
  wire  [127:0] hub_out_data;
  wire  [1:0]   hub_out_adapter;
  wire          hub_out_last;
  wire  [3:0]   hub_out_bytes;
  wire          hub_out_header;
  wire          hub_out_periodic;
  wire          tun_out_valid;
  wire  [127:0] tun_out_data;
  wire  [1:0]   tun_out_adapter;
  wire          tun_out_last;
  wire  [3:0]   tun_out_bytes;
  wire          tun_out_error;
  wire          tun_in_ready;
  wire          ring_out_valid;
  wire  [31:0]  ring_out_data;

  // Both clocks shift together at 100 MHz.
  always #(PERIOD / 2) shift_clock = ~shift_clock;

  u3ta dut (
    .core_clk         (shift_clock),
    .core_rst_n       (core_rst_n),
    .ring_clk         (shift_clock),
    .ring_rst_n       (ring_rst_n),
    .hub_in_valid     (1'b0),
    .hub_in_ready     (hub_in_ready),
    .hub_in_data      (128'd0),
    .hub_in_adapter   (2'd0),
    .hub_in_last      (1'b0),
    .hub_in_bytes     (4'd0),
    .hub_in_header    (1'b0),
    .hub_in_periodic  (1'b0),
    .hub_out_valid    (hub_out_valid),
    .hub_out_ready    (1'b1),
    .hub_out_data     (hub_out_data),
    .hub_out_adapter  (hub_out_adapter),
    .hub_out_last     (hub_out_last),
    .hub_out_bytes    (hub_out_bytes),
    .hub_out_header   (hub_out_header),
    .hub_out_periodic (hub_out_periodic),
    .tun_out_valid    (tun_out_valid),
    .tun_out_ready    (1'b1),
    .tun_out_data     (tun_out_data),
    .tun_out_adapter  (tun_out_adapter),
    .tun_out_last     (tun_out_last),
    .tun_out_bytes    (tun_out_bytes),
    .tun_out_error    (tun_out_error),
    .tun_in_valid     (1'b0),
    .tun_in_ready     (tun_in_ready),
    .tun_in_data      (128'd0),
    .tun_in_adapter   (2'd0),
    .tun_in_last      (1'b0),
    .tun_in_bytes     (4'd0),
    .tun_in_error     (1'b0),
    .ring_in_valid    (1'b0),
    .ring_in_data     (32'd0),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  int          length   [CHAINS];
  int          compared [CHAINS];
  int          wrong    [CHAINS];
  int          first    [CHAINS];
  logic        sent     [CHAINS][$];
  logic [31:0] pattern  [CHAINS];
  int          longest;

  initial begin
    longest = 0;
    foreach (length[k]) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) || length[k] < 1) begin
        $display("SHIFT ERROR no length for chain %0d", k);
        $finish;
      end
      if (length[k] > longest) longest = length[k];
      pattern[k] = 32'h1d87_2b41 ^ (32'h0101_0101 * (k + 1));
      first[k]   = -1;
    end

    // Two cycles of reset settle the reset synchronizers, which are off the
    // chains, before both pins go high as the shift mode needs.
    repeat (2) @(negedge shift_clock);
    core_rst_n = 1;
    ring_rst_n = 1;

    // A bit driven before edge n leaves scan_out after edge n + length - 1,
    // so it is compared before edge n + length.
    for (int cycle = 0; cycle <= longest + EXTRA; cycle++) begin
      @(negedge shift_clock);
      foreach (length[k]) begin
        if (cycle >= length[k]) begin
          compared[k]++;
          if (scan_out[k] !== sent[k][cycle - length[k]]) begin
            wrong[k]++;
            if (first[k] < 0) first[k] = cycle;
          end
        end
        pattern[k] = {pattern[k][30:0], pattern[k][31] ^ pattern[k][21] ^ pattern[k][1] ^ pattern[k][0]};
        scan_in[k] = pattern[k][0];
        sent[k].push_back(pattern[k][0]);
      end
    end

    foreach (length[k])
      $display("SHIFT chain %0d length %0d compared %0d wrong %0d first %0d", k, length[k], compared[k], wrong[k], first[k]);
    $display("SHIFT DONE");
    $finish;
  end

endmodule
