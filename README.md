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
read_slang), the pin check and its planted faults, the sign-off script tests,
the reference model's unit tests, the short top-level testbench cases against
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

| Document | Contents |
|---|---|
| doc/specification.rst | link format, window record and rules, ordering, cache, SDRAM, exchanges, host port, link loss, resets, load and budgets |
| doc/interface.rst, doc/registers.rst | ports and registers at the boundary, where requests meet |
| doc/design_review.rst | faults found in the plan and later, their fixes and the tests that cover them |
| doc/microarchitecture.rst | unit split and internal interfaces |
| doc/pinout.rst, doc/timing_budgets.rst | pin, bank and clock plan, interface timing budgets |
| doc/protocol_models.rst | the Murphi models, what they cover and what they leave out |
| doc/link.rst, doc/window.rst, doc/cache.rst, doc/sdram.rst | the units |
| doc/verification.rst, doc/release.rst, doc/flow.rst | testbench, release checks, flow and sign-off scripts |
| runs/ | a record of every run that decided something |

## Status

Test results come from CI at commit dfa9cf2 (`.ci/run` on a clean clone
with an empty home, 8 min 1 s). Synthesis, place-and-route, full-length,
coverage, netlist and four-state figures come from the release run of
commit dfa9cf2 (runs/2026-12-21-release-dfa9cf2.md). A line that names
another run takes its figure from there.

### Met

| Item | Figure | Run |
|---|---|---|
| Specification, interface, register map, design review record | written; the restructured engine and lazy count initialization reviewed against the specification alone, 13 findings with their cases (R3-1 to R3-13) | doc/design_review.rst |
| Protocol models | message model 2,355,230 states in 127 s; pipeline model of the restructured pipeline 266,628 states in 5 s; nine variants fail as they must; model_cex_1 to 9 pass at the pins | runs/2026-12-21-protocol-models-restructured.md |
| Pin and bank plan | 119 pins on their sites and I/O standards, `make pins` passes, 15 planted bad LPFs rejected | `make pins-test` |
| Short testbench suite | 63 of 66 cases pass against the reference model, 3 are listed known misses (so the release item, which accepts none, is missed) | CI at dfa9cf2 |
| Unit testbenches | link, window, window datapath, cache, SDRAM and host pass, each seen to fail on its planted faults (the cache on 3 of its 4, see Known issues) | `make unit-tests` |
| Planted faults | 6 of 6 caught (link receiver 2, LPF 1, window datapath, session cache, SDRAM controller) | `make mutants` |
| Full-length rates | recipient and originator cases at 4.006 M frames/s per link with about 395,000 line fills/s (300,000 prefetch, 95,000 demand in bursts of 8): every record committed, no receive FIFO overflow, FIFO high-water 1 of 81, miss queue 5 of 8, every BA within 1.25 us and without a gap, 33.2 and 42.4 M slots/s against 36.8 and 48.8 M, SDRAM bus 37 %, output link 41 and 61 %; the overload case counts every lost frame | runs/2026-12-21-full-length-rates.md (5298868), release run: 3 of 3 full-length cases pass (59, 59 and 18 limits met) |
| Issue slots | worst case 50.0 M slots/s (56 %) with lazy count initialization, from 80.8 M (90 %) | specification, Load and budgets |
| Response deadline chain | 1.77 us, 233 ns below 2 us, BA frames published when taken | specification, Load and budgets; runs of doc/link.rst |
| Receive clocks 150 MHz | rx_clk[0..3] 197.8 to 215.6 MHz on seeds 23 and 37 of dfa9cf2, every receive flip-flop inside its bank's fence | runs/2026-12-21-release-dfa9cf2.md; runs/2026-12-21-rx-floorplan.md (0d7213c, all four seeds) |
| Transmit, SDRAM and host clocks | tx_clk_left 192.1/189.4, tx_clk_right 199.2/194.9, sd_clk 144.2/143.5 against 133.33, rgmii_rxc 158.2/140.3 MHz on seeds 23/37 | runs/2026-12-21-release-dfa9cf2.md |
| Hold and crossings, routed | hold check and crossing check pass on seeds 23 and 37 (worst hold slack 0.083 ns (seed 37) and 0.085 ns (seed 23) with the assumed clock network skew; every crossing recognised and within one destination period) | runs/2026-12-21-release-dfa9cf2.md |
| Units out of context at a third above their clock | window_unit 130.6/136.9, trigger_ba 136.3/140.6, record_plan 134.1/121.1, row_prepare 163.4/164.0, row_modify 141.5/143.3, SDRAM engine side 170.4/172.1, host engine side 142.2/142.6, sdram_clk 203.1/190.3, host_clk 178.8/185.0, link rx_clk and tx_clk above 200 MHz | runs/2026-12-21-window-ooc.md, -datapath-ooc.md, -sdram-host-ooc.md, doc/link.rst |
| Synthesis and packing | 51,984 LUT4, 2,004 CCU2C, 837 TRELLIS_DPR16X4, 33,397 FF, 119 DP16KD; 75 % of the LUT cells placed | release run |
| Resets of one domain alone | a reset alone in mid-traffic of one receive domain, each transmit domain, the SDRAM, host and engine domains passes, with an access in the first cycle after the release; crossing assertions in the link, SDRAM and host units fail on planted bad resets | `reset_*` cases, `make link-test-fault`, `sdram-fault`, `host-fault` |
| Link loss and radio enable | link status watch, radio enable, frames after a drop dropped and counted, host and link flush walks joined; the other radios keep every BA deadline during a flush and retrain | `link_loss_*`, `status_timeout`, `radio_disable*`, `frames_after_drop`, `flush_during_drop` cases |
| ECC and the bad window | corrected and uncorrectable errors counted, bad window marked, interrupt raised, BAD_HANDLE readable, bad kept through write-back | `ecc_errors`, `ecc_bad_writeback` cases |
| Coverage 90 % | 96.4 % of 2,100 RTL lines | release run |
| Four-state run | all 29 driven outputs known from 2.018 to 252.018 us after reset | release run |

### Open

| Item | Best figure | Cause | Run |
|---|---|---|---|
| Engine clock 90 MHz | 69.68 MHz on seed 23, 65.60 on seed 37 (51.9 to 54.9 at 58f097c); the worst path runs from the S2 decision into the S1b write-back header, 12 LUT levels, 2.2 of 14.4 ns in logic | the session cache: 70.5 MHz out of context after five restructuring runs (55.4 before); the S2 decision into the line engine's write-back state (12 LUT levels) and the header select into record_plan's first stage, about 80 % routing | runs/2026-12-21-cache-ooc-restructured.md, runs/2026-12-21-release-dfa9cf2.md |
| Session cache 120 MHz out of context | 73.9 MHz on one seed (70.5/70.3 committed) | as above | runs/2026-12-21-cache-ooc-restructured.md |
| Four seeds meeting every clock | 0 of 4: seeds 23 and 37 miss only the engine clock; seeds 1 (the committed seed) and 11 did not finish placing and were stopped after 55 minutes | the engine clock; the heap placer with the receive fences | runs/2026-12-21-release-dfa9cf2.md |
| Netlist smoke test | 8 checks pass and 17 fail on the netlist, 10 of 10 on the RTL; every failing check compares counter events | the testbench taps five counter event nets that the netlist renames or merges, so it sees 0 pulses, while the counters read over the host port equal the expected counts | release run |
| Logic size | 75 % of the LUT cells against the 62 % estimate | the cache at about 25,000 LUT4 against 9,700 estimated (TL-5) | release run |
| Per-station retry histograms | not started; 13 M slots/s and row 0 bits [255:128] are kept for them | the release comes first | |

### Known issues

The known misses of the testbench are listed with their causes in
`tests/expected_failures.txt`; CI fails on any other failure:

- `closing_record_corrupt`: BAs 2.31 to 2.44 us after the closing record.
  Each exchange names 16 cold windows and its records start 0.5 us after the
  schedule, so the closing record waits for the sixteenth prefetch fill; the
  specification's deadline chain assumes the windows are cached by then.
- `prefetch_during_eviction`: two stations sent as missing. Their protects
  wait 4.4 and 4.8 us for a location while every way is dirty and every
  write-back entry busy, and their fills are not done at the BA reads; the
  cause is in the cache's protect and fill order.
- `resets_alone`: the resets run in one sequence, the SDRAM
  re-initialization after its reset runs into the engine reset, receive FIFOs
  overflow, and one window is committed out of order (not traced).

Other weaknesses, found by review, by reasoning or by the unit tests:

- Response deadline: multi-row sequences of lower-ranked requesters granted
  just before a closing record and ahead of its first BA read can make the
  chain 2.08 us (review R3-2, open). The deadline cases pass (worst 1.06 us),
  but the pins cannot hold the exact cycle.
- A host row read of an originator count row returns it as stored, without
  zero-from applied (R3-6). The 32-cycle grace after an install is shorter
  than a woken record's path under the chain's waits (R3-7). A request whose
  evicted way is taken by another handle's miss needs a second eviction that
  the fill waits do not count (R3-9). The cache document's claim of no
  read/write collision holds only for the selected way (R3-12).
- The heap placer with the receive fences did not finish placing seeds 1
  and 11 of dfa9cf2: each stayed in one placer iteration for about 50
  minutes and was stopped (on 0d7213c all four seeds placed). The committed
  seed therefore has no routed design at dfa9cf2 and no bitstream. Routing takes
  about 60 to 90 minutes per seed against about 30 with the static placer.
- The edge clock index of each transmit link follows nextpnr's packing
  order: nextpnr-ecp5 0.11.1 ignores a LOCATE of the ECLKSYNCB, so the flow
  checks the plan on every run and stops on a difference.
- nextpnr does not time the read paths of 36-bit dual-clock block RAMs;
  flow/cdc_check.py times them itself. The receive FIFO read paths in the
  fences leave little margin (0.28 ns on one seed at 0d7213c).
- The BA queue publishes a frame before its words are written; the ordering
  rests on the clock ratio (11 ns of margin at 90 and 150 MHz) and is
  checked in simulation only.
- The trigger tracker's limit of four protects out and the cache's four per
  radio are two constants that must be kept equal. A BA read of a station
  whose protect is still out waits for that answer, which can leave a gap.
  The tracker testbench's slow-pipeline phase shows a stream gap on 5 of
  seeds 1 to 40 (seed 1, which CI runs, passes).
- record_plan reaches 121.1 MHz on one seed, inside the noise of synthesis.
- `make cache-test-fault` catches 3 of its 4 planted faults since protects
  rank after the window units (9bbbb8c): the fault that drops the S1b
  recheck of the way match is no longer hit on seeds 1 and 2 (it was at the
  commit before). The target is not part of CI.
- After an sdram_clk reset a row open at the reset stays open through the
  200 us power-up wait, beyond the part's tRAS maximum. A reset asserted
  within a cycle of a completion is not tested. Prefetch fills can starve
  under constant write-backs, as the priority order allows.
- BAD_HANDLE shows only the last window marked bad.
- The link status watch starts with the first status frame after lock, so a
  radio that never sends one is never timed out. Discarded BA frames at a
  drop are not counted, and a queued answer of an exchange finished before
  the drop is lost without a count. An engine reset during the four load
  cycles of a delay request can load a mix of old taps and zero.
- The miss queue reached 9 to 11 records under overload against the
  specification's 8. A DP16KD read/write collision in the SDRAM write-back
  buffer was seen once at 0d7213c and not again; not traced.
- A dropped radio stays down about 64 us for one flush walk and 121 us for
  two; the specification gives no limit.
- The short suite takes about 6 minutes at five cases at a time.
- The hold check assumes 0.30 ns primary and 0.15 ns edge clock network
  skew, because nextpnr reports zero delay for global nets. ALIGNWD slip,
  DELAYF direction and PLL phase-step behaviour are modelled as assumed.
- The protocol models leave out what doc/protocol_models.rst lists (the
  pipeline model has one way, no protection counts, overflow store, merges
  or flush walk).
