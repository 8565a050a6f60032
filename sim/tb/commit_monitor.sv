// Commit monitor on the cache response bus

`timescale 1ns / 1fs

// The response bus of stage S6 and the counter events are reached by
// hierarchical reference, so this is the file to change when the hierarchy
// changes. TB_CACHE is the instance path of session_cache below lipper_top.
// The loopback stand-in has neither, and the monitor is then empty.
`ifdef TB_WITH_DUT
`define TB_CACHE u_cache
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
  // index, as the host port's counters take them (its own events included)
  always @(posedge tb_top.dut.engine_clk) begin
    if (|tb_top.dut.u_host.all_events)
      tb_events($realtime, longint'(tb_top.dut.u_host.all_events[63:0]), int'(tb_top.dut.u_host.all_events[79:64]));
  end
`endif

endmodule
