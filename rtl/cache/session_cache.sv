// Session cache pipeline

module session_cache
  import lipper_pkg::*, window_pkg::*, cache_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // Requests and responses
  input  logic [NUM_REQ-1:0]       req_valid,
  output logic [NUM_REQ-1:0]       req_ready,
  input  cache_req_t [NUM_REQ-1:0] req,

  output logic                     resp_valid,
  output cache_resp_t              resp,
  output logic                     wake_valid,
  output handle_t                  wake_handle,

  // Flush walk
  input  logic [NUM_RADIOS-1:0]    flush_req,
  output logic [NUM_RADIOS-1:0]    flush_done,

  // SDRAM subsystem
  output logic                     cmd_valid,
  input  logic                     cmd_ready,
  output sdram_cmd_t               cmd,
  input  logic                     cpl_valid,
  output logic                     cpl_ready,
  input  sdram_cpl_t               cpl,

  output logic                     wb_row_valid,
  input  logic                     wb_row_ready,
  output logic [1:0]               wb_row_entry,
  output logic [2:0]               wb_row_index,
  output row_t                     wb_row_data,

  output logic                     fill_row_req,
  output logic [1:0]               fill_row_entry,
  output logic [2:0]               fill_row_index,
  input  logic                     fill_row_valid,
  input  row_t                     fill_row_data,
  input  logic                     fill_row_corrected,
  input  logic                     fill_row_uncorrectable,

  output logic [NUM_COUNTERS-1:0]  events
);

  localparam int LOCKS = 9;
  localparam int LOCK_PAST_S2 = 3;   // first lock entry held past S2 from S1c on

  // ---------------------------------------------------------------------------
  // Directory reset walk
  // ---------------------------------------------------------------------------
  logic       init_busy;
  set_t       init_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      init_set  <= '0;
    end else if (init_busy) begin
      init_set <= init_set + 1'b1;
      if (init_set == set_t'(CACHE_SETS - 1)) init_busy <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Pipeline registers
  // ---------------------------------------------------------------------------
  front_t   s1, s1b, s1c, s2;
  // S6 no longer needs the read and modify fields of its operation
  /* verilator lint_off UNUSEDSIGNAL */
  pipe_op_t s3, s4, s5, s6;
  /* verilator lint_on UNUSEDSIGNAL */
  pipe_op_t s5_out;
  header_t  s6_header;

  // Line engine state seen by S1 and S2
  wb_view_t   [WB_ENTRIES-1:0]   wb_view;
  logic       [WB_ENTRIES-1:0]   wb_mai;
  row_t                          stage_row;
  logic                          stage_bad;
  fill_view_t [FILL_ENTRIES-1:0] fill_view;
  logic                          wb_room_merge, wb_room_evict;
  logic                          demand_room, protect_room;
  row_op_t      s3_rop, s4_rop;
  record_bits_t s3_bits, s4_bits;
  prepared_op_t s5_prep;

  logic     s2_fire;
  logic     s2_stall;
  logic     s1_adv, s1b_adv, s1c_adv;
  logic     s2_free, s1b_free, s1c_free;
  logic     s1_free;
  logic     ins_active;

  // S1 takes three cycles: the first addresses the header memories, the
  // second registers their output and finds the handle's way and entries,
  // the third plans the record and reads the directory for S2
  assign s2_fire  = s2.valid && !ins_active && !s2_stall;
  assign s2_free  = !s2.valid || s2_fire;
  assign s1c_adv  = s1c.valid && s2_free;
  assign s1c_free = !s1c.valid || s1c_adv;
  assign s1b_adv  = s1b.valid && s1c_free;
  assign s1b_free = !s1b.valid || s1b_adv;
  assign s1_adv   = s1.valid && s1b_free;
  assign s1_free  = !s1.valid || s1_adv;

  // ---------------------------------------------------------------------------
  // Line engine
  // ---------------------------------------------------------------------------
  localparam int NUM_INT = 3;
  logic     [NUM_INT-1:0] int_valid;
  int_req_t [NUM_INT-1:0] int_req;

  // ---------------------------------------------------------------------------
  // S0 arbitration under the handle lock
  // ---------------------------------------------------------------------------
  logic [NUM_REQ-1:0]    arb_valid;
  logic [NUM_REQ-1:0]    arb_allowed;
  logic [NUM_REQ-1:0]    arb_uses_lock;
  handle_t [NUM_REQ-1:0] arb_handle;
  logic [LOCKS-1:0]      lock_valid;
  handle_t [LOCKS-1:0]   lock_handle;
  logic                  grant_valid;
  logic [3:0]            grant_index;
  logic [NUM_REQ-1:0]    grant;
  logic [NUM_REQ-1:0]    resource_ok;

  // Map the line engine onto its requester numbers
  always_comb begin
    arb_valid     = req_valid;
    arb_uses_lock = '1;
    for (int r = 0; r < NUM_REQ; r++) arb_handle[r] = req[r].handle;
    arb_valid[REQ_FILL]      = int_valid[0];
    arb_handle[REQ_FILL]     = int_req[0].handle;
    arb_valid[REQ_EVICT]     = int_valid[1];
    arb_handle[REQ_EVICT]    = int_req[1].handle;
    arb_valid[REQ_FLUSH]     = int_valid[2];
    arb_handle[REQ_FLUSH]    = int_req[2].handle;
    arb_uses_lock[REQ_FLUSH] = int_req[2].kind != IK_FLUSH;
  end

  assign arb_allowed = resource_ok;

  // Handles held from grant to the last row write
  logic     ins_holds;
  handle_t  ins_handle;

  always_comb begin
    lock_valid[0]  = s1.valid && s1.locks;   lock_handle[0] = s1.handle;
    lock_valid[1]  = s1b.valid && s1b.locks; lock_handle[1] = s1b.handle;
    lock_valid[2]  = s1c.valid && s1c.locks; lock_handle[2] = s1c.handle;
    lock_valid[3]  = s2.valid && s2.locks;   lock_handle[3] = s2.handle;
    lock_valid[4]  = s3.valid;               lock_handle[4] = s3.handle;
    lock_valid[5]  = s4.valid;               lock_handle[5] = s4.handle;
    lock_valid[6]  = s5.valid;               lock_handle[6] = s5.handle;
    lock_valid[7]  = s6.valid;               lock_handle[7] = s6.handle;
    lock_valid[8]  = ins_holds;              lock_handle[8] = ins_handle;
  end

  cache_arbiter #(.LOCKS(LOCKS)) u_arbiter (
    .clk, .rst_n,
    .enable      (s1_free && !init_busy),
    .valid       (arb_valid),
    .allowed     (arb_allowed),
    .uses_lock   (arb_uses_lock),
    .handle      (arb_handle),
    .lock_valid, .lock_handle,
    .grant_valid, .grant_index, .grant
  );

  logic [NUM_INT-1:0] int_grant;
  always_comb begin
    req_ready = grant;
    req_ready[REQ_FILL]  = 1'b0;
    req_ready[REQ_EVICT] = 1'b0;
    req_ready[REQ_FLUSH] = 1'b0;
    int_grant = {grant[REQ_FLUSH], grant[REQ_EVICT], grant[REQ_FILL]};
  end

  // Register the grant into S1, selecting by AND-OR on the one-hot grant
  front_t     s0_op;
  cache_req_t s0_req;
  int_req_t   s0_ireq;
  logic       s0_internal;
  always_comb begin
    s0_req  = '0;
    for (int r = 0; r < NUM_REQ; r++)
      if (r != REQ_FILL && r != REQ_EVICT && r != REQ_FLUSH)
        s0_req = s0_req | (req[r] & {$bits(cache_req_t){grant[r]}});
    s0_ireq = (int_req[0] & {$bits(int_req_t){grant[REQ_FILL]}})
            | (int_req[1] & {$bits(int_req_t){grant[REQ_EVICT]}})
            | (int_req[2] & {$bits(int_req_t){grant[REQ_FLUSH]}});
    s0_internal = grant[REQ_FILL] || grant[REQ_EVICT] || grant[REQ_FLUSH];

    s0_op           = '0;
    s0_op.valid     = grant_valid;
    s0_op.requester = grant_index;
    s0_op.internal  = s0_internal;
    s0_op.req       = s0_req;
    s0_op.ireq      = s0_ireq;
    s0_op.handle    = s0_internal ? s0_ireq.handle : s0_req.handle;
    s0_op.locks     = !(grant[REQ_FLUSH] && int_req[2].kind == IK_FLUSH);
    s0_op.set       = (s0_internal && s0_ireq.kind == IK_FLUSH) ? s0_ireq.set : set_of(s0_op.handle);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1  <= '0;
      s1b <= '0;
      s1c <= '0;
    end else begin
      if (s1_free) s1 <= s0_op;
      if (s1b_free) s1b <= s1_adv ? s1 : front_t'('0);
      if (s1c_free) s1c <= s1b_adv ? s1b : front_t'('0);
    end
  end

  // ---------------------------------------------------------------------------
  // S1: header read; handle's way and entries; plan and directory for S2
  // ---------------------------------------------------------------------------
  set_dir_t dir_rd;
  logic     dir_we;
  set_t     dir_waddr;
  set_dir_t dir_wdata;
  logic     d_dir_we;
  set_dir_t d_dir;

  assign dir_we    = init_busy || (s2_fire && d_dir_we);
  assign dir_waddr = init_busy ? init_set : s2.set;
  assign dir_wdata = init_busy ? set_dir_t'('0) : d_dir;

  cache_lut_ram #(.WIDTH(SET_DIR_W), .DEPTH(CACHE_SETS)) u_dir (
    .clk,
    .wr_en(dir_we), .wr_addr(dir_waddr), .wr_data(dir_wdata),
    .rd_addr(s1b.set), .rd_data(dir_rd)
  );

  // The directory word follows the S2 writes of its set in both cycles it
  // waits for S2
  logic     s1b_dir_bypass, s1c_dir_bypass;
  set_dir_t dir_s1b, s1c_dir, dir_s1c;
  assign s1b_dir_bypass = dir_we && dir_waddr == s1b.set;
  assign dir_s1b        = s1b_dir_bypass ? dir_wdata : dir_rd;
  assign s1c_dir_bypass = dir_we && dir_waddr == s1c.set;
  assign dir_s1c        = s1c_dir_bypass ? dir_wdata : s1c_dir;

  // Overflow store directory
  line_state_e [OVF_LINES-1:0] ovf_state;
  handle_t     [OVF_LINES-1:0] ovf_handle;
  count_t      [OVF_LINES-1:0] ovf_count;
  logic        [OVF_LINES-1:0] d_ovf_we;
  line_state_e                 d_ovf_state;
  handle_t                     d_ovf_handle;
  count_t                      d_ovf_count;

  // Search the overflow CAM. No bypass from S2 is needed: only an operation
  // of the handle itself makes a line hold that handle, and the handle in
  // S1 is locked, while a line that S2 invalidates is seen in its live state
  // at S2.
  logic [OVF_LINES-1:0] s1_ovf_match;
  always_comb begin
    for (int e = 0; e < OVF_LINES; e++)
      s1_ovf_match[e] = ovf_state[e] != LS_INVALID && ovf_handle[e] == s1b.handle;
  end

  logic [3:0] s1_ovf_index;
  logic       s1_by_loc;
  always_comb begin
    s1_ovf_index = '0;
    for (int e = OVF_LINES - 1; e >= 0; e--)
      if (s1_ovf_match[e]) s1_ovf_index = 4'(e);
    s1_by_loc = s1b.internal && (s1b.ireq.kind == IK_FLUSH || s1b.ireq.kind == IK_EVICT)
                && s1b.ireq.loc.kind == LOC_OVF;
    if (s1_by_loc) s1_ovf_index = s1b.ireq.loc.index;
  end

  // Which way, write-back entry and fill entry hold the handle is found in
  // S1b and registered. No S2 decision can change it for a locked handle:
  // only the handle's own operations move it, a victim is never the way of
  // an operation in S1b or S1c, and S2 checks the line state again. An
  // invalid way never matches, because S2 may give it to another handle
  // while this operation waits.
  logic [CACHE_WAYS-1:0]   s1_way_tag, s1_sel_way;
  logic [WB_ENTRIES-1:0]   s1_wb_match;
  logic [FILL_ENTRIES-1:0] s1_fill_match;
  always_comb begin
    for (int w = 0; w < CACHE_WAYS; w++)
      s1_way_tag[w] = dir_rd.way[w].state != LS_INVALID && dir_rd.way[w].tag == tag_of(s1b.handle);
    // One-hot header selects for S1c: the first matching way
    for (int w = 0; w < CACHE_WAYS; w++) begin
      s1_sel_way[w] = s1_way_tag[w];
      for (int q = 0; q < w; q++) if (s1_way_tag[q]) s1_sel_way[w] = 1'b0;
    end
    for (int e = 0; e < WB_ENTRIES; e++)
      s1_wb_match[e] = wb_view[e].state != WB_FREE && wb_view[e].handle == s1b.handle;
    for (int f = 0; f < FILL_ENTRIES; f++)
      s1_fill_match[f] = fill_view[f].valid && fill_view[f].handle == s1b.handle;
  end

  // Hot headers, one memory per way so that ways are written alone
  header_t [CACHE_WAYS-1:0] s1b_hdr, s1c_hdr;
  logic    [CACHE_WAYS-1:0] hdr_we;
  header_t                  hdr_wdata;
  set_t                     hdr_waddr;

  for (genvar w = 0; w < CACHE_WAYS; w++) begin : g_hdr
    cache_sdp_ram #(.WIDTH($bits(header_t)), .DEPTH(CACHE_SETS)) u_hdr (
      .clk,
      .wr_en(hdr_we[w]), .wr_addr(hdr_waddr), .wr_data(hdr_wdata),
      .rd_en(s1_adv), .rd_addr(s1.set), .rd_data(s1b_hdr[w])
    );
  end

  logic [CACHE_WAYS-1:0]   s1c_way_tag;
  logic [CACHE_WAYS-1:0]   s1c_sel_way;
  logic                    s1c_sel_ovf, s1c_sel_wb;
  logic [WB_ENTRIES-1:0]   s1c_wb_match;
  logic [FILL_ENTRIES-1:0] s1c_fill_match;
  logic                    s1c_ovf_hit;
  logic [3:0]              s1c_ovf_index;

  // The block RAM output is registered before any logic uses it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1c_dir        <= '0;
      s1c_way_tag    <= '0;
      s1c_sel_way    <= '0;
      s1c_sel_ovf    <= 1'b0;
      s1c_sel_wb     <= 1'b0;
      s1c_wb_match   <= '0;
      s1c_fill_match <= '0;
      s1c_ovf_hit    <= 1'b0;
      s1c_ovf_index  <= '0;
    end else if (s1c_free) begin
      s1c_dir        <= dir_s1b;
      s1c_way_tag    <= s1_way_tag;
      s1c_sel_way    <= s1_sel_way;
      s1c_sel_ovf    <= s1_way_tag == '0 && s1_ovf_match != '0 && !s1_by_loc;
      s1c_sel_wb     <= s1_way_tag == '0 && !(s1_ovf_match != '0 && !s1_by_loc);
      s1c_wb_match   <= s1_wb_match;
      s1c_fill_match <= s1_fill_match;
      s1c_ovf_hit    <= (s1_ovf_match != '0) && !s1_by_loc;
      s1c_ovf_index  <= s1_ovf_index;
    end
  end

  always_ff @(posedge clk) begin
    if (s1c_free) s1c_hdr <= s1b_hdr;
  end

  // An overflow line visited by the flush walk may still be in flight
  logic s1_ovf_busy;
  always_comb begin
    s1_ovf_busy = 1'b0;
    for (int l = LOCK_PAST_S2; l < LOCKS; l++)
      if (lock_valid[l] && lock_handle[l] == ovf_handle[s1c.ireq.loc.index]) s1_ovf_busy = 1'b1;
  end

  // Ways whose handle an operation past S2 holds when this one reaches S2.
  // The check uses the registered directory word; a way that S2 gives a new
  // tag in this cycle belongs to the S2 operation, which is in flight, so it
  // is busy as well. This keeps the S2 decision out of the compare.
  logic [CACHE_WAYS-1:0] s1_way_busy;
  always_comb begin
    for (int w = 0; w < CACHE_WAYS; w++) begin
      handle_t h;
      h = handle_of(s1c.set, s1c_dir.way[w].tag);
      s1_way_busy[w] = s1c_dir_bypass && dir_wdata.way[w].tag != s1c_dir.way[w].tag;
      for (int l = LOCK_PAST_S2; l < LOCKS; l++)
        if (lock_valid[l] && lock_handle[l] == h) s1_way_busy[w] = 1'b1;
    end
  end

  // For every way of the set: does its handle have a write-back entry, and
  // is it the handle of an operation that will be right behind in S1 when
  // this one is in S2. A change of either in between would come from an
  // operation of that handle, which makes the way busy.
  logic [CACHE_WAYS-1:0] s1_way_wb, s1_way_behind;
  always_comb begin
    for (int w = 0; w < CACHE_WAYS; w++) begin
      handle_t h;
      h = handle_of(s1c.set, s1c_dir.way[w].tag);
      s1_way_wb[w] = 1'b0;
      for (int e = 0; e < WB_ENTRIES; e++)
        if (wb_view[e].state != WB_FREE && wb_view[e].handle == h) s1_way_wb[w] = 1'b1;
      s1_way_behind[w] = (s1b.valid && s1b.locks && s1b.handle == h) || (s1.valid && s1.locks && s1.handle == h)
                         || (s1c_dir_bypass && dir_wdata.way[w].tag != s1c_dir.way[w].tag);
    end
  end

  // A line installed in the last YOUNG_CYCLES cycles is not chosen as a
  // victim, so that the records woken by its install reach it before the
  // next fill request of its set takes the way again. Without this a set
  // whose other ways are protected can pass one way from fill to fill
  // without any record being applied. The list has a place per fill entry.
  localparam int YOUNG_CYCLES = 32;
  typedef struct packed {
    set_t       set;
    logic [1:0] way;
    logic [5:0] age;
  } young_t;
  young_t [FILL_ENTRIES-1:0] young;
  logic   [1:0]              young_next;
  logic [CACHE_WAYS-1:0]     s1_way_young;

  always_comb begin
    for (int w = 0; w < CACHE_WAYS; w++) begin
      s1_way_young[w] = 1'b0;
      for (int y = 0; y < FILL_ENTRIES; y++)
        if (young[y].age != '0 && young[y].set == s1c.set && young[y].way == 2'(w)) s1_way_young[w] = 1'b1;
    end
  end

  // Select the header the handle's record is planned on: its way, its
  // overflow line, or its write-back entry
  header_t s1c_ovf_hdr;
  header_t s1b_wb_hdr, s1c_wb_hdr;
  header_t s1c_sel_hdr;
  logic    s1c_plan_on_wb;
  always_comb begin
    // AND-OR on the one-hot selects registered in S1b
    s1c_plan_on_wb = s1c_sel_wb;
    s1c_sel_hdr    = (s1c_sel_ovf ? s1c_ovf_hdr : '0) | (s1c_sel_wb ? s1c_wb_hdr : '0);
    for (int w = 0; w < CACHE_WAYS; w++)
      if (s1c_sel_way[w]) s1c_sel_hdr = s1c_sel_hdr | s1c_hdr[w];
  end

  // Plan records and BA reads, registered for S2
  resp_status_e plan_status_c;
  logic [2:0]   plan_count_c;
  row_ops_t     plan_ops_c;
  record_bits_t plan_bits_c;
  header_t      plan_header_c;

  record_plan u_plan (
    .req        (s1c.req),
    .header     (s1c_sel_hdr),
    .status     (plan_status_c),
    .op_count   (plan_count_c),
    .ops        (plan_ops_c),
    .bits       (plan_bits_c),
    .new_header (plan_header_c)
  );

  logic [CACHE_WAYS-1:0]   s2_way_tag;
  logic [WB_ENTRIES-1:0]   s2_wb_match_q;
  logic [FILL_ENTRIES-1:0] s2_fill_match_q;
  logic                  s2_ovf_hit;
  logic                  s2_ovf_busy;
  logic [3:0]            s2_ovf_index;
  set_dir_t              s2_dir;
  logic [CACHE_WAYS-1:0] s2_way_busy;
  logic [CACHE_WAYS-1:0] s2_way_wb_q, s2_way_behind, s2_way_young;
  header_t [CACHE_WAYS-1:0] s2_hdr;
  logic                  plan_on_wb;
  resp_status_e          plan_status;
  logic [2:0]            plan_count;
  row_ops_t              plan_ops;
  record_bits_t          plan_bits;
  header_t               plan_header;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2           <= '0;
      s2_ovf_hit   <= 1'b0;
      s2_ovf_busy  <= 1'b0;
      s2_ovf_index <= '0;
      s2_dir       <= '0;
      s2_way_busy  <= '0;
      s2_way_wb_q  <= '0;
      s2_way_behind <= '0;
      s2_way_young <= '0;
      s2_way_tag   <= '0;
      s2_wb_match_q   <= '0;
      s2_fill_match_q <= '0;
    end else if (s2_free) begin
      s2 <= s1c_adv ? s1c : front_t'('0);
      s2_way_tag      <= s1c_way_tag;
      s2_wb_match_q   <= s1c_wb_match;
      s2_fill_match_q <= s1c_fill_match;
      s2_ovf_hit      <= s1c_ovf_hit;
      s2_ovf_busy     <= s1_ovf_busy;
      s2_ovf_index    <= s1c_ovf_index;
      s2_dir          <= dir_s1c;
      s2_way_busy     <= s1_way_busy;
      s2_way_wb_q     <= s1_way_wb;
      s2_way_behind   <= s1_way_behind;
      s2_way_young    <= s1_way_young;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_free) begin
      s2_hdr      <= s1c_hdr;
      plan_on_wb  <= s1c_plan_on_wb;
      plan_status <= plan_status_c;
      plan_count  <= plan_count_c;
      plan_ops    <= plan_ops_c;
      plan_bits   <= plan_bits_c;
      plan_header <= plan_header_c;
    end
  end

  // Overflow headers are read in S1b from the matched line and registered,
  // so that the plan cycle starts at flip-flops
  logic       ovf_hdr_we;
  logic [3:0] ovf_hdr_waddr;
  header_t    s1b_ovf_hdr;
  header_t    s2_ovf_hdr;

  cache_lut_ram #(.WIDTH($bits(header_t)), .DEPTH(OVF_LINES)) u_ovf_hdr (
    .clk,
    .wr_en(ovf_hdr_we), .wr_addr(ovf_hdr_waddr), .wr_data(hdr_wdata),
    .rd_addr(s1_ovf_index), .rd_data(s1b_ovf_hdr)
  );

  // The write-back entry header is taken in S1b as well; only the handle's
  // own merges and evictions change it
  always_comb begin
    s1b_wb_hdr = '0;
    for (int e = 0; e < WB_ENTRIES; e++)
      if (s1_wb_match[e]) s1b_wb_hdr = s1b_wb_hdr | wb_view[e].header;
  end

  always_ff @(posedge clk) begin
    if (s1c_free) begin
      s1c_ovf_hdr <= s1b_ovf_hdr;
      s1c_wb_hdr  <= s1b_wb_hdr;
    end
    if (s2_free) s2_ovf_hdr <= s1c_ovf_hdr;
  end

  // ---------------------------------------------------------------------------
  // S2: compare, plan and decide
  // ---------------------------------------------------------------------------

  logic [CACHE_WAYS-1:0] s2_match, s2_hit;
  logic [1:0]            s2_hit_way;      // the way whose tag matches, in any state
  logic                  s2_way_hit;
  logic                  s2_ovf_valid;
  logic                  s2_present;
  logic [1:0]            s2_wb_index;
  loc_t                  s2_loc;
  header_t               s2_cur_hdr;
  count_t                s2_cur_count;
  line_state_e           s2_cur_state;

  always_comb begin
    for (int w = 0; w < CACHE_WAYS; w++) begin
      s2_match[w] = s2_dir.way[w].state != LS_INVALID && s2_way_tag[w];
      s2_hit[w]   = s2_match[w] && line_valid(s2_dir.way[w].state);
    end
    s2_hit_way = '0;
    for (int w = CACHE_WAYS - 1; w >= 0; w--)
      if (s2_match[w]) s2_hit_way = 2'(w);
    s2_way_hit   = s2_hit != '0;
    s2_ovf_valid = s2_ovf_hit && line_valid(ovf_state[s2_ovf_index]);
    s2_present   = s2_way_hit || s2_ovf_valid;

    if (s2_match != '0) begin
      s2_loc       = '{kind: LOC_WAY, index: 4'(s2_hit_way)};
      s2_cur_hdr   = s2_hdr[s2_hit_way];
      s2_cur_count = s2_dir.way[s2_hit_way].count;
      s2_cur_state = s2_dir.way[s2_hit_way].state;
    end else begin
      s2_loc       = '{kind: LOC_OVF, index: s2_ovf_index};
      s2_cur_hdr   = s2_ovf_hdr;
      s2_cur_count = ovf_count[s2_ovf_index];
      s2_cur_state = ovf_state[s2_ovf_index];
    end
  end


  // Protected ways of the set
  logic [2:0] s2_protected_ways;
  always_comb begin
    s2_protected_ways = '0;
    for (int w = 0; w < CACHE_WAYS; w++)
      if (s2_dir.way[w].state != LS_INVALID && s2_dir.way[w].count != '0)
        s2_protected_ways = s2_protected_ways + 3'd1;
  end

  // Write-back and fill entries, free places

  handle_t [CACHE_WAYS-1:0] s2_way_handle;
  logic    [CACHE_WAYS-1:0] s2_way_wb;
  logic    [WB_ENTRIES-1:0] s2_wb_match;
  logic                     s2_wb_any, s2_wb_merging, s2_wb_rewrite;
  logic                     s2_wb_free_any;
  logic [1:0]               s2_wb_free_index;
  logic [2:0]               s2_wb_free_count;
  logic                     s2_fill_any, s2_fill_sent;
  logic [1:0]               s2_fill_index;
  logic                     s2_fill_free_any;
  logic [1:0]               s2_fill_free_index;
  logic                     s2_ovf_free_any;
  logic [3:0]               s2_ovf_free_index;
  logic                     s2_has_loc;

  always_comb begin
    for (int w = 0; w < CACHE_WAYS; w++) begin
      s2_way_handle[w] = handle_of(s2.set, s2_dir.way[w].tag);
      s2_way_wb[w]     = s2_way_wb_q[w];
    end

    s2_wb_any = 1'b0;
    s2_wb_index = '0;
    s2_wb_free_any = 1'b0;
    s2_wb_free_index = '0;
    s2_wb_free_count = '0;
    for (int e = WB_ENTRIES - 1; e >= 0; e--) begin
      s2_wb_match[e] = s2_wb_match_q[e];
      if (s2_wb_match[e]) begin s2_wb_any = 1'b1; s2_wb_index = 2'(e); end
      if (wb_view[e].state == WB_FREE) begin
        s2_wb_free_any = 1'b1; s2_wb_free_index = 2'(e); s2_wb_free_count = s2_wb_free_count + 3'd1;
      end
    end
    s2_wb_merging = s2_wb_any && wb_view[s2_wb_index].merging;
    s2_wb_rewrite = s2_wb_any && wb_view[s2_wb_index].state == WB_REWRITE;

    s2_fill_any = 1'b0;
    s2_fill_index = '0;
    s2_fill_free_any = 1'b0;
    s2_fill_free_index = '0;
    for (int f = FILL_ENTRIES - 1; f >= 0; f--) begin
      if (s2_fill_match_q[f]) begin s2_fill_any = 1'b1; s2_fill_index = 2'(f); end
      if (!fill_view[f].valid) begin s2_fill_free_any = 1'b1; s2_fill_free_index = 2'(f); end
    end
    s2_fill_sent = fill_view[s2_fill_index].sent;

    s2_ovf_free_any = 1'b0;
    s2_ovf_free_index = '0;
    for (int e = OVF_LINES - 1; e >= 0; e--)
      if (ovf_state[e] == LS_INVALID) begin s2_ovf_free_any = 1'b1; s2_ovf_free_index = 4'(e); end

    s2_has_loc = s2_match != '0 || (s2_ovf_hit && ovf_state[s2_ovf_index] != LS_INVALID);
  end

  // Victim choice: an invalid way first, then the pseudo-LRU choice among
  // unprotected valid ways that no operation in flight holds and whose
  // handle has no write-back entry
  logic [CACHE_WAYS-1:0] s2_empty, s2_evictable;
  logic [1:0]            s2_victim;
  logic                  s2_victim_ok;

  always_comb begin
    for (int w = 0; w < CACHE_WAYS; w++) begin
      s2_empty[w]     = s2_dir.way[w].state == LS_INVALID;
      s2_evictable[w] = line_valid(s2_dir.way[w].state) && s2_dir.way[w].count == '0 && !s2_way_busy[w]
                        && !s2_way_wb[w] && !s2_way_behind[w] && !s2_way_young[w];
    end
    s2_victim    = plru_victim(s2_dir.plru, s2_evictable, s2_empty);
    s2_victim_ok = (s2_empty | s2_evictable) != '0;
  end

  // The line an eviction or a flush visit works on
  loc_t        s2_t_loc;
  line_state_e s2_t_state;
  handle_t     s2_t_handle;
  count_t      s2_t_count;
  header_t     s2_t_hdr;
  logic        s2_t_busy;

  always_comb begin
    s2_t_loc = s2.ireq.loc;
    if (s2_t_loc.kind == LOC_OVF) begin
      s2_t_state  = ovf_state[s2_t_loc.index];
      s2_t_handle = ovf_handle[s2_t_loc.index];
      s2_t_count  = ovf_count[s2_t_loc.index];
      s2_t_hdr    = s2_ovf_hdr;
      s2_t_busy   = s2_ovf_busy;
    end else begin
      s2_t_state  = s2_dir.way[s2_t_loc.index[1:0]].state;
      s2_t_handle = s2_way_handle[s2_t_loc.index[1:0]];
      s2_t_count  = s2_dir.way[s2_t_loc.index[1:0]].count;
      s2_t_hdr    = s2_hdr[s2_t_loc.index[1:0]];
      s2_t_busy   = s2_way_busy[s2_t_loc.index[1:0]] || s2_way_behind[s2_t_loc.index[1:0]];
    end
  end

  // Decision
  typedef enum logic [1:0] {
    SEQ_PLAN  = 2'd0,   // row operations from the plan
    SEQ_ROWS  = 2'd1,   // rows 0 to 7 in order
    SEQ_MERGE = 2'd2,   // plan operations, then row 0 takes the new header
    SEQ_EVICT = 2'd3    // rows 0 to 7 copied, row 0 takes the header
  } seq_mode_e;

  pipe_op_t      d_mid, d_end;
  seq_mode_e     d_mode;
  logic [3:0]    d_count;
  row_ops_t      d_ops;
  s2_act_t       d_act;
  logic [$bits(events)-1:0] d_events;

  always_comb begin
    pipe_op_t base;
    set_dir_t dn;
    logic     touch;
    logic     touch_way_valid;
    logic [1:0] touch_way;
    logic     reserve;
    logic     reserve_protect;
    logic     reserve_demand;
    logic     r_noroom;
    logic     miss_path;
    logic     is_record;
    loc_t     l;
    header_t  h;
    logic     from_wb, flush_op, gone, can_move, uses, alone, use_ovf, have;
    logic [1:0] e;

    base           = '0;
    base.valid     = 1'b1;
    base.requester = s2.requester;
    base.tag       = s2.req.tag;
    base.kind      = s2.req.kind;
    base.handle    = s2.handle;
    base.set       = s2.set;
    base.rd_loc    = s2_loc;
    base.wr_loc    = s2_loc;
    base.hdr_loc   = s2_loc;
    base.header    = s2_cur_hdr;
    base.base_sn   = s2.req.base_sn;
    base.status    = RS_DONE;

    d_mode    = SEQ_PLAN;
    d_count   = 4'd1;
    d_ops     = plan_ops;
    d_events  = '0;
    d_act     = '0;
    d_ovf_we  = '0;
    d_ovf_state  = LS_INVALID;
    d_ovf_handle = s2.handle;
    d_ovf_count  = '0;
    dn        = s2_dir;
    touch     = 1'b0;
    touch_way_valid = 1'b0;
    touch_way = s2_hit_way;
    reserve   = 1'b0;
    reserve_protect = 1'b0;
    reserve_demand  = 1'b0;
    miss_path = 1'b0;
    r_noroom  = 1'b0;
    is_record = s2.req.kind == OP_RECIPIENT || s2.req.kind == OP_ORIGINATOR;
    l         = '0;
    h         = s2.req.open_header;
    from_wb   = 1'b0;
    flush_op  = 1'b0;
    gone      = 1'b0;
    can_move  = 1'b0;
    uses      = 1'b0;
    alone     = 1'b0;
    use_ovf   = 1'b0;
    have      = 1'b0;
    e         = '0;

    d_act.fill_handle = s2.handle;
    d_act.push_handle = s2.handle;
    d_act.push_requester = s2.requester;
    d_act.push_tag    = s2.req.tag;
    d_act.fill_demand = 1'b1;

    d_mid = base;
    d_end = base;

    if (!s2.internal) begin
      // Requests from the requesters
      d_end.resp = 1'b1;
      d_end.last = 1'b1;
      if (s2.req.kind != OP_NOP)
        d_events[(s2_present || (is_record && s2_wb_merging)) ? CG_HITS : CG_MISSES] = 1'b1;

      unique case (s2.req.kind)
        OP_RECIPIENT, OP_ORIGINATOR, OP_BA_READ: begin
          if (s2_present) begin
            if (plan_status != RS_DONE || plan_count == '0) begin
              d_end.status = plan_status;
            end else begin
              d_count      = {1'b0, plan_count};
              d_mid.rd     = 1'b1;
              d_mid.mod    = MOD_PLAN;
              d_mid.header = plan_header;
              if (s2.req.kind == OP_BA_READ) begin
                d_mid.resp   = 1'b1;
                d_end        = d_mid;
                d_end.last   = 1'b1;
                touch        = 1'b1;
              end else begin
                d_mid.wr     = 1'b1;
                d_end        = d_mid;
                d_end.resp   = 1'b1;
                d_end.last   = 1'b1;
                d_end.hdr_wr = 1'b1;
                touch        = 1'b1;
                if (s2_way_hit) dn.way[s2_hit_way].state = LS_DIRTY;
                else begin
                  d_ovf_we[s2_ovf_index] = 1'b1;
                  d_ovf_state = LS_DIRTY;
                  d_ovf_count = s2_cur_count;
                end
              end
            end
          end else if (is_record && s2_wb_merging && plan_on_wb) begin
            // Merge into the write-back entry, then refresh its row 0
            d_end.header = wb_view[s2_wb_index].header;
            if (plan_status != RS_DONE || plan_count == '0) begin
              d_end.status = plan_status;
            end else begin
              l = '{kind: LOC_WB, index: {2'b00, s2_wb_index}};
              d_mode        = SEQ_MERGE;
              d_count       = {1'b0, plan_count} + 4'd1;
              d_mid.rd      = 1'b1;
              d_mid.wr      = 1'b1;
              d_mid.rd_loc  = l;
              d_mid.wr_loc  = l;
              d_mid.hdr_loc = l;
              d_mid.wb_out  = 1'b1;
              d_mid.mod     = MOD_PLAN;
              d_mid.header  = plan_header;
              d_end         = d_mid;
              d_end.mod     = MOD_ROW0;
              d_end.prev_header = 1'b1;
              d_end.hdr_wr  = 1'b1;
              d_end.resp    = 1'b1;
              d_end.last    = 1'b1;
              d_act.wb_rows_entry = s2_wb_index;
              d_act.wb_merge      = 1'b1;
              d_events[CG_MERGES] = 1'b1;
            end
          end else begin
            miss_path = 1'b1;
          end
        end

        OP_LOOKUP: begin
          if (!s2_present) d_end.status = RS_MISS;
        end

        OP_ROW_READ: begin
          if (!s2_present) miss_path = 1'b1;
          else begin
            d_end.rd  = 1'b1;
            d_end.row = s2.req.row;
            d_end.mod = (s2.req.row == 3'd0) ? MOD_ROW0 : MOD_NONE;
            touch     = 1'b1;
          end
        end

        OP_FETCH: begin
          if (!s2_present) miss_path = 1'b1;
        end

        OP_PROTECT: begin
          if (s2_has_loc) begin
            if (s2_cur_count == count_t'(MAX_COUNT)
                || (!s2_way_hit && s2_match != '0 && s2_cur_count == '0
                    && s2_protected_ways >= 3'(MAX_PROTECTED_WAYS))) begin
              r_noroom = 1'b1;
            end else if (s2_way_hit && s2_cur_count == '0 && s2_protected_ways >= 3'(MAX_PROTECTED_WAYS)) begin
              // The fourth protected way moves to the overflow store
              if (!s2_ovf_free_any) r_noroom = 1'b1;
              else begin
                l = '{kind: LOC_OVF, index: s2_ovf_free_index};
                d_mode        = SEQ_ROWS;
                d_count       = 4'd8;
                d_mid.rd      = 1'b1;
                d_mid.wr      = 1'b1;
                d_mid.wr_loc  = l;
                d_mid.hdr_loc = l;
                d_mid.mod     = MOD_PASS;
                d_end         = d_mid;
                d_end.hdr_wr  = 1'b1;
                d_end.resp    = 1'b1;
                d_end.last    = 1'b1;
                dn.way[s2_hit_way].state = LS_INVALID;
                dn.way[s2_hit_way].count = '0;
                d_ovf_we[s2_ovf_free_index] = 1'b1;
                d_ovf_state  = s2_cur_state;
                d_ovf_count  = 4'd1;
                d_events[CG_OVF_INSTALLS] = 1'b1;
              end
            end else begin
              if (s2_match != '0) dn.way[s2_hit_way].count = s2_cur_count + 1'b1;
              else begin
                d_ovf_we[s2_ovf_index] = 1'b1;
                d_ovf_state = s2_cur_state;
                d_ovf_count = s2_cur_count + 1'b1;
              end
            end
            if (r_noroom) begin
              d_end.status = RS_NOROOM;
              d_events[CG_UNPROTECTED] = 1'b1;
            end
          end else begin
            reserve = 1'b1;
            reserve_protect = 1'b1;
          end
        end

        OP_UNPROTECT: begin
          if (s2_has_loc && s2_cur_count != '0) begin
            if (s2_match != '0) dn.way[s2_hit_way].count = s2_cur_count - 1'b1;
            else if (s2_cur_count == 4'd1 && s2_cur_state == LS_CLEAN) begin
              d_ovf_we[s2_ovf_index] = 1'b1;
              d_ovf_state = LS_INVALID;
            end else begin
              d_ovf_we[s2_ovf_index] = 1'b1;
              d_ovf_state = s2_cur_state;
              d_ovf_count = s2_cur_count - 1'b1;
              if (s2_cur_count == 4'd1) begin
                d_act.ovf_leave      = 1'b1;
                d_act.ovf_leave_line = s2_ovf_index;
                d_act.evict_handle   = s2.handle;
              end
            end
          end
        end

        OP_OPEN: begin
          h         = s2.req.open_header;
          h.open    = 1'b1;
          h.bad     = 1'b0;
          h.high_sn = h.win_start - 1'b1;
          if (h.size_code > ((h.role == ROLE_ORIGINATOR) ? 3'd2 : 3'd4)) begin
            d_end.status = RS_KEY;
          end else if (s2_present || (!s2_has_loc && !s2_wb_any && s2_victim_ok
                                      && (s2_empty != '0 || s2_dir.way[s2_victim].state == LS_CLEAN))) begin
            l = s2_present ? s2_loc : '{kind: LOC_WAY, index: {2'b00, s2_victim}};
            d_mode  = SEQ_ROWS;
            d_count = 4'd8;
            d_mid.wr      = 1'b1;
            d_mid.wr_loc  = l;
            d_mid.hdr_loc = l;
            d_mid.mod     = MOD_OPEN;
            d_mid.header  = h;
            d_end = d_mid;
            d_end.resp   = 1'b1;
            d_end.last   = 1'b1;
            d_end.hdr_wr = 1'b1;
            if (l.kind == LOC_WAY) begin
              if (!s2_present && s2_empty == '0) d_events[CG_EVICTIONS] = 1'b1;
              dn.way[l.index[1:0]].tag   = tag_of(s2.handle);
              dn.way[l.index[1:0]].state = LS_DIRTY;
              if (!s2_present) dn.way[l.index[1:0]].count = '0;
              touch_way_valid = 1'b1;
              touch_way = l.index[1:0];
            end else begin
              d_ovf_we[l.index] = 1'b1;
              d_ovf_state = LS_DIRTY;
              d_ovf_count = s2_cur_count;
            end
          end else begin
            miss_path = 1'b1;
          end
        end

        OP_CLOSE: begin
          if (!s2_present) miss_path = 1'b1;
          else begin
            d_end.header.open = 1'b0;
            d_end.hdr_wr = 1'b1;
            if (s2_way_hit) dn.way[s2_hit_way].state = LS_DIRTY;
            else begin
              d_ovf_we[s2_ovf_index] = 1'b1;
              d_ovf_state = LS_DIRTY;
              d_ovf_count = s2_cur_count;
            end
          end
        end

        default: ;
      endcase

      // A miss is answered at once and its fill found, started or queued
      if (miss_path) begin
        d_end.status = RS_MISS;
        if (s2_has_loc) begin
          if (s2_fill_any && !s2_fill_sent) begin
            d_act.fill_upgrade       = 1'b1;
            d_act.fill_upgrade_entry = s2_fill_index;
          end
        end else if (!s2_wb_rewrite) begin
          reserve = 1'b1;
          reserve_demand = 1'b1;
        end
      end

    end else begin
      // Operations of the line engine
      base.requester = s2.requester;
      d_mid = base;
      d_end = base;

      unique case (s2.ireq.kind)
        IK_INSTALL: begin
          l = fill_view[s2.ireq.request[1:0]].loc;
          from_wb = s2.ireq.keep;
          d_mode  = SEQ_ROWS;
          d_count = 4'd8;
          d_mid.rd      = from_wb;
          d_mid.rd_loc  = '{kind: LOC_WB, index: {2'b00, s2.ireq.entry}};
          d_mid.wr      = 1'b1;
          d_mid.wr_loc  = l;
          d_mid.hdr_loc = l;
          d_mid.mod     = from_wb ? MOD_PASS : MOD_FILL;
          d_mid.header  = wb_view[s2.ireq.entry].header;
          d_end = d_mid;
          d_end.hdr_wr     = 1'b1;
          d_end.wake       = 1'b1;
          d_end.done_event = 1'b1;
          d_act.fill_installed       = 1'b1;
          d_act.fill_installed_entry = s2.ireq.request[1:0];
          if (from_wb) begin
            d_act.wb_serve      = 1'b1;
            d_act.wb_rows_entry = s2.ireq.entry;
          end
          // A line with an uncorrectable row is installed dirty, so that it
          // is written back with bad set
          if (l.kind == LOC_WAY) begin
            dn.way[l.index[1:0]].state = (from_wb || stage_bad) ? LS_DIRTY : LS_CLEAN;
            touch_way_valid = 1'b1;
            touch_way = l.index[1:0];
          end else begin
            d_ovf_we[l.index] = 1'b1;
            d_ovf_handle = s2.handle;
            d_ovf_state  = (from_wb || stage_bad) ? LS_DIRTY : LS_CLEAN;
            d_ovf_count  = ovf_count[l.index];
            if (ovf_count[l.index] == '0) begin
              d_act.ovf_leave      = 1'b1;
              d_act.ovf_leave_line = l.index;
              d_act.evict_handle   = s2.handle;
            end
          end
        end

        IK_WB_DONE: begin
          e = s2.ireq.entry;
          d_act.wb_entry = e;
          if (wb_view[e].pinned) begin
            d_act.wb_done_retry = 1'b1;
          end else if (wb_view[e].state == WB_ISSUED && wb_view[e].merging && wb_mai[e]) begin
            d_act.wb_done_rewrite = 1'b1;
            d_events[CG_REWRITES] = 1'b1;
          end else begin
            d_act.wb_done_free = 1'b1;
            d_end.wake = 1'b1;
          end
        end

        IK_ALLOC: begin
          d_act.fill_demand = s2.ireq.demand;
          if (s2.ireq.demand) begin
            if (s2_has_loc || s2_wb_rewrite) begin
              d_act.alloc_done = 1'b1;
              if (s2_fill_any && !s2_fill_sent) begin
                d_act.fill_upgrade       = 1'b1;
                d_act.fill_upgrade_entry = s2_fill_index;
              end
            end else begin
              reserve = 1'b1;
              reserve_demand = 1'b1;
            end
          end else begin
            // A waiting protect answers its requester when it is resolved
            base.requester = s2.ireq.requester;
            base.tag       = s2.ireq.tag;
            base.kind      = OP_PROTECT;
            d_mid = base;
            d_end = base;
            d_act.push_requester = s2.ireq.requester;
            d_act.push_tag       = s2.ireq.tag;
            if (s2_has_loc) begin
              d_act.alloc_done = 1'b1;
              d_end.resp = 1'b1;
              d_end.last = 1'b1;
              if (s2_cur_count == count_t'(MAX_COUNT)
                  || (s2_match != '0 && s2_cur_count == '0 && s2_protected_ways >= 3'(MAX_PROTECTED_WAYS))) begin
                d_end.status = RS_NOROOM;
                d_events[CG_UNPROTECTED] = 1'b1;
              end else if (s2_match != '0) dn.way[s2_hit_way].count = s2_cur_count + 1'b1;
              else begin
                d_ovf_we[s2_ovf_index] = 1'b1;
                d_ovf_state = s2_cur_state;
                d_ovf_count = s2_cur_count + 1'b1;
              end
            end else begin
              reserve = 1'b1;
              reserve_protect = 1'b1;
            end
          end
        end

        IK_EVICT: begin
          flush_op = s2.requester == 4'(REQ_FLUSH);
          gone = !line_valid(s2_t_state) || s2_t_handle != s2.handle
                 || (!s2.ireq.keep && s2_t_count != '0) || (s2.ireq.keep && s2_t_state == LS_CLEAN);
          can_move = s2_wb_free_any && !s2_wb_any && wb_room_evict
                     && (!flush_op || s2_wb_free_count >= 3'd2);
          if (gone) begin
            d_act.evict_done = 1'b1;
            d_act.flush_next = flush_op;
          end else if (s2_t_state == LS_CLEAN) begin
            d_act.evict_done = 1'b1;
            d_act.flush_next = flush_op;
            if (s2_t_loc.kind == LOC_WAY) dn.way[s2_t_loc.index[1:0]].state = LS_INVALID;
            else begin
              d_ovf_we[s2_t_loc.index] = 1'b1;
              d_ovf_state = LS_INVALID;
            end
            d_events[CG_EVICTIONS] = 1'b1;
          end else if (can_move) begin
            l = '{kind: LOC_WB, index: {2'b00, s2_wb_free_index}};
            d_mode  = SEQ_EVICT;
            d_count = 4'd8;
            d_mid.rd      = 1'b1;
            d_mid.rd_loc  = s2_t_loc;
            d_mid.wr      = 1'b1;
            d_mid.wr_loc  = l;
            d_mid.wb_out  = 1'b1;
            d_mid.mod     = MOD_PASS;
            d_mid.header  = s2_t_hdr;
            d_end = d_mid;
            d_act.wb_alloc      = 1'b1;
            d_act.wb_entry      = s2_wb_free_index;
            d_act.wb_handle     = s2.handle;
            d_act.wb_header     = s2_t_hdr;
            d_act.wb_merging    = !s2.ireq.keep;
            d_act.wb_flush      = s2.ireq.radio;
            d_act.wb_flush_own  = flush_op;
            d_act.wb_rows_entry = s2_wb_free_index;
            d_act.evict_done    = 1'b1;
            d_act.flush_next    = flush_op;
            if (s2_t_loc.kind == LOC_WAY)
              dn.way[s2_t_loc.index[1:0]].state = s2.ireq.keep ? LS_CLEAN : LS_INVALID;
            else begin
              d_ovf_we[s2_t_loc.index] = 1'b1;
              d_ovf_handle = s2.handle;
              d_ovf_state  = s2.ireq.keep ? LS_CLEAN : LS_INVALID;
              d_ovf_count  = s2_t_count;
            end
            if (!s2.ireq.keep) d_events[CG_EVICTIONS] = 1'b1;
          end else begin
            d_act.evict_retry = !flush_op;
            d_act.flush_retry = flush_op;
            if (!flush_op && s2_t_loc.kind == LOC_OVF) begin
              d_act.ovf_leave      = 1'b1;
              d_act.ovf_leave_line = s2_t_loc.index;
              d_act.evict_handle   = s2.handle;
            end
          end
        end

        IK_FLUSH: begin
          // A visit writes no row and holds no lock, so it leaves no
          // operation behind
          d_mid.valid = 1'b0;
          d_end.valid = 1'b0;
          uses  = s2_t_hdr.link_mask[s2.ireq.radio];
          alone = s2_t_hdr.link_mask == 4'(1 << s2.ireq.radio);
          if (s2_t_state == LS_INVALID) d_act.flush_next = 1'b1;
          else if (s2_t_state == LS_FILLING || s2_t_busy) d_act.flush_retry = 1'b1;
          else if (!uses) d_act.flush_next = 1'b1;
          else if (alone) begin
            if (s2_t_count != '0) d_act.flush_retry = 1'b1;
            else if (s2_t_state == LS_CLEAN) begin
              d_act.flush_next = 1'b1;
              if (s2_t_loc.kind == LOC_WAY) dn.way[s2_t_loc.index[1:0]].state = LS_INVALID;
              else begin
                d_ovf_we[s2_t_loc.index] = 1'b1;
                d_ovf_state = LS_INVALID;
              end
            end else begin
              d_act.flush_evict  = 1'b1;
              d_act.flush_handle = s2_t_handle;
              d_act.flush_keep   = 1'b0;
            end
          end else if (s2_t_state == LS_DIRTY) begin
            d_act.flush_evict  = 1'b1;
            d_act.flush_handle = s2_t_handle;
            d_act.flush_keep   = 1'b1;
          end else d_act.flush_next = 1'b1;
        end

        default: ;
      endcase
    end

    // Find a location for a handle that has none: the overflow store for a
    // fourth protected way, else an invalid way, else a clean victim. A dirty
    // victim is evicted first and the request tries again.
    if (reserve) begin
      use_ovf = reserve_protect && s2_protected_ways >= 3'(MAX_PROTECTED_WAYS);
      have    = 1'b0;
      l       = '0;
      if (use_ovf) begin
        if (!s2_ovf_free_any) r_noroom = 1'b1;
        else if (s2_fill_free_any) begin
          have = 1'b1;
          l = '{kind: LOC_OVF, index: s2_ovf_free_index};
          d_ovf_we[s2_ovf_free_index] = 1'b1;
          d_ovf_handle = s2.handle;
          d_ovf_state  = LS_FILLING;
          d_ovf_count  = 4'd1;
          d_events[CG_OVF_INSTALLS] = 1'b1;
        end
      end else if (s2_victim_ok) begin
        if (s2_empty == '0 && s2_dir.way[s2_victim].state == LS_DIRTY) begin
          d_act.evict_request = 1'b1;
          d_act.evict_handle  = s2_way_handle[s2_victim];
          d_act.evict_loc     = '{kind: LOC_WAY, index: {2'b00, s2_victim}};
        end else if (s2_fill_free_any) begin
          have = 1'b1;
          l = '{kind: LOC_WAY, index: {2'b00, s2_victim}};
          if (s2_empty == '0) d_events[CG_EVICTIONS] = 1'b1;
          dn.way[s2_victim].tag   = tag_of(s2.handle);
          dn.way[s2_victim].state = LS_FILLING;
          dn.way[s2_victim].count = reserve_protect ? 4'd1 : 4'd0;
          touch_way_valid = 1'b1;
          touch_way = s2_victim;
        end
      end

      if (have) begin
        d_act.fill_alloc   = 1'b1;
        d_act.fill_entry   = s2_fill_free_index;
        d_act.fill_loc     = l;
        d_act.fill_demand  = reserve_demand;
        d_act.fill_from_wb = s2_wb_any && !s2_wb_rewrite;
        d_act.fill_wb      = s2_wb_index;
      end

      // Outcome for the requester or the waiting request
      if (s2.internal) begin
        if (have || r_noroom) d_act.alloc_done = 1'b1;
        else begin
          d_act.alloc_retry  = 1'b1;
          d_act.push_demand  = reserve_demand;
          d_act.push_protect = reserve_protect;
        end
        if (reserve_protect && (have || r_noroom)) begin
          d_end.resp = 1'b1;
          d_end.last = 1'b1;
        end
      end else if (reserve_protect) begin
        if (!have && !r_noroom) begin
          d_end.resp = 1'b0;
          d_act.push_protect = 1'b1;
        end
      end else if (!have) begin
        d_act.push_demand = 1'b1;
      end
      if (reserve_protect && r_noroom) begin
        d_end.status = RS_NOROOM;
        d_events[CG_UNPROTECTED] = 1'b1;
      end
    end

    // Pseudo-LRU follows every use of a way
    if (touch && s2_way_hit)
      dn.plru = plru_touch(dn.plru, s2_hit_way);
    else if (touch_way_valid)
      dn.plru = plru_touch(dn.plru, touch_way);

    d_dir    = dn;
    d_dir_we = 1'b1;
  end

  // A merge waits in S2 until the line buffer has room for its longest
  // sequence. The test uses no plan output, so that the hold of S0 to S2
  // stays a short path.
  assign s2_stall = s2.valid && !s2.internal && (s2.req.kind == OP_RECIPIENT || s2.req.kind == OP_ORIGINATOR)
                    && !s2_present && s2_wb_merging && !wb_room_merge;

  // ---------------------------------------------------------------------------
  // Inserter: further row operations go straight into S3 while S0 to S2 hold
  // ---------------------------------------------------------------------------
  logic       ins_busy;
  logic [3:0] ins_k, ins_n;
  seq_mode_e  ins_mode;
  pipe_op_t   ins_mid, ins_end;
  row_ops_t     ins_ops;
  record_bits_t ins_bits;

  assign ins_active = ins_busy;
  assign ins_holds  = ins_busy;
  assign ins_handle = ins_mid.handle;

  // Build operation k of a sequence from its templates
  function automatic pipe_op_t seq_op(input pipe_op_t mid, input pipe_op_t fin, input seq_mode_e mode,
                                      input row_ops_t ops, input logic [3:0] k, input logic [3:0] n);
    pipe_op_t op;
    logic last;
    last = (k == n - 1'b1);
    op = last ? fin : mid;
    op.first = (k == '0);
    op.seq   = (op.kind == OP_BA_READ) ? k[2:0] : 3'd0;
    unique case (mode)
      SEQ_ROWS:  op.row = k[2:0];
      SEQ_EVICT: begin
        op.row = k[2:0];
        if (k == '0) op.mod = MOD_ROW0;
      end
      SEQ_MERGE: op.row = last ? 3'd0 : ops[k[2:0]].row;
      default:   op.row = (op.mod == MOD_PLAN) ? ops[k[2:0]].row : op.row;
    endcase
    return op;
  endfunction

  pipe_op_t     s3_in;
  row_op_t      s3_rop_in;
  record_bits_t s3_bits_in;
  logic         s3_load;

  always_comb begin
    if (ins_busy) begin
      s3_in      = seq_op(ins_mid, ins_end, ins_mode, ins_ops, ins_k, ins_n);
      s3_rop_in  = ins_ops[ins_k[2:0]];
      s3_bits_in = ins_bits;
    end else begin
      s3_in      = seq_op(d_mid, d_end, d_mode, d_ops, 4'd0, d_count);
      s3_rop_in  = d_ops[0];
      s3_bits_in = plan_bits;
    end
    s3_load = ins_busy || s2_fire;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ins_busy <= 1'b0;
      ins_k    <= '0;
      ins_n    <= '0;
    end else if (ins_busy) begin
      ins_k <= ins_k + 1'b1;
      if (ins_k == ins_n - 1'b1) ins_busy <= 1'b0;
    end else if (s2_fire) begin
      ins_busy <= d_count > 4'd1;
      ins_k    <= 4'd1;
      ins_n    <= d_count;
    end
  end

  // The templates load on every S2 decision, whether or not it inserts, so
  // that the sequence length is not the enable of these registers
  always_ff @(posedge clk) begin
    if (!ins_busy && s2_fire) begin
      ins_mode <= d_mode;
      ins_mid  <= d_mid;
      ins_end  <= d_end;
      ins_ops  <= d_ops;
      ins_bits <= plan_bits;
    end
  end

  // ---------------------------------------------------------------------------
  // S3 row read, S4 block RAM output
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3 <= '0;
      s4 <= '0;
      s5 <= '0;
      s6 <= '0;
    end else begin
      s3 <= s3_load ? s3_in : pipe_op_t'('0);
      s4 <= s3;
      s5 <= s4;
      s6 <= s5_out;
    end
  end

  always_ff @(posedge clk) begin
    s3_rop  <= s3_rop_in;
    s4_rop  <= s3_rop;
    s3_bits <= s3_bits_in;
    s4_bits <= s3_bits;
  end

  // Expand the row operation into its masks in S4, beside the block RAM
  // output
  prepared_op_t s4_prep;
  row_prepare u_prepare (
    .op       (s4_rop),
    .header   (s4.header),
    .bits     (s4_bits),
    .prepared (s4_prep)
  );

  always_ff @(posedge clk) begin
    s5_prep <= s4_prep;
  end

  // Data memories
  localparam int WB_ROWS_W = $clog2(WB_ENTRIES * ROWS_PER_LINE);
  row_t [CACHE_WAYS-1:0] way_rd_data;
  row_t                  ovf_rd_data;
  row_t                  wb_rd_data;
  logic [CACHE_WAYS-1:0] way_we;
  logic                  ovf_we;
  logic                  wb_we;
  row_t                  row_wdata;

  for (genvar w = 0; w < CACHE_WAYS; w++) begin : g_way
    cache_sdp_ram #(.WIDTH(ROW_DATA_W), .DEPTH(CACHE_SETS * ROWS_PER_LINE)) u_data (
      .clk,
      .wr_en(way_we[w]), .wr_addr({s6.set, s6.row}), .wr_data(row_wdata),
      .rd_en(s3.valid && s3.rd && s3.rd_loc.kind == LOC_WAY && s3.rd_loc.index[1:0] == 2'(w)),
      .rd_addr({s3.set, s3.row}), .rd_data(way_rd_data[w])
    );
  end

  cache_sdp_ram #(.WIDTH(ROW_DATA_W), .DEPTH(OVF_LINES * ROWS_PER_LINE)) u_ovf (
    .clk,
    .wr_en(ovf_we), .wr_addr({s6.wr_loc.index, s6.row}), .wr_data(row_wdata),
    .rd_en(s3.valid && s3.rd && s3.rd_loc.kind == LOC_OVF),
    .rd_addr({s3.rd_loc.index, s3.row}), .rd_data(ovf_rd_data)
  );

  cache_sdp_ram #(.WIDTH(ROW_DATA_W), .DEPTH(WB_ENTRIES * ROWS_PER_LINE)) u_wb (
    .clk,
    .wr_en(wb_we), .wr_addr(WB_ROWS_W'({s6.wr_loc.index[1:0], s6.row})), .wr_data(row_wdata),
    .rd_en(s3.valid && s3.rd && s3.rd_loc.kind == LOC_WB),
    .rd_addr(WB_ROWS_W'({s3.rd_loc.index[1:0], s3.row})), .rd_data(wb_rd_data)
  );

  // Register every memory output on its own, then select in S5. The block
  // RAM clock-to-output delay and the route from 60 blocks leave no time for
  // a select in S4.
  row_t [CACHE_WAYS-1:0] s5_way_row;
  row_t                  s5_ovf_row;
  row_t                  s5_wb_row;
  always_ff @(posedge clk) begin
    s5_way_row <= way_rd_data;
    s5_ovf_row <= ovf_rd_data;
    s5_wb_row  <= wb_rd_data;
  end

  row_t s5_row_in;
  always_comb begin
    unique case (s5.rd_loc.kind)
      LOC_OVF: s5_row_in = s5_ovf_row;
      LOC_WB:  s5_row_in = s5_wb_row;
      default: s5_row_in = s5_way_row[s5.rd_loc.index[1:0]];
    endcase
  end

  // ---------------------------------------------------------------------------
  // S5 row modify
  // ---------------------------------------------------------------------------
  logic         rm_write;
  row_t         rm_row, rm_context;
  hole_search_t rm_search;
  logic [63:0]  rm_retry, rm_drop;
  row_t        context_q;
  header_t     fill_header_q;
  logic [63:0] last_retry_q, last_drop_q;

  row_modify u_modify (
    .prepared    (s5_prep),
    .row_in      (s5_row_in),
    .context_in  (s5.first ? row_t'('0) : context_q),
    .retry_limit (s5.header.retry_limit),
    .write       (rm_write),
    .row_out     (rm_row),
    .context_out (rm_context),
    .search      (rm_search),
    .retry_mask  (rm_retry),
    .drop_mask   (rm_drop)
  );


  row_t     s5_row_out;
  row_t     s5_resp_row;
  logic [63:0] s5_retry, s5_drop;

  // The row 0 update of a merge follows the last planned operation, which is
  // in S6 in the same cycle, and takes its final header from there
  header_t s5_row0_header;
  assign s5_row0_header = s5.prev_header ? s6_header : s5.header;

  always_comb begin
    s5_out      = s5;
    s5_row_out  = s5_row_in;
    s5_resp_row = s5_row_in;
    if (s5.mod == MOD_ROW0) s5_resp_row = row0_merge(s5_row_in, s5.header, s5.handle);
    s5_retry    = '0;
    s5_drop     = '0;
    unique case (s5.mod)
      MOD_PLAN: begin
        s5_row_out    = rm_row;
        s5_out.wr     = s5.wr && rm_write;
        s5_retry      = rm_retry;
        s5_drop       = rm_drop;
      end
      MOD_ROW0: begin
        s5_row_out    = row0_merge(s5_row_in, s5_row0_header, s5.handle);
        s5_out.header = s5_row0_header;
        if (s5.prev_header) begin
          s5_retry = last_retry_q;
          s5_drop  = last_drop_q;
        end
      end
      MOD_FILL: begin
        s5_row_out    = stage_row;
        s5_out.header = (s5.row == 3'd0) ? row0_header(stage_row) : fill_header_q;
        if (stage_bad) s5_out.header.bad = 1'b1;
      end
      MOD_OPEN: begin
        s5_row_out = (s5.row == 3'd0) ? row0_merge('0, s5.header, s5.handle) : '0;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (s5.valid && s5.mod == MOD_FILL && s5.row == 3'd0) fill_header_q <= row0_header(stage_row);
  end

  always_ff @(posedge clk) begin
    if (s5.valid && s5.mod == MOD_PLAN) begin
      context_q    <= rm_context;
      last_retry_q <= rm_retry;
      last_drop_q  <= rm_drop;
    end
  end

  // ---------------------------------------------------------------------------
  // S6 row and header writes, response
  // ---------------------------------------------------------------------------
  row_t         s6_row;
  row_t         s6_resp_row;
  logic [63:0]  s6_retry, s6_drop;
  hole_search_t s6_search;

  always_ff @(posedge clk) begin
    s6_row      <= s5_row_out;
    s6_resp_row <= s5_resp_row;
    s6_retry    <= s5_retry;
    s6_drop     <= s5_drop;
    s6_search   <= (s5.mod == MOD_PLAN) ? rm_search : hole_search_t'('0);
  end

  // WinStart after the hole search of an acknowledged-bit row
  always_comb begin
    s6_header = s6.header;
    s6_header.win_start = hole_pick(s6_search, s6.header.win_start);
  end

  assign row_wdata = s6_row;
  always_comb begin
    for (int w = 0; w < CACHE_WAYS; w++)
      way_we[w] = s6.valid && s6.wr && s6.wr_loc.kind == LOC_WAY && s6.wr_loc.index[1:0] == 2'(w);
    ovf_we = s6.valid && s6.wr && s6.wr_loc.kind == LOC_OVF;
    wb_we  = s6.valid && s6.wr && s6.wr_loc.kind == LOC_WB;
    for (int w = 0; w < CACHE_WAYS; w++)
      hdr_we[w] = s6.valid && s6.hdr_wr && s6.hdr_loc.kind == LOC_WAY && s6.hdr_loc.index[1:0] == 2'(w);
    ovf_hdr_we    = s6.valid && s6.hdr_wr && s6.hdr_loc.kind == LOC_OVF;
    ovf_hdr_waddr = s6.hdr_loc.index;
    hdr_waddr     = s6.set;
    hdr_wdata     = s6_header;
  end

  always_comb begin
    resp_valid      = s6.valid && s6.resp;
    resp            = '0;
    resp.requester  = s6.requester;
    resp.tag        = s6.tag;
    resp.status     = s6.status;
    resp.seq        = s6.seq;
    resp.last       = s6.last;
    resp.handle     = s6.handle;
    resp.header     = s6_header;
    resp.row        = s6_resp_row;
    resp.base_sn    = s6.base_sn;
    resp.retry_mask = s6_retry;
    resp.drop_mask  = s6_drop;
  end

  assign wake_valid  = s6.valid && s6.wake;
  assign wake_handle = s6.handle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      young      <= '0;
      young_next <= '0;
    end else begin
      for (int y = 0; y < FILL_ENTRIES; y++) if (young[y].age != '0) young[y].age <= young[y].age - 1'b1;
      if (s2_fire && s2.internal && s2.ireq.kind == IK_INSTALL && fill_view[s2.ireq.request[1:0]].loc.kind == LOC_WAY) begin
        young[young_next] <= '{set: s2.set, way: fill_view[s2.ireq.request[1:0]].loc.index[1:0],
                               age: 6'(YOUNG_CYCLES)};
        young_next <= young_next + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Directory state in fabric
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ovf_state  <= '{default: LS_INVALID};
      ovf_handle <= '0;
      ovf_count  <= '0;
    end else if (s2_fire) begin
      for (int e = 0; e < OVF_LINES; e++)
        if (d_ovf_we[e]) begin
          ovf_state[e]  <= d_ovf_state;
          ovf_handle[e] <= d_ovf_handle;
          ovf_count[e]  <= d_ovf_count;
        end
    end
  end

  // ---------------------------------------------------------------------------
  // Line engine
  // ---------------------------------------------------------------------------
  logic ev_demand_fill, ev_prefetch, ev_rewrite;

  // Rows for the line buffer still in S3 to S6 or in the inserter, per entry
  // and in all
  logic [WB_ENTRIES-1:0] wb_inflight;
  logic [3:0]            rows_inflight;
  always_comb begin
    pipe_op_t stage [4];
    stage = '{s3, s4, s5, s6};
    wb_inflight   = '0;
    rows_inflight = (ins_busy && ins_mid.wb_out) ? (ins_n - ins_k) : 4'd0;
    if (ins_busy && ins_mid.wb_out) wb_inflight[ins_mid.wr_loc.index[1:0]] = 1'b1;
    for (int i = 0; i < 4; i++)
      if (stage[i].valid && stage[i].wb_out) begin
        wb_inflight[stage[i].wr_loc.index[1:0]] = 1'b1;
        rows_inflight = rows_inflight + 4'd1;
      end
  end

  line_engine u_line_engine (
    .clk, .rst_n,
    .op_valid        (int_valid),
    .op_req          (int_req),
    .op_grant        (int_grant),
    .wb_view, .wb_mai, .fill_view, .wb_room_merge, .wb_room_evict, .wb_inflight, .rows_inflight,
    .demand_room, .protect_room,
    .act_valid       (s2_fire),
    .act             (d_act),
    .s6_wb_row       (s6.valid && s6.wr && s6.wb_out),
    .s6_wb_entry     (s6.wr_loc.index[1:0]),
    .s6_wb_index     (s6.row),
    .s6_wb_data      (s6_row),
    .s6_wb_header    (s6.valid && s6.hdr_wr && s6.hdr_loc.kind == LOC_WB),
    .s6_header       (s6_header),
    .s6_install_done (s6.valid && s6.done_event && s6.mod == MOD_FILL),
    .stage_index     (s5.row),
    .stage_row, .stage_bad,
    .flush_req, .flush_done,
    .cmd_valid, .cmd_ready, .cmd, .cpl_valid, .cpl_ready, .cpl,
    .wb_row_valid, .wb_row_ready, .wb_row_entry, .wb_row_index, .wb_row_data,
    .fill_row_req, .fill_row_entry, .fill_row_index,
    .fill_row_valid, .fill_row_data, .fill_row_uncorrectable,
    .ev_demand_fill, .ev_prefetch, .ev_rewrite
  );

  // Hold back requesters whose miss or protect could find the line engine's
  // queues full
  always_comb begin
    resource_ok = '1;
    for (int r = REQ_BA0; r < REQ_BA0 + NUM_RADIOS; r++) resource_ok[r] = demand_room && protect_room;
    for (int r = REQ_WIN0; r < REQ_WIN0 + NUM_RADIOS; r++) resource_ok[r] = demand_room;
    resource_ok[REQ_HOST] = demand_room;
  end

  always_comb begin
    events = '0;
    if (s2_fire) events = d_events;
    events[CG_PIPE_SLOTS]   = s3_load;
    events[CG_DEMAND_FILLS] = ev_demand_fill;
    events[CG_PREFETCHES]   = ev_prefetch;
  end

  logic unused;
  assign unused = fill_row_corrected ^ ev_rewrite;

endmodule
