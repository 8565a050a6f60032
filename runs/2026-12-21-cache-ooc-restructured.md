# Session cache out-of-context timing, restructured pipeline

`make cache-timing CACHE_WINDOW=build/cache/window-head` was run on the
cache RTL of the commits named below. The window datapath (`record_plan`
with its two registered stages, `row_prepare`, `row_modify`, `window_pkg`)
was copied with `git show` into `build/cache/window-head`, because the
shared working tree held uncommitted window edits: from commit 635d1d7 for
runs 2 to 5, and from commit 43e0e9f (record_plan with the shorter first
stage of 0d58878) for run 6. The target synthesizes `cache_timing`
(`rtl/cache/tb/cache_timing.sv`), which registers every port of
`session_cache` on the far side, with `synth_ecp5 -nowidelut` (Yosys 0.69)
and places it with
`nextpnr-ecp5 --85k --speed 8 --package CABGA381 --out-of-context --freq 120`
(nextpnr 0.11.1, heap placer) on seeds 1 and 2 side by side. Without
`CACHE_WINDOW` it takes `rtl/window`, which is the committed datapath once
the working tree is clean.

The aim of 120 MHz is not met, and neither is the 90 MHz engine clock. The
committed cache (e58ed80) reaches 70.48 MHz (seed 1) and 70.32 MHz
(seed 2), against 55.40 / 54.65 MHz for the pipeline before (Session cache
out-of-context timing run record, run 11, same nextpnr options but without
the port registers). The best run, 5, reached 70.90 / 73.91 MHz with an
action register that was taken out again for a functional fault (below).

## Before and after

| Run | Cache RTL | Change | Seed 1 | Seed 2 | Worst path |
|---|---|---|---|---|---|
| before | 0d7213c | S2 decision in one priority block, combinational record_plan in S1c | 55.40 MHz | 54.65 MHz | header select and record_plan into the plan registers, 16.5 ns of record_plan |
| 1 | 635d1d7 | S1 in four cycles, record_plan over S1c and S1d, registered class and victim, S2 by class, port registers | 73.55 MHz | not run | S5 row select from the encoded location, row_modify and its hole search into the S6 search register (13.6 ns) |
| 2 | 5a983db | registered lock compare in the arbiter, one-hot S5 row select, free lists from registers | 70.49 MHz | 70.41 MHz | S2 decision into the line engine's write-back entry state (14.2 ns) |
| 3 | 5a983db and the action register of 1907efe | line engine takes the S2 outcome from a register | 67.44 MHz | 72.19 MHz | seed 1: header select into the first stage of record_plan (14.8 ns); seed 2: S2 decision into the S3 operation register (13.9 ns) |
| 4 | 1907efe | way flags compare the waiting pick without the grant select, first operation built per class | 72.27 MHz | 71.54 MHz | both seeds: way select of S1c through the header select into the first stage of record_plan (13.8 and 14.0 ns) |
| 5 | f42352b | current and named headers selected in S1d from copies | 70.90 MHz | 73.91 MHz | seed 1: S2 decision through the line engine action into an S2 state register (14.1 ns, 12 LUTs); seed 2: way select through the header select into the first stage of record_plan (13.5 ns, 12 LUTs) |
| 6 | e58ed80 | action register taken out again; window datapath of 43e0e9f | 70.48 MHz | 70.32 MHz | both seeds: S2 class and condition registers through the S2 decision into the line engine's write-back entry state (14.2 ns, 12 LUTs, 2.2 ns logic and 11.6 ns routing) |

Run 1 used a working-tree copy of the window datapath that was committed
shortly after with small changes, so its figure is not exactly comparable
with runs 2 to 5.

The action register of run 3 (the line engine taking each S2 outcome a
cycle late) was taken out again after run 5: with it the top-level case
open_during_fill failed (three windows differ in the table after the final
flush, word 2 of handles 300 to 302), and a build of the same tree with
only that register removed passed the case. Why the late action loses the
update was not traced. The committed cache therefore has the changes of
runs 1, 2, 4 and 5 without the action register (run 6), and the S2
decision into the line engine, which the register had taken out of the
cycle, is again its worst path.

The worst path of run 4, seed 2 (seed 1 is the same path, 13.84 ns):

    Info:   clk-to-q  0.40  0.40 Source u_cache.s1c_sel_way_TRELLIS_FF_Q.Q
    Info:    routing  2.22  2.62 Net u_cache.s1c_sel_way[1] (79,36) -> (58,19)
    Info:      logic  0.18  2.80 Source u_cache.s1c_cur_hdr_LUT4_Z_5_D_LUT4_Z_D_LUT4_Z.F
    Info:    routing  1.81  5.11 Net u_cache.s1c_cur_hdr_LUT4_Z_5_D[1] (58,19) -> (47,35)
    Info:      logic  0.18  5.29 Source u_cache.u_plan.header_LUT4_Z_31.F
    Info:    routing  2.05  7.34 Net u_cache.s1c_plan_hdr[43] (47,35) -> (10,35)
    ...
    Info:      setup  0.00 13.98 Source u_cache.u_plan.c_TRELLIS_FF_Q_33.DI
    ERROR: Max frequency for clock 'clk': 71.54 MHz (FAIL at 120.00 MHz)

Of its 14.0 ns, 2.5 ns are logic (twelve LUTs, two of them the header
select) and 11.1 ns routing, three hops of 1.8 to 2.2 ns between the header
registers near the hot header block RAMs and `record_plan`. The header
select was shared with the select of the current header for S2, which
run 5 separates.

## Utilization

Run 5 netlist (`stat` after `synth_ecp5 -nowidelut`), including the
harness; nextpnr packs it into 28,287 TRELLIS_COMB (33 %) and 13,467
TRELLIS_FF (16 %) of the device. Run 6 is within 1 % of these counts:

| Cell | Count |
|---|---|
| LUT4 | 25,031 |
| TRELLIS_FF | 13,467, of which about 3,100 are harness port registers |
| TRELLIS_DPR16X4 | 472 |
| CCU2C | 133 |
| DP16KD | 80 of 208 |

The 80 block RAMs are 60 for the way rows, 12 for the hot headers (81 bits
a way, three 36-bit blocks each) and 8 for the overflow store rows. The
synthesis log lists every memory as mapped to `$__DP16KD_`, `$__PDPW16KD_`
or `$__TRELLIS_DPR16X4_`.

Register-to-register LUT levels, counted on the run 5 netlist with a script
in the build folder that is not committed (LUT4 and CCU2C cells between
flip-flops, block RAM outputs or ports): 23,308 of 26,482 endpoints (88 %)
have at most six levels, 1,416 have ten or more, and the deepest have 14. The aim of about six levels a stage is met
by most endpoints but not by the S2 decision (11 to 13 levels into the
directory write, its bypass registers and the S3 and inserter registers)
and not by the first stage of `record_plan` with the header select in front
of it (12 to 13 levels).

## Causes of what remains

- The S2 decision still takes 11 to 13 levels. The class and every
  set-wide search come from registers, but the location choice of a miss or
  protect (free fill entry, free overflow line, victim), the directory word
  it writes, the AND-OR select over fifteen classes and the directory bypass
  mux are in one cycle. Splitting S2 would add a cycle to every handle lock
  and to the response deadline chain, whose margin is 200 ns with this
  pipeline.
- The first stage of `record_plan` is 11 levels in its own harness (window
  datapath run record); with the two-level header select in front and the
  placement of the full cache it reaches about 67 MHz on seed 1 of run 3.
  The header select cannot move before the S1c register, because the hot
  header block RAM output must be registered before use.
- Routing: the worst paths of run 5 spend about 80 % of their delay in
  routing (11.0 and 11.6 ns of routing against 2.2 ns of logic on seeds 2
  and 1), with single hops of up to 4.1 ns between the header registers
  next to the hot header block RAMs and `record_plan` on the far side of
  the cache. At 0.9 ns a hop, 120 MHz needs about seven levels and a local
  placement for every path.

## Functional checks of the committed state

`make cache-test` (8 runs) and `make cache-test-fault` (four planted faults,
all caught) pass at e58ed80, and seeds 5 to 12 of the unit testbench pass
in both modes on the build before the action register was taken out.
`make tb-short` on a copy of commit 8bc0970 with the cache files of e58ed80
ran 63 cases: 63 passed, with the three listed misses closing_record_corrupt,
prefetch_during_eviction and resets_alone (the commit message of e58ed80
names 43e0e9f as the base by mistake). In closing_record_corrupt the BAs of
radio 0 start 2216 to 2442 ns after the closing record, against 2042 to
2076 ns with the cache of 0d7213c; the cause was not traced.

## Not checked

- Hold times, and timing with the unit's ports placed.
- A third seed.
- The route of the full design with this cache.
