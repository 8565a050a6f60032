# lipper-ba

lipper-ba is the FPGA image of a block-ack and retry offload engine for
four-radio Wi-Fi 7 access points, on an ECP5-85 (LFE5U-85F, speed grade 8,
CABGA381). It takes MPDU status records and trigger schedules from four radios
over 1.2 Gb/s LVDS links, keeps 8,192 station/TID windows in a 32-bit SDR
SDRAM behind a 512-line session cache, returns the block-ack contents of every
trigger-based exchange and a retry list to each radio, and is managed by a
host over RGMII. All RTL is SystemVerilog.

## Test command

```
make test
```

It runs lint (Verilator `-Wall` with the waivers in `flow/lint.vlt`, and Yosys
read_slang, of the whole design and of the session cache alone), the pin
check and its planted faults, the sign-off script tests, the reference
model's unit tests, the short top-level testbench cases against
the reference model, the planted faults of `tests/mutations.tsv`, synthesis of
the whole design with `synth_ecp5 -nowidelut` and packing with `nextpnr-ecp5
--pack-only`. CI runs it through `.ci/run`, which installs the Debian packages
it uses and checks for the preinstalled tools.

Full-size runs stay outside CI:

| Command | What it runs |
|---|---|
| `make model` | the Murphi protocol models (rumur) |
| `make release` | full-length testbench cases, coverage, the netlist smoke test, the four-state run, place and route on four seeds, packing of the bitstream |
| `make pnr`, `make pnr-seeds` | place and route of the committed seed, or of four seeds side by side |
| `make synth-flat` | synthesis of the flattened design in one run (about 16 minutes) |

Tools: Yosys 0.69 with read_slang, nextpnr-ecp5 0.11.1, ecppack, Verilator
5.046, Icarus Verilog 13, the Trellis database, and rumur 2025.02.02 from
Debian's packages. `build/` holds every result and is never committed.

## Documents

| Document | File | Contents |
|---|---|---|
| Specification | doc/specification.rst | link format, window record and rules, ordering, cache, SDRAM, exchanges, host port, link loss, resets, load and budgets |
| Interface | doc/interface.rst, with the register map in doc/registers.rst | ports and registers at the boundary, where requests meet |
| Design review | doc/design_review.rst | faults found in the plan and later, their fixes and the tests that cover them |
| Microarchitecture | doc/microarchitecture.rst | unit split and internal interfaces |
| Pin, clock and reset plan | doc/pinout.rst | pins, banks, clocks, resets and crossings |
| Interface timing budgets | doc/timing_budgets.rst | the external interfaces' budgets, assumed figures marked |
| Protocol models | doc/protocol_models.rst | the Murphi models, what they cover and what they leave out |
| Link units, Window units, Session cache, SDRAM subsystem | doc/link.rst, doc/window.rst, doc/cache.rst, doc/sdram.rst | the units |
| Verification, Release checks, Place and route flow and sign-off checks | doc/verification.rst, doc/release.rst, doc/flow.rst | testbench, release checks, flow and sign-off scripts |
| Run records | runs/ | a record of every run that decided something |

## Status

Test results come from CI at commit e745cdb (`.ci/run` on a clean clone
with an empty home, 16 min 55 s on a machine loaded by four routing runs;
the later commits change documents only). Synthesis, full-length,
coverage, netlist and four-state figures and place and route come from the
release run of d6bc139 (runs/2026-12-23-release-d6bc139.md), whose RTL is
that of fa04aa5. A line that names another run takes its figure from there.

### Met

| Item | Figure | Run |
|---|---|---|
| Specification, interface, register map, design review record | written; the restructured engine and lazy count initialization reviewed against the specification alone, 13 findings with their cases (R3-1 to R3-13), all closed but R3-9 | Design review |
| Protocol models | message model 2,355,230 states in 89 s; pipeline model with the spare inserter 902,868 states in 24 s; thirteen variants fail as they must; model_cex_1 to 11 pass at the pins | runs/2026-12-22-protocol-models-spare-inserter.md |
| Pin and bank plan | 119 pins on their sites and I/O standards, `make pins` passes, 15 planted bad LPFs rejected | `make pins-test` |
| Short testbench suite | 73 of 75 cases pass against the reference model, 2 are listed known misses (so the release item, which accepts none, is missed) | CI at e745cdb, release run of d6bc139 |
| Unit testbenches | link, window, window datapath, cache, cache rules (directed S0, sequence, grace, emptied-way, flush visit, row read, full overflow store and held move try checks), SDRAM (with the restart testbench) and host pass, each seen to fail on its planted faults (the cache's random testbench on 6 of 6 and the directed one on 18 of 18 at fa04aa5, the SDRAM restart checks on 7 and 3, outside CI) | CI at e745cdb, `make cache-rules-fault`, `make sdram-warm-fault`, `make sdram-restart-fault` |
| Planted faults | 6 of 6 caught (link receiver 2, LPF 1, window datapath, session cache, SDRAM controller); reference model 19 of 19 | `make mutants`, `make refmodel-test` |
| Full-length rates | recipient and originator cases at 4.006 M frames/s per link with the specified miss load: every record committed, no receive FIFO overflow, FIFO high-water 1 of 81, miss queue 5 of 8, no late BA and no gap, 94,500 and 97,000 demand fills/s against 100,000, 392,500 and 394,500 line reads/s, 33.3 and 42.5 M slots/s against 36.8 and 48.8 M, SDRAM bus 37 %, output link 41 and 61 %; the overload case counts every lost frame, miss queue 8 of 8 | release run of d6bc139, 3 of 3 cases (59, 59 and 18 limits met), the same figures as the release runs of 8f5dbdf, 331488a and 68ce7a1 |
| Issue slots | worst case 50.0 M slots/s (56 %) with lazy count initialization, from 80.8 M (90 %) | specification, Load and budgets |
| Response deadline chain | 1.79 us, 211 ns below 2 us, with lower-ranked eight-row sequences inserted in free cycles (R3-2); a record or BA read presented behind them waits 2 cycles at S0 (limit 3) | specification, Load and budgets; `make cache-rules` |
| Receive clocks 150 MHz | rx_clk[0..3] on all four seeds of d6bc139: 201.4 to 223.0 MHz on the committed seed 1, 192.7 to 218.0 on seed 11, 198.1 to 212.8 on seed 23, 196.8 to 209.8 on seed 37 | runs/2026-12-23-release-d6bc139.md |
| Transmit, SDRAM and host clocks | on seeds 1 (committed), 11, 23 and 37 of d6bc139: tx_clk_left 200.4/190.9/183.3/191.0, tx_clk_right 192.4/186.5/183.5/193.4 against 150, sd_clk 144.0/146.3/144.7/144.5 against 133.33, rgmii_rxc 140.4/156.7/154.7/140.3 against 125 | runs/2026-12-23-release-d6bc139.md |
| Hold and crossings, routed | hold check and crossing check pass on all four seeds of d6bc139, with the assumed clock network skew; every crossing recognised and within one destination period | runs/2026-12-23-release-d6bc139.md |
| Every seed places and routes | seeds 1, 11, 23 and 37 of d6bc139 place with every flip-flop in a region and route in 4 h 38 min to 5 h 23 min of router1 (the 300-minute limit lifted during the run, as the record says), with every clock but the engine clock met | runs/2026-12-23-release-d6bc139.md |
| Units out of context at a third above their clock | the 8-entry window_unit 145.0/143.1 (130.6/136.9 before), trigger_ba 134.9/135.1 with two BA reads out (136.3/140.6 with one), the window unit and tracker joined 128.8/122.8, record_plan 134.1/121.1, row_prepare 163.4/164.0, row_modify 141.5/143.3, SDRAM engine side 170.4/172.1, host engine side 142.2/142.6, sdram_clk 204.6/190.3 with the restart (203.1/190.3 before), host_clk 178.8/185.0, link rx_clk 207.2 and tx_clk 207.0 MHz; rerun on the RTL of 9c50e4a within 4 % of these figures | runs/2026-12-22-release-9c50e4a.md; trigger_ba and the joined block runs/2026-12-22-ba-builder-reads.md, sdram_clk runs/2026-12-22-release-331488a.md |
| Synthesis and packing | 52,021 LUT4, 2,171 CCU2C, 833 TRELLIS_DPR16X4, 33,607 FF, 119 DP16KD | release run of d6bc139 |
| Resets of one domain alone | a reset alone in mid-traffic of one receive domain, each transmit domain, the SDRAM, host and engine domains passes, with an access in the first cycle after the release, and all in one sequence with the engine reset inside the SDRAM restart (resets_alone) or after it; the SDRAM controller restarts in 0.73 us without the power-up wait (41 restarts at random points of the command stream in its own testbench); crossing assertions in the link, SDRAM and host units fail on planted bad resets | `reset_*`, `resets_alone`, `resets_alone_after_init` cases, `make sdram-restart`, `make link-test-fault`, `sdram-fault`, `sdram-warm-fault`, `sdram-restart-fault`, `host-fault` |
| Link loss and radio enable | link status watch, radio enable, frames after a drop dropped and counted, host and link flush walks joined; the other radios keep every BA deadline during a flush and retrain | `link_loss_*`, `status_timeout`, `radio_disable*`, `frames_after_drop`, `flush_during_drop` cases |
| ECC and the bad window | corrected and uncorrectable errors counted, bad window marked, interrupt raised, BAD_HANDLE readable, bad kept through write-back | `ecc_errors`, `ecc_bad_writeback` cases |
| Host row reads | a count row of an originator window is returned with zero-from applied (R3-6) | `host_row_read_zero_from` case, `make cache-rules` |
| Coverage 90 % | 96.5 % of 2,256 RTL lines | release run of d6bc139 |
| Netlist smoke test | 10 of 10 checks on the netlist and on the RTL; counters taken from the host port's reads at the pins; a planted zero on the CR_RECORDS event in the netlist fails 3 | release run of d6bc139 |
| Four-state run | all 29 driven outputs known from 2.018 to 252.018 us after reset | release run of d6bc139 |

### Open

| Item | Best figure | Cause | Run |
|---|---|---|---|
| Engine clock 90 MHz | 72.49 MHz on the committed seed 1 of d6bc139, 70.72, 67.35 and 70.67 on seeds 11, 23 and 37; best routed 73.81 (seed 23 of 68ce7a1); 51.9 to 54.9 at 58f097c | the worst path of seed 1 is 13.80 ns, 11.42 ns of it routing, 11 LUTs from the cache's S1d class register through the S2 fire and request ready into radio 1's trigger tracker (the unregistered request handshake); the session cache's S2 decision held it in earlier runs; eight recorded attempts on the cache, the latest the named overflow line read in S1d (branch `s1d-read`, out of context only) | runs/2026-12-23-release-d6bc139.md, runs/2026-12-23-release-68ce7a1.md, runs/2026-12-23-cache-s1d-read.md |
| Session cache 120 MHz out of context | 79.10 / 76.01 MHz on 7323558 with the line engine action register; the committed cache 70.29 / 72.60 MHz at fa04aa5, 72.62 / 73.71 with the named overflow line read in S1d on branch `s1d-read` (not merged, the free overflow line mask on top of it 70.12 / 70.38), from 67.59 / 65.80 at fbeefd0 (registered rows in flight) and 60.26 / 59.21 before it | the worst path of both seeds is now the eviction's check of the line it names (a 16:1 select over the overflow registers and a handle compare) into S3; eight recorded attempts: the S1d read of the named line (worst paths then in S1c and S5), the registered rows in flight, the S2 outputs taken apart from the class conditions, retiming, the pipeline restructure, placement fences, the action register, and S2 in two cycles (66.18 / 70.80 MHz, not merged: the decision keeps 11 to 13 levels and its apply register is placed beside the line engine) | runs/2026-12-23-cache-s1d-read.md, runs/2026-12-23-cache-s2-routing.md, runs/2026-12-23-release-68ce7a1.md, runs/2026-12-21-cache-ooc.md, runs/2026-12-21-cache-ooc-restructured.md, runs/2026-12-22-cache-ooc-placement.md, runs/2026-12-22-release-9c50e4a.md |
| Four seeds meeting every clock | 0 of 4 at d6bc139: every seed misses the engine clock only; the bitstream of seed 1 packs (1,612,574 bytes) but misses timing; the routed netlist in the testbench not run | the engine clock | runs/2026-12-23-release-d6bc139.md |
| Logic size | 75.8 % of the LUT cells at d6bc139 against the 62 % estimate | the cache at about 26,000 LUT4 in its harness against 9,700 estimated (TL-5) | runs/2026-12-23-release-d6bc139.md |
| Per-station retry histograms | not started; 13 M slots/s and row 0 bits [255:128] are kept for them | the release comes first | none |

### Known issues

The known misses of the testbench are listed with their causes in
`tests/expected_failures.txt`; CI fails on any other failure:

- `closing_record_corrupt`: BAs 2.31 to 2.44 us after the closing record.
  Each exchange names 16 cold windows and its records start 0.5 us after the
  schedule, so the closing record waits for the sixteenth prefetch fill; the
  specification's deadline chain assumes the windows are cached by then.
- `prefetch_during_eviction`: radio 1's BA of exchange 1 starts 2,022 ns
  after the closing record (2,342 ns before fills reserved by a protect
  while a demand request waits were sent as demand fills; the run now counts
  37 demand and 4 prefetch fills). The schedule reaches the cache 5.3 us
  before the closing record, right after radio 0's burst to the same set.
  The specification promises 2 us only for windows that are cached when the
  closing record is read, so the case expects more than it promises
  (runs/2026-12-22-prefetch-during-eviction.md,
  runs/2026-12-22-cache-fill-kind-and-filling-protect.md).

Other weaknesses, found by review, by reasoning or by the unit tests:

- The spare inserter, which writes the further rows of evictions, host
  opens and overflow moves in cycles that S2 leaves free, has no time bound
  of its own. While S2 fires every cycle its handle waits, and so do the
  next eviction, open or protect. A closing record of a window that is being
  moved or reopened waits at least 17 cycles, without a bound while S2 is
  busy, and a BA read waits behind its own radio's protect held at S0 by the
  one-at-a-time rule; the deadline chain counts neither. A merge-room stall
  of a record ahead is not counted either.
- The pins cannot hold the exact cycle of the deadline holds:
  `deadline_lowrank_burst` passes also on a design whose arbiter ranks
  evictions and host commands above the window units, and the directed
  cache testbench (`make cache-rules`) is what checks the S0 waits.
  `install_grace_woken` fails a grace of 16 cycles but not 20, against the
  80 cycles derived (the directed cache testbench measures the grace at S1c
  and fails one of 64); `deadline_lowrank_burst` runs about 150,000 demand
  fills/s, above the specified 100,000; `host_row_read_zero_from` relies on
  seed 177 for its hand-worked header values.
- The 80-cycle install grace does not cover a woken record that waits behind
  another record of its own window unit. The grace list has four places, so
  a fifth install within 80 cycles would end an earlier grace early (not
  produced by the testbenches). A request whose evicted way is taken by
  another handle's miss needs a second eviction that the fill waits do not
  count (R3-9). The directed case of the rule that no second victim is
  chosen while a way of the set is emptied sees only a clean second victim,
  and only the retry check of the flush visit case fails when a visit
  ignores a header written while it read it; the walk's outcome is the
  same in simulation either way.
- The demand room of the line engine is 8 with the action register, an
  exact bound: the demand queue reaches 16 of its 16 places on some seeds of
  the cache testbench. A prefetch fill upgraded by a miss in the cycle after
  S2 can be sent and counted as a prefetch (CG_PREFETCHES) although it
  serves the miss.
- A window named by a schedule and cached when the schedule arrives can be
  evicted and fetched again before its protect is sent, because the tracker
  sends protects in schedule order, four at a time, and holds the rest while
  four wait for a location; an unrelated demand miss of the set can take the
  window as victim meanwhile (window 787 in prefetch_during_eviction).
- A waiting protect that must move its line into the overflow store is
  tried once more under the S0 rule of the spare-cycle sequences. While
  that try waits at S0 it holds the line engine's eviction slot, so queued
  evictions and demand tries wait behind it, as they do behind an eviction
  held by the same rule. This departs from the specification (Requesters:
  a request held back by the rule blocks nobody behind it; Protection: no
  other request is held because of waiting protects), and the deadline
  chain does not count it. The directed cache testbench measures the wait
  and prints it without a limit: with only a host open ahead, a queued
  eviction is granted 18 cycles and a demand try 22 cycles after the miss's
  S2 (4 of them with the move try in the slot), and with S2 kept busy for
  150 cycles the eviction waits 141 to 151 cycles (seeds 1 to 16). The wait
  has no bound while S2 is busy, like the spare inserter's. A protect
  waiting on a filling way keeps its radio's protect slot until the
  install, so its station's BA read waits for the answer. The `movespare`
  fault of `make cache-rules-fault` is caught by the S0-rule assertion, so a
  change to that assertion must keep it failing the run.
- Unused ways keep tag 0 from reset, so while an operation of the set's
  tag-0 handle is in flight a host open into that set is answered RS_MISS
  although free ways exist; it costs a fill and a wake.
- `make cache-test-fault` runs each of its six planted faults on seeds 1 to 3. The
  fault that drops the S1b recheck of the way match is hit by the random
  traffic of seed 3 only (of seeds 1 to 8), since protects rank after the
  window units. The directed testbench (`make cache-rules-fault`, in CI
  through `cache-rules`) catches it and the victim redo fault on its own.
  `cache-test-fault` is not part of CI.
- The inserter templates take each class's sequence even when the class
  sends a single operation, so their contents mean something only while a
  sequence runs. A simulation check compares the first operation and the
  templates with the full decision (the `template` fault of
  `make cache-test-fault` trips it); nothing in the netlist guards it.
  The same holds for the registered rows in flight for the line buffer
  room, which rely on S3 to S6 moving every cycle (the `late` fault).
- The netlist smoke test takes the counter totals from the host port's reads
  on the netlist, so its check that a read lies between the totals at
  request and response only shows that reads do not go backwards; pulses
  are not timed there, and a case that resets the design cannot run on the
  netlist.
- Placement keeps every flip-flop in a region (flow/floorplan.py), because
  nextpnr-ecp5 0.11.1 overflows the heap legaliser's attempt limit on this
  netlist and its annealer checks only the moved cell's region. Routing
  with router1 takes 4 h 38 min to 5 h 23 min a seed (d6bc139; the
  300-minute limit had to be lifted during the run); router2 made no headway after
  ten iterations on seed 1 of 331488a (20,616 wires overused). Routing took
  27 to 35 minutes a seed at 58f097c, before the fences and with fewer
  cells, and the fences may add to the congestion. Smaller fences that keep every
  other cell out routed no faster in a trial on seeds 1 and 37 (more arcs
  left after 5,000 s than every committed seed; runs/2026-12-23-release-d6bc139.md). The annealer can
  still swap a fenced LUT out of its fence.
- rgmii_rxc missed 125 MHz on one seed of 922f8c4 (116.7 MHz) through the
  carry chain of the host receive descriptor FIFO's full flag; 9c50e4a takes
  the flag from a gray-code compare and routes at 141.7 to 147.4 MHz. The
  request handshake from the cache to a trigger tracker has no register
  (on seed 11 of 922f8c4 the worst engine path ended at a tracker load
  enable); not traced further.
- The edge clock index of each transmit link follows nextpnr's packing
  order: nextpnr-ecp5 0.11.1 ignores a LOCATE of the ECLKSYNCB, so the flow
  checks the plan on every run and stops on a difference.
- nextpnr does not time the read paths of 36-bit dual-clock block RAMs;
  flow/cdc_check.py times them itself.
- The BA queue publishes a frame before its words are written; the ordering
  rests on the clock ratio (11 ns of margin at 90 and 150 MHz) and is
  checked in simulation only.
- The trigger tracker's limit of four protects out and the cache's four per
  radio are two constants that must be kept equal. A BA read of a station
  whose protect is still out waits for that answer, which can leave a gap.
  The builder keeps two BA reads out for exchanges of 64 to 256 bits and
  one for 512 and 1,024 bits. The tracker testbench answers every read at
  the deadline chain's longest S0 wait and passes seeds 1 to 40; the
  builder with one read out failed that check on seed 1 with 24 gaps, and
  the earlier slow-pipeline phase on seeds 5, 10, 21, 22 and 37. In an
  exchange of 512 or 1,024 bits, four or more stations in a row that are
  not OK (missing, closed, originator) leave a gap when their reads wait
  the longest (hand runs, not in the testbench). A builder with two reads
  out can present a third read within a lower radio's S0 wait, which the
  deadline chain does not count.
- record_plan reaches 121.1 MHz on one seed, inside the noise of synthesis.
- After an sdram_clk reset a row open at the reset stays open for the
  length of the reset, beyond the part's tRAS maximum only when the reset
  lasts over about 99.8 us. A reset asserted within a cycle of a completion
  is not tested. Prefetch fills can starve under constant write-backs, as
  the priority order allows. A link that drops during the SDRAM power-up
  sequence (the first after configuration) trains again only after it,
  because its flush walk cannot write back.
- The SDRAM restart counts on the part having stayed powered since the
  first power-up wait. The flag that skips the wait is cleared only by
  configuration, so a board that removes power from the SDRAM without
  reconfiguring the FPGA would need the power-up sequence, which the
  controller then does not run.
- An sdram_clk reset asserts asynchronously into the controller's output
  registers, and the I/O registers take the pins on the next edge, so a
  reset close to that edge can put a mixed command on the pins. The restart
  repairs the part's bank and mode state but not a spurious WRITE, and an
  AUTO REFRESH taken with CKE low enters self refresh, whose exit time is
  not among the part's figures in the package (not checked against the 18
  NOP cycles at the pins).
- BAD_HANDLE shows only the last window marked bad.
- The link status watch starts with the first status frame after lock, so a
  radio that never sends one is never timed out. Discarded BA frames at a
  drop are not counted, and a queued answer of an exchange finished before
  the drop is lost without a count. An engine reset during the four load
  cycles of a delay request can load a mix of old taps and zero.
- The window unit held up to 12 records, so the miss queue reached 9 to 11
  under overload against the specification's 8; since 82afa7b it holds 8,
  in flight included (full_overload 8 of 8). The queue level that the
  testbench checks counts parked and linked records, not woken or in-flight
  ones. The receive FIFO bound for a stop while held records are in flight
  is reasoned in the specification and not measured. A DP16KD read/write collision in the SDRAM write-back
  buffer was seen once at 0d7213c and not again; not traced.
- A dropped radio stays down about 64 us for one flush walk and 121 us for
  two; the specification gives no limit.
- The short suite takes about 4 to 8 minutes at five cases at a time.
- The hold check assumes 0.30 ns primary and 0.15 ns edge clock network
  skew, because nextpnr reports zero delay for global nets. ALIGNWD slip,
  DELAYF direction and PLL phase-step behaviour are modelled as assumed.
- model_cex_11 does not catch the fault it was written for (an invalid
  way offered as free while the spare inserter still reads it), because no
  fill that the pins can produce writes the way before the eviction's last
  row. The directed cache testbench checks the rule at the boundary of the
  cache: its starved eviction and emptied-way cases fail on that fault
  (`freeway` in `make cache-rules-fault`).
- The protocol models leave out what the Protocol models document lists (the
  pipeline model has one way, no protection counts, overflow store, merges
  or flush walk, and its spare sequences have one row).
