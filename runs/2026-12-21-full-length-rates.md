# Full-length rates against their limits

`make tb-full TB_JOBS=2` with the testbench of 16f941f on the RTL of two
commits: 0d7213c, the last one before the pipeline restructuring reached the
cache, and 445b976, the newest at the time of the run. The RTL was taken from
`git archive` of each commit, the testbench files from 16f941f, so that edits
in progress in the working tree did not count. Verilator `-O2`, 146 s (0d7213c)
and 151 s (445b976) for the three cases after a 37 s build.

The cases offer 4.009 M frames/s on every link (4.005 M/s in
`full_overload`), with 300,000 prefetch fills/s and 95,000 demand fills/s in
bursts of eight, and measure 2 ms (1 ms in `full_overload`) after a warm-up
from 220 us to 720 us. The limits and their sections are in the case files.
All three cases fail at both commits.

## Results at 0d7213c

| Figure, measured interval | Limit | full_recipient | full_originator |
|---|---|---|---|
| Frames offered per link | >= 4.0 M/s | 4.009 M/s | 4.009 M/s |
| Records offered, not committed | 0 | 31,912, 0 | 31,912, 0 |
| Receive FIFO overflows, frames lost | 0 | 0, 0 | 0, 0 |
| Receive FIFO high-water mark | <= 81 | 2 to 11 | 1 |
| Miss queue high-water mark | <= 8 | 5 to 8 | 4 to 7 |
| BA queue, retry queue high-water marks | <= 9, <= 39 | 7 to 8, 0 | 8, 25 to 26 |
| Exchanges closed | >= 40 per radio | 160 | 160 |
| BAs later than 2 us | 0 | **5** (worst 4.54 us) | **7** (worst 9.62 us) |
| Gaps inside BA streams | 0 | **19** | **16** |
| Pipeline slots (CG_PIPE_SLOTS) | <= 36.8 / 48.8 M/s | **36.82 M/s** | 46.23 M/s |
| Slots against the table at the measured operations | <= 100 % | 97.0 % | 97.9 % |
| Demand fills | <= 100,000/s | **227,500/s** | **242,000/s** |
| Line reads, line writes | 380,000 to 420,000/s | **528,000/s**, 457,500/s | **542,500/s**, 461,500/s |
| SDRAM data bus | <= 49 % | **53.2 %** | **54.2 %** |
| Output link per radio | <= 90 % | 40.8 to 40.9 % | 60.5 to 60.8 % |
| Retry drops | 0 | 0 | 0 |
| Limits met | | 49 of 59 | 49 of 59 |

```
FAIL   full_recipient   58 passed, 51 failed, exit 0, 49 of 59 limits met
       limit missed: demand_fills_per_s: 227500, not <= 100000 (Load and budgets, line swaps)
       limit missed: pipe_slots_mps: 36.815, not <= 36.8 (Pipeline issue slots, recipient total)
perf: miss responses to records over the run, by handle range: 0-255: 553 256-511: 50 2048-2303: 42 ...
```

Both cases commit every record offered, in order per window, with no FIFO
overflow, and the table equals the model after the flush. The demand fills
are 2.4 times the case's 95,000/s: 455 in the measured 2 ms of the recipient
run, of which the cold records cause 190. Of the 968 miss responses of that
run, 553 fall on the 256 stream windows, which take a record every 21 us on
average and should not leave the cache once the warm-up has brought them in
(at most 256 of the 553 are first records of the warm-up). Each extra demand
fill costs a swap, so the line rate, the SDRAM bus use and the slot rate
exceed their limits with it. The slot use per operation stays within the specification's
table (97 and 98 %). The evictions of windows in use are in the victim
choice: the pseudo-LRU walk stays in the half that its top bit names as long
as that half has one evictable way, so a protected way next to a window in
use makes the window the victim. This was read in `plru_victim` and not
traced in a waveform. The late BAs and the gaps are not traced either.

The warm-up fills the cache at 628,000 to 632,000 demand fills/s and
loses nothing. Its receive FIFO marks are 4 to 26 and its miss queue marks
9 and 10, above the 8 of the specification, because records already in
flight park after the window unit has stopped taking records.

`full_overload` offers 806,000 demand fills/s. Every radio overflows (1,865
to 2,158 CR_FIFO_OVF in the measured interval), and over the run the frames
that never reached a window unit equal CR_FIFO_OVF read over the host port
after the flush on every radio (2,195, 1,965, 2,243 and 1,958). No other
loss counter moved, and every record offered was committed or lost: 18 of
18 limits met. The case still fails nine generic checks of the testbench
core that do not hold above the specified load: CR_FIFO_OVF must be zero,
every BA late at the pins must be in CR_LATE_BA (8 counted, 9 late at the
pins on radios 0 and 2), and the abort count must equal the closing records
lost (5 of 6, 3 of 5 and 2 of 4 on radios 1 to 3). The last one may also be
an exchange whose abort is not counted, which was not traced. A copy of
`link_rx` that does not count link status frames lost to a full FIFO made
`lost_uncounted` fail with 71 to 78 frames per radio.

## Results at 445b976

From 984280b on, `session_cache` instantiates `record_plan` without its new
`clk` and `enable` ports, so every record answers with WinStart and the
high-water SN unchanged, no line becomes dirty and the SDRAM sees no write.
1,152 of 6,448 windows differ from the model after the flush, and no retry
entry is sent in the originator case (11,923 expected). The rates are then
not those of a working engine: 26.0 M slots/s in both cases, 374,000 to
377,000 demand fills/s, 0 line writes/s, at most 2.70 us BA latency with 1
to 3 gaps in the measured interval. `full_overload` again matches every lost frame with CR_FIFO_OVF.

## Before and after

| Figure | c7f3e98, old cases | 0d7213c, recipient | 0d7213c, originator |
|---|---|---|---|
| Records offered per link | 3.57 M/s, no warm-up | 4.009 M frames/s, measured 2 ms | 4.009 M frames/s |
| Receive FIFO overflow | 565 to 639 per radio | 0 (warm-up 0) | 0 (warm-up 0) |
| Receive FIFO high-water mark | 129 of 129 | 11 | 1 |
| Worst BA start | 191.5 and 160.0 us | 4.54 us | 9.62 us |
| Gaps inside BA streams | 11 and 26 | 19 | 16 |
| Line reads per second | 578,466 and 596,257 | 528,000 | 542,500 |
| Output link per radio | 28.0 to 39.6 % | 40.8 to 40.9 % | 60.5 to 60.8 % |

## Not run or not checked

The slot table is checked as a total and against the table applied to the
measured operations, not use by use, because CG_PIPE_SLOTS is one count.
The host's own slot use is taken as the table's 1 M/s. The retry queue level
is the write side of its crossing FIFO. The miss queue is the window unit's
count of parked entries and entries waiting behind another. The short suite
was run on 0d7213c with this testbench: 31 passed and the 5 listed misses, in
277 s at two cases at a time. No seed other than those in the case files was
run.
