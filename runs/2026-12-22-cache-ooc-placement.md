# Session cache out-of-context timing, placement locality

The netlist is the one `make cache-timing` synthesizes at commit 7323558
(`synth_ecp5 -nowidelut`, Yosys 0.69, committed window datapath): 24,674
LUT4, 13,361 TRELLIS_FF, 472 TRELLIS_DPR16X4 and 80 DP16KD, every memory
mapped to `$__DP16KD_`, `$__PDPW16KD_` or `$__TRELLIS_DPR16X4_`. Each run
is `nextpnr-ecp5 --85k --speed 8 --package CABGA381 --out-of-context
--freq 120` (nextpnr 0.11.1, heap placer, router1) at nice 5, two or three
runs side by side on a loaded machine. Fenced runs add `--placer heap
--placer-heap-cell-placement-timeout 1 --pre-place
rtl/cache/tb/cache_fence.py`, which is what `make cache-timing-fence` runs.
nextpnr is deterministic here: the target, rerun on each seed from the
committed files, repeated the trial runs line for line and gave the same
74.32 and 72.59 MHz, and the same placement picture.

Neither the 120 MHz aim nor the 90 MHz engine clock is met. The fence
raises the unit from 71.47 / 71.27 MHz to 74.32 / 72.59 MHz on seeds 1
and 2 (70.48 / 70.32 MHz in the earlier record). A register between the
S2 decision and the line engine does more on its own (79.10 / 76.01 MHz
without the fence), but it is not committed, for the reason given below.

## Where the cells sit

The device has four block RAM rows (y 22, 46, 70 and 82, 52 blocks each).
Without a fence the placer packs the unit into x 2 to 102 and y 2 to 55.
The back end (S3 to S6, `row_modify`, the write-back rows) sits on the left
beside most of the 60 way-row blocks, and the front end sits on the right.
The 10th to 90th percentile of the cell positions on the unfenced seed 2
are:

| Block | Cells | x | y |
|---|---|---|---|
| hot header block RAMs | 12 | 64 to 91 | rows 22 and 46 |
| arbiter | 2,589 | 68 to 88 | 3 to 17 |
| `record_plan` | 2,676 | 44 to 81 | 6 to 25 |
| S1b (header and entry selects) | 2,554 | 43 to 97 | 9 to 41 |
| S1d and S2 | 3,463 | 49 to 95 | 16 to 49 |
| directory LUT RAM | 1,073 | 86 to 100 | 28 to 39 |
| line engine | 4,090 | 5 to 71 | 12 to 51 |
| S4 to S6 | 9,000 | 8 to 45 | 7 to 50 |
| harness port registers | 3,484 | 8 to 98 | 3 to 50 |

The line engine is pulled apart. S2 loads its entry state and S1b reads it
on the right, while its staging rows and line buffer meet S5 and the
write-back rows on the left. On seed 2 the write-back entry header
registers landed at (99, 9), 35 columns from the S2 logic that loads them.
The harness port registers sit next to the ports they drive, and none of
them is on a worst path.

## Fence

`rtl/cache/tb/cache_fence.py` selects the flip-flops, LUT RAM and block RAM
of the arbiter, S0 to S2, `record_plan`, the directory, the overflow and hot
headers and the line engine by name, adds every LUT whose outputs reach only
selected cells, and keeps carry chains whole. That is 12 DP16KD, 13,748
TRELLIS_COMB, 4,562 TRELLIS_FF and 344 TRELLIS_RAMW. These cells are
constrained to x 52 to 104 and y 8 to 58, which contains the right-hand
parts of the block RAM rows at y 22 and 46.

A first box of 47 by 33 tiles (x 40 to 86, y 30 to 62) did not legalise.
`make cache-timing-fence CACHE_FENCE="40 30 86 62" CACHE_OOC_SEEDS=1`
fails on it:

    ERROR: Unable to find legal placement for all cells, design is probably at utilisation limit.
    cache-timing-fence: seed 1 reported no frequency

A second box for S1d, S2, the directory and the line engine alone
(x 70 to 104, y 22 to 56, 4,387 TRELLIS_COMB) gave worse placements
(58.61 / 50.85 MHz estimated after placement, against 61.44 / 58.16 MHz
with the front box alone), and its routes still had 26,000 and 51,000
overused wires after 30 and 15 minutes, so both runs were stopped.

## Line engine action register

With the fence, the worst path on seed 1 is again the S2 decision into the
write-back entry header registers, so the register of run 3 in the
restructured pipeline record (Session cache out-of-context timing,
restructured pipeline) was tried again. The line engine takes `d_act`
and `s2_fire` a cycle later from `act_q` and `act_valid_q`, the fill and
write-back free lists mask the entries taken in both cycles, and the
demand room goes from 7 to 8.

That register had been removed because open_during_fill failed with it
(word 2 of handles 300 to 302 differed after the final flush). The failure
was traced with prints of every S2 outcome, wake and response for handles
300 to 302 in a build of f42352b, which still has the register:

    270.507 us  S2 h=300 K_MISS          push_demand=1   record answered RS_MISS and parked
    270.862 us  S2 h=300 K_OPEN          wake=0          host open builds the window
    271.051 us  S2 h=300 K_ALLOC_DEMAND  fill_alloc=0    waiting demand request finds the line
    453.284 us  S2 h=300 K_WB_DONE       wake=1          first wake, from the final flush

The parked record is woken only by the write-back of the final flush,
183 us later, so the table is read before the record is applied. The
register only moved the open ahead of the demand request. The fault is the
missing wake of an open that builds the window. Commit 6789819 added that
wake and took the register out in the same change.

| Tree | open_during_fill |
|---|---|
| f42352b (register, open without wake) | fail, 3 of 26 windows differ |
| f42352b with only the open's wake added | pass |
| 7323558 with the register | pass |

The register on 7323558:

| Check | 7323558 | 7323558 with the register |
|---|---|---|
| `make cache-test` | 8 of 8 | 8 of 8 |
| `make cache-test-fault` | 3 of 4, recheck not caught (redo and recheck run here, the others as in the README) | 2 of 4, redo and recheck not caught |
| planted redo fault, seeds 1 to 8 | caught on 2, 4 and 6 | caught on 5 and 8 |
| `make tb-short` | not run | 63 passed, 3 listed misses |

The redo fault is hit on only a few seeds either way. With the register it
is missed on seeds 1 and 2, the two that `cache-test-fault` runs, so the
target loses one more fault. For that reason the register is not
committed.

## Before and after

| Run | RTL | Fence | Seed 1 | Seed 2 | Worst path |
|---|---|---|---|---|---|
| earlier record | e58ed80 | none | 70.48 MHz | 70.32 MHz | S2 decision into the write-back entry state, 14.2 ns |
| baseline | 7323558 | none | 71.47 MHz | 71.27 MHz | both seeds: S2 decision into a write-back entry header, 13.99 and 14.03 ns, last hop 2.40 and 2.58 ns |
| fence | 7323558 | front box | 74.32 MHz | 72.59 MHz | seed 1: S2 decision into a write-back entry header, 13.46 ns; seed 2: directory write address through the S2 decision into an S2 condition register, 13.78 ns |
| fence and core box | 7323558 | both boxes | stopped | stopped | not routed (above) |
| register | 7323558 and register | none | 79.10 MHz | 76.01 MHz | seed 1: directory write address through the S2 decision into the S3 operation register, 12.64 ns, with one hop of 2.68 ns to the back end; seed 2: S2 decision into the reset input of `act_q`, 13.16 ns |
| register and fence | 7323558 and register | front box | 70.49 MHz | stopped | seed 1: directory write address through the S2 decision into an S2 condition register, 14.19 ns, with hops of 3.14 and 2.60 ns inside the box |

The worst path of the fenced seed 1 from the nextpnr log:

    Info:   clk-to-q  0.40  0.40 Source u_cache.dir_wdata_LUT4_Z_4_C_TRELLIS_FF_Q.Q
    Info:    routing  1.71  2.11 Net u_cache.dir_wdata_LUT4_Z_15_D[1] (84,55) -> (83,31)
    ...
    Info:    routing  2.28  13.16 Net events_q_TRELLIS_FF_Q_9_LSR_LUT4_D_Z_LUT4_B_D_LUT4_D_Z[2] (81,30) -> (65,56)
    Info:      logic  0.18  13.34 Source u_cache.s1b_wb_hdr_LUT4_Z_79_D_LUT4_Z_1_A_LUT4_C_Z_LUT4_C_Z_LUT4_Z_93.F
    Info:      setup  0.00  13.45 Source u_cache.s1b_wb_hdr_LUT4_Z_6_D_LUT4_Z_1_B_TRELLIS_FF_Q.DI
    Info: 2.56 ns logic, 10.90 ns routing
    ERROR: Max frequency for clock 'clk': 74.32 MHz (FAIL at 120.00 MHz)

The names come from Yosys and point at unrelated signals. The `events_q`
LUTs are the load enable of a write-back entry header register, which is
the endpoint.

## Causes of what remains

- Every worst path is the S2 decision, 11 or 12 LUT levels. Even a hop
  inside one tile costs 0.45 to 0.6 ns of routing, so twelve levels need
  about 9.5 to 10 ns with a perfect placement, or 100 to 105 MHz. The fence
  removes the longest hops (hops of 1.7 to 2.3 ns remain on each path), but
  not the levels.
- The line engine's entry registers are loaded by S2 and read by S1b, S2
  and the back end, so one of their paths is long wherever they are placed.
  With the register the S2 end becomes `act_q`, which Yosys partly maps
  onto the flip-flop reset input (0.29 ns setup).
- The box is 53 by 51 tiles, because the 13,748 fenced LUTs need about
  that much room to legalise, so the cells of one path can still be 30
  tiles apart inside it. With the register and the fence, seed 1 placed
  part of the S2 decision at (70, 17), next to the arbiter, and lost
  5.7 ns in two hops inside the box (70.49 MHz against 79.10 MHz without
  the fence).
- Seed 2 with the register and the fence (61.94 MHz estimated after
  placement, against 60.32 MHz without the fence) still had 156 to 334
  overused wires after 58 minutes of routing and was stopped.
- Seed 1 routes slowly with or without the fence (router1 took 3,560 s
  unfenced, 1,224 s fenced and 2,870 s with the register and the fence,
  against 480 to 680 s for seed 2), resolving its last few hundred
  overused wires for most of that time.
- Reaching 120 MHz needs the S2 decision in about seven LUT levels, that is
  a second decision cycle (restructured pipeline record, Causes of what
  remains).

## Placement

The placement of the fenced seed 1, drawn by `flow/placement_png.py` with
the blocks of the cache renamed as units (`make cache-timing-fence` does
the same). The fence is the right-hand block from x 52, with `record_plan`
(purple), the directory (olive), the arbiter (brown) and S0 to S2 (orange).
The back end is in blue on the left, and the harness registers are grey.

![placement of the fenced seed 1](2026-12-22-cache-ooc-placement-seed1.png)

## Not checked

- A third seed, and the fence in the full design.
- Hold times.
- `make tb-short` on 7323558 without the register. The figure in its
  commit message is 63 passed with 3 listed misses.
- Whether the boxes suit any other netlist. They are set by hand for this
  one.
