# Link transmitter out of context

`link_tx` is synthesized alone with `synth_ecp5 -nowidelut` and placed and
routed with `nextpnr-ecp5 --85k --speed 8 --package CABGA381 --out-of-context`
against 200 MHz on `tx_clk` and 120 MHz on `engine_clk`. The figures below
come from `make -f mk/link.mk link-timing link-timing-seeds` (seeds 1 to 3
side by side on one netlist) and, for the first row, from the same commands
run by hand on the sources before the change.

## Block RAM clock-to-output

The transmit clock missed 200 MHz on every seed. Seed 1 before the change:

    Info:   clk-to-q  4.26  4.26 Source u_ba_queue.mem.0.0.DOB7
    Info:    routing  1.57  5.83 Net ba_rd_data[25] (51,22) -> (51,8)
    Info:      setup  0.00  5.83 Source ba_rd_q_TRELLIS_FF_Q_25.M

Yosys maps an inferred memory to DP16KD without the block's output register,
so the queue read data paid the unregistered clock-to-output. The queues now
use `bram_2clk_outreg`, which instantiates DP16KD with REGMODE OUTREG. The
output register takes the place of the fabric register that followed the
block, so the framer still reads two cycles ahead. With only that change the
transmit clock reached 164.6, 180.0 and 169.9 MHz on seeds 1 to 3, and the
critical path became the frame decision driving the read enable across the
die:

    Info:      logic  0.18  4.22 Source u_ba_queue.g_block.u_ram.rd_en_LUT4_Z.F
    Info:    routing  1.60  5.82 Net ba_rd_en (45,4) -> (35,22)
    Info:      setup  0.26  6.08 Source u_ba_queue.g_block.u_ram.u_ram.CEB

## Registered read controls

The read enable and word of each queue now come from flip-flops set one
cycle ahead. Word 1 is set up on the decision and words 2 to 7 from the byte
count. Word 0 is needed in the cycle of the decision itself, so each queue
reads its word 0 in every cycle in which it holds a frame and its own frame
in progress does not need the held read data. A queue counts as holding a
frame one cycle after it shows one, which is when that read starts. The
critical path is now fabric logic of the frame choice, seed 1:

    Info:   clk-to-q  0.40  0.40 Source leave_LUT4_A_1_Z_..._TRELLIS_FF_DI.Q
    Info:      logic  0.33  2.17 Source $nextpnr_CCU2C_19$CCU2_COMB0.F
    Info:      logic  0.18  3.69 Source retry_avail_LUT4_D_Z_LUT4_Z_1.F
    Info:      logic  0.18  4.72 Source retry_rd_word_TRELLIS_FF_Q_DI_LUT4_Z_1.F
    Info:      setup  0.00  4.84 Source retry_rd_word_TRELLIS_FF_Q.DI
    Info: 1.67 ns logic, 3.16 ns routing

It runs from the status age compare (a carry chain) through the frame choice
into the read word register, with 0.16 ns to spare at 200 MHz.

## Result

| `link_tx` | tx_clk seed 1 / 2 / 3 | engine_clk seed 1 / 2 / 3 | LUT4 | FF | DP16KD |
|---|---|---|---|---|---|
| Before | 171.5 / 168.0 / 155.3 MHz | 184.0 / 153.5 / 174.1 MHz | 868 | 999 | 2 |
| Output register only | 164.6 / 180.0 / 169.9 MHz | 173.1 / 172.4 / 168.9 MHz | 866 | 931 | 2 |
| Output register, registered read controls | 206.8 / 216.4 / 211.4 MHz | 194.7 / 195.4 / 191.5 MHz | 877 | 941 | 2 |

The last row is the committed RTL. The same logic before three read-control
signals were renamed gave 215.3, 215.4 and 207.7 MHz, which shows how much
the figures move with the mapping alone.

The yosys JSON of `link_tx` holds two DP16KD cells with REGMODE_B OUTREG,
which the `link-timing` netlist step checks. `link_rx` is unchanged in its
netlist and reaches 216.9 MHz on `rx_clk` and 153.0 MHz on `engine_clk` with
seed 1. A first version of the frame FIFO that kept the inferred memory in
one generate block mapped `link_rx` slightly differently (110 instead of 113
CCU2C) and that netlist reached only 189.2 MHz on `rx_clk` with seed 1, so
the inferred memory is split in two blocks that map exactly as before.

`make -f mk/link.mk link-test` (lint, the wrapper testbench in Icarus and
Verilator, the loopback testbench) and `link-test-fault` pass. The longest
status interval seen by the testbench is 4035 cycles, against 4032 before,
because a frame is chosen one cycle after its queue shows it.

Not run: hold-time figures, the receive clock on seeds 2 and 3, and the full
top level, which does not exist yet.

# Status interval, queue flush and data mode drop

Three faults were found by reading the link units against the specification.
Each got a testbench case, which was run on the RTL before and after its fix.
The "before" column below is the final testbench run on `link_tx` and
`link_supervisor` as they were before the three fixes, each behind a wrapper
that has the new ports and ignores them (`queue_flush` and `data_mode`
unused, `ev_retry_drop` tied low). The wrappers stayed in the build folder.

The transmitter sent a due link status frame after BA frames only once 2048
cycles had passed, so a BA stream that started more than about 1,120 cycles
after a status frame ran into the 4000-cycle rule and was split. The due
threshold is now 1024 cycles. A stream then starts at most 1059 cycles after a
status frame and its 80th frame is chosen by 3903, so the 4000-cycle rule,
which keeps the 4036-cycle bound under any load, can no longer fire inside a
stream at the specified load. The link units document gives the derivation.

The transmitter had no way to empty one radio's queues at a drop, so the rest
of an aborted exchange's BA frames and old retry entries were sent after the
retrain, uncounted. `link_tx` now has `queue_flush`, a level that closes both
queues and has the transmit side discard every queued frame after the one on
the wire, through a four-phase handshake. Discarded retry entries cross back
as an 8-bit gray count and leave as one `ev_retry_drop` pulse each.

The supervisor took a radio down only on a lost clock or a lost lock of its
own receiver. A radio that retrained its receiver alone sent TS2 words
reporting no lock, the transmitter went back to training, and nothing was
counted, aborted or flushed. The supervisor now also takes a radio down when
its transmitter leaves data mode after having entered it. A transmit reset
takes data mode down too, so it is now a link drop, as the specification's
Resets table gives. Cases 5 and 6 expected the far end of the link and a
transmit reset not to count a drop. They now expect one drop on each end.

| Case | Before | After |
|---|---|---|
| 12, 80 BA frames requested 1230 cycles after a status frame | fails: stream started 1257 cycles after the status frame, broken once | passes: a status frame went out at 1024, stream started 231 cycles after it, no break |
| 13, link drop with frames queued | fails: 10 BA and 20 retry frames still queued after the drop, 30 BA and 30 retry frames received after the retrain for 20 and 10 sent, 0 of 30 discarded entries counted | passes: queues empty, 20 and 10 received, 30 entries counted |
| 14, far receiver loses lock | fails: radio 0 not taken down, no flush | passes: radio 0 down with its receiver locked and its clock present, flushed |
| 5, 6 | fail: far end and transmit reset count no drop | pass |
| every case | fails: a queue ready while its radio is down (5 drops) | passes |
| longest status interval | 4035 cycles | 4033 cycles |

    link_tb: test 12, BA stream of 80 frames late after a status frame
      ERROR BA stream broken 1 times                                      (before)
      stream requested 1230 cycles after a status frame, started 231 cycles after the last one, 0 breaks   (after)
    link_tb: test 13, link drop with BA and retry frames queued
      ERROR 0 retry entries counted as dropped, 30 discarded              (before)
      30 retry entries discarded and counted                              (after)

`make -f mk/link.mk link-test-fault` now plants six faults, the old status
threshold, an ignored `queue_flush`, one entry counted per discarded retry
frame, no drop on a data mode exit and queues that open one cycle late after
a reset among them, and passes only when each run fails with its own check.
The new check of case 13 that the drop finds a BA frame on the wire was seen
failing once on a copy of the case that queued retry frames only.

`link_tx` out of context after the three fixes (`make -j3 link-timing-seeds`,
`make link-timing`, same netlist):

| `link_tx` | tx_clk seed 1 / 2 / 3 | engine_clk seed 1 / 2 / 3 | LUT4 | CCU2C | FF | DP16KD |
|---|---|---|---|---|---|---|
| Before the fixes (rerun) | 206.8 / 216.4 / 211.4 MHz | 194.7 / 195.4 / 191.5 MHz | 877 | 41 | 941 | 2 |
| After the three fixes | 214.1 / 209.8 / 217.7 MHz | 159.4 / 178.4 / 169.0 MHz | 922 | 47 | 997 | 2 |
| After, data mode registered (committed) | 214.8 / 206.0 / 216.5 MHz | 160.4 / 172.6 / 178.3 MHz | 921 | 47 | 998 | 2 |

    link-timing-seeds: link_tx seed 1: tx_clk 214.78 MHz PASS engine_clk 160.36 MHz PASS
    link-timing-seeds: link_tx seed 2: tx_clk 205.97 MHz PASS engine_clk 172.62 MHz PASS
    link-timing-seeds: link_tx seed 3: tx_clk 216.50 MHz PASS engine_clk 178.28 MHz PASS

The transmit clock's critical path is still the status age compare through
the frame choice, now into the BA queue's registered read controls
(4.66 ns). The engine clock lost about 20 % because `ba_ready` now also
depends on the flush state, and its path runs from the BA queue's write
pointer through `ba_ready` into the clock enable of the 256 `ba_body`
holding registers (6.24 ns against 8.33 ns at 120 MHz).

The crossing check (`flow/cdc_check.py` on the synthesized `link_tx`
netlist, with an LPF that gives only the two clock frequencies) then
reported `u_mode_sync` as fed from logic. `data_mode` is a decode of the
framer state, whose TX_LEAD and TX_FRAME codes differ in all three bits, and
since `data_mode_e` now takes a radio down, a decode glitch caught by the
synchronizer would be a false link drop. `data_mode` is now registered ahead
of the synchronizer, and the check lists `u_mode_sync`, `u_flush_sync`,
`u_flush_ack_sync` and the 8-bit `u_drop_sync` as synchronizers. It still
fails with 70 findings. Each has a DP16KD DIB or DOA pin at one end. In
the 36-bit mode DIB carries write data on the write clock and DOA read data
on the read clock, while the check assigns pins to a clock by their last
letter. The multi-bit synchronizers are not bounded, because a synthesized
netlist has no routed delays. `link_rx` did not change and gave
216.9 MHz on `rx_clk` and 153.0 MHz on `engine_clk` with seed 1 again.
`link_supervisor` grew from 172 to 191 LUT4 and from 128 to 132 FF in
synthesis. It was not placed.

Not run: hold-time figures, the crossing check on a routed netlist, and the
full top level with the new ports.
The testbench's two radios are the two ends of one link, so it cannot show
that a drop leaves another radio's link running. No case starts a flush in
the last two bytes of a frame.
