// Replicated datapath for run-time checks of the sign-off scripts

module scale_block (
  input  logic       clk,
  input  logic [7:0] din,
  output logic [7:0] dout
);

  logic [31:0] lfsr;
  logic [31:0] acc;
  logic [31:0] mix;

  always_ff @(posedge clk) begin
    lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]} ^ {24'd0, din};
    acc  <= acc + lfsr;
    mix  <= (acc ^ {acc[15:0], acc[31:16]}) + (lfsr & acc);
    dout <= mix[7:0] ^ mix[15:8] ^ mix[23:16] ^ mix[31:24];
  end

endmodule

module scale #(
  parameter int BLOCKS = 390
) (
  input  logic       clk,
  input  logic [7:0] din,
  output logic [7:0] dout
);

  logic [7:0] link [BLOCKS + 1];
  assign link[0] = din;

  for (genvar i = 0; i < BLOCKS; i++) begin : g_block
    scale_block u_block (.clk(clk), .din(link[i]), .dout(link[i + 1]));
  end

  assign dout = link[BLOCKS];

endmodule
