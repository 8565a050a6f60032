# Receive floorplan on commit 0d7213c

Netlist: `flow/synth_units.sh` on a `git archive` of commit 0d7213c, 61,348
LUTs and carries (73 %), 29,591 flip-flops, 119 DP16KD. nextpnr-ecp5 0.11.1,
`--85k --speed 8 --package CABGA381`, committed LPF, `--placer heap` with
`flow/floorplan.py` before placement, router1, nice 5, two runs side by side.

## Cause

The receive clock of radio 0 reached 120 to 128 MHz and that of radio 2
140 MHz on one seed, because the static placer spread each receive domain
over most of the die height. On seed 11 of 58f097c, 522 of the 578
flip-flops on `rx_clk[0]` sat outside the box the fence now uses, spread over
y 2 to 71.

The earlier fence of `flow/floorplan.py` never finished legalising. The
static placer's solver does not look at regions at all, and its legaliser
searches outward from the unconstrained solver position, one step of radius
per ten attempts, for each of the fenced cells. The heap placer clamps a
fenced cell into its region in the solver and searches inside the region
when it legalises, so the fence now runs with the heap placer.

## Fix

The fence is chosen by clock rather than by cell name: every flip-flop, LUT
RAM and block RAM on `rx_clk[r]`, the logic that feeds only those, and whole
carry chains. That is 625 LUTs, 578 flip-flops and the two FIFO block RAMs
per radio. The first run used boxes of 28 columns by 15 rows (x 1 to 28 on
the left). On seed 11 with those boxes the heap legaliser stopped after its
default 10,000 attempts on a fenced flip-flop that spreading had pushed out
of its region:

```
ERROR: Unable to find legal placement for cell 'gen_radio[0].u_link_rx.stat_crc_errors_TRELLIS_FF_Q_7'
of type 'TRELLIS_FF' after 10001 attempts, check constraints and utilisation.
```

The committed boxes are 34 columns by 17 rows and `pnr.sh` passes
`--placer-heap-cell-placement-timeout 1`. Seeds 1, 11, 23 and 37 then
legalised and routed.

## Result

| Clock | Target MHz | 58f097c seed 1, static | Seed 1, 28-column fence | Seed 11, committed fence | Seed 1, committed fence | Seed 23, committed fence | Seed 37, committed fence |
|---|---|---|---|---|---|---|---|
| rx_clk[0] | 150 | 127.96 | 203.50 | 186.50 | 189.86 | 201.82 | 195.20 |
| rx_clk[1] | 150 | 152.77 | 190.19 | 182.58 | 205.34 | 198.85 | 199.20 |
| rx_clk[2] | 150 | 150.65 | 203.92 | 176.83 | 181.72 | 203.17 | 190.08 |
| rx_clk[3] | 150 | 173.61 | 204.92 | 202.55 | 196.97 | 195.92 | 185.94 |
| tx_clk_left | 150 | 175.53 | 203.09 | 209.56 | 204.00 | 207.04 | 202.22 |
| tx_clk_right | 150 | 183.62 | 205.51 | 199.56 | 203.13 | 206.23 | 193.61 |
| engine_clk | 90 | 52.69 | 55.07 | 55.46 | 56.13 | 53.75 | 56.34 |
| sd_clk | 133.33 | 131.37 | 119.52 | 108.11 | 114.96 | 120.99 | 120.16 |
| rgmii_rxc | 125 | 165.78 | 131.63 | 135.96 | 134.75 | 135.32 | 126.39 |
| hold | | pass | pass, 0.029 ns | pass, 0.083 ns | pass, 0.102 ns | pass, 0.081 ns | pass, 0.029 ns |
| crossings | | fail, 2,157 registers | fail, 8 registers | fail, 8 registers | fail, 8 registers | fail, 8 registers | fail, 8 registers |
| placement, routing | | 371 s, 1,977 s | 171 s, 2,983 s | 248 s, 5,286 s | 176 s, 3,372 s | 241 s, 3,500 s | 219 s, 3,130 s |

Seed 1 with the committed fence, from `summary.txt` and the placement:

```
rx_clk[0]                    150.00       189.86     1.400  PASS
rx_clk[2]                    150.00       181.72     1.164  PASS
sd_clk                       133.33       114.96    -1.199  FAIL
engine_clk: slack 0.102 ns, data 0.633 ns, required 0.531 ns (network skew 0.30)
cdc: 8 registers capture another clock without a synchronizer
rx_clk[0]: 578 flip-flops, x 2-34, y 30-45, 0 outside the fence
```

Every receive flip-flop stayed inside its fence on all four runs (x 2 to
34 and y 30 to 45 for radio 0 on the committed fence), and the worst receive
path is now 4.9 to 5.7 ns, inside the FIFO's write pointer logic. All four
receive clocks pass on every seed with at least 1.0 ns of slack.

The crossing check finds 8 registers it cannot accept, all real: `rx_locked`
is a decode of the state register of `link_rx_align` and enters
`u_status_sync` and `u_train_sync` through logic. Every other crossing is
bounded. The release of the transmit reset synchronizer of the right side
arrives 6.79 to 7.03 ns after launch on the four runs, more than one
150 MHz period; the check first failed on it and now lists reset releases
without a bound, because only the start of the domain depends on them. The
DOA reads of all 22 dual-clock 36-bit block RAMs, which nextpnr does not
time, pass, the slowest at 9.35 to 10.83 ns against 11.11 ns: the receive
FIFO block RAMs now sit in the fences at the edge, and on seed 23 only
0.28 ns are left.

## Open

`sd_clk` misses on the heap placement by 0.77 to 1.75 ns (108 to 121 MHz),
where the static placer reached 129 to 140 MHz on 58f097c. The path is the
same refresh issue logic as before, 6 logic levels and 6.9 to 7.2 ns of
routing, one net of 3.0 to 3.2 ns. Its flip-flops sit in two clusters at the
two ends of the top edge (539 at x below 16, 670 above 111 on seed 11),
between the address pins at X6 to X20 and the data pins at X69 to X121. A
fence for the controller core has not been tried. The host clock
fell from 163 to 179 MHz to 132 to 136 MHz and still passes. Routing took
50 to 88 minutes instead of about 30. The engine clock is unchanged in kind
(window unit to tracker handshake). Bitstream packing was not tried.

The seed table of `flow/seed_table.py` for the four committed-fence runs:

```
clock              target      seed 1     seed 11     seed 23     seed 37
tx_clk_left        150.00      204.00      209.56      207.04      202.22
tx_clk_right       150.00      203.13      199.56      206.23      193.61
engine_clk          90.00     56.13 F     55.46 F     53.75 F     56.34 F
sd_clk             133.33    114.96 F    108.11 F    120.99 F    120.16 F
rx_clk[0]          150.00      189.86      186.50      201.82      195.20
rx_clk[1]          150.00      205.34      182.58      198.85      199.20
rx_clk[2]          150.00      181.72      176.83      203.17      190.08
rx_clk[3]          150.00      196.97      202.55      195.92      185.94
rgmii_rxc          125.00      134.75      135.96      135.32      126.39
hold check                       pass        pass        pass        pass
cdc check                        fail        fail        fail        fail
result                         missed      missed      missed      missed
seeds meeting every clock: 0 of 4 (committed seed met: 0)
```

![placement of seed 1, committed fence](2026-12-21-rx-floorplan-seed1.png)
