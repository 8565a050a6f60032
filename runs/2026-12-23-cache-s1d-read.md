# Session cache out-of-context timing, named overflow line read in S1d

`make cache-timing` was run on the cache RTL of 631a88c (run 1) and of
f3f1a49 (run 2). Both commits are on the branch `s1d-read`, made from
d6bc139, and were not merged into main, because the full design of d6bc139
was being placed and routed at the same time and the release figures are
kept to one RTL. Run 2 was made from a copy of the tree in the build folder
that holds the same RTL and make files as f3f1a49. The target synthesizes
`cache_timing` with `synth_ecp5 -nowidelut` (Yosys 0.69) and places it with
`nextpnr-ecp5 --85k --speed 8 --package CABGA381 --out-of-context --freq 120`
(nextpnr 0.11.1) on seeds 1 and 2 side by side, at nice 5, on a machine
that was also routing the full design. Routing took 1,519 s and 2,265 s
(run 1) and 1,026 s and 1,030 s (run 2). The figures of fa04aa5 (before)
come from the record "Session cache out-of-context timing, S2 outputs to the
back end", and were not routed again. Its netlist was synthesized again here for the LUT level counts
below and has the same LUT4 and flip-flop counts.

Neither the 120 MHz aim nor the 90 MHz engine clock is met. The first
change raises the unit from 70.29 / 72.60 MHz to 72.62 / 73.71 MHz, and
neither seed ends in S2 any more. The second change, on top of it, gives
70.12 / 70.38 MHz, with both seeds back in S2.

## Cause

At fa04aa5 the worst path of both seeds ran from an S2 request register
through the eviction's and flush visit's check of the overflow line they
name into S3. S2 read that line's state, handle and count through a 16:1
select over the overflow registers and compared its handle with its own.

## Changes

Run 1 (631a88c). The state, handle and count of the overflow line at
`s1d.ireq.loc.index` are read in S1d into registers, together with the
compare of the line's handle with the S1d handle. When S2 writes that line
in the cycle in which they load, they take the written values instead, as
the directory words do. S2 writes the overflow state only when it fires, so
the registers load only when the front end moves. The eviction and the flush
visit take the line from these registers, and S2 keeps only the select
between an overflow line and a way. A simulation check compares the four
registers with the live overflow state at `s2.ireq.loc.index` in every
cycle after reset, whatever the class of S2.

Run 2 (f3f1a49). The overflow line that the spare inserter reads is
decoded into a 16-bit mask when its templates load, and the free overflow
line pick in S2 masks the free list with it instead of comparing the
template's read location with each line. A simulation check compares the
mask with the decode of the template's location while the spare inserter
is busy.

Neither change is meant to alter a cycle of the cache, and the checks
below pass on both. The counts of register inputs
by LUT4 depth come from a script in the build folder that is not committed.
It counts LUT4 and carry cells between flip-flops, RAMs and ports, and takes
a distributed RAM output as a start point. It is not the script of the
earlier record, so its counts are compared only with each other.

| Register inputs | fa04aa5 | 631a88c | f3f1a49 |
|---|---|---|---|
| 11 LUT levels | 427 | 162 | 165 |
| 12 LUT levels | 531 | 141 | 256 |
| 13 LUT levels | 159 | 130 | 92 |
| 14 LUT levels | 0 | 50 | 0 |

At fa04aa5 most inputs at 12 and 13 levels are those of the overflow
registers themselves. At 631a88c the inputs at 14 levels are those of the
new registers (the follow selects after the S2 write data, as expected) and
of the line engine's state.

## Worst paths

Run 1, seed 1, 12 LUTs: the header select of S1c into the first stage of
`record_plan`, with a first hop of 2.90 ns.

    Info:   clk-to-q  0.40  0.40 Source u_cache.s1c_hdr_TRELLIS_FF_Q_159.Q
    Info:    routing  2.90  3.30 Net u_cache.s1c_hdr[204] (87,21) -> (49,39)
    Info:      logic  0.18  3.48 Source u_cache.u_plan.header_LUT4_Z_20_D_LUT4_Z.F
    ...
    Info:    routing  1.87  6.18 Net u_cache.s1c_plan_hdr[42] (49,41) -> (23,48)
    ...
    Info:      setup  0.00  13.77 Source u_cache.u_plan.c_TRELLIS_FF_Q_41.DI
    Info: 2.73 ns logic, 11.03 ns routing
    ERROR: Max frequency for clock 'clk': 72.62 MHz (FAIL at 120.00 MHz)

Run 1, seed 2, 12 LUTs: the S5 row select through `row_modify` and its hole
search into the S6 search register.

    Info:   clk-to-q  0.40  0.40 Source u_cache.s5_row_sel_TRELLIS_FF_Q_3.Q
    Info:    routing  2.60  2.99 Net u_cache.s5_row_sel[3] (49,9) -> (43,41)
    ...
    Info:    routing  2.21  6.02 Net u_cache.s5_resp_row[241] (43,41) -> (12,30)
    ...
    Info:      setup  0.00  13.57 Source u_cache.s6_search_TRELLIS_FF_Q_35.DI
    Info: 2.56 ns logic, 11.01 ns routing
    ERROR: Max frequency for clock 'clk': 73.71 MHz (FAIL at 120.00 MHz)

Both were the worst paths of earlier runs, at 13.6 to 14.0 ns (runs 1 and
4 of "Session cache out-of-context timing, restructured pipeline"). nextpnr
prints only the worst path, so the S2 paths of run 1 are known only to be
no longer than 13.77 and 13.57 ns. S1c, S2 and S5 now limit the unit at
about the same delay, each path with 11 ns of routing.

Run 2, seed 1, 12 LUTs, and seed 2, 8 LUTs: an S2 request register through
the S2 decision and `plan_ok` into the first operation, with a last hop of
3.60 and 3.76 ns to an S3 register placed at the left edge.

    Info:   clk-to-q  0.40  0.40 Source u_cache.dir_waddr_LUT4_Z_2_D_LUT4_D_Z_LUT4_C_Z_TRELLIS_FF_CE_Q_TRELLIS_FF_Q_1.Q
    ...
    Info:    routing  1.19  9.62 Net u_cache.plan_ok_LUT4_Z_D_LUT4_D_Z_LUT4_D_Z[3] (55,36) -> (55,23)
    Info:      logic  0.18  9.80 Source u_cache.$417.seq_LUT4_Z_28_C_LUT4_D_Z_LUT4_C_Z_LUT4_C_Z_LUT4_Z_1.F
    Info:    routing  3.60  13.40 Net u_cache.$417.seq_LUT4_Z_19_..._LUT4_Z_100_D_LUT4_Z_C[3] (55,23) -> (3,49)
    ...
    Info:      setup  0.00  14.26 Source u_cache.s3_TRELLIS_FF_Q_89.DI
    Info: 2.56 ns logic, 11.71 ns routing
    ERROR: Max frequency for clock 'clk': 70.12 MHz (FAIL at 120.00 MHz)

Seed 2 ends in the same S3 bits after 14.21 ns (1.84 ns logic, 12.37 ns
routing, hops of 2.00, 2.07, 2.64 and 3.76 ns). The free overflow line pick
is on neither path. The second change removes netlist depth but moves the
placement of S3 away from S2 on both seeds. With two seeds it cannot be
told apart from the spread of placement, so the branch keeps it only as a
separate commit, and 631a88c alone is the better figure.

## Before and after

| Run | RTL | LUT4 | FF | Seed 1 | Seed 2 | Worst path |
|---|---|---|---|---|---|---|
| before | fa04aa5 | 26,033 | 13,980 | 70.29 MHz | 72.60 MHz | both seeds: S2 request register through the eviction's check of the named overflow line into S3, 14.23 and 13.77 ns |
| 1 | 631a88c | 26,143 | 14,001 | 72.62 MHz | 73.71 MHz | seed 1: S1c header select into the first stage of `record_plan`, 13.77 ns, first hop 2.90 ns; seed 2: S5 row select through the hole search into S6, 13.57 ns |
| 2 | f3f1a49 | 25,966 | 14,017 | 70.12 MHz | 70.38 MHz | both seeds: S2 decision through `plan_ok` into S3, 14.26 and 14.21 ns, last hop 3.60 and 3.76 ns |

The LUT4 and flip-flop counts are those of the whole harness (`stat` after
synthesis).

## Checks

| Check | 631a88c | f3f1a49 |
|---|---|---|
| `make cache-test` | 8 of 8 | 8 of 8 |
| `make cache-rules` | 3 of 3 seeds | 3 of 3 seeds |
| `make cache-lint` | clean | clean |
| `make cache-test-fault` | 7 of 7 caught | 8 of 8 caught |
| `make cache-rules-fault` | 18 of 18 caught | not run |
| `make tb-short` | not run | 73 passed, 0 failed, the 2 listed known misses |

With the `named` fault (the registers miss the S2 write of the same cycle)
seed 1 stops at time 49,215 (cycle 4,921) with
`session_cache: registered overflow line 0 differs from the overflow state`.
With the `spare` fault (the mask stays empty) seed 1 stops at time 95,245
with `session_cache: overflow read mask 0000000000000000 differs from the
spare inserter's location`.
The other faults of `cache-test-fault` set off neither check, and those of
`cache-rules-fault` at 631a88c did not set off the check of the named line.
The Verilator builds of the cache targets ran with `-j 1` instead of
`-j 2`, and `tb-short` with `-j 2` and `TB_JOBS=2` instead of 4 and 3, to
keep within the cores left by the routing runs.

## Not checked

- Hold times, a third seed, and the full design with either change.
- `make cache-rules-fault` at f3f1a49, `make tb-short` at 631a88c alone,
  and `make cache-timing-fence`.
- Whether the gain of run 1 holds on other seeds. It is 2.3 and 1.1 MHz,
  close to the spread between the two seeds of one netlist.
- An install into an overflow line still reads the line's count through a
  16:1 select in S2 (`ovf_count` at the fill location). It was on neither
  worst path and was left as it is.
- A version of run 1 whose registers take only a registered flag of the S2
  write and a copy of the written values, which would take the 14-level
  follow out of the new registers. Not written.
