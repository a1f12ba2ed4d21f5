// ----------------------------------------------------------------------------
// port_proof_1.3.2.sv
// Release 1.3.2's tun_out_error beside the transmit queue
// ----------------------------------------------------------------------------

module u3ta_port_proof
  import u3ta_pkg::*;
(
  input logic                      queue_clock,
  input logic                      queue_reset_n,

  input logic                      beat_advance,
  input logic                      beat_final,
  input logic                      beat_cut,
  input logic                      head_raw,
  input logic                      head_segment,
  input logic                      head_last,
  input logic [6:0]                head_entry,
  input logic [HEADER_ENTRIES-1:0] entry_error,

  input logic                      port_valid,
  input logic                      port_ready,
  input logic                      port_last,
  input logic                      port_error,
  input logic                      kept_verdict
);

  // Verdict and mark registers of release 1.3.2
  logic verdict;
  logic mark;

  always_ff @(posedge queue_clock) begin
    if (!queue_reset_n) begin
      verdict <= 1'b0;
    end else if (beat_advance) begin
      verdict <= beat_final && head_segment && head_last && entry_error[head_entry];
    end
  end

  always_ff @(posedge queue_clock) begin
    if (!(port_valid && !port_ready)) begin
      mark <= beat_cut || head_raw;
    end
  end

  // Neither release gives its port a defined value before the first reset,
  // so the claims hold from the first clock edge with reset_n low onwards.
  // Inputs, clocks and reset stay free after it.
  logic reset_seen = 1'b0;

  always_ff @(posedge queue_clock) begin
    if (!queue_reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Port of release 1.3.2, and the verdict that the reload takes
  always_comb begin
    if (reset_seen) begin
      port_equal: assert (port_error == (verdict || (mark && port_last && port_valid)));
      verdict_equal: assert (kept_verdict == verdict);
    end
  end

endmodule

bind u3ta_tx_queue u3ta_port_proof u_port_proof (
  .queue_clock   (clock),
  .queue_reset_n (reset_n),
  .beat_advance  (out_advance || control_send),
  .beat_final    (out_final || control_send),
  .beat_cut      (out_cut && !control_send),
  .head_raw      (control_send),
  .head_segment  (out_head.segment && !control_send),
  .head_last     (out_head.last),
  .head_entry    (out_head.entry),
  .entry_error   (table_error),
  .port_valid    (tun_out_valid),
  .port_ready    (tun_out_ready),
  .port_last     (tun_out_last),
  .port_error    (tun_out_error),
  .kept_verdict  (out_verdict)
);
