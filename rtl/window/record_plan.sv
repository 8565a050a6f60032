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

  function automatic row_t place64(input logic [63:0] bits, input logic [1:0] slot);
    return row_t'({192'b0, bits}) << (64 * slot);
  endfunction

  // Bit j set when any bit at j or above is set, so bit j reads "j <= top".
  // The prefix is built in three steps of four-input ORs, one LUT each, so
  // that it is not a chain of 64.
  function automatic logic [63:0] up_to_top(input logic [63:0] bits);
    logic [63:0] v;
    v = bits;
    for (int step = 1; step < 64; step *= 4)
      v = v | (v >> step) | (v >> (2 * step)) | (v >> (3 * step));
    return v;
  endfunction

  function automatic logic [63:0] top_onehot(input logic [63:0] bits);
    return bits & ~(up_to_top(bits) >> 1);
  endfunction

  function automatic logic [5:0] top_index(input logic [63:0] bits);
    logic [5:0]  index;
    logic [63:0] pick;
    pick = top_onehot(bits);
    for (int b = 0; b < 6; b++) begin
      index[b] = 1'b0;
      for (int j = 0; j < 64; j++)
        if (j[b]) index[b] = index[b] | pick[j];
    end
    return index;
  endfunction

  // One 64-position block of a circular range. The range starts in block
  // 0 (after rotation) at start_vec and ends in block span at end_vec; when
  // it starts and ends in one block and goes around, wrap is set.
  function automatic logic [63:0] block_mask(input logic [3:0] block, input logic [3:0] span,
                                             input logic wrap, input logic [63:0] start_vec,
                                             input logic [63:0] end_vec);
    if (span == '0) begin
      if (block == '0) return wrap ? (start_vec | end_vec) : (start_vec & end_vec);
      return wrap ? '1 : '0;
    end
    if (block == '0)  return start_vec;
    if (block < span) return '1;
    if (block == span) return end_vec;
    return '0;
  endfunction

  sn_t         ws, hs;
  logic [5:0]  base_block, ws_low, hs_low;
  logic [10:0] size;
  logic [4:0]  size_blocks;
  logic        is_recip, is_orig, is_ba;
  logic        closed, size_bad, key_bad;
  logic [1:0]  slot;

  assign ws          = header.win_start;
  assign hs          = header.high_sn;
  assign ws_low      = ws[5:0];
  assign hs_low      = hs[5:0];
  assign base_block  = req.base_sn[11:6];
  assign size        = win_size(header.size_code);
  assign size_blocks = 5'(size[10:6]);
  assign slot        = base_block[1:0];
  assign is_recip    = req.kind == OP_RECIPIENT;
  assign is_orig     = req.kind == OP_ORIGINATOR;
  assign is_ba       = req.kind == OP_BA_READ;

  // Check the window state and key
  assign closed   = !header.open || header.bad;
  assign size_bad = (header.role == ROLE_RECIPIENT) ? (header.size_code > 3'd4)
                                                    : (header.size_code > 3'd2);
  assign key_bad  = header.aid != req.aid || header.tid != req.tid ||
                    header.role != (is_orig ? ROLE_ORIGINATOR : ROLE_RECIPIENT);

  // Classify the record bits by offset from WinStart. The base SN is a
  // multiple of 64, so the offset of bit i has one of two upper parts,
  // chosen by whether i is at or above the low bits of WinStart.
  logic [5:0]  upper_ws, upper_ws_low, upper_hs, upper_hs_low, far_blocks;
  logic [63:0] cross_ws, cross_hs, last_low, in_window, stale_bit, far_bit, ahead_hs;

  assign upper_ws     = base_block - ws[11:6];
  assign upper_ws_low = upper_ws - 6'd1;
  assign upper_hs     = base_block - hs[11:6];
  assign upper_hs_low = upper_hs - 6'd1;
  assign far_blocks   = {size_blocks, 1'b0};
  assign cross_ws     = 64'hFFFF_FFFF_FFFF_FFFF << ws_low;
  assign cross_hs     = 64'hFFFF_FFFF_FFFF_FFFF << hs_low;
  assign last_low     = 64'h1 << (ws_low - 6'd1);

  function automatic logic [3:0] upper_flags(input logic [5:0] upper, input logic [4:0] blocks,
                                             input logic [5:0] far);
    // in window, stale, far, far when the low offset is 63
    return {upper < 6'(blocks), upper[5], upper >= far, upper == far - 6'd1};
  endfunction

  logic [3:0] flags_high, flags_low;
  logic       ahead_high, ahead_low, zero_high, zero_low;

  assign flags_high = upper_flags(upper_ws, size_blocks, far_blocks);
  assign flags_low  = upper_flags(upper_ws_low, size_blocks, far_blocks);
  assign ahead_high = !upper_hs[5];
  assign ahead_low  = !upper_hs_low[5];
  assign zero_high  = upper_hs == '0;
  assign zero_low   = upper_hs_low == '0;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      logic [3:0] f;
      f            = cross_ws[i] ? flags_high : flags_low;
      in_window[i] = f[3];
      stale_bit[i] = f[2];
      far_bit[i]   = f[1] || (f[0] && last_low[i]);
      ahead_hs[i]  = cross_hs[i] ? (ahead_high && !(zero_high && 6'(i) == hs_low))
                                 : (ahead_low && !(zero_low && 6'(i) == hs_low));
    end
  end

  // Recipient: bits to apply, window move and high-water SN. The high-water
  // SN of a window lies from WinStart - 1 to the window end, so the most
  // advanced bit is ahead of it exactly when any bit is.
  logic [63:0] recip_apply, recip_beyond, beyond_up;
  logic        recip_move, recip_far, recip_ahead;
  logic [5:0]  top_beyond, top_apply;
  sn_t         recip_end, recip_ws, recip_hs;

  assign recip_apply  = req.bitmap_a & ~stale_bit;
  assign recip_beyond = recip_apply & ~in_window;
  assign recip_move   = |recip_beyond;
  assign recip_far    = |(recip_beyond & far_bit);
  assign recip_ahead  = |(recip_apply & ahead_hs);
  assign beyond_up    = up_to_top(recip_beyond);
  assign top_beyond   = top_index(recip_beyond);
  assign top_apply    = top_index(recip_apply);

  assign recip_end = {base_block, top_beyond};
  assign recip_ws  = recip_end - sn_t'(size) + sn_t'(1);
  assign recip_hs  = recip_move ? recip_end : recip_ahead ? {base_block, top_apply} : hs;

  // Recipient clear range over positions mod 1024 in blocks of 64. A short
  // jump (near) clears from the old window end, a jump of the window size or
  // more (far) clears the whole new window, which starts on a block boundary
  // when the jump ends on one (far aligned). The first block and span of
  // each case depend on the header and the base SN only, so all three are
  // worked out in parallel and the record bits choose one at the end.
  // Operations go back from the record row, and a range that wraps into its
  // own row is one operation, so no row is written twice by one record.
  typedef struct packed {
    logic full;
    logic use_start;
    logic use_end;
    logic merge;      // start and end in one block: OR when wrapping, else AND
  } block_ctl_t;

  function automatic block_ctl_t block_control(input logic [3:0] block, input logic [3:0] first,
                                               input logic [3:0] span, input logic wrap);
    block_ctl_t c;
    logic [3:0] e;
    e = block - first;
    c = '0;
    if (span == '0) begin
      c.use_start = e == '0;
      c.use_end   = e == '0;
      c.merge     = wrap;
      c.full      = e != '0 && wrap;
    end else begin
      c.use_start = e == '0;
      c.use_end   = e == span;
      c.full      = e != '0 && e < span;
    end
    return c;
  endfunction

  function automatic logic [63:0] block_bits(input block_ctl_t c, input logic [63:0] start_vec,
                                             input logic [63:0] end_vec);
    if (c.full) return '1;
    if (c.use_start && c.use_end) return c.merge ? (start_vec | end_vec) : (start_vec & end_vec);
    return (c.use_start ? start_vec : '0) | (c.use_end ? end_vec : '0);
  endfunction

  function automatic logic [2:0] rows_spanned(input logic [1:0] first, input logic [3:0] span,
                                              input logic wrap);
    logic [4:0] last;
    last = {3'b0, first} + {1'b0, span};
    return (wrap || last >= 5'd12) ? 3'd4 : 3'(last >> 2) + 3'd1;
  endfunction

  logic [3:0]  near_first, near_span, far_first, aligned_first;
  logic        near_wrap, far_aligned;
  logic [2:0]  clear_rows;
  logic [63:0] clear_start_vec;

  assign near_first    = ws[9:6] + size_blocks[3:0];
  assign near_span     = base_block[3:0] - near_first;
  assign near_wrap     = near_span == '0 && !(|(recip_beyond & cross_ws));
  assign far_first     = base_block[3:0] - size_blocks[3:0];
  assign aligned_first = far_first + 4'd1;
  assign far_aligned   = recip_far && recip_beyond[63];

  always_comb begin
    if (far_aligned)    clear_rows = rows_spanned(aligned_first[1:0], size_blocks[3:0] - 4'd1, 1'b0);
    else if (recip_far) clear_rows = rows_spanned(far_first[1:0], size_blocks[3:0], size_blocks[4]);
    else                clear_rows = rows_spanned(near_first[1:0], near_span, near_wrap);
    clear_start_vec = far_aligned ? '1 : recip_far ? ~beyond_up : cross_ws;
  end

  // Clear masks of the four recipient operations, back from the record's row
  row_t clear_mask [4];

  always_comb begin
    for (int k = 0; k < 4; k++)
      for (int j = 0; j < 4; j++) begin
        logic [3:0] block;
        block_ctl_t c;
        block = {base_block[3:2] - 2'(k), 2'(j)};
        if (far_aligned)
          c = block_control(block, aligned_first, size_blocks[3:0] - 4'd1, 1'b0);
        else if (recip_far)
          c = block_control(block, far_first, size_blocks[3:0], size_blocks[4]);
        else
          c = block_control(block, near_first, near_span, near_wrap);
        clear_mask[k][64*j +: 64] = block_bits(c, clear_start_vec, beyond_up);
      end
  end

  // Originator: bits in the window, high-water SN
  logic [63:0] orig_tried, orig_acked, tried_up;
  logic        orig_stale, orig_any, orig_raise;
  logic [5:0]  top_tried;
  sn_t         orig_top, orig_hs, init_start, held_count;

  assign orig_tried = req.bitmap_b & in_window;
  assign orig_acked = req.bitmap_a & in_window;
  assign orig_stale = |((req.bitmap_a | req.bitmap_b) & ~in_window);
  assign orig_any   = |(orig_tried | orig_acked);
  assign tried_up   = up_to_top(orig_tried);
  assign top_tried  = top_index(orig_tried);
  assign orig_raise = |(orig_tried & ahead_hs);
  assign orig_top   = {base_block, top_tried};
  assign orig_hs    = orig_raise ? orig_top : hs;
  assign init_start = hs + sn_t'(1);
  assign held_count = sn_dist(init_start, ws);

  // Tell whether the initialize range goes around the whole 256 positions.
  // Comparisons with the top bit use a mask of the bits at or above a
  // position, because indexing the prefix OR with a variable is a deep mux.
  logic init_wraps;

  assign init_wraps = !(slot > init_start[7:6] ||
                        (slot == init_start[7:6] &&
                         |(orig_tried & (64'hFFFF_FFFF_FFFF_FFFF << init_start[5:0]))));

  // Originator ranges over positions mod 256: initialize from the old
  // high-water SN, hole candidates from WinStart, both up to the new one
  row_t init_pos, cand_pos, acked_pos, raised_pos, held_pos;

  always_comb begin
    logic [1:0] init_span, cand_span, held_span;
    logic       init_wrap, cand_wrap, held_wrap;
    logic [63:0] held_end;
    init_span = slot - init_start[7:6];
    init_wrap = init_span == '0 && init_wraps;
    cand_span = slot - ws[7:6];
    cand_wrap = cand_span == '0 && !(|(orig_tried & cross_ws));
    held_span = hs[7:6] - ws[7:6];
    held_wrap = held_span == '0 && ws_low > hs_low;
    held_end  = ~(64'hFFFF_FFFF_FFFF_FFFE << hs_low);
    for (int c = 0; c < 4; c++) begin
      logic [1:0] c_init, c_cand;
      c_init = 2'(c) - init_start[7:6];
      c_cand = 2'(c) - ws[7:6];
      init_pos[64*c +: 64]   = block_mask({2'b0, c_init}, {2'b0, init_span}, init_wrap,
                                          64'hFFFF_FFFF_FFFF_FFFF << init_start[5:0], tried_up);
      raised_pos[64*c +: 64] = block_mask({2'b0, c_cand}, {2'b0, cand_span}, cand_wrap,
                                          cross_ws, tried_up);
      held_pos[64*c +: 64]   = block_mask({2'b0, c_cand}, {2'b0, held_span}, held_wrap,
                                          cross_ws, held_end);
    end
    if (!orig_raise) init_pos = '0;
    if (held_count == '0 || held_count[SN_W-1]) held_pos = '0;
    else if (held_count > sn_t'(256))           held_pos = '1;
  end

  assign acked_pos = place64(orig_acked, slot);
  assign cand_pos  = ~acked_pos & (orig_raise ? raised_pos : held_pos);

  // Originator count rows, one per block of 64 positions, from the record's
  // own block back to the start of the initialize range, then row 1
  logic [2:0] count_ops;


  always_comb begin
    if (!orig_raise)
      count_ops = {2'b0, |orig_tried};
    else if (slot == init_start[7:6] && init_wraps)
      count_ops = 3'd4;
    else
      count_ops = 3'(2'(slot - init_start[7:6])) + 3'd1;
  end

  // BA read rows from WinStart, in circular order over rows 1 to 4
  logic [10:0] ba_length;
  logic [2:0]  ba_rows;
  logic [2:0]  ba_code;

  assign ba_code   = (req.len_code > 3'd4) ? 3'd4 : req.len_code;
  assign ba_length = (win_size(ba_code) < size) ? win_size(ba_code) : size;
  assign ba_rows   = 3'(({3'b0, ws[7:0]} + ba_length - 11'd1) >> 8) + 3'd1;

  // Status. RS_STALE means that nothing changed. An originator record with
  // bits both inside and outside the window is applied and reported done.
  logic recip_ok, orig_ok;

  assign recip_ok = is_recip && !closed && !size_bad && !key_bad && |recip_apply;
  assign orig_ok  = is_orig && !closed && !size_bad && !key_bad && orig_any;

  always_comb begin
    status = RS_DONE;
    if (is_recip || is_orig) begin
      if (closed || size_bad)            status = RS_CLOSED;
      else if (key_bad)                  status = RS_KEY;
      else if (is_recip && !recip_ok)    status = RS_STALE;
      else if (is_orig && !orig_ok && orig_stale) status = RS_STALE;
    end else if (is_ba) begin
      if (closed || size_bad)            status = RS_CLOSED;
      else if (header.role != ROLE_RECIPIENT) status = RS_KEY;
    end
  end

  // Operation list
  logic [1:0] clear_row, count_block;

  always_comb begin
    clear_row   = '0;
    count_block = '0;
    ops        = '0;
    op_count   = 3'd1;
    new_header = header;
    ops[0].kind = RK_READ;
    ops[0].row  = is_ba ? 3'd1 : req.row;

    if (recip_ok) begin
      new_header.win_start = recip_move ? recip_ws : ws;
      new_header.high_sn   = recip_hs;
      ops[0].kind = RK_RECIPIENT;
      ops[0].row  = 3'd1 + 3'(base_block[3:2]);
      ops[0].mark = place64(recip_apply, slot);
      if (recip_move) begin
        op_count = clear_rows;
        for (int k = 0; k < 4; k++) begin
          clear_row    = base_block[3:2] - 2'(k);
          ops[k].kind  = RK_RECIPIENT;
          ops[k].row   = 3'd1 + 3'(clear_row);
          ops[k].clear = clear_mask[k];
        end
      end
    end else if (orig_ok) begin
      new_header.high_sn = orig_hs;
      op_count = count_ops + 3'd1;
      for (int k = 0; k < 4; k++) begin
        count_block  = slot - 2'(k);
        ops[k].kind  = RK_COUNT;
        ops[k].row   = 3'(ORIG_COUNT_ROW0) + 3'(count_block);
        ops[k].clear = row_t'(init_pos[64*count_block +: 64]);
        ops[k].mark  = (k == 0) ? row_t'(orig_tried) : '0;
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

    // Mark the ends, entries from op_count up are left as they are
    for (int k = 0; k < MAX_ROW_OPS; k++) begin
      ops[k].first = k == 0;
      ops[k].last  = 3'(k) == op_count - 3'd1;
    end
  end

endmodule
