# Session cache out-of-context timing, S2 outputs to the back end

`make cache-timing` was run on the cache RTL of 39f754f (run 1) and of
1d12bd5 (run 2), with the committed window datapath. The figures of
fbeefd0 (before) come from an earlier run of the same target on that
commit, whose logs were read, not rerun. The target synthesizes
`cache_timing` with `synth_ecp5 -nowidelut`
(Yosys 0.69) and places it with
`nextpnr-ecp5 --85k --speed 8 --package CABGA381 --out-of-context --freq 120`
(nextpnr 0.11.1) on seeds 1 and 2 side by side, at nice 5 on a machine
loaded by other routing runs. Routing took 709 s (run 1, seed 1), 1,637 s
and 2,092 s (run 2), and 6,508 s for seed 2 of fbeefd0. The netlist of fbeefd0 was synthesized again
in this tree and is the same file as the one routed before (same MD5).

Neither the 120 MHz aim nor the 90 MHz engine clock is met. The two
changes together raise the unit from 67.59 / 65.80 MHz to 70.29 / 72.60 MHz
on seeds 1 and 2, and both seeds now end in S3 instead of the inserter
templates. The first change alone gave 65.13 MHz on seed 1, because synthesis
kept fields of the templates inside the decision logic (run 1 below).

## Cause

Both seeds of fbeefd0 end their worst path in the main inserter's `ins_end`
template, after eleven and twelve LUTs and a last hop of 2.6 to 3.4 ns to a register
placed beside S3. Seed 1:

    Info:   clk-to-q  0.40  0.40 Source u_cache.dir_waddr_LUT4_Z_3_D_LUT4_B_Z_LUT4_D_Z_LUT4_C_Z_TRELLIS_FF_CE_Q_TRELLIS_FF_Q_2.Q
    Info:    routing  1.49  1.89 Net u_cache.act_q_TRELLIS_FF_Q_156_DI_..._D[1] (80,48) -> (71,39)
    ...
    Info:    routing  1.26  11.44 Net u_cache.$399.sel_LUT4_Z_19_B_LUT4_B_Z[1] (63,30) -> (81,33)
    Info:    routing  2.61  14.23 Net u_cache.$399.sel_LUT4_Z_19_B_LUT4_B_Z_LUT4_D_2_Z[3] (81,33) -> (53,52)
    Info:      logic  0.18  14.41 Source u_cache.$399.sel_LUT4_Z_232.F
    Info:    routing  0.39  14.79 Net u_cache.d_end[11] (53,52) -> (53,52)
    Info:      setup  0.00  14.79 Source u_cache.ins_end_TRELLIS_FF_Q_32.M
    Info: 2.38 ns logic, 12.42 ns routing
    ERROR: Max frequency for clock 'clk': 67.59 MHz (FAIL at 120.00 MHz)

Seed 2 (15.20 ns, 2.56 ns logic and 12.64 ns routing) starts at an S2
request register, runs through the same decision logic and ends in
`ins_end` bit 76 after a hop of 3.36 ns from (47,33) to (88,5).

nextpnr prints only the worst path of a clock, so the paths behind it were
traced in the synthesized netlist with a script in the build folder that is
not committed. It counts LUT4 levels between flip-flops, RAMs and ports and
lists, for a net, the registers it depends on and the registers it reaches.
The source of a flip-flop is taken from its `src` attribute.

- `d_end[11]` is bit 0 of the base SN of the last-row template, a field
  that every class copies unchanged from the S2 request. Synthesis still
  built it 13 LUT levels deep, inside the decision logic.
- On the way, one net (fanout 84, 10 levels) depends on 320 bits of the
  overflow line state, handle and count registers, 52 bits of the S2
  directory word and 31 bits of the S2 request. That is the eviction's and
  flush visit's check of the line they name (its state, handle and count,
  read through a 16:1 select over the overflow lines, the handle compare and
  the room for a copy). It reaches 208 overflow state bits, 204 bits each of
  the main and spare inserter templates and 124 bits of S3.
- The register at the start of the deepest netlist path, an S2 request
  bit, reaches 1,483 register bits: 167 of the line engine action register,
  132 of S3, 130 each of `ins_end` and `spare_end`, 83 each of `ins_mid` and
  `spare_mid` and 64 directory RAM inputs.
- 717 register inputs are 13 LUT levels deep, 749 are 12.

The inserter templates (`ins_mid`, `ins_end`, `spare_mid`, `spare_end`,
about 430 bits that take the decision's output) are placed beside S3, while
the decision logic sits between the overflow registers, the directory RAM
and the line engine. Each condition of the decision therefore drives
registers at both ends of the unit, and the templates carry the
conditions that only choose whether a sequence runs at all.

## Changes

Run 1 (39f754f). The templates are read only while a sequence of more than
one row runs (`ins_busy`, `spare_busy`), and a class that does not start a
sequence sets the count to one. Each class's sequence is therefore built
apart from the conditions that choose it, and only the templates take it.
The first operation, the count and every other output keep the full
decision. A simulation check compares the templates with the full decision
whenever a sequence starts. In the netlist the register inputs at 13 levels
fall from 717 to 189 and the LUT4 count from 26,401 to 26,041.

Run 2 (1d12bd5). The worst path of run 1 (table below) still ended in `ins_end`,
through the sequence length into the valid and base SN bits of the
template. The handle, set and base SN of the first operation and of the
templates, which every class copies from S2, and the templates' valid bit
are taken from the S2 registers outside the class select. The check
compares the first operation with the full decision in every S2 cycle as
well. The deepest bit of the first operation falls from 12 to 6 levels.

Neither change alters a cycle of the cache. `make cache-test` (8 runs) and
`make cache-rules` (3 seeds) pass on both commits and `make cache-lint` is
clean. The check was seen to fail: with the `template` fault of
`make cache-test-fault` (the last row takes the middle template) seed 1
stops at 1,995 ns with
`session_cache: inserter template of class 000001000000000 differs from the decision`.
With the set of the first operation taken from S1d instead of S2 (a
planted copy, not in the fault list) seed 1 stops at 1,415 ns with
`session_cache: S2 outcome of class 000000000000100 differs from the full decision`,
and the `template` fault gives that message at 1,995 ns on 1d12bd5.

## Before and after

| Run | RTL | LUT4 | FF | Seed 1 | Seed 2 | Worst path |
|---|---|---|---|---|---|---|
| before | fbeefd0 | 26,401 | 14,156 | 67.59 MHz | 65.80 MHz | both seeds: S2 decision into `ins_end`, 14.79 and 15.20 ns, last hop 2.61 and 3.36 ns |
| 1 | 39f754f | 26,041 | 13,982 | 65.13 MHz | stopped | seed 1: eviction target check through the sequence length and the template's valid into base SN bit 3 of `ins_end`, 15.35 ns (2.56 ns logic), last hop 3.60 ns to (10,3) |
| 2 | 1d12bd5 | 26,033 | 13,980 | 70.29 MHz | 72.60 MHz | both seeds: S2 request register through the eviction target check into S3, 14.23 and 13.77 ns (2.73 ns logic), longest hops 2.01 and 3.10 ns |

The LUT4 and flip-flop counts are those of the whole harness (`stat` after
synthesis).

## What remains

The worst path of run 2, seed 1, 13 LUTs:

    Info:   clk-to-q  0.40  0.40 Source u_cache.$405.seq_LUT4_Z_10_B_TRELLIS_FF_Q_1.Q
    Info:    routing  0.89  1.29 Net events_q_TRELLIS_FF_Q_7_LSR_LUT4_B_Z_LUT4_D_Z_LUT4_Z_134_C[0] (91,49) -> (94,49)
    ...
    Info:    routing  1.02  9.09 Net u_cache.dir_wdata_LUT4_Z_27_D_..._LUT4_D_Z[1] (78,43) -> (64,42)
    Info:      logic  0.18  9.27 Source u_cache.$405.sel_LUT4_Z_8.F
    Info:    routing  2.01  11.28 Net events_q_..._LUT4_Z_105_D_LUT4_Z_D_LUT4_Z_C[3] (64,42) -> (89,50)
    Info:      logic  0.18  11.46 Source u_cache.$405.sel_LUT4_Z_61.F
    Info:    routing  1.48  12.94 Net events_q_..._LUT4_Z_101_D_LUT4_Z_B[3] (89,50) -> (60,50)
    ...
    Info:      setup  0.00  14.23 Source u_cache.s3_TRELLIS_FF_Q_107.DI
    Info: 2.73 ns logic, 11.49 ns routing
    ERROR: Max frequency for clock 'clk': 70.29 MHz (FAIL at 120.00 MHz)

The start is an S2 request register (`src` line of the S0 to S2 register
block) that reaches 336 overflow state enables, 99 bits of S3 and the
directory RAM. The net at (78,43), 9 levels deep, depends on 240 bits of
the overflow state, handle and count registers and 32 bits of the S2
directory word: the eviction's target-line check again, now into the first
operation, whose row read and copy depend on it in the same cycle. Seed 2
is the same path with a hop of 3.10 ns from (60,37) to an S3 bit at
(4,51). Two further steps follow from the netlist and were not routed:

- Read the named line's state, handle and count in S1d into registers,
  following S2's write of the same line as the directory words do. This
  takes the 16:1 overflow select and the handle compare out of S2, but the
  follow adds a select after the S2 write data.
- Decode the overflow line that the spare inserter reads into a 16-bit
  mask as its sequence loads, so that the free overflow line search in S2
  is a priority pick over registers. Tried on 39f754f in synthesis only:
  the register inputs at 13 levels fell from 189 to 33.

## Not checked

- `make tb-short` and `make cache-rules-fault`. `make cache-test-fault`
  was run on 1d12bd5 and catches 6 of its 6 faults (recheck on seed 3).
- Seed 2 of run 1. It was stopped after 6,301 s of routing with 199 wires
  still overused, to report in time. The target then printed the
  estimate after placement as the seed's figure
  (`cache-timing: seed 2: Info: Max frequency for clock 'clk': 56.53 MHz`),
  so it now fails a seed whose log has no `Routing complete` line. That
  test was run by hand on the stopped log (reported as not finished) and on
  a finished one, not through a new run of the target.
- Hold times, a third seed, and the full design with this cache.
- Whether the gain holds on other seeds. On seed 1 it is 2.7 MHz, close
  to the spread between the two seeds of one netlist (1.8 to 2.3 MHz here).
