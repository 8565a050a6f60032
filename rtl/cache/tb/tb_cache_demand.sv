// Demand fill wait testbench

module tb_cache_demand;
  import lipper_pkg::*;
  import window_pkg::*;
  import cache_pkg::*;
  import tb_cache_pkg::*;

  int unsigned seed = 1;
  int unsigned trace = 0;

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

  // Every SDRAM command takes one transfer of 0.62 us at 90 MHz. The demand
  // fill wait of the specification (Load and budgets) is then the transfer in
  // progress, 7 demand fills ahead and the record's own fill, each with the
  // write-back of its victim, and 20 cycles of install and reissue.
  localparam int TRANSFER  = 56;
  localparam int WAIT_LIMIT = TRANSFER + 7 * 2 * TRANSFER + 2 * TRANSFER + 20;

  // Prefetch fills that may start after a record's miss and ahead of its own
  // demand fill (the one in progress)
  localparam int PREFETCH_AHEAD_LIMIT = 1;

  localparam int RADIO_BA = REQ_BA0;

  int errors = 0;
  int cyc = 0;

  function automatic void fail(input string what);
    errors++;
    if (errors <= 60) $display("ERROR cycle %0d: %s", cyc, what);
  endfunction

  // Tags start at 1, because an invalid way after reset holds tag 0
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
    x.size_code   = role == ROLE_ORIGINATOR ? 3'd2 : 3'd4;
    x.retry_limit = 3'd3;
    x.open        = 1'b1;
    x.link_mask   = 4'b1111;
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
  logic         pending    [NUM_REQ][16];
  resp_status_e got_status [NUM_REQ][16];
  int           resp_cyc   [NUM_REQ][16];
  logic [3:0]   next_tag   [NUM_REQ];
  int           woken_cyc  [NUM_WINDOWS];

  // SDRAM commands as sent and as started by the stub
  typedef struct packed {
    int         cycle;
    sdram_cmd_e kind;
    handle_t    handle;
  } sdram_log_t;
  sdram_log_t sent_cmds [$];
  sdram_log_t started   [$];
  logic       stub_busy_q = 1'b0;
  int         cmd_stalls = 0;

  always @(negedge clk) begin
    if (rst_n && !dut.init_busy) begin
      for (int r = 0; r < NUM_REQ; r++)
        if (req_valid[r] && req_ready[r]) taken[r] = 1'b1;

      if (resp_valid) begin
        int r, t;
        r = int'(resp.requester);
        t = int'(resp.tag);
        if (!pending[r][t]) fail($sformatf("response for requester %0d tag %0d that is not outstanding", r, t));
        else if (resp.last) begin
          pending[r][t] = 1'b0;
          got_status[r][t] = resp.status;
          resp_cyc[r][t] = cyc;
        end
      end

      if (wake_valid) woken_cyc[wake_handle] = cyc;

      if (cmd_valid && !cmd_ready) cmd_stalls++;
      if (cmd_valid && cmd_ready) begin
        sent_cmds.push_back('{cycle: cyc, kind: cmd.cmd, handle: cmd.handle});
        if (trace) $display("  trace %0d: command %s handle %0d entry %0d", cyc, cmd.cmd.name(), cmd.handle, cmd.entry);
      end
      if (sdram.busy && !stub_busy_q) begin
        started.push_back('{cycle: cyc, kind: sdram.current.cmd, handle: sdram.current.handle});
        if (trace) $display("  trace %0d: started %s handle %0d", cyc, sdram.current.cmd.name(), sdram.current.handle);
      end
      if (trace && resp_valid && resp.last)
        $display("  trace %0d: response %s to requester %0d handle %0d", cyc, resp.status.name(), resp.requester,
                 resp.handle);
      if (trace && wake_valid) $display("  trace %0d: wake handle %0d", cyc, wake_handle);
      if (trace && dut.grant[REQ_EVICT])
        $display("  trace %0d: line engine %s handle %0d%s", cyc, dut.int_req[1].kind.name(), dut.int_req[1].handle,
                 dut.int_req[1].demand ? " (demand)" : "");
      stub_busy_q = sdram.busy;
    end
  end

  // ---------------------------------------------------------------------------
  // Driving requests
  // ---------------------------------------------------------------------------
  task automatic step();
    @(posedge clk); #1;
    cyc++;
    for (int r = 0; r < NUM_REQ; r++) if (taken[r]) req_valid[r] = 1'b0;
    taken = '0;
  endtask

  function automatic int present(input int r, input cache_req_t x);
    int t;
    t = int'(next_tag[r]);
    next_tag[r] = next_tag[r] + 1'b1;
    if (pending[r][t]) fail($sformatf("requester %0d reuses tag %0d while it is outstanding", r, t));
    x.tag = 4'(t);
    req[r] = x;
    req_valid[r] = 1'b1;
    pending[r][t] = 1'b1;
    resp_cyc[r][t] = -1;
    return t;
  endfunction

  function automatic cache_req_t op(input op_kind_e kind, input handle_t h);
    cache_req_t x;
    x = '0;
    x.kind   = kind;
    x.handle = h;
    x.aid    = table_hdr[h].aid;
    x.tid    = table_hdr[h].tid;
    return x;
  endfunction

  // An originator record with one attempted SN, not acknowledged
  function automatic cache_req_t originator(input handle_t h);
    cache_req_t x;
    x = op(OP_ORIGINATOR, h);
    x.base_sn  = table_hdr[h].win_start & ~SN_W'(63);
    x.bitmap_a = 64'h0;
    x.bitmap_b = 64'h1 << table_hdr[h].win_start[5:0];
    return x;
  endfunction

  function automatic cache_req_t recipient(input handle_t h);
    cache_req_t x;
    x = op(OP_RECIPIENT, h);
    x.base_sn  = SN_W'($urandom_range(0, 63) * 64);
    x.bitmap_a = {$urandom, $urandom} | 64'h3;
    x.bitmap_b = {$urandom, $urandom};
    return x;
  endfunction

  // Requests in flight, driven together. A request is presented from its
  // start cycle on, once its port is free. A record or fetch answered
  // RS_MISS parks and is presented again after the next wake of its handle.
  typedef enum int { IT_WAITING, IT_READY, IT_SENT, IT_PARKED, IT_DONE } item_state_e;
  typedef struct {
    int           port;
    cache_req_t   req;
    int           start;
    item_state_e  state;
    int           tag;
    int           first_cyc;
    int           miss_cyc;
    int           done_cyc;
    int           tries;
    resp_status_e first_status;
    resp_status_e status;
  } item_t;
  item_t items [$];

  function automatic int add_item(input int port, input cache_req_t x, input int start);
    item_t it;
    it.port = port;
    it.req = x;
    it.start = start;
    it.state = IT_WAITING;
    it.tag = -1;
    it.first_cyc = -1;
    it.miss_cyc = -1;
    it.done_cyc = -1;
    it.tries = 0;
    it.first_status = RS_DONE;
    it.status = RS_DONE;
    items.push_back(it);
    return items.size() - 1;
  endfunction

  // Advance every item by one cycle
  task automatic drive_step();
    logic [NUM_REQ-1:0] busy;
    foreach (items[i]) begin
      case (items[i].state)
        IT_WAITING: if (cyc >= items[i].start) items[i].state = IT_READY;
        IT_SENT: if (!pending[items[i].port][items[i].tag]) begin
          resp_status_e st;
          st = got_status[items[i].port][items[i].tag];
          if (items[i].tries == 1) items[i].first_status = st;
          items[i].status = st;
          if (st == RS_MISS && items[i].req.kind != OP_PROTECT) begin
            items[i].state = IT_PARKED;
            if (items[i].miss_cyc < 0) items[i].miss_cyc = resp_cyc[items[i].port][items[i].tag];
          end else begin
            items[i].state = IT_DONE;
            items[i].done_cyc = resp_cyc[items[i].port][items[i].tag];
          end
        end
        IT_PARKED: if (woken_cyc[items[i].req.handle] > resp_cyc[items[i].port][items[i].tag])
          items[i].state = IT_READY;
        default: ;
      endcase
    end
    busy = req_valid;
    foreach (items[i]) begin
      if (items[i].state != IT_READY || busy[items[i].port]) continue;
      items[i].tag = present(items[i].port, items[i].req);
      items[i].tries++;
      if (items[i].first_cyc < 0) items[i].first_cyc = cyc;
      items[i].state = IT_SENT;
      busy[items[i].port] = 1'b1;
    end
    step();
  endtask

  // Drive until every item is done, or give up after limit cycles
  task automatic run_items(input int limit);
    int n;
    logic open;
    n = 0;
    do begin
      drive_step();
      n++;
      open = 1'b0;
      foreach (items[i]) if (items[i].state != IT_DONE) open = 1'b1;
    end while (open && n < limit);
    foreach (items[i])
      if (items[i].state != IT_DONE)
        fail($sformatf("%s of handle %0d on requester %0d not answered within %0d cycles",
                       items[i].req.kind.name(), items[i].req.handle, items[i].port, limit));
  endtask

  // One request on its own, to set up windows
  task automatic expect_op(input int port, input cache_req_t x, input resp_status_e want, input string what);
    items.delete();
    void'(add_item(port, x, cyc));
    run_items(5000);
    if (items[0].state == IT_DONE && items[0].status != want)
      fail($sformatf("%s of handle %0d answered %s, expected %s", what, x.handle,
                     items[0].status.name(), want.name()));
    items.delete();
  endtask

  // Wait until no operation, fill entry or write-back entry is left
  task automatic wait_idle();
    int n;
    n = 0;
    while (n < 5000) begin
      logic busy;
      busy = dut.s1.valid || dut.s1b.valid || dut.s1c.valid || dut.s1d.valid || dut.s2.valid || dut.s3.valid
             || dut.s4.valid || dut.s5.valid || dut.s6.valid || dut.ins_busy || dut.spare_busy || req_valid != '0
             || dut.int_valid != '0 || sdram.busy;
      for (int f = 0; f < FILL_ENTRIES; f++) if (dut.u_line_engine.fill_view[f].valid) busy = 1'b1;
      for (int e = 0; e < WB_ENTRIES; e++) if (dut.u_line_engine.wb_state[e] != WB_FREE) busy = 1'b1;
      if (!busy) break;
      step();
      n++;
    end
    if (n >= 5000) fail("pipeline not idle");
  endtask

  // Open the four windows of a set and apply a record to each, so that all
  // four ways hold dirty, unprotected lines
  task automatic dirty_set(input int s);
    set_dir_t d;
    for (int j = 0; j < CACHE_WAYS; j++) begin
      cache_req_t x;
      x = op(OP_OPEN, hs(s, j));
      x.open_header = table_hdr[hs(s, j)];
      expect_op(REQ_HOST, x, RS_DONE, "open");
    end
    for (int j = 0; j < CACHE_WAYS; j++) expect_op(REQ_WIN0 + 1, recipient(hs(s, j)), RS_DONE, "record");
    wait_idle();
    d = dut.u_dir.mem[s];
    for (int w = 0; w < CACHE_WAYS; w++)
      if (d.way[w].state != LS_DIRTY || d.way[w].count != '0)
        fail($sformatf("way %0d of set %0d is %s with count %0d, expected dirty and unprotected", w, s,
                       d.way[w].state.name(), d.way[w].count));
  endtask

  function automatic int count_sent(input sdram_cmd_e kind, input int from);
    int n;
    n = 0;
    foreach (sent_cmds[i]) if (sent_cmds[i].kind == kind && sent_cmds[i].cycle >= from) n++;
    return n;
  endfunction

  // Cycle in which the stub started the fill of handle h after cycle from
  function automatic int fill_start(input handle_t h, input int from);
    foreach (started[i])
      if (started[i].cycle >= from && started[i].handle == h && started[i].kind != SC_WRITEBACK)
        return started[i].cycle;
    return -1;
  endfunction

  function automatic sdram_cmd_e fill_kind(input handle_t h, input int from);
    foreach (sent_cmds[i])
      if (sent_cmds[i].cycle >= from && sent_cmds[i].handle == h && sent_cmds[i].kind != SC_WRITEBACK)
        return sent_cmds[i].kind;
    return SC_WRITEBACK;
  endfunction

  // Apply a record to the window of every way of set s, so that all four
  // hold dirty, unprotected lines again. A way left invalid gets a newly
  // opened window (tags from 40 up).
  int spare_tag [CACHE_SETS];

  task automatic redirty_set(input int s);
    set_dir_t d;
    d = dut.u_dir.mem[s];
    for (int w = 0; w < CACHE_WAYS; w++)
      if (d.way[w].state == LS_INVALID) begin
        cache_req_t x;
        x = op(OP_OPEN, hs(s, spare_tag[s]));
        x.open_header = table_hdr[hs(s, spare_tag[s])];
        expect_op(REQ_HOST, x, RS_DONE, "open");
        spare_tag[s]++;
      end
    wait_idle();
    d = dut.u_dir.mem[s];
    for (int w = 0; w < CACHE_WAYS; w++)
      if (line_valid(d.way[w].state))
        expect_op(REQ_WIN0 + 1, recipient(handle_of(set_t'(s), d.way[w].tag)), RS_DONE, "record");
    wait_idle();
    d = dut.u_dir.mem[s];
    for (int w = 0; w < CACHE_WAYS; w++)
      if (d.way[w].state != LS_DIRTY || d.way[w].count != '0)
        fail($sformatf("way %0d of set %0d is %s with count %0d, expected dirty and unprotected", w, s,
                       d.way[w].state.name(), d.way[w].count));
  endtask

  // ---------------------------------------------------------------------------
  // Eight demand misses, alone or beside a schedule's protects
  // ---------------------------------------------------------------------------
  // Sets first to first + 7 take the records, sets first + 8 to first + 23
  // the protects. All four ways of each are dirty, and the windows of tag
  // 5 + round are cold. Each window unit sends two originator records, the
  // second behind the first. The records start lag cycles after radio 0's
  // BA requester presents its first protect (before it when lag < 0).
  localparam int ROUNDS = 6;
  int lags [ROUNDS] = '{-40, 0, 5, 20, 80, 320};
  int worst_alone = 0;

  task automatic burst_case(input logic with_schedule, input int first, input int round);
    string name;
    int t0, lag, records [8], protects [16], sets, cold;
    int worst, worst_ahead, late, prefetched;
    lag = with_schedule ? lags[round] : 0;
    name = with_schedule ? $sformatf("burst, records %0d cycles after the protects", lag) : "burst alone";
    sets = with_schedule ? 24 : 8;
    cold = 4 + round;
    for (int s = first; s < first + sets; s++)
      if (round == 0) dirty_set(s);
      else redirty_set(s);
    wait_idle();

    items.delete();
    t0 = cyc + 2 + (lag < 0 ? -lag : 0);
    for (int k = 0; k < 8; k++)
      records[k] = add_item(REQ_WIN0 + k % NUM_RADIOS, originator(hs(first + k, cold)), t0 + lag);
    if (with_schedule)
      for (int k = 0; k < 16; k++) protects[k] = add_item(RADIO_BA, op(OP_PROTECT, hs(first + 8 + k, cold)), t0);
    run_items(20 * WAIT_LIMIT);

    // The input must have been produced: every record missed on a set of
    // dirty ways, and every protect reserved a prefetch fill
    foreach (records[k])
      if (items[records[k]].first_status != RS_MISS)
        fail($sformatf("%s: record for handle %0d answered %s at first, not RS_MISS", name,
                       items[records[k]].req.handle, items[records[k]].first_status.name()));
    if (with_schedule) begin
      foreach (protects[k])
        if (items[protects[k]].status != RS_DONE)
          fail($sformatf("%s: protect of handle %0d answered %s", name, items[protects[k]].req.handle,
                         items[protects[k]].status.name()));
      prefetched = count_sent(SC_PREFETCH_FILL, t0);
      if (prefetched < 16) fail($sformatf("%s: %0d prefetch fills sent for the 16 protects", name, prefetched));
    end
    if (count_sent(SC_WRITEBACK, t0) < sets)
      fail($sformatf("%s: %0d write-backs for %0d dirty victims", name, count_sent(SC_WRITEBACK, t0), sets));

    // Wait of each record, and the prefetch fills started at the SDRAM after
    // its miss and ahead of its own fill
    worst = 0;
    worst_ahead = 0;
    late = 0;
    foreach (records[k]) begin
      item_t it;
      int wait_cycles, own, ahead;
      it = items[records[k]];
      if (it.state != IT_DONE) continue;
      wait_cycles = it.done_cyc - it.first_cyc;
      own = fill_start(it.req.handle, t0);
      ahead = 0;
      foreach (started[i])
        if (started[i].kind == SC_PREFETCH_FILL && started[i].cycle > it.miss_cyc && (own < 0 || started[i].cycle < own))
          ahead++;
      $display("  %s: radio %0d, handle %0d: fill started after %0d cycles, done after %0d, %0d prefetch fills started ahead",
               name, k % NUM_RADIOS, it.req.handle, own < 0 ? -1 : own - it.first_cyc, wait_cycles, ahead);
      if (fill_kind(it.req.handle, t0) != SC_DEMAND_FILL)
        fail($sformatf("%s: the fill of handle %0d was not sent as a demand fill", name, it.req.handle));
      if (wait_cycles > WAIT_LIMIT) begin
        late++;
        fail($sformatf("%s: record for handle %0d took %0d cycles (%.2f us), above the demand fill wait of %0d",
                       name, it.req.handle, wait_cycles, wait_cycles / 90.0, WAIT_LIMIT));
      end
      if (ahead > PREFETCH_AHEAD_LIMIT)
        fail($sformatf("%s: %0d prefetch fills started after the miss of handle %0d and ahead of its demand fill",
                       name, ahead, it.req.handle));
      if (wait_cycles > worst) worst = wait_cycles;
      if (ahead > worst_ahead) worst_ahead = ahead;
    end
    if (!with_schedule) worst_alone = worst;
    $display("%s: worst wait %0d cycles (%.2f us), limit %0d (%.2f us), %0d of 8 records late, at most %0d prefetch fills ahead, %0d write-backs for %0d victims",
             name, worst, worst / 90.0, WAIT_LIMIT, WAIT_LIMIT / 90.0, late, worst_ahead, count_sent(SC_WRITEBACK, t0), sets);

    if (trace)
      for (int s = first; s < first + sets; s++) begin
        set_dir_t d;
        d = dut.u_dir.mem[s];
        for (int w = 0; w < CACHE_WAYS; w++)
          $display("  trace set %0d way %0d: handle %0d %s count %0d", s, w, handle_of(set_t'(s), d.way[w].tag),
                   d.way[w].state.name(), d.way[w].count);
        for (int i = 0; i < OVF_LINES; i++)
          if (dut.ovf_state[i] != LS_INVALID && set_of(dut.ovf_handle[i]) == s)
            $display("  trace set %0d overflow line %0d: handle %0d", s, i, dut.ovf_handle[i]);
      end

    // Release the protects
    if (with_schedule)
      for (int k = 0; k < 16; k++) expect_op(RADIO_BA, op(OP_UNPROTECT, hs(first + 8 + k, cold)), RS_DONE, "unprotect");
    wait_idle();
  endtask

  // ---------------------------------------------------------------------------
  // Demand misses without a victim and the protects of other sets
  // ---------------------------------------------------------------------------
  // Set s holds three protected windows, and a fetch reserves its fourth way
  // for F, whose fill the stub holds back. Three records for other windows of
  // the set then miss and find no victim. Protects of cold windows of four
  // other sets with dirty ways, presented after those misses, must all be
  // answered while the records still wait (specification, Victims and
  // Requesters).
  task automatic no_victim_case(input int s);
    int t_fetch, hold_until, released, records [3], protects [4];
    handle_t f;
    for (int j = 0; j < 3; j++) begin
      cache_req_t x;
      x = op(OP_OPEN, hs(s, j));
      x.open_header = table_hdr[hs(s, j)];
      expect_op(REQ_HOST, x, RS_DONE, "open");
      expect_op(RADIO_BA + 1, op(OP_PROTECT, hs(s, j)), RS_DONE, "protect");
    end
    for (int k = 1; k <= 4; k++) dirty_set(s + k);
    wait_idle();

    f = hs(s, 4);
    sdram.held_handle = f;
    sdram.hold_on = 1'b1;
    items.delete();
    t_fetch = cyc + 2;
    void'(add_item(REQ_HOST, op(OP_FETCH, f), t_fetch));
    for (int k = 0; k < 3; k++) records[k] = add_item(REQ_WIN0 + 1 + k, originator(hs(s, 5 + k)), t_fetch + 30);
    for (int k = 0; k < 4; k++) protects[k] = add_item(RADIO_BA, op(OP_PROTECT, hs(s + 1 + k, 4)), t_fetch + 60);

    // Hold the fetch's fill until every protect is answered or 40 transfers
    // have passed
    hold_until = t_fetch + 40 * TRANSFER;
    while (cyc < hold_until) begin
      logic all_done;
      all_done = 1'b1;
      foreach (protects[k]) if (items[protects[k]].state != IT_DONE) all_done = 1'b0;
      if (all_done) break;
      drive_step();
    end
    foreach (records[k]) begin
      if (items[records[k]].state != IT_PARKED || items[records[k]].first_status != RS_MISS)
        fail($sformatf("no victim: the record for handle %0d was not parked on a miss while the fill of %0d was held (%s, %s)",
                       items[records[k]].req.handle, f, items[records[k]].state.name(),
                       items[records[k]].first_status.name()));
      if (fill_kind(items[records[k]].req.handle, t_fetch) != SC_WRITEBACK)
        fail($sformatf("no victim: a fill was sent for handle %0d, so its miss found a victim",
                       items[records[k]].req.handle));
    end
    foreach (protects[k]) begin
      item_t it;
      it = items[protects[k]];
      if (it.state != IT_DONE)
        fail($sformatf("no victim: protect of handle %0d not answered within %0d cycles while the records of set %0d wait for a victim",
                       it.req.handle, hold_until - it.first_cyc, s));
      else begin
        $display("  no victim: protect of handle %0d answered %s after %0d cycles", it.req.handle, it.status.name(),
                 it.done_cyc - it.first_cyc);
        if (it.status != RS_DONE) fail($sformatf("no victim: protect of handle %0d answered %s", it.req.handle,
                                                it.status.name()));
      end
    end
    sdram.hold_on = 1'b0;
    released = cyc;
    run_items(60 * TRANSFER);
    foreach (records[k])
      if (items[records[k]].state == IT_DONE)
        $display("no victim: the record for handle %0d finished %0d cycles after the held fill was released",
                 items[records[k]].req.handle, items[records[k]].done_cyc - released);
    for (int k = 0; k < 4; k++) expect_op(RADIO_BA, op(OP_UNPROTECT, hs(s + 1 + k, 4)), RS_DONE, "unprotect");
    wait_idle();
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace=%d", trace));
    void'($urandom(seed));
    $display("tb_cache_demand: seed %0d, transfer %0d cycles, demand fill wait %0d cycles", seed, TRANSFER,
             WAIT_LIMIT);
    for (int r = 0; r < NUM_REQ; r++) begin
      next_tag[r] = '0;
      for (int t = 0; t < 16; t++) pending[r][t] = 1'b0;
    end
    for (int h = 0; h < NUM_WINDOWS; h++) begin
      woken_cyc[h] = -1;
      sdram.bad_handle[h] = 1'b0;
      table_window(handle_t'(h), base_header(handle_t'(h), ROLE_ORIGINATOR));
    end
    sdram.service_cycles = TRANSFER;
    sdram.command_places = 8;
    sdram.completion_places = 8;
    for (int s = 0; s < CACHE_SETS; s++) spare_tag[s] = 39;

    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    wait (!dut.init_busy);
    step();

    burst_case(1'b0, 0, 0);
    for (int r = 0; r < ROUNDS; r++) burst_case(1'b1, 8, r);
    no_victim_case(32);

    errors += sdram.errors;
    $display("tb_cache_demand: %0d cycles, worst wait %0d cycles alone, limit %0d", cyc, worst_alone, WAIT_LIMIT);
    if (cmd_stalls != 0) fail($sformatf("the stub held back a command in %0d cycles", cmd_stalls));
    if (errors == 0) $display("PASS seed %0d", seed);
    else $display("FAIL seed %0d: %0d errors", seed, errors);
    $finish;
  end

  // Give up on a hung run
  initial begin
    #20ms;
    $display("FAIL seed %0d: time limit", seed);
    $finish;
  end

endmodule
