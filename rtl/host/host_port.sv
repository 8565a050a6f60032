// Host port

module host_port
  import lipper_pkg::*;
  import host_eth_pkg::*;
  import host_regs_pkg::*;
(
  input  logic                    host_clk,
  input  logic                    host_rst_n,
  input  logic                    engine_clk,
  input  logic                    engine_rst_n,

  // GMII from and to the I/O wrapper, host_clk
  input  logic [7:0]              gmii_rxd,
  input  logic                    gmii_rx_dv,
  input  logic                    gmii_rx_er,
  output logic [7:0]              gmii_txd,
  output logic                    gmii_tx_en,
  output logic                    gmii_tx_er,

  // Engine domain from here on
  input  logic [NUM_COUNTERS-1:0] events,

  output logic                    req_valid,
  input  logic                    req_ready,
  output cache_req_t              req,
  input  logic                    resp_valid,
  input  cache_resp_t             resp,
  input  logic                    wake_valid,
  input  handle_t                 wake_handle,
  output logic [3:0]              flush_req,
  input  logic [3:0]              flush_done,

  input  logic [3:0]              link_locked,
  input  logic [3:0]              link_data_mode,
  input  logic [3:0]              pll_locked,
  input  logic                    sdram_init_done,
  input  logic                    window_bad_valid,
  input  handle_t                 window_bad_handle,
  input  logic [HWM_W-1:0]        hw_level [NUM_HWM],

  output logic [3:0]              radio_enable,
  output logic [19:0]             abort_interval,
  output logic [15:0]             retry_wait,
  input  logic [3:0]              delay_busy,
  output logic [7:0]              delay_step,
  output logic                    delay_dir,
  output logic [1:0]              pll_step,
  output logic                    pll_dir,
  output logic [47:0]             mac_addr,
  output logic                    host_irq
);

  // ---------------------------------------------------------------------------
  // Crossing resets. A reset of either domain resets both sides of the
  // buffers and descriptor FIFOs at once, and the request logic with them.
  // The registers and counters keep to the engine reset alone. After the
  // release each side reports itself awake, and neither side takes a frame
  // or descriptor before it has seen the other awake.
  // ---------------------------------------------------------------------------
  logic h_pair_rst_n;
  logic e_pair_rst_n;

  logic        bus_valid;
  logic        bus_write;
  logic [23:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_ack;
  logic [31:0] bus_rdata;
  bus_status_e bus_status;

  reset_sync u_h_pair (.clk(host_clk),   .arst_n(host_rst_n && engine_rst_n), .rst_n(h_pair_rst_n));
  reset_sync u_e_pair (.clk(engine_clk), .arst_n(host_rst_n && engine_rst_n), .rst_n(e_pair_rst_n));

  logic h_awake;
  logic e_awake;
  logic h_up;
  logic e_up;

  always_ff @(posedge host_clk or negedge h_pair_rst_n) begin
    if (!h_pair_rst_n) h_awake <= 1'b0;
    else h_awake <= 1'b1;
  end

  always_ff @(posedge engine_clk or negedge e_pair_rst_n) begin
    if (!e_pair_rst_n) e_awake <= 1'b0;
    else e_awake <= 1'b1;
  end

  sync_bits u_h_up_sync (.clk(host_clk),   .rst_n(h_pair_rst_n), .in(e_awake), .out(h_up));
  sync_bits u_e_up_sync (.clk(engine_clk), .rst_n(e_pair_rst_n), .in(h_awake), .out(e_up));

  // A register access left running by a reset of the request logic is
  // answered before the next request starts, so its answer is not taken
  // for one of the new request's
  logic bus_pending;

  always_ff @(posedge engine_clk or negedge engine_rst_n) begin
    if (!engine_rst_n) bus_pending <= 1'b0;
    else if (bus_valid) bus_pending <= 1'b1;
    else if (bus_ack) bus_pending <= 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Receive side, host_clk
  // ---------------------------------------------------------------------------
  logic        rxb_wr_en;
  logic [8:0]  rxb_wr_addr;
  logic [31:0] rxb_wr_data;
  buf_ptr_t    rxb_rd_gray;
  logic        rx_desc_push;
  logic        rx_desc_push_ready;
  rx_desc_t    rx_desc_in;
  logic        host_ev_fcs_err;
  logic        host_ev_bad;
  logic        host_ev_drop;

  host_rx_mac u_rx_mac (
    .clk(host_clk), .rst_n(h_pair_rst_n),
    .gmii_rxd, .gmii_rx_dv, .gmii_rx_er,
    .buf_wr_en(rxb_wr_en), .buf_wr_addr(rxb_wr_addr), .buf_wr_data(rxb_wr_data), .buf_rd_gray(rxb_rd_gray),
    .desc_valid(rx_desc_push), .desc_ready(rx_desc_push_ready && h_up), .desc(rx_desc_in),
    .ev_fcs_err(host_ev_fcs_err), .ev_bad(host_ev_bad), .ev_drop(host_ev_drop)
  );

  logic        rxb_rd_en;
  logic [8:0]  rxb_rd_addr;
  logic [35:0] rxb_rd_data;

  bram_2clk_outreg #(.WIDTH(36)) u_rx_buffer (
    .wr_clk(host_clk), .wr_en(rxb_wr_en), .wr_addr(rxb_wr_addr), .wr_data({4'd0, rxb_wr_data}),
    .rd_clk(engine_clk), .rd_en(rxb_rd_en), .rd_addr(rxb_rd_addr), .rd_data(rxb_rd_data)
  );

  logic     rx_desc_valid;
  logic     rx_desc_ready;
  rx_desc_t rx_desc;

  // Levels are not needed, the buffer space bounds both descriptor FIFOs
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0] rx_desc_level;
  logic [1:0] tx_desc_level;
  logic [3:0] rxb_spare;
  /* verilator lint_on UNUSEDSIGNAL */

  assign rxb_spare = rxb_rd_data[35:32];

  async_fifo #(.WIDTH($bits(rx_desc_t)), .DEPTH_LOG2(2)) u_rx_desc_fifo (
    .wr_clk(host_clk), .wr_rst_n(h_pair_rst_n), .wr_valid(rx_desc_push && h_up), .wr_ready(rx_desc_push_ready),
    .wr_data(rx_desc_in), .wr_level(rx_desc_level),
    .rd_clk(engine_clk), .rd_rst_n(e_pair_rst_n), .rd_valid(rx_desc_valid), .rd_ready(rx_desc_ready),
    .rd_data(rx_desc)
  );

  // Receive events into the engine domain, frames are far more than four
  // engine cycles apart
  logic ev_fcs_err;
  logic ev_rx_bad;
  logic ev_rx_drop;

  pulse_sync u_fcs_sync (.src_clk(host_clk), .src_rst_n(h_pair_rst_n), .src_pulse(host_ev_fcs_err),
                         .dst_clk(engine_clk), .dst_rst_n(e_pair_rst_n), .dst_pulse(ev_fcs_err));
  pulse_sync u_bad_sync (.src_clk(host_clk), .src_rst_n(h_pair_rst_n), .src_pulse(host_ev_bad),
                         .dst_clk(engine_clk), .dst_rst_n(e_pair_rst_n), .dst_pulse(ev_rx_bad));
  pulse_sync u_drop_sync (.src_clk(host_clk), .src_rst_n(h_pair_rst_n), .src_pulse(host_ev_drop),
                          .dst_clk(engine_clk), .dst_rst_n(e_pair_rst_n), .dst_pulse(ev_rx_drop));

  // ---------------------------------------------------------------------------
  // Requests and responses, engine_clk
  // ---------------------------------------------------------------------------
  logic        txb_wr_en;
  logic [8:0]  txb_wr_addr;
  logic [31:0] txb_wr_data;
  buf_ptr_t    txb_rd_gray;
  logic        tx_desc_push;
  logic        tx_desc_push_ready;
  tx_desc_t    tx_desc_in;

  logic        ev_frame;
  logic        ev_op_bad;
  logic        ev_session;

  // The request logic sees a descriptor only with both sides up and the
  // register bus quiet
  logic rq_desc_valid;
  logic tx_desc_open;

  assign rq_desc_valid = rx_desc_valid && e_up && !bus_pending;
  assign tx_desc_open  = tx_desc_push_ready && e_up;

  host_request u_request (
    .clk(engine_clk), .rst_n(e_pair_rst_n),
    .rx_desc_valid(rq_desc_valid), .rx_desc_ready, .rx_desc,
    .rx_rd_en(rxb_rd_en), .rx_rd_addr(rxb_rd_addr), .rx_rd_data(rxb_rd_data[31:0]), .rx_rd_gray(rxb_rd_gray),
    .tx_wr_en(txb_wr_en), .tx_wr_addr(txb_wr_addr), .tx_wr_data(txb_wr_data), .tx_rd_gray(txb_rd_gray),
    .tx_desc_valid(tx_desc_push), .tx_desc_ready(tx_desc_open), .tx_desc(tx_desc_in),
    .mac_addr,
    .bus_valid, .bus_write, .bus_addr, .bus_wdata, .bus_ack, .bus_rdata, .bus_status,
    .ev_frame, .ev_bad(ev_op_bad)
  );

  // Register the event, level and delay busy inputs at the port, then add
  // the host port's own events to the counter vector
  logic [NUM_COUNTERS-1:0] events_q;
  logic [HWM_W-1:0]        hw_level_q [NUM_HWM];
  logic [3:0]              delay_busy_q;
  logic [NUM_COUNTERS-1:0] all_events;

  always_ff @(posedge engine_clk or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      events_q     <= '0;
      for (int i = 0; i < NUM_HWM; i++) hw_level_q[i] <= '0;
      delay_busy_q <= '1;
    end else begin
      events_q     <= events;
      hw_level_q   <= hw_level;
      delay_busy_q <= delay_busy;
    end
  end

  // Merge the three request-drop events so that two in one cycle count twice
  logic host_bad_rx, host_bad;

  event_merge u_bad_rx_merge (
    .clk(engine_clk), .rst_n(engine_rst_n), .a(ev_rx_bad), .b(ev_rx_drop), .out(host_bad_rx)
  );
  event_merge u_bad_merge (
    .clk(engine_clk), .rst_n(engine_rst_n), .a(host_bad_rx), .b(ev_op_bad), .out(host_bad)
  );

  always_comb begin
    all_events = events_q;
    all_events[CG_HOST_FRAMES]  = events_q[CG_HOST_FRAMES] | ev_frame;
    all_events[CG_HOST_FCS_ERR] = events_q[CG_HOST_FCS_ERR] | ev_fcs_err;
    all_events[CG_HOST_BAD]     = events_q[CG_HOST_BAD] | host_bad;
    all_events[CG_SESSION_CMDS] = events_q[CG_SESSION_CMDS] | ev_session;
  end

  host_regs u_regs (
    .clk(engine_clk), .rst_n(engine_rst_n),
    .bus_valid, .bus_write, .bus_addr, .bus_wdata, .bus_ack, .bus_rdata, .bus_status,
    .events(all_events),
    .link_locked, .link_data_mode, .pll_locked, .sdram_init_done,
    .window_bad_valid, .window_bad_handle, .hw_level(hw_level_q), .ev_rx_drop, .delay_busy(delay_busy_q),
    .req_valid, .req_ready, .req, .resp_valid, .resp, .wake_valid, .wake_handle,
    .flush_req, .flush_done,
    .radio_enable, .abort_interval, .retry_wait, .delay_step, .delay_dir, .pll_step, .pll_dir,
    .mac_addr, .host_irq, .ev_session
  );

  // ---------------------------------------------------------------------------
  // Transmit side, host_clk
  // ---------------------------------------------------------------------------
  logic        txb_rd_en;
  logic [8:0]  txb_rd_addr;
  logic [35:0] txb_rd_data;

  bram_2clk_outreg #(.WIDTH(36)) u_tx_buffer (
    .wr_clk(engine_clk), .wr_en(txb_wr_en), .wr_addr(txb_wr_addr), .wr_data({4'd0, txb_wr_data}),
    .rd_clk(host_clk), .rd_en(txb_rd_en), .rd_addr(txb_rd_addr), .rd_data(txb_rd_data)
  );

  logic     tx_desc_valid;
  logic     tx_desc_ready;
  tx_desc_t tx_desc;

  async_fifo #(.WIDTH($bits(tx_desc_t)), .DEPTH_LOG2(1)) u_tx_desc_fifo (
    .wr_clk(engine_clk), .wr_rst_n(e_pair_rst_n), .wr_valid(tx_desc_push && e_up), .wr_ready(tx_desc_push_ready),
    .wr_data(tx_desc_in), .wr_level(tx_desc_level),
    .rd_clk(host_clk), .rd_rst_n(h_pair_rst_n), .rd_valid(tx_desc_valid), .rd_ready(tx_desc_ready && h_up),
    .rd_data(tx_desc)
  );

  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] txb_spare;
  /* verilator lint_on UNUSEDSIGNAL */
  assign txb_spare = txb_rd_data[35:32];

  host_tx_mac u_tx_mac (
    .clk(host_clk), .rst_n(h_pair_rst_n),
    .desc_valid(tx_desc_valid && h_up), .desc_ready(tx_desc_ready), .desc(tx_desc),
    .buf_rd_en(txb_rd_en), .buf_rd_addr(txb_rd_addr), .buf_rd_data(txb_rd_data[31:0]), .buf_rd_gray(txb_rd_gray),
    .gmii_txd, .gmii_tx_en, .gmii_tx_er
  );

endmodule
