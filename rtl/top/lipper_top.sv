// lipper-ba top level

module lipper_top
  import lipper_pkg::*;
(
  input  logic        clk_25m,
  input  logic        rst_n,
  output logic [2:0]  led,

  input  logic        radio0_rx_clk,
  input  logic [1:0]  radio0_rx_d,
  output logic        radio0_tx_clk,
  output logic [1:0]  radio0_tx_d,
  input  logic        radio1_rx_clk,
  input  logic [1:0]  radio1_rx_d,
  output logic        radio1_tx_clk,
  output logic [1:0]  radio1_tx_d,
  input  logic        radio2_rx_clk,
  input  logic [1:0]  radio2_rx_d,
  output logic        radio2_tx_clk,
  output logic [1:0]  radio2_tx_d,
  input  logic        radio3_rx_clk,
  input  logic [1:0]  radio3_rx_d,
  output logic        radio3_tx_clk,
  output logic [1:0]  radio3_tx_d,

  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic        sdram_dqm,
  output logic [1:0]  sdram_ba,
  output logic [11:0] sdram_a,
  inout  wire  [31:0] sdram_dq,

  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  output logic        host_irq
);

  // Clocks and resets
  logic [3:0] tx_eclk;
  logic       tx_clk_left, tx_clk_right;
  logic       tx_rst_n_left, tx_rst_n_right;
  logic       engine_clk, engine_rst_n;
  logic       sd_clk, sd_pin_clk, sd_rst_n;
  logic       host_clk, host_rst_n;
  logic [3:0] pll_lock;
  logic [1:0] tx_phase_step, tx_phase_dir;

  lipper_clocks u_clocks (
    .clk_25m, .rst_n, .host_clk,
    .tx_phase_step, .tx_phase_dir,
    .tx_eclk, .tx_clk_left, .tx_clk_right, .engine_clk, .sd_clk, .sd_pin_clk, .pll_lock,
    .tx_rst_n_left, .tx_rst_n_right, .engine_rst_n, .sd_rst_n, .host_rst_n
  );

  // I/O cells
  logic [3:0]       rx_clk, rx_rst_n, rx_clk_toggle, rx_restart, rx_gear_ready;
  logic [3:0][3:0]  rx_lane0, rx_lane1, tx_lane0, tx_lane1;
  logic [3:0][1:0]  rx_align, rx_delay_loadn, rx_delay_move, rx_delay_direction, rx_delay_cflag;
  logic             sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n, sd_dqm, sd_dq_oe;
  logic [1:0]       sd_ba;
  logic [11:0]      sd_a;
  logic [31:0]      sd_dq_out, sd_dq_in;
  logic [7:0]       gmii_rxd, gmii_txd;
  logic             gmii_rx_dv, gmii_rx_er, gmii_tx_en, gmii_tx_er;
  logic [2:0]       status_led;
  logic             host_irq_req;

  lipper_io u_io (
    .radio0_rx_clk, .radio0_rx_d, .radio0_tx_clk, .radio0_tx_d,
    .radio1_rx_clk, .radio1_rx_d, .radio1_tx_clk, .radio1_tx_d,
    .radio2_rx_clk, .radio2_rx_d, .radio2_tx_clk, .radio2_tx_d,
    .radio3_rx_clk, .radio3_rx_d, .radio3_tx_clk, .radio3_tx_d,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n, .sdram_dqm,
    .sdram_ba, .sdram_a, .sdram_dq,
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .led, .host_irq,
    .tx_eclk, .tx_clk_left, .tx_clk_right, .tx_rst_n_left, .tx_rst_n_right,
    .engine_clk, .engine_rst_n, .sd_clk, .sd_pin_clk,
    .rx_clk, .rx_rst_n, .rx_lane0, .rx_lane1, .rx_align,
    .rx_delay_loadn, .rx_delay_move, .rx_delay_direction, .rx_delay_cflag, .rx_clk_toggle,
    .rx_restart, .rx_gear_ready,
    .tx_lane0, .tx_lane1,
    .sd_cke, .sd_cs_n, .sd_ras_n, .sd_cas_n, .sd_we_n, .sd_ba, .sd_a, .sd_dqm,
    .sd_dq_out, .sd_dq_oe, .sd_dq_in,
    .host_clk, .gmii_rxd, .gmii_rx_dv, .gmii_rx_er, .gmii_txd, .gmii_tx_en, .gmii_tx_er,
    .status_led, .host_irq_req
  );

  // Cache requesters and the shared response bus
  logic [NUM_REQ-1:0]       req_valid, req_ready;
  cache_req_t [NUM_REQ-1:0] req;
  logic                     resp_valid;
  cache_resp_t              resp;
  logic                     wake_valid;
  handle_t                  wake_handle;

  // Register-bus settings
  logic [19:0] abort_interval;
  logic [9:0]  late_limit, retry_wait;
  logic [3:0]  delay_start;
  logic [3:0][1:0][6:0] delay_value;

  // Per-radio status and events
  logic [3:0]                      clk_alive, locked, fifo_drained, hold_n, fifo_freeze, fifo_clear;
  logic [3:0]                      link_down, link_up, clock_present, ev_link_drop;
  logic [3:0]                      flush_req_cache, flush_req_host, flush_done, flush_done_host;
  logic [3:0]                      status_toggle;
  logic [3:0]                      radio_enable;
  logic [3:0]                      data_mode;
  logic [3:0][7:0]                 fifo_level, fifo_high_water;
  logic [3:0]                      delay_busy;
  logic [NUM_COUNTERS-1:0]         events, cache_events;
  logic [3:0][CNT_PER_RADIO-1:0]   radio_events;
  logic [3:0][CNT_PER_LOSS-1:0]    loss_events;
  logic                            ev_ecc_corr, ev_ecc_uncorr;

  for (genvar r = 0; r < NUM_RADIOS; r++) begin : gen_radio
    logic         tx_clk, tx_rst_n;
    logic         rx_locked, remote_locked;
    logic         stat_req, stat_ack;
    logic [7:0]   stat_level;
    logic [31:0]  stat_crc_errors, stat_frames, stat_overflows;
    logic         rec_valid, rec_ready;
    logic [7:0]   rec_type;
    logic [255:0] rec_body;
    logic         ev_crc_err, ev_fifo_ovf, ev_partial_drop, ev_framing_err;
    logic         ev_ba_frames, ev_retry_frames, ev_retry_drop;
    logic         ev_ba_discard, ev_answer_lost;
    logic         ba_valid, ba_ready, retry_valid, retry_ready;
    logic [7:0]   ba_type;
    logic [255:0] ba_body, retry_body;
    logic         trig_valid, trig_ready;
    logic [7:0]   trig_type;
    logic [255:0] trig_body;
    logic         seen_valid, seen_last;
    exch_t        seen_exch;
    exch_t [1:0]  query_exch;
    logic [1:0]   query_busy;
    logic [6:0]   ba_level;
    logic [CNT_PER_RADIO-1:0] window_events, trigger_events;
    logic         framing_err, retry_drop;

    assign tx_clk   = (r < 2) ? tx_clk_left : tx_clk_right;
    assign tx_rst_n = (r < 2) ? tx_rst_n_left : tx_rst_n_right;

    link_rx u_link_rx (
      .rx_clk(rx_clk[r]), .arst_n(rx_rst_n[r]), .hold_n(hold_n[r]),
      .lane0_q(rx_lane0[r]), .lane1_q(rx_lane1[r]), .alignwd(rx_align[r]),
      .delay_loadn(rx_delay_loadn[r]), .delay_move(rx_delay_move[r]), .delay_direction(rx_delay_direction[r]),
      .clk_alive(clk_alive[r]), .status_toggle(status_toggle[r]), .rx_locked, .remote_locked,
      .stat_req, .stat_ack, .stat_level, .stat_crc_errors, .stat_frames, .stat_overflows,
      .engine_clk, .engine_rst_n,
      .rec_valid, .rec_ready, .rec_type, .rec_body,
      .fifo_level(fifo_level[r]), .fifo_high_water(fifo_high_water[r]), .high_water_clear(1'b0),
      .fifo_freeze(fifo_freeze[r]), .fifo_clear(fifo_clear[r]), .fifo_drained(fifo_drained[r]),
      .ev_crc_err, .ev_fifo_ovf, .ev_partial_drop, .ev_framing_err,
      .locked_e(locked[r]), .remote_locked_e(), .lane_aligned_e(), .skew_e(),
      .delay_start(delay_start[r]), .delay_taps({delay_value[r][1], delay_value[r][0]}), .delay_busy(delay_busy[r])
    );

    link_tx u_link_tx (
      .engine_clk, .engine_rst_n,
      .ba_valid, .ba_ready, .ba_type, .ba_body,
      .retry_valid, .retry_ready, .retry_body, .queue_flush(link_down[r]), .ev_retry_drop,
      .ev_ba_discard, .ev_answer_lost,
      .ev_ba_frames, .ev_retry_frames, .ba_level, .retry_level(), .data_mode_e(data_mode[r]),
      .tx_clk, .tx_rst_n, .lane0_d(tx_lane0[r]), .lane1_d(tx_lane1[r]), .data_mode(),
      .rx_locked, .remote_locked,
      .stat_req, .stat_ack, .stat_level, .stat_crc_errors, .stat_frames, .stat_overflows
    );

    window_unit #(.RADIO(r)) u_window (
      .clk(engine_clk), .rst_n(engine_rst_n),
      .rec_valid, .rec_ready, .rec_type, .rec_body,
      .req_valid(req_valid[REQ_WIN0 + r]), .req_ready(req_ready[REQ_WIN0 + r]), .req(req[REQ_WIN0 + r]),
      .resp_valid, .resp, .wake_valid, .wake_handle,
      .trig_valid, .trig_ready, .trig_type, .trig_body,
      .seen_valid, .seen_exch, .seen_last, .done_valid(), .done_exch(), .done_last(),
      .query_exch, .query_busy,
      .stat_valid(), .stat_body(),
      .retry_valid, .retry_ready, .retry_body,
      .retry_wait, .events(window_events)
    );

    trigger_ba #(.RADIO(r)) u_trigger (
      .clk(engine_clk), .rst_n(engine_rst_n),
      .trig_valid, .trig_ready, .trig_type, .trig_body,
      .seen_valid, .seen_exch, .seen_last,
      .query_exch, .query_busy, .link_down(link_down[r]),
      .req_valid(req_valid[REQ_BA0 + r]), .req_ready(req_ready[REQ_BA0 + r]), .req(req[REQ_BA0 + r]),
      .resp_valid, .resp, .wake_valid, .wake_handle,
      .ba_valid, .ba_ready, .ba_type, .ba_body, .ba_level,
      .abort_interval, .late_limit, .events(trigger_events)
    );

    // Merge the radio's events. Framing errors and retry drops each have two
    // sources, and retry drops come in bursts at a link drop.
    event_merge u_framing_merge (
      .clk(engine_clk), .rst_n(engine_rst_n),
      .a(ev_framing_err), .b(window_events[CR_FRAMING_ERR]), .out(framing_err)
    );
    event_merge u_retry_drop_merge (
      .clk(engine_clk), .rst_n(engine_rst_n),
      .a(ev_retry_drop), .b(window_events[CR_RETRY_DROP]), .out(retry_drop)
    );

    always_comb begin
      radio_events[r] = window_events | trigger_events;
      radio_events[r][CR_CRC_ERR]      = ev_crc_err;
      radio_events[r][CR_FIFO_OVF]     = ev_fifo_ovf;
      radio_events[r][CR_PARTIAL_DROP] = ev_partial_drop;
      radio_events[r][CR_FRAMING_ERR]  = framing_err;
      radio_events[r][CR_RETRY_DROP]   = retry_drop;
      radio_events[r][CR_LINK_DROP]    = ev_link_drop[r];
      radio_events[r][CR_BA_FRAMES]    = ev_ba_frames;
      radio_events[r][CR_RETRY_FRAMES] = ev_retry_frames;
    end

    assign loss_events[r][CR_BA_DISCARD]  = ev_ba_discard;
    assign loss_events[r][CR_ANSWER_LOST] = ev_answer_lost;

    // Restart the receive gearing when the link clock returns
    logic clock_present_q;
    always_ff @(posedge engine_clk or negedge engine_rst_n) begin
      if (!engine_rst_n) clock_present_q <= 1'b0;
      else clock_present_q <= clock_present[r];
    end
    assign rx_restart[r] = clock_present[r] && !clock_present_q;
  end

  // Link supervisor
  link_supervisor u_supervisor (
    .engine_clk, .engine_rst_n,
    .clk_alive, .status_toggle, .locked, .data_mode, .fifo_drained, .hold_n, .fifo_freeze, .fifo_clear,
    .radio_enable, .link_down,
    .flush_req(flush_req_cache), .flush_done,
    .host_flush_req(flush_req_host), .host_flush_done(flush_done_host),
    .ev_link_drop, .clock_present, .link_up
  );

  // Session cache
  logic             cmd_valid, cmd_ready, cpl_valid, cpl_ready;
  sdram_cmd_t       cmd;
  sdram_cpl_t       cpl;
  logic             cpl_ecc_corrected, cpl_ecc_uncorrectable;
  logic             wb_row_valid, wb_row_ready;
  logic [1:0]       wb_row_entry, fill_row_entry;
  logic [2:0]       wb_row_index, fill_row_index;
  row_t             wb_row_data, fill_row_data;
  logic             fill_row_req, fill_row_ready, fill_row_valid, fill_row_corrected, fill_row_uncorrectable;
  logic             sdram_init_done;
  logic             window_bad_valid;
  handle_t          window_bad_handle;

  session_cache u_cache (
    .clk(engine_clk), .rst_n(engine_rst_n),
    .req_valid, .req_ready, .req,
    .resp_valid, .resp, .wake_valid, .wake_handle,
    .flush_req(flush_req_cache), .flush_done,
    .cmd_valid, .cmd_ready, .cmd, .cpl_valid, .cpl_ready, .cpl,
    .wb_row_valid, .wb_row_ready, .wb_row_entry, .wb_row_index, .wb_row_data,
    .fill_row_req, .fill_row_entry, .fill_row_index,
    .fill_row_valid, .fill_row_data, .fill_row_corrected, .fill_row_uncorrectable,
    .bad_valid(window_bad_valid), .bad_handle(window_bad_handle),
    .events(cache_events)
  );

  // SDRAM subsystem
  sdram_subsystem u_sdram (
    .engine_clk, .engine_rst_n, .sdram_clk(sd_clk), .sdram_rst_n(sd_rst_n),
    .cmd_valid, .cmd_ready, .cmd, .cpl_valid, .cpl,
    .cpl_ecc_corrected, .cpl_ecc_uncorrectable,
    .wb_row_valid, .wb_row_ready, .wb_row_entry, .wb_row_index, .wb_row_data,
    .fill_row_req, .fill_row_ready, .fill_row_entry, .fill_row_index,
    .fill_row_valid, .fill_row_data, .fill_row_corrected, .fill_row_uncorrectable,
    .init_done(sdram_init_done), .evt_ecc_corr(ev_ecc_corr), .evt_ecc_uncorr(ev_ecc_uncorr),
    .sd_cke, .sd_cs_n, .sd_ras_n, .sd_cas_n, .sd_we_n, .sd_ba, .sd_a, .sd_dqm,
    .sd_dq_out, .sd_dq_oe, .sd_dq_in
  );

`ifndef SYNTHESIS
  // The cache never holds a completion and never asks for a fill row the
  // SDRAM subsystem cannot queue. Both ready signals stay unused in the
  // netlist, so check the assumption here.
  always @(posedge engine_clk) begin
    if (engine_rst_n && cpl_valid && !cpl_ready)
      $error("lipper_top: SDRAM completion not taken by the cache");
    if (engine_rst_n && fill_row_req && !fill_row_ready)
      $error("lipper_top: fill row request while the SDRAM subsystem is not ready");
  end
`endif

  // Counter events
  always_comb begin
    events = '0;
    for (int r = 0; r < NUM_RADIOS; r++)
      events[CNT_RADIO_BASE + CNT_PER_RADIO*r +: CNT_PER_RADIO] = radio_events[r];
    for (int i = CG_BASE; i < CNT_LOSS_BASE; i++)
      if (i != CG_ECC_CORR && i != CG_ECC_UNCORR) events[i] = cache_events[i];
    events[CG_ECC_CORR]   = ev_ecc_corr;
    events[CG_ECC_UNCORR] = ev_ecc_uncorr;
    for (int r = 0; r < NUM_RADIOS; r++)
      events[CNT_LOSS_BASE + CNT_PER_LOSS*r +: CNT_PER_LOSS] = loss_events[r];
  end

  // Internal requesters take no S0 port
  assign req_valid[REQ_FILL]  = 1'b0;
  assign req_valid[REQ_EVICT] = 1'b0;
  assign req_valid[REQ_FLUSH] = 1'b0;
  assign req[REQ_FILL]  = '0;
  assign req[REQ_EVICT] = '0;
  assign req[REQ_FLUSH] = '0;

  // Host port, register bus and counters
  logic [15:0]                      retry_wait_host;
  logic [7:0]                       delay_step;
  logic                             delay_dir;
  logic [1:0]                       pll_step;
  logic                             pll_dir;
  logic [host_regs_pkg::HWM_W-1:0]  hw_level [host_regs_pkg::NUM_HWM];

  host_port u_host (
    .host_clk, .host_rst_n, .engine_clk, .engine_rst_n,
    .gmii_rxd, .gmii_rx_dv, .gmii_rx_er, .gmii_txd, .gmii_tx_en, .gmii_tx_er,
    .events,
    .req_valid(req_valid[REQ_HOST]), .req_ready(req_ready[REQ_HOST]), .req(req[REQ_HOST]),
    .resp_valid, .resp, .wake_valid, .wake_handle,
    .flush_req(flush_req_host), .flush_done(flush_done_host),
    .link_locked(locked), .link_data_mode(data_mode), .pll_locked(pll_lock),
    .sdram_init_done, .window_bad_valid, .window_bad_handle,
    .hw_level,
    .radio_enable, .abort_interval, .retry_wait(retry_wait_host),
    .delay_busy, .delay_step, .delay_dir, .pll_step, .pll_dir, .mac_addr(), .host_irq(host_irq_req)
  );

  assign retry_wait    = (retry_wait_host > 16'd1023) ? 10'd1023 : retry_wait_host[9:0];
  assign late_limit    = 10'd120;
  assign tx_phase_step = pll_step;
  assign tx_phase_dir  = {2{pll_dir}};

  // High-water levels: receive FIFOs, then BA queues
  for (genvar r = 0; r < NUM_RADIOS; r++) begin : gen_levels
    assign hw_level[r]      = host_regs_pkg::HWM_W'(fifo_level[r]);
    assign hw_level[4 + r]  = host_regs_pkg::HWM_W'(gen_radio[r].ba_level);
    assign hw_level[8 + r]  = '0;
    assign hw_level[12 + r] = '0;
  end

  // Step the receive delay of a lane by one tap per host request. The tap
  // counts stand for the DELAYF settings, which an engine reset leaves in
  // place, so they are reset by the board reset alone.
  logic delay_rst_n;

  reset_sync u_delay_reset (.clk(engine_clk), .arst_n(rst_n), .rst_n(delay_rst_n));

  always_ff @(posedge engine_clk or negedge delay_rst_n) begin
    if (!delay_rst_n) begin
      delay_value <= '0;
    end else begin
      for (int r = 0; r < NUM_RADIOS; r++)
        for (int lane = 0; lane < 2; lane++)
          if (delay_step[2*r + lane] && !delay_busy[r]) begin
            if (delay_dir && delay_value[r][lane] != 7'd0) delay_value[r][lane] <= delay_value[r][lane] - 7'd1;
            if (!delay_dir && delay_value[r][lane] != 7'd127) delay_value[r][lane] <= delay_value[r][lane] + 7'd1;
          end
    end
  end

  always_ff @(posedge engine_clk or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      delay_start <= '0;
    end else begin
      for (int r = 0; r < NUM_RADIOS; r++)
        delay_start[r] <= |delay_step[2*r +: 2] && !delay_busy[r];
    end
  end

`ifndef SYNTHESIS
  // The host port refuses a step for a radio whose request runs, judged on
  // delay_busy registered once. Register operations are at least ten engine
  // cycles apart and delay_busy rises four cycles after the write that
  // starts a request, so the busy guard above never drops a step that the
  // port has answered as done.
  always @(posedge engine_clk) begin
    for (int r = 0; r < NUM_RADIOS; r++)
      if (engine_rst_n && |delay_step[2*r +: 2] && delay_busy[r])
        $error("lipper_top: DELAY_STEP for radio %0d reached the delay control while its request runs", r);
  end
`endif

  // Status pins
  assign status_led = {sdram_init_done, &data_mode, &pll_lock};

endmodule
