// PLL lock and phase control crossings

module cdc_pll (
  input  logic       clk_a,
  input  logic       clk_ref,
  input  logic       rst_n,
  input  logic       step,
  input  logic       dir,
  input  logic       arm,
  output logic       locked,
  output logic       status,
  output logic [3:0] count
);

  logic clk_p;
  logic pll_lock;
  logic step_q, dir_q, arm_q;

  // Derive 75 MHz from 25 MHz, VCO 600 MHz, with dynamic phase steps
  /* verilator lint_off PINCONNECTEMPTY */
  EHXPLLL #(
    .CLKI_DIV(1),
    .CLKFB_DIV(3),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(8),
    .CLKOP_CPHASE(7),
    .CLKOP_FPHASE(0),
    .DPHASE_SOURCE("ENABLED")
  ) u_pll (
    .CLKI(clk_ref), .CLKFB(clk_p),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(dir_q & arm_q), .PHASESTEP(step_q), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_p), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(pll_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Reset each domain
  logic rst_a_n, rst_p_n;
  reset_sync u_rst_a (.clk(clk_a), .arst_n(rst_n), .rst_n(rst_a_n));
  reset_sync u_rst_p (.clk(clk_p), .arst_n(rst_n & pll_lock), .rst_n(rst_p_n));

  // Drive the phase step from a register and the direction through a gate
  always_ff @(posedge clk_a or negedge rst_a_n) begin
    if (!rst_a_n) begin
      step_q <= 1'b0;
      dir_q  <= 1'b0;
      arm_q  <= 1'b0;
    end else begin
      step_q <= step;
      dir_q  <= dir;
      arm_q  <= arm;
    end
  end

  // Take the lock once through a synchronizer and once straight. The
  // straight register has no reset, so that synthesis cannot merge it with
  // the first synchronizer stage.
  sync_bits u_lock_sync (.clk(clk_a), .rst_n(rst_a_n), .in(pll_lock), .out(locked));
  always_ff @(posedge clk_a) status <= pll_lock;

  // Count in clk_p
  always_ff @(posedge clk_p or negedge rst_p_n) begin
    if (!rst_p_n) count <= '0;
    else          count <= count + 1'b1;
  end

endmodule
