// ----------------------------------------------------------------------------
// gate_lockstep_checker.sv
// Design against its copy with adapter gates open
// ----------------------------------------------------------------------------

module gate_lockstep_checker #(
  parameter int REORDER_ENTRIES = 32
) (
  input logic         core_clk,
  input logic         core_rst_n,
  input logic         ring_clk,
  input logic         ring_rst_n,

  input logic         hub_in_valid,
  input logic         hub_in_ready,
  input logic [127:0] hub_in_data,
  input logic [1:0]   hub_in_adapter,
  input logic         hub_in_last,
  input logic [3:0]   hub_in_bytes,
  input logic         hub_in_header,
  input logic         hub_in_periodic,

  input logic         hub_out_valid,
  input logic         hub_out_ready,
  input logic [127:0] hub_out_data,
  input logic [1:0]   hub_out_adapter,
  input logic         hub_out_last,
  input logic [3:0]   hub_out_bytes,
  input logic         hub_out_header,
  input logic         hub_out_periodic,

  input logic         tun_out_valid,
  input logic         tun_out_ready,
  input logic [127:0] tun_out_data,
  input logic [1:0]   tun_out_adapter,
  input logic         tun_out_last,
  input logic [3:0]   tun_out_bytes,
  input logic         tun_out_error,

  input logic         tun_in_valid,
  input logic         tun_in_ready,
  input logic [127:0] tun_in_data,
  input logic [1:0]   tun_in_adapter,
  input logic         tun_in_last,
  input logic [3:0]   tun_in_bytes,
  input logic         tun_in_error,

  input logic         ring_in_valid,
  input logic [31:0]  ring_in_data,
  input logic         ring_out_valid,
  input logic [31:0]  ring_out_data,

  input logic         scan_en,
  input logic [7:0]   scan_in,
  input logic [7:0]   scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Reference copy
  // --------------------------------------------------------------------------

  logic         reference_hub_in_ready;
  logic         reference_hub_out_valid;
  logic [127:0] reference_hub_out_data;
  logic [1:0]   reference_hub_out_adapter;
  logic         reference_hub_out_last;
  logic [3:0]   reference_hub_out_bytes;
  logic         reference_hub_out_header;
  logic         reference_hub_out_periodic;
  logic         reference_tun_out_valid;
  logic [127:0] reference_tun_out_data;
  logic [1:0]   reference_tun_out_adapter;
  logic         reference_tun_out_last;
  logic [3:0]   reference_tun_out_bytes;
  logic         reference_tun_out_error;
  logic         reference_tun_in_ready;
  logic         reference_ring_out_valid;
  logic [31:0]  reference_ring_out_data;
  logic [7:0]   reference_scan_out;

  reference_u3ta #(
    .REORDER_ENTRIES (REORDER_ENTRIES)
  ) reference (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .hub_in_valid     (hub_in_valid),
    .hub_in_ready     (reference_hub_in_ready),
    .hub_in_data      (hub_in_data),
    .hub_in_adapter   (hub_in_adapter),
    .hub_in_last      (hub_in_last),
    .hub_in_bytes     (hub_in_bytes),
    .hub_in_header    (hub_in_header),
    .hub_in_periodic  (hub_in_periodic),
    .hub_out_valid    (reference_hub_out_valid),
    .hub_out_ready    (hub_out_ready),
    .hub_out_data     (reference_hub_out_data),
    .hub_out_adapter  (reference_hub_out_adapter),
    .hub_out_last     (reference_hub_out_last),
    .hub_out_bytes    (reference_hub_out_bytes),
    .hub_out_header   (reference_hub_out_header),
    .hub_out_periodic (reference_hub_out_periodic),
    .tun_out_valid    (reference_tun_out_valid),
    .tun_out_ready    (tun_out_ready),
    .tun_out_data     (reference_tun_out_data),
    .tun_out_adapter  (reference_tun_out_adapter),
    .tun_out_last     (reference_tun_out_last),
    .tun_out_bytes    (reference_tun_out_bytes),
    .tun_out_error    (reference_tun_out_error),
    .tun_in_valid     (tun_in_valid),
    .tun_in_ready     (reference_tun_in_ready),
    .tun_in_data      (tun_in_data),
    .tun_in_adapter   (tun_in_adapter),
    .tun_in_last      (tun_in_last),
    .tun_in_bytes     (tun_in_bytes),
    .tun_in_error     (tun_in_error),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (reference_ring_out_valid),
    .ring_out_data    (reference_ring_out_data),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (reference_scan_out)
  );

  // --------------------------------------------------------------------------
  // Adapter gates of the reference held open
  // --------------------------------------------------------------------------

  // Each gate is named in full, so a gate that is missing or renamed in
  // either copy stops the build.
  initial begin
    force reference.adapter_gates[0].u_gate_ig_adapter.enable = 1'b1;
    force reference.adapter_gates[1].u_gate_ig_adapter.enable = 1'b1;
    force reference.adapter_gates[2].u_gate_ig_adapter.enable = 1'b1;
    force reference.adapter_gates[3].u_gate_ig_adapter.enable = 1'b1;
    force reference.adapter_gates[0].u_gate_eg_adapter.enable = 1'b1;
    force reference.adapter_gates[1].u_gate_eg_adapter.enable = 1'b1;
    force reference.adapter_gates[2].u_gate_eg_adapter.enable = 1'b1;
    force reference.adapter_gates[3].u_gate_eg_adapter.enable = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Reset tracking
  // --------------------------------------------------------------------------

  bit core_reset_seen = 0;
  bit core_compare    = 0;
  bit ring_reset_seen = 0;
  bit ring_compare    = 0;

  always @(negedge core_rst_n) core_reset_seen = 1;
  always @(posedge core_rst_n) if (core_reset_seen) core_compare = 1;
  always @(negedge ring_rst_n) ring_reset_seen = 1;
  always @(posedge ring_rst_n) if (ring_reset_seen) ring_compare = 1;

  // Failing case only. The gate is shut 200 cycles after the first core
  // reset, once the reset has run through its branch.
  initial begin
    if ($test$plusargs("gate_lockstep_shut")) begin
      wait (core_compare);
      repeat (200) @(posedge core_clk);
      force adapter_gates[1].u_gate_eg_adapter.enable = 1'b0;
      $display("GATE_LOCKSTEP shut adapter_gates[1].u_gate_eg_adapter at %0.3f ns", $realtime);
    end
  end

  // --------------------------------------------------------------------------
  // Gate edges
  // --------------------------------------------------------------------------

  // A gate passes the rising edge when its latch is open at the edge. The
  // latch is transparent while the clock is low, so at the edge it holds the
  // enable of the cycle before.
  logic [7:0] design_open;
  logic [7:0] reference_open;

  assign design_open = {adapter_gates[3].u_gate_eg_adapter.u_icg.enable_latched,
                        adapter_gates[2].u_gate_eg_adapter.u_icg.enable_latched,
                        adapter_gates[1].u_gate_eg_adapter.u_icg.enable_latched,
                        adapter_gates[0].u_gate_eg_adapter.u_icg.enable_latched,
                        adapter_gates[3].u_gate_ig_adapter.u_icg.enable_latched,
                        adapter_gates[2].u_gate_ig_adapter.u_icg.enable_latched,
                        adapter_gates[1].u_gate_ig_adapter.u_icg.enable_latched,
                        adapter_gates[0].u_gate_ig_adapter.u_icg.enable_latched};

  assign reference_open = {reference.adapter_gates[3].u_gate_eg_adapter.u_icg.enable_latched,
                           reference.adapter_gates[2].u_gate_eg_adapter.u_icg.enable_latched,
                           reference.adapter_gates[1].u_gate_eg_adapter.u_icg.enable_latched,
                           reference.adapter_gates[0].u_gate_eg_adapter.u_icg.enable_latched,
                           reference.adapter_gates[3].u_gate_ig_adapter.u_icg.enable_latched,
                           reference.adapter_gates[2].u_gate_ig_adapter.u_icg.enable_latched,
                           reference.adapter_gates[1].u_gate_ig_adapter.u_icg.enable_latched,
                           reference.adapter_gates[0].u_gate_ig_adapter.u_icg.enable_latched};

  longint design_closed_edges    = 0;
  longint reference_closed_edges = 0;

  always @(posedge core_clk) begin
    if (core_compare) begin
      design_closed_edges    += $countones(~design_open);
      reference_closed_edges += $countones(~reference_open);
    end
  end

  // --------------------------------------------------------------------------
  // Comparison
  // --------------------------------------------------------------------------

  longint core_cycles = 0;
  longint ring_cycles = 0;
  longint mismatches  = 0;
  int     port_mismatches[string];

  function automatic void compare(string port, logic [127:0] design_value, logic [127:0] reference_value);
    if (design_value === reference_value) return;
    if (mismatches == 0)
      $display("GATE_LOCKSTEP first mismatch at %0.3f ns: %s design %0h reference %0h", $realtime, port,
               design_value, reference_value);
    mismatches++;
    if (port_mismatches.exists(port)) port_mismatches[port]++;
    else port_mismatches[port] = 1;
  endfunction

  // Outputs are sampled half a period after the edge that drives them. The
  // fields of a hub_out, tun_out or ring_out beat count only while its valid
  // is high in the design, because registers without a reset hold them
  // between beats, and these start from different values in the two copies
  // when the run randomizes the initial state.
  always @(negedge core_clk) begin
    if (core_compare) begin
      core_cycles++;
      compare("hub_in_ready",  128'(hub_in_ready),  128'(reference_hub_in_ready));
      compare("hub_out_valid", 128'(hub_out_valid), 128'(reference_hub_out_valid));
      compare("tun_out_valid", 128'(tun_out_valid), 128'(reference_tun_out_valid));
      compare("tun_in_ready",  128'(tun_in_ready),  128'(reference_tun_in_ready));
      compare("scan_out",      128'(scan_out),      128'(reference_scan_out));

      // The common gates set the write phase that the ports show, so their
      // enables are compared too.
      compare("ingress gate enable", 128'(u_gate_ig.enable), 128'(reference.u_gate_ig.enable));
      compare("egress gate enable",  128'(u_gate_eg.enable), 128'(reference.u_gate_eg.enable));

      if (hub_out_valid) begin
        compare("hub_out_data",     hub_out_data,             reference_hub_out_data);
        compare("hub_out_adapter",  128'(hub_out_adapter),  128'(reference_hub_out_adapter));
        compare("hub_out_last",     128'(hub_out_last),     128'(reference_hub_out_last));
        compare("hub_out_bytes",    128'(hub_out_bytes),    128'(reference_hub_out_bytes));
        compare("hub_out_header",   128'(hub_out_header),   128'(reference_hub_out_header));
        compare("hub_out_periodic", 128'(hub_out_periodic), 128'(reference_hub_out_periodic));
      end

      if (tun_out_valid) begin
        compare("tun_out_data",    tun_out_data,            reference_tun_out_data);
        compare("tun_out_adapter", 128'(tun_out_adapter), 128'(reference_tun_out_adapter));
        compare("tun_out_last",    128'(tun_out_last),    128'(reference_tun_out_last));
        compare("tun_out_bytes",   128'(tun_out_bytes),   128'(reference_tun_out_bytes));
        compare("tun_out_error",   128'(tun_out_error),   128'(reference_tun_out_error));
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_compare) begin
      ring_cycles++;
      compare("ring_out_valid", 128'(ring_out_valid), 128'(reference_ring_out_valid));
      if (ring_out_valid) compare("ring_out_data", 128'(ring_out_data), 128'(reference_ring_out_data));
    end
  end

  // --------------------------------------------------------------------------
  // Summary
  // --------------------------------------------------------------------------

  final begin
    string port;
    if (port_mismatches.first(port) != 0)
      do $display("GATE_LOCKSTEP port %s mismatches %0d", port, port_mismatches[port]);
      while (port_mismatches.next(port) != 0);
    $display("GATE_LOCKSTEP core_cycles %0d ring_cycles %0d closed_edges %0d reference_closed_edges %0d mismatches %0d",
             core_cycles, ring_cycles, design_closed_edges, reference_closed_edges, mismatches);
  end

endmodule

bind u3ta gate_lockstep_checker #(
  .REORDER_ENTRIES (REORDER_ENTRIES)
) u_gate_lockstep (.*);
