# Session cache restructure, RTL steps 1 to 6 and 8a built outside main

The first steps of the restructured cache's build order
(runs/2026-12-23-cache-restructure-design.md) were written on separate
branches, merged into an integration branch on top of main at 6a57b65, and
tested. They are not on main, because the short suite and the window unit
testbench do not pass on them yet (below). The work is kept as a git bundle
outside the repository and is to be merged when those failures are closed.

## What was built

| Step | Change | Checks written by another engineer from the design text |
|---|---|---|
| 1 | cache input queues (2 places) with registered exact ready, the lock compare on the arriving request | input queue testbench (4 planted faults), empty-queue grant after 2 cycles in the cache testbench |
| 2 | a protect queue of 4 places per tracker and `prot_ready` | rules case: BA read behind its own tracker's protect waits 2 cycles (limit 3) |
| 3 | response and wake registers in three copies, bad and events registered | copies equal, outputs change only at an edge |
| 4, 5 | room flags and staging memory in the cache; SDRAM readies, completion, row request and FIFO output registered | command never overtakes its rows, row pace, fill ready |
| 6 | window unit: registered seen and trigger outputs, push only into an empty queue, `closing` | queue, closing and registered-output checks, 5 planted faults |
| 8a | tracker: three BA reads out for 64 to 256 bits, answers matched by tag | stub answering at 42 and 38 cycles, no gap on seeds 1 to 40, two-reads-out fault |

## Figures

| Item | main (55cb1f8) | integration branch |
|---|---|---|
| cache alone, `make cache-timing`, seed 1 routed | 75.77 MHz (74.37 seed 2) | 75.30 MHz with the queues holding only their requesters' fields; with full-width queues 22,171 FF and 32,780 LUT4, estimate 52.5 / 49.6 MHz, still congested after 66 min of routing and stopped |
| cache alone, LUT4 / FF | 26,079 / 13,980 | 27,748 / 15,592 (narrow queues) |
| SDRAM subsystem out of context, sdram_clk / engine | 206.31 / 158.43, 182.22 / 165.21 | 180.18 / 146.58, 191.31 / 148.15 after the replay slot and completion flags were moved to flops (183.52 / 173.22 before that fix, seed 2 failing 177.02) |
| window unit, tracker, joined, seeds 1 / 2 | 145.0 / 143.1, 134.9 / 135.1, 128.8 / 122.8 | 132.3 / 145.0, 137.2 / 126.5, 119.42 (fails by 0.04 ns) / 125.1 |
| response deadline chain | 1.82 us | 1.84 us, engine part 120 cycles |
| `make unit-boundaries` | 64 unregistered outputs (49b342c) | 19, none in the cache's requesters, window units, trackers or SDRAM subsystem |
| short suite | 79 passed, 2 known misses | 79 passed, 2 failed, 2 known misses |

## What fails

- `steady_misses`: a BA 2,179.7 ns after its closing record. The record waits
  1.3 us in the receive FIFO behind the warm-up backlog of 64 cold windows,
  42.3 us after they went cold, below the 53.6 us minimum lead. The engine's
  part is 46 cycles and CR_LATE_BA stays 0, so the specification's claim
  that an exchange not counted late meets 2 us holds only while the closing
  record finds the FIFO empty (text added on the branch).
- `lead_cold_windows_short`: a prefetch fill whose record missed after its
  command was sent keeps prefetch rank in the SDRAM controller and waits
  54.2 us behind 47 demand fills, holding a fill entry. The case is below
  the minimum lead. A trial that ranks such fills with demand fills passes
  it and `prefetch_during_eviction`, and was not merged because it breaks the
  demand-first rule.
- `tb_window_unit`: its stall check counts a refused record in every cycle
  with `trig_ready` high, which a registered `rec_ready` cannot follow; its
  registered-output check passes. The tracker's `drop` fault of
  `make window-test-fault` is no longer caught.

The cache's 75.30 MHz is seed 1 only (seed 2 was placed, estimate 59.97 MHz,
and not routed). Its worst path runs from the S1d directory word through the
S2 decision into the action register, 13.28 ns with 10.62 ns of routing, so
the queues are no longer the limit; the S1 and S2 registers still carry the
full request of about 260 bits.

Not run on the branch: place and route of the full design, `make cache-levels`, the full
`make sdram-fault`, `make cache-test-fault` after step 3.
