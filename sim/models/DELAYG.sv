// Static delay model

/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off ZERODLY */
module DELAYG #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter DEL_VALUE = 0,
  parameter real TAP_NS = 0.025
) (
  input  wire A,
  output reg  Z
);

  timeunit 1ns;
  timeprecision 1ps;

  initial Z = 1'b0;

  always @(A) Z <= #(DEL_VALUE * TAP_NS) A;

endmodule
/* verilator lint_on ZERODLY */
/* verilator lint_on UNUSEDPARAM */
