// Trigger tracker and BA builder testbench with a stub cache

module tb_trigger_ba;
  import lipper_pkg::*;

  localparam int RADIO = 1;
  localparam int DRAIN = 22;   // engine cycles per frame on the output link

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  logic                     trig_valid, trig_ready;
  logic [7:0]               trig_type;
  logic [BODY_W-1:0]        trig_body;
  logic                     seen_valid, seen_last;
  exch_t                    seen_exch;
  exch_t [1:0]              query_exch;
  logic [1:0]               query_busy;
  logic                     link_down;
  logic                     req_valid, req_ready;
  cache_req_t               req;
  logic                     resp_valid;
  cache_resp_t              resp;
  logic                     wake_valid;
  handle_t                  wake_handle;
  logic                     ba_valid, ba_ready;
  logic [7:0]               ba_type;
  logic [BODY_W-1:0]        ba_body;
  logic [6:0]               ba_level;
  logic [19:0]              abort_interval;
  logic [9:0]               late_limit;
  logic [CNT_PER_RADIO-1:0] events;

  trigger_ba #(.RADIO(RADIO)) dut (
    .clk, .rst_n, .trig_valid, .trig_ready, .trig_type, .trig_body,
    .seen_valid, .seen_exch, .seen_last, .query_exch, .query_busy, .link_down,
    .req_valid, .req_ready, .req, .resp_valid, .resp, .wake_valid, .wake_handle,
    .ba_valid, .ba_ready, .ba_type, .ba_body, .ba_level,
    .abort_interval, .late_limit, .events
  );

  int errors = 0;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string text);
    $display("FAIL at cycle %0d: %s", cycle, text);
    errors++;
  endtask

  // ---------------------------------------------------------------------------
  // Stub cache
  // ---------------------------------------------------------------------------
  typedef struct {
    bit      present;
    int      fill_at;
    int      protect;
    header_t header;
    row_t    rows [5];
  } window_t;

  window_t     win [bit [12:0]];
  cache_resp_t out_q [$];
  int          out_due [$];
  int          fill_time = 60;
  int          resp_delay = 6;   // cycles from a grant to its first response
  int          resp_jitter = 3;  // further random delay, 0 to resp_jitter - 1
  bit          ready_all = 0;    // grant every request at once
  bit          out_protect [$];  // the response in out_q answers a protect

  // Protects of chosen windows are answered late, as when they wait in the
  // cache for a location; their answers have a queue of their own
  int          slow_protect [bit [12:0]];
  cache_resp_t slow_q [$];
  int          slow_due [$];
  int          protects_out = 0;
  int          protects_out_max = 0;
  int          protect_pending [bit [12:0]];

  // Protects granted per window, and BA reads of windows without one
  bit          protect_watch = 0;
  int          schedules_taken = 0;
  int          protects_granted [bit [12:0]];
  int          reads_unprotected = 0;

  task automatic new_window(input handle_t h, input bit present, input logic role,
                            input logic [2:0] code, input bit open, input bit bad);
    window_t w;
    w.present = present;
    w.fill_at = -1;
    w.protect = 0;
    w.header = '0;
    w.header.aid = 12'(h * 7);
    w.header.tid = 4'(h);
    w.header.role = role;
    w.header.size_code = code;
    w.header.open = open;
    w.header.bad = bad;
    w.header.win_start = sn_t'($urandom);
    for (int r = 0; r < 5; r++) for (int b = 0; b < 256; b += 32) w.rows[r][b +: 32] = $urandom;
    win[h] = w;
  endtask

  function automatic cache_resp_t base_resp(input cache_req_t r);
    cache_resp_t p;
    p = '0;
    p.requester = 4'(REQ_BA0 + RADIO);
    p.tag = r.tag;
    p.handle = r.handle;
    p.last = 1'b1;
    return p;
  endfunction

  always @(posedge clk) req_ready <= (($urandom % 10) < 8) || ready_all;

  always @(posedge clk) begin
    resp_valid <= 1'b0;
    wake_valid <= 1'b0;
    if (rst_n && req_valid && req_ready) begin
      cache_req_t r;
      cache_resp_t p;
      int due;
      r = req;
      p = base_resp(r);
      due = cycle + resp_delay + $urandom % resp_jitter;
      if (!win.exists(r.handle)) new_window(r.handle, 1'b1, ROLE_RECIPIENT, 3'd0, 1'b1, 1'b0);
      if (r.kind == OP_BA_READ && protect_pending.exists(r.handle) && protect_pending[r.handle] != 0)
        fail($sformatf("BA read of %0d while its protect is unanswered", r.handle));
      if (protect_watch && r.kind == OP_PROTECT)
        protects_granted[r.handle] = protects_granted.exists(r.handle) ? protects_granted[r.handle] + 1 : 1;
      if (protect_watch && r.kind == OP_BA_READ && win.exists(r.handle) && win[r.handle].protect == 0) begin
        if (reads_unprotected++ < 4) fail($sformatf("BA read of %0d, which no open exchange protects", r.handle));
      end
      if (r.kind == OP_PROTECT) begin
        if (protect_pending.exists(r.handle)) protect_pending[r.handle]++;
        else protect_pending[r.handle] = 1;
        protects_out++;
        if (protects_out > protects_out_max) protects_out_max = protects_out;
        if (protects_out > 4) fail($sformatf("%0d protects out at once", protects_out));
      end
      if (!win[r.handle].present) begin
        p.status = RS_MISS;
        if ((r.kind == OP_PROTECT || r.kind == OP_FETCH) && win[r.handle].fill_at < 0)
          win[r.handle].fill_at = cycle + fill_time;
        out_q.push_back(p);
        out_due.push_back(due);
        out_protect.push_back(r.kind == OP_PROTECT);
      end else begin
        p.header = win[r.handle].header;
        case (r.kind)
          OP_PROTECT: begin
            if (r.handle % 16 == 12) p.status = RS_NOROOM;
            else win[r.handle].protect++;
            if (slow_protect.exists(r.handle)) begin
              slow_q.push_back(p);
              slow_due.push_back(due + slow_protect[r.handle]);
            end else begin
              out_q.push_back(p);
              out_due.push_back(due);
              out_protect.push_back(1'b1);
            end
          end
          OP_UNPROTECT: begin
            if (win[r.handle].protect == 0) fail($sformatf("unprotect of unprotected %0d", r.handle));
            else win[r.handle].protect--;
            out_q.push_back(p);
            out_due.push_back(due);
            out_protect.push_back(1'b0);
          end
          OP_LOOKUP, OP_FETCH: begin
            out_q.push_back(p);
            out_due.push_back(due);
            out_protect.push_back(1'b0);
          end
          OP_BA_READ: begin
            header_t h;
            int w, len, n, first;
            h = win[r.handle].header;
            if (!h.open || h.bad) begin
              p.status = RS_CLOSED;
              out_q.push_back(p);
              out_due.push_back(due);
              out_protect.push_back(1'b0);
            end else if (h.role != ROLE_RECIPIENT) begin
              p.status = RS_KEY;
              out_q.push_back(p);
              out_due.push_back(due);
              out_protect.push_back(1'b0);
            end else begin
              w = 64 << h.size_code;
              len = 64 << r.len_code;
              if (len < w) w = len;
              n = ((h.win_start % 256) + w - 1) / 256 + 1;
              first = (h.win_start % 1024) / 256;
              for (int k = 0; k < n; k++) begin
                cache_resp_t q;
                q = p;
                q.seq = 3'(k);
                q.last = k == n - 1;
                q.row = win[r.handle].rows[1 + (first + k) % 4];
                out_q.push_back(q);
                out_due.push_back(due + k);
                out_protect.push_back(1'b0);
              end
            end
          end
          default: fail("unexpected request kind");
        endcase
      end
    end
    if (out_q.size() != 0 && out_due[0] <= cycle) begin
      cache_resp_t o;
      o = out_q.pop_front();
      resp_valid <= 1'b1;
      resp <= o;
      void'(out_due.pop_front());
      if (out_protect.pop_front()) begin
        protects_out--;
        protect_pending[o.handle]--;
      end
    end else if (slow_q.size() != 0 && slow_due[0] <= cycle) begin
      cache_resp_t o;
      o = slow_q.pop_front();
      resp_valid <= 1'b1;
      resp <= o;
      void'(slow_due.pop_front());
      protects_out--;
      protect_pending[o.handle]--;
    end
    begin
      bit woke;
      woke = 0;
      foreach (win[h])
        if (!woke && win[h].fill_at >= 0 && win[h].fill_at <= cycle) begin
          win[h].present = 1;
          win[h].fill_at = -1;
          wake_valid  <= 1'b1;
          wake_handle <= h;
          woke = 1;
        end
    end
  end

  // ---------------------------------------------------------------------------
  // Output link: drains one frame every DRAIN cycles, checks the stream
  // ---------------------------------------------------------------------------
  logic [BODY_W-1:0] expected_body [$];
  logic [7:0]        expected_type [$];
  int drain_count = 0;
  int drain_period = DRAIN;
  int streaming = 0;
  bit started = 0;
  int last_arrival = -1;
  int latency_max = 0;

  // Cycles from the last record to the first frame of its exchange
  always @(posedge clk) begin
    if ((seen_valid && seen_last) || (trig_valid && trig_ready && trig_type == FT_EXCH_END))
      last_arrival <= cycle;
    if (ba_valid && ba_ready && last_arrival >= 0) begin
      if (cycle - last_arrival > latency_max) latency_max = cycle - last_arrival;
      last_arrival <= -1;
    end
  end
  int gaps = 0;
  int frames_seen = 0;

  // Cycles from the builder's issue of a BA read to the last response
  int read_issue_at [16] = '{default: -1};
  int read_latency_min = 1 << 30;
  int read_latency_max = 0;
  always @(posedge clk)
    if (rst_n) begin
      if (dut.issue && dut.b_owns) read_issue_at[dut.b_station] <= cycle;
      if (resp_valid && resp.last && resp.requester == 4'(REQ_BA0 + RADIO) && read_issue_at[resp.tag] >= 0) begin
        if (cycle - read_issue_at[resp.tag] < read_latency_min) read_latency_min = cycle - read_issue_at[resp.tag];
        if (cycle - read_issue_at[resp.tag] > read_latency_max) read_latency_max = cycle - read_issue_at[resp.tag];
        read_issue_at[resp.tag] <= -1;
      end
    end

  // Schedules the tracker takes
  always @(posedge clk)
    if (rst_n && trig_valid && trig_ready && trig_type == FT_TRIGGER) schedules_taken++;

  // Cycle of the first frame handed over after ba_watch is set
  bit ba_watch = 0;
  int first_ba_at = -1;
  always @(posedge clk)
    if (ba_watch && ba_valid && ba_ready) begin
      first_ba_at <= cycle;
      ba_watch <= 0;
    end
  int event_count [CNT_PER_RADIO];

  // The BA queue of the transmitter takes every frame at once and sends one
  // every DRAIN cycles; an empty queue in the middle of a stream is a gap
  logic [BODY_W-1:0] queue_body [$];
  logic [7:0]        queue_type [$];

  assign ba_ready = 1'b1;
  assign ba_level = 7'(queue_body.size());

  always @(posedge clk) begin
    if (rst_n) begin
      if (ba_valid && ba_ready) begin
        queue_body.push_back(ba_body);
        queue_type.push_back(ba_type);
      end
      drain_count <= (drain_count >= drain_period - 1) ? 0 : drain_count + 1;
      if (drain_count == drain_period - 1) begin
        if (started && streaming > 0 && queue_body.size() == 0) begin
          gaps++;
          fail("gap in the BA stream");
        end
        if (queue_body.size() != 0) begin
          logic [BODY_W-1:0] got_body, b;
          logic [7:0] got_type, t;
          got_body = queue_body.pop_front();
          got_type = queue_type.pop_front();
          frames_seen++;
          if (expected_body.size() == 0) fail("BA frame not expected");
          else begin
            b = expected_body.pop_front();
            t = expected_type.pop_front();
            if (b !== got_body || t !== got_type) begin
              fail($sformatf("BA frame %0d differs: type %h, expected %h", frames_seen, got_type, t));
              $display("  got      %h", got_body);
              $display("  expected %h", b);
            end
          end
          if (streaming > 0) streaming--;
          started <= streaming > 1;
        end
      end
      for (int k = 0; k < CNT_PER_RADIO; k++) if (events[k]) event_count[k]++;
    end
  end

  // Expected frames of one exchange
  function automatic int frames_of(input int code);
    case (code)
      0, 1: return 1;
      2: return 2;
      3: return 3;
      default: return 5;
    endcase
  endfunction

  task automatic expect_exchange(input exch_t x, input handle_t handles [16], input int count,
                                 input int code, input bit missing [16]);
    for (int k = 0; k < count; k++) begin
      window_t w;
      logic [1:0] st;
      logic [1279:0] bitmap;
      logic [BODY_W-1:0] b;
      int limit;
      w = win[handles[k]];
      if (missing[k]) st = BA_MISSING;
      else if (w.header.bad) st = BA_MISSING;
      else if (!w.header.open || w.header.role != ROLE_RECIPIENT) st = BA_KEY_OR_ROLE;
      else st = BA_OK;
      limit = 64 << w.header.size_code;
      if ((64 << code) < limit) limit = 64 << code;
      bitmap = '0;
      if (st == BA_OK)
        for (int j = 0; j < limit; j++) begin
          int p;
          p = (int'(w.header.win_start) + j) % 1024;
          bitmap[j] = w.rows[1 + p / 256][p % 256];
        end
      b = '0;
      b[F_BA_EXCH +: 8] = x;
      b[F_BA_INDEX +: 4] = 4'(k);
      b[F_BA_COUNT +: 5] = 5'(count);
      b[F_BA_LASTSTA] = k == count - 1;
      b[F_BA_STATUS +: 2] = st;
      if (st == BA_OK) begin
        b[F_BA_AID +: 12] = w.header.aid;
        b[F_BA_TID +: 4] = w.header.tid;
        b[F_BA_SSN +: 12] = w.header.win_start;
      end
      b[F_BA_LENCODE +: 3] = 3'(code);
      b[F_BA_HANDLE +: 13] = handles[k];
      b[F_BA_BITMAP +: 192] = bitmap[191:0];
      expected_body.push_back(b);
      expected_type.push_back(FT_BA_STATION);
      for (int f = 1; f < frames_of(code) && st == BA_OK; f++) begin
        expected_body.push_back(bitmap[192 + 256 * (f - 1) +: 256]);
        expected_type.push_back(FT_BA_CONT);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus helpers
  // ---------------------------------------------------------------------------
  // Frames toward the tracker, held until taken
  logic [7:0]        trig_q_type [$];
  logic [BODY_W-1:0] trig_q_body [$];

  always @(posedge clk) begin
    if (!rst_n) trig_valid <= 1'b0;
    else begin
      if (trig_valid && trig_ready) trig_valid <= 1'b0;
      if ((!trig_valid || trig_ready) && trig_q_type.size() != 0) begin
        trig_valid <= 1'b1;
        trig_type  <= trig_q_type.pop_front();
        trig_body  <= trig_q_body.pop_front();
      end
    end
  end

  task automatic send_schedule(input exch_t x, input handle_t handles [16], input int count,
                               input int code);
    logic [BODY_W-1:0] b;
    b = '0;
    b[F_TRIG_EXCH +: 8] = x;
    b[F_TRIG_COUNT +: 5] = 5'(count);
    b[F_TRIG_LENCODE +: 3] = 3'(code);
    for (int k = 0; k < 16; k++) b[F_TRIG_HANDLES + 13 * k +: 13] = handles[k];
    trig_q_type.push_back(FT_TRIGGER);
    trig_q_body.push_back(b);
    while (trig_q_type.size() != 0 || trig_valid) @(posedge clk);
  endtask

  task automatic send_end(input exch_t x);
    logic [BODY_W-1:0] b;
    b = '0;
    b[F_TRIG_EXCH +: 8] = x;
    trig_q_type.push_back(FT_EXCH_END);
    trig_q_body.push_back(b);
    while (trig_q_type.size() != 0 || trig_valid) @(posedge clk);
  endtask

  task automatic record(input exch_t x, input bit last);
    seen_valid <= 1'b1;
    seen_exch  <= x;
    seen_last  <= last;
    @(posedge clk);
    seen_valid <= 1'b0;
    repeat (8) @(posedge clk);
  endtask

  task automatic wait_quiet(input int limit);
    int t;
    t = 0;
    while ((expected_body.size() != 0 || dut.x_state[0] != 0 || dut.x_state[1] != 0) && t < limit) begin
      @(posedge clk);
      t++;
    end
    if (t >= limit) fail("exchange did not finish");
    repeat (40) @(posedge clk);
  endtask

  task automatic check_protection(input string name);
    foreach (win[h]) if (win[h].protect != 0) begin
      fail($sformatf("%s: handle %0d left with protection %0d", name, h, win[h].protect));
      break;
    end
  endtask

  // One complete exchange with random windows
  task automatic exchange(input exch_t x, input int count, input int code, input int absent,
                          input bit use_end);
    handle_t handles [16];
    bit missing [16];
    for (int k = 0; k < 16; k++) begin
      handles[k] = 13'(16 * (x % 64) + k + 1024);
      missing[k] = 0;
      if (k < count) begin
        int kind;
        kind = $urandom % 10;
        new_window(handles[k], k >= absent, (kind == 8) ? ROLE_ORIGINATOR : ROLE_RECIPIENT,
                   3'($urandom % 5), kind != 9, kind == 7);
      end
    end
    send_schedule(x, handles, count, code);
    repeat (100 + $urandom % 100) @(posedge clk);
    for (int n = 0; n < 3; n++) record(x, 1'b0);
    if (use_end) send_end(x);
    else record(x, 1'b1);
    expect_exchange(x, handles, count, code, missing);
    streaming = expected_body.size();
    wait_quiet(20000);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("tb_trigger_ba: seed %0d", seed);
    for (int k = 0; k < CNT_PER_RADIO; k++) event_count[k] = 0;
    seen_valid = 0; link_down = 0; query_busy = '0;
    abort_interval = 20'd540000;
    late_limit = 10'd120;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    // Complete exchanges of every length, windows present or fetched by the
    // protect misses, ends by flag or by exchange-end frame
    for (int n = 0; n < 30; n++)
      exchange(exch_t'(n), 1 + $urandom % 16, n % 5, (n % 3 == 0) ? 1 + $urandom % 3 : 0, n % 4 == 3);
    check_protection("complete exchanges");
    $display("  complete exchanges: %0d frames, %0d errors, %0d late, first frame at most %0d cycles after the last record",
             frames_seen, errors, event_count[CR_LATE_BA], latency_max);
    if (event_count[CR_LATE_BA] != 0) fail("late BA with every window cached");

    // A window that stays missing past the deadline is sent as missing
    begin
      handle_t handles [16];
      bit missing [16];
      for (int k = 0; k < 16; k++) begin
        handles[k] = 13'(3000 + k);
        missing[k] = 0;
        new_window(handles[k], 1'b1, ROLE_RECIPIENT, 3'd4, 1'b1, 1'b0);
      end
      send_schedule(8'd40, handles, 4, 4);
      repeat (100) @(posedge clk);
      win[handles[2]].present = 0;
      fill_time = 2000;
      record(8'd40, 1'b1);
      missing[2] = 1;
      expect_exchange(8'd40, handles, 4, 4, missing);
      streaming = expected_body.size();
      wait_quiet(20000);
      fill_time = 60;
      repeat (2100) @(posedge clk);
      win[handles[2]].protect = 0;
      check_protection("missing window");
      $display("  missing window: %0d errors", errors);
    end

    // The build waits for parked records of the exchange
    begin
      handle_t handles [16];
      bit missing [16];
      int start;
      for (int k = 0; k < 16; k++) begin
        handles[k] = 13'(3100 + k);
        missing[k] = 0;
        new_window(handles[k], 1'b1, ROLE_RECIPIENT, 3'd1, 1'b1, 1'b0);
      end
      send_schedule(8'd41, handles, 2, 1);
      repeat (50) @(posedge clk);
      query_busy = (query_exch[0] == 8'd41) ? 2'b01 : 2'b10;
      record(8'd41, 1'b1);
      start = frames_seen;
      repeat (300) @(posedge clk);
      if (frames_seen != start || dut.b_state != 0) fail("build started with a parked record");
      query_busy = '0;
      expect_exchange(8'd41, handles, 2, 1, missing);
      streaming = expected_body.size();
      wait_quiet(20000);
      check_protection("parked record");
    end

    // Aborts: time-out, superseded, third schedule, link down
    begin
      handle_t handles [16];
      int count_before;
      for (int k = 0; k < 16; k++) begin
        handles[k] = 13'(3200 + k);
        new_window(handles[k], 1'b1, ROLE_RECIPIENT, 3'd2, 1'b1, 1'b0);
      end
      abort_interval = 20'd400;
      count_before = event_count[CR_ABORT_TIME];
      send_schedule(8'd50, handles, 8, 2);
      repeat (600) @(posedge clk);
      if (event_count[CR_ABORT_TIME] != count_before + 1) fail("no time-out abort");
      wait_quiet(5000);
      abort_interval = 20'd540000;

      count_before = event_count[CR_ABORT_SUPER];
      send_schedule(8'd60, handles, 8, 2);
      send_schedule(8'd61, handles, 8, 2);
      repeat (100) @(posedge clk);
      record(8'd61, 1'b1);
      begin
        bit missing [16];
        for (int k = 0; k < 16; k++) missing[k] = 0;
        expect_exchange(8'd61, handles, 8, 2, missing);
      end
      streaming = expected_body.size();
      wait_quiet(20000);
      if (event_count[CR_ABORT_SUPER] != count_before + 1) fail("no supersede abort");

      count_before = event_count[CR_ABORT_SUPER];
      send_schedule(8'd70, handles, 4, 0);
      send_schedule(8'd71, handles, 4, 0);
      send_schedule(8'd72, handles, 4, 0);
      repeat (100) @(posedge clk);
      if (event_count[CR_ABORT_SUPER] != count_before + 1) fail("third schedule did not abort the oldest");
      if (dut.x_exch[0] == 8'd70 && dut.x_state[0] == 1 || dut.x_exch[1] == 8'd70 && dut.x_state[1] == 1)
        fail("oldest exchange still open");
      count_before = event_count[CR_ABORT_TIME];
      link_down = 1'b1;
      repeat (3) @(posedge clk);
      link_down = 1'b0;
      wait_quiet(5000);
      if (event_count[CR_ABORT_TIME] != count_before + 2) fail("link down did not abort both exchanges");
      check_protection("aborts");
      $display("  aborts: time %0d, superseded %0d, %0d errors", event_count[CR_ABORT_TIME],
               event_count[CR_ABORT_SUPER], errors);
    end

    // A link drop while one ended exchange streams and another ended one
    // waits aborts neither. Both are built in full while the link is down,
    // since the transmitter discards and counts their frames.
    begin
      handle_t handles_a [16], handles_b [16];
      bit missing [16];
      int count_before, made_before, made_at_drop;
      for (int k = 0; k < 16; k++) begin
        handles_a[k] = 13'(3500 + k);
        handles_b[k] = 13'(3520 + k);
        missing[k] = 0;
        new_window(handles_a[k], 1'b1, ROLE_RECIPIENT, 3'd4, 1'b1, 1'b0);
        new_window(handles_b[k], 1'b1, ROLE_RECIPIENT, 3'd4, 1'b1, 1'b0);
      end
      count_before = event_count[CR_ABORT_TIME] + event_count[CR_ABORT_SUPER];
      made_before = frames_seen + queue_body.size();
      send_schedule(8'd55, handles_a, 8, 4);
      send_schedule(8'd56, handles_b, 8, 4);
      repeat (100) @(posedge clk);
      record(8'd55, 1'b1);
      expect_exchange(8'd55, handles_a, 8, 4, missing);
      record(8'd56, 1'b1);
      expect_exchange(8'd56, handles_b, 8, 4, missing);
      streaming = expected_body.size();

      // Drop the link after the first station of the stream
      while (frames_seen + queue_body.size() - made_before < 6) @(posedge clk);
      made_at_drop = frames_seen + queue_body.size() - made_before;
      link_down = 1'b1;
      repeat (3000) @(posedge clk);
      if (expected_body.size() > queue_body.size()) begin
        fail($sformatf("link drop: %0d of 80 BA frames of two ended exchanges not made, %0d made before the drop",
                       expected_body.size() - queue_body.size(), made_at_drop));

        // Clear the stream so that the later phases start clean
        streaming = 0;
        queue_body.delete();
        queue_type.delete();
        expected_body.delete();
        expected_type.delete();
      end
      link_down = 1'b0;
      wait_quiet(20000);
      if (event_count[CR_ABORT_TIME] + event_count[CR_ABORT_SUPER] != count_before)
        fail("link drop aborted an exchange that had ended");
      check_protection("link drop after the end");
      $display("  link drop after the end: %0d frames made before the drop, %0d errors", made_at_drop, errors);
    end

    // A slower pipeline: stations of 64 bits still follow each other
    // without a gap while each read takes about as long as the link needs
    // for one frame
    begin
      int gaps_before;
      gaps_before = gaps;
      resp_delay = 16;
      for (int n = 0; n < 4; n++) exchange(exch_t'(90 + n), 16, n % 2, 0, 1'b0);
      resp_delay = 6;
      $display("  slow pipeline: %0d gaps, %0d errors", gaps - gaps_before, errors);
    end

    // Every BA read at the longest wait that the response deadline chain
    // allows at S0 (24 cycles), so the last of two rows comes 37 cycles
    // after the read is issued and each further row one cycle later. A read
    // whose rows queue behind those of the read before comes one cycle
    // later still. Each
    // window puts its bitmap across the most rows, and the link takes a
    // frame every 21 cycles, below its 21.6. Stations of every length must
    // still follow each other without a gap.
    begin
      int gaps_before;
      gaps_before = gaps;
      resp_delay = 34;
      resp_jitter = 1;
      ready_all = 1;
      drain_period = 21;
      for (int code = 0; code < 5; code++) begin
        handle_t handles [16];
        bit missing [16];
        int rows;
        rows = (code == 3) ? 3 : (code == 4) ? 5 : 2;
        read_latency_min = 1 << 30;
        read_latency_max = 0;
        for (int k = 0; k < 16; k++) begin
          handles[k] = 13'(2000 + 16 * code + k);
          missing[k] = 0;
          new_window(handles[k], 1'b1, ROLE_RECIPIENT, 3'd4, 1'b1, 1'b0);
          win[handles[k]].header.win_start[7:0] = 8'd255;
        end
        send_schedule(exch_t'(100 + code), handles, 16, code);
        repeat (400) @(posedge clk);
        record(exch_t'(100 + code), 1'b1);
        expect_exchange(exch_t'(100 + code), handles, 16, code, missing);
        streaming = expected_body.size();
        wait_quiet(20000);
        $display("  slowest reads, length code %0d: %0d gaps so far, reads answered %0d to %0d cycles after their issue",
                 code, gaps - gaps_before, read_latency_min, read_latency_max);
        if (read_latency_min != 35 + rows || read_latency_max > 36 + rows)
          fail($sformatf("slowest reads of %0d rows answered after %0d to %0d cycles, not %0d or %0d",
                         rows, read_latency_min, read_latency_max, 35 + rows, 36 + rows));
      end
      resp_delay = 6;
      resp_jitter = 3;
      ready_all = 0;
      drain_period = DRAIN;
      check_protection("slowest reads");
      $display("  slowest reads: %0d gaps, %0d errors", gaps - gaps_before, errors);
    end

    // A late threshold below the build time is counted
    begin
      int count_before;
      late_limit = 10'd5;
      count_before = event_count[CR_LATE_BA];
      exchange(8'd80, 16, 4, 0, 1'b0);
      if (event_count[CR_LATE_BA] != count_before + 1) fail("late BA not counted");
      late_limit = 10'd120;
    end

    // Protects that wait in the cache do not hold the build: the exchange
    // ends while three of them are out, and the first frame still follows
    // the end at once
    begin
      handle_t handles [16];
      bit missing [16];
      int end_at;
      for (int k = 0; k < 16; k++) begin
        handles[k] = 13'(3300 + k);
        missing[k] = 0;
        new_window(handles[k], 1'b1, ROLE_RECIPIENT, 3'd4, 1'b1, 1'b0);
        if (k >= 5 && k < 8) slow_protect[handles[k]] = 300;
      end
      send_schedule(8'd45, handles, 8, 4);
      repeat (20) @(posedge clk);
      end_at = cycle;
      ba_watch = 1;
      record(8'd45, 1'b1);
      expect_exchange(8'd45, handles, 8, 4, missing);
      streaming = expected_body.size();
      wait_quiet(20000);
      if (first_ba_at < 0 || first_ba_at - end_at > 60)
        fail($sformatf("first frame %0d cycles after the end with protects out", first_ba_at - end_at));
      check_protection("slow protects");
      slow_protect.delete();
      $display("  slow protects: first frame %0d cycles after the end, at most %0d protects out, %0d errors",
               first_ba_at - end_at, protects_out_max, errors);
    end

    // The first station's protect is slow: the build waits for its answer
    // before reading that window, since both would carry station tag 0
    begin
      handle_t handles [16];
      bit missing [16];
      int end_at;
      for (int k = 0; k < 16; k++) begin
        handles[k] = 13'(3400 + k);
        missing[k] = 0;
        new_window(handles[k], 1'b1, ROLE_RECIPIENT, 3'd2, 1'b1, 1'b0);
      end
      slow_protect[handles[0]] = 150;
      send_schedule(8'd46, handles, 4, 2);
      repeat (10) @(posedge clk);
      end_at = cycle;
      first_ba_at = -1;
      ba_watch = 1;
      record(8'd46, 1'b1);
      expect_exchange(8'd46, handles, 4, 2, missing);
      streaming = expected_body.size();
      wait_quiet(20000);
      if (first_ba_at - end_at < 150 || first_ba_at - end_at > 250)
        fail($sformatf("first frame %0d cycles after the end, its protect answered after 150",
                       first_ba_at - end_at));
      check_protection("slow first protect");
      slow_protect.delete();
      $display("  slow first protect: first frame %0d cycles after the end, %0d errors",
               first_ba_at - end_at, errors);
    end

    // Two exchanges naming the same 16 windows, each schedule followed at
    // once by its end, so that the first build starts while protects are
    // still to be sent. Each schedule protects every window it names, and
    // every BA read finds its window protected.
    begin
      handle_t handles [16];
      bit missing [16];
      logic [BODY_W-1:0] b;
      int errors_before;
      errors_before = errors;
      for (int k = 0; k < 16; k++) begin
        handles[k] = 13'(3601 + 16 * k);
        missing[k] = 0;
        new_window(handles[k], 1'b1, ROLE_RECIPIENT, 3'd4, 1'b1, 1'b0);
      end
      protects_granted.delete();
      protect_watch = 1;
      for (int x = 110; x < 112; x++) begin
        b = '0;
        b[F_TRIG_EXCH +: 8] = 8'(x);
        b[F_TRIG_COUNT +: 5] = 5'd16;
        b[F_TRIG_LENCODE +: 3] = 3'd4;
        for (int k = 0; k < 16; k++) b[F_TRIG_HANDLES + 13 * k +: 13] = handles[k];
        trig_q_type.push_back(FT_TRIGGER);
        trig_q_body.push_back(b);
        b = '0;
        b[F_TRIG_EXCH +: 8] = 8'(x);
        trig_q_type.push_back(FT_EXCH_END);
        trig_q_body.push_back(b);
      end
      expect_exchange(8'd110, handles, 16, 4, missing);
      expect_exchange(8'd111, handles, 16, 4, missing);
      streaming = expected_body.size();
      wait_quiet(40000);
      protect_watch = 0;
      for (int k = 0; k < 16; k++) begin
        int n;
        n = protects_granted.exists(handles[k]) ? protects_granted[handles[k]] : 0;
        if (n != 2) fail($sformatf("two schedules ended at once: window %0d (station %0d) protected %0d times, not twice",
                                   handles[k], k, n));
      end
      check_protection("two schedules ended at once");
      $display("  two schedules ended at once: %0d BA reads of unprotected windows, %0d errors",
               reads_unprotected, errors - errors_before);
    end

    // Schedule 3 and its end come behind two ended exchanges, and the link
    // drops while the first of them is built. Schedule 3 is aborted by the
    // drop (CR_ABORT_TIME), its end is ignored and it makes no BA frame, and
    // the two ended exchanges are built in full.
    begin
      handle_t handles [16];
      bit missing [16];
      logic [BODY_W-1:0] b;
      int time_before, super_before, errors_before, taken_before, made_before, made_at_drop;
      errors_before = errors;
      taken_before = schedules_taken;
      made_before = frames_seen + queue_body.size();
      for (int k = 0; k < 16; k++) begin
        handles[k] = 13'(3901 + 16 * k);
        missing[k] = 0;
        new_window(handles[k], 1'b1, ROLE_RECIPIENT, 3'd4, 1'b1, 1'b0);
      end
      time_before = event_count[CR_ABORT_TIME];
      super_before = event_count[CR_ABORT_SUPER];
      for (int x = 121; x < 124; x++) begin
        b = '0;
        b[F_TRIG_EXCH +: 8] = 8'(x);
        b[F_TRIG_COUNT +: 5] = (x == 123) ? 5'd4 : 5'd16;
        b[F_TRIG_LENCODE +: 3] = 3'd4;
        for (int k = 0; k < 16; k++) b[F_TRIG_HANDLES + 13 * k +: 13] = handles[k];
        trig_q_type.push_back(FT_TRIGGER);
        trig_q_body.push_back(b);
      end
      b = '0;
      b[F_TRIG_EXCH +: 8] = 8'd121;
      trig_q_type.insert(1, FT_EXCH_END);
      trig_q_body.insert(1, b);
      b[F_TRIG_EXCH +: 8] = 8'd122;
      trig_q_type.insert(3, FT_EXCH_END);
      trig_q_body.insert(3, b);
      b[F_TRIG_EXCH +: 8] = 8'd123;
      trig_q_type.push_back(FT_EXCH_END);
      trig_q_body.push_back(b);
      expect_exchange(8'd121, handles, 16, 4, missing);
      expect_exchange(8'd122, handles, 16, 4, missing);
      streaming = expected_body.size();
      repeat (200) @(posedge clk);
      made_at_drop = frames_seen + queue_body.size() - made_before;
      if (made_at_drop >= 80) fail($sformatf("%0d frames made before the drop, so the first exchange was answered", made_at_drop));
      link_down = 1'b1;
      repeat (6000) @(posedge clk);
      link_down = 1'b0;
      wait_quiet(20000);
      if (schedules_taken - taken_before != 3)
        fail($sformatf("%0d of 3 schedules taken by the tracker", schedules_taken - taken_before));
      if (event_count[CR_ABORT_TIME] - time_before != 1)
        fail($sformatf("schedule behind two ended exchanges at a drop: CR_ABORT_TIME counted %0d, not 1",
                       event_count[CR_ABORT_TIME] - time_before));
      if (event_count[CR_ABORT_SUPER] != super_before) fail("schedule behind two ended exchanges at a drop: CR_ABORT_SUPER counted");
      check_protection("schedule behind two ended exchanges at a drop");
      $display("  schedule behind two ended exchanges at a drop: %0d frames made before the drop, CR_ABORT_TIME %0d, %0d errors",
               made_at_drop, event_count[CR_ABORT_TIME] - time_before, errors - errors_before);
    end

    if (errors != 0) begin
      $display("tb_trigger_ba: FAIL, %0d errors", errors);
      $fatal(1);
    end
    $display("tb_trigger_ba: PASS, %0d frames", frames_seen);
    $finish;
  end

endmodule
