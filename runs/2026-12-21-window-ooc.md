# Window unit and trigger tracker out-of-context timing

`make -j2 window-timing` was run on commits 1840d6e and c39da0f. It synthesizes three
harnesses of `rtl/window/tb/window_timing.sv` with `synth_ecp5 -nowidelut`
(Yosys 0.69) and places each with
`nextpnr-ecp5 --85k --speed 8 --package CABGA381 --out-of-context --freq 120`
(nextpnr 0.11.1) on seeds 1 and 2. `window_unit_timing` and
`trigger_ba_timing` register every port of one unit, and `radio_timing`
joins the two units of one radio as the top level does and registers the
ports toward the link, the cache and the registers. The "before" figures
are the same harnesses and commands on the `window_unit.sv` and
`trigger_ba.sv` of commit 0d7213c, copied with `git show` into the build
folder.

The place and route of the full design at 58f097c had its worst engine path
(24 levels, 19.3 ns) from the receive FIFO output register through the window
unit's decode into the tracker's `trig_ready`, back into the window unit's
`rec_ready` and `seen_valid`, and on through the tracker's end and schedule
logic. The joined harness shows the same path on its own.

## Result

The target is met: each unit reaches at least 120 MHz on both seeds, and so
do the two joined.

| Harness | Build | TRELLIS_COMB | TRELLIS_FF | DP16KD | Seed 1 | Seed 2 | LUT levels (seed 1) |
|---|---|---|---|---|---|---|---|
| window_unit_timing | 0d7213c | 1,537 | 1,764 | 4 | 120.13 MHz | 115.74 MHz | 10 |
| window_unit_timing | 1840d6e | 1,468 | 1,836 | 4 | 134.39 MHz | 140.92 MHz | 8 |
| trigger_ba_timing | 0d7213c | 2,982 | 2,091 | 0 | 123.03 MHz | 119.49 MHz | 10 |
| trigger_ba_timing | 1840d6e | 3,097 | 2,323 | 0 | 133.98 MHz | 135.08 MHz | 7 |
| radio_timing | 0d7213c | 4,461 | 3,216 | 4 | 99.99 MHz | 94.28 MHz | 11 |
| radio_timing | 1840d6e | 4,401 | 3,510 | 4 | 126.34 MHz | 127.88 MHz | 7 |
| window_unit_timing | c39da0f | 1,556 | 2,055 | 4 | 130.58 MHz | 136.93 MHz | 9 |
| trigger_ba_timing | c39da0f | 3,211 | 2,359 | 0 | 136.26 MHz | 140.61 MHz | 7 |
| radio_timing | c39da0f | 4,660 | 3,845 | 4 | 134.64 MHz | 133.44 MHz | 8 |

The FF counts include the harness registers. The synthesis logs show the
window unit's payload memory in 4 DP16KD and its summaries and the BA
builder's station buffer in TRELLIS_DPR16X4, with no memory left unmapped.

## Steps

Each row was routed on seeds 1 and 2 after reading the paths of the row
above. Net names in the reports are those left by ABC, so each path below
was read from its start and end registers and the logic between.

| Run | Change | window_unit | trigger_ba | joined | Worst path after the change |
|---|---|---|---|---|---|
| 1 | output registers in the window unit for trig and seen, registered query_busy | 114 / 119 | 109 / 108 | 109 / 103 | tracker: schedule and end decode, 8-bit ID compares, abort and take decision into the slot registers; unit: accept into the 256-bit schedule register enable |
| 2 | input registers in the tracker instead, with the ID compares and the type decode made on the way in; rec_ready waits on trig_ready (a register); handle compare registered a cycle ahead of the accept; request register loaded whenever it may change | 124 / 114 | 125 / 120 | 117 / 118 | unit: free entry search and accept into the entry table; joined: response through the summary LUT RAM into the entry states; tracker: timer restart into the 20-bit interval compare |
| 3 | room for the next record registered without the accept (exact, because a record is never taken in two cycles running); wake compared with the response's handle; timer compare on the count alone; build start and build abort test link_down only | 123 / 121 | 128 / 132 | 116 / 116 | unit: wake handle compare into the waiting count; joined: protect pick of the tracker into its station registers |
| 4 | wakes taken a cycle late with their compare registered; the protect pick tests the port itself (commit 1840d6e) | 134 / 141 | 134 / 135 | 126 / 128 | unit: request port and tail match into the entry table; tracker: station header into the BA output register; joined: a window unit register to a tracker register, 7 LUTs (the names left by ABC do not say which) |
| 5 | tracker: at most four protects out, per-station record of them, build takes the port while protects wait | 134 / 141 | 136 / 141 | 120 / 118 | joined: the unit's free entry search into the payload block RAM's write address |
| 6 | unit: the free entry registered with the room (commit c39da0f) | 131 / 137 | 136 / 141 | 135 / 133 | unit: request port into the entry table; joined: 8 LUTs between registers of the two units |

The worst path of the joined units before (0d7213c, seed 1, 11 LUTs):

    Info:   clk-to-q  0.40  0.40 Source rec_type_TRELLIS_FF_Q_4.Q
    Info:      logic  0.18  1.19 Source unit.is_recipient_LUT4_Z_D_LUT4_Z.F
    Info:      logic  0.18  3.04 Source tracker.seen_exch_LUT4_Z.F
    Info:      logic  0.18  4.96 Source rec_ready_LUT4_Z_D_LUT4_D_Z_LUT4_D_Z_LUT4_Z.F
    Info:      logic  0.18  9.88 Source tracker.schedule_take_TRELLIS_FF_CE_Q_LUT4_A_Z_LUT4_D_1_Z_LUT4_Z_2.F
    Info: 2.38 ns logic, 7.63 ns routing

and after (1840d6e, seed 1, 7 LUTs):

    Info: 1.65 ns logic, 6.26 ns routing
    Info: Max frequency for clock 'clk': 126.34 MHz (PASS at 120.00 MHz)

## Cost

The window unit takes a record in its second cycle at the input, and the
tracker sees a record's arrival and a schedule one cycle after the read. Two
engine cycles are added to the response deadline chain (window unit decode
2 to 3, completion seen by the tracker 4 to 5). In the top-level short suite
the BA of the case prefetch_during_eviction starts 741.9 ns after the
closing record instead of 721.9 ns, and the listed miss
closing_record_corrupt has its worst BA start at 2,095.6 ns. The tracker
testbench measured 27, 29 and 27 cycles from the end at its input to the
first frame on seeds 1 to 3, against 26 before.

## Checks

The top-level short suite was run on the RTL of commit 0d7213c with the
window files of 1840d6e: 31 passed, 0 failed, the 5 listed misses. On
commit e87347b, which holds 1840d6e and the restructured session cache, it
gave 35 passed (link_drop_midtrigger now passes) and 0 failed, with
closing_record_corrupt, orig_hwm_multilink, prefetch_during_eviction and
resets_alone failing as listed misses. orig_hwm_multilink no longer fails
its CR_RECORDS and CR_STALE counts there (218 and 0 pulses against 220 and
2 with the window unit of 0d7213c on the same commit); it still fails on
the windows themselves, because the cache does not run a record answered
RS_PARTIAL. prefetch_during_eviction fails on e87347b with either version
of the window units, in different stations. The
window unit and tracker testbenches pass on seeds 1 to 3. The new checks of
the window unit testbench failed once each on a hand-made fault. The report
check of `make window-timing` was run on copies of the reports with the
frequency line removed, with a failing nextpnr exit status and with a
missed target, and failed on each.

## Tracker request port

On commit e87347b the case prefetch_during_eviction started the BAs of
radio 1's exchanges 1 and 2 1,941.9 and 2,235.2 ns after their closing
records. A trace of exchange 2 showed the protect of window 787 held in the
tracker's request register from 467.10 to 471.85 us, because the cache
holds a radio's protect while four are open, and the builder waiting for the
port from 470.88 us until the last protect was answered at 472.24 us.
Commit c39da0f keeps at most four protects out and lets the build take the
port while they wait. On commit 95fe052 with c39da0f the case starts the
three BAs 768.6, 768.6 and 1,088.5 ns after the closing records and fails
only on stations 21 and 279 of exchange 2, whose fills are still queued in
the cache at the BA reads (cause traced on 0d7213c). The short suite on
95fe052 with c39da0f gave 36 passed and 0 failed, with
closing_record_corrupt, prefetch_during_eviction and resets_alone as listed
misses.

Not run: the full design's place and route with these units, `make
window-test` as a whole at 1840d6e (its datapath testbench fails on the
datapath files of that commit, which are not part of this change), and
seeds other than 1 and 2.
