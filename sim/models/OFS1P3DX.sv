// Output register model, asynchronous clear

/* verilator lint_off UNUSEDPARAM */
module OFS1P3DX #(
  parameter GSR = "ENABLED"
) (
  input  wire CD,
  input  wire D,
  input  wire SP,
  input  wire SCLK,
  output reg  Q
);

  timeunit 1ns;
  timeprecision 1ps;

  initial Q = 1'b0;

  always @(posedge SCLK or posedge CD) begin
    if (CD) Q <= 1'b0;
    else if (SP) Q <= D;
  end

endmodule
/* verilator lint_on UNUSEDPARAM */
