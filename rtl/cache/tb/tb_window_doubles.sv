// Record plan, row prepare and row modify doubles

module record_plan
  import lipper_pkg::*, window_pkg::*, tb_cache_pkg::*;
(
  input  logic         clk,
  input  logic         enable,
  input  cache_req_t   req,
  input  header_t      header,

  output resp_status_e status,
  output logic [2:0]   op_count,
  output row_ops_t     ops,
  output record_bits_t bits,
  output header_t      new_header
);

  // Two register stages, loaded only while enable is 1
  plan_t p, p1;
  always_ff @(posedge clk) begin
    if (enable) begin
      p1 <= tb_plan(req, header);
      p  <= p1;
    end
  end

  assign status     = p.status;
  assign op_count   = p.op_count;
  assign ops        = p.ops;
  assign bits       = p.bits;
  assign new_header = p.new_header;

endmodule

module row_prepare
  import lipper_pkg::*, window_pkg::*, tb_cache_pkg::*;
(
  input  row_op_t      op,
  input  header_t      header,
  input  record_bits_t bits,
  output prepared_op_t prepared
);

  assign prepared = tb_prepare(op, header, bits);

endmodule

module row_modify
  import lipper_pkg::*, window_pkg::*, tb_cache_pkg::*;
(
  input  prepared_op_t prepared,
  input  row_t         row_in,
  input  row_t         context_in,
  input  logic [2:0]   retry_limit,

  output logic         write,
  output row_t         row_out,
  output row_t         context_out,
  output hole_search_t search,
  output logic [63:0]  retry_mask,
  output logic [63:0]  drop_mask
);

  modify_t m;
  assign m           = tb_modify(prepared, row_in, context_in);
  assign write       = m.write;
  assign row_out     = m.row_out;
  assign context_out = m.context_out;
  assign search      = m.search;
  assign retry_mask  = m.retry_mask;
  assign drop_mask   = m.drop_mask;

  logic unused;
  assign unused = ^retry_limit;

endmodule
