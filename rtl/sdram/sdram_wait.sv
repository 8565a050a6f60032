// SDRAM timing wait

// The flag is registered from the next count so that the scheduler reads a
// flop, not a compare. It means the wait is over in the next cycle unless
// the wait is loaded in this one.
module sdram_wait (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       load,
  input  logic [3:0] value,
  output logic       soon
);

  logic [3:0] count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      soon  <= 1'b1;
    end else if (load) begin
      count <= value;
      soon  <= value <= 4'd1;
    end else if (count != 0) begin
      count <= count - 1'b1;
      soon  <= count <= 4'd2;
    end
  end

endmodule
