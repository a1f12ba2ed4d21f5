// ----------------------------------------------------------------------------
// eco_equiv_cells.v
// Sequential cells cut open for the register-level miter
// ----------------------------------------------------------------------------

// The register cut points. Their pins become ports of the flattened netlist,
// so both netlists expose the same names for the same register.
(* blackbox *)
module eco_cut_flop (input CLK, input D, output QN);
endmodule

(* blackbox *)
module eco_cut_flop_async (input CLK, input D, input SETN, input RESETN, output QN);
endmodule

`define ECO_FLOP(name) \
module name (input CLK, input D, output QN); \
  eco_cut_flop cut (.CLK(CLK), .D(D), .QN(QN)); \
endmodule

`define ECO_SCAN_FLOP(name) \
module name (input CLK, input D, input SE, input SI, output QN); \
  eco_cut_flop cut (.CLK(CLK), .D(SE ? SI : D), .QN(QN)); \
endmodule

`define ECO_ASYNC_FLOP(name) \
module name (input CLK, input D, input SETN, input RESETN, output QN); \
  eco_cut_flop_async cut (.CLK(CLK), .D(D), .SETN(SETN), .RESETN(RESETN), .QN(QN)); \
endmodule

// The enable latch is left out. A gated clock pin then reads CLK & enable,
// so equal clock-pin functions mean equal enables on the same clock.
`define ECO_CLOCK_GATE(name) \
module name (input CLK, input ENA, input SE, output GCLK); \
  assign GCLK = CLK & (ENA | SE); \
endmodule

// ----------------------------------------------------------------------------
// Cells in use, at every threshold voltage
// ----------------------------------------------------------------------------

`ECO_FLOP(DFFHQNx1_ASAP7_75t_R)
`ECO_FLOP(DFFHQNx2_ASAP7_75t_R)
`ECO_FLOP(DFFHQNx3_ASAP7_75t_R)
`ECO_FLOP(DFFHQNx1_ASAP7_75t_L)
`ECO_FLOP(DFFHQNx2_ASAP7_75t_L)
`ECO_FLOP(DFFHQNx3_ASAP7_75t_L)
`ECO_FLOP(DFFHQNx1_ASAP7_75t_SL)
`ECO_FLOP(DFFHQNx2_ASAP7_75t_SL)
`ECO_FLOP(DFFHQNx3_ASAP7_75t_SL)

`ECO_SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`ECO_SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`ECO_SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`ECO_SCAN_FLOP(SDFHx4_ASAP7_75t_R)
`ECO_SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`ECO_SCAN_FLOP(SDFHx2_ASAP7_75t_L)
`ECO_SCAN_FLOP(SDFHx3_ASAP7_75t_L)
`ECO_SCAN_FLOP(SDFHx4_ASAP7_75t_L)
`ECO_SCAN_FLOP(SDFHx1_ASAP7_75t_SL)
`ECO_SCAN_FLOP(SDFHx2_ASAP7_75t_SL)
`ECO_SCAN_FLOP(SDFHx3_ASAP7_75t_SL)
`ECO_SCAN_FLOP(SDFHx4_ASAP7_75t_SL)

`ECO_ASYNC_FLOP(DFFASRHQNx1_ASAP7_75t_R)
`ECO_ASYNC_FLOP(DFFASRHQNx1_ASAP7_75t_L)
`ECO_ASYNC_FLOP(DFFASRHQNx1_ASAP7_75t_SL)

`ECO_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`ECO_CLOCK_GATE(ICGx2_ASAP7_75t_R)
`ECO_CLOCK_GATE(ICGx3_ASAP7_75t_R)
`ECO_CLOCK_GATE(ICGx1_ASAP7_75t_L)
`ECO_CLOCK_GATE(ICGx2_ASAP7_75t_L)
`ECO_CLOCK_GATE(ICGx3_ASAP7_75t_L)
`ECO_CLOCK_GATE(ICGx1_ASAP7_75t_SL)
`ECO_CLOCK_GATE(ICGx2_ASAP7_75t_SL)
`ECO_CLOCK_GATE(ICGx3_ASAP7_75t_SL)
