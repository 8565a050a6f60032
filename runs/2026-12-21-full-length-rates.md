# Full-length rates against their limits

`sim/tb/run_cases.py --suite full --jobs 2 --timeout 900`, the runner of
`make tb-full`, with the testbench and cases of ab0ae0d on the RTL of
5298868. The RTL was taken from `git archive` of the commit and the
testbench files laid over it, so that edits in progress in the working tree
did not count. Verilator `-O2`, 176 s for the three cases after a 40 s build
(88, 106 and 87 s each).

Every link is offered 4.006 M frames/s (4.005 M/s in `full_overload`), with
300,000 prefetch fills/s and 77,000/s of records to windows that are not
cached, in bursts of eight over the four radios. The limits and their
sections of the specification are the `limit` lines of the case files. The
measured interval is 720 to 2,720 us (720 to 1,720 us in `full_overload`), after a
warm-up from 220 us.

`full_recipient` and `full_originator` pass, with 59 of 59 limits met and
no failed check. `full_overload` meets its 18 limits and fails 11 generic
checks of the testbench core, which do not hold above the specified load.

`make tb-full TB_JOBS=2` in a clean `git archive` of fa35333 (this
testbench with the RTL of that commit) took 193 s with the build and gave
the same verdicts: 59 of 59 limits in both cases (93,000 and 96,500 demand
fills/s, BAs within 0.997 and 1.248 us), and 18 of 18 limits with 8 failed
generic checks in `full_overload`.

## Results at 5298868

| Figure, measured interval | Limit | full_recipient | full_originator |
|---|---|---|---|
| Frames offered per link | >= 4.0 M/s | 4.006 M/s | 4.006 M/s |
| Records offered, not committed | 0 | 31,888, 0 | 31,888, 0 |
| Receive FIFO overflows, frames lost | 0 | 0, 0 | 0, 0 |
| Receive FIFO high-water mark | <= 81 | 1 | 1 |
| Miss queue high-water mark | <= 8 | 2 to 4 | 4 to 5 |
| BA queue, retry queue high-water marks | <= 9, <= 39 | 7, 0 | 7 to 8, 24 to 27 |
| Exchanges closed | >= 40 per radio | 160 | 160 |
| BAs later than 2 us, gaps, missing | 0 | 0, 0, 0 (worst 0.997 us) | 0, 0, 0 (worst 1.248 us) |
| Pipeline slots (CG_PIPE_SLOTS) | <= 36.8 / 48.8 M/s | 33.19 M/s | 42.38 M/s |
| Slots against the table at the measured operations | <= 100 % | 93.7 % | 95.2 % |
| Demand fills | <= 100,000/s | 92,000/s | 96,000/s |
| Prefetch fills | | 300,000/s | 300,000/s |
| Line reads, line writes | 380,000 to 420,000/s | 390,500/s, 284,000/s | 394,500/s, 287,000/s |
| SDRAM data bus | <= 49 % | 36.4 % | 36.8 % |
| Input link per radio | | 99.6 % | 99.6 % |
| Output link per radio | <= 90 % | 40.8 % | 60.5 to 61.1 % |
| Retry drops | 0 | 0 | 0 |

The warm-up loses nothing: no frame lost, receive FIFO marks of 1 and miss
queue marks of 2 and 3, at 528,000 demand fills/s. The table equals the
model after the flush in both cases, and 12,043 retry entries equal the
model in the originator case.

```
PASS   full_originator                  68 passed, 0 failed, exit 0, 59 of 59 limits met (106 s)
PASS   full_recipient                   68 passed, 0 failed, exit 0, 59 of 59 limits met (88 s)
FAIL   full_overload                    25 passed, 11 failed, exit 0, 18 of 18 limits met (87 s)
```

`full_overload` reaches 733,000 demand fills/s. Every receive FIFO reaches
129 and overflows (822 to 924 CR_FIFO_OVF in the measured interval). Over
the run, the frames that never reached a window unit equal CR_FIFO_OVF read
over the host port after the flush on every radio (920, 912, 1,003 and 915),
no other loss counter moved, and every record offered was committed or
lost. The 11 failed checks are the testbench core's: CR_FIFO_OVF must stay
at zero (4), every BA late at the pins must be in CR_LATE_BA (4, for
example 8 counted and 10 late at the pins on radio 0, because a closing
record that waits in a full FIFO is not yet seen by the engine), and the
aborts must equal the closing records lost (3, for example 3 of 4 on radio
0). The last exchange whose closing record is lost is aborted only after
ABORT_INTERVAL (6 ms), after the run has ended, and CR_ABORT_TIME stays at
0. A copy of `link_rx` that does not count link status frames lost to a full
FIFO made `lost_uncounted` fail with 71 to 78 frames per radio (on 0d7213c).

## How the cases reached this load

The first version of the cases, on 0d7213c, put two stream windows in
every cache set and the twelve windows each radio schedules in every
exchange into 48 of them, and named the prefetched windows in handle
order. It measured 228,000 and 242,000 demand fills/s against the 95,000/s
of records it sent to cold windows, and the SDRAM bus (53 and 54 %), the
line rate and the BA limits failed with it. Of the 968 miss responses of
the recipient run, 553 fell on the stream windows. A set with three windows
in use has one way for every fill, and while a schedule protects that way
the next fill must evict a window in use. Handles in a row also fall into
sets in a row, so the four radios prefetched into the same few sets at
once. A copy of the cache whose victim choice tries the other half of the
pseudo-LRU tree before the second way of the first half cut the demand
fills only from 227,500 to 217,000/s, so the victim choice was not the main
cause. On 270dee2 with the cases of 2dc19fd the same change gave 98,500
instead of 103,000 demand fills/s.

| Cases | RTL | Demand fills, recipient | Late BAs, gaps |
|---|---|---|---|
| first version (445b976) | 0d7213c | 227,500/s | 5, 19 |
| two ways of every set free (d10e89f) | 0d7213c | 127,500/s | 1, 10 |
| prefetched windows shuffled | 0d7213c | 108,500/s | 2, 11 |
| demand misses every 96 us instead of 84 (2dc19fd) | 0d7213c | 102,000/s | 3, 5 |
| the same | 270dee2 | 103,000/s | 0, 0 |
| exchange windows warmed up, demand misses every 104 us (ab0ae0d) | 5298868 | 92,000/s | 0, 0 |

About 20,000 demand fills/s remain that are re-misses of windows in use,
which the case's rate of cold records leaves room for. At 270dee2 the first
schedule of radio 0 found all sixteen of its windows cold and its BA started
32.8 us after the closing record, in the warm-up, so the warm-up now sends
one record to each of those windows before the first schedule.

## Findings on the way

- From 984280b until 635d1d7, `session_cache` instantiated `record_plan`
  without its new `clk` and `enable` ports. On 445b976 every record answered
  with WinStart and the high-water SN unchanged, no line became dirty (no
  SDRAM write in 2.5 ms), 1,152 of 6,448 windows differed from the model
  after the flush and no retry entry was sent (11,923 expected).
- On 0d7213c one run of `full_originator` (the cases of d10e89f with the
  shuffled prefetch order) stopped at 1,954.94 us on the block RAM model:
  `DP16KD model: read and write of 36-bit word 103 at once` in
  `u_sdram.u_wb_odd.u_ram`. It was not seen again in the later runs of the
  three cases on 0d7213c, 270dee2, 5298868 and fa35333, and it was not
  traced.
- The miss queue holds more than the specification's 8 records: 9 to 11
  in `full_overload` on 5298868, and 9 and 10 in the warm-up on 0d7213c.
  The window unit stops taking records at 8, and records already in flight
  park after that.

## Before and after

| Figure | c7f3e98, old cases | 5298868, full_recipient | 5298868, full_originator |
|---|---|---|---|
| Load per link | 3.57 M records/s, no warm-up | 4.006 M frames/s, 2 ms measured | 4.006 M frames/s |
| Receive FIFO overflow | 565 to 639 per radio | 0 | 0 |
| Receive FIFO high-water mark | 129 of 129 | 1 | 1 |
| Worst BA start | 191.5 and 160.0 us | 0.997 us | 1.248 us |
| Gaps inside BA streams | 11 and 26 | 0 | 0 |
| Line reads per second | 578,466 and 596,257 | 390,500 | 394,500 |
| Output link per radio | 28.0 to 39.6 % | 40.8 % | 60.5 to 61.1 % |

## Not run or not checked

The slot table is checked as a total and against the table applied to the
measured operations, not use by use, because CG_PIPE_SLOTS is one count.
The host's own slot use is taken as the table's 1 M/s. The retry queue level
is the write side of its crossing FIFO, and the miss queue is the window
unit's count of parked entries and entries waiting behind another. Besides
the seeds of the case files, the two full-load cases were run once more on
the image of fa35333 with seeds 301 and 302 (copies outside the repository):
both pass, with 93,500 and 96,000 demand fills/s and BAs within 0.996 and
1.200 us. The short suite, run on 5298868 with this testbench, two cases at
a time in 346 s:

```
short suite took 346 s
4 known misses
35 passed, 0 failed
```
