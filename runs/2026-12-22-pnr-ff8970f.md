# Place and route of 7323558: the stalled placements and a cache fence

Netlist: `make synth` (flow/synth_units.sh) on commit 7323558, 52,034 LUT4,
837 TRELLIS_DPR16X4, 33,397 TRELLIS_FF and 119 DP16KD, packed by nextpnr into
62,834 TRELLIS_COMB (75 %), 33,281 TRELLIS_FF (39 %) and 837 TRELLIS_RAMW.
nextpnr-ecp5 0.11.1, `--85k --speed 8 --package CABGA381`, committed LPF,
`--placer heap --placer-heap-cell-placement-timeout 1`, `flow/floorplan.py`
before placement, router1, nice 5, five runs side by side next to other
place-and-route jobs (load average 10 to 23 on 15 cores).

## Why seeds 1 and 11 did not finish placing

Seed 11 was run with `--debug --no-route` on the floorplan of 7323558. The
heap placer's main loop ran normally for eight iterations of 4 to 14 s.
In the ninth, the strict legaliser kept placing the same flip-flops of the
radio 2 receive line, each one ripping up another:

```
Info:     at iteration #8, type ALL: wirelen solved = 349185, spread = 549545, legal = 648837; time = 14.45s
Info:    Legalising gen_radio[2].u_link_rx.u_line.body_shift_TRELLIS_FF_Q_53 (TRELLIS_FF) priority=1
Info:    Legalising gen_radio[2].u_link_rx.u_line.body_shift_TRELLIS_FF_Q_41 (TRELLIS_FF) priority=1
Info:    Legalising gen_radio[2].u_link_rx.u_line.body_shift_TRELLIS_FF_Q_56 (TRELLIS_FF) priority=1
```

Over the next four minutes 33 `body_shift` flip-flops were legalised 241,585
times (5,056 to 8,639 times each), and then one call for
`body_shift_TRELLIS_FF_Q_4` did not return within a minute. The run was
stopped there. The attempt limit printed by the placer,
`max placement attempts per cell = 874242064`, is the overflowed square of
the cell count, so nothing would have stopped it.

In nextpnr's ECP5 model all flip-flops of a logic tile share one clock and
one set/reset signal. `body_shift` is on `rx_clk[2]` without a reset, so it
can only use tiles that hold no flip-flop or only receive flip-flops without
a reset. The analytic placer had spread the engine into the fences. On the
finished placement of seed 1 (a second debug run of the same floorplan,
which did place), the tiles of each fence held these flip-flops:

| Fence | Tiles with flip-flops | with receive flip-flops | with engine flip-flops |
|---|---|---|---|
| 0 | 465 | 114 | 297 |
| 1 | 489 | 121 | 351 |
| 2 | 484 | 120 | 363 |
| 3 | 427 | 128 | 245 |

Of the 105.3 s of strict legalisation of that seed, 97.0 s went to
TRELLIS_FF.

## What was changed

Three versions of the flip-flop rule of `flow/floorplan.py` were run:

| Version | Rule | Result |
|---|---|---|
| A | every flip-flop not on a receive clock kept out of the fences | seeds 1, 11, 23 and 37 placed in 490 to 803 s; `tx_clk_left` 72.3 to 137.7 MHz after placement (156.7 MHz on seed 1 before) |
| B (fdafcfd) | as A, transmit flip-flops and the 132 flip-flops fed directly by a fence left free | seeds 11 and 23 placed in 751 and 799 s; seeds 1 and 37 hung in the annealing refinement (below) |
| C (ff8970f) | every flip-flop in a region, transmit and fence-fed flip-flops in their radio's fence | seeds 1, 11, 23 and 37 placed in 253, 209, 204 and 134 s (seed 11 in a `--no-route` run) |

Seeds 1 and 37 of version B printed `at iteration #5` of the refinement and
then nothing for over 15 minutes while using a full core. `perf record` on
seed 1 put 99.9 % of the samples in one function containing nextpnr's random
number generator and a hash look-up of 12-byte entries, which matches the
random site search of the annealer and the region test. The annealer checks
the region of the cell it moves but not of the cell it swaps with, and that
search has no attempt limit, so a free flip-flop in a fence that swaps an
engine flip-flop into the fence leaves the latter with no legal site within
three tiles. The cell was not identified. Version C leaves no flip-flop
without a region and both seeds then passed the refinement.

`flow/pnr.sh` now also stops a placement that has not reached the router
after `PNR_PLACE_TIMEOUT` (2,700 s), and `flow/seed_table.py` shows such a
seed as `stopped`.

The committed floorplan of 7323558 was also run on seed 23 to compare
routing, and it stalled as well: the log stopped after
`at iteration #2` of the heap placer at 03:54:43 and was unchanged eleven
minutes later, when the run was stopped. Iterations take 5 to 35 s.

## Seed table

`flow/seed_table.py` on the four run folders at 04:19 UTC, when no seed
had finished routing (seeds 1 and 37 with rule C, seeds 11 and 23 with rule
B, all routing since 03:00 to 03:23):

```
clock              target      seed 1     seed 11     seed 23     seed 37
hold check                          -           -           -           -
cdc check                           -           -           -           -
result                     no summary  no summary  no summary  no summary
seeds meeting every clock: 0 of 4 (committed seed met: 0)
```

Every seed now places, but routing is slow. Router1 reported these arcs
left (of about 281,000):

| Seed | Rule | Routing time | Arcs left |
|---|---|---|---|
| 1 | C | 3,375 s | 65,452 |
| 11 | B | 4,667 s | 88,897 |
| 23 | B | 4,736 s | 93,256 |
| 37 | C | 3,404 s | 111,071 |

A router2 run of seed 23 with rule C (`--router router2 --threads 1`) stayed
at 28,000 to 29,000 overused wires from its 8th to its 10th iteration and
was stopped. No routing record of the old floorplan on this netlist exists
to compare with (its seed 23 did not place), and the release run of dfa9cf2
routed seeds 23 and 37 in about 65 and 85 minutes. Whether the flip-flop
rule makes routing slower is therefore open. A likely contributor is that
engine LUTs still placed in the fences now drive flip-flops outside them.

## Engine clock paths

No seed is routed, so no path report exists. After placement nextpnr
estimated the engine clock at 52.15, 50.69 and 54.07 MHz on seeds 1, 23 and
37 with rule C, against 47.69 MHz on seed 1 with the old floorplan. The
release run of dfa9cf2 routed at 69.68 and 65.60 MHz, with the cache's S2
decision into the line engine as the worst path.

## Utilization

From the packer, the same for every run:

```
TRELLIS_COMB:   62834/  83640    75%
TRELLIS_FF:     33281/  83640    39%
TRELLIS_RAMW:     837/  10455     8%
DP16KD:           119/    208    57%
```

Placement of seed 1 with rule C (`--no-route` run, `fence_audit` of the
placed netlist): every receive flip-flop is inside its own fence, and the
fences hold 1,460 transmit flip-flops and 132 engine flip-flops fed directly
by a fence. 13 to 16 tiles of each fence hold an engine flip-flop, against
245 to 363 before.

![placement of seed 1, rule C](2026-12-22-pnr-ff8970f-seed1.png)

## Cache front-end fence

An out-of-context trial of a cache fence (x 52-104, y 8-58,
seeds 1 and 2) reached 74.32 and 72.59 MHz against 71.27 MHz without it. In
the full design the fence was tried with `CACHE_FENCE=1` in a working copy
of `flow/floorplan.py`, on seed 23 with rule B. It takes the header block
RAMs, the directory, the S1 and S2 registers and logic (`s1*`, `s2`, `d_*`,
`dir_*`), `record_plan`, the line engine and the overflow header LUT RAM,
with whole carry chains and LUT RAM clusters, into x 36-91, y 1-48: 12
DP16KD, 13,387 TRELLIS_COMB, 4,355 TRELLIS_FF and 344 TRELLIS_RAMW. The box
holds the block RAM rows at y 22 and 46 and stays clear of the receive
fences.

| Seed 23, rule B | Engine clock after placement | Router1 after 1,786 s |
|---|---|---|
| without the cache fence | 50.07 MHz | 544,000 iterations, 132,662 arcs left |
| with the cache fence | 51.28 MHz | 350,000 iterations, 180,843 arcs left |

The fence gained 1.2 MHz in nextpnr's estimate after placement, but the
router made a third fewer iterations in the same time and had 36 % more
arcs left, because 13,387 LUTs in 2,600 tiles (about 65 % of the box's
LUTs before any other unit moves in) make the box congested. The run was
stopped after 2,233 s of routing to free a core for the seeds, so the
routed engine clock is not known, and the second seed was not run. The
fence is not kept in `flow/floorplan.py`. The cause of the 12 LUT levels
(the S2 decision and the header select) is in the logic, and the
out-of-context runs put its floor near 100 MHz even with perfect
placement.

## Before and after

nextpnr's estimates after placement (MHz) beside the routed figures of
the release run of dfa9cf2. The estimates are pessimistic against the
routed result (47.69 against 65.60 to 69.68 MHz for the engine clock), so
only the estimates compare with one another.

| Clock | Target | dfa9cf2 routed, seeds 23 / 37 | 7323558 old floorplan, seed 1, placed | rule A, seeds 1 / 11 / 23 / 37, placed | rule C, seeds 1 / 11 / 23 / 37, placed |
|---|---|---|---|---|---|
| engine_clk | 90 | 69.68 / 65.60 | 47.69 | 49.43 / 53.18 / 52.31 / 47.83 | 52.15 / 51.01 / 50.69 / 54.07 |
| sd_clk | 133.33 | 144.24 / 143.47 | 100.24 | 97.17 / 95.34 / 96.48 / 94.93 | 100.24 / 96.64 / 94.38 / 97.22 |
| rgmii_rxc | 125 | 158.20 / 140.29 | 108.19 | 98.24 / 105.36 / 103.94 / 108.78 | 100.63 / 101.97 / 107.40 / 106.69 |
| tx_clk_left | 150 | 192.12 / 189.39 | 156.74 | 72.33 / 83.31 / 85.80 / 137.65 | 204.46 / 188.39 / 204.46 / 164.77 |
| tx_clk_right | 150 | 199.16 / 194.89 | 173.61 | 156.74 / 166.44 / 169.95 / 148.13 | 161.47 / 164.77 / 173.64 / 150.33 |
| rx_clk[0] | 150 | 208.42 / 207.38 | 161.32 | 207.04 / 230.73 / 183.32 / 233.75 | 199.16 / 206.83 / 196.73 / 212.27 |
| rx_clk[1] | 150 | 197.82 / 215.56 | 192.05 | 206.83 / 199.16 / 201.65 / 185.43 | 204.21 / 192.05 / 185.43 / 177.46 |
| rx_clk[2] | 150 | 203.25 / 213.08 | 199.16 | 212.49 / 214.09 / 218.01 / 189.79 | 201.65 / 215.10 / 206.83 / 218.01 |
| rx_clk[3] | 150 | 208.12 / 209.03 | 181.26 | 177.27 / 187.58 / 181.26 / 177.27 | 194.36 / 192.05 / 147.99 / 187.37 |
| hold, crossings | | pass / pass | not run | not run | not run |

Not checked in this run: any routed timing, hold or crossing result of the
new floorplan, the routed effect of the cache fence and a second seed for
it, a bitstream, and fences smaller than 34 by 17 tiles now that the engine
flip-flops are kept out (a smaller box would leave more of the die to the
engine).
