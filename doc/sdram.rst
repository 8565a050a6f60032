SDRAM subsystem
===============

``sdram_subsystem`` (``rtl/sdram``) moves window lines between the engine
and the table in SDRAM. It holds four write-back entries and four fill
entries in dual-clock line buffers, carries commands and completions across
in gray-code FIFOs, and runs the SDRAM controller on ``sdram_clk``
(133.33 MHz). The check bytes of the (72,64) code of ``ecc_check`` are
generated as rows enter a write-back entry, and every word read back is
checked and corrected before it enters a fill entry. The table layout,
the part's timing and the initialization are given in the specification,
Table in SDRAM.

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
     - command pins, to the I/O registers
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
``POWERUP_CYCLES``    26,667    NOP cycles with CKE high after reset (200 us)
``INIT_REFRESHES``    8         auto refreshes before the mode register
``RD_LATENCY``        5         cycles from a READ on ``sd_cas_n`` to its first
                                word on ``sd_dq_in``, set by the top level to
                                the I/O path figure
====================  ========  ============================================

Using the engine ports
----------------------

To write back a line, you hand over its eight rows with ``wb_row_valid``
and then send the ``SC_WRITEBACK`` command, no earlier than the cycle after
the last row was taken. A row takes four engine cycles to enter the buffer,
one 64-bit word and its check byte per cycle, so ``wb_row_ready`` accepts a
row every fourth cycle. ``cmd_ready`` stays low while a row is being written,
so a command never overtakes its rows. The write-back completion comes once
the last word has left for the SDRAM. After it, the entry may be written
again.

A fill completion comes once the last corrected word is in the fill buffer.
You may then ask for its rows. The subsystem queues up to eight row requests,
so a whole line can be asked for in eight consecutive cycles. Rows return in
request order: the first ``fill_row_valid`` comes 7 engine cycles after the
cycle of its request, and then one row every 4 cycles. ``fill_row_ready`` is
low only while eight requests wait. A fill entry must not get a new command
before all of its rows have been read.

At most one command is outstanding per entry, so at most eight completions
are outstanding, and the completion FIFO of eight places never fills.

Line buffers
------------

Each buffer is two memories of 36-bit words, one for the even and one for
the odd data words of a row, addressed by {entry, row, pair}. Pair j of a
row is the 64-bit word j that check byte j protects. The four spare bits of
each 36-bit word hold a nibble of that check byte in the write-back buffer,
and the corrected and uncorrectable flags in the fill buffer. So the check
word (the ninth word of a row, bits [287:256]) is never stored as such.
When the controller writes a row to the SDRAM it sends the eight data words
and then builds the ninth from the eight nibbles it has just read.

=====================  =========================  =====================
Buffer                 Write side                 Read side
=====================  =========================  =====================
write-back, 2 DP16KD   engine, 72 bits a cycle    SDRAM, through the
                                                  DP16KD output register
fill, 2 DP16KD         SDRAM, 64 bits and flags   engine, 66 bits a cycle
=====================  =========================  =====================

Controller
----------

Initialization
~~~~~~~~~~~~~~

After reset the controller drives CKE high and NOP for ``POWERUP_CYCLES``,
then PRECHARGE with A10 high, ``INIT_REFRESHES`` auto refreshes each followed
by tRFC, and LOAD MODE REGISTER with 0x033 (burst length 8, sequential, CAS
latency 3, burst writes). After tMRD it sets ``init_done`` and starts taking
commands. DQM is high until then and low afterwards, so every write writes
whole words.

Scheduling
~~~~~~~~~~

Commands enter three queues of four: demand fills, write-backs and prefetch
fills, each in command order. When the current transfer has issued its last
burst, the next one is taken from the first non-empty queue in that order.
A line is nine seamless bursts of 8 words (READ or WRITE every 8 cycles) in
one open row, and the row is closed by PRECHARGE, 8 cycles after the last
READ or 9 cycles after the last WRITE (tWR after the last data word). The
next transfer may activate another bank while the current one is still
moving data. One idle cycle of DQ separates read data from write data, so a
WRITE follows a READ by at least 12 cycles.

Each timing rule is a small down counter loaded at its command (tRCD, tRAS,
tRC and tRP per bank, tRRD, tRFC, the burst spacing and the read-to-write
turnaround), and the scheduler looks only at their registered zero flags.
The decision is registered and the command then passes three more
registers, so a command leaves on the ``sd_*`` ports four cycles after it
was chosen. The write data path has the same length.

Refresh
~~~~~~~

An AUTO REFRESH is due 1,950 cycles after the last one. The controller stops
starting transfers 128 cycles before that, lets an activated transfer finish,
waits for tRP and then refreshes, so no interval is longer than 1,950 cycles
(14.6 us). 128 cycles cover the longest transfer from ACTIVE to tRP after its
precharge (about 90 cycles, with a read-to-write turnaround).

ECC
~~~

Read words pass a ten-stage delay line. When a row's check word has arrived,
each pair of the row is taken from the line with its check byte, its
syndrome is registered, and the pair is corrected and written into the fill
buffer one cycle later. A syndrome with odd overall parity is a single error
and is corrected, whether it falls in a data bit, a check bit or check bit 7.
An odd-parity syndrome above 71 and an even-parity, non-zero syndrome are
uncorrectable. The data of an uncorrectable word is passed on as read.

``evt_ecc_corr`` pulses once for every row read from the SDRAM with at least
one corrected word, and ``evt_ecc_uncorr`` once for every row with an
uncorrectable word. The counts of a line travel with its completion, and the
pulses come one per engine cycle after it.

Resets
~~~~~~

Both domains must be reset together, because the command and completion
FIFOs require it. A reset of ``sdram_clk`` alone would lose the commands in
flight and confuse the FIFO pointers, and it is not supported. While
``sdram_rst_n`` is low, ``sd_cs_n`` is high, ``sd_cke`` low, ``sd_dqm`` high
and ``sd_dq_oe`` low.

Measured rates
--------------

The unit testbench (``make sdram-test``) runs the subsystem against its own
behavioural SDRAM (``rtl/sdram/tb/sdram_model.sv``). The model takes the
commands one cycle after the ports, as the I/O registers do, returns read
data ``RD_LATENCY`` cycles after the READ, and checks every timing rule of
the table above, the initialization, the refresh interval, bank state, burst
truncation and bus turnaround. The figures come from one run with seed 1.

The streaming case keeps all four write-back and all four fill entries busy
for 400 write-backs and 400 fills, with random handles (write-backs below
4,096, fills above) and demand and prefetch fills mixed. The line time is
the run time divided by the 800 lines, and the swap rate is one write-back
and one fill per swap. Bank busy time is taken per precharge in the model,
from the ACTIVE of that bank to tRP after its PRECHARGE. The refresh cost is
the share of controller cycles in which a refresh is pending and no transfer
is active, or tRFC is running.

======================================  ==============  ==============
Item                                    Measured        Architecture
======================================  ==============  ==============
bank busy per line, ACT to PRE + tRP    78 to 86        82 cycles
                                        cycles          (615 ns)
streaming time per line                 557 ns          615 ns
                                        (74.3 cycles)
swap rate                               897,000 /s      about 810,000 /s
refresh, longest interval               1,900 cycles    1,950 cycles
refresh, controller held                1.05 %          under 1 %
refresh, tRFC alone                     0.47 %
write-back, command to completion       733 ns
demand fill, command to completion      822 ns
======================================  ==============  ==============

Streaming beats the isolated line time because the next line's ACTIVE
overlaps the current line's bursts whenever the banks differ. The refresh
figure is above 1 % because the controller stops starting transfers early
to keep every interval within 1,950 cycles. The scheduler holds only the
cycles that the drain and tRFC take, which is 20 cycles per interval.

Checks
------

The testbench covers: the initialization sequence; write-back then fill of
eight handles that cover all banks and both column halves, with the SDRAM
words checked against the table layout and the check bytes against
``ecc_check``; a second write-back of one handle; single errors in data and
check bits (three rows corrected, two errors in one row counted once); a
double error in one word together with a single error in another row; the
service order of demand fills, write-backs and prefetch fills; the fill row
latency of every row; and the streaming case. ``make sdram-fault`` builds
three planted faults in copies of the RTL and requires each to fail: tRCD one
cycle short (caught by the model), the ECC correction removed (caught by the
data compare) and write-backs ahead of demand fills (caught by the order
check).

Not checked by the unit testbench: a reset in mid-traffic, clocks other than
the nominal pair, refresh during an open row (the controller never leaves
one open), and the SDRAM's own timing at the pins, which belongs to the
timing budgets.

Out-of-context timing
---------------------

``make sdram-timing`` runs ``synth_ecp5 -nowidelut`` and
``nextpnr-ecp5 --85k --speed 8 --package CABGA381 --out-of-context`` with
targets of 175 MHz for ``sdram_clk`` and 120 MHz for ``engine_clk``.

==========  ===========  ============
Seed        sdram_clk    engine_clk
==========  ===========  ============
1           166.5 MHz    152.5 MHz
2           175.8 MHz    160.2 MHz
3           172.7 MHz    164.0 MHz
4           171.2 MHz    151.7 MHz
==========  ===========  ============

The unit takes 1,362 LUT4, 1,971 flip-flops, 40 CCU2C, 24 TRELLIS_DPR16X4
(the FIFOs and queues) and 4 DP16KD. The ``sdram_clk`` target is met on one
seed of four, the worst being 166.5 MHz, 25 % above the clock. The limiting
paths are the scheduler's choice between column, precharge, refresh and
activate, and the ECC row count into the completion record, each six logic
levels with long routes.
