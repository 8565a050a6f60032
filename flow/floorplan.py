# Receive floorplan and edge clock plan, run by nextpnr before placement

import re

# Fence the receive clock domain of every radio beside its bank: the flip-flops
# on rx_clk[r], the LUT RAM and block RAM written on it, and the logic whose
# every output stays in that domain. The regions take the block RAM row at
# y 46, which lies between the radio banks of each side.
regions = {
    0: (1, 30, 34, 46),
    1: (1, 46, 34, 62),
    2: (92, 30, 125, 46),
    3: (92, 46, 125, 62),
}

# Plan of the edge clocks per bank, as the CLKDIVF of each receive link needs
# the index of its own edge clock and the two dividers of a side differ
edge_clock_plan = {
    "u_io.g_rx[0].eclk": (7, 0), "tx_eclk[0]": (7, 1),
    "tx_eclk[1]": (6, 0), "u_io.g_rx[1].eclk": (6, 1),
    "u_io.g_rx[2].eclk": (2, 0), "tx_eclk[2]": (2, 1),
    "tx_eclk[3]": (3, 0), "u_io.g_rx[3].eclk": (3, 1),
}

# The pybind11 iterators of nextpnr have no __iter__, so only plain for loops
# can walk cells, ports and users, never comprehensions.


def fail(message):
    print(f"floorplan: ERROR {message}", flush=True)
    raise SystemExit(1)


# Check the edge clock plan on the packed buffers
found = {}
for name, cell in ctx.cells:
    if cell.type == "TRELLIS_ECLKBUF":
        match = re.match(r"(.*)\$eclk(\d)_(\d)\$buffer$", name)
        if not match:
            fail(f"edge clock buffer {name} not parsed")
        found[match.group(1)] = (int(match.group(2)), int(match.group(3)))
for net, (bank, index) in edge_clock_plan.items():
    if net not in found:
        fail(f"edge clock {net} was not promoted")
    if found[net] != (bank, index):
        fail(f"edge clock {net} on bank {found[net][0]} ECLK{found[net][1]}, planned bank {bank} ECLK{index}")
    print(f"floorplan: edge clock {net} on bank {bank} ECLK{index}")
extra = sorted(set(found) - set(edge_clock_plan))
if extra:
    fail(f"edge clocks outside the plan: {', '.join(extra)}")

clock_ports = {"TRELLIS_FF": ("CLK",), "TRELLIS_COMB": ("WCK",), "TRELLIS_RAMW": ("WCK",),
               "DP16KD": ("CLKA", "CLKB")}


def root_name(net):
    # Step back through the primary clock buffer to the net the LPF names
    name = net.name
    if name.startswith("$glbnet$"):
        name = name[len("$glbnet$"):]
    driver = net.driver.cell
    if driver is not None and driver.type == "DCCA":
        for port_name, port in driver.ports:
            if port_name == "CLKI" and port.net is not None:
                return port.net.name
    return name


# Find the sinks of every receive clock
fenced = {r: set() for r in regions}
clocks = {f"rx_clk[{r}]": r for r in regions}
for name, cell in ctx.cells:
    ports = clock_ports.get(cell.type)
    if not ports:
        continue
    for port_name, port in cell.ports:
        if port_name in ports and port.net is not None:
            radio = clocks.get(root_name(port.net))
            if radio is not None:
                fenced[radio].add(name)

# Take in the logic whose outputs reach only fenced cells of one radio
cells = {}
for name, cell in ctx.cells:
    cells[name] = cell
owner = {name: r for r, names in fenced.items() for name in names}
changed = True
while changed:
    changed = False
    for name, cell in cells.items():
        if cell.type != "TRELLIS_COMB" or name in owner:
            continue
        radios = set()
        used = False
        for port_name, port in cell.ports:
            if not str(port.type).endswith("PORT_OUT") or port.net is None or port_name == "FCO":
                continue
            for user in port.net.users:
                used = True
                radios.add(owner.get(user.cell.name, -1))
        if used and len(radios) == 1 and -1 not in radios:
            radio = radios.pop()
            owner[name] = radio
            fenced[radio].add(name)
            changed = True

# Keep carry chains whole
for radio in regions:
    stack = [name for name in fenced[radio] if cells[name].type == "TRELLIS_COMB"]
    while stack:
        cell = cells[stack.pop()]
        for port_name, port in cell.ports:
            if port_name not in ("FCI", "FCO") or port.net is None:
                continue
            neighbours = [port.net.driver.cell]
            for user in port.net.users:
                neighbours.append(user.cell)
            for neighbour in neighbours:
                if neighbour is not None and neighbour.type == "TRELLIS_COMB" and neighbour.name not in owner:
                    owner[neighbour.name] = radio
                    fenced[radio].add(neighbour.name)
                    stack.append(neighbour.name)

# Constrain every fenced cell to its region
for radio, (x0, y0, x1, y1) in regions.items():
    region = f"radio{radio}_receive"
    ctx.createRectangularRegion(region, x0, y0, x1, y1)
    counts = {}
    for name in sorted(fenced[radio]):
        ctx.constrainCellToRegion(name, region)
        counts[cells[name].type] = counts.get(cells[name].type, 0) + 1
    if counts.get("TRELLIS_FF", 0) == 0:
        fail(f"no flip-flop found on rx_clk[{radio}]")
    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()))
    print(f"floorplan: rx_clk[{radio}] {summary} in x {x0}-{x1}, y {y0}-{y1}", flush=True)

# Keep the engine's flip-flops out of the fences. The flip-flops of one logic
# tile share a clock and a set/reset signal in nextpnr's ECP5 model, so a
# tile that holds one engine flip-flop takes no receive flip-flop, and ripping
# up a single cell never frees it. With the engine spread into the fences the
# strict legaliser of the heap placer was left with a few tiles for the
# receive flip-flops, which then displaced one another without end. LUTs of
# other units may still use the fences. A radio's transmit flip-flops join
# its fence because they feed the output gearing at its pins, and so do the
# flip-flops fed directly by a fenced cell (the synchronizers and the first
# registers of the receive engine), to keep those paths short.
#
# Every flip-flop gets a region. The annealer of nextpnr 0.11.1 checks the
# region of the moved cell only, not of the cell it swaps with, so a free
# flip-flop in a fence could push an engine flip-flop into the fence, and
# the annealer then searched the fence for a legal site without end.
def in_fence(loc):
    for x0, y0, x1, y1 in regions.values():
        if x0 <= loc.x <= x1 and y0 <= loc.y <= y1:
            return True
    return False


def clock_of(cell):
    for port_name, port in cell.ports:
        if port_name == "CLK" and port.net is not None:
            return root_name(port.net)
    return None


def radio_of(name):
    match = re.match(r"gen_radio\[(\d)\]\.", name)
    return int(match.group(1)) if match else None


def fence_feeding(cell):
    for port_name, port in cell.ports:
        if port_name in ("DI", "M") and port.net is not None and port.net.driver.cell is not None:
            radio = owner.get(port.net.driver.cell.name)
            if radio is not None:
                return radio
    return None


# Build the flip-flop region from a one-tile rectangle and every flip-flop
# site outside the fences, as the Python API has no empty region
core = "core_flipflops"
ctx.createRectangularRegion(core, 60, 10, 60, 10)
sites = 0
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "TRELLIS_FF" and not in_fence(ctx.getBelLocation(bel)):
        ctx.addBelToRegion(core, bel)
        sites += 1

# Constrain the other flip-flops to it or to a fence
kept_out = transmit = fed = 0
for name, cell in cells.items():
    if cell.type != "TRELLIS_FF" or name in owner:
        continue
    radio = fence_feeding(cell)
    if radio is not None:
        fed += 1
    elif radio_of(name) is not None and clock_of(cell) in ("tx_clk_left", "tx_clk_right"):
        radio = radio_of(name)
        transmit += 1
    if radio is not None:
        ctx.constrainCellToRegion(name, f"radio{radio}_receive")
        continue
    ctx.constrainCellToRegion(name, core)
    kept_out += 1
print(f"floorplan: {kept_out} other flip-flops kept to {sites} sites outside the fences, "
      f"{transmit} transmit flip-flops and {fed} flip-flops fed by a fence put in the fences", flush=True)
