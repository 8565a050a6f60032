// Edge clock synchronizer model

// STOP is taken while the clock is low, so the output stops and restarts
// without a runt pulse.
module ECLKSYNCB (
  input  wire ECLKI,
  input  wire STOP,
  output wire ECLKO
);

  timeunit 1ns;
  timeprecision 1ps;

  reg enable;

  initial enable = 1'b1;

  always @(negedge ECLKI) enable <= !STOP;

  assign ECLKO = ECLKI && enable;

endmodule
