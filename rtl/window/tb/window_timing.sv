// Timing harnesses for the S2 and S5 logic

module plan_timing
  import lipper_pkg::*, window_pkg::*;
(
  input  logic         clk,
  input  cache_req_t   req_d,
  input  header_t      header_d,
  output resp_status_e status_q,
  output logic [2:0]   op_count_q,
  output row_ops_t     ops_q,
  output header_t      new_header_q
);

  cache_req_t   req;
  header_t      header;
  resp_status_e status;
  logic [2:0]   op_count;
  row_ops_t     ops;
  header_t      new_header;

  record_plan plan (.req, .header, .status, .op_count, .ops, .new_header);

  always_ff @(posedge clk) begin
    req          <= req_d;
    header       <= header_d;
    status_q     <= status;
    op_count_q   <= op_count;
    ops_q        <= ops;
    new_header_q <= new_header;
  end

endmodule

module modify_timing
  import lipper_pkg::*, window_pkg::*;
(
  input  logic        clk,
  input  row_op_t     op_d,
  input  row_t        row_d,
  input  header_t     header_d,
  output logic        write_q,
  output row_t        row_q,
  output header_t     header_q,
  output logic [63:0] retry_q,
  output logic [63:0] drop_q
);

  row_op_t     op;
  row_t        row_in, context_in, row_out, context_out;
  header_t     header, header_out;
  logic        write;
  logic [63:0] retry_mask, drop_mask;

  row_modify modify (
    .op, .row_in, .context_in, .header, .write, .row_out, .context_out,
    .header_out, .retry_mask, .drop_mask
  );

  always_ff @(posedge clk) begin
    op         <= op_d;
    row_in     <= row_d;
    header     <= header_d;
    context_in <= context_out;
    write_q    <= write;
    row_q      <= row_out;
    header_q   <= header_out;
    retry_q    <= retry_mask;
    drop_q     <= drop_mask;
  end

endmodule
