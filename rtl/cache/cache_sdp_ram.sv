// Simple dual-port block RAM

// One write port and one registered read port on one clock. A read and a
// write of the same address in the same cycle return undefined data, so the
// memory carries no_rw_check and synthesis adds no bypass. The pipeline
// never does that, which the unit testbench asserts.
module cache_sdp_ram #(
  parameter int WIDTH = 256,
  parameter int DEPTH = 1024
) (
  input  logic                     clk,

  input  logic                     wr_en,
  input  logic [$clog2(DEPTH)-1:0] wr_addr,
  input  logic [WIDTH-1:0]         wr_data,

  input  logic                     rd_en,
  input  logic [$clog2(DEPTH)-1:0] rd_addr,
  output logic [WIDTH-1:0]         rd_data
);

  (* no_rw_check *) logic [WIDTH-1:0] mem [DEPTH];

  always_ff @(posedge clk) begin
    if (wr_en) mem[wr_addr] <= wr_data;
  end

  always_ff @(posedge clk) begin
    if (rd_en) rd_data <= mem[rd_addr];
  end

endmodule
