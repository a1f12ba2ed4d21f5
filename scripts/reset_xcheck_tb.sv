// ----------------------------------------------------------------------------
// reset_xcheck_tb.sv
// Control outputs known after a minimum reset
// ----------------------------------------------------------------------------

module reset_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 0.943;
  localparam real RING_PERIOD = 10.0;
  localparam real RING_PHASE  = 2.5;
  localparam real RESET_NS    = 10.0;
  localparam real WATCH_NS    = 3000.0;

  // ==========================================================================
  // Block with every input known
  // ==========================================================================

  logic         core_clk   = 0;
  logic         ring_clk   = 0;
  logic         core_rst_n = 0;
  logic         ring_rst_n = 0;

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
  wire  [7:0]   scan_out;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  u3ta dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ring_clk         (ring_clk),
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
    .scan_en          (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Watch
  // ==========================================================================

  localparam int OUTPUTS = 10;

  string names [OUTPUTS] = '{"hub_in_ready", "hub_out_valid", "hub_out_last", "hub_out_header",
                             "hub_out_periodic", "tun_out_valid", "tun_out_last", "tun_out_error",
                             "tun_in_ready", "ring_out_valid"};

  wire [OUTPUTS-1:0] control = {ring_out_valid, tun_in_ready, tun_out_error, tun_out_last, tun_out_valid,
                                hub_out_periodic, hub_out_header, hub_out_last, hub_out_valid, hub_in_ready};

  bit  watching = 0;
  real first_bad [OUTPUTS];
  int  bad_count = 0;

  function automatic void sample();
    for (int i = 0; i < OUTPUTS; i++) begin
      if ($isunknown(control[i]) && first_bad[i] < 0.0) begin
        first_bad[i] = $realtime;
        bad_count++;
        $display("XCHECK %s is %b at %0.3f ns", names[i], control[i], $realtime);
      end
    end
  endfunction

  // Every change is looked at, and each clock edge catches an output that
  // stays unknown without changing.
  always @(control) if (watching) sample();
  always @(posedge core_clk or posedge ring_clk) if (watching) sample();

  initial begin
    foreach (first_bad[i]) first_bad[i] = -1.0;

    // Both resets from time zero for exactly their minimum length
    #(RESET_NS);
    watching = 1;
    sample();
    core_rst_n = 1;
    ring_rst_n = 1;

    #(WATCH_NS);
    sample();
    $display("XCHECK DONE outputs %0d unknown %0d from %0.1f to %0.1f ns", OUTPUTS, bad_count, RESET_NS, $realtime);
    $finish;
  end

endmodule
