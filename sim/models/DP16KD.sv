// Block RAM model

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
  parameter GSR                 = "ENABLED"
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

  localparam bit WIDE   = DATA_WIDTH_A == 36;
  localparam bit OUTREG = REGMODE_B == "OUTREG";

  // 512 words of 36 bits, the 18-bit mode takes one half by address bit 4
  reg  [35:0] mem [0:511];
  wire [17:0] dia, dib;
  wire [13:0] ada, adb;
  wire [17:0] doa, dob;
  wire        select_a, select_b;

  reg  [35:0] read_stage;
  reg  [35:0] out_stage;
  wire [35:0] read_word;

  assign dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  assign ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  assign dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  assign adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

  assign select_a = {CSA2, CSA1, CSA0} == 3'b000;
  assign select_b = {CSB2, CSB1, CSB0} == 3'b000;

  // Reject what the model leaves out. It covers 18/18 and 36/36 bits, the
  // NORMAL write mode, writes on port A and reads on port B only.
  initial begin
    if (!((DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36) || (DATA_WIDTH_A == 18 && DATA_WIDTH_B == 18)))
      $fatal(1, "DP16KD model: widths %0d/%0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    if (WRITEMODE_A != "NORMAL" || WRITEMODE_B != "NORMAL")
      $fatal(1, "DP16KD model: only the NORMAL write mode is modelled");
    if (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG")
      $fatal(1, "DP16KD model: REGMODE_B must be NOREG or OUTREG");
    if (WIDE && REGMODE_A != REGMODE_B)
      $fatal(1, "DP16KD model: the 36-bit mode needs REGMODE_A equal to REGMODE_B");
    if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
      $fatal(1, "DP16KD model: only CSDECODE 0b000 is modelled");
  end

  // Start from the zero INITVAL contents and cleared outputs
  initial begin
    for (int i = 0; i < 512; i++) mem[i] = 36'd0;
    read_stage = 36'd0;
    out_stage  = 36'd0;
  end

  // Write port A, byte enables on ADA3..ADA0 (36 bits) or ADA1..ADA0 (18 bits)
  wire [8:0]  write_index = ada[13:5];
  wire [35:0] write_data  = WIDE ? {dib, dia} : {dia, dia};
  wire [3:0]  write_bytes = WIDE ? ada[3:0] : (ada[4] ? {ada[1:0], 2'b00} : {2'b00, ada[1:0]});
  wire [35:0] write_mask  = {{9{write_bytes[3]}}, {9{write_bytes[2]}}, {9{write_bytes[1]}}, {9{write_bytes[0]}}};
  wire [9:0]  write_place = {write_index, WIDE ? 1'b0 : ada[4]};
  wire [9:0]  read_place  = {adb[13:5], WIDE ? 1'b0 : adb[4]};

  // Flag a read and a write of one place in the same moment, which gives
  // undefined data in the block
  realtime  write_time, read_time;
  reg [9:0] write_last, read_last;

  initial begin
    write_time = -1.0;
    read_time  = -1.0;
    write_last = 10'd0;
    read_last  = 10'd0;
  end

  /* verilator lint_off BLKSEQ */
  always @(posedge CLKA) begin
    if (CEA && select_a) begin
      if (!WEA) $fatal(1, "DP16KD model: port A reads are not modelled");
      if (read_time == $realtime && read_last == write_place)
        $fatal(1, "DP16KD model: read and write of 36-bit word %0d at once", write_index);
      write_time = $realtime;
      write_last = write_place;
      mem[write_index] <= (mem[write_index] & ~write_mask) | (write_data & write_mask);
    end
    if (RSTA) $fatal(1, "DP16KD model: RSTA is not modelled");
  end

  // Read port B through the read stage and the output register
  assign read_word = WIDE ? mem[adb[13:5]] : {18'd0, adb[4] ? mem[adb[13:5]][35:18] : mem[adb[13:5]][17:0]};

  always @(posedge CLKB) begin
    if (CEB && select_b) begin
      if (WEB) $fatal(1, "DP16KD model: port B writes are not modelled");
      if (write_time == $realtime && write_last == read_place)
        $fatal(1, "DP16KD model: read and write of 36-bit word %0d at once", adb[13:5]);
      read_time = $realtime;
      read_last = read_place;
      read_stage <= read_word;
    end
    if (OCEB) out_stage <= read_stage;
    if (RSTB) $fatal(1, "DP16KD model: RSTB is not modelled");
  end
  /* verilator lint_on BLKSEQ */

  assign doa = WIDE ? (OUTREG ? out_stage[17:0] : read_stage[17:0]) : 18'd0;
  assign dob = WIDE ? (OUTREG ? out_stage[35:18] : read_stage[35:18])
                    : (OUTREG ? out_stage[17:0] : read_stage[17:0]);

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = doa;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dob;

endmodule
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
