// Link receiver, engine side

module link_rx_engine
  import lipper_pkg::*;
(
  input  logic         engine_clk,
  input  logic         engine_rst_n,

  // Receive FIFO read port
  output logic         mem_rd_en,
  output logic [8:0]   mem_rd_addr,
  input  logic [71:0]  mem_rd_data,

  // From the receive clock side, each taken through a synchronizer here
  input  logic [7:0]   wr_gray,
  output logic [7:0]   rd_gray,
  input  logic         crc_toggle,
  input  logic         ovf_toggle,
  input  logic         framing_toggle,
  input  logic         in_frame,
  input  logic         rx_locked,
  input  logic         remote_locked,
  input  logic [1:0]   lane_aligned,
  input  logic [1:0]   skew,
  output logic         delay_req,
  output logic [13:0]  delay_hold,
  input  logic         delay_ack,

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
  output logic         delay_busy,

  // The read side takes a new write pointer, for the reset checks
  output logic         ptr_update
);

  function automatic logic [7:0] gray_to_binary(input logic [7:0] g);
    logic [7:0] b;
    b[7] = g[7];
    for (int i = 6; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  // Receive FIFO read side. The write pointer view is held while frozen, so
  // that a receive side reset during the pair reset is never seen as new
  // records.
  logic [7:0] wr_gray_sync;
  logic [7:0] wr_seen;
  logic [7:0] rd_ptr;
  logic       rd_avail;
  logic [7:0] rd_level;
  logic       rd_release;
  logic [1:0] rd_word;

  sync_bits #(.WIDTH(8)) u_wr_sync (.clk(engine_clk), .rst_n(engine_rst_n), .in(wr_gray), .out(wr_gray_sync));

  always_ff @(posedge engine_clk or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      wr_seen <= '0;
      rd_ptr  <= '0;
      rd_gray <= '0;
    end else if (fifo_clear) begin
      wr_seen <= '0;
      rd_ptr  <= '0;
      rd_gray <= '0;
    end else begin
      if (!fifo_freeze) wr_seen <= wr_gray_sync;
      if (rd_release) begin
        rd_ptr  <= rd_ptr + 1'b1;
        rd_gray <= (rd_ptr + 1'b1) ^ ((rd_ptr + 1'b1) >> 1);
      end
    end
  end

  assign rd_avail     = rd_gray != wr_seen;
  assign rd_level     = gray_to_binary(wr_seen) - rd_ptr;
  assign mem_rd_addr  = {rd_ptr[6:0], rd_word};
  assign ptr_update   = !fifo_freeze && !fifo_clear && wr_gray_sync != wr_seen;

  // Turn the event toggles back into pulses
  logic [2:0] toggles_s;
  logic [2:0] toggles_q;

  sync_bits #(.WIDTH(3)) u_event_sync (
    .clk(engine_clk), .rst_n(engine_rst_n),
    .in({framing_toggle, ovf_toggle, crc_toggle}), .out(toggles_s)
  );

  always_ff @(posedge engine_clk or negedge engine_rst_n) begin
    if (!engine_rst_n) toggles_q <= '0;
    else toggles_q <= toggles_s;
  end

  assign {ev_framing_err, ev_fifo_ovf, ev_crc_err} = toggles_s ^ toggles_q;

  // Synchronize status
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
  assign mem_rd_en   = fetch_busy;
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

      arrive      <= mem_rd_en;
      arrive_word <= fetch_word;

      if (rec_valid && rec_ready) rec_valid <= 1'b0;
      if (arrive && arrive_word == 2'd3) rec_valid <= 1'b1;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (arrive) begin
      rec_body[64*arrive_word +: 64] <= mem_rd_data[63:0];
      if (arrive_word == 2'd0) rec_type <= mem_rd_data[71:64];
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

  // Delay line requests. Busy and the synchronized acknowledge leave reset
  // high, so busy falls only once the receive side shows no request in
  // progress.
  logic delay_ack_e;

  sync_bits #(.RESET_VALUE(1'b1)) u_delay_ack_sync (
    .clk(engine_clk), .rst_n(engine_rst_n), .in(delay_ack), .out(delay_ack_e)
  );

  always_ff @(posedge engine_clk or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      delay_req  <= 1'b0;
      delay_hold <= '0;
      delay_busy <= 1'b1;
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

endmodule
