// 4:1 output gearing model

// D0..D3 are taken on the SCLK rising edge. The nibble of the previous SCLK
// edge is sent from the next ECLK rising edge that starts a word, D0 first,
// one bit per ECLK edge. The word starts on the first ECLK rising edge after
// RST is released.
/* verilator lint_off UNUSEDPARAM */
module ODDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  wire SCLK,
  input  wire ECLK,
  input  wire RST,
  input  wire D3,
  input  wire D2,
  input  wire D1,
  input  wire D0,
  output reg  Q
);

  timeunit 1ns;
  timeprecision 1ps;

  reg [3:0] word;
  reg [3:0] sending;
  reg [1:0] slot;

  initial begin
    word = 4'd0;
    sending = 4'd0;
    slot = 2'd0;
    Q = 1'b0;
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST) word <= 4'd0;
    else word <= {D3, D2, D1, D0};
  end

  always @(posedge ECLK or negedge ECLK or posedge RST) begin
    if (RST) begin
      slot <= 2'd0;
      Q <= 1'b0;
    end else if (ECLK || slot != 2'd0) begin
      if (slot == 2'd0) begin
        sending <= word;
        Q <= word[0];
      end else begin
        Q <= sending[slot];
      end
      slot <= slot + 2'd1;
    end
  end

endmodule
/* verilator lint_on UNUSEDPARAM */
