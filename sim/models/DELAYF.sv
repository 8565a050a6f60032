// Dynamic input and output delay model

// 128 taps of about 25 ps. LOADN low reloads DEL_VALUE, a rising edge on
// MOVE steps one tap, DIRECTION 0 adds delay and 1 removes it. CFLAG is high
// while the next step in the chosen direction would pass the end of the
// range. Only DEL_MODE "USER_DEFINED" is modelled.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off ZERODLY */
module DELAYF #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter DEL_VALUE = 0,
  parameter real TAP_NS = 0.025
) (
  input  wire A,
  input  wire LOADN,
  input  wire MOVE,
  input  wire DIRECTION,
  output reg  Z,
  output wire CFLAG
);

  timeunit 1ns;
  timeprecision 1ps;

  integer taps;

  initial begin
    taps = DEL_VALUE;
    Z = 1'b0;
  end

  always @(negedge LOADN or posedge MOVE) begin
    if (!LOADN) taps <= DEL_VALUE;
    else if (!DIRECTION && taps < 127) taps <= taps + 1;
    else if (DIRECTION && taps > 0) taps <= taps - 1;
  end

  always @(A) Z <= #(taps * TAP_NS) A;

  assign CFLAG = DIRECTION ? (taps == 0) : (taps == 127);

endmodule
/* verilator lint_on ZERODLY */
/* verilator lint_on UNUSEDPARAM */
