// Record planning

module record_plan
  import lipper_pkg::*, window_pkg::*;
(
  input  logic         clk,
  input  logic         enable,

  // Tag, handle, exchange and open header are the cache's own fields
  /* verilator lint_off UNUSEDSIGNAL */
  input  cache_req_t   req,
  /* verilator lint_on UNUSEDSIGNAL */
  input  header_t      header,

  output resp_status_e status,
  output logic [2:0]   op_count,
  output row_ops_t     ops,
  output record_bits_t bits,
  output header_t      new_header
);

  // Highest set bit of 64 in three priority picks: within groups of four,
  // of four groups, and of the four groups of 16. The search of the low
  // part depends on the header, so it registers its groups of 16 and makes
  // the last pick in stage 2 (top_sixteens, top_last).
  typedef struct packed {
    logic [15:0]      any;
    logic [15:0][1:0] index;
  } top_part_t;

  function automatic top_part_t top_fours(input logic [63:0] v);
    top_part_t part;
    for (int q = 0; q < 16; q++) begin
      part.any[q]   = |v[4*q +: 4];
      part.index[q] = v[4*q+3] ? 2'd3 : v[4*q+2] ? 2'd2 : v[4*q+1] ? 2'd1 : 2'd0;
    end
    return part;
  endfunction

  // The lowest group is chosen when no other has a bit, so its own flag is
  // not needed
  function automatic logic [5:0] top_finish(input top_part_t part);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0]      any16;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [3:0][3:0] index16;
    logic [1:0]      pick;
    for (int g = 0; g < 4; g++) begin
      any16[g]   = |part.any[4*g +: 4];
      pick       = part.any[4*g+3] ? 2'd3 : part.any[4*g+2] ? 2'd2 : part.any[4*g+1] ? 2'd1 : 2'd0;
      index16[g] = {pick, part.index[4*g + int'(pick)]};
    end
    pick = any16[3] ? 2'd3 : any16[2] ? 2'd2 : any16[1] ? 2'd1 : 2'd0;
    return {pick, index16[pick]};
  endfunction

  // Groups of 16 of a search, for the search that makes only its last pick
  // in stage 2
  typedef struct packed {
    logic [3:0]      any;
    logic [3:0][3:0] index;
  } top_half_t;

  function automatic top_half_t top_sixteens(input top_part_t part);
    logic [1:0] pick;
    top_half_t  half;
    for (int g = 0; g < 4; g++) begin
      half.any[g]   = |part.any[4*g +: 4];
      pick          = part.any[4*g+3] ? 2'd3 : part.any[4*g+2] ? 2'd2 : part.any[4*g+1] ? 2'd1 : 2'd0;
      half.index[g] = {pick, part.index[4*g + int'(pick)]};
    end
    return half;
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [5:0] top_last(input top_half_t half);
  /* verilator lint_on UNUSEDSIGNAL */
    logic [1:0] pick;
    pick = half.any[3] ? 2'd3 : half.any[2] ? 2'd2 : half.any[1] ? 2'd1 : 2'd0;
    return {pick, half.index[pick]};
  endfunction

  function automatic logic [15:0] fours(input logic [63:0] v);
    for (int q = 0; q < 16; q++) fours[q] = |v[4*q +: 4];
  endfunction

  // Offset block u (offset / 64) inside the window of size code c, and
  // at least twice the window size ahead. Codes above 4 are refused by the
  // status, so they may give anything here.
  function automatic logic within_size(input logic [5:0] u, input logic [2:0] code);
    case (code)
      3'd0:    return u == '0;
      3'd1:    return u[5:1] == '0;
      3'd2:    return u[5:2] == '0;
      3'd3:    return u[5:3] == '0;
      default: return u[5:4] == '0;
    endcase
  endfunction

  function automatic logic twice_ahead(input logic [5:1] u, input logic [2:0] code);
    case (code)
      3'd0:    return u[5:1] != '0;
      3'd1:    return u[5:2] != '0;
      3'd2:    return u[5:3] != '0;
      3'd3:    return u[5:4] != '0;
      default: return u[5];
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Stage 1: classify the record bits
  // ---------------------------------------------------------------------------
  // The base SN is a multiple of 64, so bits at and above the low six bits
  // of WinStart (the high part) share one offset block and the bits below
  // it (the low part) the block before. Every bit of a part is classified
  // alike, so the plan works on a few flags per part and on the two top
  // indices of the part bits, which need no header but the WinStart low
  // bits. Everything that needs all 64 bits is done here.
  typedef struct packed {
    logic        is_recip, is_orig, is_ba;
    logic [2:0]  row, len_code;
    logic [5:0]  base_block;
    logic [63:0] bitmap_a, bitmap_b;
    header_t     header;
    logic        closed, size_bad, key_bad;
    logic        apply_high, apply_low, in_high, in_low;
    logic        beyond_high, beyond_low, far_high, far_low;
    logic [15:0] a_high, a_low, b_high, b_low;
    logic [5:0]  top_all;
    top_half_t   top_below;
    logic        ahead_above, ahead_at, ahead_below;
    logic [15:0] high_above, low_above, high_below, low_below, at_bit;
    logic        at_high;
    logic        beyond_top_bit;
    logic [5:0]  ws_block, ws_block_next;
    logic [3:0]  near_block;
    logic [7:0]  init_start;
    hole_range_t held_hole;
  } classify_t;

  classify_t c_d, c;

  always_comb begin
    logic [5:0]  start_block, high_block, ws_low, hs_low, upper_high, upper_low, upper_hs;
    logic [2:0]  code;
    logic [63:0] high_part, above_hs, below_hs;
    logic [63:0] chosen;
    logic [4:0]  size_blocks;
    sn_t         held;

    start_block = header.win_start[11:6];
    ws_low      = header.win_start[5:0];
    high_block  = header.high_sn[11:6];
    hs_low      = header.high_sn[5:0];
    code        = header.size_code;

    c_d.is_recip   = req.kind == OP_RECIPIENT;
    c_d.is_orig    = req.kind == OP_ORIGINATOR;
    c_d.is_ba      = req.kind == OP_BA_READ;
    c_d.row        = req.row;
    c_d.len_code   = req.len_code;
    c_d.base_block = req.base_sn[11:6];
    c_d.bitmap_a   = req.bitmap_a;
    c_d.bitmap_b   = req.bitmap_b;
    c_d.header     = header;

    // Check the window state and key
    c_d.closed   = !header.open || header.bad;
    c_d.size_bad = (header.role == ROLE_RECIPIENT) ? (code > 3'd4) : (code > 3'd2);
    c_d.key_bad  = header.aid != req.aid || header.tid != req.tid ||
                   header.role != (c_d.is_orig ? ROLE_ORIGINATOR : ROLE_RECIPIENT);

    // Classify the two parts by offset block
    upper_high      = c_d.base_block - start_block;
    upper_low       = c_d.base_block + ~start_block;
    high_part       = 64'hFFFF_FFFF_FFFF_FFFF << ws_low;
    c_d.apply_high  = !upper_high[5];
    c_d.apply_low   = !upper_low[5];
    c_d.in_high     = within_size(upper_high, code);
    c_d.in_low      = within_size(upper_low, code);
    c_d.beyond_high = c_d.apply_high && !c_d.in_high;
    c_d.beyond_low  = c_d.apply_low && !c_d.in_low;
    c_d.far_high    = c_d.apply_high && twice_ahead(upper_high[5:1], code);
    c_d.far_low     = c_d.apply_low && twice_ahead(upper_low[5:1], code);

    // Reduce the masked bitmaps to groups of four here and finish the ORs
    // in stage 2, because the cache selects the header late in this cycle
    c_d.a_high = fours(req.bitmap_a & high_part);
    c_d.a_low  = fours(req.bitmap_a & ~high_part);
    c_d.b_high = fours(req.bitmap_b & high_part);
    c_d.b_low  = fours(req.bitmap_b & ~high_part);

    // Bits ahead of the high-water SN are split around its low bits into
    // the bits above, at and below it
    upper_hs        = c_d.base_block - high_block;
    above_hs        = 64'hFFFF_FFFF_FFFF_FFFE << hs_low;
    below_hs        = ~(64'hFFFF_FFFF_FFFF_FFFF << hs_low);
    c_d.ahead_above = !upper_hs[5];
    c_d.ahead_at    = !upper_hs[5] && upper_hs != '0;
    c_d.ahead_below = upper_hs != '0 && (!upper_hs[5] || upper_hs[4:0] == '0);
    c_d.at_high     = hs_low >= ws_low;

    // Search the chosen bitmap (originator: attempted, recipient:
    // received). The request kind that chooses it arrives with the request,
    // ahead of the header. The tops are those of all bits, which is the top
    // of the high part when it has one, and of the low part.
    chosen         = c_d.is_orig ? req.bitmap_b : req.bitmap_a;
    c_d.top_all    = top_finish(top_fours(chosen));
    c_d.top_below  = top_sixteens(top_fours(chosen & ~high_part));
    c_d.high_above = fours(chosen & high_part & above_hs);
    c_d.low_above  = fours(chosen & ~high_part & above_hs);
    c_d.high_below = fours(chosen & high_part & below_hs);
    c_d.low_below  = fours(chosen & ~high_part & below_hs);
    c_d.at_bit     = fours(chosen & (64'h1 << hs_low));

    // Work out the header arithmetic of stage 2 here, beside the searches.
    // The new WinStart of a recipient move is the window end - W + 1. Its
    // block is the base block less the size, plus one when the end is bit
    // 63, so the top index only feeds the low six bits.
    size_blocks        = 5'(win_size(code) >> 6);
    c_d.ws_block       = c_d.base_block - 6'(size_blocks);
    c_d.ws_block_next  = c_d.base_block - 6'(size_blocks) + 6'd1;
    c_d.beyond_top_bit = req.bitmap_a[63] && c_d.beyond_high;
    c_d.near_block = header.win_start[9:6] + size_blocks[3:0];
    c_d.init_start = header.high_sn[7:0] + 8'd1;

    // Without a raise the hole candidates are the held range from WinStart
    // to the high-water SN, empty when that is WinStart - 1
    held = header.high_sn - header.win_start;
    c_d.held_hole.last = header.high_sn[7:0];
    c_d.held_hole.any  = !held[SN_W-1] && held[10:0] != 11'h7FF;
    if (c_d.held_hole.any && held[10:8] != '0) c_d.held_hole.last = header.win_start[7:0] - 8'd1;
  end

  always_ff @(posedge clk)
    if (enable) c <= c_d;

  // ---------------------------------------------------------------------------
  // Stage 2: plan the rows and the header
  // ---------------------------------------------------------------------------
  logic [5:0] ws_low, hs_low;
  logic [1:0] slot;
  logic       full_size;

  assign ws_low    = c.header.win_start[5:0];
  assign hs_low    = c.header.high_sn[5:0];
  assign slot      = c.base_block[1:0];
  assign full_size = c.header.size_code == 3'd4;

  // Results of the chosen bitmap
  logic [5:0] top_all, top_below, next_all, next_below;
  logic       high_above, low_above, high_below, low_below, at_bit;

  assign top_all    = c.top_all;
  assign top_below  = top_last(c.top_below);
  assign high_above = |c.high_above;
  assign low_above  = |c.low_above;
  assign high_below = |c.high_below;
  assign low_below  = |c.low_below;
  assign at_bit     = |c.at_bit;

  // Part flags of both bitmaps
  logic a_high, a_low, b_high, b_low;

  assign a_high = |c.a_high;
  assign a_low  = |c.a_low;
  assign b_high = |c.b_high;
  assign b_low  = |c.b_low;

  // New WinStart block of a recipient move
  logic [5:0] ws_block;

  assign ws_block = c.beyond_top_bit ? c.ws_block_next : c.ws_block;

  // The new WinStart of a recipient move is one above a top, which is used
  // only when its part has a bit, so top 63 wraps to 0 as it must
  assign next_all   = top_all + 6'd1;
  assign next_below = top_below + 6'd1;

  // Record bits in the window (originator) or not stale (recipient)
  logic [63:0] high_part, keep_mask;
  logic        keep_high, keep_low;

  assign high_part = 64'hFFFF_FFFF_FFFF_FFFF << ws_low;
  assign keep_high = c.is_orig ? c.in_high : c.apply_high;
  assign keep_low  = c.is_orig ? c.in_low : c.apply_low;

  always_comb
    for (int i = 0; i < 64; i++)
      keep_mask[i] = high_part[i] ? keep_high : keep_low;

  // Whether a kept chosen bit is ahead of the high-water SN
  logic ahead_any;

  assign ahead_any = (keep_high && ((high_above && c.ahead_above) || (high_below && c.ahead_below))) ||
                     (keep_low && ((low_above && c.ahead_above) || (low_below && c.ahead_below))) ||
                     (at_bit && c.ahead_at && (c.at_high ? keep_high : keep_low));

  // Recipient: window move and high-water SN. The high-water SN of a window
  // lies from WinStart - 1 to the window end, so the most advanced applied
  // bit is ahead of it exactly when any is. A move is far when the window
  // end moves by twice the window size or more. A move of exactly the window
  // size clears the same positions near or far.
  logic       recip_any, recip_move, move_high, recip_far, recip_ahead;
  logic       apply_top_high;
  logic [5:0] top_beyond;

  assign recip_any      = (a_high && c.apply_high) || (a_low && c.apply_low);
  assign move_high      = a_high && c.beyond_high;
  assign recip_move     = move_high || (a_low && c.beyond_low);
  assign recip_far      = move_high ? c.far_high : c.far_low;
  assign top_beyond     = move_high ? top_all : top_below;
  assign apply_top_high = a_high && c.apply_high;
  assign recip_ahead    = ahead_any;

  // Recipient clear range over positions mod 1024, from its start to the
  // window end. A near move clears from the old window end, a far one the
  // whole new window. Operation k clears in row end_row - k, back from the
  // record's own row, and a range that goes around into its own row is one
  // operation, so no row is written twice.
  logic [1:0] end_row, near_row, far_row;
  logic [7:0] near_pos;
  logic [3:0] near_block;
  logic       near_around;
  logic [2:0] clear_ops;

  assign end_row     = c.base_block[3:2];
  assign near_block  = c.near_block;
  assign near_row    = near_block[3:2];
  assign near_pos    = {near_block[1:0], ws_low};
  assign far_row     = ws_block[3:2];
  assign near_around = near_row == end_row &&
                       (near_block[1:0] > slot || (near_block[1:0] == slot && !move_high));

  always_comb begin
    if (!recip_move)
      clear_ops = 3'd1;
    else if (recip_far)
      clear_ops = full_size ? 3'd4 : 3'(2'(end_row - far_row)) + 3'd1;
    else
      clear_ops = near_around ? 3'd4 : 3'(2'(end_row - near_row)) + 3'd1;
  end

  row_op_t [3:0] recip_ops;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [1:0] row;
      row = end_row - 2'(k);
      recip_ops[k]             = '0;
      recip_ops[k].kind        = RK_RECIPIENT;
      recip_ops[k].row         = 3'd1 + 3'(row);
      recip_ops[k].slot        = slot;
      recip_ops[k].clear.any   = recip_move;
      recip_ops[k].clear.at_ws = recip_far && row == far_row;
      recip_ops[k].clear.first = (!recip_far && row == near_row) ? near_pos : 8'd0;
      recip_ops[k].clear.last  = (k == 0) ? {slot, top_beyond} : 8'd255;
    end
  end

  // Originator: bits in the window, high-water SN
  logic       tried_high, orig_tried, orig_any, orig_stale, orig_raise;
  logic [5:0] top_tried;
  logic [7:0] init_start;

  assign tried_high = b_high && c.in_high;
  assign orig_tried = tried_high || (b_low && c.in_low);
  assign orig_any   = orig_tried || (a_high && c.in_high) || (a_low && c.in_low);
  assign orig_stale = ((a_high || b_high) && !c.in_high) || ((a_low || b_low) && !c.in_low);
  assign top_tried  = tried_high ? top_all : top_below;
  assign orig_raise = ahead_any;
  assign init_start = c.init_start;

  // Records that are applied
  logic reject, recip_ok, orig_ok;

  assign reject   = c.closed || c.size_bad || c.key_bad;
  assign recip_ok = c.is_recip && !reject && recip_any;
  assign orig_ok  = c.is_orig && !reject && orig_any;

  // The record's count row, then row 1. On a raise both initialize the
  // positions of the raised range that they hold, from the old high-water
  // SN + 1 to the top attempted bit. The range goes around into the
  // record's block when it starts there above every attempted bit.
  logic    init_around;
  row_op_t count_op, ack_op;

  assign init_around = hs_low != 6'd63 && slot == c.header.high_sn[7:6] &&
                       !((c.in_high && high_above) || (c.in_low && low_above));

  always_comb begin
    count_op             = '0;
    count_op.kind        = RK_COUNT;
    count_op.row         = 3'(ORIG_COUNT_ROW0) + 3'(slot);
    count_op.slot        = slot;
    count_op.clear.any   = orig_raise;
    count_op.clear.first = (slot == init_start[7:6]) ? {2'b0, init_start[5:0]} : 8'd0;
    count_op.clear.last  = {2'b0, top_tried};
    count_op.zero_from   = c.header.zero_from[slot];

    ack_op      = '0;
    ack_op.kind = RK_ACK;
    ack_op.row  = 3'(ORIG_ACK_ROW);
    ack_op.slot = slot;
    if (orig_raise) begin
      ack_op.clear.any   = 1'b1;
      ack_op.clear.first = init_start;
      ack_op.clear.last  = {slot, top_tried};
      ack_op.hole.any    = 1'b1;
      ack_op.hole.last   = {slot, top_tried};
    end else begin
      ack_op.hole = c.held_hole;
    end
  end

  row_op_t [MAX_ROW_OPS-1:0] orig_ops;
  logic [2:0]                orig_count;

  always_comb begin
    orig_ops    = '0;
    orig_ops[0] = orig_tried ? count_op : ack_op;
    orig_ops[1] = ack_op;
    orig_count  = orig_tried ? 3'd2 : 3'd1;
  end

  // Lower zero-from of the other count rows that the raised range covers:
  // to 0 for a whole row and to the range start for the row it starts in.
  // Count rows back from the record's own are k = 1 to 3 blocks away, and
  // the range starts start_back blocks back. The record's own count row is
  // written, so its zero-from is cleared.
  logic [3:0][6:0] zero_from_d;

  always_comb begin
    logic [1:0] start_back;
    start_back = slot - init_start[7:6];
    for (int j = 0; j < 4; j++) begin
      logic [1:0] back;
      back = slot - 2'(j);
      zero_from_d[j] = c.header.zero_from[j];
      if (orig_ok && orig_tried && back == 2'd0)
        zero_from_d[j] = ZERO_FROM_NONE;
      else if (orig_ok && orig_raise && back != 2'd0) begin
        if (init_around || start_back > back) zero_from_d[j] = 7'd0;
        else if (start_back == back)          zero_from_d[j] = {1'b0, init_start[5:0]};
      end
    end
  end

  // Count the BA read rows: those of the shorter of the BA length and the
  // window size from WinStart, one more when the range ends past a row
  // boundary. Rows are read in circular order over rows 1 to 4.
  logic [2:0] ba_code, ba_rows;

  always_comb begin
    ba_code = (c.len_code > 3'd4) ? 3'd4 : c.len_code;
    if (c.header.size_code < ba_code) ba_code = c.header.size_code;
    case (ba_code)
      3'd0:    ba_rows = (c.header.win_start[7:0] > 8'd192) ? 3'd2 : 3'd1;
      3'd1:    ba_rows = (c.header.win_start[7:0] > 8'd128) ? 3'd2 : 3'd1;
      3'd2:    ba_rows = (c.header.win_start[7:0] != '0) ? 3'd2 : 3'd1;
      3'd3:    ba_rows = (c.header.win_start[7:0] != '0) ? 3'd3 : 3'd2;
      default: ba_rows = (c.header.win_start[7:0] != '0) ? 3'd5 : 3'd4;
    endcase
  end

  // Status. RS_STALE means that nothing changed, and RS_PARTIAL that an
  // applied originator record also named SNs outside its window.
  resp_status_e status_d;

  always_comb begin
    status_d = RS_DONE;
    if (c.is_recip || c.is_orig) begin
      if (c.closed || c.size_bad)             status_d = RS_CLOSED;
      else if (c.key_bad)                     status_d = RS_KEY;
      else if (c.is_recip && !recip_ok)       status_d = RS_STALE;
      else if (c.is_orig && !orig_ok)         status_d = RS_STALE;
      else if (c.is_orig && orig_stale)       status_d = RS_PARTIAL;
    end else if (c.is_ba) begin
      if (c.closed || c.size_bad)             status_d = RS_CLOSED;
      else if (c.header.role != ROLE_RECIPIENT) status_d = RS_KEY;
    end
  end

  // New header. The top indices settle last, so the flags choose between
  // them at the end.
  logic    hs_all, hs_below, ws_all, ws_below;
  header_t header_d;

  assign hs_all   = (recip_ok && (recip_move ? move_high : recip_ahead && apply_top_high)) ||
                    (orig_ok && orig_raise && tried_high);
  assign hs_below = (recip_ok && (recip_move ? !move_high : recip_ahead && !apply_top_high)) ||
                    (orig_ok && orig_raise && !tried_high);
  assign ws_all   = recip_ok && move_high;
  assign ws_below = recip_ok && recip_move && !move_high;

  always_comb begin
    header_d           = c.header;
    header_d.zero_from = zero_from_d;
    if (hs_all)        header_d.high_sn = {c.base_block, top_all};
    else if (hs_below) header_d.high_sn = {c.base_block, top_below};
    if (ws_all)        header_d.win_start = {ws_block, next_all};
    else if (ws_below) header_d.win_start = {ws_block, next_below};
  end

  // Operation list. The request kind chooses the list, and a request that
  // changes nothing keeps one read of the first entry. Entries from op_count
  // up are undefined.
  row_ops_t   ops_d;
  logic [2:0] count_d;

  always_comb begin
    ops_d   = '0;
    count_d = 3'd1;

    if (c.is_recip) begin
      for (int k = 0; k < 4; k++) ops_d[k] = recip_ops[k];
      if (recip_ok) count_d = clear_ops;
    end else if (c.is_orig) begin
      ops_d = orig_ops;
      if (orig_ok) count_d = orig_count;
    end else begin
      for (int k = 0; k < MAX_ROW_OPS; k++) begin
        ops_d[k].kind = RK_READ;
        ops_d[k].row  = 3'd1 + 3'(2'(c.header.win_start[9:8] + 2'(k)));
      end
      if (c.is_ba && status_d == RS_DONE) count_d = ba_rows;
      else ops_d[0].row = c.is_ba ? 3'd1 : c.row;
    end

    if (!recip_ok && !orig_ok) ops_d[0].kind = RK_READ;

    for (int k = 0; k < MAX_ROW_OPS; k++) ops_d[k].first = k == 0;
  end

  // Register the plan
  always_ff @(posedge clk)
    if (enable) begin
      status     <= status_d;
      op_count   <= count_d;
      ops        <= ops_d;
      bits.a     <= c.bitmap_a & keep_mask;
      bits.b     <= c.bitmap_b & keep_mask;
      new_header <= header_d;
    end

endmodule
