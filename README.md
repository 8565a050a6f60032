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

Test results come from CI at commit 4fb270f (`.ci/run` on a clean clone, 5
min 44 s). Synthesis and place-and-route figures come from commit 58f097c,
the last one placed. A line that names another run takes its figure from
there.

### Met

| Item | Figure | Run |
|---|---|---|
| Specification, interface, register map, design review record | written, every DR row with its case or run | doc/ |
| Protocol models | message model 2,355,230 states, pipeline model 8,790 states, both pass; six rule variants fail as they must | runs/2026-12-21-protocol-models.md |
| Pin and bank plan | 119 pins on their sites and I/O standards, `make pins` passes, 15 planted bad LPFs rejected | `make pins-test` |
| Clock plan of DR-01 | four EHXPLLL, four CLKDIVF, eight ECLKSYNCB placed by nextpnr | runs/2026-12-21-io-clock-plan.md |
| Short testbench suite | 31 of 36 cases pass against the reference model, 5 are listed known misses | `make tb-short` |
| Unit testbenches | link, window, cache, SDRAM and host pass, each seen to fail on its planted faults | `make unit-tests` |
| Planted faults | 3 of 3 caught (two in the link receiver, one in the LPF) | `make mutants` |
| Synthesis and packing | 49,332 LUT4, 1,842 CCU2C, 813 TRELLIS_DPR16X4, 28,587 FF, 115 DP16KD; packs | `make pack` |
| Hold, routed | worst slack 0.078 ns on the engine clock, with the assumed clock network skew | runs/2026-12-21-pnr-58f097c.md |
| host_clk, both transmit clocks, rx_clk[1] and rx_clk[3] | met on seeds 1, 11 and 23 (lowest 162.7, 175.5, 183.6, 152.8, 173.6 MHz) | runs/2026-12-21-pnr-58f097c.md |
| Four-state run | all 29 driven outputs known from 2.018 to 252.018 us after reset | `make fourstate` at f2ab78d |

### Open

| Item | Best figure | Cause | Run |
|---|---|---|---|
| Engine clock 90 MHz | 54.93 MHz routed (seed 23; 52.69 on the committed seed) | a 24-level path through the combinational record and trigger handshake between a window unit and its tracker; the cache alone reaches 55.4 MHz out of context | runs/2026-12-21-pnr-58f097c.md, runs/2026-12-21-cache-ooc.md |
| rx_clk[0] and rx_clk[2] 150 MHz | rx_clk[0] 127.96 MHz at best, rx_clk[2] 139.74 on seed 23 | receive logic spread away from its bank; the fence in flow/floorplan.py has not finished a run | runs/2026-12-21-pnr-58f097c.md |
| sd_clk 133.33 MHz | 139.72 MHz on seed 11, 131.37 and 128.80 on seeds 1 and 23 | the controller's refresh issue logic | runs/2026-12-21-pnr-58f097c.md |
| Four seeds meeting timing | none; seeds 1, 11 and 23 routed, seed 37 still routing at the stop | as above | runs/2026-12-21-pnr-58f097c.md |
| Crossing check | fails, 2,157 registers | it does not recognise the 36-bit block RAM ports, the link status snapshot handshake and the receive FIFO memory | runs/2026-12-21-pnr-58f097c.md |
| Full-length cases at 4 M records/s per link | both fail: 14.3 M records/s offered, receive FIFOs overflow during the cold start, BAs up to 191 us late | the miss queues fill while every window is cold; the cases do not yet separate the warm-up | runs/2026-12-21-full-length.md |
| Coverage 90 % | 86.9 % of RTL lines | host port registers and request parser barely exercised | `make coverage` at f2ab78d |
| Netlist smoke test | traffic checks pass, the end-of-run table and counter checks fail | the case then read the table through the design hierarchy, which a flat netlist lacks | `make netlist-smoke` at f2ab78d |
| Logic size | 71 % of the LUT cells against the 62 % estimate | the cache is at 22,988 LUT4 against 9,700 estimated; see the design review record, TL-5 | runs/2026-12-21-pnr-58f097c.md |
| Per-station retry histograms | not started | the release comes first | |

### Known issues

The known misses of the testbench are listed with their causes in
`tests/expected_failures.txt`; CI fails on any other failure. The design
faults among them:

- Late BAs (2.04 to 2.08 us) in `closing_record_corrupt` since S0 became a
  registered pick and grant. The response deadline chain of the
  specification leaves about 5 ns of margin, so one more engine cycle in the
  pipeline breaks it.
- The session cache holds every BA requester while the protect room is full,
  so one radio's cold schedule stalls another radio's BA stream
  (`link_drop_midtrigger`).
- An applied originator record that also names SNs outside its window is not
  counted in CR_STALE, because the response has no field for it
  (`orig_hwm_multilink`).
- Two scheduled windows reported missing in `prefetch_during_eviction`,
  cause not traced.
- A reset of the engine domain alone leaves the host port and the SDRAM
  subsystem with one side of their clock-crossing FIFOs reset
  (`resets_alone`). The specification's outcome of each domain reset alone is
  not met for the engine and SDRAM domains.

Other weaknesses, found by reading or by the unit tests:

- The radio's link status frames are not used by the supervisor, and the
  per-radio enable register has no effect.
- A window marked bad by an uncorrectable ECC error does not raise the host
  interrupt (`window_bad_valid` is not driven by the cache).
- A host flush of a radio whose link flush is running finishes when the
  running walk ends.
- The BA builder and the window unit can keep up to two BA frames and one
  retry frame across a link drop and send them after the retrain.
- The edge clock assignment of the transmit links relies on nextpnr's
  packing order, and the 25 MHz reference reaches PLLs B, C and D over fabric
  routing.
- ALIGNWD slip, DELAYF direction and PLL phase-step behaviour are modelled as
  assumed in the simulation models.
- The hold check assumes 0.30 ns primary and 0.15 ns edge clock network skew,
  because nextpnr reports zero delay for global nets.
- The protocol models leave out what doc/protocol_models.rst lists (one way,
  one write-back and one fill entry, no originator records, no host commands).
