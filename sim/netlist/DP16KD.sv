// Block RAM model for the synthesized netlist

// Covers the modes synth_ecp5 writes: 18/18 bits true dual port, with byte
// enables on AD1..AD0, and 36/36 bits pseudo dual port, written on port A
// with byte enables on ADA3..ADA0 and read on port B, the low half on DOA.
// Write modes NORMAL, WRITETHROUGH and READBEFOREWRITE, output registers,
// clock inversion and both reset modes are modelled. The contents start at
// zero, so a non-zero INITVAL stops the run.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
module DP16KD #(
  parameter DATA_WIDTH_A        = 18,
  parameter DATA_WIDTH_B        = 18,
  parameter REGMODE_A           = "NOREG",
  parameter REGMODE_B           = "NOREG",
  parameter RESETMODE           = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A          = "0b000",
  parameter CSDECODE_B          = "0b000",
  parameter WRITEMODE_A         = "NORMAL",
  parameter WRITEMODE_B         = "NORMAL",
  parameter GSR                 = "ENABLED",
  parameter CLKAMUX             = "CLKA",
  parameter CLKBMUX             = "CLKB",
  parameter INIT_DATA           = "STATIC",
  parameter [319:0] INITVAL_00 = 0, INITVAL_01 = 0, INITVAL_02 = 0, INITVAL_03 = 0,
  parameter [319:0] INITVAL_04 = 0, INITVAL_05 = 0, INITVAL_06 = 0, INITVAL_07 = 0,
  parameter [319:0] INITVAL_08 = 0, INITVAL_09 = 0, INITVAL_0A = 0, INITVAL_0B = 0,
  parameter [319:0] INITVAL_0C = 0, INITVAL_0D = 0, INITVAL_0E = 0, INITVAL_0F = 0,
  parameter [319:0] INITVAL_10 = 0, INITVAL_11 = 0, INITVAL_12 = 0, INITVAL_13 = 0,
  parameter [319:0] INITVAL_14 = 0, INITVAL_15 = 0, INITVAL_16 = 0, INITVAL_17 = 0,
  parameter [319:0] INITVAL_18 = 0, INITVAL_19 = 0, INITVAL_1A = 0, INITVAL_1B = 0,
  parameter [319:0] INITVAL_1C = 0, INITVAL_1D = 0, INITVAL_1E = 0, INITVAL_1F = 0,
  parameter [319:0] INITVAL_20 = 0, INITVAL_21 = 0, INITVAL_22 = 0, INITVAL_23 = 0,
  parameter [319:0] INITVAL_24 = 0, INITVAL_25 = 0, INITVAL_26 = 0, INITVAL_27 = 0,
  parameter [319:0] INITVAL_28 = 0, INITVAL_29 = 0, INITVAL_2A = 0, INITVAL_2B = 0,
  parameter [319:0] INITVAL_2C = 0, INITVAL_2D = 0, INITVAL_2E = 0, INITVAL_2F = 0,
  parameter [319:0] INITVAL_30 = 0, INITVAL_31 = 0, INITVAL_32 = 0, INITVAL_33 = 0,
  parameter [319:0] INITVAL_34 = 0, INITVAL_35 = 0, INITVAL_36 = 0, INITVAL_37 = 0,
  parameter [319:0] INITVAL_38 = 0, INITVAL_39 = 0, INITVAL_3A = 0, INITVAL_3B = 0,
  parameter [319:0] INITVAL_3C = 0, INITVAL_3D = 0, INITVAL_3E = 0, INITVAL_3F = 0
) (
  input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  wire CEA, OCEA, CLKA, WEA, RSTA,
  input  wire CSA2, CSA1, CSA0,
  output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

  input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  wire CEB, OCEB, CLKB, WEB, RSTB,
  input  wire CSB2, CSB1, CSB0,
  output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam bit WIDE = DATA_WIDTH_A == 36;

  // Stop on a mode outside the model
  initial begin
    if (!((DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36) || (DATA_WIDTH_A == 18 && DATA_WIDTH_B == 18)))
      $fatal(1, "DP16KD %m: widths %0d/%0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    if ({INITVAL_00, INITVAL_01, INITVAL_02, INITVAL_03, INITVAL_04, INITVAL_05, INITVAL_06, INITVAL_07,
         INITVAL_08, INITVAL_09, INITVAL_0A, INITVAL_0B, INITVAL_0C, INITVAL_0D, INITVAL_0E, INITVAL_0F,
         INITVAL_10, INITVAL_11, INITVAL_12, INITVAL_13, INITVAL_14, INITVAL_15, INITVAL_16, INITVAL_17,
         INITVAL_18, INITVAL_19, INITVAL_1A, INITVAL_1B, INITVAL_1C, INITVAL_1D, INITVAL_1E, INITVAL_1F,
         INITVAL_20, INITVAL_21, INITVAL_22, INITVAL_23, INITVAL_24, INITVAL_25, INITVAL_26, INITVAL_27,
         INITVAL_28, INITVAL_29, INITVAL_2A, INITVAL_2B, INITVAL_2C, INITVAL_2D, INITVAL_2E, INITVAL_2F,
         INITVAL_30, INITVAL_31, INITVAL_32, INITVAL_33, INITVAL_34, INITVAL_35, INITVAL_36, INITVAL_37,
         INITVAL_38, INITVAL_39, INITVAL_3A, INITVAL_3B, INITVAL_3C, INITVAL_3D, INITVAL_3E, INITVAL_3F} != 0)
      $fatal(1, "DP16KD %m: non-zero INITVAL is not modelled");
    if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
      $fatal(1, "DP16KD %m: only CSDECODE 0b000 is modelled");
  end

  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

  wire clka = CLKAMUX == "INV" ? ~CLKA : CLKA;
  wire clkb = CLKBMUX == "INV" ? ~CLKB : CLKB;
  wire sela = {CSA2, CSA1, CSA0} == 3'b000;
  wire selb = {CSB2, CSB1, CSB0} == 3'b000;

  // Reset of the output stages, at once or with the clock
  wire arst_a = RESETMODE == "ASYNC" && RSTA;
  wire arst_b = RESETMODE == "ASYNC" && RSTB;
  wire srst_a = RESETMODE != "ASYNC" && RSTA;
  wire srst_b = RESETMODE != "ASYNC" && RSTB;

  // 1,024 words of 18 bits, a 36-bit word is the pair {2n + 1, 2n}
  reg [17:0] mem [0:1023];
  initial for (int i = 0; i < 1024; i++) mem[i] = 18'd0;

  // Port A: 18-bit read and write, or the 36-bit write
  reg  [17:0] latch_a = '0, out_a = '0;
  wire [9:0]  word_a = WIDE ? {ada[13:5], 1'b0} : ada[13:4];
  wire [3:0]  bytes_a = WIDE ? ada[3:0] : {2'b00, ada[1:0]};

  always @(posedge clka or posedge arst_a) begin
    if (arst_a) begin
      latch_a <= '0;
      out_a   <= '0;
    end else begin
      if (CEA && sela) begin
        if (srst_a) latch_a <= '0;
        else if (!WIDE && !(WEA && WRITEMODE_A == "NORMAL"))
          latch_a <= WEA && WRITEMODE_A == "WRITETHROUGH" ? merge(mem[word_a], dia, bytes_a[1:0]) : mem[word_a];
        if (WEA) begin
          mem[word_a] <= merge(mem[word_a], dia, bytes_a[1:0]);
          if (WIDE) mem[word_a + 10'd1] <= merge(mem[word_a + 10'd1], dib, bytes_a[3:2]);
        end
      end
      if (srst_a) out_a <= '0;
      else if (OCEA) out_a <= latch_a;
    end
  end

  // Port B: 18-bit read and write, or the 36-bit read
  reg  [35:0] latch_b = '0, out_b = '0;
  wire [9:0]  word_b = WIDE ? {adb[13:5], 1'b0} : adb[13:4];

  always @(posedge clkb or posedge arst_b) begin
    if (arst_b) begin
      latch_b <= '0;
      out_b   <= '0;
    end else begin
      if (CEB && selb) begin
        if (srst_b) latch_b <= '0;
        else if (WIDE) latch_b <= {mem[word_b + 10'd1], mem[word_b]};
        else if (!(WEB && WRITEMODE_B == "NORMAL"))
          latch_b <= {18'd0, WEB && WRITEMODE_B == "WRITETHROUGH" ? merge(mem[word_b], dib, adb[1:0]) : mem[word_b]};
        if (WEB && !WIDE) mem[word_b] <= merge(mem[word_b], dib, adb[1:0]);
      end
      if (srst_b) out_b <= '0;
      else if (OCEB) out_b <= latch_b;
    end
  end

  function automatic [17:0] merge(input [17:0] old, input [17:0] data, input [1:0] bytes);
    return {bytes[1] ? data[17:9] : old[17:9], bytes[0] ? data[8:0] : old[8:0]};
  endfunction

  wire [17:0] doa = WIDE ? (REGMODE_B == "OUTREG" ? out_b[17:0] : latch_b[17:0])
                         : (REGMODE_A == "OUTREG" ? out_a : latch_a);
  wire [17:0] dob = WIDE ? (REGMODE_B == "OUTREG" ? out_b[35:18] : latch_b[35:18])
                         : (REGMODE_B == "OUTREG" ? out_b[17:0] : latch_b[17:0]);

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = doa;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dob;

endmodule
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
