// 1:4 input gearing model

// D is sampled on both ECLK edges. On every SCLK rising edge Q0..Q3 take the
// last complete nibble, Q0 the earliest bit. Each ALIGNWD pulse (high for
// one SCLK cycle) moves the nibble boundary one bit later in the stream; the
// nibble after the move repeats part of the previous one.
/* verilator lint_off UNUSEDPARAM */
module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  wire D,
  input  wire SCLK,
  input  wire ECLK,
  input  wire RST,
  input  wire ALIGNWD,
  output reg  Q3,
  output reg  Q2,
  output reg  Q1,
  output reg  Q0
);

  timeunit 1ns;
  timeprecision 1ps;

  reg [6:0] history;
  reg [1:0] offset;
  reg       align_q;

  initial begin
    history = 7'd0;
    offset = 2'd0;
    align_q = 1'b0;
    {Q3, Q2, Q1, Q0} = 4'd0;
  end

  // Shift in one bit per ECLK edge, the newest at bit 0
  always @(posedge ECLK or negedge ECLK or posedge RST) begin
    if (RST) history <= 7'd0;
    else history <= {history[5:0], D};
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      {Q3, Q2, Q1, Q0} <= 4'd0;
      offset <= 2'd0;
      align_q <= 1'b0;
    end else begin
      align_q <= ALIGNWD;
      if (ALIGNWD && !align_q) offset <= offset - 2'd1;
      {Q0, Q1, Q2, Q3} <= history[{1'b0, offset} +: 4];
    end
  end

endmodule
/* verilator lint_on UNUSEDPARAM */
