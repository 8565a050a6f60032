Verification
============

The design is verified at the pins of ``lipper_top``. A Verilator testbench
drives the four radio links, the SDRAM, the host port and the oscillator, and
compares everything the FPGA sends, and everything it leaves in the table,
with a bit-exact C++ reference model of the windows. The model is written from
the specification (Window rules, Window record, Record outcomes) and not from
the RTL. It is driven in the engine's commit order, which the testbench reads
from the cache's response bus, so that the model sees the records of several
radios for one window in the order the pipeline applied them.

Reference model
---------------

The model (``sim/refmodel``) holds the table of 8,192 windows. Each window has
its header and rows 1 to 7, and row 0 is built from the header with the field
positions of the package. ``row_image`` gives the 288-bit row with the four
(72,64) check bytes of the specification's ECC, and ``slot_image`` the 72
words of a table slot as the SDRAM holds them.

==========================  =================================================
Call                        Effect
==========================  =================================================
``Table::open``             creates a window from a header, refuses size
                            codes above 4 (recipient) or 2 (originator)
``Table::close``            clears ``open``
``Table::apply``            applies one recipient or originator record for a
                            radio, returns the outcome (status, retry and drop
                            masks, retry list entries) and counts it in the
                            radio's counters
``Table::ba``               the BA station of a window for a length code
``Table::slot_image``       the table slot of a window, check bytes included
==========================  =================================================

The outcome order of Record outcomes is kept: base SN alignment, closed or bad,
key and role, stale, applied. An originator record that is applied but names
SNs outside the window is counted in CR_STALE as well. Originator attempt
counts lie in rows 4 to 7, 64 to a row.

The unit tests (``sim/refmodel/tests/model_tests.cpp``) use values worked out
by hand: ECC check bytes, the row 0 image, the slot layout, recipient jumps of
1, 63, 64, 255, 256, 1,023 and 1,024 positions in windows of 64 and 1,024, the
farthest accepted SN (2,047 ahead of WinStart, so the largest jump is
``2048 - W``) and the first stale one (2,048 ahead), SN wrap at 4,095,
originator initialization of skipped positions over stale row contents, retry
limits 0, 1, 2 and 7, and the BA bitmap rules. A jump of 2,047 positions
cannot occur in any window size, so the cases send it and expect a stale
record. ``sim/refmodel/tests/mutants.sh`` plants six faults in a copy of the
model and fails unless the tests catch each.

Testbench
---------

The SystemVerilog side (``sim/tb``) holds only pin-level agents, and the C++
side (``sim/tb/cpp``) holds the protocol, the case engine and the scoreboard,
reached through DPI-C.

===========================  ====================================================
Part                         Function
===========================  ====================================================
``tb_top.sv``                25 MHz oscillator with its own offset, board reset,
                             the DUT, the agents, and the case loop
``radio_agent.sv``,          one per radio. Sends bytes on the two data pairs
``tb_link.cpp``              with a forwarded 300 MHz DDR clock at the link's own
                             offset and sine drift. The clock is edge aligned,
                             each edge a skew (0.3 ns unless the case sets it)
                             after the data change. Trains as the specification's Training
                             section describes for both ends, sends frames, idle
                             bytes and a link status frame every 1,024 cycles,
                             corrupts frames, drops the link (clock stopped or
                             garbage sent, optionally after part of a frame) and
                             retrains. Its receiver finds nibble and byte
                             alignment on the FPGA's training words, locks after
                             4 good TS2 words, checks every CRC and passes
                             frames to the scoreboard with their pin times.
``sdram_agent.sv``,          x32 SDR SDRAM of 4 banks with the package's address
``tb_sdram.cpp``             map. The pins are taken at the falling edge of
                             ``sdram_clk``, so a command launched on a rising
                             edge is sampled at the next one. A read word
                             changes 8.5 ns after the edge that launches it and
                             is held until the next one, the figure the timing
                             budgets give for RTL simulation.
                             Bursts of 1, 2, 4, 8 and full page, auto precharge,
                             burst stop, read masking by DQM. A backdoor reads and
                             writes table slots.
``rgmii_agent.sv``,          host agent. Sends request frames of the host format
``tb_host.cpp``              with preamble and FCS, centred 2 ns inside the data,
                             samples the FPGA's frames 2 ns after each edge of
                             ``rgmii_txc``, checks the FCS and matches each
                             response to its request.
``commit_monitor.sv``        reads the S6 response bus of the session cache by
                             hierarchical reference and passes every response
                             with ``last`` set to the scoreboard
``tb_traffic.cpp``           generates each radio's frames from the case:
                             trigger schedules, exchange records with the last
                             flag or an exchange end, and background streams of
                             recipient and originator records
``tb_score.cpp``             scoreboard, see below
===========================  ====================================================

The SDRAM model flags as a failure any breach of CAS latency 3 (mode
register), tRCD, tRP, tRAS (minimum and 100 us maximum), tRC, tRFC, tRRD, tWR,
tMRD, a refresh interval above 15.625 us, a command before the 100 us power-up
wait, an initialization that does not start with PRECHARGE ALL or that
accesses a bank before two AUTO REFRESH commands and the mode register, an
ACTIVE to an open bank, a READ or WRITE to an idle bank, and an AUTO REFRESH
or mode register load with a bank open. CKE low restarts the initialization
check, and refresh may then pause for at most 4 ms, the specification's
retention figure. DQ contention is not checked.

Scoreboard
----------

==========================  =====================================================
Check                       Rule
==========================  =====================================================
per-window order            every commit of radio r for handle h must be the
                            oldest record of r for h sent and not yet
                            committed, with the same base SN. A record with a
                            misaligned base SN may be discarded before the
                            cache.
record outcome              status, WinStart and high-water SN after the
                            record, and for originator records the retry and
                            drop masks, equal the model's
BA contents                 every station frame and its continuations are
                            decoded and compared with the model's BA station.
                            The accepted model versions run from the one that
                            includes the exchange's closing record and every
                            earlier record of the radio with the exchange's ID,
                            up to the version current when the frame reached
                            the pins (Where requests meet, a BA read and a
                            record).
BA stream                   stations in schedule order, count, last flag, handle
                            and length code right, no idle byte between the
                            frames of one exchange (3 ns tolerance)
BA deadline                 the first bit of the first station frame at the
                            output pins is within 2 us of the last bit of the
                            closing record at the input pins. An exchange with
                            no BA 7 us after its closing record fails.
aborted exchanges           no BA for an exchange whose closing record was
                            corrupted or whose link dropped before the end
retry list                  entries, in commit order per radio, equal the model.
                            An entry may be missing only where the case allows
                            retry drops.
host port                   each good request gets exactly one response, in
                            order, repeating the operations
table at the end            every window that was ever opened equals the model
                            word for word in SDRAM, check bytes included, after
                            a flush of every radio
counters at the end         read over the host port and compared with the
                            model and the agents' own counts
==========================  =====================================================

The last two checks, and checkpoints, need the register map (counter addresses and the flush
radio command), which is not written yet, so every design case fails them
today with that reason. A check that cannot run is a failure, never a pass.

Each check that fails prints a line with ``ERROR`` or ``FAIL`` and the time.
A run ends with the line ``N passed, N failed``, where every error counts as a
failed check.

Hierarchical paths
------------------

The testbench depends on these paths below ``tb_top.dut``, all set in
``commit_monitor.sv``:

==========================  =====================================================
Path                        Use
==========================  =====================================================
``u_cache.clk``             engine clock, samples the response bus
``u_cache.resp_valid``      response valid at S6
``u_cache.resp``            ``cache_resp_t`` of the package (requester, status,
                            last, handle, header, base SN, retry and drop masks)
==========================  =====================================================

Resetting a single domain (tx_clk_left, tx_clk_right, engine_clk, sdram_clk,
host_clk) needs a hook into the reset synchronizers of ``lipper_top``, which
does not exist yet. A receive domain is reset by stopping its link clock.

Case format
-----------

A case is a text file ``tests/cases/<name>.case``. Each line is a directive,
and ``#`` starts a comment. Times are in microseconds from the start of the
run. Handle lists are a number (``5``), a range (``0-63``), a list of those
(``0-3,100-103``), or ``set:S:N``, the first N handles of cache set S.

===============================================  ================================================
Directive                                        Meaning
===============================================  ================================================
``duration_us T``, ``drain_us T``                traffic stops at T, and the run ends T later
                                                 once every queued frame is sent
``seed N``                                       seed of all random choices
``sdram_init_us T``                              power-up wait the SDRAM model demands (100)
``reset_us T``                                   board reset held for T
``link R ppm P [drift D] [period_us T]``         clock offset of radio R, with a sine drift of
``[skew S]``                                     D ppm over period T, clock edge S ns after
                                                 each data change
``osc ppm P``, ``rgmii ppm P``                   offsets of the oscillator and of ``rgmii_rxc``
``window H recipient|originator [size W]``       windows written into the table before reset
``[ws SN|random] [limit N] [links M] [aid A]``   (size 1,024 or 256 by default, retry limit 3,
``[tid T]``                                      link mask 1, AID from the handle)
``stream R recipient|originator H rate M``       background records of radio R at M million per
``[start_us T] [stop_us T] [loss F]``            second over handles H, a fraction F of SNs
``[jumps J1,J2,...] [jump_every N] [stale F]``   lost, a window jump every N records taken in
``[key_error F] [sequential] [ahead N]``         turn from the list, a fraction of stale and of
``[cold H] [cold_fraction F]``                   wrong-AID records, handles in turn or at
                                                 random, originator SNs N ahead of the shared
                                                 front, and a fraction F sent to cold handles
``exchanges R H stations N len C records K``     every P us a schedule of N stations from H and
``period_us P [start_us T] [stop_us T]``         length code C, then K records per station over
``[spread_us S] [exch_end] [first_exch N]``      S us, closed by the last flag or an exchange end
``at T drop R clock|garbage D [midframe]``       stop radio R's clock or send garbage for D us,
                                                 optionally after a partial frame
``at T retrain R``, ``at T rx_hold R D``         radio R's receiver retrains alone, or also
                                                 refuses to lock for D us
``at T corrupt R closing|frames N|time D``       corrupt the next closing record, the next N
                                                 frames or every frame for D us
``at T reset board D``, ``at T reset DOMAIN D``  reset through ``rst_n``, or one domain alone
``at T host read A [V]``, ``host write A V``,    host requests; ``bad_fcs`` sends a read with a
``host bad_fcs A``, ``host bad_type``            bad FCS, ``bad_type`` a frame of another
                                                 EtherType
``at T host_raw N [bad_fcs]``, ``checkpoint``    raw frames; table comparison at time T
``expect WHAT [R] OP V``                         a measured value (see below) compared with V
                                                 by ``==``, ``>=``, ``<=``, ``>`` or ``<``
``allow late_ba|missing_ba|retry_drop|...``      relaxes one scoreboard rule
``standin``, ``selftest``, ``planted_fault``     testbench self-checks (see Stand-ins)
``commit_monitor on|off``                        drive the model from the response bus, or
                                                 from the arrival order at the pins
===============================================  ================================================

``expect`` can measure ``late_ba``, ``missing_ba``, ``ba_exchanges``,
``aborted_expected``, ``worst_latency_ns``, ``records_committed``,
``retry_entries``, ``sdram_violations``, ``sdram_refreshes``,
``line_writes_per_s``, ``line_reads_per_s``, and per radio (with R, or summed
without it) ``crc_errors_seen``, ``crc_errors_sent``, ``lock_losses``,
``data_entries``, ``link_drops``, ``left_data`` and ``frames_sent``. An
unknown name fails the run.

For example, the closing record case is::

   duration_us 400
   window 0-63 recipient size 512 links 1
   exchanges 0 0-63 stations 16 len 3 records 2 period_us 50 start_us 225 spread_us 10
   at 270 corrupt 0 closing
   expect aborted_expected == 1

Running
-------

=======================  ============================================================
Target                   Runs
=======================  ============================================================
``make refmodel-test``   the model's unit tests
``make tb-build``        builds ``build/tb/obj/Vtb_top`` with Verilator
``make tb-short``        every case except ``full_*``, three at a time (``TB_JOBS``)
``make tb-full``         ``full_recipient`` and ``full_originator``
=======================  ============================================================

``mk/tb.mk`` builds the DUT from the Makefile variable ``RTL`` and
``sim/models/*.sv`` once ``rtl/top/lipper_top.sv`` exists, and from the
loopback stand-in before. To run one case by hand::

   make tb-build
   build/tb/obj/Vtb_top +case=tests/cases/steady_misses.case

``+link_sample_delay=NS`` moves the sampling point of the FPGA's link data
after each clock edge (0.83 ns, half a bit, with lipper_top, because its
forwarded clock is edge aligned). Logs of the suites are in ``build/tb/logs``.

``sim/tb/run_cases.py`` reads ``tests/expected_failures.txt``, one case name
and its reason per line. A listed case that fails is reported as a known
miss, a listed case that passes is printed as a notice, and any other failure
fails the suite. The runner closes with the number of known misses and then
``N passed, N failed``, where the failures are the unexpected ones. A case
that fails because the design is wrong stays in the suite and in the list; it
is never removed or weakened.

Stand-ins
---------

While ``rtl/top/lipper_top.sv`` does not exist, ``sim/tb/stub`` provides a
module of the same name and ports. In a ``selftest`` case it loops every link
and the host port back, so the agents meet themselves, and an SDRAM exerciser
writes and reads lines through the SDRAM model. In any other case a
behavioural engine answers the radios from its own copy of the reference model
(commits, BA streams, retry frames). Design cases that run on a stand-in fail
with the reason that they test no design, so they are listed as known misses.

================================  ============================================
Self-check case                   Shows
================================  ============================================
``tb_selftest``                   training with offsets and drift, mid-frame
                                  and garbage drops, retrain, corrupted frames
                                  caught by CRC, host frames with good and bad
                                  FCS, SDRAM read-back
``tb_standin_smoke``              BA, retry and commit checks pass on a
                                  correct engine
``tb_fault_sdram_*``              the SDRAM model catches a short tRCD, a
                                  short tWR, a late refresh, CAS latency 2 and
                                  a command before the power-up wait
``tb_fault_ba_bit``,              the scoreboard catches a wrong BA bit, a BA
``tb_fault_ba_late``,             3 us late, a lost retry entry and a wrong
``tb_fault_retry_lost``,          WinStart in a commit
``tb_fault_commit_header``
================================  ============================================

Cases
-----

Every design case runs its traffic after the SDRAM initialization of the
specification (200 us), from 220 us on, and applies every check of the
scoreboard. The table lists what each case adds.

==============================  =================================================
Case                            Traffic and extra checks
==============================  =================================================
``steady_misses``               512 windows per radio at 2.5 M records/s and a
                                16-station exchange every 50 us on each link,
                                four offsets and drifts; no late BA
``evict_race_record``           twelve windows of one set written in turn by two
                                radios, so records meet their line leaving or in
                                a write-back entry
``evict_race_burst``            five windows of one set at 4 M/s on two links,
                                records follow their eviction within 0.3 us
                                (merged-after-issue rewrite)
``prefetch_during_eviction``    radio 0 keeps eight windows of a set leaving,
                                radio 1 schedules them (prefetch meets a queued
                                eviction)
``rewrite_livelock``            eight windows of one set from all four radios at
                                3.5 M/s each, every write-back entry merging
``window_jumps``                jumps of 1 to 2,047 positions in windows of
                                1,024, 256 and 64 starting near 4,095, with BAs
``orig_hwm_multilink``          originator windows on two radios, radio 1 reports
                                SNs 40 past the front first
``record_lock_ba_race``         jumping records on radio 0 in the windows its
                                exchanges read, radio 1 on the same windows
``multilink_window``            windows with link mask 6, records and exchanges
                                from radios 1 and 2
``link_drop_midframe``          radio 2 stops its clock mid-frame, later sends
                                garbage mid-frame, others run on
``link_drop_midtrigger``        radio 1 drops inside an exchange, which must not
                                be answered
``training_order``              radio 0 locks 40 us after the FPGA, radio 1
                                retrains alone, and the FPGA's receiver of radio
                                3 loses lock alone to corrupted frames
``closing_record_corrupt``      one closing record corrupted, that exchange gets
                                no BA, the following ones complete
``deadline_unrelated_misses``   originator records for 1,024 cold windows keep
                                the miss queue busy as exchanges end; worst BA
                                start under 2 us
``five_in_one_set``             two radios schedule eight windows of one set in
                                overlapping exchanges (overflow store)
``protect_two_exchanges``       two radios schedule the same two windows while
                                radio 2 evicts in their set
``resets_alone``                receive domain reset by a clock stop, then each
                                other domain alone, a host access after the last
``host_registers``              reads, writes, a request with a bad FCS and one
                                of another EtherType
``full_recipient``              four links near 4 M frames/s for 2 ms, 448 hot
                                windows and 2.5 % of records to 4,096 cold ones,
                                16-station 1,024-bit exchanges every 50 us; at
                                least 400,000 line writes/s
``full_originator``             the same with originator stream records
==============================  =================================================

The full-length runs print the offered and committed record rate, the input
and output link occupancy, the SDRAM line rates and data bus use, and the
worst BA start latency. Receive FIFO and miss queue high-water marks, the
pipeline slot count (CG_PIPE_SLOTS) and retry drops (CR_RETRY_DROP) need the
register map or probes into the units, and are not reported yet.

Counterexamples of the protocol models are to be turned into
``model_cex_<n>.case`` files, one for each ``model_cex_<n>.txt``. None has been
written yet.
