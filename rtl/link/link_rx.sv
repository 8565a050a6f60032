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
  output logic         status_toggle,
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

  // Receive clock side: alignment, parser, FIFO write side, counts, delay
  // stepping. Everything on rx_clk stays inside u_line, so that a placement
  // region can hold it by name.
  logic         line_mem_wr_en;
  logic [8:0]   line_mem_wr_addr;
  logic [71:0]  line_mem_wr_data;
  logic         engine_mem_rd_en;
  logic [8:0]   engine_mem_rd_addr;
  logic [71:0]  engine_mem_rd_data;
  logic [7:0]   line_wr_gray, engine_rd_gray;
  logic         engine_ptr_update;
  logic         line_crc_toggle, line_ovf_toggle, line_framing_toggle;
  logic         line_in_frame;
  logic [1:0]   line_lane_aligned, line_skew;
  logic         engine_delay_req, line_delay_ack;
  logic [13:0]  engine_delay_hold;
  logic         line_rx_reset_n;

  link_rx_line u_line (
    .rx_clk, .arst_n, .hold_n, .engine_rst_n, .lane0_q, .lane1_q, .alignwd,
    .delay_loadn, .delay_move, .delay_direction, .clk_alive, .rx_locked, .remote_locked,
    .rx_reset_n     (line_rx_reset_n),
    .stat_req, .stat_ack, .stat_level, .stat_crc_errors, .stat_frames, .stat_overflows,
    .mem_wr_en      (line_mem_wr_en),
    .mem_wr_addr    (line_mem_wr_addr),
    .mem_wr_data    (line_mem_wr_data),
    .wr_gray        (line_wr_gray),
    .rd_gray        (engine_rd_gray),
    .crc_toggle     (line_crc_toggle),
    .ovf_toggle     (line_ovf_toggle),
    .framing_toggle (line_framing_toggle),
    .status_toggle,
    .in_frame       (line_in_frame),
    .lane_aligned   (line_lane_aligned),
    .skew           (line_skew),
    .delay_req      (engine_delay_req),
    .delay_hold     (engine_delay_hold),
    .delay_ack      (line_delay_ack)
  );

  // Receive FIFO memory, 128 records of four 72-bit words, written on rx_clk
  // and read on engine_clk
  logic [71:0] fifo_mem [512];

  always_ff @(posedge rx_clk) begin
    if (line_mem_wr_en) fifo_mem[line_mem_wr_addr] <= line_mem_wr_data;
  end

  always_ff @(posedge engine_clk) begin
    if (engine_mem_rd_en) engine_mem_rd_data <= fifo_mem[engine_mem_rd_addr];
  end

  // Engine side: FIFO read side, record fetch, events, status, delay request
  link_rx_engine u_engine (
    .engine_clk, .engine_rst_n,
    .mem_rd_en      (engine_mem_rd_en),
    .mem_rd_addr    (engine_mem_rd_addr),
    .mem_rd_data    (engine_mem_rd_data),
    .wr_gray        (line_wr_gray),
    .rd_gray        (engine_rd_gray),
    .crc_toggle     (line_crc_toggle),
    .ovf_toggle     (line_ovf_toggle),
    .framing_toggle (line_framing_toggle),
    .in_frame       (line_in_frame),
    .rx_locked, .remote_locked,
    .lane_aligned   (line_lane_aligned),
    .skew           (line_skew),
    .delay_req      (engine_delay_req),
    .delay_hold     (engine_delay_hold),
    .delay_ack      (line_delay_ack),
    .rec_valid, .rec_ready, .rec_type, .rec_body,
    .fifo_level, .fifo_high_water, .high_water_clear,
    .fifo_freeze, .fifo_clear, .fifo_drained,
    .ev_crc_err, .ev_fifo_ovf, .ev_partial_drop, .ev_framing_err,
    .locked_e, .remote_locked_e, .lane_aligned_e, .skew_e,
    .delay_start, .delay_taps, .delay_busy,
    .ptr_update     (engine_ptr_update)
  );

`ifndef SYNTHESIS
  // Check the pair reset at both ends of the FIFO: the receive side commits
  // no record while the engine side is in reset, and the engine side takes
  // no write pointer from a write side in reset
  logic [7:0] wr_gray_q;

  always @(posedge rx_clk) begin
    wr_gray_q <= line_wr_gray;
    if (line_rx_reset_n && line_wr_gray != wr_gray_q && !engine_rst_n)
      $error("link_rx: record committed while the engine side is in reset");
  end

  always @(posedge engine_clk) begin
    if (engine_rst_n && engine_ptr_update && !line_rx_reset_n)
      $error("link_rx: write pointer taken from a receive side in reset");
  end
`endif

endmodule
