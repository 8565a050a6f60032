// Link unit testbench

`timescale 1ps / 1ps

module link_tb #(
  parameter int ENGINE_HALF = 5555,    // 90 MHz
  parameter bit SHORT_RUN   = 1'b0     // training, traffic and single BA frames only
);
  import lipper_pkg::*;

  localparam int TX_A_HALF   = 3333;   // 150 MHz
  localparam int TX_B_HALF   = 3325;   // 150.4 MHz

  int errors = 0;

  task automatic fail(input string msg);
    errors++;
    $display("%t ERROR %s", $time, msg);
    if (errors > 20) $fatal(1, "too many errors");
  endtask

  task automatic check(input bit cond, input string msg);
    if (!cond) fail(msg);
  endtask

  // Clocks and resets
  logic tx_clk_a = 0, tx_clk_b = 0, engine_clk = 0;
  logic gate_a = 1, gate_b = 1;
  logic rx_clk_a, rx_clk_b;
  logic arst_n = 0;
  logic engine_arst_n = 1;
  logic tx_a_arst_n = 1, tx_b_arst_n = 1;
  logic engine_rst_n, tx_a_rst_n, tx_b_rst_n;

  always #(TX_A_HALF)   tx_clk_a   = !tx_clk_a;
  always #(TX_B_HALF)   tx_clk_b   = !tx_clk_b;
  always #(ENGINE_HALF) engine_clk = !engine_clk;

  // Each receive clock is the other side's forwarded transmit clock
  assign rx_clk_b = tx_clk_a && gate_b;
  assign rx_clk_a = tx_clk_b && gate_a;

  reset_sync u_engine_rst (.clk(engine_clk), .arst_n(arst_n && engine_arst_n), .rst_n(engine_rst_n));
  reset_sync u_tx_a_rst   (.clk(tx_clk_a),   .arst_n(arst_n && tx_a_arst_n),   .rst_n(tx_a_rst_n));
  reset_sync u_tx_b_rst   (.clk(tx_clk_b),   .arst_n(arst_n && tx_b_arst_n),   .rst_n(tx_b_rst_n));

  // Gate a receive clock while it is low, so that no edge is cut short
  task automatic set_gate(input bit side_b, input bit value);
    if (side_b) begin
      @(negedge tx_clk_a);
      gate_b = value;
    end else begin
      @(negedge tx_clk_b);
      gate_a = value;
    end
  endtask

  // Side signals, index 0 is side A and 1 is side B
  logic [3:0]   tx_lane0 [2], tx_lane1 [2], rx_lane0 [2], rx_lane1 [2];
  logic [1:0]   alignwd [2];
  logic [1:0]   delay_loadn [2], delay_move [2], delay_direction [2];
  logic         clk_alive [2], rx_locked [2], remote_locked [2];
  logic         stat_req [2], stat_ack [2];
  logic [7:0]   stat_level [2];
  logic [31:0]  stat_crc_errors [2], stat_frames [2], stat_overflows [2];
  logic         rec_valid [2], rec_ready [2];
  logic [7:0]   rec_type [2];
  logic [255:0] rec_body [2];
  logic [7:0]   fifo_level [2], fifo_high_water [2];
  logic         high_water_clear [2];
  logic         ev_crc_err [2], ev_fifo_ovf [2], ev_partial_drop [2], ev_framing_err [2];
  logic         locked_e [2], remote_locked_e [2];
  logic [1:0]   lane_aligned_e [2], skew_e [2];
  logic         delay_start [2], delay_busy [2];
  logic [13:0]  delay_taps [2];
  logic         ba_valid [2], ba_ready [2], retry_valid [2], retry_ready [2];
  logic [7:0]   ba_type [2];
  logic [255:0] ba_body [2], retry_body [2];
  logic         ev_ba_frames [2], ev_retry_frames [2], ev_retry_drop [2];
  logic [6:0]   ba_level [2], retry_level [2];
  logic         data_mode_e [2], data_mode [2];

  logic [3:0] sv_hold_n, sv_freeze, sv_clear, sv_link_down, sv_flush_req, sv_flush_done;
  logic [3:0] sv_ev_link_drop, sv_clock_present, sv_link_up;
  logic [3:0] sv_alive, sv_locked, sv_drained, sv_data_mode;
  logic [3:0] sv_status, sv_enable, sv_host_flush, sv_host_done;
  logic       status_toggle [2];
  logic [1:0] status_held;
  bit         status_block [2] = '{0, 0};
  bit         flush_off [2] = '{0, 0};
  logic       rx_arst_n [2] = '{1, 1};
  bit         keep_side [2] = '{0, 0};

  initial begin
    sv_enable     = 4'hF;
    sv_host_flush = 4'h0;
  end

  // Wires and lane offsets, flips and garbling per direction
  int   offset [2][2];
  logic flip [2][2];
  logic garble [2];

  initial begin
    offset[0][0] = 1; offset[0][1] = 6;
    offset[1][0] = 6; offset[1][1] = 1;
    flip[0][0] = 0; flip[0][1] = 0; flip[1][0] = 0; flip[1][1] = 0;
    garble[0] = 0; garble[1] = 0;
  end

  // Direction 0 is A to B, direction 1 is B to A
  link_tb_lane u_ab0 (.clk(tx_clk_a), .rx_clk(rx_clk_b), .d(tx_lane0[0]), .alignwd(alignwd[1][0]), .flip(flip[0][0]),
                      .garble(garble[0]), .offset(offset[0][0]), .q(rx_lane0[1]));
  link_tb_lane u_ab1 (.clk(tx_clk_a), .rx_clk(rx_clk_b), .d(tx_lane1[0]), .alignwd(alignwd[1][1]), .flip(flip[0][1]),
                      .garble(garble[0]), .offset(offset[0][1]), .q(rx_lane1[1]));
  link_tb_lane u_ba0 (.clk(tx_clk_b), .rx_clk(rx_clk_a), .d(tx_lane0[1]), .alignwd(alignwd[0][0]), .flip(flip[1][0]),
                      .garble(garble[1]), .offset(offset[1][0]), .q(rx_lane0[0]));
  link_tb_lane u_ba1 (.clk(tx_clk_b), .rx_clk(rx_clk_a), .d(tx_lane1[1]), .alignwd(alignwd[0][1]), .flip(flip[1][1]),
                      .garble(garble[1]), .offset(offset[1][1]), .q(rx_lane1[0]));

  for (genvar s = 0; s < 2; s++) begin : g_side
    logic rx_clk;
    logic tx_clk;
    logic tx_rst_n;

    if (s == 0) begin : g_a
      assign rx_clk   = rx_clk_a;
      assign tx_clk   = tx_clk_a;
      assign tx_rst_n = tx_a_rst_n;
    end else begin : g_b
      assign rx_clk   = rx_clk_b;
      assign tx_clk   = tx_clk_b;
      assign tx_rst_n = tx_b_rst_n;
    end

    link_rx u_rx (
      .rx_clk          (rx_clk),
      .arst_n          (arst_n && rx_arst_n[s]),
      .hold_n          (sv_hold_n[s] || keep_side[s]),
      .lane0_q         (rx_lane0[s]),
      .lane1_q         (rx_lane1[s]),
      .alignwd         (alignwd[s]),
      .delay_loadn     (delay_loadn[s]),
      .delay_move      (delay_move[s]),
      .delay_direction (delay_direction[s]),
      .clk_alive       (clk_alive[s]),
      .rx_locked       (rx_locked[s]),
      .remote_locked   (remote_locked[s]),
      .status_toggle   (status_toggle[s]),
      .stat_req        (stat_req[s]),
      .stat_ack        (stat_ack[s]),
      .stat_level      (stat_level[s]),
      .stat_crc_errors (stat_crc_errors[s]),
      .stat_frames     (stat_frames[s]),
      .stat_overflows  (stat_overflows[s]),
      .engine_clk      (engine_clk),
      .engine_rst_n    (engine_rst_n || keep_side[s]),
      .rec_valid       (rec_valid[s]),
      .rec_ready       (rec_ready[s]),
      .rec_type        (rec_type[s]),
      .rec_body        (rec_body[s]),
      .fifo_level      (fifo_level[s]),
      .fifo_high_water (fifo_high_water[s]),
      .high_water_clear(high_water_clear[s]),
      .fifo_freeze     (sv_freeze[s]),
      .fifo_clear      (sv_clear[s]),
      .fifo_drained    (sv_drained[s]),
      .ev_crc_err      (ev_crc_err[s]),
      .ev_fifo_ovf     (ev_fifo_ovf[s]),
      .ev_partial_drop (ev_partial_drop[s]),
      .ev_framing_err  (ev_framing_err[s]),
      .locked_e        (locked_e[s]),
      .remote_locked_e (remote_locked_e[s]),
      .lane_aligned_e  (lane_aligned_e[s]),
      .skew_e          (skew_e[s]),
      .delay_start     (delay_start[s]),
      .delay_taps      (delay_taps[s]),
      .delay_busy      (delay_busy[s])
    );

    link_tx u_tx (
      .engine_clk      (engine_clk),
      .engine_rst_n    (engine_rst_n || keep_side[s]),
      .ba_valid        (ba_valid[s]),
      .ba_ready        (ba_ready[s]),
      .ba_type         (ba_type[s]),
      .ba_body         (ba_body[s]),
      .retry_valid     (retry_valid[s]),
      .retry_ready     (retry_ready[s]),
      .retry_body      (retry_body[s]),
      .queue_flush     (sv_link_down[s] && !flush_off[s]),
      .ev_ba_frames    (ev_ba_frames[s]),
      .ev_retry_frames (ev_retry_frames[s]),
      .ev_retry_drop   (ev_retry_drop[s]),
      .ba_level        (ba_level[s]),
      .retry_level     (retry_level[s]),
      .data_mode_e     (data_mode_e[s]),
      .tx_clk          (tx_clk),
      .tx_rst_n        (tx_rst_n),
      .lane0_d         (tx_lane0[s]),
      .lane1_d         (tx_lane1[s]),
      .data_mode       (data_mode[s]),
      .rx_locked       (rx_locked[s]),
      .remote_locked   (remote_locked[s]),
      .stat_req        (stat_req[s]),
      .stat_ack        (stat_ack[s]),
      .stat_level      (stat_level[s]),
      .stat_crc_errors (stat_crc_errors[s]),
      .stat_frames     (stat_frames[s]),
      .stat_overflows  (stat_overflows[s])
    );

    // A blocked status toggle stands still, as if the radio sent no link
    // status frames
    always @(posedge engine_clk) if (!status_block[s]) status_held[s] <= status_toggle[s];

    assign sv_status[s]  = status_held[s];
    assign sv_alive[s]   = clk_alive[s];
    assign sv_locked[s]  = locked_e[s];
    assign sv_data_mode[s] = data_mode_e[s];
  end

  // Radios 2 and 3 of the supervisor have no clock
  assign sv_alive[3:2]   = 2'b00;
  assign sv_locked[3:2]  = 2'b00;
  assign sv_data_mode[3:2] = 2'b00;
  assign sv_drained[3:2] = 2'b11;
  assign sv_status[3:2]  = 2'b00;

  link_supervisor u_supervisor (
    .engine_clk    (engine_clk),
    .engine_rst_n  (engine_rst_n),
    .clk_alive     (sv_alive),
    .status_toggle (sv_status),
    .locked        (sv_locked),
    .data_mode     (sv_data_mode),
    .fifo_drained  (sv_drained),
    .hold_n        (sv_hold_n),
    .fifo_freeze   (sv_freeze),
    .fifo_clear    (sv_clear),
    .radio_enable  (sv_enable),
    .link_down     (sv_link_down),
    .flush_req     (sv_flush_req),
    .flush_done    (sv_flush_done),
    .host_flush_req  (sv_host_flush),
    .host_flush_done (sv_host_done),
    .ev_link_drop  (sv_ev_link_drop),
    .clock_present (sv_clock_present),
    .link_up       (sv_link_up)
  );

  // Answer flush requests after a while, as the cache would. A walk starts
  // on a rising edge of the request, so the request must fall between walks.
  int flush_count [4];
  int flush_wait  [4];
  int host_done_count [4];
  logic [3:0] flush_req_q = '0;

  initial for (int r = 0; r < 4; r++) begin flush_count[r] = 0; flush_wait[r] = 0; host_done_count[r] = 0; end

  bit walking [4] = '{0, 0, 0, 0};

  for (genvar r = 0; r < 4; r++) begin : g_flush
    always @(posedge engine_clk) begin
      flush_req_q[r] <= sv_flush_req[r];
      if (sv_host_done[r]) host_done_count[r]++;
      sv_flush_done[r] <= 1'b0;
      if (sv_flush_req[r] && !flush_req_q[r]) begin
        if (walking[r]) fail($sformatf("radio %0d flush walk requested while one runs", r));
        walking[r] = 1'b1;
      end
      if (walking[r]) begin
        flush_wait[r]++;
        if (flush_wait[r] == 200) begin
          sv_flush_done[r] <= 1'b1;
          flush_wait[r] = 0;
          flush_count[r]++;
          walking[r] = 1'b0;
        end
      end
    end
  end

  // Frame contents carry a sequence number and a check pattern
  function automatic logic [255:0] make_body(input int kind, input int seq);
    logic [255:0] b;
    b[31:0] = 32'(seq);
    for (int k = 1; k < 8; k++) b[32*k +: 32] = 32'(seq) * 32'h9E3779B1 + 32'(k * 40503) + 32'(kind << 28);
    return b;
  endfunction

  function automatic logic [7:0] ba_type_of(input int seq);
    return seq[0] ? FT_BA_CONT : FT_BA_STATION;
  endfunction

  // Engine-side senders
  int ba_to_send [2], retry_to_send [2];
  int ba_seq [2], retry_seq [2];
  int ba_accepted [2], retry_accepted [2];
  bit steady [2];

  initial for (int s = 0; s < 2; s++) begin
    ba_to_send[s] = 0; retry_to_send[s] = 0; ba_seq[s] = 0; retry_seq[s] = 0;
    ba_accepted[s] = 0; retry_accepted[s] = 0; steady[s] = 0;
  end

  // Frames taken while their radio is down are dropped by the transmitter
  // and must never reach the far end
  bit ba_dropped [2][int];
  bit retry_dropped [2][int];
  int ba_discarded [2], retry_discarded [2];

  initial for (int s = 0; s < 2; s++) begin ba_discarded[s] = 0; retry_discarded[s] = 0; end

  for (genvar s = 0; s < 2; s++) begin : g_send
    always @(posedge engine_clk) begin
      if (ba_valid[s] && ba_ready[s] && sv_link_down[s] && !flush_off[s]) begin
        ba_dropped[s][ba_seq[s]] = 1'b1;
        ba_discarded[s]++;
      end
      if (retry_valid[s] && retry_ready[s] && sv_link_down[s] && !flush_off[s]) begin
        retry_dropped[s][retry_seq[s]] = 1'b1;
        retry_discarded[s]++;
      end
      if (ba_valid[s] && ba_ready[s]) begin
        ba_accepted[s]++;
        ba_seq[s]++;
        ba_to_send[s]--;
      end
      if (retry_valid[s] && retry_ready[s]) begin
        retry_accepted[s]++;
        retry_seq[s]++;
        retry_to_send[s]--;
      end
      ba_valid[s]    <= (ba_to_send[s] > 0) && (steady[s] || $urandom_range(0, 3) != 0);
      ba_type[s]     <= ba_type_of(ba_seq[s]);
      ba_body[s]     <= make_body(1, ba_seq[s]);
      retry_valid[s] <= (retry_to_send[s] > 0) && ($urandom_range(0, 3) != 0);
      retry_body[s]  <= make_body(2, retry_seq[s]);
    end
  end

  // Engine-side receivers with random stalls and a scoreboard
  int  rx_ba [2], rx_retry [2], rx_status [2];
  bit  retry_got [int];
  int  last_ba [2], last_retry [2];
  int  ba_gaps [2], retry_gaps [2];
  bit  stall [2];
  logic [255:0] last_status [2];

  initial for (int s = 0; s < 2; s++) begin
    rx_ba[s] = 0; rx_retry[s] = 0; rx_status[s] = 0;
    last_ba[s] = -1; last_retry[s] = -1; ba_gaps[s] = 0; retry_gaps[s] = 0;
    stall[s] = 0;
  end

  for (genvar s = 0; s < 2; s++) begin : g_recv
    always @(posedge engine_clk) begin
      if (rec_valid[s] && rec_ready[s]) begin
        int seq;
        seq = int'(rec_body[s][31:0]);
        if (rec_type[s] == FT_LINK_STAT) begin
          rx_status[s]++;
          last_status[s] = rec_body[s];
          check(rec_body[s][F_LS_DATAMODE] == 1'b1, $sformatf("side %0d status frame without data mode", s));
          check(rec_body[s][255:112] == '0, $sformatf("side %0d status frame spare bits set", s));
        end else if (rec_type[s] == FT_RETRY) begin
          rx_retry[s]++;
          if (s == 1) retry_got[seq] = 1'b1;
          check(rec_body[s] == make_body(2, seq), $sformatf("side %0d retry frame %0d corrupted", s, seq));
          check(seq > last_retry[s], $sformatf("side %0d retry frame %0d after %0d", s, seq, last_retry[s]));
          check(!retry_dropped[1-s].exists(seq),
                $sformatf("side %0d retry frame %0d taken while its radio was down was sent", 1 - s, seq));
          for (int k = last_retry[s] + 1; k < seq; k++) if (!retry_dropped[1-s].exists(k)) retry_gaps[s]++;
          last_retry[s] = seq;
        end else begin
          rx_ba[s]++;
          check(rec_type[s] == ba_type_of(seq), $sformatf("side %0d BA frame %0d has type %02h", s, seq, rec_type[s]));
          check(rec_body[s] == make_body(1, seq), $sformatf("side %0d BA frame %0d corrupted", s, seq));
          check(seq > last_ba[s], $sformatf("side %0d BA frame %0d after %0d", s, seq, last_ba[s]));
          check(!ba_dropped[1-s].exists(seq),
                $sformatf("side %0d BA frame %0d taken while its radio was down was sent", 1 - s, seq));
          for (int k = last_ba[s] + 1; k < seq; k++) if (!ba_dropped[1-s].exists(k)) ba_gaps[s]++;
          last_ba[s] = seq;
        end
      end
      rec_ready[s] <= !stall[s] && ($urandom_range(0, 4) != 0);
    end
  end

  // Event counters
  int n_crc [2], n_ovf [2], n_partial [2], n_framing [2], n_ba_frames [2], n_retry_frames [2];
  int n_retry_drop [2];
  int n_link_drop [4];

  initial for (int s = 0; s < 2; s++) begin
    n_crc[s] = 0; n_ovf[s] = 0; n_partial[s] = 0; n_framing[s] = 0;
    n_ba_frames[s] = 0; n_retry_frames[s] = 0; n_retry_drop[s] = 0;
  end
  initial for (int r = 0; r < 4; r++) n_link_drop[r] = 0;

  always @(posedge engine_clk) begin
    for (int s = 0; s < 2; s++) begin
      if (ev_crc_err[s])      n_crc[s]++;
      if (ev_fifo_ovf[s])     n_ovf[s]++;
      if (ev_partial_drop[s]) n_partial[s]++;
      if (ev_framing_err[s])  n_framing[s]++;
      if (ev_ba_frames[s])    n_ba_frames[s]++;
      if (ev_retry_frames[s]) n_retry_frames[s]++;
      if (ev_retry_drop[s])   n_retry_drop[s]++;
    end
    for (int r = 0; r < 4; r++) if (sv_ev_link_drop[r]) n_link_drop[r]++;
  end

  // Note why radio 0 was taken down
  bit drop0_locked = 0, drop0_clock = 0;

  always @(posedge engine_clk) begin
    if (sv_ev_link_drop[0]) begin
      drop0_locked = locked_e[0];
      drop0_clock  = sv_clock_present[0];
    end
  end

  // Check that no frame enters a queue while its radio is down, once the
  // flush has emptied both queues, one report per drop
  bit level_seen [2] = '{0, 0};
  int down_cycles [2] = '{0, 0};

  always @(posedge engine_clk) begin
    for (int s = 0; s < 2; s++) begin
      if (!sv_link_down[s] || flush_off[s]) begin
        level_seen[s] = 1'b0;
        down_cycles[s] = 0;
      end else begin
        down_cycles[s]++;
        if (down_cycles[s] > 1000 && (ba_level[s] != 0 || retry_level[s] != 0) && !level_seen[s]) begin
          level_seen[s] = 1'b1;
          fail($sformatf("side %0d queue filled while its radio is down", s));
        end
      end
    end
  end

  // Check that the transmit side never sees a BA frame before its last word
  // has been written. The frames shown are those released plus the read
  // side's level, taken before each transmit edge, and a frame counts as
  // written from the engine edge that writes its last word.
  int order_written [2] = '{0, 0};
  int order_released [2] = '{0, 0};
  int order_early [2] = '{0, 0};
  int order_frames [2] = '{0, 0};

  for (genvar s = 0; s < 2; s++) begin : g_order
    always @(posedge g_side[s].u_tx.u_ba_queue.wr_clk or negedge g_side[s].u_tx.u_ba_queue.wr_rst_n) begin
      if (!g_side[s].u_tx.u_ba_queue.wr_rst_n)
        order_written[s] = 0;
      else if (g_side[s].u_tx.u_ba_queue.wr_en && &g_side[s].u_tx.u_ba_queue.wr_word) begin
        order_written[s]++;
        order_frames[s]++;
      end
    end

    always @(posedge g_side[s].u_tx.u_ba_queue.rd_clk or negedge g_side[s].u_tx.u_ba_queue.rd_rst_n) begin
      int shown;
      if (!g_side[s].u_tx.u_ba_queue.rd_rst_n) begin
        order_released[s] = 0;
      end else begin
        shown = order_released[s] + int'(g_side[s].u_tx.u_ba_queue.rd_level);
        if (shown > order_written[s]) begin
          if (order_early[s] == 0)
            fail($sformatf("side %0d BA frame %0d shown to the transmit side before its last word was written",
                           s, shown - 1));
          order_early[s]++;
        end
        if (g_side[s].u_tx.u_ba_queue.rd_release) order_released[s]++;
      end
    end
  end

  // Transmit stream monitor: checks framing and CRC of every sent frame,
  // the link status interval, and tells the injectors where a frame is
  int  mon_pos [2];
  int  mon_type [2];
  int  mon_frames [2], mon_status [2], mon_ba [2], mon_retry [2];
  int  mon_last_status [2];
  int  mon_max_status_gap [2];
  int  mon_cycle [2];
  bit  mon_prev_ok [2];
  int  stream_left, stream_prev, stream_breaks, stream_age;
  logic [15:0] mon_crc [2];
  logic [7:0]  mon_crc_high [2];

  initial for (int s = 0; s < 2; s++) begin
    mon_pos[s] = -1; mon_type[s] = 0; mon_frames[s] = 0; mon_status[s] = 0;
    mon_ba[s] = 0; mon_retry[s] = 0; mon_last_status[s] = -1; mon_max_status_gap[s] = 0;
    mon_cycle[s] = 0; mon_prev_ok[s] = 0; mon_crc[s] = 16'hFFFF; mon_crc_high[s] = 0;
  end
  initial begin stream_left = 0; stream_prev = -1; stream_breaks = 0; stream_age = -1; end

  task automatic monitor_byte(input int s, input logic [7:0] b, input bit mode);
    mon_cycle[s]++;
    if (!mode) begin
      mon_pos[s] = -1;
      mon_last_status[s] = -1;
      mon_prev_ok[s] = 0;
      return;
    end
    if (mon_pos[s] < 0) begin
      if (b == BYTE_SYNC && mon_prev_ok[s]) begin
        mon_pos[s] = 0;
        mon_crc[s] = CRC16_INIT;
      end else begin
        check(b == BYTE_IDLE || b == BYTE_TS1 || b == BYTE_TS2_A || b == BYTE_TS2_B ||
              b == BYTE_TS2_LOCKED || b == BYTE_TS2_UNLOCK,
              $sformatf("side %0d sent %02h between frames", s, b));
        mon_prev_ok[s] = (b == BYTE_IDLE);
      end
      return;
    end
    mon_pos[s]++;
    if (mon_pos[s] == 1) begin
      mon_type[s] = int'(b);

      // Time the frames of a watched BA stream from side A
      if (s == 0 && stream_left > 0 && (b == FT_BA_STATION || b == FT_BA_CONT)) begin
        if (stream_prev < 0) stream_age = mon_cycle[s] - mon_last_status[s];
        else if (mon_cycle[s] - stream_prev != 36) stream_breaks++;
        stream_prev = mon_cycle[s];
        stream_left--;
      end
      if (b == FT_LINK_STAT) begin
        if (mon_last_status[s] >= 0 && mon_cycle[s] - mon_last_status[s] > mon_max_status_gap[s])
          mon_max_status_gap[s] = mon_cycle[s] - mon_last_status[s];
        mon_last_status[s] = mon_cycle[s];
      end
    end
    if (mon_pos[s] <= 33) mon_crc[s] = crc16_byte(mon_crc[s], b);
    if (mon_pos[s] == 34) mon_crc_high[s] = b;
    if (mon_pos[s] == 35) begin
      check({mon_crc_high[s], b} == mon_crc[s], $sformatf("side %0d sent a frame with a bad CRC", s));
      mon_frames[s]++;
      if (mon_type[s] == int'(FT_LINK_STAT)) mon_status[s]++;
      else if (mon_type[s] == int'(FT_RETRY)) mon_retry[s]++;
      else mon_ba[s]++;
      mon_pos[s] = -1;
      mon_prev_ok[s] = 1;
    end
  endtask

  // The output byte trails the framer state by two cycles
  logic [1:0] mode_a, mode_b;

  always @(posedge tx_clk_a) begin
    mode_a <= {mode_a[0], data_mode[0]};
    if (tx_a_rst_n) monitor_byte(0, {tx_lane1[0], tx_lane0[0]}, mode_a[1]);
    else mon_pos[0] = -1;
  end

  always @(posedge tx_clk_b) begin
    mode_b <= {mode_b[0], data_mode[1]};
    if (tx_b_rst_n) monitor_byte(1, {tx_lane1[1], tx_lane0[1]}, mode_b[1]);
    else mon_pos[1] = -1;
  end

  // Check that a status frame follows the last one within 4036 cycles
  always @(posedge tx_clk_a) begin
    if (mode_a[1] && mon_last_status[0] >= 0)
      check(mon_cycle[0] - mon_last_status[0] <= 4036, "side 0 link status overdue");
  end

  always @(posedge tx_clk_b) begin
    if (mode_b[1] && mon_last_status[1] >= 0)
      check(mon_cycle[1] - mon_last_status[1] <= 4036, "side 1 link status overdue");
  end

  // Delay line output checks
  int loadn_cycles [2][2], move_pulses [2][2];

  initial for (int s = 0; s < 2; s++) for (int l = 0; l < 2; l++) begin
    loadn_cycles[s][l] = 0; move_pulses[s][l] = 0;
  end

  always @(posedge rx_clk_a) for (int l = 0; l < 2; l++) begin
    if (!delay_loadn[0][l]) loadn_cycles[0][l]++;
    if (delay_move[0][l]) move_pulses[0][l]++;
  end
  always @(posedge rx_clk_b) for (int l = 0; l < 2; l++) begin
    if (!delay_loadn[1][l]) loadn_cycles[1][l]++;
    if (delay_move[1][l]) move_pulses[1][l]++;
  end

  // Helpers
  task automatic wait_engine(input int n);
    repeat (n) @(posedge engine_clk);
  endtask

  task automatic wait_data_mode(input string what, input int limit_us);
    int waited = 0;
    while (!(data_mode_e[0] && data_mode_e[1] && locked_e[0] && locked_e[1] &&
             sv_link_up[0] && sv_link_up[1])) begin
      wait_engine(90);
      waited++;
      if (waited > limit_us) begin
        fail($sformatf("%s: no data mode after %0d us (lock %0d %0d, mode %0d %0d)", what, limit_us,
                       locked_e[0], locked_e[1], data_mode_e[0], data_mode_e[1]));
        return;
      end
    end
    $display("%t   %s: both sides in data mode after %0d us", $time, what, waited);
  endtask

  task automatic wait_idle(input int s_from);
    int guard = 0;
    while ((ba_to_send[s_from] > 0 || retry_to_send[s_from] > 0 || ba_level[s_from] != 0 ||
            retry_level[s_from] != 0) && guard < 100000) begin
      wait_engine(1);
      guard++;
    end
    wait_engine(400);
  endtask

  task automatic send(input int s, input int n_ba, input int n_retry);
    ba_to_send[s] += n_ba;
    retry_to_send[s] += n_retry;
  endtask

  // Wait for side A's transmitter to reach byte pos of a BA frame, or of
  // any frame
  task automatic wait_ba_byte(input int pos, input bit any_type = 0);
    do @(posedge tx_clk_a);
    while (!(mon_pos[0] == pos - 1 &&
             (any_type || (mon_type[0] != int'(FT_LINK_STAT) && mon_type[0] != int'(FT_RETRY)))));
  endtask

  task automatic flip_a_to_b();
    @(posedge tx_clk_a);
    flip[0][0] = 1;
    @(negedge tx_clk_a);
    @(posedge tx_clk_a);
    flip[0][0] = 0;
  endtask

  // Turn one idle byte from A into a framing error at B, a hundred bytes
  // after a link status frame began, while A has no other frame to send
  task automatic junk_byte_a_to_b();
    @(posedge tx_clk_a iff (mon_pos[0] == 1 && mon_type[0] == int'(FT_LINK_STAT)));
    repeat (100) @(posedge tx_clk_a);
    check(mon_pos[0] < 0 && ba_level[0] == 0 && retry_level[0] == 0, "junk byte would fall into a frame");
    flip_a_to_b();
  endtask

  // One BA frame from A arrives at B with a bad CRC
  task automatic bad_crc_a_to_b();
    send(0, 2, 0);
    wait_ba_byte(12);
    flip_a_to_b();
    wait_idle(0);
  endtask

  // B's receive FIFO fills with its engine side stalled, and exactly one
  // frame is lost to overflow before the stall ends
  task automatic one_overflow_at_b();
    int base = n_ovf[1];
    int guard = 0;
    stall[1] = 1;
    wait_engine(20);
    if (fifo_level[1] < 8'd100) begin
      send(0, 100 - int'(fifo_level[1]), 0);
      wait_idle(0);
    end
    while (n_ovf[1] == base && guard < 200) begin
      send(0, 1, 0);
      @(posedge engine_clk iff (ba_to_send[0] == 0 && ba_level[0] == 0));
      wait_engine(150);
      guard++;
    end
    stall[1] = 0;
    check(n_ovf[1] == base + 1, $sformatf("B counted %0d overflows while filling its FIFO, expected 1", n_ovf[1] - base));
    wait_engine(2000);
  endtask

  // Offer single BA frames to side s while its transmitter is idle, each
  // just after a link status frame, so that no other frame is due, and time
  // each from ba_valid to its sync byte. The start moves by one engine cycle
  // from frame to frame to vary the clock phases.
  // Allow the take, three engine cycles of word pairs, the pointer crossing
  // and the framer's setup, plus one transmit period of clock phase
  localparam longint BA_LATENCY_LIMIT = 4 * 2 * ENGINE_HALF + 8 * 2 * TX_A_HALF;

  longint ba_latency_min [2] = '{0, 0};
  longint ba_latency_max [2] = '{0, 0};

  function automatic int tx_half(input int s);
    return s == 0 ? TX_A_HALF : TX_B_HALF;
  endfunction

  task automatic time_ba_frames(input int s, input int n);
    longint t_valid, t_sync, latency;
    ba_latency_min[s] = 64'h7FFF_FFFF_FFFF_FFFF;
    ba_latency_max[s] = 0;
    steady[s] = 1;
    for (int i = 0; i < n; i++) begin
      wait_idle(s);
      @(posedge engine_clk iff mon_pos[s] >= 1 && mon_type[s] == int'(FT_LINK_STAT));
      wait_engine(60 + i);
      send(s, 1, 0);
      wait (ba_valid[s]);
      t_valid = $time;
      #1;
      check(ba_ready[s], $sformatf("side %0d BA frame not taken at once", s));
      wait ({tx_lane1[s], tx_lane0[s]} == BYTE_SYNC);
      t_sync = $time;
      if (s == 0) @(posedge tx_clk_a); else @(posedge tx_clk_b);
      #1;
      check({tx_lane1[s], tx_lane0[s]} == ba_type_of(ba_seq[s] - 1),
            $sformatf("side %0d timed frame is not the BA frame offered", s));
      latency = t_sync - t_valid;
      if (latency < ba_latency_min[s]) ba_latency_min[s] = latency;
      if (latency > ba_latency_max[s]) ba_latency_max[s] = latency;
    end
    steady[s] = 0;
  endtask

  int base_crc, base_ba, base_gaps, base_ovf, base_drop, base_partial, base_sent, base_flush;
  int base_accept, base_level;
  int base_drop0, base_flush0;
  int base_retry_drop, base_retry_seq, fresh_retry_seq, expected_drops, base_retry;
  int slips_trained [4];

  initial begin
    for (int s = 0; s < 2; s++) begin
      high_water_clear[s] = 0;
      delay_start[s] = 0;
      delay_taps[s] = '0;
    end

    $display("link_tb: reset");
    #100ns;
    arst_n = 1;

    // Test 1: both sides start untrained
    $display("link_tb: test 1, training from both sides untrained");
    wait_data_mode("test 1", 200);
    check(sv_clock_present[3:2] == 2'b00 && sv_hold_n[3:2] == 2'b00, "radios 2 and 3 not held");
    check(skew_e[1] == 2'd0, $sformatf("side B skew %0d, expected 0 (lane 1 late)", skew_e[1]));
    check(skew_e[0] == 2'd2, $sformatf("side A skew %0d, expected 2 (lane 1 early)", skew_e[0]));
    $display("%t   slips A->B lanes %0d %0d, B->A lanes %0d %0d", $time, u_ab0.slips, u_ab1.slips,
             u_ba0.slips, u_ba1.slips);
    slips_trained = '{u_ab0.slips, u_ab1.slips, u_ba0.slips, u_ba1.slips};

    // Test 2: traffic both ways with stalls
    $display("link_tb: test 2, traffic");
    send(0, 300, 150);
    send(1, 40, 20);
    wait_idle(0);
    wait_idle(1);
    check(rx_ba[1] == 300 && rx_retry[1] == 150,
          $sformatf("B received %0d BA and %0d retry frames, expected 300 and 150", rx_ba[1], rx_retry[1]));
    check(rx_ba[0] == 40 && rx_retry[0] == 20,
          $sformatf("A received %0d BA and %0d retry frames, expected 40 and 20", rx_ba[0], rx_retry[0]));
    check(n_ba_frames[0] == 300 && n_retry_frames[0] == 150,
          $sformatf("A counted %0d BA and %0d retry frames", n_ba_frames[0], n_retry_frames[0]));
    check(n_crc[0] == 0 && n_crc[1] == 0 && n_framing[0] == 0 && n_framing[1] == 0,
          "CRC or framing errors on a clean link");
    check(rx_status[1] > 0 && rx_status[0] > 0, "no link status frames received");
    check(last_status[1][F_LS_LOCKED] == 1'b1, "A reports its receiver unlocked");
    $display("%t   B got %0d BA, %0d retry, %0d status; A got %0d BA, %0d retry, %0d status", $time,
             rx_ba[1], rx_retry[1], rx_status[1], rx_ba[0], rx_retry[0], rx_status[0]);
    $display("%t   longest status interval A %0d, B %0d cycles", $time, mon_max_status_gap[0],
             mon_max_status_gap[1]);

    // The short run times single BA frames into an idle transmitter, where
    // a frame is read soonest after it shows. Its latency limit holds at
    // 90 MHz only, so it is printed and not checked here.
    if (SHORT_RUN) begin
      $display("link_tb: single BA frames at an engine clock of %.2f MHz", 1.0e6 / (2.0 * ENGINE_HALF));
      for (int s = 0; s < 2; s++) begin
        time_ba_frames(s, 24);
        $display("%t   side %0d BA latency %0d to %0d ps", $time, s, ba_latency_min[s], ba_latency_max[s]);
      end
      send(0, 100, 20);
      send(1, 100, 20);
      wait_idle(0);
      wait_idle(1);
      end_run();
      forever @(posedge engine_clk);
    end

    // Test 3: one CRC error, then four in a row
    $display("link_tb: test 3, CRC error injection");
    base_crc  = n_crc[1];
    base_gaps = ba_gaps[1];
    send(0, 60, 0);
    wait_ba_byte(12);
    flip_a_to_b();
    wait_idle(0);
    check(n_crc[1] == base_crc + 1, $sformatf("B counted %0d CRC errors, expected 1", n_crc[1] - base_crc));
    check(ba_gaps[1] == base_gaps + 1, $sformatf("B lost %0d BA frames, expected 1", ba_gaps[1] - base_gaps));
    check(sv_link_up[1] && n_link_drop[1] == 0, "single CRC error dropped the link");
    check(stat_crc_errors[1] == 32'(n_crc[1]) || stat_crc_errors[1] == 32'(n_crc[1] - 1),
          "receiver CRC error count disagrees with the events");

    base_crc  = n_crc[1];
    base_drop = n_link_drop[1];
    base_flush = flush_count[1];
    stall[0] = 0;
    send(0, 200, 0);
    wait_engine(500);
    for (int i = 0; i < 4; i++) begin
      wait_ba_byte(20, 1);
      flip_a_to_b();
    end
    wait_engine(2000);
    check(n_crc[1] >= base_crc + 4, $sformatf("B counted %0d CRC errors, expected 4", n_crc[1] - base_crc));
    check(n_link_drop[1] == base_drop + 1, "four bad frames did not drop the link");
    wait_data_mode("test 3 retrain", 300);
    check(flush_count[1] == base_flush + 1, "no flush after the link drop");
    check(sv_link_down[1] == 1'b0, "link_down still asserted");
    wait_idle(0);

    // A last frame makes the frames lost at the drop show as a gap
    send(0, 1, 0);
    wait_idle(0);
    $display("%t   B lost %0d BA frames in total so far", $time, ba_gaps[1]);

    // Test 4: receive FIFO full
    $display("link_tb: test 4, FIFO full");
    stall[1] = 1;
    wait_engine(20);
    base_ovf  = n_ovf[1];
    base_sent = mon_frames[0];
    base_ba   = rx_ba[1];
    base_gaps = ba_gaps[1];
    base_level = fifo_level[1];
    send(0, 160, 0);
    wait_idle(0);
    wait_engine(200);
    check(fifo_level[1] == 8'd129, $sformatf("B FIFO level %0d, expected 129", fifo_level[1]));
    check(fifo_high_water[1] == 8'd129, $sformatf("B high water %0d", fifo_high_water[1]));
    check(n_ovf[1] - base_ovf == (mon_frames[0] - base_sent) - (129 - base_level),
          $sformatf("B counted %0d overflows for %0d frames", n_ovf[1] - base_ovf, mon_frames[0] - base_sent));
    stall[1] = 0;
    wait_engine(3000);
    send(0, 1, 0);
    wait_idle(0);
    check(rx_ba[1] - base_ba + ba_gaps[1] - base_gaps == 161, $sformatf("BA frame accounting after overflow: %0d received, %0d lost, %0d dropped at the transmitter", rx_ba[1] - base_ba, ba_gaps[1] - base_gaps, ba_discarded[0]));
    check(ba_gaps[1] - base_gaps <= n_ovf[1] - base_ovf, "more BA frames lost than overflows counted");
    $display("%t   %0d frames sent, %0d overflows, %0d BA frames dropped", $time,
             mon_frames[0] - base_sent, n_ovf[1] - base_ovf, ba_gaps[1] - base_gaps);
    high_water_clear[1] = 1;
    wait_engine(1);
    high_water_clear[1] = 0;
    wait_engine(10);
    check(fifo_high_water[1] < 8'd4, "high water mark not cleared");

    // Test 5: receive clock lost in the middle of a frame, pair reset and retrain
    $display("link_tb: test 5, link drop mid-frame");
    base_drop    = n_link_drop[1];
    base_drop0   = n_link_drop[0];
    base_partial = n_partial[1];
    base_flush   = flush_count[1];
    send(0, 400, 100);
    wait_engine(3000);
    wait_ba_byte(15);
    set_gate(1, 0);
    wait_engine(200);
    check(sv_clock_present[1] == 1'b0, "clock loss not seen");
    check(sv_link_down[1] == 1'b1, "link_down not asserted");
    wait_engine(3000);
    check(sv_hold_n[1] == 1'b0, "receive side released without a clock");
    set_gate(1, 1);
    wait_data_mode("test 5 retrain", 300);
    check(n_link_drop[1] == base_drop + 1, "link drop not counted");
    check(n_link_drop[0] == base_drop0 + 1, "radio 0, the far end of the link, did not drop");
    check(n_partial[1] == base_partial + 1, $sformatf("partial drops %0d, expected 1", n_partial[1] - base_partial));
    check(flush_count[1] == base_flush + 1, "no flush after the clock loss");
    wait_idle(0);
    send(0, 1, 0);
    wait_idle(0);
    check(rx_ba[1] + ba_gaps[1] + ba_discarded[0] == ba_seq[0], "BA frames after the drop");
    $display("%t   BA frames lost across the drop so far %0d", $time, ba_gaps[1]);

    // Test 6: transmit reset alone in mid-traffic
    $display("link_tb: test 6, transmit reset alone");
    base_drop0 = n_link_drop[0];
    base_drop  = n_link_drop[1];
    send(0, 200, 0);
    wait_engine(2000);
    tx_a_arst_n = 0;
    wait_engine(2);
    check(ba_ready[0] == 1'b0 && retry_ready[0] == 1'b0, "queue accepts a frame during reset");
    ba_to_send[0] = 0;
    wait_engine(20);
    check(ba_ready[0] == 1'b0, "queue accepts a frame during reset");
    ba_to_send[0] = 0;
    tx_a_arst_n = 1;
    wait_data_mode("test 6", 100);
    check(n_link_drop[0] == base_drop0 + 1 && n_link_drop[1] == base_drop + 1,
          $sformatf("transmit reset counted %0d and %0d link drops, expected one on each end",
                    n_link_drop[0] - base_drop0, n_link_drop[1] - base_drop));
    wait_engine(200);
    base_ba = rx_ba[1];
    send(0, 50, 10);
    wait_idle(0);
    check(rx_ba[1] - base_ba == 50, $sformatf("after transmit reset B got %0d of 50 BA frames", rx_ba[1] - base_ba));
    check(sv_link_up[0] && sv_link_up[1], "link not up after the transmit reset");

    // Test 7: first-cycle access after a transmit reset. The transmit reset
    // is a link drop, so the queue flush is kept off to reach the queue in
    // the first cycle after its own reset.
    $display("link_tb: test 7, access in the first cycle after reset");
    flush_off[0] = 1;
    base_ba = rx_ba[1];
    base_accept = ba_accepted[0];
    tx_a_arst_n = 0;
    steady[0] = 1;
    ba_to_send[0] = 1;
    wait_engine(10);
    check(ba_valid[0] && !ba_ready[0], "frame not offered during reset");
    tx_a_arst_n = 1;
    while (!ba_ready[0]) begin
      check(!g_side[0].u_tx.eng_rst_n, "queue not ready in the first cycle after its reset");
      wait_engine(1);
      check(ba_accepted[0] == base_accept, "frame taken while in reset");
    end
    wait_engine(1);
    check(ba_to_send[0] == 0, "frame not taken in the first cycle after reset");
    steady[0] = 0;
    wait_data_mode("test 7", 100);
    flush_off[0] = 0;
    wait_idle(0);
    check(rx_ba[1] - base_ba == 1, "frame offered in the first cycle after reset not delivered");

    // Test 8: one side locks long before the other
    $display("link_tb: test 8, side A locks first");
    set_gate(1, 0);
    engine_arst_n = 0;
    wait_engine(10);
    engine_arst_n = 1;
    wait_engine(9000);
    check(locked_e[0] == 1'b1, "A did not lock on B's training");
    check(data_mode_e[0] == 1'b0, "A left training without B's lock report");
    set_gate(1, 1);
    wait_data_mode("test 8 A first", 300);

    $display("link_tb: test 8, side B locks first");
    set_gate(0, 0);
    engine_arst_n = 0;
    wait_engine(10);
    engine_arst_n = 1;
    wait_engine(9000);
    check(locked_e[1] == 1'b1, "B did not lock on A's training");
    check(data_mode_e[1] == 1'b0, "B left training without A's lock report");
    set_gate(0, 1);
    wait_data_mode("test 8 B first", 300);
    base_ba = rx_ba[1];
    base_gaps = ba_gaps[1];
    send(0, 40, 0);
    wait_idle(0);
    check(rx_ba[1] - base_ba == 40, "traffic after the engine reset");

    // Test 9: garbage on the wire until the receiver loses lock
    $display("link_tb: test 9, framing errors");
    base_drop = n_link_drop[1];
    garble[0] = 1;
    wait_engine(300);
    garble[0] = 0;
    wait_engine(2000);
    check(n_link_drop[1] == base_drop + 1, "garbage did not drop the link");
    check(n_framing[1] > 0 || n_crc[1] > 0, "garbage counted no error");
    wait_data_mode("test 9 retrain", 300);
    $display("%t   framing errors counted %0d", $time, n_framing[1]);

    // Test 10: delay line control
    $display("link_tb: test 10, delay control");
    loadn_cycles[1][0] = 0; loadn_cycles[1][1] = 0; move_pulses[1][0] = 0; move_pulses[1][1] = 0;
    delay_taps[1] = {7'd3, 7'd5};
    delay_start[1] = 1;
    wait_engine(1);
    delay_start[1] = 0;
    wait_engine(1);
    check(delay_busy[1] == 1'b1, "delay request not taken");
    @(posedge engine_clk iff !delay_busy[1]);
    check(loadn_cycles[1][0] == 4 && loadn_cycles[1][1] == 4, "delay load pulse length");
    check(move_pulses[1][0] == 5 && move_pulses[1][1] == 3,
          $sformatf("delay moves %0d %0d, expected 5 3", move_pulses[1][0], move_pulses[1][1]));

    $display("%t   slips A->B lanes %0d %0d, B->A lanes %0d %0d", $time, u_ab0.slips, u_ab1.slips,
             u_ba0.slips, u_ba1.slips);
    // Test 11: receive clock lost while the radio is still training
    $display("link_tb: test 11, clock loss during training");
    base_drop  = n_link_drop[1];
    base_flush = flush_count[1];
    engine_arst_n = 0;
    wait_engine(10);
    engine_arst_n = 1;
    @(posedge engine_clk iff sv_hold_n[1]);
    wait_engine(20);
    check(u_supervisor.g_radio[1].state == 3'd1 && !locked_e[1], "radio 1 not training after release");
    set_gate(1, 0);
    wait_engine(300);
    check(sv_hold_n[1] == 1'b0, "receive side not held after a clock loss in training");
    check(sv_link_down[1] == 1'b0 && n_link_drop[1] == base_drop && flush_count[1] == base_flush,
          "clock loss in training treated as a link drop");
    set_gate(1, 1);
    wait_data_mode("test 11", 300);

    // Test 12: the longest BA stream, started late after a status frame
    $display("link_tb: test 12, BA stream of 80 frames late after a status frame");
    wait_idle(0);
    @(posedge tx_clk_a iff (mon_pos[0] == 1 && mon_type[0] == int'(FT_LINK_STAT)));
    repeat (1230) @(posedge tx_clk_a);
    base_ba = rx_ba[1];
    stream_left = 80;
    stream_prev = -1;
    stream_breaks = 0;
    steady[0] = 1;
    send(0, 80, 0);
    wait_idle(0);
    steady[0] = 0;
    check(stream_left == 0 && rx_ba[1] - base_ba == 80, "BA stream not delivered");
    check(stream_breaks == 0, $sformatf("BA stream broken %0d times", stream_breaks));
    $display("%t   stream requested 1230 cycles after a status frame, started %0d cycles after the last one, %0d breaks",
             $time, stream_age, stream_breaks);

    // Test 13: link drop with both queues holding frames
    $display("link_tb: test 13, link drop with BA and retry frames queued");
    wait_idle(0);
    base_drop       = n_link_drop[0];
    base_flush      = flush_count[0];
    base_retry_drop = n_retry_drop[0];
    base_retry_seq  = retry_seq[0];
    steady[0] = 1;
    send(0, 50, 50);
    @(posedge engine_clk iff (ba_level[0] >= 7'd10 && retry_level[0] >= 7'd20));
    ba_to_send[0] = 0;
    retry_to_send[0] = 0;
    set_gate(0, 0);
    wait_engine(2);
    ba_to_send[0] = 0;
    retry_to_send[0] = 0;
    steady[0] = 0;
    @(posedge engine_clk iff sv_link_down[0]);
    check(data_mode[0] && mon_pos[0] >= 0 && mon_type[0] != int'(FT_LINK_STAT) && mon_type[0] != int'(FT_RETRY),
          "the drop did not find a BA frame on the wire in data mode");
    $display("%t   radio 0 down with %0d BA and %0d retry frames queued", $time, ba_level[0], retry_level[0]);
    wait_engine(1000);
    check(ba_level[0] == 0 && retry_level[0] == 0,
          $sformatf("queues hold %0d BA and %0d retry frames after the drop", ba_level[0], retry_level[0]));
    set_gate(0, 1);
    wait_data_mode("test 13 retrain", 300);
    check(n_link_drop[0] == base_drop + 1, "radio 0 drop not counted");
    check(flush_count[0] == base_flush + 1, "no flush for radio 0");
    fresh_retry_seq = retry_seq[0];
    expected_drops = 0;
    for (int seq = base_retry_seq; seq < fresh_retry_seq; seq++)
      if (!retry_got.exists(seq)) expected_drops += 1 + int'(make_body(2, seq)[128 + F_RT_VALID]);
    base_ba    = rx_ba[1];
    base_retry = rx_retry[1];
    send(0, 20, 10);
    wait_idle(0);
    check(rx_ba[1] - base_ba == 20 && rx_retry[1] - base_retry == 10,
          $sformatf("B got %0d BA and %0d retry frames after the retrain, sent 20 and 10",
                    rx_ba[1] - base_ba, rx_retry[1] - base_retry));
    check(expected_drops > 0, "no retry frame was left in the queue at the drop");
    check(n_retry_drop[0] - base_retry_drop == expected_drops,
          $sformatf("%0d retry entries counted as dropped, %0d discarded", n_retry_drop[0] - base_retry_drop,
                    expected_drops));
    $display("%t   %0d retry entries discarded and counted", $time, n_retry_drop[0] - base_retry_drop);

    // Test 14: the far receiver loses lock, this receiver stays locked
    $display("link_tb: test 14, far receiver loses lock");
    base_drop   = n_link_drop[1];
    base_drop0  = n_link_drop[0];
    base_flush0 = flush_count[0];
    drop0_locked = 0;
    drop0_clock  = 0;
    garble[0] = 1;
    wait_engine(300);
    garble[0] = 0;
    wait_engine(2000);
    check(n_link_drop[1] == base_drop + 1, "far receiver did not lose lock");
    check(n_link_drop[0] == base_drop0 + 1, "radio 0 not taken down when its transmitter left data mode");
    check(drop0_locked && drop0_clock, "radio 0 was taken down for its own lock or clock, not for data mode");
    wait_data_mode("test 14 retrain", 300);
    check(flush_count[0] == base_flush0 + 1, "no flush for radio 0");
    base_ba = rx_ba[1];
    send(0, 20, 0);
    wait_idle(0);
    check(rx_ba[1] - base_ba == 20, "traffic after the far receiver retrained");

    // Test 15: the engine keeps offering frames from the drop to the retrain
    $display("link_tb: test 15, frames offered while the radio is down");
    wait_idle(0);
    base_drop       = n_link_drop[0];
    base_retry_drop = n_retry_drop[0];
    base_retry_seq  = retry_seq[0];
    base_ba         = ba_discarded[0];
    base_retry      = retry_discarded[0];
    steady[0] = 1;
    send(0, 100000, 100000);
    wait_engine(1500);
    set_gate(0, 0);
    wait_engine(4000);
    check(sv_link_down[0] && sv_hold_n[0] == 1'b0, "radio 0 not down while its clock is stopped");
    set_gate(0, 1);
    @(posedge engine_clk iff sv_link_up[0]);
    ba_to_send[0] = 0;
    retry_to_send[0] = 0;
    wait_data_mode("test 15 retrain", 300);
    steady[0] = 0;
    wait_idle(0);
    send(0, 1, 1);
    wait_idle(0);
    check(n_link_drop[0] == base_drop + 1, "radio 0 drop not counted");
    check(ba_discarded[0] > base_ba && retry_discarded[0] > base_retry,
          "no frame was offered while radio 0 was down");
    expected_drops = 0;
    for (int seq = base_retry_seq; seq < retry_seq[0]; seq++)
      if (!retry_got.exists(seq)) expected_drops += 1 + int'(make_body(2, seq)[128 + F_RT_VALID]);
    check(n_retry_drop[0] - base_retry_drop == expected_drops,
          $sformatf("%0d retry entries counted as dropped, %0d lost", n_retry_drop[0] - base_retry_drop,
                    expected_drops));
    check(rx_ba[1] + ba_gaps[1] + ba_discarded[0] == ba_seq[0], "BA frames after the drop with the engine sending");
    $display("%t   %0d BA and %0d retry frames taken and dropped while down, %0d retry entries counted", $time,
             ba_discarded[0] - base_ba, retry_discarded[0] - base_retry, n_retry_drop[0] - base_retry_drop);

    // Test 16: radio 0 disabled in traffic, then enabled; radio 2, which
    // has no clock, disabled while held
    $display("link_tb: test 16, radio enable");
    base_drop   = n_link_drop[1];
    base_drop0  = n_link_drop[0];
    base_flush0 = flush_count[0];
    base_flush  = flush_count[2];
    send(0, 200, 50);
    send(1, 200, 0);
    wait_engine(1500);
    sv_enable[0] = 1'b0;
    wait_engine(3000);
    check(n_link_drop[0] == base_drop0 + 1, "disabling radio 0 in data mode counted no link drop");
    check(flush_count[0] == base_flush0 + 1, "no flush walk for the disabled radio 0");
    check(sv_hold_n[0] == 1'b0 && sv_link_down[0], "disabled radio 0 not held down");
    base_ba    = rx_ba[0];
    base_retry = rx_status[0];
    wait_engine(20000);
    check(!data_mode_e[0] && !data_mode_e[1], "the link left training while radio 0 is disabled");
    check(rx_ba[0] == base_ba && rx_status[0] == base_retry, "records of the disabled radio 0 were read");
    check(sv_hold_n[0] == 1'b0 && flush_count[0] == base_flush0 + 1, "disabled radio 0 released or flushed again");
    ba_to_send[0] = 0;
    retry_to_send[0] = 0;
    ba_to_send[1] = 0;
    sv_enable[2] = 1'b0;
    wait_engine(600);
    check(flush_count[2] == base_flush + 1, "no flush walk for radio 2 disabled while held");
    sv_enable[2] = 1'b1;
    sv_enable[0] = 1'b1;
    wait_data_mode("test 16 enabled", 300);
    check(flush_count[2] == base_flush + 1 && flush_count[0] == base_flush0 + 1, "flush walk on enable");
    check(n_link_drop[2] == 0, "radio 2 counted a link drop");
    wait_idle(0);
    wait_idle(1);
    base_ba = rx_ba[0];
    send(1, 20, 0);
    send(0, 1, 1);
    wait_idle(1);
    wait_idle(0);
    check(rx_ba[0] - base_ba == 20, "traffic to radio 0 after it was enabled again");

    // Test 17: the radio's link status frames stop while the link stays locked
    $display("link_tb: test 17, link status frames stop");
    base_drop0 = n_link_drop[0];
    status_block[0] = 1;
    wait_engine(2000);
    status_block[0] = 0;
    wait_engine(1000);
    check(n_link_drop[0] == base_drop0, "a gap of three status frames dropped the link");
    @(posedge engine_clk iff (sv_status[0] != u_supervisor.g_radio[0].status_q));
    status_block[0] = 1;
    wait_engine(5000);
    check(n_link_drop[0] == base_drop0, "radio 0 dropped before the status time-out");
    wait_engine(200);
    check(n_link_drop[0] == base_drop0 + 1, "no link drop after the link status frames stopped");
    status_block[0] = 0;
    wait_data_mode("test 17 retrain", 300);

    // Test 18: host flush walks next to link walks
    $display("link_tb: test 18, host flush and link flush");
    base_flush0 = flush_count[0];
    base_drop0  = host_done_count[0];
    sv_host_flush[0] = 1'b1;
    wait_engine(1);
    sv_host_flush[0] = 1'b0;
    wait_engine(400);
    check(flush_count[0] == base_flush0 + 1 && host_done_count[0] == base_drop0 + 1 && sv_link_up[0],
          "host flush of an up radio");

    base_flush0 = flush_count[0];
    set_gate(0, 0);
    @(posedge engine_clk iff sv_flush_req[0]);
    wait_engine(50);
    sv_host_flush[0] = 1'b1;
    wait_engine(1);
    sv_host_flush[0] = 1'b0;
    @(posedge engine_clk iff sv_host_done[0]);
    check(u_supervisor.g_radio[0].link_walk_done, "host flush did not end with the link walk it joined");
    set_gate(0, 1);
    wait_data_mode("test 18 join", 300);
    check(flush_count[0] == base_flush0 + 1 && host_done_count[0] == base_drop0 + 2,
          $sformatf("host flush during a link walk took %0d walks", flush_count[0] - base_flush0));

    base_flush0 = flush_count[0];
    sv_host_flush[0] = 1'b1;
    wait_engine(1);
    sv_host_flush[0] = 1'b0;
    set_gate(0, 0);
    @(posedge engine_clk iff sv_host_done[0]);
    wait_engine(1);
    check(flush_count[0] == base_flush0 + 1 && sv_hold_n[0] == 1'b0, "host walk ended with the radio released");
    set_gate(0, 1);
    wait_data_mode("test 18 wait", 300);
    check(flush_count[0] == base_flush0 + 2,
          $sformatf("link drop during a host flush took %0d walks, expected 2", flush_count[0] - base_flush0));

    // Test 19: engine reset alone in mid-traffic. Side A stays out of the
    // reset and keeps sending, as a radio does when the engine of the FPGA
    // is reset, until the supervisor has released its receive side again.
    $display("link_tb: test 19, engine reset alone in traffic");
    base_drop = n_link_drop[1];
    send(0, 300, 100);
    send(1, 100, 0);
    wait_engine(2000);
    keep_side[0] = 1;
    base_ba = mon_frames[0];
    engine_arst_n = 0;
    wait_engine(2000);
    check(mon_frames[0] - base_ba > 20, "side A stopped sending during the engine reset");
    engine_arst_n = 1;
    @(posedge engine_clk iff sv_hold_n[0]);
    keep_side[0] = 0;
    wait_data_mode("test 19", 300);
    wait_idle(0);
    wait_idle(1);
    base_ba = rx_ba[1];
    send(0, 20, 0);
    wait_idle(0);
    check(rx_ba[1] - base_ba == 20, "traffic after the engine reset in traffic");

    // Test 20: receive reset of side B alone in mid-traffic, with a delay
    // request waiting for the first cycle after it
    $display("link_tb: test 20, receive reset alone");
    base_drop  = n_link_drop[1];
    base_flush = flush_count[1];
    send(0, 300, 50);
    wait_engine(2000);
    rx_arst_n[1] = 0;
    loadn_cycles[1][0] = 0; loadn_cycles[1][1] = 0; move_pulses[1][0] = 0; move_pulses[1][1] = 0;
    delay_taps[1] = {7'd2, 7'd4};
    delay_start[1] = 1;
    wait_engine(1);
    delay_start[1] = 0;
    wait_engine(200);
    check(delay_busy[1] && loadn_cycles[1][0] == 0, "delay request not held during the receive reset");
    rx_arst_n[1] = 1;
    @(posedge engine_clk iff !delay_busy[1]);
    check(loadn_cycles[1][0] == 4 && loadn_cycles[1][1] == 4 && move_pulses[1][0] == 4 && move_pulses[1][1] == 2,
          $sformatf("delay after the receive reset: %0d %0d load cycles, %0d %0d moves",
                    loadn_cycles[1][0], loadn_cycles[1][1], move_pulses[1][0], move_pulses[1][1]));
    wait_data_mode("test 20", 300);
    check(n_link_drop[1] == base_drop + 1 && flush_count[1] == base_flush + 1,
          "receive reset alone not handled as one link drop with a flush");
    wait_idle(0);
    send(0, 1, 0);
    wait_idle(0);
    check(rx_ba[1] + ba_gaps[1] + ba_discarded[0] == ba_seq[0], "BA frames across the receive reset");

    // Test 21: engine reset alone while a long delay request is carried
    // out, then a new request in the first cycle after the reset
    $display("link_tb: test 21, engine reset during a delay request");
    wait_data_mode("test 21 start", 300);
    loadn_cycles[1][0] = 0; loadn_cycles[1][1] = 0; move_pulses[1][0] = 0; move_pulses[1][1] = 0;
    delay_taps[1] = {7'd0, 7'd100};
    delay_start[1] = 1;
    wait_engine(1);
    delay_start[1] = 0;
    wait_engine(100);
    engine_arst_n = 0;
    wait_engine(10);
    delay_taps[1] = {7'd3, 7'd5};
    delay_start[1] = 1;
    engine_arst_n = 1;
    @(posedge engine_clk iff g_side[1].u_rx.u_engine.delay_req);
    delay_start[1] = 0;
    @(posedge engine_clk iff !delay_busy[1]);
    check(loadn_cycles[1][0] == 8 && loadn_cycles[1][1] == 8 && move_pulses[1][0] == 105 && move_pulses[1][1] == 3,
          $sformatf("delay requests across an engine reset: %0d %0d load cycles, %0d %0d moves, expected 8 8 105 3",
                    loadn_cycles[1][0], loadn_cycles[1][1], move_pulses[1][0], move_pulses[1][1]));
    wait_data_mode("test 21", 300);

    // Test 22: BA latency through the queue, one frame at a time into an
    // idle transmitter, from the rise of ba_valid to the sync byte on the
    // lanes. Side A's clocks are in a 5:3 ratio and give three phases, side
    // B's drift and give many.
    $display("link_tb: test 22, BA queue latency");
    for (int s = 0; s < 2; s++) begin
      time_ba_frames(s, 12);
      check(ba_latency_max[s] <= BA_LATENCY_LIMIT,
            $sformatf("side %0d BA latency %0d ps, limit %0d ps", s, ba_latency_max[s], BA_LATENCY_LIMIT));
    end
    for (int s = 0; s < 2; s++)
      $display("%t   side %0d BA latency %0d to %0d ps (%.2f to %.2f engine cycles, %.2f to %.2f transmit cycles)",
               $time, s, ba_latency_min[s], ba_latency_max[s],
               real'(ba_latency_min[s]) / (2.0 * ENGINE_HALF), real'(ba_latency_max[s]) / (2.0 * ENGINE_HALF),
               real'(ba_latency_min[s]) / (2.0 * tx_half(s)), real'(ba_latency_max[s]) / (2.0 * tx_half(s)));
    $display("%t   smallest write-to-read time of a queue word: BA %0d and %0d ps, retry %0d and %0d ps", $time,
             g_side[0].u_tx.u_ba_queue.read_margin, g_side[1].u_tx.u_ba_queue.read_margin,
             g_side[0].u_tx.u_retry_queue.read_margin, g_side[1].u_tx.u_retry_queue.read_margin);
    check(g_side[0].u_tx.u_ba_queue.read_margin < 1000000 && g_side[1].u_tx.u_ba_queue.read_margin < 1000000 &&
          g_side[0].u_tx.u_retry_queue.read_margin < 1000000 && g_side[1].u_tx.u_retry_queue.read_margin < 1000000,
          "a queue's write-before-read check saw no read");

    // Test 23: B's receive clock stops for 20 us after CRC, framing and
    // overflow errors, and its receive side is reset alone when the clock
    // returns, as the gearing restart does. No count may change from the
    // drop to the retrain, whatever the number of errors before it.
    $display("link_tb: test 23, counts across a stopped receive clock and a receive reset");
    begin
      int rounds_crc [4] = '{1, 2, 1, 3};
      int rounds_framing [4] = '{1, 1, 2, 3};
      int rounds_ovf [4] = '{1, 0, 1, 0};
      int base_framing, crc_at_drop, framing_at_drop, ovf_at_drop;

      for (int round = 0; round < 4; round++) begin
        wait_idle(0);
        base_crc  = n_crc[1];
        base_ovf  = n_ovf[1];
        base_framing = n_framing[1];
        for (int i = 0; i < rounds_crc[round]; i++) bad_crc_a_to_b();
        for (int i = 0; i < rounds_framing[round]; i++) junk_byte_a_to_b();
        if (rounds_ovf[round] != 0) one_overflow_at_b();
        wait_engine(1000);
        crc_at_drop     = n_crc[1];
        framing_at_drop = n_framing[1];
        ovf_at_drop     = n_ovf[1];
        check(crc_at_drop - base_crc == rounds_crc[round] && framing_at_drop - base_framing == rounds_framing[round] &&
              ovf_at_drop - base_ovf == rounds_ovf[round],
              $sformatf("round %0d: B counted %0d CRC, %0d framing and %0d overflow errors before the drop, sent %0d %0d %0d",
                        round + 1, crc_at_drop - base_crc, framing_at_drop - base_framing, ovf_at_drop - base_ovf,
                        rounds_crc[round], rounds_framing[round], rounds_ovf[round]));

        base_flush = flush_count[1];
        set_gate(1, 0);
        wait_engine(1800);
        set_gate(1, 1);
        @(posedge engine_clk iff sv_clock_present[1]);
        rx_arst_n[1] = 0;
        wait_engine(32);
        rx_arst_n[1] = 1;
        wait_data_mode($sformatf("test 23 round %0d", round + 1), 300);
        wait_engine(2000);
        check(flush_count[1] == base_flush + 1, $sformatf("round %0d: no flush walk for the drop", round + 1));
        check(n_crc[1] == crc_at_drop,
              $sformatf("round %0d: CR_CRC_ERR of B rose by %0d across the drop and the receive reset",
                        round + 1, n_crc[1] - crc_at_drop));
        check(n_framing[1] == framing_at_drop,
              $sformatf("round %0d: CR_FRAMING_ERR of B rose by %0d across the drop and the receive reset",
                        round + 1, n_framing[1] - framing_at_drop));
        check(n_ovf[1] == ovf_at_drop,
              $sformatf("round %0d: CR_FIFO_OVF of B rose by %0d across the drop and the receive reset",
                        round + 1, n_ovf[1] - ovf_at_drop));
        $display("%t   round %0d: %0d CRC, %0d framing, %0d overflow errors sent; counts rose by %0d, %0d, %0d across the drop",
                 $time, round + 1, rounds_crc[round], rounds_framing[round], rounds_ovf[round],
                 n_crc[1] - crc_at_drop, n_framing[1] - framing_at_drop, n_ovf[1] - ovf_at_drop);
      end
    end

    end_run();
  end

  task automatic end_run();
    // Retraining over unchanged wires must not move any word boundary
    check(slips_trained[0] == u_ab0.slips && slips_trained[1] == u_ab1.slips &&
          slips_trained[2] == u_ba0.slips && slips_trained[3] == u_ba1.slips,
          "lanes slipped again while retraining over unchanged wires");
    $display("link_tb: status intervals at most %0d and %0d cycles", mon_max_status_gap[0], mon_max_status_gap[1]);
    $display("link_tb: BA frames written %0d and %0d, shown before their last word in %0d and %0d transmit cycles",
             order_frames[0], order_frames[1], order_early[0], order_early[1]);
    $display("link_tb: smallest write-to-read time of a queue word: BA %0d and %0d ps, retry %0d and %0d ps",
             g_side[0].u_tx.u_ba_queue.read_margin, g_side[1].u_tx.u_ba_queue.read_margin,
             g_side[0].u_tx.u_retry_queue.read_margin, g_side[1].u_tx.u_retry_queue.read_margin);
    check(order_frames[0] > 0 && order_frames[1] > 0, "the publish order check saw no BA frame written");
    if (errors != 0) $fatal(1, "link_tb: FAILED with %0d errors", errors);
    $display("link_tb: PASSED");
    $finish;
  endtask

  // Overall time limit
  initial begin
    #50ms;
    $fatal(1, "link_tb: time limit");
  end

endmodule
