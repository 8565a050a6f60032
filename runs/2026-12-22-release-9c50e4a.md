# Release run of f2929fa, place and route of 9c50e4a

`make pnr-seeds` with `PNR_JOBS=4` and `PNR_TIMEOUT=4h` in a clean clone of
9c50e4a from 11:38 UTC, and `make release RELEASE_SKIP="pnr-seeds bitstream"`
on 9c50e4a (11:36 to 12:13) and on f2929fa (15:31 to about 16:10). 9c50e4a
is the RTL of 26d2b40 with the dual-clock FIFO's full flag taken from a
gray-code compare. f2929fa adds the window unit's record store of 8 entries
(merge 82afa7b), so its RTL differs from the routed one in
`window_unit.sv` only. Place and route of f2929fa was not run.

At 14:17 the four seeds were still routing (19,600 to 82,000 overused
wires after 2 h 20 min), so the `timeout` wrappers of the four nextpnr
processes were removed by hand to let them finish, and the post-route steps
of flow/pnr.sh (hold check, crossing check, timing summary, placement
picture) were run by hand with the same commands as each process ended.
Routing took about 3 h 5 min (seed 1), 4 h 15 min (11) and 4 h 45 min (23).
Seed 37 had not finished when this record was written.

## Items

| Item | 9c50e4a | f2929fa |
|---|---|---|
| lint | met, 0 findings | met, 0 findings |
| synth | 52,860 LUT4, 2,183 CCU2C, 837 DPR16X4, 33,943 FF, 119 DP16KD | 51,406 LUT4, 2,183 CCU2C, 837 DPR16X4, 33,367 FF, 119 DP16KD |
| pins | met | met |
| tb-short | missed, 72 passed, 3 known misses | missed, 72 passed, 3 known misses |
| tb-full | met, 59, 59 and 18 limits | met, 59, 59 and 18 limits |
| coverage | 96.5 % of 2,160 lines | 96.5 % of 2,160 lines |
| netlist-smoke | 10 of 10 | 10 of 10 |
| fourstate | met | met |
| checks-test | met | met |

```
PASS   full_originator                  68 passed, 0 failed, exit 0, 59 of 59 limits met (97 s)
PASS   full_recipient                   68 passed, 0 failed, exit 0, 59 of 59 limits met (100 s)
PASS limit demand_fills_per_s: 94000 <= 100000 (Load and budgets, line swaps)
PASS limit miss_queue_hwm radio 2: 5 <= 8 (Queues and FIFOs, miss queue depth)
PASS limit pipe_slots_mps: 33.2725 <= 36.8 (Pipeline issue slots, recipient total)
PASS limit sdram_bus_pct: 36.5602 <= 49 (SDRAM (busy 49 % at 400,000 swaps/s))
PASS limit output_link_pct radio 0: 40.8017 <= 90 (Output link)
```

The recipient figures above are from 9c50e4a: receive FIFO high-water 1 of
81, miss queue 3 to 5 of 8, 94,000 demand fills/s, 392,500 line reads/s,
33.27 M slots/s, SDRAM bus 36.6 %, output link 40.8 %, no late BA and no
gap. On the 8-entry window unit full_overload reaches 8, 8, 8 and 7 of 8 in
the miss queue (9 on every radio before).

## Place and route of 9c50e4a

| Clock | Target MHz | seed 1 | seed 11 | seed 23 | 922f8c4 seeds 11 / 37 | 58f097c seeds 1 / 11 / 23 |
|---|---|---|---|---|---|---|
| engine_clk | 90 | 67.76 F | 66.38 F | 65.83 F | 64.02 / 61.41 | 52.69 / 51.88 / 54.93 |
| sd_clk | 133.33 | 146.48 | 151.49 | 140.83 | 148.39 / 144.28 | 131.37 / 139.72 / 128.80 |
| rgmii_rxc | 125 | 141.72 | 145.39 | 147.36 | 145.22 / 116.70 | 165.78 / 162.71 / 178.99 |
| tx_clk_left | 150 | 179.76 | 203.09 | 184.88 | 197.90 / 181.19 | 175.53 / 182.35 / 176.87 |
| tx_clk_right | 150 | 189.61 | 191.20 | 185.49 | 183.59 / 186.57 | 183.62 / 198.41 / 188.11 |
| rx_clk[0] | 150 | 208.46 | 207.17 | 220.12 | 202.27 / 207.60 | 127.96 / 121.88 / 119.52 |
| rx_clk[1] | 150 | 223.76 | 214.04 | 215.66 | 206.91 / 198.29 | 152.77 / 163.51 / 162.89 |
| rx_clk[2] | 150 | 206.06 | 206.02 | 196.70 | 204.21 / 216.36 | 150.65 / 178.16 / 139.74 |
| rx_clk[3] | 150 | 215.29 | 210.39 | 203.05 | 200.56 / 207.21 | 173.61 / 174.34 / 176.46 |
| hold | | pass | pass | pass | pass | pass |
| crossings | | pass | pass | pass | pass | fail |

Every clock but the engine clock meets on the committed seed 1 and on seeds
11 and 23, with hold and crossings. rgmii_rxc has 0.94 to 1.21 ns of slack
now that the receive descriptor FIFO's full flag needs no carry chain; its
worst path ends at a load enable in the receive MAC. Seeds meeting every
clock: 0 of 3 routed.

```
seed 1: missed: clock engine_clk at 67.76 of 90.00 MHz
rgmii_rxc: hold slack 0.078 ns, u_host.u_rx_desc_fifo.wr_bin -> mem WAD0 (network skew 0.30)
rgmii_rxc -> rgmii_rxc: 7.056 ns
    from u_host.u_rx_desc_fifo.wr_fire_..._TRELLIS_FF_Q_1.Q
    to   u_host.u_rx_mac.src_mac_TRELLIS_FF_Q_1.CE
```

The worst engine path on seeds 1 and 11 is inside the session cache, from
and to registers of the line buffer room logic (`wb_row_valid` in the Yosys
names) through carry chains. Utilization on seed 1: 64,262 TRELLIS_COMB
(76.8 %), 33,827 TRELLIS_FF, 837 TRELLIS_RAMW, 119 DP16KD.

![placement of 9c50e4a seed 1](2026-12-22-release-9c50e4a-seed1.png)

## Out of context, f0b3cef (RTL of 9c50e4a)

| Unit | Seed 1 | Seed 2 | Aim |
|---|---|---|---|
| session cache (`make cache-timing`) | 59.48 | 65.30 | 120 |
| window_unit, trigger_ba, radio joined | 130.58, 136.26, 134.64 | 136.93, 140.61, 133.44 | 120 |
| record_plan, plan select, row_prepare, row_modify | 134.12, 122.99, 163.40, 141.52 | 121.14, 128.40, 164.04, 143.25 | 120 |
| SDRAM engine side, sdram_clk | 169.29, 211.55 | 169.29, 195.92 | 120, 177 |
| host engine side, host_clk | 142.21, 178.99 | 139.90, 180.38 | 120, 167 |
| link_rx engine, rx_clk; link_tx tx_clk, engine (seed 1 only) | 148.32, 207.21; 207.00, 175.69 | | 120, 200 |

The cache synthesizes to 25,708 LUT4 in its harness. `make link-timing`
failed at first because mk/link.mk named the device a second time to a
nextpnr command that already names it; 05177d8 fixes it. The 8-entry window
unit of f2929fa reaches 145.0 / 143.1 MHz alone and 131.9 / 129.5 MHz
joined (its branch's run).

## Fifth attempt at the cache clock: S2 in two cycles

A second S2 cycle was built on a branch and not merged: the decision is
registered next to the S2 logic, and an apply cycle drives the directory
and overflow writes, the held-word bypass, S3 and the line engine (the
action register became the apply register). S1b, S1d and S2 merge the apply
register's write, so the victim redo rule stays exact, and S4 leaves the
lock compare so that the grant spacing stays 13 cycles after a four-row
record. The rows-in-flight count feeding the line buffer room was summed in
a chain of eight adders, which became the worst path (53.95 / 55.38 MHz);
summed two adders deep it gave:

| Run | Seed 1 | Seed 2 | Worst path |
|---|---|---|---|
| 20c4e7d (one S2 cycle) | 64.54 | 56.74 | S2 decision, 12 levels |
| two S2 cycles | 66.18 | 70.80 | S2 register to an inserter template, 15.11 ns (2.73 logic, 12.38 routing, 13 levels); S2 register to the apply register, 14.12 ns, one hop of 3.26 ns to a bit placed beside the line engine |

The gain is small because the decision still has 11 to 13 LUT levels and
the apply register was placed beside its far consumers. The change also
costs two engine cycles on the deadline chain (margin 211 to about 189 ns),
puts the engine's part of the chain 0.3 ns above the CR_LATE_BA threshold,
and fails the directed cache testbench's lock check until that allows a
grant in the cycle of the last row write. The short suite passed on it with
`prefetch_during_eviction` passing too. It is not committed.

## Not checked

Place and route of f2929fa; seed 37 of 9c50e4a (unfinished); a bitstream;
the routed design on the netlist testbench; a third out-of-context seed.
