// Session cache internal types

package cache_pkg;
  import lipper_pkg::*;

  localparam int TAG_W       = HANDLE_W - 7;
  localparam int COUNT_W     = 4;
  localparam int MAX_COUNT   = 8;

  typedef logic [TAG_W-1:0]   tag_t;
  typedef logic [COUNT_W-1:0] count_t;

  // Directory of one way and of one set
  typedef struct packed {
    tag_t        tag;
    line_state_e state;
    count_t      count;
  } way_dir_t;

  typedef struct packed {
    way_dir_t [CACHE_WAYS-1:0] way;
    logic [2:0]                plru;
  } set_dir_t;

  localparam int SET_DIR_W = $bits(set_dir_t);

  // Handle of a way from its set and tag, the inverse of set_of
  function automatic handle_t handle_of(input set_t set, input tag_t tag);
    return {tag, set ^ {1'b0, tag}};
  endfunction

  // The tag is the upper part of the handle only
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic tag_t tag_of(input handle_t h);
    return h[HANDLE_W-1:7];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic line_valid(input line_state_e s);
    return (s == LS_CLEAN) || (s == LS_DIRTY);
  endfunction

  // Tree pseudo-LRU over four ways. Bit 0 points to the older half, bit 1
  // to the older way of ways 0 and 1, bit 2 to the older of ways 2 and 3.
  function automatic logic [2:0] plru_touch(input logic [2:0] bits, input logic [1:0] way);
    logic [2:0] b;
    b = bits;
    b[0] = !way[1];
    if (way[1]) b[2] = !way[0];
    else        b[1] = !way[0];
    return b;
  endfunction

  // Follow the tree through eligible ways, invalid ways first
  function automatic logic [1:0] plru_victim(input logic [2:0] bits, input logic [3:0] eligible,
                                             input logic [3:0] empty);
    logic go_right;
    logic [3:0] m;
    m = (empty != '0) ? empty : eligible;
    go_right = bits[0] ? (m[3] || m[2]) : !(m[1] || m[0]);
    if (go_right) return (bits[2] ? m[3] : !m[2]) ? 2'd3 : 2'd2;
    return (bits[1] ? m[1] : !m[0]) ? 2'd1 : 2'd0;
  endfunction

  // Where a line sits
  typedef enum logic [1:0] {
    LOC_NONE = 2'd0,
    LOC_WAY  = 2'd1,
    LOC_OVF  = 2'd2,
    LOC_WB   = 2'd3
  } loc_kind_e;

  typedef struct packed {
    loc_kind_e  kind;
    logic [3:0] index;   // way, overflow line or write-back entry
  } loc_t;

  // Row 0 holds the table form of the header
  function automatic row_t row0_merge(input row_t row, input header_t h, input handle_t handle);
    row_t r;
    r = row;
    r[R0_HANDLE +: HANDLE_W]  = handle;
    r[R0_AID +: AID_W]        = h.aid;
    r[R0_TID +: TID_W]        = h.tid;
    r[R0_ROLE]                = h.role;
    r[R0_SIZECODE +: 3]       = h.size_code;
    r[R0_RETRYLIM +: 3]       = h.retry_limit;
    r[R0_BAD]                 = h.bad;
    r[R0_LINKMASK +: 4]       = h.link_mask;
    r[R0_WINSTART +: SN_W]    = h.win_start;
    r[R0_HIGHSN +: SN_W]      = h.high_sn;
    r[R0_OPEN]                = h.open;
    for (int j = 0; j < 4; j++)
      r[R0_ZEROFROM + 8*j +: 7] = h.zero_from[j];
    return r;
  endfunction

  function automatic header_t row0_header(input row_t r);
    header_t h;
    h.aid         = r[R0_AID +: AID_W];
    h.tid         = r[R0_TID +: TID_W];
    h.role        = r[R0_ROLE];
    h.size_code   = r[R0_SIZECODE +: 3];
    h.retry_limit = r[R0_RETRYLIM +: 3];
    h.bad         = r[R0_BAD];
    h.open        = r[R0_OPEN];
    h.link_mask   = r[R0_LINKMASK +: 4];
    h.win_start   = r[R0_WINSTART +: SN_W];
    h.high_sn     = r[R0_HIGHSN +: SN_W];
    for (int j = 0; j < 4; j++)
      h.zero_from[j] = r[R0_ZEROFROM + 8*j +: 7];
    return h;
  endfunction

  // Write-back entries as S2 sees them
  typedef enum logic [1:0] {
    WB_FREE    = 2'd0,
    WB_HOLD    = 2'd1,   // rows in, write command not yet issued
    WB_ISSUED  = 2'd2,   // write command issued
    WB_REWRITE = 2'd3    // rewrite issued, takes no merges
  } wb_state_e;

  typedef struct packed {
    wb_state_e state;
    handle_t   handle;
    header_t   header;
    logic      merging;  // takes merges and can serve a fill
    logic      pinned;   // a fill will be served from it
  } wb_view_t;

  // Fill entries as S2 sees them
  typedef struct packed {
    logic    valid;
    handle_t handle;
    loc_t    loc;
    logic    sent;       // SDRAM command sent, priority fixed
  } fill_view_t;

  // Outcome of an S2 decision for the line engine, valid with s2_fire
  typedef struct packed {
    logic       wb_alloc;        // eviction or flush copy starts
    logic [1:0] wb_entry;
    handle_t    wb_handle;
    header_t    wb_header;
    logic       wb_merging;
    logic [1:0] wb_flush;        // flush copy: radio that owns it, with wb_flush_own
    logic       wb_flush_own;
    logic [1:0] wb_rows_entry;   // entry of a merge or a served fill
    logic       wb_merge;        // a merge into wb_rows_entry
    logic       wb_serve;        // a fill is served from wb_rows_entry
    logic       wb_done_free;    // completion frees wb_entry
    logic       wb_done_rewrite; // completion starts the rewrite of wb_entry
    logic       wb_done_retry;   // completion waits for the fill it serves
    logic       fill_alloc;
    logic [1:0] fill_entry;
    handle_t    fill_handle;
    loc_t       fill_loc;
    logic       fill_demand;
    logic       fill_from_wb;
    logic [1:0] fill_wb;
    logic       fill_upgrade;    // a demand miss met a prefetch fill not yet sent
    logic [1:0] fill_upgrade_entry;
    logic       fill_installed;
    logic [1:0] fill_installed_entry;
    logic       push_demand;     // demand fill request waits for a location
    logic       push_protect;    // protect waits for a location
    logic       push_move;       // and found its line, to be moved into the overflow store
    handle_t    push_handle;
    logic [3:0] push_requester;
    logic [3:0] push_tag;
    logic       alloc_done;      // the line engine's pending request is resolved
    logic       alloc_retry;     // the line engine tries it again later
    logic       alloc_no_victim; // with alloc_retry: the set has no victim and no way being emptied
    logic       evict_request;   // a dirty victim must leave first
    handle_t    evict_handle;
    loc_t       evict_loc;
    logic       evict_done;      // an eviction operation is resolved
    logic       evict_retry;
    logic       ovf_leave;       // an overflow line at count zero could not leave yet
    logic [3:0] ovf_leave_line;
    logic       flush_next;      // flush walk moves on
    logic       flush_retry;     // flush walk tries this line again
    logic       flush_evict;     // flush walk needs an eviction or a copy first
    handle_t    flush_handle;
    logic       flush_keep;
  } s2_act_t;

  // Operations the line engine sends through S0
  typedef enum logic [2:0] {
    IK_INSTALL = 3'd0,   // write a filled line into its location
    IK_WB_DONE = 3'd1,   // write-back completion: rewrite or free the entry
    IK_ALLOC   = 3'd2,   // find a location for a fill request
    IK_EVICT   = 3'd3,   // copy a leaving line into its write-back entry
    IK_FLUSH   = 3'd4    // flush walk, one line
  } int_kind_e;

  typedef struct packed {
    int_kind_e  kind;
    handle_t    handle;    // locked handle, unused by IK_FLUSH
    logic [3:0] request;   // fill request
    logic [1:0] entry;     // write-back entry
    loc_t       loc;       // line that leaves or is flushed
    set_t       set;
    logic [1:0] radio;
    logic       keep;      // IK_EVICT: the line stays cached as clean
    logic       demand;    // IK_ALLOC: demand fill, otherwise a waiting protect
    logic [3:0] requester; // IK_ALLOC of a protect: where its response goes
    logic       move;      // IK_ALLOC of a protect: may move its line, under the S0 rule
    logic [3:0] tag;
  } int_req_t;

  // S1 and S2 hold the request as granted
  typedef struct packed {
    logic       valid;
    logic [3:0] requester;
    logic       internal;
    logic       locks;
    logic       spare;     // can start a sequence inserted in spare cycles
    handle_t    handle;
    set_t       set;
    cache_req_t req;
    int_req_t   ireq;
  } front_t;

  // S5 row modes
  typedef enum logic [2:0] {
    MOD_NONE = 3'd0,   // no row write
    MOD_PLAN = 3'd1,   // row_modify
    MOD_PASS = 3'd2,   // copy the row as read
    MOD_ROW0 = 3'd3,   // merge the header into row 0 as read
    MOD_FILL = 3'd4,   // staged fill row
    MOD_OPEN = 3'd5    // cleared row, row 0 built from the header
  } mod_e;

  // S3 to S6 hold one row operation
  typedef struct packed {
    logic         valid;
    logic [3:0]   requester;
    logic [3:0]   tag;
    op_kind_e     kind;
    handle_t      handle;
    set_t         set;
    logic         rd;
    loc_t         rd_loc;
    logic [2:0]   row;
    logic         wr;
    loc_t         wr_loc;
    mod_e         mod;
    logic         first;
    logic         prev_header;
    logic         hdr_wr;
    loc_t         hdr_loc;
    header_t      header;
    sn_t          base_sn;
    logic         resp;
    resp_status_e status;
    logic [2:0]   seq;
    logic         last;
    logic         wake;
    logic         wb_out;
    logic         done_event;
  } pipe_op_t;

endpackage
