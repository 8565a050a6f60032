Interface timing budgets
========================

nextpnr times the paths inside each clock domain but not the pad paths, the
edge clock domains or the delay of the primary clock trees (it reports zero
delay for global clock nets). The external interfaces are therefore budgeted
by hand here. Every figure marked *assumed* is an estimate that must be
replaced by the device data sheet, the board simulation or a bring-up
measurement; the others follow from the design. All times are in ns unless
a table says otherwise.

Radio receive links
-------------------

Each radio sends two data pairs at 600 Mb/s and a 300 MHz forwarded clock.
The clock is edge aligned: every clock edge falls on a bit boundary. The FPGA
divides the clock by two for ``rx_clk[r]``, samples each lane on both edges of
the edge clock in an IDDRX2F and centers each lane in its eye with its own
DELAYF, which the link supervisor trains. Word alignment is then done per lane
with ``rx_align``.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
     - Source
   * - Unit interval
     - 1667
     - 600 Mb/s
   * - IDDRX2F setup plus hold at the pin
     - 640
     - 320 each, the vendor's figure for a centered GDDRX2 receiver at 400 MHz
       (the vendor's ECP5 high-speed I/O interface technical note, timing analysis); *assumed*
       to hold at 300 MHz
   * - Transmitter clock-to-data skew, both directions
     - 320
     - plus and minus 160, *assumed* equal to the FPGA's own transmitter
   * - Board skew, clock against data, both directions
     - 100
     - plus and minus 50, *assumed* (about 7 mm of length mismatch)
   * - Jitter of data against the forwarded clock, peak to peak
     - 150
     - *assumed*
   * - DELAYF step, quantization of the centre
     - 25
     - one tap of about 25 ps, *assumed*
   * - Drift of clock path against data path after training, both directions
     - 200
     - plus and minus 100 over voltage and temperature, *assumed*
   * - Margin
     - 232
     - plus and minus 116 around the trained centre

The lane delay has 128 taps (about 3.2 ns), so it covers almost two unit
intervals. Whatever the offset between the edge clock tree and the data input
path, the supervisor can therefore place the sample point in the centre of
an eye. If the drift figure proves larger, the supervisor can retrain a lane
from the link status frames without a loss of link.

Each ``rx_align`` pulse moves the nibble boundary of its lane by one bit;
four pulses return to the starting alignment. The simulation model of IDDRX2F
implements the one-bit move. The move of the real cell is taken from the
vendor's description of word alignment and has not been measured on the
device.

Radio transmit links
--------------------

The FPGA sends the same format it receives. Data and clock of a radio come
from ODDRX2F cells on one edge clock, the clock with the pattern 1010, so the
clock rises at the first and third bit of each nibble and every clock edge
falls on a bit boundary. The radio's receiver centers its own sample point.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
     - Source
   * - Clock-to-data skew at the FPGA pins
     - plus and minus 160
     - tDIA and tDIB of an aligned GDDRX2 transmitter at 400 MHz (High-Speed
       I/O Interface, timing analysis), *assumed* at 300 MHz
   * - Board skew, clock against data
     - plus and minus 50
     - *assumed*
   * - Extra delay on radios 0 and 2
     - same on clock and data
     - zero-tap DELAYG on all three pins

The ODDRX2F cells load each nibble from ``tx_clk_left`` or ``tx_clk_right``
into the 300 MHz edge clock domain. Both clocks come from one PLL, but the
150 MHz clock reaches the cells through a primary clock tree whose delay is
not known, so the transfer point is set at bring-up: step the CLKOS phase of
the side's PLL through all 32 positions of 208 ps (``tx_phase_step``), note
the positions at which the radios report CRC errors or loss of lock, and
settle in the middle of the passing range. The passing range of the transfer
is not known from the tools and has to be measured.

SDRAM at 133.33 MHz
-------------------

Every SDRAM signal is registered in its I/O cell on ``sd_clk``. The SDRAM
clock pin is driven by an ODDRX1F on ``sd_pin_clk``, which PLL D places 2.5 ns
(two VCO periods, 120 degrees) after ``sd_clk``. The clock therefore reaches
the SDRAM 2.5 ns after the command and address it registers, and the read data
is captured in the input registers on the second ``sd_clk`` edge after the
SDRAM clock edge that launches it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - tCK
     - 7.5
     - 133.33 MHz
   * - Access time from clock, CL = 3 (tAC)
     - 5.4 maximum
     - SDRAM, *assumed*
   * - Output hold from clock (tOH)
     - 2.5 minimum
     - SDRAM, *assumed*
   * - Input setup and hold at the SDRAM (tIS, tIH)
     - 1.5, 0.8
     - SDRAM, *assumed*
   * - FPGA output delay, register to pad, LVCMOS33 fast slew (tOUT)
     - 2.0 to 3.5
     - *assumed*
   * - FPGA input delay, pad to input register (tIN)
     - 0.8 to 1.6
     - *assumed*
   * - Input register setup and hold (tSU, tH)
     - 0.3, 0.6
     - *assumed*
   * - Board flight time, each way (tF)
     - 0.4 to 0.6
     - *assumed*
   * - Output skew, clock pin against command pins, including board
     - 0.5
     - *assumed*
   * - Skew between the ``sd_clk`` and ``sd_pin_clk`` trees (g)
     - 0.2
     - *assumed*
   * - Clock-out phase (phi)
     - 2.5
     - PLL D CLKOS

Command, address and write data at the SDRAM:

* setup = phi - output skew - g = 2.5 - 0.5 - 0.2 = 1.8, against tIS 1.5,
  margin 0.3;
* hold = tCK - phi - output skew - g = 7.5 - 2.5 - 0.7 = 4.3, against tIH 0.8,
  margin 3.5.

Read data, launched by SDRAM clock edge k and captured on the ``sd_clk`` edge
two periods after the ``sd_clk`` edge that produced clock edge k:

* setup = 2 tCK - (phi + tOUT max + 2 tF max + tAC + tIN max) - g - tSU
  = 15 - (2.5 + 3.5 + 1.2 + 5.4 + 1.6) - 0.2 - 0.3 = 0.3;
* hold = (phi + tOUT min + 2 tF min + tCK + tOH + tIN min) - 2 tCK - g - tH
  = (2.5 + 2.0 + 0.8 + 7.5 + 2.5 + 0.8) - 15 - 0.2 - 0.6 = 0.3.

The read window allows phi from 2.2 to 2.8 ns, and the command setup needs
phi of at least 2.2 ns, so 2.5 ns sits in the middle of both. If the board or
the device figures differ, you move phi with CLKOS_CPHASE and CLKOS_FPHASE of
PLL D in steps of 1.25 ns and 0.156 ns.

Read latency
~~~~~~~~~~~~

A READ command that the controller drives on ``sd_cs_n``, ``sd_ras_n``,
``sd_cas_n``, ``sd_we_n``, ``sd_ba`` and ``sd_a`` during ``sd_clk`` cycle c
delivers its first word on ``sd_dq_in`` during cycle c + 5, so the controller
registers it on the rising edge that ends cycle c + 5. One cycle is the output
register, two are the CAS latency less the edge after which the SDRAM drives
the first word, and two are the capture point above. Each further word of the burst follows one cycle later. Write data on
``sd_dq_out`` with ``sd_dq_oe`` high goes out through the same output
registers as the command, so you present it in the same cycle as the WRITE
command. The output enable changes at the same edge as the data it belongs to.

In RTL simulation the pads and the board have no delay, and the input
registers take each word 12.5 ns after the ``sdram_clk`` pin edge that
launched it. A behavioural SDRAM that changes its read data once per word is
captured as in hardware when it changes between 5.0 and 12.5 ns after each of
its clock edges. One that models tAC and tOH must add the round trip that the
pads and the board would add (tOUT + 2 tF + tIN, 3.6 to 6.3 ns, 4.9 nominal)
to both; any added delay from 2.5 to 7.1 ns works.

RGMII
-----

The host port runs on RXC. The host transmits RXC edge aligned with RXD and
RX_CTL, with its internal transmit clock delay switched off. RXC enters on
``PCLKT0_0``, drives a primary clock and clocks the IDDRX1F cells of the data
pins, so the delay of the clock tree gives the sample point. The FPGA
transmits TXC edge aligned with TXD and TX_CTL, from ODDRX1F cells on
``host_clk``, and the host receiver adds the clock delay.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Bit time at 125 MHz, both edges
     - 4.0
     - RGMII
   * - Host transmitter skew, data against RXC
     - plus and minus 0.5
     - RGMII limit, *assumed* to be what the host meets
   * - Board skew, each direction
     - plus and minus 0.1
     - *assumed*
   * - Clock tree delay minus data input delay at the IDDRX1F
     - 1.2 to 2.6
     - *assumed*, not reported by nextpnr
   * - IDDRX1F setup and hold
     - 0.3, 0.6
     - *assumed*
   * - FPGA transmit skew, TXC against TXD and TX_CTL, at the pins
     - plus and minus 0.3
     - same bank and cell type, *assumed*
   * - Host receiver clock delay
     - 1.5 to 2.0
     - *assumed*
   * - Host receiver setup and hold
     - 1.0, 1.0
     - RGMII, *assumed*

Receive from the host:

* setup = 1.2 - 0.5 - 0.1 - 0.3 = 0.3;
* hold = 4.0 - 2.6 - 0.5 - 0.1 - 0.6 = 0.2.

Transmit to the host:

* setup at the host = 1.5 - 0.3 - 0.1 = 1.1, against 1.0, margin 0.1;
* hold at the host = 4.0 - 2.0 - 0.3 - 0.1 = 1.6, against 1.0, margin 0.6.

The receive margins rest on an unmeasured clock tree delay. If they prove too
small, the fallback is a fixed DELAYG on the five receive data pins; its
placement in the top bank has not been tried with nextpnr. ``gmii_rxd[3:0]``
and ``gmii_rx_dv`` carry what was on the pins at RXC rising edge k,
``gmii_rxd[7:4]`` what was there at the falling edge after it, and
``gmii_rx_er`` is RX_CTL of the rising edge XOR RX_CTL of the falling edge.
They are valid in ``host_clk`` cycle k + 2. A byte on ``gmii_txd`` in cycle m
is on the pins from rising edge m + 1, low nibble first with TXC high.

Clock crossings
---------------

nextpnr does not time a path between two unrelated clocks, so the crossing
check of the flow bounds each crossing's routed delay d: the latest arrival
at the capture pin, from the launch clock edge, relative to the earliest
capture clock edge. T_d is the destination period, T_s the source period.
The synchronizers of the design are listed in the pin, clock and reset plan,
Clock crossings.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Bound
     - Reason
   * - ``sync_bits`` level, ``pulse_sync`` toggle, ``gear_sync`` reset
     - d < T_d
     - a change launched at t = 0 reaches the ``meta`` flip-flop at the first
       destination edge after d and the output one edge later, so every
       latency in destination cycles that the design counts holds
   * - ``reset_sync``
     - none, d is listed
     - assertion is asynchronous and the release only starts the domain;
       no logic counts the cycles from a reset source to the release, so a
       slow release starts the domain one edge later than the reset plan's
       second edge and nothing else changes
   * - gray pointer and other multi-bit ``sync_bits`` group
     - spread < min(T_s, T_d), and d < T_d for each bit
     - the pointer changes at most once per source cycle, and its bits must
       not be captured from two different changes
   * - ``req/ack handshake data``
     - d < T_d
     - data and request (or acknowledge) leave on the same source edge, and
       the capture register loads at least two destination edges after the
       request reaches ``meta`` (``meta``, output register, capture), so
       d < 2 T_d - setup would do. One period leaves the margin for a capture
       decoded from a state register.
   * - block RAM, LUT RAM of a FIFO
     - none routed
     - the data crosses inside the memory and is read at least two
       destination cycles after its write pointer, which is bounded as above

At 90 MHz T_d is 11.1 ns, at 125 MHz 8.0 ns, at 133.33 MHz 7.5 ns and at
150 MHz 6.67 ns. The delays come from nextpnr's single corner and include the
assumed network skews of the hold check for bits that span several tiles.

Simulation
----------

The primitive models have no pad or clock tree delay. A testbench agent must
therefore not change data at the same instant as the clock that samples it:
the RGMII host agent presents RXD and RX_CTL about 2 ns after each RXC edge,
and the radio link agents either skew their data against the forwarded clock
or leave the first delay setting to the training, because at zero taps a lane
and its clock change together.
