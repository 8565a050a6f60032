// Session cache unit testbench

module tb_session_cache;
  import lipper_pkg::*;
  import window_pkg::*;
  import cache_pkg::*;
  import tb_cache_pkg::*;

  // Run settings
  int unsigned seed       = 1;
  int unsigned cycles     = 20000;
  int unsigned handles    = 48;
  int unsigned open_only  = 0;
  int unsigned flush_test = 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // DUT and SDRAM stub
  // ---------------------------------------------------------------------------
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

  // ---------------------------------------------------------------------------
  // Reference model: the window contents in commit order
  // ---------------------------------------------------------------------------
  row_t    model_rows [NUM_WINDOWS][ROWS_PER_LINE];
  header_t model_hdr  [NUM_WINDOWS];
  handle_t pool [$];
  int      errors = 0;

  function automatic header_t random_header(input handle_t h);
    header_t x;
    x = '0;
    x.aid         = AID_W'(h * 7 + 3);
    x.tid         = TID_W'(h % 8);
    x.role        = h[0];
    x.size_code   = 3'd2;
    x.retry_limit = 3'd4;
    x.open        = 1'b1;
    x.link_mask   = 4'(1 << (h % 4)) | (h[3] ? 4'b0110 : 4'b0000);
    x.win_start   = SN_W'($urandom);
    x.high_sn     = x.win_start - 1'b1;
    for (int j = 0; j < 4; j++) x.zero_from[j] = 7'($urandom_range(0, 64));
    return x;
  endfunction

  function automatic row_t table_row0(input handle_t h);
    return row0_merge(model_rows[h][0], model_hdr[h], h);
  endfunction

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) $display("ERROR %0t: %s", $time, what);
  endtask

  // ---------------------------------------------------------------------------
  // Requests
  // ---------------------------------------------------------------------------
  typedef struct packed {
    cache_req_t r;
    logic       parked;
  } pend_t;

  // Outstanding requests by requester and tag
  cache_req_t out_req   [NUM_REQ][16];
  logic       out_valid [NUM_REQ][16];
  int         out_count [NUM_REQ];

  // Window units keep per-handle order, one record of a handle at a time
  pend_t      missq   [NUM_REQ][MISSQ_DEPTH];
  int         missq_n [NUM_REQ];

  task automatic missq_delete(input int r, input int i);
    for (int j = i; j < missq_n[r] - 1; j++) missq[r][j] = missq[r][j + 1];
    missq_n[r]--;
  endtask
  logic       busy_handle [NUM_REQ][NUM_WINDOWS];

  // Protects that succeeded, per BA requester
  int         protects [NUM_REQ][NUM_WINDOWS];

  int         sent_ops, done_ops, miss_resps, wakes;
  int         records_applied;
  int         last_progress;
  logic       traffic_on;

  function automatic logic [3:0] free_tag(input int r);
    for (int t = 0; t < 16; t++) if (!out_valid[r][t]) return 4'(t);
    return 4'hF;
  endfunction

  function automatic cache_req_t make_record(input int r, input handle_t h);
    cache_req_t x;
    x          = '0;
    x.kind     = ($urandom_range(0, 1) != 0) ? OP_RECIPIENT : OP_ORIGINATOR;
    x.handle   = h;
    x.aid      = model_hdr[h].aid;
    x.tid      = model_hdr[h].tid;
    if ($urandom_range(0, 40) == 0) x.aid = x.aid ^ 12'h001;
    x.base_sn  = SN_W'($urandom_range(0, 63) * 64);
    x.bitmap_a = {$urandom, $urandom};
    x.bitmap_b = {$urandom, $urandom};
    x.exch     = EXCH_W'(r);
    return x;
  endfunction

  function automatic handle_t pick_handle();
    return pool[$urandom_range(0, pool.size() - 1)];
  endfunction

  // Choose the next request a requester presents, or nothing
  function automatic logic next_request(input int r, output cache_req_t x);
    x = '0;
    if (out_count[r] >= 4) return 1'b0;
    if (r >= REQ_WIN0 && r < REQ_WIN0 + NUM_RADIOS) begin
      // Issue the oldest unparked record of a handle with nothing in flight
      int found;
      found = -1;
      for (int i = 0; i < missq_n[r] && found < 0; i++) begin
        if (!missq[r][i].parked && !busy_handle[r][missq[r][i].r.handle]) begin
          int older;
          older = 0;
          for (int j = 0; j < i; j++) if (missq[r][j].r.handle == missq[r][i].r.handle) older = 1;
          if (older == 0) found = i;
        end
      end
      if (found < 0) return 1'b0;
      x = missq[r][found].r;
      if (x.kind == OP_NOP) $display("ERROR: empty record in the miss queue of %0d", r);
      return 1'b1;
    end
    if (!traffic_on) return 1'b0;
    if (r >= REQ_BA0 && r < REQ_BA0 + NUM_RADIOS) begin
      handle_t h;
      int c;
      if ($urandom_range(0, 5) != 0) return 1'b0;
      h = pick_handle();
      if (busy_handle[r][h]) return 1'b0;
      x.handle = h;
      c = $urandom_range(0, 9);
      x.aid = model_hdr[h].aid;
      x.tid = model_hdr[h].tid;
      if (c < 5) begin
        x.kind = OP_BA_READ;
        x.len_code = 3'($urandom_range(0, 4));
      end else if (c < 8 && protects[r][h] < 2) begin
        x.kind = OP_PROTECT;
      end else if (protects[r][h] > 0) begin
        x.kind = OP_UNPROTECT;
      end else begin
        x.kind = OP_LOOKUP;
      end
      return 1'b1;
    end
    if (r == REQ_HOST) begin
      handle_t h;
      int c;
      if ($urandom_range(0, 7) != 0) return 1'b0;
      h = pick_handle();
      if (busy_handle[r][h]) return 1'b0;
      x.handle = h;
      c = $urandom_range(0, 99);
      if (c < 40)      begin x.kind = OP_ROW_READ; x.row = 3'($urandom_range(0, 7)); end
      else if (c < 60) x.kind = OP_LOOKUP;
      else if (c < 80) x.kind = OP_FETCH;
      else if (c < 90) begin x.kind = OP_OPEN; x.open_header = random_header(h); end
      else             x.kind = OP_CLOSE;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // Response checks against the model
  // ---------------------------------------------------------------------------
  logic [2:0]   resp_seq_expect   [NUM_REQ][16];
  resp_status_e last_status       [NUM_REQ][16];
  logic         woken_since_issue [NUM_REQ][16];
  logic         woken [NUM_WINDOWS];

  task automatic check_response(input cache_resp_t p);
    int r, t;
    cache_req_t x;
    handle_t h;
    r = int'(p.requester);
    t = int'(p.tag);
    if (r >= NUM_REQ || !out_valid[r][t]) begin
      fail($sformatf("response for requester %0d tag %0d that is not outstanding", r, t));
      return;
    end
    x = out_req[r][t];
    h = x.handle;
    if (p.handle != h) fail($sformatf("response handle %0d, expected %0d", p.handle, h));
    if (p.seq != resp_seq_expect[r][t])
      fail($sformatf("response seq %0d, expected %0d (handle %0d)", p.seq, resp_seq_expect[r][t], h));
    resp_seq_expect[r][t] = resp_seq_expect[r][t] + 1'b1;

    if (p.status == RS_MISS) begin
      if (!p.last) fail("miss response not flagged last");
    end else begin
      unique case (x.kind)
        OP_RECIPIENT, OP_ORIGINATOR: begin
          plan_t pl;
          modify_t m;
          row_t ctx;
          pl = tb_plan(x, model_hdr[h]);
          if (p.status != pl.status)
            fail($sformatf("record status %0d, model %0d, handle %0d", p.status, pl.status, h));
          else if (pl.status == RS_DONE) begin
            ctx = '0;
            for (int k = 0; k < int'(pl.op_count); k++) begin
              m = tb_modify(tb_prepare(pl.ops[k], pl.new_header, pl.bits), model_rows[h][pl.ops[k].row], ctx);
              model_rows[h][pl.ops[k].row] = m.row_out;
              ctx = m.context_out;
            end
            model_hdr[h] = pl.new_header;
            model_hdr[h].win_start = hole_pick(m.search, pl.new_header.win_start);
            records_applied++;
            if (p.header != model_hdr[h]) fail($sformatf("record header differs, handle %0d", h));
            if (p.retry_mask != m.retry_mask || p.drop_mask != m.drop_mask)
              fail($sformatf("record masks differ, handle %0d", h));
          end
        end
        OP_BA_READ: begin
          plan_t pl;
          pl = tb_plan(x, model_hdr[h]);
          if (p.status != pl.status) fail($sformatf("BA status %0d, model %0d", p.status, pl.status));
          else if (pl.status == RS_DONE) begin
            if (p.row != model_rows[h][pl.ops[p.seq].row])
              fail($sformatf("BA row %0d of handle %0d differs", pl.ops[p.seq].row, h));
            if (p.last != (int'(p.seq) == int'(pl.op_count) - 1)) fail("BA last flag wrong");
          end
          if (p.header != model_hdr[h]) fail($sformatf("BA header differs, handle %0d", h));
        end
        OP_LOOKUP, OP_FETCH: begin
          if (p.header != model_hdr[h] && x.kind == OP_LOOKUP) fail($sformatf("lookup header differs, handle %0d", h));
        end
        OP_ROW_READ: begin
          row_t e;
          e = (x.row == 3'd0) ? table_row0(h) : model_rows[h][x.row];
          if (x.row >= 3'd4 && model_hdr[h].role == ROLE_ORIGINATOR)
            for (int k = 0; k < 64; k++)
              if (k >= int'(model_hdr[h].zero_from[x.row - 3'd4])) e[3*k +: 3] = 3'd0;
          if (p.row != e) fail($sformatf("row read %0d of handle %0d differs", x.row, h));
        end
        OP_OPEN: begin
          if (p.status == RS_DONE) begin
            header_t n;
            n = x.open_header;
            n.open = 1'b1; n.bad = 1'b0; n.high_sn = n.win_start - 1'b1; n.zero_from = {4{ZERO_FROM_NONE}};
            model_hdr[h] = n;
            for (int k = 0; k < ROWS_PER_LINE; k++) model_rows[h][k] = '0;
            if (p.header != n) fail("open header differs");
          end
        end
        OP_CLOSE: begin
          if (p.status == RS_DONE) model_hdr[h].open = 1'b0;
          if (p.header != model_hdr[h]) fail("close header differs");
        end
        OP_PROTECT: begin
          if (p.status == RS_DONE) protects[r][h]++;
          else if (p.status != RS_NOROOM) fail("protect status");
        end
        OP_UNPROTECT: begin
          protects[r][h]--;
        end
        default: fail("response for an unknown kind");
      endcase
    end

    if (p.last) begin
      out_valid[r][t] = 1'b0;
      out_count[r]--;
      busy_handle[r][h] = 1'b0;
      done_ops++;
      last_progress = int'($time / 10);
      if (r >= REQ_WIN0 && r < REQ_WIN0 + NUM_RADIOS) begin
        int found;
        found = -1;
        for (int i = 0; i < missq_n[r] && found < 0; i++)
          if (missq[r][i].r.handle == h) found = i;
        if (found < 0) begin
          fail($sformatf("response for handle %0d that window unit %0d does not hold", h, r));
          for (int i = 0; i < missq_n[r]; i++) $display("    holds %0d", missq[r][i].r.handle);
        end
        else if (p.status == RS_MISS) missq[r][found].parked = 1'b1;
        else missq_delete(r, found);
      end
      last_status[r][t] = p.status;
      if (p.status == RS_MISS) miss_resps++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Drive and sample
  // ---------------------------------------------------------------------------
  logic [NUM_REQ-1:0] taken;

  task automatic sample_outputs();
    if (resp_valid) check_response(resp);
    if (wake_valid) begin
      wakes++;
      woken[wake_handle] = 1'b1;
      for (int r = 0; r < NUM_REQ; r++)
        for (int t = 0; t < 16; t++)
          if (out_valid[r][t] && out_req[r][t].handle == wake_handle) woken_since_issue[r][t] = 1'b1;
      for (int r = REQ_WIN0; r < REQ_WIN0 + NUM_RADIOS; r++)
        for (int i = 0; i < missq_n[r]; i++)
          if (missq[r][i].r.handle == wake_handle) missq[r][i].parked = 1'b0;
    end
    taken = req_valid & req_ready;
  endtask

  task automatic drive_inputs();
    for (int r = 0; r < NUM_REQ; r++) begin
      if (taken[r]) begin
        cache_req_t x;
        x = req[r];
        out_req[r][x.tag]   = x;
        out_valid[r][x.tag] = 1'b1;
        resp_seq_expect[r][x.tag] = '0;
        out_count[r]++;
        busy_handle[r][x.handle] = 1'b1;
        sent_ops++;
        woken_since_issue[r][x.tag] = 1'b0;
        req_valid[r] = 1'b0;
      end
      if (!req_valid[r]) begin
        cache_req_t x;
        if (next_request(r, x)) begin
          logic [3:0] t;
          t = free_tag(r);
          if (t != 4'hF) begin
            x.tag = t;
            req[r] = x;
            req_valid[r] = 1'b1;
          end
        end
      end
    end
  endtask

  // Feed records into the window units' miss queues
  task automatic generate_records();
    for (int r = REQ_WIN0; r < REQ_WIN0 + NUM_RADIOS; r++) begin
      if (traffic_on && missq_n[r] < MISSQ_DEPTH && $urandom_range(0, 2) == 0) begin
        pend_t e;
        e.r = make_record(r, pick_handle());
        e.parked = 1'b0;
        missq[r][missq_n[r]] = e;
        missq_n[r]++;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Trace of S2 decisions, responses and SDRAM traffic
  // ---------------------------------------------------------------------------
  int unsigned trace = 0;
  always @(posedge clk) begin
    if (trace != 0 && rst_n) begin
      if (dut.s2_fire)
        $display("%0t S2 req%0d %s h%0d kind %0d ik %0d n%0d act: fa%0d fl%0d/%0d pd%0d pp%0d ad%0d ar%0d er%0d ev%0d wa%0d wm%0d ws%0d wf%0d wr%0d fi%0d fn%0d fr%0d fe%0d ol%0d",
                 $time, dut.s2.requester, dut.s2.internal ? "int" : "ext", dut.s2.handle, dut.s2.req.kind,
                 dut.s2.ireq.kind, dut.d_count, dut.d_act.fill_alloc, dut.d_act.fill_loc.kind, dut.d_act.fill_loc.index,
                 dut.d_act.push_demand, dut.d_act.push_protect, dut.d_act.alloc_done, dut.d_act.alloc_retry,
                 dut.d_act.evict_request, dut.d_act.evict_done, dut.d_act.wb_alloc, dut.d_act.wb_merge,
                 dut.d_act.wb_serve, dut.d_act.wb_done_free, dut.d_act.wb_done_rewrite, dut.d_act.fill_installed,
                 dut.d_act.flush_next, dut.d_act.flush_retry, dut.d_act.flush_evict, dut.d_act.ovf_leave);
      if (dut.s2_fire)
        $display("%0t S2C class %b present %0d has_loc %0d match %0d hit_way %0d ovf %0d/%0d wb %0d/%0d/%0d redo %0d",
                 $time, dut.s2_class, dut.s2_cond.present, dut.s2_cond.has_loc, dut.s2_cond.match_any,
                 dut.s2_cond.hit_way, dut.s2_cond.ovf_valid, dut.s2_cond.loc.index, dut.s2_cond.wb_any,
                 dut.s2_cond.wb_merging, dut.s2_cond.wb_rewrite, dut.redo_q);
      if (dut.s2_fire && dut.s2.internal && dut.s2.ireq.kind == IK_ALLOC && dut.d_act.alloc_retry)
        $display("%0t ALLOCFAIL h%0d busy %b behind %b wb %b young %b victim %0d ok %0d dirty %0d s1 %0d/%0d fillfree %0d",
                 $time, dut.s2.handle, dut.s2_busy, dut.s2_behind, dut.s2_way_wb, dut.s2_young, dut.s2_choice.victim,
                 dut.s2_choice.victim_ok, dut.s2_choice.victim_dirty, dut.s1.valid, dut.s1.handle, dut.fill_free_any);
      if (dut.s2_fire && dut.d_act.push_demand)
        $display("%0t PUSHD h%0d at %0d rd %0d used %0d retry %0d", $time, dut.d_act.push_handle,
                 dut.u_line_engine.demq_wr, dut.u_line_engine.demq_rd, dut.u_line_engine.demq_used, dut.d_act.alloc_retry);
      if (dut.s2_fire && dut.s2.set == 7'd2 && trace > 2)
        for (int w = 0; w < 4; w++)
          if (dut.d_dir.way[w].tag == tag_of(14'd518) || dut.s2_dir.way[w].tag == tag_of(14'd518))
            $display("%0t SET2 op h%0d kind %0d ik %0d int %0d way %0d: old tag %0d st %0d cnt %0d -> tag %0d st %0d cnt %0d",
                     $time, dut.s2.handle, dut.s2.req.kind, dut.s2.ireq.kind, dut.s2.internal, w,
                     dut.s2_dir.way[w].tag, dut.s2_dir.way[w].state, dut.s2_dir.way[w].count,
                     dut.d_dir.way[w].tag, dut.d_dir.way[w].state, dut.d_dir.way[w].count);
      if (dut.s2_fire && dut.d_act.flush_retry)
        $display("%0t FLUSHRETRY pos %0d loc %0d/%0d busy %b behind %b ovf busy %0d link %b radio %0d",
                 $time, dut.u_line_engine.fw_pos, dut.s2.ireq.loc.kind, dut.s2.ireq.loc.index, dut.s2_busy,
                 dut.s2_behind, dut.s2_ovf_busy, dut.s2_t_hdr.link_mask, dut.s2.ireq.radio);
      if (dut.u_line_engine.op_grant[1])
        $display("%0t GRANT1 kind %0d h%0d demand %0d", $time, dut.u_line_engine.op_req[1].kind,
                 dut.u_line_engine.op_req[1].handle, dut.u_line_engine.op_req[1].demand);
      if (dut.s2_fire && dut.d_act.wb_alloc)
        $display("%0t WBALLOC e%0d h%0d aid %0d tid %0d open %0d", $time, dut.d_act.wb_entry, dut.d_act.wb_handle,
                 dut.d_act.wb_header.aid, dut.d_act.wb_header.tid, dut.d_act.wb_header.open);
      if (dut.s5.valid && dut.s5.mod == MOD_FILL && dut.s5.row == 3'd7)
        $display("%0t FILLHDR h%0d bad %0d stage_bad %0d", $time, dut.s5.handle, dut.s5_out.header.bad, dut.stage_bad);
      if (fill_row_valid && fill_row_uncorrectable) $display("%0t UNCORRECTABLE", $time);
      if (dut.ovf_hdr_we)
        $display("%0t OVFHDR %0d aid %0d open %0d", $time, dut.ovf_hdr_waddr, dut.hdr_wdata.aid, dut.hdr_wdata.open);
      if (resp_valid)
        $display("%0t RESP req%0d tag%0d h%0d status %0d seq %0d last %0d", $time, resp.requester, resp.tag,
                 resp.handle, resp.status, resp.seq, resp.last);
      if (wake_valid) $display("%0t WAKE h%0d", $time, wake_handle);
      if (trace > 1)
        $display("%0t FE %0d %0d %0d %0d stage busy %0d entry %0d req %0d got %0d frq %0d frv %0d",
                 $time, dut.u_line_engine.fe_state[0], dut.u_line_engine.fe_state[1], dut.u_line_engine.fe_state[2],
                 dut.u_line_engine.fe_state[3], dut.u_line_engine.stage_busy, dut.u_line_engine.stage_entry,
                 dut.u_line_engine.stage_req_count, dut.u_line_engine.stage_got, fill_row_req, fill_row_valid);
      if (cmd_valid && cmd_ready) $display("%0t CMD %0d entry %0d h%0d", $time, cmd.cmd, cmd.entry, cmd.handle);
      if (cpl_valid && cpl_ready) $display("%0t CPL %0d entry %0d h%0d", $time, cpl.cmd, cpl.entry, cpl.handle);
    end
  end

  // ---------------------------------------------------------------------------
  // Event counts and flush completions
  // ---------------------------------------------------------------------------
  int ev_count [NUM_COUNTERS];
  int flush_done_count [NUM_RADIOS];
  logic [NUM_RADIOS-1:0] flush_done_seen = '0;
  always @(posedge clk) begin
    if (rst_n) begin
      for (int i = CG_BASE; i < NUM_COUNTERS; i++) if (events[i]) ev_count[i]++;
      for (int r = 0; r < NUM_RADIOS; r++) if (flush_done[r]) flush_done_count[r]++;
      flush_done_seen <= flush_done_seen | flush_done;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks on the DUT internals
  // ---------------------------------------------------------------------------
  // Stop a run whose pipeline grants nothing for 100,000 cycles while
  // requests wait, since a stalled front end would otherwise hang the
  // requesters' loops until the time limit of the make target
  int unsigned stalled = 0;
  always @(posedge clk) begin
    if (dut.req_valid != '0 && !dut.grant_valid) stalled <= stalled + 1;
    else stalled <= 0;
    if (stalled == 100000) begin
      $display("FAIL seed %0d: no grant for 100000 cycles with requests waiting", seed);
      $display("0 passed, 1 failed");
      $finish;
    end
  end

  // S1 holds a new grant in the cycle after the arbiter gave one
  logic s1_new = 1'b0;
  always @(posedge clk) s1_new <= dut.grant_valid;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int w = 0; w < CACHE_WAYS; w++)
        if (dut.way_we[w] && dut.s3.valid && dut.s3.rd && dut.s3.rd_loc.kind == LOC_WAY
            && dut.s3.rd_loc.index[1:0] == 2'(w) && {dut.s3.set, dut.s3.row} == {dut.s6.set, dut.s6.row})
          fail($sformatf("way %0d row read and write collide", w));
      // A newly granted operation shares its handle with nothing in flight
      if (dut.s1.valid && dut.s1.locks && s1_new) begin
        if ((dut.s1b.valid && dut.s1b.locks && dut.s1b.handle == dut.s1.handle)
            || (dut.s1c.valid && dut.s1c.locks && dut.s1c.handle == dut.s1.handle)
            || (dut.s1d.valid && dut.s1d.locks && dut.s1d.handle == dut.s1.handle)
            || (dut.s2.valid && dut.s2.locks && dut.s2.handle == dut.s1.handle)
            || (dut.s3.valid && dut.s3.handle == dut.s1.handle) || (dut.s4.valid && dut.s4.handle == dut.s1.handle)
            || (dut.s5.valid && dut.s5.handle == dut.s1.handle) || (dut.s6.valid && dut.s6.handle == dut.s1.handle)
            || (dut.ins_busy && dut.ins_mid.handle == dut.s1.handle)
            || (dut.spare_busy && dut.spare_mid.handle == dut.s1.handle))
          fail($sformatf("handle lock violated for handle %0d", dut.s1.handle));
      end
      // Directory invariants: at most three protected ways in a set, and no
      // handle in two ways of one set
      for (int st = 0; st < CACHE_SETS; st++) begin
        set_dir_t d;
        int prot;
        d = dut.u_dir.mem[st];
        prot = 0;
        for (int w = 0; w < CACHE_WAYS; w++) begin
          if (d.way[w].state != LS_INVALID && d.way[w].count != '0) prot++;
          for (int v = w + 1; v < CACHE_WAYS; v++)
            if (d.way[w].state != LS_INVALID && d.way[v].state != LS_INVALID && d.way[w].tag == d.way[v].tag)
              fail($sformatf("set %0d holds handle %0d in ways %0d and %0d", st,
                             handle_of(set_t'(st), d.way[w].tag), w, v));
        end
        if (prot > MAX_PROTECTED_WAYS) fail($sformatf("set %0d has %0d protected ways", st, prot));
      end
      if (dut.u_line_engine.demq_used > 16 || dut.u_line_engine.proq_used > 16
          || dut.u_line_engine.credits > 32)
        fail("a line engine queue overflowed");
      if (dut.ovf_we && dut.s3.valid && dut.s3.rd && dut.s3.rd_loc.kind == LOC_OVF
          && {dut.s3.rd_loc.index, dut.s3.row} == {dut.s6.wr_loc.index, dut.s6.row})
        fail("overflow row read and write collide");
      if (dut.wb_we && dut.s3.valid && dut.s3.rd && dut.s3.rd_loc.kind == LOC_WB
          && {dut.s3.rd_loc.index, dut.s3.row} == {dut.s6.wr_loc.index, dut.s6.row})
        fail("write-back row read and write collide");
    end
  end

  // ---------------------------------------------------------------------------
  // Host operations that wait for their outcome
  // ---------------------------------------------------------------------------
  task automatic host_op(input cache_req_t x, output resp_status_e status);
    int tries;
    tries = 0;
    status = RS_MISS;
    while (status == RS_MISS && tries < 4 && errors == 0) begin
      int wait_cycles;
      x.tag = 4'(tries);
      woken[x.handle] = 1'b0;
      @(posedge clk); #1;
      req[REQ_HOST] = x;
      req_valid[REQ_HOST] = 1'b1;
      forever begin
        @(negedge clk);
        sample_outputs();
        if (taken[REQ_HOST]) break;
        @(posedge clk); #1;
      end
      @(posedge clk); #1;
      req_valid[REQ_HOST] = 1'b0;
      out_req[REQ_HOST][x.tag] = x;
      out_valid[REQ_HOST][x.tag] = 1'b1;
      woken_since_issue[REQ_HOST][x.tag] = 1'b0;
      resp_seq_expect[REQ_HOST][x.tag] = '0;
      out_count[REQ_HOST]++;
      busy_handle[REQ_HOST][x.handle] = 1'b1;
      wait_cycles = 0;
      while (out_valid[REQ_HOST][x.tag] && wait_cycles < 3000) begin
        @(negedge clk); sample_outputs(); wait_cycles++;
      end
      status = last_status[REQ_HOST][x.tag];
      if (status == RS_MISS) begin
        wait_cycles = 0;
        while (!woken[x.handle] && wait_cycles < 3000) begin
          @(negedge clk); sample_outputs(); wait_cycles++;
        end
        if (!woken[x.handle]) fail($sformatf("no wake for handle %0d after a miss", x.handle));
      end
      tries++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // S0 wait behind lower-ranked sequences
  // ---------------------------------------------------------------------------
  // A host open of an uncached window takes eight rows, and a second open
  // follows it at once. A BA read or a record presented d cycles after the
  // first open's grant must still be granted within S0_WAIT_LIMIT cycles of
  // being presented: two for the pick and grant, and one for a victim redo of
  // a lower-ranked operation. S1 adds five cycles on the way to S2, where
  // no hold of a lower-ranked sequence may add more.
  localparam int S0_WAIT_LIMIT = 3;
  localparam int S2_WAIT_LIMIT = S0_WAIT_LIMIT + 5;
  int s0_wait_worst = 0;
  int s2_wait_worst = 0;

  task automatic one_cycle();
    @(negedge clk);
    sample_outputs();
    @(posedge clk); #1;
    drive_inputs();
  endtask

  task automatic wait_idle();
    int n;
    n = 0;
    while (n < 3000) begin
      logic pending;
      one_cycle();
      pending = dut.s1.valid || dut.s1b.valid || dut.s1c.valid || dut.s1d.valid || dut.s2.valid
                || dut.s3.valid || dut.s4.valid || dut.s5.valid || dut.s6.valid || dut.ins_busy || dut.spare_busy;
      for (int r = 0; r < NUM_REQ; r++) if (out_count[r] != 0 || missq_n[r] != 0 || req_valid[r]) pending = 1'b1;
      if (!pending) break;
      n++;
    end
    if (n >= 3000) fail("pipeline not idle after a directed step");
  endtask

  task automatic check_spare_waits();
    $display("  directed: S0 wait of a BA read or a record behind two host opens");
    for (int step = 0; step < 24; step++) begin
      cache_req_t x;
      int d, r, t, opened, second, wait_s0, wait_s2, presented;
      logic [3:0] tag;
      string what;
      handle_t fresh [2];
      d = step / 2 + 1;
      r = (step % 2 == 0) ? REQ_BA0 : REQ_WIN0;
      what = (r == REQ_BA0) ? "BA read" : "record";
      // Handles 64 to 111 are alone in their sets in this mode
      fresh[0] = handle_t'(64 + 2 * step);
      fresh[1] = handle_t'(65 + 2 * step);
      wait_idle();
      x = '0;
      x.kind = OP_OPEN;
      x.handle = fresh[0];
      x.tag = 4'd8;
      x.open_header = random_header(fresh[0]);
      req[REQ_HOST] = x;
      req_valid[REQ_HOST] = 1'b1;
      opened = -1;
      second = -1;
      presented = -1;
      wait_s0 = -1;
      wait_s2 = -1;
      tag = '0;
      for (t = 0; t < 200 && wait_s2 < 0; t++) begin
        @(negedge clk);
        if (dut.s2_fire && presented >= 0 && dut.s2.requester == 4'(r) && dut.s2.req.tag == tag)
          wait_s2 = t - presented - 1;
        sample_outputs();
        if (taken[REQ_HOST] && opened >= 0 && second < 0) second = t - opened;
        if (taken[REQ_HOST] && opened < 0) opened = t;
        if (taken[r] && presented >= 0 && wait_s0 < 0) wait_s0 = t - presented - 1;
        @(posedge clk); #1;
        drive_inputs();
        // The second open follows the first at once
        if (opened == t) begin
          x.handle = fresh[1];
          x.tag = 4'd9;
          x.open_header = random_header(fresh[1]);
          req[REQ_HOST] = x;
          req_valid[REQ_HOST] = 1'b1;
        end
        if (opened >= 0 && t == opened + d) begin
          if (r == REQ_BA0) begin
            cache_req_t b;
            b = '0;
            b.kind = OP_BA_READ;
            b.handle = pool[0];
            b.aid = model_hdr[pool[0]].aid;
            b.tid = model_hdr[pool[0]].tid;
            b.len_code = 3'(d % 5);
            b.tag = free_tag(REQ_BA0);
            tag = b.tag;
            req[REQ_BA0] = b;
            req_valid[REQ_BA0] = 1'b1;
            presented = t;
          end else begin
            pend_t e;
            e.r = make_record(REQ_WIN0, pool[1]);
            e.parked = 1'b0;
            missq[REQ_WIN0][missq_n[REQ_WIN0]] = e;
            missq_n[REQ_WIN0]++;
            // Present the record now; the grants of this cycle are booked
            taken = '0;
            drive_inputs();
            if (req_valid[REQ_WIN0]) begin
              presented = t;
              tag = req[REQ_WIN0].tag;
            end
          end
        end
      end
      $display("    opens granted %0d cycles apart, %s presented %0d cycles after the first: S0 wait %0d, S2 after %0d cycles",
               second, what, d, wait_s0, wait_s2);
      if (wait_s0 < 0 || wait_s2 < 0) fail($sformatf("directed %s at offset %0d never reached S2", what, d));
      if (wait_s0 > S0_WAIT_LIMIT)
        fail($sformatf("%s waited %0d cycles at S0 behind a lower-ranked sequence, limit %0d", what, wait_s0, S0_WAIT_LIMIT));
      if (wait_s2 > S2_WAIT_LIMIT)
        fail($sformatf("%s took %0d cycles to S2 behind a lower-ranked sequence, limit %0d", what, wait_s2, S2_WAIT_LIMIT));
      if (wait_s0 > s0_wait_worst) s0_wait_worst = wait_s0;
      if (wait_s2 > s2_wait_worst) s2_wait_worst = wait_s2;
    end
    wait_idle();
    $display("  directed: worst S0 wait %0d cycles, limit %0d; worst path to S2 %0d cycles, limit %0d",
             s0_wait_worst, S0_WAIT_LIMIT, s2_wait_worst, S2_WAIT_LIMIT);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  task automatic init_windows();
    // Handles spread over few sets, so that sets overflow
    pool.delete();
    for (int i = 0; i < int'(handles); i++) begin
      handle_t h;
      // Handle j * 128 + (j ^ s) falls in set s
      int s, j;
      s = (open_only != 0) ? i % 12 : i % 4;
      j = (open_only != 0) ? i / 12 : i / 4;
      h = handle_t'(j * 128 + (j ^ s));
      pool.push_back(h);
    end
    for (int h = 0; h < NUM_WINDOWS; h++) begin
      model_hdr[h] = random_header(handle_t'(h));
      for (int k = 0; k < ROWS_PER_LINE; k++) begin
        model_rows[h][k] = {8{$urandom}};
        if (k == 0) model_rows[h][k] = row0_merge(model_rows[h][k], model_hdr[h], handle_t'(h));
        sdram.table_rows[h * 8 + k] = model_rows[h][k];
      end
      sdram.bad_handle[h] = 1'b0;
    end
    if (open_only == 0) begin
      sdram.bad_handle[pool[5]] = 1'b1;
      model_hdr[pool[5]].bad = 1'b1;
    end
  endtask

  int cyc;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("handles=%d", handles));
    void'($value$plusargs("open_only=%d", open_only));
    void'($value$plusargs("flush=%d", flush_test));
    void'($value$plusargs("trace=%d", trace));
    void'($urandom(seed));
    $display("tb_session_cache: seed %0d, %0d cycles, %0d handles%s", seed, cycles, handles,
             open_only != 0 ? ", opened windows only" : "");

    for (int r = 0; r < NUM_REQ; r++) begin
      out_count[r] = 0;
      missq_n[r] = 0;
      for (int t = 0; t < 16; t++) out_valid[r][t] = 1'b0;
      for (int h = 0; h < NUM_WINDOWS; h++) begin busy_handle[r][h] = 1'b0; protects[r][h] = 0; end
    end
    init_windows();
    traffic_on = 1'b0;

    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    wait (!dut.init_busy);
    @(posedge clk);

    // Open the pool first when no fills are wanted
    if (open_only != 0) begin
      foreach (pool[i]) begin
        cache_req_t x;
        resp_status_e st;
        x = '0;
        x.kind = OP_OPEN;
        x.handle = pool[i];
        x.open_header = random_header(pool[i]);
        host_op(x, st);
        if (st != RS_DONE) fail($sformatf("open of handle %0d answered %0d", pool[i], st));
      end
      check_spare_waits();
    end

    // Random traffic
    traffic_on = 1'b1;
    last_progress = int'($time / 10);
    for (cyc = 0; cyc < int'(cycles); cyc++) begin
      @(negedge clk);
      sample_outputs();
      @(posedge clk); #1;
      generate_records();
      drive_inputs();
      flush_req = '0;
      if (flush_test != 0 && open_only == 0 && $urandom_range(0, 1999) == 0) flush_req[$urandom_range(0, NUM_RADIOS - 1)] = 1'b1;
      if (cyc % 5000 == 0)
        $display("  cycle %0d: %0d sent, %0d done, %0d records applied, %0d misses, %0d wakes, %0d errors",
                 cyc, sent_ops, done_ops, records_applied, miss_resps, wakes, errors);
      if (int'($time / 10) - last_progress > 5000) begin
        fail("no response for 5000 cycles");
        break;
      end
    end

    // Drain
    traffic_on = 1'b0;
    begin
      int idle;
      idle = 0;
      while (idle < 20000) begin
        logic pending;
        @(negedge clk);
        sample_outputs();
        @(posedge clk); #1;
        drive_inputs();
        pending = 1'b0;
        for (int r = 0; r < NUM_REQ; r++) if (out_count[r] != 0 || missq_n[r] != 0 || req_valid[r]) pending = 1'b1;
        if (!pending) break;
        idle++;
      end
      for (int r = 0; r < NUM_REQ; r++)
        if (out_count[r] != 0 || missq_n[r] != 0) begin
          fail($sformatf("requester %0d still has %0d in flight and %0d queued", r, out_count[r], missq_n[r]));
          for (int i = 0; i < missq_n[r]; i++) begin
            set_dir_t d;
            $display("    queued: handle %0d parked %0d busy %0d", missq[r][i].r.handle, missq[r][i].parked,
                     busy_handle[r][missq[r][i].r.handle]);
            d = dut.u_dir.mem[set_of(missq[r][i].r.handle)];
            for (int w = 0; w < CACHE_WAYS; w++)
              $display("      set %0d way %0d: handle %0d state %0d count %0d", set_of(missq[r][i].r.handle), w,
                       handle_of(set_of(missq[r][i].r.handle), d.way[w].tag), d.way[w].state, d.way[w].count);
          end
          for (int f = 0; f < FILL_ENTRIES; f++)
            $display("      fill %0d: state %0d handle %0d", f, dut.u_line_engine.fe_state[f], dut.u_line_engine.fe_handle[f]);
          $display("      demand queue: used %0d wr %0d rd %0d, protect queue: used %0d wr %0d rd %0d, backoff %0d evq %0d/%0d",
                   dut.u_line_engine.demq_used, dut.u_line_engine.demq_wr, dut.u_line_engine.demq_rd,
                   dut.u_line_engine.proq_used, dut.u_line_engine.proq_wr, dut.u_line_engine.proq_rd,
                   dut.u_line_engine.alloc_backoff, dut.u_line_engine.evq_wr, dut.u_line_engine.evq_rd);
          for (int e = 0; e < WB_ENTRIES; e++)
            $display("      write-back %0d: state %0d handle %0d pending %0d", e, dut.u_line_engine.wb_state[e],
                     dut.u_line_engine.wb_handle[e], dut.u_line_engine.wb_pending[e]);
          $display("    valid %0d ready %0d allowed %0d demand room %0d protect room %0d", req_valid[r], req_ready[r],
                   dut.resource_ok[r], dut.demand_room, dut.protect_room[(r >= REQ_BA0 && r < REQ_BA0 + NUM_RADIOS) ? r - REQ_BA0 : 0]);
        end
    end

    // Read every window of the pool and compare with the model
    $display("  final check: reading %0d windows", pool.size());
    foreach (pool[i]) begin
      if (errors != 0) break;
      for (int k = 0; k < ROWS_PER_LINE; k++) begin
        cache_req_t x;
        resp_status_e st;
        x = '0;
        x.kind = OP_ROW_READ;
        x.handle = pool[i];
        x.row = 3'(k);
        host_op(x, st);
        if (st != RS_DONE) fail($sformatf("window %0d row %0d never read", pool[i], k));
      end
    end

    // Release every protect, as the end or abort of the exchanges would
    for (int r = REQ_BA0; r < REQ_BA0 + NUM_RADIOS; r++)
      foreach (pool[i]) begin
        while (protects[r][pool[i]] > 0 && errors == 0) begin
          cache_req_t x;
          int waited;
          x = '0;
          x.kind = OP_UNPROTECT;
          x.handle = pool[i];
          x.tag = 4'd0;
          @(posedge clk); #1;
          req[r] = x;
          req_valid[r] = 1'b1;
          forever begin
            @(negedge clk);
            sample_outputs();
            if (taken[r]) break;
            @(posedge clk); #1;
          end
          @(posedge clk); #1;
          req_valid[r] = 1'b0;
          out_req[r][0] = x;
          out_valid[r][0] = 1'b1;
          resp_seq_expect[r][0] = '0;
          out_count[r]++;
          busy_handle[r][x.handle] = 1'b1;
          waited = 0;
          while (out_valid[r][0] && waited < 3000) begin @(negedge clk); sample_outputs(); waited++; end
        end
      end

    // Flush every radio, then the table must hold every window
    if (flush_test != 0 && errors == 0) begin
      int flushes_before [NUM_RADIOS];
      int waited;
      for (int r = 0; r < NUM_RADIOS; r++) flushes_before[r] = flush_done_count[r];
      flush_done_seen = '0;
      // Hold each request until its done, as the link supervisor does
      $display("  final check: flushing every radio");
      @(posedge clk); #1;
      flush_req = '1;
      waited = 0;
      while (waited < 200000) begin
        logic all_done;
        @(negedge clk);
        sample_outputs();
        if (flush_done != '0) begin
          @(posedge clk); #1;
          flush_req = flush_req & ~flush_done_seen;
        end
        all_done = 1'b1;
        for (int r = 0; r < NUM_RADIOS; r++) if (flush_done_count[r] == flushes_before[r]) all_done = 1'b0;
        if (dut.u_line_engine.fw_pending != '0 || dut.u_line_engine.fw_again != '0) all_done = 1'b0;
        if (all_done) break;
        waited++;
      end
      if (waited >= 200000) fail("flush of every radio did not finish");
      foreach (pool[i]) begin
        handle_t h;
        h = pool[i];
        for (int k = 0; k < ROWS_PER_LINE; k++) begin
          row_t e;
          e = (k == 0) ? table_row0(h) : model_rows[h][k];
          if (sdram.table_rows[int'(h) * 8 + k] != e)
            fail($sformatf("table row %0d of window %0d differs after the flush", k, h));
        end
      end
    end

    $display("  events: hits %0d misses %0d evictions %0d merges %0d rewrites %0d unprotected %0d overflow %0d demand %0d prefetch %0d flushes %0d",
             ev_count[CG_HITS], ev_count[CG_MISSES], ev_count[CG_EVICTIONS], ev_count[CG_MERGES],
             ev_count[CG_REWRITES], ev_count[CG_UNPROTECTED], ev_count[CG_OVF_INSTALLS],
             ev_count[CG_DEMAND_FILLS], ev_count[CG_PREFETCHES],
             flush_done_count[0] + flush_done_count[1] + flush_done_count[2] + flush_done_count[3]);
    $display("tb_session_cache: %0d operations, %0d records applied, %0d misses, %0d wakes, %0d fills, %0d write-backs",
             done_ops, records_applied, miss_resps, wakes, sdram.served_fills, sdram.served_writes);
    errors += sdram.errors;
    if (errors == 0) begin
      $display("PASS seed %0d", seed);
      $display("1 passed, 0 failed");
    end else begin
      $display("FAIL seed %0d: %0d errors", seed, errors);
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
