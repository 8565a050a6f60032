// PLL model

// The outputs start from the reference edge at which lock is declared, so
// CLKOP is in phase with CLKI when its phase setting is the zero-phase value
// CPHASE = DIV - 1. The feedback path is not modelled (zero insertion delay).
// A dynamic phase step moves the selected output by 1/8 VCO period on the
// falling edge of PHASESTEP; PHASESEL 00, 01, 10, 11 select CLKOS, CLKOS2,
// CLKOS3, CLKOP and PHASEDIR 0 delays, 1 advances.
// Edge times are computed with blocking assignments on real variables, and
// string parameters are compared with literals of other lengths.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off BLKSEQ */
/* verilator lint_off ZERODLY */
module EHXPLLL #(
  parameter CLKI_DIV = 1,
  parameter CLKFB_DIV = 1,
  parameter CLKOP_DIV = 8,
  parameter CLKOS_DIV = 8,
  parameter CLKOS2_DIV = 8,
  parameter CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter CLKOP_CPHASE = 0,
  parameter CLKOS_CPHASE = 0,
  parameter CLKOS2_CPHASE = 0,
  parameter CLKOS3_CPHASE = 0,
  parameter CLKOP_FPHASE = 0,
  parameter CLKOS_FPHASE = 0,
  parameter CLKOS2_FPHASE = 0,
  parameter CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter PLL_LOCK_MODE = 0,
  parameter PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED",
  parameter LOCK_CYCLES = 32
) (
  input  wire CLKI,
  input  wire CLKFB,
  input  wire PHASESEL1,
  input  wire PHASESEL0,
  input  wire PHASEDIR,
  input  wire PHASESTEP,
  input  wire PHASELOADREG,
  input  wire STDBY,
  input  wire PLLWAKESYNC,
  input  wire RST,
  input  wire ENCLKOP,
  input  wire ENCLKOS,
  input  wire ENCLKOS2,
  input  wire ENCLKOS3,
  output wire CLKOP,
  output wire CLKOS,
  output wire CLKOS2,
  output wire CLKOS3,
  output wire LOCK,
  output wire INTLOCK,
  output wire REFCLK,
  output wire CLKINTFB
);

  timeunit 1ns;
  timeprecision 1ps;

  // Divider of the feedback path
  localparam integer FB_OUT_DIV =
      (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_DIV  :
      (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
      (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV : CLKOP_DIV;

  real    ref_period;
  real    last_ref;
  real    lock_time;
  real    vco_period;
  integer stable;
  reg     locked;
  reg     ref_lost;
  reg     clkop_q;
  reg     clkos_q;
  reg     clkos2_q;
  reg     clkos3_q;
  integer steps [0:3];
  reg     clkop_enabled;
  reg     clkos_enabled;
  reg     clkos2_enabled;
  reg     clkos3_enabled;

  initial begin
    ref_period = 0.0;
    last_ref = -1.0;
    lock_time = 0.0;
    vco_period = 0.0;
    stable = 0;
    locked = 1'b0;
    ref_lost = 1'b0;
    clkop_enabled = (CLKOP_ENABLE == "ENABLED");
    clkos_enabled = (CLKOS_ENABLE == "ENABLED");
    clkos2_enabled = (CLKOS2_ENABLE == "ENABLED");
    clkos3_enabled = (CLKOS3_ENABLE == "ENABLED");
    steps[0] = 0;
    steps[1] = 0;
    steps[2] = 0;
    steps[3] = 0;
  end

  // Measure the reference and declare lock
  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      stable = 0;
      locked = 1'b0;
    end else begin
      if (last_ref >= 0.0) begin
        if (ref_period > 0.0 && ($realtime - last_ref) < 1.01 * ref_period &&
            ($realtime - last_ref) > 0.99 * ref_period) begin
          if (stable < LOCK_CYCLES) stable = stable + 1;
        end else begin
          stable = 0;
          locked = 1'b0;
        end
        ref_period = $realtime - last_ref;
      end
      last_ref = $realtime;
      if (!locked && stable >= LOCK_CYCLES) begin
        vco_period = ref_period * CLKI_DIV / (CLKFB_DIV * FB_OUT_DIV);
        lock_time = $realtime;
        locked = 1'b1;
      end
    end
  end

  // Drop lock when the reference stops
  always begin
    #((ref_period > 0.0) ? ref_period : 10.0);
    ref_lost = locked && ($realtime - last_ref) > 4.0 * ref_period;
  end

  // Apply dynamic phase steps
  always @(negedge PHASESTEP) begin
    if (DPHASE_SOURCE == "ENABLED") begin
      if (PHASEDIR) steps[{PHASESEL1, PHASESEL0}] = steps[{PHASESEL1, PHASESEL0}] - 1;
      else steps[{PHASESEL1, PHASESEL0}] = steps[{PHASESEL1, PHASESEL0}] + 1;
    end
  end

  // First rising edge of an output, in VCO periods after lock
  function automatic real start_offset(input integer div, input integer cphase, input integer fphase);
    real offset;
    offset = (cphase - (div - 1)) + fphase / 8.0;
    while (offset < 0.0) offset = offset + div;
    while (offset >= div) offset = offset - div;
    return offset;
  endfunction

  // Generate the outputs on absolute edge times so that they never drift
  always begin : g_clkop
    integer n;
    real    edge_at;
    clkop_q = 1'b0;
    wait (locked && !ref_lost && clkop_enabled);
    n = 0;
    while (locked && !ref_lost) begin
      edge_at = lock_time + vco_period * (start_offset(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE)
                                          + n * CLKOP_DIV / 2.0 + steps[3] / 8.0);
      if (edge_at > $realtime) #(edge_at - $realtime);
      clkop_q = (n % 2 == 0);
      n = n + 1;
    end
  end

  always begin : g_clkos
    integer n;
    real    edge_at;
    clkos_q = 1'b0;
    wait (locked && !ref_lost && clkos_enabled);
    n = 0;
    while (locked && !ref_lost) begin
      edge_at = lock_time + vco_period * (start_offset(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE)
                                          + n * CLKOS_DIV / 2.0 + steps[0] / 8.0);
      if (edge_at > $realtime) #(edge_at - $realtime);
      clkos_q = (n % 2 == 0);
      n = n + 1;
    end
  end

  always begin : g_clkos2
    integer n;
    real    edge_at;
    clkos2_q = 1'b0;
    wait (locked && !ref_lost && clkos2_enabled);
    n = 0;
    while (locked && !ref_lost) begin
      edge_at = lock_time + vco_period * (start_offset(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE)
                                          + n * CLKOS2_DIV / 2.0 + steps[1] / 8.0);
      if (edge_at > $realtime) #(edge_at - $realtime);
      clkos2_q = (n % 2 == 0);
      n = n + 1;
    end
  end

  always begin : g_clkos3
    integer n;
    real    edge_at;
    clkos3_q = 1'b0;
    wait (locked && !ref_lost && clkos3_enabled);
    n = 0;
    while (locked && !ref_lost) begin
      edge_at = lock_time + vco_period * (start_offset(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE)
                                          + n * CLKOS3_DIV / 2.0 + steps[2] / 8.0);
      if (edge_at > $realtime) #(edge_at - $realtime);
      clkos3_q = (n % 2 == 0);
      n = n + 1;
    end
  end

  assign CLKOP    = clkop_q;
  assign CLKOS    = clkos_q;
  assign CLKOS2   = clkos2_q;
  assign CLKOS3   = clkos3_q;
  assign LOCK     = locked && !ref_lost;
  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = clkop_q;

endmodule
/* verilator lint_on ZERODLY */
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on BLKSEQ */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
