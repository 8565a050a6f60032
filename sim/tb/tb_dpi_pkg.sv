// Testbench DPI-C imports

package tb_dpi_pkg;

  import "DPI-C" function int tb_init(input string path);
  import "DPI-C" function real tb_param(input string name);
  import "DPI-C" function int tb_tick(input real now, output int rst_n, output int domains);
  import "DPI-C" function int tb_finish();

  import "DPI-C" function int tb_link_tx(input int radio, input real now, output int data,
                                         output real ui);
  import "DPI-C" function real tb_link_skew(input int radio);
  import "DPI-C" function void tb_link_rx(input int radio, input real now, input int d0,
                                          input int d1);

  import "DPI-C" function void tb_sdram_edge(input real now, input int cke, input int cs_n,
                                             input int ras_n, input int cas_n, input int we_n,
                                             input int dqm, input int ba, input int a,
                                             input int dq_in, output int dq_out,
                                             output int dq_oe);

  import "DPI-C" function void tb_rgmii_tx(input real now, output int data, output int dv,
                                           output int er);
  import "DPI-C" function void tb_rgmii_rx(input real now, input int data, input int dv,
                                           input int er);

  import "DPI-C" function void tb_commit(input real now, input int requester, input int status,
                                         input int handle, input int win_start,
                                         input int high_sn, input int base_sn,
                                         input longint retry_mask, input longint drop_mask);

  import "DPI-C" function void tb_accept_mode();
  import "DPI-C" function void tb_irq(input real now, input int level);
  import "DPI-C" function void tb_accepted(input real now, input int radio, input int frame_type,
                                           input bit [255:0] body);
  import "DPI-C" function void tb_events(input real now, input longint low, input int high);
  import "DPI-C" function void tb_flush_walk(input real now, input int radio);
  import "DPI-C" function void tb_delay_taps(input real now, input int radio, input int lane,
                                             input int taps);

endpackage
