// Link receiver, receive clock side

module link_rx_line
  import lipper_pkg::*;
(
  input  logic         rx_clk,
  input  logic         arst_n,
  input  logic         hold_n,
  input  logic         engine_rst_n,
  input  logic [3:0]   lane0_q,
  input  logic [3:0]   lane1_q,
  output logic [1:0]   alignwd,
  output logic [1:0]   delay_loadn,
  output logic [1:0]   delay_move,
  output logic [1:0]   delay_direction,
  output logic         clk_alive,
  output logic         rx_locked,
  output logic         remote_locked,
  output logic         rx_reset_n,     // FIFO write side out of reset
  input  logic         stat_req,
  output logic         stat_ack,
  output logic [7:0]   stat_level,
  output logic [31:0]  stat_crc_errors,
  output logic [31:0]  stat_frames,
  output logic [31:0]  stat_overflows,

  // Receive FIFO write port
  output logic         mem_wr_en,
  output logic [8:0]   mem_wr_addr,
  output logic [71:0]  mem_wr_data,

  // Toward the engine side, each read there through a synchronizer
  output logic [7:0]   wr_gray,
  input  logic [7:0]   rd_gray,
  output logic         crc_toggle,
  output logic         ovf_toggle,
  output logic         framing_toggle,
  output logic         status_toggle,
  output logic         in_frame,
  output logic [1:0]   lane_aligned,
  output logic [1:0]   skew,
  input  logic         delay_req,
  input  logic [13:0]  delay_hold,
  output logic         delay_ack
);

  localparam int REC_SLOTS      = 128;
  localparam int FRAMING_DRAIN  = 8;

  // Reset synchronizers
  logic rx_por_n;
  logic rx_rst_n;

  // The FIFO write pointer is reset by the supervisor alone. A receive
  // reset that comes from arst_n first leaves the pointer where it was,
  // because the engine side has not frozen its view yet, and the pair reset
  // of the link drop that follows brings both pointers back to zero.
  logic ptr_rst_n;

  // The toggles toward the engine side, and the framing queue behind them,
  // are reset with the engine side, which keeps its copy of each toggle
  // until then. A toggle at 1 cleared by the gearing restart alone would be
  // counted there as one more event.
  logic pair_rst_n;

  reset_sync u_por_sync  (.clk(rx_clk), .arst_n(arst_n),          .rst_n(rx_por_n));
  reset_sync u_hold_sync (.clk(rx_clk), .arst_n(arst_n && hold_n), .rst_n(rx_rst_n));
  reset_sync u_ptr_sync  (.clk(rx_clk), .arst_n(hold_n),           .rst_n(ptr_rst_n));
  reset_sync u_pair_sync (.clk(rx_clk), .arst_n(engine_rst_n),     .rst_n(pair_rst_n));

  assign rx_reset_n = ptr_rst_n;

  // Toggle for the clock presence check
  logic [2:0] alive_div;

  always_ff @(posedge rx_clk or negedge pair_rst_n) begin
    if (!pair_rst_n) begin
      alive_div <= '0;
      clk_alive <= 1'b0;
    end else begin
      alive_div <= alive_div + 1'b1;
      if (&alive_div) clk_alive <= ~clk_alive;
    end
  end

  // Alignment and lock. The aligner decodes lock from its state, so the
  // copy that leaves for the transmitter and the engine is registered, to
  // keep decode glitches out of their synchronizers.
  logic       align_locked;
  logic       lose_lock;
  logic [7:0] rx_byte;
  logic       word_end;
  logic       ts2_locked_seen;
  logic       ts2_unlocked_seen;

  link_rx_align u_align (
    .clk               (rx_clk),
    .rst_n             (rx_rst_n),
    .lane0_q           (lane0_q),
    .lane1_q           (lane1_q),
    .alignwd           (alignwd),
    .lose_lock         (lose_lock),
    .locked            (align_locked),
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

  assign rx_locked = locked_q;
  assign active    = align_locked && !lost;
  assign first     = align_locked && !locked_q;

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
      claimed      <= 1'b0;
      word_pending <= 1'b0;
      word_index   <= '0;
      end_pending  <= 1'b0;
      crc_match    <= 1'b0;
    end else begin
      locked_q     <= align_locked;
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

  // Keep the last eight bytes. A record word is written in the cycle after
  // body byte 8k + 7, when these are exactly body bytes 8k to 8k + 7, so the
  // register needs no enable and stays off the parser's decode paths.
  always_ff @(posedge rx_clk) body_shift <= {rx_byte, body_shift[63:8]};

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
      if (!align_locked) lost <= 1'b0;
      else if (lose_now) lost <= 1'b1;

      if (!align_locked) begin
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
    end else if (!align_locked) begin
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

  // Receive FIFO write side. The write pointer counts records and moves
  // only on a CRC-good frame of a known type, so a bad or partial frame is
  // overwritten by the next one.
  logic [7:0] wr_ptr;
  logic [7:0] rd_gray_sync;
  logic [7:0] rd_bin;

  function automatic logic [7:0] gray_to_binary(input logic [7:0] g);
    logic [7:0] b;
    b[7] = g[7];
    for (int i = 6; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  sync_bits #(.WIDTH(8)) u_rd_sync (.clk(rx_clk), .rst_n(ptr_rst_n), .in(rd_gray), .out(rd_gray_sync));

  always_ff @(posedge rx_clk or negedge ptr_rst_n) begin
    if (!ptr_rst_n) begin
      wr_ptr  <= '0;
      wr_gray <= '0;
      rd_bin  <= '0;
    end else begin
      if (frame_good && claimed) begin
        wr_ptr  <= wr_ptr + 1'b1;
        wr_gray <= (wr_ptr + 1'b1) ^ ((wr_ptr + 1'b1) >> 1);
      end
      rd_bin <= gray_to_binary(rd_gray_sync);
    end
  end

  assign wr_level    = wr_ptr - rd_bin;
  assign wr_space    = wr_level != 8'(REC_SLOTS);
  assign mem_wr_en   = word_pending && claimed;
  assign mem_wr_addr = {wr_ptr[6:0], word_index};
  assign mem_wr_data = {(word_index == 2'd0) ? frame_type : 8'h00, body_shift};

  // Queue framing errors, which can come every byte, and pass them on at
  // most once per eight cycles
  logic [5:0] framing_pending;
  logic [2:0] framing_div;
  logic       framing_drain;
  logic [6:0] framing_next;

  assign framing_drain = framing_pending != 0 && framing_div == 3'(FRAMING_DRAIN - 1);
  assign framing_next  = 7'(framing_pending) + 7'(fe_count) - 7'(framing_drain);

  always_ff @(posedge rx_clk or negedge pair_rst_n) begin
    if (!pair_rst_n) begin
      framing_pending <= '0;
      framing_div     <= '0;
    end else begin
      framing_div     <= framing_div + 1'b1;
      framing_pending <= (framing_next > 7'd63) ? 6'd63 : 6'(framing_next);
    end
  end

  // Turn events into toggles for the engine side. The frame-end events are
  // registered first, so the end-of-frame decode does not reach the toggle
  // enables in the same cycle; frames end at least 36 cycles apart, so the
  // extra cycle merges nothing.
  logic crc_event_q, ovf_event_q, status_event_q;

  always_ff @(posedge rx_clk or negedge pair_rst_n) begin
    if (!pair_rst_n) begin
      crc_event_q    <= 1'b0;
      ovf_event_q    <= 1'b0;
      status_event_q <= 1'b0;
      crc_toggle     <= 1'b0;
      ovf_toggle     <= 1'b0;
      framing_toggle <= 1'b0;
      status_toggle  <= 1'b0;
    end else begin
      crc_event_q    <= ev_crc_rx;
      ovf_event_q    <= ev_ovf_rx;
      status_event_q <= frame_good && frame_type == FT_LINK_STAT;
      if (crc_event_q)    crc_toggle     <= ~crc_toggle;
      if (ovf_event_q)    ovf_toggle     <= ~ovf_toggle;
      if (framing_drain)  framing_toggle <= ~framing_toggle;
      if (status_event_q) status_toggle  <= ~status_toggle;
    end
  end

  // Delay line requests: load the default, then step each lane by its tap
  // count. The acknowledge rises when a request is taken and falls only
  // once the steps are done and the request has gone, so the engine side
  // holds delay_hold until then and, after its own reset, waits for a
  // request still being carried out.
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
          if (delay_req_s && !delay_ack) begin
            delay_ack   <= 1'b1;
            delay_state <= DL_LOAD;
          end else if (!delay_req_s) begin
            delay_ack <= 1'b0;
          end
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
          if (delay_count[0] == 0 && delay_count[1] == 0) delay_state <= DL_IDLE;
        end

        default: delay_state <= DL_IDLE;
      endcase
    end
  end

  assign delay_direction = 2'b00;

`ifndef SYNTHESIS
  // Check that the snapshot handshake takes no request while in reset
  always @(posedge rx_clk) begin
    if (stat_ack && !rx_rst_n)
      $error("link_rx: status snapshot acknowledged while the receive side is in reset");
  end
`endif

endmodule
