// Two-source event merge

// Counts one pulse per cycle on out. A pulse that coincides with another is
// kept in a count and sent in a later cycle with no new pulse, so no event
// is lost while the count does not wrap.
module event_merge #(
  parameter int COUNT_W = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic a,
  input  logic b,
  output logic out
);

  logic [COUNT_W-1:0] extra;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) extra <= '0;
    else extra <= extra + COUNT_W'(a && b) - COUNT_W'(extra != '0 && !a && !b);
  end

  assign out = a || b || extra != '0;

endmodule
