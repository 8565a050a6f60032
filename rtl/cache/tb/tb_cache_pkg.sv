// Cache testbench row semantics

// The unit testbench replaces record_plan and row_modify by the functions
// below. They keep the committed ports, touch several rows per record and
// make every row update depend on the previous value, so that a lost,
// repeated or reordered operation changes the result.
package tb_cache_pkg;
  import lipper_pkg::*;
  import window_pkg::*;

  typedef struct packed {
    resp_status_e status;
    logic [2:0]   op_count;
    row_ops_t     ops;
    header_t      new_header;
  } plan_t;

  function automatic plan_t tb_plan(input cache_req_t req, input header_t h);
    plan_t p;
    int n;
    p = '0;
    p.new_header = h;
    if (!h.open || h.bad) begin
      p.status = RS_CLOSED;
      return p;
    end
    if (req.aid != h.aid || req.tid != h.tid) begin
      p.status = RS_KEY;
      return p;
    end
    p.status = RS_DONE;
    if (req.kind == OP_BA_READ) begin
      n = 1 + int'(req.len_code) % 5;
      for (int k = 0; k < MAX_ROW_OPS; k++) if (k < n) begin
        p.ops[k].kind  = RK_READ;
        p.ops[k].row   = 3'(1 + (int'(h.win_start[2:0]) + k) % 7);
        p.ops[k].first = (k == 0);
        p.ops[k].last  = (k == n - 1);
      end
    end else begin
      n = 1 + int'(req.bitmap_a[1:0]);
      for (int k = 0; k < MAX_ROW_OPS; k++) if (k < n) begin
        p.ops[k].kind   = (req.kind == OP_ORIGINATOR) ? RK_COUNT : RK_RECIPIENT;
        p.ops[k].row    = 3'(1 + (int'(req.bitmap_a[4:2]) + k) % 7);
        p.ops[k].first  = (k == 0);
        p.ops[k].last   = (k == n - 1);
        p.ops[k].bits_a = req.bitmap_a;
        p.ops[k].bits_b = req.bitmap_b;
        p.ops[k].mark   = {req.bitmap_b, req.bitmap_a, 52'(k), req.base_sn, req.bitmap_b ^ req.bitmap_a};
      end
      p.new_header.win_start = h.win_start + 1'b1;
      p.new_header.high_sn   = req.base_sn;
    end
    p.op_count = 3'(n);
    return p;
  endfunction

  typedef struct packed {
    logic        write;
    row_t        row_out;
    row_t        context_out;
    header_t     header_out;
    logic [63:0] retry_mask;
    logic [63:0] drop_mask;
  } modify_t;

  function automatic modify_t tb_modify(input row_op_t op, input row_t row_in, input row_t context_in,
                                        input header_t h);
    modify_t m;
    m.write       = op.kind != RK_READ;
    m.header_out  = h;
    m.context_out = context_in;
    m.row_out     = row_in;
    m.retry_mask  = '0;
    m.drop_mask   = '0;
    if (m.write) begin
      m.row_out     = {row_in[ROW_DATA_W-2:0], row_in[ROW_DATA_W-1]} ^ op.mark ^ context_in;
      m.context_out = m.row_out;
      m.header_out.high_sn = h.high_sn ^ m.row_out[SN_W-1:0];
      if (op.last) begin
        m.retry_mask = m.row_out[63:0];
        m.drop_mask  = m.row_out[127:64];
      end
    end
    return m;
  endfunction

endpackage
