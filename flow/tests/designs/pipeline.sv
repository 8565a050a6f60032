// Accumulator pipeline

module pipeline (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] din,
  output logic [7:0] dout
);

  logic [7:0]  din_q;
  logic [23:0] acc;
  logic [7:0]  fold;

  always_ff @(posedge clk) begin
    din_q <= din;
    acc   <= rst_n ? acc + {16'd0, din_q} : '0;
    fold  <= acc[23:16] ^ acc[15:8] ^ acc[7:0];
    dout  <= fold;
  end

endmodule
