// lipper-ba top-level testbench

`timescale 1ns / 1fs

module tb_top;
  import tb_dpi_pkg::*;

  logic       clk_25m = 1'b0;
  logic       rst_n = 1'b0;
  wire  [2:0] led;
  wire        host_irq;

  wire  [3:0] rx_clk, tx_clk;
  wire  [1:0] rx_d[4];
  wire  [1:0] tx_d[4];

  wire        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dqm;
  wire [1:0]  sdram_ba;
  wire [11:0] sdram_a;
  wire [31:0] sdram_dq;

  wire        rgmii_rxc, rgmii_rx_ctl, rgmii_txc, rgmii_tx_ctl;
  wire [3:0]  rgmii_rxd, rgmii_txd;

  lipper_top dut (
      .clk_25m      (clk_25m),
      .rst_n        (rst_n),
      .led          (led),
      .radio0_rx_clk(rx_clk[0]), .radio0_rx_d(rx_d[0]), .radio0_tx_clk(tx_clk[0]), .radio0_tx_d(tx_d[0]),
      .radio1_rx_clk(rx_clk[1]), .radio1_rx_d(rx_d[1]), .radio1_tx_clk(tx_clk[1]), .radio1_tx_d(tx_d[1]),
      .radio2_rx_clk(rx_clk[2]), .radio2_rx_d(rx_d[2]), .radio2_tx_clk(tx_clk[2]), .radio2_tx_d(tx_d[2]),
      .radio3_rx_clk(rx_clk[3]), .radio3_rx_d(rx_d[3]), .radio3_tx_clk(tx_clk[3]), .radio3_tx_d(tx_d[3]),
      .sdram_clk    (sdram_clk),
      .sdram_cke    (sdram_cke),
      .sdram_cs_n   (sdram_cs_n),
      .sdram_ras_n  (sdram_ras_n),
      .sdram_cas_n  (sdram_cas_n),
      .sdram_we_n   (sdram_we_n),
      .sdram_dqm    (sdram_dqm),
      .sdram_ba     (sdram_ba),
      .sdram_a      (sdram_a),
      .sdram_dq     (sdram_dq),
      .rgmii_rxc    (rgmii_rxc),
      .rgmii_rx_ctl (rgmii_rx_ctl),
      .rgmii_rxd    (rgmii_rxd),
      .rgmii_txc    (rgmii_txc),
      .rgmii_tx_ctl (rgmii_tx_ctl),
      .rgmii_txd    (rgmii_txd),
      .host_irq     (host_irq)
  );

  // Watch the interrupt pin
  always @(host_irq) tb_irq($realtime, int'(host_irq === 1'b1));

  // Agents
  for (genvar r = 0; r < 4; r++) begin : g_radio
    radio_agent #(.RADIO(r)) agent (
        .rx_clk(rx_clk[r]),
        .rx_d  (rx_d[r]),
        .tx_clk(tx_clk[r]),
        .tx_d  (tx_d[r])
    );
  end

  sdram_agent sdram (
      .clk  (sdram_clk),
      .cke  (sdram_cke),
      .cs_n (sdram_cs_n),
      .ras_n(sdram_ras_n),
      .cas_n(sdram_cas_n),
      .we_n (sdram_we_n),
      .dqm  (sdram_dqm),
      .ba   (sdram_ba),
      .a    (sdram_a),
      .dq   (sdram_dq)
  );

  rgmii_agent host (
      .rxc   (rgmii_rxc),
      .rx_ctl(rgmii_rx_ctl),
      .rxd   (rgmii_rxd),
      .txc   (rgmii_txc),
      .tx_ctl(rgmii_tx_ctl),
      .txd   (rgmii_txd)
  );

  commit_monitor monitor ();
  perf_monitor perf ();

  // Oscillator, 25 MHz with its own offset
  real osc_half;
  initial begin
    osc_half = 20.0 / (1.0 + tb_param("osc_ppm") * 1e-6);
    forever #(osc_half) clk_25m = ~clk_25m;
  end

  // Dump a time window of every signal, debug builds only (TB_TRACE=1)
`ifdef TB_TRACE
  initial begin
    string file;
    real   from_us;
    real   to_us;
    if ($value$plusargs("vcd=%s", file)) begin
      from_us = 0.0;
      to_us   = 1.0e9;
      void'($value$plusargs("vcd_from_us=%f", from_us));
      void'($value$plusargs("vcd_to_us=%f", to_us));
      #(from_us * 1000.0);
      $dumpfile(file);
      $dumpvars(0, tb_top);
      #((to_us - from_us) * 1000.0);
      $dumpoff;
      $dumpflush;
      if ($test$plusargs("vcd_finish")) $finish;
    end
  end
`endif

`ifdef TB_WITH_DUT
  // Hold one clock domain in reset by forcing both stages of its reset
  // synchronizer low. On release the synchronizer leaves reset two edges
  // later, as after its own asynchronous reset.
  `define TB_HOLD(bit, sync) \
    if (mask[bit] && !held[bit]) begin \
      force dut.u_clocks.sync.meta = 1'b0; \
      force dut.u_clocks.sync.rst_n = 1'b0; \
    end else if (!mask[bit] && held[bit]) begin \
      release dut.u_clocks.sync.meta; \
      release dut.u_clocks.sync.rst_n; \
    end

  int held = 0;
  task automatic hold_domains(input int mask);
    `TB_HOLD(0, u_tx_left_reset)
    `TB_HOLD(1, u_tx_right_reset)
    `TB_HOLD(2, u_engine_reset)
    `TB_HOLD(3, u_sd_reset)
    `TB_HOLD(4, u_host_reset)
    held = mask;
  endtask
`endif

  // Case control: reset, events, end of run
  initial begin
    string path;
    int    rst;
    int    domains;
    int    failed;
    if (!$value$plusargs("case=%s", path)) begin
      $display("no +case=<file> given");
      $display("0 passed, 1 failed");
      $finish;
    end
    if (tb_init(path) != 0) begin
      void'(tb_finish());
      $finish;
    end
    while (tb_tick($realtime, rst, domains) == 0) begin
      rst_n = rst[0];
`ifdef TB_WITH_DUT
      hold_domains(domains);
`endif
      #100;
    end
    failed = tb_finish();
    $finish;
  end

endmodule
