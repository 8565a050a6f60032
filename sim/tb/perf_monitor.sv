// Queue level monitor

`timescale 1ns / 1fs

// Levels are read by hierarchical reference like the commit monitor's, and
// only a change is passed on. The loopback stand-in has none of them.
module perf_monitor;

`ifdef TB_WITH_DUT
  import "DPI-C" function void tb_perf_level(input real now, input int kind, input int radio,
                                             input int level);

  for (genvar r = 0; r < 4; r++) begin : g_radio
    int level[4];
    int last[4] = '{-1, -1, -1, -1};

    // Sample the receive FIFO, miss queue, BA queue and retry queue. The
    // miss queue is counted from the window unit's entries: parked, or ready
    // behind another record of the handle.
    always @(posedge tb_top.dut.engine_clk) begin
      level[0] = int'(tb_top.dut.fifo_level[r]);
      level[1] = 0;
      for (int e = 0; e < tb_top.dut.gen_radio[r].u_window.ENTRIES; e++)
        if (tb_top.dut.gen_radio[r].u_window.state[e] == 2'd3
            || (tb_top.dut.gen_radio[r].u_window.state[e] == 2'd1
                && tb_top.dut.gen_radio[r].u_window.pred_valid[e]))
          level[1]++;
      level[2] = int'(tb_top.dut.gen_radio[r].ba_level);
      level[3] = int'(tb_top.dut.gen_radio[r].u_link_tx.retry_level);
      for (int k = 0; k < 4; k++)
        if (level[k] != last[k]) begin
          tb_perf_level($realtime, k, r, level[k]);
          last[k] = level[k];
        end
    end
  end
`endif

endmodule
