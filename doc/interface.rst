lipper-ba interface
===================

The image connects to four radios, one SDRAM, the host processor and a 25 MHz
oscillator. This document gives what you see at those pins and in the
registers, which is enough to verify the image without its internals. The
behaviour behind the pins is defined in the specification, the pins and banks
in the Pin, clock and reset plan, and the timing at every pin in the
Interface timing budgets.

Ports
-----

Each LVDS pair is one port, named by its positive pin. Radio ports exist for
r = 0 to 3. Signals are active high unless the name ends in ``_n``. The
timing column names the section of the Interface timing budgets that holds
the figures.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Standard
     - Timing
     - Use
   * - ``clk_25m``
     - in
     - 1
     - LVCMOS25
     - none, PLL input
     - reference of all four PLLs
   * - ``rst_n``
     - in
     - 1
     - LVCMOS25
     - asynchronous
     - board reset, low active
   * - ``led``
     - out
     - 3
     - LVCMOS25
     - untimed
     - [0] all four PLLs locked, [1] all four links in data mode, [2] SDRAM
       initialized
   * - ``radio<r>_rx_clk``
     - in
     - 1
     - LVDS
     - Radio receive links
     - forwarded 300 MHz link clock, edge aligned with the data
   * - ``radio<r>_rx_d``
     - in
     - 2
     - LVDS
     - Radio receive links
     - link data, 600 Mb/s per pair
   * - ``radio<r>_tx_clk``
     - out
     - 1
     - LVDS
     - Radio transmit links
     - forwarded 300 MHz link clock, edge aligned with the data
   * - ``radio<r>_tx_d``
     - out
     - 2
     - LVDS
     - Radio transmit links
     - link data, 600 Mb/s per pair
   * - ``sdram_clk``
     - out
     - 1
     - LVCMOS33
     - SDRAM at 133.33 MHz
     - SDRAM clock, 2.5 ns after the controller's clock
   * - ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``,
       ``sdram_we_n``
     - out
     - 1 each
     - LVCMOS33
     - SDRAM at 133.33 MHz
     - clock enable and command
   * - ``sdram_dqm``
     - out
     - 1
     - LVCMOS33
     - SDRAM at 133.33 MHz
     - all four byte masks
   * - ``sdram_ba``, ``sdram_a``
     - out
     - 2, 12
     - LVCMOS33
     - SDRAM at 133.33 MHz
     - bank, row and column address
   * - ``sdram_dq``
     - inout
     - 32
     - LVCMOS33
     - SDRAM at 133.33 MHz, Read latency
     - data
   * - ``rgmii_rxc``
     - in
     - 1
     - LVCMOS33
     - RGMII
     - 125 MHz receive clock from the host, also the clock of the whole host
       port
   * - ``rgmii_rx_ctl``, ``rgmii_rxd``
     - in
     - 1, 4
     - LVCMOS33
     - RGMII
     - receive control and data
   * - ``rgmii_txc``
     - out
     - 1
     - LVCMOS33
     - RGMII
     - transmit clock, ``rgmii_rxc`` forwarded
   * - ``rgmii_tx_ctl``, ``rgmii_txd``
     - out
     - 1, 4
     - LVCMOS33
     - RGMII
     - transmit control and data
   * - ``host_irq``
     - out
     - 1
     - LVCMOS33
     - untimed, changes on the engine clock
     - level, high while an enabled IRQ_STATUS bit is set

The design uses internal clocks that do not appear at a port: the 150 MHz
receive clocks (the forwarded clock divided by two), the 150 MHz transmit
clock of each side, the 300 MHz transmit edge clock of each bank, and the
90 MHz engine clock. Their sources are given in the Pin, clock and reset
plan. At the boundary a link is timed by its 300 MHz clock alone.

Reset and link down
~~~~~~~~~~~~~~~~~~~

Every clock domain has its own reset, and what a reset of one domain alone
does is given in the specification (Resets). ``rst_n`` asserts every reset
at once, and each domain leaves reset on the second edge of its clock after
``rst_n`` is high and its PLL is locked. The receive domains leave reset
after the engine clock, once their gearing has started, and the host domain
only while ``rgmii_rxc`` runs (Pin, clock and reset plan, Reset plan). The table
gives what each output drives.

.. list-table::
   :header-rows: 1

   * - Port
     - From configuration and in reset
     - While the link is down or the radio disabled
   * - ``led[0]``
     - follows the PLL locks, whatever the resets
     -
   * - ``led[1]``
     - low while the engine clock is in reset
     - low while any link is out of data mode
   * - ``led[2]``
     - low from configuration until the SDRAM initialization has ended,
       again from an sdram_clk reset until the sequence after it has ended,
       and while the engine clock is in reset
     -
   * - ``radio<r>_tx_clk``, ``radio<r>_tx_d``
     - held at a constant level with no clock edges while the transmit clock
       of the side is in reset. After the release the transmitter sends idle
       bytes until the engine clock is also out of reset, and then starts
       with TS1.
     - training words, with TS2 reporting no lock while the receiver of
       radio r is not locked, and always while the radio is disabled. BA and
       retry frames made by the engine are not sent (Link drop below).
   * - ``radio<r>_rx_clk``, ``radio<r>_rx_d``
     - ignored while the receive side is held in reset
     - ignored while held. A clock counts as present after 32 toggles of its
       divided clock, none more than 64 engine cycles after the one before
       (specification, Link loss, flush and retrain).
   * - ``sdram_clk``
     - runs whenever the SDRAM PLL runs, in reset too
     -
   * - ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``,
       ``sdram_dqm``
     - high from configuration and in reset (see SDRAM)
     -
   * - ``sdram_cke``
     - low from configuration and in reset (see SDRAM)
     -
   * - ``sdram_ba``, ``sdram_a``
     - zero in reset (see SDRAM)
     -
   * - ``sdram_dq``
     - not driven
     -
   * - ``rgmii_txc``
     - runs whenever ``rgmii_rxc`` runs, in reset too
     -
   * - ``rgmii_tx_ctl``, ``rgmii_txd``
     - low from the first ``rgmii_rxc`` edge while the host or engine clock
       is in reset. With ``rgmii_rxc`` stopped they keep their level. A response being sent
       is cut short, and the host sees a bad FCS.
     -
   * - ``host_irq``
     - low while the engine clock is in reset, and kept through a reset of
       the host clock alone
     -

Radio links
-----------

Each direction of a link has one clock pair and two data pairs, and data
changes on both edges of the clock. The byte lanes, the frame format, the
fields of every frame type, the training words and the lock rules are those
of the specification (Link format). The receiver does not rely on the phase
of the byte or nibble boundary against the clock, because training finds it
with bit slip and lane deskew. Each lane of a receive link has its own input
delay, which you set over DELAY_STEP (specification, Receive delay).

The FPGA transmit clock and data of one side (radios 0 and 1 on the left,
2 and 3 on the right) come from that side's PLL. You step the phase of the
side's transmit clock over PLL_STEP to center the output gearing at
bring-up (Interface timing budgets, Radio transmit links).

Frames from the radio
~~~~~~~~~~~~~~~~~~~~~

A locked receiver in data mode takes each frame from the radio as the table
gives. Everything received while the receiver is not locked serves only for
alignment and lock.

.. list-table::
   :header-rows: 1

   * - Received
     - Action
     - Counter
   * - idle or training byte between frames
     - none. A TS2 reporting no lock takes the link down at the next frame
       boundary.
     -
   * - any other byte between frames
     - framing error. 16 in one interval of 256 cycles lose lock.
     - CR_FRAMING_ERR
   * - frame with a bad CRC
     - dropped. Four frames in a row that end with a bad CRC or an unknown
       type lose lock.
     - CR_CRC_ERR
   * - CRC-good frame of an unknown type
     - dropped, framing error
     - CR_FRAMING_ERR
   * - CRC-good frame of a type the FPGA sends (0x11 to 0x13)
     - read from the receive FIFO and discarded
     - CR_FRAMING_ERR
   * - CRC-good frame of a known type with the receive FIFO full (129
       records)
     - dropped
     - CR_FIFO_OVF
   * - frame cut by a link drop
     - dropped
     - CR_PARTIAL_DROP
   * - link status
     - restarts the status watch, and no other action. No CRC-good link
       status frame for 5,120 engine cycles takes the link down.
     -
   * - recipient or originator record
     - checked in the order of the specification (Record outcomes). A base
       SN that is not a multiple of 64, a closed or bad window, a wrong key
       or role, and a record with no bit inside the window change nothing.
       Only the last flag of such a record still takes effect.
     - CR_RECORDS, CR_STALE, CR_CLOSED, CR_KEY_MISMATCH
   * - trigger schedule with a count of 0 or above 16, or a length code
       above 4
     - discarded
     - CR_FRAMING_ERR
   * - valid trigger schedule
     - opens an exchange and protects its windows (specification, Trigger
       tracker). With both slots in use, the older exchange that has not
       ended is aborted. With both slots ended and waiting for their BA, the
       schedule is counted and waits, and every frame behind it waits in the
       receive FIFO, until one of them is answered.
     - CR_TRIGGERS, CR_ABORT_SUPER
   * - valid trigger schedule with the ID of an open exchange
     - the open exchange is aborted and the new one opened
     - CR_TRIGGERS, CR_ABORT_SUPER
   * - exchange end, or a record with the last flag, for an open exchange
     - ends the exchange, and an open exchange of the radio scheduled before
       it is aborted
     - CR_ABORT_SUPER
   * - exchange end, or a record with the last flag, for an ID that is not
       open, for example one that comes before its schedule
     - the end is ignored. The record itself is still checked and applied.
       An exchange opened by a later schedule with that ID waits for its own
       end.
     -
   * - record of an exchange that has been answered or aborted
     - applied to its window, no BA
     -
   * - no record for an open exchange within ABORT_INTERVAL of its schedule
       or of its latest record
     - the exchange is aborted, no BA
     - CR_ABORT_TIME

The receiver passes framing errors on at most once every 8 receive cycles
and holds at most 63, so a link that locks and loses lock over and over can
count fewer than it received (specification, Counters).

Frames to the radio
~~~~~~~~~~~~~~~~~~~

In data mode the transmitter sends link status, BA and retry frames and fills
the rest with idle bytes. It picks each frame two bytes before its sync byte
in the order of the specification (Framer), and a frame once started is
never broken, except by a reset of the side's transmit clock. You can rely
on the following:

* On entering data mode the transmitter sends three idle bytes and then a
  link status frame. Link status frames start at most 4,036 cycles apart
  (specification, Training), and carry the fields of the specification (Link
  status).
* The BA frames of one exchange are the station frames and continue frames
  of the specification (BA station and BA continue), with the stations in
  schedule order, each followed by its continue frames. Under the conditions
  of Response deadline below they follow each other with no idle byte or
  other frame between them. The station status is as the specification gives
  (BA builder). Exchanges of one radio are answered one at a time, in the
  order in which they ended.
* An aborted exchange sends no BA frame.
* Retry list entries leave in the order in which their records completed in
  the engine, the retry entry of a record ahead of its drop entry, two to a
  frame. An entry that has waited RETRY_WAIT engine cycles without a partner
  leaves alone. A frame that finds the retry queue full is lost and each of
  its entries counts in CR_RETRY_DROP.

Link drop
~~~~~~~~~

The reasons for a drop and what it does are given in the specification (Link
loss, flush and retrain, Radio enable). At the pins of radio r you see:

* CR_LINK_DROP counts once, and every exchange of the radio that has not
  ended is aborted (CR_ABORT_TIME).
* A schedule read from the receive FIFO after the drop is aborted by the
  drop and counts in CR_ABORT_TIME, as is a schedule that was read before the
  drop and still waits behind two ended exchanges. An exchange end frame
  behind it is ignored. Every schedule counted in CR_TRIGGERS is answered or
  counted aborted.
* The frame on the wire and the frame already chosen after it are sent in
  full. Every other BA and retry frame queued or made from the drop until the
  receiver of radio r locks again is discarded and counted (CR_BA_DISCARD,
  CR_ANSWER_LOST, CR_RETRY_DROP), so no frame made before the drop is sent
  after the retrain. A frame made after the relock is sent.
* Records that were complete and CRC-checked before the drop are applied.
  An originator record that waited for a fill can complete after the relock,
  and its retry entries are then sent.
* The transmitter sends training words until the link has trained again,
  and the receive side stays held until the flush walk of the radio has
  ended and its clock is present.

The other three links run on without a stall.

SDRAM
-----

The controller drives the SDRAM of the specification (Table in SDRAM) with
the commands NOP, ACTIVE, READ, WRITE, PRECHARGE (one bank, or all with A10
high), AUTO REFRESH and LOAD MODE REGISTER. It never uses BURST TERMINATE or
self refresh. Commands, addresses and write data are launched from I/O
registers on the controller's clock. ``sdram_clk`` is driven by an output
register pair from a second output of the SDRAM PLL, which lags the
controller's clock so that the SDRAM samples them near the middle of their
valid time. Burst length, CAS latency, timing parameters, address mapping,
slot layout and the power-up sequence are in the specification (Table in
SDRAM, Controller timing, Initialization).

From configuration the I/O registers show an inhibit command
(``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n`` and ``sdram_we_n`` high),
``sdram_dqm`` high, ``sdram_cke`` low, and ``sdram_dq`` released. While
sdram_clk is in reset, from the fourth controller clock edge after the reset
asserts (the fifth when it asserts within the setup time of an edge),
``sdram_cs_n`` is high, ``sdram_cke`` low, ``sdram_dqm`` high, ``sdram_ba``
and ``sdram_a`` zero, and ``sdram_dq`` is not driven. Before that edge the
pins carry whole commands of the controller, and after the release they
keep the reset state for four more edges before CKE rises. The command pins
(``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``,
``sdram_we_n``, ``sdram_ba``, ``sdram_a`` and ``sdram_dqm``) change only
together at an edge of the controller's clock, and the reset reaches them at
such an edge, whatever its phase. At each edge they therefore show either a
whole command of the controller or the reset state above, never a mix of the
two. A write burst cut by the reset is suspended by CKE low and goes on
after the release with DQM high. After the release the controller runs the
power-up or the restart sequence of the specification (Resets). If the
SDRAM PLL stops, the pins keep what they showed at its last edge (SDRAM
subsystem, Resets). A reset of the engine clock alone leaves the SDRAM pins
running, and refreshes continue.

Host port
---------

The host is connected MAC to MAC over RGMII at 1000 Mb/s, with no PHY and no
MDIO. Each clock edge carries a nibble: bits [3:0] of a byte on the rising
edge and bits [7:4] on the falling edge, with the control signal carrying the
data valid on the rising edge and valid XOR error on the falling edge. The
whole host port runs on ``rgmii_rxc``, which also times the transmit side, so
the host must send a running clock whenever it expects a response. The clock
delay that centers each direction's data is given in the timing budgets
(RGMII), and for transmit it is supplied by the host's receiver.

Requests and responses
~~~~~~~~~~~~~~~~~~~~~~

The request and response formats, the operation status codes and the
outcome of every malformed request are given in the specification (Host
port). The points below add what you see on the wire.

* A received frame may start with any number of 0x55 bytes, none included,
  before its 0xD5. The destination address is not checked, so a broadcast
  request of EtherType 0x88B5 is executed as well. Every CRC-good frame of
  another EtherType counts in CG_HOST_BAD.
* RX_ER with RX_DV on any byte of a frame, the 0x55 bytes and the 0xD5
  included, drops it and counts it in CG_HOST_FCS_ERR, also when the frame
  breaks another rule. A frame dropped for its preamble is counted when it
  ends.
* Every response starts with seven 0x55 bytes and 0xD5, is at least 64
  bytes long from the destination address to the FCS, and is followed by at
  least 12 idle bytes. ``rgmii_tx_ctl`` never signals an error, and no
  in-band status is sent between frames.
* A response has 18 + 8N bytes before its padding for N operations.
* Responses leave in the order of their requests, and each request is
  answered exactly once or dropped with a count, except across a reset
  (specification, Resets). A response never waits for a session command,
  because the command runs on after its write is answered.

The operation status codes are those of the register map (Operation
status). A write of SESS_CMD while a command is busy is answered 0xE3, whatever its
code. Otherwise a write of SESS_CMD with a code other than 1 to 5 is
answered 0x82 and runs nothing, and SESS_CMD then shows the code with the rejected bit set
and neither busy nor done. A write to ID, VERSION, STATUS, BAD_HANDLE,
RX_DROPS, SESS_DATA0-7 or COUNTER0-87 is answered 0xE2 and changes nothing.
No read changes a register or a counter.

The mapped addresses are exactly those of the register map: 0x000000 to
0x000038, 0x000100 to 0x000110, 0x000120 to 0x00013C, 0x000200 to 0x00023C
and 0x001000 to 0x00115C. Every other address is unmapped.

Session commands
~~~~~~~~~~~~~~~~

You write SESS_CMD to start a command and read it until bit 17 (done) is
set. The field [26:24] then holds the answer. The effect of every command
is given in the specification (Session commands).

.. list-table::
   :header-rows: 1

   * - Command
     - Answers in SESS_CMD [26:24]
     - Notes
   * - 1 open
     - 0 opened, 2 size code above 4 (recipient) or 2 (originator), window
       unchanged
     - an open never reads the table
   * - 2 close
     - 0
     - a window that is not cached is filled first
   * - 3 read row
     - 0, row in SESS_DATA0-7
     - a window that is not cached is filled first. A count row of an
       originator window is returned with zero-from applied.
   * - 4 flush radio
     - 0
     - finishes when the flush walk of the radio has ended
   * - 5 fetch
     - 0
     - finishes when the window is cached

Each finished command counts once in CG_SESSION_CMDS and sets IRQ_STATUS bit
2. A command that misses is retried inside the image, and you see only the
final answer. SESS_DATA0-7 read 0 after an engine reset and change only
when a read row command finishes. A command takes SESS_HANDLE, SESS_KEY,
SESS_PARAMS and SESS_WINSTART at its SESS_CMD write, so you can write them
for the next command while it runs.

Registers
---------

.. include:: registers.rst

Register behaviour
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Behaviour
   * - IRQ_STATUS
     - a bit is set in the engine cycle after its event, whether or not it
       is enabled. ``host_irq`` follows IRQ_STATUS and IRQ_ENABLE one engine
       cycle later.
   * - STATUS
     - bits [11:8] are the locks of the left transmit, right transmit,
       engine and SDRAM PLLs in that order, bit 12 is the same signal as
       ``led[2]``
   * - ABORT_INTERVAL, RETRY_WAIT
     - 20 and 16 bits, read back as written
   * - PLL_STEP, DELAY_STEP
     - each 1 written to a step bit requests one step. The direction bit is
       held and read back, and the step bits read 0.
   * - RX_DROPS
     - 32 bits, wraps to 0 without an interrupt
   * - HWM0-15
     - 10 bits. A mark only rises, and a write of any value restarts it from
       the level of the cycle of the write. Mark r holds up to 129 records
       and mark 4 + r up to 64 frames.

Counters
~~~~~~~~

The counter indices and what each counts are given in the specification
(Counters). The table gives the moment at which each event is counted. A
count reaches its counter a few engine cycles after the event, and an event
in another clock domain a few cycles of both clocks after it. Apart from the
framing errors above and the events of the last cycles before an engine
reset, every event is counted exactly once. After an engine reset every
counter starts from 0.

.. list-table::
   :header-rows: 1

   * - Counters
     - Counted when
   * - CR_RECORDS, CR_KEY_MISMATCH, CR_CLOSED, CR_STALE
     - the record completes in the engine. A record whose base SN is not a
       multiple of 64 counts in CR_STALE when it is read from the receive
       FIFO.
   * - CR_CRC_ERR, CR_FIFO_OVF
     - the CRC of the frame has been checked
   * - CR_FRAMING_ERR
     - at most once every 8 receive cycles for framing errors, and when the
       frame is read from the receive FIFO for schedules and FPGA-to-radio
       types
   * - CR_PARTIAL_DROP, CR_LINK_DROP
     - the link drops
   * - CR_LATE_BA
     - the first BA frame of the exchange is handed to the transmitter more
       than 120 engine cycles after the frame that ended the exchange was
       read from the receive FIFO
   * - CR_ABORT_TIME, CR_ABORT_SUPER
     - the exchange is aborted
   * - CR_RETRY_DROP
     - one per entry, when its frame finds the retry queue full or is
       discarded at a link drop
   * - CR_BA_FRAMES, CR_RETRY_FRAMES
     - the transmitter starts the frame
   * - CR_TRIGGERS
     - a valid schedule is read from the receive FIFO
   * - CR_BA_DISCARD, CR_ANSWER_LOST
     - the frame is discarded, up to about 3 us after the drop
   * - CG_HITS, CG_MISSES
     - every operation of a requester (records, BA reads, protects and
       unprotects, host commands, reissues included) is decided
   * - CG_EVICTIONS, CG_MERGES, CG_REWRITES, CG_UNPROTECTED, CG_OVF_INSTALLS
     - the engine decides the eviction, merge, rewrite, refusal or overflow
       placement
   * - CG_DEMAND_FILLS, CG_PREFETCHES
     - the fill is started
   * - CG_ECC_CORR, CG_ECC_UNCORR
     - the row is read from the SDRAM
   * - CG_HOST_FRAMES
     - the response is handed to the transmit side
   * - CG_HOST_FCS_ERR, CG_HOST_BAD
     - the request frame has ended, or for an unknown op code with the
       response
   * - CG_SESSION_CMDS
     - the command finishes
   * - CG_PIPE_SLOTS
     - every engine cycle in which the pipeline issues a row operation

Response deadline
-----------------

The first BA frame of an exchange starts at the output pins within 2 us of
the last bit, at the input pins, of the frame that ends the exchange, and
the BA frames of the exchange then follow each other without a gap, when all
of these hold:

* the traffic of all four radios and the host stays within the specified
  load (specification, Load and budgets),
* the SDRAM initialization has ended,
* every window that the schedule names is cached when the closing frame is
  read, which the prefetch gives when the schedule leads the closing frame
  by the time of the specification (Schedule lead for cold windows) for the
  number of windows that were not cached,
* the schedule was read from the receive FIFO at least 2.4 us before the
  closing frame, so that every protect of the exchange has been sent,
* every record of the exchange that arrived before the end has completed,
  so none waits for a fill (specification, Record waiting for a prefetch
  fill),
* the exchange is not aborted and its link stays up, and the radio's
  previous exchange has been answered,
* in an exchange of 512 or 1,024 bits, no more than three stations in a row
  are sent with a status other than OK.

The figures are derived in the specification (Response deadline). Counted
from the first byte of the closing frame, the time is longer than 2 us.
CR_LATE_BA counts an exchange whose first BA frame started late inside the
engine. Under the conditions above, an exchange that it does not count meets
2 us. A wait of the closing frame in the receive FIFO, or of the first BA
frame behind frames already queued, is not counted. No counter shows
a gap inside a BA stream.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one window or
resource. "Free" means that either order can occur and the testbench must
accept both. In every case each record is applied exactly once, and every
operation on a window sees it between whole operations, never partly
updated (specification, Ordering, Handle lock). "Not specified" means that
the specification gives no outcome, so a testbench must not check one.

Records and the cache
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - two records of one radio for one window
     - applied in arrival order at the pins
   * - records of one radio for different windows
     - free. A record that misses waits while later records that hit go
       ahead.
   * - records of two radios for one window
     - applied one after the other in an order that is free. Each sees the
       window left by the other. A record from a radio outside the
       window's link mask is applied as any other, because the mask only
       selects the flush walks that visit the window.
   * - a record and the eviction of its line
     - the record is applied to the line before it leaves, to its write-back
       entry, or, once the entry's rewrite has been issued, to the line
       filled again after the entry is freed. The table receives it in every
       case, and the eviction never copies half a record.
   * - a record and the fill of its line
     - the record waits and is applied after the install
   * - a prefetch fill and a demand fill for one handle
     - one fill serves both
   * - two schedules naming one window
     - the window stays protected until both exchanges are answered or
       aborted. Each BA reads the window as it is at its own read.
   * - a BA read and a record of the same window
     - the BA shows the window before or after the record. The record that
       ended the exchange and every record with its ID that arrived before
       the end are always included, and other records are free.
   * - two windows marked bad before BAD_HANDLE is read
     - BAD_HANDLE shows the last one
   * - a record and its window being marked bad
     - a record applied after the marking counts in CR_CLOSED, and a BA
       station of the window is sent as missing

Host commands
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - two session commands
     - one runs at a time, and a SESS_CMD write while one is busy is
       refused (0xE3). Operations of one request run in list order, each
       after the one before has finished, and requests in arrival order.
   * - a SESS_HANDLE, SESS_KEY, SESS_PARAMS or SESS_WINSTART write while a
       command is busy
     - changes the register for the next command only
   * - an open or close and a record for the same window
     - a record whose first byte reaches the pins after a read of SESS_CMD
       has returned done for the command is applied after it. A record
       applied before the request carrying the SESS_CMD write reaches the
       host port is applied before it. In between the order is free. A
       record after an open sees the new window, and one after a close
       counts in CR_CLOSED.
   * - a close and records of the window that are queued (in the receive
       FIFO or waiting for a fill)
     - as the row above. The close does not wait for them, and each is
       applied or counted in CR_CLOSED by its own order against the close.
   * - an open of a window that is already open or protected
     - the window is created again from the session registers and its
       protection count is kept, so exchanges that name it stay protected
   * - a read row and a record or a BA read of the same window
     - the row shows the window before or after each record, free. A BA read
       and a read row do not change the window, so their order does not
       matter. Rows read by successive commands can belong to different
       states of the window.
   * - a close and a BA read of the same window
     - free. The station is sent with status 2 when the close comes first.
   * - a flush radio command and the link flush walk of that radio
     - the command joins the running walk and finishes when it ends
   * - a link drop and a flush radio command already running for that radio
     - the link waits for the host walk to end and then runs its own walk.
       The command finishes with the first walk, and the receive side is
       released after the second.
   * - a flush radio command and open exchanges of that radio
     - a line used by the radio alone is flushed once its protection count
       is zero, so the command waits for those exchanges to be
       answered or aborted. The exchanges and their BA are not changed. A
       line changed by a record after the walk has passed it stays cached.
       A bound on the command's time is not specified.
   * - a flush walk and a miss
     - fills go before flush write-backs at the SDRAM. A miss for a line
       that the walk has written back fills it again from the table, and a
       miss for a line that it is evicting is served from the write-back
       entry.
   * - a flush walk and a record for a line shared with another radio
     - the line stays cached and takes the record before or after the copy,
       free. The table receives it with the line's next write-back.

Links
~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - a link drop and an exchange of that radio, or a frame for its
       transmit queues
     - as Link drop gives. An exchange that ended before the drop is not
       aborted, but its BA frames are discarded.
   * - a disable of a radio and its link drop
     - the disable is a link drop, and one walk serves both. A disable while
       a walk runs adds one more walk after it.
   * - a reset of one clock domain and traffic
     - as the specification gives (Resets). No port takes part of a
       transfer.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - a counter read and its events
     - the read returns every event counted up to the cycle in which it
       reaches the counter. An event within a few cycles of the read is in
       this read or the next, free. Reads of one counter never go down
       except across a wrap.
   * - a counter read in the first cycles after an engine reset
     - returns the events since the release
   * - an IRQ_STATUS event and a write of 1 to the same bit
     - not specified
   * - a write of CONTROL while the links run
     - as the specification gives (Radio enable)
   * - a write of ABORT_INTERVAL while exchanges are open, or of 0
     - not specified
   * - a write of RETRY_WAIT while an entry waits for a partner, or of a
       value above 1,023
     - not specified
   * - a write of MAC_LOW or MAC_HIGH and a response
     - a response takes its source address when the last operation of its
       request has finished, so the response to the writing request carries
       the new address
   * - a PLL_STEP while the radios of that side are in data mode
     - the transmit clock moves by one step while frames are sent. Whether
       frames survive is not specified, so step only at bring-up.
   * - a DELAY_STEP while a request for the same radio is still running
     - answered 0xE3 and not carried out, for every lane that the write
       names and for the direction bit, also when only one of the radios
       that it names is busy
   * - a DELAY_STEP while the link is in data mode
     - the request reloads the default and steps again, so the sample point
       passes the default while it runs and frames can be lost. Step only
       at bring-up.
