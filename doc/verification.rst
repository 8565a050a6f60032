Verification
============

The design is tested at the pins of ``lipper_top``. A Verilator testbench
drives the four radio links, the SDRAM, the host port and the oscillator, and
compares everything the FPGA sends, and everything it leaves in the table,
with a bit-exact C++ reference model of the windows. The model is written from
the specification (Window rules, Window record, Record outcomes), not from the
RTL. It is driven in the engine's commit order, which the testbench reads from
the cache's response bus, so that records of several radios for one window
reach the model in the order the pipeline applied them.

Reference model
---------------

The model (``sim/refmodel``) holds the table of 8,192 windows, each as its
header and rows 1 to 7. Row 0 is built from the header with the field
positions of the package. ``row_image`` gives a 288-bit row with the four
(72,64) check bytes, and ``slot_image`` the 72 words of a table slot as the
SDRAM holds them.

==========================  =================================================
Call                        Effect
==========================  =================================================
``Table::open``             creates a window from a header, refuses size
                            codes above 4 (recipient) or 2 (originator)
``Table::close``            clears ``open``
``Table::apply``            applies one record for a radio, returns the
                            outcome (status, retry and drop masks, retry list
                            entries) and counts it in the radio's counters
``Table::ba``               the BA station of a window for a length code
``Table::slot_image``       the table slot of a window, check bytes included
==========================  =================================================

The outcome order of Record outcomes is kept. An originator record that is
applied but names SNs outside the window is counted in CR_STALE as well.
Originator attempt counts lie in rows 4 to 7, 64 to a row. ``Window::row``
gives a row as a read row command returns it (zero-from applied to the count
rows), and ``Window::stored_row`` and ``row_image`` give it as the table holds
it.

The unit tests (``sim/refmodel/tests/model_tests.cpp``) use values worked out
by hand: ECC check bytes, the row 0 image, the slot layout, recipient jumps of
1 to 1,024 positions, the farthest accepted SN (2,047 ahead of WinStart) and
the first stale one (2,048 ahead), SN wrap at 4,095, originator
initialization over stale row contents, retry limits 0, 1, 2 and 7, the BA
bitmap rules, and the cases of Lazy count initialization, the example of the
specification among them. A random test compares 72,000 records with an
explicit initialization of every position of the run and checks that a
record changes no row other than row 1 and its own count row.
``sim/refmodel/tests/mutants.sh`` plants 19 faults in a copy of the model and
fails unless the tests catch each.

Testbench
---------

The SystemVerilog side (``sim/tb``) holds only pin-level agents. The C++ side
(``sim/tb/cpp``) holds the protocol, the case engine and the scoreboard,
reached through DPI-C.

===========================  ====================================================
Part                         Function
===========================  ====================================================
``tb_top.sv``                25 MHz oscillator with its own offset, board reset,
                             the DUT, the agents and the case loop
``radio_agent.sv``,          one per radio. Sends bytes on the two data pairs
``tb_link.cpp``              with a forwarded 300 MHz DDR clock at the link's
                             own offset and sine drift, each clock edge a skew
                             (0.3 ns unless the case sets it) after the data
                             change. Trains by the specification (Training),
                             sends frames, idle bytes and a link status frame
                             every 1,024 cycles, corrupts frames, drops the
                             link (clock stopped or garbage, optionally after
                             part of a frame) and retrains. Its receiver
                             applies the same Training rules as the FPGA,
                             checks every CRC and passes frames to the
                             scoreboard with their pin times.
``sdram_agent.sv``,          x32 SDR SDRAM of 4 banks with the package's
``tb_sdram.cpp``             address map. The pins are taken 1.5 ns before
                             each rising edge of ``sdram_clk``. A read word
                             changes 8.5 ns after the edge that launches it and
                             is held until the next one (Interface timing
                             budgets, Read latency). Bursts of 1, 2, 4, 8 and
                             full page, auto precharge, burst stop and DQM read
                             masking. A backdoor reads and writes table slots.
``rgmii_agent.sv``,          host agent. Sends requests in the format of the
``tb_host.cpp``              specification (Host port) with preamble and FCS,
                             RXC edges 2 ns inside the data, samples the
                             FPGA's frames 2 ns after each edge of
                             ``rgmii_txc``, checks the FCS and each response
                             against its request. Runs one request at a time
                             from a queue of steps.
``commit_monitor.sv``        reads the S6 response bus of the session cache,
                             the receive FIFO handshake of each window unit and
                             the counter events by hierarchical reference. In
                             the netlist image (``TB_NETLIST``) it takes the
                             counter totals from host port reads instead
                             (Release checks, Netlist smoke test).
``perf_monitor.sv``          samples the receive FIFO, miss queue, BA queue and
                             retry queue levels of every radio
``tb_traffic.cpp``           generates each radio's frames from the case
``tb_score.cpp``             scoreboard
===========================  ====================================================

The SDRAM model fails the run on any breach of CAS latency 3 (mode register),
tRCD, tRP, tRAS (minimum and 100 us maximum), tRC, tRFC, tRRD, tWR and tMRD,
a refresh interval above 15.625 us, a command before the 100 us power-up wait,
an initialization that does not start with PRECHARGE ALL or that accesses a
bank before two AUTO REFRESH commands and the mode register, an ACTIVE to an
open bank, a READ or WRITE to an idle bank, and an AUTO REFRESH or mode
register load with a bank open. CKE low restarts the initialization check,
and refresh may then pause for at most 4 ms. The power-up wait counts from
the first edge with CKE high after time zero only, and a command in the first
cycle with CKE high after CKE low is a failure. DQ contention is not checked.

Scoreboard
----------

==========================  =====================================================
Check                       Rule
==========================  =====================================================
frames taken                every frame that a window unit takes must be the
                            oldest frame of its radio not yet taken, or a later
                            one. A frame passed over is a failure unless the
                            link dropped or was reset.
per-window order            every commit of radio r for handle h must be the
                            oldest record of r for h taken and not committed,
                            with the same base SN. A record with a misaligned
                            base SN may be discarded before the cache. Only a
                            response with ``last`` set commits a record
                            (Session cache, Operations), and ``RS_MISS``
                            commits nothing.
record outcome              status, WinStart and high-water SN after the
                            record, and for originator records the retry and
                            drop masks, equal the model's
BA contents                 every station frame and its continuations equal a
                            model version from the one that includes the
                            closing record and every earlier record of the
                            exchange, up to the one current when the frame
                            reached the pins (Where requests meet, a BA read
                            and a record)
BA stream                   stations in schedule order, count, last flag,
                            handle and length code right, no idle byte between
                            the frames of one exchange (3 ns tolerance)
BA deadline                 first bit of the first station frame at the pins
                            within 2 us of the last bit of the closing record.
                            No BA 7 us after the closing record fails.
aborted exchanges           no BA for an exchange whose closing record was
                            corrupted or whose link dropped before the end
retry list                  entries, in commit order per radio, equal the model.
                            An entry may be missing only where the case allows
                            retry drops.
frames after a drop         once the radio has seen a training word after a
                            drop, no BA frame of an exchange open at the drop
                            and no retry entry committed before it may reach
                            the pins (Link loss, flush and retrain, step 1).
                            Frames on the wire or chosen before the FPGA left
                            data mode arrive earlier and are accepted.
host port                   each well-formed request gets exactly one response,
                            in order, to the host's address from MAC_LOW and
                            MAC_HIGH, with its sequence number, count, flags
                            with bit 7 set, length padded to 64 bytes with
                            zeros, and every operation's address. Each status
                            is 0x81 or 0x82 unless the case names another, a
                            write returns its data, an unmapped read 0. No
                            response may come for a dropped frame, and a
                            request with no response after 200 us fails.
session commands            SESS_CMD reads busy and then done, never both, with
                            the code and rejected bit expected and the status
                            the cache gave on the response bus. The model opens
                            or closes the window at that response and keeps
                            the row a read row returns, which SESS_DATA0-7
                            must hold.
counters over the host      every counter read lies between the event pulses
                            counted when its request was queued and when its
                            response arrived. In the final read, CR_RECORDS,
                            CR_KEY_MISMATCH, CR_STALE and CR_CLOSED equal the
                            model, and RX_DROPS the requests of bursts that
                            got no response.
table at the end            every window ever opened equals the model word for
                            word in SDRAM, check bytes included, after a flush
                            of every radio. A flush that does not finish in
                            400 us, or an SDRAM still busy, fails.
counter events              the pulses of every CR_* and CG_* index are
                            compared with the model (records, key, stale,
                            closed) and the agents (CRC errors, BA and retry
                            frames, triggers, aborts). CR_FIFO_OVF and
                            CR_RETRY_DROP must stay zero, CG_ECC_CORR and
                            CG_ECC_UNCORR equal the errors planted, and every
                            BA late at the pins must be in CR_LATE_BA.
                            CG_HOST_FRAMES equals the responses,
                            CG_HOST_FCS_ERR the frames with a bad FCS,
                            CG_HOST_BAD the malformed frames, unknown op codes
                            and dropped requests, and CG_SESSION_CMDS the
                            commands finished.
==========================  =====================================================

A radio whose link dropped or was reset keeps only the record counts and the
zero counts, and the host counters are not compared after a reset of the
engine or host_clk domain. An engine reset clears every counter, so record
counts, pulses and model alike, are compared from its release on. A record
committed in the last two engine cycles before the reset loses its pulse with
the counter.

At the end of a design case the host agent flushes each radio with the flush
radio command (SESS_CMD code 4, up to 400 us each), the run waits until the
SDRAM has had no access for 5 us (up to 200 us), and the agent reads every
counter, RX_DROPS and HWM0-7 in one request. The marks are printed, not
checked. A flush that does not finish or a final read that does not come back
fails the run, and the table is then not compared. A ``checkpoint`` in a
design case fails, because the table equals the model only once traffic has
stopped. A check that cannot run is a failure.

Each failed check prints a line with ``ERROR`` or ``FAIL`` and the time, and
the run ends with ``N passed, N failed``. The scoreboard prints at most 40
error lines, so a fault that floods them is counted by a measured value too.

Hierarchical paths
------------------

The testbench depends on these paths below ``tb_top.dut``. The first group is
read in ``commit_monitor.sv`` and ``perf_monitor.sv``, the last is forced in
``tb_top.sv``.

==========================================  ==============================================
Path                                        Use
==========================================  ==============================================
``u_cache.clk``                             engine clock, samples the response bus
``u_cache.resp_valid``, ``u_cache.resp``    S6 response bus, ``cache_resp_t``
``gen_radio[r].rec_valid``, ``rec_ready``,  handshake of radio r's receive FIFO with its
``rec_type``, ``rec_body``                  window unit
``engine_clk``, ``u_host.all_events``       counter event pulses, indexed by CR_* and CG_*
``flush_req_cache``                         flush walk requests, one rising edge per walk
                                            and radio (``flush_walks``)
``fifo_level[r]``                           receive FIFO level in records
``gen_radio[r].u_window.state``,            entry states of the window unit, counted as
``pred_valid``                              the miss queue
``gen_radio[r].ba_level``,                  BA and retry queue levels in frames, write
``gen_radio[r].u_link_tx.retry_level``      side
``u_io.g_rx[r].g_lane[l].u_delay.taps``     tap count of the DELAYF model of lane l
``u_clocks.u_tx_left_reset``,               reset synchronizers of tx_clk_left,
``u_tx_right_reset``, ``u_engine_reset``,   tx_clk_right, engine_clk, sdram_clk and
``u_sd_reset``, ``u_host_reset``            host_clk, stages ``meta`` and ``rst_n``
==========================================  ==============================================

Resets alone
------------

``lipper_top`` has one board reset pin, so ``at T reset DOMAIN D`` holds one
domain in reset by forcing both stages of its reset synchronizer in
``lipper_clocks`` low for D us. Every register behind it sees the
asynchronous reset at once, and on release the synchronizer leaves reset two
clock edges later while the traffic of the case goes on. A receive domain is
reset by stopping its link clock (``drop R clock D``), which is how the link
supervisor resets it.

After an engine reset the scoreboard drops the records in flight, lets open
exchanges go unanswered and takes every window from the table into the model
at the release, as the host does by opening every window again. The radios
pause around the reset and warm their windows up again after it.

Load
----

A design case keeps to the specified load (Load and budgets) unless it says
otherwise, and the windows an exchange reads are cached before it. Hot windows are first sent one record each (``warm_us``), and
eviction races use bursts in one cache set (``every_us``, ``active_us``). A
case above the load can back up a link, and the records then lost fail it.

Case format
-----------

A case is a text file ``tests/cases/<name>.case`` whose header comment says
what it does and why. Each line is a directive, and ``#`` starts a comment.
Times are in microseconds from the start of the run. A handle list is a
number (``5``), a range (``0-63``), a list of those (``0-3,100-103``), or
``set:S:N``, the first N handles of cache set S.

===============================================  ================================================
Directive                                        Meaning
===============================================  ================================================
``duration_us T``, ``drain_us T``                traffic stops at T, the run ends T later once
                                                 every queued frame is sent
``seed N``                                       seed of all random choices
``sdram_init_us T``                              power-up wait the SDRAM model demands (100)
``reset_us T``                                   board reset held for T
``link R ppm P [drift D] [period_us T]``         clock offset of radio R, sine drift of D ppm
``[skew S]``                                     over period T, clock edge S ns after the data
``osc ppm P``, ``rgmii ppm P``                   offsets of the oscillator and ``rgmii_rxc``
``window H recipient|originator [size W]``       windows written into the table before reset
``[ws SN|random] [limit N] [links M] [aid A]``   (size 1,024 or 256, retry limit 3, link mask 1
``[tid T] [host]``                               and AID from the handle by default). With
                                                 ``host`` they are left for ``host open H``.
``stream R recipient|originator H rate M``       background records of radio R at M million per
``[start_us T] [stop_us T] [loss F]``            second over handles H, with a fraction F of SNs
``[jumps J1,J2,...] [jump_every N] [stale F]``   lost, a jump every N records from the list,
``[key_error F] [sequential] [ahead N]``         stale and wrong-AID fractions, handles in turn
``[cold H] [cold_fraction F]``                   or at random, originator SNs N ahead of the
``[warm_us W] [every_us P active_us A]``         front, and a fraction F to cold handles.
``[misaligned F] [behind F]``                    ``warm_us`` first sends each handle one record
                                                 over W us, ``every_us`` sends only in the first
                                                 A us of every P us. A stale originator record
                                                 names only SNs 65 to 191 behind WinStart.
                                                 ``misaligned`` sends a fraction F of records
                                                 with a base SN off the 64 grid, and ``behind``
                                                 has a fraction F of the other originator
                                                 records also acknowledge the SN just behind
                                                 WinStart when their block holds it.
``exchanges R H stations N len C records K``     every P us a schedule of N stations from H and
``period_us P [start_us T] [stop_us T]``         length code C, then K records per station over
``[spread_us S] [exch_end] [first_exch N]``      S us, closed by the last flag or an exchange
``[cold H cold_stations N]``                     end. ``records 0 exch_end`` only prefetches.
                                                 With ``cold``, the last N stations of every
                                                 schedule are the next handles of H in a fixed
                                                 shuffled order.
``at T drop R clock|garbage D [midframe]``       stop radio R's clock or send garbage for D us
``at T retrain R``, ``at T rx_hold R D``         radio R's receiver retrains alone, or also
                                                 refuses to lock for D us
``at T corrupt R closing|frames N|time D``       corrupt the next closing record, the next N
                                                 frames or every frame for D us
``at T reset board D``, ``at T reset DOMAIN D``  reset through ``rst_n``, or one of
                                                 ``tx_clk_left``, ``tx_clk_right``,
                                                 ``engine_clk``, ``sdram_clk``, ``host_clk``
``at T host OP [, OP ...]``                      one request: ``read A [V|min V] [mask M]``,
                                                 ``write A V``, ``op CODE A V``, each with an
                                                 optional ``status S``
``at T host none``                               a request with a count of 0
``at T host open|close|fetch H``,                a session command, then SESS_CMD polled until
``host read_row H R``, ``host flush R``          done. ``busy_check`` adds a read of busy and a
``[busy_check]``                                 refused second command.
``at T host counters``                           every counter, RX_DROPS and HWM0-7
``at T host burst N K``                          N requests of K reads back to back, then
                                                 RX_DROPS once the port is quiet for 30 us
``at T host bad_fcs A``, ``host bad_type``,      malformed frames: bad FCS, another EtherType,
``bad_count``, ``short``, ``short_word``,        a count of 129, 8 operations announced and one
``runt``, ``long``                               sent, the last data word missing, 30 bytes,
                                                 1,520 bytes
``at T host irq V``                              host_irq at level V once earlier steps are
                                                 answered
``at T host open H size_code C``                 an open with size code C
``at T host delay_step M up|down N``             N writes of DELAY_STEP with lane mask M, each
                                                 200 ns plus 30 ns a tap after the response
                                                 to the one before
``at T host delay_taps R L N``                   the DELAYF of lane L of radio R at N taps,
                                                 4 us after the earlier steps are answered
``at T status_stop R D``                         radio R starts no link status frame for D us
``at T status_none R``                           no link status frame until the radio next
                                                 leaves data mode (or, while training, in its
                                                 next data mode period)
``at T ecc H ROW WORD BIT [BIT] [silent]``       flip one bit, or two data bits of rows 1 to 7,
                                                 in word WORD (8 is the check bytes) of a row
                                                 of window H. With two bits the model marks the
                                                 window bad. ``silent`` tells the model nothing.
``gap_from_us T``                                commit gaps are measured from T on
``at T host_raw N [bad_fcs]``, ``checkpoint``    raw frames, table comparison at time T
``expect WHAT [R] OP V``                         a measured value compared with V by ``==``,
                                                 ``>=``, ``<=``, ``>`` or ``<``. V may name a
                                                 measured value of the same radio.
``allow late_ba|missing_ba|retry_drop|...``      relaxes one scoreboard rule
``measure_us T0 T1``                             measured interval of a full-length case
``limit WHAT [R] OP V SECTION``                  a full-length figure against V, with the
                                                 specification section V comes from
``standin``, ``selftest``, ``planted_fault``     testbench self-checks (Stand-ins)
``commit_monitor on|off``                        drive the model from the response bus, or in
                                                 arrival order at the pins
===============================================  ================================================

``expect`` can measure ``late_ba``, ``missing_ba``, ``ba_exchanges``,
``aborted_expected``, ``worst_latency_ns``, ``records_committed``,
``retry_entries``, ``sdram_violations``, ``sdram_refreshes``,
``line_writes_per_s``, ``line_reads_per_s``, and per radio (with R, or summed
without it) ``crc_errors_seen``, ``crc_errors_sent``, ``lock_losses``,
``data_entries``, ``link_drops``, ``left_data``, ``frames_sent``,
``retry_uncounted`` (model retry entries that never reached the pins, less
CR_RETRY_DROP), ``commit_gap_us`` (longest time between two commits of the
radio, from ``gap_from_us`` on), ``status_gap_us`` (start of the last link
status frame to the radio's last exit from data mode), ``frames_after_drop``,
``retry_after_drop`` and any counter event by its package name
(``CG_REWRITES``, ``CR_RECORDS``). An unknown name fails the run. These
values concern link drops:

====================  ==========================================================
Name                  Measured as
====================  ==========================================================
``flush_walks``       rising edges of the radio's flush request, the end flush
                      included
``data_to_drop_us``   from the start of the FPGA's first frame after training
                      words, at the radio's pins, to the next CR_LINK_DROP
                      pulse of the radio, for the last drop (with R only)
``ba_unsent``         BA frames of exchanges ended before a drop that were
                      never sent. An exchange counts when its closing frame was
                      taken before the CR_LINK_DROP pulse and its stream was
                      unfinished then.
``answers_cut``       exchanges with at least one frame in ``ba_unsent``
``CR_BA_DISCARD``,    the loss counters at ``80 + 2 r`` in the final host read
``CR_ANSWER_LOST``
====================  ==========================================================

Host reads cover the 88 counters of the register map. Counters the model does
not know have no event pulses, so their reads serve ``expect`` only. A value
that cannot be measured, such as ``data_to_drop_us`` of a radio that never
dropped, fails its line. An example::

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
``make tb-build``        ``build/tb/obj/Vtb_top`` with ``lipper_top`` and
                         ``build/tb/obj_standin/Vtb_top`` with the stand-in
``make tb-short``        every case except ``full_*``, ``TB_JOBS`` at a time (3)
``make tb-full``         ``full_recipient``, ``full_originator``, ``full_overload``
=======================  ============================================================

Registers without a reset start at zero, as in the device, and
``--x-initial-edge`` gives every asynchronous reset its edge at time zero.
The C++ side is compiled with ``-O2`` (``TB_OPT``) and the model runs in one
thread. To run one case by hand::

   make tb-build
   build/tb/obj/Vtb_top +case=tests/cases/steady_misses.case

``TB_DEBUG_HANDLE=h`` prints every record sent and committed for window h,
and ``TB_DEBUG_EVENT=i`` every pulse of counter event i. ``make tb-build
TB_TRACE=1`` builds ``build/tb/obj_trace/Vtb_top``, which dumps every signal
between ``+vcd_from_us=T0`` and ``+vcd_to_us=T1`` into ``+vcd=FILE`` and
stops there with ``+vcd_finish``. ``+link_sample_delay=NS`` moves the
sampling point of the FPGA's link data after each clock edge (0.83 ns, half a
bit, with ``lipper_top``). Logs are in ``build/tb/logs``.

Known misses
~~~~~~~~~~~~

``tests/expected_failures.txt`` lists the known misses of the suite. A line
gives a case name and its reason, and each indented line below it gives one
failing check that the reason covers, as the log prints it after the time
stamp, with ``*`` for a number::

   prefetch_during_eviction  radio 1's BA of exchange 1 starts ... below the minimum lead ...
       ERROR radio 1: BA of exchange 1 starts * ns after the closing record
       FAIL expect late_ba == 0, got 1

``sim/tb/run_cases.py`` reports a listed case as KNOWN only when the run
reaches its closing line with exit code 0 and its ERROR and FAIL lines pair
one to one with the listed checks. Any other result fails the suite: an
unlisted failure, a listed failure that did not occur, a Verilator ``%Error``
line, a crash, a time-out or a missing closing line. The testbench prints
only the first 40 errors of a run, so a case with more failed checks than
printed lines fails too. A listed case that passes also fails, and you
remove it from the list in the same commit. A case that fails because the
design is wrong stays in the suite and in the list, and is never weakened.

Two targets check this matching:

===========================  ==================================================
Target                       Runs
===========================  ==================================================
``make tb-runner-test``      the runner on the synthetic logs of
                             ``tests/cases/runner`` with a stand-in simulator.
                             Only the case with exactly its listed failures
                             may be KNOWN. ``TB_RUNNER`` names another runner.
``make tb-known-fault``      fault M7 of ``tests/mutations.tsv``, which stops
                             the abort of an exchange that a younger one
                             ends, planted in a copy of the tree, and
                             ``closing_record_corrupt``, which must fail
                             while it stays listed
===========================  ==================================================

Stand-ins
---------

``sim/tb/stub`` is a module with the name and ports of ``lipper_top``, built
into its own image. Cases marked ``standin`` or ``selftest`` run on it. In a
``selftest`` case it loops every link and the host port back and exercises
the SDRAM model. Otherwise a behavioural engine answers the radios from its
own copy of the reference model. A design case run on a stand-in fails.

A ``planted_fault`` case passes when at least one check of the run failed,
the end comparisons included, and fails when none did. The host port checks
have no planted-fault case. They were seen to fail once, with
``host_registers``, on a copy of the host port with four faults planted by
hand, and that run is not part of a make target.

================================  ============================================
Self-check case                   Shows
================================  ============================================
``tb_selftest``                   the agents against the loopback stand-in
``tb_standin_smoke``              BA, retry and commit checks pass on a
                                  correct engine
``tb_fault_sdram_*``              a short tRCD, a short tWR, a late refresh,
                                  CAS latency 2 and an early command fail
``tb_fault_ba_bit``,              a wrong BA bit, a BA 3 us late, a lost retry
``tb_fault_ba_late``,             entry and a wrong WinStart fail
``tb_fault_retry_lost``,
``tb_fault_commit_header``
``tb_fault_ba_after_drop``        frames kept over a drop and sent after the
                                  retrain fail
``tb_fault_retry_uncounted``      uncounted retry discards give
                                  ``retry_uncounted`` above 0
``tb_fault_ecc_silent``           on ``lipper_top``: unannounced table errors
                                  fail the ECC counts, outcomes and BA station
``tb_fault_host_checks``          on ``lipper_top``: a wrong host_irq level
                                  and a register below its ``min`` fail
================================  ============================================

Cases
-----

Every design case starts its traffic at 220 us, after the SDRAM
initialization (200 us), and applies every check of the scoreboard. The
header comment of each case file says what it drives and why, and its
``expect`` lines hold its own limits. ``deadline_lowrank_burst`` and
``lead_cold_windows`` are generated by the scripts of the same name beside
them. The cases fall into these groups:

==========================  =====================================================
Group                       Cases and what they add
==========================  =====================================================
steady traffic              ``steady_misses`` (about 80,000 demand fills/s, four
                            offsets and drifts, at least 10 evictions),
                            ``multilink_window``, ``orig_hwm_multilink``,
                            ``window_jumps`` (1 to 2,047 positions near SN
                            4,095), ``recipient_jump_edge``, ``orig_lazy_init``,
                            ``stale_counts_meet`` (CR_STALE 38 with its seed),
                            ``record_lock_ba_race``
cache races                 ``evict_race_record`` (at least one merge),
                            ``evict_race_burst`` (at least one rewrite),
                            ``rewrite_livelock`` (four merges and a rewrite),
                            ``prefetch_during_eviction``, ``five_in_one_set``,
                            ``protect_two_exchanges``, ``overflow_move_busy``,
                            ``protect_through_build`` (CG_OVF_INSTALLS 8,
                            CG_UNPROTECTED 0, every station OK),
                            ``install_grace_woken`` (one miss and one fill per
                            window), ``open_during_fill``
BA deadline                 ``deadline_unrelated_misses``,
                            ``deadline_protect_burst``,
                            ``deadline_protect_burst_last``,
                            ``deadline_evict_open``, ``deadline_stacked_waits``,
                            ``deadline_lowrank_burst`` and
                            ``deadline_flush_walk`` (CR_LATE_BA 0, the second
                            with at least 250,000 line writes/s),
                            ``lead_cold_windows`` at the minimum lead of
                            Schedule lead for cold windows (103.3 us, no late
                            BA, 80 fills and 80 write-backs), and
                            ``lead_cold_windows_short`` at 82 us, which must
                            show at least one late BA at the pins and in
                            CR_LATE_BA
link loss and training      ``link_drop_midframe``, ``link_drop_midtrigger``,
                            ``training_order``, ``closing_record_corrupt``,
                            ``link_loss_clock`` and ``link_loss_garbage`` (no
                            commit gap of 3 us on the other radios),
                            ``frames_after_drop`` (``retry_uncounted`` 0),
                            ``status_watch_data_mode`` (drop 56.8 to 57.0 us
                            after the FPGA's first frame), ``status_timeout``
                            (40 us without status keeps the link, 80 us drops
                            it 56.9 to 59 us after the last one),
                            ``link_loss_error_counts`` (CR_CRC_ERR and
                            CR_FRAMING_ERR read 1 before a clock stop of 20 us
                            and after the retrain), ``ba_discard_stream`` and
                            ``ba_discard_two_exchanges`` (CR_BA_DISCARD equal
                            to ``ba_unsent``, CR_ANSWER_LOST per exchange),
                            ``protect_two_builds_disable`` (CR_BA_DISCARD equal
                            to ``ba_unsent``), ``schedule_queued_at_drop`` and
                            ``schedule_queued_at_disable`` (CR_TRIGGERS 3,
                            CR_ABORT_TIME 1, read over the host port before
                            an abort interval has passed),
                            ``radio_disable``, ``radio_disable_no_clock``,
                            ``flush_during_drop`` (time to data mode not
                            checked)
resets                      ``resets_alone``, ``resets_alone_after_init``, and
                            ``reset_rx_clk``, ``reset_tx_left``,
                            ``reset_tx_right``, ``reset_sdram_clk``,
                            ``reset_host_clk``, ``reset_engine_clk``, each with
                            the drops of the specification's Resets table and
                            no drop on the other radios
host port                   ``host_registers`` (statuses 0xE0 to 0xE3, the
                            malformed frames, a burst of six 128-read requests
                            dropped in part), ``host_short_frame``,
                            ``host_sessions``, ``host_open_refused`` (size codes
                            5 and 3), ``host_row_read_zero_from``,
                            ``host_delay_step`` (tap counts held at 0 and 127
                            and kept over an engine reset, a step refused
                            while the radio's request runs)
ECC                         ``ecc_errors`` (CG_ECC_CORR and CG_ECC_UNCORR 2
                            each, BAD_HANDLE, a new open clearing ``bad``),
                            ``ecc_bad_writeback`` (CG_ECC_UNCORR 1)
protocol models             ``model_cex_1`` to ``model_cex_11``, below
full length                 ``full_recipient``, ``full_originator``,
                            ``full_overload``, below
==========================  =====================================================

IRQ_STATUS bit 1 (counter wrap) is not run, since a counter wraps only after
2^32 events.

Protocol model counterexamples
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each counterexample ``tests/cases/model_cex_<n>.txt`` has a case
``model_cex_<n>`` that drives the same sequence at the pins. The pins cannot
place an operation in a chosen pipeline cycle, so each case sends the frames
one frame time (0.24 us) apart, repeats the pattern with several spacings,
and checks order, outcomes, BAs and the table.

============  ==================================================================
Case          How close to the counterexample
============  ==================================================================
model_cex_1   exact in order
model_cex_2   close, radio 1's record moved by 13 ns per exchange around a jump
              record and the BA read
model_cex_3   order as in the model, with three other ways protected so that the
              window goes to the overflow store. Whether the fill came from the
              entry is not visible at the pins.
model_cex_4   exact in order, four merges and four rewrites
model_cex_5   exact in order, ``CG_REWRITES`` at most 3
model_cex_6   not buildable, because the command FIFO has one place per entry.
              The case builds four rewriting entries while parked records wait.
model_cex_7   close, the record 11 ns later in each of eight sets
model_cex_8   close, the schedule 33 ns later in each set
model_cex_9   close, as model_cex_7 about ten engine cycles later
model_cex_10  close, records around the reopen of cached windows
model_cex_11  close, dirty evictions behind a busy S2
============  ==================================================================

Full-length runs
----------------

The full-length cases offer the specified load (Load and budgets) on all four
links and measure the design over 2 ms after a warm-up, with recipient
(``full_recipient``) or originator (``full_originator``) stream records.

===========================  ==================================================
Traffic                      Per radio
===========================  ==================================================
stream records               3.006 M/s to 52 windows of its own. In the
                             recipient case one record in four jumps by 256
                             positions (1.25 slots per record).
exchanges                    one every 50 us, 16 stations, 1,024-bit bitmaps,
                             three records per station over 20 us. The last
                             four stations (three on radio 3) are windows that
                             no schedule named before, in a shuffled order:
                             300,000 prefetch fills/s over four radios.
demand misses                two records every 104 us to uncached windows on
                             all radios at once, eight demand fills together
                             (77,000/s), plus about 20,000/s for evicted windows
                             in use
total                        4.005 M frames/s, schedules included
===========================  ==================================================

The 208 stream windows and the 48 scheduled windows take exactly two ways of
every set. A fill into a set whose fourth way is protected must then evict a
window in use, so the demand fills exceed the specified load whatever the
victim choice. The radio agent's link status frames make the input link
99.6 % busy, so a burst of exchange records waits at the radio, and the
deadline counts from the closing record's time at the pins.

The warm-up from 220 us to 620 us sends one record to every window in turn,
so that the schedules from 630 us on find them cached. The measured interval
runs from 720 us to 2,720 us. The ``perf:`` lines give every figure for both
parts, and the ``limit`` lines, each naming its section of the specification,
are checked on the interval only. Every scoreboard check applies to the whole
run.

========================  =====================================================
Figure                    Measured as
========================  =====================================================
``frames_offered_mps``    frames scheduled in the interval, per radio, link
                          status excluded
``records_uncommitted``   records offered in the interval never committed
``fifo_overflows``,       CR_FIFO_OVF pulses, and frames sent but never taken
``frames_lost``           by the window unit
``rx_fifo_hwm``,          highest level sampled by ``perf_monitor.sv``
``miss_queue_hwm``,
``ba_queue_hwm``,
``retry_queue_hwm``
``late_ba``,              exchanges closed in the interval: BA later than 2 us
``ba_gaps``,              at the pins, gaps in the stream, no BA, and their
``missing_ba``,           number
``exchanges_closed``
``pipe_slots_mps``        CG_PIPE_SLOTS pulses per microsecond
``pipe_slots_of_table_``  slots used against the specification's slot table
``pct``                   applied to the interval's operations (1 M/s for the
                          host)
``demand_fills_per_s``,   CG_DEMAND_FILLS and CG_PREFETCHES, line reads and
``line_reads_per_s``      writes at the SDRAM pins
``sdram_bus_pct``         SDRAM cycles with a data word on the bus
``output_link_pct``       bytes of frames received by the radio agent
``retry_drops``           CR_RETRY_DROP pulses
========================  =====================================================

The limits on ``demand_fills_per_s`` and ``line_reads_per_s`` check the load
itself, because a demand fill of an evicted window in use counts as well.

``full_overload`` sends two records per radio to cold windows every 10 us for
1 ms, 800,000 demand fills/s against the specified 100,000. The links back up
and the receive FIFOs overflow. The case allows late and missing BAs, retry
drops and lost frames (``allow fifo_overflow``, which needs a limit on
``lost_uncounted``), and reports late BAs, gaps and missing BAs without
failing on them, because the engine aborts exchanges that later schedules
supersede. After the end flush it compares, per radio, the frames that never
reached the window unit with CR_FIFO_OVF (``lost_uncounted``), requires
CR_CRC_ERR, CR_PARTIAL_DROP and CR_LINK_DROP to stay at zero, and checks that
every record offered was committed or lost (``records_unaccounted``).

``make tb-full`` runs the three cases ``TB_JOBS`` at a time. A case still
running after 900 s fails as hung. The runner prints the limits met and every
limit missed.

