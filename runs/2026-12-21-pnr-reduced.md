# Place and route after the size reduction

Netlist: `flow/synth_units.sh` on the working tree at about commit b429322
(units synthesized alone and stitched, before the change that keeps the
constrained clock net names). The record planner now plans compact row
operations, and the window units and BA builders keep their wide state in
block RAM and LUT RAM. nextpnr-ecp5 0.11.1, `--85k --speed 8 --package
CABGA381`, committed LPF, `--placer static`, router1. Seeds 11 and 23 ran to
the end side by side. Seed 1 and seed 37 were still routing when the session
moved on to a newer netlist, and a router2 run of seed 1 and a run with the
link units fenced beside their banks (`--pre-place flow/floorplan.py`) were
stopped, so those four have no result.

## Utilization

| Resource | Used | Available | % |
|---|---|---|---|
| TRELLIS_COMB (LUTs and carries) | 57,269 | 83,640 | 68.5 |
| TRELLIS_FF | 27,957 | 83,640 | 33.4 |
| TRELLIS_RAMW (LUT RAM) | 747 | 10,455 | 7.1 |
| DP16KD | 115 | 208 | 55.3 |
| EHXPLLL | 4 | 4 | 100 |
| CLKDIVF | 4 | 4 | 100 |
| ECLKSYNCB | 8 | 10 | 80 |
| DCCA (primary clocks) | 10 | 56 | 17.9 |
| TRELLIS_IO | 95 | 365 | 26.0 |

The logic went from 74,060 cells (88 %, the first run) to 57,269. The clock
plan of DR-01 was placed as before: four PLLs, four CLKDIVF, eight ECLKSYNCB.

## Timing

Routed figures from `flow/timing_summary.py`:

| Clock | Target MHz | Seed 11 | Seed 23 |
|---|---|---|---|
| engine_clk | 90 | 47.18 | 41.99 |
| sd_clk | 133.33 | 170.24 | 139.04 |
| rgmii_rxc (host_clk) | 125 | 153.23 | 161.89 |
| tx_clk left (radios 0, 1) | 150 | 185.01 | 207.73 |
| tx_clk right (radios 2, 3) | 150 | 205.63 | 204.37 |
| rx_clk0 | 150 | 131.23 | 154.80 |
| rx_clk1 | 150 | 171.32 | 156.37 |
| rx_clk2 | 150 | 103.43 | 149.39 |
| rx_clk3 | 150 | 170.85 | 162.05 |
| hold (`flow/hold_check.py`) | | pass, worst 0.017 ns | pass |
| crossings (`flow/cdc_check.py`) | | fail | fail |

```
engine_clk                    90.00        47.18   -10.084  FAIL
sd_clk                       133.33       170.24     1.626  PASS
rgmii_rxc                    125.00       153.23     1.474  PASS
engine_clk: slack 0.017 ns, data 0.403 ns, required 0.386 ns (network skew 0.30)
cdc: 2157 registers capture another clock without a synchronizer
```

## Causes

The engine clock is held by one path of 22 logic levels and 21.2 ns, from the
cache's S3 stage registers through the row-load count and the S0 grant
(`req_ready`) into a window unit's issue logic. The S0 grant has since been
split into a registered pick and its grant, and record planning moved
earlier, so the next netlist will show a different path. Out of context the
cache alone reached 45 to 51 MHz with record planning in S2, which is the
same limit.

Two receive domains miss on one seed or the other with their logic placed
far from their banks, while the same unit reaches 217 MHz alone. The fence of
`flow/floorplan.py` is meant to fix that but did not finish placing.

The summary lists the LPF clock names `rx_clk[r]`, `tx_clk_left` and
`tx_clk_right` as not timed, because this netlist named those nets after the
unit ports. The frequencies were still applied through the PLL and CLKDIVF,
and the table above takes the figures from the derived clock names. The
stitching now keeps the top-level names.

The crossing check fails on three kinds of finding that it does not
recognise: the 36-bit ports of the transmit queues' block RAMs (it assigns
their DOA pins to the write clock), the status snapshot that the link
transmitter takes from its receiver under a request and acknowledge
handshake, and the receive FIFO's own memory read. None of these was shown
to be a real unsynchronized path, and none was shown to be safe by the
check.

![placement of seed 11](2026-12-21-pnr-seed11.png)

Not checked: the committed seed 1, the other two seeds, bitstream packing of
a routed result.
