// SDRAM subsystem definitions

package sdram_pkg;

  import lipper_pkg::*;

  // Completion record carried from the SDRAM domain to the engine
  typedef struct packed {
    sdram_cpl_t cpl;
    logic       corrected;
    logic       uncorrectable;
    logic [5:0] corr_count;
    logic [5:0] uncorr_count;
  } sdram_cpl_rec_t;

  // Burst length 8, sequential, CAS latency 3, programmed burst writes
  localparam int          SD_BL       = 8;
  localparam int          LINE_BURSTS = LINE_WORDS / SD_BL;
  localparam logic [11:0] SD_MODE_REG = 12'h033;

  function automatic int larger(input int a, input int b);
    return a > b ? a : b;
  endfunction

  // NOP cycles with CKE high before the PRECHARGE ALL of a restart. The reset
  // can cut the controller off right after an ACTIVE (tRAS), an AUTO REFRESH
  // (tRFC) or a WRITE. CKE low suspends that WRITE's burst, which resumes with
  // DQM high for up to SD_BL - 1 words before tWR starts. No time in reset is
  // counted, and two more cycles cover the CKE latency of the suspend exit and
  // the power-down exit. This comes to 11 cycles (83 ns).
  localparam int SD_RESTART_NOPS = larger(larger(SD_TRAS, SD_TRFC), SD_BL - 1 + SD_TWR) + 2;

  // Code position of data bit i in the extended Hamming code of ecc_check
  function automatic int ecc_data_pos(input int i);
    int pos;
    int n;
    pos = 3;
    n = 0;
    while (1) begin
      while ((pos & (pos - 1)) == 0) pos++;
      if (n == i) return pos;
      n++;
      pos++;
    end
  endfunction

  // Correct a single error and flag a double one, syn is {overall parity,
  // Hamming syndrome}, the result {uncorrectable, corrected, data}
  function automatic logic [65:0] ecc_fix(input logic [63:0] d, input logic [7:0] syn);
    logic [63:0] fixed;
    logic        parity;
    logic [6:0]  s;
    parity = syn[7];
    s = syn[6:0];
    fixed = d;
    for (int i = 0; i < 64; i++)
      if (parity && s == 7'(ecc_data_pos(i))) fixed[i] = ~d[i];
    return {(!parity && s != 0) || (parity && s > 7'd71), parity && s <= 7'd71, fixed};
  endfunction

endpackage
