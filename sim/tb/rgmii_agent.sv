// RGMII host agent pins

`timescale 1ns / 1fs

module rgmii_agent (
    output logic       rxc,
    output logic       rx_ctl,
    output logic [3:0] rxd,
    input  logic       txc,
    input  logic       tx_ctl,
    input  logic [3:0] txd
);
  import tb_dpi_pkg::*;

  // The host's transmitter centres its clock in the data, 2 ns after each change
  initial begin
    int  data;
    int  dv;
    int  er;
    real period;
    period = 8.0 / (1.0 + tb_param("rgmii_ppm") * 1e-6);
    rxc    = 1'b0;
    rx_ctl = 1'b0;
    rxd    = 4'h0;
    #3.1;
    forever begin
      tb_rgmii_tx($realtime, data, dv, er);
      rxd    = data[3:0];
      rx_ctl = dv[0];
      #(period / 4.0) rxc = 1'b1;
      #(period / 4.0);
      rxd    = data[7:4];
      rx_ctl = dv[0] ^ er[0];
      #(period / 4.0) rxc = 1'b0;
      #(period / 4.0);
    end
  end

  // The host's receiver delays the FPGA's clock by 2 ns
  logic [3:0] low_nibble;
  logic       ctl_rise;
  always @(posedge txc) begin
    #2.0;
    low_nibble = txd;
    ctl_rise   = tx_ctl;
  end
  always @(negedge txc) begin
    #2.0;
    tb_rgmii_rx($realtime, int'({txd, low_nibble}), int'(ctl_rise), int'(ctl_rise ^ tx_ctl));
  end

endmodule
