// 1:2 input DDR model

// Q0 is the bit sampled on a rising edge of SCLK and Q1 the bit sampled on
// the falling edge after it; both appear on the next rising edge.
/* verilator lint_off UNUSEDPARAM */
module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  wire D,
  input  wire SCLK,
  input  wire RST,
  output reg  Q0,
  output reg  Q1
);

  timeunit 1ns;
  timeprecision 1ps;

  reg rise;
  reg fall;

  initial begin
    rise = 1'b0;
    fall = 1'b0;
    {Q1, Q0} = 2'd0;
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      rise <= 1'b0;
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      rise <= D;
      Q0 <= rise;
      Q1 <= fall;
    end
  end

  always @(negedge SCLK or posedge RST) begin
    if (RST) fall <= 1'b0;
    else fall <= D;
  end

endmodule
/* verilator lint_on UNUSEDPARAM */
