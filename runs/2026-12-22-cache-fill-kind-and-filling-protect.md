# Cache: fill kind of a protect's reservation, protect of a filling way

The trace of `prefetch_during_eviction` found two places where the session
cache departed from the specification. This record gives the fixes and what
they did to the case, the unit testbenches and the out-of-context timing.

## Cause and fix

A protect that reserved a location for a window whose demand request was
queued in the line engine allocated its fill with the protect's kind, so the
fill went to SDRAM as a prefetch fill although a record was parked on the
window (Fills and priorities). The line engine now compares the handle of
every fill allocation with the queued demand requests and marks the fill
demand on a match. The compare starts at the action register and ends at
the fill entry's kind bit, so it is outside the S2 decision. A request taken
out of the queue for a try is not compared, but the handle lock keeps that
try and the protect apart.

A protect whose window's way was filling with count 0, in a set with three
protected ways, was refused (`RS_NOROOM`, CG_UNPROTECTED) although the
overflow store had free lines. Protection refuses only at a full store or a
count of 8, and otherwise the protect waits. The protect now waits in the
line engine. A waiting protect could not move a line into the overflow store
either, so after the install it would still have been refused. A try that
finds the line installed, unprotected, in a set with three protected ways
is therefore queued again with a `move` flag, and only that try is held at
S0 by the rule that keeps one spare-cycle sequence in flight. It then moves
the line as an external protect does. The overflow move is shared by the
two classes as one function.

## prefetch_during_eviction

`build/tb/obj/Vtb_top +case=tests/cases/prefetch_during_eviction.case`:

    [   372.716 us] ERROR radio 1: BA of exchange 1 starts 2021.9 ns after the closing record
    [   784.900 us] shared counter events: hits 318, misses 60, evictions 43, merges 3, rewrites 0, unprotected 0, overflow installs 15, demand fills 37, prefetches 4, ...
    prefetch_during_eviction: 8 passed, 2 failed

| | 331488a (trace) | this branch |
|---|---|---|
| late BA of exchange 1 | 2341.9 ns | 2021.9 ns |
| demand fills, prefetch fills | 32, 9 | 37, 4 |
| CG_UNPROTECTED | 1 | 0 |
| overflow installs | 14 | 15 |
| exchanges 0 and 2 | 675.2 ns | 675.2 ns |

The case still fails on the late BA of exchange 1, for the reason listed in
`tests/expected_failures.txt`. The protect of window 656 in exchange 2 now
waits for its install and moves the line into the overflow store, which is
the fifteenth overflow install.

## Out-of-context timing

`make cache-ooc` (two seeds side by side, 34 min on a loaded machine):

| | Seed 1 | Seed 2 | LUT4 | Flip-flops |
|---|---|---|---|---|
| main (RTL of 9c50e4a, release record) | 59.48 MHz | 65.30 MHz | 25,708 | 13,919 |
| this branch | 60.26 MHz | 59.21 MHz | 26,096 | 14,150 |

Both worst paths on the branch are the S2 decision, into the inserter
templates (seed 1, 16.60 ns) and into the action register (seed 2,
16.89 ns). The cache OOC sources of main are those of 9c50e4a, so its
figures were not run again. Main's netlist was synthesized again only to
count LUT levels: a script in the build folder (not committed) counts LUT4,
CCU2C, PFUMX and LUT RAM read cells on the worst path into each flip-flop
input.

| Endpoint | main | this branch |
|---|---|---|
| action register (`act_q`) | 17 | 16 |
| inserter templates (`ins_end`, `ins_mid`) | 17, 16 | 16, 16 |
| S3 register | 17 | 16 |
| spare inserter templates (`spare_end`, `spare_mid`) | 17, 16 | 16, 16 |
| deepest endpoint of the netlist | 17 (346 inputs) | 17 (2 inputs) |

The 17-level inputs left on the branch are two flip-flops behind a carry
chain, which Yosys names after `s2_fire`. Main has the same structure at 17
levels under a name taken from `wb_row_valid`. The line buffer room flags
could not be found by name in either netlist. Their inputs (the FIFO
pointers and the rows in flight of S3 to S6 and both inserters) are
registers that this change does not touch.

The level count is this script's and is higher than the 11 to 13 levels of
earlier records, which used another count. It shows no level added to the
S2 decision. Seed 2's loss of 6 MHz comes
with no deeper path, and the spread of these seeds was 59 to 65 MHz before.
The new logic adds 388 LUT4 and 231 flip-flops, most of them the sixteen
demand queue handles, now held in flip-flops for the compare.

## Unit and top-level runs

| Run | Result |
|---|---|
| `make cache-rules` | 3 of 3 seeds; seeds 4 to 16 also pass |
| `make cache-rules-fault` | 14 of 14 faults caught |
| new checks on the RTL of main | both fail on seeds 1 to 3 |
| `make cache-test` | 8 of 8 |
| `make lint` | 0 Verilator findings; the read_slang warnings are those of main |
| `make cache-lint` | fails on the SYNCASYNCNET warning at the S0 rule assertion, as on main; nothing else with that warning off |
| `make tb-short` (3 jobs, 701 s) | 72 passed, 3 listed misses, 0 other failures |

The top-level images were built with two Verilator jobs instead of four to
keep to the cores at hand; the flags are otherwise those of `mk/tb.mk`. The
prefetch_during_eviction run also shows 24 BA stations and 24 windows of
the table equal to the model.

## Not checked

- The try with `move` holds the line engine's eviction slot while it waits
  at S0, as an eviction does, so queued evictions and demand tries wait
  behind it. No testbench measures that wait.
- The `movespare` fault is caught by the S0 rule assertion of
  `session_cache`, which stops the run, before the testbench's own count of
  overlapping sequences reports it.
- A protect that waits for a filling way and then finds the overflow store
  full is refused. No directed case fills the store.
- A prefetch fill upgraded by a miss in the cycle after its S2 can still be
  sent as a prefetch fill. This change does not touch it.
