# I/O and clock plan on the device

`make io-plan` synthesizes `lipper_clocks` and `lipper_io` inside the wrapper
`io_plan_top` (full top-level port list, a little logic per domain), checks the
LPF against the netlist, and places and routes it with
`nextpnr-ecp5 --85k --speed 8 --package CABGA381 --lpf constraints/lipper.lpf`.
A post-route script compares the site of every PLL, ECLKSYNCB and CLKDIVF with
the plan and fails on any net that has sinks but no routing.

## Edge clock indices

The first place-and-route failed in packing:

    Info: Promoted 'tx_eclk[0]' to bank 7 ECLK0.   (and likewise banks 6, 2, 3)
    Info: Promoted 'u_io.g_rx[0].eclk' to bank 7 ECLK1.   (and likewise banks 6, 2, 3)
    ERROR: failed to route bank 2 ECLK1 to X126/Y46/CLKDIV1.CLKI

nextpnr numbers the two edge clocks of a bank in the order in which it visits
the I/O logic cells, which is the reverse of their creation, and a CLKDIVF must
sit at the index of its edge clock. The output cells are created after the
receive cells (whose DELAYF is packed first), so every transmit clock took
ECLK0, every receive clock ECLK1, and both receive dividers of a side wanted
CLKDIV1. nextpnr has no attribute for the index. The fix passes the three
transmit outputs of radios 0 and 2 through zero-tap DELAYG cells, so their
output cells are created in the delay pass before the receive cells of banks 7
and 2.

| Bank | Before: ECLK0 / ECLK1 | After: ECLK0 / ECLK1 | CLKDIVF after |
|---|---|---|---|
| 7 | transmit / radio 0 | radio 0 / transmit | X0/Y46/CLKDIV0 |
| 6 | transmit / radio 1 | transmit / radio 1 | X0/Y46/CLKDIV1 |
| 2 | transmit / radio 2 | radio 2 / transmit | X126/Y46/CLKDIV0 |
| 3 | transmit / radio 3 | transmit / radio 3 | X126/Y46/CLKDIV1 |

## Reference on a primary clock

Driving PLLs B, C and D from `clk_25m` through a DCCA placed, routed and ended
with "Program finished normally", but a post-route query showed
`NET u_clocks.ref_clk users 3 wires 0`: the three CLKI pins were never routed.
The DCCA was removed. PLL A takes the reference from its dedicated pin
(`JREFCLK0_3` to `CLKI_PLL` in the routing), the other three over fabric
routing. The post-route check now fails on any unrouted net.

## Result

From `build/io/plan/nextpnr.log` of the final run:

    Info: Promoted 'u_io.g_rx[0].eclk' to bank 7 ECLK0.
    Info: Promoted 'tx_eclk[0]' to bank 7 ECLK1.
    Info: Promoted 'tx_eclk[1]' to bank 6 ECLK0.
    Info: Promoted 'u_io.g_rx[1].eclk' to bank 6 ECLK1.
    Info: Promoted 'u_io.g_rx[2].eclk' to bank 2 ECLK0.
    Info: Promoted 'tx_eclk[2]' to bank 2 ECLK1.
    Info: Promoted 'tx_eclk[3]' to bank 3 ECLK0.
    Info: Promoted 'u_io.g_rx[3].eclk' to bank 3 ECLK1.
    Info:              EHXPLLL:       4/      4   100%
    Info:              CLKDIVF:       4/      4   100%
    Info:            ECLKSYNCB:       8/     10    80%
    Info:      TRELLIS_ECLKBUF:       8/      8   100%
    Info:                 DCCA:      10/     56    17%
    Info:              IOLOGIC:      20/    224     8%
    Info:             SIOLOGIC:      64/    141    45%
    clock_plan: PASS 16 placements checked
    clock_plan: 0 nets with sinks and no routing
    io-plan: nextpnr exit 0

The PLLs sit at EHXPLL_UL, UR, LL and LR as planned and nextpnr reported no
VCO outside 400 to 800 MHz. The transmit PLL feedback is routed from
ECLKSYNC1 of bank 7 (bank 2) to CLKFB, and CLKOP reaches the edge clock
synchronizers of both banks of its side. All 96 SDRAM registers went into the
I/O cells (the DQ cells show input, output and tristate registers, the last
one set). The log has no warnings.

| Clock | Constraint (MHz) | Routed Fmax (MHz) |
|---|---|---|
| engine_clk | 90 | 137.4 |
| sd_clk | 133.33 | 224.0 |
| rx_clk[0..3] | 150 | 371.8 to 401.8 |
| tx_clk_left, tx_clk_right | 150 | 392.0, 420.5 |
| host_clk (rgmii_rxc) | 125 | 224.5 |

These figures cover only the wrapper's small logic. The 300 MHz edge clocks,
the pad paths and the delays of the primary clock trees are not timed by
nextpnr (it reports zero delay for global nets), so the interface budgets rest
on hand calculations with assumed figures. The run was not repeated on other
seeds, and the rule that gives the edge clock indices depends on the packing
order of this nextpnr version (0.11.1); the post-route check catches a change.
