// Radio link agent pins

`timescale 1ns / 1fs

module radio_agent #(
    parameter int RADIO = 0
) (
    output logic       rx_clk,
    output logic [1:0] rx_d,
    input  logic       tx_clk,
    input  logic [1:0] tx_d
);
  import tb_dpi_pkg::*;

  // The FPGA launches its forwarded clock with the data, so its pairs are
  // sampled half a unit interval after each edge. The stand-ins centre theirs.
`ifdef TB_WITH_DUT
  real sample_delay = 0.83;
`else
  real sample_delay = 0.0;
`endif

  // Send one byte per call, four unit intervals per pair. The clock is edge
  // aligned as on the board, moved by the link's skew after each data change
  // so that zero delay taps do not sample at the instant the data changes.
  initial begin
    int  data;
    int  clock_on;
    real ui;
    real skew;
    rx_clk = 1'b0;
    rx_d   = 2'b00;
    void'($value$plusargs("link_sample_delay=%f", sample_delay));
    #(1.0 + 0.37 * RADIO);
    skew = tb_link_skew(RADIO);
    forever begin
      clock_on = tb_link_tx(RADIO, $realtime, data, ui);
      for (int k = 0; k < 4; k++) begin
        rx_d[0] = data[k];
        rx_d[1] = data[4+k];
        #(skew);
        if (clock_on != 0) rx_clk = ~rx_clk;
        #(ui - skew);
      end
    end
  end

  // Sample both pairs on both clock edges
  always @(posedge tx_clk or negedge tx_clk) begin
    if (sample_delay > 0.0) #(sample_delay);
    tb_link_rx(RADIO, $realtime, int'(tx_d[0]), int'(tx_d[1]));
  end

endmodule
