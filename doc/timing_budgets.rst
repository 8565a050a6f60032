Interface timing budgets
========================

nextpnr does not time the pad paths, the edge clock domains or the primary
clock trees (it gives global clock nets zero delay), so the external
interfaces are budgeted here by hand. A figure marked *assumed* must be
replaced by the device data sheet, a board simulation or a bring-up
measurement. The others follow from the design. Times are in ns unless a
table says otherwise.

Radio receive links
-------------------

Each radio sends two data pairs at 600 Mb/s with an edge-aligned 300 MHz
forwarded clock. Each lane is sampled on both edges of the edge clock in an
IDDRX2F, centred in its eye by its own DELAYF, which the link supervisor
trains, and word-aligned with ``rx_align``.

========================================================  ====  ==============================
Item                                                      ps    Source
========================================================  ====  ==============================
Unit interval                                             1667  600 Mb/s
IDDRX2F setup plus hold at the pin                        640   320 each, the vendor's figure
                                                                for a centred GDDRX2 receiver
                                                                at 400 MHz (ECP5 high-speed
                                                                I/O interface technical note,
                                                                timing analysis), *assumed* to
                                                                hold at 300 MHz
Transmitter clock-to-data skew, both directions           320   plus and minus 160, *assumed*
                                                                equal to the FPGA's own
                                                                transmitter
Board skew, clock against data, both directions           100   plus and minus 50 (about 7 mm
                                                                of length mismatch), *assumed*
Jitter of data against the forwarded clock, peak to peak  150   *assumed*
DELAYF step, quantization of the centre                   25    one tap of about 25 ps,
                                                                *assumed*
Drift of clock path against data path after training      200   plus and minus 100 over
                                                                voltage and temperature,
                                                                *assumed*
Margin                                                    232   plus and minus 116 around the
                                                                trained centre
========================================================  ====  ==============================

The lane delay has 128 taps (about 3.2 ns), almost two unit intervals, so
the sample point can be centred whatever the offset between the edge clock
tree and the data path. Each ``rx_align`` pulse moves the nibble boundary of
its lane by one bit, and four pulses return to the start. The IDDRX2F model
implements this move, which is taken from the vendor's description of word
alignment and not measured.

Radio transmit links
--------------------

Data and clock of a radio come from ODDRX2F cells on one edge clock, the
clock driven with the pattern 1010, so every clock edge falls on a bit
boundary. The radio's receiver centres its own sample point.

===================================  ======================  ==============================
Item                                 ps                      Source
===================================  ======================  ==============================
Clock-to-data skew at the FPGA pins  plus and minus 160      tDIA and tDIB of an aligned
                                                             GDDRX2 transmitter at 400 MHz
                                                             (High-Speed I/O Interface,
                                                             timing analysis), *assumed* at
                                                             300 MHz
Board skew, clock against data       plus and minus 50       *assumed*
Extra delay on radios 0 and 2        same on clock and data  zero-tap DELAYG on all three
                                                             pins
===================================  ======================  ==============================

The ODDRX2F cells load each nibble from ``tx_clk_left`` or ``tx_clk_right``
into the 300 MHz edge clock domain. The delay of the 150 MHz primary clock
tree is not known, so you set the transfer point at bring-up. Step the CLKOS
phase of the side's PLL through all 32 positions of 208 ps
(``tx_phase_step``), note where the radios report CRC errors or loss of lock,
and settle in the middle of the passing range.

SDRAM at 133.33 MHz
-------------------

Every SDRAM signal is registered in its I/O cell on ``sd_clk``. The clock pin
is driven by an ODDRX1F on ``sd_pin_clk``, which PLL D places 2.5 ns (two VCO
periods, 120 degrees) after ``sd_clk``. Read data is captured on the second
``sd_clk`` edge after the SDRAM clock edge that launches it.

=============================================================  ===========  ==============================
Figure                                                         Value        Source
=============================================================  ===========  ==============================
tCK                                                            7.5          133.33 MHz
Access time from clock, CL = 3 (tAC)                           5.4 maximum  SDRAM, *assumed*
Output hold from clock (tOH)                                   2.5 minimum  SDRAM, *assumed*
Input setup and hold at the SDRAM (tIS, tIH)                   1.5, 0.8     SDRAM, *assumed*
FPGA output delay, register to pad, LVCMOS33 fast slew (tOUT)  2.0 to 3.5   *assumed*
FPGA input delay, pad to input register (tIN)                  0.8 to 1.6   *assumed*
Input register setup and hold (tSU, tH)                        0.3, 0.6     *assumed*
Board flight time, each way (tF)                               0.4 to 0.6   *assumed*
Output skew, clock pin against command pins, board included    0.5          *assumed*
Skew between the ``sd_clk`` and ``sd_pin_clk`` trees (g)       0.2          *assumed*
Clock-out phase (phi)                                          2.5          PLL D CLKOS
=============================================================  ===========  ==============================

Command, address and write data at the SDRAM:

* setup = phi - output skew - g = 2.5 - 0.5 - 0.2 = 1.8, against tIS 1.5,
  margin 0.3
* hold = tCK - phi - output skew - g = 7.5 - 2.5 - 0.7 = 4.3, against tIH 0.8,
  margin 3.5

Read data launched by SDRAM clock edge k and captured two ``sd_clk``
periods after the edge that produced k:

* setup = 2 tCK - (phi + tOUT max + 2 tF max + tAC + tIN max) - g - tSU
  = 15 - (2.5 + 3.5 + 1.2 + 5.4 + 1.6) - 0.2 - 0.3 = 0.3
* hold = (phi + tOUT min + 2 tF min + tCK + tOH + tIN min) - 2 tCK - g - tH
  = (2.5 + 2.0 + 0.8 + 7.5 + 2.5 + 0.8) - 15 - 0.2 - 0.6 = 0.3

The read window allows phi from 2.2 to 2.8 ns and the command setup needs at
least 2.2 ns, so 2.5 ns sits in the middle of both. If the board or device
figures differ, you move phi with CLKOS_CPHASE and CLKOS_FPHASE of PLL D in
steps of 1.25 ns and 0.156 ns.

Read latency
~~~~~~~~~~~~

A READ that the controller drives on ``sd_cs_n``, ``sd_ras_n``, ``sd_cas_n``,
``sd_we_n``, ``sd_ba`` and ``sd_a`` in ``sd_clk`` cycle c delivers its first
word on ``sd_dq_in`` in cycle c + 5, registered on the edge that ends that
cycle: one cycle of output register, two of CAS latency less the edge after
which the SDRAM drives, and two of capture. Each further word follows one
cycle later. Write data on ``sd_dq_out`` with ``sd_dq_oe`` high uses the same
output registers as the command, so you present it in the cycle of the WRITE.
The output enable changes at the same edge as its data.

In RTL simulation the pads and board have no delay, and the input registers
take each word 12.5 ns after the ``sdram_clk`` pin edge that launched it. A
behavioural SDRAM that changes its read data once per word is captured as
in hardware when it changes between 5.0 and 12.5 ns after each clock edge. A
model of tAC and tOH must add the round trip of pads and board (tOUT + 2 tF +
tIN, 3.6 to 6.3 ns, 4.9 nominal) to both, and any added delay from 2.5 to
7.1 ns works.

RGMII
-----

The host port runs on RXC, which the host sends edge aligned with RXD and
RX_CTL. RXC enters on ``PCLKT0_0`` and drives a primary clock into the
IDDRX1F cells, so the clock tree delay sets the sample point. The FPGA sends
TXC edge aligned with TXD and TX_CTL from ODDRX1F cells on ``host_clk``, and
the host receiver adds the clock delay.

===========================================================  ==================  ==============================
Figure                                                       Value               Source
===========================================================  ==================  ==============================
Bit time at 125 MHz, both edges                              4.0                 RGMII
Host transmitter skew, data against RXC                      plus and minus 0.5  RGMII limit, *assumed* to be
                                                                                 what the host meets
Board skew, each direction                                   plus and minus 0.1  *assumed*
Clock tree delay minus data input delay at the IDDRX1F       1.2 to 2.6          *assumed*, not reported by
                                                                                 nextpnr
IDDRX1F setup and hold                                       0.3, 0.6            *assumed*
FPGA transmit skew, TXC against TXD and TX_CTL, at the pins  plus and minus 0.3  same bank and cell type,
                                                                                 *assumed*
Host receiver clock delay                                    1.5 to 2.0          *assumed*
Host receiver setup and hold                                 1.0, 1.0            RGMII, *assumed*
===========================================================  ==================  ==============================

=====================  =============================================  ==============================
Direction              Setup                                          Hold
=====================  =============================================  ==============================
Receive from the host  1.2 - 0.5 - 0.1 - 0.3 = 0.3                    4.0 - 2.6 - 0.5 - 0.1 - 0.6 =
                                                                      0.2
Transmit to the host   1.5 - 0.3 - 0.1 = 1.1, margin 0.1 against 1.0  4.0 - 2.0 - 0.3 - 0.1 = 1.6,
                                                                      margin 0.6 against 1.0
=====================  =============================================  ==============================

The receive margins rest on an unmeasured clock tree delay. If they prove
too small, the fallback is a fixed DELAYG on the five receive data pins,
whose placement in the top bank has not been tried with nextpnr.
``gmii_rxd[3:0]`` and ``gmii_rx_dv`` carry the pins at RXC rising edge k,
``gmii_rxd[7:4]`` the pins at the falling edge after it, and ``gmii_rx_er``
is RX_CTL of the rising edge XOR RX_CTL of the falling edge, all valid in
``host_clk`` cycle k + 2. A byte on ``gmii_txd`` in cycle m is on the pins
from rising edge m + 1, low nibble first with TXC high.

Clock crossings
---------------

nextpnr does not time paths between unrelated clocks, so the crossing check
of the flow bounds each crossing's routed delay d, the latest arrival at the
capture pin from the launch edge relative to the earliest capture edge. T_d
is the destination period and T_s the source period. The crossings are
listed in the Pin, clock and reset plan (Clock crossings).

===============================================================  ================================================  ==============================
Crossing                                                         Bound                                             Reason
===============================================================  ================================================  ==============================
``sync_bits`` level, ``pulse_sync`` toggle, ``gear_sync`` reset  d < T_d                                           the change reaches ``meta`` at
                                                                                                                   the first destination edge
                                                                                                                   after d and the output one
                                                                                                                   edge later, so every latency
                                                                                                                   counted in destination cycles
                                                                                                                   holds
``reset_sync``                                                   none, d is listed                                 assertion is asynchronous, and
                                                                                                                   no logic counts cycles from a
                                                                                                                   reset source to the release,
                                                                                                                   so a slow release only starts
                                                                                                                   the domain one edge later
gray pointer and other multi-bit ``sync_bits`` group             spread < min(T_s, T_d), and d < T_d for each bit  the pointer changes at most
                                                                                                                   once per source cycle, and its
                                                                                                                   bits must not be captured from
                                                                                                                   two different changes
``req/ack handshake data``                                       d < T_d                                           data and request leave on one
                                                                                                                   source edge and the capture
                                                                                                                   loads at least two destination
                                                                                                                   edges after the request
                                                                                                                   reaches ``meta``, so d < 2 T_d
                                                                                                                   - setup would do. One period
                                                                                                                   leaves margin for a capture
                                                                                                                   decoded from a state register.
block RAM, LUT RAM of a FIFO                                     none routed                                       the data crosses inside the
                                                                                                                   memory and is read at least
                                                                                                                   two destination cycles after
                                                                                                                   its write pointer, which is
                                                                                                                   bounded as above
PLL LOCK into ``sync_bits`` or ``reset_sync``                    none, d is listed                                 LOCK has no launch clock, so
                                                                                                                   no arrival can be bounded
                                                                                                                   against one, and the
                                                                                                                   synchronizer takes it at any
                                                                                                                   time
engine-clock register to PHASESTEP or PHASEDIR                   d < T of the PLL's reference clock (40 ns)        the PLL samples both pins,
                                                                                                                   and PHASEDIR is set one
                                                                                                                   engine cycle before PHASESTEP
                                                                                                                   rises, which stays high two
                                                                                                                   engine cycles, so neither pin
                                                                                                                   changes within the bound of
                                                                                                                   the other
===============================================================  ================================================  ==============================

T_d is 11.1 ns at 90 MHz, 8.0 ns at 125 MHz, 7.5 ns at 133.33 MHz and
6.67 ns at 150 MHz. The delays come from nextpnr's single corner and include
the hold check's assumed network skew for bits that span several tiles.

Simulation
----------

The primitive models have no pad or clock tree delay, so a testbench agent
must not change data at the instant of the clock that samples it. The RGMII
host agent presents RXD and RX_CTL about 2 ns after each RXC edge, and the
radio agents skew their data against the forwarded clock or leave the first
delay setting to training, because at zero taps a lane and its clock change
together.
