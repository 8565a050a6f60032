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

  // Read data changes this long after the clock edge that launches it, the
  // timing budgets' figure for RTL simulation (tAC plus the board round trip)
  localparam real T_DRIVE = 8.5;

  logic [31:0] dq_drive = '0;
  logic        dq_en = 1'b0;
  assign dq = dq_en ? dq_drive : 'z;

  // Take the pins T_SETUP before each rising edge, which is what the part
  // samples there. The FPGA launches its commands 2.5 ns ahead of the pin
  // clock edge and the stand-in on the edge itself, and both are seen at the
  // right edge without a race in the time step of the edge.
  localparam real T_CK    = 7.5;
  localparam real T_SETUP = 1.5;

  logic        s_cke, s_cs_n, s_ras_n, s_cas_n, s_we_n, s_dqm;
  logic [1:0]  s_ba;
  logic [11:0] s_a;
  logic [31:0] s_dq;
  initial begin
    s_cke  = 1'b0;
    s_cs_n = 1'b1;
  end
  always @(posedge clk) begin
    #(T_CK - T_SETUP);
    s_cke   = cke;
    s_cs_n  = cs_n;
    s_ras_n = ras_n;
    s_cas_n = cas_n;
    s_we_n  = we_n;
    s_dqm   = dqm;
    s_ba    = ba;
    s_a     = a;
    s_dq    = dq;
  end

  // Drive each word from T_DRIVE after its edge and hold it until the next
  always @(posedge clk) begin
    int data;
    int oe;
    tb_sdram_edge($realtime, int'(s_cke), int'(s_cs_n), int'(s_ras_n), int'(s_cas_n),
                  int'(s_we_n), int'(s_dqm), int'(s_ba), int'(s_a), int'(s_dq), data, oe);
    fork
      automatic int word = data;
      automatic int enable = oe;
      begin
        #(T_DRIVE);
        dq_drive = word;
        dq_en    = enable != 0;
      end
    join_none
  end

endmodule
