# Session cache out-of-context timing

`make cache-ooc CACHE_WINDOW=<copy of the committed window datapath>` was run
from the cache RTL of the commit that adds this record, against the window
datapath of commit 109e6f7 (record_plan, row_prepare, row_modify). It runs
`synth_ecp5 -nowidelut` and two seeds of
`nextpnr-ecp5 --85k --speed 8 --package CABGA381 --out-of-context --freq 120`
side by side. The same flow was also run on a netlist in which the window
datapath is replaced by the unit testbench's doubles (one seed), to time the
cache's own logic apart from record_plan and row_modify. The shared working
tree held uncommitted window edits, so the committed files were copied with
`git show HEAD:` into `build/cache/window`.

The target of 120 MHz is not met. The unit reaches 55.4 MHz (seed 1) and 54.7 MHz (seed 2)
with the window datapath and 62.8 MHz with the doubles, so it does not meet the
90 MHz engine clock either.

| | With window datapath | With doubles |
|---|---|---|
| LUT4 | 22,988 | 16,080 |
| TRELLIS_FF | 8,770 | 7,669 |
| TRELLIS_DPR16X4 (distributed RAM) | 465 | 465 |
| DP16KD | 76 of 208 | 76 of 208 |
| Fmax seed 1 / seed 2 | 55.40 / 54.65 MHz | 62.81 MHz (seed 1 only) |

The 76 block RAMs are 60 for the way rows (15 per way, since the cache keeps
the 256 data bits of a row and not the check bytes), 8 for the hot headers
and 8 for the overflow store. The synthesis log lists every memory as mapped
to `$__DP16KD_` or `$__PDPW16KD_` (block) or `$__TRELLIS_DPR16X4_`
(distributed). The doubles build, 16,080 LUT4 with the small doubles
included, is the best figure for the cache's own logic; it is well over the
9,700 LUTs of the plan's estimates for the cache and the line engine.
record_plan, row_prepare and row_modify add about 6,900.

## Worst paths and what was changed

Each row is one routed run; the change of a row was made after reading the
path of the row above.

| Run | Build | Fmax (MHz) | Worst path |
|---|---|---|---|
| 1 | doubles, first complete pipeline | 30.7 / 28.9 | hot header block RAM (4.1 ns clock to output) through record_plan into the S2 stall, the stage enables, a nine-level priority chain and the request select into S1 |
| 2 | stall without the plan; one-hot arbiter; header output registered in a second S1 cycle; S4 register per memory | 36.8 / 39.5 | S2 decision into the overflow CAM bypass, the CAM encoder, a 16:1 handle mux and the lock compare |
| 3 | no CAM bypass; way busy from the raw directory read | 46.9 (one seed) | line engine request select into the lock compare and grant |
| 4 | window datapath, same RTL as run 3 | 37.5 / 37.2 | record_plan into the SDRAM command choice, which waited for a merge in the same cycle |
| 5 | line engine requests from registers; command choice from registered state; handle's way and entries registered in S1b | 38.0 / 38.0 | record_plan's operation count into the per-entry row counters |
| 6 | line buffer room and rows in flight from registered stage state | 40.6 / 43.8 | header select, record_plan and the S2 decision in one stage |
| 7 | record_plan in a third S1 cycle, into registers | 47.2 / 45.8 | match registers, header select and record_plan into the plan registers |
| 8 | doubles; inserter loads on every decision; set handles checked in S1c | 60.4 (one seed) | lock compare, priority, grant, request select |
| 9 | S0 split into a registered pick and its grant | 52.0 / 53.4 (64.5 with doubles) | rows in flight into the merge stall, the stage enables and the grant |
| 10 | room as two registered flags; overflow header read in S1b | 51.6 / 54.1 (62.5 with doubles) | write-back header select and record_plan into the plan registers; with doubles the S2 decision into the operation templates |
| 11 | write-back header registered in S1b | 55.4 / 54.7 (62.8 with doubles) | the registered header select and record_plan into the plan registers; with doubles the S2 decision into the eviction request queue |

The last routed path with the window datapath, seed 1:

    Info: Critical path report for clock 'clk' (posedge -> posedge):
    Info:   clk-to-q  0.40  0.40 Source s1c_sel_wb_TRELLIS_FF_Q.Q
    Info:    routing  0.75  1.14 Net s1c_plan_on_wb (67,18) -> (65,20)
    Info:      logic  0.18  1.32 Source plan_header_c_LUT4_Z_19_B_...
    Info:    routing  3.55  4.88 Net plan_header_c_LUT4_Z_19_B_..._Z_D
    ...
    Info:      setup  0.29 18.05 Source plan_ops_TRELLIS_FF_Q_91.LSR
    ERROR: Max frequency for clock 'clk': 55.40 MHz (FAIL at 120.00 MHz)

The select in front of record_plan is one LUT from registers; the remaining
16.5 ns are record_plan's own logic and its routing across the die.

The committed record_plan alone, in its own registered harness
(`plan_timing` of the window timing testbench, same nextpnr options, seed 1),
reaches 81.6 MHz. In the cache it takes about 12 to 15 ns, so the cycle that
holds it cannot reach 90 MHz without work inside record_plan.

The cache's own worst path is the S2 decision: from the registered plan and
match outputs through the case logic of about twenty LUT levels into the
operation templates, the directory write and the line engine state (16 ns).
It is one always block in which later branches override earlier ones, so
synthesis builds long priority chains. Splitting it into parallel per-output
logic selected by a one-hot operation class decoded in S1c, and moving the
victim choice into S1c, are the next steps; neither was done.

## Changes of behaviour made for timing

- S0 takes two cycles (pick, then grant) and S1 three, so two grants for
  one handle are at least ten cycles apart, and a requester can issue at
  most every third cycle.
- A line installed in the last 32 cycles is not a victim. Without this the
  longer front end let a woken record lose its line to the next fill request
  again and again in a set with three protected ways (found by the unit
  testbench, seed 8).
- The line buffer FIFO holds 32 rows and S2 sees its room one cycle late,
  with eight rows in hand.

## Not checked

- Hold times, and timing with the unit's ports placed; out-of-context runs
  leave the ports unconstrained.
- A third or fourth seed.
- The LUT budget of the plan. The unit is over it and nothing was done about
  it.
