SDRAM subsystem
===============

``sdram_subsystem`` (``rtl/sdram``) moves window lines between the engine and
the table in SDRAM. It holds four write-back entries and four fill entries in
dual-clock line buffers, carries commands and completions across in gray-code
FIFOs, and runs the SDRAM controller on ``sdram_clk`` (133.33 MHz). The check
bytes of the (72,64) code of ``ecc_check`` are generated as rows enter a
write-back entry, and every word read back is checked and corrected before it
enters a fill entry. The table layout, the part's timing and the
initialization are given in the specification (Table in SDRAM).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``engine_clk``, ``engine_rst_n``
     - in
     - 1, 1
     - engine domain
   * - ``sdram_clk``, ``sdram_rst_n``
     - in
     - 1, 1
     - controller domain
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1, 1
     - command handshake
   * - ``cmd``
     - in
     - 17
     - ``sdram_cmd_t``
   * - ``cpl_valid``
     - out
     - 1
     - one-cycle completion, no back-pressure
   * - ``cpl``
     - out
     - 17
     - ``sdram_cpl_t``
   * - ``cpl_ecc_corrected``
     - out
     - 1
     - fill only: some row of the line had a corrected word
   * - ``cpl_ecc_uncorrectable``
     - out
     - 1
     - fill only: some row of the line had an uncorrectable word
   * - ``wb_row_valid``, ``wb_row_ready``
     - in, out
     - 1, 1
     - one row of a write-back entry
   * - ``wb_row_entry``, ``wb_row_index``
     - in
     - 2, 3
     - entry and row number
   * - ``wb_row_data``
     - in
     - 256
     - row data, the check bytes are made here
   * - ``fill_row_req``, ``fill_row_ready``
     - in, out
     - 1, 1
     - ask for one row of a completed fill entry
   * - ``fill_row_entry``, ``fill_row_index``
     - in
     - 2, 3
     - entry and row number
   * - ``fill_row_valid``
     - out
     - 1
     - the row asked for, in request order
   * - ``fill_row_data``
     - out
     - 256
     - corrected row, valid with ``fill_row_valid`` only
   * - ``fill_row_corrected``, ``fill_row_uncorrectable``
     - out
     - 1, 1
     - ECC result of that row
   * - ``init_done``
     - out
     - 1
     - initialization finished, engine domain
   * - ``evt_ecc_corr``, ``evt_ecc_uncorr``
     - out
     - 1, 1
     - CG_ECC_CORR and CG_ECC_UNCORR events
   * - ``sd_cke``, ``sd_cs_n``, ``sd_ras_n``, ``sd_cas_n``, ``sd_we_n``, ``sd_dqm``
     - out
     - 1 each
     - command pins from the pin stage, to the I/O registers
   * - ``sd_ba``, ``sd_a``
     - out
     - 2, 12
     - bank and address
   * - ``sd_dq_out``, ``sd_dq_oe``
     - out
     - 32, 1
     - write data and its output enable
   * - ``sd_dq_in``
     - in
     - 32
     - read data from the input registers

All engine-side ports are on ``engine_clk`` and all SDRAM pins on
``sdram_clk``.

====================  ========  ============================================
Parameter             Default   Meaning
====================  ========  ============================================
``POWERUP_CYCLES``    26,667    NOP cycles with CKE high in the power-up
                                sequence (200 us)
``INIT_REFRESHES``    8         auto refreshes before the mode register
``RD_LATENCY``        5         cycles from a READ on ``sd_cas_n`` to its first
                                word on ``sd_dq_in``, set by the top level to
                                the I/O path figure
====================  ========  ============================================

All engine-side ports are on ``engine_clk`` and all SDRAM pins on
``sdram_clk``.

====================  ========  ============================================
Parameter             Default   Meaning
====================  ========  ============================================
``POWERUP_CYCLES``    26,667    NOP cycles with CKE high in the power-up
                                sequence (200 us)
``INIT_REFRESHES``    8         auto refreshes before the mode register
``RD_LATENCY``        5         cycles from a READ on ``sd_cas_n`` to its first
                                word on ``sd_dq_in``, set by the top level to
                                the I/O path figure
====================  ========  ============================================

Using the engine ports
----------------------

To write back a line, you hand over its eight rows with ``wb_row_valid`` and
then send the ``SC_WRITEBACK`` command, no earlier than the cycle after the
last row was taken. A row enters the buffer in four engine cycles, one 64-bit
word and its check byte per cycle, so ``wb_row_ready`` accepts a row every
fourth cycle. ``cmd_ready`` stays low while a row is being written, so a
command never overtakes its rows. It is also low while either domain is in
reset and while the commands of an SDRAM reset are sent again. The write-back
completion comes once the last word has left for the SDRAM.

You may write a row of an entry at any time. A row taken in the cycle that
the entry's write-back command is taken, or later until its completion, is
not sent by that command. The next write-back command of the entry sends it,
together with the newest copy of every other row. The cache relies on this
for a merge after the write command was issued, which it follows with a
rewrite of the whole line.

A fill completion comes once the last corrected word is in the fill buffer,
and you may then ask for its rows. Up to eight row requests are queued, so a
whole line can be asked for in eight consecutive cycles. Rows return in
request order, the first ``fill_row_valid`` 7 engine cycles after its request
and then one row every 4 cycles. ``fill_row_ready`` is low only while eight
requests wait. A fill entry must not get a new command before all of its rows
have been read. At most one command is outstanding per entry, so the
completion FIFO of eight places never fills.

Line buffers
------------

Each buffer is two memories of 36-bit words, one for the even and one for the
odd data words of a row, addressed by {entry, row, pair}. Pair j of a row is
the 64-bit word j that check byte j protects. The four spare bits of each
36-bit word hold a nibble of that check byte in the write-back buffer, and
the corrected and uncorrectable flags in the fill buffer, so the check word
(bits [287:256]) is never stored as such. The controller sends the eight data
words of a row and then builds the ninth from the eight nibbles it has just
read.

=====================  =========================  =====================
Buffer                 Write side                 Read side
=====================  =========================  =====================
write-back, 2 DP16KD   engine, 72 bits a cycle    SDRAM, through the
                                                  DP16KD output register
fill, 2 DP16KD         SDRAM, 64 bits and flags   engine, 66 bits a cycle
=====================  =========================  =====================

The two ports of a buffer run on unrelated clocks, and a block RAM returns
undefined data when a read and a write of one word fall on one edge. The
buffers are therefore used so that the two ports never address one word in
one cycle. The fill buffer is written only by a transfer in progress, and the
engine reads an entry only between its completion and its next command, which
keeps the two ports several cycles apart.

The write-back buffer has no such order of its own, because a merged row can
be written while the controller reads that entry. Each row of an entry
therefore has two places, in the two halves of the block RAM, selected by
address bit 7. The engine side keeps per entry the half that holds the newest
copy of each row and the halves that the entry's last write-back command
reads. Those eight bits travel with the command through the command FIFO
(``cmd_halves``). The controller loads them into a shift register at the
first burst of the transfer and shifts them with the row (``wb_rd_half``), so
the read address still leaves a flop. A row taken while its entry's
write-back is sent or out goes to the half that this write-back does not read.

A simulation check in ``sdram_subsystem`` fails when a read and a write of
one word of either buffer come less than one period of the slower clock
apart, so every unit, short and full-length run checks both buffers.

Controller
----------

Initialization
~~~~~~~~~~~~~~

The controller runs the sequence of the specification (Initialization) and
loads the mode register with 0x033. DQM is high until ``init_done`` and low
afterwards, so every write writes whole words.

The power-up wait is needed only once after power is applied. A flag without
reset, which configuration clears, is set when the wait ends. Every later
release of ``sdram_rst_n`` runs the restart sequence, which replaces the wait
by ``SD_RESTART_NOPS`` cycles of NOP. A reset that cuts the power-up wait
leaves the flag clear, so the next release waits in full again. The restart
ends 0.74 us after the release, against about 200.6 us for the power-up
sequence, and 15 ns of this are the two flops that bring the release to the
controller.

``SD_RESTART_NOPS`` (``sdram_pkg``) is derived from the part's figures. The
reset can stop the controller just after an ACTIVE, an AUTO REFRESH or a
WRITE. CKE low suspends that WRITE's burst, which resumes after the release
for up to 7 words, masked by DQM, and tWR follows its last word. The
PRECHARGE ALL must therefore come at least tRAS (6), tRFC (9) and 7 + tWR (9)
cycles after those commands. No time spent in reset is counted, and two
cycles are added for the CKE latency of the suspend exit and for the
power-down exit, which gives 11 cycles. The controller counts them before its
command pipeline, so the pins see 18 cycles of NOP with CKE high before the
PRECHARGE ALL (135 ns). The eight AUTO REFRESH of the restart also make up
for refreshes missed during the reset.

Scheduling
~~~~~~~~~~

Commands enter three queues of four, served in this order: demand fills,
write-backs and prefetch fills, each in command order. When the current
transfer has issued its last burst, the next one is taken from the first
non-empty queue. A line is nine seamless bursts of 8 words in one open row,
closed by PRECHARGE 8 cycles after the last READ or 9 cycles after the last
WRITE. A WRITE follows a READ by at least 12 cycles, for one idle cycle of DQ.

Each timing rule is a small down counter loaded at its command (tRAS, tRC and
tRP per bank, one tRCD for the bank of the current transfer, tRRD, tRFC, the
burst spacing and the read-to-write turnaround), with a registered flag that
allows its command in the next cycle. From these flags the scheduler chooses
the command of the next cycle, in the order column, precharge, refresh,
activate, and registers the choice. A choice is dropped when a command was
issued or a transfer loaded in the cycle it was made, so at most one command
goes every other cycle. A line needs eleven commands in about 74 cycles, so
this costs nothing as long as the column commands keep their slots, and no
other command is chosen in the cycle before a column command falls due. The
head of the chosen queue is registered too, and a transfer is loaded only in
a cycle after one in which no queue changed, which keeps the 12-way queue read
out of the path into the transfer registers.

An issued command passes the decision register, three more registers and the
pin stage, so it leaves on the ``sd_*`` ports five cycles after it is issued.
The write data path has the same length, and the read latency counts the pin
stage.

An AUTO REFRESH is due 1,950 cycles after the last one. The controller stops
starting transfers 128 cycles before that, which covers the longest transfer
from ACTIVE to tRP after its precharge (about 90 cycles with a read-to-write
turnaround), so no interval is longer than 1,950 cycles (14.6 us).

ECC
~~~

Read words pass a ten-stage delay line. When a row's check word has arrived,
each pair of the row is taken with its check byte, its syndrome is
registered, and the pair is corrected and written into the fill buffer one
cycle later. A syndrome with odd overall parity is a single error and is
corrected, whether it falls in a data bit, a check bit or check bit 7. An
odd-parity syndrome above 71 and an even-parity, non-zero syndrome are
uncorrectable, and the data of such a word is passed on as read.
``evt_ecc_corr`` pulses once for every row read with at least one corrected
word, and ``evt_ecc_uncorr`` once for every row with an uncorrectable word.
The counts of a line travel with its completion, and the pulses come one per
engine cycle after it.

Resets
~~~~~~

What a reset of either domain alone does is given in the specification
(Resets). ``engine_rst_n`` and ``sdram_rst_n`` together drive one reset
synchronizer in each domain, so the command and completion FIFOs are reset as
a pair. After the release each side sets an awake flag, which the other side
synchronizes, and neither side takes a transfer until it has seen the other
awake. The SDRAM side sets its flag only once its controller is idle. The
engine ports close in the cycle the reset asserts, and ``cmd_ready`` and
``wb_row_ready`` stay low until both sides are awake. ``fill_row_ready``
follows ``engine_rst_n`` alone. The controller's queues and the replay logic
follow synchronized copies of the awake flags, so none of their flops sees an
asynchronous edge.

The engine side records every command it has taken until its completion.
The records and the entries are on ``engine_rst_n`` alone, and after an
``sdram_rst_n`` reset the recorded commands are sent again before any new
one. They wait in the command FIFO until ``init_done``, so an ``engine_rst_n``
reset in that time discards them.

The controller and the pin stage take ``sdram_rst_n`` through two flops
without an asynchronous clear. The pin stage is the last register before the
``sd_*`` ports, and its reset is synchronous, so every ``sd_*`` port changes
only at an ``sdram_clk`` edge and shows either a whole command with its data
or the reset state: ``sd_cs_n`` high, ``sd_cke`` low, ``sd_dqm`` high,
``sd_ba`` and ``sd_a`` zero, and ``sd_dq_oe`` low. The I/O registers have no
reset and take the ports one edge later. In the table, edge k is the first
``sdram_clk`` edge after ``sdram_rst_n`` falls and edge j the edge after which
it rises.

=====================  ====================================  ==============
Event                  Pin stage (``sd_*`` ports)            I/O registers
=====================  ====================================  ==============
``sdram_rst_n`` falls  takes controller commands up to edge  one edge later
                       k + 1 and the reset state from edge
                       k + 2, or from k + 3 when the fall
                       meets the setup time of edge k
``sdram_rst_n`` rises  takes the reset state up to edge      one edge later
                       j + 3, then CKE high and NOP from
                       edge j + 4
=====================  ====================================  ==============

A command made from a state that the reset disturbed at edge k
reaches the pin stage at edge k + 5 at the earliest, when the pin stage is
already in reset. If ``sdram_clk`` stops, the ports keep what they showed at
the last edge, and a reset that asserts while the clock is stopped reaches
the pin stage at the third edge after the clock returns. An AUTO REFRESH is
never shown with CKE low, so the part cannot enter self refresh.

A row open at the reset is closed by the PRECHARGE ALL of the restart 22
cycles (165 ns) after the release, 18 NOP cycles after CKE rises.
``sdram_rst_n`` is held while the board reset is low or
PLL D is unlocked (Pin, clock and reset plan, Reset plan). Neither removes
power from the part, so both are followed by the restart, which rebuilds
every state that a disturbed clock could have changed in the part. A write
that the part took from a disturbed clock is not repaired.

Unit testbench
--------------

``make sdram-test`` runs the subsystem against its own behavioural SDRAM
(``rtl/sdram/tb/sdram_model.sv``), after the restart and pin testbenches
below. The model takes the commands one cycle after the ports, returns read
data ``RD_LATENCY`` cycles after the READ, and checks every timing rule, the
initialization, the refresh interval, bank state, burst truncation and bus
turnaround. Bank state survives a controller reset, so a row left open must
be closed by the PRECHARGE ALL of the restart with tRAS and tWR kept, counted
in cycles outside reset, and every open row is held to the tRAS maximum of
100,000 ns in real time. DQM must be high for the words of a write burst that
the reset cut.

With the default ``POWERUP_CYCLES``, the testbench runs the power-up,
write-back then fill of eight handles over all banks and both column halves
(words checked against the table layout and ``ecc_check``), a second
write-back of one handle, single errors in data and check bits (three rows
corrected, two errors in one row counted once), a double error with a single
error in another row, the service order of the three queues, the fill row
latency, and a streaming case that keeps all eight entries busy for 400
write-backs and 400 fills and prints the line time, swap rate, bank busy time
and refresh cost.

After every release the model requires NOP or DESELECT up to a PRECHARGE ALL,
then exactly eight AUTO REFRESH and LOAD MODE REGISTER, with these limits:

======================================  ===============  ====================
Check                                   Power-up         Restart
======================================  ===============  ====================
NOP or DESELECT before PRECHARGE ALL    at least 200 us  at least tRAS + tWR
                                                         (8 cycles)
LOAD MODE REGISTER plus tMRD            none             within 1 us of the
                                                         release
``init_done`` at the engine port        200 to 201 us    within 1 us of the
                                        after the        release
                                        release
======================================  ===============  ====================

Resets of one domain alone run with every entry busy and hold the reset for
2 us, with a transfer offered during the reset and in the first cycle after
it. After ``sdram_rst_n`` every command must complete exactly once and every
fill return its line. After ``engine_rst_n`` no completion may come for an
older command, and a new write-back and its fill must return the new line.
The restart case cuts a write burst with two to six words left. The recorded
commands must be taken first, each once, no completion may come before
``init_done``, and the lines completed before the reset, the line it cut and
a new line must read back intact. A last case holds ``engine_rst_n`` low for
200 ns inside the initialization after an SDRAM reset, while four recorded
write-backs wait in the command FIFO, and exactly six completions may come.

Five crossing checks fail when a transfer is taken while the logic behind it
is in reset:

================================  ==============================================
Crossing                          Error when
================================  ==============================================
command port                      a command is taken while ``sdram_rst_n`` or
                                  the SDRAM side's pair reset is low
write-back row port               a row is taken while the SDRAM side is in
                                  reset
completion port                   a completion is delivered while the SDRAM
                                  side is in reset
command FIFO, SDRAM side          the controller takes a command while the
                                  engine side is in reset
completion FIFO, SDRAM side       a completion is written while the engine
                                  side is in reset
================================  ==============================================

``make sdram-fault`` builds eight planted faults in copies of the RTL and
requires each to fail: tRCD one cycle short (caught by the model), the ECC
correction removed (the data compare), write-backs ahead of demand fills (the
order check), ``collide``, which sends the write-back completion once the
first row has been read so that the line buffer collision check must report a
write-back buffer word, and four bad resets, each of which must trip the
crossing checks named for it:

=============  =============================================  =====================
Fault          Reset planted                                  Checks that must fail
=============  =============================================  =====================
``reset_eng``  engine side of both FIFOs on ``engine_rst_n``  command port,
               alone                                          completion port
``reset_row``  ``wb_row_ready`` on ``engine_rst_n`` alone     write-back row port
``reset_sd``   SDRAM side of both FIFOs on ``sdram_rst_n``    both FIFOs, SDRAM
               alone, queues kept open in an engine reset     side
``reset_cpl``  completion FIFO write side on ``sdram_rst_n``  completion FIFO,
               alone, drained completions kept                SDRAM side
=============  =============================================  =====================

``make sdram-warm-fault`` plants faults in the restart and requires each to
fail with its own message. It runs the power-up, eight lines and the restart
case alone (``+warm_only``). The pin faults change a command in the copy of
the command pins that the model reads.

===============================  ===========================================
Fault                            Message that must appear
===============================  ===========================================
``restart_no_precharge_all``     first command after the release is AUTO
                                 REFRESH, not PRECHARGE ALL
``restart_early_precharge_all``  PRECHARGE ALL after 2 NOP cycles
``restart_seven_refreshes``      7 AUTO REFRESH before LOAD MODE REGISTER
``restart_dqm_low``              DQM low while the write burst cut by the
                                 reset goes on
``powerup_early_precharge_all``  PRECHARGE ALL inside the power-up wait
``long_reset`` (110 us reset)    tRAS maximum
``no_replay`` (RTL copy without  recorded commands were sent again
the replay)
===============================  ===========================================

Restart testbench
~~~~~~~~~~~~~~~~~

``make sdram-restart`` drives the controller alone, without the synchronizer
and the pin stage, with random write-backs and demand fills. A reset inside
the first power-up wait must be followed by the full wait again. Then 40
resets of 20 ns to 2 us are placed 0 to 10 cycles after an ACTIVE, a WRITE, a
READ or an AUTO REFRESH, ten of each, and one more cuts a restart. After every
release no command may come with CKE low or in the power-down exit cycle, the
sequence must start with PRECHARGE ALL after at least ``SD_RESTART_NOPS``
NOPs with tRAS, tRFC and tWR of a resumed burst kept, and ``init_done`` must
rise within 1 us. The controller's outputs must show the reset state at every
edge while ``rst_n`` is low, which the pin stage relies on. ``wb_rd_half`` is
not checked here. ``make sdram-restart-fault`` requires
each of four planted faults to fail it:

=============  ===================================================  ====================================
Fault          Change                                               Caught by
=============  ===================================================  ====================================
``short``      restart count of zero, the pipeline's 7 cycles left  NOP count, tWR after a resumed write
``cold``       flag never set                                       end of the restart (2.9 us)
``warm``       flag set from configuration                          NOP count of the power-up sequence
``reset_cke``  CKE high in the controller's reset                   reset state during reset
=============  ===================================================  ====================================

Pin testbench
~~~~~~~~~~~~~

``make sdram-pins`` drives two whole subsystems with the same random traffic,
the device under test six ``sdram_clk`` cycles behind a leader that gives the
command the device would have driven without its reset. The engine clock runs
at 88.9 MHz, so that the lead is exactly four engine cycles. The pins are
taken from copies of the output registers of ``lipper_io`` fed from the
``sd_*`` ports. Each reset is a board reset, which the controller sees as
``sdram_rst_n`` alone. It is asserted at cycles -2 to +2 of the edge at which a
command leaves the controller, at offsets of -1 ns, -100 ps, -1 ps, 0,
+1 ps, +100 ps, +1 ns and half a cycle, for ACTIVE, READ, WRITE, PRECHARGE,
AUTO REFRESH, PRECHARGE ALL, the refreshes of the restart, LOAD MODE REGISTER
and NOP (40 resets each), and at cycles 1 to 10 after a READ or a WRITE at
four offsets (40 each). Edges are counted from the first edge at or after
the assertion.

=====================================  =========================================
Check                                  Error when
=====================================  =========================================
change between edges                   an ``sd_*`` port (the D input of an
                                       output register) changes at any time
                                       other than a rising edge
pin stage input changed between edges  a controller output or the controller's
                                       reset (the inputs of the pin stage)
                                       changes at any time other than a rising
                                       edge
mix                                    the pins at an edge after the reset
                                       asserts are neither the leader's command
                                       nor the reset state
reset state early                      the pins show the reset state before the
                                       fourth edge
reset state late                       the pins do not show the reset state by
                                       the fifth edge
left the reset state                   the pins leave the reset state before
                                       the release
DQ driven in the reset state           DQ is driven while CKE is low and CS# and
                                       DQM are high
out of step                            the pins differ from the leader's outside
                                       a reset, so the reference is not valid
restart                                the sequence after the release differs
                                       from the specification (NOP count,
                                       PRECHARGE ALL first with tRAS, tRFC and
                                       tWR kept, eight AUTO REFRESH, mode
                                       register 0x033, end within 1 us)
=====================================  =========================================

The two limits hold the reset timing table above. A pin stage that shows the
reset state at edge k or k + 1 has taken the reset without both flops of the
synchronizer. In a zero-delay simulation a fall at the edge is taken at that
edge, so the fifth edge is never used.

``make sdram-pins-fault`` requires each of six faults to fail with its own
message. Five change the testbench's copy of the pins: a glitch of CS#
between edges, CKE high at the first reset edge, the command stream held for
five edges, a command during the reset, and PRECHARGE ALL in the first NOP
cycle of a restart. The sixth, ``no_sync``, takes ``sdram_rst_n`` into the
controller directly, and must give both the change of the pin stage inputs
between edges and the reset state early.

Not checked by the unit testbenches: clocks other than the nominal pair, a
reset that asserts within a cycle of a completion, refresh during an open row
(the controller never leaves one open), and the SDRAM's timing at the pins,
which belongs to the timing budgets. The unit testbench never writes a row
while its entry's write-back is out, so the second half of the write-back
buffer is used only in top-level cases with a merge after the write command
(``evict_race_burst``). The pin testbench runs only board resets, so a reset
of ``sdram_rst_n`` alone is seen at the ports only through the top-level
SDRAM model, and it checks neither DQ data nor ``wb_rd_half``.

Out-of-context timing
---------------------

``make sdram-timing`` runs ``synth_ecp5 -nowidelut`` and ``nextpnr-ecp5 --85k
--speed 8 --package CABGA381 --out-of-context`` on seeds 1 and 2, with
targets of 177 MHz for ``sdram_clk`` and 120 MHz for ``engine_clk``, and fails
if either clock misses on either seed. The ports on the engine side leave from
flops or from one gate of flops (``cmd_ready``, ``wb_row_ready``,
``fill_row_ready``), so the figures hold at the unit boundary as long as the
session cache drives its side from flops too.

Open issues
-----------

The restart counts on the part having stayed powered since the first power-up
wait. A board that removes power from the SDRAM without reconfiguring the FPGA
would need the full power-up sequence after its reset, which the controller
does not run.

A row open at an ``sdram_rst_n`` reset stays open for the length of the
reset, so a reset of more than about 99.8 us, such as a long loss of lock of
PLL D, exceeds the part's tRAS maximum of 100 us.

The reset reaches the pin stage two or three cycles after it asserts, and the
controller runs on until then, on a clock that may be off frequency after a
loss of lock of PLL D. The two outputs of PLL D are assumed to stop together,
which has not been checked.
