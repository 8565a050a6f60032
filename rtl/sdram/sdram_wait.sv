// SDRAM timing wait

// The zero flag is registered from the next count so that the scheduler
// reads a flop, not a compare.
module sdram_wait (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       load,
  input  logic [3:0] value,
  output logic       zero
);

  logic [3:0] count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      zero  <= 1'b1;
    end else if (load) begin
      count <= value;
      zero  <= value == 0;
    end else if (count != 0) begin
      count <= count - 1'b1;
      zero  <= count == 4'd1;
    end
  end

endmodule
