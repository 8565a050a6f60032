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

All three blocks meet 120 MHz on both seeds.

| Block | Before, seed 1 / 2 | After, seed 1 / 2 | Logic cells before / after | FF before / after |
|---|---|---|---|---|
| record_plan | 83.93 / 84.75 MHz | 149.77 / 143.93 MHz | 1,831 / 2,142 | 616 / 917 |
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
| 6 | increment on the received bits' tops only; BA row count as a case (0b516e3) | 149.77 / 143.93 | stage 1: WinStart low bits through the part masks, 7 levels |

The final worst path, seed 2:

    Info:   clk-to-q  0.40  0.40 Source header_TRELLIS_FF_Q_7.Q
    Info:    routing  1.07  1.46 Net header[40] (29,7) -> (28,8)
    Info:      logic  0.18  1.64 Source plan.c_d_LUT4_Z_83_A_LUT4_Z_C_LUT4_Z.F
    Info:    routing  1.21  2.85 Net plan.c_d_LUT4_Z_26_D_LUT4_Z_2_B_LUT4_Z_1_C[3] (28,8) -> (26,13)
    ...
    Info:      setup  0.00  6.95 Source plan.c_TRELLIS_FF_Q_54.DI
    Info: 1.48 ns logic, 5.47 ns routing
    Info: Max frequency for clock 'clk': 143.93 MHz (PASS at 120.00 MHz)

`header[40]` is WinStart bit 0; the path is the high-part mask of the
bitmaps into a part flag. nextpnr prints only the worst path, so stage 2 was
timed in a copy of step 6 whose stage register is loaded from harness
inputs (not committed): 169.18 MHz on seed 1, 5.91 ns, from a stage 1
register through the new header into the row 1 operation.

Worst paths of the other blocks, seed 1: `row_prepare` 6.12 ns from the
planned header (WinStart) through the thermometers into the masks, 6 levels;
`row_modify` 7.07 ns from the row register through the hole candidates and
the word search into the S6 search register, 8 levels.

## Not checked

- The header select that the cache places in front of stage 1. Stage 1 has
  up to 7.0 ns alone, which leaves about 1.3 ns at 120 MHz.
- Seeds 3 and 4, hold times, and timing with the ports placed.
- `make datapath-timing` was seen to fail on a missed target (row_prepare
  against 200 MHz) and on a missing result (nextpnr replaced by `false`).
