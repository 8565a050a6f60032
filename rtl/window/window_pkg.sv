// Window datapath types

package window_pkg;
  import lipper_pkg::*;

  // Row operations of one planned request, the BA read of a 1024-position
  // window from an unaligned WinStart needs five
  localparam int MAX_ROW_OPS = 5;

  typedef enum logic [1:0] {
    RK_READ      = 2'd0,  // read only, no row write
    RK_RECIPIENT = 2'd1,  // clear, then set
    RK_COUNT     = 2'd2,  // originator attempt counts
    RK_ACK       = 2'd3   // originator acknowledged bits, drops, hole search
  } row_kind_e;

  // Field use by kind:
  //   RK_RECIPIENT  clear: positions to clear, mark: positions to set
  //   RK_COUNT      clear: bit j initializes count j, mark: bit j increments
  //                 count j (j < 64)
  //   RK_ACK        clear: positions to initialize, mark: hole candidates,
  //                 bits_a: acknowledged, bits_b: attempted and not acknowledged,
  //                 both in window, record bit i at position 64*slot + i
  typedef struct packed {
    row_kind_e   kind;
    logic [2:0]  row;
    logic        first;
    logic        last;
    logic [1:0]  slot;
    logic [63:0] bits_a;
    logic [63:0] bits_b;
    row_t        clear;
    row_t        mark;
  } row_op_t;

  typedef row_op_t [MAX_ROW_OPS-1:0] row_ops_t;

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
