// Row operation masks

module row_prepare
  import lipper_pkg::*, window_pkg::*;
(
  // The row number is the cache's, and only the SNs of the planned header
  // are used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  row_op_t      op,
  input  header_t      header,
  /* verilator lint_on UNUSEDSIGNAL */
  input  record_bits_t bits,
  output prepared_op_t prepared
);

  // Thermometers are built from 16-bit shifts of a constant, one LUT each,
  // and one LUT per position combines them, so no comparator or carry chain
  // sits in front of the 256 outputs.
  function automatic row_t at_or_above(input logic [7:0] p);
    logic [15:0] group_above, group_at, bit_at_or_above;
    row_t        v;
    group_above     = 16'hFFFE << p[7:4];
    group_at        = 16'h0001 << p[7:4];
    bit_at_or_above = 16'hFFFF << p[3:0];
    for (int i = 0; i < 256; i++)
      v[i] = group_above[i / 16] || (group_at[i / 16] && bit_at_or_above[i % 16]);
    return v;
  endfunction

  function automatic row_t at_or_below(input logic [7:0] p);
    logic [15:0] group_below, group_at, bit_at_or_below;
    row_t        v;
    group_below     = ~(16'hFFFF << p[7:4]);
    group_at        = 16'h0001 << p[7:4];
    bit_at_or_below = ~(16'hFFFE << p[3:0]);
    for (int i = 0; i < 256; i++)
      v[i] = group_below[i / 16] || (group_at[i / 16] && bit_at_or_below[i % 16]);
    return v;
  endfunction

  // Expand the two ranges
  logic [7:0] clear_first;
  row_t       clear_from, clear_to, hole_from, hole_to;
  logic       clear_wraps, hole_wraps;

  assign clear_first = op.clear.at_ws ? header.win_start[7:0] : op.clear.first;
  assign clear_from  = at_or_above(clear_first);
  assign clear_to    = at_or_below(op.clear.last);
  assign clear_wraps = clear_first > op.clear.last;
  assign hole_from   = at_or_above(header.win_start[7:0]);
  assign hole_to     = at_or_below(op.hole.last);
  assign hole_wraps  = header.win_start[7:0] > op.hole.last;

  // Counts at and above zero-from read as 0, so they are initialized too
  row_t stored_zero;

  assign stored_zero = at_or_above({1'b0, op.zero_from});

  // Take the record bits on the operations that apply them, in their word
  logic        own_bits, is_count;
  logic [63:0] set_bits;
  row_t        placed;

  assign own_bits = op.first || op.kind == RK_ACK;
  assign is_count = op.kind == RK_COUNT;
  assign set_bits = own_bits ? bits.a : '0;

  always_comb
    for (int w = 0; w < 4; w++)
      placed[64*w +: 64] = (op.slot == 2'(w)) ? set_bits : '0;

  // Build the masks
  always_comb begin
    prepared       = '0;
    prepared.kind  = op.kind;
    prepared.first = op.first;
    prepared.slot  = op.slot;
    prepared.tried = bits.b & ~bits.a;

    for (int i = 0; i < 256; i++) begin
      logic candidate;
      candidate = op.hole.any && !placed[i];
      prepared.clear[i]     = (op.clear.any && (clear_wraps ? clear_from[i] || clear_to[i]
                                                           : clear_from[i] && clear_to[i])) ||
                              (is_count && i < COUNTS_PER_ROW && stored_zero[i]);
      prepared.hole_high[i] = candidate && hole_from[i] && (hole_wraps || hole_to[i]);
      prepared.hole_low[i]  = candidate && hole_wraps && hole_to[i];
    end

    prepared.set = is_count ? {192'b0, op.first ? bits.b : 64'b0} : placed;

    prepared.wrap_page = header.win_start[11:8] + 4'd1;
    prepared.all_done  = header.high_sn + sn_t'(1);
  end

endmodule
