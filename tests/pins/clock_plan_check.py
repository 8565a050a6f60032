# Clock plan check, run by nextpnr-ecp5 --post-route

# Planned sites of the clock primitives
PLAN = {
    "u_clocks.g_tx_pll[0].u_pll": "X1/Y4/EHXPLL_UL",
    "u_clocks.g_tx_pll[1].u_pll": "X125/Y4/EHXPLL_UR",
    "u_clocks.u_engine_pll": "X2/Y94/EHXPLL_LL",
    "u_clocks.u_sd_pll": "X124/Y94/EHXPLL_LR",
    "u_io.g_rx[0].u_eclksync": "X0/Y46/ECLKSYNC0_BK7",
    "u_io.g_rx[1].u_eclksync": "X0/Y47/ECLKSYNC1_BK6",
    "u_io.g_rx[2].u_eclksync": "X126/Y46/ECLKSYNC0_BK2",
    "u_io.g_rx[3].u_eclksync": "X126/Y47/ECLKSYNC1_BK3",
    "u_clocks.g_tx_pll[0].g_eclk[0].u_eclksync": "X0/Y46/ECLKSYNC1_BK7",
    "u_clocks.g_tx_pll[0].g_eclk[1].u_eclksync": "X0/Y47/ECLKSYNC0_BK6",
    "u_clocks.g_tx_pll[1].g_eclk[0].u_eclksync": "X126/Y46/ECLKSYNC1_BK2",
    "u_clocks.g_tx_pll[1].g_eclk[1].u_eclksync": "X126/Y47/ECLKSYNC0_BK3",
    "u_io.g_rx[0].u_clkdiv": "X0/Y46/CLKDIV0",
    "u_io.g_rx[1].u_clkdiv": "X0/Y46/CLKDIV1",
    "u_io.g_rx[2].u_clkdiv": "X126/Y46/CLKDIV0",
    "u_io.g_rx[3].u_clkdiv": "X126/Y46/CLKDIV1",
}

failures = []

# Compare placed sites with the plan
for cell, site in sorted(PLAN.items()):
    if cell not in ctx.cells:
        failures.append(f"{cell} is not in the design")
        continue
    placed = ctx.cells[cell].bel
    placed = "unplaced" if placed is None else str(placed)
    state = "ok  " if placed == site else "FAIL"
    print(f"clock_plan: {state} {cell} at {placed}, planned {site}")
    if placed != site:
        failures.append(f"{cell} placed at {placed}, planned {site}")

# Find nets with sinks but no routing
unrouted = 0
for name, net in ctx.nets:
    if net.driver.cell is None or len(net.users) == 0:
        continue
    if len(net.wires) == 0:
        unrouted += 1
        failures.append(f"net {name} has {len(net.users)} sinks and no routing")
print(f"clock_plan: {unrouted} nets with sinks and no routing")

for f in failures:
    print(f"clock_plan: FAIL {f}")
print(f"clock_plan: {'FAIL' if failures else 'PASS'} {len(PLAN)} placements checked")
if failures:
    raise SystemExit(1)
