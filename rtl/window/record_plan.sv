// Record planning

module record_plan
  import lipper_pkg::*, window_pkg::*;
(
  input  cache_req_t   req,
  input  header_t      header,

  output resp_status_e status,
  output logic [2:0]   op_count,
  output row_ops_t     ops,
  output header_t      new_header
);

  assign status     = RS_DONE;
  assign op_count   = 3'd1;
  assign ops        = '0;
  assign new_header = header;

  logic unused;
  assign unused = ^req;

endmodule
