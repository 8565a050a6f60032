// Four-state run of lipper_top from reset

`timescale 1ns / 1ps

module fourstate_tb;

  // Board clocks and reset
  logic       clk_25m = 1'b0;
  logic       rst_n = 1'b0;
  logic       rgmii_rxc = 1'b0;
  logic [3:0] radio_rx_clk = '0;

  wire  [2:0]  led;
  wire  [3:0]  radio_tx_clk;
  wire  [1:0]  radio_tx_d [4];
  wire         sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dqm;
  wire  [1:0]  sdram_ba;
  wire  [11:0] sdram_a;
  wire  [31:0] sdram_dq;
  wire         rgmii_txc, rgmii_tx_ctl, host_irq;
  wire  [3:0]  rgmii_txd;

  // The radio pairs stay low, so every link trains and never locks. The SDRAM
  // data bus floats, as it does on the board between reads.
  lipper_top dut (
    .clk_25m, .rst_n, .led,
    .radio0_rx_clk(radio_rx_clk[0]), .radio0_rx_d(2'b00), .radio0_tx_clk(radio_tx_clk[0]), .radio0_tx_d(radio_tx_d[0]),
    .radio1_rx_clk(radio_rx_clk[1]), .radio1_rx_d(2'b00), .radio1_tx_clk(radio_tx_clk[1]), .radio1_tx_d(radio_tx_d[1]),
    .radio2_rx_clk(radio_rx_clk[2]), .radio2_rx_d(2'b00), .radio2_tx_clk(radio_tx_clk[2]), .radio2_tx_d(radio_tx_d[2]),
    .radio3_rx_clk(radio_rx_clk[3]), .radio3_rx_d(2'b00), .radio3_tx_clk(radio_tx_clk[3]), .radio3_tx_d(radio_tx_d[3]),
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n, .sdram_dqm,
    .sdram_ba, .sdram_a, .sdram_dq,
    .rgmii_rxc, .rgmii_rx_ctl(1'b0), .rgmii_rxd(4'h0), .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .host_irq
  );

  // 25 MHz oscillator, 125 MHz receive clock, 300 MHz link clocks with
  // offsets of -150 to +150 ppm
  always #20.0 clk_25m = ~clk_25m;
  always #4.0 rgmii_rxc = ~rgmii_rxc;
  for (genvar r = 0; r < 4; r++) begin : g_link_clock
    initial begin
      #(0.41 * r);
      forever #(1.6667 * (1.0 + (r - 1.5) * 100e-6)) radio_rx_clk[r] = ~radio_rx_clk[r];
    end
  end

  // Every output that must be driven, one bit per entry
  localparam int NUM_PINS = 29;
  wire [NUM_PINS-1:0] pins = {
    radio_tx_clk, radio_tx_d[0], radio_tx_d[1], radio_tx_d[2], radio_tx_d[3],
    sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dqm,
    rgmii_txc, rgmii_tx_ctl, rgmii_txd, led, host_irq
  };

  function automatic string pin_name(int i);
    string names [NUM_PINS] = '{
      "radio3_tx_clk", "radio2_tx_clk", "radio1_tx_clk", "radio0_tx_clk",
      "radio0_tx_d[1]", "radio0_tx_d[0]", "radio1_tx_d[1]", "radio1_tx_d[0]",
      "radio2_tx_d[1]", "radio2_tx_d[0]", "radio3_tx_d[1]", "radio3_tx_d[0]",
      "sdram_clk", "sdram_cke", "sdram_cs_n", "sdram_ras_n", "sdram_cas_n", "sdram_we_n", "sdram_dqm",
      "rgmii_txc", "rgmii_tx_ctl", "rgmii_txd[3]", "rgmii_txd[2]", "rgmii_txd[1]", "rgmii_txd[0]",
      "led[2]", "led[1]", "led[0]", "host_irq"
    };
    return names[NUM_PINS - 1 - i];
  endfunction

  // Clock outputs, which must also toggle
  localparam int NUM_CLOCKS = 6;
  wire [NUM_CLOCKS-1:0] clocks = {rgmii_txc, sdram_clk, radio_tx_clk};
  string clock_names [NUM_CLOCKS] = '{"radio0_tx_clk", "radio1_tx_clk", "radio2_tx_clk", "radio3_tx_clk",
                                      "sdram_clk", "rgmii_txc"};

  // Domain resets inside the converted netlist
  wire [4:0] domain_rst_n = {dut.\u_clocks.tx_rst_n_left , dut.\u_clocks.tx_rst_n_right ,
                             dut.\u_clocks.engine_rst_n , dut.\u_clocks.sd_rst_n , dut.\u_clocks.host_rst_n };

  bit         checking = 1'b0;
  int         unknown_events = 0;
  int         unknown_pins [NUM_PINS];
  realtime    first_unknown [NUM_PINS];
  int         clock_edges [NUM_CLOCKS];
  int         commands = 0;
  int         unknown_commands = 0;
  int         dq_unknown = 0;

  // Record every unknown bit from the start of the check
  task automatic sample_pins(string why);
    for (int i = 0; i < NUM_PINS; i++) begin
      if ($isunknown(pins[i])) begin
        if (unknown_pins[i] == 0) begin
          first_unknown[i] = $realtime;
          $display("[%0.3f us] ERROR %s is %b (%s)", $realtime / 1000.0, pin_name(i), pins[i], why);
        end
        unknown_pins[i]++;
        unknown_events++;
      end
    end
  endtask

  always @(pins) if (checking) sample_pins("changed");

  for (genvar c = 0; c < NUM_CLOCKS; c++) begin : g_clock_count
    always @(posedge clocks[c]) if (checking) clock_edges[c]++;
  end

  // Address and bank must be known with every command at the SDRAM clock
  // edge, and the data bus may float but never be unknown
  always @(posedge sdram_clk) begin
    if (checking && sdram_cs_n === 1'b0 && {sdram_ras_n, sdram_cas_n, sdram_we_n} !== 3'b111) begin
      commands++;
      if ($isunknown({sdram_ba, sdram_a})) begin
        if (unknown_commands == 0)
          $display("[%0.3f us] ERROR command %b%b%b with bank %b, address %b", $realtime / 1000.0,
                   sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a);
        unknown_commands++;
      end
    end
  end

  always @(sdram_dq) begin
    if (checking) begin
      for (int i = 0; i < 32; i++) begin
        if (sdram_dq[i] === 1'bx) begin
          if (dq_unknown == 0) $display("[%0.3f us] ERROR sdram_dq[%0d] is x", $realtime / 1000.0, i);
          dq_unknown++;
        end
      end
    end
  end

  // Reset, wait for every domain reset to be released, then check
  initial begin
    real     reset_us;
    real     limit_us;
    real     run_us;
    realtime released;
    int      failures;
    reset_us = 2.0;
    limit_us = 100.0;
    run_us = 250.0;
    void'($value$plusargs("reset_us=%f", reset_us));
    void'($value$plusargs("limit_us=%f", limit_us));
    void'($value$plusargs("run_us=%f", run_us));
    $display("fourstate: board reset for %0.1f us, domain resets within %0.1f us, then %0.1f us checked",
             reset_us, limit_us, run_us);

    #(reset_us * 1000.0);
    rst_n = 1'b1;
    fork
      wait (domain_rst_n === 5'b11111);
      #(limit_us * 1000.0);
    join_any
    disable fork;
    if (domain_rst_n !== 5'b11111) begin
      $display("[%0.3f us] ERROR domain resets not released: tx_left, tx_right, engine, sdram, host = %b",
               $realtime / 1000.0, domain_rst_n);
      $display("fourstate: FAIL, the resets were not released");
      $finish;
    end
    released = $realtime;
    $display("[%0.3f us] every domain reset released, checking %0d outputs", released / 1000.0, NUM_PINS);

    checking = 1'b1;
    sample_pins("at the release");
    #(run_us * 1000.0);
    checking = 1'b0;

    // Report
    failures = 0;
    for (int i = 0; i < NUM_PINS; i++) begin
      if (unknown_pins[i] != 0) begin
        $display("fourstate: %-15s unknown %0d times, first at %0.3f us", pin_name(i), unknown_pins[i],
                 first_unknown[i] / 1000.0);
        failures++;
      end
    end
    for (int c = 0; c < NUM_CLOCKS; c++) begin
      $display("fourstate: %-15s %0d rising edges", clock_names[c], clock_edges[c]);
      if (clock_edges[c] == 0) begin
        $display("[%0.3f us] ERROR %s does not toggle", $realtime / 1000.0, clock_names[c]);
        failures++;
      end
    end
    $display("fourstate: %0d SDRAM commands, %0d with an unknown bank or address", commands, unknown_commands);
    $display("fourstate: %0d unknown bits on sdram_dq", dq_unknown);
    failures += (unknown_commands != 0) + (dq_unknown != 0);
    if (commands == 0) begin
      $display("[%0.3f us] ERROR no SDRAM command in the checked time, so bank and address went unchecked",
               $realtime / 1000.0);
      failures++;
    end
    if (failures == 0)
      $display("fourstate: PASS, %0d outputs known from %0.3f us to %0.3f us", NUM_PINS,
               released / 1000.0, $realtime / 1000.0);
    else
      $display("fourstate: FAIL, %0d outputs or checks with unknown values", failures);
    $finish;
  end

endmodule
