// Row planning and modify testbench

module tb_window_rows;
  import lipper_pkg::*, window_pkg::*;

  // Devices under test
  cache_req_t   req;
  header_t      header;
  resp_status_e plan_status;
  logic [2:0]   plan_count;
  row_ops_t     plan_ops;
  header_t      plan_header;
  record_bits_t plan_bits;

  row_op_t      op;
  prepared_op_t prepared;
  row_t         row_in, context_in, row_out, context_out;
  header_t      modify_header;
  hole_search_t search;
  logic         write;
  logic [63:0]  retry_mask, drop_mask;

  logic clk    = 1'b0;
  logic enable = 1'b1;

  record_plan plan (
    .clk, .enable, .req, .header, .status(plan_status), .op_count(plan_count),
    .ops(plan_ops), .bits(plan_bits), .new_header(plan_header)
  );

  row_prepare prepare (.op, .bits(plan_bits), .header(modify_header), .prepared);

  row_modify modify (
    .prepared, .row_in, .context_in, .retry_limit(modify_header.retry_limit),
    .write, .row_out, .context_out, .search, .retry_mask, .drop_mask
  );

  // Window under test as the cache holds it
  row_t    rows [8];
  header_t hot;

  // Behavioural model of the window rules
  header_t     m_hdr;
  logic        m_bit [1024];
  logic        m_ack [256];
  logic [2:0]  m_count [256];
  logic [63:0] m_retry, m_drop;
  resp_status_e m_status;

  // Rows as the rules say they are stored, with zero-from
  row_t        m_rows [8];
  logic        m_count_written;

  int errors = 0;
  int checks = 0;
  int records = 0;
  int op_histogram [2][6];
  int status_histogram [8];
  int retries = 0;
  int drops = 0;

  function automatic int size_of(input logic [2:0] code);
    return 64 << code;
  endfunction

  function automatic int sn_gap(input int a, input int b);
    return (a - b) & 4095;
  endfunction

  function automatic bit ahead(input int s, input int b);
    int d;
    d = sn_gap(s, b);
    return d >= 1 && d < 2048;
  endfunction

  // Count p storage, independent of the design's mapping
  function automatic int cnt_row(input int p);
    return 4 + p / 64;
  endfunction

  function automatic int cnt_bit(input int p);
    return 3 * (p % 64);
  endfunction

  // Count p as the window rules read it, through zero-from
  function automatic logic [2:0] read_count(input row_t r [8], input header_t h, input int p);
    if (p % 64 >= int'(h.zero_from[p / 64])) return 3'd0;
    return r[cnt_row(p)][cnt_bit(p) +: 3];
  endfunction

  // Load the model from the rows
  task automatic model_load();
    m_hdr = hot;
    m_rows = rows;
    m_count_written = 1'b0;
    for (int p = 0; p < 1024; p++) m_bit[p] = rows[1 + p / 256][p % 256];
    for (int p = 0; p < 256; p++) begin
      m_ack[p]   = rows[1][p];
      m_count[p] = read_count(rows, hot, p);
    end
  endtask

  // Recipient rules
  task automatic model_recipient(input int base, input logic [63:0] bits);
    int w, ws, hs, off, smax, best, wsn, jump, n, applied;
    bit move;
    w  = size_of(m_hdr.size_code);
    ws = int'(m_hdr.win_start);
    hs = int'(m_hdr.high_sn);
    move = 0;
    best = -1;
    smax = 0;
    for (int i = 0; i < 64; i++)
      if (bits[i]) begin
        off = sn_gap(base + i, ws);
        if (off >= w && off < 2048 && off > best) begin
          best = off;
          smax = (base + i) & 4095;
          move = 1;
        end
      end
    wsn = ws;
    if (move) begin
      wsn  = (smax - w + 1) & 4095;
      jump = sn_gap(wsn, ws);
      n    = (jump < w) ? jump : w;
      for (int t = 0; t < n; t++) m_bit[(wsn + w - 1 - t) & 1023] = 1'b0;
      // The new window end is set below. It can lie exactly 2048 from the
      // old high-water SN, so that neither is ahead of the other, and it is
      // still the most advanced SN set in the window.
      hs = smax;
    end
    applied = 0;
    for (int i = 0; i < 64; i++)
      if (bits[i] && sn_gap(base + i, wsn) < w) begin
        m_bit[(base + i) & 1023] = 1'b1;
        applied++;
        if (ahead(base + i, hs)) hs = (base + i) & 4095;
      end
    m_status = (applied == 0 && !move) ? RS_STALE : RS_DONE;
    m_hdr.win_start = sn_t'(wsn);
    m_hdr.high_sn   = sn_t'(hs);
    m_retry = '0;
    m_drop  = '0;
  endtask

  // Originator rules
  task automatic model_originator(input int base, input logic [63:0] acked,
                                  input logic [63:0] tried);
    int w, ws, hs, hsn, s, p, n, own, covered, from;
    bit stale, tried_inside, tail;
    logic [63:0]  outside;
    logic [255:0] run;
    w  = size_of(m_hdr.size_code);
    ws = int'(m_hdr.win_start);
    hs = int'(m_hdr.high_sn);
    stale = 0;
    hsn = hs;
    outside = '0;
    for (int i = 0; i < 64; i++) begin
      s = (base + i) & 4095;
      outside[i] = sn_gap(s, ws) >= w;
      if ((acked[i] || tried[i]) && outside[i]) stale = 1;
      if (tried[i] && sn_gap(s, ws) < w && ahead(s, hsn)) hsn = s;
    end
    n = sn_gap(hsn, hs);
    run = '0;
    for (int t = 1; t <= n && t <= 256; t++) begin
      run[(hs + t) & 255]     = 1'b1;
      m_ack[(hs + t) & 255]   = 1'b0;
      m_count[(hs + t) & 255] = 3'd0;
    end
    for (int i = 0; i < 64; i++) begin
      s = (base + i) & 4095;
      p = s & 255;
      if (sn_gap(s, ws) < w) begin
        if (tried[i] && m_count[p] != 3'd7) m_count[p] = m_count[p] + 3'd1;
        if (acked[i]) m_ack[p] = 1'b1;
      end
    end
    m_retry = '0;
    m_drop  = '0;
    for (int i = 0; i < 64; i++) begin
      s = (base + i) & 4095;
      p = s & 255;
      if (sn_gap(s, ws) < w && tried[i] && !m_ack[p]) begin
        if (m_count[p] < m_hdr.retry_limit) m_retry[i] = 1'b1;
        else begin
          m_drop[i] = 1'b1;
          m_ack[p]  = 1'b1;
        end
      end
    end
    begin
      int t, len;
      len = sn_gap(hsn + 1, ws);
      t = 0;
      while (t < len && m_ack[(ws + t) & 255]) t++;
      m_hdr.win_start = sn_t'((ws + t) & 4095);
    end
    m_hdr.high_sn = sn_t'(hsn);
    m_status = ((tried | acked) & ~outside) == '0 ? RS_STALE : stale ? RS_PARTIAL : RS_DONE;
    if (m_status == RS_STALE) return;

    // Stored layout: row 1 and the record's own count row are written, the
    // other count rows of the run are initialized by lowering zero-from
    own = (base & 255) / 64;
    tried_inside = (tried & ~outside) != '0;
    for (int q = 0; q < 256; q++) m_rows[1][q] = m_ack[q];
    if (tried_inside) begin
      for (int k = 0; k < 64; k++) m_rows[4 + own][3 * k +: 3] = m_count[64 * own + k];
      m_hdr.zero_from[own] = ZERO_FROM_NONE;
      m_count_written = 1'b1;
    end
    for (int j = 0; j < 4; j++) begin
      if (j == own) continue;
      covered = 0;
      for (int k = 0; k < 64; k++) covered += run[64 * j + k];
      from = 64 - covered;
      tail = covered > 0;
      for (int k = from; k < 64; k++) tail &= run[64 * j + k];
      if (tail) m_hdr.zero_from[j] = 7'(from);
    end
  endtask

  task automatic plan_clock();
    #1 clk = 1'b1;
    #1 clk = 1'b0;
  endtask

  // Clock the request through the plan registers. Between the enabled edges,
  // and once after the last, a disabled edge with the inverted request in
  // front must leave the plan as it is.
  task automatic plan_run();
    cache_req_t given_req;
    header_t    given_header;
    given_req    = req;
    given_header = header;
    enable = 1'b1;
    plan_clock();
    req    = ~given_req;
    header = ~given_header;
    for (int k = 1; k < PLAN_LATENCY; k++) begin
      enable = 1'b0;
      plan_clock();
      enable = 1'b1;
      plan_clock();
    end
    enable = 1'b0;
    plan_clock();
    enable = 1'b1;
    req    = given_req;
    header = given_header;
    #1;
  endtask

  // Run the plan and every row operation on the rows
  task automatic dut_apply(output resp_status_e status, output logic [63:0] retry,
                           output logic [63:0] drop);
    row_t chain;
    header_t final_header;
    plan_run();
    status = plan_status;
    final_header = plan_header;
    retry = '0;
    drop  = '0;
    chain = 'x;
    if (plan_count < 1 || plan_count > 5) begin
      $display("FAIL op count %0d", plan_count);
      errors++;
    end
    for (int k = 0; k < int'(plan_count); k++) begin
      op            = plan_ops[k];
      row_in        = rows[op.row];
      context_in    = (k == 0) ? '0 : chain;
      modify_header = plan_header;
      #1;
      if (write) rows[op.row] = row_out;
      chain = context_out;
      if (k == int'(plan_count) - 1) begin
        final_header = modify_header;
        final_header.win_start = hole_pick(search, modify_header.win_start);
        retry = retry_mask;
        drop  = drop_mask;
      end
    end
    if (status == RS_DONE || status == RS_STALE || status == RS_PARTIAL) hot = final_header;
  endtask

  // Compare everything the rules define
  task automatic check_window(input string name, input resp_status_e status,
                         input logic [63:0] retry, input logic [63:0] drop);
    int mismatches;
    mismatches = 0;
    checks++;
    if (status != m_status) begin
      $display("FAIL %s: status %0d, model %0d", name, status, m_status); mismatches++;
    end
    if (hot.win_start != m_hdr.win_start || hot.high_sn != m_hdr.high_sn) begin
      $display("FAIL %s: WinStart %0d high %0d, model %0d %0d", name,
               hot.win_start, hot.high_sn, m_hdr.win_start, m_hdr.high_sn); mismatches++;
    end
    if (retry != m_retry || drop != m_drop) begin
      $display("FAIL %s: retry %h drop %h, model %h %h", name, retry, drop, m_retry, m_drop);
      mismatches++;
    end
    if (hot.role == ROLE_RECIPIENT) begin
      for (int p = 0; p < 1024; p++)
        if (rows[1 + p / 256][p % 256] !== m_bit[p]) begin
          if (mismatches < 4) $display("FAIL %s: position %0d is %b, model %b", name, p,
                                rows[1 + p / 256][p % 256], m_bit[p]);
          mismatches++;
        end
      if (hot.zero_from != m_hdr.zero_from) begin
        $display("FAIL %s: recipient record changed zero-from to %h, was %h", name,
                 hot.zero_from, m_hdr.zero_from);
        mismatches++;
      end
    end else begin
      for (int p = 0; p < 256; p++)
        if (rows[1][p] !== m_ack[p] || read_count(rows, hot, p) !== m_count[p]) begin
          if (mismatches < 4) $display("FAIL %s: position %0d ack %b count %0d, model %b %0d", name, p,
                                rows[1][p], read_count(rows, hot, p), m_ack[p], m_count[p]);
          mismatches++;
        end

      // Layout: zero-from, the count bits of rows 4 to 7 as stored, rows 2
      // and 3 untouched, and the one or two row operations of the rules
      if (hot.zero_from != m_hdr.zero_from) begin
        $display("FAIL %s: zero-from %0d %0d %0d %0d, model %0d %0d %0d %0d", name,
                 hot.zero_from[0], hot.zero_from[1], hot.zero_from[2], hot.zero_from[3],
                 m_hdr.zero_from[0], m_hdr.zero_from[1], m_hdr.zero_from[2], m_hdr.zero_from[3]);
        mismatches++;
      end
      for (int r = 2; r < 8; r++)
        if (rows[r][191:0] !== m_rows[r][191:0] || (r < 4 && rows[r] !== m_rows[r])) begin
          if (mismatches < 6) $display("FAIL %s: row %0d as stored differs from the rules", name, r);
          mismatches++;
        end
      if (status != RS_STALE && int'(plan_count) != (m_count_written ? 2 : 1)) begin
        $display("FAIL %s: %0d row operations, the rules take %0d", name, plan_count,
                 m_count_written ? 2 : 1);
        mismatches++;
      end
    end
    if (mismatches != 0) errors++;
  endtask

  // Open a window with random row contents
  task automatic open_window(input logic role, input logic [2:0] code, input int ws,
                             input logic [2:0] limit);
    for (int r = 0; r < 8; r++)
      for (int b = 0; b < 256; b += 32) rows[r][b +: 32] = $urandom;
    hot = '0;
    hot.aid         = 12'h123;
    hot.tid         = 4'h5;
    hot.role        = role;
    hot.size_code   = code;
    hot.retry_limit = limit;
    hot.open        = 1'b1;
    hot.win_start   = sn_t'(ws);
    hot.high_sn     = sn_t'(ws - 1);
    for (int j = 0; j < 4; j++) hot.zero_from[j] = ZERO_FROM_NONE;
  endtask

  task automatic send(input op_kind_e kind, input int base, input logic [63:0] a,
                      input logic [63:0] b, input string name);
    resp_status_e status;
    logic [63:0] retry, drop;
    row_t rows_before [8];
    header_t header_before;
    int errors_before;
    errors_before = errors;
    req = '0;
    req.kind     = kind;
    req.aid      = 12'h123;
    req.tid      = 4'h5;
    req.base_sn  = sn_t'(base);
    req.bitmap_a = a;
    req.bitmap_b = b;
    header = hot;
    model_load();
    rows_before = rows;
    header_before = hot;
    if (kind == OP_RECIPIENT) model_recipient(base, a);
    else model_originator(base, a, b);
    dut_apply(status, retry, drop);
    check_window(name, status, retry, drop);
    if (errors != errors_before)
      $display("  record base %0d acked %h tried %h, window ws %0d high %0d size %0d limit %0d",
               base, a, b, header_before.win_start, header_before.high_sn,
               size_of(header_before.size_code), header_before.retry_limit);
    op_histogram[kind == OP_ORIGINATOR][plan_count]++;
    status_histogram[status]++;
    if (retry != 0) retries++;
    if (drop != 0) drops++;
    if (m_status == RS_STALE && hot.role == ROLE_RECIPIENT && (rows != rows_before || hot != header_before)) begin
      $display("FAIL %s: stale record changed the window", name);
      errors++;
    end
    records++;
  endtask

  // Directed window jumps of the design review cases
  task automatic recipient_jumps();
    int jumps [9] = '{1, 63, 64, 255, 256, 1023, 1024, 2047, 700};
    foreach (jumps[j])
      for (int code = 0; code <= 4; code++)
        for (int start = 0; start < 4; start++) begin
          int ws, w, target, base;
          ws = (start == 0) ? 200 : (start == 1) ? 4095 - 5 : (start == 2) ? 0 : $urandom % 4096;
          w  = size_of(3'(code));
          open_window(ROLE_RECIPIENT, 3'(code), ws, 3'd4);
          send(OP_RECIPIENT, ws & ~63, 64'hFFFF_FFFF_FFFF_FFFF, '0, "fill");
          target = (ws + w - 1 + jumps[j]) & 4095;
          if (sn_gap(target, ws) >= 2048) continue;
          base = target & ~63;
          send(OP_RECIPIENT, base, 64'h1 << (target & 63), '0,
               $sformatf("jump %0d size %0d ws %0d", jumps[j], w, ws));
        end
  endtask

  // Recipient random sequences
  task automatic recipient_random(input int count);
    for (int n = 0; n < count; n++) begin
      int code, ws, w, base, spread;
      logic [63:0] bits;
      code = $urandom % 5;
      w = size_of(3'(code));
      ws = $urandom % 4096;
      open_window(ROLE_RECIPIENT, 3'(code), ws, 3'd0);
      for (int k = 0; k < 12; k++) begin
        ws = int'(hot.win_start);
        case ($urandom % 4)
          0: spread = 64;
          1: spread = w + 128;
          2: spread = 2 * w + 256;
          default: spread = 2400;
        endcase
        base = (ws - 64 + int'($urandom % spread)) & 4095 & ~63;
        case ($urandom % 4)
          0: bits = 64'h1 << ($urandom % 64);
          1: bits = {$urandom, $urandom};
          2: bits = {$urandom, $urandom} & {$urandom, $urandom} & {$urandom, $urandom};
          default: bits = ($urandom % 8 == 0) ? '0 : '1;
        endcase
        send(OP_RECIPIENT, base, bits, '0, $sformatf("recipient random %0d.%0d", n, k));
      end
    end
  endtask

  // Originator random sequences
  task automatic originator_random(input int count);
    for (int n = 0; n < count; n++) begin
      int code, ws, w, base;
      logic [63:0] tried, acked;
      code = $urandom % 3;
      w = size_of(3'(code));
      ws = $urandom % 4096;
      open_window(ROLE_ORIGINATOR, 3'(code), ws, 3'($urandom % 8));
      for (int k = 0; k < 16; k++) begin
        ws = int'(hot.win_start);
        base = (ws - 64 + int'($urandom % (w + 192))) & 4095 & ~63;
        case ($urandom % 3)
          0: tried = '1;
          1: tried = {$urandom, $urandom};
          default: tried = 64'h1 << ($urandom % 64);
        endcase
        case ($urandom % 4)
          0: acked = tried & {$urandom, $urandom};
          1: acked = '0;
          2: acked = tried;
          default: acked = {$urandom, $urandom};
        endcase
        if ($urandom % 16 == 0) tried = '0;
        send(OP_ORIGINATOR, base, acked, tried, $sformatf("originator random %0d.%0d", n, k));
      end
    end
  endtask

  // The example of the specification's lazy count initialization, with the
  // figures worked by hand rather than taken from the rule model
  task automatic originator_lazy_example();
    int wrong;
    open_window(ROLE_ORIGINATOR, 3'd2, 300, 3'd4);
    for (int r = 1; r < 8; r++) rows[r] = '1;
    send(OP_ORIGINATOR, 256, '0, 64'h1 << 44, "lazy example, SN 300");
    send(OP_ORIGINATOR, 320, '0, 64'h1 << 10, "lazy example, SN 330");
    send(OP_ORIGINATOR, 512, '0, 64'h1 << 8, "lazy example, SN 520");
    wrong = 0;
    if (hot.zero_from[0] != 7'd64 || hot.zero_from[1] != 7'd11 || hot.zero_from[2] != 7'd0 ||
        hot.zero_from[3] != 7'd0 || hot.high_sn != 12'd520 || hot.win_start != 12'd300)
      wrong++;
    for (int k = 0; k < 64; k++)
      if (rows[4][3 * k +: 3] != ((k == 8 || k == 44) ? 3'd1 : (k > 8 && k < 44) ? 3'd7 : 3'd0))
        wrong++;
    if (rows[5][3 * 10 +: 3] != 3'd1 || rows[5][3 * 11 +: 3] != 3'd7 || rows[6] != '1 || rows[7] != '1)
      wrong++;
    checks++;
    if (wrong != 0) begin
      $display("FAIL lazy example: zero-from %0d %0d %0d %0d, high %0d, %0d differences from the hand figures",
               hot.zero_from[0], hot.zero_from[1], hot.zero_from[2], hot.zero_from[3], hot.high_sn, wrong);
      errors++;
    end
  endtask

  // Repeated attempts behind a hole reach the count limit and saturate
  task automatic originator_saturate();
    for (int limit = 0; limit < 8; limit++) begin
      int ws;
      ws = $urandom % 4096;
      open_window(ROLE_ORIGINATOR, 3'd2, ws, 3'(limit));
      for (int k = 0; k < 10; k++)
        send(OP_ORIGINATOR, ws & ~63, '0, ~(64'h1 << (ws & 63)),
             $sformatf("saturate limit %0d attempt %0d", limit, k));
    end
  endtask

  // Key, closed and bad windows change nothing
  task automatic rejects();
    resp_status_e status;
    logic [63:0] retry, drop;
    row_t rows_before [8];
    header_t header_before;
    for (int c = 0; c < 5; c++) begin
      open_window(c[0] ? ROLE_ORIGINATOR : ROLE_RECIPIENT, 3'd1, 100, 3'd3);
      req = '0;
      req.kind     = (c == 4) ? OP_RECIPIENT : (c[0] ? OP_ORIGINATOR : OP_RECIPIENT);
      req.aid      = (c == 0) ? 12'h124 : 12'h123;
      req.tid      = (c == 1) ? 4'h6 : 4'h5;
      req.base_sn  = 12'd64;
      req.bitmap_a = '1;
      req.bitmap_b = '1;
      if (c == 2) hot.open = 1'b0;
      if (c == 3) hot.bad = 1'b1;
      if (c == 4) hot.role = ROLE_ORIGINATOR;
      header = hot;
      rows_before = rows;
      header_before = hot;
      dut_apply(status, retry, drop);
      checks++;
      if (status != ((c == 2 || c == 3) ? RS_CLOSED : RS_KEY) || rows != rows_before ||
          hot != header_before || plan_count != 3'd1) begin
        $display("FAIL reject case %0d: status %0d", c, status);
        errors++;
      end
    end
  endtask

  // BA read row order
  task automatic ba_reads();
    for (int n = 0; n < 400; n++) begin
      int code, len, ws, w, rows_expected, first;
      code = $urandom % 5;
      len  = $urandom % 5;
      ws   = $urandom % 4096;
      open_window(ROLE_RECIPIENT, 3'(code), ws, 3'd0);
      req = '0;
      req.kind = OP_BA_READ;
      req.len_code = 3'(len);
      header = hot;
      plan_run();
      w = size_of(3'(code));
      if (size_of(3'(len)) < w) w = size_of(3'(len));
      rows_expected = ((ws % 256) + w - 1) / 256 + 1;
      first = (ws % 1024) / 256;
      checks++;
      if (plan_status != RS_DONE || int'(plan_count) != rows_expected) begin
        $display("FAIL BA read ws %0d len %0d: %0d rows, expected %0d", ws, w, plan_count,
                 rows_expected);
        errors++;
      end
      for (int k = 0; k < rows_expected && k < 5; k++)
        if (plan_ops[k].kind != RK_READ || int'(plan_ops[k].row) != 1 + (first + k) % 4) begin
          $display("FAIL BA read ws %0d len %0d: op %0d row %0d", ws, w, k, plan_ops[k].row);
          errors++;
        end
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("tb_window_rows: seed %0d", seed);

    recipient_jumps();
    $display("  recipient jumps: %0d records, %0d errors", records, errors);
    recipient_random(600);
    $display("  recipient random: %0d records, %0d errors", records, errors);
    originator_lazy_example();
    originator_saturate();
    originator_random(800);
    $display("  originator random: %0d records, %0d errors", records, errors);
    rejects();
    ba_reads();
    $display("  rejects and BA reads: %0d checks, %0d errors", checks, errors);

    for (int r = 0; r < 2; r++)
      $display("  %s operations per record 1..5: %0d %0d %0d %0d %0d",
               r ? "originator" : "recipient ", op_histogram[r][1], op_histogram[r][2],
               op_histogram[r][3], op_histogram[r][4], op_histogram[r][5]);
    $display("  done %0d, partial %0d, stale %0d, with retries %0d, with drops %0d",
             status_histogram[RS_DONE], status_histogram[RS_PARTIAL], status_histogram[RS_STALE],
             retries, drops);

    if (errors != 0) begin
      $display("tb_window_rows: FAIL, %0d errors in %0d checks", errors, checks);
      $fatal(1);
    end
    $display("tb_window_rows: PASS, %0d checks", checks);
    $finish;
  end

endmodule
