// Capture clock delayed through fabric LUTs

module hold_skew (
  input  logic       clk,
  input  logic [3:0] din,
  output logic [3:0] dout
);

  // Delay the capture clock through six LUT buffers. The capture edge then
  // arrives well after the launch register has changed, which is the hold
  // hazard the check must find.
  logic [5:0] clk_late;
  LUT4 #(.INIT(16'hAAAA)) u_delay0 (.A(clk), .B(1'b0), .C(1'b0), .D(1'b0), .Z(clk_late[0]));
  for (genvar i = 1; i < 6; i++) begin : g_delay
    LUT4 #(.INIT(16'hAAAA)) u_delay (.A(clk_late[i-1]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(clk_late[i]));
  end

  logic [3:0] launch, capture;

  always_ff @(posedge clk) launch <= din;
  always_ff @(posedge clk_late[5]) capture <= launch;
  always_ff @(posedge clk) dout <= capture;

endmodule
