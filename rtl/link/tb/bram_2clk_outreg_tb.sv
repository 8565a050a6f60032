// Block RAM wrapper testbench

`timescale 1ns / 1ps

module bram_2clk_outreg_tb;

  logic done_wide, done_narrow;
  int   errors_wide, errors_narrow;

  bram_2clk_outreg_check #(.WIDTH(36), .SEED(11)) u_wide (.done(done_wide), .errors(errors_wide));
  bram_2clk_outreg_check #(.WIDTH(18), .SEED(23)) u_narrow (.done(done_narrow), .errors(errors_narrow));

  // Wait for both widths, then report
  initial begin
    wait (done_wide && done_narrow);
    if (errors_wide + errors_narrow == 0) begin
      $display("bram_2clk_outreg_tb: PASSED");
    end else begin
      $display("bram_2clk_outreg_tb: FAILED with %0d errors", errors_wide + errors_narrow);
      $fatal(1, "bram_2clk_outreg_tb: FAILED");
    end
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "bram_2clk_outreg_tb: FAILED, time-out");
  end

endmodule

// One wrapper between a 90 MHz write clock and a 150 MHz read clock. Every
// read is checked against a shadow copy two read edges later, and the data
// must hold while rd_en is low.
module bram_2clk_outreg_check #(
  parameter int WIDTH = 36,
  parameter int SEED  = 1
) (
  output logic done,
  output int   errors
);

  localparam int ADDR_W = (WIDTH == 36) ? 9 : 10;
  localparam int DEPTH  = 1 << ADDR_W;
  localparam int HALF   = DEPTH / 2;

  logic              wr_clk = 1'b0;
  logic              rd_clk = 1'b0;
  logic              wr_en = 1'b0;
  logic [ADDR_W-1:0] wr_addr = '0;
  logic [WIDTH-1:0]  wr_data = '0;
  logic              rd_en = 1'b0;
  logic [ADDR_W-1:0] rd_addr = '0;
  logic [WIDTH-1:0]  rd_data;

  always #5.555 wr_clk = !wr_clk;
  always #3.333 rd_clk = !rd_clk;

  bram_2clk_outreg #(.WIDTH(WIDTH)) u_dut (
    .wr_clk  (wr_clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_clk  (rd_clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data)
  );

  logic [WIDTH-1:0] shadow [DEPTH];
  logic [WIDTH-1:0] expect_stage, expect_out;
  logic             checking = 1'b0;
  int               reads = 0;
  logic [31:0]      random_state = 32'(SEED);

  // Draw from a xorshift generator, so that both simulators see one sequence
  function automatic logic [31:0] random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic [WIDTH-1:0] random_word();
    logic [63:0] value;
    value = {random_next(), random_next()};
    return value[WIDTH-1:0];
  endfunction

  // Mirror the write port
  always @(posedge wr_clk) begin
    if (wr_en) shadow[wr_addr] <= wr_data;
  end

  // Mirror the read stage and the output register, then compare
  always @(posedge rd_clk) begin
    if (rd_en) expect_stage <= shadow[rd_addr];
    expect_out <= expect_stage;
  end

  always @(negedge rd_clk) begin
    if (checking && rd_data !== expect_out) begin
      errors = errors + 1;
      if (errors <= 5)
        $display("bram_2clk_outreg_check %0d: read %h, expected %h at %0t", WIDTH, rd_data, expect_out, $time);
    end
  end

  // Write one word
  task automatic write_word(input logic [ADDR_W-1:0] address, input logic [WIDTH-1:0] data);
    @(posedge wr_clk);
    #0.5;
    wr_en   = 1'b1;
    wr_addr = address;
    wr_data = data;
    @(posedge wr_clk);
    #0.5;
    wr_en = 1'b0;
  endtask

  // Fill the lower or upper half with new words
  task automatic fill_half(input bit upper, input int count);
    for (int i = 0; i < count; i++) begin
      @(posedge wr_clk);
      #0.5;
      wr_en   = random_next() % 4 != 0;
      wr_addr = ADDR_W'(upper ? HALF + (i % HALF) : (i % HALF));
      wr_data = random_word();
    end
    @(posedge wr_clk);
    #0.5;
    wr_en = 1'b0;
  endtask

  // Read at random from one half with random gaps
  task automatic read_half(input bit upper, input int count);
    for (int i = 0; i < count; i++) begin
      @(posedge rd_clk);
      #0.5;
      rd_en   = random_next() % 3 != 0;
      rd_addr = ADDR_W'((upper ? HALF : 0) + int'(random_next() % HALF));
      if (rd_en) reads = reads + 1;
    end
    @(posedge rd_clk);
    #0.5;
    rd_en = 1'b0;
  endtask

  initial begin
    done   = 1'b0;
    errors = 0;

    // Fill every address once
    $display("bram_2clk_outreg_check %0d: filling %0d words", WIDTH, DEPTH);
    for (int a = 0; a < DEPTH; a++) write_word(ADDR_W'(a), random_word());

    // Read the whole memory in order, then hold for a few cycles
    repeat (4) @(posedge rd_clk);
    for (int a = 0; a < DEPTH; a++) begin
      @(posedge rd_clk);
      #0.5;
      rd_en   = 1'b1;
      rd_addr = ADDR_W'(a);
      reads   = reads + 1;
      if (a == 2) checking = 1'b1;
    end
    @(posedge rd_clk);
    #0.5;
    rd_en = 1'b0;
    repeat (8) @(posedge rd_clk);

    // Write one half while reading the other, both ways round
    $display("bram_2clk_outreg_check %0d: reads beside writes", WIDTH);
    fork
      fill_half(1'b0, 2 * HALF);
      read_half(1'b1, 3 * HALF);
    join
    fork
      fill_half(1'b1, 2 * HALF);
      read_half(1'b0, 3 * HALF);
    join
    repeat (8) @(posedge rd_clk);

    $display("bram_2clk_outreg_check %0d: %0d reads, %0d errors", WIDTH, reads, errors);
    done = 1'b1;
  end

endmodule
