// I/O cells and gearing

module lipper_io (
  // Radio links
  input  logic             radio0_rx_clk,
  input  logic [1:0]       radio0_rx_d,
  output logic             radio0_tx_clk,
  output logic [1:0]       radio0_tx_d,
  input  logic             radio1_rx_clk,
  input  logic [1:0]       radio1_rx_d,
  output logic             radio1_tx_clk,
  output logic [1:0]       radio1_tx_d,
  input  logic             radio2_rx_clk,
  input  logic [1:0]       radio2_rx_d,
  output logic             radio2_tx_clk,
  output logic [1:0]       radio2_tx_d,
  input  logic             radio3_rx_clk,
  input  logic [1:0]       radio3_rx_d,
  output logic             radio3_tx_clk,
  output logic [1:0]       radio3_tx_d,

  // SDRAM
  output logic             sdram_clk,
  output logic             sdram_cke,
  output logic             sdram_cs_n,
  output logic             sdram_ras_n,
  output logic             sdram_cas_n,
  output logic             sdram_we_n,
  output logic             sdram_dqm,
  output logic [1:0]       sdram_ba,
  output logic [11:0]      sdram_a,
  inout  wire  [31:0]      sdram_dq,

  // RGMII and status
  input  logic             rgmii_rxc,
  input  logic             rgmii_rx_ctl,
  input  logic [3:0]       rgmii_rxd,
  output logic             rgmii_txc,
  output logic             rgmii_tx_ctl,
  output logic [3:0]       rgmii_txd,
  output logic [2:0]       led,
  output logic             host_irq,

  // Clocks and resets from lipper_clocks
  input  logic [3:0]       tx_eclk,
  input  logic             tx_clk_left,
  input  logic             tx_clk_right,
  input  logic             tx_rst_n_left,
  input  logic             tx_rst_n_right,
  input  logic             engine_clk,
  input  logic             engine_rst_n,
  input  logic             sd_clk,
  input  logic             sd_pin_clk,

  // Receive links, rx_clk[r] domain
  output logic [3:0]       rx_clk,
  output logic [3:0]       rx_rst_n,
  output logic [3:0][3:0]  rx_lane0,
  output logic [3:0][3:0]  rx_lane1,
  input  logic [3:0][1:0]  rx_align,
  input  logic [3:0][1:0]  rx_delay_loadn,
  input  logic [3:0][1:0]  rx_delay_move,
  input  logic [3:0][1:0]  rx_delay_direction,
  output logic [3:0][1:0]  rx_delay_cflag,
  output logic [3:0]       rx_clk_toggle,

  // Receive gearing restart, engine domain
  input  logic [3:0]       rx_restart,
  output logic [3:0]       rx_gear_ready,

  // Transmit links, radios 0 and 1 in tx_clk_left, 2 and 3 in tx_clk_right
  input  logic [3:0][3:0]  tx_lane0,
  input  logic [3:0][3:0]  tx_lane1,

  // SDRAM, sd_clk domain
  input  logic             sd_cke,
  input  logic             sd_cs_n,
  input  logic             sd_ras_n,
  input  logic             sd_cas_n,
  input  logic             sd_we_n,
  input  logic [1:0]       sd_ba,
  input  logic [11:0]      sd_a,
  input  logic             sd_dqm,
  input  logic [31:0]      sd_dq_out,
  input  logic             sd_dq_oe,
  output logic [31:0]      sd_dq_in,

  // GMII side of RGMII, host_clk domain
  output logic             host_clk,
  output logic [7:0]       gmii_rxd,
  output logic             gmii_rx_dv,
  output logic             gmii_rx_er,
  input  logic [7:0]       gmii_txd,
  input  logic             gmii_tx_en,
  input  logic             gmii_tx_er,

  input  logic [2:0]       status_led,
  input  logic             host_irq_req
);

  // Gather the radio pads
  logic [3:0]      rx_clk_pad;
  logic [3:0][1:0] rx_d_pad;
  logic [3:0]      tx_clk_pad;
  logic [3:0][1:0] tx_d_pad;

  assign rx_clk_pad = {radio3_rx_clk, radio2_rx_clk, radio1_rx_clk, radio0_rx_clk};
  assign rx_d_pad   = {radio3_rx_d, radio2_rx_d, radio1_rx_d, radio0_rx_d};

  assign {radio3_tx_clk, radio2_tx_clk, radio1_tx_clk, radio0_tx_clk} = tx_clk_pad;
  assign {radio3_tx_d, radio2_tx_d, radio1_tx_d, radio0_tx_d} = tx_d_pad;

  // Receive links
  for (genvar r = 0; r < 4; r++) begin : g_rx
    logic       eclk;
    logic       stop;
    logic       gear_rst;
    logic [1:0] lane_delayed;
    logic [3:0] lane_q [2];
    logic [3:0] toggle_count;

    gear_sync u_gear_sync (
      .clk(engine_clk),
      .rst_n(engine_rst_n),
      .restart(rx_restart[r]),
      .stop(stop),
      .gear_rst(gear_rst),
      .ready(rx_gear_ready[r])
    );

    ECLKSYNCB u_eclksync (
      .ECLKI(rx_clk_pad[r]),
      .STOP(stop),
      .ECLKO(eclk)
    );

    CLKDIVF #(
      .DIV("2.0"),
      .GSR("DISABLED")
    ) u_clkdiv (
      .CLKI(eclk),
      .RST(gear_rst),
      .ALIGNWD(1'b0),
      .CDIVX(rx_clk[r])
    );

    for (genvar l = 0; l < 2; l++) begin : g_lane
      DELAYF #(
        .DEL_MODE("USER_DEFINED"),
        .DEL_VALUE(0)
      ) u_delay (
        .A(rx_d_pad[r][l]),
        .LOADN(rx_delay_loadn[r][l]),
        .MOVE(rx_delay_move[r][l]),
        .DIRECTION(rx_delay_direction[r][l]),
        .Z(lane_delayed[l]),
        .CFLAG(rx_delay_cflag[r][l])
      );

      IDDRX2F #(
        .GSR("DISABLED")
      ) u_iddr (
        .D(lane_delayed[l]),
        .SCLK(rx_clk[r]),
        .ECLK(eclk),
        .RST(gear_rst),
        .ALIGNWD(rx_align[r][l]),
        .Q0(lane_q[l][0]),
        .Q1(lane_q[l][1]),
        .Q2(lane_q[l][2]),
        .Q3(lane_q[l][3])
      );
    end

    assign rx_lane0[r] = lane_q[0];
    assign rx_lane1[r] = lane_q[1];

    reset_sync u_rx_reset (.clk(rx_clk[r]), .arst_n(rx_gear_ready[r]), .rst_n(rx_rst_n[r]));

    // Toggle every eight cycles so the engine can see the clock
    always_ff @(posedge rx_clk[r] or negedge rx_rst_n[r]) begin
      if (!rx_rst_n[r]) toggle_count <= '0;
      else toggle_count <= toggle_count + 1'b1;
    end
    assign rx_clk_toggle[r] = toggle_count[3];
  end

  // Transmit links
  for (genvar r = 0; r < 4; r++) begin : g_tx
    logic       sclk;
    logic       gear_rst;
    logic [2:0] serial;
    logic [2:0] pad;

    assign sclk     = (r < 2) ? tx_clk_left : tx_clk_right;
    assign gear_rst = (r < 2) ? !tx_rst_n_left : !tx_rst_n_right;

    for (genvar l = 0; l < 2; l++) begin : g_lane
      logic [3:0] nibble;
      assign nibble = (l == 0) ? tx_lane0[r] : tx_lane1[r];

      ODDRX2F #(
        .GSR("DISABLED")
      ) u_oddr (
        .SCLK(sclk),
        .ECLK(tx_eclk[r]),
        .RST(gear_rst),
        .D0(nibble[0]),
        .D1(nibble[1]),
        .D2(nibble[2]),
        .D3(nibble[3]),
        .Q(serial[l])
      );
    end

    // Forward the clock, rising at the first bit of every nibble
    ODDRX2F #(
      .GSR("DISABLED")
    ) u_clock_oddr (
      .SCLK(sclk),
      .ECLK(tx_eclk[r]),
      .RST(gear_rst),
      .D0(1'b1),
      .D1(1'b0),
      .D2(1'b1),
      .D3(1'b0),
      .Q(serial[2])
    );

    // Radios 0 and 2 pass their three outputs through zero-tap delays. This
    // makes nextpnr create their output cells before the receive cells of the
    // bank and give the receive edge clock ECLK0, so each side's two receive
    // links get different edge clock indices and thus both CLKDIVF.
    if (r % 2 == 0) begin : g_order
      for (genvar p = 0; p < 3; p++) begin : g_pin
        DELAYG #(
          .DEL_MODE("USER_DEFINED"),
          .DEL_VALUE(0)
        ) u_delay (
          .A(serial[p]),
          .Z(pad[p])
        );
      end
    end else begin : g_direct
      assign pad = serial;
    end

    assign tx_d_pad[r]   = pad[1:0];
    assign tx_clk_pad[r] = pad[2];
  end

  // SDRAM pin clock
  ODDRX1F #(
    .GSR("DISABLED")
  ) u_sdram_clock (
    .SCLK(sd_pin_clk),
    .RST(1'b0),
    .D0(1'b1),
    .D1(1'b0),
    .Q(sdram_clk)
  );

  // SDRAM command and address in output registers
  // Chip select and command pins start high (inhibit) and CKE low from
  // configuration, before the controller leaves reset.
  logic [3:0] command_q;
  logic [3:0] command_d;

  assign command_d = {sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n};
  assign {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} = command_q;

  for (genvar i = 0; i < 4; i++) begin : g_command
    OFS1P3BX u_command_reg (.D(command_d[i]), .SP(1'b1), .SCLK(sd_clk), .PD(1'b0), .Q(command_q[i]));
  end

  OFS1P3DX u_cke_reg (.D(sd_cke), .SP(1'b1), .SCLK(sd_clk), .CD(1'b0), .Q(sdram_cke));
  OFS1P3BX u_dqm_reg (.D(sd_dqm), .SP(1'b1), .SCLK(sd_clk), .PD(1'b0), .Q(sdram_dqm));

  for (genvar i = 0; i < 2; i++) begin : g_ba
    OFS1P3DX u_ba_reg (.D(sd_ba[i]), .SP(1'b1), .SCLK(sd_clk), .CD(1'b0), .Q(sdram_ba[i]));
  end

  for (genvar i = 0; i < 12; i++) begin : g_a
    OFS1P3DX u_a_reg (.D(sd_a[i]), .SP(1'b1), .SCLK(sd_clk), .CD(1'b0), .Q(sdram_a[i]));
  end

  // SDRAM data with output, tristate and input registers
  // The tristate register starts set, so DQ floats from configuration on.
  for (genvar i = 0; i < 32; i++) begin : g_dq
    logic out_q;
    logic tristate_q;
    logic pad_in;

    OFS1P3DX u_out_reg (.D(sd_dq_out[i]), .SP(1'b1), .SCLK(sd_clk), .CD(1'b0), .Q(out_q));
    OFS1P3BX u_oe_reg (.D(!sd_dq_oe), .SP(1'b1), .SCLK(sd_clk), .PD(1'b0), .Q(tristate_q));
    IFS1P3DX u_in_reg (.D(pad_in), .SP(1'b1), .SCLK(sd_clk), .CD(1'b0), .Q(sd_dq_in[i]));
    BB u_pad (.I(out_q), .T(tristate_q), .O(pad_in), .B(sdram_dq[i]));
  end

  // RGMII receive clock on a primary clock
  assign host_clk = rgmii_rxc;

  // RGMII receive, rising edge first
  logic [4:0] rx_pins;
  logic [4:0] rx_rise;
  logic [4:0] rx_fall;

  assign rx_pins = {rgmii_rx_ctl, rgmii_rxd};

  for (genvar i = 0; i < 5; i++) begin : g_rgmii_rx
    IDDRX1F #(
      .GSR("DISABLED")
    ) u_iddr (
      .D(rx_pins[i]),
      .SCLK(host_clk),
      .RST(1'b0),
      .Q0(rx_rise[i]),
      .Q1(rx_fall[i])
    );
  end

  always_ff @(posedge host_clk) begin
    gmii_rxd   <= {rx_fall[3:0], rx_rise[3:0]};
    gmii_rx_dv <= rx_rise[4];
    gmii_rx_er <= rx_rise[4] ^ rx_fall[4];
  end

  // RGMII transmit, clock edge aligned with the data
  logic [4:0] tx_rise;
  logic [4:0] tx_fall;
  logic [4:0] tx_pad;

  assign tx_rise = {gmii_tx_en, gmii_txd[3:0]};
  assign tx_fall = {gmii_tx_en ^ gmii_tx_er, gmii_txd[7:4]};
  assign {rgmii_tx_ctl, rgmii_txd} = tx_pad;

  for (genvar i = 0; i < 5; i++) begin : g_rgmii_tx
    ODDRX1F #(
      .GSR("DISABLED")
    ) u_oddr (
      .SCLK(host_clk),
      .RST(1'b0),
      .D0(tx_rise[i]),
      .D1(tx_fall[i]),
      .Q(tx_pad[i])
    );
  end

  ODDRX1F #(
    .GSR("DISABLED")
  ) u_txc_oddr (
    .SCLK(host_clk),
    .RST(1'b0),
    .D0(1'b1),
    .D1(1'b0),
    .Q(rgmii_txc)
  );

  assign led      = status_led;
  assign host_irq = host_irq_req;

endmodule
