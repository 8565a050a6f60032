Pin, clock and reset plan
=========================

lipper-ba uses 119 of the 205 user pins of the LFE5U-85F in CABGA381. The
radio links sit in the four 2.5 V banks at the left and right edges, two
radios per side, and every other interface runs at 3.3 V in the top and
bottom banks. The LPF (``constraints/lipper.lpf``) is the single source of
the pin plan. ``make pins`` checks it against the Trellis device database and
the Top-level ports table of the Microarchitecture document, and checks that
the pin tables below match it.

Bank plan
---------

====  ============  =====  ===========================================  =========
Bank  Edge          VCCIO  Contents                                     Pins used
====  ============  =====  ===========================================  =========
7     left, upper   2.5 V  radio 0, 25 MHz reference, reset             14 of 32
6     left, lower   2.5 V  radio 1, status LEDs                         15 of 33
2     right, upper  2.5 V  radio 2                                      12 of 34
3     right, lower  2.5 V  radio 3                                      12 of 33
0     top, left     3.3 V  SDRAM command and address, RGMII receive     26 of 27
1     top, right    3.3 V  SDRAM clock and data                         33 of 33
8     bottom        3.3 V  RGMII transmit, host interrupt               7 of 13
====  ============  =====  ===========================================  =========

Each LVDS pair is one port, constrained on its true pin (pad A or C), and
the tables list the complement (B or D of the same PIO group) as the second
pin. ``make pins`` enforces these rules:

* Transmit pairs (clock and data) use A/B pairs, which have the true LVDS
  output drivers of the side banks.
* Each receive clock uses the ``PCLKT<bank>_0`` pin of its bank, which
  reaches the bank's edge clock synchronizers directly, and receive data
  uses C/D pairs.
* ``clk_25m`` uses ``ULC_GPLL0T_IN`` (A4), the input of PLL A.
* ``rgmii_rxc`` uses ``PCLKT0_0`` (B11), which reaches a primary clock
  directly.
* Bank 8 pins R2 (``CSSPIN``), V2 (``MISO``), W2 (``MOSI``), Y2 and W1
  (flash data 2 and 3) and T2 (``CSN``) stay with the SPI configuration
  flash, which keeps quad mode available. R1, T1, U1, V1, U2, R3 and T3
  serve only other configuration modes and are user I/O after configuration.
* No bank mixes VCCIO levels. No LVDS termination is enabled on chip, so
  the board must terminate each receive pair with 100 ohm.

Bank 0 keeps one free pin (A6, ``ULC_GPLL1T_IN``) and bank 1 none, which is
why the SDRAM has one shared DQM pin and is written in whole words.

Pin tables
----------

The tables are written by ``scripts/check_pins.py --tables``, and
``make pins`` fails when they differ from the LPF.

.. Pin tables written by scripts/check_pins.py --tables from the LPF.

Bank 0 (3.3 V)
~~~~~~~~~~~~~~

================  ====  ===  =============  ========
Port              Pins  Pad  Function       Standard
================  ====  ===  =============  ========
``rgmii_rx_ctl``  C11   B    PCLKC0_0       LVCMOS33
``rgmii_rxc``     B11   A    PCLKT0_0       LVCMOS33
``rgmii_rxd[0]``  A10   A    PCLKT0_1       LVCMOS33
``rgmii_rxd[1]``  A11   B    PCLKC0_1       LVCMOS33
``rgmii_rxd[2]``  A9    A    GR_PCLK0_1     LVCMOS33
``rgmii_rxd[3]``  B10   B    GR_PCLK0_0     LVCMOS33
``sdram_a[0]``    E6    A                   LVCMOS33
``sdram_a[1]``    D6    B                   LVCMOS33
``sdram_a[2]``    E7    A                   LVCMOS33
``sdram_a[3]``    D7    B                   LVCMOS33
``sdram_a[4]``    C6    A                   LVCMOS33
``sdram_a[5]``    C7    B                   LVCMOS33
``sdram_a[6]``    E8    A                   LVCMOS33
``sdram_a[7]``    D8    B                   LVCMOS33
``sdram_a[8]``    C8    A                   LVCMOS33
``sdram_a[9]``    B8    B                   LVCMOS33
``sdram_a[10]``   A7    A                   LVCMOS33
``sdram_a[11]``   A8    B                   LVCMOS33
``sdram_ba[0]``   D9    A                   LVCMOS33
``sdram_ba[1]``   E9    B                   LVCMOS33
``sdram_cas_n``   E10   B                   LVCMOS33
``sdram_cke``     B6    B    ULC_GPLL1C_IN  LVCMOS33
``sdram_cs_n``    C9    A                   LVCMOS33
``sdram_dqm``     C10   B                   LVCMOS33
``sdram_ras_n``   D10   A                   LVCMOS33
``sdram_we_n``    B9    A                   LVCMOS33
================  ====  ===  =============  ========

Bank 1 (3.3 V)
~~~~~~~~~~~~~~

================  ====  ===  =============  ========
Port              Pins  Pad  Function       Standard
================  ====  ===  =============  ========
``sdram_clk``     D11   A    PCLKT1_1       LVCMOS33
``sdram_dq[0]``   E11   B    PCLKC1_1       LVCMOS33
``sdram_dq[1]``   B12   A    PCLKT1_0       LVCMOS33
``sdram_dq[2]``   C12   B    PCLKC1_0       LVCMOS33
``sdram_dq[3]``   D12   A    GR_PCLK1_0     LVCMOS33
``sdram_dq[4]``   E12   B    GR_PCLK1_1     LVCMOS33
``sdram_dq[5]``   A12   A                   LVCMOS33
``sdram_dq[6]``   A13   B                   LVCMOS33
``sdram_dq[7]``   B13   A                   LVCMOS33
``sdram_dq[8]``   C13   B                   LVCMOS33
``sdram_dq[9]``   D13   A                   LVCMOS33
``sdram_dq[10]``  E13   B                   LVCMOS33
``sdram_dq[11]``  A14   A                   LVCMOS33
``sdram_dq[12]``  C14   B                   LVCMOS33
``sdram_dq[13]``  D14   A                   LVCMOS33
``sdram_dq[14]``  E14   B                   LVCMOS33
``sdram_dq[15]``  A15   A                   LVCMOS33
``sdram_dq[16]``  B15   A                   LVCMOS33
``sdram_dq[17]``  C15   B                   LVCMOS33
``sdram_dq[18]``  D15   A                   LVCMOS33
``sdram_dq[19]``  E15   B                   LVCMOS33
``sdram_dq[20]``  A16   A                   LVCMOS33
``sdram_dq[21]``  B16   B                   LVCMOS33
``sdram_dq[22]``  C16   A                   LVCMOS33
``sdram_dq[23]``  D16   B                   LVCMOS33
``sdram_dq[24]``  B17   A                   LVCMOS33
``sdram_dq[25]``  C17   B                   LVCMOS33
``sdram_dq[26]``  A17   A                   LVCMOS33
``sdram_dq[27]``  B18   B                   LVCMOS33
``sdram_dq[28]``  A18   A                   LVCMOS33
``sdram_dq[29]``  B19   B                   LVCMOS33
``sdram_dq[30]``  A19   A    URC_GPLL1T_IN  LVCMOS33
``sdram_dq[31]``  B20   B    URC_GPLL1C_IN  LVCMOS33
================  ====  ===  =============  ========

Bank 2 (2.5 V)
~~~~~~~~~~~~~~

==================  ========  ===  ==========  ========
Port                Pins      Pad  Function    Standard
==================  ========  ===  ==========  ========
``radio2_rx_clk``   J20, K20  C    PCLKT2_0    LVDS
``radio2_rx_d[0]``  J18, K18  C    GR_PCLK2_0  LVDS
``radio2_rx_d[1]``  F20, G20  C                LVDS
``radio2_tx_clk``   G19, H20  A    GR_PCLK2_1  LVDS
``radio2_tx_d[0]``  J19, K19  A    PCLKT2_1    LVDS
``radio2_tx_d[1]``  E20, F19  A                LVDS
==================  ========  ===  ==========  ========

Bank 3 (2.5 V)
~~~~~~~~~~~~~~

==================  ========  ===  ==========  ========
Port                Pins      Pad  Function    Standard
==================  ========  ===  ==========  ========
``radio3_rx_clk``   L19, M19  C    PCLKT3_0    LVDS
``radio3_rx_d[0]``  L18, M18  C    GR_PCLK3_1  LVDS
``radio3_rx_d[1]``  N18, P17  C                LVDS
``radio3_tx_clk``   L16, L17  A    GR_PCLK3_0  LVDS
``radio3_tx_d[0]``  L20, M20  A    PCLKT3_1    LVDS
``radio3_tx_d[1]``  N16, M17  A                LVDS
==================  ========  ===  ==========  ========

Bank 6 (2.5 V)
~~~~~~~~~~~~~~

==================  ======  ===  ==========  ========
Port                Pins    Pad  Function    Standard
==================  ======  ===  ==========  ========
``led[0]``          M4      A                LVCMOS25
``led[1]``          N5      B                LVCMOS25
``led[2]``          N4      C                LVCMOS25
``radio1_rx_clk``   H2, G1  C    PCLKT6_0    LVDS
``radio1_rx_d[0]``  J3, K3  C    GR_PCLK6_1  LVDS
``radio1_rx_d[1]``  H1, K1  C                LVDS
``radio1_tx_clk``   J4, J5  A    GR_PCLK6_0  LVDS
``radio1_tx_d[0]``  G2, F1  A    PCLKT6_1    LVDS
``radio1_tx_d[1]``  K2, J1  A                LVDS
==================  ======  ===  ==========  ========

Bank 7 (2.5 V)
~~~~~~~~~~~~~~

==================  ======  ===  =============  ========
Port                Pins    Pad  Function       Standard
==================  ======  ===  =============  ========
``clk_25m``         A4      A    ULC_GPLL0T_IN  LVCMOS25
``radio0_rx_clk``   F2, E2  C    PCLKT7_0       LVDS
``radio0_rx_d[0]``  H5, H3  C    GR_PCLK7_0     LVDS
``radio0_rx_d[1]``  D2, E1  C                   LVDS
``radio0_tx_clk``   H4, G5  A    GR_PCLK7_1     LVDS
``radio0_tx_d[0]``  G3, F3  A    PCLKT7_1       LVDS
``radio0_tx_d[1]``  C1, D1  A                   LVDS
``rst_n``           B5      C                   LVCMOS25
==================  ======  ===  =============  ========

Bank 8 (3.3 V)
~~~~~~~~~~~~~~

================  ====  ===  ============  ========
Port              Pins  Pad  Function      Standard
================  ====  ===  ============  ========
``host_irq``      T3    A    WRITEN        LVCMOS33
``rgmii_tx_ctl``  V1    B    D4/MOSI2/IO4  LVCMOS33
``rgmii_txc``     U1    A    D5/MISO2/IO5  LVCMOS33
``rgmii_txd[0]``  R1    A    D7/IO7        LVCMOS33
``rgmii_txd[1]``  T1    B    D6/IO6        LVCMOS33
``rgmii_txd[2]``  U2    B    CS1N          LVCMOS33
``rgmii_txd[3]``  R3    B    DOUT/CSON     LVCMOS33
================  ====  ===  ============  ========

.. End of pin tables.

Clock plan
----------

================================  ==========  ========================  ========================  ============================
Clock                             Frequency   Source                    Network                   Used by
================================  ==========  ========================  ========================  ============================
``clk_25m``                       25 MHz      oscillator on A4          PLL A input, fabric to    the four PLLs
                                                                        PLLs B, C and D
radio r receive clock             300 MHz     ``radio<r>_rx_clk`` on    ECLKSYNCB, edge clock of  IDDRX2F of the radio, its
                                              ``PCLKT<bank>_0``         the radio's bank          CLKDIVF
``rx_clk[r]``                     150 MHz     CLKDIVF, DIV 2.0          primary clock             IDDRX2F SCLK, link receiver r
``tx_eclk[r]``                    300 MHz     PLL A (radios 0, 1) or B  ECLKSYNCB, edge clock of  ODDRX2F of the radio
                                              (radios 2, 3) CLKOP       the radio's bank
``tx_clk_left``,                  150 MHz     PLL A or B CLKOS          primary clock             ODDRX2F SCLK, link
``tx_clk_right``                                                                                  transmitters of the side
``engine_clk``                    90 MHz      PLL C CLKOP               primary clock             engine
``sd_clk``                        133.33 MHz  PLL D CLKOP               primary clock             SDRAM controller and I/O
                                                                                                  registers
``sd_pin_clk``                    133.33 MHz  PLL D CLKOS, 2.5 ns       primary clock             ODDRX1F that drives
                                              after ``sd_clk``                                    ``sdram_clk``
``host_clk``                      125 MHz     ``rgmii_rxc`` on          primary clock             RGMII cells, host port
                                              ``PCLKT0_0``
================================  ==========  ========================  ========================  ============================

The SDRAM domain clock is called ``sd_clk`` inside the design because
``sdram_clk`` is the pin. Ten primary clocks are used. ``clk_25m`` uses
none, because nextpnr leaves a DCCA output that drives a PLL CLKI unrouted
and still reports success, so the reference reaches PLLs B, C and D over
fabric routing. ``make io-plan`` checks that no net is left unrouted.

Edge clocks and dividers
~~~~~~~~~~~~~~~~~~~~~~~~

Each side bank has two edge clocks and each side two CLKDIVF, whose index
must equal that of the edge clock they divide. The two receive links of a
side therefore use different edge clock indices, and the transmit edge
clock of each bank takes the other one.

====  ==================================  ====================================  ===========================
Bank  ECLK0                               ECLK1                                 CLKDIVF
====  ==================================  ====================================  ===========================
7     radio 0 receive (ECLKSYNC0_BK7)     left transmit, PLL A feedback         X0/Y46/CLKDIV0, radio 0
                                          (ECLKSYNC1_BK7)
6     left transmit (ECLKSYNC0_BK6)       radio 1 receive (ECLKSYNC1_BK6)       X0/Y46/CLKDIV1, radio 1
2     radio 2 receive (ECLKSYNC0_BK2)     right transmit, PLL B feedback        X126/Y46/CLKDIV0, radio 2
                                          (ECLKSYNC1_BK2)
3     right transmit (ECLKSYNC0_BK3)      radio 3 receive (ECLKSYNC1_BK3)       X126/Y46/CLKDIV1, radio 3
====  ==================================  ====================================  ===========================

nextpnr-ecp5 0.11.1 numbers the edge clocks of a bank in the order in which
it creates the I/O logic cells and ignores any constraint on them. Left alone
it gives every transmit clock ECLK0, and both receive dividers of a side then
compete for CLKDIV1. ``lipper_io`` therefore passes the three transmit
outputs of radios 0 and 2 through DELAYG cells at zero taps, which makes
nextpnr create those cells first and delays clock and data alike. Every place
and route checks the table above after packing and stops with ``edge_clocks:
ERROR`` on a difference, and ``make io-plan`` fails if a PLL, ECLKSYNCB or
CLKDIVF lands off these sites.

PLL settings
~~~~~~~~~~~~

Each PLL is fixed to its corner by a BEL attribute. CPHASE = DIV - 1 with
FPHASE 0 is zero phase, each further CPHASE step delays an output by one VCO
period and each FPHASE step by 1/8 of one.

=================  ==================  ===========  =====================  =======  ====================  ==================================
PLL                Site                CLKI_DIV,    Feedback               VCO      CLKOP                 CLKOS
                                       PFD
=================  ==================  ===========  =====================  =======  ====================  ==================================
A, transmit left   X1/Y4/EHXPLL_UL     1, 25 MHz    CLKOP through          600 MHz  DIV 2, CPHASE 1:      DIV 4, CPHASE 3: 150 MHz at 0
                                                    ``tx_eclk[0]``,                 300 MHz at 0 degrees  degrees, dynamic steps
                                                    CLKFB_DIV 12
B, transmit right  X125/Y4/EHXPLL_UR   1, 25 MHz    CLKOP through          600 MHz  as PLL A              as PLL A
                                                    ``tx_eclk[2]``,
                                                    CLKFB_DIV 12
C, engine          X2/Y94/EHXPLL_LL    5, 5 MHz     CLKOP, CLKFB_DIV 18    450 MHz  DIV 5, CPHASE 4:      unused
                                                                                    90 MHz
D, SDRAM           X124/Y94/EHXPLL_LR  3, 8.333     CLKOP, CLKFB_DIV 16    800 MHz  DIV 6, CPHASE 5:      DIV 6, CPHASE 7: 133.33 MHz, 2.5 ns
                                       MHz                                          133.33 MHz at 0       (120 degrees) late
                                                                                    degrees
=================  ==================  ===========  =====================  =======  ====================  ==================================

Every FPHASE is 0. All four VCOs lie in the device's 400 to 800 MHz range,
which nextpnr checks, PLL D at the top of it. The PFD range (3.125 MHz
upward, from the family data sheet, sysCLOCK PLL timing) is not checked by
the tools.

The transmit PLLs take their feedback from the edge clock of radio 0 or 2,
so the edge clocks at the I/O cells are phase locked to the reference. Each
one-cycle request on ``tx_phase_step`` (index 0 left, 1 right) moves
``tx_clk_left`` or ``tx_clk_right`` by 1/8 VCO period (208 ps), later when
``tx_phase_dir`` is 0 and earlier when it is 1, so a 150 MHz period is 32
steps. You use it at bring-up to centre the SCLK-to-ECLK transfer of the
ODDRX2F cells (Interface timing budgets, Radio transmit links). A transmit
edge clock is never stopped, because that would also stop the PLL feedback.

The PLL applies a step on the falling edge of PHASESTEP. It needs PHASEDIR
settled at least 5 ns before that edge and PHASESTEP high for at least 5 ns.
Both figures are assumed. They come from the port notes of the Project
Trellis ``ecppll`` tool (dynamic phase adjustment inputs), not from the
device's sysCLOCK PLL user guide. ``lipper_clocks`` meets them in whole
engine cycles:

=========================  ====================================================
Engine edge                PLL pins of the requested side
=========================  ====================================================
n (request taken)          PHASEDIR takes ``tx_phase_dir``
n + 1                      PHASESTEP rises
n + 3                      PHASESTEP falls and the step is applied, 33 ns after
                           PHASEDIR changed and 22 ns after PHASESTEP rose
=========================  ====================================================

PHASEDIR then holds until the next request of that side. Both pins come
straight from registers without reset, so a reset during a step lets the
pulse end at the next engine edge with the direction unchanged. Requests
must be at least four engine cycles apart, which the register bus ensures,
and the RTL stops a simulation with ``lipper_clocks: phase step requested
while the previous step is in progress`` when they are not.

Reset plan
----------

Every domain has one reset, active low, asserted asynchronously and
released on the second clock edge after its source goes high
(``reset_sync``). The receive delay tap counts in the engine domain have a
reset of their own, from ``rst_n`` alone, because they must match the
DELAYF settings, which an engine reset leaves in place.

=======================================  =======================================  ========================================
Reset                                    Domain                                   Held while
=======================================  =======================================  ========================================
``tx_rst_n_left``, ``tx_rst_n_right``    ``tx_clk_left``, ``tx_clk_right``        ``rst_n`` is low or PLL A or B is
                                                                                  unlocked; it also holds the ODDRX2F
                                                                                  gearing of the side
``engine_rst_n``                         ``engine_clk``                           ``rst_n`` is low or PLL C is unlocked
``delay_rst_n``                          ``engine_clk``, receive delay tap        ``rst_n`` is low
                                         counts only
``sd_rst_n``                             ``sd_clk``                               ``rst_n`` is low or PLL D is unlocked
``host_rst_n``                           ``host_clk``                             ``rst_n`` is low; it is released only
                                                                                  while RXC runs
``rx_rst_n[r]``                          ``rx_clk[r]``                            the receive gearing of radio r is not
                                                                                  ready
=======================================  =======================================  ========================================

The receive gearing of each radio is started by ``gear_sync`` on the engine
clock, after ``engine_rst_n`` and again on every pulse of ``rx_restart[r]``.
It runs four steps of eight engine cycles (CLKDIVF and IDDRX2F in reset,
edge clock stopped, resets released with the clock stopped, clock
restarted), so the divider and both deserializers start on the same edge
clock cycle. ``rx_gear_ready[r]`` then rises and ``rx_rst_n[r]`` is released
two ``rx_clk[r]`` edges later. A pulse on ``rx_restart[r]`` asserts
``rx_rst_n[r]`` at once, even with the receive clock stopped. The toggles
that carry receive events, link status frames and the clock-alive signal to
the engine clock are not reset by it. They take ``engine_rst_n`` instead,
as their synchronized copies on the engine clock do, so the two sides are
only ever cleared together.

The units pair their own resets at each crossing (``reset_sync`` instances
in the link, SDRAM and host units, listed below), and what a reset of one
domain alone does is given in the specification (Resets).

The SDRAM I/O registers have no reset. The chip select, command and DQM
registers and the DQ output enable register start set from configuration,
so the SDRAM sees an inhibit command and a released bus until the controller
drives them, and CKE starts low.

Clock crossings
---------------

Every crossing between two clocks passes a synchronizer of ``rtl/common`` or
a FIFO built on them, as the crossing check of the flow recognises them (Place
and route flow, Clock crossing check). The PLL pins are crossings too. LOCK
changes on no fabric clock, so it reaches every register through a
synchronizer, and PHASESTEP and PHASEDIR are taken by the PLL on no fabric
clock, so they come straight from engine clock registers in the order given
under PLL settings.

The bound column names the routed limit the check applies, derived in the
Interface timing budgets (Clock crossings): T_d is one destination period,
and a gray pointer or other multi-bit group must also have a bit spread below
the shorter period. The 36-bit block RAM reads that nextpnr does not time are
timed by the check against the read clock period. Instance names are relative
to ``lipper_top``, with ``rx`` for ``gen_radio[r].u_link_rx``, ``tx`` for
``gen_radio[r].u_link_tx`` and side ``left`` for radios 0 and 1, ``right`` for
radios 2 and 3.

==================  ==================  ==================================  =====================================  ======================================
From                To                  What crosses                        Synchronizer, bound                    Instances
==================  ==================  ==================================  =====================================  ======================================
``engine_clk``      ``host_clk``        transmit buffer and descriptors,    ``bram_2clk_outreg`` block RAM and     ``u_host.u_tx_buffer``,
                                        receive buffer read pointer, port   ``async_fifo`` (inside the memory),    ``u_host.u_tx_desc_fifo``,
                                        awake, pair reset                   gray pointers and ``sync_bits``        ``u_host.u_rx_desc_fifo.u_rd2wr``,
                                                                            (d < T_d, spread), ``reset_sync``      ``u_host.u_rx_mac.u_rd_sync``,
                                                                            (none)                                 ``u_host.u_h_up_sync``,
                                                                                                                   ``u_host.u_h_pair``
``host_clk``        ``engine_clk``      receive buffer and descriptors,     ``bram_2clk_outreg`` block RAM and     ``u_host.u_rx_buffer``,
                                        transmit buffer read pointer,       ``async_fifo`` (inside the memory),    ``u_host.u_rx_desc_fifo``,
                                        error events, port awake, pair      gray pointers and ``sync_bits``        ``u_host.u_tx_desc_fifo.u_rd2wr``,
                                        reset                               (d < T_d, spread), ``pulse_sync``      ``u_host.u_request.u_tx_sync``,
                                                                            (d < T_d), ``reset_sync`` (none)       ``u_host.u_fcs_sync``,
                                                                                                                   ``u_host.u_bad_sync``,
                                                                                                                   ``u_host.u_drop_sync``,
                                                                                                                   ``u_host.u_e_up_sync``,
                                                                                                                   ``u_host.u_e_pair``
``engine_clk``      ``sd_clk``          commands, write-back data,          ``async_fifo`` and                     ``u_sdram.u_cmd_fifo``,
                                        completion read pointer, engine     ``bram_2clk_outreg`` block RAM         ``u_sdram.u_wb_even``,
                                        awake, pair reset                   (inside the memory), gray pointers     ``u_sdram.u_wb_odd``,
                                                                            and ``sync_bits`` (d < T_d, spread),   ``u_sdram.u_cpl_fifo.u_rd2wr``,
                                                                            ``reset_sync`` (none)                  ``u_sdram.u_eng_awake_sync``,
                                                                                                                   ``u_sdram.u_sd_pair``
``sd_clk``          ``engine_clk``      completions, fill data, command     ``async_fifo`` and dual-clock block    ``u_sdram.u_cpl_fifo``,
                                        read pointer, initialization done,  RAM (inside the memory, 36-bit read    ``u_sdram.u_fill_even``,
                                        SDRAM awake, pair reset             timed), gray pointers and              ``u_sdram.u_fill_odd``,
                                                                            ``sync_bits`` (d < T_d, spread),       ``u_sdram.u_cmd_fifo.u_rd2wr``,
                                                                            ``reset_sync`` (none)                  ``u_sdram.u_init_sync``,
                                                                                                                   ``u_sdram.u_sd_awake_sync``,
                                                                                                                   ``u_sdram.u_eng_pair``
``rx_clk[r]``       ``engine_clk``      received records, write pointer,    dual-clock block RAM (inside the       ``rx.fifo_mem``,
                                        CRC, overflow and framing event     memory, 36-bit read timed),            ``rx.u_engine.u_wr_sync``,
                                        toggles, link status, delay         ``sync_bits`` (d < T_d, spread)        ``rx.u_engine.u_event_sync``,
                                        acknowledge, clock alive                                                   ``rx.u_engine.u_status_sync``,
                                                                                                                   ``rx.u_engine.u_delay_ack_sync``,
                                                                                                                   ``u_supervisor.u_alive_sync``,
                                                                                                                   ``u_supervisor.u_status_sync``
``engine_clk``      ``rx_clk[r]``       FIFO read pointer, delay request    gray pointer in ``sync_bits`` (d <     ``rx.u_line.u_rd_sync``,
                                        and its tap counts, receive and     T_d, spread), ``sync_bits`` with       ``rx.u_line.u_delay_req_sync``,
                                        pointer resets, reset of the event  ``req/ack handshake data`` (d < T_d),  ``rx.u_line.u_hold_sync``,
                                        toggles, gearing reset              ``reset_sync`` (none), ``gear_sync``   ``rx.u_line.u_ptr_sync``,
                                                                            start-up reset (d < T_d, routed        ``rx.u_line.u_pair_sync``,
                                                                            netlist only)                          ``u_io.g_rx[r].u_rx_reset``,
                                                                                                                   ``u_io.g_rx[r].u_gear_sync``
``engine_clk``      ``tx_clk_<side>``   BA and retry queues, flush          ``link_frame_fifo`` with               ``tx.u_ba_queue``,
                                        request, transmit reset             ``bram_2clk_outreg`` block RAM         ``tx.u_retry_queue``,
                                                                            (inside the memory) and gray           ``tx.u_flush_sync``, ``tx.u_tx_rst``
                                                                            pointers, ``sync_bits`` (d < T_d,
                                                                            spread), ``reset_sync`` (none)
``tx_clk_<side>``   ``engine_clk``      queue read pointers, events, drop   gray pointers, ``pulse_sync``,         ``tx.u_ba_queue.u_rd2wr``,
                                        pointer, BA discard and answer      ``sync_bits`` (d < T_d, spread),       ``tx.u_retry_queue.u_rd2wr``,
                                        counts, flush acknowledge, data     ``reset_sync`` (none)                  ``tx.u_ev_ba``, ``tx.u_ev_retry``,
                                        mode, engine-side reset                                                    ``tx.u_drop_sync``,
                                                                                                                   ``tx.u_ba_discard_sync``,
                                                                                                                   ``tx.u_answer_sync``,
                                                                                                                   ``tx.u_flush_ack_sync``,
                                                                                                                   ``tx.u_mode_sync``, ``tx.u_eng_rst``
``tx_clk_<side>``   ``rx_clk[r]``       statistics request                  ``sync_bits`` (d < T_d)                ``rx.u_line.u_stat_req_sync``
``rx_clk[r]``       ``tx_clk_<side>``   statistics snapshot and its         ``sync_bits`` with ``req/ack           ``tx.u_stat_ack_sync``,
                                        acknowledge, lock states for        handshake data``, ``sync_bits`` (d <   ``tx.u_train_sync``
                                        training                            T_d, spread)
PLL A to D LOCK     ``engine_clk``      lock bits into STATUS [11:8]        ``sync_bits`` (none, asynchronous      ``u_host.u_regs.u_pll_lock_sync``
                                                                            source)
PLL A to D LOCK     ``tx_clk_<side>``,  domain resets                       ``reset_sync`` (none)                  ``u_clocks.u_tx_left_reset``,
                    ``engine_clk``,                                                                                ``u_clocks.u_tx_right_reset``,
                    ``sd_clk``                                                                                     ``u_clocks.u_engine_reset``,
                                                                                                                   ``u_clocks.u_sd_reset``
``engine_clk``      PLL A, B            PHASESTEP and PHASEDIR of a         registers driving the pins directly,   ``u_clocks.phase_step``,
                    PHASESTEP,          PLL_STEP request                    order in engine cycles (none,          ``u_clocks.phase_dir``
                    PHASEDIR                                                PHASEDIR 33 ns ahead of the applying
                                                                            edge where 5 ns is needed)
==================  ==================  ==================================  =====================================  ======================================

I/O cell interface
------------------

``lipper_io`` has the top-level pads under their port names and the internal
signals below, and ``lipper_clocks`` takes ``clk_25m``, ``rst_n`` and
``host_clk`` and drives the clocks and resets. Arrays indexed by radio are
packed (``logic [3:0][3:0] rx_lane0``, with ``rx_lane0[r]`` the nibble of
radio r). ``lipper_top`` must instantiate them as ``u_clocks`` and ``u_io``
and name the clock nets as in this document, because the LPF frequency
constraints use those names.

=============================================  ===============  ===================  ==========================================
Signal                                         Width            Domain               Meaning
=============================================  ===============  ===================  ==========================================
``rx_lane0[r]``, ``rx_lane1[r]``               4 each           ``rx_clk[r]``        nibble of data pair 0 or 1, IDDRX2F Q0 to
                                                                                     Q3, bit 0 received first
``rx_align[r][l]``                             1                ``rx_clk[r]``        a one-cycle pulse moves the nibble boundary
                                                                                     of lane l one bit later
``rx_delay_loadn[r][l]``,                      1 each           ``rx_clk[r]``        DELAYF of lane l: low LOADN reloads 0 taps,
``rx_delay_move[r][l]``,                                                             a rising MOVE steps one tap (about 25 ps),
``rx_delay_direction[r][l]``                                                         DIRECTION 0 adds delay and 1 removes it
``rx_delay_cflag[r][l]``                       1                ``rx_clk[r]``        the lane delay is at the end of its 128-tap
                                                                                     range in the chosen direction
``rx_clk_toggle[r]``                           1                ``rx_clk[r]``        ``rx_clk[r]`` divided by 16, low in reset;
                                                                                     synchronize it before use
``rx_restart[r]``, ``rx_gear_ready[r]``        1 each           ``engine_clk``       restart the receive gearing, gearing running
``tx_lane0[r]``, ``tx_lane1[r]``               4 each           ``tx_clk_left``      nibble of data pair 0 or 1, ODDRX2F D0 to
                                                                (radios 0, 1) or     D3, D0 sent first
                                                                ``tx_clk_right``
``sd_cke``, ``sd_cs_n``, ``sd_ras_n``,         1 each, but      ``sd_clk``           SDRAM command and address, registered in
``sd_cas_n``, ``sd_we_n``, ``sd_ba``,          ``sd_ba`` 2,                          the output cells
``sd_a``, ``sd_dqm``                           ``sd_a`` 12
``sd_dq_out``, ``sd_dq_oe``                    32, 1            ``sd_clk``           write data and its output enable,
                                                                                     registered in the output cells
``sd_dq_in``                                   32               ``sd_clk``           read data from the input registers
                                                                                     (Interface timing budgets, SDRAM at 133.33 MHz)
``gmii_rxd``, ``gmii_rx_dv``, ``gmii_rx_er``   8, 1, 1          ``host_clk``         received byte, low nibble from the RXC
                                                                                     rising edge, registered once
``gmii_txd``, ``gmii_tx_en``, ``gmii_tx_er``   8, 1, 1          ``host_clk``         byte to send, low nibble and TX_EN with TXC
                                                                                     high
``status_led``, ``host_irq_req``               3, 1             any                  drive ``led`` and ``host_irq`` directly
=============================================  ===============  ===================  ==========================================

The link supervisor crosses into each receive domain for ``rx_align`` and
the delay controls by its own handshake. The phase step inputs and
``rx_restart`` come from the engine domain.

