# Place and route of commit 58f097c

Netlist: `flow/synth_units.sh` on a `git archive` of commit 58f097c (1 min
46 s), with the constrained clock nets keeping their top-level names.
nextpnr-ecp5 0.11.1, `--85k --speed 8 --package CABGA381`, committed LPF,
`--placer static`, router1, seeds 1, 11, 23 and 37 side by side. Seed 11
finished; the other three were still routing when this record was written
(seed 23 with 590 arcs left, seeds 1 and 37 with about 21,000 and 50,000), so
only seed 11 has a result here.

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

## Timing, seed 11

| Clock | Target MHz | Achieved MHz | Slack ns |
|---|---|---|---|
| engine_clk | 90 | 51.88 | -8.163 |
| sd_clk | 133.33 | 139.72 | 0.343 |
| rgmii_rxc (host_clk) | 125 | 162.71 | 1.854 |
| tx_clk_left | 150 | 182.35 | 1.183 |
| tx_clk_right | 150 | 198.41 | 1.627 |
| rx_clk[0] | 150 | 121.88 | -1.538 |
| rx_clk[1] | 150 | 163.51 | 0.551 |
| rx_clk[2] | 150 | 178.16 | 1.054 |
| rx_clk[3] | 150 | 174.34 | 0.931 |
| hold (`flow/hold_check.py`) | | pass, worst 0.078 ns | |
| crossings (`flow/cdc_check.py`) | | fail, 2,157 registers | |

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

rx_clk[0] misses while the three other receive domains pass with the same
logic. Its placement is spread away from bank 7, the same cause as in the
previous run.

Not checked: seeds 1, 23 and 37 of this netlist, bitstream packing of a
routed result.

![placement of seed 11](2026-12-21-pnr-58f097c-seed11.png)
