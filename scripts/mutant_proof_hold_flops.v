// ----------------------------------------------------------------------------
// mutant_proof_hold_flops.v
// Step flops that report a change behind an adapter gate
// ----------------------------------------------------------------------------

// A flop behind the gate of adapter N is retyped hold_flop_N before the
// map. It becomes a step flop of mutant_proof_flops.v and drives its own
// moved_N high in every step whose next value differs from its value. The
// adapter is carried in the type, one module each, because setparam on the
// $dff cells of a large unit crashed Yosys 0.69.
module hold_flop_0 (CLK, D, Q);
  parameter WIDTH = 0;
  parameter CLK_POLARITY = 1'b1;

  input              CLK;
  input  [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  (* keep *) wire moved_0;

  assign moved_0 = D != Q;

  \$dff #(.WIDTH(WIDTH), .CLK_POLARITY(CLK_POLARITY)) _TECHMAP_REPLACE_ (.CLK(CLK), .D(D), .Q(Q));
endmodule

module hold_flop_1 (CLK, D, Q);
  parameter WIDTH = 0;
  parameter CLK_POLARITY = 1'b1;

  input              CLK;
  input  [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  (* keep *) wire moved_1;

  assign moved_1 = D != Q;

  \$dff #(.WIDTH(WIDTH), .CLK_POLARITY(CLK_POLARITY)) _TECHMAP_REPLACE_ (.CLK(CLK), .D(D), .Q(Q));
endmodule

module hold_flop_2 (CLK, D, Q);
  parameter WIDTH = 0;
  parameter CLK_POLARITY = 1'b1;

  input              CLK;
  input  [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  (* keep *) wire moved_2;

  assign moved_2 = D != Q;

  \$dff #(.WIDTH(WIDTH), .CLK_POLARITY(CLK_POLARITY)) _TECHMAP_REPLACE_ (.CLK(CLK), .D(D), .Q(Q));
endmodule

module hold_flop_3 (CLK, D, Q);
  parameter WIDTH = 0;
  parameter CLK_POLARITY = 1'b1;

  input              CLK;
  input  [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  (* keep *) wire moved_3;

  assign moved_3 = D != Q;

  \$dff #(.WIDTH(WIDTH), .CLK_POLARITY(CLK_POLARITY)) _TECHMAP_REPLACE_ (.CLK(CLK), .D(D), .Q(Q));
endmodule
