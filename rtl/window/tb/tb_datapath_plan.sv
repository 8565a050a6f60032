// Plan cases worked by hand

module tb_datapath_plan;
  import lipper_pkg::*, window_pkg::*;

  logic         clk    = 1'b0;
  logic         enable = 1'b1;
  cache_req_t   req;
  header_t      header;
  resp_status_e status;
  logic [2:0]   op_count;
  row_ops_t     ops;
  record_bits_t bits;
  header_t      new_header;
  prepared_op_t prepared;

  record_plan plan (.clk, .enable, .req, .header, .status, .op_count, .ops, .bits, .new_header);

  row_prepare prepare (.op(ops[0]), .header(new_header), .bits, .prepared);

  int errors = 0;
  int checks = 0;

  // Present one originator record and clock it through the plan
  task automatic plan_record(input int size_code, input int win_start, input int high_sn,
                             input logic [3:0][6:0] zero_from, input int base,
                             input logic [63:0] acked, input logic [63:0] tried);
    header             = '0;
    header.aid         = 12'h0A5;
    header.tid         = 4'h3;
    header.role        = ROLE_ORIGINATOR;
    header.size_code   = 3'(size_code);
    header.retry_limit = 3'd7;
    header.open        = 1'b1;
    header.win_start   = sn_t'(win_start);
    header.high_sn     = sn_t'(high_sn);
    header.zero_from   = zero_from;
    req                = '0;
    req.kind           = OP_ORIGINATOR;
    req.aid            = 12'h0A5;
    req.tid            = 4'h3;
    req.base_sn        = sn_t'(base);
    req.bitmap_a       = acked;
    req.bitmap_b       = tried;
    repeat (PLAN_LATENCY) begin
      #1 clk = 1'b1;
      #1 clk = 1'b0;
    end
    #1;
  endtask

  task automatic expect_value(input string name, input string field, input int actual,
                              input int expected);
    checks++;
    if (actual != expected) begin
      $display("FAIL %s: %s is %0d, expected %0d", name, field, actual, expected);
      errors++;
    end
  endtask

  task automatic expect_zero_from(input string name, input int z0, input int z1, input int z2,
                                  input int z3);
    expect_value(name, "zero-from 0", int'(new_header.zero_from[0]), z0);
    expect_value(name, "zero-from 1", int'(new_header.zero_from[1]), z1);
    expect_value(name, "zero-from 2", int'(new_header.zero_from[2]), z2);
    expect_value(name, "zero-from 3", int'(new_header.zero_from[3]), z3);
  endtask

  task automatic expect_op(input string name, input int k, input row_kind_e kind, input int row);
    expect_value(name, $sformatf("operation %0d kind", k), int'(ops[k].kind), int'(kind));
    expect_value(name, $sformatf("operation %0d row", k), int'(ops[k].row), row);
  endtask

  // Expect the initialized counts of operation 0 as a range of offsets
  task automatic expect_count_clear(input string name, input int first, input int last);
    logic [63:0] expected;
    for (int k = 0; k < 64; k++) expected[k] = k >= first && k <= last;
    checks++;
    if (prepared.clear[63:0] != expected) begin
      $display("FAIL %s: counts initialized %h, expected %h", name, prepared.clear[63:0], expected);
      errors++;
    end
  endtask

  localparam logic [3:0][6:0] ALL_NONE = {4{ZERO_FROM_NONE}};

  initial begin
    string name;
    $display("tb_datapath_plan: hand-worked originator records");

    // The example of the specification, Lazy count initialization: W 256,
    // WinStart 300, high-water 330, SN 520 attempted. The run 331 to 520
    // covers offsets 11 to 63 of row 5, rows 6 and 7, and offsets 0 to 8 of
    // row 4, which the record writes.
    name = "specification example";
    plan_record(2, 300, 330, ALL_NONE, 512, '0, 64'h1 << 8);
    expect_value(name, "status", int'(status), int'(RS_DONE));
    expect_value(name, "operations", int'(op_count), 2);
    expect_op(name, 0, RK_COUNT, 4);
    expect_op(name, 1, RK_ACK, 1);
    expect_value(name, "high-water SN", int'(new_header.high_sn), 520);
    expect_zero_from(name, 64, 11, 0, 0);
    expect_count_clear(name, 0, 8);

    // A raise over the whole window from WinStart - 1: W 256, WinStart 0,
    // SN 255 attempted. Rows 4 to 6 are covered whole, row 7 is written.
    name = "whole window";
    plan_record(2, 0, 4095, ALL_NONE, 192, '0, 64'h1 << 63);
    expect_value(name, "operations", int'(op_count), 2);
    expect_op(name, 0, RK_COUNT, 7);
    expect_value(name, "high-water SN", int'(new_header.high_sn), 255);
    expect_zero_from(name, 0, 0, 0, 64);
    expect_count_clear(name, 0, 63);

    // A raise across SN 4095: W 128, WinStart 4060, high-water 4070 (row 7,
    // offset 38), SN 10 attempted. The run 4071 to 10 covers offsets 39 to
    // 63 of row 7 and offsets 0 to 10 of row 4.
    name = "wrap at 4095";
    plan_record(1, 4060, 4070, ALL_NONE, 0, '0, 64'h1 << 10);
    expect_value(name, "high-water SN", int'(new_header.high_sn), 10);
    expect_zero_from(name, 64, 64, 64, 39);
    expect_count_clear(name, 0, 10);

    // A raise that starts and ends in the record's own row: W 64, WinStart
    // 70, high-water 75, SN 80 attempted. No other row changes.
    name = "raise inside the row";
    plan_record(0, 70, 75, {7'd5, 7'd0, 7'd64, 7'd64}, 64, '0, 64'h1 << 16);
    expect_zero_from(name, 64, 64, 0, 5);
    expect_count_clear(name, 12, 16);

    // A raise that goes around into its own block: W 256, WinStart 1000,
    // high-water 999 (row 7, offset 39), SN 1000 + 255 = 1255 attempted,
    // which takes the same position. The run covers every position.
    name = "raise around the rows";
    plan_record(2, 1000, 999, ALL_NONE, 1216, '0, 64'h1 << 39);
    expect_value(name, "high-water SN", int'(new_header.high_sn), 1255);
    expect_op(name, 0, RK_COUNT, 7);
    expect_zero_from(name, 0, 0, 0, 64);
    expect_count_clear(name, 0, 63);

    // A first attempt below the high-water SN in a row whose counts read 0
    // from offset 11: the count operation carries 11, so offsets 11 to 63
    // are initialized, and the row then reads as stored.
    name = "attempt in a lazy row";
    plan_record(2, 300, 520, {7'd0, 7'd0, 7'd11, 7'd64}, 320, '0, 64'h1 << 20);
    expect_value(name, "operations", int'(op_count), 2);
    expect_op(name, 0, RK_COUNT, 5);
    expect_value(name, "operation 0 zero-from", int'(ops[0].zero_from), 11);
    expect_value(name, "high-water SN", int'(new_header.high_sn), 520);
    expect_zero_from(name, 64, 64, 0, 0);
    expect_count_clear(name, 11, 63);

    // An acknowledgement alone is row 1 only and changes no zero-from
    name = "acknowledgement alone";
    plan_record(2, 300, 520, {7'd0, 7'd0, 7'd11, 7'd64}, 320, 64'h1 << 20, '0);
    expect_value(name, "operations", int'(op_count), 1);
    expect_op(name, 0, RK_ACK, 1);
    expect_zero_from(name, 64, 11, 0, 0);

    // Bits inside and outside the window: W 64, WinStart 32, base 64.
    // Bits 0 to 31 are inside, bit 40 is not.
    name = "partly outside";
    plan_record(0, 32, 31, ALL_NONE, 64, '0, (64'h1 << 40) | 64'h1);
    expect_value(name, "status", int'(status), int'(RS_PARTIAL));
    expect_value(name, "operations", int'(op_count), 2);
    expect_value(name, "high-water SN", int'(new_header.high_sn), 64);
    expect_value(name, "attempted bits kept", int'(bits.b == 64'h1), 1);

    // Every bit outside: stale, nothing planned
    name = "all outside";
    plan_record(0, 32, 31, ALL_NONE, 64, '0, 64'h1 << 40);
    expect_value(name, "status", int'(status), int'(RS_STALE));
    expect_value(name, "operations", int'(op_count), 1);
    expect_op(name, 0, RK_READ, 1);
    expect_value(name, "header unchanged", int'(new_header == header), 1);

    // No bit at all: no bit inside the window, so stale as well
    name = "no bit";
    plan_record(0, 32, 31, ALL_NONE, 64, '0, '0);
    expect_value(name, "status", int'(status), int'(RS_STALE));
    expect_value(name, "operations", int'(op_count), 1);

    if (errors != 0) begin
      $display("tb_datapath_plan: FAIL, %0d of %0d checks", errors, checks);
      $fatal(1);
    end
    $display("tb_datapath_plan: PASS, %0d checks", checks);
    $finish;
  end

endmodule
