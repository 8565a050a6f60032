// Trigger tracker and BA builder

module trigger_ba
  import lipper_pkg::*;
#(
  parameter int RADIO = 0
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     trig_valid,
  output logic                     trig_ready,
  input  logic [7:0]               trig_type,
  input  logic [BODY_W-1:0]        trig_body,
  input  logic                     seen_valid,
  input  exch_t                    seen_exch,
  input  logic                     seen_last,
  output exch_t [1:0]              query_exch,
  input  logic [1:0]               query_busy,
  input  logic                     link_down,

  output logic                     req_valid,
  input  logic                     req_ready,
  output cache_req_t               req,
  input  logic                     resp_valid,
  // The shared response bus carries fields for other requesters
  /* verilator lint_off UNUSEDSIGNAL */
  input  cache_resp_t              resp,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     wake_valid,
  input  handle_t                  wake_handle,

  output logic                     ba_valid,
  input  logic                     ba_ready,
  output logic [7:0]               ba_type,
  output logic [BODY_W-1:0]        ba_body,
  input  logic [6:0]               ba_level,

  input  logic [19:0]              abort_interval,
  input  logic [9:0]               late_limit,
  output logic [CNT_PER_RADIO-1:0] events
);

  localparam logic [3:0] REQUESTER = 4'(REQ_BA0 + RADIO);

  // ---------------------------------------------------------------------------
  // Open exchanges
  // ---------------------------------------------------------------------------
  typedef enum logic [1:0] {
    X_FREE    = 2'd0,
    X_OPEN    = 2'd1,   // schedule known, records arriving
    X_BUILD   = 2'd2,   // BA being built
    X_CLOSING = 2'd3    // unprotecting
  } exch_state_e;

  exch_state_e        x_state [2];
  exch_t              x_exch [2];
  logic [4:0]         x_count [2];
  logic [2:0]         x_len [2];
  handle_t            x_handle [2][16];
  logic [15:0]        x_protected [2];   // protection held
  logic [15:0]        x_protect_todo [2];
  logic [15:0]        x_protect_wait [2];  // missed, protect again after the wake
  logic [15:0]        x_unprotect_todo [2];
  logic [19:0]        x_timer [2];
  logic [1:0]         x_expired;         // timer at or past the abort interval
  logic [1:0]         x_ended;
  logic [9:0]         x_end_age [2];
  logic               older;             // slot holding the older exchange

  // Input registers for the window unit's frames, decoded and compared with
  // the exchange IDs on the way in. A slot changes its ID only while it is
  // free, and it opens only by taking the held schedule, so the compare
  // still holds for every open slot when the frame is used. trig_ready is
  // the empty input register, and the window unit takes no frame while a
  // schedule waits there.
  logic              sched_valid, end_valid, take_frame;
  logic [1:0]        sched_same;
  exch_t             trig_exch;
  logic [4:0]        trig_count;
  logic [2:0]        trig_len;
  handle_t [15:0]    trig_handles;
  logic              record_valid, record_last;
  logic [1:0]        record_same;

  assign trig_ready = !sched_valid && !end_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sched_valid  <= 1'b0;
      end_valid    <= 1'b0;
      sched_same   <= '0;
      trig_exch    <= '0;
      trig_count   <= '0;
      trig_len     <= '0;
      trig_handles <= '0;
      record_valid <= 1'b0;
      record_last  <= 1'b0;
      record_same  <= '0;
    end else begin
      if (take_frame) begin
        sched_valid <= 1'b0;
        end_valid   <= 1'b0;
      end
      if (trig_ready) begin
        sched_valid  <= trig_valid && trig_type == FT_TRIGGER;
        end_valid    <= trig_valid && trig_type == FT_EXCH_END;
        trig_exch    <= trig_body[F_TRIG_EXCH +: EXCH_W];
        trig_count   <= trig_body[F_TRIG_COUNT +: 5];
        trig_len     <= trig_body[F_TRIG_LENCODE +: 3];
        for (int k = 0; k < 16; k++)
          trig_handles[k] <= trig_body[F_TRIG_HANDLES + HANDLE_W*k +: HANDLE_W];
        for (int s = 0; s < 2; s++)
          sched_same[s] <= trig_body[F_TRIG_EXCH +: EXCH_W] == x_exch[s];
      end
      record_valid <= seen_valid;
      record_last  <= seen_last;
      for (int s = 0; s < 2; s++) record_same[s] <= seen_exch == x_exch[s];
    end
  end

  logic schedule, exch_end;
  assign schedule = sched_valid;
  assign exch_end = end_valid;

  assign query_exch[0] = x_exch[0];
  assign query_exch[1] = x_exch[1];

  // Builder hand-off, defined with the builder below
  logic       build_start, build_done, build_slot, start_slot;
  logic       build_active;

  // Decide the aborts of this cycle. Exchanges end in the order of their
  // schedules, so the end of the younger aborts an older one still open.
  logic [1:0] abort_time, abort_super, abort_any, open_slot, end_hit;
  logic [1:0] free_slot, closing_slot, same_slot, take_slot, abort_schedule;
  logic       schedule_go, settled;

  always_comb
    for (int s = 0; s < 2; s++) open_slot[s] = x_state[s] == X_OPEN && !x_ended[s];

  always_comb
    for (int s = 0; s < 2; s++)
      end_hit[s] = open_slot[s] && ((record_valid && record_last && record_same[s]) ||
                                    (exch_end && sched_same[s]));

  always_comb begin
    abort_time  = '0;
    abort_super = '0;
    for (int s = 0; s < 2; s++) begin
      if (open_slot[s] && x_expired[s]) abort_time[s] = 1'b1;
      if (open_slot[s] && end_hit[1-s] && older == 1'(s) && !end_hit[s]) abort_super[s] = 1'b1;
      if (open_slot[s] && link_down) abort_time[s] = 1'b1;
    end

    abort_any = abort_time | abort_super | abort_schedule;
  end

  // A schedule takes a free slot. Otherwise it aborts the open exchange of
  // the same ID, or else the older exchange that has not ended, and waits
  // while that slot is released. With both exchanges ended it waits for one
  // of them to be answered. The choice is written out per slot, which keeps
  // it shallow.
  always_comb begin
    abort_schedule = '0;
    for (int s = 0; s < 2; s++) begin
      free_slot[s]    = x_state[s] == X_FREE;
      closing_slot[s] = x_state[s] == X_CLOSING;
      same_slot[s]    = open_slot[s] && sched_same[s];
    end
    schedule_go = schedule && !link_down;
    settled     = free_slot != '0 || closing_slot != '0;
    take_slot[0] = schedule_go && same_slot == '0 && free_slot[0];
    take_slot[1] = schedule_go && same_slot == '0 && !free_slot[0] && free_slot[1];
    for (int s = 0; s < 2; s++)
      if (schedule_go && ((same_slot[s] && (s == 0 || !same_slot[0])) ||
                          (same_slot == '0 && !settled && open_slot[s] &&
                           (older == 1'(s) || !open_slot[1-s]))))
        abort_schedule[s] = 1'b1;
  end

  // A schedule held while the link is down is taken and counted as aborted
  // by the drop, because the window unit counted it when reading it. No
  // exchange opens, so an end behind it is ignored.
  logic schedule_take, schedule_drop, new_slot;
  assign schedule_take = take_slot != '0;
  assign schedule_drop = schedule && link_down;
  assign new_slot      = take_slot[1];
  assign take_frame    = !schedule || link_down || schedule_take;

  // ---------------------------------------------------------------------------
  // Request port, shared by protect, unprotect and the builder. One job owns
  // it at a time, and the tag (station number) with the record of the
  // protects out identifies each response.
  // ---------------------------------------------------------------------------
  typedef enum logic [1:0] {
    J_NONE      = 2'd0,
    J_PROTECT   = 2'd1,
    J_UNPROTECT = 2'd2,
    J_BUILD     = 2'd3
  } job_e;

  job_e       job;
  logic       job_slot;
  logic [4:0] other_out;    // unprotects and BA reads not yet answered

  logic       resp_mine, resp_final;
  logic [3:0] resp_station;

  assign resp_mine    = resp_valid && resp.requester == REQUESTER;
  assign resp_final   = resp_mine && resp.last;
  assign resp_station = resp.tag;

  // Protects in flight, by station, with their slot. The build may take the
  // port while protects wait in the cache, and never reads a station whose
  // protect is still out, so a response with that station's tag is always
  // the protect's. At most PROTECT_AHEAD protects are picked and not yet
  // answered: the cache holds a radio's next protect while four are open,
  // and one held in the request register would keep the build off the port.
  localparam int PROTECT_AHEAD = 4;

  logic [15:0] protect_out, protect_out_slot;
  logic [2:0]  protect_busy;
  logic        protect_resp, protect_resp_slot;
  logic [1:0]  protect_open;

  assign protect_resp      = resp_final && protect_out[resp_station];
  assign protect_resp_slot = protect_out_slot[resp_station];

  always_comb
    for (int s = 0; s < 2; s++)
      protect_open[s] = (protect_out & (s == 1 ? protect_out_slot : ~protect_out_slot)) != '0;

  // Next request of the job
  logic       want_req;
  cache_req_t next_req;
  logic       issue;

  logic [15:0] protect_pick, unprotect_pick;
  logic [3:0]  protect_station, unprotect_station;

  // Find the lowest set bit by nibbles, which is shallower than a chain
  function automatic logic [3:0] lowest(input logic [15:0] v);
    logic [2:0] any;
    logic [1:0] low [4];
    logic [1:0] nibble;
    for (int n = 0; n < 4; n++) begin
      if (n < 3) any[n] = v[4*n +: 4] != '0;
      low[n] = v[4*n] ? 2'd0 : v[4*n+1] ? 2'd1 : v[4*n+2] ? 2'd2 : 2'd3;
    end
    nibble = any[0] ? 2'd0 : any[1] ? 2'd1 : any[2] ? 2'd2 : 2'd3;
    return {nibble, low[nibble]};
  endfunction

  // The lowest set bit alone
  function automatic logic [15:0] first_one(input logic [15:0] v);
    logic [15:0] f;
    for (int i = 0; i < 16; i++) f[i] = v[i] && (i == 0 || (v & ((16'h1 << i) - 16'h1)) == '0);
    return f;
  endfunction

  assign protect_pick      = x_protect_todo[job_slot];
  assign unprotect_pick    = x_unprotect_todo[job_slot];
  assign protect_station   = lowest(protect_pick);
  assign unprotect_station = lowest(unprotect_pick);

  // Builder request, defined with the builder
  logic       build_want;
  logic [3:0] b_station;
  logic [2:0] b_len;

  // Pick the next station of a protect or release job a cycle ahead of its
  // request, so that the handle read below starts at flip-flops. The pick
  // clears the station's bit. A protect picked for a slot that has been
  // aborted since is dropped without a request.
  // The pick issues only in its own jobs, so its issue test leaves out the
  // builder's request and the port test is written out here.
  logic       pick_valid, pick_want, pick_load, pick_stale, pick_issue, pick_held;
  logic [3:0] pick_station;
  logic [15:0] protect_first, unprotect_first;
  logic [1:0] protect_left, unprotect_left;

  always_comb
    for (int s = 0; s < 2; s++) begin
      protect_left[s]   = x_protect_todo[s] != '0;
      unprotect_left[s] = x_unprotect_todo[s] != '0;
    end

  logic build_request;   // the builder waits for the port
  logic b_slot;

  // Stop the protects of the other slot while a build waits, and send those
  // of the build's own exchange, which it waits for
  assign pick_held  = build_request && job_slot != b_slot;
  assign pick_stale = job == J_PROTECT && x_state[job_slot] == X_CLOSING;
  assign pick_want  = (job == J_PROTECT && protect_left[job_slot] && !pick_stale && !pick_held &&
                       protect_busy < 3'(PROTECT_AHEAD)) ||
                      (job == J_UNPROTECT && unprotect_left[job_slot]);
  assign pick_issue = pick_valid && !pick_stale && (!req_valid || req_ready);
  assign pick_load  = pick_want && (!pick_valid || pick_issue);

  assign protect_first   = first_one(protect_pick);
  assign unprotect_first = first_one(unprotect_pick);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid   <= 1'b0;
      pick_station <= '0;
    end else if (pick_load) begin
      pick_valid   <= 1'b1;
      pick_station <= (job == J_PROTECT) ? protect_station : unprotect_station;
    end else if (issue || pick_stale) begin
      pick_valid <= 1'b0;
    end
  end

  // Read the station's handle through one shared multiplexer for every job
  logic [3:0] req_station;
  handle_t    req_handle;

  assign req_station = (job == J_BUILD) ? b_station : pick_station;
  assign req_handle  = x_handle[job_slot][req_station];

  always_comb begin
    want_req        = 1'b0;
    next_req        = '0;
    next_req.tag    = req_station;
    next_req.handle = req_handle;
    unique case (job)
      J_PROTECT: begin
        want_req      = pick_valid && !pick_stale;
        next_req.kind = OP_PROTECT;
      end
      J_UNPROTECT: begin
        want_req      = pick_valid;
        next_req.kind = OP_UNPROTECT;
      end
      J_BUILD: begin
        want_req          = build_want;
        next_req.kind     = OP_BA_READ;
        next_req.len_code = b_len;
      end
      default: ;
    endcase
  end

  assign issue = want_req && (!req_valid || req_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req       <= '0;
    end else if (!req_valid || req_ready) begin
      req_valid <= want_req;
      req       <= next_req;
    end
  end

  // Job choice: the builder once its own protects are sent, then protection
  // with the older exchange first, then release
  logic job_idle, req_idle;

  // A job issues only from a pick or from the builder's read state, so
  // neither is idle while a request is being issued
  assign req_idle = other_out == '0 && protect_out == '0 && !req_valid && !pick_valid;

  always_comb begin
    unique case (job)
      J_PROTECT:   job_idle = !protect_left[job_slot] || pick_held;
      J_UNPROTECT: job_idle = !unprotect_left[job_slot];
      J_BUILD:     job_idle = !build_active;
      default:     job_idle = 1'b1;
    endcase
  end

  // The build takes the port from a protect job, or from an idle job, once
  // every protect of its exchange has been sent and nothing but protects is
  // out. Taking it earlier would leave the rest of its protects unsent.
  logic build_take;

  assign build_take = build_request && !protect_left[b_slot] && (job == J_PROTECT || job_idle) &&
                      !req_valid && !pick_valid && other_out == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job              <= J_NONE;
      job_slot         <= 1'b0;
      other_out        <= '0;
      protect_out      <= '0;
      protect_out_slot <= '0;
      protect_busy     <= '0;
    end else begin
      other_out <= other_out + 5'(issue && job != J_PROTECT) - 5'(resp_final && !protect_out[resp_station]);
      protect_busy <= protect_busy + 3'(pick_load && job == J_PROTECT) - 3'(protect_resp)
                      - 3'(pick_valid && pick_stale);
      if (protect_resp) protect_out[resp_station] <= 1'b0;
      if (issue && job == J_PROTECT) begin
        protect_out[pick_station]      <= 1'b1;
        protect_out_slot[pick_station] <= job_slot;
      end

      if (build_take) begin
        job      <= J_BUILD;
        job_slot <= build_slot;
      end else if (job_idle && req_idle) begin
        if (protect_left != '0) begin
          job      <= J_PROTECT;
          job_slot <= build_request ? b_slot : protect_left[older] ? older : !older;
        end else if (unprotect_left != '0) begin
          job      <= J_UNPROTECT;
          job_slot <= !unprotect_left[0];
        end else begin
          job      <= J_NONE;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Exchange slots
  // ---------------------------------------------------------------------------
  logic [2:0] abort_time_pending;
  logic [1:0] abort_super_pending;
  logic       late_event;

  // Age the exchange since its schedule or its latest record. The
  // comparison with the abort interval is registered with the timer, so
  // that the abort decision starts at a flip-flop. The compare sees only
  // the count, and a restart picks the result for a zero count after it.
  logic [19:0] timer_next [2];
  logic [1:0]  expired_next, restart;
  logic        interval_zero;

  assign interval_zero = abort_interval == '0;

  always_comb
    for (int s = 0; s < 2; s++) begin
      timer_next[s] = x_timer[s];
      if (x_state[s] == X_OPEN && x_timer[s] != '1) timer_next[s] = x_timer[s] + 20'd1;
      expired_next[s] = timer_next[s] >= abort_interval;
      restart[s] = take_slot[s] || (x_state[s] == X_OPEN && record_valid && record_same[s]);
    end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        x_state[s]          <= X_FREE;
        x_exch[s]           <= '0;
        x_count[s]          <= '0;
        x_len[s]            <= '0;
        x_protected[s]      <= '0;
        x_protect_todo[s]   <= '0;
        x_protect_wait[s]   <= '0;
        x_unprotect_todo[s] <= '0;
        x_timer[s]          <= '0;
        x_expired[s]        <= 1'b0;
        x_end_age[s]        <= '0;
        for (int k = 0; k < 16; k++) x_handle[s][k] <= '0;
      end
      x_ended             <= '0;
      older               <= 1'b0;
      abort_time_pending  <= '0;
      abort_super_pending <= '0;
    end else begin
      abort_time_pending  <= abort_time_pending - 3'(abort_time_pending != '0)
                             + 3'(abort_time[0]) + 3'(abort_time[1]) + 3'(schedule_drop);
      abort_super_pending <= abort_super_pending - 2'(abort_super_pending != '0)
                             + 2'((abort_super[0] || abort_schedule[0]) && !abort_time[0])
                             + 2'((abort_super[1] || abort_schedule[1]) && !abort_time[1]);

      for (int s = 0; s < 2; s++) begin
        // Age the end of the exchange
        if (x_ended[s] && x_end_age[s] != '1) x_end_age[s] <= x_end_age[s] + 10'd1;

        // Records and exchange ends naming the exchange
        x_timer[s]   <= restart[s] ? 20'd0 : timer_next[s];
        x_expired[s] <= restart[s] ? interval_zero : expired_next[s];
        // Start the age at 1, because the end arrives through the input
        // registers one cycle after its frame was read
        if (end_hit[s]) begin
          x_ended[s]   <= 1'b1;
          x_end_age[s] <= 10'd1;
        end

        // Protection results; a window that missed is protected again once
        // its line is valid
        if (protect_resp && protect_resp_slot == 1'(s)) begin
          if (resp.status == RS_DONE) x_protected[s][resp_station] <= 1'b1;
          if (resp.status == RS_DONE && x_state[s] == X_CLOSING)
            x_unprotect_todo[s][resp_station] <= 1'b1;
          if (resp.status == RS_MISS && x_state[s] == X_OPEN)
            x_protect_wait[s][resp_station] <= 1'b1;
        end
        if (job == J_UNPROTECT && job_slot == 1'(s) && resp_final && !protect_out[resp_station])
          x_protected[s][resp_station] <= 1'b0;
        if (pick_load && job == J_PROTECT && job_slot == 1'(s))
          x_protect_todo[s] <= x_protect_todo[s] & ~protect_first;
        if (pick_load && job == J_UNPROTECT && job_slot == 1'(s))
          x_unprotect_todo[s] <= x_unprotect_todo[s] & ~unprotect_first;
        if (wake_valid && x_state[s] == X_OPEN)
          for (int k = 0; k < 16; k++)
            if (x_protect_wait[s][k] && x_handle[s][k] == wake_handle) begin
              x_protect_wait[s][k] <= 1'b0;
              x_protect_todo[s][k] <= 1'b1;
            end

        // Start, finish and abort
        if (build_start && start_slot == 1'(s)) x_state[s] <= X_BUILD;
        if (abort_any[s] || (build_done && build_slot == 1'(s))) begin
          x_state[s]          <= X_CLOSING;
          x_protect_todo[s]   <= '0;
          x_protect_wait[s]   <= '0;
          x_unprotect_todo[s] <= x_protected[s] |
                                 ((protect_resp && protect_resp_slot == 1'(s) &&
                                   resp.status == RS_DONE) ? (16'h1 << resp_station) : 16'h0);
          x_ended[s]          <= 1'b0;
        end
        if (x_state[s] == X_CLOSING && x_unprotect_todo[s] == '0 &&
            !((job == J_PROTECT || job == J_UNPROTECT) && job_slot == 1'(s) && !req_idle) &&
            !protect_open[s])
          x_state[s] <= X_FREE;
      end

      // Load the schedule fields into a free slot every cycle, so that only
      // the state and the station bits wait for the slot choice
      for (int s = 0; s < 2; s++)
        if (x_state[s] == X_FREE) begin
          x_exch[s]  <= trig_exch;
          x_count[s] <= trig_count;
          x_len[s]   <= trig_len;
          for (int k = 0; k < 16; k++)
            x_handle[s][k] <= trig_handles[k];
        end

      // Open the new exchange
      if (schedule_take) begin
        x_state[new_slot]          <= X_OPEN;
        x_ended[new_slot]          <= 1'b0;
        x_protect_wait[new_slot]   <= '0;
        x_protected[new_slot]      <= '0;
        for (int k = 0; k < 16; k++) x_protect_todo[new_slot][k] <= 5'(k) < trig_count;
        older <= !new_slot;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // BA builder: read the scheduled windows in order and send each station's
  // frames. A window that misses is sent as missing at once, because a fill
  // takes longer than the stream allows.
  // ---------------------------------------------------------------------------
  typedef enum logic [1:0] {
    B_IDLE  = 2'd0,
    B_WAIT  = 2'd1,   // waiting for the request port
    B_BUILD = 2'd2    // reading and emitting the stations
  } build_state_e;

  localparam int RUN_AHEAD = 4;   // frames queued or still to make before a read

  build_state_e b_state;
  logic         b_first_sent;
  logic [4:0]   b_count;
  logic         b_two_reads;   // stations of 64 to 256 bits, two reads out

  // Stations read ahead of the emitter, one entry per station number
  // parity. Stations of up to 256 bits keep two reads out, longer ones one,
  // so that no builder has more than five row operations of reads at S0.
  logic         r_active, r_last;
  logic [1:0]   q_busy, q_done, q_last;
  logic [3:0]   q_station [2];
  logic [1:0]   q_status [2];
  header_t      q_header [2];
  handle_t      q_handle [2];
  logic [3:0]   n_station;     // next station for the emitter

  // Next station for the emitter, once its read has finished
  logic         s_valid, s_last, s_entry;
  logic [1:0]   s_status;
  header_t      s_header;
  handle_t      s_handle;

  assign s_entry  = n_station[0];
  assign s_valid  = q_busy[s_entry] && q_done[s_entry];
  assign s_last   = q_last[s_entry];
  assign s_status = q_status[s_entry];
  assign s_header = q_header[s_entry];
  assign s_handle = q_handle[s_entry];

  // Station being emitted
  logic         e_active, e_last_station;
  logic [3:0]   e_station;
  logic [1:0]   b_status;
  header_t      b_header;
  handle_t      b_handle;
  logic [2:0]   e_frames_left;

  // Start with an ended exchange none of whose records is still in the
  // window unit, the older one first. No abort meets an exchange that has
  // ended, so a build runs on through a link drop, and the transmitter
  // discards and counts its frames.
  logic [1:0] ready_to_build;
  always_comb
    for (int s = 0; s < 2; s++)
      ready_to_build[s] = x_state[s] == X_OPEN && x_ended[s] && !query_busy[s];

  assign build_request = b_state == B_WAIT;
  assign build_active  = b_state == B_BUILD;
  assign build_slot    = b_slot;
  assign build_start   = b_state == B_IDLE && ready_to_build != '0;
  assign start_slot    = ready_to_build[older] ? older : !older;

  // Read the next station only while the frames queued, in the output
  // register, still to make for the station being emitted and due from a
  // station read ahead, counted at its length, are at most RUN_AHEAD
  logic       b_owns, b_room, b_entry_free;
  logic [3:0] b_pending;
  logic [1:0] b_ahead_frames;

  assign b_owns         = job == J_BUILD && job_slot == b_slot;
  assign b_ahead_frames = (q_busy == '0) ? 2'd0 : (b_len == 3'd2) ? 2'd2 : 2'd1;
  assign b_pending      = 4'(ba_valid) + 4'(e_active ? e_frames_left : 3'd0) + 4'(b_ahead_frames);
  assign b_room         = ba_level[6:3] == '0 && 4'(ba_level[2:0]) + b_pending <= 4'(RUN_AHEAD);
  assign b_entry_free   = b_two_reads ? !q_busy[b_station[0]] : q_busy == '0;
  assign build_want     = b_owns && b_state == B_BUILD && r_active && b_entry_free && b_room &&
                          !protect_out[b_station];

  // Station buffer: eight LUT RAMs of 32-bit half words, one per half word
  // of a row. Half word q of a station is row q / 8 of its BA read, bits
  // [32 (q mod 8) +: 32]. Stations of up to two rows take four banks of four
  // rows by the low two bits of the station number, since three of them can
  // be held at once, and longer stations two banks of eight rows by its
  // parity.
  logic        resp_entry, resp_read, row_write, read_end;
  logic [3:0]  row_waddr, row_raddr;
  logic [5:0]  e_source;      // half word read into the funnel next
  logic [31:0] lane_half [8];
  logic [31:0] source_half;

  // Match a response to its read by the full station number, so that a
  // protect answer of another station never ends a read
  assign resp_entry = resp_station[0];
  assign resp_read  = b_state == B_BUILD && resp_mine && q_busy[resp_entry] && !q_done[resp_entry] &&
                      q_station[resp_entry] == resp_station;
  assign row_write  = resp_read && resp.status == RS_DONE && resp.seq < 3'd5;
  assign read_end   = resp_read && resp.last;

  assign row_waddr = b_two_reads ? {resp_station[1:0], resp.seq[1:0]} : {resp_station[0], resp.seq};
  assign row_raddr = b_two_reads ? {e_station[1:0], e_source[4:3]} : {e_station[0], e_source[5:3]};

  for (genvar h = 0; h < 8; h++) begin : g_lane
    logic [31:0] mem [16];
    always_ff @(posedge clk)
      if (row_write) mem[row_waddr] <= resp.row[32*h +: 32];
    assign lane_half[h] = mem[row_raddr];
  end

  assign source_half = lane_half[e_source[2:0]];

  // Frame emitter: station frame with bitmap bits 0 to 191, then
  // continuation frames of 256 bits, made in the output register one half
  // word per cycle. Bitmap half m is half words q0 + m and q0 + m + 1 of the
  // buffer shifted by WinStart[4:0], where q0 is WinStart[7:5].
  logic [31:0] e_last, e_prev;  // the two half words under the funnel
  logic [1:0]  e_fill;          // half words loaded since the station start
  logic [5:0]  e_index;         // bitmap half word being made
  logic [5:0]  e_left;          // half words left in this station's frames
  logic        e_final;         // the next half word ends the station
  logic [5:0]  e_limit;         // half words inside the window and the BA length
  logic [2:0]  e_half;          // half word slot in the frame
  logic [2:0]  e_frame;         // frame being filled
  logic        e_primed, e_make, e_step, e_take;

  function automatic logic [5:0] frame_halves(input logic [2:0] code);
    case (code)
      3'd0, 3'd1: return 6'd6;
      3'd2:       return 6'd14;
      3'd3:       return 6'd22;
      default:    return 6'd38;
    endcase
  endfunction

  function automatic logic [2:0] station_frames(input logic [2:0] code);
    case (code)
      3'd0, 3'd1: return 3'd1;
      3'd2:       return 3'd2;
      3'd3:       return 3'd3;
      default:    return 3'd5;
    endcase
  endfunction

  logic [31:0] funnel, bitmap_half;
  logic [10:0] window_bits, length_bits;

  assign funnel      = 32'({e_last, e_prev} >> b_header.win_start[4:0]);
  assign bitmap_half = (e_index < e_limit) ? funnel : 32'b0;
  assign window_bits = 11'(64) << s_header.size_code;
  assign length_bits = 11'(64) << b_len;

  // Take the waiting station when the emitter is free. Make a half word
  // while the output register is empty, and move the funnel while loading
  // and after each half word made.
  assign e_take   = b_state == B_BUILD && s_valid && !e_active;
  assign e_primed = e_fill == 2'd2;
  assign e_make   = e_active && e_primed && !ba_valid;
  assign e_step   = e_active && (!e_primed || e_make);

  // Station frame header; a station that is not OK has AID, TID, SSN and
  // bitmap zero
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [63:0] station_header(input exch_t x, input logic [3:0] k,
                                                 input logic [4:0] n, input logic last,
                                                 input logic [1:0] st,
                                                 input header_t h, input logic [2:0] len,
                                                 input handle_t hd);
    logic [63:0] b;
    b = '0;
    b[F_BA_EXCH +: EXCH_W]     = x;
    b[F_BA_INDEX +: 4]         = k;
    b[F_BA_COUNT +: 5]         = n;
    b[F_BA_LASTSTA]            = last;
    b[F_BA_STATUS +: 2]        = st;
    b[F_BA_LENCODE +: 3]       = len;
    b[F_BA_HANDLE +: HANDLE_W] = hd;
    if (st == BA_OK) begin
      b[F_BA_AID +: AID_W] = h.aid;
      b[F_BA_TID +: TID_W] = h.tid;
      b[F_BA_SSN +: SN_W]  = h.win_start;
    end
    return b;
  endfunction

  // Status of a station from the final BA read response
  function automatic logic [1:0] station_status(input resp_status_e s, input header_t h);
    case (s)
      RS_DONE:   return (h.role == ROLE_RECIPIENT) ? BA_OK : BA_KEY_OR_ROLE;
      RS_CLOSED: return h.bad ? BA_MISSING : BA_KEY_OR_ROLE;
      RS_KEY:    return BA_KEY_OR_ROLE;
      default:   return BA_MISSING;
    endcase
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic station_end;
  assign station_end = e_make && e_final;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_state        <= B_IDLE;
      b_slot         <= 1'b0;
      b_first_sent   <= 1'b0;
      b_count        <= '0;
      b_len          <= '0;
      b_two_reads    <= 1'b0;
      b_station      <= '0;
      r_active       <= 1'b0;
      r_last         <= 1'b0;
      q_busy         <= '0;
      q_done         <= '0;
      q_last         <= '0;
      for (int i = 0; i < 2; i++) begin
        q_station[i] <= '0;
        q_status[i]  <= BA_OK;
        q_header[i]  <= '0;
        q_handle[i]  <= '0;
      end
      n_station      <= '0;
      e_active       <= 1'b0;
      e_last_station <= 1'b0;
      e_station      <= '0;
      b_status       <= BA_OK;
      b_header       <= '0;
      b_handle       <= '0;
      e_frames_left  <= '0;
      e_source       <= '0;
      e_last         <= '0;
      e_prev         <= '0;
      e_fill         <= '0;
      e_index        <= '0;
      e_left         <= '0;
      e_final        <= 1'b0;
      e_limit        <= '0;
      e_half         <= '0;
      e_frame        <= '0;
      ba_valid       <= 1'b0;
      ba_type        <= '0;
      ba_body        <= '0;
      late_event     <= 1'b0;
    end else begin
      late_event <= 1'b0;
      if (ba_valid && ba_ready) ba_valid <= 1'b0;

      // Start, and hand the port to the reader
      unique case (b_state)
        B_IDLE: if (build_start) begin
          b_slot       <= start_slot;
          b_count      <= x_count[start_slot];
          b_len        <= x_len[start_slot];
          b_two_reads  <= x_len[start_slot] <= 3'd2;
          b_first_sent <= 1'b0;
          b_state      <= B_WAIT;
        end

        B_WAIT: if (b_owns && !req_valid && !pick_valid && other_out == '0) begin
          b_station <= '0;
          n_station <= '0;
          r_last    <= b_count == 5'd1;
          r_active  <= 1'b1;
          q_busy    <= '0;
          q_done    <= '0;
          e_active  <= 1'b0;
          b_state   <= B_BUILD;
        end

        B_BUILD: if (station_end && e_last_station) b_state <= B_IDLE;

        default: b_state <= B_IDLE;
      endcase

      // Issue the read of the next station into its entry
      if (issue && b_owns) begin
        q_busy[b_station[0]]    <= 1'b1;
        q_done[b_station[0]]    <= 1'b0;
        q_last[b_station[0]]    <= r_last;
        q_station[b_station[0]] <= b_station;
        q_handle[b_station[0]]  <= req_handle;
        if (r_last) r_active <= 1'b0;
        b_station <= b_station + 4'd1;
        r_last    <= 5'(b_station) + 5'd2 == b_count;
      end

      // Keep the header and status of a finished read
      if (read_end) begin
        q_done[resp_entry]   <= 1'b1;
        q_header[resp_entry] <= resp.header;
        q_status[resp_entry] <= station_status(resp.status, resp.header);
      end

      // Take the next station once its read has finished
      if (e_take) begin
        q_busy[s_entry] <= 1'b0;
        q_done[s_entry] <= 1'b0;
        n_station      <= n_station + 4'd1;
        e_active       <= 1'b1;
        e_station      <= n_station;
        e_last_station <= s_last;
        b_status       <= s_status;
        b_header       <= s_header;
        b_handle       <= s_handle;
        e_frames_left  <= (s_status == BA_OK) ? station_frames(b_len) : 3'd1;
        e_source       <= {3'b0, s_header.win_start[7:5]};
        e_fill         <= '0;
        e_index        <= '0;
        e_left         <= (s_status == BA_OK) ? frame_halves(b_len) : 6'd6;
        e_final        <= 1'b0;
        e_half         <= 3'd2;
        e_frame        <= '0;
        e_limit        <= (s_status != BA_OK) ? 6'd0
                        : 6'(((window_bits < length_bits) ? window_bits : length_bits) >> 5);
      end

      // Funnel input
      if (e_step) begin
        e_last   <= source_half;
        e_prev   <= e_last;
        e_source <= e_source + 6'd1;
        if (!e_primed) e_fill <= e_fill + 2'd1;
      end

      // Output register, filled in place; a full frame is handed over
      if (e_make) begin
        ba_body[32*e_half +: 32] <= bitmap_half;
        if (e_frame == '0 && e_half == 3'd2)
          ba_body[63:0] <= station_header(x_exch[b_slot], e_station, b_count, e_last_station,
                                          b_status, b_header, b_len, b_handle);
        e_index <= e_index + 6'd1;
        e_left  <= e_left - 6'd1;
        e_final <= e_left == 6'd2;
        e_half  <= e_half + 3'd1;
        if (e_half == 3'd7) begin
          ba_valid      <= 1'b1;
          ba_type       <= (e_frame == '0) ? FT_BA_STATION : FT_BA_CONT;
          e_frame       <= e_frame + 3'd1;
          e_frames_left <= e_frames_left - 3'd1;
          if (!b_first_sent) begin
            b_first_sent <= 1'b1;
            late_event   <= x_end_age[b_slot] > late_limit;
          end
        end
      end
      if (station_end) e_active <= 1'b0;
    end
  end

  assign build_done = b_state == B_BUILD && station_end && e_last_station;

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------
  always_comb begin
    events = '0;
    events[CR_ABORT_TIME]  = abort_time_pending != '0;
    events[CR_ABORT_SUPER] = abort_super_pending != '0;
    events[CR_LATE_BA]     = late_event;
  end

endmodule
