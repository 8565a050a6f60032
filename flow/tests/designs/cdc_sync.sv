// Two clock domains joined by the project synchronizers

module cdc_sync (
  input  logic       clk_a,
  input  logic       clk_ref,
  input  logic       rst_n,
  input  logic [7:0] din,
  input  logic       din_valid,
  input  logic       strobe,
  output logic [7:0] dout,
  output logic       dout_valid,
  output logic       flag,
  output logic       ack,
  output logic [3:0] pulse_count,
  output logic [7:0] snapshot,
  output logic [8:0] wide_fold
);

  logic clk_p;
  logic pll_lock;

  // Derive 75 MHz from 25 MHz, VCO 600 MHz
  /* verilator lint_off PINCONNECTEMPTY */
  EHXPLLL #(
    .CLKI_DIV(1),
    .CLKFB_DIV(3),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(8),
    .CLKOP_CPHASE(7),
    .CLKOP_FPHASE(0)
  ) u_pll (
    .CLKI(clk_ref), .CLKFB(clk_p),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_p), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(pll_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Reset each domain
  logic rst_a_n, rst_p_n;
  reset_sync u_rst_a (.clk(clk_a), .arst_n(rst_n), .rst_n(rst_a_n));
  reset_sync u_rst_p (.clk(clk_p), .arst_n(rst_n & pll_lock), .rst_n(rst_p_n));

  // Register the inputs in clk_a
  logic [7:0] din_q;
  logic       din_valid_q, strobe_q, flag_a;
  always_ff @(posedge clk_a or negedge rst_a_n) begin
    if (!rst_a_n) begin
      din_q       <= '0;
      din_valid_q <= 1'b0;
      strobe_q    <= 1'b0;
      flag_a      <= 1'b0;
    end else begin
      din_q       <= din;
      din_valid_q <= din_valid;
      strobe_q    <= strobe;
      if (strobe_q) flag_a <= ~flag_a;
    end
  end

  // Level and pulse into clk_p, level back into clk_a
  logic flag_p, pulse_p;
  sync_bits u_flag (.clk(clk_p), .rst_n(rst_p_n), .in(flag_a), .out(flag_p));
  pulse_sync u_pulse (
    .src_clk(clk_a), .src_rst_n(rst_a_n), .src_pulse(strobe_q),
    .dst_clk(clk_p), .dst_rst_n(rst_p_n), .dst_pulse(pulse_p)
  );
  sync_bits u_ack (.clk(clk_a), .rst_n(rst_a_n), .in(flag_p), .out(ack));

  // Move data through a LUT RAM FIFO and a block RAM FIFO
  logic [7:0]  small_data;
  logic [15:0] big_data;
  logic        small_valid, big_valid;
  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH(8), .DEPTH_LOG2(4)) u_small (
    .wr_clk(clk_a), .wr_rst_n(rst_a_n), .wr_valid(din_valid_q), .wr_ready(), .wr_data(din_q), .wr_level(),
    .rd_clk(clk_p), .rd_rst_n(rst_p_n), .rd_valid(small_valid), .rd_ready(1'b1), .rd_data(small_data)
  );
  async_fifo #(.WIDTH(16), .DEPTH_LOG2(9)) u_big (
    .wr_clk(clk_a), .wr_rst_n(rst_a_n), .wr_valid(din_valid_q), .wr_ready(), .wr_data({din_q, ~din_q}), .wr_level(),
    .rd_clk(clk_p), .rd_rst_n(rst_p_n), .rd_valid(big_valid), .rd_ready(1'b1), .rd_data(big_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Take a snapshot into clk_p under a request and acknowledge handshake
  logic       snap_req, snap_req_p, snap_ack, snap_ack_a;
  logic [7:0] snap_a;
  sync_bits u_snap_req (.clk(clk_p), .rst_n(rst_p_n), .in(snap_req), .out(snap_req_p));
  sync_bits u_snap_ack (.clk(clk_a), .rst_n(rst_a_n), .in(snap_ack), .out(snap_ack_a));
  always_ff @(posedge clk_a or negedge rst_a_n) begin
    if (!rst_a_n) begin
      snap_req <= 1'b0;
      snap_a   <= '0;
    end else if (!snap_req && !snap_ack_a) begin
      snap_req <= 1'b1;
      snap_a   <= din_q;
    end else if (snap_req && snap_ack_a) begin
      snap_req <= 1'b0;
    end
  end
  always_ff @(posedge clk_p or negedge rst_p_n) begin
    if (!rst_p_n) begin
      snap_ack <= 1'b0;
      snapshot <= '0;
    end else if (snap_req_p && !snap_ack) begin
      snap_ack <= 1'b1;
      snapshot <= snap_a;
    end else if (!snap_req_p) begin
      snap_ack <= 1'b0;
    end
  end

  // Write a 36-bit block RAM in clk_a and read it in clk_p
  logic [8:0]  wide_wr_addr, wide_rd_addr;
  logic [35:0] wide_data;
  always_ff @(posedge clk_a or negedge rst_a_n) begin
    if (!rst_a_n) wide_wr_addr <= '0;
    else if (din_valid_q) wide_wr_addr <= wide_wr_addr + 1'b1;
  end
  always_ff @(posedge clk_p or negedge rst_p_n) begin
    if (!rst_p_n) begin
      wide_rd_addr <= '0;
      wide_fold    <= '0;
    end else begin
      wide_rd_addr <= wide_rd_addr + 1'b1;
      wide_fold    <= wide_data[35:27] ^ wide_data[26:18] ^ wide_data[17:9] ^ wide_data[8:0];
    end
  end
  bram_2clk_outreg #(.WIDTH(36)) u_wide (
    .wr_clk(clk_a), .wr_en(din_valid_q), .wr_addr(wide_wr_addr), .wr_data({din_q, ~din_q, din_q, ~din_q, din_q[3:0]}),
    .rd_clk(clk_p), .rd_en(1'b1), .rd_addr(wide_rd_addr), .rd_data(wide_data)
  );

  // Combine in clk_p
  always_ff @(posedge clk_p or negedge rst_p_n) begin
    if (!rst_p_n) begin
      dout        <= '0;
      dout_valid  <= 1'b0;
      flag        <= 1'b0;
      pulse_count <= '0;
    end else begin
      dout        <= small_data ^ big_data[15:8] ^ big_data[7:0];
      dout_valid  <= small_valid & big_valid;
      flag        <= flag_p;
      if (pulse_p) pulse_count <= pulse_count + 1'b1;
    end
  end

endmodule
