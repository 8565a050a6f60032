// Host port unit testbench

`timescale 1ps/1ps

module tb_host;

  import lipper_pkg::*;
  import host_regs_pkg::*;

  localparam logic [47:0] HOST_MAC = 48'h00_11_22_33_44_55;
  localparam logic [47:0] OUR_MAC  = 48'h02_00_00_4C_42_41;

  logic host_clk = 0;
  logic engine_clk = 0;
  always #4000 host_clk = ~host_clk;
  always #5556 engine_clk = ~engine_clk;

  logic host_rst_n = 0;
  logic engine_rst_n = 0;

  logic [7:0]  gmii_rxd = 0;
  logic        gmii_rx_dv = 0;
  logic        gmii_rx_er = 0;
  logic [7:0]  gmii_txd;
  logic        gmii_tx_en, gmii_tx_er;

  logic [NUM_COUNTERS-1:0] events = '0;
  logic        req_valid;
  logic        req_ready = 0;
  cache_req_t  req;
  logic        resp_valid = 0;
  cache_resp_t resp = '0;
  logic        wake_valid = 0;
  handle_t     wake_handle = '0;
  logic [3:0]  flush_req;
  logic [3:0]  flush_done = 0;
  logic [3:0]  link_locked = 4'b0101;
  logic [3:0]  link_data_mode = 4'b0001;
  logic [3:0]  pll_locked = 4'b1111;
  logic        sdram_init_done = 1;
  logic        window_bad_valid = 0;
  handle_t     window_bad_handle = '0;
  logic [HWM_W-1:0] hw_level [NUM_HWM];
  logic [3:0]  radio_enable;
  logic [19:0] abort_interval;
  logic [15:0] retry_wait;
  logic [3:0]  delay_busy = 4'b0000;
  logic [7:0]  delay_step;
  logic        delay_dir;
  logic [1:0]  pll_step;
  logic        pll_dir;
  logic [47:0] mac_addr;
  logic        host_irq;

  host_port dut (.*);

  int errors = 0;

  task automatic check(input bit ok, input string msg);
    if (!ok) begin
      errors++;
      if (errors <= 40) $display("tb_host: ERROR at %0t: %s", $time, msg);
    end
  endtask

  // Ethernet CRC-32, bit by bit
  function automatic logic [31:0] fcs_of(input byte unsigned data [$]);
    logic [31:0] crc = 32'hFFFF_FFFF;
    foreach (data[i])
      for (int b = 0; b < 8; b++) begin
        logic bit_in = data[i][b] ^ crc[0];
        crc = crc >> 1;
        if (bit_in) crc ^= 32'hEDB8_8320;
      end
    return ~crc;
  endfunction

  // ---------------------------------------------------------------------------
  // GMII transmitter towards the DUT
  // ---------------------------------------------------------------------------
  // RX_ER goes with byte error_at of the line, counted from the first
  // preamble byte
  task automatic send_raw(input byte unsigned frame [$], input bit bad_fcs, input bit rx_error,
                          input int error_at = 20);
    logic [31:0] fcs;
    byte unsigned line_bytes [$];
    fcs = fcs_of(frame);
    if (bad_fcs) fcs ^= 32'h0000_0100;
    line_bytes = {8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'hD5};
    foreach (frame[i]) line_bytes.push_back(frame[i]);
    for (int i = 0; i < 4; i++) line_bytes.push_back(fcs[8*i +: 8]);
    @(posedge host_clk); #1;
    foreach (line_bytes[i]) begin
      gmii_rx_dv = 1;
      gmii_rxd   = line_bytes[i];
      gmii_rx_er = rx_error && i == error_at;
      @(posedge host_clk); #1;
    end
    gmii_rx_dv = 0;
    gmii_rx_er = 0;
    gmii_rxd   = 0;
    repeat (12) @(posedge host_clk);
    #1;
  endtask

  typedef struct {
    logic [7:0]  op;
    logic [23:0] addr;
    logic [31:0] data;
  } op_t;

  function automatic void put16(ref byte unsigned q [$], input logic [15:0] v);
    q.push_back(v[15:8]);
    q.push_back(v[7:0]);
  endfunction

  function automatic void put32(ref byte unsigned q [$], input logic [31:0] v);
    for (int i = 3; i >= 0; i--) q.push_back(v[8*i +: 8]);
  endfunction

  function automatic void put48(ref byte unsigned q [$], input logic [47:0] v);
    for (int i = 5; i >= 0; i--) q.push_back(v[8*i +: 8]);
  endfunction

  function automatic void build_request(ref byte unsigned f [$], input logic [47:0] dst, input logic [15:0] etype,
                                        input logic [15:0] seq, input logic [7:0] count, input logic [7:0] flags,
                                        input op_t ops [$]);
    f.delete();
    put48(f, dst);
    put48(f, HOST_MAC);
    put16(f, etype);
    put16(f, seq);
    f.push_back(count);
    f.push_back(flags);
    foreach (ops[i]) begin
      f.push_back(ops[i].op);
      for (int b = 2; b >= 0; b--) f.push_back(ops[i].addr[8*b +: 8]);
      put32(f, ops[i].data);
    end
    while (f.size() < 60) f.push_back(8'h00);
  endfunction

  // ---------------------------------------------------------------------------
  // GMII receiver from the DUT, checks preamble, FCS, size and gap
  // ---------------------------------------------------------------------------
  typedef byte unsigned frame_t [$];
  frame_t rx_frames [$];
  longint last_end = -100;
  longint host_cycle = 0;
  int min_gap = 1000;

  always @(posedge host_clk) host_cycle++;

  // A response cut short by a reset is allowed while allow_cut is set
  bit allow_cut = 0;
  int cut_frames = 0;

  function automatic bit frame_whole(input byte unsigned b [$]);
    frame_t f = {};
    if (b.size() < 72) return 0;
    for (int i = 8; i < b.size() - 4; i++) f.push_back(b[i]);
    return fcs_of(f) == {b[b.size()-1], b[b.size()-2], b[b.size()-3], b[b.size()-4]};
  endfunction

  // Crossing checks: no descriptor or request is taken while the logic
  // behind it is in reset, on either side of each clock crossing
  int crossing_errors = 0;

  task automatic crossing_error(input string msg);
    crossing_errors++;
    check(0, {"crossing: ", msg});
  endtask

  always @(posedge host_clk) begin
    if (dut.u_rx_desc_fifo.wr_valid && dut.u_rx_desc_fifo.wr_ready && (!engine_rst_n || !dut.e_pair_rst_n))
      crossing_error("request descriptor pushed while the engine side is in reset");
    if (dut.u_tx_desc_fifo.rd_valid && dut.u_tx_desc_fifo.rd_ready && (!engine_rst_n || !dut.e_pair_rst_n))
      crossing_error("response descriptor taken while the engine side is in reset");
  end

  // Request logic around the resets, with +trace
  always @(posedge engine_clk)
    if ($test$plusargs("trace") && (!host_rst_n || !engine_rst_n) && dut.u_request.state != $past(dut.u_request.state))
      $display("tb_host: %0t request state %0d ops left %0d rx_desc_valid %b tx_desc_valid %b tx push ready %b",
               $time, dut.u_request.state, dut.u_request.op_left, dut.u_request.rx_desc_valid,
               dut.u_request.tx_desc_valid, dut.u_tx_desc_fifo.wr_ready);

  always @(posedge engine_clk) begin
    if (dut.u_request.state == 0 && dut.u_request.rx_desc_valid && !dut.u_request.tx_desc_valid &&
        (!host_rst_n || !dut.h_pair_rst_n))
      crossing_error("request started while the host side is in reset");
    if (dut.u_tx_desc_fifo.wr_valid && dut.u_tx_desc_fifo.wr_ready && (!host_rst_n || !dut.h_pair_rst_n))
      crossing_error("response descriptor pushed while the host side is in reset");
  end

  initial begin
    byte unsigned bytes [$];
    forever begin
      @(negedge host_clk);
      if (gmii_tx_en) begin
        automatic longint start = host_cycle;
        if (last_end >= 0 && start - last_end < min_gap) min_gap = int'(start - last_end);
        bytes = {};
        while (gmii_tx_en) begin
          bytes.push_back(gmii_txd);
          check(!gmii_tx_er, "tx_er asserted");
          @(negedge host_clk);
        end
        last_end = host_cycle;
        if (allow_cut && !frame_whole(bytes)) begin
          cut_frames++;
          $display("tb_host: %0t response of %0d bytes cut short by a reset", $time, bytes.size());
          continue;
        end
        if ($test$plusargs("trace")) begin
          automatic string t = "";
          foreach (bytes[i]) t = {t, $sformatf("%02h ", bytes[i])};
          $display("tb_host: %0t response bytes %s", $time, t);
        end
        begin
          automatic frame_t f = {};
          automatic bit pre_ok = bytes.size() > 8;
          for (int i = 0; i < 7 && pre_ok; i++) pre_ok = bytes[i] == 8'h55;
          check(pre_ok && bytes[7] == 8'hD5, "response preamble or SFD");
          for (int i = 8; i < bytes.size() - 4; i++) f.push_back(bytes[i]);
          check(f.size() >= 60, $sformatf("response of %0d bytes before the FCS", f.size()));
          check(fcs_of(f) == {bytes[bytes.size()-1], bytes[bytes.size()-2], bytes[bytes.size()-3], bytes[bytes.size()-4]},
                "response FCS");
          rx_frames.push_back(f);
        end
      end
    end
  end

  // Send a request and return its response, none when expect_none
  int seq_next = 1;

  task automatic transact(input op_t ops [$], output op_t result [$], input bit expect_none = 0,
                          input logic [47:0] dst = OUR_MAC, input logic [15:0] etype = 16'h88B5,
                          input bit bad_fcs = 0, input int force_count = -1, input bit rx_error = 0,
                          input logic [47:0] want_src = OUR_MAC);
    byte unsigned f [$];
    logic [15:0] seq;
    int count;
    int n_before;
    seq = 16'(seq_next);
    seq_next++;
    count = (force_count >= 0) ? force_count : ops.size();
    build_request(f, dst, etype, seq, 8'(count), 8'h05, ops);
    n_before = rx_frames.size();
    send_raw(f, bad_fcs, rx_error);
    result.delete();
    if (expect_none) begin
      repeat (3000) @(posedge host_clk);
      check(rx_frames.size() == n_before, "a response to a frame that must be dropped");
      while (rx_frames.size() > n_before) void'(rx_frames.pop_back());
      return;
    end
    for (int t = 0; t < 40000 && rx_frames.size() == n_before; t++) @(posedge host_clk);
    if (rx_frames.size() == n_before) begin
      check(0, $sformatf("no response to sequence %0d", seq));
      return;
    end
    begin
      frame_t r = rx_frames.pop_front();
      logic [47:0] rdst, rsrc;
      for (int i = 0; i < 6; i++) begin
        rdst[8*(5-i) +: 8] = r[i];
        rsrc[8*(5-i) +: 8] = r[6+i];
      end
      check(rdst == HOST_MAC, $sformatf("response destination %h", rdst));
      check(rsrc == want_src, $sformatf("response source %h", rsrc));
      check({r[12], r[13]} == 16'h88B5, "response EtherType");
      check({r[14], r[15]} == seq, $sformatf("response sequence %h, want %h", {r[14], r[15]}, seq));
      check(r[16] == 8'(count), "response operation count");
      check(r[17] == 8'h85, "response flags");
      check(r.size() >= 18 + 8 * count, "response too short");
      for (int i = 0; i < count && 18 + 8 * i + 7 < r.size(); i++) begin
        op_t o;
        int b = 18 + 8 * i;
        o.op   = r[b];
        o.addr = {r[b+1], r[b+2], r[b+3]};
        o.data = {r[b+4], r[b+5], r[b+6], r[b+7]};
        if (i < ops.size()) check(o.addr == ops[i].addr, "response address");
        result.push_back(o);
      end
    end
  endtask

  function automatic op_t rd(input logic [23:0] a);
    return '{op: OPC_READ, addr: a, data: 32'h0};
  endfunction

  function automatic op_t wr(input logic [23:0] a, input logic [31:0] d);
    return '{op: OPC_WRITE, addr: a, data: d};
  endfunction

  task automatic read_reg(input logic [23:0] a, output logic [31:0] v);
    op_t r [$];
    transact('{rd(a)}, r);
    check(r.size() == 1 && r[0].op == OPS_READ_OK, $sformatf("read of %h status %h", a, r.size() ? r[0].op : 0));
    v = r.size() ? r[0].data : 'x;
  endtask

  task automatic write_reg(input logic [23:0] a, input logic [31:0] v);
    op_t r [$];
    transact('{wr(a, v)}, r);
    check(r.size() == 1 && r[0].op == OPS_WRITE_OK, $sformatf("write of %h status", a));
  endtask

  // ---------------------------------------------------------------------------
  // Cache model: row reads miss once and wake later, flushes finish later.
  // An open whose size code is over the limit of its role is refused with
  // RS_KEY. hold_requests keeps req_ready low, a handle in miss_once misses
  // once on any kind, and wake_wait sets the cycles from a miss to its wake.
  // ---------------------------------------------------------------------------
  cache_req_t cache_log [$];
  bit missed [int];
  bit miss_once [int];
  bit hold_requests = 0;
  int wake_wait = 50;
  int miss_answers = 0;

  function automatic row_t row_pattern(input handle_t h, input logic [2:0] r);
    row_t v;
    for (int i = 0; i < 8; i++) v[32*i +: 32] = {3'(r), h, 8'(i), 8'hA5};
    return v;
  endfunction

  function automatic bit open_refused(input cache_req_t q);
    return q.kind == OP_OPEN && q.open_header.size_code > (q.open_header.role ? 3'd2 : 3'd4);
  endfunction

  initial begin
    forever begin
      @(posedge engine_clk); #1;
      req_ready = 0;
      if (req_valid && !hold_requests && $urandom_range(0, 2) == 0) begin
        automatic cache_req_t q = req;
        req_ready = 1;
        @(posedge engine_clk); #1;
        req_ready = 0;
        cache_log.push_back(q);
        fork
          automatic cache_req_t qq = q;
          begin
            repeat ($urandom_range(3, 20)) @(posedge engine_clk);
            #1;
            resp = '0;
            resp.requester = 4'(REQ_HOST);
            resp.tag = qq.tag;
            resp.handle = qq.handle;
            resp.last = 1;
            if (miss_once.exists(int'(qq.handle))) begin
              miss_once.delete(int'(qq.handle));
              resp.status = RS_MISS;
            end else if (qq.kind == OP_ROW_READ && !missed.exists(int'(qq.handle))) begin
              missed[int'(qq.handle)] = 1;
              resp.status = RS_MISS;
            end else if (open_refused(qq)) begin
              resp.status = RS_KEY;
            end else begin
              resp.status = RS_DONE;
              if (qq.kind == OP_ROW_READ) resp.row = row_pattern(qq.handle, qq.row);
            end
            resp_valid = 1;
            @(posedge engine_clk); #1;
            resp_valid = 0;
            if (resp.status == RS_MISS) begin
              miss_answers++;
              repeat (wake_wait) @(posedge engine_clk);
              #1;
              send_wake(qq.handle);
            end
          end
        join_none
      end
    end
  end

  task automatic send_wake(input handle_t h);
    wake_valid = 1;
    wake_handle = h;
    @(posedge engine_clk); #1;
    wake_valid = 0;
  endtask

  int flushes = 0;
  int flush_radio = -1;

  always @(posedge engine_clk) begin
    if (flush_req != 0) begin
      automatic logic [3:0] which = flush_req;
      check($countones(which) == 1, "flush request for more than one radio");
      flush_radio = $clog2(which);
      repeat (30) @(posedge engine_clk);
      #1;
      flush_done = which;
      flushes++;
      @(posedge engine_clk); #1;
      flush_done = 0;
    end
  end

  // Pulses seen on the one-cycle control outputs
  int pll_pulses = 0, delay_pulses = 0;
  logic [8:0] delay_seen [$];
  always @(posedge engine_clk) begin
    if (pll_step != 0) pll_pulses++;
    if (delay_step != 0) begin
      delay_pulses++;
      delay_seen.push_back({delay_dir, delay_step});
    end
  end

  // ---------------------------------------------------------------------------
  // Event generator, counts what it sent
  // ---------------------------------------------------------------------------
  longint sent [NUM_COUNTERS];

  task automatic pulse_events();
    for (int i = 0; i < NUM_COUNTERS; i++) sent[i] = 0;
    @(posedge engine_clk); #1;
    // Every counter index + 1 times, up to four at once
    for (int c = 0; c < 20; c++) begin
      automatic logic [NUM_COUNTERS-1:0] v = '0;
      for (int i = 0; i < 64; i++) if (c <= i % 20) v[i] = 1;
      events = v;
      @(posedge engine_clk); #1;
      for (int i = 0; i < NUM_COUNTERS; i++) sent[i] += v[i];
    end
    // All radio counters at once for 300 cycles, and one counter every cycle for 1000
    for (int c = 0; c < 1000; c++) begin
      automatic logic [NUM_COUNTERS-1:0] v = '0;
      if (c < 300) v[63:0] = '1;
      v[CG_HITS] = 1;
      if (c % 3 == 0) v[CG_PIPE_SLOTS] = 1;
      events = v;
      @(posedge engine_clk); #1;
      for (int i = 0; i < NUM_COUNTERS; i++) sent[i] += v[i];
    end
    events = '0;
  endtask

  // ---------------------------------------------------------------------------
  // Resets of one domain alone in mid-traffic, each followed by an access in
  // the first cycle after the reset ends
  // ---------------------------------------------------------------------------
  task automatic long_request(output byte unsigned f [$]);
    op_t ops [$];
    for (int i = 0; i < 128; i++) ops.push_back(rd(REG_ID));
    build_request(f, OUR_MAC, 16'h88B5, 16'(seq_next), 8'd128, 8'h05, ops);
    seq_next++;
  endtask

  // Send a one-read request from the next host edge on and check its answer
  task automatic first_request(input string what, input logic [23:0] a, input logic [31:0] want);
    op_t r [$];
    transact('{rd(a)}, r);
    check(r.size() == 1 && r[0].op == OPS_READ_OK && r[0].data == want,
          $sformatf("%s: first request answered %p", what, r));
    $display("tb_host: %s: the request sent in the first cycle after the release is answered", what);
  endtask

  task automatic reset_cases();
    byte unsigned f [$];
    int n_before;
    op_t r [$];

    // Host domain alone while a response is on the wire, then while a long
    // request executes in the engine domain
    $display("tb_host: host_clk reset alone");
    write_reg(REG_SCRATCH, 32'h5A5A_0001);
    for (int pass = 0; pass < 2; pass++) begin
      // Choose the FIFO pointers so that a one-sided reset, as the reset
      // faults plant it, leaves the request FIFO looking full of stale
      // entries and the response FIFO with room, rather than by chance
      while (pass == 0 && (dut.u_rx_desc_fifo.rd_bin[2:0] == 3'd7 || dut.u_tx_desc_fifo.wr_bin[1:0] == 2'd2))
        write_reg(REG_SCRATCH, 32'h5A5A_0001);
      long_request(f);
      n_before = rx_frames.size();
      allow_cut = 1;
      if (pass == 0) begin
        // A long request executes and a short one waits behind it
        fork
          begin
            byte unsigned g [$];
            send_raw(f, 0, 0);
            build_request(g, OUR_MAC, 16'h88B5, 16'(seq_next), 8'd1, 8'h05, '{rd(REG_ID)});
            send_raw(g, 0, 0);
          end
        join_none
        wait (dut.u_request.state > 2 && dut.u_request.op_left < 8'd64);
      end else begin
        // A response is on the wire
        fork
          send_raw(f, 0, 0);
        join_none
        wait (gmii_tx_en);
        repeat (200) @(posedge host_clk);
      end
      #1700;
      host_rst_n = 0;
      disable fork;
      gmii_rx_dv = 0;
      gmii_rxd = 0;
      #(20us);
      @(posedge host_clk);
      #1200;
      host_rst_n = 1;
      first_request($sformatf("host_clk reset %0d", pass), REG_SCRATCH, 32'h5A5A_0001);
      allow_cut = 0;
      repeat (2000) @(posedge host_clk);
      check(rx_frames.size() == n_before, $sformatf("%0d stray responses after the host reset", rx_frames.size() - n_before));
      while (rx_frames.size() > n_before) void'(rx_frames.pop_front());
    end
    check(cut_frames == 1, $sformatf("%0d responses cut short by the host reset, want 1", cut_frames));
    check(dut.u_request.state == 0, "request logic not idle after the host resets");

    // Engine domain alone while a request arrives and a response leaves.
    // Everything in the engine domain restarts, counters included.
    $display("tb_host: engine_clk reset alone");
    long_request(f);
    allow_cut = 1;
    n_before = rx_frames.size();
    fork
      send_raw(f, 0, 0);
    join_none
    wait (gmii_tx_en);

    // One request is cut by the reset, a short one arrives during it
    long_request(f);
    fork
      begin
        byte unsigned g [$];
        send_raw(f, 0, 0);
        build_request(g, OUR_MAC, 16'h88B5, 16'(seq_next), 8'd1, 8'h05, '{rd(REG_ID)});
        send_raw(g, 0, 0);
      end
    join_none
    repeat (400) @(posedge host_clk);
    #1700;
    engine_rst_n = 0;
    #(10us);
    @(posedge engine_clk);
    #1200;
    check(!gmii_rx_dv, "request still on the wire at the engine release");
    engine_rst_n = 1;

    // An event in the first engine cycle and a request from the first host
    // cycle after the release
    events[CG_HITS] = 1;
    fork
      begin
        @(posedge engine_clk); #1;
        events[CG_HITS] = 0;
      end
    join_none
    allow_cut = 0;
    check(rx_frames.size() == n_before, "a response completed across the engine reset");
    while (rx_frames.size() > n_before) void'(rx_frames.pop_front());
    first_request("engine_clk reset", REG_SCRATCH, 32'h0);
    transact('{rd(REG_COUNTER0 + 24'(4 * CG_HITS)), rd(REG_IRQ_STATUS), rd(REG_SCRATCH)}, r);
    check(r.size() == 3 && r[0].data == 1 && r[1].data == 0 && r[2].data == 0,
          $sformatf("registers after the engine reset %p", r));
    check(cut_frames == 2, $sformatf("%0d responses cut short, want 2", cut_frames));
    check(crossing_errors == 0, $sformatf("%0d crossing errors", crossing_errors));
    $display("tb_host: resets alone done, %0d responses cut short", cut_frames);
  endtask

  // ---------------------------------------------------------------------------
  // Session registers, refused opens and refused delay steps
  // ---------------------------------------------------------------------------
  // Poll SESS_CMD until the command is no longer busy
  task automatic wait_session(output logic [31:0] v, input int polls = 20);
    for (int t = 0; t < polls; t++) begin
      read_reg(REG_SESS_CMD, v);
      if (!v[CMD_BUSY]) return;
    end
  endtask

  // Free a command left busy, so that a failed check does not stop the rest
  task automatic free_session(input handle_t h);
    logic [31:0] v;
    read_reg(REG_SESS_CMD, v);
    if (!v[CMD_BUSY]) return;
    $display("tb_host: command still busy, waking handle %h to free it", h);
    send_wake(h);
    wait_session(v);
  endtask

  function automatic bit open_as(input cache_req_t q, input handle_t h, input logic [31:0] key,
                                 input logic [31:0] params, input logic [11:0] win_start);
    return q.kind == OP_OPEN && q.handle == h && q.aid == key[KEY_AID +: 12] && q.tid == key[KEY_TID +: 4] &&
           q.open_header.aid == key[KEY_AID +: 12] && q.open_header.tid == key[KEY_TID +: 4] &&
           q.open_header.role == params[PAR_ROLE] && q.open_header.size_code == params[PAR_SIZE +: 3] &&
           q.open_header.retry_limit == params[PAR_RETRY +: 3] &&
           q.open_header.link_mask == params[PAR_LINKMASK +: 4] &&
           q.open_header.win_start == win_start && q.open_header.high_sn == win_start - 12'd1 &&
           q.open_header.open && !q.open_header.bad;
  endfunction

  task automatic session_capture_cases();
    op_t r [$];
    op_t ops [$];
    logic [31:0] v;
    int first;
    int misses;

    // Open: the registers change before the request is taken and again
    // while the command waits for the wake after its miss
    $display("tb_host: session registers written while an open waits for the cache and for its wake");
    hold_requests = 1;
    wake_wait = 1500;
    miss_once[int'(13'h0321)] = 1;
    first = cache_log.size();
    misses = miss_answers;
    transact('{wr(REG_SESS_HANDLE, 32'h0321), wr(REG_SESS_KEY, 32'h0003_0456), wr(REG_SESS_PARAMS, 32'h0002_0240),
               wr(REG_SESS_WINSTART, 32'h0ABC), wr(REG_SESS_CMD, 32'h1),
               wr(REG_SESS_HANDLE, 32'h0654), wr(REG_SESS_KEY, 32'h000C_0789), wr(REG_SESS_PARAMS, 32'h0005_0031),
               wr(REG_SESS_WINSTART, 32'h0123)}, r);
    check(r.size() == 9, "nine operations back");
    foreach (r[i]) check(r[i].op == OPS_WRITE_OK, $sformatf("operation %0d status %h", i, r[i].op));
    check(req_valid, "open not offered to the cache");
    hold_requests = 0;
    for (int t = 0; t < 3000 && miss_answers == misses; t++) @(posedge engine_clk);
    transact('{wr(REG_SESS_HANDLE, 32'h0999), wr(REG_SESS_KEY, 32'h0001_0111), wr(REG_SESS_PARAMS, 32'h0008_0120),
               wr(REG_SESS_WINSTART, 32'h0FFF), rd(REG_SESS_CMD)}, r);
    check(r.size() == 5 && r[4].data[CMD_BUSY], "open finished before the wake of its miss");
    wait_session(v, 40);
    wake_wait = 50;
    check(v[CMD_DONE] && !v[CMD_BUSY] && v[CMD_STATUS +: 3] == RS_DONE, $sformatf("open with registers changed: SESS_CMD %h", v));
    check(cache_log.size() - first == 2, $sformatf("%0d open requests, want the first and its reissue", cache_log.size() - first));
    for (int i = first; i < cache_log.size(); i++)
      check(open_as(cache_log[i], 13'h0321, 32'h0003_0456, 32'h0002_0240, 12'hABC),
            $sformatf("open request %0d: handle %h key %h/%h size %0d winstart %h, want those of the SESS_CMD write",
                      i - first, cache_log[i].handle, cache_log[i].aid, cache_log[i].tid,
                      cache_log[i].open_header.size_code, cache_log[i].open_header.win_start));
    free_session(13'h0654);
    free_session(13'h0999);
    miss_once.delete();

    // The later writes are kept for the next command
    transact('{rd(REG_SESS_HANDLE), rd(REG_SESS_KEY), rd(REG_SESS_PARAMS), rd(REG_SESS_WINSTART)}, r);
    check(r.size() == 4 && r[0].data == 32'h0999 && r[1].data == 32'h0001_0111 && r[2].data == 32'h0008_0120 &&
          r[3].data == 32'h0FFF, $sformatf("session registers after the open %p", r));
    first = cache_log.size();
    transact('{wr(REG_SESS_CMD, 32'h1)}, r);
    wait_session(v);
    check(v[CMD_DONE] && v[CMD_STATUS +: 3] == RS_DONE, $sformatf("next open: SESS_CMD %h", v));
    check(cache_log.size() - first == 1 && open_as(cache_log[$], 13'h0999, 32'h0001_0111, 32'h0008_0120, 12'hFFF),
          "next open takes the registers written during the one before");

    // Row read: SESS_HANDLE changes while the read waits for its wake
    $display("tb_host: SESS_HANDLE written while a row read waits for its wake");
    first = cache_log.size();
    transact('{wr(REG_SESS_HANDLE, 32'h0777), wr(REG_SESS_CMD, 32'h0503), wr(REG_SESS_HANDLE, 32'h0555)}, r);
    check(r.size() == 3 && r[1].op == OPS_WRITE_OK && r[2].op == OPS_WRITE_OK, "row read and handle write statuses");
    wait_session(v);
    check(v[CMD_DONE] && !v[CMD_BUSY] && v[CMD_STATUS +: 3] == RS_DONE,
          $sformatf("row read with SESS_HANDLE changed: SESS_CMD %h", v));
    free_session(13'h0555);
    check(cache_log.size() - first == 2, $sformatf("%0d row read requests, want the first and its reissue", cache_log.size() - first));
    for (int i = first; i < cache_log.size(); i++)
      check(cache_log[i].kind == OP_ROW_READ && cache_log[i].handle == 13'h0777 && cache_log[i].row == 3'd5,
            $sformatf("row read request %0d for handle %h row %0d, want 0777 row 5", i - first, cache_log[i].handle,
                      cache_log[i].row));
    ops.delete();
    for (int i = 0; i < 8; i++) ops.push_back(rd(REG_SESS_DATA0 + 24'(4 * i)));
    transact(ops, r);
    begin
      automatic row_t want = row_pattern(13'h0777, 3'd5);
      for (int i = 0; i < 8 && i < r.size(); i++)
        check(r[i].data == want[32*i +: 32], $sformatf("row read of 0777: word %0d %h, want %h", i, r[i].data, want[32*i +: 32]));
    end
  endtask

  task automatic open_refused_cases();
    op_t r [$];
    logic [31:0] v;
    logic [31:0] commands;

    $display("tb_host: opens refused for their size code, answers of other commands");
    read_reg(REG_COUNTER0 + 24'(4 * CG_SESSION_CMDS), commands);
    transact('{wr(REG_IRQ_STATUS, 32'h4), wr(REG_SESS_HANDLE, 32'h0200), wr(REG_SESS_KEY, 32'h0001_0022),
               wr(REG_SESS_PARAMS, 32'h0000_0050), wr(REG_SESS_CMD, 32'h1)}, r);
    wait_session(v);
    check(v[CMD_DONE] && !v[CMD_REJECTED] && v[CMD_CODE +: 4] == 1 && v[CMD_STATUS +: 3] == RS_KEY,
          $sformatf("recipient open with size code 5: SESS_CMD %h, want status 2", v));
    transact('{rd(REG_IRQ_STATUS), rd(REG_COUNTER0 + 24'(4 * CG_SESSION_CMDS))}, r);
    check(r.size() == 2 && r[0].data[IRQ_SESSION_DONE] && r[1].data == commands + 1,
          $sformatf("refused open: IRQ_STATUS %h, CG_SESSION_CMDS %0d after %0d", r[0].data, r[1].data, commands));

    // A close answered 0 clears the answer of the refused open
    transact('{wr(REG_SESS_CMD, 32'h2)}, r);
    wait_session(v);
    check(v[CMD_DONE] && v[CMD_CODE +: 4] == 2 && v[CMD_STATUS +: 3] == RS_DONE, $sformatf("close: SESS_CMD %h", v));

    transact('{wr(REG_SESS_PARAMS, 32'h0000_0031), wr(REG_SESS_CMD, 32'h1)}, r);
    wait_session(v);
    check(v[CMD_DONE] && v[CMD_STATUS +: 3] == RS_KEY, $sformatf("originator open with size code 3: SESS_CMD %h, want status 2", v));
    transact('{wr(REG_SESS_CMD, 32'h5)}, r);
    wait_session(v);
    check(v[CMD_DONE] && v[CMD_CODE +: 4] == 5 && v[CMD_STATUS +: 3] == RS_DONE, $sformatf("fetch: SESS_CMD %h", v));
    transact('{wr(REG_SESS_PARAMS, 32'h0000_0021), wr(REG_SESS_CMD, 32'h1)}, r);
    wait_session(v);
    check(v[CMD_DONE] && v[CMD_STATUS +: 3] == RS_DONE, $sformatf("originator open with size code 2: SESS_CMD %h", v));
  endtask

  task automatic delay_refusal_cases();
    op_t r [$];
    int seen;

    // Radio 1 has a request running. Writes that step its lanes are refused
    // and leave the direction, the other radios are stepped.
    $display("tb_host: DELAY_STEP while a delay request of the radio runs");
    transact('{wr(REG_DELAY_STEP, 32'h0), rd(REG_DELAY_STEP)}, r);
    check(r.size() == 2 && r[1].data == 32'h0, "DELAY_STEP direction cleared");
    repeat (5) @(posedge engine_clk);
    seen = delay_seen.size();
    delay_busy = 4'b0010;
    transact('{wr(REG_DELAY_STEP, 32'h0004), wr(REG_DELAY_STEP, 32'h000C), wr(REG_DELAY_STEP, 32'h0108), rd(REG_DELAY_STEP),
               wr(REG_DELAY_STEP, 32'h0001), wr(REG_DELAY_STEP, 32'h01C0), rd(REG_DELAY_STEP)}, r);
    repeat (5) @(posedge engine_clk);
    if (r.size() == 7) begin
      check(r[0].op == OPS_BUSY && r[1].op == OPS_BUSY && r[2].op == OPS_BUSY,
            $sformatf("steps of radio 1 while it is busy answered %h %h %h, want e3", r[0].op, r[1].op, r[2].op));
      check(r[3].data == 32'h0, $sformatf("DELAY_STEP %h after refused writes, want the direction unchanged", r[3].data));
      check(r[4].op == OPS_WRITE_OK && r[5].op == OPS_WRITE_OK, "steps of radios 0 and 3 while radio 1 is busy");
      check(r[6].data == 32'h100, $sformatf("DELAY_STEP %h after a step down of radio 3", r[6].data));
    end else check(0, "seven operations back");
    check(delay_seen.size() - seen == 2 && delay_seen[seen] == 9'h001 && delay_seen[seen + 1] == 9'h1C0,
          $sformatf("%0d step pulses while radio 1 is busy, want 001 and 1c0 only", delay_seen.size() - seen));

    // Once the request has finished the same write is carried out
    delay_busy = 4'b0000;
    seen = delay_seen.size();
    transact('{wr(REG_DELAY_STEP, 32'h000C)}, r);
    repeat (5) @(posedge engine_clk);
    check(r.size() == 1 && r[0].op == OPS_WRITE_OK, "step of radio 1 once its request has finished");
    check(delay_seen.size() - seen == 1 && delay_seen[seen] == 9'h00C, "step pulse of radio 1 once its request has finished");
  endtask

  // ---------------------------------------------------------------------------
  // RX_ER with RX_DV on one byte of a request, preamble and SFD included
  // ---------------------------------------------------------------------------
  task automatic read_host_counts(output logic [31:0] fcs_errors, output logic [31:0] bad);
    op_t r [$];
    transact('{rd(REG_COUNTER0 + 24'(4 * CG_HOST_FCS_ERR)), rd(REG_COUNTER0 + 24'(4 * CG_HOST_BAD))}, r);
    check(r.size() == 2, "two counters back");
    fcs_errors = r.size() == 2 ? r[0].data : 'x;
    bad        = r.size() == 2 ? r[1].data : 'x;
  endtask

  task automatic rx_error_cases();
    byte unsigned f [$];
    logic [31:0] fcs_before, fcs_after, bad_before, bad_after, v;
    int n_before, last_fcs;
    int positions [4];
    string names [4];

    $display("tb_host: RX_ER on a preamble byte, the SFD, a destination byte and an FCS byte");

    // Line bytes: seven 0x55, the SFD, the frame and its four FCS bytes
    build_request(f, OUR_MAC, 16'h88B5, 16'(seq_next), 8'd1, 8'h05, '{wr(REG_SCRATCH, 32'hBAD0_0000)});
    last_fcs = 8 + f.size() + 3;
    positions = '{2, 7, 8, last_fcs};
    names = '{"third preamble byte", "SFD", "first destination byte", "last FCS byte"};

    foreach (positions[k]) begin
      write_reg(REG_SCRATCH, 32'h600D_0000);
      read_host_counts(fcs_before, bad_before);
      build_request(f, OUR_MAC, 16'h88B5, 16'(seq_next), 8'd1, 8'h05, '{wr(REG_SCRATCH, 32'hBAD0_0000 + 32'(k))});
      seq_next++;
      n_before = rx_frames.size();
      send_raw(f, 0, 1, positions[k]);
      repeat (3000) @(posedge host_clk);
      check(rx_frames.size() == n_before, $sformatf("request with RX_ER on the %s answered", names[k]));
      while (rx_frames.size() > n_before) void'(rx_frames.pop_back());
      read_reg(REG_SCRATCH, v);
      read_host_counts(fcs_after, bad_after);
      check(v == 32'h600D_0000, $sformatf("request with RX_ER on the %s wrote SCRATCH %h", names[k], v));
      check(fcs_after == fcs_before + 1,
            $sformatf("request with RX_ER on the %s counted %0d times in CG_HOST_FCS_ERR, want 1", names[k],
                      fcs_after - fcs_before));
      check(bad_after == bad_before,
            $sformatf("request with RX_ER on the %s counted in CG_HOST_BAD", names[k]));
      $display("tb_host: RX_ER on the %s: SCRATCH %h, CG_HOST_FCS_ERR +%0d, CG_HOST_BAD +%0d", names[k], v,
               fcs_after - fcs_before, bad_after - bad_before);
    end

    // Check that the request is carried out without RX_ER
    write_reg(REG_SCRATCH, 32'hBAD0_0003);
    read_reg(REG_SCRATCH, v);
    check(v == 32'hBAD0_0003, "the request without RX_ER did not write SCRATCH");
  endtask

  // ---------------------------------------------------------------------------
  // CG_HOST_BAD events of both clock domains in one engine cycle
  // ---------------------------------------------------------------------------
  // Count the engine cycles in which the answer of an unknown op code meets a
  // receive drop that has crossed from the host clock. A gap below counts
  // the idle host cycles from the last byte of one frame to the first
  // preamble byte of the next, and send_raw leaves 13 at least.
  int bad_with_op = 0;
  int drop_with_op = 0;

  always @(posedge engine_clk) begin
    if (dut.ev_op_bad && dut.ev_rx_bad) bad_with_op++;
    if (dut.ev_op_bad && dut.ev_rx_drop) drop_with_op++;
  end

  function automatic op_t bad_op();
    return '{op: 8'h07, addr: REG_SCRATCH, data: 32'h0BAD_0BAD};
  endfunction

  // Check the number of responses and the unknown op code's status in the first
  task automatic check_bad_op_answer(input int n_before, input int answers, input logic [15:0] seq, input int count,
                                     input string what);
    frame_t f;
    check(rx_frames.size() == n_before + answers,
          $sformatf("%s: %0d responses, want %0d", what, rx_frames.size() - n_before, answers));
    if (rx_frames.size() <= n_before) return;
    f = rx_frames[n_before];
    check({f[14], f[15]} == seq && f[16] == 8'(count) && f.size() >= 18 + 8 * count &&
          f[18 + 8 * (count - 1)] == OPS_BAD_OP,
          $sformatf("%s: response to sequence %h does not answer its last operation %h", what, seq, OPS_BAD_OP));
  endtask

  // Sweep the gap between a request whose last op code is unknown and a
  // frame of another EtherType, so that the malformed frame's drop reaches
  // the counters in the engine cycle of the unknown op code at some gaps
  task automatic bad_frame_with_bad_op_cases();
    byte unsigned request [$], malformed [$];
    op_t ops [$];
    logic [31:0] fcs_count, bad_before, bad_after;
    logic [15:0] seq;
    int n_before, together, points_together = 0;

    $display("tb_host: an unknown op code answered in the engine cycle of a malformed frame's drop");
    for (int i = 0; i < 7; i++) ops.push_back(rd(REG_SCRATCH));
    ops.push_back(bad_op());
    read_host_counts(fcs_count, bad_before);
    for (int gap = 13; gap <= 73; gap++) begin
      seq = 16'(seq_next);
      build_request(request, OUR_MAC, 16'h88B5, seq, 8'd8, 8'h05, ops);
      build_request(malformed, OUR_MAC, 16'h0800, 16'(seq_next + 1), 8'd1, 8'h05, '{rd(REG_SCRATCH)});
      seq_next += 2;
      n_before = rx_frames.size();
      together = bad_with_op;

      // Send both, then wait for the one answer
      send_raw(request, 0, 0);
      repeat (gap - 13) @(posedge host_clk);
      send_raw(malformed, 0, 0);
      for (int t = 0; t < 5000 && rx_frames.size() == n_before; t++) @(posedge host_clk);
      repeat (500) @(posedge host_clk);
      check_bad_op_answer(n_before, 1, seq, 8, $sformatf("gap %0d", gap));
      while (rx_frames.size() > n_before) void'(rx_frames.pop_back());

      read_host_counts(fcs_count, bad_after);
      check(bad_after - bad_before == 2,
            $sformatf("gap %0d: CG_HOST_BAD rose by %0d for an unknown op code and a malformed frame, want 2 (both events in %0d engine cycles)",
                      gap, bad_after - bad_before, bad_with_op - together));
      if (bad_with_op != together) begin
        points_together++;
        $display("tb_host: gap %0d: both events in one engine cycle, CG_HOST_BAD +%0d", gap,
                 bad_after - bad_before);
      end
      bad_before = bad_after;
    end
    $display("tb_host: %0d of 61 gaps put the unknown op code and the malformed frame's drop in one engine cycle",
             points_together);
    check(points_together > 0, "no gap put the unknown op code and the malformed frame's drop in one engine cycle");
  endtask

  // Hold six requests, the first of them long with an unknown last op code,
  // and send a seventh after idle times around the end of the first, so that
  // at some of them its drop for want of room reaches the counters in the
  // engine cycle of the unknown op code. A seventh request that arrives once
  // the first has been answered is executed instead.
  task automatic dropped_frame_with_bad_op_cases();
    byte unsigned request [$], waiting [$];
    op_t ops [$];
    logic [31:0] fcs_count, bad_before, bad_after, drops_before, drops_after;
    logic [15:0] seq;
    int n_before, answered, together, points_dropped = 0, points_together = 0;

    $display("tb_host: an unknown op code answered in the engine cycle of a drop for want of room");
    for (int i = 0; i < 63; i++) ops.push_back(rd(REG_SCRATCH));
    ops.push_back(bad_op());
    read_host_counts(fcs_count, bad_before);
    read_reg(REG_RX_DROPS, drops_before);
    for (int gap = 353; gap <= 413; gap++) begin
      seq = 16'(seq_next);
      build_request(request, OUR_MAC, 16'h88B5, seq, 8'd64, 8'h05, ops);
      seq_next++;
      n_before = rx_frames.size();
      together = drop_with_op;

      // Send the long request, five short ones and one more after the gap
      send_raw(request, 0, 0);
      for (int k = 0; k < 6; k++) begin
        build_request(waiting, OUR_MAC, 16'h88B5, 16'(seq_next), 8'd1, 8'h05, '{rd(REG_SCRATCH)});
        seq_next++;
        if (k == 5) repeat (gap - 13) @(posedge host_clk);
        send_raw(waiting, 0, 0);
      end
      for (int t = 0; t < 20000 && rx_frames.size() < n_before + 6; t++) @(posedge host_clk);
      repeat (1500) @(posedge host_clk);
      answered = rx_frames.size() - n_before;
      check(answered == 6 || answered == 7, $sformatf("drop gap %0d: %0d of 7 requests answered, want 6 or 7", gap, answered));
      check_bad_op_answer(n_before, answered, seq, 64, $sformatf("drop gap %0d", gap));
      while (rx_frames.size() > n_before) void'(rx_frames.pop_back());

      // Check one count for the unknown op code and one for each drop
      read_host_counts(fcs_count, bad_after);
      read_reg(REG_RX_DROPS, drops_after);
      check(drops_after - drops_before == 32'(7 - answered),
            $sformatf("drop gap %0d: RX_DROPS rose by %0d with %0d of 7 requests answered", gap,
                      drops_after - drops_before, answered));
      check(bad_after - bad_before == 32'(1 + 7 - answered),
            $sformatf("drop gap %0d: CG_HOST_BAD rose by %0d for an unknown op code and %0d dropped requests, want %0d (both events in %0d engine cycles)",
                      gap, bad_after - bad_before, 7 - answered, 1 + 7 - answered, drop_with_op - together));
      if (answered == 6) points_dropped++;
      if (drop_with_op != together) begin
        points_together++;
        $display("tb_host: drop gap %0d: both events in one engine cycle, CG_HOST_BAD +%0d", gap,
                 bad_after - bad_before);
      end
      bad_before = bad_after;
      drops_before = drops_after;
    end
    $display("tb_host: %0d of 61 gaps dropped the seventh request, %0d put its drop and the unknown op code in one engine cycle",
             points_dropped, points_together);
    check(points_together > 0, "no gap put the unknown op code and the drop for want of room in one engine cycle");
  endtask

  // ---------------------------------------------------------------------------
  // PLL lock bits of STATUS and the phase step outputs
  // ---------------------------------------------------------------------------
  // Record the lock inputs of every engine cycle, and match each STATUS read
  // on the register bus against them. A read answered at edge n returns the
  // locks driven after edge n - lag. Lag 1 means an input taken straight into
  // the read register, and a change has passed two synchronizer edges before
  // the read value only from lag 3 on.
  localparam int LOCK_LAG_MIN = 3;
  localparam int LOCK_LAG_MAX = 6;

  logic [3:0] lock_driven [int];
  int         lock_cycle = 0;
  bit         lock_walk = 0;
  bit         status_pending [$];
  int         lag_count [16];
  int         status_matched = 0;
  int         lock_bad = 0;

  initial foreach (lag_count[i]) lag_count[i] = 0;

  always @(posedge engine_clk) begin
    if (lock_walk) begin
      #1;
      pll_locked = pll_locked + 4'd1;
    end
  end

  always @(negedge engine_clk) begin
    lock_cycle++;
    lock_driven[lock_cycle] = pll_locked;
    if (dut.u_regs.bus_ack && status_pending.size() != 0) begin
      if (status_pending.pop_front() && lock_walk) begin
        automatic int lag = -1;
        for (int j = 0; j < 16 && lag < 0; j++)
          if (lock_driven.exists(lock_cycle - j) && lock_driven[lock_cycle - j] == dut.u_regs.bus_rdata[STAT_PLL_LOCK +: 4])
            lag = j;
        status_matched++;
        if (lag >= 0) lag_count[lag]++;
        if (lag < LOCK_LAG_MIN || lag > LOCK_LAG_MAX) begin
          if (lock_bad == 0)
            $display("tb_host: %0t STATUS read answered at engine cycle %0d returned PLL locks %h, driven %0d cycles before",
                     $time, lock_cycle, dut.u_regs.bus_rdata[STAT_PLL_LOCK +: 4], lag);
          lock_bad++;
        end
      end
    end
    if (dut.u_regs.bus_valid) status_pending.push_back(!dut.u_regs.bus_write && dut.u_regs.bus_addr == REG_STATUS);
  end

  // Step requests on the PLL_STEP outputs. Their order at the PLL pins is
  // checked by the phase step testbench.
  int pll_rises = 0;

  for (genvar side = 0; side < 2; side++) begin : g_pll_rises
    always @(posedge pll_step[side]) pll_rises++;
  end

  task automatic pll_cases();
    op_t r [$];
    logic [31:0] v;
    int rises, seen;

    $display("tb_host: STATUS reads while the PLL locks change every engine cycle");
    lock_walk = 1;
    begin
      op_t ops [$];
      for (int i = 0; i < 48; i++) ops.push_back(rd(REG_STATUS));
      seen = status_matched;
      transact(ops, r);
    end
    lock_walk = 0;
    @(posedge engine_clk); #1;
    pll_locked = 4'b1111;
    check(status_matched - seen == 48, $sformatf("%0d STATUS reads seen on the register bus, want 48",
                                                 status_matched - seen));
    check(lock_bad == 0, $sformatf("%0d of 48 STATUS reads returned PLL locks driven fewer than %0d or more than %0d engine cycles before",
                                   lock_bad, LOCK_LAG_MIN, LOCK_LAG_MAX));
    $display("tb_host: STATUS lock bits by lag in engine cycles: %0d at 0, %0d at 1, %0d at 2, %0d at 3, %0d at 4, %0d at 5 or more",
             lag_count[0], lag_count[1], lag_count[2], lag_count[3], lag_count[4],
             status_matched - lag_count[0] - lag_count[1] - lag_count[2] - lag_count[3] - lag_count[4]);
    repeat (10) @(posedge engine_clk);
    read_reg(REG_STATUS, v);
    check(v[STAT_PLL_LOCK +: 4] == 4'b1111, $sformatf("STATUS %h once the locks have settled", v));

    // Each write turns the direction and steps at once
    $display("tb_host: PLL_STEP writes that turn the direction");
    rises = pll_rises;
    transact('{wr(REG_PLL_STEP, 32'h001), rd(REG_PLL_STEP), wr(REG_PLL_STEP, 32'h102), rd(REG_PLL_STEP),
               wr(REG_PLL_STEP, 32'h003)}, r);
    repeat (20) @(posedge engine_clk);
    check(r.size() == 5 && r[1].data == 32'h000 && r[3].data == 32'h100, "PLL_STEP direction read back");
    check(pll_rises - rises == 4, $sformatf("%0d step requests, want 4", pll_rises - rises));
    check(pll_dir == 1'b0, "direction after the last write");
  endtask

  // ---------------------------------------------------------------------------
  // Test sequence
  // ---------------------------------------------------------------------------
  initial begin
    op_t r [$];
    op_t ops [$];
    logic [31:0] v;
    int host_frames = 0, host_fcs = 0, host_bad = 0, sessions = 0;

    for (int i = 0; i < NUM_HWM; i++) hw_level[i] = '0;

    begin
      byte unsigned chk [$] = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
      check(fcs_of(chk) == 32'hCBF4_3926, "testbench CRC-32 check value");
    end

    repeat (4) @(posedge engine_clk);
    host_rst_n = 1;
    engine_rst_n = 1;
    repeat (200) @(posedge engine_clk);

    $display("tb_host: identification, scratch and statuses");
    transact('{rd(REG_ID), rd(REG_VERSION), wr(REG_SCRATCH, 32'hCAFE_F00D), rd(REG_SCRATCH), rd(REG_STATUS),
               rd(REG_ABORT_INTERVAL), rd(REG_RETRY_WAIT)}, r);
    host_frames++;
    check(r.size() == 7, "seven operations back");
    if (r.size() == 7) begin
      check(r[0].op == OPS_READ_OK && r[0].data == ID_VALUE, "ID");
      check(r[1].op == OPS_READ_OK && r[1].data == VERSION_VALUE, "VERSION");
      check(r[2].op == OPS_WRITE_OK && r[2].data == 32'hCAFE_F00D, "scratch write echo");
      check(r[3].data == 32'hCAFE_F00D, "scratch read back");
      check(r[4].data == 32'h1F15, $sformatf("STATUS %h", r[4].data));
      check(r[5].data == 540000 && r[6].data == 64, "interval reset values");
    end

    $display("tb_host: bad FCS, receive error, wrong EtherType, any address, bad count, short frame");
    transact('{rd(REG_ID)}, r, 1, OUR_MAC, 16'h88B5, 1);
    host_fcs++;
    transact('{rd(REG_ID)}, r, 1, OUR_MAC, 16'h88B5, 0, -1, 1);
    host_fcs++;
    transact('{rd(REG_ID)}, r, 1, OUR_MAC, 16'h0800);
    host_bad++;
    transact('{rd(REG_ID)}, r, 0, 48'h02_00_00_00_00_99);
    host_frames++;
    transact('{rd(REG_ID)}, r, 1, OUR_MAC, 16'h88B5, 0, 129);
    host_bad++;
    transact('{rd(REG_ID)}, r, 1, OUR_MAC, 16'h88B5, 0, 7);
    host_bad++;

    $display("tb_host: broadcast request, operation errors");
    transact('{rd(REG_ID)}, r, 0, 48'hFF_FF_FF_FF_FF_FF);
    host_frames++;
    transact('{'{op: 8'h07, addr: REG_SCRATCH, data: 32'h1234}, rd(24'h000FF0), wr(REG_ID, 0), rd(24'h000009),
               wr(REG_COUNTER0, 0), rd(24'h001000 + 4 * NUM_COUNTERS)}, r);
    host_frames++;
    host_bad++;
    if (r.size() == 6) begin
      check(r[0].op == OPS_BAD_OP && r[0].data == 32'h1234, "unknown operation status");
      check(r[1].op == OPS_UNMAPPED, "unmapped read status");
      check(r[2].op == OPS_READ_ONLY, "read-only write status");
      check(r[3].op == OPS_UNMAPPED, "misaligned read status");
      check(r[4].op == OPS_READ_ONLY, "counter write status");
      check(r[5].op == OPS_UNMAPPED, "read past the counters");
    end

    $display("tb_host: controls, MAC address, interrupts, high-water marks");
    transact('{wr(REG_CONTROL, 32'h5), wr(REG_ABORT_INTERVAL, 32'h12345), wr(REG_RETRY_WAIT, 32'h777),
               wr(REG_PLL_STEP, 32'h102), wr(REG_DELAY_STEP, 32'h81)}, r);
    host_frames++;
    repeat (10) @(posedge engine_clk);
    check(radio_enable == 4'h5 && abort_interval == 20'h12345 && retry_wait == 16'h777, "control outputs");
    check(pll_pulses == 1 && pll_dir == 1 && delay_pulses == 1 && delay_dir == 0, "step pulses");
    // A response leaves from the address in force after its request's operations
    transact('{wr(REG_MAC_LOW, 32'h0A0B0C0D), wr(REG_MAC_HIGH, 32'h0206)}, r, 0, OUR_MAC, 16'h88B5, 0, -1, 0,
             48'h02_06_0A_0B_0C_0D);
    host_frames++;
    transact('{rd(REG_MAC_LOW), rd(REG_MAC_HIGH)}, r, 0, 48'h02_06_0A_0B_0C_0D, 16'h88B5, 0, -1, 0, 48'h02_06_0A_0B_0C_0D);
    host_frames++;
    check(r.size() == 2 && r[0].data == 32'h0A0B0C0D && r[1].data == 32'h0206, "MAC registers");
    transact('{wr(REG_MAC_LOW, 32'h004C4241), wr(REG_MAC_HIGH, 32'h0200)}, r, 0, 48'h02_06_0A_0B_0C_0D);
    host_frames++;
    repeat (20) @(posedge host_clk);

    write_reg(REG_IRQ_ENABLE, 32'h1);
    host_frames++;
    check(!host_irq, "interrupt before any source");
    @(posedge engine_clk); #1;
    window_bad_valid = 1;
    window_bad_handle = 13'h0ABC;
    @(posedge engine_clk); #1;
    window_bad_valid = 0;
    repeat (3) @(posedge engine_clk);
    check(host_irq, "interrupt for a window marked bad");
    transact('{rd(REG_IRQ_STATUS), rd(REG_BAD_HANDLE), wr(REG_IRQ_STATUS, 32'h1), rd(REG_IRQ_STATUS)}, r);
    host_frames++;
    check(r.size() == 4 && r[0].data[0] && r[1].data == 32'h8000_0ABC && r[3].data[0] == 0, "interrupt status and handle");
    repeat (3) @(posedge engine_clk);
    check(!host_irq, "interrupt cleared");

    $display("tb_host: bad windows with the interrupt masked, the last handle kept");
    write_reg(REG_IRQ_ENABLE, 32'h0);
    host_frames++;
    for (int k = 0; k < 2; k++) begin
      @(posedge engine_clk); #1;
      window_bad_valid = 1;
      window_bad_handle = (k == 0) ? 13'h1001 : 13'h0007;
      @(posedge engine_clk); #1;
      window_bad_valid = 0;
      repeat (5) @(posedge engine_clk);
    end
    check(!host_irq, "interrupt while masked");
    transact('{rd(REG_IRQ_STATUS), rd(REG_BAD_HANDLE)}, r);
    host_frames++;
    check(r.size() == 2 && r[0].data == 32'h1 && r[1].data == 32'h8000_0007,
          $sformatf("masked bad window: IRQ_STATUS %h BAD_HANDLE %h", r.size() ? r[0].data : 0, r.size() > 1 ? r[1].data : 0));
    write_reg(REG_IRQ_ENABLE, 32'h1);
    host_frames++;
    repeat (3) @(posedge engine_clk);
    check(host_irq, "pending bad window raises the interrupt once enabled");
    transact('{wr(REG_IRQ_STATUS, 32'hE), rd(REG_IRQ_STATUS), wr(REG_IRQ_STATUS, 32'h1), rd(REG_IRQ_STATUS),
               rd(REG_BAD_HANDLE), wr(REG_BAD_HANDLE, 0), rd(REG_BAD_HANDLE)}, r);
    host_frames++;
    if (r.size() == 7) begin
      check(r[1].data == 32'h1, "writing 1 to other IRQ_STATUS bits leaves bit 0");
      check(r[3].data == 32'h0, "bit 0 cleared by writing 1");
      check(r[4].data == 32'h8000_0007, "BAD_HANDLE kept after the clear");
      check(r[5].op == OPS_READ_ONLY && r[6].data == 32'h8000_0007, "BAD_HANDLE is read only");
    end else check(0, "seven operations back");
    repeat (3) @(posedge engine_clk);
    check(!host_irq, "interrupt cleared after the masked windows");
    write_reg(REG_IRQ_ENABLE, 32'h0);
    host_frames++;

    hw_level[3] = 10'd77;
    repeat (3) @(posedge engine_clk);
    hw_level[3] = 10'd12;
    transact('{rd(REG_HWM0 + 12), wr(REG_HWM0 + 12, 0), rd(REG_HWM0 + 12)}, r);
    host_frames++;
    check(r.size() == 3 && r[0].data == 77 && r[2].data == 12, "high-water mark and its restart");

    $display("tb_host: session commands");
    transact('{wr(REG_SESS_HANDLE, 32'h1234), wr(REG_SESS_KEY, 32'h0005_0ABC), wr(REG_SESS_PARAMS, 32'h000A_0531),
               wr(REG_SESS_WINSTART, 32'h0100), wr(REG_SESS_CMD, 32'h1), wr(REG_SESS_CMD, 32'h2)}, r);
    host_frames++;
    sessions++;
    check(r.size() == 6 && r[5].op == OPS_BUSY, "second command while busy is refused");
    for (int t = 0; t < 20; t++) begin
      read_reg(REG_SESS_CMD, v);
      host_frames++;
      if (v[CMD_DONE]) break;
    end
    check(v[CMD_DONE] && !v[CMD_BUSY] && v[CMD_REJECTED] && v[CMD_CODE +: 4] == 1, $sformatf("open done, SESS_CMD %h", v));
    if (cache_log.size() > 0) begin
      automatic cache_req_t q = cache_log[$];
      check(q.kind == OP_OPEN && q.handle == 13'h1234 && q.aid == 12'hABC && q.tid == 4'h5, "open request fields");
      check(q.open_header.role == 1 && q.open_header.size_code == 3 && q.open_header.retry_limit == 5 &&
            q.open_header.link_mask == 4'hA && q.open_header.win_start == 12'h100 &&
            q.open_header.high_sn == 12'h0FF && q.open_header.open, "open header");
    end else check(0, "no open request reached the cache");

    transact('{wr(REG_SESS_CMD, 32'h0603)}, r);
    host_frames++;
    sessions++;
    for (int t = 0; t < 20; t++) begin
      read_reg(REG_SESS_CMD, v);
      host_frames++;
      if (v[CMD_DONE]) break;
    end
    check(v[CMD_DONE] && v[CMD_STATUS +: 3] == RS_DONE, $sformatf("row read done, SESS_CMD %h", v));
    check(cache_log.size() >= 3 && cache_log[$].kind == OP_ROW_READ && cache_log[$-1].kind == OP_ROW_READ,
          "row read reissued after the miss");
    ops.delete();
    for (int i = 0; i < 8; i++) ops.push_back(rd(REG_SESS_DATA0 + 24'(4 * i)));
    transact(ops, r);
    host_frames++;
    begin
      automatic row_t want = row_pattern(13'h1234, 3'd6);
      for (int i = 0; i < 8 && i < r.size(); i++)
        check(r[i].data == want[32*i +: 32], $sformatf("row word %0d %h, want %h", i, r[i].data, want[32*i +: 32]));
    end

    transact('{wr(REG_SESS_CMD, 32'h2004)}, r);
    host_frames++;
    sessions++;
    for (int t = 0; t < 20; t++) begin
      read_reg(REG_SESS_CMD, v);
      host_frames++;
      if (v[CMD_DONE]) break;
    end
    check(v[CMD_DONE] && flushes == 1 && flush_radio == 2, "flush of radio 2 done");

    $display("tb_host: largest request, 128 operations");
    ops.delete();
    for (int i = 0; i < 128; i++) ops.push_back((i % 2) ? rd(REG_SCRATCH) : wr(REG_SCRATCH, 32'(i)));
    transact(ops, r);
    host_frames++;
    check(r.size() == 128, "128 operations back");
    for (int i = 1; i < r.size(); i += 2) check(r[i].data == 32'(i - 1), "scratch in a long request");

    $display("tb_host: six largest requests back to back, the receive buffer overflows");
    begin
      automatic int n_before = rx_frames.size();
      automatic int answered;
      automatic logic [31:0] drops;
      byte unsigned f [$];
      ops.delete();
      for (int i = 0; i < 128; i++) ops.push_back(rd(REG_ID));
      for (int k = 0; k < 6; k++) begin
        build_request(f, OUR_MAC, 16'h88B5, 16'(seq_next), 8'd128, 8'h05, ops);
        seq_next++;
        send_raw(f, 0, 0);
      end
      repeat (20000) @(posedge host_clk);
      answered = rx_frames.size() - n_before;
      while (rx_frames.size() > n_before) void'(rx_frames.pop_back());
      host_frames += answered;
      host_bad += 6 - answered;
      read_reg(REG_RX_DROPS, drops);
      host_frames++;
      $display("tb_host: RESULT %0d of 6 back-to-back 128-operation requests answered, %0d dropped", answered, drops);
      check(answered >= 2 && answered < 6, $sformatf("%0d of 6 answered", answered));
      check(drops == 32'(6 - answered), "RX_DROPS counts the dropped requests");
    end

    $display("tb_host: counters");
    pulse_events();
    repeat (300) @(posedge engine_clk);
    ops.delete();
    for (int i = 0; i < NUM_COUNTERS; i++) ops.push_back(rd(REG_COUNTER0 + 24'(4 * i)));
    transact(ops, r);
    sent[CG_HOST_FRAMES]  += host_frames;
    sent[CG_HOST_FCS_ERR] += host_fcs;
    sent[CG_HOST_BAD]     += host_bad;
    sent[CG_SESSION_CMDS] += sessions;
    check(r.size() == NUM_COUNTERS, "all counters back");
    for (int i = 0; i < r.size(); i++)
      check(r[i].op == OPS_READ_OK && r[i].data == 32'(sent[i]),
            $sformatf("counter %0d is %0d, want %0d", i, r[i].data, sent[i]));

    delay_refusal_cases();
    open_refused_cases();
    session_capture_cases();
    rx_error_cases();
    bad_frame_with_bad_op_cases();
    dropped_frame_with_bad_op_cases();
    pll_cases();

    ops.delete();
    for (int i = 0; i < 8; i++) ops.push_back(rd(REG_SESS_DATA0 + 24'(4 * i)));
    transact(ops, r);
    check(r.size() == 8 && r[0].data != 0, "SESS_DATA holds a row before the engine reset");

    reset_cases();

    // SESS_DATA0-7 restart with the engine domain
    transact(ops, r);
    check(r.size() == 8, "eight operations back");
    foreach (r[i]) check(r[i].op == OPS_READ_OK && r[i].data == 0,
                         $sformatf("SESS_DATA%0d %h after the engine reset, want 0", i, r[i].data));

    repeat (100) @(posedge engine_clk);
    check(min_gap >= 12, $sformatf("inter-frame gap %0d bytes", min_gap));
    if (errors != 0) begin
      $display("tb_host: FAIL, %0d errors", errors);
      $fatal(1);
    end
    $display("tb_host: PASS");
    $finish;
  end

  initial begin
    #(20ms);
    $display("tb_host: FAIL, time-out");
    $fatal(1);
  end

endmodule
