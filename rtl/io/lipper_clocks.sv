// PLLs, edge clocks and domain resets

module lipper_clocks (
  input  logic       clk_25m,
  input  logic       rst_n,
  input  logic       host_clk,

  // CLKOS phase steps of the transmit PLLs, index 0 left, 1 right, engine
  // clock, one-cycle step requests
  input  logic [1:0] tx_phase_step,
  input  logic [1:0] tx_phase_dir,

  output logic [3:0] tx_eclk,
  output logic       tx_clk_left,
  output logic       tx_clk_right,
  output logic       engine_clk,
  output logic       sd_clk,
  output logic       sd_pin_clk,
  output logic [3:0] pll_lock,

  output logic       tx_rst_n_left,
  output logic       tx_rst_n_right,
  output logic       engine_rst_n,
  output logic       sd_rst_n,
  output logic       host_rst_n
);

  logic [1:0] tx_pll_op;
  logic [1:0] tx_pll_os;
  logic [1:0] tx_pll_lock;
  logic       engine_lock;
  logic       sd_lock;
  logic [1:0] phase_step;
  logic [1:0] phase_dir;

  // PLL A takes clk_25m from its dedicated input pin, PLLs B, C and D over
  // fabric routing. A DCCA primary clock cannot be used for them, because
  // nextpnr leaves a DCCA output into a PLL CLKI unrouted without an error.

  // Unused PLL outputs are left open
  /* verilator lint_off PINCONNECTEMPTY */

  // Transmit PLLs A (upper left) and B (upper right)
  // 25 MHz / 1 * 12 = 300 MHz on CLKOP, VCO 600 MHz, CLKOS 150 MHz. The
  // feedback is taken from the edge clock of radio 0 (left) or radio 2 (right),
  // so the edge clock at the I/O cells is phase locked to the reference.
  for (genvar side = 0; side < 2; side++) begin : g_tx_pll
    // Read only by the BEL attribute
    /* verilator lint_off UNUSEDPARAM */
    localparam string PLL_BEL = (side == 0) ? "X1/Y4/EHXPLL_UL" : "X125/Y4/EHXPLL_UR";
    /* verilator lint_on UNUSEDPARAM */

    (* BEL = PLL_BEL *)
    EHXPLLL #(
      .CLKI_DIV(1),
      .CLKFB_DIV(12),
      .FEEDBK_PATH("CLKOP"),
      .CLKOP_ENABLE("ENABLED"),
      .CLKOP_DIV(2),
      .CLKOP_CPHASE(1),
      .CLKOP_FPHASE(0),
      .CLKOS_ENABLE("ENABLED"),
      .CLKOS_DIV(4),
      .CLKOS_CPHASE(3),
      .CLKOS_FPHASE(0),
      .DPHASE_SOURCE("ENABLED"),
      .PLLRST_ENA("DISABLED"),
      .STDBY_ENABLE("DISABLED"),
      .INTFB_WAKE("DISABLED")
    ) u_pll (
      .CLKI(clk_25m),
      .CLKFB(tx_eclk[2 * side]),
      .PHASESEL1(1'b0),
      .PHASESEL0(1'b0),
      .PHASEDIR(phase_dir[side]),
      .PHASESTEP(phase_step[side]),
      .PHASELOADREG(1'b0),
      .STDBY(1'b0),
      .PLLWAKESYNC(1'b0),
      .RST(1'b0),
      .ENCLKOP(1'b0),
      .ENCLKOS(1'b0),
      .ENCLKOS2(1'b0),
      .ENCLKOS3(1'b0),
      .CLKOP(tx_pll_op[side]),
      .CLKOS(tx_pll_os[side]),
      .CLKOS2(),
      .CLKOS3(),
      .LOCK(tx_pll_lock[side]),
      .INTLOCK(),
      .REFCLK(),
      .CLKINTFB()
    );

    // Edge clock per bank of the side
    for (genvar bank = 0; bank < 2; bank++) begin : g_eclk
      ECLKSYNCB u_eclksync (
        .ECLKI(tx_pll_op[side]),
        .STOP(1'b0),
        .ECLKO(tx_eclk[2 * side + bank])
      );
    end
  end

  assign tx_clk_left  = tx_pll_os[0];
  assign tx_clk_right = tx_pll_os[1];

  // Engine PLL C (lower left)
  // 25 MHz / 5 * 18 = 90 MHz, VCO 450 MHz
  (* BEL = "X2/Y94/EHXPLL_LL" *)
  EHXPLLL #(
    .CLKI_DIV(5),
    .CLKFB_DIV(18),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(5),
    .CLKOP_CPHASE(4),
    .CLKOP_FPHASE(0),
    .PLLRST_ENA("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .INTFB_WAKE("DISABLED")
  ) u_engine_pll (
    .CLKI(clk_25m),
    .CLKFB(engine_clk),
    .PHASESEL1(1'b0),
    .PHASESEL0(1'b0),
    .PHASEDIR(1'b0),
    .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0),
    .STDBY(1'b0),
    .PLLWAKESYNC(1'b0),
    .RST(1'b0),
    .ENCLKOP(1'b0),
    .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0),
    .CLKOP(engine_clk),
    .CLKOS(),
    .CLKOS2(),
    .CLKOS3(),
    .LOCK(engine_lock),
    .INTLOCK(),
    .REFCLK(),
    .CLKINTFB()
  );

  // SDRAM PLL D (lower right)
  // 25 MHz / 3 * 16 = 133.33 MHz, VCO 800 MHz. CLKOS is the pin clock and
  // lags CLKOP by two VCO cycles (2.5 ns), which centers both the command
  // setup at the SDRAM and the read capture in the I/O cells.
  (* BEL = "X124/Y94/EHXPLL_LR" *)
  EHXPLLL #(
    .CLKI_DIV(3),
    .CLKFB_DIV(16),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(6),
    .CLKOP_CPHASE(5),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(6),
    .CLKOS_CPHASE(7),
    .CLKOS_FPHASE(0),
    .PLLRST_ENA("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .INTFB_WAKE("DISABLED")
  ) u_sd_pll (
    .CLKI(clk_25m),
    .CLKFB(sd_clk),
    .PHASESEL1(1'b0),
    .PHASESEL0(1'b0),
    .PHASEDIR(1'b0),
    .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0),
    .STDBY(1'b0),
    .PLLWAKESYNC(1'b0),
    .RST(1'b0),
    .ENCLKOP(1'b0),
    .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0),
    .CLKOP(sd_clk),
    .CLKOS(sd_pin_clk),
    .CLKOS2(),
    .CLKOS3(),
    .LOCK(sd_lock),
    .INTLOCK(),
    .REFCLK(),
    .CLKINTFB()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  assign pll_lock = {sd_lock, engine_lock, tx_pll_lock};

  // Synchronize one reset per domain
  reset_sync u_tx_left_reset  (.clk(tx_clk_left),  .arst_n(rst_n & tx_pll_lock[0]), .rst_n(tx_rst_n_left));
  reset_sync u_tx_right_reset (.clk(tx_clk_right), .arst_n(rst_n & tx_pll_lock[1]), .rst_n(tx_rst_n_right));
  reset_sync u_engine_reset   (.clk(engine_clk),   .arst_n(rst_n & engine_lock),    .rst_n(engine_rst_n));
  reset_sync u_sd_reset       (.clk(sd_clk),       .arst_n(rst_n & sd_lock),        .rst_n(sd_rst_n));
  reset_sync u_host_reset     (.clk(host_clk),     .arst_n(rst_n),                  .rst_n(host_rst_n));

  // Step the transmit PLL phase. PHASEDIR is set one engine cycle before
  // PHASESTEP rises and held until the next request, and PHASESTEP is high
  // for two cycles, so the direction is settled three cycles ahead of the
  // falling edge that applies the step. Both pins come straight from
  // registers, because the PLL takes them on no fabric clock.
  logic [1:0] step_request;
  logic [1:0] step_held;

  always_ff @(posedge engine_clk or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      step_request <= '0;
      step_held    <= '0;
    end else begin
      step_request <= tx_phase_step;
      step_held    <= step_request;
    end
  end

  // The pin registers have no reset, so that a reset in the middle of a step
  // neither cuts PHASESTEP short nor moves PHASEDIR under its falling edge.
  // The requests are low in reset, so PHASESTEP falls at the next edge.
  always_ff @(posedge engine_clk) begin
    phase_step <= step_request | step_held;
    for (int side = 0; side < 2; side++)
      if (tx_phase_step[side]) phase_dir[side] <= tx_phase_dir[side];
  end

`ifndef SYNTHESIS
  // Check that a step request never meets the pulse of the one before
  always @(posedge engine_clk) begin
    if (engine_rst_n && |(tx_phase_step & (step_request | step_held | phase_step)))
      $error("lipper_clocks: phase step requested while the previous step is in progress");
  end
`endif

endmodule
