// Window datapath timing harnesses

// The plan registers its own outputs, so only its inputs get a register here
module datapath_plan_timing
  import lipper_pkg::*, window_pkg::*;
(
  input  logic         clk,
  input  logic         enable_d,
  input  cache_req_t   req_d,
  input  header_t      header_d,
  output resp_status_e status,
  output logic [2:0]   op_count,
  output row_ops_t     ops,
  output record_bits_t bits,
  output header_t      new_header
);

  logic       enable;
  cache_req_t req;
  header_t    header;

  always_ff @(posedge clk) begin
    enable <= enable_d;
    req    <= req_d;
    header <= header_d;
  end

  record_plan plan (.clk, .enable, .req, .header, .status, .op_count, .ops, .bits, .new_header);

endmodule

module datapath_prepare_timing
  import lipper_pkg::*, window_pkg::*;
(
  input  logic         clk,
  input  row_op_t      op_d,
  input  record_bits_t bits_d,
  input  header_t      header_d,
  output prepared_op_t prepared_q
);

  row_op_t      op;
  record_bits_t bits;
  header_t      header;
  prepared_op_t prepared;

  row_prepare prepare (.op, .bits, .header, .prepared);

  always_ff @(posedge clk) begin
    op         <= op_d;
    bits       <= bits_d;
    header     <= header_d;
    prepared_q <= prepared;
  end

endmodule

// The record context goes from one S5 cycle to the next through a register,
// and the hole pick runs in the next stage, as in the cache
module datapath_modify_timing
  import lipper_pkg::*, window_pkg::*;
(
  input  logic         clk,
  input  prepared_op_t prepared_d,
  input  row_t         row_d,
  input  header_t      header_d,
  output logic         write_q,
  output row_t         row_q,
  output header_t      header_q,
  output logic [63:0]  retry_q,
  output logic [63:0]  drop_q
);

  prepared_op_t prepared;
  row_t         row_in, context_in, row_out, context_out;
  header_t      header, pick_header;
  hole_search_t search, pick_search;
  logic         write;
  logic [63:0]  retry_mask, drop_mask;

  row_modify modify (
    .prepared, .row_in, .context_in, .retry_limit(header.retry_limit), .write, .row_out,
    .context_out, .search, .retry_mask, .drop_mask
  );

  always_ff @(posedge clk) begin
    prepared    <= prepared_d;
    row_in      <= row_d;
    header      <= header_d;
    context_in  <= context_out;
    write_q     <= write;
    row_q       <= row_out;
    retry_q     <= retry_mask;
    drop_q      <= drop_mask;
    pick_search <= search;
    pick_header <= header;
  end

  always_ff @(posedge clk) begin
    header_q           <= pick_header;
    header_q.win_start <= hole_pick(pick_search, pick_header.win_start);
  end

endmodule

// The plan behind a header select like the cache's: six registered headers
// (four ways, an overflow line, a write-back entry) ANDed with a registered
// one-hot select and ORed
module datapath_plan_select_timing
  import lipper_pkg::*, window_pkg::*;
(
  input  logic         clk,
  input  logic         enable_d,
  input  cache_req_t   req_d,
  input  header_t      header_d [6],
  input  logic [5:0]   select_d,
  output resp_status_e status,
  output logic [2:0]   op_count,
  output row_ops_t     ops,
  output record_bits_t bits,
  output header_t      new_header
);

  logic       enable;
  cache_req_t req;
  header_t    candidate [6];
  logic [5:0] select;
  header_t    header;

  always_ff @(posedge clk) begin
    enable    <= enable_d;
    req       <= req_d;
    candidate <= header_d;
    select    <= select_d;
  end

  always_comb begin
    header = '0;
    for (int k = 0; k < 6; k++)
      if (select[k]) header = header | candidate[k];
  end

  record_plan plan (.clk, .enable, .req, .header, .status, .op_count, .ops, .bits, .new_header);

endmodule
