// Cache testbench row semantics

// The unit testbench replaces record_plan, row_prepare and row_modify by the
// functions below. They keep the committed ports, touch several rows per
// record and make every row update depend on the previous value, so that a
// lost, repeated or reordered operation changes the result. The last
// operation of an originator record is an acknowledged-bit operation whose
// hole search result moves WinStart through hole_pick, as in the design.
package tb_cache_pkg;
  import lipper_pkg::*;
  import window_pkg::*;

  typedef struct packed {
    resp_status_e status;
    logic [2:0]   op_count;
    row_ops_t     ops;
    record_bits_t bits;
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
      end
    end else begin
      // An originator record takes at most two row operations, a recipient
      // record at most four
      n = (req.kind == OP_ORIGINATOR) ? 1 + int'(req.bitmap_a[0]) : 1 + int'(req.bitmap_a[1:0]);
      for (int k = 0; k < MAX_ROW_OPS; k++) if (k < n) begin
        p.ops[k].kind        = (req.kind == OP_ORIGINATOR) ? ((k == n - 1) ? RK_ACK : RK_COUNT) : RK_RECIPIENT;
        p.ops[k].row         = 3'(1 + (int'(req.bitmap_a[4:2]) + k) % 7);
        p.ops[k].first       = (k == 0);
        p.ops[k].slot        = req.bitmap_b[1:0];
        p.ops[k].clear.first = 8'(k);
        p.ops[k].clear.last  = req.bitmap_a[15:8];
      end
      p.bits.a = req.bitmap_a;
      p.bits.b = req.bitmap_b;
      p.new_header.win_start = h.win_start + 1'b1;
      p.new_header.high_sn   = req.base_sn;
    end
    p.op_count = 3'(n);
    return p;
  endfunction

  function automatic prepared_op_t tb_prepare(input row_op_t op, input header_t h, input record_bits_t bits);
    prepared_op_t q;
    q       = '0;
    q.kind  = op.kind;
    q.first = op.first;
    q.slot  = op.slot;
    q.set   = {bits.b, bits.a, 44'(op.clear.first), op.clear.last, h.high_sn, op.row, bits.a ^ bits.b};
    q.tried = bits.b;
    return q;
  endfunction

  typedef struct packed {
    logic         write;
    row_t         row_out;
    row_t         context_out;
    hole_search_t search;
    logic [63:0]  retry_mask;
    logic [63:0]  drop_mask;
  } modify_t;

  function automatic modify_t tb_modify(input prepared_op_t q, input row_t row_in, input row_t context_in);
    modify_t m;
    m.write       = q.kind != RK_READ;
    m.context_out = context_in;
    m.row_out     = row_in;
    m.search      = '0;
    m.retry_mask  = '0;
    m.drop_mask   = '0;
    if (m.write) begin
      m.row_out     = {row_in[ROW_DATA_W-2:0], row_in[ROW_DATA_W-1]} ^ q.set ^ context_in;
      m.context_out = m.row_out;
      m.retry_mask  = m.row_out[63:0] & q.tried;
      m.drop_mask   = m.row_out[127:64];
      if (q.kind == RK_ACK) begin
        m.search.valid      = 1'b1;
        m.search.found_high = m.row_out[3:0];
        m.search.found_low  = m.row_out[7:4];
        for (int w = 0; w < 4; w++) begin
          m.search.index_high[w] = m.row_out[8 + 6*w +: 6];
          m.search.index_low[w]  = m.row_out[32 + 6*w +: 6];
        end
        m.search.wrap_page = m.row_out[59:56];
        m.search.all_done  = m.row_out[75:64];
      end
    end
    return m;
  endfunction

endpackage
