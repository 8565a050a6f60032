# Window datapath out-of-context timing

`record_plan`, `row_prepare` and `row_modify` were each synthesized alone
between registers with `synth_ecp5 -nowidelut` and placed with
`nextpnr-ecp5 --85k --speed 8 --package CABGA381 --out-of-context --freq 120`
on seeds 1 and 2, two runs at a time under `nice -n 5`. The target is 120 MHz,
a third above the 90 MHz engine clock. `make datapath-timing` rebuilds the
final figures from the committed files (harnesses in
`rtl/window/tb/datapath_timing.sv`). The "before" figures are from commit
0d7213c with the harnesses of the window timing testbench, which register
the outputs of the then combinational `record_plan`.

All three blocks meet 120 MHz on both seeds, and `record_plan` also does
behind a header select like the cache's (`datapath_plan_select_timing`: six
registered headers ANDed with a registered one-hot select and ORed, as the
cache's S1c does).

| Block | Before, seed 1 / 2 | After, seed 1 / 2 | Logic cells before / after | FF before / after |
|---|---|---|---|---|
| record_plan | 83.93 / 84.75 MHz | 134.12 / 121.14 MHz | 1,831 / 1,785 | 616 / 1,003 |
| record_plan behind the header select | not run | 122.99 / 128.40 MHz | not run / 2,127 | not run / 1,414 |
| row_prepare | 157.01 / 154.25 MHz | 163.40 / 164.04 MHz | 2,629 / 2,739 | 1,293 / 1,300 |
| row_modify | 141.52 / 143.25 MHz | 141.52 / 143.25 MHz | 3,782 / 3,782 | 2,322 / 2,322 |

`row_modify` did not change. `row_prepare` gained the zero-from thermometer
of lazy count initialization (`row_op_t` grew from 35 to 42 bits).

## Steps on record_plan

Each row is one synthesis and two routed seeds; the change of a row was made
after reading the paths of the row above.

| Step | Change | Fmax seed 1 / 2 | Worst path |
|---|---|---|---|
| 0 | single cycle (0d7213c) | 83.93 / 84.75 | request kind and header through the bits ahead of the high-water SN, the originator list choice and the operation fields, 12 LUT levels, 9.1 of 11.9 ns routing |
| 1 | two stages: flags, top indices and bits ahead of the high-water SN in stage 1, plan in stage 2 (984280b) | 118.02 / 119.25 | stage 1: WinStart low bits through the low-part mask and the top search of the shifted bits, 11 levels |
| 2 | lazy count initialization, two operations per originator record, both bitmaps searched so the request kind leaves the searches (17c5d6f) | 133.67 / 128.77 | stage 2: hole range of a held window (a 12-bit subtract) into the row 1 operation; stage 1: mask into a search, 8 levels |
| 3 | header-only arithmetic (held hole range, initialize start, near clear block, new WinStart block, BA row count) in stage 1; searches end at four groups of 16 in stage 1 (f0000d4) | 148.26 / 141.00 | stage 1: WinStart low bits through the part mask into a part flag, 7 levels |
| 4 | part flags reduced to one bit per quarter in stage 1, last OR in stage 2 (not kept) | 132.40 / 133.35 | stage 1 longer on seed 1 (ABC shared the masked searches into a 9-level chain), and stage 2 on seed 2 |
| 5 | step 3, without the four searches of shifted bits: the next position is the top plus one in stage 2 | 138.97 / 138.29 | stage 2: request kind select, top pick and the increment into WinStart; stage 1: BA row count through an adder |
| 6 | increment on the received bits' tops only; BA row count as a case (0b516e3) | 149.77 / 143.93; behind the select 113.96 / 112.89 | stage 1: WinStart low bits through the part masks, 7 levels; behind the select the same paths after the select's two levels (8.8 ns) |
| 7 | every header-masked reduction and the masked search to groups of four in stage 1, the rest in stage 2; the +1 of the WinStart block in stage 2 (not kept) | 129.65 / 122.91; behind the select 118.13 / 122.87 | stage 2: top pick and increment into the row 1 operation; behind the select the BA row count in stage 1 |
| 8 | step 7 with the masked search to groups of 16 and the BA row count in stage 2 (0d58878) | 120.69 / 123.56; behind the select 126.50 / 127.58 | stage 2: groups of the bits ahead of the high-water SN into the raise, the move and the operations; behind the select stage 1 from the select through the header masks |
| 9 | the chosen bitmap only, selected by the request kind before the searches (621cbaa) | 134.12 / 121.14; behind the select 122.99 / 128.40 | seed 1: stage 1 from the request kind through the choice into the search of all bits; seed 2: stage 2 into the new header, behind the select stage 1 |

Step 6 was the fastest alone, but the cache selects the header in front of
stage 1, and behind the select only steps 8 and 9 meet 120 MHz on both
seeds. Step 9 is the committed design: its lowest figure (121.14 MHz) is a
little above step 8's (120.69 MHz), and it takes 354 fewer logic cells.

The final worst path alone, seed 2:

    Info:   clk-to-q  0.40  0.40 Source plan.c_TRELLIS_FF_Q_153.Q
    Info:    routing  0.85  1.25 Net plan.c[103] ...
    Info:      logic  0.18  1.43 Source plan.status_d_LUT4_Z_B_LUT4_D_1_Z_...
    ...
    Info:      setup  0.00  8.26 Source plan.new_header_TRELLIS_FF_Q_75.DI
    Info: 1.84 ns logic, 6.42 ns routing
    Info: Max frequency for clock 'clk': 121.14 MHz (PASS at 120.00 MHz)

Stage 2, 8 levels from a stage 1 register through the status and the
applied-record flags into the new header. Behind the select, seed 1:

    Info:   clk-to-q  0.40  0.40 Source req_TRELLIS_FF_Q_10.Q
    Info:    routing  0.65  1.05 Net req[272] ...
    Info:    routing  1.09  2.32 Net plan.c_d[441] ...
    ...
    Info:      setup  0.00  8.13 Source plan.c_TRELLIS_FF_Q_334.DI
    Info: 2.02 ns logic, 6.12 ns routing
    Info: Max frequency for clock 'clk': 122.99 MHz (PASS at 120.00 MHz)

`req[272]` is a request kind bit and `c_d[441]` the originator flag; the
path runs through the bitmap choice into the search of all bits, 9 levels. nextpnr prints only the worst path, so stage 2 of step 6 was also timed
in a copy whose stage register is loaded from harness inputs (not
committed): 169.18 MHz on seed 1.

Worst paths of the other blocks, seed 1: `row_prepare` 6.12 ns from the
planned header (WinStart) through the thermometers into the masks, 6 levels;
`row_modify` 7.07 ns from the row register through the hole candidates and
the word search into the S6 search register, 8 levels.

The margin is within the noise of synthesis. The same logic as step 9
written with the two top searches sharing one function (not committed) gave
129.62 / 120.18 MHz alone and 123.72 / 123.67 MHz behind the select.

## Not checked

- The plan inside the cache itself; the select harness stands in for the
  cache's S1c, whose headers come from registers spread further over the
  die.
- Seeds 3 and 4, hold times, and timing with the ports placed.
- `make datapath-timing` was seen to fail on a missed target (row_prepare
  against 200 MHz) and on a missing result (nextpnr replaced by `false`).
