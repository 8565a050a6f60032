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
  output logic                     bad_valid,
  output handle_t                  bad_handle,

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
  front_t   s1, s1b, s1c, s1d;
  // S2 decides by class and no longer reads the internal flag
  /* verilator lint_off UNUSEDSIGNAL */
  front_t   s2;
  /* verilator lint_on UNUSEDSIGNAL */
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
  logic                          demand_room;
  logic [2:0]                    evict_owed;
  logic [2:0]                    protect_fills;
  logic                          demand_waiting;
  row_op_t      s3_rop, s4_rop;
  record_bits_t s3_bits, s4_bits;
  prepared_op_t s5_prep;

  logic     s2_fire;
  logic     s2_stall;
  logic     s2_redo;
  logic     s2_redo_hold;
  logic     act_valid_q;
  s2_act_t  act_q;
  logic     front_adv;
  logic     ins_active;
  logic     s2_spare;
  logic     spare_busy;
  pipe_op_t spare_mid, spare_end;

  // S0 grant and S1a to S1d move as one, whenever S2 is empty or fires.
  // A miss decides without a victim instead of waiting for the redo. S2
  // has no hold for a second spare-cycle sequence, because the S0 rule
  // keeps it out (asserted at the S3 input).
  assign s2_fire   = s2.valid && !ins_active && !s2_stall && !(s2_redo && s2_redo_hold);
  assign front_adv = !s2.valid || s2_fire;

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
  logic [REQ_WIN0-1:0]   arb_demoted;
  handle_t [NUM_REQ-1:0] arb_handle;
  logic [LOCKS-1:0]      lock_valid;
  handle_t [LOCKS-1:0]   lock_handle;
  logic                  grant_valid;
  logic [3:0]            grant_index;
  logic [NUM_REQ-1:0]    grant;
  logic [NUM_REQ-1:0]    pick_waiting;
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

    // Protects and unprotects of the BA requesters rank after the window units
    arb_demoted = '0;
    for (int r = REQ_BA0; r < REQ_BA0 + NUM_RADIOS; r++)
      arb_demoted[r] = req[r].kind == OP_PROTECT || req[r].kind == OP_UNPROTECT;
  end

  // Requests that can start an eight-row sequence of a lower-ranked
  // requester: an eviction, a host open, a protect that moves its line
  logic [NUM_REQ-1:0] spare_req;
  logic               spare_claimed;
  always_comb begin
    spare_req = '0;
    for (int r = REQ_BA0; r < REQ_BA0 + NUM_RADIOS; r++) spare_req[r] = req[r].kind == OP_PROTECT;
    spare_req[REQ_HOST]  = req[REQ_HOST].kind == OP_OPEN;
    spare_req[REQ_EVICT] = int_req[1].kind == IK_EVICT || (int_req[1].kind == IK_ALLOC && int_req[1].move);
    spare_req[REQ_FLUSH] = int_req[2].kind == IK_EVICT;
  end

  // Grant one of them only while no other is between its grant and the
  // insertion of its last row
  assign spare_claimed = spare_busy || (pick_waiting & spare_req) != '0
                         || (s1.valid && s1.spare) || (s1b.valid && s1b.spare) || (s1c.valid && s1c.spare)
                         || (s1d.valid && s1d.spare) || (s2.valid && s2.spare);
  assign arb_allowed = resource_ok & ~(spare_req & {NUM_REQ{spare_claimed}});

  // Handles held from grant to the last row write. The arbiter registers
  // its compare with the entries that are still locked in the next cycle:
  // S1a to S4 and the inserter, since S5 moves on to S6 and a pick made in
  // the cycle of the last S6 write is granted after it. It covers the
  // operation it grants itself.
  logic     ins_holds;
  handle_t  ins_handle;
  handle_t  spare_handle;

  always_comb begin
    lock_valid[0]  = s1.valid && s1.locks;   lock_handle[0] = s1.handle;
    lock_valid[1]  = s1b.valid && s1b.locks; lock_handle[1] = s1b.handle;
    lock_valid[2]  = s1c.valid && s1c.locks; lock_handle[2] = s1c.handle;
    lock_valid[3]  = s1d.valid && s1d.locks; lock_handle[3] = s1d.handle;
    lock_valid[4]  = s2.valid && s2.locks;   lock_handle[4] = s2.handle;
    lock_valid[5]  = s3.valid;               lock_handle[5] = s3.handle;
    lock_valid[6]  = s4.valid;               lock_handle[6] = s4.handle;
    lock_valid[7]  = ins_holds;              lock_handle[7] = ins_handle;
    lock_valid[8]  = spare_busy;             lock_handle[8] = spare_handle;
  end

  cache_arbiter #(.LOCKS(LOCKS)) u_arbiter (
    .clk, .rst_n,
    .enable      (front_adv && !init_busy),
    .valid       (arb_valid),
    .allowed     (arb_allowed),
    .uses_lock   (arb_uses_lock),
    .demoted     (arb_demoted),
    .handle      (arb_handle),
    .lock_valid, .lock_handle,
    .grant_valid, .grant_index, .grant,
    .pick_waiting
  );

  logic [NUM_INT-1:0] int_grant;
  always_comb begin
    req_ready = grant;
    req_ready[REQ_FILL]  = 1'b0;
    req_ready[REQ_EVICT] = 1'b0;
    req_ready[REQ_FLUSH] = 1'b0;
    int_grant = {grant[REQ_FLUSH], grant[REQ_EVICT], grant[REQ_FILL]};
  end

  // Register the grant into S1a, selecting by AND-OR on the one-hot grant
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
    s0_op.spare     = (grant & spare_req) != '0;
    s0_op.set       = (s0_internal && s0_ireq.kind == IK_FLUSH) ? s0_ireq.set : set_of(s0_op.handle);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1  <= '0;
      s1b <= '0;
      s1c <= '0;
      s1d <= '0;
      s2  <= '0;
    end else if (front_adv) begin
      s1  <= s0_op;
      s1b <= s1;
      s1c <= s1b;
      s1d <= s1c;
      s2  <= s1d;
    end
  end

  // ---------------------------------------------------------------------------
  // Directory and overflow state
  // ---------------------------------------------------------------------------
  set_dir_t dir_rd;
  logic     dir_we;
  set_t     dir_waddr;
  set_dir_t dir_wdata;
  set_dir_t d_dir;

  assign dir_we    = init_busy || s2_fire;
  assign dir_waddr = init_busy ? init_set : s2.set;
  assign dir_wdata = init_busy ? set_dir_t'('0) : d_dir;

  cache_lut_ram #(.WIDTH(SET_DIR_W), .DEPTH(CACHE_SETS)) u_dir (
    .clk,
    .wr_en(dir_we), .wr_addr(dir_waddr), .wr_data(dir_wdata),
    .rd_addr(s1.set), .rd_data(dir_rd)
  );

  // Take the S2 write into a directory word held for the same set
  function automatic set_dir_t dir_follow(input set_dir_t word, input set_t set, input logic we,
                                          input set_t wset, input set_dir_t wdata);
    return (we && wset == set) ? wdata : word;
  endfunction

  line_state_e [OVF_LINES-1:0] ovf_state;
  logic        [OVF_LINES-1:0] ovf_free;
  handle_t     [OVF_LINES-1:0] ovf_handle;
  count_t      [OVF_LINES-1:0] ovf_count;
  logic        [OVF_LINES-1:0] d_ovf_we;
  line_state_e                 d_ovf_state;
  handle_t                     d_ovf_handle;
  count_t                      d_ovf_count;

  // ---------------------------------------------------------------------------
  // S1a: directory read, handle compares, header read address
  // ---------------------------------------------------------------------------
  // The way match uses the raw read, and S1b checks it again against its
  // directory word. An operation picked in the cycle in which S2's operation
  // took its way flags is in S1a when that operation writes the set, so a
  // way it matched here can have a new tag by S1b.
  logic [CACHE_WAYS-1:0]   s1a_way_tag;
  logic [OVF_LINES-1:0]    s1a_ovf_match;
  logic [3:0]              s1a_ovf_index;
  logic                    s1a_by_loc;
  logic [WB_ENTRIES-1:0]   s1a_wb_match;
  logic [FILL_ENTRIES-1:0] s1a_fill_match;

  always_comb begin
    for (int w = 0; w < CACHE_WAYS; w++)
      s1a_way_tag[w] = dir_rd.way[w].state != LS_INVALID && dir_rd.way[w].tag == tag_of(s1.handle);
    for (int e = 0; e < OVF_LINES; e++)
      s1a_ovf_match[e] = ovf_state[e] != LS_INVALID && ovf_handle[e] == s1.handle;
    s1a_ovf_index = '0;
    for (int e = OVF_LINES - 1; e >= 0; e--)
      if (s1a_ovf_match[e]) s1a_ovf_index = 4'(e);
    s1a_by_loc = s1.internal && (s1.ireq.kind == IK_FLUSH || s1.ireq.kind == IK_EVICT)
                 && s1.ireq.loc.kind == LOC_OVF;
    if (s1a_by_loc) s1a_ovf_index = s1.ireq.loc.index;
    for (int e = 0; e < WB_ENTRIES; e++)
      s1a_wb_match[e] = wb_view[e].state != WB_FREE && wb_view[e].handle == s1.handle;
    for (int f = 0; f < FILL_ENTRIES; f++)
      s1a_fill_match[f] = fill_view[f].valid && fill_view[f].handle == s1.handle;
  end

  set_dir_t                s1b_dir, s1c_dir, s1d_dir, s2_dir;
  logic [CACHE_WAYS-1:0]   s1b_way_tag, s1c_way_tag, s1d_way_tag;
  logic                    s1b_ovf_hit, s1c_ovf_hit, s1d_ovf_hit;
  logic [3:0]              s1b_ovf_index, s1c_ovf_index, s1d_ovf_index;
  logic [WB_ENTRIES-1:0]   s1b_wb_match, s1c_wb_match, s1d_wb_match;
  logic [FILL_ENTRIES-1:0] s1b_fill_match, s1c_fill_match, s1d_fill_match;
  logic [CACHE_WAYS-1:0]   s1b_match;

  // Directory words follow every S2 write, whether the front end moves or not
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1b_dir <= '0;
      s1c_dir <= '0;
      s1d_dir <= '0;
      s2_dir  <= '0;
    end else if (front_adv) begin
      s1b_dir <= dir_follow(dir_rd,  s1.set,  dir_we, dir_waddr, dir_wdata);
      s1c_dir <= dir_follow(s1b_dir, s1b.set, dir_we, dir_waddr, dir_wdata);
      s1d_dir <= dir_follow(s1c_dir, s1c.set, dir_we, dir_waddr, dir_wdata);
      s2_dir  <= dir_follow(s1d_dir, s1d.set, dir_we, dir_waddr, dir_wdata);
    end else begin
      s1b_dir <= dir_follow(s1b_dir, s1b.set, dir_we, dir_waddr, dir_wdata);
      s1c_dir <= dir_follow(s1c_dir, s1c.set, dir_we, dir_waddr, dir_wdata);
      s1d_dir <= dir_follow(s1d_dir, s1d.set, dir_we, dir_waddr, dir_wdata);
      s2_dir  <= dir_follow(s2_dir,  s2.set,  dir_we, dir_waddr, dir_wdata);
    end
  end

  always_ff @(posedge clk) begin
    if (front_adv) begin
      s1b_way_tag    <= s1a_way_tag;
      s1b_ovf_hit    <= s1a_ovf_match != '0 && !s1a_by_loc;
      s1b_ovf_index  <= s1a_ovf_index;
      s1b_wb_match   <= s1a_wb_match;
      s1b_fill_match <= s1a_fill_match;
      s1c_way_tag    <= s1b_match;
      s1c_ovf_hit    <= s1b_ovf_hit;
      s1c_ovf_index  <= s1b_ovf_index;
      s1c_wb_match   <= s1b_wb_match;
      s1c_fill_match <= s1b_fill_match;
      s1d_way_tag    <= s1c_way_tag;
      s1d_ovf_hit    <= s1c_ovf_hit;
      s1d_ovf_index  <= s1c_ovf_index;
      s1d_wb_match   <= s1c_wb_match;
      s1d_fill_match <= s1c_fill_match;
    end
  end

  // ---------------------------------------------------------------------------
  // S1b: header memory outputs
  // ---------------------------------------------------------------------------
  header_t [CACHE_WAYS-1:0] s1b_hdr, s1c_hdr;
  logic    [CACHE_WAYS-1:0] hdr_we;
  header_t                  hdr_wdata;
  set_t                     hdr_waddr;

  for (genvar w = 0; w < CACHE_WAYS; w++) begin : g_hdr
    cache_sdp_ram #(.WIDTH($bits(header_t)), .DEPTH(CACHE_SETS)) u_hdr (
      .clk,
      .wr_en(hdr_we[w]), .wr_addr(hdr_waddr), .wr_data(hdr_wdata),
      .rd_en(front_adv), .rd_addr(s1.set), .rd_data(s1b_hdr[w])
    );
  end

  logic       ovf_hdr_we;
  logic [3:0] ovf_hdr_waddr;
  header_t    s1b_ovf_hdr, s1c_ovf_hdr;
  header_t    s1b_wb_hdr, s1c_wb_hdr;

  cache_lut_ram #(.WIDTH($bits(header_t)), .DEPTH(OVF_LINES)) u_ovf_hdr (
    .clk,
    .wr_en(ovf_hdr_we), .wr_addr(ovf_hdr_waddr), .wr_data(hdr_wdata),
    .rd_addr(s1b_ovf_index), .rd_data(s1b_ovf_hdr)
  );

  // Only the handle's own merges and evictions change its entry header
  always_comb begin
    s1b_wb_hdr = '0;
    for (int e = 0; e < WB_ENTRIES; e++)
      if (s1b_wb_match[e]) s1b_wb_hdr = s1b_wb_hdr | wb_view[e].header;
  end

  // One-hot header selects: the first matching way, else the overflow
  // line, else the write-back entry
  logic [CACHE_WAYS-1:0] s1b_sel_way, s1c_sel_way;
  logic                  s1c_sel_ovf, s1c_sel_wb;
  always_comb begin
    for (int w = 0; w < CACHE_WAYS; w++)
      s1b_match[w] = s1b_way_tag[w] && s1b_dir.way[w].state != LS_INVALID
                     && s1b_dir.way[w].tag == tag_of(s1b.handle);
    for (int w = 0; w < CACHE_WAYS; w++) begin
      s1b_sel_way[w] = s1b_match[w];
      for (int q = 0; q < w; q++) if (s1b_match[q]) s1b_sel_way[w] = 1'b0;
    end
  end

  // Register every memory output before use
  always_ff @(posedge clk) begin
    if (front_adv) begin
      s1c_hdr     <= s1b_hdr;
      s1c_ovf_hdr <= s1b_ovf_hdr;
      s1c_wb_hdr  <= s1b_wb_hdr;
      s1c_sel_way <= s1b_sel_way;
      s1c_sel_ovf <= s1b_match == '0 && s1b_ovf_hit;
      s1c_sel_wb  <= s1b_match == '0 && !s1b_ovf_hit;
    end
  end

  // A flush visit holds no lock, so the header of the line it names can be
  // written at S6 in the cycle of its read or while it waits in S1. Mark
  // the visit then, and let it try the line again.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic named_hdr_written(input front_t op);
    return op.valid && op.internal && op.ireq.kind == IK_FLUSH
           && ((op.ireq.loc.kind == LOC_WAY && hdr_we[op.ireq.loc.index[1:0]] && hdr_waddr == op.set)
               || (op.ireq.loc.kind == LOC_OVF && ovf_hdr_we && ovf_hdr_waddr == op.ireq.loc.index));
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic s1b_t_new, s1c_t_new, s1d_t_new, s2_t_new;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1b_t_new <= 1'b0;
      s1c_t_new <= 1'b0;
      s1d_t_new <= 1'b0;
      s2_t_new  <= 1'b0;
    end else if (front_adv) begin
      s1b_t_new <= named_hdr_written(s1);
      s1c_t_new <= s1b_t_new || named_hdr_written(s1b);
      s1d_t_new <= s1c_t_new || named_hdr_written(s1c);
      s2_t_new  <= s1d_t_new || named_hdr_written(s1d);
    end else begin
      s1b_t_new <= s1b_t_new || named_hdr_written(s1b);
      s1c_t_new <= s1c_t_new || named_hdr_written(s1c);
      s1d_t_new <= s1d_t_new || named_hdr_written(s1d);
      s2_t_new  <= s2_t_new || named_hdr_written(s2);
    end
  end

  // ---------------------------------------------------------------------------
  // S1c: header select, record_plan, way flags
  // ---------------------------------------------------------------------------
  header_t s1c_plan_hdr;
  always_comb begin
    s1c_plan_hdr = (s1c_sel_ovf ? s1c_ovf_hdr : '0) | (s1c_sel_wb ? s1c_wb_hdr : '0);
    for (int w = 0; w < CACHE_WAYS; w++)
      if (s1c_sel_way[w]) s1c_plan_hdr = s1c_plan_hdr | s1c_hdr[w];
  end

  // The headers S2 needs are selected in S1d from copies, so that their
  // select shares no logic with the plan input
  header_t [CACHE_WAYS-1:0] s1d_hdr;
  header_t                  s1d_ovf_hdr;
  logic    [CACHE_WAYS-1:0] s1d_sel_way;
  header_t                  s1d_cur_hdr, s1d_t_hdr;
  always_ff @(posedge clk) begin
    if (front_adv) begin
      s1d_hdr     <= s1c_hdr;
      s1d_ovf_hdr <= s1c_ovf_hdr;
      s1d_sel_way <= s1c_sel_way;
    end
  end

  always_comb begin
    s1d_cur_hdr = s1d_sel_way == '0 ? s1d_ovf_hdr : '0;
    for (int w = 0; w < CACHE_WAYS; w++)
      if (s1d_sel_way[w]) s1d_cur_hdr = s1d_cur_hdr | s1d_hdr[w];
    s1d_t_hdr = (s1d.ireq.loc.kind == LOC_OVF) ? s1d_ovf_hdr : s1d_hdr[s1d.ireq.loc.index[1:0]];
  end

  resp_status_e plan_status;
  logic [2:0]   plan_count;
  row_ops_t     plan_ops;
  record_bits_t plan_bits;
  header_t      plan_header;

  record_plan u_plan (
    .clk,
    .enable     (front_adv),
    .req        (s1c.req),
    .header     (s1c_plan_hdr),
    .status     (plan_status),
    .op_count   (plan_count),
    .ops        (plan_ops),
    .bits       (plan_bits),
    .new_header (plan_header)
  );

  // A line installed in the last YOUNG_CYCLES cycles is not chosen as a
  // victim, so that the records woken by its install reach it before the
  // next fill request of its set takes the way again. Without this a set
  // whose other ways are protected can pass one way from fill to fill
  // without any record being applied. The list has a place per fill entry.
  // A woken record reaches S2 73 cycles after the install's S2 under the
  // waits of the response deadline, and the flag is read in S1c.
  localparam int YOUNG_CYCLES = 80;
  typedef struct packed {
    set_t       set;
    logic [1:0] way;
    logic [6:0] age;
  } young_t;
  young_t [FILL_ENTRIES-1:0] young;
  logic   [1:0]              young_next;

  // Way flags for the time this operation reaches S2: busy against the
  // operations that will then be ahead of it, behind against those that
  // matched the set before its S2 write
  logic [CACHE_WAYS-1:0] s1c_busy, s1c_behind, s1c_way_wb, s1c_young;
  logic                  s1c_ovf_busy;
  always_comb begin
    handle_t ahead [8];
    logic    ahead_valid [8];
    handle_t back [2];
    logic    back_valid [2];
    handle_t t_ovf;
    ahead       = '{s1d.handle, s2.handle, s3.handle, s4.handle, s5.handle, s6.handle, ins_handle,
                    spare_handle};
    ahead_valid = '{s1d.valid && s1d.locks, s2.valid && s2.locks, s3.valid, s4.valid, s5.valid, s6.valid,
                    ins_holds, spare_busy};
    back        = '{s1b.handle, s1.handle};
    back_valid  = '{s1b.valid && s1b.locks, s1.valid && s1.locks};
    for (int w = 0; w < CACHE_WAYS; w++) begin
      handle_t h;
      h = handle_of(s1c.set, s1c_dir.way[w].tag);
      s1c_busy[w]   = 1'b0;
      s1c_behind[w] = 1'b0;
      s1c_way_wb[w] = 1'b0;
      s1c_young[w]  = 1'b0;
      for (int l = 0; l < 8; l++) if (ahead_valid[l] && ahead[l] == h) s1c_busy[w] = 1'b1;
      for (int l = 0; l < 2; l++) if (back_valid[l] && back[l] == h) s1c_behind[w] = 1'b1;
      // The waiting pick, compared request by request to keep the grant
      // select out of the path; the flags load only when it is granted
      for (int r = 0; r < NUM_REQ; r++) if (pick_waiting[r] && arb_handle[r] == h) s1c_behind[w] = 1'b1;
      for (int e = 0; e < WB_ENTRIES; e++)
        if (wb_view[e].state != WB_FREE && wb_view[e].handle == h) s1c_way_wb[w] = 1'b1;
      for (int y = 0; y < FILL_ENTRIES; y++)
        if (young[y].age != '0 && young[y].set == s1c.set && young[y].way == 2'(w)) s1c_young[w] = 1'b1;
    end
    // The overflow line a flush visit or an eviction names
    t_ovf = ovf_handle[s1c.ireq.loc.index];
    s1c_ovf_busy = 1'b0;
    for (int l = 0; l < 8; l++) if (ahead_valid[l] && ahead[l] == t_ovf) s1c_ovf_busy = 1'b1;
    for (int l = 0; l < 2; l++) if (back_valid[l] && back[l] == t_ovf) s1c_ovf_busy = 1'b1;
    for (int r = 0; r < NUM_REQ; r++) if (pick_waiting[r] && arb_handle[r] == t_ovf) s1c_ovf_busy = 1'b1;
  end

  // A way that S2 may retag in this cycle is busy from now on
  logic [CACHE_WAYS-1:0] s2_retag;
  logic                  s2_may_retag;

  function automatic logic [CACHE_WAYS-1:0] retag_of(input set_t set);
    return (s2_fire && s2_may_retag && s2.set == set) ? s2_retag : '0;
  endfunction

  logic [CACHE_WAYS-1:0] s1d_busy, s1d_behind, s1d_way_wb, s1d_young;
  logic [CACHE_WAYS-1:0] s2_busy, s2_behind, s2_way_wb, s2_young;
  logic                  s1d_ovf_busy, s2_ovf_busy;
  header_t               s2_cur_hdr, s2_t_hdr;
  logic                  s1d_plan_on_wb;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1d_busy <= '0;
      s2_busy  <= '0;
    end else if (front_adv) begin
      s1d_busy <= s1c_busy | retag_of(s1c.set);
      s2_busy  <= s1d_busy | retag_of(s1d.set);
    end else begin
      s1d_busy <= s1d_busy | retag_of(s1d.set);
    end
  end

  always_ff @(posedge clk) begin
    if (front_adv) begin
      s1d_behind     <= s1c_behind;
      s1d_way_wb     <= s1c_way_wb;
      s1d_young      <= s1c_young;
      s1d_ovf_busy   <= s1c_ovf_busy;
      s1d_plan_on_wb <= s1c_sel_wb;
      s2_behind      <= s1d_behind;
      s2_way_wb      <= s1d_way_wb;
      s2_young       <= s1d_young;
      s2_ovf_busy    <= s1d_ovf_busy;
      s2_cur_hdr     <= s1d_cur_hdr;
      s2_t_hdr       <= s1d_t_hdr;
    end
  end

  // ---------------------------------------------------------------------------
  // S1d: class, presence, victim
  // ---------------------------------------------------------------------------
  typedef enum int {
    K_PLAN, K_MERGE, K_MISS, K_HIT, K_ROW_READ, K_CLOSE, K_PROTECT, K_UNPROTECT, K_OPEN,
    K_INSTALL, K_WB_DONE, K_ALLOC_DEMAND, K_ALLOC_PROTECT, K_EVICT, K_FLUSH, NUM_CLASSES
  } class_e;

  typedef struct packed {
    logic        match_any;   // a way holds the handle, in any state but invalid
    logic        way_hit;     // that way is valid
    logic [1:0]  hit_way;
    logic        ovf_valid;
    logic        present;
    logic        has_loc;
    loc_t        loc;
    count_t      cur_count;
    line_state_e cur_state;
    logic        wb_any;
    logic [1:0]  wb_index;
    logic        wb_merging;
    logic        wb_rewrite;
    logic        fill_any;
    logic [1:0]  fill_index;
    logic        count_max;
    logic        count_zero;
    logic        ev_hit;
    loc_t        fill_loc;    // K_INSTALL: the reserved location
  } cond_t;

  // Set-wide choices that another operation of the set can change in S2
  typedef struct packed {
    logic       victim_ok;
    logic [1:0] victim;
    tag_t       victim_tag;
    logic       victim_dirty;
    logic       empty_any;
    logic       draining;
    logic       prot3;
  } choice_t;

  function automatic choice_t choose(input set_dir_t dir, input logic [CACHE_WAYS-1:0] busy,
                                     input logic [CACHE_WAYS-1:0] behind, input logic [CACHE_WAYS-1:0] way_wb,
                                     input logic [CACHE_WAYS-1:0] young_ways,
                                     input logic [CACHE_WAYS-1:0] draining);
    choice_t c;
    logic [CACHE_WAYS-1:0] empty, evictable, pending;
    logic [2:0] prot;
    prot = '0;
    for (int w = 0; w < CACHE_WAYS; w++) begin
      // An evicted or moved way keeps its old tag, and its busy flag while
      // a spare-cycle sequence still reads its rows
      empty[w]     = dir.way[w].state == LS_INVALID && !busy[w];
      pending[w]   = dir.way[w].state == LS_INVALID && draining[w];
      evictable[w] = line_valid(dir.way[w].state) && dir.way[w].count == '0 && !busy[w] && !behind[w]
                     && !way_wb[w] && !young_ways[w];
      if (dir.way[w].state != LS_INVALID && dir.way[w].count != '0) prot = prot + 3'd1;
    end
    c.victim       = plru_victim(dir.plru, evictable, empty);
    // Wait for a way that is being emptied instead of evicting a second
    // line of the set. Without this the retried request finds the way
    // still busy and replaces a line in use, which is fetched again.
    c.victim_ok    = empty != '0 || (evictable != '0 && pending == '0);
    c.victim_tag   = dir.way[c.victim].tag;
    c.empty_any    = empty != '0;
    c.draining     = pending != '0;
    c.victim_dirty = empty == '0 && dir.way[c.victim].state == LS_DIRTY;
    c.prot3        = prot >= 3'(MAX_PROTECTED_WAYS);
    return c;
  endfunction

  // Ways of a set whose rows an eviction or a move still reads, in the
  // spare inserter or in S3 to S6
  function automatic logic [CACHE_WAYS-1:0] draining_ways(input set_t set);
    logic [CACHE_WAYS-1:0] d;
    pipe_op_t stage [5];
    stage = '{spare_mid, s3, s4, s5, s6};
    d = '0;
    for (int i = 0; i < 5; i++)
      if ((i == 0 ? spare_busy : stage[i].valid) && stage[i].rd && stage[i].set == set
          && stage[i].rd_loc.kind == LOC_WAY)
        d[stage[i].rd_loc.index[1:0]] = 1'b1;
    return d;
  endfunction

  logic [NUM_CLASSES-1:0] s1d_class, s2_class;
  cond_t                  s1d_cond, s2_cond;
  choice_t                s2_choice;
  logic                   redo_q;
  logic                   s2_fill_barred, s2_evict_barred;

  // Room left to protects. Prefetch fills hold at most two fill entries,
  // and while a demand request waits a protect takes one only beyond the
  // two kept for demand fills. A protect asks for an eviction only while
  // more than two write-back entries are free and not owed to an eviction.
  // The flags are taken a cycle ahead from registered state, counting the
  // operation leaving S2 as a taker, so that S2 reads them as flip-flops.
  localparam int FILL_RESERVE = 2;
  localparam int WB_RESERVE   = 2;
  logic [2:0] fill_spare, wb_spare;
  logic       fill_room_pass, fill_room_hold, wb_room_pass, wb_room_hold;
  always_comb begin
    fill_spare = '0;
    wb_spare   = '0;
    for (int f = 0; f < FILL_ENTRIES; f++)
      if (!fill_view[f].valid && !(act_valid_q && act_q.fill_alloc && act_q.fill_entry == 2'(f)))
        fill_spare = fill_spare + 3'd1;
    for (int e = 0; e < WB_ENTRIES; e++)
      if (wb_view[e].state == WB_FREE && !(act_valid_q && act_q.wb_alloc && act_q.wb_entry == 2'(e)))
        wb_spare = wb_spare + 3'd1;
    fill_room_hold = 4'(protect_fills) < 4'(FILL_ENTRIES - FILL_RESERVE)
                     && (!demand_waiting || 4'(fill_spare) > 4'(FILL_RESERVE));
    fill_room_pass = 4'(protect_fills) + 4'(s2.valid) < 4'(FILL_ENTRIES - FILL_RESERVE)
                     && (!demand_waiting || 4'(fill_spare) > 4'(FILL_RESERVE) + 4'(s2.valid));
    wb_room_hold   = 5'(wb_spare) > 5'(WB_RESERVE) + 5'(evict_owed);
    wb_room_pass   = 5'(wb_spare) > 5'(WB_RESERVE) + 5'(evict_owed) + 5'(s2.valid);
  end

  always_comb begin
    logic [CACHE_WAYS-1:0] match, hit;
    logic is_record;
    cond_t c;
    c = '0;
    for (int w = 0; w < CACHE_WAYS; w++) begin
      match[w] = s1d_dir.way[w].state != LS_INVALID && s1d_way_tag[w];
      hit[w]   = match[w] && line_valid(s1d_dir.way[w].state);
    end
    for (int w = CACHE_WAYS - 1; w >= 0; w--)
      if (match[w]) c.hit_way = 2'(w);
    c.match_any = match != '0;
    c.way_hit   = hit != '0;
    c.ovf_valid = s1d_ovf_hit && line_valid(ovf_state[s1d_ovf_index]);
    c.present   = c.way_hit || c.ovf_valid;
    c.has_loc   = c.match_any || (s1d_ovf_hit && ovf_state[s1d_ovf_index] != LS_INVALID);
    if (c.match_any) begin
      c.loc       = '{kind: LOC_WAY, index: 4'(c.hit_way)};
      c.cur_count = s1d_dir.way[c.hit_way].count;
      c.cur_state = s1d_dir.way[c.hit_way].state;
    end else begin
      c.loc       = '{kind: LOC_OVF, index: s1d_ovf_index};
      c.cur_count = ovf_count[s1d_ovf_index];
      c.cur_state = ovf_state[s1d_ovf_index];
    end
    c.count_max  = c.cur_count == count_t'(MAX_COUNT);
    c.count_zero = c.cur_count == '0;
    for (int e = WB_ENTRIES - 1; e >= 0; e--)
      if (s1d_wb_match[e]) begin c.wb_any = 1'b1; c.wb_index = 2'(e); end
    c.wb_merging = c.wb_any && wb_view[c.wb_index].merging;
    c.wb_rewrite = c.wb_any && wb_view[c.wb_index].state == WB_REWRITE;
    for (int f = FILL_ENTRIES - 1; f >= 0; f--)
      if (s1d_fill_match[f]) begin c.fill_any = 1'b1; c.fill_index = 2'(f); end
    is_record = s1d.req.kind == OP_RECIPIENT || s1d.req.kind == OP_ORIGINATOR;
    c.ev_hit   = c.present || (is_record && c.wb_merging);
    c.fill_loc = fill_view[s1d.ireq.request[1:0]].loc;
    s1d_cond = c;

    s1d_class = '0;
    if (s1d.internal) begin
      unique case (s1d.ireq.kind)
        IK_INSTALL: s1d_class[K_INSTALL] = 1'b1;
        IK_WB_DONE: s1d_class[K_WB_DONE] = 1'b1;
        IK_ALLOC:   s1d_class[s1d.ireq.demand ? K_ALLOC_DEMAND : K_ALLOC_PROTECT] = 1'b1;
        IK_EVICT:   s1d_class[K_EVICT] = 1'b1;
        default:    s1d_class[K_FLUSH] = 1'b1;
      endcase
    end else begin
      unique case (s1d.req.kind)
        OP_RECIPIENT, OP_ORIGINATOR, OP_BA_READ:
          if (c.present) s1d_class[K_PLAN] = 1'b1;
          else if (is_record && c.wb_merging && s1d_plan_on_wb) s1d_class[K_MERGE] = 1'b1;
          else s1d_class[K_MISS] = 1'b1;
        OP_ROW_READ:
          s1d_class[c.present ? K_ROW_READ : K_MISS] = 1'b1;
        OP_FETCH:
          s1d_class[c.present ? K_HIT : K_MISS] = 1'b1;
        OP_CLOSE:
          s1d_class[c.present ? K_CLOSE : K_MISS] = 1'b1;
        OP_PROTECT:   s1d_class[K_PROTECT] = 1'b1;
        OP_UNPROTECT: s1d_class[K_UNPROTECT] = 1'b1;
        OP_OPEN:      s1d_class[K_OPEN] = 1'b1;
        default:      s1d_class[K_HIT] = 1'b1;
      endcase
    end
  end

  // The choice is made from S1d's word. When S2 writes the same set as the
  // operation enters S2, S2 takes one more cycle to choose from its own
  // word before it decides.
  logic s2_uses_choice;
  assign s2_uses_choice = s2_class[K_MISS] || s2_class[K_PROTECT] || s2_class[K_OPEN]
                          || s2_class[K_ALLOC_DEMAND] || s2_class[K_ALLOC_PROTECT];
  assign s2_redo = s2.valid && redo_q && s2_uses_choice;

  // Only a protect and an open wait in S2 for the redo. Every other class
  // fires with a stale choice marked, reserves nothing and leaves its
  // request to the line engine, so that no miss holds the front end.
  assign s2_redo_hold = s2_class[K_PROTECT] || s2_class[K_OPEN];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_class  <= '0;
      s2_cond   <= '0;
      s2_choice <= '0;
      redo_q    <= 1'b0;
      s2_fill_barred  <= 1'b0;
      s2_evict_barred <= 1'b0;
    end else if (front_adv) begin
      s2_class  <= s1d_class;
      s2_cond   <= s1d_cond;
      s2_choice <= choose(s1d_dir, s1d_busy, s1d_behind, s1d_way_wb, s1d_young, draining_ways(s1d.set));
      redo_q    <= s2_fire && s1d.valid && s1d.set == s2.set;
      s2_fill_barred  <= (s1d_class[K_PROTECT] || s1d_class[K_ALLOC_PROTECT]) && !fill_room_pass;
      s2_evict_barred <= (s1d_class[K_PROTECT] || s1d_class[K_ALLOC_PROTECT]) && !wb_room_pass;
    end else begin
      s2_choice <= choose(s2_dir, s2_busy, s2_behind, s2_way_wb, s2_young, draining_ways(s2.set));
      redo_q    <= 1'b0;
      s2_fill_barred  <= (s2_class[K_PROTECT] || s2_class[K_ALLOC_PROTECT]) && !fill_room_hold;
      s2_evict_barred <= (s2_class[K_PROTECT] || s2_class[K_ALLOC_PROTECT]) && !wb_room_hold;
    end
  end

  // ---------------------------------------------------------------------------
  // S2: decision by class
  // ---------------------------------------------------------------------------
  typedef enum logic [1:0] {
    SEQ_PLAN  = 2'd0,   // row operations from the plan
    SEQ_ROWS  = 2'd1,   // rows 0 to 7 in order
    SEQ_MERGE = 2'd2,   // plan operations, then row 0 takes the new header
    SEQ_EVICT = 2'd3    // rows 0 to 7 copied, row 0 takes the header
  } seq_mode_e;

  typedef struct packed {
    pipe_op_t                 first;   // the operation for S3 in this cycle
    pipe_op_t                 mid;
    pipe_op_t                 fin;
    seq_mode_e                mode;
    logic [3:0]               count;
    s2_act_t                  act;
    set_dir_t                 dn;
    logic [OVF_LINES-1:0]     ovf_we;
    line_state_e              ovf_state;
    handle_t                  ovf_handle;
    count_t                   ovf_count;
    logic [NUM_COUNTERS-1:0]  ev;
  } dec_t;

  // Free fill entries, write-back entries and overflow lines. Other handles'
  // decisions take them, so they are picked in S2. The fill and write-back
  // entries are taken from the line engine state of the cycle before, less
  // the entry S2 took in that cycle, so that an entry freed in the last
  // cycle is seen one cycle late. The free overflow lines are kept exact.
  logic       fill_free_any, wb_free_any, ovf_free_any;
  logic [1:0] fill_free_index, wb_free_index;
  logic [3:0] ovf_free_index;
  logic [2:0] wb_free_count;
  logic       s2_fill_sent;
  logic [FILL_ENTRIES-1:0] fill_free_q, fill_free;
  logic [WB_ENTRIES-1:0]   wb_free_q, wb_free;

  always_comb begin
    fill_free = fill_free_q;
    wb_free   = wb_free_q;
    fill_free_any = 1'b0;
    fill_free_index = '0;
    for (int f = FILL_ENTRIES - 1; f >= 0; f--)
      if (fill_free[f]) begin fill_free_any = 1'b1; fill_free_index = 2'(f); end
    wb_free_any = 1'b0;
    wb_free_index = '0;
    wb_free_count = '0;
    for (int e = WB_ENTRIES - 1; e >= 0; e--)
      if (wb_free[e]) begin
        wb_free_any = 1'b1; wb_free_index = 2'(e); wb_free_count = wb_free_count + 3'd1;
      end
    // An overflow line that an eviction still copies is not free yet
    ovf_free_any = 1'b0;
    ovf_free_index = '0;
    for (int e = OVF_LINES - 1; e >= 0; e--)
      if (ovf_free[e] && !(spare_busy && spare_mid.rd_loc.kind == LOC_OVF && spare_mid.rd_loc.index == 4'(e))) begin
        ovf_free_any = 1'b1; ovf_free_index = 4'(e);
      end
    s2_fill_sent = fill_view[s2_cond.fill_index].sent;
  end

  // Location for a handle that has none: the overflow store for a fourth
  // protected way, else an invalid way, else a clean victim. A dirty victim
  // is evicted first and the request tries again.
  logic rs_protect, rs_use_ovf, rs_noroom, rs_have_ovf, rs_have_way, rs_have, rs_evict;
  loc_t rs_loc;
  always_comb begin
    rs_protect  = s2_class[K_PROTECT] || s2_class[K_ALLOC_PROTECT];
    rs_use_ovf  = rs_protect && s2_choice.prot3;
    rs_noroom   = rs_use_ovf && !ovf_free_any && !s2_redo;
    rs_have_ovf = rs_use_ovf && ovf_free_any && fill_free_any && !s2_fill_barred && !s2_redo;
    rs_evict    = !rs_use_ovf && s2_choice.victim_ok && s2_choice.victim_dirty && !s2_evict_barred && !s2_redo;
    rs_have_way = !rs_use_ovf && s2_choice.victim_ok && !s2_choice.victim_dirty && fill_free_any
                  && !s2_fill_barred && !s2_redo;
    rs_have     = rs_have_ovf || rs_have_way;
    rs_loc      = rs_have_ovf ? '{kind: LOC_OVF, index: ovf_free_index}
                              : '{kind: LOC_WAY, index: {2'b00, s2_choice.victim}};
  end

  assign s2_may_retag = s2_uses_choice;
  always_comb begin
    s2_retag = '0;
    s2_retag[s2_choice.victim] = 1'b1;
  end

  function automatic dec_t reserve(input dec_t d0, input logic protect, input logic internal);
    dec_t d;
    d = d0;
    if (rs_have_ovf) begin
      d.ovf_we[ovf_free_index] = 1'b1;
      d.ovf_handle = s2.handle;
      d.ovf_state  = LS_FILLING;
      d.ovf_count  = 4'd1;
      d.ev[CG_OVF_INSTALLS] = 1'b1;
    end
    if (rs_evict) begin
      d.act.evict_request = 1'b1;
      d.act.evict_handle  = handle_of(s2.set, s2_choice.victim_tag);
      d.act.evict_loc     = '{kind: LOC_WAY, index: {2'b00, s2_choice.victim}};
    end
    if (rs_have_way) begin
      if (!s2_choice.empty_any) d.ev[CG_EVICTIONS] = 1'b1;
      d.dn.way[s2_choice.victim].tag   = tag_of(s2.handle);
      d.dn.way[s2_choice.victim].state = LS_FILLING;
      d.dn.way[s2_choice.victim].count = protect ? 4'd1 : 4'd0;
      d.dn.plru = plru_touch(s2_dir.plru, s2_choice.victim);
    end
    if (rs_have) begin
      d.act.fill_alloc   = 1'b1;
      d.act.fill_entry   = fill_free_index;
      d.act.fill_loc     = rs_loc;
      d.act.fill_demand  = !protect;
      d.act.fill_from_wb = s2_cond.wb_any && !s2_cond.wb_rewrite;
      d.act.fill_wb      = s2_cond.wb_index;
    end
    if (internal) begin
      if (rs_have || rs_noroom) d.act.alloc_done = 1'b1;
      else begin
        d.act.alloc_retry     = 1'b1;
        d.act.alloc_no_victim = !s2_choice.victim_ok && !s2_choice.draining && !s2_redo;
        d.act.push_demand     = !protect;
        d.act.push_protect    = protect;
      end
      if (protect && (rs_have || rs_noroom)) begin
        d.fin.resp = 1'b1;
        d.fin.last = 1'b1;
      end
    end else if (protect) begin
      if (!rs_have && !rs_noroom) begin
        d.fin.resp = 1'b0;
        d.act.push_protect = 1'b1;
      end
    end else if (!rs_have) begin
      d.act.push_demand = 1'b1;
    end
    if (protect && rs_noroom) begin
      d.fin.status = RS_NOROOM;
      d.ev[CG_UNPROTECTED] = 1'b1;
    end
    return d;
  endfunction

  // A miss is answered at once and its fill found, started or queued
  function automatic dec_t miss(input dec_t d0, input logic internal);
    dec_t d;
    d = d0;
    d.fin.status = RS_MISS;
    if (s2_cond.has_loc) begin
      if (s2_cond.fill_any && !s2_fill_sent) begin
        d.act.fill_upgrade       = 1'b1;
        d.act.fill_upgrade_entry = s2_cond.fill_index;
      end
    end else if (!s2_cond.wb_rewrite) begin
      d = reserve(d, 1'b0, internal);
    end
    return d;
  endfunction

  // A protect's line in a way, unprotected in a set with three protected
  // ways, is copied into a free overflow line
  function automatic dec_t overflow_move(input dec_t d0);
    dec_t d;
    loc_t l;
    d = d0;
    l = '{kind: LOC_OVF, index: ovf_free_index};
    d.mode        = SEQ_ROWS;
    d.count       = 4'd8;
    d.mid.rd      = 1'b1;
    d.mid.wr      = 1'b1;
    d.mid.wr_loc  = l;
    d.mid.hdr_loc = l;
    d.mid.mod     = MOD_PASS;
    d.fin         = d.mid;
    d.fin.hdr_wr  = 1'b1;
    d.fin.resp    = 1'b1;
    d.fin.last    = 1'b1;
    d.dn.way[s2_cond.hit_way].state = LS_INVALID;
    d.dn.way[s2_cond.hit_way].count = '0;
    d.ovf_we[ovf_free_index] = 1'b1;
    d.ovf_state = s2_cond.cur_state;
    d.ovf_count = 4'd1;
    d.ev[CG_OVF_INSTALLS] = 1'b1;
    return d;
  endfunction

  pipe_op_t   d_first, d_mid, d_end;
  seq_mode_e  d_mode;
  // Outputs of the full decision, for the check of the first operation and
  // the inserter templates
  /* verilator lint_off UNUSEDSIGNAL */
  pipe_op_t   full_first, full_mid, full_end;
  seq_mode_e  full_mode;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0] d_count;
  row_ops_t   d_ops;
  s2_act_t    d_act;
  logic [NUM_COUNTERS-1:0] d_events;
  logic       plan_ok;

  // Apply a partial originator record too, and answer with its status
  assign plan_ok = (plan_status == RS_DONE || plan_status == RS_PARTIAL) && plan_count != '0;

  // Entries S2 takes leave the free lists at once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_free_q <= '0;
      wb_free_q   <= '0;
    end else begin
      for (int f = 0; f < FILL_ENTRIES; f++)
        fill_free_q[f] <= !fill_view[f].valid && !(s2_fire && d_act.fill_alloc && d_act.fill_entry == 2'(f))
                          && !(act_valid_q && act_q.fill_alloc && act_q.fill_entry == 2'(f));
      for (int e = 0; e < WB_ENTRIES; e++)
        wb_free_q[e] <= wb_view[e].state == WB_FREE && !(s2_fire && d_act.wb_alloc && d_act.wb_entry == 2'(e))
                        && !(act_valid_q && act_q.wb_alloc && act_q.wb_entry == 2'(e));
    end
  end

  always_comb begin
    dec_t        dflt, ext, sel, seq;
    dec_t        k [NUM_CLASSES];
    dec_t        q [NUM_CLASSES];
    // Presence details that only the class needed
    /* verilator lint_off UNUSEDSIGNAL */
    cond_t       c;
    /* verilator lint_on UNUSEDSIGNAL */
    pipe_op_t    base;
    header_t     h;
    loc_t        l;
    loc_t        t_loc;
    line_state_e t_state;
    handle_t     t_handle;
    count_t      t_count;
    logic        t_busy, flush_op, gone, can_move, uses, alone, from_wb, noroom;
    logic [1:0]  e;

    c        = s2_cond;
    h        = '0;
    l        = '0;
    from_wb  = 1'b0;
    noroom   = 1'b0;
    e        = '0;

    base           = '0;
    base.valid     = 1'b1;
    base.requester = s2.requester;
    base.tag       = s2.req.tag;
    base.kind      = s2.req.kind;
    base.handle    = s2.handle;
    base.set       = s2.set;
    base.rd_loc    = c.loc;
    base.wr_loc    = c.loc;
    base.hdr_loc   = c.loc;
    base.header    = s2_cur_hdr;
    base.base_sn   = s2.req.base_sn;
    base.status    = RS_DONE;

    dflt            = '0;
    dflt.mid        = base;
    dflt.fin        = base;
    dflt.mode       = SEQ_PLAN;
    dflt.count      = 4'd1;
    dflt.dn         = s2_dir;
    dflt.ovf_state  = LS_INVALID;
    dflt.ovf_handle = s2.handle;
    dflt.act.fill_handle    = s2.handle;
    dflt.act.push_handle    = s2.handle;
    dflt.act.push_requester = s2.requester;
    dflt.act.push_tag       = s2.req.tag;
    dflt.act.fill_demand    = 1'b1;

    // Requests from the requesters answer in their last operation
    ext          = dflt;
    ext.fin.resp = 1'b1;
    ext.fin.last = 1'b1;
    if (s2.req.kind != OP_NOP) ext.ev[c.ev_hit ? CG_HITS : CG_MISSES] = 1'b1;

    // Each class's sequence of more than one row is built in q apart from
    // the conditions that choose it. Only the inserter templates take q,
    // and they are read only while a sequence runs, so their select stays
    // clear of those conditions.
    for (int i = 0; i < NUM_CLASSES; i++) begin
      k[i] = dflt;
      q[i] = dflt;
    end

    // Record or BA read on a present line
    q[K_PLAN]            = ext;
    q[K_PLAN].mid.rd     = 1'b1;
    q[K_PLAN].mid.mod    = MOD_PLAN;
    q[K_PLAN].mid.header = plan_header;
    if (s2.req.kind == OP_BA_READ) begin
      q[K_PLAN].mid.resp = 1'b1;
      q[K_PLAN].fin      = q[K_PLAN].mid;
      q[K_PLAN].fin.last = 1'b1;
    end else begin
      q[K_PLAN].mid.wr     = 1'b1;
      q[K_PLAN].fin        = q[K_PLAN].mid;
      q[K_PLAN].fin.resp   = 1'b1;
      q[K_PLAN].fin.last   = 1'b1;
      q[K_PLAN].fin.status = plan_status;
      q[K_PLAN].fin.hdr_wr = 1'b1;
    end
    k[K_PLAN] = ext;
    if (!plan_ok) k[K_PLAN].fin.status = plan_status;
    else begin
      k[K_PLAN].count = {1'b0, plan_count};
      k[K_PLAN].mid   = q[K_PLAN].mid;
      k[K_PLAN].fin   = q[K_PLAN].fin;
      if (c.way_hit) k[K_PLAN].dn.plru = plru_touch(s2_dir.plru, c.hit_way);
      if (s2.req.kind != OP_BA_READ) begin
        if (c.way_hit) k[K_PLAN].dn.way[c.hit_way].state = LS_DIRTY;
        else begin
          k[K_PLAN].ovf_we[c.loc.index] = 1'b1;
          k[K_PLAN].ovf_state = LS_DIRTY;
          k[K_PLAN].ovf_count = c.cur_count;
        end
      end
    end

    // Merge into the write-back entry, then refresh its row 0
    l = '{kind: LOC_WB, index: {2'b00, c.wb_index}};
    q[K_MERGE]             = ext;
    q[K_MERGE].mode        = SEQ_MERGE;
    q[K_MERGE].mid.rd      = 1'b1;
    q[K_MERGE].mid.wr      = 1'b1;
    q[K_MERGE].mid.rd_loc  = l;
    q[K_MERGE].mid.wr_loc  = l;
    q[K_MERGE].mid.hdr_loc = l;
    q[K_MERGE].mid.wb_out  = 1'b1;
    q[K_MERGE].mid.mod     = MOD_PLAN;
    q[K_MERGE].mid.header  = plan_header;
    q[K_MERGE].fin         = q[K_MERGE].mid;
    q[K_MERGE].fin.mod     = MOD_ROW0;
    q[K_MERGE].fin.prev_header = 1'b1;
    q[K_MERGE].fin.hdr_wr  = 1'b1;
    q[K_MERGE].fin.resp    = 1'b1;
    q[K_MERGE].fin.last    = 1'b1;
    q[K_MERGE].fin.status  = plan_status;
    k[K_MERGE] = ext;
    k[K_MERGE].fin.header = wb_view[c.wb_index].header;
    if (!plan_ok) k[K_MERGE].fin.status = plan_status;
    else begin
      k[K_MERGE].mode  = q[K_MERGE].mode;
      k[K_MERGE].count = {1'b0, plan_count} + 4'd1;
      k[K_MERGE].mid   = q[K_MERGE].mid;
      k[K_MERGE].fin   = q[K_MERGE].fin;
      k[K_MERGE].act.wb_rows_entry = c.wb_index;
      k[K_MERGE].act.wb_merge      = 1'b1;
      k[K_MERGE].ev[CG_MERGES]     = 1'b1;
    end

    k[K_MISS] = miss(ext, 1'b0);

    // Lookups, fetches and no-operations answer alone
    k[K_HIT] = ext;
    if (s2.req.kind == OP_LOOKUP && !c.present) k[K_HIT].fin.status = RS_MISS;

    k[K_ROW_READ] = ext;
    k[K_ROW_READ].fin.rd  = 1'b1;
    k[K_ROW_READ].fin.row = s2.req.row;
    k[K_ROW_READ].fin.mod = (s2.req.row == 3'd0) ? MOD_ROW0 : MOD_NONE;
    if (c.way_hit) k[K_ROW_READ].dn.plru = plru_touch(s2_dir.plru, c.hit_way);

    k[K_CLOSE] = ext;
    k[K_CLOSE].fin.header.open = 1'b0;
    k[K_CLOSE].fin.hdr_wr = 1'b1;
    if (c.way_hit) k[K_CLOSE].dn.way[c.hit_way].state = LS_DIRTY;
    else begin
      k[K_CLOSE].ovf_we[c.loc.index] = 1'b1;
      k[K_CLOSE].ovf_state = LS_DIRTY;
      k[K_CLOSE].ovf_count = c.cur_count;
    end

    // Protect: count up, move the fourth protected way to the overflow
    // store, refuse, or reserve a location
    q[K_PROTECT] = overflow_move(ext);
    k[K_PROTECT] = ext;
    if (c.has_loc) begin
      noroom = c.count_max;
      if (!c.way_hit && c.match_any && c.count_zero && s2_choice.prot3) begin
        // A filling way cannot be moved yet, so wait for the install
        k[K_PROTECT].fin.resp        = 1'b0;
        k[K_PROTECT].act.push_protect = 1'b1;
      end else if (!noroom && c.way_hit && c.count_zero && s2_choice.prot3) begin
        if (!ovf_free_any) noroom = 1'b1;
        else k[K_PROTECT] = overflow_move(k[K_PROTECT]);
      end else if (!noroom) begin
        if (c.match_any) k[K_PROTECT].dn.way[c.hit_way].count = c.cur_count + 1'b1;
        else begin
          k[K_PROTECT].ovf_we[c.loc.index] = 1'b1;
          k[K_PROTECT].ovf_state = c.cur_state;
          k[K_PROTECT].ovf_count = c.cur_count + 1'b1;
        end
      end
      if (noroom) begin
        k[K_PROTECT].fin.status = RS_NOROOM;
        k[K_PROTECT].ev[CG_UNPROTECTED] = 1'b1;
      end
    end else begin
      k[K_PROTECT] = reserve(ext, 1'b1, 1'b0);
    end

    k[K_UNPROTECT] = ext;
    if (c.has_loc && !c.count_zero) begin
      if (c.match_any) k[K_UNPROTECT].dn.way[c.hit_way].count = c.cur_count - 1'b1;
      else if (c.cur_count == 4'd1 && c.cur_state == LS_CLEAN) begin
        k[K_UNPROTECT].ovf_we[c.loc.index] = 1'b1;
        k[K_UNPROTECT].ovf_state = LS_INVALID;
      end else begin
        k[K_UNPROTECT].ovf_we[c.loc.index] = 1'b1;
        k[K_UNPROTECT].ovf_state = c.cur_state;
        k[K_UNPROTECT].ovf_count = c.cur_count - 1'b1;
        if (c.cur_count == 4'd1) begin
          k[K_UNPROTECT].act.ovf_leave      = 1'b1;
          k[K_UNPROTECT].act.ovf_leave_line = c.loc.index;
          k[K_UNPROTECT].act.evict_handle   = s2.handle;
        end
      end
    end

    // Open: rows cleared, row 0 from the header, every count row read as
    // initialized
    h           = s2.req.open_header;
    h.open      = 1'b1;
    h.bad       = 1'b0;
    h.high_sn   = h.win_start - 1'b1;
    h.zero_from = {4{ZERO_FROM_NONE}};
    l = c.present ? c.loc : '{kind: LOC_WAY, index: {2'b00, s2_choice.victim}};
    q[K_OPEN]             = ext;
    q[K_OPEN].mode        = SEQ_ROWS;
    q[K_OPEN].mid.wr      = 1'b1;
    q[K_OPEN].mid.wr_loc  = l;
    q[K_OPEN].mid.hdr_loc = l;
    q[K_OPEN].mid.mod     = MOD_OPEN;
    q[K_OPEN].mid.header  = h;
    q[K_OPEN].fin         = q[K_OPEN].mid;
    q[K_OPEN].fin.resp    = 1'b1;
    q[K_OPEN].fin.last    = 1'b1;
    q[K_OPEN].fin.hdr_wr  = 1'b1;
    // Wake records parked on a demand request that is still waiting for a
    // location, since the open has now made the line valid
    q[K_OPEN].fin.wake    = 1'b1;
    k[K_OPEN] = ext;
    if (h.size_code > ((h.role == ROLE_ORIGINATOR) ? 3'd2 : 3'd4)) begin
      k[K_OPEN].fin.status = RS_KEY;
    end else if (c.present || (!c.has_loc && !c.wb_any && s2_choice.victim_ok && !s2_choice.victim_dirty)) begin
      k[K_OPEN].mode  = q[K_OPEN].mode;
      k[K_OPEN].count = 4'd8;
      k[K_OPEN].mid   = q[K_OPEN].mid;
      k[K_OPEN].fin   = q[K_OPEN].fin;
      if (l.kind == LOC_WAY) begin
        if (!c.present && !s2_choice.empty_any) k[K_OPEN].ev[CG_EVICTIONS] = 1'b1;
        k[K_OPEN].dn.way[l.index[1:0]].tag   = tag_of(s2.handle);
        k[K_OPEN].dn.way[l.index[1:0]].state = LS_DIRTY;
        if (!c.present) k[K_OPEN].dn.way[l.index[1:0]].count = '0;
        k[K_OPEN].dn.plru = plru_touch(s2_dir.plru, l.index[1:0]);
      end else begin
        k[K_OPEN].ovf_we[l.index] = 1'b1;
        k[K_OPEN].ovf_state = LS_DIRTY;
        k[K_OPEN].ovf_count = c.cur_count;
      end
    end else begin
      k[K_OPEN] = miss(ext, 1'b0);
    end

    // Install of a completed fill. A line with an uncorrectable row is
    // installed dirty, so that it is written back with bad set.
    l       = c.fill_loc;
    from_wb = s2.ireq.keep;
    k[K_INSTALL].mode        = SEQ_ROWS;
    k[K_INSTALL].count       = 4'd8;
    k[K_INSTALL].mid.rd      = from_wb;
    k[K_INSTALL].mid.rd_loc  = '{kind: LOC_WB, index: {2'b00, s2.ireq.entry}};
    k[K_INSTALL].mid.wr      = 1'b1;
    k[K_INSTALL].mid.wr_loc  = l;
    k[K_INSTALL].mid.hdr_loc = l;
    k[K_INSTALL].mid.mod     = from_wb ? MOD_PASS : MOD_FILL;
    k[K_INSTALL].mid.header  = wb_view[s2.ireq.entry].header;
    k[K_INSTALL].fin            = k[K_INSTALL].mid;
    k[K_INSTALL].fin.hdr_wr     = 1'b1;
    k[K_INSTALL].fin.wake       = 1'b1;
    k[K_INSTALL].fin.done_event = 1'b1;
    k[K_INSTALL].act.fill_installed       = 1'b1;
    k[K_INSTALL].act.fill_installed_entry = s2.ireq.request[1:0];
    if (from_wb) begin
      k[K_INSTALL].act.wb_serve      = 1'b1;
      k[K_INSTALL].act.wb_rows_entry = s2.ireq.entry;
    end
    if (l.kind == LOC_WAY) begin
      k[K_INSTALL].dn.way[l.index[1:0]].state = (from_wb || stage_bad) ? LS_DIRTY : LS_CLEAN;
      k[K_INSTALL].dn.plru = plru_touch(s2_dir.plru, l.index[1:0]);
    end else begin
      k[K_INSTALL].ovf_we[l.index] = 1'b1;
      k[K_INSTALL].ovf_state = (from_wb || stage_bad) ? LS_DIRTY : LS_CLEAN;
      k[K_INSTALL].ovf_count = ovf_count[l.index];
      if (ovf_count[l.index] == '0) begin
        k[K_INSTALL].act.ovf_leave      = 1'b1;
        k[K_INSTALL].act.ovf_leave_line = l.index;
        k[K_INSTALL].act.evict_handle   = s2.handle;
      end
    end

    q[K_INSTALL] = k[K_INSTALL];

    // Write completion: rewrite once, wait for the fill it serves, or free
    e = s2.ireq.entry;
    k[K_WB_DONE].act.wb_entry = e;
    if (wb_view[e].pinned) k[K_WB_DONE].act.wb_done_retry = 1'b1;
    else if (wb_view[e].state == WB_ISSUED && wb_view[e].merging && wb_mai[e]) begin
      k[K_WB_DONE].act.wb_done_rewrite = 1'b1;
      k[K_WB_DONE].ev[CG_REWRITES] = 1'b1;
    end else begin
      k[K_WB_DONE].act.wb_done_free = 1'b1;
      k[K_WB_DONE].fin.wake = 1'b1;
    end

    // A waiting demand request finds its line, or a location
    if (c.has_loc || c.wb_rewrite) begin
      k[K_ALLOC_DEMAND].act.alloc_done = 1'b1;
      if (c.fill_any && !s2_fill_sent) begin
        k[K_ALLOC_DEMAND].act.fill_upgrade       = 1'b1;
        k[K_ALLOC_DEMAND].act.fill_upgrade_entry = c.fill_index;
      end
    end else begin
      k[K_ALLOC_DEMAND] = reserve(dflt, 1'b0, 1'b1);
    end

    // A waiting protect answers its requester when it is resolved
    k[K_ALLOC_PROTECT].mid.requester = s2.ireq.requester;
    k[K_ALLOC_PROTECT].mid.tag       = s2.ireq.tag;
    k[K_ALLOC_PROTECT].mid.kind      = OP_PROTECT;
    k[K_ALLOC_PROTECT].fin           = k[K_ALLOC_PROTECT].mid;
    k[K_ALLOC_PROTECT].act.push_requester = s2.ireq.requester;
    k[K_ALLOC_PROTECT].act.push_tag       = s2.ireq.tag;
    k[K_ALLOC_PROTECT].act.fill_demand    = 1'b0;
    q[K_ALLOC_PROTECT] = overflow_move(k[K_ALLOC_PROTECT]);
    // A line that must move waits for a try under the S0 rule, because the
    // move is a spare-cycle sequence
    if (c.has_loc && (s2_redo || (!c.way_hit && c.match_any && c.count_zero && s2_choice.prot3)
                      || (c.way_hit && c.count_zero && s2_choice.prot3 && ovf_free_any && !s2.ireq.move))) begin
      k[K_ALLOC_PROTECT].act.alloc_retry  = 1'b1;
      k[K_ALLOC_PROTECT].act.push_protect = 1'b1;
      k[K_ALLOC_PROTECT].act.push_move    = c.way_hit;
    end else if (c.has_loc) begin
      k[K_ALLOC_PROTECT].act.alloc_done = 1'b1;
      k[K_ALLOC_PROTECT].fin.resp = 1'b1;
      k[K_ALLOC_PROTECT].fin.last = 1'b1;
      if (c.count_max || (c.match_any && c.count_zero && s2_choice.prot3 && !ovf_free_any)) begin
        k[K_ALLOC_PROTECT].fin.status = RS_NOROOM;
        k[K_ALLOC_PROTECT].ev[CG_UNPROTECTED] = 1'b1;
      end else if (c.way_hit && c.count_zero && s2_choice.prot3)
        k[K_ALLOC_PROTECT] = overflow_move(k[K_ALLOC_PROTECT]);
      else if (c.match_any) k[K_ALLOC_PROTECT].dn.way[c.hit_way].count = c.cur_count + 1'b1;
      else begin
        k[K_ALLOC_PROTECT].ovf_we[c.loc.index] = 1'b1;
        k[K_ALLOC_PROTECT].ovf_state = c.cur_state;
        k[K_ALLOC_PROTECT].ovf_count = c.cur_count + 1'b1;
      end
    end else begin
      k[K_ALLOC_PROTECT] = reserve(k[K_ALLOC_PROTECT], 1'b1, 1'b1);
    end

    // The line an eviction or a flush visit works on, from the live state
    t_loc = s2.ireq.loc;
    if (t_loc.kind == LOC_OVF) begin
      t_state  = ovf_state[t_loc.index];
      t_handle = ovf_handle[t_loc.index];
      t_count  = ovf_count[t_loc.index];
      t_busy   = s2_ovf_busy;
    end else begin
      t_state  = s2_dir.way[t_loc.index[1:0]].state;
      t_handle = handle_of(s2.set, s2_dir.way[t_loc.index[1:0]].tag);
      t_count  = s2_dir.way[t_loc.index[1:0]].count;
      t_busy   = s2_busy[t_loc.index[1:0]] || s2_behind[t_loc.index[1:0]];
    end

    // Eviction: copy a dirty line into a free write-back entry
    flush_op = s2.requester == 4'(REQ_FLUSH);
    gone = !line_valid(t_state) || t_handle != s2.handle
           || (!s2.ireq.keep && t_count != '0) || (s2.ireq.keep && t_state == LS_CLEAN);
    can_move = wb_free_any && !c.wb_any && wb_room_evict && (!flush_op || wb_free_count >= 3'd2);
    l = '{kind: LOC_WB, index: {2'b00, wb_free_index}};
    q[K_EVICT].mode        = SEQ_EVICT;
    q[K_EVICT].mid.rd      = 1'b1;
    q[K_EVICT].mid.rd_loc  = t_loc;
    q[K_EVICT].mid.wr      = 1'b1;
    q[K_EVICT].mid.wr_loc  = l;
    q[K_EVICT].mid.wb_out  = 1'b1;
    q[K_EVICT].mid.mod     = MOD_PASS;
    q[K_EVICT].mid.header  = s2_t_hdr;
    q[K_EVICT].fin         = q[K_EVICT].mid;
    if (gone) begin
      k[K_EVICT].act.evict_done = 1'b1;
      k[K_EVICT].act.flush_next = flush_op;
    end else if (t_state == LS_CLEAN) begin
      k[K_EVICT].act.evict_done = 1'b1;
      k[K_EVICT].act.flush_next = flush_op;
      if (t_loc.kind == LOC_WAY) k[K_EVICT].dn.way[t_loc.index[1:0]].state = LS_INVALID;
      else begin
        k[K_EVICT].ovf_we[t_loc.index] = 1'b1;
        k[K_EVICT].ovf_state = LS_INVALID;
      end
      k[K_EVICT].ev[CG_EVICTIONS] = 1'b1;
    end else if (can_move) begin
      k[K_EVICT].mode        = q[K_EVICT].mode;
      k[K_EVICT].count       = 4'd8;
      k[K_EVICT].mid         = q[K_EVICT].mid;
      k[K_EVICT].fin         = q[K_EVICT].fin;
      k[K_EVICT].act.wb_alloc      = 1'b1;
      k[K_EVICT].act.wb_entry      = wb_free_index;
      k[K_EVICT].act.wb_handle     = s2.handle;
      k[K_EVICT].act.wb_header     = s2_t_hdr;
      k[K_EVICT].act.wb_merging    = !s2.ireq.keep;
      k[K_EVICT].act.wb_flush      = s2.ireq.radio;
      k[K_EVICT].act.wb_flush_own  = flush_op;
      k[K_EVICT].act.wb_rows_entry = wb_free_index;
      k[K_EVICT].act.evict_done    = 1'b1;
      k[K_EVICT].act.flush_next    = flush_op;
      if (t_loc.kind == LOC_WAY)
        k[K_EVICT].dn.way[t_loc.index[1:0]].state = s2.ireq.keep ? LS_CLEAN : LS_INVALID;
      else begin
        k[K_EVICT].ovf_we[t_loc.index] = 1'b1;
        k[K_EVICT].ovf_state = s2.ireq.keep ? LS_CLEAN : LS_INVALID;
        k[K_EVICT].ovf_count = t_count;
      end
      if (!s2.ireq.keep) k[K_EVICT].ev[CG_EVICTIONS] = 1'b1;
    end else begin
      k[K_EVICT].act.evict_retry = !flush_op;
      k[K_EVICT].act.flush_retry = flush_op;
      if (!flush_op && t_loc.kind == LOC_OVF) begin
        k[K_EVICT].act.ovf_leave      = 1'b1;
        k[K_EVICT].act.ovf_leave_line = t_loc.index;
        k[K_EVICT].act.evict_handle   = s2.handle;
      end
    end

    // Flush visit: writes no row and holds no lock, so it leaves no
    // operation behind
    k[K_FLUSH].mid.valid = 1'b0;
    k[K_FLUSH].fin.valid = 1'b0;
    uses  = s2_t_hdr.link_mask[s2.ireq.radio];
    alone = s2_t_hdr.link_mask == 4'(1 << s2.ireq.radio);
    if (t_state == LS_INVALID) k[K_FLUSH].act.flush_next = 1'b1;
    else if (t_state == LS_FILLING || t_busy || s2_t_new) k[K_FLUSH].act.flush_retry = 1'b1;
    else if (!uses) k[K_FLUSH].act.flush_next = 1'b1;
    else if (alone) begin
      if (t_count != '0) k[K_FLUSH].act.flush_retry = 1'b1;
      else if (t_state == LS_CLEAN) begin
        k[K_FLUSH].act.flush_next = 1'b1;
        if (t_loc.kind == LOC_WAY) k[K_FLUSH].dn.way[t_loc.index[1:0]].state = LS_INVALID;
        else begin
          k[K_FLUSH].ovf_we[t_loc.index] = 1'b1;
          k[K_FLUSH].ovf_state = LS_INVALID;
        end
      end else begin
        k[K_FLUSH].act.flush_evict  = 1'b1;
        k[K_FLUSH].act.flush_handle = t_handle;
        k[K_FLUSH].act.flush_keep   = 1'b0;
      end
    end else if (t_state == LS_DIRTY) begin
      k[K_FLUSH].act.flush_evict  = 1'b1;
      k[K_FLUSH].act.flush_handle = t_handle;
      k[K_FLUSH].act.flush_keep   = 1'b1;
    end else k[K_FLUSH].act.flush_next = 1'b1;

    // Build each class's first operation before the select, so that the
    // sequence length is not in front of the S3 register, then select the
    // outputs of the operation's class by AND-OR
    sel = '0;
    seq = '0;
    for (int i = 0; i < NUM_CLASSES; i++) begin
      k[i].first = seq_op(k[i].mid, k[i].fin, k[i].mode, plan_ops, 4'd0, k[i].count);
      if (s2_class[i]) begin
        sel = sel | k[i];
        seq = seq | q[i];
      end
    end
    d_first      = sel.first;

    d_mid        = seq.mid;
    d_end        = seq.fin;
    d_mode       = seq.mode;
    full_first   = sel.first;
    full_mid     = sel.mid;
    full_end     = sel.fin;
    full_mode    = sel.mode;
    d_count      = sel.count;
    d_ops        = plan_ops;
    d_act        = sel.act;
    d_dir        = sel.dn;
    d_ovf_we     = sel.ovf_we;
    d_ovf_state  = sel.ovf_state;
    d_ovf_handle = sel.ovf_handle;
    d_ovf_count  = sel.ovf_count;
    d_events     = sel.ev;

    // Take the fields that every class copies from S2 straight from its
    // registers. Through the class select, synthesis merged them into the
    // decision logic and built them as deep as the decision itself.
    d_first.handle  = s2.handle;
    d_first.set     = s2.set;
    d_first.base_sn = s2.req.base_sn;
    d_mid.valid     = 1'b1;
    d_mid.handle    = s2.handle;
    d_mid.set       = s2.set;
    d_mid.base_sn   = s2.req.base_sn;
    d_end.valid     = 1'b1;
    d_end.handle    = s2.handle;
    d_end.set       = s2.set;
    d_end.base_sn   = s2.req.base_sn;
  end

`ifndef SYNTHESIS
  // Compare the first operation with the full decision whenever S2 fires,
  // and the inserter templates whenever a sequence of more than one row
  // starts
  always_ff @(posedge clk or negedge rst_n)
    if (rst_n && s2_fire && (d_first != full_first
        || (d_count > 4'd1 && (d_mid != full_mid || d_end != full_end || d_mode != full_mode))))
      $error("session_cache: S2 outcome of class %b differs from the full decision", s2_class);
`endif

  // A merge waits in S2 until the line buffer has room for its longest
  // sequence
  assign s2_stall = s2.valid && s2_class[K_MERGE] && !wb_room_merge;

  // ---------------------------------------------------------------------------
  // Inserter: further row operations go straight into S3 while S0 to S2 hold
  // ---------------------------------------------------------------------------
  logic       ins_busy;
  logic [3:0] ins_k, ins_n, ins_left;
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

  // Spare-cycle inserter: the further rows of an eviction, an open or an
  // overflow move go into S3 only in cycles in which S2 fires nothing and
  // no other sequence is being inserted. These rows need no context from
  // row_modify, so other operations may come between them.
  logic       spare_step;
  logic [3:0] spare_k, spare_n, spare_left;
  seq_mode_e  spare_mode;

  assign s2_spare     = s2_class[K_EVICT] || s2_class[K_OPEN] || s2_class[K_PROTECT]
                        || (s2_class[K_ALLOC_PROTECT] && s2.ireq.move);
  assign spare_handle = spare_mid.handle;
  assign spare_step   = spare_busy && !ins_busy && !s2_fire;

  pipe_op_t     s3_in;
  row_op_t      s3_rop_in;
  record_bits_t s3_bits_in;
  logic         s3_load;

  // Select the inserters' row from registers alone, so that the S2
  // decision passes one mux on its way into S3
  pipe_op_t     ins_row;
  row_op_t      ins_rop;
  record_bits_t ins_row_bits;

  always_comb begin
    if (ins_busy) begin
      ins_row      = seq_op(ins_mid, ins_end, ins_mode, ins_ops, ins_k, ins_n);
      ins_rop      = ins_ops[ins_k[2:0]];
      ins_row_bits = ins_bits;
    end else begin
      ins_row      = seq_op(spare_mid, spare_end, spare_mode, '0, spare_k, spare_n);
      ins_rop      = '0;
      ins_row_bits = '0;
    end

    if (s2_fire) begin
      s3_in      = d_first;
      s3_rop_in  = d_ops[0];
      s3_bits_in = plan_bits;
    end else begin
      s3_in      = ins_row;
      s3_rop_in  = ins_rop;
      s3_bits_in = ins_row_bits;
    end
    s3_load = ins_busy || s2_fire || spare_busy;
  end

`ifndef SYNTHESIS
  // Check the S0 rule, which keeps a second spare-cycle sequence out of S2
  // while the spare inserter holds one, so S2 needs no hold for it. The
  // check is sensitive to the reset like the flip-flops, because lint
  // rejects the reset net read as data in a plain clocked block.
  always_ff @(posedge clk or negedge rst_n)
    if (rst_n && s2.valid && s2_spare && spare_busy && !ins_active)
      $error("session_cache: spare-cycle operation in S2 while the spare inserter is busy");
`endif

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ins_busy <= 1'b0;
      ins_k    <= '0;
      ins_n    <= '0;
      ins_left <= '0;
    end else if (ins_busy) begin
      ins_k    <= ins_k + 1'b1;
      ins_left <= ins_left - 1'b1;
      if (ins_k == ins_n - 1'b1) ins_busy <= 1'b0;
    end else if (s2_fire) begin
      ins_busy <= d_count > 4'd1 && !s2_spare;
      ins_k    <= 4'd1;
      ins_n    <= d_count;
      ins_left <= d_count - 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_busy <= 1'b0;
      spare_k    <= '0;
      spare_n    <= '0;
      spare_left <= '0;
    end else if (spare_step) begin
      spare_k    <= spare_k + 1'b1;
      spare_left <= spare_left - 1'b1;
      if (spare_k == spare_n - 1'b1) spare_busy <= 1'b0;
    end else if (s2_fire && s2_spare) begin
      spare_busy <= d_count > 4'd1;
      spare_k    <= 4'd1;
      spare_n    <= d_count;
      spare_left <= d_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!spare_busy && s2_fire && s2_spare) begin
      spare_mode <= d_mode;
      spare_mid  <= d_mid;
      spare_end  <= d_end;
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
  logic [CACHE_WAYS+1:0] s5_row_sel;
  always_ff @(posedge clk) begin
    s5_way_row <= way_rd_data;
    s5_ovf_row <= ovf_rd_data;
    s5_wb_row  <= wb_rd_data;
    for (int w = 0; w < CACHE_WAYS; w++)
      s5_row_sel[w] <= s4.rd_loc.kind == LOC_WAY && s4.rd_loc.index[1:0] == 2'(w);
    s5_row_sel[CACHE_WAYS]     <= s4.rd_loc.kind == LOC_OVF;
    s5_row_sel[CACHE_WAYS + 1] <= s4.rd_loc.kind == LOC_WB;
  end

  // Select the row by AND-OR on a one-hot select registered in S4
  row_t s5_row_in;
  always_comb begin
    s5_row_in = (s5_row_sel[CACHE_WAYS] ? s5_ovf_row : '0) | (s5_row_sel[CACHE_WAYS + 1] ? s5_wb_row : '0);
    for (int w = 0; w < CACHE_WAYS; w++)
      if (s5_row_sel[w]) s5_row_in = s5_row_in | s5_way_row[w];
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

  // A host read of an originator count row answers with zero-from applied,
  // while the row itself keeps the counts as stored
  logic        s5_count_read;
  logic [63:0] s5_count_keep;
  always_ff @(posedge clk) begin
    s5_count_read <= s4.valid && s4.kind == OP_ROW_READ && s4.row[2] && s4.header.role == ROLE_ORIGINATOR;
    for (int k = 0; k < 64; k++) s5_count_keep[k] <= 7'(k) < s4.header.zero_from[s4.row[1:0]];
  end

  // The row 0 update of a merge follows the last planned operation, which is
  // in S6 in the same cycle, and takes its final header from there
  header_t s5_row0_header;
  assign s5_row0_header = s5.prev_header ? s6_header : s5.header;

  always_comb begin
    s5_out      = s5;
    s5_row_out  = s5_row_in;
    s5_resp_row = s5_row_in;
    if (s5.mod == MOD_ROW0) s5_resp_row = row0_merge(s5_row_in, s5.header, s5.handle);
    if (s5_count_read)
      for (int k = 0; k < 64; k++) if (!s5_count_keep[k]) s5_resp_row[3*k +: 3] = 3'd0;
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
      if (s2_fire && s2_class[K_INSTALL] && s2_cond.fill_loc.kind == LOC_WAY) begin
        young[young_next] <= '{set: s2.set, way: s2_cond.fill_loc.index[1:0],
                               age: 7'(YOUNG_CYCLES)};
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
      ovf_free   <= '1;
    end else if (s2_fire) begin
      for (int e = 0; e < OVF_LINES; e++)
        if (d_ovf_we[e]) begin
          ovf_state[e]  <= d_ovf_state;
          ovf_handle[e] <= d_ovf_handle;
          ovf_count[e]  <= d_ovf_count;
          ovf_free[e]   <= d_ovf_state == LS_INVALID;
        end
    end
  end

  // ---------------------------------------------------------------------------
  // Line engine
  // ---------------------------------------------------------------------------
  logic ev_demand_fill, ev_prefetch, ev_rewrite;

  // Line engine takes S2's outcome from a register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) act_valid_q <= 1'b0;
    else        act_valid_q <= s2_fire;
  end
  always_ff @(posedge clk) act_q <= d_act;

  // Rows for the line buffer still in S3 to S6 or in the inserters, per
  // entry and in all. The inserters count their rows left in registers, to
  // keep subtracters out of the line buffer's room. S3 to S6 move every
  // cycle and S5 keeps valid, wb_out and wr_loc on its way to S6, so the
  // rows of S4 to S6 are those of S3 to S5 one cycle before: they are summed
  // into a register, which keeps the far stage registers and two of the
  // additions out of the room compare. The full sum is checked against it
  // in simulation.
  logic [WB_ENTRIES-1:0] wb_inflight, late_inflight_q;
  logic [4:0]            rows_inflight;
  logic [1:0]            late_rows_q;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_rows_q     <= '0;
      late_inflight_q <= '0;
    end else begin
      late_rows_q     <= 2'(s3.valid && s3.wb_out) + 2'(s4.valid && s4.wb_out) + 2'(s5.valid && s5.wb_out);
      late_inflight_q <= '0;
      if (s3.valid && s3.wb_out) late_inflight_q[s3.wr_loc.index[1:0]] <= 1'b1;
      if (s4.valid && s4.wb_out) late_inflight_q[s4.wr_loc.index[1:0]] <= 1'b1;
      if (s5.valid && s5.wb_out) late_inflight_q[s5.wr_loc.index[1:0]] <= 1'b1;
    end
  end

  always_comb begin
    wb_inflight   = late_inflight_q;
    rows_inflight = 5'(late_rows_q) + 5'(s3.valid && s3.wb_out)
                  + ((ins_busy && ins_mid.wb_out) ? 5'(ins_left) : 5'd0)
                  + ((spare_busy && spare_mid.wb_out) ? 5'(spare_left) : 5'd0);
    if (ins_busy && ins_mid.wb_out) wb_inflight[ins_mid.wr_loc.index[1:0]] = 1'b1;
    if (spare_busy && spare_mid.wb_out) wb_inflight[spare_mid.wr_loc.index[1:0]] = 1'b1;
    if (s3.valid && s3.wb_out) wb_inflight[s3.wr_loc.index[1:0]] = 1'b1;
  end

`ifndef SYNTHESIS
  // The registered part against the sum over the stages themselves
  always_ff @(posedge clk or negedge rst_n)
    if (rst_n) begin
      automatic logic [WB_ENTRIES-1:0] full_inflight = '0;
      automatic logic [4:0]            full_rows = '0;
      automatic pipe_op_t              stage [4] = '{s3, s4, s5, s6};
      if (ins_busy && ins_mid.wb_out) begin
        full_inflight[ins_mid.wr_loc.index[1:0]] = 1'b1;
        full_rows = 5'(ins_left);
      end
      if (spare_busy && spare_mid.wb_out) begin
        full_inflight[spare_mid.wr_loc.index[1:0]] = 1'b1;
        full_rows = full_rows + 5'(spare_left);
      end
      for (int i = 0; i < 4; i++)
        if (stage[i].valid && stage[i].wb_out) begin
          full_inflight[stage[i].wr_loc.index[1:0]] = 1'b1;
          full_rows = full_rows + 5'd1;
        end
      if (full_rows != rows_inflight || full_inflight != wb_inflight)
        $error("session_cache: rows in flight %0d, entries %b; the stages hold %0d, entries %b",
               rows_inflight, wb_inflight, full_rows, full_inflight);
    end
`endif

  line_engine u_line_engine (
    .clk, .rst_n,
    .op_valid        (int_valid),
    .op_req          (int_req),
    .op_grant        (int_grant),
    .wb_view, .wb_mai, .fill_view, .wb_room_merge, .wb_room_evict, .wb_inflight, .rows_inflight,
    .demand_room, .evict_owed, .protect_fills, .demand_waiting,
    .act_valid       (act_valid_q),
    .act             (act_q),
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

  // Protects of each radio granted and not yet resolved, in flight to S2 or
  // waiting in the line engine. Four per radio share out the sixteen places
  // of the protect queue, so that one radio's schedule holds no other
  // radio's requests.
  localparam int PROTECTS_PER_RADIO = 4;
  logic [NUM_RADIOS-1:0][2:0] protects_open;
  logic [NUM_RADIOS-1:0]      protect_room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) protects_open <= '0;
    else begin
      for (int r = 0; r < NUM_RADIOS; r++) begin
        logic up, down;
        up   = grant[REQ_BA0 + r] && req[REQ_BA0 + r].kind == OP_PROTECT;
        down = s2_fire && ((s2_class[K_PROTECT] && s2.requester == 4'(REQ_BA0 + r) && !d_act.push_protect)
                           || (s2_class[K_ALLOC_PROTECT] && s2.ireq.requester == 4'(REQ_BA0 + r)
                               && d_act.alloc_done));
        protects_open[r] <= protects_open[r] + 3'(up) - 3'(down);
      end
    end
  end

  always_comb begin
    for (int r = 0; r < NUM_RADIOS; r++) protect_room[r] = protects_open[r] < 3'(PROTECTS_PER_RADIO);
  end

  // Hold back requesters whose miss or protect could find the line engine's
  // queues full
  always_comb begin
    resource_ok = '1;
    for (int r = REQ_BA0; r < REQ_BA0 + NUM_RADIOS; r++)
      resource_ok[r] = demand_room && (req[r].kind != OP_PROTECT || protect_room[r - REQ_BA0]);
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

  // Window marked bad by its install
  logic bad_q;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) bad_q <= 1'b0;
    else        bad_q <= s5.valid && s5.mod == MOD_FILL && s5.done_event && stage_bad;
  end
  assign bad_valid  = bad_q && s6.valid;
  assign bad_handle = s6.handle;

  logic unused;
  assign unused = fill_row_corrected ^ ev_rewrite;

endmodule
