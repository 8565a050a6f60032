// Block RAM model test: one stimulus, one trace per build

`timescale 1ns / 1ps

module tb_bram_check;

  logic        clk_a = 1'b0, clk_b = 1'b0;
  logic        wide_wr_en, wide_rd_en, deep_wr_en, deep_rd_en, line_wr_en, line_rd_en;
  logic        queue_wr_en, queue_rd_en, narrow_wr_en, narrow_rd_en;
  logic [5:0]  wide_wr_addr, wide_rd_addr;
  logic [9:0]  deep_wr_addr, deep_rd_addr, narrow_wr_addr, narrow_rd_addr;
  logic [6:0]  line_wr_addr, line_rd_addr;
  logic [8:0]  queue_wr_addr, queue_rd_addr;
  logic [71:0] wide_wr_data, wide_rd_data;
  logic [39:0] deep_wr_data, deep_rd_data;
  logic [35:0] line_wr_data, line_rd_data, queue_wr_data, queue_rd_data;
  logic [17:0] narrow_wr_data, narrow_rd_data;

`ifdef NETLIST
  bram_check_netlist dut (.*);
`else
  bram_check dut (.*);
`endif

  always #5.0 clk_a = ~clk_a;
  always #3.65 clk_b = ~clk_b;

  // Writes and reads use addresses of opposite parity, which swaps every
  // 64 cycles with eight quiet cycles after each swap, so no word is read
  // while it is written. Each clock draws from its own generator, so the
  // stimulus does not depend on the order of the two processes.
  int          cycle = 0;
  int          fd;
  logic [31:0] state_a = 32'h1234_5678, state_b = 32'h9abc_def1;
  logic [31:0] ra [18];
  logic [31:0] rb [6];
  wire         parity = cycle[6];
  wire         quiet = cycle[5:0] < 8;

  always @(posedge clk_a) begin
    for (int i = 0; i < 18; i++) begin
      state_a = state_a ^ (state_a << 13);
      state_a = state_a ^ (state_a >> 17);
      state_a = state_a ^ (state_a << 5);
      ra[i] = state_a;
    end
    cycle          <= cycle + 1;
    wide_wr_en     <= !quiet && ra[0][0];
    wide_wr_addr   <= {ra[1][4:0], parity};
    wide_wr_data   <= {ra[2], ra[3], ra[4]};
    wide_rd_en     <= !quiet && ra[0][1];
    wide_rd_addr   <= {ra[5][4:0], !parity};
    deep_wr_en     <= !quiet && ra[0][2];
    deep_wr_addr   <= {ra[6][8:0], parity};
    deep_wr_data   <= {ra[7], ra[8]};
    deep_rd_en     <= !quiet && ra[0][3];
    deep_rd_addr   <= {ra[9][8:0], !parity};
    line_wr_en     <= !quiet && ra[0][4];
    line_wr_addr   <= {ra[10][5:0], parity};
    line_wr_data   <= {ra[11], ra[12]};
    queue_wr_en    <= !quiet && ra[0][5];
    queue_wr_addr  <= {ra[13][7:0], parity};
    queue_wr_data  <= {ra[14], ra[15]};
    narrow_wr_en   <= !quiet && ra[0][6];
    narrow_wr_addr <= {ra[16][8:0], parity};
    narrow_wr_data <= ra[17][17:0];
  end

  always @(posedge clk_b) begin
    for (int i = 0; i < 6; i++) begin
      state_b = state_b ^ (state_b << 13);
      state_b = state_b ^ (state_b >> 17);
      state_b = state_b ^ (state_b << 5);
      rb[i] = state_b;
    end
    line_rd_en     <= !quiet && rb[0][0];
    line_rd_addr   <= {rb[1][5:0], !parity};
    queue_rd_en    <= !quiet && rb[0][1];
    queue_rd_addr  <= {rb[2][7:0], !parity};
    narrow_rd_en   <= !quiet && rb[0][2];
    narrow_rd_addr <= {rb[3][8:0], !parity};
  end

  // Trace every read port at its own clock
  always @(negedge clk_a) if (cycle > 2) $fwrite(fd, "a %0d %h %h\n", cycle, wide_rd_data, deep_rd_data);
  always @(negedge clk_b) if (cycle > 2) $fwrite(fd, "b %0d %h %h %h\n", cycle, line_rd_data, queue_rd_data, narrow_rd_data);

  initial begin
    string path;
    if (!$value$plusargs("trace=%s", path)) $fatal(1, "tb_bram_check: no +trace=<file>");
    fd = $fopen(path, "w");
    {wide_wr_en, wide_rd_en, deep_wr_en, deep_rd_en, line_wr_en, line_rd_en} = '0;
    {queue_wr_en, queue_rd_en, narrow_wr_en, narrow_rd_en} = '0;
    #200000;
    $fclose(fd);
    $display("tb_bram_check: %0d cycles traced into %s", cycle, path);
    $finish;
  end

endmodule
