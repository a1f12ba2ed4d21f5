// ----------------------------------------------------------------------------
// u3ta_fifo_clear_monitor.sv
// Clears met at the receive write FIFO tail
// ----------------------------------------------------------------------------

module u3ta_fifo_clear_monitor
  import u3ta_pkg::*;
(
  input logic                clock,
  input logic                reset_n,
  input logic [ADAPTERS-1:0] rx_clear,
  input logic                beat_low,
  input logic [1:0]          tail_adapter,
  input logic [1:0]          queue_write_adapter
);

  int  hazards    = 0;
  bit  reset_seen = 0;

  // A first beat of one adapter written over a FIFO word last held by
  // another adapter, in a cycle that clears that other adapter. The beat's
  // own adapter is never cleared here, because beat_low excludes it.
  always @(posedge clock) begin
    if (!reset_n) begin
      reset_seen = 1;
    end else if (reset_seen && beat_low && rx_clear[tail_adapter]) begin
      hazards++;
      $display("NOTE write FIFO tail: beat of adapter %0d over adapter %0d as it is cleared (at %0t)",
               queue_write_adapter, tail_adapter, $realtime);
    end
  end

  final begin
    $display("FIGURE fifo_tail_clears %0d", hazards);
  end

endmodule

// Bound from here, so the sign-off bench stays free of design internals
bind u3ta_rx_queue u3ta_fifo_clear_monitor u_fifo_clear_monitor (
  .clock               (clock),
  .reset_n             (reset_n),
  .rx_clear            (rx_clear),
  .beat_low            (beat_low),
  .tail_adapter        (tail_adapter),
  .queue_write_adapter (queue_write_adapter)
);
