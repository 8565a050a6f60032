# BA frames of ended exchanges at a link drop

`ba_discard_stream` and `ba_discard_two_exchanges` failed on their loss
counts. Each case was run by hand with
`build/tb/obj/Vtb_top +case=tests/cases/<case>.case` on an image built by
`make tb-build`:

    [   735.000 us] FAIL expect CR_BA_DISCARD radio 1 == ba_unsent (65), got 5
    [   735.000 us] radio 2 counter events: ... late BA 0, abort time 2, ... link drop 1, ... BA frames 18
    [   735.000 us] FAIL expect CR_BA_DISCARD radio 2 == ba_unsent (62), got 4
    [   735.000 us] FAIL expect CR_ANSWER_LOST radio 2 == 2, got 1

## Cause

A second image was built from a copy of the sources with `$display` lines in
`trigger_ba` and `link_tx`, which printed every BA frame the builder offered,
every frame queued, sent, discarded in the queue or dropped at its offer, and
every `ev_ba_discard` and `ev_answer_lost` pulse. In `ba_discard_stream` the
builder had made 20 of the 80 frames of exchange 1 when `link_down` rose at
316.862 us. Of those, 15 reached the pins and 5 were discarded in the BA
queue, each with one pulse. The other 60 frames were never made:

    316.862 r1 link_down=1 ba_valid=0 ba_level=6 b_state=2 x_state=2/0 x_ended=01
    316.862 r1 BUILDER abort exch=1 emitting sta=3 frames_left=0 ...
    316.862 r1 TRACKER abort slot=0 exch=1 state=2 ended=1 time=1 ...

In `ba_discard_two_exchanges` the drop aborted exchange 0 while it was being
built and exchange 1, which had ended and was waiting, and 58 frames were
never made. The transmitter counted every frame it was given, so the
counters were right. The tracker aborted every exchange that held a slot at
a drop and stopped the build. The specification's abort table (Trigger
tracker) lists a link drop only among the aborts of an exchange that has
not ended.

## Fix

A link drop aborts only the exchanges that have not ended. The builder is
no longer stopped by `link_down` and starts an ended exchange while the
link is down, so `link_tx` takes, discards and counts every remaining frame.
No abort can now meet an exchange that has ended, so the builder has no
abort path. `tb_trigger_ba` drops the link six frames into an ended exchange
while a second one waits and checks that all 80 frames are made and neither
exchange is aborted.

| Radio of the case, after the run | ba_discard_stream before | after | ba_discard_two_exchanges before | after |
|---|---|---|---|---|
| BA frames sent | 15 | 15 | 18 | 18 |
| discarded in the BA queue | 5 | 5 | 3 | 3 |
| discarded when offered while down | 0 | 60 | 1 | 59 |
| never made | 60 | 0 | 58 | 0 |
| CR_BA_DISCARD (ba_unsent) | 5 (65) | 65 (65) | 4 (62) | 62 (62) |
| CR_ANSWER_LOST | 1 | 1 | 1 | 2 |
| CR_ABORT_TIME | 1 | 0 | 2 | 0 |
| CR_LATE_BA | 0 | 0 | 0 | 1 |

## Not checked

The second exchange of `ba_discard_two_exchanges` now counts in CR_LATE_BA,
because its first frame is handed to the transmitter behind the rest of the
first exchange, while the link is down. The testbench does not compare
CR_LATE_BA on a radio whose link dropped. A build that runs past the relock
would send its remaining frames after the retrain. In both cases the builds
ended about 6.4 us after the drop and the links relocked about 63 us after
it, and no test drives a faster relock.

## Runs on the fixed tracker

| Command | Result |
|---|---|
| `make tb-short TB_JOBS=2` | 78 passed, 0 failed, 2 known misses (`closing_record_corrupt`, `prefetch_during_eviction`); both traced cases pass and are reported as listed but passing |
| `make window-test` | pass, `tb_trigger_ba` 994 frames on seed 1 |
| `make window-test-fault` | every testbench failed on its fault, the link drop fault included |
| `make window-timing WINDOW_TIMING_TOPS=trigger_ba_timing` | 140.39 MHz on seed 1, 136.20 MHz on seed 2, against 120 MHz |
| `make -j2 window-timing WINDOW_TIMING_TOPS=radio_timing` | window unit and tracker joined, 133.56 MHz on seed 1, 121.01 MHz on seed 2, against 120 MHz |
| `make lint`, `make refmodel-test` | clean, 30 passed |
| `make link-test`, `make link-test-fault` | pass, 20 of 20 faults caught |

`link_tx` and the reference model were not changed. The reference model
predicts BA contents and record counts, not the loss or abort counts.
