// Bidirectional pad buffer model

// T high releases the pad.
module BB (
  input  wire I,
  input  wire T,
  output wire O,
  inout  wire B
);

  timeunit 1ns;
  timeprecision 1ps;

  assign B = T ? 1'bz : I;
  assign O = B;

endmodule
