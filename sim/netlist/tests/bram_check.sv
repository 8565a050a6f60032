// Block RAM modes of the design, for the model test

module bram_check (
  input  logic        clk_a,
  input  logic        clk_b,

  input  logic        wide_wr_en,
  input  logic [5:0]  wide_wr_addr,
  input  logic [71:0] wide_wr_data,
  input  logic        wide_rd_en,
  input  logic [5:0]  wide_rd_addr,
  output logic [71:0] wide_rd_data,

  input  logic        deep_wr_en,
  input  logic [9:0]  deep_wr_addr,
  input  logic [39:0] deep_wr_data,
  input  logic        deep_rd_en,
  input  logic [9:0]  deep_rd_addr,
  output logic [39:0] deep_rd_data,

  input  logic        line_wr_en,
  input  logic [6:0]  line_wr_addr,
  input  logic [35:0] line_wr_data,
  input  logic        line_rd_en,
  input  logic [6:0]  line_rd_addr,
  output logic [35:0] line_rd_data,

  input  logic        queue_wr_en,
  input  logic [8:0]  queue_wr_addr,
  input  logic [35:0] queue_wr_data,
  input  logic        queue_rd_en,
  input  logic [8:0]  queue_rd_addr,
  output logic [35:0] queue_rd_data,

  input  logic        narrow_wr_en,
  input  logic [9:0]  narrow_wr_addr,
  input  logic [17:0] narrow_wr_data,
  input  logic        narrow_rd_en,
  input  logic [9:0]  narrow_rd_addr,
  output logic [17:0] narrow_rd_data
);

  // One clock, 64 words of 72 bits (36-bit mode)
  cache_sdp_ram #(.WIDTH(72), .DEPTH(64)) u_wide (
    .clk(clk_a), .wr_en(wide_wr_en), .wr_addr(wide_wr_addr), .wr_data(wide_wr_data),
    .rd_en(wide_rd_en), .rd_addr(wide_rd_addr), .rd_data(wide_rd_data)
  );

  // One clock, 1,024 words of 40 bits (18-bit mode)
  cache_sdp_ram #(.WIDTH(40), .DEPTH(1024)) u_deep (
    .clk(clk_a), .wr_en(deep_wr_en), .wr_addr(deep_wr_addr), .wr_data(deep_wr_data),
    .rd_en(deep_rd_en), .rd_addr(deep_rd_addr), .rd_data(deep_rd_data)
  );

  // Two clocks, inferred
  sdram_line_ram #(.ADDR_W(7), .DATA_W(36)) u_line (
    .wr_clk(clk_a), .wr_en(line_wr_en), .wr_addr(line_wr_addr), .wr_data(line_wr_data),
    .rd_clk(clk_b), .rd_en(line_rd_en), .rd_addr(line_rd_addr), .rd_data(line_rd_data)
  );

  // Two clocks, instantiated with the output register, both widths
  bram_2clk_outreg #(.WIDTH(36)) u_queue (
    .wr_clk(clk_a), .wr_en(queue_wr_en), .wr_addr(queue_wr_addr), .wr_data(queue_wr_data),
    .rd_clk(clk_b), .rd_en(queue_rd_en), .rd_addr(queue_rd_addr), .rd_data(queue_rd_data)
  );

  bram_2clk_outreg #(.WIDTH(18)) u_narrow (
    .wr_clk(clk_a), .wr_en(narrow_wr_en), .wr_addr(narrow_wr_addr), .wr_data(narrow_wr_data),
    .rd_clk(clk_b), .rd_en(narrow_rd_en), .rd_addr(narrow_rd_addr), .rd_data(narrow_rd_data)
  );

endmodule
