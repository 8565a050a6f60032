// I/O and clock plan test top

// Carries the full top-level port list and instantiates lipper_clocks and
// lipper_io under the instance and net names that lipper_top uses, with just
// enough logic in each domain to keep every I/O cell in the netlist.
module io_plan_top (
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

  logic [3:0]      tx_eclk;
  logic            tx_clk_left;
  logic            tx_clk_right;
  logic            engine_clk;
  logic            sd_clk;
  logic            sd_pin_clk;
  logic            host_clk;
  logic [3:0]      pll_lock;
  logic            tx_rst_n_left;
  logic            tx_rst_n_right;
  logic            engine_rst_n;
  logic            sd_rst_n;
  logic            host_rst_n;
  logic [1:0]      tx_phase_step;
  logic [1:0]      tx_phase_dir;

  logic [3:0]      rx_clk;
  logic [3:0]      rx_rst_n;
  logic [3:0][3:0] rx_lane0;
  logic [3:0][3:0] rx_lane1;
  logic [3:0][1:0] rx_align;
  logic [3:0][1:0] rx_delay_loadn;
  logic [3:0][1:0] rx_delay_move;
  logic [3:0][1:0] rx_delay_direction;
  logic [3:0][1:0] rx_delay_cflag;
  logic [3:0]      rx_clk_toggle;
  logic [3:0]      rx_restart;
  logic [3:0]      rx_gear_ready;
  logic [3:0][3:0] tx_lane0;
  logic [3:0][3:0] tx_lane1;

  logic            sd_cke;
  logic            sd_cs_n;
  logic            sd_ras_n;
  logic            sd_cas_n;
  logic            sd_we_n;
  logic [1:0]      sd_ba;
  logic [11:0]     sd_a;
  logic            sd_dqm;
  logic [31:0]     sd_dq_out;
  logic            sd_dq_oe;
  logic [31:0]     sd_dq_in;

  logic [7:0]      gmii_rxd;
  logic            gmii_rx_dv;
  logic            gmii_rx_er;
  logic [7:0]      gmii_txd;
  logic            gmii_tx_en;
  logic            gmii_tx_er;
  logic [2:0]      status_led;
  logic            host_irq_req;

  lipper_clocks u_clocks (.*);
  lipper_io u_io (.*);

  // Receive: alignment and delay controls from the received nibbles
  logic [3:0] rx_fold;

  for (genvar r = 0; r < 4; r++) begin : g_rx
    logic       fold;
    logic [1:0] align;
    logic [1:0] loadn;
    logic [1:0] move;
    logic [1:0] direction;

    always_ff @(posedge rx_clk[r] or negedge rx_rst_n[r]) begin
      if (!rx_rst_n[r]) begin
        fold      <= 1'b0;
        align     <= '0;
        loadn     <= '0;
        move      <= '0;
        direction <= '0;
      end else begin
        fold      <= ^{rx_lane1[r], rx_lane0[r], rx_delay_cflag[r]};
        align     <= {rx_lane1[r] == 4'hA, rx_lane0[r] == 4'hA};
        loadn     <= 2'b11;
        move      <= {^rx_lane1[r], ^rx_lane0[r]} & ~rx_delay_cflag[r];
        direction <= {rx_lane1[r][0], rx_lane0[r][0]};
      end
    end

    assign rx_fold[r]            = fold;
    assign rx_align[r]           = align;
    assign rx_delay_loadn[r]     = loadn;
    assign rx_delay_move[r]      = move;
    assign rx_delay_direction[r] = direction;
  end

  // Transmit: counters per side
  logic [7:0] tx_count_left;
  logic [7:0] tx_count_right;

  always_ff @(posedge tx_clk_left or negedge tx_rst_n_left) begin
    if (!tx_rst_n_left) tx_count_left <= '0;
    else tx_count_left <= tx_count_left + 1'b1;
  end

  always_ff @(posedge tx_clk_right or negedge tx_rst_n_right) begin
    if (!tx_rst_n_right) tx_count_right <= '0;
    else tx_count_right <= tx_count_right + 1'b1;
  end

  assign tx_lane0 = {tx_count_right[3:0], tx_count_right[7:4], tx_count_left[3:0], tx_count_left[7:4]};
  assign tx_lane1 = ~tx_lane0;

  // Engine: phase steps, gearing restarts and status
  logic [23:0] engine_count;

  always_ff @(posedge engine_clk or negedge engine_rst_n) begin
    if (!engine_rst_n) engine_count <= '0;
    else engine_count <= engine_count + 1'b1;
  end

  assign tx_phase_step = engine_count[21:20];
  assign tx_phase_dir  = engine_count[23:22];
  assign rx_restart    = {4{engine_count[23:16] == 8'hFF}} & ~rx_gear_ready;
  assign status_led    = {engine_count[23], &pll_lock, ^{rx_fold, rx_clk_toggle}};
  assign host_irq_req  = engine_count[22];

  // SDRAM: a counter out, the read data folded back into the mask
  logic [31:0] sd_count;
  logic        sd_fold;

  always_ff @(posedge sd_clk or negedge sd_rst_n) begin
    if (!sd_rst_n) begin
      sd_count <= '0;
      sd_fold  <= 1'b0;
    end else begin
      sd_count <= sd_count + 1'b1;
      sd_fold  <= ^sd_dq_in;
    end
  end

  assign sd_cke    = sd_count[0];
  assign sd_cs_n   = sd_count[1];
  assign sd_ras_n  = sd_count[2];
  assign sd_cas_n  = sd_count[3];
  assign sd_we_n   = sd_count[4];
  assign sd_ba     = sd_count[6:5];
  assign sd_a      = sd_count[18:7];
  assign sd_dqm    = sd_fold;
  assign sd_dq_out = sd_count;
  assign sd_dq_oe  = sd_count[5];

  // Host: receive looped back to transmit
  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      gmii_txd   <= '0;
      gmii_tx_en <= 1'b0;
      gmii_tx_er <= 1'b0;
    end else begin
      gmii_txd   <= gmii_rxd;
      gmii_tx_en <= gmii_rx_dv;
      gmii_tx_er <= gmii_rx_er;
    end
  end

endmodule
