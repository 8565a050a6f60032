// Dual-clock FIFO with gray pointers

// Storage is a simple dual-port memory with a registered read, so it maps to
// block RAM for large depths. Both resets must be asserted together; each
// side refuses transfers while its own reset is asserted.
module async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH_LOG2 = 9
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  output logic [DEPTH_LOG2:0] wr_level,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  typedef logic [DEPTH_LOG2:0] ptr_t;

  function automatic ptr_t bin2gray(input ptr_t b);
    return b ^ (b >> 1);
  endfunction

  function automatic ptr_t gray2bin(input ptr_t g);
    ptr_t b;
    b[DEPTH_LOG2] = g[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  logic [WIDTH-1:0] mem [DEPTH];

  ptr_t wr_bin, wr_gray, rd_gray_sync;
  ptr_t rd_bin, rd_gray, wr_gray_sync;

  // Write side. Full is compared in gray code, which is the same flag as
  // the pointer difference without a carry chain on the ready path.
  localparam ptr_t FULL_FLIP = ptr_t'(3) << (DEPTH_LOG2 - 1);
  logic wr_fire;
  assign wr_ready = wr_rst_n && (wr_gray != (rd_gray_sync ^ FULL_FLIP));
  assign wr_fire  = wr_valid && wr_ready;
  assign wr_level = wr_bin - gray2bin(rd_gray_sync);

  always_ff @(posedge wr_clk) begin
    if (wr_fire) mem[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_fire) begin
      wr_bin  <= wr_bin + 1'b1;
      wr_gray <= bin2gray(wr_bin + 1'b1);
    end
  end

  sync_bits #(.WIDTH(DEPTH_LOG2+1)) u_rd2wr (.clk(wr_clk), .rst_n(wr_rst_n), .in(rd_gray), .out(rd_gray_sync));
  sync_bits #(.WIDTH(DEPTH_LOG2+1)) u_wr2rd (.clk(rd_clk), .rst_n(rd_rst_n), .in(wr_gray), .out(wr_gray_sync));

  // Read side, one-entry output register ahead of the memory read
  logic empty;
  logic fetch;
  assign empty = (rd_gray == wr_gray_sync);
  assign fetch = !empty && (!rd_valid || rd_ready);

  always_ff @(posedge rd_clk) begin
    if (fetch) rd_data <= mem[rd_bin[DEPTH_LOG2-1:0]];
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin   <= '0;
      rd_gray  <= '0;
      rd_valid <= 1'b0;
    end else begin
      if (fetch) begin
        rd_bin  <= rd_bin + 1'b1;
        rd_gray <= bin2gray(rd_bin + 1'b1);
      end
      if (fetch) rd_valid <= 1'b1;
      else if (rd_ready) rd_valid <= 1'b0;
    end
  end

endmodule
