# Full-length cases

`sim/tb/run_cases.py --suite full` on commit c7f3e98, Verilator image of
`make tb-build`, both cases side by side (83 s and 79 s of wall time). Each
case runs four links for 2,030 us of traffic after the SDRAM initialization.
Both cases fail.

| Figure | full_recipient | full_originator |
|---|---|---|
| Records offered, all links | 14.29 M/s | 14.24 M/s |
| Input link use per radio | 71.8 to 72.2 % | 73.8 to 74.3 % |
| Receive FIFO high-water mark | 129 of 129 on every radio | 129 of 129 on every radio |
| Records lost to a full receive FIFO (CR_FIFO_OVF) | 565 to 638 per radio | 603 to 639 per radio |
| SDRAM line reads and writes | 578,466 and 592,610 per s | 596,257 and 526,769 per s |
| SDRAM data bus use | | 60.7 % |
| Pipeline issue slots (CG_PIPE_SLOTS) | 81,019 in 2,030 us, 40 M/s | |
| Exchanges answered | 145 of 150 | 145 of 147 |
| Worst BA start after the closing record | 191.5 us | 160.0 us |
| Gaps inside a BA stream | 11 | 26 |
| Output link use per radio | 28.0 to 28.7 % | 38.6 to 39.6 % |
| Retry entries | 0 | 7,270 |
| Retry drops | 0 | 0 |

```
[  2757.259 us] host: high-water marks, receive FIFOs 129 129 129 129 records, BA queues 7 7 7 7 frames
[  2757.300 us] FAIL radio 0: 615 frames never reached the window unit, and its link did not drop
[  2757.300 us] record rate: 14.291 M/s offered, 14.291 M/s committed over 2030.0 us of traffic
[  2757.300 us] ERROR radio 0: BA of exchange 0 starts 187955.3 ns after the closing record
```

## Cause

The receive FIFOs fill in the first exchanges, while every window is cold:
each radio's miss queue fills with demand misses, the window unit stops
taking frames, and the FIFO overflows. The late BAs of 150 to 190 us belong
to those first exchanges. Later exchanges start within microseconds, but
not within 2 us, and several BA streams have gaps. The line traffic of about
580,000 reads and writes per second is above the specified 400,000 swaps,
because the case's miss rate is set by its window count and not held to the
specified load during the warm-up. Neither case yet separates the warm-up
from the measured interval, so the figures mix both.

The demand-fill wait and the FIFO occupancy of the specification's budget
assume the specified miss load, which this run exceeds at its start; the run
therefore neither confirms nor refutes DR-07. DR-09 (output link) stays
below 40 %, and no retry entry was dropped.

Not run: a version of the cases with a warm-up excluded from the figures.
