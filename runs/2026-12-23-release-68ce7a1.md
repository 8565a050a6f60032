# Release run and place and route of 68ce7a1

`make pnr-seeds PNR_JOBS=4 PNR_TIMEOUT=290m` in a clean clone of 68ce7a1
from 23:59 UTC, and `make release RELEASE_SKIP="pnr-seeds bitstream"` in
another clean clone (23:59 to 01:01). The RTL of 68ce7a1 is that of
fbeefd0. During routing the machine also ran the
release items, the cache's out-of-context timing (two seeds), two CI runs,
directed cache tests and an out-of-context experiment on a branch.

## The change

On the committed seed of 331488a the worst engine path (14.83 ns, 9.51 ns
of it routing) ran from the inserters and the far stage registers S3 to S6
through the five-addition sum of rows in flight into the line engine's
line buffer room compare. S3 to S6 move every cycle, and S5 keeps valid,
wb_out and the write location on its way to S6, so the rows of S4 to S6
are those of S3 to S5 one cycle before. fbeefd0 sums those into a register
(two bits, and a flag per line buffer entry), and the room compare adds
only the two inserters, S3 and that register. A simulation check in
`session_cache` compares the result with the sum over the stages in every
cycle; it stopped the unit testbench at cycle 4,885 on a planted fault
that leaves S5 out of the register (`late` in `make cache-test-fault`),
and it did not fire in the short suite (73 passed, 2 known misses) or the
full-length cases.

| Run | Before (RTL of 331488a) | fbeefd0 |
|---|---|---|
| cache out of context, seed 1 / 2 | 60.26 / 59.21 MHz | 67.59 / 65.80 MHz |
| cache worst path | S2 decision | S2 decision, 14.79 ns, 2.38 ns logic, 12.42 ns routing, from a directory write register through the S1d condition and the class select into `ins_end` |

After 68ce7a1 the RTL changed once more (fa04aa5, runs/2026-12-23-cache-s2-routing.md):
the session cache's inserter templates are built apart from the conditions
that choose a sequence, and the fields that every class copies come
straight from the S2 registers (cache 70.29 / 72.60 MHz out of context).
That RTL was not placed and routed in the full design.

## Items of 68ce7a1

| Item | Result |
|---|---|
| lint | met, 0 findings |
| synth | 52,119 LUT4, 2,171 CCU2C, 833 DPR16X4, 33,783 FF, 119 DP16KD |
| pins | met |
| tb-short | missed, 73 passed, 2 known misses (a release accepts none) |
| tb-full | met, 3 of 3 cases, 59, 59 and 18 limits; recipient 33.3 M slots/s, 94,500 demand fills/s, miss queue 5 of 8, no late BA, no gap, the same figures as 8f5dbdf |
| coverage | met, 96.5 % of 2,203 lines |
| netlist-smoke | met, 10 of 10 on the netlist and on the RTL |
| fourstate | met, 29 outputs known from 2.018 to 252.018 us |
| checks-test | met |

## router2

To see whether the other router of nextpnr 0.11.1 routes this netlist
sooner, seed 1 of 331488a was placed with the committed flow and routed
with `--router router2`. Its overused wires fell from 97,989 after the
first iteration to 20,315 after the ninth and rose to 20,616 after the
tenth, about 1.5 minutes an iteration, and the run was stopped there.
router1, which the flow keeps, routed the same seed in 4 h 3 min.

```
Info:     iter=1 wires=1124751 overused=97989 overuse=118173 archfail=NA
Info:     iter=9 wires=1249779 overused=20315 overuse=20629 archfail=NA
Info:     iter=10 wires=1257466 overused=20616 overuse=20896 archfail=NA
```

## Place and route of 68ce7a1

Seeds 1, 11 and 23 routed in 4 h 25 min to 4 h 28 min of router1
(15,863 to 16,068 s), ending between 04:44 and 04:49; seed 37 was stopped
by the 290-minute timeout at 04:52 with 26,432 arcs left. On all three
routed seeds every clock but the engine clock meets, with hold and every
crossing. The engine clock reaches 73.05 MHz on the committed seed 1, the
best routed figure so far (67.43 at 331488a, 69.68 at dfa9cf2), and 73.81
on seed 23.

| Clock | Target MHz | 58f097c seed 1 / 11 / 23 | 331488a seed 1 | 68ce7a1 seed 1 | seed 11 | seed 23 | seed 37 |
|---|---|---|---|---|---|---|---|
| engine_clk | 90 | 52.69 / 51.88 / 54.93 | 67.43 | 73.05 F | 68.88 F | 73.81 F | stopped |
| sd_clk | 133.33 | 131.37 / 139.72 / 128.80 | 156.03 | 142.25 | 144.43 | 144.89 | |
| rgmii_rxc | 125 | 165.78 / 162.71 / 178.99 | 134.88 | 131.58 | 151.98 | 149.32 | |
| tx_clk_left | 150 | 175.53 / 182.35 / 176.87 | 202.72 | 194.14 | 184.57 | 197.78 | |
| tx_clk_right | 150 | 183.62 / 198.41 / 188.11 | 193.99 | 184.30 | 179.12 | 186.01 | |
| rx_clk[0] | 150 | 127.96 / 121.88 / 119.52 | 218.63 | 210.44 | 213.77 | 203.75 | |
| rx_clk[1] | 150 | 152.77 / 163.51 / 162.89 | 194.17 | 205.25 | 199.88 | 208.55 | |
| rx_clk[2] | 150 | 150.65 / 178.16 / 139.74 | 190.77 | 196.85 | 186.39 | 199.44 | |
| rx_clk[3] | 150 | 173.61 / 174.34 / 176.46 | 221.19 | 191.02 | 202.27 | 210.84 | |
| hold | | pass | pass | pass | pass | pass | |
| crossings | | fail | pass | pass | pass | pass | |

The worst engine path of seed 1, 13.70 ns (2.56 ns logic, 11.14 ns
routing, 12 LUTs), runs inside the session cache from a register of the
S2 decision's inputs through the decision into an S1d condition register.
The sum of rows in flight no longer appears. Utilization: 63,457
TRELLIS_COMB (75.9 %), 33,667 TRELLIS_FF, 833 TRELLIS_RAMW, 119 DP16KD.

```
engine_clk                    90.00        73.05    -2.579  FAIL
Info: 2.56 ns logic, 11.14 ns routing
Info: Router1 time 16067.96s
hold check: pass (hold_report.txt)
cdc check: pass (cdc_report.txt)
seed 37 stopped: stopped after PNR_TIMEOUT 290m
seeds meeting every clock: 0 of 4 (committed seed met: 0)
bitstream: build/release/bitstream/lipper_top.bit, 1611621 bytes from seed 1
```

`make bitstream` packs seed 1 into 1,611,621 bytes, noting that the seed
misses timing.

![placement of 68ce7a1 seed 1](2026-12-23-release-68ce7a1-seed1.png)

## Not checked

Place and route of fa04aa5 (the S2 outputs); seed 37 to the end of
routing; the routed design on the netlist testbench; router2 on more than
one seed or to the end.
