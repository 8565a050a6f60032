// Row modify

module row_modify
  import lipper_pkg::*, window_pkg::*;
(
  input  row_op_t     op,
  input  row_t        row_in,
  input  row_t        context_in,
  input  header_t     header,

  output logic        write,
  output row_t        row_out,
  output row_t        context_out,
  output header_t     header_out,
  output logic [63:0] retry_mask,
  output logic [63:0] drop_mask
);

  // Every operation other than a count row leaves the context zero, so the
  // acknowledged row takes context_in as it is. Gating it with the first flag
  // would lengthen the hole search path.
  row_t reach_in;
  logic unused_last;

  assign reach_in    = op.first ? '0 : context_in;
  assign unused_last = op.last;

  // Count rows: initialize, increment with saturation, compare with the limit
  row_t count_result, reach_out;

  always_comb begin
    count_result = row_in;
    reach_out    = reach_in;
    for (int j = 0; j < COUNTS_PER_ROW; j++) begin
      logic [2:0] count;
      logic       hit;
      count = op.clear[j] ? 3'd0 : row_in[3*j +: 3];
      if (op.mark[j] && count != 3'd7) count = count + 3'd1;
      count_result[3*j +: 3] = count;
      hit = op.mark[j] && count >= header.retry_limit;
      reach_out[64*op.row[1:0] + j] = reach_in[64*op.row[1:0] + j] | hit;
    end
  end

  // Acknowledged row: new done bits and hole candidates
  row_t acked_pos, ack_row, hole, open_pos;

  assign acked_pos = row_t'({192'b0, op.bits_a}) << (64 * op.slot);
  assign ack_row   = (row_in & ~op.clear) | acked_pos | context_in;
  assign open_pos  = ~row_in | op.clear;
  assign hole      = op.mark & ~context_in & open_pos;

  // Find the first hole from WinStart, two levels of sixteen. Positions at
  // and above WinStart are searched first, then all of them, because
  // storage is circular. Thermometers are written as shifts of a constant so
  // that they map to single LUTs instead of carry chains.
  function automatic logic [3:0] first_of16(input logic [15:0] v);
    logic [2:0] nibble_any;
    logic [1:0] nibble, in_nibble [4];
    for (int n = 0; n < 4; n++)
      in_nibble[n] = v[4*n] ? 2'd0 : v[4*n+1] ? 2'd1 : v[4*n+2] ? 2'd2 : 2'd3;
    for (int n = 0; n < 3; n++) nibble_any[n] = |v[4*n +: 4];
    nibble = nibble_any[0] ? 2'd0 : nibble_any[1] ? 2'd1 : nibble_any[2] ? 2'd2 : 2'd3;
    return {nibble, in_nibble[nibble]};
  endfunction

  function automatic logic [15:0] first_onehot16(input logic [15:0] v);
    logic [15:0] pick;
    for (int g = 0; g < 16; g++) pick[g] = v[g] && !(|(v & ((16'h1 << g) - 16'h1)));
    return pick;
  endfunction

  logic [15:0] group_above, group_at, bit_above;
  logic [15:0] any_all, any_start, any_high, pick_all, pick_high;
  logic [3:0]  index_all [16];
  logic [3:0]  index_start [16];
  logic [7:0]  pos_all, pos_high;
  logic        found_all, found_high;
  sn_t         ws_next;

  assign group_above = 16'hFFFE << header.win_start[7:4];
  assign group_at    = 16'h0001 << header.win_start[7:4];
  assign bit_above   = 16'hFFFF << header.win_start[3:0];

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      any_all[g]     = |hole[16*g +: 16];
      any_start[g]   = |(hole[16*g +: 16] & bit_above);
      any_high[g]    = (group_above[g] && any_all[g]) || (group_at[g] && any_start[g]);
      index_all[g]   = first_of16(hole[16*g +: 16]);
      index_start[g] = first_of16(hole[16*g +: 16] & bit_above);
    end
    pick_all  = first_onehot16(any_all);
    pick_high = first_onehot16(any_high);
    pos_all   = '0;
    pos_high  = '0;
    for (int g = 0; g < 16; g++) begin
      pos_all  = pos_all  | ({8{pick_all[g]}} & {4'(g), index_all[g]});
      pos_high = pos_high | ({8{pick_high[g]}} &
                             {4'(g), group_at[g] ? index_start[g] : index_all[g]});
    end
    found_all  = |any_all;
    found_high = |any_high;
  end

  assign ws_next = found_high ? {header.win_start[11:8], pos_high}
                 : found_all  ? {header.win_start[11:8] + 4'd1, pos_all}
                 :              header.high_sn + sn_t'(1);

  // Retry and drop masks in record bit order
  row_t        retry_pos, drop_pos;
  logic [63:0] retry_bits, drop_bits;

  assign retry_pos  = open_pos & ~context_in;
  assign drop_pos   = open_pos & context_in;
  assign retry_bits = 64'(retry_pos >> (64 * op.slot));
  assign drop_bits  = 64'(drop_pos >> (64 * op.slot));

  // Result by kind
  always_comb begin
    write       = 1'b1;
    row_out     = row_in;
    context_out = '0;
    header_out  = header;
    retry_mask  = '0;
    drop_mask   = '0;
    case (op.kind)
      RK_READ:      write = 1'b0;
      RK_RECIPIENT: row_out = (row_in & ~op.clear) | op.mark;
      RK_COUNT: begin
        row_out     = count_result;
        context_out = reach_out;
      end
      RK_ACK: begin
        row_out              = ack_row;
        header_out.win_start = ws_next;
        retry_mask           = op.bits_b & retry_bits;
        drop_mask            = op.bits_b & drop_bits;
      end
    endcase
  end

endmodule
