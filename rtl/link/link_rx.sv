// Link receiver

module link_rx
  import lipper_pkg::*;
(
  // Receive clock domain
  input  logic         rx_clk,
  input  logic         arst_n,
  input  logic         hold_n,
  input  logic [3:0]   lane0_q,
  input  logic [3:0]   lane1_q,
  output logic [1:0]   alignwd,
  output logic [1:0]   delay_loadn,
  output logic [1:0]   delay_move,
  output logic [1:0]   delay_direction,
  output logic         clk_alive,
  output logic         rx_locked,
  output logic         remote_locked,
  input  logic         stat_req,
  output logic         stat_ack,
  output logic [7:0]   stat_level,
  output logic [31:0]  stat_crc_errors,
  output logic [31:0]  stat_frames,
  output logic [31:0]  stat_overflows,

  // Engine domain
  input  logic         engine_clk,
  input  logic         engine_rst_n,
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [7:0]   rec_type,
  output logic [255:0] rec_body,
  output logic [7:0]   fifo_level,
  output logic [7:0]   fifo_high_water,
  input  logic         high_water_clear,
  input  logic         fifo_freeze,
  input  logic         fifo_clear,
  output logic         fifo_drained,
  output logic         ev_crc_err,
  output logic         ev_fifo_ovf,
  output logic         ev_partial_drop,
  output logic         ev_framing_err,
  output logic         locked_e,
  output logic         remote_locked_e,
  output logic [1:0]   lane_aligned_e,
  output logic [1:0]   skew_e,
  input  logic         delay_start,
  input  logic [13:0]  delay_taps,
  output logic         delay_busy
);

  localparam int REC_WORDS_LOG2  = 2;
  localparam int REC_SLOTS_LOG2  = 7;
  localparam int FRAMING_DRAIN   = 8;

  // Reset synchronizers
  logic rx_por_n;
  logic rx_rst_n;

  reset_sync u_por_sync  (.clk(rx_clk), .arst_n(arst_n),          .rst_n(rx_por_n));
  reset_sync u_hold_sync (.clk(rx_clk), .arst_n(arst_n && hold_n), .rst_n(rx_rst_n));

  // Toggle for the clock presence check
  logic [2:0] alive_div;

  always_ff @(posedge rx_clk or negedge rx_por_n) begin
    if (!rx_por_n) begin
      alive_div <= '0;
      clk_alive <= 1'b0;
    end else begin
      alive_div <= alive_div + 1'b1;
      if (&alive_div) clk_alive <= ~clk_alive;
    end
  end

  // Alignment and lock
  logic       lose_lock;
  logic [7:0] rx_byte;
  logic       word_end;
  logic       ts2_locked_seen;
  logic       ts2_unlocked_seen;
  logic [1:0] lane_aligned;
  logic [1:0] skew;

  link_rx_align u_align (
    .clk               (rx_clk),
    .rst_n             (rx_rst_n),
    .lane0_q           (lane0_q),
    .lane1_q           (lane1_q),
    .alignwd           (alignwd),
    .lose_lock         (lose_lock),
    .locked            (rx_locked),
    .byte_out          (rx_byte),
    .word_end          (word_end),
    .ts2_locked_seen   (ts2_locked_seen),
    .ts2_unlocked_seen (ts2_unlocked_seen),
    .lane_aligned      (lane_aligned),
    .skew              (skew)
  );

  // Parser state
  logic        locked_q;
  logic        lost;
  logic        active;
  logic        first;
  logic        in_frame;
  logic [5:0]  pos;
  logic        prev_ok;
  logic [2:0]  gap_run;
  logic [15:0] crc;
  logic [7:0]  crc_high;
  logic [7:0]  frame_type;
  logic [63:0] body_shift;
  logic        claimed;
  logic        word_pending;
  logic [1:0]  word_index;
  logic        end_pending;
  logic        crc_match;

  assign active = rx_locked && !lost;
  assign first  = rx_locked && !locked_q;

  logic at_gap;
  logic gap_prev_ok;
  logic start_frame;
  logic gap_byte_ok;
  logic ts_qualified;

  assign at_gap       = first || !in_frame;
  assign gap_prev_ok  = first || prev_ok;
  assign start_frame  = active && at_gap && rx_byte == BYTE_SYNC && gap_prev_ok;
  assign gap_byte_ok  = rx_byte == BYTE_IDLE || rx_byte == BYTE_SYNC || rx_byte == BYTE_TS1 ||
                        rx_byte == BYTE_TS2_A || rx_byte == BYTE_TS2_LOCKED ||
                        rx_byte == BYTE_TS2_UNLOCK;
  assign ts_qualified = active && at_gap && !first && gap_run == 3'd7;

  // Classify the finished frame
  logic type_known;
  logic frame_good;
  logic frame_bad;
  logic ev_crc_rx;
  logic ev_ovf_rx;
  logic fe_gap;
  logic fe_type;

  assign type_known = frame_type == FT_RECIPIENT  || frame_type == FT_ORIGINATOR ||
                      frame_type == FT_TRIGGER    || frame_type == FT_EXCH_END   ||
                      frame_type == FT_LINK_STAT  || frame_type == FT_BA_STATION ||
                      frame_type == FT_BA_CONT    || frame_type == FT_RETRY;
  assign frame_good = end_pending && crc_match && type_known;
  assign frame_bad  = end_pending && !(crc_match && type_known);
  assign ev_crc_rx  = end_pending && !crc_match;
  assign ev_ovf_rx  = frame_good && !claimed;
  assign fe_gap     = active && at_gap && !start_frame && !gap_byte_ok;
  assign fe_type    = end_pending && crc_match && !type_known;

  // Count framing errors one cycle after they are seen
  logic fe_gap_q;
  logic fe_type_q;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      fe_gap_q  <= 1'b0;
      fe_type_q <= 1'b0;
    end else begin
      fe_gap_q  <= fe_gap;
      fe_type_q <= fe_type;
    end
  end

  // Receive FIFO write side
  logic       wr_space;
  logic [7:0] wr_level;

  // Parse the byte stream
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      locked_q     <= 1'b0;
      in_frame     <= 1'b0;
      pos          <= '0;
      prev_ok      <= 1'b1;
      gap_run      <= '0;
      crc          <= CRC16_INIT;
      crc_high     <= '0;
      frame_type   <= '0;
      body_shift   <= '0;
      claimed      <= 1'b0;
      word_pending <= 1'b0;
      word_index   <= '0;
      end_pending  <= 1'b0;
      crc_match    <= 1'b0;
    end else begin
      locked_q     <= rx_locked;
      word_pending <= 1'b0;
      end_pending  <= 1'b0;

      if (active) begin
        if (at_gap) begin
          if (start_frame) begin
            in_frame <= 1'b1;
            pos      <= 6'd1;
            crc      <= CRC16_INIT;
            gap_run  <= '0;
          end else begin
            in_frame <= 1'b0;
            if (gap_run != 3'd7) gap_run <= gap_run + 1'b1;
          end
          if (first) gap_run <= '0;
          prev_ok <= rx_byte == BYTE_IDLE || (word_end && ts_qualified);
        end else begin
          pos <= pos + 1'b1;
          if (pos == 6'd1) frame_type <= rx_byte;
          if (pos <= 6'd33) crc <= crc16_byte(crc, rx_byte);
          if (pos >= 6'd2 && pos <= 6'd33) body_shift <= {rx_byte, body_shift[63:8]};
          if (pos == 6'd2) claimed <= wr_space;
          if (pos[2:0] == 3'd1 && pos >= 6'd9 && pos <= 6'd33) begin
            word_pending <= 1'b1;
            word_index   <= 2'((pos - 6'd9) >> 3);
          end
          if (pos == 6'd34) crc_high <= rx_byte;
          if (pos == 6'd35) begin
            end_pending <= 1'b1;
            crc_match   <= crc == {crc_high, rx_byte};
            in_frame    <= 1'b0;
            prev_ok     <= 1'b1;
          end
        end
      end
    end
  end

  // Apply the lock loss rule
  logic [7:0] window;
  logic [4:0] window_errors;
  logic [2:0] bad_run;
  logic [1:0] fe_count;
  logic [5:0] window_sum;
  logic       lose_now;

  assign fe_count   = 2'(fe_gap_q) + 2'(fe_type_q);
  assign window_sum = 6'(window_errors) + 6'(fe_count);
  assign lose_now   = active && (window_sum >= 6'd16 || (frame_bad && bad_run == 3'd3));

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      window        <= '0;
      window_errors <= '0;
      bad_run       <= '0;
      lose_lock     <= 1'b0;
      lost          <= 1'b0;
    end else begin
      lose_lock <= lose_now;
      if (!rx_locked) lost <= 1'b0;
      else if (lose_now) lost <= 1'b1;

      if (!rx_locked) begin
        window        <= '0;
        window_errors <= '0;
        bad_run       <= '0;
      end else begin
        window <= window + 1'b1;
        if (&window) window_errors <= 5'(fe_count);
        else if (window_sum < 6'd16) window_errors <= 5'(window_sum);
        else window_errors <= 5'd16;
        if (frame_good) bad_run <= '0;
        else if (frame_bad && bad_run != 3'd7) bad_run <= bad_run + 1'b1;
      end
    end
  end

  // Track the other side's lock report
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      remote_locked <= 1'b0;
    end else if (!rx_locked) begin
      remote_locked <= 1'b0;
    end else if (ts_qualified && ts2_unlocked_seen) begin
      remote_locked <= 1'b0;
    end else if ((ts_qualified && ts2_locked_seen) || frame_good) begin
      remote_locked <= 1'b1;
    end
  end

  // Count frames for the link status
  logic [31:0] crc_errors;
  logic [31:0] frames;
  logic [31:0] overflows;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      crc_errors <= '0;
      frames     <= '0;
      overflows  <= '0;
    end else begin
      if (ev_crc_rx)  crc_errors <= crc_errors + 1'b1;
      if (frame_good) frames     <= frames + 1'b1;
      if (ev_ovf_rx)  overflows  <= overflows + 1'b1;
    end
  end

  // Hand a status snapshot to the transmitter
  logic stat_req_s;

  sync_bits u_stat_req_sync (.clk(rx_clk), .rst_n(rx_rst_n), .in(stat_req), .out(stat_req_s));

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n)                    stat_ack <= 1'b0;
    else if (stat_req_s && !stat_ack) stat_ack <= 1'b1;
    else if (!stat_req_s)             stat_ack <= 1'b0;
  end

  // The snapshot has no reset so that a receive reset never changes it
  // while the transmitter may be copying it
  always_ff @(posedge rx_clk) begin
    if (stat_req_s && !stat_ack) begin
      stat_level      <= wr_level;
      stat_crc_errors <= crc_errors;
      stat_frames     <= frames;
      stat_overflows  <= overflows;
    end
  end

  // Receive FIFO
  logic        rd_avail;
  logic        rd_en;
  logic [1:0]  rd_word;
  logic [71:0] rd_data;
  logic        rd_release;
  logic [7:0]  rd_level;

  link_frame_fifo #(
    .WORD_W      (72),
    .WORDS_LOG2  (REC_WORDS_LOG2),
    .FRAMES_LOG2 (REC_SLOTS_LOG2)
  ) u_fifo (
    .wr_clk     (rx_clk),
    .wr_rst_n   (rx_rst_n),
    .wr_space   (wr_space),
    .wr_en      (word_pending && claimed),
    .wr_word    (word_index),
    .wr_data    ({(word_index == 2'd0) ? frame_type : 8'h00, body_shift}),
    .wr_commit  (frame_good && claimed),
    .wr_level   (wr_level),
    .rd_clk     (engine_clk),
    .rd_rst_n   (engine_rst_n),
    .rd_freeze  (fifo_freeze),
    .rd_clear   (fifo_clear),
    .rd_avail   (rd_avail),
    .rd_en      (rd_en),
    .rd_word    (rd_word),
    .rd_data    (rd_data),
    .rd_release (rd_release),
    .rd_level   (rd_level)
  );

  // Carry events to the engine. Framing errors can come every byte, so they
  // are queued here and passed on at most once per eight cycles.
  logic [5:0] framing_pending;
  logic [2:0] framing_div;
  logic       framing_drain;
  logic [6:0] framing_next;

  assign framing_drain = framing_pending != 0 && framing_div == 3'(FRAMING_DRAIN - 1);
  assign framing_next  = 7'(framing_pending) + 7'(fe_count) - 7'(framing_drain);

  always_ff @(posedge rx_clk or negedge rx_por_n) begin
    if (!rx_por_n) begin
      framing_pending <= '0;
      framing_div     <= '0;
    end else begin
      framing_div     <= framing_div + 1'b1;
      framing_pending <= (framing_next > 7'd63) ? 6'd63 : 6'(framing_next);
    end
  end

  pulse_sync u_ev_crc (
    .src_clk(rx_clk), .src_rst_n(rx_por_n), .src_pulse(ev_crc_rx),
    .dst_clk(engine_clk), .dst_rst_n(engine_rst_n), .dst_pulse(ev_crc_err)
  );

  pulse_sync u_ev_ovf (
    .src_clk(rx_clk), .src_rst_n(rx_por_n), .src_pulse(ev_ovf_rx),
    .dst_clk(engine_clk), .dst_rst_n(engine_rst_n), .dst_pulse(ev_fifo_ovf)
  );

  pulse_sync u_ev_framing (
    .src_clk(rx_clk), .src_rst_n(rx_por_n), .src_pulse(framing_drain),
    .dst_clk(engine_clk), .dst_rst_n(engine_rst_n), .dst_pulse(ev_framing_err)
  );

  // Synchronize status into the engine
  logic in_frame_e;

  sync_bits #(.WIDTH(7)) u_status_sync (
    .clk   (engine_clk),
    .rst_n (engine_rst_n),
    .in    ({in_frame, skew, lane_aligned, remote_locked, rx_locked}),
    .out   ({in_frame_e, skew_e, lane_aligned_e, remote_locked_e, locked_e})
  );

  // Count the frame cut off by a link loss when the supervisor freezes
  logic freeze_q;

  always_ff @(posedge engine_clk or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      freeze_q        <= 1'b0;
      ev_partial_drop <= 1'b0;
    end else begin
      freeze_q        <= fifo_freeze;
      ev_partial_drop <= fifo_freeze && !freeze_q && in_frame_e;
    end
  end

  // Fetch records into the output register
  logic       fetch_busy;
  logic [1:0] fetch_word;
  logic       arrive;
  logic [1:0] arrive_word;
  logic       fetch_start;

  assign fetch_start = rd_avail && !fetch_busy && !arrive && (!rec_valid || rec_ready);
  assign rd_en       = fetch_busy;
  assign rd_word     = fetch_word;
  assign rd_release  = fetch_busy && fetch_word == 2'd3;

  always_ff @(posedge engine_clk or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      fetch_busy  <= 1'b0;
      fetch_word  <= '0;
      arrive      <= 1'b0;
      arrive_word <= '0;
      rec_valid   <= 1'b0;
    end else begin
      if (fetch_start) begin
        fetch_busy <= 1'b1;
        fetch_word <= '0;
      end else if (fetch_busy) begin
        fetch_word <= fetch_word + 1'b1;
        if (fetch_word == 2'd3) fetch_busy <= 1'b0;
      end

      arrive      <= rd_en;
      arrive_word <= fetch_word;

      if (rec_valid && rec_ready) rec_valid <= 1'b0;
      if (arrive && arrive_word == 2'd3) rec_valid <= 1'b1;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (arrive) begin
      rec_body[64*arrive_word +: 64] <= rd_data[63:0];
      if (arrive_word == 2'd0) rec_type <= rd_data[71:64];
    end
  end

  assign fifo_drained = !rd_avail && !fetch_busy && !arrive && !rec_valid;

  // Report level and high-water mark in records
  always_ff @(posedge engine_clk or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      fifo_level      <= '0;
      fifo_high_water <= '0;
    end else begin
      fifo_level <= rd_level + 8'(rec_valid || (arrive && arrive_word == 2'd3));
      if (high_water_clear) fifo_high_water <= fifo_level;
      else if (fifo_level > fifo_high_water) fifo_high_water <= fifo_level;
    end
  end

  // Delay line requests, engine side
  logic        delay_req;
  logic [13:0] delay_hold;
  logic        delay_ack;
  logic        delay_ack_e;

  sync_bits u_delay_ack_sync (.clk(engine_clk), .rst_n(engine_rst_n), .in(delay_ack), .out(delay_ack_e));

  always_ff @(posedge engine_clk or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      delay_req  <= 1'b0;
      delay_hold <= '0;
      delay_busy <= 1'b0;
    end else begin
      if (!delay_busy && delay_start) begin
        delay_hold <= delay_taps;
        delay_req  <= 1'b1;
        delay_busy <= 1'b1;
      end else if (delay_req && delay_ack_e) begin
        delay_req <= 1'b0;
      end else if (delay_busy && !delay_req && !delay_ack_e) begin
        delay_busy <= 1'b0;
      end
    end
  end

  // Delay line requests, receive side: load the default, then step each
  // lane by its tap count. delay_hold is stable while delay_req is high.
  typedef enum logic [1:0] {
    DL_IDLE,
    DL_LOAD,
    DL_STEP
  } delay_state_e;

  delay_state_e delay_state;
  logic         delay_req_s;
  logic [1:0]   delay_phase;
  logic [6:0]   delay_count [2];

  sync_bits u_delay_req_sync (.clk(rx_clk), .rst_n(rx_por_n), .in(delay_req), .out(delay_req_s));

  always_ff @(posedge rx_clk or negedge rx_por_n) begin
    if (!rx_por_n) begin
      delay_state    <= DL_IDLE;
      delay_phase    <= '0;
      delay_count[0] <= '0;
      delay_count[1] <= '0;
      delay_ack      <= 1'b0;
      delay_loadn    <= 2'b11;
      delay_move     <= 2'b00;
    end else begin
      delay_loadn <= 2'b11;
      delay_move  <= 2'b00;
      delay_phase <= delay_phase + 1'b1;
      case (delay_state)
        DL_IDLE: begin
          delay_phase <= '0;
          if (delay_req_s && !delay_ack) delay_state <= DL_LOAD;
          else if (!delay_req_s) delay_ack <= 1'b0;
        end

        DL_LOAD: begin
          delay_loadn <= 2'b00;
          if (delay_phase == 2'd3) begin
            delay_count[0] <= delay_hold[6:0];
            delay_count[1] <= delay_hold[13:7];
            delay_state    <= DL_STEP;
          end
        end

        DL_STEP: begin
          for (int l = 0; l < 2; l++) begin
            if (delay_phase == 2'd0 && delay_count[l] != 0) delay_move[l] <= 1'b1;
            if (delay_phase == 2'd3 && delay_count[l] != 0) delay_count[l] <= delay_count[l] - 1'b1;
          end
          if (delay_count[0] == 0 && delay_count[1] == 0) begin
            delay_ack   <= 1'b1;
            delay_state <= DL_IDLE;
          end
        end

        default: delay_state <= DL_IDLE;
      endcase
    end
  end

  assign delay_direction = 2'b00;

endmodule
