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
  logic [1:0]         x_ended;
  logic [9:0]         x_end_age [2];
  logic               older;             // slot holding the older exchange

  // Schedule and exchange-end decode
  logic       schedule, exch_end;
  exch_t      trig_exch;
  logic [4:0] trig_count;
  logic [2:0] trig_len;

  assign schedule   = trig_valid && trig_type == FT_TRIGGER;
  assign exch_end   = trig_valid && trig_type == FT_EXCH_END;
  assign trig_exch  = trig_body[F_TRIG_EXCH +: EXCH_W];
  assign trig_count = trig_body[F_TRIG_COUNT +: 5];
  assign trig_len   = trig_body[F_TRIG_LENCODE +: 3];

  assign query_exch[0] = x_exch[0];
  assign query_exch[1] = x_exch[1];

  // Builder hand-off, defined with the builder below
  logic       build_start, build_done, build_slot, start_slot;
  logic       build_active;

  // Decide the aborts of this cycle. Exchanges end in the order of their
  // schedules, so the end of the younger aborts an older one still open.
  logic [1:0] abort_time, abort_super, abort_any, open_slot, end_hit;
  logic       new_slot, schedule_wait;
  logic       last_arrival;
  exch_t      last_exch;

  assign last_arrival = (seen_valid && seen_last) || exch_end;
  assign last_exch    = exch_end ? trig_exch : seen_exch;

  always_comb begin
    abort_time  = '0;
    abort_super = '0;
    for (int s = 0; s < 2; s++) begin
      open_slot[s] = x_state[s] == X_OPEN && !x_ended[s];
      end_hit[s]   = open_slot[s] && last_arrival && last_exch == x_exch[s];
    end
    for (int s = 0; s < 2; s++) begin
      if (open_slot[s] && x_timer[s] >= abort_interval) abort_time[s] = 1'b1;
      if (open_slot[s] && end_hit[1-s] && older == 1'(s) && !end_hit[s]) abort_super[s] = 1'b1;
      if (link_down && x_state[s] != X_FREE && x_state[s] != X_CLOSING) abort_time[s] = 1'b1;
    end

    // A schedule takes a free slot. Otherwise it aborts the open exchange
    // of the same ID, or else the older exchange that has not ended, and
    // waits while that slot is released. With both exchanges ended it waits
    // for one of them to be answered.
    schedule_wait = 1'b0;
    if (open_slot[0] && x_exch[0] == trig_exch)      new_slot = 1'b0;
    else if (open_slot[1] && x_exch[1] == trig_exch) new_slot = 1'b1;
    else if (x_state[0] == X_FREE)                  new_slot = 1'b0;
    else if (x_state[1] == X_FREE)                  new_slot = 1'b1;
    else if (x_state[0] == X_CLOSING)               new_slot = 1'b0;
    else if (x_state[1] == X_CLOSING)               new_slot = 1'b1;
    else if (open_slot[older])                      new_slot = older;
    else if (open_slot[!older])                     new_slot = !older;
    else begin
      new_slot      = older;
      schedule_wait = 1'b1;
    end
    if (schedule && !link_down && !schedule_wait && open_slot[new_slot]) abort_super[new_slot] = 1'b1;

    abort_any = abort_time | abort_super;
  end

  logic schedule_take;
  assign schedule_take = schedule && !link_down && !schedule_wait && x_state[new_slot] == X_FREE;
  assign trig_ready    = !schedule || link_down || schedule_take;

  // ---------------------------------------------------------------------------
  // Request port, shared by protect, unprotect and the builder. One job owns
  // it at a time, so the tag (station number) identifies each response.
  // ---------------------------------------------------------------------------
  typedef enum logic [1:0] {
    J_NONE      = 2'd0,
    J_PROTECT   = 2'd1,
    J_UNPROTECT = 2'd2,
    J_BUILD     = 2'd3
  } job_e;

  job_e       job;
  logic       job_slot;
  logic [4:0] outstanding;

  logic       resp_mine, resp_final;
  logic [3:0] resp_station;

  assign resp_mine    = resp_valid && resp.requester == REQUESTER;
  assign resp_final   = resp_mine && resp.last;
  assign resp_station = resp.tag;

  // Next request of the job
  logic       want_req;
  cache_req_t next_req;
  logic       issue;

  logic [15:0] protect_pick, unprotect_pick;
  logic [3:0]  protect_station, unprotect_station;

  function automatic logic [3:0] lowest(input logic [15:0] v);
    logic [3:0] k;
    k = '0;
    for (int i = 15; i >= 0; i--) if (v[i]) k = 4'(i);
    return k;
  endfunction

  assign protect_pick      = x_protect_todo[job_slot];
  assign unprotect_pick    = x_unprotect_todo[job_slot];
  assign protect_station   = lowest(protect_pick);
  assign unprotect_station = lowest(unprotect_pick);

  // Builder request, defined with the builder
  logic       build_want;
  cache_req_t build_req;

  always_comb begin
    want_req = 1'b0;
    next_req = '0;
    unique case (job)
      J_PROTECT: begin
        want_req        = protect_pick != '0;
        next_req.kind   = OP_PROTECT;
        next_req.tag    = protect_station;
        next_req.handle = x_handle[job_slot][protect_station];
      end
      J_UNPROTECT: begin
        want_req        = unprotect_pick != '0;
        next_req.kind   = OP_UNPROTECT;
        next_req.tag    = unprotect_station;
        next_req.handle = x_handle[job_slot][unprotect_station];
      end
      J_BUILD: begin
        want_req = build_want;
        next_req = build_req;
      end
      default: ;
    endcase
  end

  assign issue = want_req && (!req_valid || req_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req       <= '0;
    end else if (issue) begin
      req_valid <= 1'b1;
      req       <= next_req;
    end else if (req_ready) begin
      req_valid <= 1'b0;
    end
  end

  // Job choice: the builder first, then protection, then release
  logic       job_idle, req_idle;
  logic [1:0] protect_ready, unprotect_ready;

  assign req_idle = outstanding == '0 && !req_valid && !issue;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      protect_ready[s]   = x_protect_todo[s] != '0 && x_state[s] == X_OPEN;
      unprotect_ready[s] = x_unprotect_todo[s] != '0;
    end
    unique case (job)
      J_PROTECT:   job_idle = protect_pick == '0 || abort_any[job_slot];
      J_UNPROTECT: job_idle = unprotect_pick == '0;
      J_BUILD:     job_idle = !build_active;
      default:     job_idle = 1'b1;
    endcase
  end

  logic build_request;   // the builder waits for the port

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job         <= J_NONE;
      job_slot    <= 1'b0;
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 5'(issue) - 5'(resp_final);
      if (job_idle && req_idle) begin
        if (build_request) begin
          job      <= J_BUILD;
          job_slot <= build_slot;
        end else if (protect_ready != '0) begin
          job      <= J_PROTECT;
          job_slot <= !protect_ready[0];
        end else if (unprotect_ready != '0) begin
          job      <= J_UNPROTECT;
          job_slot <= !unprotect_ready[0];
        end else begin
          job      <= J_NONE;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Exchange slots
  // ---------------------------------------------------------------------------
  logic [1:0] abort_time_pending, abort_super_pending;
  logic       late_event;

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
        x_end_age[s]        <= '0;
        for (int k = 0; k < 16; k++) x_handle[s][k] <= '0;
      end
      x_ended             <= '0;
      older               <= 1'b0;
      abort_time_pending  <= '0;
      abort_super_pending <= '0;
    end else begin
      abort_time_pending  <= abort_time_pending - 2'(abort_time_pending != '0)
                             + 2'(abort_time[0]) + 2'(abort_time[1]);
      abort_super_pending <= abort_super_pending - 2'(abort_super_pending != '0)
                             + 2'(abort_super[0] && !abort_time[0]) + 2'(abort_super[1] && !abort_time[1]);

      for (int s = 0; s < 2; s++) begin
        // Age the exchange and its last record
        if (x_state[s] == X_OPEN && x_timer[s] != '1) x_timer[s] <= x_timer[s] + 20'd1;
        if (x_ended[s] && x_end_age[s] != '1) x_end_age[s] <= x_end_age[s] + 10'd1;

        // Records and exchange ends naming the exchange
        if (x_state[s] == X_OPEN && seen_valid && seen_exch == x_exch[s]) x_timer[s] <= '0;
        if (end_hit[s]) begin
          x_ended[s]   <= 1'b1;
          x_end_age[s] <= '0;
        end

        // Protection results; a window that missed is protected again once
        // its line is valid
        if (job == J_PROTECT && job_slot == 1'(s) && resp_final) begin
          if (resp.status == RS_DONE) x_protected[s][resp_station] <= 1'b1;
          if (resp.status == RS_DONE && x_state[s] == X_CLOSING)
            x_unprotect_todo[s][resp_station] <= 1'b1;
          if (resp.status == RS_MISS && x_state[s] == X_OPEN)
            x_protect_wait[s][resp_station] <= 1'b1;
        end
        if (job == J_UNPROTECT && job_slot == 1'(s) && resp_final)
          x_protected[s][resp_station] <= 1'b0;
        if (issue && job == J_PROTECT && job_slot == 1'(s))
          x_protect_todo[s][protect_station] <= 1'b0;
        if (issue && job == J_UNPROTECT && job_slot == 1'(s))
          x_unprotect_todo[s][unprotect_station] <= 1'b0;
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
                                 ((job == J_PROTECT && job_slot == 1'(s) && resp_final &&
                                   resp.status == RS_DONE) ? (16'h1 << resp_station) : 16'h0);
          x_ended[s]          <= 1'b0;
        end
        if (x_state[s] == X_CLOSING && x_unprotect_todo[s] == '0 &&
            !((job == J_PROTECT || job == J_UNPROTECT) && job_slot == 1'(s) && !req_idle))
          x_state[s] <= X_FREE;
      end

      // Open the new exchange
      if (schedule_take) begin
        x_state[new_slot]          <= X_OPEN;
        x_exch[new_slot]           <= trig_exch;
        x_count[new_slot]          <= trig_count;
        x_len[new_slot]            <= trig_len;
        x_timer[new_slot]          <= '0;
        x_ended[new_slot]          <= 1'b0;
        x_protect_wait[new_slot]   <= '0;
        x_protected[new_slot]      <= '0;
        x_protect_todo[new_slot]   <= 16'((17'h1 << trig_count) - 17'h1);
        for (int k = 0; k < 16; k++)
          x_handle[new_slot][k] <= trig_body[F_TRIG_HANDLES + HANDLE_W*k +: HANDLE_W];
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
    B_IDLE = 2'd0,
    B_WAIT = 2'd1,   // waiting for the request port
    B_READ = 2'd2,
    B_EMIT = 2'd3
  } build_state_e;

  localparam int RUN_AHEAD = 4;   // frames queued before a station starts

  build_state_e b_state;
  logic         b_slot;
  logic [3:0]   b_station;
  logic [1:0]   b_status;
  header_t      b_header;
  row_t         b_rows [5];
  logic         b_read_sent, b_read_done, b_first_sent;
  logic [4:0]   b_count;
  logic [2:0]   b_len;

  // Start with an ended exchange none of whose records is still in the
  // window unit, the older one first
  logic [1:0] ready_to_build;
  always_comb
    for (int s = 0; s < 2; s++)
      ready_to_build[s] = x_state[s] == X_OPEN && x_ended[s] && !query_busy[s] && !abort_any[s];

  logic e_full;
  assign build_request = b_state == B_WAIT;
  assign build_active  = b_state != B_IDLE && b_state != B_WAIT;
  assign build_slot    = b_slot;
  assign build_start   = b_state == B_IDLE && ready_to_build != '0 && !e_full;
  assign start_slot    = ready_to_build[older] ? older : !older;

  logic b_owns, b_abort, b_room;
  assign b_owns  = job == J_BUILD && job_slot == b_slot;
  assign b_abort = abort_any[b_slot];
  assign b_room  = 8'(ba_level) + 8'(ba_valid) + 8'(e_full) <= 8'(RUN_AHEAD);

  always_comb begin
    build_want         = b_owns && b_state == B_READ && !b_read_sent && b_room;
    build_req          = '0;
    build_req.kind     = OP_BA_READ;
    build_req.handle   = x_handle[b_slot][b_station];
    build_req.tag      = b_station;
    build_req.len_code = b_len;
  end

  // Frame emitter: station frame with bitmap bits 0 to 191, then
  // continuation frames of 256 bits. Words of 64 bits come through a funnel
  // over the station's rows, one per cycle.
  logic [4:0]  e_word;        // bitmap word being made
  logic [4:0]  e_words;       // words in this station's frames
  logic [4:0]  e_source;      // row word feeding the funnel
  logic [63:0] e_low;         // row word below e_source
  logic        e_primed;
  logic [4:0]  e_limit;       // bitmap words inside the window and the BA length
  logic [2:0]  e_frame;       // frame being filled
  logic [1:0]  e_slot;        // word slot in the frame
  logic [BODY_W-1:0] e_body;

  function automatic logic [4:0] frame_words(input logic [2:0] code);
    case (code)
      3'd0, 3'd1: return 5'd3;
      3'd2:       return 5'd7;
      3'd3:       return 5'd11;
      default:    return 5'd19;
    endcase
  endfunction

  logic [63:0] row_word, bitmap_word;
  logic [10:0] window_bits, length_bits;

  assign row_word    = (e_source < 5'd20) ? b_rows[e_source[4:2]][64*e_source[1:0] +: 64] : 64'b0;
  assign bitmap_word = (e_word < e_limit) ? 64'({row_word, e_low} >> b_header.win_start[5:0]) : 64'b0;
  assign window_bits = 11'(64) << b_header.size_code;
  assign length_bits = 11'(64) << b_len;

  // Station frame header; a station that is not OK has AID, TID, SSN and
  // bitmap zero
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [BODY_W-1:0] station_header(input exch_t x, input logic [3:0] k,
                                                       input logic [4:0] n, input logic [1:0] st,
                                                       input header_t h, input logic [2:0] len,
                                                       input handle_t hd);
    logic [BODY_W-1:0] b;
    b = '0;
    b[F_BA_EXCH +: EXCH_W]     = x;
    b[F_BA_INDEX +: 4]         = k;
    b[F_BA_COUNT +: 5]         = n;
    b[F_BA_LASTSTA]            = 5'(k) == n - 5'd1;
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

  logic frame_out;   // a finished frame moves to the output register
  assign frame_out = e_full && (!ba_valid || ba_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_state      <= B_IDLE;
      b_slot       <= 1'b0;
      b_station    <= '0;
      b_status     <= BA_OK;
      b_header     <= '0;
      for (int r = 0; r < 5; r++) b_rows[r] <= '0;
      b_read_sent  <= 1'b0;
      b_read_done  <= 1'b0;
      b_first_sent <= 1'b0;
      b_count      <= '0;
      b_len        <= '0;
      e_word       <= '0;
      e_words      <= '0;
      e_source     <= '0;
      e_low        <= '0;
      e_primed     <= 1'b0;
      e_limit      <= '0;
      e_frame      <= '0;
      e_slot       <= '0;
      e_body       <= '0;
      e_full       <= 1'b0;
      ba_valid     <= 1'b0;
      ba_type      <= '0;
      ba_body      <= '0;
      late_event   <= 1'b0;
    end else begin
      late_event <= 1'b0;
      if (ba_valid && ba_ready) ba_valid <= 1'b0;

      // Output register
      if (frame_out) begin
        ba_valid <= 1'b1;
        ba_type  <= (e_frame == '0) ? FT_BA_STATION : FT_BA_CONT;
        ba_body  <= e_body;
        e_full   <= 1'b0;
        e_frame  <= e_frame + 3'd1;
        if (!b_first_sent) begin
          b_first_sent <= 1'b1;
          late_event   <= x_end_age[b_slot] > late_limit;
        end
      end

      unique case (b_state)
        B_IDLE: if (build_start) begin
          b_slot       <= start_slot;
          b_count      <= x_count[start_slot];
          b_len        <= x_len[start_slot];
          b_first_sent <= 1'b0;
          b_state      <= B_WAIT;
        end

        B_WAIT: if (b_owns && req_idle) begin
          b_station   <= '0;
          b_read_sent <= 1'b0;
          b_read_done <= 1'b0;
          b_state     <= B_READ;
        end

        // Read one station's header and rows
        B_READ: begin
          if (issue) b_read_sent <= 1'b1;
          if (resp_mine && resp_station == b_station && b_read_sent) begin
            if (resp.status == RS_DONE && resp.seq < 3'd5) b_rows[resp.seq] <= resp.row;
            if (resp.last) begin
              b_header    <= resp.header;
              b_status    <= station_status(resp.status, resp.header);
              b_read_done <= 1'b1;
            end
          end
          if (b_read_done && !e_full) begin
            e_word   <= '0;
            e_words  <= (b_status == BA_OK) ? frame_words(b_len) : 5'd3;
            e_source <= {3'b0, b_header.win_start[7:6]};
            e_primed <= 1'b0;
            e_frame  <= '0;
            e_slot   <= 2'd1;
            e_body   <= station_header(x_exch[b_slot], b_station, b_count, b_status, b_header,
                                       b_len, x_handle[b_slot][b_station]);
            e_limit  <= (b_status != BA_OK) ? 5'd0
                      : 5'(((window_bits < length_bits) ? window_bits : length_bits) >> 6);
            b_state  <= B_EMIT;
          end
        end

        // Make the station's frames one word per cycle
        B_EMIT: begin
          if (!e_primed) begin
            e_low    <= row_word;
            e_source <= e_source + 5'd1;
            e_primed <= 1'b1;
          end else if (!e_full || frame_out) begin
            e_low    <= row_word;
            e_source <= e_source + 5'd1;
            e_body[64*e_slot +: 64] <= bitmap_word;
            e_word   <= e_word + 5'd1;
            e_slot   <= e_slot + 2'd1;
            if (e_slot == 2'd3) e_full <= 1'b1;
            if (e_word == e_words - 5'd1) begin
              if (5'(b_station) == b_count - 5'd1) begin
                b_state <= B_IDLE;
              end else begin
                b_station   <= b_station + 4'd1;
                b_read_sent <= 1'b0;
                b_read_done <= 1'b0;
                b_state     <= B_READ;
              end
            end
          end
        end

        default: b_state <= B_IDLE;
      endcase

      if (b_abort && b_state != B_IDLE) begin
        b_state <= B_IDLE;
        e_full  <= 1'b0;
      end
    end
  end

  assign build_done = b_state == B_EMIT && e_primed && (!e_full || frame_out) &&
                      e_word == e_words - 5'd1 && 5'(b_station) == b_count - 5'd1;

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
