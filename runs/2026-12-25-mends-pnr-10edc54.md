# Protection through a build, demand fills first, losses at a drop, counters, RX_ER, PLL crossings: tests and place and route of 10edc54

Eight faults were mended in one change, each with a test written from the
specification by an engineer who did not write the mend, and the result was
placed and routed on four seeds. The RTL of 8cfee64 is the reference of the
last routed run (runs/2026-12-23-pnr-8cfee64.md).

## Causes and fixes

- The trigger tracker let a build take the request port as soon as its
  exchange had ended, and dropped the protects still to send. A build now
  takes the port only once every protect of its own exchange has been sent,
  its own protect job runs while it waits, and protect jobs serve the older
  exchange first. The cost is a lead from schedule to closing frame of about
  2.4 us (three protect round trips at the S0 wait of the deadline chain),
  now a condition of the interface's Response deadline.
- The line engine's eviction slot alternated between demand and protect
  queues, so queued protects took freed fill and write-back entries ahead of
  waiting demand requests. Demand requests are now tried first (one that
  finds no victim in its own set waits apart and bars nothing), completed
  demand fills are staged first, and protects leave two fill and two
  write-back entries to demand fills, through flags registered one cycle
  ahead of S2.
- A schedule taken while the link was down was dropped without a count; it
  now counts in CR_ABORT_TIME.
- The receive side's event toggles were reset by the gearing restart while
  their engine-side copies were not, so a toggle standing at 1 gave a false
  event. The toggles and the framing queue are now reset with the engine
  side, through a reset synchronizer on the receive clock.
- CR_STALE ORed two events of one cycle; a second one is now held and
  counted a cycle later. CG_HOST_BAD had the same pattern for its three drop
  events and now merges them with two `event_merge` stages.
- RX_ER on a preamble byte or the SFD was ignored; it now drops the request
  as an FCS error.
- The PLL lock bits reached STATUS without a synchronizer, and PHASEDIR
  changed in the cycle of PHASESTEP. The lock bits pass `sync_bits`; the
  clock block sets PHASEDIR one engine cycle before PHASESTEP rises and holds
  PHASESTEP two cycles. The crossing check treats PLL lock and control pins
  as crossings.
- A crashed or absent hold or crossing report gave `result: met`; it is now
  a miss, and `flow/pnr.sh` fails on the exit code of every stage.

## Tests, on the old RTL and on 10edc54

| Test | Old RTL or scripts | 10edc54 |
|---|---|---|
| `tb_trigger_ba`, two schedules of the same 16 windows, schedule behind two ended exchanges at a drop | 21 checks fail: 28 BA reads of unprotected windows, 16 windows protected fewer than twice, CR_ABORT_TIME 0 | pass, 1,314 frames |
| `protect_through_build` | 11 checks fail: CG_OVF_INSTALLS 0, stations 8 to 15 sent with status 1 | CG_OVF_INSTALLS 8, every station OK; BA 2,048.9 ns after the closing record (listed known miss, lead 0.05 us) |
| `protect_two_builds_disable` | CR_BA_DISCARD 125 where 157 are due | pass |
| `schedule_queued_at_drop`, `schedule_queued_at_disable` | CR_ABORT_TIME 0 | pass |
| `tb_window_unit` phase 4, `stale_counts_meet` | CR_STALE 16 of 32; 37 against the model's 38 | pass |
| `tb_cache_demand`, records 40 cycles before to 320 cycles after the first protect | worst 1,048 to 2,426 cycles against 972, up to 9 prefetch fills ahead; with the demand-first queue alone 975, 1,021 and 1,228 cycles | worst 932 cycles, no prefetch fill ahead, seeds 1 to 3 |
| `link_tb` test 23, `link_loss_error_counts` | 8 errors; CR_CRC_ERR and CR_FRAMING_ERR read 2 after the retrain | pass |
| `tb_host` RX_ER on preamble, SFD, destination and FCS bytes | preamble and SFD requests answered, SCRATCH written | all four dropped and counted |
| `tb_host` CG_HOST_BAD events meeting in one cycle | 2 errors (seed 1), 4 (seed 3) | pass |
| `tb_host` lock lag, `tb_pll_step` | STATUS shows the previous cycle's locks; 11 errors, PHASEDIR set-up 0 | pass, set-up 11.1 ns |
| crossing check on the synthesized netlist | main's check: 0 unsynchronized; new check on main's netlist: 4 (PLL lock into STATUS) | 0 |
| `make flow-test` | 9 of the new cases fail on the old scripts | 52 of 52 |

The planted faults `tb_window_unit.stale`, `tb_trigger_ba.protect` and
`tb_trigger_ba.held` of `make window-test-fault` are caught (8 of 8 with the
older five), and `make host-fault` catches `rx_er` (7 of 7). The two gates
of the cache were switched off by hand in a copy: each fails
`make cache-demand` on seeds 1 to 3 (999 and 976 cycles); that check is not
a make target.

## Short suite

CI at 5f465e4 (the RTL of 10edc54 without the last link receiver change):
84 passed, 3 known misses, 322 s at seven cases at a time, 7 min 45 s in
all. `prefetch_during_eviction` passes now (radio 1's exchange 1 at
1,641.9 ns) and left the list. `lead_cold_windows_short` (lead 82 us,
below the 103.3 us minimum) starts its BAs 8.9 to 12.1 us after the closing
records, against 4.4 to 5.5 us before, so the testbench counts them missing;
it is listed. At the minimum lead, `lead_cold_windows` starts every BA 729
to 861 ns after its closing record.

## Full-length suite and release checks

`make tb-full TB_JOBS=3` at 10edc54 (166 s): `full_overload` passes 18 of
18 limits; `full_recipient` and `full_originator` meet 58 of 59 each, with
no late BA (worst 880 and 994 ns) and line reads at 396,000 and 399,000/s,
but demand fills at 106,000 and 113,000/s against the 100,000/s of the
specified miss load (94,500 and 97,000/s at d6bc139). Not traced: a prefetch
fill that a record finds before its command is sent counts as a demand fill,
and with two fill entries left to demand fills more prefetch fills are
likely still queued when their records arrive. Both are listed known
misses.

`make release RELEASE_SKIP="lint pins tb-short tb-full pnr-seeds bitstream"`
on a clean clone of 10edc54:

```
synth          met      53019 LUT4, 2268 CCU2C, 837 TRELLIS_DPR16X4, 34076 TRELLIS_FF, 123 DP16KD
coverage       met      coverage: 97.4 % of 2360 RTL lines, bar 90 %, met
netlist-smoke  met      netlist-smoke: netlist 10 passed, 0 failed, RTL 10 passed, 0 failed
fourstate      met      fourstate: PASS, 29 outputs known from 2.018 us to 252.018 us
checks-test    met
```

## Intermediate place and route of c72977e

A run of c72977e (the demand-first queue without the entry reserve) placed
and routed all four seeds: engine_clk 71.92 / 74.28 / 71.19 / 74.70 MHz,
sd_clk 146.78 / 140.75 / 140.39 / 142.13, hold and crossing checks pass.
rx_clk[0] missed on seed 1 at 149.19 MHz:

```
Source gen_radio[0].u_link_rx.line_mem_wr_data_..._Q_1.Q
Net    ...u_line.fe_gap_..._C[3] (34,71) -> ...         2.25 ns
Sink   gen_radio[0].u_link_rx.u_line.frame_good_LUT4_Z.D
Net    gen_radio[0].u_link_rx.u_line.frame_good (8,52) -> (25,68)  2.00 ns
Sink   gen_radio[0].u_link_rx.status_toggle_TRELLIS_FF_Q_CE_LUT4_Z.D
1.12 ns logic, 5.59 ns routing
```

The end-of-frame decode reached the toggle enables in one cycle, and the
toggles, now on a reset of their own, were placed away from the decode.
10edc54 registers the three frame-end events before their toggles;
`link_rx` alone then reaches 213.40 MHz on rx_clk (207.21 at 12f9f6c). A
second run started at 5f465e4 was stopped in placement for this change.

## Place and route of 10edc54

`make release RELEASE_SKIP="lint pins tb-short tb-full coverage netlist-smoke
fourstate checks-test" PNR_JOBS=4 PNR_TIMEOUT=240m` on a clean clone of
10edc54, placement and routing from 01:39 to about 03:00 UTC beside
simulations, no limit lifted and no allow-fail or allow-unconstrained
option. Utilization of seed 1: 64,683 COMB (77 %), 33,960 FF (40 %). Router1
took 3,657 / 3,307 / 3,197 / 3,375 s on seeds 1, 11, 23 and 37 (4,865 to
5,076 s at 8cfee64).

```
clock              target      seed 1     seed 11     seed 23     seed 37
tx_clk_left        150.00      196.31      179.12      183.86      192.16
tx_clk_right       150.00      178.86      163.91      185.22      184.03
engine_clk          90.00     75.10 F     76.04 F     68.63 F     76.12 F
sd_clk             133.33      138.81      140.39      147.43      133.56
rx_clk[0]          150.00      197.32      153.70      164.07      184.37
rx_clk[1]          150.00      204.83      204.33      209.34      209.91
rx_clk[2]          150.00      176.83      170.74      162.84      175.22
rx_clk[3]          150.00      193.05      182.75      187.86      201.69
rgmii_rxc          125.00      165.04      173.04      179.34      177.24
hold check                       pass        pass        pass        pass
cdc check                        pass        pass        pass        pass
result                         missed      missed      missed      missed
seeds meeting every clock: 0 of 4 (committed seed met: 0)
```

| Clock | 8cfee64, seeds 1/11/23/37 | 10edc54, seeds 1/11/23/37 |
|---|---|---|
| engine_clk | 73.68 / 74.67 / 73.12 / 74.61 | 75.10 / 76.04 / 68.63 / 76.12 |
| sd_clk | 135.21 / 132.61 / 144.65 / 137.65 | 138.81 / 140.39 / 147.43 / 133.56 |
| rx_clk, lowest of four | 170.94 / 170.36 / 165.84 / 180.60 | 176.83 / 153.70 / 162.84 / 175.22 |
| tx_clk, lower side | 181.95 / 181.85 / 164.55 / 182.78 | 178.86 / 163.91 / 183.86 / 184.03 |
| rgmii_rxc | 171.50 / 165.32 / 156.13 / 162.92 | 165.04 / 173.04 / 179.34 / 177.24 |
| router1, s | 5,056 / 5,076 / 4,865 / 4,976 | 3,657 / 3,307 / 3,197 / 3,375 |

Every clock but the engine clock is met on every seed, sd_clk on seed 37
with 0.09 ns to spare. The engine clock misses on all four. Its worst
paths all lie in the cache, with 2.56 to 2.84 ns of logic and 10.4 to
11.7 ns of routing:

```
seed 1   u_cache.s5_row_sel -> u_cache.s6_search              2.56 ns logic, 10.76 ns routing
seed 11  u_cache dir_waddr (S1d) -> u_cache.s3                2.73 ns logic, 10.42 ns routing
seed 23  u_cache.d_act (S2 decision) -> u_cache.act_q LSR     2.84 ns logic, 11.73 ns routing
seed 37  u_cache.d_act (S2 decision) -> u_cache.s3            2.73 ns logic, 10.40 ns routing
```

Seed 23's path ends at the line engine's action register, which the
demand-first queue feeds; the other three are the S1d to S3 and S5 to S6
paths of the earlier runs. The hold and crossing checks ran and passed on
every seed, the crossing check now with the PLL lock and phase step pins as
crossings. The bitstream item packed seed 1 (timing missed). The placement
picture is runs/2026-12-25-pnr-10edc54-seed1.png.

Not run in this record: lint and the pin check in the release run (both run
in CI at 10edc54), the session cache alone out of context on more than one
seed (71.56 MHz on seed 1 after the mends, 75.77 MHz at 12f9f6c), the
cache's level check and the protocol models.
