// Record planning

module record_plan
  import lipper_pkg::*, window_pkg::*;
(
  // Tag, handle, exchange and open header are the cache's own fields
  /* verilator lint_off UNUSEDSIGNAL */
  input  cache_req_t   req,
  /* verilator lint_on UNUSEDSIGNAL */
  input  header_t      header,

  output resp_status_e status,
  output logic [2:0]   op_count,
  output row_ops_t     ops,
  output header_t      new_header
);

  // Position masks of 256 bits, one per row
  function automatic row_t ge_mask(input logic [7:0] v);
    row_t m;
    for (int p = 0; p < 256; p++) m[p] = 8'(p) >= v;
    return m;
  endfunction

  function automatic row_t le_mask(input logic [7:0] v);
    row_t m;
    for (int p = 0; p < 256; p++) m[p] = 8'(p) <= v;
    return m;
  endfunction

  function automatic row_t place64(input logic [63:0] bits, input logic [1:0] slot);
    return row_t'({192'b0, bits}) << (64 * slot);
  endfunction

  function automatic logic [84:0] count_slice(input row_t pos, input logic [2:0] row);
    case (row)
      3'd5:    return pos[84:0];
      3'd6:    return pos[169:85];
      3'd7:    return pos[254:170];
      default: return {84'b0, pos[255]};
    endcase
  endfunction

  sn_t         ws, hs, base;
  logic [10:0] size;
  logic        is_recip, is_orig, is_ba;
  logic        closed, size_bad, key_bad;
  logic [1:0]  slot;

  assign ws       = header.win_start;
  assign hs       = header.high_sn;
  assign base     = req.base_sn;
  assign size     = win_size(header.size_code);
  assign slot     = base[7:6];
  assign is_recip = req.kind == OP_RECIPIENT;
  assign is_orig  = req.kind == OP_ORIGINATOR;
  assign is_ba    = req.kind == OP_BA_READ;

  // Check the window state and key
  assign closed   = !header.open || header.bad;
  assign size_bad = (header.role == ROLE_RECIPIENT) ? (header.size_code > 3'd4)
                                                    : (header.size_code > 3'd2);
  assign key_bad  = header.aid != req.aid || header.tid != req.tid ||
                    header.role != (is_orig ? ROLE_ORIGINATOR : ROLE_RECIPIENT);

  // Classify the record bits by offset from WinStart
  sn_t         base_offset;
  logic [63:0] in_window, stale_bit;

  assign base_offset = sn_dist(base, ws);

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      sn_t offset;
      offset       = base_offset + sn_t'(i);
      in_window[i] = offset < {1'b0, size};
      stale_bit[i] = offset[SN_W-1];
    end
  end

  // Recipient: bits to apply, window move and high-water SN
  logic [63:0] recip_apply, recip_beyond;
  logic        recip_move;
  logic [5:0]  top_beyond, top_apply;
  sn_t         recip_end, recip_ws, recip_jump, recip_top, recip_hs;
  logic [10:0] clear_count;

  assign recip_apply  = req.bitmap_a & ~stale_bit;
  assign recip_beyond = req.bitmap_a & ~stale_bit & ~in_window;
  assign recip_move   = |recip_beyond;

  always_comb begin
    top_beyond = '0;
    top_apply  = '0;
    for (int i = 0; i < 64; i++) begin
      if (recip_beyond[i]) top_beyond = 6'(i);
      if (recip_apply[i])  top_apply  = 6'(i);
    end
  end

  assign recip_end   = base + sn_t'(top_beyond);
  assign recip_ws    = recip_end - sn_t'(size) + sn_t'(1);
  assign recip_jump  = sn_dist(recip_ws, ws);
  assign clear_count = (recip_jump >= sn_t'(size)) ? size : recip_jump[10:0];
  assign recip_top   = base + sn_t'(top_apply);
  assign recip_hs    = recip_move ? recip_end
                     : (|recip_apply && sn_ahead(recip_top, hs)) ? recip_top : hs;

  // Recipient clear range over positions mod 1024, at most four rows. A
  // range that wraps back into its first row is merged into one operation,
  // so no row is written twice by one record.
  logic [9:0]  clear_lo, clear_hi;
  logic [2:0]  clear_rows;

  assign clear_hi   = recip_end[9:0];
  assign clear_lo   = clear_hi - clear_count[9:0] + 10'd1;
  assign clear_rows = 3'(({3'b0, clear_lo[7:0]} + clear_count - 11'd1) >> 8) + 3'd1;

  // Originator: bits in the window, high-water SN, initialize range
  logic [63:0] orig_tried, orig_acked;
  logic        orig_stale, orig_any, orig_raise;
  logic [5:0]  top_tried;
  sn_t         orig_top, orig_hs, init_count, cand_count;

  assign orig_tried = req.bitmap_b & in_window;
  assign orig_acked = req.bitmap_a & in_window;
  assign orig_stale = |((req.bitmap_a | req.bitmap_b) & ~in_window);
  assign orig_any   = |(orig_tried | orig_acked);

  always_comb begin
    top_tried = '0;
    for (int i = 0; i < 64; i++)
      if (orig_tried[i]) top_tried = 6'(i);
  end

  assign orig_top   = base + sn_t'(top_tried);
  assign orig_raise = |orig_tried && sn_ahead(orig_top, hs);
  assign orig_hs    = orig_raise ? orig_top : hs;
  assign init_count = sn_dist(orig_hs, hs);
  assign cand_count = sn_dist(orig_hs + sn_t'(1), ws);

  // Shared thermometers, recipient clear range or originator ranges
  logic [7:0] range_lo, range_hi;
  row_t       ge_lo, le_hi, ge_ws;

  assign range_lo = is_recip ? clear_lo[7:0] : 8'(hs + sn_t'(1));
  assign range_hi = is_recip ? clear_hi[7:0] : orig_hs[7:0];
  assign ge_lo    = ge_mask(range_lo);
  assign le_hi    = le_mask(range_hi);
  assign ge_ws    = ge_mask(ws[7:0]);

  // Originator position masks
  row_t init_pos, cand_pos, tried_pos, acked_pos, range_pos, window_pos;

  assign range_pos  = (range_lo <= range_hi) ? (ge_lo & le_hi) : (ge_lo | le_hi);
  assign window_pos = (ws[7:0] <= range_hi) ? (ge_ws & le_hi) : (ge_ws | le_hi);
  assign init_pos   = !orig_raise ? '0 : (init_count > sn_t'(256)) ? '1 : range_pos;
  assign tried_pos  = place64(orig_tried, slot);
  assign acked_pos  = place64(orig_acked, slot);
  assign cand_pos   = ~acked_pos & ((cand_count == '0 || cand_count[SN_W-1]) ? '0 :
                                    (cand_count >= sn_t'(256)) ? '1 : window_pos);

  // Originator count rows in the order 4, 5, 6, 7, then row 1
  logic [3:0] count_touched;
  logic [2:0] count_ops;
  logic [2:0] count_row_of [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [2:0] r;
      r = 3'(COUNT_255_ROW + k);
      count_touched[k] = |count_slice(init_pos | tried_pos, r);
    end
    count_ops = '0;
    for (int k = 0; k < 4; k++) count_row_of[k] = 3'd0;
    for (int k = 0; k < 4; k++)
      if (count_touched[k]) begin
        count_row_of[count_ops[1:0]] = 3'(COUNT_255_ROW + k);
        count_ops = count_ops + 3'd1;
      end
  end

  // BA read rows from WinStart, in circular order over rows 1 to 4
  logic [10:0] ba_length;
  logic [2:0]  ba_rows;
  logic [2:0]  ba_code;

  assign ba_code   = (req.len_code > 3'd4) ? 3'd4 : req.len_code;
  assign ba_length = (win_size(ba_code) < size) ? win_size(ba_code) : size;
  assign ba_rows   = 3'(({3'b0, ws[7:0]} + ba_length - 11'd1) >> 8) + 3'd1;

  // Status
  logic recip_ok, orig_ok;

  assign recip_ok = is_recip && !closed && !size_bad && !key_bad && |recip_apply;
  assign orig_ok  = is_orig && !closed && !size_bad && !key_bad && orig_any;

  always_comb begin
    status = RS_DONE;
    if (is_recip || is_orig) begin
      if (closed || size_bad)            status = RS_CLOSED;
      else if (key_bad)                  status = RS_KEY;
      else if (is_recip && !recip_ok)    status = RS_STALE;
      else if (is_orig && orig_stale)    status = RS_STALE;
    end else if (is_ba) begin
      if (closed || size_bad)            status = RS_CLOSED;
      else if (header.role != ROLE_RECIPIENT) status = RS_KEY;
    end
  end

  // Operation list
  logic [1:0] clear_row;

  always_comb begin
    clear_row  = '0;
    ops        = '0;
    op_count   = 3'd1;
    new_header = header;
    ops[0].kind = RK_READ;
    ops[0].row  = is_ba ? 3'd1 : req.row;

    if (recip_ok) begin
      new_header.win_start = recip_move ? recip_ws : ws;
      new_header.high_sn   = recip_hs;
      if (!recip_move) begin
        ops[0].kind = RK_RECIPIENT;
        ops[0].row  = 3'd1 + 3'(base[9:8]);
        ops[0].mark = place64(recip_apply, slot);
      end else begin
        op_count = (clear_rows > 3'd4) ? 3'd4 : clear_rows;
        for (int k = 0; k < 4; k++) begin
          clear_row   = clear_lo[9:8] + 2'(k);
          ops[k].kind = RK_RECIPIENT;
          ops[k].row  = 3'd1 + 3'(clear_row);
          if (clear_rows == 3'd1)
            ops[k].clear = ge_lo & le_hi;
          else if (k == 0)
            ops[k].clear = (clear_rows == 3'd5) ? (ge_lo | le_hi) : ge_lo;
          else if (3'(k) == clear_rows - 3'd1)
            ops[k].clear = le_hi;
          else
            ops[k].clear = '1;
          if (clear_row == clear_hi[9:8])
            ops[k].mark = place64(recip_apply, slot);
        end
      end
    end else if (orig_ok) begin
      new_header.high_sn = orig_hs;
      op_count = count_ops + 3'd1;
      for (int k = 0; k < 4; k++) begin
        ops[k].kind  = RK_COUNT;
        ops[k].row   = count_row_of[k];
        ops[k].clear = row_t'(count_slice(init_pos, count_row_of[k]));
        ops[k].mark  = row_t'(count_slice(tried_pos, count_row_of[k]));
      end
      for (int k = 0; k < MAX_ROW_OPS; k++)
        if (3'(k) == count_ops) begin
          ops[k].kind   = RK_ACK;
          ops[k].row    = 3'(ORIG_ACK_ROW);
          ops[k].slot   = slot;
          ops[k].bits_a = orig_acked;
          ops[k].bits_b = orig_tried & ~orig_acked;
          ops[k].clear  = init_pos;
          ops[k].mark   = cand_pos;
        end
    end else if (is_ba && status == RS_DONE) begin
      op_count = ba_rows;
      for (int k = 0; k < MAX_ROW_OPS; k++) begin
        ops[k].kind = RK_READ;
        ops[k].row  = 3'd1 + 3'(2'(ws[9:8] + 2'(k)));
      end
    end

    // Clear the unused entries and mark the ends
    for (int k = 0; k < MAX_ROW_OPS; k++) begin
      if (3'(k) >= op_count) ops[k] = '0;
      ops[k].first = k == 0;
      ops[k].last  = 3'(k) == op_count - 3'd1;
    end
  end

endmodule
