// SDRAM subsystem unit testbench

`timescale 1ps/1ps

module tb_sdram;

  import lipper_pkg::*;

  localparam int RDL     = SD_CL + 2;
  localparam int FILL_LATENCY = 7;
  localparam int STREAM_SWAPS = 400;

  logic engine_clk = 0;
  logic sdram_clk  = 0;
  always #5556 engine_clk = ~engine_clk;
  always #3750 sdram_clk  = ~sdram_clk;

  logic engine_rst_n = 0;
  logic sdram_rst_n  = 0;

  logic        cmd_valid = 0;
  logic        cmd_ready;
  sdram_cmd_t  cmd;
  logic        cpl_valid;
  sdram_cpl_t  cpl;
  logic        cpl_ecc_corrected, cpl_ecc_uncorrectable;
  logic        wb_row_valid = 0;
  logic        wb_row_ready;
  logic [1:0]  wb_row_entry = 0;
  logic [2:0]  wb_row_index = 0;
  row_t        wb_row_data = '0;
  logic        fill_row_req = 0;
  logic        fill_row_ready;
  logic [1:0]  fill_row_entry = 0;
  logic [2:0]  fill_row_index = 0;
  logic        fill_row_valid;
  row_t        fill_row_data;
  logic        fill_row_corrected, fill_row_uncorrectable;
  logic        init_done;
  logic        evt_ecc_corr, evt_ecc_uncorr;

  logic        sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n, sd_dqm, sd_dq_oe;
  logic [1:0]  sd_ba;
  logic [11:0] sd_a;
  logic [31:0] sd_dq_out, sd_dq_in;

  // The controller keeps its default power-up wait of 200 us, so that the
  // first release is timed as on the board
  sdram_subsystem #(.RD_LATENCY(RDL)) dut (.*);

  // Command pins and DQM as the model sees them. A copy is taken at every falling
  // edge, so the model samples the same values as from the ports, and a
  // pin fault chosen with +pin_fault= can change a command in the copy.
  logic        pin_cs_n = 1, pin_ras_n = 1, pin_cas_n = 1, pin_we_n = 1, pin_dqm = 1;
  logic [1:0]  pin_ba = '0;
  logic [11:0] pin_a = '0;

  sdram_model #(.RD_LATENCY(RDL)) model (
    .clk(sdram_clk), .rst_n(sdram_rst_n), .cke(sd_cke), .cs_n(pin_cs_n), .ras_n(pin_ras_n), .cas_n(pin_cas_n),
    .we_n(pin_we_n), .ba(pin_ba), .a(pin_a), .dqm(pin_dqm), .dq_out(sd_dq_out), .dq_oe(sd_dq_oe),
    .dq_in(sd_dq_in)
  );

  string pin_fault = "";
  bit    warm_phase = 0;
  int    fault_refs = 0;

  initial begin
    if (!$value$plusargs("pin_fault=%s", pin_fault)) pin_fault = "";
    if (pin_fault != "") $display("tb_sdram: pin fault %s planted", pin_fault);
  end

  always @(negedge sdram_clk) begin
    bit pre_all;
    bit in_restart;
    bit in_powerup;
    longint since;
    {pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n, pin_ba, pin_a, pin_dqm} = {sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n, sd_ba, sd_a, sd_dqm};
    pre_all    = {sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n} == 4'b0010 && sd_a[10];
    in_restart = warm_phase && model.seq_name == "restart" && model.seq_refs == 0 && model.seq_mrs_time < 0;
    in_powerup = model.n_resets == 1 && model.seq_pre_time < 0;
    since      = model.cycle - model.reset_cycle;

    // Drop the PRECHARGE ALL of the restart
    if (pin_fault == "restart_no_precharge_all" && in_restart && model.seq_pre_time < 0 && pre_all)
      {pin_ras_n, pin_we_n} = 2'b11;

    // Send PRECHARGE ALL two cycles after the release of the restart
    if (pin_fault == "restart_early_precharge_all" && in_restart && since == 2 && sdram_rst_n)
      {pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n, pin_a[10]} = 5'b00101;

    // Drive DQM low from the release of the restart
    if (pin_fault == "restart_dqm_low" && in_restart && sdram_rst_n) pin_dqm = 0;

    // Drop the first AUTO REFRESH of the restart
    if (pin_fault == "restart_seven_refreshes" && warm_phase && model.seq_name == "restart" &&
        model.seq_pre_time >= 0 && model.seq_mrs_time < 0 && {sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n} == 4'b0001) begin
      fault_refs++;
      if (fault_refs == 1) {pin_ras_n, pin_cas_n} = 2'b11;
    end

    // Send PRECHARGE ALL halfway through the power-up wait
    if (pin_fault == "powerup_early_precharge_all" && in_powerup && since == 13334)
      {pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n, pin_a[10]} = 5'b00101;
  end

  int errors = 0;

  task automatic check(input bit ok, input string msg);
    if (!ok) begin
      errors++;
      if (errors <= 30) $display("tb_sdram: ERROR at %0t: %s", $time, msg);
    end
  endtask

  // Expected table, lines never written are zero
  typedef logic [7:0][255:0] line_t;
  line_t table_model [int];

  function automatic line_t expected(input handle_t h);
    int key;
    key = int'(h);
    if (table_model.exists(key)) return table_model[key];
    return '0;
  endfunction

  function automatic void remember(input handle_t h, input line_t l);
    int key;
    key = int'(h);
    table_model[key] = l;
  endfunction

  function automatic line_t random_line();
    line_t l;
    for (int r = 0; r < 8; r++)
      for (int w = 0; w < 8; w++) l[r][32*w +: 32] = $urandom;
    return l;
  endfunction

  // Completions and ECC events
  int n_cpl = 0;
  sdram_cpl_t cpl_log [$];
  bit cpl_corr_log [$];
  bit cpl_uncorr_log [$];
  bit wb_cpl_seen [4];
  bit fill_cpl_seen [4];
  bit fill_cpl_corr [4];
  bit fill_cpl_uncorr [4];
  int n_evt_corr = 0;
  int n_evt_uncorr = 0;

  always @(posedge engine_clk) begin
    if (cpl_valid) begin
      n_cpl++;
      if ($test$plusargs("trace")) $display("tb_sdram: %0t completion %p corr %0d uncorr %0d", $time, cpl, dut.cpl_rec.corr_count, dut.cpl_rec.uncorr_count);
      cpl_log.push_back(cpl);
      cpl_corr_log.push_back(cpl_ecc_corrected);
      cpl_uncorr_log.push_back(cpl_ecc_uncorrectable);
      if (cpl.cmd == SC_WRITEBACK) wb_cpl_seen[cpl.entry] = 1;
      else begin
        fill_cpl_seen[cpl.entry]   = 1;
        fill_cpl_corr[cpl.entry]   = cpl_ecc_corrected;
        fill_cpl_uncorr[cpl.entry] = cpl_ecc_uncorrectable;
      end
    end
    if (evt_ecc_corr) n_evt_corr++;
    if (evt_ecc_uncorr) n_evt_uncorr++;
  end

  // Every completion must answer one command taken and not yet completed
  int open_cmds [8];

  function automatic int cmd_slot(input sdram_cmd_e kind, input logic [1:0] entry);
    return (kind == SC_WRITEBACK) ? int'(entry) : 4 + int'(entry);
  endfunction

  always @(posedge engine_clk) begin
    if (cpl_valid) begin
      if (open_cmds[cmd_slot(cpl.cmd, cpl.entry)] == 0)
        check(0, $sformatf("completion %p without an open command", cpl));
      else open_cmds[cmd_slot(cpl.cmd, cpl.entry)]--;
    end
  end

  // Crossing checks: no transfer is taken while the logic behind it is in
  // reset, on either side of each clock crossing
  int crossing_errors = 0;

  task automatic crossing_error(input string msg);
    crossing_errors++;
    check(0, {"crossing: ", msg});
  endtask

  always @(posedge engine_clk) begin
    if (cmd_valid && cmd_ready && (!sdram_rst_n || !dut.sd_pair_rst_n))
      crossing_error("command taken while the SDRAM side is in reset");
    if (wb_row_valid && wb_row_ready && (!sdram_rst_n || !dut.sd_pair_rst_n))
      crossing_error("write-back row taken while the SDRAM side is in reset");
    if (cpl_valid && (!sdram_rst_n || !dut.sd_pair_rst_n))
      crossing_error("completion delivered while the SDRAM side is in reset");
  end

  always @(posedge sdram_clk) begin
    if (dut.sd_cmd_valid && dut.sd_cmd_ready && (!engine_rst_n || !dut.eng_pair_rst_n))
      crossing_error("controller took a command while the engine side is in reset");
    if (dut.sd_cpl_valid && dut.sd_cpl_ready && (!engine_rst_n || !dut.eng_pair_rst_n))
      crossing_error("completion written while the engine side is in reset");
  end

  // Engine-side drivers, inputs change 1 ps after the clock edge
  semaphore cmd_lock = new(1);

  // Command of each slot, for the order of the commands sent again
  sdram_cmd_t slot_cmd [8];

  // Offer a command from now until it is taken, the caller holds cmd_lock
  task automatic offer_cmd(input sdram_cmd_e kind, input logic [1:0] entry, input handle_t h);
    bit ready_now;
    if (kind == SC_WRITEBACK) wb_cpl_seen[entry] = 0;
    else fill_cpl_seen[entry] = 0;
    cmd_valid = 1;
    cmd = '{cmd: kind, entry: entry, handle: h};
    // Sample ready at the edge, a reset may take it away in between
    forever begin
      @(posedge engine_clk);
      ready_now = cmd_ready;
      #1;
      if (ready_now) break;
    end
    cmd_valid = 0;
    open_cmds[cmd_slot(kind, entry)]++;
    slot_cmd[cmd_slot(kind, entry)] = '{cmd: kind, entry: entry, handle: h};
  endtask

  task automatic send_cmd(input sdram_cmd_e kind, input logic [1:0] entry, input handle_t h);
    cmd_lock.get();
    @(negedge engine_clk);
    offer_cmd(kind, entry, h);
    cmd_lock.put();
  endtask

  task automatic write_line(input logic [1:0] entry, input line_t l);
    bit ready_now;
    @(negedge engine_clk);
    for (int r = 0; r < 8; r++) begin
      wb_row_valid = 1;
      wb_row_entry = entry;
      wb_row_index = 3'(r);
      wb_row_data  = l[r];
      forever begin
        @(posedge engine_clk);
        ready_now = wb_row_ready;
        #1;
        if (ready_now) break;
      end
      wb_row_valid = 0;
    end
    @(posedge engine_clk); #1;
  endtask

  semaphore fill_lock = new(1);

  // Ask for all eight rows in consecutive cycles, rows return in order, the
  // first FILL_LATENCY cycles after its request and then one every four
  task automatic read_line(input logic [1:0] entry, output line_t l, output bit [7:0] corr, output bit [7:0] uncorr);
    int got;
    int cycles;
    fill_lock.get();
    @(negedge engine_clk);
    got = 0;
    cycles = 0;
    for (int r = 0; r < 8; r++) begin
      check(fill_row_ready, "fill_row_ready low with room for a line");
      fill_row_req   = 1;
      fill_row_entry = entry;
      fill_row_index = 3'(r);
      @(posedge engine_clk); #1;
      cycles++;
      if (fill_row_valid) begin
        check(cycles == FILL_LATENCY + 4 * got, $sformatf("fill row %0d back after %0d cycles, want %0d",
                                                           got, cycles, FILL_LATENCY + 4 * got));
        l[got] = fill_row_data;
        corr[got] = fill_row_corrected;
        uncorr[got] = fill_row_uncorrectable;
        got++;
      end
    end
    fill_row_req = 0;
    while (got < 8 && cycles < 64) begin
      @(posedge engine_clk); #1;
      cycles++;
      if (fill_row_valid) begin
        check(cycles == FILL_LATENCY + 4 * got, $sformatf("fill row %0d back after %0d cycles, want %0d",
                                                           got, cycles, FILL_LATENCY + 4 * got));
        l[got] = fill_row_data;
        corr[got] = fill_row_corrected;
        uncorr[got] = fill_row_uncorrectable;
        got++;
      end
    end
    check(got == 8, "fill rows missing");
    fill_lock.put();
  endtask

  task automatic wait_wb(input logic [1:0] entry);
    while (!wb_cpl_seen[entry]) @(posedge engine_clk);
    #1;
  endtask

  task automatic wait_fill(input logic [1:0] entry);
    while (!fill_cpl_seen[entry]) @(posedge engine_clk);
    #1;
  endtask

  realtime last_cmd_to_cpl;

  task automatic writeback(input logic [1:0] entry, input handle_t h, input line_t l);
    realtime t0;
    write_line(entry, l);
    t0 = $realtime;
    send_cmd(SC_WRITEBACK, entry, h);
    wait_wb(entry);
    last_cmd_to_cpl = $realtime - t0;
    remember(h, l);
  endtask

  task automatic fill_and_check(input sdram_cmd_e kind, input logic [1:0] entry, input handle_t h,
                                input bit [7:0] want_corr, input bit [7:0] want_uncorr);
    line_t got;
    line_t want;
    bit [7:0] corr, uncorr;
    realtime t0;
    t0 = $realtime;
    send_cmd(kind, entry, h);
    wait_fill(entry);
    last_cmd_to_cpl = $realtime - t0;
    read_line(entry, got, corr, uncorr);
    want = expected(h);
    for (int r = 0; r < 8; r++)
      if (!want_uncorr[r]) check(got[r] == want[r], $sformatf("handle %h row %0d data %h, want %h", h, r, got[r], want[r]));
    check(corr == want_corr, $sformatf("handle %h corrected rows %b, want %b", h, corr, want_corr));
    check(uncorr == want_uncorr, $sformatf("handle %h uncorrectable rows %b, want %b", h, uncorr, want_uncorr));
    check(fill_cpl_corr[entry] == (want_corr != 0), "completion corrected flag");
    check(fill_cpl_uncorr[entry] == (want_uncorr != 0), "completion uncorrectable flag");
  endtask

  // Table layout in SDRAM words, row r word k at column {h[2], 9r+k}
  function automatic logic [31:0] table_word(input handle_t h, input int w);
    return model.peek(sd_bank(h), sd_row(h), sd_col(h, 7'(w)));
  endfunction

  task automatic flip_bit(input handle_t h, input int w, input int b);
    logic [31:0] v;
    v = table_word(h, w);
    v[b] = ~v[b];
    model.poke(sd_bank(h), sd_row(h), sd_col(h, 7'(w)), v);
  endtask

  task automatic check_layout(input handle_t h, input line_t l);
    logic [31:0] chk;
    for (int r = 0; r < 8; r++) begin
      for (int k = 0; k < 8; k++)
        check(table_word(h, 9*r + k) == l[r][32*k +: 32], $sformatf("layout handle %h row %0d word %0d", h, r, k));
      for (int j = 0; j < 4; j++) chk[8*j +: 8] = ecc_check(l[r][64*j +: 64]);
      check(table_word(h, 9*r + 8) == chk, $sformatf("check word handle %h row %0d", h, r));
    end
  endtask

  always @(posedge sdram_clk) if ($test$plusargs("trace")) begin
    if (dut.u_ctrl.q_push) $display("tb_sdram: %0t push %p", $time, dut.u_ctrl.hold);
    if (dut.u_ctrl.load_next) $display("tb_sdram: %0t load class %0d", $time, dut.u_ctrl.next_class);
  end

  // Refresh cost, cycles in which refresh holds the scheduler
  longint sd_cycles = 0;
  longint refresh_cycles = 0;
  bit measuring = 0;

  always @(posedge sdram_clk) begin
    if (measuring) begin
      sd_cycles++;
      if ((dut.u_ctrl.refresh_pending && !dut.u_ctrl.cur_active) || !dut.u_ctrl.trfc_soon) refresh_cycles++;
    end
  end

  // Streaming run, write-backs and fills kept in flight on all entries
  realtime stream_start, stream_end;

  task automatic stream();
    line_t lines [4];
    handle_t wb_h [4];
    int wb_issued = 0, wb_done = 0, fill_issued = 0, fill_done = 0;
    bit wb_busy_e [4];
    bit fill_busy_e [4];
    handle_t fill_h [4];
    for (int e = 0; e < 4; e++) begin
      wb_busy_e[e] = 0;
      fill_busy_e[e] = 0;
    end
    stream_start = $realtime;
    measuring = 1;
    fork
      // Write-back producer, handles with bit 12 clear
      begin
        while (wb_issued < STREAM_SWAPS) begin
          for (int e = 0; e < 4 && wb_issued < STREAM_SWAPS; e++) begin
            if (wb_busy_e[e] && wb_cpl_seen[e]) begin
              remember(wb_h[e], lines[e]);
              wb_busy_e[e] = 0;
              wb_done++;
            end
            if (!wb_busy_e[e]) begin
              wb_h[e] = handle_t'($urandom_range(0, 4095));
              lines[e] = random_line();
              write_line(2'(e), lines[e]);
              send_cmd(SC_WRITEBACK, 2'(e), wb_h[e]);
              wb_busy_e[e] = 1;
              wb_issued++;
            end
          end
          @(posedge engine_clk); #1;
        end
        for (int e = 0; e < 4; e++) if (wb_busy_e[e]) begin
          wait_wb(2'(e));
          remember(wb_h[e], lines[e]);
          wb_done++;
        end
      end
      // Fill consumer, handles with bit 12 set, demand and prefetch mixed
      begin
        while (fill_issued < STREAM_SWAPS || fill_done < fill_issued) begin
          for (int e = 0; e < 4; e++) begin
            if (fill_busy_e[e] && fill_cpl_seen[e]) begin
              line_t got;
              line_t want;
              bit [7:0] corr, uncorr;
              read_line(2'(e), got, corr, uncorr);
              want = expected(fill_h[e]);
              for (int r = 0; r < 8; r++) check(got[r] == want[r], $sformatf("stream fill %h row %0d", fill_h[e], r));
              check(corr == 0 && uncorr == 0, "stream fill flagged");
              fill_busy_e[e] = 0;
              fill_done++;
            end
            if (!fill_busy_e[e] && fill_issued < STREAM_SWAPS) begin
              fill_h[e] = handle_t'(4096 + $urandom_range(0, 4094));
              send_cmd(($urandom_range(0, 1) != 0) ? SC_DEMAND_FILL : SC_PREFETCH_FILL, 2'(e), fill_h[e]);
              fill_busy_e[e] = 1;
              fill_issued++;
            end
          end
          @(posedge engine_clk); #1;
        end
      end
    join
    stream_end = $realtime;
    measuring = 0;
  endtask

  // Traffic for the reset cases, every entry kept busy. Write-backs go to
  // handles 2048 to 4095, fills read handles below 2048 with a known line.
  bit      traffic_stop;
  handle_t known [$];
  bit      unknown [int];
  handle_t traffic_wb_h [4];
  bit      traffic_wb_busy [4];
  int      traffic_lines = 0;
  int      traffic_entries = 4;

  task automatic traffic();
    line_t lines [4];
    bit fill_busy_e [4];
    handle_t fill_h [4];
    for (int e = 0; e < 4; e++) begin
      traffic_wb_busy[e] = 0;
      fill_busy_e[e] = 0;
    end
    fork
      begin
        while (!traffic_stop) begin
          for (int e = 0; e < traffic_entries && !traffic_stop; e++) begin
            if (traffic_wb_busy[e] && wb_cpl_seen[e]) begin
              remember(traffic_wb_h[e], lines[e]);
              traffic_wb_busy[e] = 0;
              traffic_lines++;
            end
            if (!traffic_wb_busy[e]) begin
              traffic_wb_h[e] = handle_t'($urandom_range(2048, 4095));
              while (traffic_wb_h[e] == traffic_wb_h[(e + 1) % 4] || traffic_wb_h[e] == traffic_wb_h[(e + 2) % 4] ||
                     traffic_wb_h[e] == traffic_wb_h[(e + 3) % 4])
                traffic_wb_h[e] = handle_t'($urandom_range(2048, 4095));
              lines[e] = random_line();
              traffic_wb_busy[e] = 1;
              write_line(2'(e), lines[e]);
              send_cmd(SC_WRITEBACK, 2'(e), traffic_wb_h[e]);
            end
          end
          @(posedge engine_clk); #1;
        end
        for (int e = 0; e < 4; e++) if (traffic_wb_busy[e]) begin
          wait_wb(2'(e));
          remember(traffic_wb_h[e], lines[e]);
          traffic_wb_busy[e] = 0;
          traffic_lines++;
        end
      end
      begin
        while (!traffic_stop || fill_busy_e[0] || fill_busy_e[1] || fill_busy_e[2] || fill_busy_e[3]) begin
          for (int e = 0; e < traffic_entries; e++) begin
            if (fill_busy_e[e] && fill_cpl_seen[e]) begin
              line_t got;
              line_t want;
              bit [7:0] corr, uncorr;
              read_line(2'(e), got, corr, uncorr);
              want = expected(fill_h[e]);
              for (int r = 0; r < 8; r++)
                check(got[r] == want[r], $sformatf("reset traffic fill %h row %0d", fill_h[e], r));
              fill_busy_e[e] = 0;
              traffic_lines++;
            end
            if (!fill_busy_e[e] && !traffic_stop) begin
              fill_h[e] = known[$urandom_range(0, known.size() - 1)];
              send_cmd(($urandom_range(0, 1) != 0) ? SC_DEMAND_FILL : SC_PREFETCH_FILL, 2'(e), fill_h[e]);
              fill_busy_e[e] = 1;
            end
          end
          @(posedge engine_clk); #1;
        end
      end
    join
  endtask

  // Assert a reset between two engine edges while the signal the reset
  // must stop is offered. A command is taken once the row write before it
  // has ended, so that nothing but the reset holds it back.
  task automatic wait_offer(input bit row);
    do begin
      @(negedge engine_clk);
      #1;
    end while (row ? !wb_row_valid : !(cmd_valid && !dut.wb_busy));
    #1300;
  endtask

  task automatic wait_all_done(input string what);
    int waited = 0;
    while ((open_cmds.sum() != 0 || cmd_valid) && waited < 200000) begin
      @(posedge engine_clk);
      waited++;
    end
    check(open_cmds.sum() == 0, $sformatf("%s: %0d commands never completed", what, open_cmds.sum()));
  endtask

  task automatic check_handles(input string what, input handle_t hs [$]);
    foreach (hs[i]) if (!unknown.exists(int'(hs[i]))) fill_and_check(SC_DEMAND_FILL, 2'(i % 4), hs[i], '0, '0);
    $display("tb_sdram: %s: %0d handles read back", what, hs.size());
  endtask

  task automatic reset_cases();
    handle_t written [$];
    line_t l;
    int lines_before;
    realtime t_release;

    // Known lines below 2048 for the fills
    foreach (table_model[k]) if (k < 2048) known.push_back(handle_t'(k));
    $display("tb_sdram: reset cases, fills from %0d known handles", known.size());

    // SDRAM domain alone, once while a command is offered and once while a
    // row is offered. The offered transfer waits through the reset, so it
    // is there in the first cycle after the release.
    for (int pass = 0; pass < 2; pass++) begin
      traffic_stop = 0;
      lines_before = traffic_lines;
      fork
        traffic();
        begin
          repeat (400) @(posedge engine_clk);
          wait_offer(pass == 1);
          $display("tb_sdram: %0t sdram_clk reset alone, %s offered", $time, pass == 1 ? "row" : "command");
          sdram_rst_n = 0;
          #(2us);
          @(posedge sdram_clk);
          #700;
          sdram_rst_n = 1;
          check(pass == 1 ? wb_row_valid : cmd_valid, "nothing offered in the first cycle after the reset");
          wait (init_done);
          repeat (1500) @(posedge engine_clk);
          traffic_stop = 1;
        end
      join
      wait_all_done("sdram_clk reset");
      $display("tb_sdram: sdram_clk reset alone: %0d lines moved, every command completed once",
               traffic_lines - lines_before);
      check(traffic_lines - lines_before > 20, "too little traffic around the sdram_clk reset");
    end
    foreach (table_model[k]) if (k >= 2048 && k < 4096) written.push_back(handle_t'(k));
    while (written.size() > 12) written.pop_front();
    check_handles("after the sdram_clk resets", written);

    // Engine domain alone, while a command is offered. Everything the
    // engine had in flight is forgotten, so the write-backs in flight leave
    // their handles unknown and no completion may follow for them.
    traffic_stop = 0;
    fork
      traffic();
      begin
        // Choose the FIFO pointers so that a one-sided reset, as the reset
        // faults plant it, leaves the command FIFO looking full of stale
        // entries and the completion FIFO with room, rather than by chance
        repeat (400) @(posedge engine_clk);
        do wait_offer(0); while (dut.u_cpl_fifo.wr_bin[3:0] == 4'd8 || dut.u_cmd_fifo.rd_bin[3:0] == 4'd0);
      end
    join_any
    $display("tb_sdram: %0t engine_clk reset alone, command offered, %0d completions so far, controller %s",
             $time, dut.u_cpl_fifo.wr_bin, dut.u_ctrl.idle ? "idle" : "busy");
    engine_rst_n = 0;
    disable fork;
    for (int e = 0; e < 4; e++) if (traffic_wb_busy[e]) unknown[int'(traffic_wb_h[e])] = 1;
    cmd_valid = 0;
    wb_row_valid = 0;
    fill_row_req = 0;
    cmd_lock = new(1);
    fill_lock = new(1);
    for (int i = 0; i < 8; i++) open_cmds[i] = 0;

    // Hold the reset longer than the longest drain, so that the completion
    // of the transfer in progress falls inside it
    #(2us);
    @(posedge engine_clk);
    #1300;

    // Offer a row in the first cycle after the release
    l = random_line();
    engine_rst_n = 1;
    t_release = $realtime;
    wb_row_valid = 1;
    wb_row_entry = 2'd0;
    wb_row_index = 3'd0;
    wb_row_data  = l[0];
    @(posedge engine_clk); #1;
    check(wb_row_valid, "row not offered in the first cycle after the engine reset");
    while (!wb_row_ready) begin
      @(posedge engine_clk); #1;
    end
    @(posedge engine_clk); #1;
    wb_row_valid = 0;
    $display("tb_sdram: engine_clk reset alone: first row taken %0.0f ns after the release", ($realtime - t_release) / 1ns);
    for (int r = 1; r < 8; r++) begin
      @(negedge engine_clk);
      wb_row_valid = 1;
      wb_row_index = 3'(r);
      wb_row_data  = l[r];
      do @(posedge engine_clk); while (!wb_row_ready);
      #1;
      wb_row_valid = 0;
    end
    @(posedge engine_clk); #1;
    send_cmd(SC_WRITEBACK, 2'd0, 13'h0ABC);
    wait_wb(2'd0);
    remember(13'h0ABC, l);
    unknown.delete(int'(13'h0ABC));
    check_layout(13'h0ABC, l);
    fill_and_check(SC_DEMAND_FILL, 2'd3, 13'h0ABC, '0, '0);

    // Traffic again after the engine reset
    traffic_stop = 0;
    lines_before = traffic_lines;
    fork
      traffic();
      begin
        repeat (3000) @(posedge engine_clk);
        traffic_stop = 1;
      end
    join
    wait_all_done("engine_clk reset");
    $display("tb_sdram: after the engine_clk reset: %0d lines moved", traffic_lines - lines_before);
    check(traffic_lines - lines_before > 20, "too little traffic after the engine_clk reset");
    written.delete();
    foreach (table_model[k]) if (k >= 2048 && k < 4096) written.push_back(handle_t'(k));
    while (written.size() > 8) written.pop_front();
    check_handles("after the engine_clk reset", written);
    check(crossing_errors == 0, $sformatf("%0d crossing errors", crossing_errors));
  endtask

  // Engine reset inside the initialization that follows an SDRAM reset. The
  // rows of four write-backs go into the buffer before the SDRAM reset, and
  // their commands are sent after its release. The controller reads no
  // command before init_done, so they wait in the FIFO, and the engine reset
  // must discard them: the four handles keep their old lines.
  task automatic reset_during_init();
    handle_t victim [4];
    line_t   l;
    int      n;
    int      cpl_before;

    n = 0;
    foreach (table_model[k])
      if (n < 4 && k >= 2048 && k < 4096 && !unknown.exists(k)) begin
        victim[n] = handle_t'(k);
        n++;
      end
    check(n == 4, "fewer than four known handles for the reset inside the initialization");
    wait_all_done("before the reset inside the initialization");

    for (int e = 0; e < 4; e++) write_line(2'(e), random_line());

    $display("tb_sdram: %0t sdram_clk reset, then engine_clk reset inside the initialization", $time);
    sdram_rst_n = 0;
    #(2us);
    @(posedge sdram_clk);
    #700;
    sdram_rst_n = 1;

    for (int e = 0; e < 4; e++) send_cmd(SC_WRITEBACK, 2'(e), victim[e]);
    repeat (4) @(posedge sdram_clk);
    check(!dut.sd_init_done, "initialization ended before the write-backs were discarded");
    check(dut.u_cmd_fifo.wr_bin != dut.u_cmd_fifo.rd_bin, "the write-backs are not waiting in the command FIFO");

    // Assert the engine reset between two engine edges, and release it
    // while the controller still initializes
    @(negedge engine_clk);
    #1300;
    cpl_before = n_cpl;
    engine_rst_n = 0;
    for (int i = 0; i < 8; i++) open_cmds[i] = 0;
    #(200ns);
    @(posedge engine_clk);
    #1300;
    check(!dut.sd_init_done, "initialization ended before the engine release");
    engine_rst_n = 1;

    wait (init_done);
    $display("tb_sdram: %0t initialization done after the engine reset", $time);

    // A new write-back and its fill, then the four handles read back
    l = random_line();
    writeback(2'd0, 13'h0ABD, l);
    fill_and_check(SC_DEMAND_FILL, 2'd1, 13'h0ABD, '0, '0);
    for (int e = 0; e < 4; e++) fill_and_check(SC_DEMAND_FILL, 2'(e), victim[e], '0, '0);
    wait_all_done("after the reset inside the initialization");
    check(n_cpl - cpl_before == 6, $sformatf("%0d completions after the engine reset, want 6", n_cpl - cpl_before));
    check(crossing_errors == 0, $sformatf("%0d crossing errors", crossing_errors));
    $display("tb_sdram: engine_clk reset inside the initialization: %0d write-backs discarded, their handles read back unchanged", n);
  endtask


  // Restart after an sdram_clk reset in mid-traffic. The reset cuts a write
  // burst, so a row is open, and the recorded commands must be sent again
  // before the write-back offered in the first cycle after the release.
  // Entry 3 stays out of the traffic for that write-back and for the fill
  // offered in the first cycle after init_done.
  bit         warm_log = 0;
  bit         warm_cut = 0;
  int         warm_early_cpl = 0;
  sdram_cmd_t warm_taken [$];

  always @(posedge sdram_clk)
    if (warm_log && dut.sd_cmd_valid && dut.sd_cmd_ready) warm_taken.push_back(dut.sd_cmd);

  always @(posedge engine_clk)
    if (warm_cut && cpl_valid) warm_early_cpl++;

  function automatic string cmd_text(input sdram_cmd_t c);
    return $sformatf("%s entry %0d handle %h", c.cmd.name(), c.entry, c.handle);
  endfunction

  task automatic warm_restart();
    line_t      at_start [int];
    handle_t    earlier [$];
    line_t      l_wb;
    handle_t    h_new = 13'h0ABE;
    handle_t    h_read;
    handle_t    h_cut;
    bit         cut_found;
    sdram_cmd_t recorded [$];
    int         waited;
    int         lines_before;
    realtime    t_release, t_init;
    line_t      got, want;
    bit [7:0]   corr, uncorr;
    bit         timed_out;

    if (known.size() == 0) foreach (table_model[k]) if (k < 2048) known.push_back(handle_t'(k));
    wait_all_done("before the restart");
    $display("tb_sdram: %0t restart after an sdram_clk reset in mid-traffic", $time);

    // Write the rows of entry 3 now, its command follows the release
    l_wb = random_line();
    write_line(2'd3, l_wb);
    at_start = table_model;
    traffic_entries = 3;
    traffic_stop = 0;
    lines_before = traffic_lines;
    timed_out = 0;
    fork
      fork
        traffic();
        begin
          repeat (1500) @(posedge engine_clk);

          // Wait for a write burst with words left and no command offered
          waited = 0;
          do begin
            @(posedge sdram_clk);
            #1;
            waited++;
          end while (!(model.wr_left >= 2 && model.wr_left <= 6 && !cmd_valid && cmd_lock.try_get()) && waited < 20000);
          if (waited >= 20000) begin
            check(0, "restart: no write burst to cut");
            cmd_lock.get();
          end
          traffic_stop = 1;

          // Record the state at the reset
          foreach (table_model[k])
            if (k >= 2048 && k < 4096 && (!at_start.exists(k) || at_start[k] != table_model[k])) earlier.push_back(handle_t'(k));
          for (int i = 0; i < 8; i++) if (open_cmds[i] != 0) recorded.push_back(slot_cmd[i]);
          cut_found = 0;
          for (int e = 0; e < 3; e++)
            if (traffic_wb_busy[e] && sd_bank(traffic_wb_h[e]) == model.wr_bank && sd_row(traffic_wb_h[e]) == model.wr_row &&
                traffic_wb_h[e][2] == model.wr_col[7]) begin
              h_cut = traffic_wb_h[e];
              cut_found = 1;
            end
          check(cut_found, "restart: the write-back cut by the reset is not one of the traffic");
          $display("tb_sdram: %0t sdram_clk reset in a write burst to bank %0d row %h with %0d words left, %0d commands recorded",
                   $time, model.wr_bank, model.wr_row, model.wr_left, recorded.size());

          warm_taken.delete();
          warm_log = 1;
          warm_cut = 1;
          warm_early_cpl = 0;
          warm_phase = 1;
          sdram_rst_n = 0;
          if ($test$plusargs("long_reset")) #(110us);
          else #(2us);
          @(posedge sdram_clk);
          #700;
          sdram_rst_n = 1;
          t_release = $realtime;

          // Offer the write-back in the first cycle after the release, and
          // note the end of the restart on the way
          fork
            begin
              offer_cmd(SC_WRITEBACK, 2'd3, h_new);
              $display("tb_sdram: restart: write-back offered at the release taken %0.0f ns after it",
                       ($realtime - t_release) / 1ns);
            end
            begin
              @(posedge engine_clk);
              check(cmd_valid, "restart: nothing offered in the first cycle after the release");
            end
            begin
              wait (init_done);
              t_init = $realtime;
              warm_cut = 0;
            end
          join

          // Offer a fill of a line written before the reset in the first
          // cycle after init_done
          h_read = earlier.size() != 0 ? earlier[0] : known[0];
          wait (init_done);
          #1;
          if (($realtime - t_init) / 1ns > 2.0) check(0, "restart: the fill could not be offered in the first cycle after init_done");
          offer_cmd(SC_DEMAND_FILL, 2'd3, h_read);
          cmd_lock.put();
        end
      join
      begin
        #(2ms);
        timed_out = 1;
      end
    join_any
    disable fork;

    // Free the ports if the traffic hung, so that the checks below still run
    if (timed_out) begin
      check(0, "restart: the traffic did not finish within 2 ms");
      cmd_valid = 0;
      wb_row_valid = 0;
      fill_row_req = 0;
      cmd_lock = new(1);
      fill_lock = new(1);
    end
    wait_all_done("restart");
    warm_log = 0;
    warm_phase = 0;
    traffic_entries = 4;

    $display("tb_sdram: RESULT restart: PRECHARGE ALL after %0d NOP cycles, LOAD MODE REGISTER %0.0f ns and init_done %0.0f ns after the release",
             model.seq_pre_cycles, model.seq_mrs_time / 1ns, (t_init - t_release) / 1ns);
    check((t_init - t_release) / 1ns <= 1000.0,
          $sformatf("restart: init_done %0.3f us after the release, want within 1 us", (t_init - t_release) / 1us));
    check(warm_early_cpl == 0, $sformatf("restart: %0d completions before init_done", warm_early_cpl));

    // The recorded commands first, each once, then the new ones
    foreach (recorded[i]) begin
      if (i >= warm_taken.size()) check(0, {"restart: recorded command ", cmd_text(recorded[i]), " not sent again"});
      else begin
        bit found = 0;
        for (int j = 0; j < recorded.size(); j++) if (warm_taken[i] == recorded[j]) found = 1;
        check(found, $sformatf("restart: command %s taken in place %0d, before the %0d recorded commands were sent again",
                               cmd_text(warm_taken[i]), i, recorded.size()));
      end
    end
    foreach (recorded[i]) begin
      int n = 0;
      foreach (warm_taken[j]) if (warm_taken[j] == recorded[i]) n++;
      check(n == 1, $sformatf("restart: recorded command %s sent %0d times", cmd_text(recorded[i]), n));
    end
    $display("tb_sdram: restart: %0d recorded commands sent again, %0d commands taken by the controller after the release",
             recorded.size(), warm_taken.size());

    // The new write-back and the fill of the old line
    remember(h_new, l_wb);
    check_layout(h_new, l_wb);
    read_line(2'd3, got, corr, uncorr);
    want = expected(h_read);
    for (int r = 0; r < 8; r++) check(got[r] == want[r], $sformatf("restart: fill %h row %0d", h_read, r));
    $display("tb_sdram: restart: %0d lines moved, every command completed once", traffic_lines - lines_before);

    // Lines completed before the reset and the line cut by it
    if (cut_found) earlier.push_back(h_cut);
    earlier.push_back(h_new);
    check(earlier.size() > 10, $sformatf("restart: only %0d lines written before the reset", earlier.size()));
    check_handles("after the restart", earlier);
    check(crossing_errors == 0, $sformatf("%0d crossing errors", crossing_errors));
  endtask

  initial begin
    line_t l;
    handle_t basic [8] = '{13'h0000, 13'h0001, 13'h0002, 13'h0003, 13'h0004, 13'h0007, 13'h1FFF, 13'h0AB5};
    real wb_latency_ns, fill_latency_ns;
    real line_ns, swaps_per_s, refresh_pct;
    realtime t_powerup;
    bit warm_only;

    repeat (3) @(posedge sdram_clk);
    #700;
    sdram_rst_n = 1;
    engine_rst_n = 1;
    t_powerup = $realtime;

    // Initialization after the power-up, the full wait and the sequence
    $display("tb_sdram: waiting for initialization");
    fork
      wait (init_done);
      begin
        #(400us);
        check(0, "initialization did not finish");
      end
    join_any
    disable fork;
    check(model.init_ok, "mode register not seen");
    check(model.n_ref == 8, $sformatf("%0d initialization refreshes, want 8", model.n_ref));
    $display("tb_sdram: RESULT power-up: PRECHARGE ALL %0.3f us, LOAD MODE REGISTER %0.3f us and init_done %0.3f us after the release",
             model.seq_pre_time / 1us, model.seq_mrs_time / 1us, ($realtime - t_powerup) / 1us);
    check(model.seq_pre_time / 1ns >= 200000.0,
          $sformatf("power-up: PRECHARGE ALL %0.3f us after the release, want at least 200 us", model.seq_pre_time / 1us));
    check(($realtime - t_powerup) / 1ns >= 200000.0 && ($realtime - t_powerup) / 1ns <= 201000.0,
          $sformatf("power-up: init_done %0.3f us after the release, want 200 to 201 us", ($realtime - t_powerup) / 1us));

    // Write-back then fill of the same handle, all banks and both column halves
    $display("tb_sdram: write-back and fill, %0d handles", $size(basic));
    for (int i = 0; i < $size(basic); i++) begin
      l = random_line();
      writeback(2'(i), basic[i], l);
      if (i == 0) wb_latency_ns = last_cmd_to_cpl / 1ns;
      check_layout(basic[i], l);
      fill_and_check(SC_DEMAND_FILL, 2'(3 - i), basic[i], '0, '0);
      if (i == 0) fill_latency_ns = last_cmd_to_cpl / 1ns;
      if (i == 0) $display("tb_sdram: RESULT isolated lines, ACT to PRE + tRP: %0d cycles average of %0d lines",
                           model.busy_sum / model.busy_lines, model.busy_lines);
    end

    // Only the power-up, a few lines and the restart with +warm_only
    warm_only = $test$plusargs("warm_only");
    if (!warm_only) begin

      // Second write of one handle, the fill returns the newer line
      writeback(2'd1, basic[3], random_line());
      fill_and_check(SC_PREFETCH_FILL, 2'd0, basic[3], '0, '0);

      // Single errors: data bits in rows 2 (two words) and 7, a check bit in
      // row 5, so three rows count
      $display("tb_sdram: single-bit errors");
      flip_bit(basic[5], 9*2 + 3, 5);
      flip_bit(basic[5], 9*2 + 6, 17);
      flip_bit(basic[5], 9*5 + 8, 13);
      flip_bit(basic[5], 9*7 + 7, 31);
      n_evt_corr = 0;
      fill_and_check(SC_DEMAND_FILL, 2'd2, basic[5], 8'b1010_0100, '0);
      repeat (20) @(posedge engine_clk);
      check(n_evt_corr == 3, $sformatf("ECC corrected rows %0d, want 3", n_evt_corr));

      // Double error in one word of row 4, single error in row 0
      $display("tb_sdram: double-bit error");
      flip_bit(basic[6], 9*4 + 2, 0);
      flip_bit(basic[6], 9*4 + 3, 7);
      flip_bit(basic[6], 9*0 + 0, 0);
      n_evt_corr = 0;
      n_evt_uncorr = 0;
      fill_and_check(SC_DEMAND_FILL, 2'd1, basic[6], 8'b0000_0001, 8'b0001_0000);
      repeat (20) @(posedge engine_clk);
      check(n_evt_uncorr == 1, $sformatf("ECC uncorrectable events %0d, want 1", n_evt_uncorr));
      check(n_evt_corr == 1, $sformatf("ECC corrected events %0d, want 1", n_evt_corr));

      // Service order: demand fills, then write-backs in order, then prefetch
      $display("tb_sdram: service order");
      begin
        handle_t ha = 13'h0100, hb = 13'h0205, hc = 13'h0302, hd = 13'h0407, he = 13'h0501, hf = 13'h0606;
        sdram_cpl_t want [6];
        line_t la, lc, le;
        int base;
        la = random_line();
        lc = random_line();
        le = random_line();
        write_line(2'd0, la);
        write_line(2'd1, lc);
        write_line(2'd2, le);
        base = cpl_log.size();
        send_cmd(SC_WRITEBACK, 2'd0, ha);
        send_cmd(SC_PREFETCH_FILL, 2'd0, hb);
        send_cmd(SC_WRITEBACK, 2'd1, hc);
        send_cmd(SC_DEMAND_FILL, 2'd1, hd);
        send_cmd(SC_WRITEBACK, 2'd2, he);
        send_cmd(SC_DEMAND_FILL, 2'd2, hf);
        want = '{'{SC_WRITEBACK, 2'd0, ha}, '{SC_DEMAND_FILL, 2'd1, hd}, '{SC_DEMAND_FILL, 2'd2, hf},
                 '{SC_WRITEBACK, 2'd1, hc}, '{SC_WRITEBACK, 2'd2, he}, '{SC_PREFETCH_FILL, 2'd0, hb}};
        while (cpl_log.size() < base + 6) @(posedge engine_clk);
        for (int i = 0; i < 6; i++)
          check(cpl_log[base + i] == want[i], $sformatf("completion %0d is %p, want %p", i, cpl_log[base + i], want[i]));
        remember(ha, la);
        remember(hc, lc);
        remember(he, le);
        wait_fill(2'd0);
        for (int e = 0; e < 3; e++) begin
          line_t got;
          bit [7:0] c, u;
          read_line(2'(e), got, c, u);
        end
      end

      // Streaming rates
      $display("tb_sdram: streaming %0d write-backs and %0d fills", STREAM_SWAPS, STREAM_SWAPS);
      stream();
      line_ns     = ((stream_end - stream_start) / 1ns) / (2.0 * STREAM_SWAPS);
      swaps_per_s = 1.0e9 / (2.0 * line_ns);
      refresh_pct = 100.0 * refresh_cycles / sd_cycles;

      $display("tb_sdram: RESULT single write-back, command to completion: %0.1f ns", wb_latency_ns);
      $display("tb_sdram: RESULT single demand fill, command to completion: %0.1f ns", fill_latency_ns);
      $display("tb_sdram: RESULT bank busy per line, ACT to PRE + tRP: min %0d max %0d cycles over %0d lines",
               model.busy_min, model.busy_max, model.busy_lines);
      $display("tb_sdram: RESULT streaming time per line: %0.1f ns (%0.1f SDRAM cycles)", line_ns, line_ns / 7.5);
      $display("tb_sdram: RESULT swap rate: %0.0f swaps/s", swaps_per_s);
      $display("tb_sdram: RESULT refresh: %0d refreshes, longest interval %0d cycles, scheduler idle for refresh %0.2f %% of %0d cycles",
               model.n_ref, model.max_ref_gap, refresh_pct, sd_cycles);
      $display("tb_sdram: RESULT commands ACT %0d READ %0d WRITE %0d PRE %0d REF %0d",
               model.n_act, model.n_read, model.n_write, model.n_pre, model.n_ref);

      // Resets of one domain alone
      reset_cases();
      reset_during_init();
    end
    warm_restart();

    // Idle run through a few refresh intervals
    repeat (3 * SD_TREFI) @(posedge sdram_clk);

    // The power-up reset, the two of the reset cases, the one before the
    // engine reset inside the initialization and the restart
    check(model.n_resets == (warm_only ? 2 : 5),
          $sformatf("the SDRAM model saw %0d controller resets, want %0d", model.n_resets, warm_only ? 2 : 5));
    check(model.restarts_checked == model.n_resets - 1,
          $sformatf("%0d restart sequences ended, want %0d", model.restarts_checked, model.n_resets - 1));
    check(model.errors == 0, $sformatf("%0d SDRAM model errors", model.errors));
    if (errors != 0) begin
      $display("tb_sdram: FAIL, %0d errors", errors);
      $fatal(1);
    end
    $display("tb_sdram: PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #(40ms);
    $display("tb_sdram: FAIL, time-out");
    $fatal(1);
  end

endmodule
