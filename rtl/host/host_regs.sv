// Host registers and session commands

module host_regs
  import lipper_pkg::*;
  import host_regs_pkg::*;
  import host_eth_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Register bus
  input  logic                    bus_valid,
  input  logic                    bus_write,
  input  logic [23:0]             bus_addr,
  input  logic [31:0]             bus_wdata,
  output logic                    bus_ack,
  output logic [31:0]             bus_rdata,
  output bus_status_e             bus_status,

  // Counters and status
  input  logic [NUM_COUNTERS-1:0] events,
  input  logic [3:0]              link_locked,
  input  logic [3:0]              link_data_mode,
  input  logic [3:0]              pll_locked,
  input  logic                    sdram_init_done,
  input  logic                    window_bad_valid,
  input  handle_t                 window_bad_handle,
  input  logic [HWM_W-1:0]        hw_level [NUM_HWM],
  input  logic                    ev_rx_drop,
  input  logic [3:0]              delay_busy,

  // Session commands to the cache
  output logic                    req_valid,
  input  logic                    req_ready,
  output cache_req_t              req,
  input  logic                    resp_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  cache_resp_t             resp,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                    wake_valid,
  input  handle_t                 wake_handle,
  output logic [3:0]              flush_req,
  input  logic [3:0]              flush_done,

  // Controls
  output logic [3:0]              radio_enable,
  output logic [19:0]             abort_interval,
  output logic [15:0]             retry_wait,
  output logic [7:0]              delay_step,
  output logic                    delay_dir,
  output logic [1:0]              pll_step,
  output logic                    pll_dir,
  output logic [47:0]             mac_addr,
  output logic                    host_irq,
  output logic                    ev_session
);

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  logic        cnt_req;
  logic        cnt_ack;
  logic [31:0] cnt_data;
  logic        ev_wrap;

  // ---------------------------------------------------------------------------
  // Session registers and command state
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {SS_IDLE, SS_ISSUE, SS_RESPONSE, SS_WAKE, SS_FLUSH} sess_state_e;

  sess_state_e sess_state;
  handle_t     sess_handle;
  logic [11:0] sess_aid;
  logic [3:0]  sess_tid;
  logic        sess_role;
  logic [2:0]  sess_size;
  logic [2:0]  sess_retry;
  logic [3:0]  sess_linkmask;
  sn_t         sess_winstart;
  handle_t     command_handle;
  header_t     command_header;
  logic [3:0]  sess_code;
  logic [2:0]  sess_row;
  logic [1:0]  sess_radio;
  logic        sess_done;
  logic        sess_rejected;
  logic [2:0]  sess_status;
  logic [3:0]  sess_tag;
  logic        sess_woken;
  row_t        sess_data;

  // ---------------------------------------------------------------------------
  // Control and status registers
  // ---------------------------------------------------------------------------
  logic [31:0]         scratch;
  logic [NUM_IRQ-1:0]  irq_status;
  logic [NUM_IRQ-1:0]  irq_enable;
  logic                bad_seen;
  handle_t             bad_handle;
  logic [31:0]         rx_drops;
  logic [HWM_W-1:0]    hwm [NUM_HWM];

  // Decode the address in the cycle of the access, act on it in the next
  typedef enum logic [4:0] {
    SEL_NONE, SEL_ID, SEL_VERSION, SEL_SCRATCH, SEL_MAC_LOW, SEL_MAC_HIGH, SEL_CONTROL,
    SEL_IRQ_STATUS, SEL_IRQ_ENABLE, SEL_STATUS, SEL_ABORT, SEL_RETRY, SEL_PLL, SEL_DELAY,
    SEL_BAD_HANDLE, SEL_RX_DROPS, SEL_HANDLE, SEL_KEY, SEL_PARAMS, SEL_WINSTART, SEL_CMD,
    SEL_DATA, SEL_HWM, SEL_COUNTER
  } sel_e;

  logic        session_busy;
  logic        delay_refused;
  sel_e        dec_sel;
  bus_status_e dec_status;
  logic        read_only;

  assign session_busy = sess_state != SS_IDLE;

  // Refuse a delay step that names a lane of a radio whose request runs
  always_comb begin
    delay_refused = 1'b0;
    for (int r = 0; r < 4; r++)
      if (|bus_wdata[2*r +: 2] && delay_busy[r]) delay_refused = 1'b1;
  end

  always_comb begin
    dec_sel   = SEL_NONE;
    read_only = 1'b0;
    if (bus_addr[1:0] != 2'b00) dec_sel = SEL_NONE;
    else if (bus_addr[23:5] == REG_SESS_DATA0[23:5]) dec_sel = SEL_DATA;
    else if (bus_addr[23:6] == REG_HWM0[23:6]) dec_sel = SEL_HWM;
    else if (bus_addr[23:12] == REG_COUNTER0[23:12] && bus_addr[11:2] < 10'(NUM_COUNTERS)) dec_sel = SEL_COUNTER;
    else begin
      case (bus_addr)
        REG_ID:             dec_sel = SEL_ID;
        REG_VERSION:        dec_sel = SEL_VERSION;
        REG_SCRATCH:        dec_sel = SEL_SCRATCH;
        REG_MAC_LOW:        dec_sel = SEL_MAC_LOW;
        REG_MAC_HIGH:       dec_sel = SEL_MAC_HIGH;
        REG_CONTROL:        dec_sel = SEL_CONTROL;
        REG_IRQ_STATUS:     dec_sel = SEL_IRQ_STATUS;
        REG_IRQ_ENABLE:     dec_sel = SEL_IRQ_ENABLE;
        REG_STATUS:         dec_sel = SEL_STATUS;
        REG_ABORT_INTERVAL: dec_sel = SEL_ABORT;
        REG_RETRY_WAIT:     dec_sel = SEL_RETRY;
        REG_PLL_STEP:       dec_sel = SEL_PLL;
        REG_DELAY_STEP:     dec_sel = SEL_DELAY;
        REG_BAD_HANDLE:     dec_sel = SEL_BAD_HANDLE;
        REG_RX_DROPS:       dec_sel = SEL_RX_DROPS;
        REG_SESS_HANDLE:    dec_sel = SEL_HANDLE;
        REG_SESS_KEY:       dec_sel = SEL_KEY;
        REG_SESS_PARAMS:    dec_sel = SEL_PARAMS;
        REG_SESS_WINSTART:  dec_sel = SEL_WINSTART;
        REG_SESS_CMD:       dec_sel = SEL_CMD;
        default:            dec_sel = SEL_NONE;
      endcase
    end
    case (dec_sel)
      SEL_ID, SEL_VERSION, SEL_STATUS, SEL_BAD_HANDLE, SEL_RX_DROPS, SEL_DATA, SEL_COUNTER: read_only = 1'b1;
      default: ;
    endcase
    if (dec_sel == SEL_NONE) dec_status = BUS_UNMAPPED;
    else if (bus_write && read_only) dec_status = BUS_READ_ONLY;
    else if (bus_write && dec_sel == SEL_CMD && session_busy) dec_status = BUS_BUSY;
    else if (bus_write && dec_sel == SEL_DELAY && delay_refused) dec_status = BUS_BUSY;
    else dec_status = BUS_OK;
  end

  logic        acc_valid;
  logic        acc_write;
  sel_e        acc_sel;
  bus_status_e acc_status;
  logic [31:0] acc_wdata;
  logic [3:0]  acc_index;
  logic [6:0]  acc_counter;
  logic [31:0] read_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_valid  <= 1'b0;
      acc_write  <= 1'b0;
      acc_sel    <= SEL_NONE;
      acc_status <= BUS_OK;
    end else begin
      acc_valid <= bus_valid;
      if (bus_valid) begin
        acc_write  <= bus_write;
        acc_sel    <= dec_sel;
        acc_status <= dec_status;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bus_valid) begin
      acc_wdata   <= bus_wdata;
      acc_index   <= bus_addr[5:2];
      acc_counter <= bus_addr[8:2];
    end
  end

  assign cnt_req = acc_valid && acc_sel == SEL_COUNTER && !acc_write;

  host_counters #(.NUM(NUM_COUNTERS)) u_counters (
    .clk, .rst_n, .events, .rd_req(cnt_req), .rd_index(acc_counter),
    .rd_ack(cnt_ack), .rd_data(cnt_data), .ev_wrap
  );

  // Synchronize the PLL lock bits, which come straight from the PLLs
  logic [3:0] pll_locked_s;

  sync_bits #(.WIDTH(4)) u_pll_lock_sync (.clk, .rst_n, .in(pll_locked), .out(pll_locked_s));

  always_comb begin
    case (acc_sel)
      SEL_ID:         read_value = ID_VALUE;
      SEL_VERSION:    read_value = VERSION_VALUE;
      SEL_SCRATCH:    read_value = scratch;
      SEL_MAC_LOW:    read_value = mac_addr[31:0];
      SEL_MAC_HIGH:   read_value = {16'd0, mac_addr[47:32]};
      SEL_CONTROL:    read_value = {28'd0, radio_enable};
      SEL_IRQ_STATUS: read_value = 32'(irq_status);
      SEL_IRQ_ENABLE: read_value = 32'(irq_enable);
      SEL_STATUS:     read_value = (32'(link_locked) << STAT_LOCKED) | (32'(link_data_mode) << STAT_DATA_MODE) |
                                   (32'(pll_locked_s) << STAT_PLL_LOCK) | (32'(sdram_init_done) << STAT_SDRAM_UP);
      SEL_ABORT:      read_value = 32'(abort_interval);
      SEL_RETRY:      read_value = 32'(retry_wait);
      SEL_PLL:        read_value = 32'(pll_dir) << STEP_DIR;
      SEL_DELAY:      read_value = 32'(delay_dir) << STEP_DIR;
      SEL_BAD_HANDLE: read_value = {bad_seen, 18'd0, bad_handle};
      SEL_RX_DROPS:   read_value = rx_drops;
      SEL_HANDLE:     read_value = 32'(sess_handle);
      SEL_KEY:        read_value = 32'(sess_aid) | (32'(sess_tid) << KEY_TID);
      SEL_PARAMS:     read_value = 32'(sess_role) | (32'(sess_size) << PAR_SIZE) |
                                   (32'(sess_retry) << PAR_RETRY) | (32'(sess_linkmask) << PAR_LINKMASK);
      SEL_WINSTART:   read_value = 32'(sess_winstart);
      SEL_CMD:        read_value = 32'(sess_code) | (32'(sess_row) << CMD_ROW) | (32'(sess_radio) << CMD_RADIO) |
                                   (32'(session_busy) << CMD_BUSY) | (32'(sess_done) << CMD_DONE) |
                                   (32'(sess_rejected) << CMD_REJECTED) | (32'(sess_status) << CMD_STATUS);
      SEL_DATA:       read_value = sess_data[32*acc_index[2:0] +: 32];
      SEL_HWM:        read_value = 32'(hwm[acc_index]);
      default:        read_value = '0;
    endcase
  end

  // Answer the bus, counter reads when the counter block returns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_ack    <= 1'b0;
      bus_rdata  <= '0;
      bus_status <= BUS_OK;
    end else begin
      bus_ack <= 1'b0;
      if (acc_valid && !cnt_req) begin
        bus_ack    <= 1'b1;
        bus_rdata  <= (acc_status == BUS_OK) ? read_value : 32'd0;
        bus_status <= acc_status;
      end
      if (cnt_ack) begin
        bus_ack    <= 1'b1;
        bus_rdata  <= cnt_data;
        bus_status <= BUS_OK;
      end
    end
  end

  // Register writes
  logic               wr_ok;
  logic [NUM_IRQ-1:0] irq_events;

  assign wr_ok = acc_valid && acc_write && acc_status == BUS_OK;

  always_comb begin
    irq_events = '0;
    irq_events[IRQ_WINDOW_BAD]   = window_bad_valid;
    irq_events[IRQ_COUNTER_WRAP] = ev_wrap;
    irq_events[IRQ_SESSION_DONE] = ev_session;
    irq_events[IRQ_RX_DROP]      = ev_rx_drop;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scratch        <= '0;
      mac_addr       <= HOST_MAC_RESET;
      radio_enable   <= 4'hF;
      irq_status     <= '0;
      irq_enable     <= '0;
      abort_interval <= ABORT_INTERVAL_RESET;
      retry_wait     <= RETRY_WAIT_RESET;
      pll_step       <= '0;
      pll_dir        <= 1'b0;
      delay_step     <= '0;
      delay_dir      <= 1'b0;
      bad_seen       <= 1'b0;
      bad_handle     <= '0;
      rx_drops       <= '0;
      host_irq       <= 1'b0;
      sess_handle    <= '0;
      sess_aid       <= '0;
      sess_tid       <= '0;
      sess_role      <= 1'b0;
      sess_size      <= '0;
      sess_retry     <= '0;
      sess_linkmask  <= '0;
      sess_winstart  <= '0;
    end else begin
      pll_step   <= '0;
      delay_step <= '0;

      if (wr_ok) begin
        case (acc_sel)
          SEL_SCRATCH:    scratch <= acc_wdata;
          SEL_MAC_LOW:    mac_addr[31:0] <= acc_wdata;
          SEL_MAC_HIGH:   mac_addr[47:32] <= acc_wdata[15:0];
          SEL_CONTROL:    radio_enable <= acc_wdata[CTRL_RADIO_EN +: 4];
          SEL_IRQ_ENABLE: irq_enable <= acc_wdata[NUM_IRQ-1:0];
          SEL_ABORT:      abort_interval <= acc_wdata[19:0];
          SEL_RETRY:      retry_wait <= acc_wdata[15:0];
          SEL_PLL: begin
            pll_step <= acc_wdata[1:0];
            pll_dir  <= acc_wdata[STEP_DIR];
          end
          SEL_DELAY: begin
            delay_step <= acc_wdata[7:0];
            delay_dir  <= acc_wdata[STEP_DIR];
          end
          SEL_HANDLE:     sess_handle <= acc_wdata[HANDLE_W-1:0];
          SEL_KEY: begin
            sess_aid <= acc_wdata[KEY_AID +: 12];
            sess_tid <= acc_wdata[KEY_TID +: 4];
          end
          SEL_PARAMS: begin
            sess_role     <= acc_wdata[PAR_ROLE];
            sess_size     <= acc_wdata[PAR_SIZE +: 3];
            sess_retry    <= acc_wdata[PAR_RETRY +: 3];
            sess_linkmask <= acc_wdata[PAR_LINKMASK +: 4];
          end
          SEL_WINSTART:   sess_winstart <= acc_wdata[11:0];
          default: ;
        endcase
      end

      // Interrupt sources, written ones clear
      irq_status <= (irq_status & ~((wr_ok && acc_sel == SEL_IRQ_STATUS) ? acc_wdata[NUM_IRQ-1:0] : '0)) |
                    irq_events;
      host_irq   <= |(irq_status & irq_enable);

      if (window_bad_valid) begin
        bad_seen   <= 1'b1;
        bad_handle <= window_bad_handle;
      end
      if (ev_rx_drop) rx_drops <= rx_drops + 1'b1;
    end
  end

  // High-water marks, a write restarts the mark from the present level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < NUM_HWM; i++) hwm[i] <= '0;
    end else begin
      for (int i = 0; i < NUM_HWM; i++) begin
        if (wr_ok && acc_sel == SEL_HWM && acc_index == 4'(i)) hwm[i] <= hw_level[i];
        else if (hw_level[i] > hwm[i]) hwm[i] <= hw_level[i];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Session command sequencer
  // ---------------------------------------------------------------------------
  logic our_resp;

  assign our_resp = resp_valid && resp.requester == 4'(REQ_HOST) && resp.tag == sess_tag;

  logic our_wake;

  assign our_wake = wake_valid && wake_handle == command_handle;

  always_comb begin
    req = '0;
    req.tag    = sess_tag;
    req.handle = command_handle;
    req.row    = sess_row;
    req.aid    = command_header.aid;
    req.tid    = command_header.tid;
    case (sess_code)
      SESS_OPEN:  req.kind = OP_OPEN;
      SESS_CLOSE: req.kind = OP_CLOSE;
      SESS_READ:  req.kind = OP_ROW_READ;
      default:    req.kind = OP_FETCH;
    endcase
    req.open_header = command_header;
  end

  assign req_valid = sess_state == SS_ISSUE;

  // Take the session registers at the command write. The request, its
  // reissue after a miss and the wake compare use this copy, so the host
  // can write the registers for the next command while this one runs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_handle <= '0;
      command_header <= '0;
    end else if (wr_ok && acc_sel == SEL_CMD && sess_state == SS_IDLE) begin
      command_handle <= sess_handle;
      command_header <= '{aid: sess_aid, tid: sess_tid, role: sess_role, size_code: sess_size,
                          retry_limit: sess_retry, bad: 1'b0, open: 1'b1, link_mask: sess_linkmask,
                          win_start: sess_winstart, high_sn: sess_winstart - 1'b1,
                          zero_from: {4{ZERO_FROM_NONE}}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sess_state    <= SS_IDLE;
      sess_code     <= '0;
      sess_row      <= '0;
      sess_radio    <= '0;
      sess_done     <= 1'b0;
      sess_rejected <= 1'b0;
      sess_status   <= '0;
      sess_tag      <= '0;
      sess_woken    <= 1'b0;
      ev_session    <= 1'b0;
      flush_req     <= '0;
      sess_data     <= '0;
    end else begin
      ev_session <= 1'b0;
      flush_req  <= '0;
      if (acc_valid && acc_write && acc_sel == SEL_CMD && acc_status == BUS_BUSY) sess_rejected <= 1'b1;

      case (sess_state)
        SS_IDLE: if (wr_ok && acc_sel == SEL_CMD) begin
          sess_code     <= acc_wdata[CMD_CODE +: 4];
          sess_row      <= acc_wdata[CMD_ROW +: 3];
          sess_radio    <= acc_wdata[CMD_RADIO +: 2];
          sess_done     <= 1'b0;
          sess_rejected <= 1'b0;
          sess_status   <= '0;
          case (acc_wdata[CMD_CODE +: 4])
            SESS_OPEN, SESS_CLOSE, SESS_READ, SESS_FETCH: sess_state <= SS_ISSUE;
            SESS_FLUSH: begin
              flush_req[acc_wdata[CMD_RADIO +: 2]] <= 1'b1;
              sess_state <= SS_FLUSH;
            end
            default: sess_rejected <= 1'b1;
          endcase
        end

        SS_ISSUE: if (req_ready) begin
          sess_woken <= 1'b0;
          sess_state <= SS_RESPONSE;
        end

        // A miss parks the command until the line arrives, then it is reissued
        SS_RESPONSE: begin
          if (our_wake) sess_woken <= 1'b1;
          if (our_resp && resp.status == RS_MISS) begin
            sess_tag   <= sess_tag + 1'b1;
            sess_state <= (sess_woken || our_wake) ? SS_ISSUE : SS_WAKE;
          end else if (our_resp && resp.last) begin
            if (sess_code == SESS_READ && resp.status == RS_DONE) sess_data <= resp.row;
            sess_status <= resp.status;
            sess_done   <= 1'b1;
            ev_session  <= 1'b1;
            sess_state  <= SS_IDLE;
          end
        end

        SS_WAKE: if (our_wake) sess_state <= SS_ISSUE;

        default: if (flush_done[sess_radio]) begin
          sess_status <= '0;
          sess_done   <= 1'b1;
          ev_session  <= 1'b1;
          sess_state  <= SS_IDLE;
        end
      endcase
    end
  end

endmodule
