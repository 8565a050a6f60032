// Commit monitor on the cache response bus

`timescale 1ns / 1fs

// The response bus of stage S6 and the counter events are reached by
// hierarchical reference, so this is the file to change when the hierarchy
// changes. TB_CACHE is the instance path of session_cache below lipper_top.
// The loopback stand-in has neither, and the monitor is then empty. A
// synthesized netlist keeps no internal name, so TB_NETLIST takes the counter
// events from the counters that the host reads over the host port instead.
`ifdef TB_WITH_DUT
`define TB_CACHE u_cache
`elsif NO_INCLUDES
// The netlist image is the only one built with NO_INCLUDES and without TB_WITH_DUT
`ifndef TB_NETLIST
`define TB_NETLIST
`endif
`endif

module commit_monitor;
  import tb_dpi_pkg::*;

`ifdef TB_CACHE
  always @(posedge tb_top.dut.`TB_CACHE.clk) begin
    if (tb_top.dut.`TB_CACHE.resp_valid && tb_top.dut.`TB_CACHE.resp.last)
      tb_commit($realtime, int'(tb_top.dut.`TB_CACHE.resp.requester),
                int'(tb_top.dut.`TB_CACHE.resp.status), int'(tb_top.dut.`TB_CACHE.resp.handle),
                int'(tb_top.dut.`TB_CACHE.resp.header.win_start),
                int'(tb_top.dut.`TB_CACHE.resp.header.high_sn),
                int'(tb_top.dut.`TB_CACHE.resp.base_sn),
                longint'(tb_top.dut.`TB_CACHE.resp.retry_mask),
                longint'(tb_top.dut.`TB_CACHE.resp.drop_mask));
  end

  // Pass every frame that a window unit takes from its receive FIFO, so that
  // the scoreboard knows exactly which frames a drop or an overflow lost
  initial tb_accept_mode();
  for (genvar r = 0; r < 4; r++) begin : g_accept
    always @(posedge tb_top.dut.engine_clk) begin
      if (tb_top.dut.gen_radio[r].rec_valid && tb_top.dut.gen_radio[r].rec_ready)
        tb_accepted($realtime, r, int'(tb_top.dut.gen_radio[r].rec_type), tb_top.dut.gen_radio[r].rec_body);
    end
  end

  // Count the engine's counter events, one-cycle pulses per CR_* and CG_*
  // index, as the host port's counters take them (its own events included).
  // The C++ side keeps the indices that the reference model knows.
  always @(posedge tb_top.dut.engine_clk) begin
    if (|tb_top.dut.u_host.all_events)
      tb_events($realtime, longint'(tb_top.dut.u_host.all_events[63:0]), int'(tb_top.dut.u_host.all_events[87:64]));
  end

  // Report every change of a receive delay line's tap count. The count is
  // the DELAYF model's own, so this works only on the RTL with the models.
  for (genvar r = 0; r < 4; r++) begin : g_delay
    for (genvar l = 0; l < 2; l++) begin : g_lane
      initial tb_delay_taps($realtime, r, l, tb_top.dut.u_io.g_rx[r].g_lane[l].u_delay.taps);
      always @(tb_top.dut.u_io.g_rx[r].g_lane[l].u_delay.taps)
        tb_delay_taps($realtime, r, l, tb_top.dut.u_io.g_rx[r].g_lane[l].u_delay.taps);
    end
  end

  // Count the cache's flush walks per radio, one per rising edge of its request
  logic [3:0] flush_seen = '0;
  always @(posedge tb_top.dut.engine_clk) begin
    for (int r = 0; r < 4; r++)
      if (tb_top.dut.flush_req_cache[r] && !flush_seen[r]) tb_flush_walk($realtime, r);
    flush_seen <= tb_top.dut.flush_req_cache;
  end
`endif

`ifdef TB_NETLIST
  localparam int           Counters    = 88;
  localparam int           HostFrames  = 75;
  localparam logic [23:0]  RegCounter0 = 24'h001000;
  localparam logic [7:0]   ReadDone    = 8'h81;

  // Every counter value read over the host port counts as the event total up
  // to the read. The host port counts a request in CG_HOST_FRAMES only after
  // its last operation, so the frame that carries the read adds one.
  longint unsigned total[Counters];

  function automatic bit [31:0] crc32(input byte unsigned data[$], input int count);
    bit [31:0] c = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++) begin
      c ^= 32'(data[i]);
      for (int k = 0; k < 8; k++) c = c[0] ? (c >> 1) ^ 32'hEDB8_8320 : c >> 1;
    end
    return ~c;
  endfunction

  // Raise each total to the value read, one tb_events call per pulse
  task automatic take_counters(input byte unsigned f[$], input int ops);
    longint unsigned want[Counters];
    longint unsigned left;
    bit [87:0]       pulse;
    foreach (want[i]) want[i] = total[i];
    for (int i = 0; i < ops; i++) begin
      int          p;
      int          index;
      logic [23:0] addr;
      logic [31:0] value;
      p     = 18 + 8 * i;
      addr  = {f[p + 1], f[p + 2], f[p + 3]};
      value = {f[p + 4], f[p + 5], f[p + 6], f[p + 7]};
      if (f[p] != ReadDone || addr < RegCounter0 || addr >= RegCounter0 + 24'(4 * Counters) || addr[1:0] != 0)
        continue;
      index       = int'(addr[11:2]);
      want[index] = longint'(value) + longint'(index == HostFrames);
    end
    do begin
      left  = 0;
      pulse = '0;
      for (int i = 0; i < Counters; i++)
        if (want[i] > total[i]) begin
          pulse[i] = 1'b1;
          total[i]++;
          left += want[i] - total[i];
        end
      if (|pulse) tb_events($realtime, longint'(pulse[63:0]), int'(pulse[87:64]));
    end while (left != 0);
  endtask

  // Sample the host's receive pins as the host agent does
  logic [3:0] low_nibble;
  logic       ctl_rise;
  always @(posedge tb_top.rgmii_txc) begin
    #2.0;
    low_nibble = tb_top.rgmii_txd;
    ctl_rise   = tb_top.rgmii_tx_ctl;
  end

  // Collect a frame behind its preamble and SFD. It is taken at its last FCS
  // byte, one byte time before the host agent sees its end.
  byte unsigned frame[$];
  bit           in_frame;
  bit           frame_error;
  int           frame_length;
  always @(negedge tb_top.rgmii_txc) begin
    byte unsigned data;
    #2.0;
    data = {tb_top.rgmii_txd, low_nibble};
    if (!ctl_rise) begin
      in_frame = 1'b0;
    end else if (!in_frame) begin
      if (data == 8'hD5) begin
        in_frame     = 1'b1;
        frame_error  = 1'b0;
        frame_length = 0;
        frame.delete();
      end
    end else begin
      frame.push_back(data);
      frame_error |= ctl_rise ^ tb_top.rgmii_tx_ctl;
      if (frame.size() == 18) begin
        frame_length = 18 + 8 * int'(frame[16]);
        if (frame_length < 60) frame_length = 60;
      end
      if (frame_length != 0 && frame.size() == frame_length + 4) begin
        if (!frame_error && {frame[12], frame[13]} == 16'h88B5 && frame[17][7] &&
            crc32(frame, frame_length) == {frame[frame_length + 3], frame[frame_length + 2],
                                           frame[frame_length + 1], frame[frame_length]})
          take_counters(frame, int'(frame[16]));
        in_frame = 1'b0;
      end
    end
  end
`endif

endmodule
