# Release run and place and route of 331488a, and the changes after it

`make release RELEASE_SKIP="pnr-seeds bitstream"` in a clean clone of
331488a (17:34 to 18:38 UTC) and of 8f5dbdf (21:03 to 22:14), and `make pnr-seeds PNR_JOBS=4
PNR_TIMEOUT=300m` in another clean clone of 331488a from 17:45. The RTL of
331488a is that of f2929fa. The first start of pnr-seeds passed
`PNR_TIMEOUT=5h10m`, which `timeout` does not take, so every seed failed at
once with exit 125 and the run was started again with `300m`. Unit
runs, four CI runs and a second release run shared the machine (load 8 to
12 on 15 cores) during routing.

After 331488a the RTL changed in four places (merged at 888fd8a, 3afb1f2,
b8ce3a1 and 25d03b4): the window unit without its `waiting` counter, the BA
builder with two reads out for 64- to 256-bit exchanges, the SDRAM
controller's restart after a reset of its own domain, and the cache's fill
kind and filling-way protect. Their tests are at the end. Place and route of
that RTL was not run.

## Items

| Item | 331488a | 8f5dbdf (RTL of a168dc5) |
|---|---|---|
| lint | met, 0 findings | met, 0 findings |
| synth | 51,406 LUT4, 2,183 CCU2C, 837 DPR16X4, 33,367 FF, 119 DP16KD | 51,968 LUT4, 2,183 CCU2C, 833 DPR16X4, 33,780 FF, 119 DP16KD |
| pins | met | met |
| tb-short | missed, 72 passed, 3 known misses | missed, 73 passed, 2 known misses |
| tb-full | met, 59, 59 and 18 limits | met, 59, 59 and 18 limits |
| coverage | 96.5 % of 2,160 lines | 96.5 % of 2,199 lines |
| netlist-smoke | 10 of 10 | 10 of 10 |
| fourstate | met, 29 outputs known from 2.018 us | missed, 6 pins unknown from 2.06 us (fixed at faba202, below) |
| checks-test | met | met |

## Four-state run at 8f5dbdf

The SDRAM controller's restart flag has no reset and starts at 0 from its
declaration. In the four-state run the first sd_clk edge comes in the same
instant as the reset that the synchronizer first asserts, so the flag
sampled the initialization state while it was still unknown, and stayed
unknown. sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dqm and
led[2] were unknown from 2.06 us, and no SDRAM command came in the checked
time. faba202 gives the initialization state the reset state as its
declaration value, which is also the value its flops take at configuration.

```
[2.075 us] ERROR sdram_cs_n is x (changed)
[252.018 us] ERROR no SDRAM command in the checked time, so bank and address went unchecked
```

`make fourstate` at faba202 then passed:

```
fourstate: 13 SDRAM commands, 0 with an unknown bank or address
fourstate: PASS, 29 outputs known from 2.018 us to 252.018 us
```

## Place and route of 331488a

| Clock | Target MHz | seed 1 | seed 11 | seed 23 | seed 37 | 9c50e4a seeds 1 / 11 / 23 |
|---|---|---|---|---|---|---|
| engine_clk | 90 | 67.43 F | stopped | stopped | stopped | 67.76 / 66.38 / 65.83 |
| sd_clk | 133.33 | 156.03 | | | | 146.48 / 151.49 / 140.83 |
| rgmii_rxc | 125 | 134.88 | | | | 141.72 / 145.39 / 147.36 |
| tx_clk_left | 150 | 202.72 | | | | 179.76 / 203.09 / 184.88 |
| tx_clk_right | 150 | 193.99 | | | | 189.61 / 191.20 / 185.49 |
| rx_clk[0] | 150 | 218.63 | | | | 208.46 / 207.17 / 220.12 |
| rx_clk[1] | 150 | 194.17 | | | | 223.76 / 214.04 / 215.66 |
| rx_clk[2] | 150 | 190.77 | | | | 206.06 / 206.02 / 196.70 |
| rx_clk[3] | 150 | 221.19 | | | | 215.29 / 210.39 / 203.05 |
| hold | | pass | | | | pass |
| crossings | | pass | | | | pass |
| routing | | 4 h 3 min | stopped, 11,369 wires overused | stopped, 425 wires overused | stopped, 803 wires overused | 3 h 5 min to 4 h 45 min |

On the committed seed 1 every clock but the engine clock meets, with hold
(worst slack 0.083 ns on engine_clk with the assumed network skew) and
every crossing. The engine clock reaches 67.43 MHz against 90. Its worst
path, 14.83 ns (5.32 ns logic, 9.51 ns routing), runs inside the session
cache from the line buffer room logic through the sum of rows in flight
(`rows_inflight`, a chain of five additions over the two inserters and S3
to S6) into the line engine's room compare. A sum taken as a tree, or kept
in a register updated by the stage moves, would shorten this path; the S2
decision (60.26 / 59.21 MHz out of context) would then set the limit.
Utilization: 62,808 TRELLIS_COMB (75.1 %), 33,251 TRELLIS_FF, 837
TRELLIS_RAMW, 119 DP16KD.

```
missed: clock engine_clk at 67.43 of 90.00 MHz
rgmii_rxc -> rgmii_rxc: 7.414 ns
    from u_host.gmii_rx_dv_TRELLIS_FF_DI.Q [u_host]
Info: 5.32 ns logic, 9.51 ns routing
Info: Router1 time 14560.93s
```

Seeds 11, 23 and 37 were stopped by `PNR_TIMEOUT=300m` at 22:45, about 4 h
40 min into routing, with 11,369, 425 and 803 wires still overused, so
they have no timing. Their placement estimates of the engine clock were
50.09, 52.67 and 55.23 MHz (57.54 on seed 1, which routed to 67.43). The
timeout was set so that the run would end before this record had to be
written; routing on this netlist takes about 4 hours or more a seed while
the machine is loaded. Seeds meeting every clock: 0 of 4.

`make bitstream` packs the routed configuration of seed 1 with
`ecppack --compress` into 1,604,206 bytes, noting that the seed misses
timing.

```
seed 11 stopped: stopped after PNR_TIMEOUT 300m
seeds meeting every clock: 0 of 4 (committed seed met: 0)
bitstream: build/release/bitstream/lipper_top.bit, 1604206 bytes from seed 1
```

![placement of 331488a seed 1](2026-12-22-release-331488a-seed1.png)

## Changes after 331488a

| Change | Tests | Timing out of context |
|---|---|---|
| window unit without the `waiting` counter (888fd8a) | window-test, window-test-fault 3 of 3, full_overload miss queue 8 of 8 | cell counts the same but for LUT4 within mapping noise (1,059 to 1,070 on radio 0) |
| BA builder with two reads out (3afb1f2) | runs/2026-12-22-ba-builder-reads.md | trigger_ba 134.93 / 135.10 MHz, joined 128.77 / 122.82 |
| SDRAM restart after a reset of its own domain (b8ce3a1) | sdram-test with the restart testbench (41 restarts), sdram-warm-fault 7 of 7, sdram-restart-fault 3 of 3, sdram-fault 7 of 7, resets_alone passes | sdram_clk 204.62 / 190.33, engine side 164.20 / 167.34 MHz |
| cache fill kind and filling-way protect (25d03b4) | cache-rules 3 seeds, cache-rules-fault 15 of 15, cache-test 8 of 8, prefetch_during_eviction late BA 2,022 ns (2,342 before) | cache 60.26 / 59.21 MHz (59.48 / 65.30 at f0b3cef) |

CI at a168dc5 and 38d5d1e passed in about 14 minutes each with the
machine loaded by the four routing runs (short suite 73 passed, 2 known
misses, 6 of 6 planted faults caught).

## Not checked

Place and route of the RTL after 331488a; seeds 11, 23 and 37 to the end
of routing; the routed design on the netlist testbench; a third
out-of-context seed of any unit.
