# BA builder with two reads out

The builder kept one BA read out. With reads of 18 to 24 cycles, stations
of one frame came slower than the link's 21.6 engine cycles per frame, and
the tracker testbench's slow-pipeline phase showed a stream gap on seeds 5,
10, 21, 22 and 37 of 1 to 40. The builder now keeps two reads out for
exchanges of 64 to 256 bits and one for 512 and 1,024 bits, in two entries
chosen by station parity, each response matched by the full station number.
Stations are still sent in schedule order. The derivation is in the
specification (Load and budgets, Response deadline).

A new slowest-read phase of the tracker testbench answers every read at the
deadline chain's longest S0 wait (37 cycles for two rows, one more per
further row) with the link taking a frame every 21 cycles, for each length.

| Run | One read out (331488a) | Two reads out (merged at 3afb1f2) |
|---|---|---|
| `tb_trigger_ba`, seeds 1 to 40 | slowest-read phase fails all 40 seeds (24 gaps on seed 1); old phase gaps on seeds 5, 10, 21, 22, 37 | 40 of 40 pass |
| `make window-test-fault` | | 4 of 4 faults caught, the one-read builder planted as the fourth |
| frames_after_drop, link_drop_midtrigger, flush_during_drop, the seven deadline cases | | 10 of 10 pass |
| `make tb-short` | | 72 pass, the 3 listed known misses, 0 other failures |

Out of context (`make window-timing WINDOW_TIMING_TOPS=trigger_ba_timing`
and `radio_timing`, nextpnr-ecp5 0.11.1, two seeds, target 120 MHz):

| Block | One read out | Two reads out |
|---|---|---|
| trigger_ba | 136.26 / 140.61 MHz, 3,211 logic cells, 2,359 FF | 134.93 / 135.10 MHz, 3,253 logic cells, 2,404 FF |
| window unit and tracker joined | 131.9 / 129.5 MHz | 128.77 / 122.82 MHz |

The worst trigger_ba path runs through the request logic, 8 logic levels.
The joined block's seed 2 is 2.8 MHz above its target, its worst path in
the window unit's retry path.

frames_after_drop, which an earlier two-read builder failed, passes. A
logged copy (not committed) showed two reads at the start of each build on
radio 2, the drop at 318.08 us aborting a build with one read out, its
response ignored outside the build, and no gap after the retrain.

Not run on this change: CI, synthesis of the whole design, full-length
cases, place and route. Four or more stations in a row that are not OK in a
512- or 1,024-bit exchange still leave a gap at the longest waits (hand runs
on a copy of the testbench, not in `window-test`).
