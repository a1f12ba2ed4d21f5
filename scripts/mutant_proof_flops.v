// ----------------------------------------------------------------------------
// mutant_proof_flops.v
// Clocked flops as enabled steps of the core clock
// ----------------------------------------------------------------------------

// Every step is one core clock edge, and a clock input reads as the enable of
// its gate in that step. Both copies take their first state from the shared
// input named start.*, so registers without a reset power up alike.
module \$dff (CLK, D, Q);
  parameter WIDTH = 0;
  parameter CLK_POLARITY = 1'b1;

  input              CLK;
  input  [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire _TECHMAP_FAIL_ = !CLK_POLARITY;

  wire             first;
  wire [WIDTH-1:0] held;
  (* keep *) wire [WIDTH-1:0] start;

  \$initstate step_zero (.Y(first));

  assign Q = first ? start : held;

  \$ff #(.WIDTH(WIDTH)) _TECHMAP_REPLACE_ (.D(CLK ? D : Q), .Q(held));
endmodule
