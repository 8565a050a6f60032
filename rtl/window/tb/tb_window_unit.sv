// Window unit testbench with a stub cache

module tb_window_unit;
  import lipper_pkg::*;

  localparam int RADIO = 2;
  localparam int WAIT  = 40;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  logic                     rec_valid, rec_ready;
  logic [7:0]               rec_type;
  logic [BODY_W-1:0]        rec_body;
  logic                     req_valid, req_ready;
  cache_req_t               req;
  logic                     resp_valid;
  cache_resp_t              resp;
  logic                     wake_valid;
  handle_t                  wake_handle;
  logic                     trig_valid, trig_ready;
  logic [7:0]               trig_type;
  logic [BODY_W-1:0]        trig_body;
  logic                     seen_valid, seen_last, done_valid, done_last;
  exch_t                    seen_exch, done_exch;
  exch_t [1:0]              query_exch;
  logic [1:0]               query_busy;
  logic                     stat_valid;
  logic [BODY_W-1:0]        stat_body;
  logic                     retry_valid, retry_ready;
  logic [BODY_W-1:0]        retry_body;
  logic [CNT_PER_RADIO-1:0] events;

  window_unit #(.RADIO(RADIO)) dut (
    .clk, .rst_n, .rec_valid, .rec_ready, .rec_type, .rec_body,
    .req_valid, .req_ready, .req, .resp_valid, .resp, .wake_valid, .wake_handle,
    .trig_valid, .trig_ready, .trig_type, .trig_body,
    .seen_valid, .seen_exch, .seen_last, .done_valid, .done_exch, .done_last,
    .query_exch, .query_busy, .stat_valid, .stat_body,
    .retry_valid, .retry_ready, .retry_body, .retry_wait(10'(WAIT)), .events
  );

  int errors = 0;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string text);
    $display("FAIL at cycle %0d: %s", cycle, text);
    errors++;
  endtask

  // ---------------------------------------------------------------------------
  // Stub cache: fixed latency per request, misses on absent handles with a
  // wake later, status by handle class
  // ---------------------------------------------------------------------------
  bit          present [bit [12:0]];
  int          wake_at [bit [12:0]];
  bit          in_flight [bit [12:0]];
  cache_req_t  pipe_req [$];
  int          pipe_due [$];
  int          applied_order [bit [12:0]][$];
  int          applied_count [int];
  int          parked_now = 0;
  int          overtakes = 0;
  bit          miss_pending [bit [12:0]];
  logic [127:0] expected_entries [$];
  int          expected_time [$];
  int          stall_mode = 0;
  int          partial_count = 0;
  bit          meet_mode = 0;    // present a bad base SN with the response of a hit
  int          meet_at = -1;     // cycle of that response

  function automatic resp_status_e class_status(input handle_t h);
    case (h % 16)
      13: return RS_KEY;
      14: return RS_CLOSED;
      15: return RS_STALE;
      default: return RS_DONE;
    endcase
  endfunction

  function automatic logic [127:0] entry_of(input handle_t h, input logic drop, input sn_t b,
                                            input logic [63:0] m);
    logic [127:0] v;
    v = '0;
    v[F_RT_HANDLE +: HANDLE_W] = h;
    v[F_RT_VALID] = 1'b1;
    v[F_RT_DROP] = drop;
    v[F_RT_BASESN +: SN_W] = b;
    v[F_RT_MASK +: 64] = m;
    return v;
  endfunction

  always @(posedge clk) begin
    req_ready <= ($urandom % 10) < 7;
  end

  always @(posedge clk) begin
    resp_valid <= 1'b0;
    resp       <= '0;
    wake_valid <= 1'b0;

    // Accept a request
    if (rst_n && req_valid && req_ready) begin
      if (in_flight.exists(req.handle) && in_flight[req.handle])
        fail($sformatf("second record for handle %0d while one is in flight", req.handle));
      in_flight[req.handle] = 1;
      pipe_req.push_back(req);
      pipe_due.push_back(cycle + 6 + $urandom % 5);
      if (meet_mode && present.exists(req.handle) && present[req.handle]) meet_at = pipe_due[$];
    end

    // Respond in due order, one response per cycle
    if (pipe_req.size() != 0 && pipe_due[0] <= cycle) begin
      cache_req_t r;
      cache_resp_t p;
      r = pipe_req.pop_front();
      void'(pipe_due.pop_front());
      in_flight[r.handle] = 0;
      p = '0;
      p.requester = 4'(REQ_WIN0 + RADIO);
      p.tag       = r.tag;
      p.last      = 1'b1;
      p.handle    = r.handle;
      if (!present.exists(r.handle) || !present[r.handle]) begin
        p.status = RS_MISS;
        if (!wake_at.exists(r.handle) || wake_at[r.handle] < cycle)
          wake_at[r.handle] = cycle + 30 + $urandom % 150;
        miss_pending[r.handle] = 1;
      end else begin
        int id;
        p.status = class_status(r.handle);
        if (p.status == RS_DONE && r.kind == OP_ORIGINATOR && r.handle % 16 == 12) begin
          p.status = RS_PARTIAL;
          partial_count++;
        end
        id = int'(r.bitmap_a[15:0]);
        applied_order[r.handle].push_back(id);
        if (applied_count.exists(id)) applied_count[id]++;
        else applied_count[id] = 1;
        foreach (miss_pending[h]) if (miss_pending[h] && h != r.handle) begin
          overtakes++;
          break;
        end
        if (r.kind == OP_ORIGINATOR && (p.status == RS_DONE || p.status == RS_PARTIAL)) begin
          p.retry_mask = r.bitmap_b & ~r.bitmap_a & 64'h0000_0000_FFFF_0000;
          p.drop_mask  = r.bitmap_b & ~r.bitmap_a & 64'hFFFF_0000_0000_0000;
          if (p.retry_mask != 0) begin
            expected_entries.push_back(entry_of(r.handle, 1'b0, r.base_sn, p.retry_mask));
            expected_time.push_back(cycle);
          end
          if (p.drop_mask != 0) begin
            expected_entries.push_back(entry_of(r.handle, 1'b1, r.base_sn, p.drop_mask));
            expected_time.push_back(cycle);
          end
        end
      end
      resp_valid <= 1'b1;
      resp       <= p;
    end

    // Wake the handles whose fills are done
    begin
      bit woke;
      bit [12:0] woken;
      woke = 0;
      woken = '0;
      foreach (wake_at[h])
        if (!woke && wake_at[h] == cycle) begin
          present[h] = 1;
          miss_pending[h] = 0;
          wake_valid  <= 1'b1;
          wake_handle <= h;
          woke = 1;
          woken = h;
        end
      if (woke) foreach (wake_at[h]) if (wake_at[h] == cycle && h != woken) wake_at[h] = cycle + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame source
  // ---------------------------------------------------------------------------
  typedef struct {
    logic [7:0]        kind;
    logic [BODY_W-1:0] body;
  } frame_t;

  frame_t     frames [$];
  int         sent_order [bit [12:0]][$];
  int         records_sent = 0;
  int         triggers_sent = 0, ends_sent = 0, status_sent = 0, bad_sent = 0, misaligned_sent = 0;
  int         next_id = 1;
  int         min_stall_outstanding = 1000;
  int         outstanding = 0;

  function automatic frame_t make_record(input handle_t h, input bit originator);
    frame_t f;
    f.kind = originator ? FT_ORIGINATOR : FT_RECIPIENT;
    f.body = '0;
    f.body[F_HANDLE +: HANDLE_W] = h;
    f.body[F_AID +: AID_W] = 12'h123;
    f.body[F_TID +: TID_W] = 4'h5;
    f.body[F_BASE_SN +: SN_W] = sn_t'(($urandom % 64) * 64);
    f.body[F_BITMAP_A +: 64] = {$urandom, $urandom} & 64'h0000_FFFF_0000_FFFF;
    f.body[F_BITMAP_A +: 16] = 16'(next_id);
    if (originator)
      case ($urandom % 3)
        0: f.body[F_BITMAP_B +: 64] = {$urandom, $urandom} | 64'hFFFF_0000_FFFF_0000;
        1: f.body[F_BITMAP_B +: 64] = 64'h0000_0000_FFFF_0000;
        default: f.body[F_BITMAP_B +: 64] = 64'hFFFF_0000_0000_0000;
      endcase
    else begin
      f.body[F_EXCH +: EXCH_W] = 8'($urandom);
      f.body[F_LAST] = 1'($urandom);
    end
    next_id++;
    return f;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else begin
      if (rec_valid && rec_ready) begin
        if (rec_type == FT_RECIPIENT || rec_type == FT_ORIGINATOR) begin
          if (rec_body[F_BASE_SN +: 6] == 0) begin
            sent_order[rec_body[F_HANDLE +: HANDLE_W]].push_back(int'(rec_body[F_BITMAP_A +: 16]));
            records_sent++;
            outstanding++;
          end
        end
        rec_valid <= 1'b0;
      end
      // A record always waits one cycle for its handle compare, and every
      // frame waits while the tracker holds a schedule; only a wait beyond
      // those is a stall
      if (rec_valid && !rec_ready && trig_ready && dut.lookup_done &&
          (rec_type == FT_RECIPIENT || rec_type == FT_ORIGINATOR))
        if (outstanding < min_stall_outstanding) min_stall_outstanding = outstanding;

      // Count a final response after the stall check, because its record
      // was still held in the cycle that refused the frame
      if (resp_valid && resp.requester == 4'(REQ_WIN0 + RADIO) && resp.status != RS_MISS)
        outstanding--;

      if ((!rec_valid || rec_ready) && frames.size() != 0 && ($urandom % 4) != 0) begin
        frame_t f;
        f = frames.pop_front();
        rec_valid <= 1'b1;
        rec_type  <= f.kind;
        rec_body  <= f.body;
      end

      // Raise a record with a bad base SN together with the response
      if (meet_at == cycle && frames.size() == 0 && (!rec_valid || rec_ready)) begin
        frame_t f;
        f = make_record(13'(3), 1'b0);
        f.body[F_BASE_SN +: SN_W] = 12'd65;
        rec_valid <= 1'b1;
        rec_type  <= f.kind;
        rec_body  <= f.body;
        meet_at = -1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Observers: triggers, link status, retry frames, events
  // ---------------------------------------------------------------------------
  bit query_watch = 0, query_hit = 0, query_wrong = 0;
  always @(posedge clk)
    if (query_watch) begin
      if (query_busy[0] && outstanding != 0) query_hit = 1;
      if (query_busy[1]) query_wrong = 1;
    end

  int triggers_seen = 0, status_seen = 0, seen_count = 0, done_count = 0;
  int recipients_sent = 0, recipients_done = 0, misaligned_seen = 0;
  int meets = 0;
  int event_count [CNT_PER_RADIO];
  logic [127:0] received_entries [$];
  int lone_frames = 0, pair_frames = 0;

  always @(posedge clk) begin
    retry_ready <= (stall_mode == 1) ? (($urandom % 8) == 0) : (($urandom % 4) != 0);
    if (rst_n) begin
      if (trig_valid && trig_ready) triggers_seen++;
      if (seen_valid) seen_count++;
      if (done_valid) done_count++;
      if (rec_valid && rec_ready && rec_type == FT_RECIPIENT && rec_body[F_BASE_SN +: 6] == 0)
        recipients_sent++;
      if (rec_valid && rec_ready && rec_type == FT_RECIPIENT && rec_body[F_BASE_SN +: 6] != 0)
        misaligned_seen++;
      if (stat_valid && rec_ready) status_seen++;
      if (meet_mode && resp_valid && resp.requester == 4'(REQ_WIN0 + RADIO) &&
          (resp.status == RS_STALE || resp.status == RS_PARTIAL) &&
          rec_valid && rec_body[F_BASE_SN +: 6] != 0)
        meets++;
      for (int k = 0; k < CNT_PER_RADIO; k++) if (events[k]) event_count[k]++;
      if (retry_valid && retry_ready) begin
        logic [127:0] first, second;
        first  = retry_body[127:0];
        second = retry_body[255:128];
        if (!first[F_RT_VALID]) fail("retry frame without a first entry");
        received_entries.push_back(first);
        if (second[F_RT_VALID]) begin
          received_entries.push_back(second);
          pair_frames++;
        end else begin
          if (second != '0) fail("lone retry frame with a non-zero second entry");
          lone_frames++;
        end
      end
    end
  end

  // The tracker holds each schedule or exchange end in its input register
  // for one to a few cycles, and trig_ready is that register empty
  bit held = 0;
  assign trig_ready = !held;

  always @(posedge clk)
    if (!rst_n) held <= 0;
    else if (trig_valid && trig_ready) held <= 1;
    else if (held && ($urandom % 3) == 0) held <= 0;

  // Records and schedules reach the tracker in the order they were read,
  // and no record while a schedule is held
  typedef struct {
    bit                trig;
    logic [7:0]        kind;
    logic [BODY_W-1:0] body;
  } handover_t;

  handover_t handovers [$];
  int        order_errors = 0;

  always @(posedge clk)
    if (rst_n) begin
      handover_t h;
      if (rec_valid && rec_ready && rec_type == FT_RECIPIENT) begin
        h.trig = 0;
        h.kind = rec_type;
        h.body = '0;
        h.body[F_EXCH +: EXCH_W] = rec_body[F_EXCH +: EXCH_W];
        h.body[F_LAST] = rec_body[F_LAST];
        handovers.push_back(h);
      end
      if (rec_valid && rec_ready && (rec_type == FT_EXCH_END ||
          (rec_type == FT_TRIGGER && rec_body[F_TRIG_COUNT +: 5] inside {[1:16]} &&
           rec_body[F_TRIG_LENCODE +: 3] <= 3'd4))) begin
        h.trig = 1;
        h.kind = rec_type;
        h.body = rec_body;
        handovers.push_back(h);
      end
      if (seen_valid && held) begin
        if (order_errors++ < 5) fail("recipient record passed to the tracker while it holds a schedule");
      end
      if (seen_valid) begin
        if (handovers.size() == 0 || handovers[0].trig ||
            handovers[0].body[F_EXCH +: EXCH_W] != seen_exch || handovers[0].body[F_LAST] != seen_last) begin
          if (order_errors++ < 5) fail("recipient record passed to the tracker out of order");
        end else void'(handovers.pop_front());
      end
      if (trig_valid && trig_ready) begin
        if (handovers.size() == 0 || !handovers[0].trig || handovers[0].kind != trig_type ||
            handovers[0].body != trig_body) begin
          if (order_errors++ < 5) fail("schedule or exchange end passed to the tracker out of order");
        end else void'(handovers.pop_front());
      end
    end

  // Count the miss queue (parked, or ready behind another record) and the
  // records held, in flight included, from the entry states. The
  // specification holds at most 8 records per radio (Queues and FIFOs), a
  // figure kept apart from the unit's own depth.
  localparam int HELD_LIMIT = 8;
  int most_waiting = 0, most_held = 0;

  always @(posedge clk)
    if (rst_n) begin
      int n, held;
      n = 0;
      held = 0;
      for (int e = 0; e < dut.ENTRIES; e++) begin
        if (dut.state[e] == 2'd3 || (dut.state[e] == 2'd1 && dut.pred_valid[e])) n++;
        if (dut.state[e] != 2'd0) held++;
      end
      if (n > HELD_LIMIT && n > most_waiting) fail($sformatf("miss queue holds %0d records", n));
      if (held > HELD_LIMIT && held > most_held) fail($sformatf("%0d records held", held));
      if (n > most_waiting) most_waiting = n;
      if (held > most_held) most_held = held;
    end

  // Lone frames leave only after the wait
  always @(posedge clk)
    if (rst_n && retry_valid && retry_ready && !retry_body[128 + F_RT_VALID]) begin
      int found;
      found = -1;
      foreach (expected_entries[k]) if (expected_entries[k] == retry_body[127:0]) found = k;
      if (found >= 0 && cycle - expected_time[found] < WAIT)
        fail($sformatf("lone retry entry left after %0d cycles", cycle - expected_time[found]));
    end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  task automatic run_until_idle(input int limit);
    int t;
    t = 0;
    while ((frames.size() != 0 || outstanding != 0 || pipe_req.size() != 0 || rec_valid) && t < limit) begin
      @(posedge clk);
      t++;
    end
    repeat (WAIT + 20) @(posedge clk);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("tb_window_unit: seed %0d", seed);
    query_exch = '0;
    for (int k = 0; k < CNT_PER_RADIO; k++) event_count[k] = 0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    // Phase 1: hits and misses on 40 handles, both roles
    for (int h = 0; h < 40; h++) if (h % 3 == 0) present[13'(h)] = 1;
    for (int n = 0; n < 600; n++)
      frames.push_back(make_record(13'($urandom % 40), ($urandom % 2) == 1));
    run_until_idle(200000);
    $display("  mixed records: %0d sent, %0d overtakes of parked records, %0d errors",
             records_sent, overtakes, errors);

    // Phase 2: a burst on missing handles fills the miss queue; the parked
    // records of exchange 0x55 show in the query
    query_exch[0] = 8'h55;
    query_exch[1] = 8'h56;
    for (int n = 0; n < 40; n++) begin
      frame_t f;
      f = make_record(13'(100 + n % 12), 1'b0);
      f.body[F_EXCH +: EXCH_W] = 8'h55;
      frames.push_back(f);
    end
    query_watch = 1;
    run_until_idle(200000);
    query_watch = 0;
    if (!query_hit) fail("the query never showed the parked exchange");
    if (query_wrong) fail("the query showed an exchange with no record");
    if (query_busy != 2'b00) fail("query busy after every record finished");
    $display("  miss burst: smallest outstanding count at a stall %0d", min_stall_outstanding);
    $display("  miss burst: at most %0d records waiting and %0d held", most_waiting, most_held);

    // Phase 3: other frame types and a congested retry queue
    for (int n = 0; n < 30; n++) begin
      frame_t f;
      f.body = {8{$urandom}};
      case (n % 5)
        0: begin
          f.kind = FT_TRIGGER;
          f.body[F_TRIG_COUNT +: 5] = 5'(1 + $urandom % 16);
          f.body[F_TRIG_LENCODE +: 3] = 3'($urandom % 5);
          triggers_sent++;
        end
        1: f.kind = FT_LINK_STAT;
        2: begin
          f.kind = 8'h77;
          bad_sent++;
        end
        3: begin
          f = make_record(13'(3), 1'b0);
          f.body[F_BASE_SN +: SN_W] = 12'd65;
          misaligned_sent++;
        end
        default: f = make_record(13'(6), 1'b1);
      endcase
      if (f.kind == FT_LINK_STAT) status_sent++;
      frames.push_back(f);
    end
    // Schedules and exchange ends, each followed at once by a recipient
    // record, while the tracker takes a third of them late
    for (int n = 0; n < 60; n++) begin
      frame_t f;
      f.body = {8{$urandom}};
      if (n % 2 == 0) begin
        f.kind = FT_TRIGGER;
        f.body[F_TRIG_COUNT +: 5] = 5'(1 + $urandom % 16);
        f.body[F_TRIG_LENCODE +: 3] = 3'($urandom % 5);
        triggers_sent++;
      end else begin
        f.kind = FT_EXCH_END;
        ends_sent++;
      end
      frames.push_back(f);
      frames.push_back(make_record(13'(3 * (n % 13)), 1'b0));
    end
    stall_mode = 1;
    for (int n = 0; n < 200; n++) frames.push_back(make_record(13'(3 * (n % 13)), 1'b1));
    run_until_idle(200000);
    stall_mode = 0;
    repeat (200) @(posedge clk);

    // Check every record landed once and in order per handle
    foreach (sent_order[h]) begin
      if (!applied_order.exists(h) || applied_order[h].size() != sent_order[h].size())
        fail($sformatf("handle %0d: %0d sent, %0d applied", h, sent_order[h].size(),
                       applied_order.exists(h) ? applied_order[h].size() : 0));
      else
        foreach (sent_order[h][k])
          if (applied_order[h][k] != sent_order[h][k]) begin
            fail($sformatf("handle %0d: record %0d applied out of order", h, k));
            break;
          end
    end
    foreach (applied_count[id]) if (applied_count[id] != 1) fail($sformatf("record %0d applied %0d times", id, applied_count[id]));
    if (overtakes == 0) fail("no record went ahead of a parked one");
    if (min_stall_outstanding < MISSQ_DEPTH) fail($sformatf("frames stopped with %0d records outstanding", min_stall_outstanding));
    if (min_stall_outstanding == 1000) fail("the miss queue never filled");

    // Retry entries: in order, none lost without a count
    begin
      int k;
      k = 0;
      foreach (received_entries[r]) begin
        while (k < expected_entries.size() && expected_entries[k] != received_entries[r]) k++;
        if (k == expected_entries.size()) begin
          fail("retry entry out of order or unknown");
          break;
        end
        k++;
      end
      if (received_entries.size() + event_count[CR_RETRY_DROP] != expected_entries.size())
        fail($sformatf("retry entries: %0d expected, %0d received, %0d counted as dropped",
                       expected_entries.size(), received_entries.size(), event_count[CR_RETRY_DROP]));
      $display("  retry: %0d entries, %0d pair frames, %0d lone frames, %0d dropped",
               expected_entries.size(), pair_frames, lone_frames, event_count[CR_RETRY_DROP]);
      if (event_count[CR_RETRY_DROP] == 0) fail("the congested retry queue dropped nothing");
    end

    // Routing and events
    if (seen_count != recipients_sent + misaligned_seen || done_count != recipients_sent)
      fail($sformatf("recipient records %0d, arrivals %0d, commits %0d", recipients_sent,
                     seen_count, done_count));
    if (triggers_seen != triggers_sent + ends_sent)
      fail($sformatf("%0d schedules and ends passed, %0d sent", triggers_seen, triggers_sent + ends_sent));
    if (handovers.size() != 0) fail($sformatf("%0d frames never reached the tracker", handovers.size()));
    if (status_seen != status_sent) fail($sformatf("%0d link status frames passed, %0d sent", status_seen, status_sent));
    if (event_count[CR_TRIGGERS] != triggers_sent) fail("trigger count");
    if (event_count[CR_FRAMING_ERR] != bad_sent) fail($sformatf("framing errors %0d, expected %0d", event_count[CR_FRAMING_ERR], bad_sent));
    begin
      int done_n, key_n, closed_n, stale_n;
      done_n = 0; key_n = 0; closed_n = 0; stale_n = 0;
      foreach (applied_order[h])
        case (class_status(h))
          RS_KEY: key_n += applied_order[h].size();
          RS_CLOSED: closed_n += applied_order[h].size();
          RS_STALE: stale_n += applied_order[h].size();
          default: done_n += applied_order[h].size();
        endcase
      if (event_count[CR_RECORDS] != done_n || event_count[CR_KEY_MISMATCH] != key_n ||
          event_count[CR_CLOSED] != closed_n ||
          event_count[CR_STALE] != stale_n + misaligned_sent + partial_count)
        fail($sformatf("record status counts: records %0d of %0d, stale %0d of %0d (%0d partial)",
                       event_count[CR_RECORDS], done_n, event_count[CR_STALE],
                       stale_n + misaligned_sent + partial_count, partial_count));
      if (partial_count == 0) fail("no partial record was answered");
    end

    // Phase 4: a record with a bad base SN offered in the cycle in which a
    // stale or partial record completes. CR_STALE counts each of them.
    begin
      int stale_before;
      stale_before = event_count[CR_STALE];
      present[13'd15] = 1;
      present[13'd28] = 1;
      meet_mode = 1;
      for (int n = 0; n < 16; n++) begin
        frames.push_back(make_record((n % 2 == 0) ? 13'd15 : 13'd28, n % 2 == 1));
        run_until_idle(2000);
      end
      meet_mode = 0;
      $display("  stale meets: %0d of 16 stale responses met a bad base SN, CR_STALE counted %0d of 32",
               meets, event_count[CR_STALE] - stale_before);
      if (meets != 16) fail($sformatf("only %0d of 16 stale responses met an offered record with a bad base SN", meets));
      if (event_count[CR_STALE] - stale_before != 32)
        fail($sformatf("CR_STALE counted %0d for 16 stale records and 16 with a bad base SN",
                       event_count[CR_STALE] - stale_before));
    end

    if (errors != 0) begin
      $display("tb_window_unit: FAIL, %0d errors", errors);
      $fatal(1);
    end
    $display("tb_window_unit: PASS, %0d records, %0d partial", records_sent, partial_count);
    $finish;
  end

endmodule
