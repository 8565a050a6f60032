// Edge clock divider model

// Only DIV "2.0" is modelled. CDIVX rises on the first CLKI rising edge
// after RST is released. An ALIGNWD pulse holds the divider for one CLKI
// cycle, which slips the divided clock by one input period.
/* verilator lint_off UNUSEDPARAM */
module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  wire CLKI,
  input  wire RST,
  input  wire ALIGNWD,
  output wire CDIVX
);

  timeunit 1ns;
  timeprecision 1ps;

  reg divided;
  reg align_q;

  initial begin
    divided = 1'b0;
    align_q = 1'b0;
  end

  initial begin
    if (DIV != "2.0") $display("CLKDIVF %m: DIV %s is not modelled, dividing by 2", DIV);
  end

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      divided <= 1'b0;
      align_q <= 1'b0;
    end else begin
      align_q <= ALIGNWD;
      if (!(ALIGNWD && !align_q)) divided <= !divided;
    end
  end

  assign CDIVX = divided;

endmodule
/* verilator lint_on UNUSEDPARAM */
