// Session cache S0 and sequence rules

module tb_cache_rules;
  import lipper_pkg::*;
  import window_pkg::*;
  import cache_pkg::*;
  import tb_cache_pkg::*;

  int unsigned seed = 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  // DUT and SDRAM stub
  logic [NUM_REQ-1:0]       req_valid = '0;
  logic [NUM_REQ-1:0]       req_ready;
  cache_req_t [NUM_REQ-1:0] req = '0;
  logic                     resp_valid;
  cache_resp_t              resp;
  logic                     wake_valid;
  handle_t                  wake_handle;
  logic                     bad_valid;
  handle_t                  bad_handle;
  logic [NUM_RADIOS-1:0]    flush_req = '0;
  logic [NUM_RADIOS-1:0]    flush_done;
  logic                     cmd_valid, cmd_ready, cpl_valid, cpl_ready;
  sdram_cmd_t               cmd;
  sdram_cpl_t               cpl;
  logic                     wb_row_valid, wb_row_ready;
  logic [1:0]               wb_row_entry;
  logic [2:0]               wb_row_index;
  row_t                     wb_row_data;
  logic                     fill_row_req;
  logic [1:0]               fill_row_entry;
  logic [2:0]               fill_row_index;
  logic                     fill_row_valid, fill_row_corrected, fill_row_uncorrectable;
  row_t                     fill_row_data;
  logic [NUM_COUNTERS-1:0]  events;

  session_cache dut (.*);

  tb_sdram_stub sdram (.*);

  // Limits from the cache document (Front end, Handle lock, Evictions and
  // write-back) and the specification's response deadline
  localparam int PICK_GRANT    = 2;
  localparam int REDO_CYCLES   = 1;
  localparam int S0_WAIT_LIMIT = PICK_GRANT + REDO_CYCLES;
  localparam int S2_WAIT_LIMIT = S0_WAIT_LIMIT + 5;
  localparam int GRACE         = 80;

  localparam int BA_MEAS  = REQ_BA0;
  localparam int BA_PROT  = REQ_BA0 + 1;
  localparam int BA_PROBE = REQ_BA0 + 2;
  localparam int BA_PRED  = REQ_BA0 + 3;
  localparam int WIN_MEAS = REQ_WIN0;

  int errors = 0;
  int cyc = 0;

  function automatic void fail(input string what);
    errors++;
    if (errors <= 40) $display("ERROR cycle %0d: %s", cyc, what);
  endfunction

  // Tags start at 1, because an invalid way after reset holds tag 0, and a
  // way whose old handle is in flight is not offered as free
  function automatic handle_t hs(input int set, input int j);
    return handle_of(set_t'(set), tag_t'(j + 1));
  endfunction

  // Window headers and table contents
  header_t table_hdr [NUM_WINDOWS];

  function automatic header_t base_header(input handle_t h, input logic role);
    header_t x;
    x = '0;
    x.aid         = AID_W'(h * 7 + 3);
    x.tid         = TID_W'(h % 8);
    x.role        = role;
    x.size_code   = 3'd2;
    x.retry_limit = 3'd4;
    x.open        = 1'b1;
    x.link_mask   = 4'b0001;
    x.win_start   = SN_W'(h * 5);
    x.high_sn     = x.win_start - 1'b1;
    x.zero_from   = {4{ZERO_FROM_NONE}};
    return x;
  endfunction

  task automatic table_window(input handle_t h, input header_t x);
    table_hdr[h] = x;
    for (int k = 0; k < ROWS_PER_LINE; k++) begin
      row_t r;
      r = {8{$urandom}};
      if (k == 0) r = row0_merge(r, x, h);
      sdram.table_rows[int'(h) * 8 + k] = r;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Monitor, sampled at the falling edge of every cycle
  // ---------------------------------------------------------------------------
  logic [NUM_REQ-1:0] taken = '0;
  int          pres_cyc  [NUM_REQ][16];
  int          grant_cyc [NUM_REQ][16];
  int          s2_cyc    [NUM_REQ][16];
  logic        pending   [NUM_REQ][16];
  cache_req_t  sent      [NUM_REQ][16];
  resp_status_e got_status [NUM_REQ][16];
  header_t     got_header [NUM_REQ][16];
  row_t        got_row    [NUM_REQ][16][8];
  int          got_count  [NUM_REQ][16];
  int          resp_cyc   [NUM_REQ][16];
  logic [3:0]  next_tag   [NUM_REQ];

  int          woken_cyc  [NUM_WINDOWS];

  // Latest grant of each line engine slot
  int          int_grant_cyc [3];
  handle_t     int_grant_handle [3];
  int_kind_e   int_grant_kind [3];
  int          int_valid_cyc [3];

  // Row writes at S6 and grants in order, row operations in S3 per handle
  // since its last grant
  typedef struct packed {
    int         cycle;
    handle_t    handle;
    logic [2:0] row;
    loc_kind_e  kind;
  } write_log_t;
  typedef struct packed {
    int      cycle;
    handle_t handle;
  } grant_log_t;
  write_log_t  writes [$];
  grant_log_t  grants [$];
  int          s3_seen [NUM_WINDOWS][$];
  int          install_checked = -1;
  logic        s3_spare [NUM_WINDOWS];

  // Main sequences seen in S3 while the spare inserter held a sequence
  int          main_checked [3];
  int          main_with_spare [3];
  string       main_name [3] = '{"record", "BA read", "fill install"};

  // Directory history for the install grace
  set_dir_t    dir_prev [CACHE_SETS];
  int          install_cyc [CACHE_SETS][CACHE_WAYS];
  int          installs = 0;
  int          install_log [$];
  int          grace_taken = 0;
  int          grace_min = 1 << 30;
  int          grace_last_gap = -1;
  int          grace_last_set = -1;
  int          moves_seen = 0;

  always @(negedge clk) begin
    if (rst_n && !dut.init_busy) begin
      // Grants of the ports
      for (int r = 0; r < NUM_REQ; r++)
        if (req_valid[r] && req_ready[r]) begin
          taken[r] = 1'b1;
          grant_cyc[r][req[r].tag] = cyc;
          grants.push_back('{cycle: cyc, handle: req[r].handle});
          s3_seen[req[r].handle].delete();
          s3_spare[req[r].handle] = 1'b0;
        end

      // Grants of the line engine
      for (int i = 0; i < 3; i++) begin
        int slot;
        slot = (i == 0) ? REQ_FILL : (i == 1) ? REQ_EVICT : REQ_FLUSH;
        if (dut.int_valid[i] && dut.int_req[i].kind == IK_EVICT && int_valid_cyc[i] < 0) int_valid_cyc[i] = cyc;
        if (dut.grant[slot]) begin
          int_grant_cyc[i] = cyc;
          int_grant_handle[i] = dut.int_req[i].handle;
          int_grant_kind[i] = dut.int_req[i].kind;
          if (dut.int_req[i].kind != IK_FLUSH) begin
            grants.push_back('{cycle: cyc, handle: dut.int_req[i].handle});
            s3_seen[dut.int_req[i].handle].delete();
            s3_spare[dut.int_req[i].handle] = 1'b0;
          end
        end
      end

      if (dut.s2.valid && dut.s2_redo && dut.s2_redo_hold) redo_holds++;

      // S2 decisions of requests from the ports
      if (dut.s2_fire && !dut.s2.internal && s2_cyc[dut.s2.requester][dut.s2.req.tag] < 0)
        s2_cyc[dut.s2.requester][dut.s2.req.tag] = cyc;

      // Row operations and row writes
      if (dut.s3.valid) begin
        s3_seen[dut.s3.handle].push_back(cyc);
        if (dut.spare_busy) s3_spare[dut.s3.handle] = 1'b1;
      end
      if (dut.s6.valid && dut.s6.wr)
        writes.push_back('{cycle: cyc, handle: dut.s6.handle, row: dut.s6.row, kind: dut.s6.wr_loc.kind});

      // Responses
      if (resp_valid) begin
        int r, t;
        r = int'(resp.requester);
        t = int'(resp.tag);
        if (!pending[r][t]) fail($sformatf("response for requester %0d tag %0d that is not outstanding", r, t));
        else begin
          got_status[r][t] = resp.status;
          got_header[r][t] = resp.header;
          got_row[r][t][resp.seq] = resp.row;
          got_count[r][t]++;
          if (resp.last) begin
            pending[r][t] = 1'b0;
            resp_cyc[r][t] = cyc;
            check_main_sequence(r, t);
          end
        end
      end

      // Wakes, and the end of a fill install
      if (wake_valid) begin
        woken_cyc[wake_handle] = cyc;
        if (int_grant_kind[0] == IK_INSTALL && int_grant_handle[0] == wake_handle
            && install_checked != int_grant_cyc[0]) begin
          install_checked = int_grant_cyc[0];
          check_consecutive(2, wake_handle, ROWS_PER_LINE);
        end
      end

      check_grace();
    end
  end

  // Check that the n row operations of a main sequence used n consecutive
  // S3 cycles
  task automatic check_consecutive(input int what, input handle_t h, input int n);
    int ok;
    ok = s3_seen[h].size() == n;
    for (int i = 1; i < s3_seen[h].size(); i++) if (s3_seen[h][i] != s3_seen[h][i - 1] + 1) ok = 0;
    main_checked[what]++;
    if (s3_spare[h]) main_with_spare[what]++;
    if (!ok) begin
      string list;
      list = "";
      foreach (s3_seen[h][i]) list = {list, $sformatf(" %0d", s3_seen[h][i])};
      fail($sformatf("main sequence (%s, %0d rows) of handle %0d not consecutive in S3:%s%s", main_name[what], n, h,
                     list, s3_spare[h] ? ", spare sequence in progress" : ""));
    end
  endtask

  task automatic check_main_sequence(input int r, input int t);
    cache_req_t x;
    x = sent[r][t];
    if (got_status[r][t] != RS_DONE) return;
    if (x.kind == OP_RECIPIENT || x.kind == OP_ORIGINATOR) begin
      plan_t p;
      p = tb_plan(x, table_hdr[x.handle]);
      check_consecutive(0, x.handle, int'(p.op_count));
    end else if (x.kind == OP_BA_READ) begin
      check_consecutive(1, x.handle, 1 + int'(x.len_code) % 5);
    end
  endtask

  // A valid way with no protection that gets another handle or leaves is a
  // victim; it must have been installed at least GRACE cycles before. The
  // directory is written in S2, so both ends of the gap are S2 cycles.
  task automatic check_grace();
    for (int s = 0; s < CACHE_SETS; s++) begin
      set_dir_t d;
      d = dut.u_dir.mem[s];
      if (d != dir_prev[s]) begin
        for (int w = 0; w < CACHE_WAYS; w++) begin
          way_dir_t o, n;
          o = dir_prev[s].way[w];
          n = d.way[w];
          if (o.state == LS_FILLING && line_valid(n.state) && o.tag == n.tag) begin
            install_cyc[s][w] = cyc;
            install_log.push_back(cyc);
            installs++;
          end
          else if (line_valid(o.state) && o.count == '0 && (n.tag != o.tag || !line_valid(n.state))) begin
            // A line moved into the overflow store by a protect is no victim
            logic moved;
            moved = 1'b0;
            for (int i = 0; i < OVF_LINES; i++)
              if (dut.ovf_state[i] != LS_INVALID && dut.ovf_handle[i] == handle_of(set_t'(s), o.tag)) moved = 1'b1;
            if (moved) moves_seen++;
            else if (install_cyc[s][w] >= 0) begin
              int gap;
              gap = cyc - install_cyc[s][w];
              grace_taken++;
              grace_last_gap = gap;
              grace_last_set = s;
              if (gap < grace_min) grace_min = gap;
              if (gap < GRACE)
                fail($sformatf("set %0d way %0d chosen as victim %0d cycles after its install, grace %0d",
                               s, w, gap, GRACE));
            end
            install_cyc[s][w] = -1;
          end
        end
        dir_prev[s] = d;
        begin
          int prot;
          prot = 0;
          for (int w = 0; w < CACHE_WAYS; w++) if (d.way[w].state != LS_INVALID && d.way[w].count != '0) prot++;
          if (prot > MAX_PROTECTED_WAYS) fail($sformatf("set %0d has %0d protected ways", s, prot));
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Driving requests
  // ---------------------------------------------------------------------------
  task automatic step();
    @(posedge clk); #1;
    cyc++;
    for (int r = 0; r < NUM_REQ; r++) if (taken[r]) req_valid[r] = 1'b0;
    taken = '0;
  endtask

  task automatic steps(input int n);
    repeat (n) step();
  endtask

  // Present a request in the current cycle; returns its tag
  function automatic int present(input int r, input cache_req_t x);
    int t;
    if (req_valid[r]) fail($sformatf("requester %0d presents over a waiting request", r));
    t = int'(next_tag[r]);
    next_tag[r] = next_tag[r] + 1'b1;
    x.tag = 4'(t);
    req[r] = x;
    req_valid[r] = 1'b1;
    sent[r][t] = x;
    pending[r][t] = 1'b1;
    pres_cyc[r][t] = cyc;
    grant_cyc[r][t] = -1;
    s2_cyc[r][t] = -1;
    got_count[r][t] = 0;
    got_status[r][t] = RS_MISS;
    resp_cyc[r][t] = -1;
    return t;
  endfunction

  task automatic wait_done(input int r, input int t, input int limit = 3000);
    int n;
    n = 0;
    while (pending[r][t] && n < limit) begin step(); n++; end
    if (pending[r][t]) fail($sformatf("no response for requester %0d tag %0d (kind %0d, handle %0d)", r, t,
                                      sent[r][t].kind, sent[r][t].handle));
  endtask

  // Issue, wait for the answer, and after a miss wait for the wake and retry
  task automatic do_op(input int r, input cache_req_t x, output resp_status_e st, output int t);
    st = RS_MISS;
    for (int tries = 0; tries < 4 && st == RS_MISS; tries++) begin
      woken_cyc[x.handle] = -1;
      t = present(r, x);
      wait_done(r, t);
      st = got_status[r][t];
      if (st == RS_MISS && x.kind != OP_LOOKUP) begin
        int n;
        n = 0;
        while (woken_cyc[x.handle] < 0 && n < 3000) begin step(); n++; end
        if (woken_cyc[x.handle] < 0) fail($sformatf("no wake for handle %0d after a miss", x.handle));
      end
    end
  endtask

  task automatic expect_op(input int r, input cache_req_t x, input resp_status_e want, input string what);
    resp_status_e st;
    int t;
    do_op(r, x, st, t);
    if (st != want) fail($sformatf("%s of handle %0d answered %0d, expected %0d", what, x.handle, st, want));
  endtask

  function automatic cache_req_t op(input op_kind_e kind, input handle_t h);
    cache_req_t x;
    x = '0;
    x.kind   = kind;
    x.handle = h;
    x.aid    = table_hdr[h].aid;
    x.tid    = table_hdr[h].tid;
    return x;
  endfunction

  task automatic open_window(input handle_t h);
    cache_req_t x;
    x = op(OP_OPEN, h);
    x.open_header = table_hdr[h];
    expect_op(REQ_HOST, x, RS_DONE, "open");
  endtask

  task automatic protect(input handle_t h);
    expect_op(BA_PROT, op(OP_PROTECT, h), RS_DONE, "protect");
  endtask

  task automatic fetch(input handle_t h);
    expect_op(REQ_HOST, op(OP_FETCH, h), RS_DONE, "fetch");
  endtask

  // A recipient record of four row operations under the record_plan double
  function automatic cache_req_t record4(input handle_t h);
    cache_req_t x;
    x = op(OP_RECIPIENT, h);
    x.base_sn  = SN_W'($urandom_range(0, 63) * 64);
    x.bitmap_a = {$urandom, $urandom} | 64'h3;
    x.bitmap_b = {$urandom, $urandom};
    return x;
  endfunction

  function automatic cache_req_t ba_read5(input handle_t h);
    cache_req_t x;
    x = op(OP_BA_READ, h);
    x.len_code = 3'd4;
    return x;
  endfunction

  // Wait until nothing is in flight, including fill and write-back entries,
  // so that no install or completion of an earlier case competes at S0
  task automatic wait_idle();
    int n;
    n = 0;
    while (n < 5000) begin
      logic busy;
      busy = dut.s1.valid || dut.s1b.valid || dut.s1c.valid || dut.s1d.valid || dut.s2.valid || dut.s3.valid
             || dut.s4.valid || dut.s5.valid || dut.s6.valid || dut.ins_busy || dut.spare_busy || req_valid != '0
             || dut.int_valid != '0;
      for (int f = 0; f < FILL_ENTRIES; f++) if (dut.u_line_engine.fill_view[f].valid) busy = 1'b1;
      for (int e = 0; e < WB_ENTRIES; e++) if (dut.u_line_engine.wb_state[e] != WB_FREE) busy = 1'b1;
      for (int r = 0; r < NUM_REQ; r++) for (int t = 0; t < 16; t++) if (pending[r][t]) busy = 1'b1;
      if (!busy) break;
      step();
      n++;
    end
    if (n >= 5000) fail("pipeline not idle");
  endtask

  int next_set = 0;
  // Sets from 0 up, below the eight sets of the hit windows
  function automatic int new_set();
    if (next_set >= CACHE_SETS - 8) fail("out of fresh sets");
    next_set++;
    return next_set - 1;
  endfunction

  // Hit windows for the measured records and BA reads, one per set
  handle_t hit_pool [8];
  int      hit_next = 0;
  function automatic handle_t hit_handle();
    hit_next = (hit_next + 1) % 8;
    return hit_pool[hit_next];
  endfunction

  // ---------------------------------------------------------------------------
  // 1. S0 wait behind eviction reads, host opens and overflow moves
  // ---------------------------------------------------------------------------
  typedef enum int { SP_OPEN, SP_MOVE, SP_EVICT, SP_OPEN_OPEN, SP_MOVE_OPEN, SP_REDO } spare_kind_e;
  localparam int SPARE_KINDS = 6;
  string spare_name [SPARE_KINDS] = '{"host open", "overflow move", "eviction read", "two host opens",
                                      "overflow move and host open", "host open with victim redo"};
  int    worst_s0 [SPARE_KINDS][2];
  int    worst_s2 [SPARE_KINDS][2];
  logic  seen_offset [SPARE_KINDS][2][4];
  int    redo_holds = 0;
  int    lock_probes = 0;

  // Rows written for handle h after cycle from, and the grants of h after it
  function automatic int rows_after(input handle_t h, input int from);
    int n;
    n = 0;
    foreach (writes[i]) if (writes[i].handle == h && writes[i].cycle > from) n++;
    return n;
  endfunction

  // Check the eight rows of a spare sequence: written once each, in order,
  // to the expected store, and no other grant of the handle up to the last;
  // returns the cycle of the last row write
  function automatic int check_spare_rows(input string what, input handle_t h, input loc_kind_e kind,
                                          input int granted);
    int n, last;
    n = 0;
    last = -1;
    foreach (writes[i])
      if (writes[i].handle == h && writes[i].cycle > granted && n < ROWS_PER_LINE) begin
        if (writes[i].row != 3'(n) || writes[i].kind != kind)
          fail($sformatf("%s of handle %0d: write %0d is row %0d to store %0d, expected row %0d to store %0d", what,
                         h, n, writes[i].row, writes[i].kind, n, kind));
        n++;
        last = writes[i].cycle;
      end
    if (n != ROWS_PER_LINE) begin
      fail($sformatf("%s of handle %0d wrote %0d rows, expected 8", what, h, n));
      return -1;
    end
    foreach (grants[i])
      if (grants[i].handle == h && grants[i].cycle > granted && grants[i].cycle <= last)
        fail($sformatf("%s of handle %0d: handle granted again at cycle %0d, last row write at %0d", what, h,
                       grants[i].cycle, last));
    return last;
  endfunction

  // An opened window reads back as cleared rows and its header in row 0
  task automatic read_back_opened(input handle_t h);
    for (int k = 0; k < ROWS_PER_LINE; k++) begin
      cache_req_t q;
      resp_status_e st;
      row_t e;
      int t;
      q = op(OP_ROW_READ, h);
      q.row = 3'(k);
      do_op(REQ_HOST, q, st, t);
      e = (k == 0) ? row0_merge('0, table_hdr[h], h) : '0;
      if (st != RS_DONE || got_row[REQ_HOST][t][0] != e)
        fail($sformatf("row %0d of window %0d reads back wrong after its sequence (status %0d)", k, h, st));
    end
  endtask

  function automatic int first_requester(input spare_kind_e kind);
    return (kind == SP_MOVE || kind == SP_MOVE_OPEN) ? BA_PROT : REQ_HOST;
  endfunction

  task automatic spare_case(input spare_kind_e kind, input int meas, input int k);
    int s, t_first, t_second, t_meas, t_probe, g_first, g_second, anchor, pres, waited, r_first;
    handle_t h_first, h_second, h_meas, h_victim;
    cache_req_t x;
    int ri;
    string what;
    ri = (meas == BA_MEAS) ? 0 : 1;
    what = (meas == BA_MEAS) ? "BA read" : "record";
    r_first = first_requester(kind);
    t_second = -1;
    h_second = '0;

    // Build the sets
    s = new_set();
    h_first = hs(s, 0);
    if (kind == SP_MOVE || kind == SP_MOVE_OPEN || kind == SP_EVICT) begin
      for (int j = 0; j < 4; j++) open_window(hs(s, j));
      if (kind != SP_EVICT) begin
        for (int j = 0; j < 3; j++) protect(hs(s, j));
        h_first = hs(s, 3);
      end else h_first = hs(s, 4);
    end
    if (kind == SP_REDO) begin
      open_window(hs(s, 0));
      h_first = hs(s, 1);
    end
    if (kind == SP_OPEN_OPEN) h_second = hs(s, 1);
    if (kind == SP_MOVE_OPEN) h_second = hs(new_set(), 0);
    wait_idle();
    steps(4);

    // Start the first lower-ranked sequence. An eviction comes from a fetch
    // of a fifth window of a set of four dirty ways.
    int_valid_cyc[1] = -1;
    anchor = -1;
    if (kind == SP_EVICT) t_first = present(REQ_HOST, op(OP_FETCH, h_first));
    else if (r_first == BA_PROT) t_first = present(BA_PROT, op(OP_PROTECT, h_first));
    else begin
      x = op(OP_OPEN, h_first);
      x.open_header = table_hdr[h_first];
      t_first = present(REQ_HOST, x);
      // A lookup of the same set granted just ahead writes the set's
      // directory in the cycle before the open enters S2
      if (kind == SP_REDO) void'(present(BA_PRED, op(OP_LOOKUP, hs(s, 0))));
    end
    if (kind != SP_EVICT) anchor = cyc + 1;

    g_first = -1;
    g_second = -1;
    t_meas = -1;
    t_probe = -1;
    h_victim = h_first;
    pres = -1;
    for (waited = 0; waited < 1500; waited++) begin
      step();
      if (kind == SP_EVICT) begin
        if (anchor < 0 && int_valid_cyc[1] >= 0) anchor = int_valid_cyc[1] + 1;
        if (g_first < 0 && anchor >= 0 && int_grant_kind[1] == IK_EVICT && int_grant_cyc[1] >= anchor - 1) begin
          g_first = int_grant_cyc[1];
          h_victim = int_grant_handle[1];
        end
      end else if (g_first < 0 && grant_cyc[r_first][t_first] >= 0) begin
        g_first = grant_cyc[r_first][t_first];
        // The second sequence follows the first at once
        if (kind == SP_OPEN_OPEN || kind == SP_MOVE_OPEN) begin
          x = op(OP_OPEN, h_second);
          x.open_header = table_hdr[h_second];
          t_second = present(REQ_HOST, x);
        end
      end
      if (t_second >= 0 && g_second < 0 && grant_cyc[REQ_HOST][t_second] >= 0) g_second = grant_cyc[REQ_HOST][t_second];

      // The measured request, k cycles after the first cycle in which it
      // could follow the lower-ranked request
      if (anchor >= 0 && t_meas < 0 && cyc == anchor + k) begin
        h_meas = hit_handle();
        t_meas = present(meas, (meas == BA_MEAS) ? ba_read5(h_meas) : record4(h_meas));
        pres = cyc;
      end

      // A request of the sequence's own handle, which the lock holds back
      if (g_first >= 0 && t_probe < 0) begin
        t_probe = present(BA_PROBE, op(OP_LOOKUP, h_victim));
        lock_probes++;
      end

      if (t_meas >= 0 && !pending[meas][t_meas] && t_probe >= 0 && !pending[BA_PROBE][t_probe]
          && rows_after(h_victim, g_first) >= ROWS_PER_LINE && (t_second < 0 || g_second >= 0)
          && !dut.spare_busy) break;
    end

    if (g_first < 0 || t_meas < 0) begin
      fail($sformatf("%s, %s at %0d: the case did not start", spare_name[kind], what, k));
      wait_idle();
      return;
    end
    begin
      int d, w0, w2;
      d  = pres - g_first;
      w0 = grant_cyc[meas][t_meas] - pres;
      w2 = s2_cyc[meas][t_meas] - pres;
      $display("    %s, %s presented %0d cycles after its grant: S0 wait %0d, S2 after %0d%s", spare_name[kind],
               what, d, w0, w2, (g_second >= 0) ? $sformatf(", second sequence granted %0d after the first",
                                                             g_second - g_first) : "");
      if (grant_cyc[meas][t_meas] < 0 || s2_cyc[meas][t_meas] < 0)
        fail($sformatf("%s behind %s never reached S2", what, spare_name[kind]));
      if (w0 > S0_WAIT_LIMIT)
        fail($sformatf("%s waited %0d cycles at S0 behind %s (presented %0d after its grant), limit %0d", what, w0,
                       spare_name[kind], d, S0_WAIT_LIMIT));
      if (w2 > S2_WAIT_LIMIT)
        fail($sformatf("%s reached S2 %0d cycles after it was presented behind %s (%0d after its grant), limit %0d",
                       what, w2, spare_name[kind], d, S2_WAIT_LIMIT));
      if (got_status[meas][t_meas] != RS_DONE)
        fail($sformatf("%s behind %s answered %0d", what, spare_name[kind], got_status[meas][t_meas]));
      if (d >= 0 && d <= 3) begin
        seen_offset[kind][ri][d] = 1'b1;
        if (w0 > worst_s0[kind][ri]) worst_s0[kind][ri] = w0;
        if (w2 > worst_s2[kind][ri]) worst_s2[kind][ri] = w2;
      end
    end

    // The sequences' rows and locks
    if (t_probe >= 0) wait_done(BA_PROBE, t_probe);
    if (t_second >= 0) wait_done(REQ_HOST, t_second);
    wait_idle();
    begin
      int last;
      last = check_spare_rows(spare_name[kind], h_victim,
                              (kind == SP_EVICT) ? LOC_WB : (r_first == BA_PROT) ? LOC_OVF : LOC_WAY, g_first);
      if (t_probe >= 0 && grant_cyc[BA_PROBE][t_probe] <= last)
        fail($sformatf("lookup of handle %0d granted at cycle %0d, last row write at %0d", h_victim,
                       grant_cyc[BA_PROBE][t_probe], last));
      // The S0 rule: the second is granted once the first's last row has
      // gone into S3, three cycles before its write
      if (t_second >= 0) begin
        if (got_status[REQ_HOST][t_second] != RS_DONE)
          fail($sformatf("second open answered %0d", got_status[REQ_HOST][t_second]));
        if (g_second >= 0 && last >= 0 && g_second < last - 3)
          fail($sformatf("%s: second granted at cycle %0d, before the first's last row went into S3 (cycle %0d)",
                         spare_name[kind], g_second, last - 3));
        void'(check_spare_rows(spare_name[kind], h_second, LOC_WAY, g_second));
      end
    end
    if (got_status[r_first][t_first] != RS_DONE && kind != SP_EVICT)
      fail($sformatf("%s answered %0d", spare_name[kind], got_status[r_first][t_first]));
    else if (kind != SP_EVICT && got_header[r_first][t_first] != table_hdr[h_first])
      fail($sformatf("%s of handle %0d answered with another header", spare_name[kind], h_first));

    // Read the copied or cleared windows back
    if (kind != SP_EVICT) read_back_opened(h_first);
    if (t_second >= 0) read_back_opened(h_second);
    if (r_first == BA_PROT) expect_op(BA_PROT, op(OP_UNPROTECT, h_first), RS_DONE, "unprotect");
    wait_idle();
  endtask

  task automatic check_s0_waits();
    $display("  S0 wait of a BA read and a record behind lower-ranked sequences");
    for (int kind = 0; kind < SPARE_KINDS; kind++)
      for (int m = 0; m < 2; m++) begin
        for (int k = 0; k < 6; k++)
          spare_case(spare_kind_e'(kind), (m == 0) ? BA_MEAS : WIN_MEAS, k);
        // Try a missing offset again, since the grant of a line engine
        // operation can come a cycle later than usual
        for (int d = 0; d < 4; d++)
          for (int a = 0; a < 4 && !seen_offset[kind][m][d]; a++)
            spare_case(spare_kind_e'(kind), (m == 0) ? BA_MEAS : WIN_MEAS, d + 1 + a % 3);
      end
    for (int kind = 0; kind < SPARE_KINDS; kind++)
      for (int m = 0; m < 2; m++) begin
        string missing;
        missing = "";
        for (int d = 0; d < 4; d++) if (!seen_offset[kind][m][d]) missing = {missing, $sformatf(" %0d", d)};
        $display("  %s, %s: worst S0 wait %0d (limit %0d), worst path to S2 %0d (limit %0d)", spare_name[kind],
                 (m == 0) ? "BA read" : "record", worst_s0[kind][m], S0_WAIT_LIMIT, worst_s2[kind][m], S2_WAIT_LIMIT);
        if (missing != "") fail($sformatf("%s, %s: offsets not produced:%s", spare_name[kind],
                                          (m == 0) ? "BA read" : "record", missing));
      end
    $display("  victim redo holds seen: %0d", redo_holds);
    if (redo_holds == 0) fail("no victim redo hold was produced, so the redo cycle of the limit went untried");
  endtask

  // ---------------------------------------------------------------------------
  // 2. Main sequences while a spare sequence waits
  // ---------------------------------------------------------------------------
  // Keep S2 busy: every window unit and one BA requester present a new
  // four-row record or five-row BA read of a hit window as soon as the
  // previous one is answered
  int flood_unit [4] = '{-1, -1, -1, -1};
  int flood_ba = -1;

  task automatic flood_step();
    for (int u = 0; u < 4; u++)
      if (!req_valid[REQ_WIN0 + u] && (flood_unit[u] < 0 || !pending[REQ_WIN0 + u][flood_unit[u]]))
        flood_unit[u] = present(REQ_WIN0 + u, record4(hit_pool[2 * u + ($urandom_range(0, 1))]));
    if (!req_valid[BA_MEAS] && (flood_ba < 0 || !pending[BA_MEAS][flood_ba]))
      flood_ba = present(BA_MEAS, ba_read5(hit_pool[$urandom_range(0, 7)]));
  endtask

  task automatic check_main_during_spare();
    int s, t_open, t_fetch, n;
    handle_t h_open, h_fill;
    cache_req_t x;
    $display("  main sequences during a spare sequence");
    s = new_set();
    h_open = hs(s, 0);
    h_fill = hs(s, 1);
    wait_idle();
    t_fetch = present(REQ_HOST, op(OP_FETCH, h_fill));
    wait_done(REQ_HOST, t_fetch);
    x = op(OP_OPEN, h_open);
    x.open_header = table_hdr[h_open];
    t_open = present(REQ_HOST, x);

    // Flood until the fill is installed, then let the open finish
    n = 0;
    while (n < 3000 && (woken_cyc[h_fill] < 0 || pending[REQ_HOST][t_open])) begin
      step();
      n++;
      if (woken_cyc[h_fill] < 0 || n <= 60) flood_step();
    end
    wait_idle();
    if (woken_cyc[h_fill] < 0) fail("fill install during the spare sequence never came");
    for (int w = 0; w < 3; w++) begin
      $display("    %s: %0d checked consecutive, %0d of them while a spare sequence waited", main_name[w],
               main_checked[w], main_with_spare[w]);
      if (main_with_spare[w] == 0) fail($sformatf("no %s ran while a spare sequence waited", main_name[w]));
    end
  endtask

  // Rows and commands at the SDRAM ports
  typedef struct packed {
    int         cycle;
    logic [1:0] entry;
    logic [2:0] index;
  } wb_row_log_t;
  wb_row_log_t wb_rows [$];
  int          wb_cmd_cyc [NUM_WINDOWS];
  logic [1:0]  wb_cmd_entry [NUM_WINDOWS];

  always @(negedge clk) begin
    if (rst_n) begin
      if (wb_row_valid && wb_row_ready) wb_rows.push_back('{cycle: cyc, entry: wb_row_entry, index: wb_row_index});
      if (cmd_valid && cmd_ready && cmd.cmd == SC_WRITEBACK) begin
        wb_cmd_cyc[cmd.handle] = cyc;
        wb_cmd_entry[cmd.handle] = cmd.entry;
      end
    end
  end

  // An eviction whose rows wait behind a flood of main sequences, while the
  // fetch that asked for it retries its reservation. The way must stay out
  // of reach until the last row is read, the write command must follow the
  // eighth row out of the line buffer, and the table must get the window.
  task automatic check_starved_eviction();
    int s, t_fetch, g, n, first, last, cmd_at, seen;
    handle_t h_victim;
    $display("  eviction read behind a flood of main sequences");
    s = new_set();
    for (int j = 0; j < 4; j++) open_window(hs(s, j));
    wait_idle();
    int_valid_cyc[1] = -1;
    t_fetch = present(REQ_HOST, op(OP_FETCH, hs(s, 4)));
    g = -1;
    for (n = 0; n < 3000 && g < 0; n++) begin
      step();
      if (int_valid_cyc[1] >= 0 && int_grant_kind[1] == IK_EVICT && int_grant_cyc[1] >= int_valid_cyc[1]) begin
        g = int_grant_cyc[1];
        h_victim = int_grant_handle[1];
      end
    end
    if (g < 0) begin
      fail("no eviction for a fetch into a set of four dirty ways");
      return;
    end
    wb_cmd_cyc[h_victim] = -1;
    for (n = 0; n < 150; n++) begin step(); flood_step(); end
    n = 0;
    while (n < 3000 && (woken_cyc[hs(s, 4)] < 0 || wb_cmd_cyc[h_victim] < 0)) begin step(); n++; end
    wait_idle();
    steps(200);

    last = check_spare_rows("eviction read", h_victim, LOC_WB, g);
    first = -1;
    foreach (writes[i]) if (writes[i].handle == h_victim && writes[i].cycle > g && first < 0) first = writes[i].cycle;
    cmd_at = wb_cmd_cyc[h_victim];
    // Count the rows of the command's entry that left the line buffer before it
    seen = 0;
    for (int k = 0; k < ROWS_PER_LINE; k++) begin
      logic out;
      out = 1'b0;
      foreach (wb_rows[i])
        if (wb_rows[i].cycle > g && wb_rows[i].cycle < cmd_at && wb_rows[i].entry == wb_cmd_entry[h_victim]
            && wb_rows[i].index == 3'(k)) out = 1'b1;
      if (out) seen++;
    end
    $display("    eviction rows written from cycle %0d to %0d after its grant, write command %0d after it, %0d rows out before it",
             first - g, last - g, cmd_at - g, seen);
    if (cmd_at < 0) fail($sformatf("no write command for the evicted window %0d", h_victim));
    else if (seen < ROWS_PER_LINE) fail($sformatf("write command of window %0d after %0d rows, expected 8", h_victim, seen));
    if (last - first < 20) fail("the eviction's rows were not held back by the flood");
    for (int k = 0; k < ROWS_PER_LINE; k++) begin
      row_t e;
      e = (k == 0) ? row0_merge('0, table_hdr[h_victim], h_victim) : '0;
      if (sdram.table_rows[int'(h_victim) * 8 + k] != e)
        fail($sformatf("table row %0d of evicted window %0d differs from the opened window", k, h_victim));
    end
    if (woken_cyc[hs(s, 4)] < 0) fail("the fetch after the eviction was never installed");
  endtask

  // ---------------------------------------------------------------------------
  // 3. Install grace
  // ---------------------------------------------------------------------------
  // Three protected ways and one free way: a fetch fills the free way, and a
  // record of another window of the set misses right after the install. Its
  // request must not take the way before the grace has passed. With fast
  // installs, four more fills of other sets follow the first.
  task automatic grace_case(input logic busy_fills);
    int s, t_rec, n, taken_before, installs_before;
    handle_t h_a, h_b;
    int t_other [4];
    s = new_set();
    for (int j = 0; j < 3; j++) begin open_window(hs(s, j)); protect(hs(s, j)); end
    h_a = hs(s, 3);
    h_b = hs(s, 4);
    wait_idle();
    installs_before = installs;
    fetch(h_a);
    taken_before = grace_taken;
    t_rec = present(WIN_MEAS, record4(h_b));
    if (busy_fills) begin
      for (int u = 0; u < 3; u++) t_other[u] = present(REQ_WIN0 + 1 + u, record4(hs(new_set(), 0)));
      t_other[3] = present(REQ_HOST, op(OP_FETCH, hs(new_set(), 0)));
    end
    wait_done(WIN_MEAS, t_rec);
    if (got_status[WIN_MEAS][t_rec] != RS_MISS)
      fail($sformatf("record of handle %0d in a full set answered %0d", h_b, got_status[WIN_MEAS][t_rec]));
    n = 0;
    while (woken_cyc[h_b] < 0 && n < 3000) begin step(); n++; end
    wait_idle();
    if (grace_taken == taken_before || grace_last_set != s)
      fail($sformatf("the fetched way of set %0d was never taken for the missing window", s));
    else
    begin
      string later;
      int a_at;
      later = "";
      a_at = install_log[installs_before];
      for (int i = installs_before + 1; i < install_log.size(); i++)
        if (install_log[i] - a_at < grace_last_gap) later = {later, $sformatf(" %0d", install_log[i] - a_at)};
      $display("    the way installed for handle %0d was taken %0d cycles after its install (grace %0d), installs of other sets in between at:%s",
               h_a, grace_last_gap, GRACE, later == "" ? " none" : later);
    end
  endtask

  task automatic check_grace_cases();
    $display("  install grace");
    grace_case(1'b0);
    fast_sdram = 1'b1;
    grace_case(1'b1);
    fast_sdram = 1'b0;
  endtask

  // Shorten the stub's service time for the fast installs above
  logic fast_sdram = 1'b0;
  always @(negedge clk) if (fast_sdram && sdram.busy && sdram.remaining > 9) sdram.remaining = 9;

  // ---------------------------------------------------------------------------
  // Victim redo of a protect behind a waiting protect's reservation
  // ---------------------------------------------------------------------------
  // Two protected ways, a present way W and a free way. Every fill entry is
  // taken, so a protect of an uncached window P of the set waits in the line
  // engine. At its first retry after a fill entry was freed, a protect of W is
  // presented so that it enters S2 right behind the reservation that makes
  // P the third protected way. The protect of W must take the victim redo,
  // see three protected ways and move W into the overflow store.
  int redo_other_sets [4];

  task automatic protect_redo_attempt(input int attempt, output logic produced);
    int s, t_p, t_w, n, alloc_fire, alloc_rise, tries, holds_before;
    handle_t other [4];
    handle_t h_w, h_p;
    logic alloc_seen;
    s = new_set();
    for (int j = 0; j < 2; j++) begin open_window(hs(s, j)); protect(hs(s, j)); end
    h_w = hs(s, 2);
    h_p = hs(s, 3);
    open_window(h_w);
    wait_idle();

    // Take every fill entry with misses of other sets
    for (int u = 0; u < 4; u++) begin
      other[u] = hs(redo_other_sets[u], attempt);
      void'(present(REQ_WIN0 + u, record4(other[u])));
    end
    steps(12);
    t_p = present(BA_PROT, op(OP_PROTECT, h_p));
    t_w = -1;
    alloc_fire = -1;
    alloc_rise = -1;
    alloc_seen = 1'b0;
    tries = 0;
    holds_before = redo_holds;
    for (n = 0; n < 3000 && (t_w < 0 || pending[BA_PROBE][t_w] || pending[BA_PROT][t_p]); n++) begin
      logic alloc_now;
      step();
      alloc_now = dut.int_valid[1] && dut.int_req[1].kind == IK_ALLOC && dut.int_req[1].handle == h_p;
      // Present the protect one cycle after the retry, so that it is
      // granted one cycle after the retry and does not outrank it at S0
      if (alloc_now && !alloc_seen) begin
        tries++;
        if (t_w < 0) for (int f = 0; f < FILL_ENTRIES; f++) if (!dut.u_line_engine.fill_view[f].valid) alloc_rise = cyc;
      end
      if (t_w < 0 && alloc_rise >= 0 && cyc == alloc_rise + 1) t_w = present(BA_PROBE, op(OP_PROTECT, h_w));
      alloc_seen = alloc_now;
      if (dut.s2_fire && dut.s2.internal && dut.s2.ireq.kind == IK_ALLOC && dut.s2.handle == h_p
          && dut.d_act.alloc_done) alloc_fire = cyc;
    end
    wait_idle();
    produced = t_w >= 0 && alloc_fire >= 0 && s2_cyc[BA_PROBE][t_w] - alloc_fire == 2 && redo_holds != holds_before;
    if (t_w < 0 || alloc_fire < 0)
      $display("    attempt %0d not produced: the protect was not presented behind a reservation (%0d retries)", attempt,
               tries);
    else
      $display("    attempt %0d: reservation of the waiting protect in S2 at %0d, protect of the present way fired %0d cycles later, %0d redo holds, answers %0d and %0d, rows to the overflow store %0d",
               attempt, alloc_fire, s2_cyc[BA_PROBE][t_w] - alloc_fire, redo_holds - holds_before,
               got_status[BA_PROT][t_p], got_status[BA_PROBE][t_w], rows_after_to(h_w, alloc_fire, LOC_OVF));
    if (produced) begin
      if (got_status[BA_PROBE][t_w] != RS_DONE || got_status[BA_PROT][t_p] != RS_DONE)
        fail("a protect of the redo case was refused");
      if (rows_after_to(h_w, alloc_fire, LOC_OVF) != ROWS_PER_LINE)
        fail($sformatf("protect of window %0d as the fourth protected way did not move it to the overflow store", h_w));
    end

    // Release both protects
    if (got_status[BA_PROT][t_p] == RS_DONE) expect_op(BA_PROT, op(OP_UNPROTECT, h_p), RS_DONE, "unprotect");
    if (t_w >= 0 && got_status[BA_PROBE][t_w] == RS_DONE)
      expect_op(BA_PROBE, op(OP_UNPROTECT, h_w), RS_DONE, "unprotect");
    wait_idle();
  endtask

  task automatic check_protect_redo();
    logic produced;
    $display("  victim redo of a protect behind a reservation of a waiting protect");
    for (int u = 0; u < 4; u++) redo_other_sets[u] = new_set();
    produced = 1'b0;
    for (int attempt = 0; attempt < 3 && !produced; attempt++) protect_redo_attempt(attempt, produced);
    if (!produced) fail("protect redo case not produced in three attempts");
  endtask

  function automatic int rows_after_to(input handle_t h, input int from, input loc_kind_e kind);
    int n;
    n = 0;
    foreach (writes[i]) if (writes[i].handle == h && writes[i].cycle > from && writes[i].kind == kind) n++;
    return n;
  endfunction

  // ---------------------------------------------------------------------------
  // 4. Count row reads with zero-from applied
  // ---------------------------------------------------------------------------
  task automatic check_count_rows();
    int s;
    handle_t h_orig, h_recip;
    header_t x;
    row_t stored [8];
    resp_status_e st;
    int t, flushes;
    logic [6:0] zf [4];
    $display("  count row reads with zero-from applied");
    s = new_set();
    h_orig = hs(s, 0);
    h_recip = hs(s, 1);
    zf = '{7'd0, 7'd17, 7'd63, ZERO_FROM_NONE};
    x = base_header(h_orig, ROLE_ORIGINATOR);
    x.link_mask = 4'b1000;
    for (int j = 0; j < 4; j++) x.zero_from[j] = zf[j];
    table_window(h_orig, x);
    x = base_header(h_recip, ROLE_RECIPIENT);
    x.link_mask = 4'b1000;
    table_window(h_recip, x);
    for (int k = 0; k < 8; k++) stored[k] = sdram.table_rows[int'(h_orig) * 8 + k];

    for (int i = 0; i < 2; i++) begin
      handle_t h;
      h = (i == 0) ? h_orig : h_recip;
      for (int k = 4; k < 8; k++) begin
        cache_req_t q;
        row_t e;
        int wrong;
        q = op(OP_ROW_READ, h);
        q.row = 3'(k);
        do_op(REQ_HOST, q, st, t);
        e = sdram.table_rows[int'(h) * 8 + k];
        if (i == 0)
          for (int c = 0; c < 64; c++) if (7'(c) >= zf[k - 4]) e[3 * c +: 3] = 3'd0;
        wrong = 0;
        for (int c = 0; c < 64; c++) if (got_row[REQ_HOST][t][0][3 * c +: 3] != e[3 * c +: 3]) wrong++;
        if (st != RS_DONE) fail($sformatf("row read %0d of handle %0d answered %0d", k, h, st));
        else if (got_row[REQ_HOST][t][0] != e)
          fail($sformatf("%s row %0d (zero-from %0d): %0d counts differ, bits [255:192] %s", i == 0 ? "originator" : "recipient",
                         k, zf[k - 4], wrong,
                         got_row[REQ_HOST][t][0][255:192] == e[255:192] ? "as stored" : "differ"));
        else $display("    %s row %0d read as expected%s", i == 0 ? "originator" : "recipient", k,
                      i == 0 ? $sformatf(", counts from offset %0d read as 0", zf[k - 4]) : "");
      end
    end

    // Close the originator window, so that its line is dirty, and write it
    // back through a flush of its radio
    expect_op(REQ_HOST, op(OP_CLOSE, h_orig), RS_DONE, "close");
    wait_idle();

    // Wait out the grace of the recipient window's install first, because
    // the directory watch takes a flush visit's invalidation for a victim
    steps(GRACE);
    flushes = 0;
    flush_req[3] = 1'b1;
    for (int n = 0; n < 20000 && flushes == 0; n++) begin
      step();
      if (flush_done[3]) flushes++;
    end
    flush_req[3] = 1'b0;
    wait_idle();
    if (flushes == 0) fail("flush of radio 3 did not finish");
    for (int k = 1; k < 8; k++)
      if (sdram.table_rows[int'(h_orig) * 8 + k] != stored[k])
        fail($sformatf("write-back of handle %0d changed stored row %0d", h_orig, k));
    begin
      header_t back;
      back = row0_header(sdram.table_rows[int'(h_orig) * 8]);
      if (back.zero_from != table_hdr[h_orig].zero_from || back.open)
        fail($sformatf("write-back of handle %0d: header zero-from or open differs", h_orig));
    end
    if (sdram.served_writes == 0) fail("no write-back was served");
    $display("    write-back after the flush keeps the stored count rows and zero-from");
  endtask

  // ---------------------------------------------------------------------------
  // 5. S1b recheck of a way match
  // ---------------------------------------------------------------------------
  // The way of X is the only victim of its set. A host open of Y takes it in
  // S2 in the cycle in which a lookup of X is in S1a, whose raw directory
  // read still shows X.
  int recheck_races = 0;

  task automatic check_recheck();
    $display("  S1b recheck of a way match against the S2 write of the S1a cycle");
    for (int o = 0; o < 7; o++) begin
      int s, t_open, t_look, g_look, s2_open;
      handle_t h_x, h_y;
      cache_req_t q;
      resp_status_e want;
      s = new_set();
      for (int j = 0; j < 3; j++) begin open_window(hs(s, j)); protect(hs(s, j)); end
      h_x = hs(s, 3);
      h_y = hs(s, 4);
      fetch(h_x);
      wait_idle();
      steps(GRACE + 10);
      q = op(OP_OPEN, h_y);
      q.open_header = table_hdr[h_y];
      t_open = present(REQ_HOST, q);
      t_look = -1;
      for (int n = 0; n < 200 && (t_look < 0 || pending[BA_PROBE][t_look] || pending[REQ_HOST][t_open]); n++) begin
        if (n == o) t_look = present(BA_PROBE, op(OP_LOOKUP, h_x));
        step();
      end
      wait_idle();
      g_look = grant_cyc[BA_PROBE][t_look];
      s2_open = s2_cyc[REQ_HOST][t_open];
      // The lookup misses only when the open took the way before it
      want = (got_status[REQ_HOST][t_open] == RS_DONE && s2_cyc[BA_PROBE][t_look] > s2_open) ? RS_MISS : RS_DONE;
      if (got_status[REQ_HOST][t_open] == RS_DONE && g_look + 1 == s2_open) recheck_races++;
      $display("    lookup presented %0d after the open: in S1a %0d cycles after the open's S2, open answered %0d, lookup %0d, expected %0d",
               o, g_look + 1 - s2_open, got_status[REQ_HOST][t_open], got_status[BA_PROBE][t_look], want);
      if (got_status[BA_PROBE][t_look] != want)
        fail($sformatf("lookup of handle %0d in S1a %0d cycles after the S2 write that retagged its way answered %0d, expected %0d",
                       h_x, g_look + 1 - s2_open, got_status[BA_PROBE][t_look], want));
    end
    $display("  lookups in S1a in the cycle of the S2 write that retagged their way: %0d", recheck_races);
    if (recheck_races == 0) fail("no lookup was in S1a in the cycle of the retagging S2 write");
  endtask

  // ---------------------------------------------------------------------------
  // 6. No second victim while a way is emptied
  // ---------------------------------------------------------------------------
  // A set holds one dirty line D and three clean lines, with the pseudo-LRU
  // pointing at D. A fetch of a fifth window X asks for D's eviction, whose
  // rows are held back by a flood of main sequences, and a BA read of a sixth
  // window Y misses in the set while they are read. From the eviction's S2
  // to the S2 of the cycle of its last row write, no other line of the set
  // may change its tag or leave.
  int       empty_set = -1;
  int       empty_way;
  handle_t  empty_handle;
  handle_t  empty_waiting [2];
  int       empty_from;
  int       empty_rows;
  int       empty_last;
  int       empty_retries;
  int       empty_replaced;
  set_dir_t empty_prev;

  always @(negedge clk) begin
    if (rst_n && empty_set >= 0) begin
      set_dir_t d;
      int s2_at;

      // Eviction S2 and its row writes into the write-back entry
      if (dut.s2_fire && dut.s2.internal && dut.s2.ireq.kind == IK_EVICT && dut.s2.handle == empty_handle
          && empty_from < 0)
        empty_from = cyc;
      if (dut.s6.valid && dut.s6.wr && dut.s6.handle == empty_handle && dut.s6.wr_loc.kind == LOC_WB
          && empty_from >= 0 && empty_last < 0) begin
        empty_rows++;
        if (empty_rows == ROWS_PER_LINE) empty_last = cyc;
      end

      // Retries of the waiting requests while the way is emptied
      if (dut.s2_fire && dut.s2.internal && dut.s2.ireq.kind == IK_ALLOC && empty_from >= 0 && empty_last < 0
          && (dut.s2.handle == empty_waiting[0] || dut.s2.handle == empty_waiting[1]))
        empty_retries++;

      // Directory changes of the other ways, written at S2 in the cycle before
      d = dut.u_dir.mem[empty_set];
      s2_at = cyc - 1;
      for (int w = 0; w < CACHE_WAYS; w++) begin
        way_dir_t o, n;
        o = empty_prev.way[w];
        n = d.way[w];
        if (w != empty_way && line_valid(o.state) && (n.tag != o.tag || !line_valid(n.state))
            && empty_from >= 0 && s2_at > empty_from && (empty_last < 0 || s2_at <= empty_last)) begin
          empty_replaced++;
          fail($sformatf("set %0d way %0d (handle %0d, %s) became handle %0d, %s, at S2 cycle %0d, %0d cycles after the eviction of handle %0d from way %0d, with %0d of its 8 rows written",
                         empty_set, w, handle_of(set_t'(empty_set), o.tag), o.state.name(),
                         handle_of(set_t'(empty_set), n.tag), n.state.name(), s2_at, s2_at - empty_from, empty_handle,
                         empty_way, empty_rows));
        end
      end
      empty_prev = d;
    end
  end

  function automatic int way_of(input int s, input handle_t h);
    set_dir_t d;
    d = dut.u_dir.mem[s];
    for (int w = 0; w < CACHE_WAYS; w++)
      if (d.way[w].state != LS_INVALID && d.way[w].tag == tag_of(h)) return w;
    return -1;
  endfunction

  task automatic touch(input handle_t h);
    cache_req_t q;
    q = op(OP_ROW_READ, h);
    q.row = 3'd1;
    expect_op(REQ_HOST, q, RS_DONE, "row read");
  endtask

  task automatic emptied_attempt(output logic produced);
    int s, t_x, t_y, pres, g, n, y_s2;
    handle_t h_x, h_y;
    handle_t in_way [CACHE_WAYS];
    s = new_set();
    empty_handle = hs(s, 0);
    open_window(empty_handle);
    for (int j = 1; j < 4; j++) fetch(hs(s, j));
    wait_idle();
    empty_way = way_of(s, empty_handle);
    for (int j = 0; j < 4; j++) in_way[way_of(s, hs(s, j))] = hs(s, j);

    // Point the pseudo-LRU at the dirty way: touch its neighbour, then a
    // way of the other half
    touch(in_way[empty_way ^ 1]);
    touch(in_way[empty_way ^ 2]);
    wait_idle();
    steps(GRACE + 10);

    h_x = hs(s, 4);
    h_y = hs(s, 5);
    empty_waiting = '{h_x, h_y};
    empty_from = -1;
    empty_rows = 0;
    empty_last = -1;
    empty_retries = 0;
    empty_replaced = 0;
    empty_prev = dut.u_dir.mem[s];
    empty_set = s;
    woken_cyc[h_x] = -1;
    woken_cyc[h_y] = -1;

    // Ask for the eviction of D with a fetch of X
    pres = cyc;
    t_x = present(REQ_HOST, op(OP_FETCH, h_x));
    g = -1;
    for (n = 0; n < 500 && g < 0; n++) begin
      step();
      if (int_grant_kind[1] == IK_EVICT && int_grant_cyc[1] > pres) g = int_grant_cyc[1];
    end
    produced = 1'b0;
    if (g < 0 || int_grant_handle[1] != empty_handle) begin
      $display("    attempt in set %0d not produced: %s", s,
               g < 0 ? "no eviction" : $sformatf("the eviction took handle %0d, not the dirty line", int_grant_handle[1]));
      wait_idle();
      empty_set = -1;
      return;
    end

    // Miss Y in the set while the rows wait behind a flood
    t_y = present(BA_PRED, ba_read5(h_y));
    for (n = 0; n < 150; n++) begin step(); flood_step(); end
    n = 0;
    while (n < 3000 && (woken_cyc[h_x] < 0 || woken_cyc[h_y] < 0)) begin step(); n++; end
    wait_idle();
    empty_set = -1;

    y_s2 = s2_cyc[BA_PRED][t_y];
    produced = empty_from >= 0 && empty_last >= 0 && y_s2 > empty_from && y_s2 <= empty_last;
    $display("    eviction of handle %0d emptied way %0d of set %0d from its S2 for %0d cycles, miss of handle %0d in S2 %0d cycles after the eviction's, %0d retries of the waiting requests meanwhile, %0d other lines replaced",
             empty_handle, empty_way, s, empty_last - empty_from, h_y, y_s2 - empty_from, empty_retries,
             empty_replaced);
    if (woken_cyc[h_x] < 0 || woken_cyc[h_y] < 0)
      fail($sformatf("handles %0d and %0d of set %0d were not both installed after the eviction", h_x, h_y, s));
    else
      $display("    afterwards handle %0d is in way %0d and handle %0d in way %0d", h_x, way_of(s, h_x), h_y,
               way_of(s, h_y));
    if (got_status[BA_PRED][t_y] != RS_MISS)
      fail($sformatf("BA read of uncached handle %0d answered %0d", h_y, got_status[BA_PRED][t_y]));
  endtask

  task automatic check_emptied();
    logic produced;
    $display("  no second victim while a way is emptied");
    produced = 1'b0;
    for (int attempt = 0; attempt < 2 && !produced; attempt++) emptied_attempt(produced);
    if (!produced) fail("no miss reached S2 while a way of its set was emptied");
  endtask

  // ---------------------------------------------------------------------------
  // 7. Flush visit whose line header is written in S1a to S2
  // ---------------------------------------------------------------------------
  // Seven dirty lines, each at way 0 of a set of its own, are used by radio 2,
  // alone or with radio 0. During a walk of radio 2 a one-row record of each
  // line is timed from the visits two places before it, so that its header
  // write at S6 falls from 1 cycle before to 5 cycles after the line's visit
  // enters S1a. A visit whose line header is written while it is in S1a to
  // S2 must try the line again.
  localparam int FLUSH_RADIO = 2;
  localparam int FLUSH_LINES = 7;

  typedef struct packed {
    int        cycle;
    int_kind_e kind;
    int        pos;
  } flush_grant_t;
  typedef struct packed {
    int cycle;
    int pos;
    int stage;   // stage of a visit of the line, S1a = 0 to S2 = 4, -1 if none
  } hdr_write_t;
  logic         flush_watch = 1'b0;
  flush_grant_t flush_grants [$];
  hdr_write_t   hdr_writes [$];

  function automatic int pos_of(input loc_t loc, input set_t set);
    return loc.kind == LOC_OVF ? CACHE_SETS * CACHE_WAYS + int'(loc.index) : int'(set) * CACHE_WAYS + int'(loc.index[1:0]);
  endfunction

  function automatic logic visit_of(input front_t x, input int pos);
    return x.valid && x.internal && x.ireq.kind == IK_FLUSH && pos_of(x.ireq.loc, x.set) == pos;
  endfunction

  always @(negedge clk) begin
    if (rst_n && flush_watch) begin
      if (dut.grant[REQ_FLUSH])
        flush_grants.push_back('{cycle: cyc, kind: dut.int_req[2].kind, pos: pos_of(dut.int_req[2].loc, dut.int_req[2].set)});
      if (dut.s6.valid && dut.s6.hdr_wr && dut.s6.hdr_loc.kind != LOC_WB) begin
        int pos, stage;
        front_t stages [5];
        pos = pos_of(dut.s6.hdr_loc, dut.s6.set);
        stages = '{dut.s1, dut.s1b, dut.s1c, dut.s1d, dut.s2};
        stage = -1;
        for (int i = 4; i >= 0; i--) if (visit_of(stages[i], pos)) stage = i;
        hdr_writes.push_back('{cycle: cyc, pos: pos, stage: stage});
      end
    end
  end

  function automatic cache_req_t record1(input handle_t h);
    cache_req_t x;
    x = op(OP_RECIPIENT, h);
    x.base_sn  = SN_W'($urandom_range(0, 4095));
    x.bitmap_a = {$urandom, $urandom} & ~64'h3;
    x.bitmap_b = {$urandom, $urandom};
    return x;
  endfunction

  handle_t flush_line [FLUSH_LINES];
  int      flush_line_set [FLUSH_LINES];
  header_t flush_model [FLUSH_LINES];
  int      flush_flagged [5];

  // Apply a record to a line and to its model header
  task automatic flush_record(input int i);
    cache_req_t x;
    resp_status_e st;
    int t;
    x = record1(flush_line[i]);
    do_op(REQ_WIN0 + i % 4, x, st, t);
    if (st != RS_DONE) fail($sformatf("record of handle %0d answered %0d", flush_line[i], st));
    else flush_model[i] = tb_plan(x, flush_model[i]).new_header;
  endtask

  task automatic flush_walk(input int attempt, output logic produced);
    int sched [FLUSH_LINES];
    int t_rec [FLUSH_LINES];
    logic done;
    int n;
    string names [5] = '{"S1a", "S1b", "S1c", "S1d", "S2"};
    logic seen [5];

    flush_grants.delete();
    hdr_writes.delete();
    for (int i = 0; i < FLUSH_LINES; i++) begin sched[i] = -1; t_rec[i] = -1; end
    for (int k = 0; k < 5; k++) seen[k] = 1'b0;
    wait_idle();
    flush_watch = 1'b1;
    flush_req[FLUSH_RADIO] = 1'b1;
    done = 1'b0;
    for (n = 0; n < 30000 && !done; n++) begin
      step();
      if (flush_done[FLUSH_RADIO]) done = 1'b1;

      // Time each record from the visit two places before its line, using
      // the spacing of the visits before that one
      if (flush_grants.size() >= 2) begin
        flush_grant_t a, b;
        a = flush_grants[flush_grants.size() - 1];
        b = flush_grants[flush_grants.size() - 2];
        for (int i = 0; i < FLUSH_LINES; i++)
          if (sched[i] < 0 && a.kind == IK_FLUSH && a.pos == flush_line_set[i] * CACHE_WAYS - 2 && b.pos == a.pos - 1)
            sched[i] = a.cycle + 2 * (a.cycle - b.cycle) - 10 + (i + attempt) % FLUSH_LINES - 1;
      end
      for (int i = 0; i < FLUSH_LINES; i++)
        if (sched[i] == cyc) t_rec[i] = present(REQ_WIN0 + i % 4, record1(flush_line[i]));
    end
    flush_req[FLUSH_RADIO] = 1'b0;
    if (!done) fail($sformatf("flush of radio %0d did not finish", FLUSH_RADIO));
    wait_idle();
    flush_watch = 1'b0;

    // Model headers of the records applied during the walk
    for (int i = 0; i < FLUSH_LINES; i++) begin
      if (t_rec[i] < 0) fail($sformatf("the record of handle %0d was never presented during the walk", flush_line[i]));
      else if (got_status[REQ_WIN0 + i % 4][t_rec[i]] != RS_DONE)
        fail($sformatf("record of handle %0d during the walk answered %0d", flush_line[i],
                       got_status[REQ_WIN0 + i % 4][t_rec[i]]));
      else flush_model[i] = tb_plan(sent[REQ_WIN0 + i % 4][t_rec[i]], flush_model[i]).new_header;
    end

    // Match each header write with the visit of its line and that visit's outcome
    foreach (hdr_writes[j]) begin
      int i, visit, after, offset;
      string outcome, where;
      i = -1;
      for (int k = 0; k < FLUSH_LINES; k++) if (hdr_writes[j].pos == flush_line_set[k] * CACHE_WAYS) i = k;
      if (i < 0) continue;
      // The latest visit of the line granted before the write, or else the
      // first one after it, and the next grant of the slot
      visit = -1;
      foreach (flush_grants[k])
        if (flush_grants[k].kind == IK_FLUSH && flush_grants[k].pos == hdr_writes[j].pos
            && (flush_grants[k].cycle < hdr_writes[j].cycle || visit < 0)) visit = k;
      if (visit < 0) continue;
      offset = hdr_writes[j].cycle - (flush_grants[visit].cycle + 1);
      after = visit + 1;
      if (after >= flush_grants.size()) outcome = "none";
      else if (flush_grants[after].kind == IK_FLUSH && flush_grants[after].pos == flush_grants[visit].pos)
        outcome = "tried the line again";
      else if (flush_grants[after].kind == IK_EVICT) outcome = "asked for the eviction";
      else outcome = "moved on";
      if (hdr_writes[j].stage >= 0) where = $sformatf("%0d cycles after its visit entered S1a (visit in %s)", offset,
                                                      names[hdr_writes[j].stage]);
      else if (offset < 0) where = $sformatf("%0d cycles before its visit entered S1a", -offset);
      else where = $sformatf("%0d cycles after its visit entered S1a (visit past S2)", offset);
      $display("    line of handle %0d: header written at S6 %s, visit %s", flush_line[i], where, outcome);
      if (hdr_writes[j].stage >= 0) begin
        seen[hdr_writes[j].stage] = 1'b1;
        flush_flagged[hdr_writes[j].stage]++;
        if (outcome != "tried the line again")
          fail($sformatf("flush visit of handle %0d granted at cycle %0d: its header was written at S6 in cycle %0d while the visit was in %s, and the visit %s",
                         flush_line[i], flush_grants[visit].cycle, hdr_writes[j].cycle, names[hdr_writes[j].stage],
                         outcome));
      end
    end
    produced = seen[0] && seen[1];

    // Check the lines: one that radio 0 uses too stays cached as clean, one
    // that radio 2 used alone leaves, and the table and the cache hold the
    // model header
    for (int i = 0; i < FLUSH_LINES; i++) begin
      resp_status_e st;
      int t;
      logic shared;
      header_t back;
      set_dir_t d;
      shared = flush_model[i].link_mask[0];
      do_op(BA_PROBE, op(OP_LOOKUP, flush_line[i]), st, t);
      back = row0_header(sdram.table_rows[int'(flush_line[i]) * 8]);
      d = dut.u_dir.mem[flush_line_set[i]];
      if (back != flush_model[i])
        fail($sformatf("table header of handle %0d after the walk differs from the model (WinStart %0d, expected %0d)",
                       flush_line[i], back.win_start, flush_model[i].win_start));
      if (shared && st != RS_DONE) fail($sformatf("shared line of handle %0d left the cache in the walk", flush_line[i]));
      else if (shared && got_header[BA_PROBE][t] != flush_model[i])
        fail($sformatf("cached header of handle %0d after the walk differs from the model", flush_line[i]));
      else if (shared && d.way[0].state != LS_CLEAN)
        fail($sformatf("shared line of handle %0d is not clean after the walk", flush_line[i]));
      else if (!shared && st != RS_MISS) fail($sformatf("line of handle %0d used by radio %0d alone stayed cached",
                                                        flush_line[i], FLUSH_RADIO));
    end
    $display("    walk %0d: flush_done came, tables hold the model headers, %0d shared lines stay clean and %0d leave",
             attempt, (FLUSH_LINES + 1) / 2, FLUSH_LINES / 2);
  endtask

  task automatic check_flush_retry();
    logic produced;
    $display("  flush visit whose line header is written while it is in S1a to S2");
    for (int k = 0; k < 5; k++) flush_flagged[k] = 0;
    for (int i = 0; i < FLUSH_LINES; i++) begin
      header_t x;
      flush_line_set[i] = new_set();
      flush_line[i] = hs(flush_line_set[i], 0);
      x = base_header(flush_line[i], ROLE_RECIPIENT);
      x.link_mask = (i % 2 == 0) ? 4'b0101 : 4'b0100;
      table_window(flush_line[i], x);
      open_window(flush_line[i]);
      flush_model[i] = x;
      if (way_of(flush_line_set[i], flush_line[i]) != 0)
        fail($sformatf("window %0d of a fresh set is not in way 0", flush_line[i]));
    end
    produced = 1'b0;
    for (int attempt = 0; attempt < 3 && !produced; attempt++) begin
      // Make every line dirty again, reopening those that left
      if (attempt > 0)
        for (int i = 0; i < FLUSH_LINES; i++)
          if (flush_model[i].link_mask[0]) flush_record(i);
          else begin
            table_hdr[flush_line[i]] = flush_model[i];
            open_window(flush_line[i]);
          end
      flush_walk(attempt, produced);
    end
    $display("  header writes during a visit: %0d in S1a, %0d in S1b, %0d in S1c, %0d in S1d, %0d in S2",
             flush_flagged[0], flush_flagged[1], flush_flagged[2], flush_flagged[3], flush_flagged[4]);
    if (!produced) fail("no header write fell in the S1a and S1b cycles of a visit in three walks");
  endtask

  // ---------------------------------------------------------------------------
  // 8. Install grace length at S1c
  // ---------------------------------------------------------------------------
  // Three protected ways and one way W. Each step installs a window in W and
  // presents a fetch of another window of the set so that it is in S1c a
  // chosen number of cycles after the install's S2, then checks whether its
  // S2 takes W. A bisection finds the earliest S1c cycle that may take the
  // way, and the flag must have held through cycle 71 (Evictions and
  // write-back, the grace table).
  localparam int GRACE_AT_S1C = 71;

  int      inst_s2_cyc [NUM_WINDOWS];
  int      s1c_cyc [NUM_WINDOWS];

  always @(negedge clk) begin
    if (rst_n) begin
      if (dut.s2_fire && dut.s2.internal && dut.s2.ireq.kind == IK_INSTALL) inst_s2_cyc[dut.s2.handle] = cyc;
      if (dut.s1c.valid && !dut.s1c.internal) s1c_cyc[dut.s1c.handle] = cyc;
    end
  end

  task automatic check_grace_length();
    int s, w, lo, hi, t, n, k, at, offset;
    handle_t h_prev, h_next;
    logic took, consistent;
    string result;
    $display("  install grace length at S1c");
    s = new_set();
    for (int j = 0; j < 3; j++) begin open_window(hs(s, j)); protect(hs(s, j)); end
    wait_idle();
    h_prev = hs(s, 3);
    inst_s2_cyc[h_prev] = -1;
    void'(present(REQ_HOST, op(OP_FETCH, h_prev)));
    for (n = 0; n < 3000 && inst_s2_cyc[h_prev] < 0; n++) step();
    w = way_of(s, h_prev);
    if (inst_s2_cyc[h_prev] < 0 || w < 0) begin
      fail($sformatf("the fetch of handle %0d into set %0d was not installed", h_prev, s));
      return;
    end

    // Largest S1c offset that was refused, smallest that took the way
    lo = 16;
    hi = 128;
    consistent = 1'b1;
    for (int j = 0; j < 12 && hi - lo > 1; j++) begin
      k = (lo + hi) / 2;
      h_next = hs(s, 4 + j);
      at = inst_s2_cyc[h_prev] + k - 5;
      while (cyc < at) step();
      inst_s2_cyc[h_next] = -1;
      s1c_cyc[h_next] = -1;
      t = present(REQ_HOST, op(OP_FETCH, h_next));
      for (n = 0; n < 100 && s2_cyc[REQ_HOST][t] < 0; n++) step();
      if (s2_cyc[REQ_HOST][t] < 0 || s1c_cyc[h_next] < 0) begin
        fail($sformatf("the fetch of handle %0d did not reach S2", h_next));
        break;
      end
      took = way_of(s, h_next) == w;
      offset = s1c_cyc[h_next] - inst_s2_cyc[h_prev];
      result = took ? "takes the way" : "is refused";
      $display("    fetch in S1c %0d cycles after the install's S2 of handle %0d %s", offset, h_prev, result);
      if (took && offset <= lo || !took && offset >= hi) consistent = 1'b0;
      if (took && offset < hi) hi = offset;
      if (!took && offset > lo) lo = offset;
      // Wait for the fetch's install, at once or after a retry, which the next step measures from
      for (n = 0; n < 3000 && inst_s2_cyc[h_next] < 0; n++) step();
      if (inst_s2_cyc[h_next] < 0 || way_of(s, h_next) != w) begin
        fail($sformatf("the fetch of handle %0d was not installed in way %0d", h_next, w));
        break;
      end
      h_prev = h_next;
    end
    wait_idle();
    $display("    install grace at S1c: refused up to %0d cycles after the install's S2, taken from %0d (derived bound %0d)",
             lo, hi, GRACE_AT_S1C);
    if (!consistent) fail("a fetch took the way earlier than a refused one");
    if (hi - lo != 1) fail($sformatf("install grace not bracketed to one cycle (refused at %0d, taken at %0d)", lo, hi));
    else if (hi - 1 < GRACE_AT_S1C)
      fail($sformatf("the way installed in set %0d was taken by a request in S1c %0d cycles after the install's S2, the grace must hold through %0d",
                     s, hi, GRACE_AT_S1C));
  endtask

  // ---------------------------------------------------------------------------
  // 9. Kind of a fill that a protect reserves while a demand request waits
  // ---------------------------------------------------------------------------
  // Three protected ways and a fourth way just installed, so no way can be
  // a victim for 80 cycles. A record of another window P misses and its
  // demand request waits in the line engine. A protect of P then reserves
  // an overflow line, and its fill must go to SDRAM as a demand fill, because
  // a record is parked on P (specification, Fills and priorities).
  sdram_cmd_t fill_cmd [NUM_WINDOWS];
  int         fill_cmd_cyc [NUM_WINDOWS];
  int         unprotected_events = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      if (cmd_valid && cmd_ready && cmd.cmd != SC_WRITEBACK) begin
        fill_cmd[cmd.handle] = cmd;
        fill_cmd_cyc[cmd.handle] = cyc;
      end
      if (events[CG_UNPROTECTED]) unprotected_events++;
    end
  end

  function automatic string kind_name(input sdram_cmd_e k);
    if (k == SC_DEMAND_FILL) return "a demand fill";
    if (k == SC_PREFETCH_FILL) return "a prefetch fill";
    return "a write-back";
  endfunction

  // A demand request of the handle in the line engine's queue
  function automatic logic demand_waiting(input handle_t h);
    logic [4:0] i;
    for (i = dut.u_line_engine.demq_rd; i != dut.u_line_engine.demq_wr; i++)
      if (dut.u_line_engine.demq[i[3:0]].handle == h) return 1'b1;
    return 1'b0;
  endfunction

  task automatic fill_kind_attempt(input int attempt, output logic produced);
    int s, n, t_rec, t_prot, prot_s2;
    handle_t h_young, h_p;
    logic waiting_at_s2;
    s = new_set();
    for (int j = 0; j < 3; j++) begin open_window(hs(s, j)); protect(hs(s, j)); end
    wait_idle();
    h_young = hs(s, 3);
    h_p = hs(s, 4);
    inst_s2_cyc[h_young] = -1;
    fill_cmd_cyc[h_p] = -1;
    void'(present(REQ_HOST, op(OP_FETCH, h_young)));
    for (n = 0; n < 3000 && inst_s2_cyc[h_young] < 0; n++) step();

    // Record that misses while the fourth way is young, then the protect
    woken_cyc[h_p] = -1;
    t_rec = present(WIN_MEAS, record4(h_p));
    wait_done(WIN_MEAS, t_rec);
    t_prot = present(BA_PROT, op(OP_PROTECT, h_p));
    prot_s2 = -1;
    waiting_at_s2 = 1'b0;
    for (n = 0; n < 3000 && (pending[BA_PROT][t_prot] || fill_cmd_cyc[h_p] < 0); n++) begin
      step();
      if (prot_s2 < 0 && s2_cyc[BA_PROT][t_prot] >= 0) begin
        prot_s2 = s2_cyc[BA_PROT][t_prot];
        waiting_at_s2 = demand_waiting(h_p);
      end
    end
    produced = got_status[WIN_MEAS][t_rec] == RS_MISS && waiting_at_s2 && !pending[BA_PROT][t_prot]
               && got_status[BA_PROT][t_prot] == RS_DONE && fill_cmd_cyc[h_p] > prot_s2;
    if (!produced)
      $display("    attempt %0d not produced: record answered %0d, demand request waiting at the protect's S2 %0d, protect answered %0d, fill command at %0d",
               attempt, got_status[WIN_MEAS][t_rec], waiting_at_s2, got_status[BA_PROT][t_prot], fill_cmd_cyc[h_p]);
    else begin
      $display("    attempt %0d: record of handle %0d missed %0d cycles after the install of handle %0d, protect in S2 at %0d with the demand request waiting, fill command %0d cycles later sent as %s",
               attempt, h_p, s2_cyc[WIN_MEAS][t_rec] - inst_s2_cyc[h_young], h_young, prot_s2,
               fill_cmd_cyc[h_p] - prot_s2, kind_name(fill_cmd[h_p].cmd));
      if (fill_cmd[h_p].cmd != SC_DEMAND_FILL)
        fail($sformatf("fill of handle %0d sent as a prefetch fill while its demand request waited", h_p));
    end

    // Apply the parked record, then release every protect
    for (n = 0; n < 3000 && woken_cyc[h_p] < 0; n++) step();
    expect_op(WIN_MEAS, record4(h_p), RS_DONE, "record after the wake");
    if (got_status[BA_PROT][t_prot] == RS_DONE) expect_op(BA_PROT, op(OP_UNPROTECT, h_p), RS_DONE, "unprotect");
    for (int j = 0; j < 3; j++) expect_op(BA_PROT, op(OP_UNPROTECT, hs(s, j)), RS_DONE, "unprotect");
    wait_idle();
  endtask

  task automatic check_fill_kind();
    logic produced;
    $display("  fill command of a protect's reservation while a demand request of its window waits");
    for (int h = 0; h < NUM_WINDOWS; h++) fill_cmd_cyc[h] = -1;
    produced = 1'b0;
    for (int attempt = 0; attempt < 3 && !produced; attempt++) fill_kind_attempt(attempt, produced);
    if (!produced) fail("fill kind case not produced in three attempts");
  endtask

  // ---------------------------------------------------------------------------
  // 10. Protect of a window whose way is filling, in a set with three
  //     protected ways
  // ---------------------------------------------------------------------------
  // A fetch reserves the fourth way for F, and a protect of F is presented
  // while the way fills. The overflow store has free lines, so the protect
  // must not be refused (specification, Protection). It waits, and once F is
  // installed it moves F into the overflow store with count 1. A host open
  // of a window of another set is presented when the protect's try with the
  // move comes up, so that the two sequences meet at S0.
  int spare_overlaps = 0;

  always @(negedge clk)
    if (rst_n && dut.s2.valid && dut.s2_spare && dut.spare_busy && !dut.ins_active) spare_overlaps++;

  task automatic filling_protect_attempt(input int attempt, output logic produced);
    int s, n, t_f, t_prot, t_open, events_at_start, ovf_rows, retries, inst, overlaps_at_start;
    handle_t h_f, h_open;
    logic filling_at_s2;
    s = new_set();
    h_open = hs(new_set(), 0);
    for (int j = 0; j < 3; j++) begin open_window(hs(s, j)); protect(hs(s, j)); end
    wait_idle();
    h_f = hs(s, 3);
    inst_s2_cyc[h_f] = -1;
    events_at_start = unprotected_events;
    t_f = present(REQ_HOST, op(OP_FETCH, h_f));
    wait_done(REQ_HOST, t_f);

    // The protect reaches S2 while the way is filling
    t_prot = present(BA_PROT, op(OP_PROTECT, h_f));
    filling_at_s2 = 1'b0;
    retries = 0;
    t_open = -1;
    overlaps_at_start = spare_overlaps;
    for (n = 0; n < 3000 && (pending[BA_PROT][t_prot] || (t_open >= 0 && pending[REQ_HOST][t_open])); n++) begin
      step();
      if (t_open < 0 && dut.int_valid[1] && dut.int_req[1].kind == IK_ALLOC && dut.int_req[1].handle == h_f
          && dut.int_req[1].move) begin
        cache_req_t x;
        x = op(OP_OPEN, h_open);
        x.open_header = table_hdr[h_open];
        t_open = present(REQ_HOST, x);
      end
      if (dut.s2_fire && !dut.s2.internal && dut.s2.requester == 4'(BA_PROT) && dut.s2.req.tag == 4'(t_prot))
        filling_at_s2 = dut.s2_cond.match_any && !dut.s2_cond.way_hit && dut.s2_cond.count_zero
                        && dut.s2_choice.prot3;
      if (dut.s2_fire && dut.s2.internal && dut.s2.ireq.kind == IK_ALLOC && dut.s2.handle == h_f) retries++;
    end
    inst = inst_s2_cyc[h_f];
    wait_idle();
    produced = filling_at_s2 && !pending[BA_PROT][t_prot];
    ovf_rows = inst >= 0 ? rows_after_to(h_f, inst, LOC_OVF) : 0;
    if (!produced)
      $display("    attempt %0d not produced: way filling at the protect's S2 %0d, protect answered %0d",
               attempt, filling_at_s2, got_status[BA_PROT][t_prot]);
    else begin
      int c;
      c = -1;
      for (int i = 0; i < OVF_LINES; i++)
        if (dut.ovf_state[i] != LS_INVALID && dut.ovf_handle[i] == h_f) c = int'(dut.ovf_count[i]);
      $display("    attempt %0d: protect of the filling way of handle %0d answered %0d after %0d tries in the line engine, %0d rows moved to the overflow store, overflow count %0d, unprotected events %0d",
               attempt, h_f, got_status[BA_PROT][t_prot], retries, ovf_rows, c, unprotected_events - events_at_start);
      if (got_status[BA_PROT][t_prot] != RS_DONE)
        fail($sformatf("protect of handle %0d refused while its way filled and the overflow store had free lines", h_f));
      else if (ovf_rows != ROWS_PER_LINE || c != 1)
        fail($sformatf("protected window %0d not moved into the overflow store with count 1", h_f));
      if (unprotected_events != events_at_start) fail("CG_UNPROTECTED counted for a protect that was not refused");
      if (t_open < 0) fail("the waiting protect was never tried with the move");
      else begin
        $display("    host open presented with the protect's try with the move: answered %0d, S0 wait %0d, spare sequences overlapping in S2 %0d",
                 got_status[REQ_HOST][t_open], grant_cyc[REQ_HOST][t_open] - pres_cyc[REQ_HOST][t_open],
                 spare_overlaps - overlaps_at_start);
        if (got_status[REQ_HOST][t_open] != RS_DONE) fail($sformatf("open of handle %0d not done", h_open));
        if (spare_overlaps != overlaps_at_start) fail("a spare-cycle sequence reached S2 while another was inserted");
      end
    end

    if (got_status[BA_PROT][t_prot] == RS_DONE) expect_op(BA_PROT, op(OP_UNPROTECT, h_f), RS_DONE, "unprotect");
    for (int j = 0; j < 3; j++) expect_op(BA_PROT, op(OP_UNPROTECT, hs(s, j)), RS_DONE, "unprotect");
    wait_idle();
  endtask

  task automatic check_filling_protect();
    logic produced;
    $display("  protect of a filling way in a set with three protected ways");
    produced = 1'b0;
    for (int attempt = 0; attempt < 3 && !produced; attempt++) filling_protect_attempt(attempt, produced);
    if (!produced) fail("protect of a filling way not produced in three attempts");
  endtask

  // ---------------------------------------------------------------------------
  // Sets reused from earlier cases
  // ---------------------------------------------------------------------------
  // Every fresh set is taken by the cases above. The cases below take sets
  // that earlier cases left with three protected ways and one invalid way,
  // and use tags from 33 up, which no earlier case touches.
  logic reused [CACHE_SETS];

  function automatic int set_of_handle(input handle_t h);
    return int'(h[6:0] ^ {1'b0, h[12:7]});
  endfunction

  function automatic int prot3_set();
    for (int s = 0; s < next_set; s++) begin
      set_dir_t d;
      int prot, free;
      logic in_ovf;
      if (reused[s]) continue;
      d = dut.u_dir.mem[s];
      prot = 0;
      free = 0;
      for (int w = 0; w < CACHE_WAYS; w++) begin
        if (line_valid(d.way[w].state) && d.way[w].count != '0) prot++;
        if (d.way[w].state == LS_INVALID) free++;
      end
      in_ovf = 1'b0;
      for (int i = 0; i < OVF_LINES; i++)
        if (dut.ovf_state[i] != LS_INVALID && set_of_handle(dut.ovf_handle[i]) == s) in_ovf = 1'b1;
      if (prot == MAX_PROTECTED_WAYS && free == 1 && !in_ovf) begin
        reused[s] = 1'b1;
        return s;
      end
    end
    fail("no used set with three protected ways and an invalid way is left");
    return -1;
  endfunction

  // Read the eight rows of a window
  task automatic read_rows(input handle_t h, output row_t rows [8], output logic ok);
    ok = 1'b1;
    for (int k = 0; k < ROWS_PER_LINE; k++) begin
      cache_req_t q;
      resp_status_e st;
      int t;
      q = op(OP_ROW_READ, h);
      q.row = 3'(k);
      do_op(REQ_HOST, q, st, t);
      rows[k] = got_row[REQ_HOST][t][0];
      if (st != RS_DONE) ok = 1'b0;
    end
  endtask

  function automatic int ovf_line_of(input handle_t h);
    for (int i = 0; i < OVF_LINES; i++)
      if (dut.ovf_state[i] != LS_INVALID && dut.ovf_handle[i] == h) return i;
    return -1;
  endfunction

  function automatic int ovf_used();
    int n;
    n = 0;
    for (int i = 0; i < OVF_LINES; i++) if (dut.ovf_state[i] != LS_INVALID) n++;
    return n;
  endfunction

  int ovf_install_events = 0;

  always @(negedge clk) if (rst_n && events[CG_OVF_INSTALLS]) ovf_install_events++;

  // ---------------------------------------------------------------------------
  // 11. Protect of a filling way with the overflow store full
  // ---------------------------------------------------------------------------
  // In a set with three protected ways, protects of uncached windows of the
  // set reserve overflow lines until all 16 are taken, and a record makes
  // each of them dirty. A fetch then reserves the fourth way for F, and a
  // protect of F reaches S2 while the way fills. It must wait for the
  // install and then be refused (RS_NOROOM), with one CG_UNPROTECTED event
  // and no CG_OVF_INSTALLS event (specification, Protection). No overflow
  // line may change, F must stay in its way with count 0, and once one
  // overflow line is released a new protect of F must move it into the store.
  task automatic check_full_store_protect();
    int s, n, start_used, t_f, t_prot, inst, retries, unprot_start, ovf_start, lost;
    handle_t h_f;
    handle_t ovf_window [$];
    handle_t line_handle [OVF_LINES];
    line_state_e line_state [OVF_LINES];
    count_t line_count [OVF_LINES];
    row_t snapshot [OVF_LINES][8];
    row_t rows [8];
    logic ok, filling_at_s2;
    $display("  protect of a filling way with the overflow store full");
    wait_idle();
    s = prot3_set();
    if (s < 0) return;

    // Fill the overflow store with dirty lines of the set
    start_used = ovf_used();
    ovf_start = ovf_install_events;
    for (int k = 0; k < OVF_LINES - start_used; k++) begin
      handle_t h;
      h = hs(s, 33 + k);
      protect(h);
      expect_op(WIN_MEAS, record4(h), RS_DONE, "record of an overflow line");
      ovf_window.push_back(h);
    end
    wait_idle();
    $display("    set %0d: %0d overflow lines in use before, %0d protects reserved the rest, %0d CG_OVF_INSTALLS events, %0d lines in use",
             s, start_used, ovf_window.size(), ovf_install_events - ovf_start, ovf_used());
    if (ovf_used() != OVF_LINES) begin
      fail($sformatf("overflow store holds %0d lines after %0d protects, expected %0d", ovf_used(), ovf_window.size(),
                     OVF_LINES));
      return;
    end
    if (ovf_install_events - ovf_start != ovf_window.size())
      fail($sformatf("%0d CG_OVF_INSTALLS events for %0d windows placed in the overflow store",
                     ovf_install_events - ovf_start, ovf_window.size()));
    for (int i = 0; i < OVF_LINES; i++) begin
      line_handle[i] = dut.ovf_handle[i];
      line_state[i] = dut.ovf_state[i];
      line_count[i] = dut.ovf_count[i];
    end
    foreach (ovf_window[j]) begin
      read_rows(ovf_window[j], rows, ok);
      if (!ok) fail($sformatf("row read of overflow window %0d not done", ovf_window[j]));
      for (int k = 0; k < ROWS_PER_LINE; k++) snapshot[j][k] = rows[k];
    end
    wait_idle();

    // Protect F while its way fills
    h_f = hs(s, 32);
    inst_s2_cyc[h_f] = -1;
    unprot_start = unprotected_events;
    ovf_start = ovf_install_events;
    t_f = present(REQ_HOST, op(OP_FETCH, h_f));
    wait_done(REQ_HOST, t_f);
    t_prot = present(BA_PROT, op(OP_PROTECT, h_f));
    filling_at_s2 = 1'b0;
    retries = 0;
    for (n = 0; n < 3000 && (pending[BA_PROT][t_prot] || inst_s2_cyc[h_f] < 0); n++) begin
      step();
      if (dut.s2_fire && !dut.s2.internal && dut.s2.requester == 4'(BA_PROT) && dut.s2.req.tag == 4'(t_prot))
        filling_at_s2 = dut.s2_cond.match_any && !dut.s2_cond.way_hit && dut.s2_cond.count_zero
                        && dut.s2_choice.prot3;
      if (dut.s2_fire && dut.s2.internal && dut.s2.ireq.kind == IK_ALLOC && dut.s2.handle == h_f) retries++;
    end
    inst = inst_s2_cyc[h_f];
    wait_idle();
    $display("    protect of the filling way of handle %0d: way filling at its S2 %0d, answered %s %0d cycles after the install's S2 after %0d tries, CG_UNPROTECTED %0d, CG_OVF_INSTALLS %0d",
             h_f, filling_at_s2, got_status[BA_PROT][t_prot].name(), resp_cyc[BA_PROT][t_prot] - inst, retries,
             unprotected_events - unprot_start, ovf_install_events - ovf_start);
    if (!filling_at_s2) fail($sformatf("protect of handle %0d did not reach S2 while its way filled", h_f));
    if (pending[BA_PROT][t_prot]) fail($sformatf("protect of handle %0d never answered", h_f));
    else if (got_status[BA_PROT][t_prot] != RS_NOROOM)
      fail($sformatf("protect of handle %0d answered %s with the overflow store full, expected RS_NOROOM", h_f,
                     got_status[BA_PROT][t_prot].name()));
    if (inst < 0) fail($sformatf("fill of handle %0d never installed", h_f));
    else if (resp_cyc[BA_PROT][t_prot] >= 0 && resp_cyc[BA_PROT][t_prot] <= inst)
      fail($sformatf("protect of handle %0d answered %0d cycles before the install's S2, it must wait for the install",
                     h_f, inst - resp_cyc[BA_PROT][t_prot]));
    if (unprotected_events - unprot_start != 1)
      fail($sformatf("%0d CG_UNPROTECTED events for one refused protect", unprotected_events - unprot_start));
    if (ovf_install_events != ovf_start)
      fail($sformatf("%0d CG_OVF_INSTALLS events for a refused protect", ovf_install_events - ovf_start));

    // Nothing in the store is lost or overwritten
    lost = 0;
    for (int i = 0; i < OVF_LINES; i++)
      if (dut.ovf_handle[i] != line_handle[i] || dut.ovf_state[i] != line_state[i] || dut.ovf_count[i] != line_count[i]) begin
        lost++;
        fail($sformatf("overflow line %0d changed from handle %0d, %s, count %0d to handle %0d, %s, count %0d", i,
                       line_handle[i], line_state[i].name(), line_count[i], dut.ovf_handle[i],
                       dut.ovf_state[i].name(), dut.ovf_count[i]));
      end
    foreach (ovf_window[j]) begin
      read_rows(ovf_window[j], rows, ok);
      for (int k = 0; k < ROWS_PER_LINE; k++)
        if (!ok || rows[k] != snapshot[j][k]) begin
          lost++;
          fail($sformatf("row %0d of overflow window %0d differs after the refused protect", k, ovf_window[j]));
          break;
        end
    end

    // F stays in its way, unprotected and as filled
    begin
      int w;
      set_dir_t dir;
      w = way_of(s, h_f);
      dir = dut.u_dir.mem[s];
      if (w < 0) fail($sformatf("window %0d left its way after the refused protect", h_f));
      else if (dir.way[w].count != '0)
        fail($sformatf("window %0d has count %0d after a refused protect", h_f, dir.way[w].count));
      if (ovf_line_of(h_f) >= 0) fail($sformatf("refused window %0d is in the overflow store", h_f));
      read_rows(h_f, rows, ok);
      for (int k = 0; k < ROWS_PER_LINE; k++)
        if (!ok || rows[k] != sdram.table_rows[int'(h_f) * 8 + k]) begin
          fail($sformatf("row %0d of window %0d differs from the table after the refused protect", k, h_f));
          break;
        end
      expect_op(WIN_MEAS, record4(h_f), RS_DONE, "record after the refused protect");
      $display("    after the refusal: %0d overflow lines or rows changed, window %0d in way %0d with count 0, record applied",
               lost, h_f, w);
    end

    // Release one overflow line, then F moves into the store
    expect_op(BA_PROT, op(OP_UNPROTECT, ovf_window[0]), RS_DONE, "unprotect");
    wait_idle();
    ovf_start = ovf_install_events;
    begin
      int g, line;
      t_prot = present(BA_PROT, op(OP_PROTECT, h_f));
      wait_done(BA_PROT, t_prot);
      g = grant_cyc[BA_PROT][t_prot];
      wait_idle();
      line = ovf_line_of(h_f);
      $display("    one overflow line released: protect of handle %0d answered %0d, %0d rows to the overflow store, line %0d, count %0d",
               h_f, got_status[BA_PROT][t_prot], rows_after_to(h_f, g, LOC_OVF), line,
               line >= 0 ? int'(dut.ovf_count[line]) : -1);
      if (got_status[BA_PROT][t_prot] != RS_DONE || line < 0 || dut.ovf_count[line] != 4'd1
          || rows_after_to(h_f, g, LOC_OVF) != ROWS_PER_LINE || ovf_install_events - ovf_start != 1)
        fail($sformatf("protect of handle %0d after an overflow line was released did not move it into the store", h_f));
      if (got_status[BA_PROT][t_prot] == RS_DONE) expect_op(BA_PROT, op(OP_UNPROTECT, h_f), RS_DONE, "unprotect");
    end

    // Release the rest; dirty lines leave through a write-back
    for (int j = 1; j < ovf_window.size(); j++)
      expect_op(BA_PROT, op(OP_UNPROTECT, ovf_window[j]), RS_DONE, "unprotect");
    wait_idle();
    if (ovf_used() != start_used)
      fail($sformatf("overflow store holds %0d lines after every protect was released, expected %0d", ovf_used(),
                     start_used));
    lost = 0;
    foreach (ovf_window[j])
      for (int k = 0; k < ROWS_PER_LINE; k++)
        if (sdram.table_rows[int'(ovf_window[j]) * 8 + k] != snapshot[j][k]) begin
          lost++;
          fail($sformatf("table row %0d of overflow window %0d differs from its cached rows after it left", k,
                         ovf_window[j]));
          break;
        end
    $display("    every overflow window released and written back, %0d tables differ", lost);
  endtask

  // ---------------------------------------------------------------------------
  // 12. Eviction and demand try queued behind a waiting protect's move try
  // ---------------------------------------------------------------------------
  // The waiting protect of a filling way F is tried with the move after the
  // install. A host open of another window is granted first, so the S0
  // rule holds the move try in the line engine's eviction slot. While it is
  // held, a BA read of a window Y misses in a set of four dirty ways and
  // queues an eviction and a demand request. The slot must keep presenting
  // the move try until its grant (specification, Requesters). The case
  // measures how long the queued eviction and demand try wait for their
  // grants; the documents give no bound for either, so the figures are
  // printed as results. With a flood, four window units and a BA requester
  // keep S2 busy for 150 cycles from the open's presentation.
  logic    held_watch = 1'b0;
  handle_t held_f, held_y;
  int      held_push, held_pres, held_grant, held_changed, held_miss, held_evict, held_demand;
  handle_t held_victim;

  always @(negedge clk) begin
    if (rst_n && held_watch) begin
      logic is_move;
      is_move = dut.int_valid[1] && dut.int_req[1].kind == IK_ALLOC && dut.int_req[1].move
                && dut.int_req[1].handle == held_f;
      if (dut.s2_fire && dut.s2.internal && dut.s2.ireq.kind == IK_ALLOC && dut.s2.handle == held_f
          && dut.d_act.push_move && held_push < 0)
        held_push = cyc;
      if (is_move && held_pres < 0) held_pres = cyc;
      if (held_pres >= 0 && held_grant < 0) begin
        if (!is_move) held_changed++;
        else if (dut.grant[REQ_EVICT]) held_grant = cyc;
      end
      if (held_miss >= 0 && cyc > held_miss && dut.grant[REQ_EVICT]) begin
        if (dut.int_req[1].kind == IK_EVICT && held_evict < 0) begin
          held_evict = cyc;
          held_victim = dut.int_req[1].handle;
        end
        if (dut.int_req[1].kind == IK_ALLOC && dut.int_req[1].demand && dut.int_req[1].handle == held_y
            && held_demand < 0)
          held_demand = cyc;
      end
    end
  end

  // Unprotect the ways of a reused set and make all four dirty
  task automatic dirty_set(input int s);
    set_dir_t d;
    d = dut.u_dir.mem[s];
    for (int w = 0; w < CACHE_WAYS; w++)
      if (line_valid(d.way[w].state))
        repeat (int'(d.way[w].count))
          expect_op(BA_PROT, op(OP_UNPROTECT, handle_of(set_t'(s), d.way[w].tag)), RS_DONE, "unprotect");
    open_window(hs(s, 34));
    wait_idle();
    d = dut.u_dir.mem[s];
    for (int w = 0; w < CACHE_WAYS; w++)
      if (line_valid(d.way[w].state))
        expect_op(REQ_WIN0 + 1, record4(handle_of(set_t'(s), d.way[w].tag)), RS_DONE, "record");
    wait_idle();
    d = dut.u_dir.mem[s];
    for (int w = 0; w < CACHE_WAYS; w++)
      if (d.way[w].state != LS_DIRTY || d.way[w].count != '0)
        fail($sformatf("way %0d of set %0d is %s with count %0d, expected dirty and unprotected", w, s,
                       d.way[w].state.name(), d.way[w].count));
  endtask

  task automatic held_attempt(input logic flood, input int open_at, input int attempt, output logic produced);
    int s, d, n, t_f, t_prot, t_open, t_y, flood_end, g_move;
    handle_t h_f, h_y, h_open;
    handle_t in_set [CACHE_WAYS];
    row_t cached_rows [CACHE_WAYS][8];
    row_t rows [8];
    logic ok;
    string load;
    load = flood ? "S2 busy for 150 cycles" : "no other load";
    produced = 1'b0;
    s = prot3_set();
    d = prot3_set();
    if (s < 0 || d < 0) return;
    dirty_set(d);
    for (int w = 0; w < CACHE_WAYS; w++) begin
      set_dir_t dir;
      dir = dut.u_dir.mem[d];
      in_set[w] = handle_of(set_t'(d), dir.way[w].tag);
      read_rows(in_set[w], rows, ok);
      for (int k = 0; k < ROWS_PER_LINE; k++) cached_rows[w][k] = rows[k];
    end
    h_f = hs(s, 32);
    h_y = hs(d, 33);
    h_open = hs(CACHE_SETS - 1 - attempt % 8, 40 + attempt);
    wait_idle();

    held_f = h_f;
    held_y = h_y;
    held_push = -1;
    held_pres = -1;
    held_grant = -1;
    held_changed = 0;
    held_miss = -1;
    held_evict = -1;
    held_demand = -1;
    held_watch = 1'b1;
    woken_cyc[h_y] = -1;
    t_f = present(REQ_HOST, op(OP_FETCH, h_f));
    wait_done(REQ_HOST, t_f);
    t_prot = present(BA_PROT, op(OP_PROTECT, h_f));
    t_open = -1;
    t_y = -1;
    flood_end = -1;
    for (n = 0; n < 4000 && (pending[BA_PROT][t_prot] || t_open < 0 || pending[REQ_HOST][t_open]
                             || t_y < 0 || woken_cyc[h_y] < 0); n++) begin
      step();
      if (held_push >= 0 && t_open < 0 && cyc >= held_push + open_at) begin
        cache_req_t x;
        x = op(OP_OPEN, h_open);
        x.open_header = table_hdr[h_open];
        t_open = present(REQ_HOST, x);
        flood_end = cyc + 150;
      end
      if (held_pres >= 0 && t_y < 0) t_y = present(BA_PRED, ba_read5(h_y));
      if (t_y >= 0 && held_miss < 0 && s2_cyc[BA_PRED][t_y] >= 0) held_miss = s2_cyc[BA_PRED][t_y];
      if (flood && flood_end >= 0 && cyc < flood_end) flood_step();
    end
    wait_idle();
    held_watch = 1'b0;
    g_move = held_grant;

    produced = t_open >= 0 && t_y >= 0 && held_miss > held_pres && held_grant > held_miss
               && grant_cyc[REQ_HOST][t_open] >= 0 && grant_cyc[REQ_HOST][t_open] < held_pres;
    if (!produced) begin
      $display("    %s, attempt %0d not produced: move try presented %0d and granted %0d cycles after the retry that queued it, open granted at %0d, miss S2 at %0d",
               load, attempt, held_pres - held_push, held_grant - held_push,
               t_open >= 0 ? grant_cyc[REQ_HOST][t_open] - held_push : -1, held_miss - held_push);
    end else begin
      $display("    %s: move try presented %0d cycles after the open's grant and held %0d cycles; miss of handle %0d in S2 %0d cycles after the move try was presented",
               load, held_pres - grant_cyc[REQ_HOST][t_open], held_grant - held_pres, h_y, held_miss - held_pres);
      $display("RESULT queued behind a waiting protect's move try (%s): eviction granted %0d cycles after the miss's S2, demand try %0d, %0d of them with the move try holding the eviction slot (no bound in the documents)",
               load, held_evict - held_miss, held_demand - held_miss, held_grant - held_miss);
      if (held_changed != 0)
        fail($sformatf("the eviction slot stopped presenting the move try of handle %0d for %0d cycles before its grant",
                       h_f, held_changed));
      if (held_evict < 0) fail($sformatf("no eviction granted for the miss of handle %0d", h_y));
      else if (held_evict <= held_grant)
        fail($sformatf("queued eviction granted %0d cycles before the move try it was queued behind",
                       held_grant - held_evict));
      if (held_demand < 0) fail($sformatf("no demand try granted for handle %0d", h_y));
      else if (held_demand <= held_grant)
        fail($sformatf("queued demand try granted %0d cycles before the move try it was queued behind",
                       held_grant - held_demand));
    end

    // Outcomes: the move, the open, the eviction and the demand fill
    if (got_status[BA_PROT][t_prot] != RS_DONE || ovf_line_of(h_f) < 0
        || (g_move >= 0 && rows_after_to(h_f, g_move, LOC_OVF) != ROWS_PER_LINE))
      fail($sformatf("protect of handle %0d answered %0d and did not move it into the overflow store", h_f,
                     got_status[BA_PROT][t_prot]));
    if (t_open >= 0 && got_status[REQ_HOST][t_open] != RS_DONE)
      fail($sformatf("open of handle %0d answered %0d", h_open, got_status[REQ_HOST][t_open]));
    if (t_y >= 0 && got_status[BA_PRED][t_y] != RS_MISS)
      fail($sformatf("BA read of uncached handle %0d answered %0d", h_y, got_status[BA_PRED][t_y]));
    if (woken_cyc[h_y] < 0) fail($sformatf("handle %0d was never installed", h_y));
    else expect_op(BA_PRED, ba_read5(h_y), RS_DONE, "BA read after the wake");
    if (held_evict >= 0) begin
      int w;
      w = -1;
      void'(check_spare_rows("eviction read", held_victim, LOC_WB, held_evict));
      for (int i = 0; i < CACHE_WAYS; i++) if (in_set[i] == held_victim) w = i;
      if (w < 0) fail($sformatf("evicted handle %0d was not in set %0d", held_victim, d));
      else
        for (int k = 0; k < ROWS_PER_LINE; k++)
          if (sdram.table_rows[int'(held_victim) * 8 + k] != cached_rows[w][k]) begin
            fail($sformatf("table row %0d of evicted window %0d differs from its cached row", k, held_victim));
            break;
          end
    end
    if (got_status[BA_PROT][t_prot] == RS_DONE) expect_op(BA_PROT, op(OP_UNPROTECT, h_f), RS_DONE, "unprotect");
    wait_idle();
  endtask

  task automatic check_held_move();
    logic produced;
    // Open presentation after the retry that queued the move try; the move
    // try follows the retry interval of 16 cycles
    int quiet_at [3] = '{14, 13, 15};
    $display("  eviction and demand try queued behind a waiting protect's move try");
    produced = 1'b0;
    for (int attempt = 0; attempt < 3 && !produced; attempt++) held_attempt(1'b0, quiet_at[attempt], attempt, produced);
    if (!produced) fail("queued requests behind a held move try not produced without load in three attempts");
    produced = 1'b0;
    for (int attempt = 3; attempt < 5 && !produced; attempt++) held_attempt(1'b1, 1, attempt, produced);
    if (!produced) fail("queued requests behind a held move try not produced under load in two attempts");
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("tb_cache_rules: seed %0d", seed);
    for (int r = 0; r < NUM_REQ; r++) begin
      next_tag[r] = '0;
      for (int t = 0; t < 16; t++) pending[r][t] = 1'b0;
    end
    for (int h = 0; h < NUM_WINDOWS; h++) begin
      woken_cyc[h] = -1;
      inst_s2_cyc[h] = -1;
      s1c_cyc[h] = -1;
      s3_spare[h] = 1'b0;
      sdram.bad_handle[h] = 1'b0;
      table_window(handle_t'(h), base_header(handle_t'(h), ROLE_RECIPIENT));
    end
    for (int i = 0; i < 3; i++) begin int_grant_cyc[i] = -1; int_valid_cyc[i] = -1; end
    for (int s = 0; s < CACHE_SETS; s++) begin
      dir_prev[s] = '0;
      reused[s] = 1'b0;
      for (int w = 0; w < CACHE_WAYS; w++) install_cyc[s][w] = -1;
    end
    for (int k = 0; k < SPARE_KINDS; k++) for (int m = 0; m < 2; m++) begin
      worst_s0[k][m] = 0;
      worst_s2[k][m] = 0;
      for (int d = 0; d < 4; d++) seen_offset[k][m][d] = 1'b0;
    end

    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    wait (!dut.init_busy);
    step();

    // Hit windows in the last eight sets
    for (int i = 0; i < 8; i++) begin
      hit_pool[i] = hs(CACHE_SETS - 1 - i, 0);
      open_window(hit_pool[i]);
    end

    check_count_rows();
    check_s0_waits();
    check_main_during_spare();
    check_starved_eviction();
    check_grace_cases();
    check_protect_redo();
    check_recheck();
    check_emptied();
    check_flush_retry();
    check_grace_length();
    check_fill_kind();
    check_filling_protect();
    check_full_store_protect();
    check_held_move();

    $display("tb_cache_rules: %0d cycles, %0d sets used, %0d lock probes, %0d victims after an install (closest %0d cycles)",
             cyc, next_set, lock_probes, grace_taken, grace_min);
    errors += sdram.errors;
    if (errors == 0) begin
      $display("PASS seed %0d", seed);
    end else begin
      $display("FAIL seed %0d: %0d errors", seed, errors);
    end
    $finish;
  end

  // Give up on a hung run
  initial begin
    #50ms;
    $display("FAIL seed %0d: time limit", seed);
    $finish;
  end

endmodule
