// Tile buffer macro stub for the scan-shift simulation
`timescale 1ns/1ps

// The kit has no usable netlist model of the macro. In shift mode every flop
// takes SI, so the read data does not matter: the stub drives X, which also
// shows that nothing unknown from the macros reaches a chain.
module fakeram_256x128 (
  output [127:0] rd_out,
  input [7:0] addr_in,
  input we_in,
  input [127:0] wd_in,
  input clk,
  input ce_in
);

  assign rd_out = 'x;

endmodule
