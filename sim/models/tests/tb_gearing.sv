// Gearing model self-test

/* verilator lint_off PINCONNECTEMPTY */
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off INITIALDLY */
/* verilator lint_off SYNCASYNCNET */
module tb_gearing;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LOG_BITS = 8192;
  localparam int WINDOW = 128;

  int failures = 0;

  // Reference and transmit PLL, set up as PLL A
  logic clk_25m = 1'b0;
  always #20 clk_25m = !clk_25m;

  logic tx_op;
  logic tx_os;
  logic tx_eclk;
  logic lock;
  logic phase_step = 1'b0;
  logic phase_dir = 1'b0;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(12), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(3), .CLKOS_FPHASE(0),
    .DPHASE_SOURCE("ENABLED")
  ) u_pll (
    .CLKI(clk_25m), .CLKFB(tx_eclk), .PHASESEL1(1'b0), .PHASESEL0(1'b0),
    .PHASEDIR(phase_dir), .PHASESTEP(phase_step), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(tx_op), .CLKOS(tx_os), .CLKOS2(), .CLKOS3(), .LOCK(lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  ECLKSYNCB u_tx_sync (.ECLKI(tx_op), .STOP(1'b0), .ECLKO(tx_eclk));

  // Transmit a PRBS-15 stream, bit 0 of each nibble first
  logic        tx_rst = 1'b1;
  logic [14:0] prbs = 15'h7FFF;
  logic [3:0]  nibble = 4'd0;
  logic        tx_data;
  logic        tx_clock;
  logic        tx_bits [LOG_BITS];
  int          tx_count = 0;

  function automatic logic [14:0] prbs_next(input logic [14:0] state);
    return {state[13:0], state[14] ^ state[13]};
  endfunction

  always @(posedge tx_os) begin
    if (!tx_rst) begin
      logic [14:0] state;
      logic [3:0]  bits;
      state = prbs;
      for (int b = 0; b < 4; b++) begin
        state = prbs_next(state);
        bits[b] = state[0];
        if (tx_count < LOG_BITS) tx_bits[tx_count] = state[0];
        tx_count = tx_count + 1;
      end
      prbs <= state;
      nibble <= bits;
    end
  end

  ODDRX2F u_tx_data (
    .SCLK(tx_os), .ECLK(tx_eclk), .RST(tx_rst),
    .D0(nibble[0]), .D1(nibble[1]), .D2(nibble[2]), .D3(nibble[3]), .Q(tx_data)
  );

  ODDRX2F u_tx_clock (
    .SCLK(tx_os), .ECLK(tx_eclk), .RST(tx_rst),
    .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0), .Q(tx_clock)
  );

  // Receive with the forwarded clock, data centered by 33 delay taps
  logic       rx_stop = 1'b0;
  logic       rx_rst = 1'b1;
  logic       rx_eclk;
  logic       rx_sclk;
  logic       rx_delayed;
  logic       delay_loadn = 1'b1;
  logic       delay_move = 1'b0;
  logic       delay_direction = 1'b0;
  logic       delay_cflag;
  logic       align = 1'b0;
  logic [3:0] rx_q;
  logic       rx_bits [LOG_BITS];
  int         rx_count = 0;
  logic       rx_logging = 1'b0;

  DELAYF #(.DEL_VALUE(33)) u_delay (
    .A(tx_data), .LOADN(delay_loadn), .MOVE(delay_move), .DIRECTION(delay_direction),
    .Z(rx_delayed), .CFLAG(delay_cflag)
  );

  ECLKSYNCB u_rx_sync (.ECLKI(tx_clock), .STOP(rx_stop), .ECLKO(rx_eclk));

  CLKDIVF #(.DIV("2.0")) u_rx_div (.CLKI(rx_eclk), .RST(rx_rst), .ALIGNWD(1'b0), .CDIVX(rx_sclk));

  IDDRX2F u_rx_data (
    .D(rx_delayed), .SCLK(rx_sclk), .ECLK(rx_eclk), .RST(rx_rst), .ALIGNWD(align),
    .Q0(rx_q[0]), .Q1(rx_q[1]), .Q2(rx_q[2]), .Q3(rx_q[3])
  );

  always @(posedge rx_sclk) begin
    if (rx_logging) begin
      for (int b = 0; b < 4; b++) begin
        if (rx_count < LOG_BITS) rx_bits[rx_count] = rx_q[b];
        rx_count = rx_count + 1;
      end
    end
  end

  // Find the offset k with rx_bits[i] == tx_bits[i + k] over the last window
  function automatic int find_offset();
    int found = -100000;
    for (int k = -rx_count; k < tx_count; k++) begin
      bit match = 1'b1;
      for (int i = rx_count - WINDOW; i < rx_count; i++) begin
        if (i + k < 0 || i + k >= tx_count || rx_bits[i] !== tx_bits[i + k]) begin
          match = 1'b0;
          break;
        end
      end
      if (match) begin
        if (found != -100000) return -200000;
        found = k;
      end
    end
    return found;
  endfunction

  task automatic check(input bit condition, input string what);
    if (condition) $display("tb_gearing: ok   %s", what);
    else begin
      $display("tb_gearing: FAIL %s", what);
      failures = failures + 1;
    end
  endtask

  real t_a;
  real t_b;
  real t_c;
  real lead_before;
  real lead_after;
  int  offset_before;
  int  offset_after;

  initial begin
    // PLL lock and output frequencies
    wait (lock);
    check(1'b1, $sformatf("PLL locked at %0.1f ns", $realtime));
    @(posedge tx_op) t_a = $realtime;
    @(posedge tx_op) t_b = $realtime;
    check((t_b - t_a) > 3.332 && (t_b - t_a) < 3.335, $sformatf("CLKOP period %0.3f ns (300 MHz)", t_b - t_a));
    @(posedge tx_os) t_a = $realtime;
    @(posedge tx_os) t_b = $realtime;
    check((t_b - t_a) > 6.665 && (t_b - t_a) < 6.668, $sformatf("CLKOS period %0.3f ns (150 MHz)", t_b - t_a));

    // Release transmit gearing, then run the receive start-up sequence
    repeat (4) @(posedge tx_os);
    tx_rst <= 1'b0;
    repeat (8) @(posedge tx_op);
    rx_stop = 1'b1;
    repeat (4) @(posedge tx_op);
    rx_rst = 1'b0;
    repeat (4) @(posedge tx_op);
    rx_stop = 1'b0;
    repeat (4) @(posedge rx_sclk);
    rx_logging = 1'b1;

    // Nibbles carry the stream at one fixed bit offset
    repeat (WINDOW / 4 + 16) @(posedge rx_sclk);
    offset_before = find_offset();
    check(offset_before > -100000, $sformatf("received nibbles match the stream at offset %0d bits", offset_before));

    // One ALIGNWD pulse moves the boundary one bit later
    @(posedge rx_sclk);
    align <= 1'b1;
    @(posedge rx_sclk);
    align <= 1'b0;
    repeat (WINDOW / 4 + 16) @(posedge rx_sclk);
    offset_after = find_offset();
    check(offset_after > -100000 && ((offset_after - offset_before) % 4 + 4) % 4 == 1,
          $sformatf("after ALIGNWD offset %0d bits, one bit later", offset_after));

    // Phase step moves CLKOS by 1/8 VCO period against CLKOP
    @(posedge tx_os);
    t_a = $realtime;
    @(posedge tx_op) t_b = $realtime;
    lead_before = t_b - t_a;
    phase_dir = 1'b0;
    phase_step = 1'b1;
    #5 phase_step = 1'b0;
    repeat (2) @(posedge tx_os);
    @(posedge tx_os);
    t_a = $realtime;
    @(posedge tx_op) t_c = $realtime;
    lead_after = t_c - t_a;
    check((lead_before - lead_after) > 0.206 && (lead_before - lead_after) < 0.210,
          $sformatf("one delay step moves CLKOS %0.3f ns later", lead_before - lead_after));

    // DELAYF steps of 25 ps and its limit flag
    t_a = 0.0;
    delay_direction = 1'b0;
    repeat (10) begin
      #1 delay_move = 1'b1;
      #1 delay_move = 1'b0;
    end
    @(posedge tx_data);
    t_a = $realtime;
    @(posedge rx_delayed);
    check(($realtime - t_a) > 1.074 && ($realtime - t_a) < 1.076,
          $sformatf("43 taps delay the lane %0.3f ns", $realtime - t_a));
    repeat (100) begin
      #1 delay_move = 1'b1;
      #1 delay_move = 1'b0;
    end
    check(delay_cflag === 1'b1, "delay stops at 127 taps and flags it");
    delay_loadn = 1'b0;
    #1 delay_loadn = 1'b1;
    @(posedge tx_data);
    t_a = $realtime;
    @(posedge rx_delayed);
    check(($realtime - t_a) > 0.824 && ($realtime - t_a) < 0.826, "LOADN reloads 33 taps");

    if (failures == 0) begin
      $display("tb_gearing: PASS");
      $finish;
    end else begin
      $fatal(1, "tb_gearing: %0d checks failed", failures);
    end
  end

  initial begin
    #100000;
    $fatal(1, "tb_gearing: time-out");
  end

endmodule
