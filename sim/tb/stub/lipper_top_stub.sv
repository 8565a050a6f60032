// Loopback stand-in for lipper_top

`timescale 1ns / 1fs

// Used only while rtl/top/lipper_top.sv does not exist. Every radio link and
// the host port are looped back, and a small SDRAM exerciser drives the SDRAM
// pins, so that the testbench agents can be checked against themselves.
module lipper_top (
    input  logic        clk_25m,
    input  logic        rst_n,
    output logic [2:0]  led,
    input  logic        radio0_rx_clk, input logic [1:0] radio0_rx_d,
    output logic        radio0_tx_clk, output logic [1:0] radio0_tx_d,
    input  logic        radio1_rx_clk, input logic [1:0] radio1_rx_d,
    output logic        radio1_tx_clk, output logic [1:0] radio1_tx_d,
    input  logic        radio2_rx_clk, input logic [1:0] radio2_rx_d,
    output logic        radio2_tx_clk, output logic [1:0] radio2_tx_d,
    input  logic        radio3_rx_clk, input logic [1:0] radio3_rx_d,
    output logic        radio3_tx_clk, output logic [1:0] radio3_tx_d,
    output logic        sdram_clk,
    output logic        sdram_cke,
    output logic        sdram_cs_n,
    output logic        sdram_ras_n,
    output logic        sdram_cas_n,
    output logic        sdram_we_n,
    output logic        sdram_dqm,
    output logic [1:0]  sdram_ba,
    output logic [11:0] sdram_a,
    inout  wire  [31:0] sdram_dq,
    input  logic        rgmii_rxc,
    input  logic        rgmii_rx_ctl,
    input  logic [3:0]  rgmii_rxd,
    output logic        rgmii_txc,
    output logic        rgmii_tx_ctl,
    output logic [3:0]  rgmii_txd,
    output logic        host_irq
);
  import "DPI-C" function int tb_standin_active();
  import "DPI-C" function void tb_stub_sdram(input real now, input int dq_in, output int cke,
                                             output int cs_n, output int ras_n,
                                             output int cas_n, output int we_n,
                                             output int dqm, output int ba, output int a,
                                             output int dq_out, output int dq_oe);

  assign led      = {2'b00, rst_n};
  assign host_irq = 1'b0;

  // Links looped back, or answered by the behavioural engine
  wire [3:0] engine_clk;
  wire [1:0] engine_d[4];
  logic      engine_on = 1'b0;
  initial #0.5 engine_on = tb_standin_active() != 0;

  standin_link #(.RADIO(0)) link0 (.rx_clk(radio0_rx_clk), .rx_d(radio0_rx_d), .tx_clk(engine_clk[0]), .tx_d(engine_d[0]));
  standin_link #(.RADIO(1)) link1 (.rx_clk(radio1_rx_clk), .rx_d(radio1_rx_d), .tx_clk(engine_clk[1]), .tx_d(engine_d[1]));
  standin_link #(.RADIO(2)) link2 (.rx_clk(radio2_rx_clk), .rx_d(radio2_rx_d), .tx_clk(engine_clk[2]), .tx_d(engine_d[2]));
  standin_link #(.RADIO(3)) link3 (.rx_clk(radio3_rx_clk), .rx_d(radio3_rx_d), .tx_clk(engine_clk[3]), .tx_d(engine_d[3]));

  assign radio0_tx_clk = engine_on ? engine_clk[0] : radio0_rx_clk;
  assign radio0_tx_d   = engine_on ? engine_d[0] : radio0_rx_d;
  assign radio1_tx_clk = engine_on ? engine_clk[1] : radio1_rx_clk;
  assign radio1_tx_d   = engine_on ? engine_d[1] : radio1_rx_d;
  assign radio2_tx_clk = engine_on ? engine_clk[2] : radio2_rx_clk;
  assign radio2_tx_d   = engine_on ? engine_d[2] : radio2_rx_d;
  assign radio3_tx_clk = engine_on ? engine_clk[3] : radio3_rx_clk;
  assign radio3_tx_d   = engine_on ? engine_d[3] : radio3_rx_d;

  // Host port looped back, clock moved by 6 ns (inverted, 2 ns later) so that
  // it is edge-aligned like the FPGA's own transmitter
  assign #2 rgmii_txc = ~rgmii_rxc;
  assign rgmii_tx_ctl = rgmii_rx_ctl & ~engine_on;
  assign rgmii_txd    = rgmii_rxd;

  // SDRAM exerciser, launching on the rising edge like a controller
  logic        clk_sd = 1'b0;
  logic [31:0] dq_drive = '0;
  logic        dq_en = 1'b0;
  assign sdram_clk = clk_sd;
  assign sdram_dq  = dq_en ? dq_drive : 'z;

  initial begin
    sdram_cke  = 1'b0;
    sdram_cs_n = 1'b1;
    forever #3.75 clk_sd = ~clk_sd;
  end

  always @(posedge clk_sd) begin
    int cke, cs_n, ras_n, cas_n, we_n, dqm, ba, a, dq, oe;
    tb_stub_sdram($realtime, int'(sdram_dq), cke, cs_n, ras_n, cas_n, we_n, dqm, ba, a, dq, oe);
    sdram_cke   <= cke[0];
    sdram_cs_n  <= cs_n[0];
    sdram_ras_n <= ras_n[0];
    sdram_cas_n <= cas_n[0];
    sdram_we_n  <= we_n[0];
    sdram_dqm   <= dqm[0];
    sdram_ba    <= ba[1:0];
    sdram_a     <= a[11:0];
    dq_drive    <= dq;
    dq_en       <= oe[0];
  end

endmodule

// Link end of the behavioural engine
module standin_link #(
    parameter int RADIO = 0
) (
    input  logic       rx_clk,
    input  logic [1:0] rx_d,
    output logic       tx_clk,
    output logic [1:0] tx_d
);
  import "DPI-C" function int tb_standin_active();
  import "DPI-C" function int tb_standin_tx(input int radio, input real now, output int data,
                                            output real ui);
  import "DPI-C" function void tb_standin_rx(input int radio, input real now, input int d0,
                                             input int d1);

  initial begin
    int  data;
    int  clock_on;
    real ui;
    tx_clk = 1'b0;
    tx_d   = 2'b00;
    #(1.0 + 0.21 * RADIO);
    if (tb_standin_active() != 0) begin
      forever begin
        clock_on = tb_standin_tx(RADIO, $realtime, data, ui);
        for (int k = 0; k < 4; k++) begin
          tx_d[0] = data[k];
          tx_d[1] = data[4+k];
          #(ui / 2.0);
          if (clock_on != 0) tx_clk = ~tx_clk;
          #(ui / 2.0);
        end
      end
    end
  end

  always @(posedge rx_clk or negedge rx_clk) tb_standin_rx(RADIO, $realtime, int'(rx_d[0]), int'(rx_d[1]));

endmodule
