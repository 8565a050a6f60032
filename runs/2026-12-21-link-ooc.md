# Link transmitter out of context

`link_tx` is synthesized alone with `synth_ecp5 -nowidelut` and placed and
routed with `nextpnr-ecp5 --85k --speed 8 --package CABGA381 --out-of-context`
against 200 MHz on `tx_clk` and 120 MHz on `engine_clk`. The figures below
come from `make -f mk/link.mk link-timing link-timing-seeds` (seeds 1 to 3
side by side on one netlist) and, for the first row, from the same commands
run by hand on the sources before the change.

## Block RAM clock-to-output

The transmit clock missed 200 MHz on every seed. Seed 1 before the change:

    Info:   clk-to-q  4.26  4.26 Source u_ba_queue.mem.0.0.DOB7
    Info:    routing  1.57  5.83 Net ba_rd_data[25] (51,22) -> (51,8)
    Info:      setup  0.00  5.83 Source ba_rd_q_TRELLIS_FF_Q_25.M

Yosys maps an inferred memory to DP16KD without the block's output register,
so the queue read data paid the unregistered clock-to-output. The queues now
use `bram_2clk_outreg`, which instantiates DP16KD with REGMODE OUTREG. The
output register takes the place of the fabric register that followed the
block, so the framer still reads two cycles ahead. With only that change the
transmit clock reached 164.6, 180.0 and 169.9 MHz on seeds 1 to 3, and the
critical path became the frame decision driving the read enable across the
die:

    Info:      logic  0.18  4.22 Source u_ba_queue.g_block.u_ram.rd_en_LUT4_Z.F
    Info:    routing  1.60  5.82 Net ba_rd_en (45,4) -> (35,22)
    Info:      setup  0.26  6.08 Source u_ba_queue.g_block.u_ram.u_ram.CEB

## Registered read controls

The read enable and word of each queue now come from flip-flops set one
cycle ahead. Word 1 is set up on the decision and words 2 to 7 from the byte
count. Word 0 is needed in the cycle of the decision itself, so each queue
reads its word 0 in every cycle in which it holds a frame and its own frame
in progress does not need the held read data. A queue counts as holding a
frame one cycle after it shows one, which is when that read starts. The
critical path is now fabric logic of the frame choice, seed 1:

    Info:   clk-to-q  0.40  0.40 Source leave_LUT4_A_1_Z_..._TRELLIS_FF_DI.Q
    Info:      logic  0.33  2.17 Source $nextpnr_CCU2C_19$CCU2_COMB0.F
    Info:      logic  0.18  3.69 Source retry_avail_LUT4_D_Z_LUT4_Z_1.F
    Info:      logic  0.18  4.72 Source retry_rd_word_TRELLIS_FF_Q_DI_LUT4_Z_1.F
    Info:      setup  0.00  4.84 Source retry_rd_word_TRELLIS_FF_Q.DI
    Info: 1.67 ns logic, 3.16 ns routing

It runs from the status age compare (a carry chain) through the frame choice
into the read word register, with 0.16 ns to spare at 200 MHz.

## Result

| `link_tx` | tx_clk seed 1 / 2 / 3 | engine_clk seed 1 / 2 / 3 | LUT4 | FF | DP16KD |
|---|---|---|---|---|---|
| Before | 171.5 / 168.0 / 155.3 MHz | 184.0 / 153.5 / 174.1 MHz | 868 | 999 | 2 |
| Output register only | 164.6 / 180.0 / 169.9 MHz | 173.1 / 172.4 / 168.9 MHz | 866 | 931 | 2 |
| Output register, registered read controls | 206.8 / 216.4 / 211.4 MHz | 194.7 / 195.4 / 191.5 MHz | 877 | 941 | 2 |

The last row is the committed RTL. The same logic before three read-control
signals were renamed gave 215.3, 215.4 and 207.7 MHz, which shows how much
the figures move with the mapping alone.

The yosys JSON of `link_tx` holds two DP16KD cells with REGMODE_B OUTREG,
which the `link-timing` netlist step checks. `link_rx` is unchanged in its
netlist and reaches 216.9 MHz on `rx_clk` and 153.0 MHz on `engine_clk` with
seed 1. A first version of the frame FIFO that kept the inferred memory in
one generate block mapped `link_rx` slightly differently (110 instead of 113
CCU2C) and that netlist reached only 189.2 MHz on `rx_clk` with seed 1, so
the inferred memory is split in two blocks that map exactly as before.

`make -f mk/link.mk link-test` (lint, the wrapper testbench in Icarus and
Verilator, the loopback testbench) and `link-test-fault` pass. The longest
status interval seen by the testbench is 4035 cycles, against 4032 before,
because a frame is chosen one cycle after its queue shows it.

Not run: hold-time figures, the receive clock on seeds 2 and 3, and the full
top level, which does not exist yet.
