// Output register model, asynchronous preset

// The register starts set, as the global set/reset leaves it.
/* verilator lint_off UNUSEDPARAM */
module OFS1P3BX #(
  parameter GSR = "ENABLED"
) (
  input  wire PD,
  input  wire D,
  input  wire SP,
  input  wire SCLK,
  output reg  Q
);

  timeunit 1ns;
  timeprecision 1ps;

  initial Q = 1'b1;

  always @(posedge SCLK or posedge PD) begin
    if (PD) Q <= 1'b1;
    else if (SP) Q <= D;
  end

endmodule
/* verilator lint_on UNUSEDPARAM */
