# Place and route of commit 58f097c

Netlist: `flow/synth_units.sh` on a `git archive` of commit 58f097c (1 min
46 s), with the constrained clock nets keeping their top-level names.
nextpnr-ecp5 0.11.1, `--85k --speed 8 --package CABGA381`, committed LPF,
`--placer static`, router1, seeds 1, 11, 23 and 37 side by side. Seeds 1, 11
and 23 finished (routing took 27 to 35 minutes after about 5 minutes of
placement). Seed 37 was still routing, with about 11,000 arcs left, when this
record was written, so it has no result here.

## Utilization

| Resource | Used | Available | % |
|---|---|---|---|
| TRELLIS_COMB (LUTs and carries) | 59,548 | 83,640 | 71.2 |
| TRELLIS_FF | 28,471 | 83,640 | 34.0 |
| TRELLIS_RAMW (LUT RAM) | 813 | 10,455 | 7.8 |
| DP16KD | 115 | 208 | 55.3 |
| EHXPLLL, CLKDIVF | 4, 4 | 4, 4 | 100 |
| ECLKSYNCB | 8 | 10 | 80 |
| DCCA (primary clocks) | 10 | 56 | 17.9 |

## Timing

Achieved MHz per seed, from `flow/timing_summary.py`:

| Clock | Target MHz | Seed 1 (committed) | Seed 11 | Seed 23 |
|---|---|---|---|---|
| engine_clk | 90 | 52.69 | 51.88 | 54.93 |
| sd_clk | 133.33 | 131.37 | 139.72 | 128.80 |
| rgmii_rxc (host_clk) | 125 | 165.78 | 162.71 | 178.99 |
| tx_clk_left | 150 | 175.53 | 182.35 | 176.87 |
| tx_clk_right | 150 | 183.62 | 198.41 | 188.11 |
| rx_clk[0] | 150 | 127.96 | 121.88 | 119.52 |
| rx_clk[1] | 150 | 152.77 | 163.51 | 162.89 |
| rx_clk[2] | 150 | 150.65 | 178.16 | 139.74 |
| rx_clk[3] | 150 | 173.61 | 174.34 | 176.46 |
| hold (`flow/hold_check.py`) | | pass, 0.086 ns | pass, 0.078 ns | pass, 0.086 ns |
| crossings (`flow/cdc_check.py`) | | fail | fail | fail |

```
engine_clk                    90.00        51.88    -8.163  FAIL
rx_clk[0]                    150.00       121.88    -1.538  FAIL
engine_clk: slack 0.078 ns, data 0.650 ns, required 0.572 ns (network skew 0.30)
cdc: 2157 registers capture another clock without a synchronizer
```

Every LPF clock is now found under its own name, so the summary times all of
them directly.

## Causes

The engine clock path moved out of the cache. The worst path now has 24
logic levels and 19.3 ns: from a receive FIFO output register through the
window unit's record decode (`events`, `trig_valid`) into the trigger
tracker's `trig_ready`, back into the window unit's `rec_ready` and
`seen_valid`, and again through the tracker's end-of-exchange and schedule
logic to its request handle. The window unit and the tracker hand records to
each other combinationally in both directions within one cycle. Registering
the trig and seen interfaces (a skid buffer on each) breaks the chain. The
cache alone reaches 55.4 MHz out of context (runs/2026-12-21-cache-ooc.md),
so it is the next limit after that.

rx_clk[0] misses on every seed, and rx_clk[2] on one, while the same logic
passes in the other domains. Their placement is spread away from the bank,
the same cause as in the previous run. sd_clk misses on two seeds by up to
0.26 ns, in the controller's refresh issue logic.

Not checked: seed 37 of this netlist, bitstream packing of a routed result.

![placement of seed 11](2026-12-21-pnr-58f097c-seed11.png)
