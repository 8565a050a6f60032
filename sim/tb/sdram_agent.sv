// SDRAM pins

`timescale 1ns / 1fs

module sdram_agent (
    input  logic        clk,
    input  logic        cke,
    input  logic        cs_n,
    input  logic        ras_n,
    input  logic        cas_n,
    input  logic        we_n,
    input  logic        dqm,
    input  logic [1:0]  ba,
    input  logic [11:0] a,
    inout  wire  [31:0] dq
);
  import tb_dpi_pkg::*;

  // Output hold and access time of the part at CL 3
  localparam real T_OH = 2.7;
  localparam real T_AC = 5.4;

  logic [31:0] dq_drive = '0;
  logic        dq_en = 1'b0;
  assign dq = dq_en ? dq_drive : 'z;

  // Drive each read word from tAC after the edge, garbage once tOH has passed
  always @(posedge clk) begin
    int data;
    int oe;
    tb_sdram_edge($realtime, int'(cke), int'(cs_n), int'(ras_n), int'(cas_n), int'(we_n),
                  int'(dqm), int'(ba), int'(a), int'(dq), data, oe);
    #(T_OH);
    if (dq_en) dq_drive = dq_drive ^ 32'hA5C3_5A3C;
    #(T_AC - T_OH);
    dq_drive = data;
    dq_en    = oe != 0;
  end

endmodule
