# Release run of 5e458dc, place and route of 922f8c4

`make release RELEASE_SKIP="pnr-seeds bitstream"` on a `git archive` of
5e458dc (06:02 to 06:31 UTC), and `make pnr-seeds` with `PNR_JOBS=4` in a
clean clone of 922f8c4 from 04:59 UTC, next to it and to other runs on a
loaded machine (load average 7 to 19 on 15 cores). The seeds were started on
922f8c4 because its RTL was the candidate at the time. The two commits that
changed the RTL after it, b719eca and 1b2f49a, touch only the session
cache: the S3 input mux, and the rule that no second victim is chosen in a
set while one of its ways is being emptied. Their out-of-context figures are
below. Place and route of 5e458dc itself was not run.

Beside it, seeds 1 and 37 of 0f05d31 were placed in a clean clone from
04:40 UTC, and seed 1 routed. 0f05d31 has the RTL of 7323558 (the cache before
the spare inserter) with the new floorplan rule of flow/floorplan.py, which
puts every flip-flop in a region (runs/2026-12-22-pnr-ff8970f.md).

## Items

| Item | Verdict | Figure |
|---|---|---|
| lint | met | 0 findings |
| synth | met | 52,966 LUT4, 2,183 CCU2C, 837 TRELLIS_DPR16X4, 33,943 TRELLIS_FF, 119 DP16KD |
| pins | met | every port on its site and I/O standard |
| tb-short | missed | 72 passed, 3 known misses, which a release does not accept |
| tb-full | met | full_recipient and full_originator 59 of 59 limits each, full_overload 18 of 18 |
| coverage | met | 96.5 % of 2,160 RTL lines against the 90 % bar |
| netlist-smoke | met | 10 passed, 0 failed on the netlist and on the RTL |
| fourstate | met | 29 outputs known from 2.018 us to 252.018 us |
| checks-test | met | every sign-off check fails on its planted bad input |
| pnr-seeds | missed | run on 922f8c4: seeds 11 and 37 routed, the engine clock missed on both and rgmii_rxc on seed 37; seeds 1 and 23 had not finished routing when this record was written |
| bitstream | not run | no routed configuration of the committed seed of 922f8c4 |

```
PASS   full_overload                    26 passed, 0 failed, exit 0, 18 of 18 limits met (56 s)
PASS   full_recipient                   68 passed, 0 failed, exit 0, 59 of 59 limits met (78 s)
PASS   full_originator                  68 passed, 0 failed, exit 0, 59 of 59 limits met (79 s)
PASS limit demand_fills_per_s: 94000 <= 100000 (Load and budgets, line swaps)
PASS limit line_reads_per_s: 392500 <= 420000 (Load and budgets, line swaps (the case offers 400,000 within 5 %))
coverage: 96.5 % of 2160 RTL lines, bar 90 %, met
netlist-smoke: netlist 10 passed, 0 failed, RTL 10 passed, 0 failed
```

The full-length cases failed two limits each on 922f8c4 (139,000 and
141,000 demand fills/s, 436,000 and 439,000 line reads/s): an evicted way
stayed busy while the spare inserter copied its rows, so the retried
request evicted a second, live line of the set. 1b2f49a chooses no second
victim in a set while one of its ways is being emptied, and 5e458dc passes
them with 94,000 and 96,500 demand fills/s.

## Place and route

`make pnr-seeds` of 922f8c4 (heap placer, every flip-flop in a region by
flow/floorplan.py, router1), seeds 1, 11, 23 and 37 side by side from 04:59
UTC. All four placed. Routing took about 130 minutes for seeds 11 and 37.
Seeds 1 and 23 had 16,916 and 11,842 arcs left of about 281,000 at 07:26
UTC, after about 135 minutes of routing, and had not finished when the
record was written, so they have no summary.

| Clock | Target MHz | 922f8c4 seed 11 | 922f8c4 seed 37 | 0f05d31 seed 1 | dfa9cf2 seeds 23 / 37 | 58f097c seeds 1 / 11 / 23 |
|---|---|---|---|---|---|---|
| engine_clk | 90 | 64.02 F | 61.41 F | 68.01 F | 69.68 / 65.60 | 52.69 / 51.88 / 54.93 |
| sd_clk | 133.33 | 148.39 | 144.28 | 146.67 | 144.24 / 143.47 | 131.37 / 139.72 / 128.80 |
| rgmii_rxc | 125 | 145.22 | 116.70 F | 125.49 | 158.20 / 140.29 | 165.78 / 162.71 / 178.99 |
| tx_clk_left | 150 | 197.90 | 181.19 | 202.96 | 192.12 / 189.39 | 175.53 / 182.35 / 176.87 |
| tx_clk_right | 150 | 183.59 | 186.57 | 188.54 | 199.16 / 194.89 | 183.62 / 198.41 / 188.11 |
| rx_clk[0] | 150 | 202.27 | 207.60 | 213.04 | 208.42 / 207.38 | 127.96 / 121.88 / 119.52 |
| rx_clk[1] | 150 | 206.91 | 198.29 | 211.06 | 197.82 / 215.56 | 152.77 / 163.51 / 162.89 |
| rx_clk[2] | 150 | 204.21 | 216.36 | 208.72 | 203.25 / 213.08 | 150.65 / 178.16 / 139.74 |
| rx_clk[3] | 150 | 200.56 | 207.21 | 208.90 | 208.12 / 209.03 | 173.61 / 174.34 / 176.46 |
| hold | | pass | pass | pass | pass / pass | pass |
| crossings | | pass | pass | pass | pass / pass | fail |

0f05d31 seed 1 is the committed seed with the new floorplan on the RTL of
7323558, the cache before the spare inserter. It is the first routed run of
the committed seed since the fences were added, and it meets every clock
but the engine clock. Its seed 37 was stopped unrouted at 06:46 to free a
core for the release seeds.

Seeds meeting every clock: 0 of 2 routed seeds of 922f8c4, 0 of 4 in all.

### Worst paths

```
922f8c4 seed 11, engine_clk: 15.62 ns, 3.10 ns logic, 12.52 ns routing
    from u_cache.s1d_class_TRELLIS_FF_DI
    to   gen_radio[3].u_trigger.pick_load_..._TRELLIS_FF_Q_2.CE
922f8c4 seed 37, engine_clk: 16.28 ns, 2.91 ns logic, 13.37 ns routing
    from u_cache.dir_waddr_..._TRELLIS_FF_Q_1
    to   u_cache.s1d_cond_..._LUT4 (an S1d condition register)
922f8c4 seed 37, rgmii_rxc -> rgmii_rxc: 8.569 ns
    from u_host.u_rx_desc_fifo.wr_bin_TRELLIS_FF_Q_1
    to   u_host.u_rx_mac.u_rd_sync.out_... (through a carry chain)
0f05d31 seed 1, engine_clk: 14.70 ns, 2.73 ns logic, 11.97 ns routing
    from u_cache.dir_waddr_..._TRELLIS_FF_Q_1
    to   u_cache.s1b_wb_hdr_..._TRELLIS_FF_Q
```

The engine clock is held by the session cache as before, and the spare
inserter and its S0 and victim rules cost about 4 to 6 MHz against
0f05d31. On seed 11 the worst path leaves the cache's S1d class register and
ends at the load enable of a trigger tracker register, without a register
on the cache's response side. rgmii_rxc misses on seed 37 by 0.57 ns in the
host port's receive descriptor FIFO, whose write pointer passes through a
carry chain into the read-side logic; it passed with 0.03 ns on 0f05d31
seed 1, so the path has no margin. Neither was traced further.

### Session cache out of context

`make cache-timing` (two seeds side by side, nice 5, 120 MHz aim):

| Commit | Cache | Seed 1 | Seed 2 |
|---|---|---|---|
| 7323558 | before the spare inserter | 71.47 | 71.27 |
| 15b2229 | spare inserter, S0 rule, misses without redo, grace 80 | 60.40 | 57.99 |
| de0409d | and the line engine action register | 65.67 | 59.74 |
| b719eca | and the S3 input mux | not finished | 62.56 |
| 20c4e7d | and the victim rule of 1b2f49a (the RTL of 5e458dc) | 64.54 | 56.74 |

The earlier attempts and their causes are in the cache out-of-context run
records of the restructured pipeline and of the placement trials.

### Utilization

```
TRELLIS_COMB   LUTs and carries       64230     83640  76.8
TRELLIS_FF     flip-flops             33816     83640  40.4
TRELLIS_RAMW   LUT RAM write ports      837     10455   8.0
DP16KD         block RAMs               119       208  57.2
```

![placement of 922f8c4 seed 11](2026-12-22-release-922f8c4-seed11.png)

Not checked in this run: place and route of 5e458dc itself, seeds 1 and 23
of 922f8c4 (unfinished), a bitstream, and the routed design on the netlist
testbench.
