# First place and route of the full top level

Netlist: the first integration of `lipper_top` (host port still tied off, the
line engine not yet in the cache, record planning fully combinational in S2),
`synth_ecp5 -nowidelut`, synthesis 966 s. nextpnr-ecp5 0.11.1, `--85k
--speed 8 --package CABGA381`, committed LPF, `--placer static`, seed 1.

## Result

The clock plan was accepted: four EHXPLLL, four CLKDIVF, eight ECLKSYNCB and
eight TRELLIS_ECLKBUF placed, no placement error. Placement finished after
617 s. Routing did not converge: after 1,580 s of routing the remaining arc
count was still rising (239,651 of 341,452 arcs), so the run was stopped. No
routed timing, hold or crossing figure exists from this run.

```
Info:           TRELLIS_FF:   39437/  83640    47%
Info:         TRELLIS_COMB:   74060/  83640    88%
Info:         TRELLIS_RAMW:     411/  10455     3%
Info:               DP16KD:      96/    208    46%
Info:              EHXPLLL:       4/      4   100%
Info:              CLKDIVF:       4/      4   100%
Info:            ECLKSYNCB:       8/     10    80%
Info:    300000 |    60182     239651 |  207   791 |    192909|      36.84    1579.60|
```

Placement estimates (before routing):

| Clock | Target MHz | Estimate MHz |
|---|---|---|
| engine_clk | 90 | 14.6 |
| sd_clk | 133.33 | 108.0 |
| tx_clk_left | 150 | 124.2 |
| tx_clk_right | 150 | 120.5 |
| rx_clk0 to rx_clk3 | 150 | 132.3, 146.8, 141.7, 128.2 |

## Cause and next step

The logic fills 88 % of the device against the 62 % of the estimate. The
largest single excess was the record planner, about 10,000 LUTs of masks for
five row operations built at once in S2, which also set the engine clock
estimate (41 MHz alone out of context). It now plans compact row operations
and expands one operation per cycle in S4. At 88 % the router could not
resolve congestion, so the next run waits for the reduced netlist.

Not run: routing to completion, hold, crossing check, the other three seeds.
