// Row modify

module row_modify
  import lipper_pkg::*, window_pkg::*;
(
  input  prepared_op_t prepared,
  input  row_t         row_in,
  input  row_t         context_in,
  input  logic [2:0]   retry_limit,

  output logic         write,
  output row_t         row_out,
  output row_t         context_out,
  output hole_search_t search,
  output logic [63:0]  retry_mask,
  output logic [63:0]  drop_mask
);

  logic  is_count, is_ack;

  assign is_count    = prepared.kind == RK_COUNT;
  assign is_ack      = prepared.kind == RK_ACK;

  // Count rows: initialize, increment with saturation, compare with the
  // limit. The context is passed on through the count rows without a
  // record bit.
  row_t count_row, reach_in, reach_out;

  assign reach_in = prepared.first ? '0 : context_in;

  always_comb begin
    count_row = row_in;
    reach_out = reach_in;
    for (int j = 0; j < COUNTS_PER_ROW; j++) begin
      logic [2:0] count;
      logic       hit;
      count = prepared.clear[j] ? 3'd0 : row_in[3*j +: 3];
      if (prepared.set[j] && count != 3'd7) count = count + 3'd1;
      count_row[3*j +: 3] = count;
      hit = prepared.set[j] && count >= retry_limit;
      for (int w = 0; w < 4; w++)
        if (prepared.slot == 2'(w) && hit) reach_out[64*w + j] = 1'b1;
    end
  end

  // Bitmap and acknowledged rows. Every operation other than a count row
  // leaves the context zero, so the acknowledged row takes it ungated.
  row_t bit_row, ack_row, open_pos;

  assign bit_row  = (row_in & ~prepared.clear) | prepared.set;
  assign ack_row  = bit_row | context_in;
  assign open_pos = ~row_in | prepared.clear;

  // Search the holes per word. The pick of the first word, and with it the
  // new WinStart, is left to hole_pick at S6 to keep this stage short.
  row_t hole_high, hole_low;

  assign hole_high = prepared.hole_high & ~context_in & open_pos;
  assign hole_low  = prepared.hole_low & ~context_in & open_pos;

  always_comb begin
    search           = '0;
    search.valid     = is_ack;
    search.wrap_page = prepared.wrap_page;
    search.all_done  = prepared.all_done;
    for (int w = 0; w < 4; w++) begin
      {search.found_high[w], search.index_high[w]} = first_set64(hole_high[64*w +: 64]);
      {search.found_low[w], search.index_low[w]}   = first_set64(hole_low[64*w +: 64]);
    end
  end

  // Retry and drop masks in record bit order
  logic [63:0] open_bits, reached_bits;

  assign open_bits    = 64'(open_pos >> (64 * prepared.slot));
  assign reached_bits = 64'(context_in >> (64 * prepared.slot));

  // Result by kind
  always_comb begin
    write       = prepared.kind != RK_READ;
    row_out     = row_in;
    context_out = '0;
    retry_mask  = '0;
    drop_mask   = '0;
    if (is_count) begin
      row_out     = count_row;
      context_out = reach_out;
    end else if (is_ack) begin
      row_out    = ack_row;
      retry_mask = prepared.tried & open_bits & ~reached_bits;
      drop_mask  = prepared.tried & open_bits & reached_bits;
    end else if (prepared.kind == RK_RECIPIENT) begin
      row_out = bit_row;
    end
  end

endmodule
