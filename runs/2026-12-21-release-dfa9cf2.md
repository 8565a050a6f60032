# Release run of dfa9cf2

`make release RELEASE_SKIP="pnr-seeds bitstream"` on a `git archive` of
dfa9cf2 (23:53 to 00:29 UTC), and beside it `make pnr-seeds` in a clean
clone of the same commit with `PNR_JOBS=4` (seeds 1, 11, 23 and 37 from
23:55 UTC). The two were split so that the items that do not need the
routed design ran while the seeds routed; the release target runs its
items one after the other.

## Items

| Item | Verdict | Figure |
|---|---|---|
| lint | met | 0 findings |
| synth | met | 51,984 LUT4, 2,004 CCU2C, 837 TRELLIS_DPR16X4, 33,397 TRELLIS_FF, 119 DP16KD |
| pins | met | every port on its site and I/O standard |
| tb-short | missed | 63 passed, 3 known misses, which a release does not accept |
| tb-full | met | full_recipient and full_originator 59 of 59 limits each, full_overload 18 of 18 |
| coverage | met | 96.4 % of 2,100 RTL lines against the 90 % bar |
| netlist-smoke | missed | 8 passed, 17 failed on the netlist, 10 of 10 on the RTL |
| fourstate | met | 29 outputs known from 2.018 us to 252.018 us |
| checks-test | met | every sign-off check fails on its planted bad input |
| pnr-seeds | missed | 0 of 4 seeds meet every clock; seeds 23 and 37 miss only the engine clock (69.68 and 65.60 MHz); seeds 1 and 11 did not finish placing |
| bitstream | not run on the committed seed | seed 1 has no routed configuration; the configuration of seed 23 packs with ecppack (2.2 MB, exit 0), not committed |

```
tb-full: PASS   full_overload     26 passed, 0 failed, exit 0, 18 of 18 limits met (62 s)
tb-full: PASS   full_recipient    68 passed, 0 failed, exit 0, 59 of 59 limits met (88 s)
tb-full: PASS   full_originator   68 passed, 0 failed, exit 0, 59 of 59 limits met (89 s)
coverage: 96.4 % of 2100 RTL lines, bar 90 %, met
fourstate: PASS, 29 outputs known from 2.018 us to 252.018 us
netlist-smoke: netlist 8 passed, 17 failed, RTL 10 passed, 0 failed
```

Every check that fails on the netlist compares counter events: the
testbench reads five counter event nets (CR_RECORDS, CR_BA_FRAMES,
CR_TRIGGERS, CG_HOST_FRAMES, CG_SESSION_CMDS) through the design hierarchy,
and the flattened netlist renames or merges them, so it sees 0 pulses. The
counters read over the host port on the same netlist run equal the expected
counts (for example 46 records on radio 0). The cause is in the testbench's
tap, not in the design; it was read from the log and not traced further.

## Place and route

`make pnr-seeds` (heap placer, receive fences of flow/floorplan.py,
router1), seeds 1, 11, 23 and 37 side by side from 23:55 UTC, next to the
release items above on a loaded machine.

```
clock              target      seed 1     seed 11     seed 23     seed 37
tx_clk_left        150.00           -           -      192.12      189.39
tx_clk_right       150.00           -           -      199.16      194.89
engine_clk          90.00           -           -     69.68 F     65.60 F
sd_clk             133.33           -           -      144.24      143.47
rx_clk[0]          150.00           -           -      208.42      207.38
rx_clk[1]          150.00           -           -      197.82      215.56
rx_clk[2]          150.00           -           -      203.25      213.08
rx_clk[3]          150.00           -           -      208.12      209.03
rgmii_rxc          125.00           -           -      158.20      140.29
hold check                          -           -        pass        pass
cdc check                           -           -        pass        pass
result                     no summary  no summary      missed      missed
seeds meeting every clock: 0 of 4 (committed seed met: 0)
```

Seeds 23 and 37 placed in about 12 minutes and routed in about 65 and 85
minutes. Seeds 1 and 11 stayed in the third and fourth iteration of the heap
placer's main loop for about 50 minutes without a line of output and were
stopped, so they have no summary. A separate run of seed 1 with the
legaliser's default attempt limit stopped at the same iteration with the
same wire length and was stopped as well, so the long search is not caused
by the raised attempt limit of `flow/pnr.sh`; the cause is not traced.

### Before and after

| Clock | Target MHz | 58f097c, seeds 1 / 11 / 23 (static placer) | dfa9cf2, seeds 23 / 37 (heap placer, fences) |
|---|---|---|---|
| engine_clk | 90 | 52.69 / 51.88 / 54.93 | 69.68 / 65.60 |
| rx_clk[0] | 150 | 127.96 / 121.88 / 119.52 | 208.42 / 207.38 |
| rx_clk[1] | 150 | 152.77 / 163.51 / 162.89 | 197.82 / 215.56 |
| rx_clk[2] | 150 | 150.65 / 178.16 / 139.74 | 203.25 / 213.08 |
| rx_clk[3] | 150 | 173.61 / 174.34 / 176.46 | 208.12 / 209.03 |
| sd_clk | 133.33 | 131.37 / 139.72 / 128.80 | 144.24 / 143.47 |
| tx_clk_left, tx_clk_right | 150 | 175.53, 183.62 / 182.35, 198.41 / 176.87, 188.11 | 192.12, 199.16 / 189.39, 194.89 |
| rgmii_rxc | 125 | 165.78 / 162.71 / 178.99 | 158.20 / 140.29 |
| hold | | pass | pass / pass |
| crossings | | fail, 2,157 registers | pass / pass |

### Worst path

```
engine_clk -> engine_clk: 14.352 ns, 12 LUT levels, 2.160 ns of logic
    from u_cache.d_end_LUT4_Z_17_B_TRELLIS_FF_Q
    to   u_cache.s1b_wb_hdr_LUT4_Z_74_D_LUT4_Z_B_TRELLIS_FF_Q
```

The engine clock is held by the session cache, as out of context (70.5 MHz,
runs/2026-12-21-cache-ooc-restructured.md): the S2 decision reaches the
write-back entry header that S1b selects, and 85 % of the path is routing
across the cache's 38,000 cells. sd_clk passes on both routed seeds since
the controller's scheduler takes its choice from registers; the figures of
runs/2026-12-21-rx-floorplan.md (108 to 121 MHz) were on 0d7213c, before
that change.

### Utilization

```
TRELLIS_COMB   LUTs and carries       62784     83640  75.1
TRELLIS_FF     flip-flops             33281     83640  39.8
TRELLIS_RAMW   LUT RAM write ports      837     10455   8.0
DP16KD         block RAMs               119       208  57.2
```

![placement of seed 23](2026-12-21-release-dfa9cf2-seed23.png)

Not checked in this run: a bitstream of the committed seed (none routed),
and the routed design on the netlist testbench.

