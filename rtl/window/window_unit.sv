// Window unit

module window_unit
  import lipper_pkg::*;
#(
  parameter int RADIO   = 0,
  parameter int ENTRIES = MISSQ_DEPTH
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     rec_valid,
  output logic                     rec_ready,
  input  logic [7:0]               rec_type,
  input  logic [BODY_W-1:0]        rec_body,

  output logic                     req_valid,
  input  logic                     req_ready,
  output cache_req_t               req,
  input  logic                     resp_valid,
  // The shared response bus carries row data for other requesters
  /* verilator lint_off UNUSEDSIGNAL */
  input  cache_resp_t              resp,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     wake_valid,
  input  handle_t                  wake_handle,

  output logic                     trig_valid,
  input  logic                     trig_ready,
  output logic [7:0]               trig_type,
  output logic [BODY_W-1:0]        trig_body,
  output logic                     seen_valid,
  output exch_t                    seen_exch,
  output logic                     seen_last,
  output logic                     done_valid,
  output exch_t                    done_exch,
  output logic                     done_last,
  input  exch_t [1:0]              query_exch,
  output logic [1:0]               query_busy,

  output logic                     stat_valid,
  output logic [BODY_W-1:0]        stat_body,

  output logic                     retry_valid,
  input  logic                     retry_ready,
  output logic [BODY_W-1:0]        retry_body,

  input  logic [9:0]               retry_wait,
  output logic [CNT_PER_RADIO-1:0] events
);

  localparam logic [3:0] REQUESTER = 4'(REQ_WIN0 + RADIO);
  localparam int         INDEX_W   = $clog2(ENTRIES);

  typedef enum logic [1:0] {
    E_FREE   = 2'd0,
    E_READY  = 2'd1,
    E_FLIGHT = 2'd2,
    E_PARKED = 2'd3
  } entry_state_e;

  // Entry contents. The payload goes to the cache through the block RAM's
  // output register, and two LUT RAM copies of the summary are read by the
  // issue and by the final response. Flip-flops hold only what is compared
  // in every entry at once.
  typedef struct packed {
    logic [AID_W-1:0] aid;
    logic [TID_W-1:0] tid;
    logic [63:0]      bitmap_a;
    logic [63:0]      bitmap_b;
  } payload_t;

  typedef struct packed {
    logic        originator;
    handle_t     handle;
    logic [5:0]  block;      // base SN [11:6]
    exch_t       exch;
    logic        last;
  } summary_t;

  entry_state_e               state [ENTRIES];
  handle_t                    entry_handle [ENTRIES];
  exch_t                      entry_exch [ENTRIES];
  logic [ENTRIES-1:0]         entry_recipient;
  logic [ENTRIES-1:0]         pred_valid, has_succ;
  logic [INDEX_W-1:0]         pred_index [ENTRIES];

  // Decode the incoming frame
  logic is_record, is_recipient, is_trigger, is_end, is_status, base_ok, schedule_ok;
  payload_t incoming_payload;
  summary_t incoming;

  assign is_recipient = rec_type == FT_RECIPIENT;
  assign is_record    = is_recipient || rec_type == FT_ORIGINATOR;
  assign is_trigger   = rec_type == FT_TRIGGER;
  assign is_end       = rec_type == FT_EXCH_END;
  assign is_status    = rec_type == FT_LINK_STAT;
  assign base_ok      = rec_body[F_BASE_SN +: 6] == '0;
  assign schedule_ok  = rec_body[F_TRIG_COUNT +: 5] >= 5'd1 && rec_body[F_TRIG_COUNT +: 5] <= 5'd16 &&
                        rec_body[F_TRIG_LENCODE +: 3] <= 3'd4;

  assign incoming_payload.aid      = rec_body[F_AID +: AID_W];
  assign incoming_payload.tid      = rec_body[F_TID +: TID_W];
  assign incoming_payload.bitmap_a = rec_body[F_BITMAP_A +: 64];
  assign incoming_payload.bitmap_b = is_recipient ? 64'b0 : rec_body[F_BITMAP_B +: 64];

  assign incoming.originator = !is_recipient;
  assign incoming.handle     = rec_body[F_HANDLE +: HANDLE_W];
  assign incoming.block      = rec_body[F_BASE_SN + 6 +: 6];
  assign incoming.exch       = is_recipient ? rec_body[F_EXCH +: EXCH_W] : '0;
  assign incoming.last       = is_recipient && rec_body[F_LAST];

  // Compare the handles a cycle ahead of the accept. A frame stays at the
  // input until it is taken, and a record is taken only in its second cycle
  // there, so handle_match always belongs to the frame on rec_body. An entry
  // that changed since the compare is either free now or was taken by the
  // accept of the previous cycle, which leaves no frame in its second cycle.
  logic [ENTRIES-1:0] handle_match;
  logic               lookup_done;

  always_ff @(posedge clk)
    for (int e = 0; e < ENTRIES; e++) handle_match[e] <= entry_handle[e] == incoming.handle;

  // Find a free entry, the tail of the incoming handle's chain, the waiting
  // records and the record to issue
  logic               free_any, issue_any, tail_any;
  logic [INDEX_W-1:0] free_index, issue_index, tail_index;
  logic               free_slot_ok;   // registered, see there
  logic [INDEX_W-1:0] free_slot;
  logic [ENTRIES-1:0] tail_match;

  always_comb begin
    free_any    = 1'b0;
    free_index  = '0;
    issue_any   = 1'b0;
    issue_index = '0;
    tail_any    = 1'b0;
    tail_index  = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (state[e] == E_FREE) begin
        free_any   = 1'b1;
        free_index = INDEX_W'(e);
      end
      if (state[e] == E_READY && !pred_valid[e]) begin
        issue_any   = 1'b1;
        issue_index = INDEX_W'(e);
      end
      tail_match[e] = state[e] != E_FREE && !has_succ[e] && handle_match[e];
      if (tail_match[e]) begin
        tail_any   = 1'b1;
        tail_index = INDEX_W'(e);
      end
    end
  end

  // Accept the frame. Records stop only when the miss queue is full, which
  // is when every entry holds a record. A record whose base SN is not a
  // multiple of 64 is discarded as stale, and
  // its last flag still ends its exchange. trig_ready comes from the
  // tracker's input register and is low while it holds a schedule, so every
  // frame waits then and no record reaches the tracker ahead of a schedule
  // read before it.
  logic       accept, accept_record, record_room, is_trig;

  assign record_room = free_slot_ok && lookup_done;
  assign is_trig     = (is_trigger && schedule_ok) || is_end;

  always_comb begin
    if (!trig_ready)               rec_ready = 1'b0;
    else if (is_record && base_ok) rec_ready = record_room;
    else                           rec_ready = 1'b1;
  end

  assign accept        = rec_valid && rec_ready;
  assign accept_record = accept && is_record && base_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) lookup_done <= 1'b0;
    else lookup_done <= rec_valid && !accept;
  end

  assign trig_valid = rec_valid && is_trig;
  assign trig_type  = rec_type;
  assign trig_body  = rec_body;
  assign stat_valid = accept && is_status;
  assign stat_body  = rec_body;
  assign seen_valid = accept && is_recipient;
  assign seen_exch  = incoming.exch;
  assign seen_last  = incoming.last;

  // Entry memories, all written by the accepted record
  (* ram_style = "block" *) payload_t payload_mem [ENTRIES];
  summary_t issue_mem [ENTRIES];
  summary_t final_mem [ENTRIES];
  payload_t payload_q;
  logic     issue_load;

  // Write the free entry in every cycle that can take a record, so that the
  // accept decision only changes entry states
  logic entry_write;
  assign entry_write = lookup_done && free_slot_ok;

  always_ff @(posedge clk)
    if (entry_write) payload_mem[free_slot] <= incoming_payload;

  always_ff @(posedge clk)
    if (issue_load) payload_q <= payload_mem[issue_index];

  always_ff @(posedge clk)
    if (entry_write) issue_mem[free_slot] <= incoming;

  always_ff @(posedge clk)
    if (entry_write) final_mem[free_slot] <= incoming;

  // Request register; the payload read in the same cycle stays in the
  // block RAM's output register until the next issue
  summary_t           issue_summary;
  logic [INDEX_W-1:0] req_index;
  summary_t           req_summary;

  assign issue_summary = issue_mem[issue_index];
  assign issue_load    = issue_any && (!req_valid || req_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid   <= 1'b0;
      req_index   <= '0;
      req_summary <= '0;
    end else if (issue_load) begin
      req_valid   <= 1'b1;
      req_index   <= issue_index;
      req_summary <= issue_summary;
    end else if (req_ready) begin
      req_valid <= 1'b0;
    end
  end

  always_comb begin
    req          = '0;
    req.kind     = req_summary.originator ? OP_ORIGINATOR : OP_RECIPIENT;
    req.tag      = 4'(req_index);
    req.handle   = req_summary.handle;
    req.aid      = payload_q.aid;
    req.tid      = payload_q.tid;
    req.base_sn  = {req_summary.block, 6'b0};
    req.bitmap_a = payload_q.bitmap_a;
    req.bitmap_b = payload_q.bitmap_b;
    req.exch     = req_summary.exch;
    req.last     = req_summary.last;
  end

  // Final response of one of this unit's records
  logic               resp_mine, resp_miss, resp_final;
  logic [INDEX_W-1:0] resp_index;
  summary_t           final_summary;
  handle_t            resp_handle;
  logic               resp_originator;

  assign resp_mine       = resp_valid && resp.requester == REQUESTER && resp.last &&
                           32'(resp.tag) < ENTRIES;
  assign resp_index      = INDEX_W'(resp.tag);
  assign final_summary   = final_mem[resp_index];
  assign resp_handle     = final_summary.handle;
  assign resp_originator = final_summary.originator;
  assign resp_miss       = resp_mine && resp.status == RS_MISS;
  assign resp_final      = resp_mine && resp.status != RS_MISS;

  // Take each wake a cycle late, with its handle already compared with the
  // entries. A record whose miss is answered in the cycle of the delayed
  // wake is put straight back in line, and one answered earlier is parked
  // by then and readied by the wake.
  logic               wake_q;
  handle_t            wake_handle_q;
  logic [ENTRIES-1:0] wake_match;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wake_q        <= 1'b0;
      wake_handle_q <= '0;
      wake_match    <= '0;
    end else begin
      wake_q        <= wake_valid;
      wake_handle_q <= wake_handle;
      for (int e = 0; e < ENTRIES; e++) wake_match[e] <= entry_handle[e] == wake_handle;
    end
  end

  // A handle's chain has one tail, so the tail being freed in this cycle is
  // found from the match vector without its index
  logic link_new;
  assign link_new = tail_any && !(resp_final && tail_match[resp_index]);

  // Register the room for the next record, and the entry it will take,
  // without this cycle's accept. A record accepted now leaves the next frame
  // in its first cycle, which takes no record, so both are exact whenever
  // they are used. An entry freed now is free in the next cycle as well.
  // The room is a free entry and nothing else. A record in flight can still
  // miss and park, so a count of the waiting entries alone would let the
  // miss queue grow past its depth.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_slot_ok <= 1'b0;
      free_slot    <= '0;
    end else begin
      free_slot_ok <= free_any || resp_final;
      free_slot    <= free_any ? free_index : resp_index;
    end
  end

  // Entry table
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < ENTRIES; e++) begin
        state[e]        <= E_FREE;
        entry_handle[e] <= '0;
        entry_exch[e]   <= '0;
        pred_index[e]   <= '0;
      end
      entry_recipient <= '0;
      pred_valid      <= '0;
      has_succ        <= '0;
    end else begin
      if (entry_write) begin
        entry_handle[free_slot]    <= incoming.handle;
        entry_exch[free_slot]      <= incoming.exch;
        entry_recipient[free_slot] <= is_recipient;
      end

      // Wake the parked records of a handle
      if (wake_q)
        for (int e = 0; e < ENTRIES; e++)
          if (state[e] == E_PARKED && wake_match[e]) state[e] <= E_READY;

      if (issue_load) state[issue_index] <= E_FLIGHT;

      // Park on a miss, free on any other final status. A wake in the same
      // cycle as the miss puts the record straight back in line.
      if (resp_miss)
        state[resp_index] <= (wake_q && wake_handle_q == resp.handle) ? E_READY : E_PARKED;
      if (resp_final) begin
        state[resp_index]    <= E_FREE;
        has_succ[resp_index] <= 1'b0;
        for (int e = 0; e < ENTRIES; e++)
          if (pred_valid[e] && pred_index[e] == resp_index) pred_valid[e] <= 1'b0;
      end

      if (accept_record) begin
        state[free_slot]      <= E_READY;
        pred_valid[free_slot] <= link_new;
        pred_index[free_slot] <= tail_index;
        has_succ[free_slot]   <= 1'b0;
        if (tail_any) has_succ[tail_index] <= 1'b1;
      end
    end
  end

  // Commits and parked-record queries for the trigger tracker, registered.
  // query_busy shows the entries of the previous cycle, which still holds
  // every record read before the end of the exchange, because the end
  // reaches the tracker through its input register one cycle after the
  // read.
  logic [1:0] busy_next;

  always_comb begin
    busy_next = '0;
    for (int q = 0; q < 2; q++)
      for (int e = 0; e < ENTRIES; e++)
        if (state[e] != E_FREE && entry_recipient[e] && entry_exch[e] == query_exch[q])
          busy_next[q] = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      done_exch  <= '0;
      done_last  <= 1'b0;
      query_busy <= '0;
    end else begin
      done_valid <= resp_final && !resp_originator;
      done_exch  <= final_summary.exch;
      done_last  <= final_summary.last;
      query_busy <= busy_next;
    end
  end

  // Retry packing: two entries per frame, a lone entry leaves after the wait.
  // The two entries of one record share its handle and base, so only the
  // masks and drop flags are chosen.
  typedef struct packed {
    handle_t     handle;
    logic        drop;
    logic [5:0]  block;
    logic [63:0] mask;
  } retry_entry_t;

  function automatic logic [127:0] retry_item(input logic valid, input retry_entry_t e);
    logic [127:0] v;
    v = '0;
    if (valid) begin
      v[F_RT_HANDLE +: HANDLE_W] = e.handle;
      v[F_RT_VALID]              = 1'b1;
      v[F_RT_DROP]               = e.drop;
      v[F_RT_BASESN +: SN_W]     = {e.block, 6'b0};
      v[F_RT_MASK +: 64]         = e.mask;
    end
    return v;
  endfunction

  retry_entry_t lone_entry, frame_first, frame_second, lone_next;
  logic         retry_new, drop_new, new_any, lone_valid, lone_next_valid, lone_load;
  logic         frame_make, frame_pair, lone_due, second_retry, load_retry;
  logic [9:0]   lone_age;
  logic [1:0]   frame_entries;

  assign retry_new = resp_final && resp_originator && resp.retry_mask != '0;
  assign drop_new  = resp_final && resp_originator && resp.drop_mask != '0;
  assign new_any   = retry_new || drop_new;
  assign lone_due  = lone_valid && lone_age >= retry_wait;

  // Pair the new entries with the lone one: a record with both entries
  // makes a frame and leaves its drop entry lone if one was waiting; a
  // record with one entry pairs with the lone entry or becomes lone itself
  assign frame_pair   = (retry_new && drop_new) || (new_any && lone_valid);
  assign frame_make   = frame_pair || (!new_any && lone_due);
  assign second_retry = retry_new && lone_valid;
  assign load_retry   = retry_new && !drop_new;
  assign lone_load    = (retry_new && drop_new && lone_valid) || (retry_new != drop_new && !lone_valid);

  always_comb begin
    lone_next_valid = lone_valid;
    if (lone_load) lone_next_valid = 1'b1;
    else if (frame_make) lone_next_valid = 1'b0;

    frame_first.handle = lone_valid ? lone_entry.handle : resp_handle;
    frame_first.drop   = lone_valid && lone_entry.drop;
    frame_first.block  = lone_valid ? lone_entry.block : final_summary.block;
    frame_first.mask   = lone_valid ? lone_entry.mask : resp.retry_mask;

    frame_second.handle = resp_handle;
    frame_second.drop   = !second_retry;
    frame_second.block  = final_summary.block;
    frame_second.mask   = second_retry ? resp.retry_mask : resp.drop_mask;

    lone_next.handle = resp_handle;
    lone_next.drop   = !load_retry;
    lone_next.block  = final_summary.block;
    lone_next.mask   = load_retry ? resp.retry_mask : resp.drop_mask;

    frame_entries = frame_pair ? 2'd2 : 2'd1;
  end

  // Frame register toward the retry queue; a frame that finds it full is
  // dropped, and each of its entries is counted
  logic       frame_room;
  logic [3:0] drops_pending;

  assign frame_room = !retry_valid || retry_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lone_valid    <= 1'b0;
      lone_entry    <= '0;
      lone_age      <= '0;
      retry_valid   <= 1'b0;
      retry_body    <= '0;
      drops_pending <= '0;
    end else begin
      lone_valid <= lone_next_valid;
      if (lone_load) lone_entry <= lone_next;
      if (lone_load) lone_age <= '0;
      else if (lone_valid && lone_age != '1) lone_age <= lone_age + 10'd1;

      if (retry_valid && retry_ready) retry_valid <= 1'b0;
      if (frame_make && frame_room) begin
        retry_valid <= 1'b1;
        retry_body  <= {retry_item(frame_pair, frame_second), retry_item(1'b1, frame_first)};
      end

      drops_pending <= drops_pending - 4'(drops_pending != '0)
                       + ((frame_make && !frame_room) ? 4'(frame_entries) : 4'd0);
    end
  end

  // Events, registered. A partial originator record counts as applied and
  // as stale.
  logic [CNT_PER_RADIO-1:0] events_next;
  logic                     resp_applied, stale_done, stale_read, stale_event;

  assign resp_applied = resp.status == RS_DONE || resp.status == RS_PARTIAL;
  assign stale_done   = resp_final && (resp.status == RS_STALE || resp.status == RS_PARTIAL);
  assign stale_read   = accept && is_record && !base_ok;

  // Merge the two stale events so that two in one cycle count twice. Each
  // completion was read in a cycle of its own and at most ENTRIES records
  // are held, so the merge's count never passes ENTRIES.
  event_merge #(.COUNT_W(INDEX_W + 1)) u_stale_merge (
    .clk, .rst_n, .a(stale_done), .b(stale_read), .out(stale_event)
  );

  always_comb begin
    events_next = '0;
    events_next[CR_RECORDS]      = resp_final && resp_applied;
    events_next[CR_KEY_MISMATCH] = resp_final && resp.status == RS_KEY;
    events_next[CR_STALE]        = stale_event;
    events_next[CR_CLOSED]       = resp_final && resp.status == RS_CLOSED;
    events_next[CR_TRIGGERS]     = accept && is_trigger && schedule_ok;
    events_next[CR_FRAMING_ERR]  = accept && !is_record && !is_trig && !is_status;
    events_next[CR_RETRY_DROP]   = drops_pending != '0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) events <= '0;
    else events <= events_next;
  end

endmodule
