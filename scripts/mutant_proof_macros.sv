// ----------------------------------------------------------------------------
// mutant_proof_macros.sv
// Read-data abstraction of the macros for mutant proofs
// ----------------------------------------------------------------------------

// Each macro is cut at its pins. In the cycle after a read and in the first
// cycle both copies see the same free word (read_shared), and in every other
// cycle each copy sees its own free word. The pins are brought out in a form
// that keeps only what the model uses, so they can be compared.

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  (* keep *) logic [127:0] read_shared;
  (* keep *) logic [127:0] idle_gold;
  (* keep *) logic [127:0] idle_gate;
  (* keep *) logic [136:0] pins_write;
  (* keep *) logic [8:0]   pins_read;

  logic read_last;

  always_ff @(posedge clk)
    read_last <= ce_in && !we_in;

`ifdef GATE
  assign rd_out = (read_last || $initstate) ? read_shared : idle_gate;
`else
  assign rd_out = (read_last || $initstate) ? read_shared : idle_gold;
`endif

  assign pins_write = (ce_in && we_in)  ? {1'b1, addr_in, wd_in} : '0;
  assign pins_read  = (ce_in && !we_in) ? {1'b1, addr_in}        : '0;

endmodule

module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  (* keep *) logic [63:0]  read_shared;
  (* keep *) logic [63:0]  idle_gold;
  (* keep *) logic [63:0]  idle_gate;
  (* keep *) logic [135:0] pins_write;
  (* keep *) logic [7:0]   pins_read;

  logic read_last;

  always_ff @(posedge rclk)
    read_last <= ren_in;

`ifdef GATE
  assign rdata_out = (read_last || $initstate) ? read_shared : idle_gate;
`else
  assign rdata_out = (read_last || $initstate) ? read_shared : idle_gold;
`endif

  assign pins_write = wen_in ? {1'b1, waddr_in, wmask_in, wdata_in & wmask_in} : '0;
  assign pins_read  = ren_in ? {1'b1, raddr_in}                              : '0;

endmodule
