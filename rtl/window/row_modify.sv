// Row modify

module row_modify
  import lipper_pkg::*, window_pkg::*;
(
  input  row_op_t     op,
  input  row_t        row_in,
  input  row_t        context_in,
  input  header_t     header,

  output logic        write,
  output row_t        row_out,
  output row_t        context_out,
  output header_t     header_out,
  output logic [63:0] retry_mask,
  output logic [63:0] drop_mask
);

  assign write       = op.kind != RK_READ;
  assign row_out     = row_in;
  assign context_out = context_in;
  assign header_out  = header;
  assign retry_mask  = '0;
  assign drop_mask   = '0;

endmodule
