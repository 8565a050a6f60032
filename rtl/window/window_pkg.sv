// Window datapath types

package window_pkg;
  import lipper_pkg::*;

  // Row operations of one planned request, the BA read of a 1024-position
  // window from an unaligned WinStart needs five
  localparam int MAX_ROW_OPS = 5;

  // Enabled clock edges from a request at record_plan to its registered
  // plan. The cache and the testbenches use it, the datapath itself does not.
  /* verilator lint_off UNUSEDPARAM */
  localparam int PLAN_LATENCY = 2;
  /* verilator lint_on UNUSEDPARAM */

  typedef enum logic [1:0] {
    RK_READ      = 2'd0,  // read only, no row write
    RK_RECIPIENT = 2'd1,  // clear, then set
    RK_COUNT     = 2'd2,  // originator attempt counts
    RK_ACK       = 2'd3   // originator acknowledged bits, drops, hole search
  } row_kind_e;

  // In-row range of positions. Nothing when any is clear, first to last when
  // first <= last, and otherwise first to the row end plus the row start to
  // last, which is how a range that goes around storage meets its own row.
  // With at_ws the range starts at the position of the planned WinStart
  // instead of first. Count rows use positions 0 to 63, one per count.
  typedef struct packed {
    logic       any;
    logic       at_ws;
    logic [7:0] first;
    logic [7:0] last;
  } row_range_t;

  // Hole candidates of RK_ACK, from the planned WinStart to last
  typedef struct packed {
    logic       any;
    logic [7:0] last;
  } hole_range_t;

  // Planned row operation, as record_plan leaves it:
  //   RK_RECIPIENT  clear: positions to clear, then the record's positions
  //                 are set (first operation only)
  //   RK_COUNT      clear: counts to initialize, then the record's attempted
  //                 counts are incremented (first operation only).
  //                 zero_from: the row's zero-from before the record, counts
  //                 at and above it read as 0
  //   RK_ACK        clear: positions to initialize, hole: WinStart to the new
  //                 high-water SN
  // slot is the record's 64-bit word in the row, and for RK_COUNT the count
  // row's block of 64 positions.
  typedef struct packed {
    row_kind_e   kind;
    logic [2:0]  row;
    logic        first;
    logic [1:0]  slot;
    row_range_t  clear;
    hole_range_t hole;
    logic [6:0]  zero_from;
  } row_op_t;

  // Record bits of a planned request, inside the window, bit i for SN
  // base + i: recipient a: positions to set; originator a: acknowledged,
  // b: attempted
  typedef struct packed {
    logic [63:0] a;
    logic [63:0] b;
  } record_bits_t;

  typedef row_op_t [MAX_ROW_OPS-1:0] row_ops_t;

  // Prepared row operation, the masks of one operation for row_modify:
  //   RK_RECIPIENT  clear, set
  //   RK_COUNT      clear[j] initializes count j, set[j] increments it,
  //                 slot is the count row's block of 64 positions
  //   RK_ACK        clear: positions to initialize, set: acknowledged,
  //                 hole_high and hole_low: hole candidates at and above the
  //                 WinStart position and below it, tried: attempted and not
  //                 acknowledged in record bit order, slot: record word
  typedef struct packed {
    row_kind_e   kind;
    logic        first;
    logic [1:0]  slot;
    row_t        clear;
    row_t        set;
    row_t        hole_high;
    row_t        hole_low;
    logic [63:0] tried;
    logic [3:0]  wrap_page;   // WinStart[11:8] + 1
    sn_t         all_done;    // new high-water SN + 1
  } prepared_op_t;

  // Hole search result per 64-position word of row 1, in two parts: the
  // positions at and above the WinStart position and those below it, which
  // lie past the wrap
  typedef struct packed {
    logic            valid;
    logic [3:0]      found_high;
    logic [3:0][5:0] index_high;
    logic [3:0]      found_low;
    logic [3:0][5:0] index_low;
    logic [3:0]      wrap_page;
    sn_t             all_done;
  } hole_search_t;

  // First set bit of 64, as found flag and index. Groups of four are
  // merged by a priority pick at two levels, so the index path is three
  // small multiplexers deep.
  function automatic logic [6:0] first_set64(input logic [63:0] v);
    logic [15:0]     any4;
    logic [15:0][1:0] index4;
    logic [3:0]      any16;
    logic [3:0][3:0] index16;
    logic [1:0]      pick;
    for (int q = 0; q < 16; q++) begin
      any4[q]   = |v[4*q +: 4];
      index4[q] = v[4*q] ? 2'd0 : v[4*q+1] ? 2'd1 : v[4*q+2] ? 2'd2 : 2'd3;
    end
    for (int s = 0; s < 4; s++) begin
      any16[s]   = |any4[4*s +: 4];
      pick       = any4[4*s] ? 2'd0 : any4[4*s+1] ? 2'd1 : any4[4*s+2] ? 2'd2 : 2'd3;
      index16[s] = {pick, index4[4*s + int'(pick)]};
    end
    pick = any16[0] ? 2'd0 : any16[1] ? 2'd1 : any16[2] ? 2'd2 : 2'd3;
    return {|any16, pick, index16[pick]};
  endfunction

  // New WinStart from the word results: the first hole at or above the
  // WinStart position, else the first one past the wrap, else the
  // high-water SN + 1. Without a search WinStart stays.
  function automatic sn_t hole_pick(input hole_search_t s, input sn_t ws);
    logic [1:0] word_high, word_low;
    word_high = s.found_high[0] ? 2'd0 : s.found_high[1] ? 2'd1 : s.found_high[2] ? 2'd2 : 2'd3;
    word_low  = s.found_low[0]  ? 2'd0 : s.found_low[1]  ? 2'd1 : s.found_low[2]  ? 2'd2 : 2'd3;
    if (!s.valid) return ws;
    if (s.found_high != '0) return {ws[11:8], word_high, s.index_high[word_high]};
    if (s.found_low != '0)  return {s.wrap_page, word_low, s.index_low[word_low]};
    return s.all_done;
  endfunction

  // Window size from the size code
  function automatic logic [10:0] win_size(input logic [2:0] code);
    return 11'(64) << code;
  endfunction

  // SN arithmetic modulo 4096
  function automatic sn_t sn_dist(input sn_t a, input sn_t b);
    return a - b;
  endfunction

  function automatic logic sn_ahead(input sn_t s, input sn_t b);
    sn_t d;
    d = s - b;
    return (d != '0) && !d[SN_W-1];
  endfunction

endpackage
