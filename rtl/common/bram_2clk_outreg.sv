// Dual-clock block RAM with output register

module bram_2clk_outreg #(
  parameter  int WIDTH  = 36,
  localparam int ADDR_W = (WIDTH == 36) ? 9 : 10
) (
  input  logic              wr_clk,
  input  logic              wr_en,
  input  logic [ADDR_W-1:0] wr_addr,
  input  logic [WIDTH-1:0]  wr_data,

  input  logic              rd_clk,
  input  logic              rd_en,
  input  logic [ADDR_W-1:0] rd_addr,
  output logic [WIDTH-1:0]  rd_data
);

  // Check the geometry
  if (WIDTH != 36 && WIDTH != 18) begin : g_bad_width
    $fatal(1, "bram_2clk_outreg: WIDTH must be 18 or 36");
  end

  localparam bit WIDE = WIDTH == 36;

  logic [13:0] ada, adb;
  logic [17:0] dia, dib, doa, dob;

  // Place addresses and byte enables
  if (WIDE) begin : g_wide
    assign ada     = {wr_addr, 1'b0, 4'hf};
    assign adb     = {rd_addr, 5'd0};
    assign dia     = wr_data[17:0];
    assign dib     = wr_data[35:18];
    assign rd_data = {dob, doa};
  end else begin : g_narrow
    assign ada     = {wr_addr, 2'd0, 2'b11};
    assign adb     = {rd_addr, 4'd0};
    assign dia     = wr_data[17:0];
    assign dib     = '0;
    assign rd_data = dob;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [17:0] unused_doa;
    /* verilator lint_on UNUSEDSIGNAL */
    assign unused_doa = doa;
  end

  // Write on port A, read on port B. Read data leaves the output register
  // two rd_clk edges after rd_en and holds while rd_en is low. A read of the
  // address being written gives undefined data. REGMODE_A is set as well,
  // because in the 36-bit mode the low half of the read word leaves on DOA,
  // whose output register follows REGMODE_A. DOA is unused at 18 bits.
  DP16KD #(
    .DATA_WIDTH_A        (WIDTH),
    .DATA_WIDTH_B        (WIDTH),
    .REGMODE_A           ("OUTREG"),
    .REGMODE_B           ("OUTREG"),
    .RESETMODE           ("SYNC"),
    .ASYNC_RESET_RELEASE ("SYNC"),
    .CSDECODE_A          ("0b000"),
    .CSDECODE_B          ("0b000"),
    .WRITEMODE_A         ("NORMAL"),
    .WRITEMODE_B         ("NORMAL"),
    .GSR                 ("DISABLED")
  ) u_ram (
    .CLKA  (wr_clk),
    .CEA   (wr_en),
    .WEA   (1'b1),
    .OCEA  (1'b1),
    .RSTA  (1'b0),
    .CSA0  (1'b0),
    .CSA1  (1'b0),
    .CSA2  (1'b0),
    .ADA0  (ada[0]),
    .ADA1  (ada[1]),
    .ADA2  (ada[2]),
    .ADA3  (ada[3]),
    .ADA4  (ada[4]),
    .ADA5  (ada[5]),
    .ADA6  (ada[6]),
    .ADA7  (ada[7]),
    .ADA8  (ada[8]),
    .ADA9  (ada[9]),
    .ADA10 (ada[10]),
    .ADA11 (ada[11]),
    .ADA12 (ada[12]),
    .ADA13 (ada[13]),
    .DIA0  (dia[0]),
    .DIA1  (dia[1]),
    .DIA2  (dia[2]),
    .DIA3  (dia[3]),
    .DIA4  (dia[4]),
    .DIA5  (dia[5]),
    .DIA6  (dia[6]),
    .DIA7  (dia[7]),
    .DIA8  (dia[8]),
    .DIA9  (dia[9]),
    .DIA10 (dia[10]),
    .DIA11 (dia[11]),
    .DIA12 (dia[12]),
    .DIA13 (dia[13]),
    .DIA14 (dia[14]),
    .DIA15 (dia[15]),
    .DIA16 (dia[16]),
    .DIA17 (dia[17]),
    .DOA0  (doa[0]),
    .DOA1  (doa[1]),
    .DOA2  (doa[2]),
    .DOA3  (doa[3]),
    .DOA4  (doa[4]),
    .DOA5  (doa[5]),
    .DOA6  (doa[6]),
    .DOA7  (doa[7]),
    .DOA8  (doa[8]),
    .DOA9  (doa[9]),
    .DOA10 (doa[10]),
    .DOA11 (doa[11]),
    .DOA12 (doa[12]),
    .DOA13 (doa[13]),
    .DOA14 (doa[14]),
    .DOA15 (doa[15]),
    .DOA16 (doa[16]),
    .DOA17 (doa[17]),

    .CLKB  (rd_clk),
    .CEB   (rd_en),
    .WEB   (1'b0),
    .OCEB  (1'b1),
    .RSTB  (1'b0),
    .CSB0  (1'b0),
    .CSB1  (1'b0),
    .CSB2  (1'b0),
    .ADB0  (adb[0]),
    .ADB1  (adb[1]),
    .ADB2  (adb[2]),
    .ADB3  (adb[3]),
    .ADB4  (adb[4]),
    .ADB5  (adb[5]),
    .ADB6  (adb[6]),
    .ADB7  (adb[7]),
    .ADB8  (adb[8]),
    .ADB9  (adb[9]),
    .ADB10 (adb[10]),
    .ADB11 (adb[11]),
    .ADB12 (adb[12]),
    .ADB13 (adb[13]),
    .DIB0  (dib[0]),
    .DIB1  (dib[1]),
    .DIB2  (dib[2]),
    .DIB3  (dib[3]),
    .DIB4  (dib[4]),
    .DIB5  (dib[5]),
    .DIB6  (dib[6]),
    .DIB7  (dib[7]),
    .DIB8  (dib[8]),
    .DIB9  (dib[9]),
    .DIB10 (dib[10]),
    .DIB11 (dib[11]),
    .DIB12 (dib[12]),
    .DIB13 (dib[13]),
    .DIB14 (dib[14]),
    .DIB15 (dib[15]),
    .DIB16 (dib[16]),
    .DIB17 (dib[17]),
    .DOB0  (dob[0]),
    .DOB1  (dob[1]),
    .DOB2  (dob[2]),
    .DOB3  (dob[3]),
    .DOB4  (dob[4]),
    .DOB5  (dob[5]),
    .DOB6  (dob[6]),
    .DOB7  (dob[7]),
    .DOB8  (dob[8]),
    .DOB9  (dob[9]),
    .DOB10 (dob[10]),
    .DOB11 (dob[11]),
    .DOB12 (dob[12]),
    .DOB13 (dob[13]),
    .DOB14 (dob[14]),
    .DOB15 (dob[15]),
    .DOB16 (dob[16]),
    .DOB17 (dob[17])
  );

endmodule

// Declare the primitive for yosys read_slang, which takes no parameters from
// the yosys cell library. Simulation uses the DP16KD model instead.
`ifdef SYNTHESIS
(* blackbox *)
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
endmodule
`endif
