// Two clock domains with unsynchronized paths

module cdc_unsync (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic [7:0] din,
  output logic [7:0] dout,
  output logic       flag,
  output logic [7:0] snapshot
);

  logic [7:0] din_q;
  logic [7:0] count_a;
  logic       flag_a;

  always_ff @(posedge clk_a) begin
    din_q   <= din;
    count_a <= count_a + 1'b1;
    flag_a  <= din_q[0] ^ count_a[7];
  end

  // Bus through logic into clk_b, no synchronizer
  logic [7:0] bus_b;
  always_ff @(posedge clk_b) begin
    bus_b <= din_q ^ count_a;
    dout  <= bus_b + 1'b1;
  end

  // Snapshot on a local strobe, not on a synchronized request
  logic [3:0] count_b;
  always_ff @(posedge clk_b) begin
    count_b <= count_b + 1'b1;
    if (count_b == 4'd0) snapshot <= din_q;
  end

  // Level through a proper synchronizer
  sync_bits u_flag (.clk(clk_b), .rst_n(1'b1), .in(flag_a), .out(flag));

endmodule
