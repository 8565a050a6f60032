# History taken out of the hand-off documents, second round

The unit documents were cut to describe the design and its checks as they
stand, with text that repeated the specification replaced by a citation of
its section. The figures of earlier runs, the order in which things were
tried and the results of one-off experiments came out. They are kept here,
listed by the document and section they stood in, with the commit they were
taken on where the document gave it. Run records that already hold a figure
are not repeated.

## Link units, Timing

The out-of-context table as it stood. The `link_tx` and `link_supervisor`
rows were taken on seeds 1 and 2 at 8a7c8a7 (commit 048e563 of the
document), the `link_rx` row on seeds 1 to 3 at an earlier commit.

| Unit | 150 MHz clock | Engine clock | LUT4 | CCU2C | FF | DP16KD |
|---|---|---|---|---|---|---|
| `link_rx` | 207.2, 212.5, 207.9 MHz | 148.3, 154.7, 146.4 MHz | 632 | 111 | 948 | 2 |
| `link_tx` | 200.9, 203.1 MHz | 133.1, 142.8 MHz | 1058 | 72 | 1034 | 3 |
| `link_supervisor` | none | 264.8, 240.6 MHz | 347 | 56 | 220 | 0 |

- After the receiver split and the drop path of the queues, seed 1 had come
  down to 169.5 MHz on `rx_clk` and 172.7 MHz on `tx_clk`. The three choices
  that the document still names (body shift register without an enable,
  status due and position flags decoded a cycle ahead, drop path off the
  holding register enables) brought both back above 200 MHz.
- With the BA frame published at its take and one memory for the BA queue,
  `link_tx` reached 207.0 and 213.3 MHz on the transmit clock and 175.7 and
  176.6 MHz on the engine clock on seeds 1 and 2, with 948 LUT4, 64 CCU2C and
  1018 FF. The supervisor, whose status watch then started at the first
  status frame, reached 262.3 and 252.1 MHz. Publishing with the last word
  costs the engine clock most: its critical path on both seeds runs from the
  BA queue's write pointer through the level and the space check into the
  take. On the transmit clock the critical path ends in the read enable of
  the retry queue.
- A first version that took words 0 and 1 through the select of the two BA
  memories, and classed a discarded frame straight from the memory output,
  reached only 181.8 and 198.9 MHz on the transmit clock.

## Link units, BA queue timing and Verification

- Case 22 measured 93.3 to 97.8 ns on side A and 91.0 to 96.6 ns on side B
  (8.2 to 8.8 engine cycles) from `ba_valid` to the sync byte.
- In a copy of the testbench with the limit of case 22 raised to 100 ns,
  every case passed and the smallest write-to-read time of a BA word was
  60.3 ns on side B and 62.2 ns on side A, against about 12 ns with the frame
  published at its take. That copy is not part of a make target.
- The `early_commit` fault made the FIFO's check fail in case 2.
- The testbench also failed on an aligner that judged a run by the nibble
  after it, which slipped aligned lanes.
- The case table gave the limit of case 22 as 65 ns, while the testbench
  holds it to `BA_LATENCY_LIMIT`, four engine and eight transmit periods
  (97.8 ns at 90 and 150 MHz), since ac71d70. The table now gives the
  testbench's limit.
- A status frame followed a BA stream at 3,939 cycles at most after the
  previous one.

## Link units, Cell names

At 0ace8d5 (document commit 123b267) the check found 1,042 receive clock
cells, every one with a prefix, and 645 engine clock cells, of which 14 also
matched `delay_loadn_`.

## SDRAM subsystem, Line buffers

The block RAM model stopped a full-length run of `full_originator` at
0d7213c on a read and a write of one word of the write-back buffer (word 103
of the odd memory, entry 3, row 1, pair 3). The buffer then had one place per
row, and the second half selected by address bit 7 followed.

## SDRAM subsystem, Measured rates

One run of `make sdram-test` with seed 1, before the pin stage was added
(document commit 4346748 and earlier):

| Item | Measured | Architecture |
|---|---|---|
| bank busy per line, ACT to PRE + tRP | 78 to 86 cycles | 82 cycles (615 ns) |
| streaming time per line | 557 ns (74.3 cycles) | 615 ns |
| swap rate | 897,000 /s | about 810,000 /s |
| refresh, longest interval | 1,900 cycles | 1,950 cycles |
| refresh, controller held | 1.00 % | under 1 % |
| refresh, tRFC alone | 0.47 % | |
| write-back, command to completion | 745 ns | |
| demand fill, command to completion | 845 ns | |

Streaming beats the isolated line time because the next line's ACTIVE
overlaps the current line's bursts when the banks differ. A single transfer
takes one or two cycles longer than with a scheduler that decides in the
cycle of the command. The refresh figure reaches 1 % because transfers stop
early to keep every interval within 1,950 cycles, and the scheduler holds
only the 20 cycles per interval that the drain and tRFC take. The testbench
measured 54 ns from an engine release to the first write-back row taken.

## SDRAM subsystem, restart and pin testbenches

- The restart testbench with seed 1 checked 41 restarts, the longest ending
  727 ns after its release (two cycles, 15 ns, shorter than at the
  subsystem).
- The pin testbench with seed 1 checked 320 restarts and 120 resets that cut
  a restart. The longest restart ended 749 ns after the release at the output
  registers. It took about 6 s of wall time for 1.1 ms of simulated time,
  and about 35 s with the build. Every trial reached the reset state at the
  fourth edge.
- The `no_sync` fault gave 375 changes of the pin stage inputs between edges
  and the reset state at the second or third edge in all 440 trials.

## SDRAM subsystem, Out-of-context timing

| Seed | sdram_clk | engine_clk |
|---|---|---|
| 1 | 206.3 MHz | 158.4 MHz |
| 2 | 182.2 MHz | 165.2 MHz |

The same run on the RTL before the pin stage and the buffer halves gave
211.0 and 211.2 MHz for `sdram_clk` and 160.7 and 164.2 MHz for
`engine_clk`. The worst `sdram_clk` path on seed 2 was the line's ECC total
into the fill completion record (5.49 ns, six levels with the carry). The
unit took 1,566 LUT4, 2,180 flip-flops, 42 CCU2C, 33 TRELLIS_DPR16X4 and
4 DP16KD.

## Place and route flow

- Fences beside each radio's bank, with a region for every flip-flop, made
  routing take 4.6 to 5.4 hours a seed. Without them the same netlist routed
  in 1.3 to 1.8 hours on three seeds and met every receive clock, at 150.97
  to 201.86 MHz against 150 (the routing time run record of 2026-12-23).
- The netlist checks took a few seconds each on the netlists of 49b342c, where
  2,235 of the cache's 10,887 flip-flops had lost their RTL name.
- On the worst routed engine path of the release run of d6bc139, 11.42 of the
  13.80 ns were routing.

## Verification

- Without its fault, `tb_fault_ba_after_drop` passes. This was run once by
  hand.
- The `lost_uncounted` check of `full_overload` failed on a copy of `link_rx`
  that does not count link status frames lost to a full FIFO.
- `ba_discard_stream` counted 65 frames in `ba_unsent`, and
  `ba_discard_two_exchanges` 62.
- The short suite took about 4 to 8 minutes at five cases at a time, and
  `make tb-full` about 4 minutes at three at a time.

## Word counts

`wc -w` of each document at 55cb1f8 and after this round. The pin tables
of the pin plan are now written by `check_pins.py --tables` as simple tables,
which accounts for most of that document's drop. The size table is generated
by `flow/unit_size.py` and was left as it is.

| Document | Before | After |
|---|---|---|
| verification.rst | 7,816 | 4,850 |
| link.rst | 7,803 | 5,486 |
| sdram.rst | 6,573 | 4,421 |
| flow.rst | 4,255 | 3,787 |
| pinout.rst | 3,560 | 2,976 |
| timing_budgets.rst | 1,895 | 1,831 |
| release.rst | 1,716 | 1,617 |
| registers.rst | 1,037 | 922 |
| protocol_models.rst | 2,934 | 2,839 |
| unit_size.rst | 637 | 637 |
| total | 38,226 | 29,366 |

The total came down by about a quarter, not by half. The rest is mostly tables of ports, checks,
cases and planted faults, and derivations whose figures a test holds, and
cutting further would have dropped rules or limits that the testbenches rely
on. Further derivations that repeat the specification were taken out: the
framer's status interval at the specified load (1,059 and 3,903 cycles,
against the specification's 3,940 from 1,024 + 36 + 2,880) and the
supervisor's status limit in engine cycles (2,422 per interval).
