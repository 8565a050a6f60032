# SDRAM subsystem and host port out-of-context timing

`make sdram-timing` and `make host-timing` were run on the RTL of the commit
that adds this record. Each runs `synth_ecp5 -nowidelut` and
`nextpnr-ecp5 --85k --speed 8 --package CABGA381 --out-of-context` on seeds 1
and 2 with the default heap placer. The targets are 177 MHz for `sdram_clk`,
167 MHz for `host_clk` and 120 MHz for `engine_clk` in both units, each a
third above the clock. The
"before" column is the RTL of 0d7213c, run with that commit's make targets
(175 MHz for `sdram_clk`, 165 MHz for `host_clk`, default seed), and seed 2
of the same RTL with the same targets.

The place and route of 58f097c gave `sd_clk` 129 to 140 MHz against
133.33 MHz in the full design, with the worst path in the refresh issue
logic. Out of context the controller reached 166.5 MHz. It now reaches
203.1 and 190.3 MHz, above the 177 MHz aim on both seeds. The engine sides of
both units were already above 120 MHz and stay there. The host port's
`host_clk` missed 165 MHz on seed 1 before and now passes on both seeds.

| Clock | Before, seed 1 / 2 (MHz) | After, seed 1 / 2 (MHz) | Target |
|---|---|---|---|
| SDRAM `sdram_clk` | 166.47 / 175.78 | 203.05 / 190.33 | 177 |
| SDRAM `engine_clk` | 152.53 / 160.15 | 170.44 / 172.09 | 120 |
| host `engine_clk` | 136.95 / 144.13 | 142.19 / 142.55 | 120 |
| host `host_clk` | 134.34 / 173.94 | 178.83 / 184.98 | 167 (165 before) |

| Resources | SDRAM before | SDRAM after | host before | host after |
|---|---|---|---|---|
| LUT4 | 1,362 | 1,434 | 3,192 | 3,193 |
| TRELLIS_FF | 1,971 | 2,031 | 2,818 | 3,083 |
| DP16KD | 4 | 4 | 3 | 3 |

The synthesis logs map the fill buffers through `$__PDPW16KD_`. The
write-back buffers and the host buffers are the DP16KD instances of
`bram_2clk_outreg`.

## Worst paths and what was changed

Each row is one routed run of the SDRAM subsystem on seeds 1 and 2, and the
change of a row was made after reading the path of the row above.

| Run | Change | sdram_clk (MHz) | Worst path |
|---|---|---|---|
| 0 | none (0d7213c) | 166.5 (seed 1) | current bank into the bank-indexed wait flags, the column, precharge, refresh and activate priority chain, into the load enables of the wait counters, 6 LUT levels, 1.48 ns logic and 4.53 ns routing |
| 1 | the choice of the next cycle made from registered "soon" flags and registered, dropped after any issue; one tRCD wait for the current bank; one-hot banks | 183.8 / 182.0 | not read; the pair resets were added before the next run |
| 2 | pair resets and replay added | 188.0 / 169.4 | queue counts, class choice and the 12-way queue read into the transfer registers |
| 3 | head of the chosen queue registered, used only after a cycle without queue change | 173.9 / 187.9 | command class into the queue write enables |
| 4 | command class one-hot, one write enable per queue | 189.0 / 191.5 | |
| 5 | command FIFO space registered so `cmd_ready` leaves from flops | 171.9 / 184.1 | queue counts into the class choice and the queue read into the registered head |
| 6 | one registered "filled" flag per queue, head of each queue read before the class mux | 203.1 / 190.3 | ECC row counts into the completion record (seed 1 and 2) |

The last routed path of `sdram_clk`, seed 2:

    Info: Critical path report for clock 'sdram_clk' (posedge -> posedge):
    Info:   clk-to-q  0.40  0.40 Source u_ctrl.fill_wr_addr_TRELLIS_FF_Q_1.Q
    Info:      logic  0.18  1.21 Source u_ctrl.sum_corr_CCU2C_S1_1_B0_LUT4_Z_D_LUT4_Z.F
    Info:      logic  0.35  3.83 Source u_ctrl.sum_uncorr_CCU2C_S1$CCU2_COMB0.FCO
    Info:      logic  0.18  5.14 Source u_cpl_fifo.wr_data_LUT4_Z_28_C_TRELLIS_FF_Q_DI_LUT4_Z.F
    Info:      setup  0.00  5.25 Source u_cpl_fifo.wr_data_LUT4_Z_28_C_TRELLIS_FF_Q.DI
    Info: 1.80 ns logic, 3.46 ns routing

The scheduler change lets at most one command go every other cycle and keeps
other commands out of the cycle before a column command falls due, so the
bursts of a line stay seamless. The unit testbench measured the same
streaming rate as before (557.2 ns per line, 897,000 swaps/s). A single
write-back takes 756 ns from command to completion instead of 733 ns, and a
single demand fill 833 ns instead of 822 ns, because the ACTIVE waits for the
registered choice.

The SDRAM engine side is limited by the fill buffer's block RAM read without
its output register (4.26 ns clock to output) into the row assembly, 170 MHz.
In the host port the engine clock is limited by the counter block's 32-bit
sum of a pending count and the stored counter (7.0 ns). `host_clk` was
limited by the receive MAC's frame judgement, the length compares and the
word count compare into the descriptor register (7.4 ns on seed 1 before).
The judgement flags are now registered in the cycle after the frame ends,
which the MAC already spent on the CRC compare, so a frame's result comes
at the same cycle as before. The worst `host_clk` path is now the buffer
room sum in the receive MAC, 5.59 ns on seed 1.

## Ports

OOC timing does not see paths that cross the unit boundary. On the engine
side the SDRAM subsystem's `cmd_ready` was a FIFO level compare through a
gray-to-binary conversion and is now from flops. `wb_row_ready` and
`fill_row_ready` are one gate of flops, and the completion and fill row
outputs are registers. The host port now registers its 80 event inputs and
16 level inputs at the port, and the open header's high-water SN is
registered when SESS_WINSTART is written instead of subtracted on the
request path. The remaining inputs go into one or two gates before a
register.

## Not checked or not met

- Only seeds 1 and 2 were run. The full design was not placed and routed
  with these changes.
- The "before" figures of seed 1 were taken with nextpnr's default seed, as
  the make targets of 0d7213c ran it. Its SDRAM figures equal those listed
  for seed 1 in the unit document of that commit.
