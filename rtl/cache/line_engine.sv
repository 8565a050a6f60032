// Session cache line engine

module line_engine
  import lipper_pkg::*, cache_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Operations into S0: fill slot, eviction slot, flush slot
  output logic     [2:0]                op_valid,
  output int_req_t [2:0]                op_req,
  input  logic     [2:0]                op_grant,

  // S2 view and outcome
  output wb_view_t   [WB_ENTRIES-1:0]   wb_view,
  output logic       [WB_ENTRIES-1:0]   wb_mai,
  output fill_view_t [FILL_ENTRIES-1:0] fill_view,
  output logic                          wb_room_merge,
  output logic                          wb_room_evict,
  input  logic [WB_ENTRIES-1:0]         wb_inflight,
  input  logic [4:0]                    rows_inflight,
  output logic                          demand_room,
  output logic [2:0]                    evict_owed,
  output logic [2:0]                    protect_fills,
  output logic                          demand_waiting,
  input  logic                          act_valid,
  // Some outcome bits only tell the testbench what S2 decided
  /* verilator lint_off UNUSEDSIGNAL */
  input  s2_act_t                       act,
  /* verilator lint_on UNUSEDSIGNAL */

  // S6 writes into write-back entries
  input  logic                          s6_wb_row,
  input  logic [1:0]                    s6_wb_entry,
  input  logic [2:0]                    s6_wb_index,
  input  row_t                          s6_wb_data,
  input  logic                          s6_wb_header,
  input  header_t                       s6_header,
  input  logic                          s6_install_done,

  // S5 staged fill rows
  input  logic [2:0]                    stage_index,
  output row_t                          stage_row,
  output logic                          stage_bad,

  input  logic [NUM_RADIOS-1:0]         flush_req,
  output logic [NUM_RADIOS-1:0]         flush_done,

  output logic                          cmd_valid,
  input  logic                          cmd_ready,
  output sdram_cmd_t                    cmd,
  input  logic                          cpl_valid,
  output logic                          cpl_ready,
  // The entry number identifies a completion, its handle is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  sdram_cpl_t                    cpl,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                          wb_row_valid,
  input  logic                          wb_row_ready,
  output logic [1:0]                    wb_row_entry,
  output logic [2:0]                    wb_row_index,
  output row_t                          wb_row_data,

  output logic                          fill_row_req,
  output logic [1:0]                    fill_row_entry,
  output logic [2:0]                    fill_row_index,
  input  logic                          fill_row_valid,
  input  row_t                          fill_row_data,
  input  logic                          fill_row_uncorrectable,

  output logic                          ev_demand_fill,
  output logic                          ev_prefetch,
  output logic                          ev_rewrite
);

  localparam int WBQ_DEPTH  = 32;
  localparam int DEMQ_DEPTH = 16;
  localparam int PROQ_DEPTH = 16;
  localparam int EVQ_DEPTH  = 4;
  localparam int MERGE_ROWS = 5;   // planned rows of a record and its row 0 update
  localparam int ROOM       = 8;   // the pick, the grant, S1 (four cycles), S2 and the action register

  // ---------------------------------------------------------------------------
  // Write-back entries
  // ---------------------------------------------------------------------------
  wb_state_e [WB_ENTRIES-1:0] wb_state;
  handle_t   [WB_ENTRIES-1:0] wb_handle;
  header_t   [WB_ENTRIES-1:0] wb_header;
  logic      [WB_ENTRIES-1:0] wb_merging;
  logic      [WB_ENTRIES-1:0] wb_pinned;
  logic      [WB_ENTRIES-1:0] wb_cmd_out;
  logic      [WB_ENTRIES-1:0] wb_rewrite_due;
  logic      [WB_ENTRIES-1:0] wb_done_due;
  logic [WB_ENTRIES-1:0][NUM_RADIOS-1:0] wb_flush_owner;
  logic [WB_ENTRIES-1:0][4:0] wb_pending;

  always_comb begin
    for (int e = 0; e < WB_ENTRIES; e++) begin
      wb_view[e].state   = wb_state[e];
      wb_view[e].handle  = wb_handle[e];
      wb_view[e].header  = wb_header[e];
      wb_view[e].merging = wb_merging[e];
      wb_view[e].pinned  = wb_pinned[e];
    end
  end

  // Line buffer rows in order
  typedef struct packed {
    logic [1:0] entry;
    logic [2:0] index;
    row_t       data;
  } wb_row_t;

  wb_row_t wbq_mem [WBQ_DEPTH];
  logic [$clog2(WBQ_DEPTH):0] wbq_wr, wbq_rd;
  logic wbq_pop;

  always_ff @(posedge clk) begin
    if (s6_wb_row) wbq_mem[wbq_wr[$clog2(WBQ_DEPTH)-1:0]] <= '{entry: s6_wb_entry, index: s6_wb_index, data: s6_wb_data};
  end

  wb_row_t wbq_head;
  assign wbq_head     = wbq_mem[wbq_rd[$clog2(WBQ_DEPTH)-1:0]];
  assign wb_row_valid = wbq_wr != wbq_rd;
  assign wb_row_entry = wbq_head.entry;
  assign wb_row_index = wbq_head.index;
  assign wb_row_data  = wbq_head.data;
  assign wbq_pop      = wb_row_valid && wb_row_ready;

  // Rows of each entry waiting in the line buffer FIFO
  logic [WB_ENTRIES-1:0][4:0] wb_pending_next;
  always_comb begin
    for (int e = 0; e < WB_ENTRIES; e++) begin
      wb_pending_next[e] = wb_pending[e];
      if (s6_wb_row && s6_wb_entry == 2'(e)) wb_pending_next[e] = wb_pending_next[e] + 1'b1;
      if (wbq_pop && wbq_head.entry == 2'(e)) wb_pending_next[e] = wb_pending_next[e] - 1'b1;
    end
  end

  // Places neither filled nor promised to an operation past S2. S2 sees the
  // result of the cycle before as two registered flags. In that cycle S2 may
  // have sent one more sequence of up to eight rows on its way, so each flag
  // keeps eight places in hand.
  logic [5:0] credits;
  assign credits = 6'(WBQ_DEPTH) - 6'(wbq_wr - wbq_rd) - 6'(rows_inflight);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_room_merge <= 1'b0;
      wb_room_evict <= 1'b0;
    end else begin
      wb_room_merge <= credits >= 6'(MERGE_ROWS + 8);
      wb_room_evict <= credits >= 6'(ROWS_PER_LINE + 8);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wbq_wr  <= '0;
      wbq_rd  <= '0;
    end else begin
      if (s6_wb_row) wbq_wr <= wbq_wr + 1'b1;
      if (wbq_pop) wbq_rd <= wbq_rd + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Fill entries
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {
    FE_FREE    = 3'd0,
    FE_WAIT    = 3'd1,   // SDRAM command not sent
    FE_SENT    = 3'd2,
    FE_DONE    = 3'd3,   // completion in, rows not staged
    FE_STAGING = 3'd4,
    FE_READY   = 3'd5,   // install from the staged rows
    FE_WB      = 3'd6    // install from a write-back entry
  } fe_state_e;

  fe_state_e [FILL_ENTRIES-1:0] fe_state;
  handle_t   [FILL_ENTRIES-1:0] fe_handle;
  loc_t      [FILL_ENTRIES-1:0] fe_loc;
  logic      [FILL_ENTRIES-1:0] fe_demand;
  logic [FILL_ENTRIES-1:0][1:0] fe_wb;
  logic      [FILL_ENTRIES-1:0] fe_install_out;

  always_comb begin
    for (int f = 0; f < FILL_ENTRIES; f++) begin
      fill_view[f].valid  = fe_state[f] != FE_FREE;
      fill_view[f].handle = fe_handle[f];
      fill_view[f].loc    = fe_loc[f];
      fill_view[f].sent   = fe_state[f] != FE_WAIT;
    end
  end

  // A fill from SDRAM waits while an entry still holds its handle
  logic [FILL_ENTRIES-1:0] fe_blocked;
  always_comb begin
    for (int f = 0; f < FILL_ENTRIES; f++) begin
      fe_blocked[f] = 1'b0;
      for (int e = 0; e < WB_ENTRIES; e++)
        if (wb_state[e] != WB_FREE && wb_handle[e] == fe_handle[f]) fe_blocked[f] = 1'b1;
    end
  end

  // Staging buffer for one filled line
  row_t stage_mem [ROWS_PER_LINE];
  logic       stage_busy;
  logic [1:0] stage_entry;
  logic [3:0] stage_req_count;
  logic [3:0] stage_got;
  logic       stage_bad_q;

  assign stage_row = stage_mem[stage_index];

  logic       stage_any;
  logic [1:0] stage_pick;
  // Stage demand fills ahead of prefetch fills
  always_comb begin
    stage_any  = 1'b0;
    stage_pick = '0;
    for (int f = FILL_ENTRIES - 1; f >= 0; f--)
      if (fe_state[f] == FE_DONE && !fe_demand[f]) begin stage_any = 1'b1; stage_pick = 2'(f); end
    for (int f = FILL_ENTRIES - 1; f >= 0; f--)
      if (fe_state[f] == FE_DONE && fe_demand[f]) begin stage_any = 1'b1; stage_pick = 2'(f); end
  end
  assign stage_bad = stage_bad_q;

  always_ff @(posedge clk) begin
    if (fill_row_valid) stage_mem[stage_got[2:0]] <= fill_row_data;
  end

  // ---------------------------------------------------------------------------
  // Waiting requests: demand fills and protects without a location
  // ---------------------------------------------------------------------------
  typedef struct packed {
    handle_t    handle;
    logic [3:0] requester;
    logic [3:0] tag;
    logic       move;
  } wait_t;

  wait_t demq [DEMQ_DEPTH];
  wait_t proq [PROQ_DEPTH];
  logic [$clog2(DEMQ_DEPTH):0] demq_wr, demq_rd, demq_used;
  logic [$clog2(PROQ_DEPTH):0] proq_wr, proq_rd, proq_used;

  assign demand_room  = demq_used <= ($clog2(DEMQ_DEPTH)+1)'(DEMQ_DEPTH - ROOM);

  // Places count from the push until the request is resolved, so that a
  // request taken out for an attempt keeps its place
  logic [$clog2(DEMQ_DEPTH):0] demq_used_next;
  logic [$clog2(PROQ_DEPTH):0] proq_used_next;
  always_comb begin
    demq_used_next = demq_used;
    proq_used_next = proq_used;
    if (act_valid && act.push_demand && !act.alloc_retry)  demq_used_next = demq_used_next + 1'b1;
    if (act_valid && act.push_protect && !act.alloc_retry) proq_used_next = proq_used_next + 1'b1;
    if (act_valid && act.alloc_done) begin
      if (act.fill_demand) demq_used_next = demq_used_next - 1'b1;
      else                 proq_used_next = proq_used_next - 1'b1;
    end
  end

  logic demq_has, proq_has;
  assign demq_has = demq_wr != demq_rd;
  assign proq_has = proq_wr != proq_rd;

  // Demand requests in the queue, not taken out for an attempt. A fill that
  // a protect reserves for one of their handles is sent as a demand fill,
  // because a record is parked on it. The handle lock keeps an attempt of
  // the same handle out of the pipeline while the protect is in it.
  logic [DEMQ_DEPTH-1:0] demq_valid;
  logic                  demq_holds;
  always_comb begin
    demq_holds = 1'b0;
    for (int i = 0; i < DEMQ_DEPTH; i++)
      if (demq_valid[i] && demq[i].handle == act.fill_handle) demq_holds = 1'b1;
  end

  // Evictions asked for by a fill request or an overflow line
  typedef struct packed {
    handle_t handle;
    loc_t    loc;
  } evict_t;

  evict_t evq [EVQ_DEPTH];
  logic [$clog2(EVQ_DEPTH):0] evq_wr, evq_rd;
  logic evq_has, evq_full;
  assign evq_has  = evq_wr != evq_rd;
  assign evq_full = (evq_wr - evq_rd) == ($clog2(EVQ_DEPTH)+1)'(EVQ_DEPTH);

  // Evictions asked for that have not taken or given up a write-back entry
  logic evict_flight;
  assign evict_owed = 3'(evq_wr - evq_rd) + 3'(evict_flight) + 3'(act_valid && act.evict_request);

  logic    [OVF_LINES-1:0] ovf_leave_due;
  handle_t [OVF_LINES-1:0] ovf_leave_handle;
  logic [3:0] ovf_leave_pick;
  always_comb begin
    ovf_leave_pick = '0;
    for (int i = OVF_LINES - 1; i >= 0; i--) if (ovf_leave_due[i]) ovf_leave_pick = 4'(i);
  end

  // Demand requests go first. A demand request whose set offered no victim
  // is marked stalled and waits out demand_wait, while protects and the
  // fresh demand requests behind it are tried. Any other failed demand try
  // (a victim to evict, no free entry) holds both queues for alloc_backoff,
  // because a protect tried then would take the entry the demand waits for.
  // A failed protect waits alone.
  logic [4:0] alloc_backoff;
  logic [4:0] demand_wait;
  logic [4:0] protect_wait;
  logic [DEMQ_DEPTH-1:0] demq_stalled;
  logic [$clog2(DEMQ_DEPTH):0] demq_fresh;
  logic demand_ready, protect_ready;

  // Demand tries in flight, kept in grant order with whether each was of an
  // unmarked request, so that a request whose set has no victim holds back
  // no protect's entry
  logic [7:0] try_fresh;
  logic [2:0] try_wr, try_rd, fresh_tries;
  assign demand_waiting = demq_fresh != '0 || fresh_tries != '0;

  // No protect is tried while a demand try is between its grant and its
  // outcome, so that an entry freed just after the demand try's S2 is still
  // left to a demand request
  assign demand_ready  = demq_has && (!demq_stalled[demq_rd[$clog2(DEMQ_DEPTH)-1:0]] || demand_wait == '0
                                      || demq_fresh != '0);
  assign protect_ready = proq_has && protect_wait == '0 && try_wr == try_rd;

  // Fill entries held for prefetch fills, with the one S2 took last cycle
  always_comb begin
    protect_fills = 3'(act_valid && act.fill_alloc && !act.fill_demand);
    for (int f = 0; f < FILL_ENTRIES; f++)
      if (fe_state[f] != FE_FREE && !fe_demand[f]) protect_fills = protect_fills + 3'd1;
  end

  // ---------------------------------------------------------------------------
  // Flush walk
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {
    FW_IDLE    = 3'd0,
    FW_VISIT   = 3'd1,   // present the flush operation
    FW_WAIT    = 3'd2,   // wait for its S2 outcome
    FW_EVICT   = 3'd3,   // present the eviction or copy
    FW_DRAIN   = 3'd4    // wait for the walk's write-backs
  } fw_state_e;

  localparam int FLUSH_LINES = CACHE_SETS * CACHE_WAYS + OVF_LINES;

  fw_state_e               fw_state;
  logic [1:0]              fw_radio;
  logic [9:0]              fw_pos;
  logic [NUM_RADIOS-1:0]   fw_pending;
  logic [NUM_RADIOS-1:0]   fw_again;
  logic [NUM_RADIOS-1:0]   flush_req_q;
  handle_t                 fw_handle;
  logic                    fw_keep;
  logic [3:0]              fw_delay;

  loc_t fw_loc;
  always_comb begin
    if (fw_pos >= 10'(CACHE_SETS * CACHE_WAYS)) fw_loc = '{kind: LOC_OVF, index: fw_pos[3:0]};
    else                                          fw_loc = '{kind: LOC_WAY, index: {2'b00, fw_pos[1:0]}};
  end

  // ---------------------------------------------------------------------------
  // Operations into S0
  // ---------------------------------------------------------------------------
  logic       fill_op_is_done;
  logic [1:0] fill_op_entry;
  logic     [2:0] op_valid_n;
  int_req_t [2:0] op_req_n;
  logic [1:0] done_pick;
  logic       done_any;
  logic [1:0] install_pick;
  logic       install_any;

  always_comb begin
    done_any = 1'b0;
    done_pick = '0;
    for (int e = WB_ENTRIES - 1; e >= 0; e--)
      if (wb_done_due[e]) begin done_any = 1'b1; done_pick = 2'(e); end
    install_any = 1'b0;
    install_pick = '0;
    for (int f = FILL_ENTRIES - 1; f >= 0; f--)
      if ((fe_state[f] == FE_READY || fe_state[f] == FE_WB) && !fe_install_out[f] && !fe_demand[f]) begin
        install_any = 1'b1; install_pick = 2'(f);
      end
    for (int f = FILL_ENTRIES - 1; f >= 0; f--)
      if ((fe_state[f] == FE_READY || fe_state[f] == FE_WB) && !fe_install_out[f] && fe_demand[f]) begin
        install_any = 1'b1; install_pick = 2'(f);
      end
  end

  always_comb begin
    op_valid_n = '0;
    op_req_n   = '0;

    // Fill slot: installs first, since a completion can wait for one
    if (!install_any && done_any) begin
      op_valid_n[0]        = 1'b1;
      op_req_n[0].kind     = IK_WB_DONE;
      op_req_n[0].handle   = wb_handle[done_pick];
      op_req_n[0].entry    = done_pick;
    end else if (install_any) begin
      op_valid_n[0]        = 1'b1;
      op_req_n[0].kind     = IK_INSTALL;
      op_req_n[0].handle   = fe_handle[install_pick];
      op_req_n[0].request  = {2'b00, install_pick};
      op_req_n[0].entry    = fe_wb[install_pick];
      op_req_n[0].keep     = fe_state[install_pick] == FE_WB;
      op_req_n[0].loc      = fe_loc[install_pick];
    end

    // Eviction slot: evictions, overflow lines leaving, then waiting requests
    if (evq_has) begin
      op_valid_n[1]        = 1'b1;
      op_req_n[1].kind     = IK_EVICT;
      op_req_n[1].handle   = evq[evq_rd[$clog2(EVQ_DEPTH)-1:0]].handle;
      op_req_n[1].loc      = evq[evq_rd[$clog2(EVQ_DEPTH)-1:0]].loc;
    end else if (ovf_leave_due != '0) begin
      op_valid_n[1]        = 1'b1;
      op_req_n[1].kind     = IK_EVICT;
      op_req_n[1].handle   = ovf_leave_handle[ovf_leave_pick];
      op_req_n[1].loc      = '{kind: LOC_OVF, index: ovf_leave_pick};
    end else if (alloc_backoff == '0 && (demand_ready || protect_ready)) begin
      op_valid_n[1]        = 1'b1;
      op_req_n[1].kind     = IK_ALLOC;
      if (demand_ready) begin
        op_req_n[1].handle = demq[demq_rd[$clog2(DEMQ_DEPTH)-1:0]].handle;
        op_req_n[1].demand = 1'b1;
      end else begin
        op_req_n[1].handle    = proq[proq_rd[$clog2(PROQ_DEPTH)-1:0]].handle;
        op_req_n[1].requester = proq[proq_rd[$clog2(PROQ_DEPTH)-1:0]].requester;
        op_req_n[1].tag       = proq[proq_rd[$clog2(PROQ_DEPTH)-1:0]].tag;
        op_req_n[1].move      = proq[proq_rd[$clog2(PROQ_DEPTH)-1:0]].move;
      end
    end

    // Flush slot
    op_req_n[2].radio = fw_radio;
    op_req_n[2].loc   = fw_loc;
    op_req_n[2].set   = set_t'(fw_pos[8:2]);
    if (fw_state == FW_VISIT && fw_delay == '0) begin
      op_valid_n[2]      = 1'b1;
      op_req_n[2].kind   = IK_FLUSH;
    end else if (fw_state == FW_EVICT && fw_delay == '0) begin
      op_valid_n[2]      = 1'b1;
      op_req_n[2].kind   = IK_EVICT;
      op_req_n[2].handle = fw_handle;
      op_req_n[2].keep   = fw_keep;
    end
  end

  // Present every request from a register, so that the S0 lock compare and
  // request select start at flip-flops. A granted slot stays empty for one
  // cycle while the state takes the grant.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= '0;
      op_req   <= '0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        if (op_grant[i]) op_valid[i] <= 1'b0;
        else if (!op_valid[i]) begin
          op_valid[i] <= op_valid_n[i];
          op_req[i]   <= op_req_n[i];
        end
      end
    end
  end

  assign fill_op_is_done = op_req[0].kind == IK_WB_DONE;
  assign fill_op_entry   = fill_op_is_done ? op_req[0].entry : op_req[0].request[1:0];

  // ---------------------------------------------------------------------------
  // SDRAM commands: demand fills, then write-backs, then prefetch fills
  // ---------------------------------------------------------------------------
  logic       cmd_pick_valid;
  sdram_cmd_t cmd_pick;
  logic       cmd_pick_fill;
  logic [1:0] cmd_pick_entry;

  always_comb begin
    cmd_pick_valid = 1'b0;
    cmd_pick       = '0;
    cmd_pick_fill  = 1'b0;
    cmd_pick_entry = '0;
    for (int f = FILL_ENTRIES - 1; f >= 0; f--)
      if (fe_state[f] == FE_WAIT && !fe_demand[f] && !fe_blocked[f]) begin
        cmd_pick_valid = 1'b1; cmd_pick_fill = 1'b1; cmd_pick_entry = 2'(f);
        cmd_pick = '{cmd: SC_PREFETCH_FILL, entry: 2'(f), handle: fe_handle[f]};
      end
    for (int e = WB_ENTRIES - 1; e >= 0; e--)
      if ((wb_state[e] == WB_HOLD || wb_rewrite_due[e]) && !wb_cmd_out[e] && wb_pending[e] == '0
          && !wb_inflight[e]) begin
        cmd_pick_valid = 1'b1; cmd_pick_fill = 1'b0; cmd_pick_entry = 2'(e);
        cmd_pick = '{cmd: SC_WRITEBACK, entry: 2'(e), handle: wb_handle[e]};
      end
    for (int f = FILL_ENTRIES - 1; f >= 0; f--)
      if (fe_state[f] == FE_WAIT && fe_demand[f] && !fe_blocked[f]) begin
        cmd_pick_valid = 1'b1; cmd_pick_fill = 1'b1; cmd_pick_entry = 2'(f);
        cmd_pick = '{cmd: SC_DEMAND_FILL, entry: 2'(f), handle: fe_handle[f]};
      end
  end

  // One registered command, taken when the port is free. The choice uses
  // registered state only. A merge decided in the same cycle counts as a
  // merge after the issue, and an upgrade in that cycle comes too late for
  // the command, as it would one cycle later.
  logic cmd_take;
  assign cmd_take  = cmd_pick_valid && (!cmd_valid || cmd_ready);
  assign cpl_ready = 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      cmd       <= '0;
    end else if (!cmd_valid || cmd_ready) begin
      cmd_valid <= cmd_take;
      cmd       <= cmd_pick;
    end
  end

  assign ev_demand_fill = cmd_take && cmd_pick.cmd == SC_DEMAND_FILL;
  assign ev_prefetch    = cmd_take && cmd_pick.cmd == SC_PREFETCH_FILL;
  assign ev_rewrite     = act_valid && act.wb_done_rewrite;

  // ---------------------------------------------------------------------------
  // State updates
  // ---------------------------------------------------------------------------
  logic demand_grant, demand_outcome, demq_fresh_push, demq_fresh_pop;
  assign demand_grant    = op_grant[1] && op_req[1].kind == IK_ALLOC && op_req[1].demand;
  assign demand_outcome  = act_valid && act.fill_demand && (act.alloc_done || act.alloc_retry);
  assign demq_fresh_push = act_valid && act.push_demand && !(act.alloc_retry && act.alloc_no_victim);
  assign demq_fresh_pop  = demand_grant && !demq_stalled[demq_rd[$clog2(DEMQ_DEPTH)-1:0]];

  logic wb_flush_busy;
  always_comb begin
    wb_flush_busy = 1'b0;
    for (int e = 0; e < WB_ENTRIES; e++)
      if (wb_state[e] != WB_FREE && wb_flush_owner[e][fw_radio]) wb_flush_busy = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_state       <= '{default: WB_FREE};
      wb_handle      <= '0;
      wb_header      <= '0;
      wb_merging     <= '0;
      wb_pinned      <= '0;
      wb_mai         <= '0;
      wb_cmd_out     <= '0;
      wb_rewrite_due <= '0;
      wb_done_due    <= '0;
      wb_flush_owner <= '0;
      wb_pending     <= '0;
      fe_state       <= '{default: FE_FREE};
      fe_handle      <= '0;
      fe_loc         <= '0;
      fe_demand      <= '0;
      fe_wb          <= '0;
      fe_install_out <= '0;
      stage_busy     <= 1'b0;
      stage_entry    <= '0;
      stage_req_count <= '0;
      stage_got      <= '0;
      stage_bad_q    <= 1'b0;
      demq_wr        <= '0;
      demq_rd        <= '0;
      demq_used      <= '0;
      demq_valid     <= '0;
      proq_wr        <= '0;
      proq_rd        <= '0;
      proq_used      <= '0;
      evq_wr         <= '0;
      evq_rd         <= '0;
      evict_flight   <= 1'b0;
      ovf_leave_due  <= '0;
      ovf_leave_handle <= '0;
      alloc_backoff  <= '0;
      demand_wait    <= '0;
      protect_wait   <= '0;
      demq_stalled   <= '0;
      demq_fresh     <= '0;
      try_fresh      <= '0;
      try_wr         <= '0;
      try_rd         <= '0;
      fresh_tries    <= '0;
      fw_state       <= FW_IDLE;
      fw_radio       <= '0;
      fw_pos         <= '0;
      fw_pending     <= '0;
      fw_again       <= '0;
      flush_req_q    <= '0;
      fw_handle      <= '0;
      fw_keep        <= 1'b0;
      fw_delay       <= '0;
      flush_done     <= '0;
    end else begin
      flush_done <= '0;

      wb_pending <= wb_pending_next;

      // Headers of write-back entries follow their merges
      if (s6_wb_header) wb_header[s6_wb_entry] <= s6_header;

      // S2 outcomes on write-back entries
      if (act_valid) begin
        if (act.wb_alloc) begin
          wb_state[act.wb_entry]       <= WB_HOLD;
          wb_handle[act.wb_entry]      <= act.wb_handle;
          wb_header[act.wb_entry]      <= act.wb_header;
          wb_merging[act.wb_entry]     <= act.wb_merging;
          wb_mai[act.wb_entry]         <= 1'b0;
          wb_rewrite_due[act.wb_entry] <= 1'b0;
          wb_flush_owner[act.wb_entry] <= act.wb_flush_own ? NUM_RADIOS'(1 << act.wb_flush) : '0;
        end
        if (act.wb_merge && (wb_state[act.wb_rows_entry] == WB_ISSUED
                             || (cmd_take && !cmd_pick_fill && cmd_pick_entry == act.wb_rows_entry)))
          wb_mai[act.wb_rows_entry] <= 1'b1;
        if (act.fill_alloc && act.fill_from_wb) wb_pinned[act.fill_wb] <= 1'b1;
        if (act.wb_serve) begin
          if (wb_state[act.wb_rows_entry] == WB_HOLD) wb_state[act.wb_rows_entry] <= WB_FREE;
          wb_merging[act.wb_rows_entry] <= 1'b0;
          wb_pinned[act.wb_rows_entry]  <= 1'b0;
        end
        if (act.wb_done_rewrite) begin
          wb_state[act.wb_entry]       <= WB_REWRITE;
          wb_merging[act.wb_entry]     <= 1'b0;
          wb_mai[act.wb_entry]         <= 1'b0;
          wb_rewrite_due[act.wb_entry] <= 1'b1;
        end
        if (act.wb_done_free) wb_state[act.wb_entry] <= WB_FREE;
      end

      // Commands out
      if (cmd_take) begin
        if (cmd_pick_fill) fe_state[cmd_pick_entry] <= FE_SENT;
        else begin
          wb_cmd_out[cmd_pick_entry] <= 1'b1;
          wb_rewrite_due[cmd_pick_entry] <= 1'b0;
          if (wb_state[cmd_pick_entry] == WB_HOLD) wb_state[cmd_pick_entry] <= WB_ISSUED;
        end
      end

      // Completions in
      if (cpl_valid) begin
        if (cpl.cmd == SC_WRITEBACK) begin
          wb_cmd_out[cpl.entry]  <= 1'b0;
          wb_done_due[cpl.entry] <= 1'b1;
        end else begin
          fe_state[cpl.entry] <= FE_DONE;
        end
      end
      if (op_grant[0] && fill_op_is_done) wb_done_due[fill_op_entry] <= 1'b0;
      if (act_valid && act.wb_done_retry) wb_done_due[act.wb_entry] <= 1'b1;

      // Fill entries from S2
      if (act_valid && act.fill_alloc) begin
        fe_state[act.fill_entry]       <= act.fill_from_wb ? FE_WB : FE_WAIT;
        fe_handle[act.fill_entry]      <= act.fill_handle;
        fe_loc[act.fill_entry]         <= act.fill_loc;
        fe_demand[act.fill_entry]      <= act.fill_demand || demq_holds;
        fe_wb[act.fill_entry]          <= act.fill_wb;
        fe_install_out[act.fill_entry] <= 1'b0;
      end
      if (act_valid && act.fill_upgrade) fe_demand[act.fill_upgrade_entry] <= 1'b1;
      if (act_valid && act.fill_installed) fe_state[act.fill_installed_entry] <= FE_FREE;
      if (op_grant[0] && !fill_op_is_done) fe_install_out[fill_op_entry] <= 1'b1;

      // Stage the rows of one completed fill. The buffer stays busy until
      // the install of the staged rows has passed S5.
      if (!stage_busy) begin
        if (stage_any) begin
          stage_busy            <= 1'b1;
          stage_entry           <= stage_pick;
          fe_state[stage_pick]  <= FE_STAGING;
        end
        stage_req_count <= '0;
        stage_got       <= '0;
        stage_bad_q     <= 1'b0;
      end else begin
        if (fill_row_req) stage_req_count <= stage_req_count + 1'b1;
        if (fill_row_valid) begin
          stage_got <= stage_got + 1'b1;
          if (fill_row_uncorrectable) stage_bad_q <= 1'b1;
          if (stage_got == 4'd7) fe_state[stage_entry] <= FE_READY;
        end
        if (s6_install_done) stage_busy <= 1'b0;
      end

      // Waiting requests
      begin
        if (op_grant[1] && op_req[1].kind == IK_ALLOC) begin
          if (op_req[1].demand) begin
            demq_rd <= demq_rd + 1'b1;
            demq_valid[demq_rd[$clog2(DEMQ_DEPTH)-1:0]] <= 1'b0;
          end else proq_rd <= proq_rd + 1'b1;
        end
        if (act_valid && act.push_demand) begin
          demq[demq_wr[$clog2(DEMQ_DEPTH)-1:0]] <= '{handle: act.push_handle, requester: '0, tag: '0, move: 1'b0};
          demq_valid[demq_wr[$clog2(DEMQ_DEPTH)-1:0]] <= 1'b1;
          demq_stalled[demq_wr[$clog2(DEMQ_DEPTH)-1:0]] <= act.alloc_retry && act.alloc_no_victim;
          demq_wr <= demq_wr + 1'b1;
        end
        if (act_valid && act.push_protect) begin
          proq[proq_wr[$clog2(PROQ_DEPTH)-1:0]] <= '{handle: act.push_handle, requester: act.push_requester,
                                                     tag: act.push_tag, move: act.push_move};
          proq_wr <= proq_wr + 1'b1;
        end
        demq_used <= demq_used_next;
        proq_used <= proq_used_next;
      end

      // Retry waits and the demand tries in flight
      if (act_valid && (act.evict_retry || (act.alloc_retry && act.fill_demand && !act.alloc_no_victim)))
        alloc_backoff <= 5'd16;
      else if (alloc_backoff != '0) alloc_backoff <= alloc_backoff - 1'b1;
      if (act_valid && act.alloc_retry && act.fill_demand && act.alloc_no_victim) demand_wait <= 5'd16;
      else if (demand_wait != '0) demand_wait <= demand_wait - 1'b1;
      if (act_valid && act.alloc_retry && !act.fill_demand) protect_wait <= 5'd16;
      else if (protect_wait != '0) protect_wait <= protect_wait - 1'b1;
      demq_fresh   <= demq_fresh + ($clog2(DEMQ_DEPTH)+1)'(demq_fresh_push) - ($clog2(DEMQ_DEPTH)+1)'(demq_fresh_pop);
      if (demand_grant) begin
        try_fresh[try_wr] <= demq_fresh_pop;
        try_wr <= try_wr + 1'b1;
      end
      if (demand_outcome) try_rd <= try_rd + 1'b1;
      fresh_tries <= fresh_tries + 3'(demq_fresh_pop) - 3'(demand_outcome && try_fresh[try_rd]);

      // Evictions
      if (op_grant[1] && op_req[1].kind == IK_EVICT && op_req[1].loc.kind == LOC_WAY) evq_rd <= evq_rd + 1'b1;
      if (op_grant[1] && op_req[1].kind == IK_EVICT) evict_flight <= 1'b1;
      else if (act_valid && (act.evict_done || act.evict_retry)) evict_flight <= 1'b0;
      if (act_valid && act.evict_request && !evq_full) begin
        evq[evq_wr[$clog2(EVQ_DEPTH)-1:0]] <= '{handle: act.evict_handle, loc: act.evict_loc};
        evq_wr <= evq_wr + 1'b1;
      end
      if (op_grant[1] && op_req[1].kind == IK_EVICT && op_req[1].loc.kind == LOC_OVF)
        ovf_leave_due[op_req[1].loc.index] <= 1'b0;
      if (act_valid && act.ovf_leave) begin
        ovf_leave_due[act.ovf_leave_line]    <= 1'b1;
        ovf_leave_handle[act.ovf_leave_line] <= act.evict_handle;
      end

      // Flush walk
      // A walk starts on the rising edge of a request, so that a request
      // held until flush_done and a one-cycle request both start one walk.
      // A request for the radio being walked runs one more walk after it,
      // because the walk may have passed lines that changed since.
      flush_req_q <= flush_req;
      for (int r = 0; r < NUM_RADIOS; r++)
        if (flush_req[r] && !flush_req_q[r]) begin
          if (fw_state != FW_IDLE && fw_radio == 2'(r)) fw_again[r] <= 1'b1;
          else fw_pending[r] <= 1'b1;
        end
      if (fw_delay != '0) fw_delay <= fw_delay - 1'b1;
      unique case (fw_state)
        FW_IDLE: begin
          for (int r = NUM_RADIOS - 1; r >= 0; r--)
            if (fw_pending[r]) begin
              fw_radio <= 2'(r);
              fw_state <= FW_VISIT;
            end
          fw_pos <= '0;
        end
        FW_VISIT, FW_EVICT: begin
          if (op_grant[2]) fw_state <= FW_WAIT;
        end
        FW_WAIT: begin
          if (act_valid && act.flush_next) begin
            if (fw_pos == 10'(FLUSH_LINES - 1)) fw_state <= FW_DRAIN;
            else begin
              fw_pos   <= fw_pos + 1'b1;
              fw_state <= FW_VISIT;
            end
          end else if (act_valid && act.flush_retry) begin
            fw_state <= FW_VISIT;
            fw_delay <= 4'd15;
          end else if (act_valid && act.flush_evict) begin
            fw_handle <= act.flush_handle;
            fw_keep   <= act.flush_keep;
            fw_state  <= FW_EVICT;
          end
        end
        FW_DRAIN: begin
          if (!wb_flush_busy) begin
            flush_done[fw_radio] <= 1'b1;
            fw_pending[fw_radio] <= fw_again[fw_radio];
            fw_again[fw_radio]   <= 1'b0;
            fw_state <= FW_IDLE;
          end
        end
        default: fw_state <= FW_IDLE;
      endcase
    end
  end

  // Fill row requests for the staged entry
  assign fill_row_req   = stage_busy && stage_req_count < 4'd8 && fe_state[stage_entry] == FE_STAGING;
  assign fill_row_entry = stage_entry;
  assign fill_row_index = stage_req_count[2:0];

endmodule
