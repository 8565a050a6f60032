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
the reference model, the case runner's self-test on synthetic logs, the planted faults of `tests/mutations.tsv`, synthesis of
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
| `make unit-size`, `make cache-levels`, `make unit-boundaries`, `make netlist-checks-test` | cells per unit beside the requirements' estimates (doc/unit_size.rst), LUT levels per cache stage (fails above 7), unregistered unit outputs, and the planted faults of the three; each needs `make synth` |
| `make model-restructure` | the protocol models of the restructured session cache (designed, not built) |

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
| Restructured session cache | doc/restructure/cache.rst, doc/restructure/window.rst, doc/restructure/protocol_models.rst | the design that is to replace the present cache pipeline, not built; its specification changes and RTL build order are in runs/2026-12-23-cache-restructure-design.md |
| Run records | runs/ | a record of every run that decided something |

## Status

Test results come from CI at commit 10edc54 (`.ci/run` on a clean clone
with an empty home, 9 min 25 s while place and route ran beside it).
Synthesis, place and route on four seeds, the full-length cases, coverage,
the netlist smoke test and the four-state run come from the release runs of
10edc54 (runs/2026-12-25-mends-pnr-10edc54.md); later commits change
documents, run records and the list of known misses, restate three pieces
of RTL without changing their logic (the window unit's CR_STALE merge through
the shared `event_merge`, the line engine's count of demand tries from its
ring pointers, the trigger tracker's job choice without two copied arrays),
which CI and the unit tests ran but place and route did not, and give the hold
and crossing checks one report writer (flow-test 52 of 52). No engineering
change or hand edit of a netlist or placement is used: every result is
rebuilt from committed files by `make release`. A line that names another
run takes its figure from there.

### Met

| Item | Figure | Run |
|---|---|---|
| Specification, interface, register map, design review record | written; the restructured engine and lazy count initialization reviewed against the specification alone, 13 findings with their cases (R3-1 to R3-13), all closed but R3-9 | Design review |
| Protocol models | message model 2,355,230 states in 89 s; pipeline model with the spare inserter 902,868 states in 24 s; thirteen variants fail as they must; model_cex_1 to 11 pass at the pins. The models of the restructured cache (not built): 2,558,267 and 2,682,103 states, no counterexample, nineteen variants fail as they must | runs/2026-12-22-protocol-models-spare-inserter.md, runs/2026-12-23-protocol-models-restructured-cache.md |
| Pin and bank plan | 119 pins on their sites and I/O standards, `make pins` passes, 15 planted bad LPFs rejected | `make pins-test` |
| Short testbench suite | 84 of 87 cases pass against the reference model, with 3 listed known misses whose failing checks are named (the release item accepts none): closing_record_corrupt, protect_through_build and lead_cold_windows_short, whose schedule leads are below the specification's minimum. New cases of protection through a build, schedules left at a drop or a disable, CR_STALE meeting events and error counts across a stopped clock fail on the RTL of 12f9f6c | CI at 10edc54 |
| Unit testbenches | link (with the publish order check, error counts across a stopped receive clock and a run at a 48 MHz engine clock), window (protects before every BA read, schedule held at a drop, CR_STALE merge), window datapath, cache, cache rules (directed S0, sequence, grace, emptied-way, flush visit, row read, full overflow store and held move try checks), demand fill wait beside a schedule's prefetch fills (`make cache-demand`, worst 932 of 972 cycles), SDRAM (with the restart and pin testbenches) and host (RX_ER on every byte, CG_HOST_BAD events in one cycle, PLL lock synchronizer, PHASEDIR set-up) pass, each seen to fail on its planted faults or on the old RTL (window 8 of 8, host 7 of 7, link 19 of 19; the cache's directed testbench on 18 of 18 and the SDRAM restart and pin checks outside CI) | CI at 10edc54, runs/2026-12-25-mends-pnr-10edc54.md |
| Planted faults | 7 of 7 caught (link receiver 2, LPF 1, window datapath, session cache, SDRAM controller, the supersede abort under the listed closing_record_corrupt); reference model 19 of 19; netlist checks 12 of 12; the case runner's self-test 18 of 18 | `make mutants` and `make tb-runner-test` in CI at 10edc54, `make refmodel-test`, `make netlist-checks-test` |
| Issue slots | worst case 50.0 M slots/s (56 %) with lazy count initialization, from 80.8 M (90 %) | specification, Load and budgets |
| Response deadline chain | 1.82 us, 178 ns below 2 us, with each BA frame written two words a cycle and published three engine cycles after the take (1.79 us before); a record or BA read presented behind lower-ranked eight-row sequences waits 2 cycles at S0 (limit 3) | specification, Load and budgets; `make cache-rules` |
| Receive clocks 150 MHz | rx_clk[0..3] on all four seeds of 10edc54: lowest of the four 176.83 MHz on the committed seed 1, 153.70 on seed 11, 162.84 on seed 23, 175.22 on seed 37 | runs/2026-12-25-mends-pnr-10edc54.md |
| Transmit, SDRAM and host clocks | on seeds 1 (committed), 11, 23 and 37 of 10edc54: tx_clk_left 196.31/179.12/183.86/192.16, tx_clk_right 178.86/163.91/185.22/184.03 against 150, sd_clk 138.81/140.39/147.43/133.56 against 133.33, rgmii_rxc 165.04/173.04/179.34/177.24 against 125 | runs/2026-12-25-mends-pnr-10edc54.md |
| Hold and crossings, routed | hold check and crossing check pass on all four seeds of 10edc54, with the assumed clock network skew, the PLL lock and phase step pins counted as crossings; every crossing recognised and within one destination period; an absent, crashed or cut report is a miss | runs/2026-12-25-mends-pnr-10edc54.md, `make flow-test` (52 of 52) |
| Every seed places and routes | seeds 1, 11, 23 and 37 of 10edc54 place with the heap placer and no fences and route in 53 to 61 minutes of router1, no limit lifted | runs/2026-12-25-mends-pnr-10edc54.md |
| Units out of context at a third above their clock | the 8-entry window_unit 145.0/143.1 (130.6/136.9 before), trigger_ba 134.9/135.1 with two BA reads out (136.3/140.6 with one), the window unit and tracker joined 128.8/122.8, record_plan 134.1/121.1, row_prepare 163.4/164.0, row_modify 141.5/143.3, SDRAM engine side 170.4/172.1, host engine side 142.2/142.6, sdram_clk 206.3/182.2 with the pin stage (204.6/190.3 before), host_clk 178.8/185.0, link rx_clk 207.2, link_tx 200.9/203.1 on tx_clk and 133.1/142.8 on the engine clock with the BA queue written two words a cycle, link_supervisor 264.8/240.6 MHz; rerun on the RTL of 9c50e4a within 4 % of these figures | runs/2026-12-22-release-9c50e4a.md; trigger_ba and the joined block runs/2026-12-22-ba-builder-reads.md, sdram_clk runs/2026-12-23-sdram-pin-stage-timing.md, link runs/2026-12-23-link-losses-ooc.md |
| Synthesis and packing | 53,019 LUT4, 2,268 CCU2C, 837 TRELLIS_DPR16X4, 34,076 FF, 123 DP16KD; bitstream of seed 1 packs (timing missed) | runs/2026-12-25-mends-pnr-10edc54.md |
| Resets of one domain alone | a reset alone in mid-traffic of one receive domain, each transmit domain, the SDRAM, host and engine domains passes, with an access in the first cycle after the release, and all in one sequence (resets_alone, record counts compared from the engine reset's release) or after the SDRAM restart; the SDRAM controller restarts in about 0.74 us without the power-up wait, and its command pins take a reset at one edge (the fourth after it asserts); crossing assertions in the link, SDRAM and host units fail on planted bad resets | `reset_*`, `resets_alone`, `resets_alone_after_init` cases, `make sdram-restart`, `make sdram-pins`, `make link-test-fault`, `sdram-fault`, `sdram-warm-fault`, `sdram-restart-fault`, `host-fault` |
| Link loss and radio enable | link status watch from entry into data mode (a radio that never sends a status frame is dropped), radio enable, frames after a drop dropped and counted, host and link flush walks joined; the other radios keep every BA deadline during a flush and retrain | `link_loss_*`, `status_timeout`, `status_watch_data_mode`, `radio_disable*`, `frames_after_drop`, `flush_during_drop` cases |
| ECC and the bad window | corrected and uncorrectable errors counted, bad window marked, interrupt raised, BAD_HANDLE readable, bad kept through write-back | `ecc_errors`, `ecc_bad_writeback` cases |
| Host row reads | a count row of an originator window is returned with zero-from applied (R3-6) | `host_row_read_zero_from` case, `make cache-rules` |
| Schedule lead for cold windows | the minimum lead derived (103.3 us for 16 cold windows on each radio under the specified load); at that lead every BA starts 695 to 829 ns after its closing record with no gap, and at 82 us the BAs are late, as derived | `lead_cold_windows`, `lead_cold_windows_short` cases, runs/2026-12-23-lead-cold-windows.md |
| Coverage 90 % | 97.4 % of 2,360 RTL lines | runs/2026-12-25-mends-pnr-10edc54.md |
| Netlist smoke test | 10 of 10 checks on the netlist and on the RTL; counters taken from the host port's reads at the pins | runs/2026-12-25-mends-pnr-10edc54.md |
| Four-state run | all 29 driven outputs known from 2.018 to 252.018 us after reset | runs/2026-12-25-mends-pnr-10edc54.md |

### Open

| Item | Best figure | Cause | Run |
|---|---|---|---|
| Engine clock 90 MHz | 75.10 MHz on the committed seed 1 of 10edc54, 76.04, 68.63 and 76.12 on seeds 11, 23 and 37 (73.68 to 74.67 at 8cfee64) | every seed's worst path lies in the cache with 10.4 to 11.7 ns of routing: S5 row select through row_modify into S6 on seed 1 (13.32 ns, 2.56 ns of logic), S1d into S3 on seed 11, and the S2 decision into the line engine's action register or S3 on seeds 23 and 37; eight recorded attempts on single stages, and the restructured cache (not built) changes the structure. At 75.1 MHz the response deadline chain (1.82 us at 90 MHz) becomes about 2.08 us (118 engine cycles and 511 ns outside the engine), so the routed design misses the 2 us deadline by about 80 ns | runs/2026-12-25-mends-pnr-10edc54.md, runs/2026-12-23-routing-time.md, runs/2026-12-23-cache-restructure-design.md |
| Session cache 120 MHz out of context | 79.10 / 76.01 MHz on 7323558 with the line engine action register; 71.56 MHz on seed 1 with demand fills first and entries kept for them (75.77 at 12f9f6c, one seed each); the committed cache 70.29 / 72.60 MHz at fa04aa5, 72.62 / 73.71 with the named overflow line read in S1d (a branch not kept, not merged) | `make cache-levels` finds paths of 10 to 13 LUT levels starting in every stage against a limit of 7; the worst out-of-context paths run from S1c into record_plan, S5 through row_modify into S6 and S2 into S3, with about 11 ns of routing; eight recorded attempts changed single stages, and the restructured cache (designed, reviewed and modelled, not built) changes the structure | runs/2026-12-23-netlist-checks.md, runs/2026-12-23-cache-s1d-read.md, runs/2026-12-23-cache-s2-routing.md, runs/2026-12-23-cache-restructure-design.md |
| Four seeds meeting every clock | 0 of 4 at 10edc54: every seed misses the engine clock and meets every other clock (sd_clk on seed 37 with 0.09 ns to spare) | the engine clock | runs/2026-12-25-mends-pnr-10edc54.md |
| Full-length rates within the specified miss load | at 10edc54 every record committed and no late BA (worst 880 and 994 ns), line reads 396,000 and 399,000/s against 400,000 offered, full_overload 18 of 18 limits; but the recipient and originator cases count 106,000 and 113,000 demand fills/s against 100,000 (58 of 59 limits each; 94,500 and 97,000 at d6bc139), listed known misses | not traced: a prefetch fill that a record finds before its command is sent counts as a demand fill, and with two fill entries left to demand fills more prefetch fills are likely still queued when their records arrive | runs/2026-12-25-mends-pnr-10edc54.md |
| Logic size | 75.8 % of the LUT cells at d6bc139 against the 62 % estimate; by unit 56,812 LUTs against 51,800 (doc/unit_size.rst, 49b342c) | the cache without the window datapath and line engine 15,752 LUTs against 6,500, the four trackers 10,928 against 5,600 | runs/2026-12-23-netlist-checks.md |
| Registered unit outputs | 64 output ports of 14 engine units driven through logic at 49b342c (`make unit-boundaries`, allow list empty); 19 with restructure steps 1 to 6 and 8a built outside main | the request handshake between the cache and its requesters, which is the worst routed engine path; runs/2026-12-23-restructure-steps-1-to-8a.md | runs/2026-12-23-netlist-checks.md |
| Restructured session cache | designed, reviewed (R4-1 to R4-7), modelled; RTL steps 1 to 6 and 8a of 19 were built and tested outside main (cache alone 75.30 MHz out of context, unchanged; chain 1.84 us) and not merged, and those branches are no longer kept, so the steps must be built again from the run record: `steady_misses` and `lead_cold_windows_short` fail on them (a closing record waiting in a draining receive FIFO, a prefetch fill starved by demand fills, both below the minimum lead) and the window unit testbench's stall check conflicts with a registered ready | the steps that remove the S2 hold and register the data path (11 to 15) are not started | runs/2026-12-23-restructure-steps-1-to-8a.md |
| Per-station retry histograms | not started; 13 M slots/s and row 0 bits [255:128] are kept for them | the release comes first | none |

### Known issues

The known misses of the testbench are listed in `tests/expected_failures.txt`
with their causes and, for each, the failing checks that the cause covers. A
listed case that fails any other check, passes, crashes or times out fails CI
(Verification, Known misses).

- `closing_record_corrupt`: BAs 2.24 to 2.44 us after the closing record.
  Its schedules come 9.70 us ahead, below the 23.8 us that 16 cold windows
  need (specification, Schedule lead for cold windows).
- `protect_through_build`: the BA of exchange 7 starts 2,049 ns after the
  closing record, which comes 0.05 us behind its schedule. The builder waits
  until every protect has been sent, 1.34 us here, and the interface's
  Response deadline asks for a lead of 2.4 us. Every station is sent OK.
- `lead_cold_windows_short`: at a lead of 82 us, below the 103.3 us
  minimum, the BAs start 8.9 to 12.1 us after the closing records (4.4 to
  5.5 us before demand fills went first), beyond the testbench's 7 us, so
  the four exchanges count as having no BA.

Other weaknesses, found by review, by reasoning or by the unit tests:

- A DELAY_STEP while a link is in data mode reloads the default and steps
  again, so frames can be lost; PLL_STEP in data mode is not specified; a
  host flush radio of a radio that is up has no time bound while exchanges
  keep its lines protected (doc/interface.rst, Where requests meet).
- In the top-level testbench a link with its lanes at 127 and 123 taps did
  not return to data mode within 360 us; not traced, so `host_delay_step`
  steps back to 0 before it ends.
- An ended exchange is built through a link drop; a relock before the build
  ends would send its remaining frames after the retrain. Builds ended
  about 6.4 us after the drop and relocks took about 63 us; no case drives
  a faster relock (runs/2026-12-23-ba-discard-trace.md). Such an exchange
  also counts in CR_LATE_BA.
- A closing record that arrives while its receive FIFO drains waits about
  78 ns per record ahead, which CR_LATE_BA does not count
  (runs/2026-12-23-restructure-steps-1-to-8a.md).
- A prefetch fill whose record misses after its command was sent keeps
  prefetch rank and can wait 54 us behind demand fills above the specified
  rate, holding a fill entry (same run record).

- The spare inserter has no time bound while S2 fires every cycle, so a
  closing record of a window being moved or reopened waits 17 cycles or
  more, and a BA read can wait behind its radio's protect held at S0. The
  deadline chain counts neither, nor a merge-room stall of a record ahead;
  the restructured cache removes all three (runs/2026-12-23-cache-restructure-design.md).
- A waiting protect's move try holds the line engine's eviction slot at S0,
  against the specification's Requesters and Protection rules: a queued
  eviction waited 141 to 151 cycles with S2 busy for 150 (`make cache-rules`,
  seeds 1 to 16), and there is no bound. A protect waiting on a filling way
  keeps its radio's protect slot until the install.
- The pins cannot show the exact cycle of the deadline holds:
  `deadline_lowrank_burst` also passes with evictions and host commands
  ranked above the window units, and `install_grace_woken` fails a grace of
  16 cycles but not 20 (the derived grace is 80; `make cache-rules` checks
  both). `deadline_lowrank_burst` runs about 150,000 demand fills/s, above
  the specified 100,000, and `host_row_read_zero_from` relies on seed 177.
- The 80-cycle install grace does not cover a woken record behind another
  record of its own window unit, and a fifth install within 80 cycles ends
  an earlier grace early (four-place list; neither produced by a test).
- A request whose evicted way is taken by another handle's miss needs a
  second eviction that the fill waits do not count (R3-9).
- The directed case of the emptied-way rule sees only a clean second
  victim, and a flush visit that ignores a header written while it read it
  is caught only by the retry check of its case.
- The line engine's demand queue reaches 16 of 16 places on some seeds of
  the cache testbench (demand room 8 with the action register, an exact
  bound). A prefetch fill upgraded by a miss in the cycle after S2 counts in
  CG_PREFETCHES although it serves the miss.
- A window cached when its schedule arrives can be evicted and fetched again
  before its protect is sent, since the tracker sends four protects at a
  time (window 787 in `prefetch_during_eviction`).
- The protects of a radio's other exchange wait for a whole BA build (1,593
  cycles, 17.7 us, in the tracker's unit testbench), where the schedule lead
  counts 5 cycles; their windows can be evicted meanwhile and, if the
  closing frame comes before the fill, sent as missing. A build also waits
  for the unprotects of the previous exchange and for its own protects when
  four of them wait in the cache for a location; the deadline chain counts
  neither. Sending protects between BA reads was not chosen, because a
  protect waiting at S0 would hold the BA read behind it.
- Up to two protect write-backs issued before a burst of demand misses are
  served ahead of the demand victims' write-backs (the controller serves
  write-backs in issue order, and its command carries no kind), so the
  reasoned worst demand fill wait is 11.9 us against the 10.7 us of Load and
  budgets; `make cache-demand` measured at most 932 cycles (10.36 us). A
  prefetch fill can still start during a burst when nothing else is queued
  (none seen).
- In 1 or 2 of 16 sets of `make cache-demand` a protect evicts a second
  dirty line of its set (25 or 26 write-backs for 24 victims), before and
  after the demand-first queue; not traced. That testbench counts
  write-backs from the protects' start, so its variant with records 40 cycles
  early can miscount.
- The protocol models do not include the entries kept for demand fills (a
  protect reserves a location only when entries are free for prefetch work)
  and were not run again.
- The PLL's PHASEDIR set-up and PHASESTEP width (5 ns each) are taken from
  the Project Trellis `ecppll` notes, because the ECP5 sysCLOCK PLL usage
  guide was not available here; the design gives 33 and 22 ns. Two PLL_STEP
  requests closer than four engine cycles would merge, which only a
  simulation check reports, and the crossing check sees that PHASESTEP and
  PHASEDIR come from registers but not their order.
- The receive side of a delay-line request resets on the gearing restart
  alone, so a restart in mid-request leaves the taps part-way while the
  top's tap count records every step. `rx_clk_toggle` in `lipper_io` (not
  used) also resets on the receive reset alone.
- `stale_counts_meet` loses a count on the old RTL only on seeds 1 and 4 of
  1 to 6, so the unit phase of `tb_window_unit` is the dependable check of
  the CR_STALE merge. The CG_HOST_BAD check of `tb_host` meets its two events
  at one or two gap settings tuned to today's timing and reads internal net
  names. `protect_two_builds_disable` fails on the old RTL only because of its
  station order.
- `closing_record_corrupt`'s `aborted_expected` counts the aborts that the
  stimulus sets up, not the RTL's; the planted fault M7 is caught by the
  case's other checks. Numbers in listed failing checks are not bounded.
- The hold check passes endpoints with no clock driver as not checked, and
  `flow/pnr_seeds.sh` judges each seed from its summary, not from the exit
  code of `flow/pnr.sh`.
- Unused ways keep tag 0 from reset, so a host open into the set of an
  in-flight tag-0 handle is answered RS_MISS although ways are free; it
  costs a fill and a wake.
- `make cache-test-fault` (six faults, seeds 1 to 3, not in CI) misses the
  S1b recheck fault on seeds 1 to 3 since the demand-first queue (1 of seeds
  1 to 12); the directed testbench in CI catches it and the victim redo
  fault on its own.
- The inserter templates and the registered rows in flight are guarded only
  by simulation checks (the `template` and `late` faults); nothing in the
  netlist guards them.
- The netlist smoke test reads counter totals through the host port, so it
  shows only that reads do not go backwards; pulses are not timed and a
  case that resets the design cannot run on the netlist.
- The request handshake from the cache to the trackers has no register; it
  was the worst routed engine path at d6bc139 (13.80 ns) and on the
  no-fence trial (13.14 ns, runs/2026-12-23-routing-time.md), and
  `make unit-boundaries` lists 64 unregistered unit outputs
  (runs/2026-12-23-netlist-checks.md).
- The edge clock index of each link follows nextpnr's packing order, since
  nextpnr-ecp5 0.11.1 ignores a LOCATE of the ECLKSYNCB; the flow checks the
  plan on every run and stops on a difference.
- nextpnr does not time the read paths of 36-bit dual-clock block RAMs, so
  flow/cdc_check.py times them itself.
- The tracker's four protects out and the cache's four per radio are two
  constants that must be kept equal, and a BA read of a station whose
  protect is out waits for that answer. In 512- or 1,024-bit exchanges four
  or more stations in a row that are not OK can leave a gap at the longest
  waits (hand runs), and a builder with two reads out can present a third
  read within a lower radio's S0 wait, which the chain does not count.
- The response deadline chain keeps 178 ns below 2 us since each BA frame is
  published with its last word pair (three engine cycles), under the
  200 ns that the restructured cache aims at.
- A link drop while the BA queue of the previous drop is still being
  discarded can miscount CR_ANSWER_LOST; it needs a relock within about 3 us,
  which the flush walk rules out. The loss counts were compared with the
  discarded frames in the new top-level cases and in hand runs of the link
  testbench.
- An engine reset during the four load cycles of a delay request can load a
  mix of old taps and zero.
- record_plan reaches 121.1 MHz on one seed, inside the noise of synthesis.
- After an sdram_clk reset a row open at the reset stays open beyond the
  part's tRAS maximum when the reset lasts over about 99.8 us. A reset within
  a cycle of a completion is not tested, prefetch fills can starve under
  constant write-backs, and a link that drops during the first power-up
  sequence trains again only after it.
- The SDRAM restart assumes the part stayed powered since configuration,
  because the flag that skips the power-up wait is cleared only by
  configuration.
- An sdram_clk reset reaches the command pins two or three cycles after it
  asserts, and the controller runs on until then; a reset from a loss of
  lock of the SDRAM PLL runs those cycles on a clock that may be off
  frequency, and the PLL's two outputs are assumed to stop together.
- BAD_HANDLE shows only the last window marked bad.
- The miss queue level that the testbench checks counts parked and linked
  records, not woken or in-flight ones, and the receive FIFO bound for a
  stop while held records are in flight is reasoned, not measured.
- A dropped radio stays down about 64 us for one flush walk and 121 us for
  two; the specification gives no limit.
- The hold check assumes 0.30 ns primary and 0.15 ns edge clock network
  skew, because nextpnr reports zero delay for global nets. ALIGNWD slip,
  DELAYF direction and PLL phase steps are modelled as assumed.
- model_cex_11 does not catch the fault it was written for; the directed
  cache testbench does (`freeway` in `make cache-rules-fault`).
- The protocol models leave out what the Protocol models document lists.
  Those of the restructured cache do not show that its same-set rule or
  issue throttle is needed (either switched off still passes), and its
  message model takes 182 to 198 s of its 300 s (one run beside four routing runs and CI timed out; `make model-restructure` passed at 7896b1f with 182 s).
- The schedule lead of 103.3 us for 64 cold windows is a bound: the traffic
  of `lead_cold_windows` installs its last fill about 86 us after the
  schedules and passes with 17 us to spare. The standard's exchange timing
  does not guarantee the lead, so it rests on the radio; a two-round variant
  at 80 us (not committed) showed a 4.25 us stop in mid-stream that
  CR_LATE_BA does not count, not traced.
- The netlist checks read the unit netlists by name: about a fifth of the
  cache's flip-flops lose their RTL name, levels count cells rather than
  delay, and the cache's split in `make unit-size` leaves 1,223 LUT4 and 305
  flip-flops of error (runs/2026-12-23-netlist-checks.md).
- The SDRAM pin testbench resets with a board reset (engine and SDRAM
  together), so a reset of sdram_clk alone is seen at the pins only by the
  unit testbench's model, and in zero-delay simulation the fifth-edge case
  of the reset timing (a fall within the setup time of an edge) never
  occurs.
- After an engine reset the testbench compares record counter events with
  the model from the release on only, since a record committed in the last
  two cycles before the reset loses its pulse with the counter; the final
  counter read of a case with an engine or host_clk reset is compared with
  the pulses since the release, not with the model.
- The short suite takes about 322 s in CI at seven cases at a time.
