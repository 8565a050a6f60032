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

  row_t reach_in;
  logic unused_last;

  assign reach_in    = op.first ? '0 : context_in;
  assign unused_last = op.last;

  // Count rows: initialize, increment with saturation, compare with the limit
  row_t count_result, reach_out;

  always_comb begin
    count_result = row_in;
    reach_out = reach_in;
    for (int j = 0; j < COUNTS_PER_ROW; j++) begin
      logic [2:0] count;
      logic       hit;
      count = op.clear[j] ? 3'd0 : row_in[3*j +: 3];
      if (op.mark[j] && count != 3'd7) count = count + 3'd1;
      count_result[3*j +: 3] = count;
      hit = op.mark[j] && count >= header.retry_limit;
      case (op.row)
        3'd5:    reach_out[j]       = reach_in[j]       | hit;
        3'd6:    reach_out[85 + j]  = reach_in[85 + j]  | hit;
        3'd7:    reach_out[170 + j] = reach_in[170 + j] | hit;
        default: if (j == 0) reach_out[255] = reach_in[255] | hit;
      endcase
    end
  end

  // Acknowledged row: new done bits and hole candidates
  row_t acked_pos, ack_row, hole, open_pos;

  assign acked_pos = row_t'({192'b0, op.bits_a}) << (64 * op.slot);
  assign ack_row   = (row_in & ~op.clear) | acked_pos | reach_in;
  assign open_pos  = ~row_in | op.clear;
  assign hole      = op.mark & ~reach_in & open_pos;

  // Find the first hole from WinStart, two levels of sixteen. The groups at
  // and above the WinStart group are searched first, then all groups.
  logic [7:0]  ws_low;
  logic [15:0] group_any, group_high;
  logic [3:0]  first_any [16];
  logic [3:0]  first_high [16];

  assign ws_low = header.win_start[7:0];

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      logic [15:0] bits, high;
      bits = hole[16*g +: 16];
      for (int b = 0; b < 16; b++)
        high[b] = bits[b] && (4'(g) > ws_low[7:4] ||
                              (4'(g) == ws_low[7:4] && 4'(b) >= ws_low[3:0]));
      group_any[g]  = |bits;
      group_high[g] = |high;
      first_any[g]  = '0;
      first_high[g] = '0;
      for (int b = 15; b >= 0; b--) begin
        if (bits[b]) first_any[g]  = 4'(b);
        if (high[b]) first_high[g] = 4'(b);
      end
    end
  end

  logic        found_high, found_any;
  logic [7:0]  hole_pos;
  sn_t         ws_next;

  always_comb begin
    found_high = |group_high;
    found_any  = |group_any;
    hole_pos   = '0;
    for (int g = 15; g >= 0; g--) begin
      if (!found_high && group_any[g])  hole_pos = {4'(g), first_any[g]};
    end
    for (int g = 15; g >= 0; g--) begin
      if (group_high[g]) hole_pos = {4'(g), first_high[g]};
    end
  end

  assign ws_next = found_high ? {header.win_start[11:8], hole_pos}
                 : found_any  ? {header.win_start[11:8] + 4'd1, hole_pos}
                 :              header.high_sn + sn_t'(1);

  // Retry and drop masks in record bit order
  row_t        retry_pos, drop_pos;
  logic [63:0] retry_bits, drop_bits;

  assign retry_pos  = open_pos & ~reach_in;
  assign drop_pos   = open_pos & reach_in;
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
