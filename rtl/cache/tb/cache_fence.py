# Session cache fence, run by nextpnr before placement

import os
import re

# Fence the front end and the decision of the cache (S0 to S2, record_plan,
# the directory, the line engine, the hot header and overflow header
# memories) into one box around the block RAM row at y 46. A second box can
# take the decision core (S1d, S2, the directory and the line engine) on its
# own. Both can be moved for a trial with CACHE_FENCE="x0 y0 x1 y1" and
# CACHE_FENCE_CORE (empty for no core box).
boxes = {"cache_front": (52, 8, 104, 58), "cache_core": None}
for region, variable in (("cache_front", "CACHE_FENCE"), ("cache_core", "CACHE_FENCE_CORE")):
    if variable in os.environ:
        values = os.environ[variable].split()
        boxes[region] = tuple(int(value) for value in values) if values else None

# Registers and memories that start each fence, by name inside u_cache
patterns = {
    "cache_core": re.compile(r"u_cache\.(u_line_engine|u_dir|s1d_|s2_|dir_|ovf_|d_|act_)"),
    "cache_front": re.compile(
        r"u_cache\.(u_arbiter|u_plan|u_line_engine|u_dir|u_ovf_hdr|g_hdr|grant|s0_|s1[a-d]?_|s2_|dir_|ovf_|d_|act_)"),
}

# The pybind11 iterators of nextpnr have no __iter__, so only plain for loops
# can walk cells, ports and users, never comprehensions.


def fail(message):
    print(f"cache fence: ERROR {message}", flush=True)
    raise SystemExit(1)


cells = {}
for name, cell in ctx.cells:
    cells[name] = cell

# Start from the matching flip-flops, LUT RAM and block RAM
regions = [region for region in ("cache_core", "cache_front") if boxes[region] is not None]
owner = {}
for name, cell in cells.items():
    clocked = cell.type in ("TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")
    if cell.type == "TRELLIS_COMB":
        for port_name, port in cell.ports:
            if port_name == "WCK" and port.net is not None:
                clocked = True
    if not clocked:
        continue
    for region in regions:
        if patterns[region].match(name):
            owner[name] = region
            break
if not owner:
    fail("no register of the cache front end found")

# Take in the logic whose outputs reach only fenced cells of one box
changed = True
while changed:
    changed = False
    for name, cell in cells.items():
        if cell.type != "TRELLIS_COMB" or name in owner:
            continue
        found = set()
        used = False
        for port_name, port in cell.ports:
            if not str(port.type).endswith("PORT_OUT") or port.net is None or port_name == "FCO":
                continue
            for user in port.net.users:
                used = True
                found.add(owner.get(user.cell.name))
        if used and len(found) == 1 and None not in found:
            owner[name] = found.pop()
            changed = True

# Keep carry chains whole
stack = [name for name in owner if cells[name].type == "TRELLIS_COMB"]
while stack:
    name = stack.pop()
    for port_name, port in cells[name].ports:
        if port_name not in ("FCI", "FCO") or port.net is None:
            continue
        neighbours = [port.net.driver.cell]
        for user in port.net.users:
            neighbours.append(user.cell)
        for neighbour in neighbours:
            if neighbour is not None and neighbour.type == "TRELLIS_COMB" and neighbour.name not in owner:
                owner[neighbour.name] = owner[name]
                stack.append(neighbour.name)

# Constrain the fenced cells
for region in regions:
    x0, y0, x1, y1 = boxes[region]
    ctx.createRectangularRegion(region, x0, y0, x1, y1)
    counts = {}
    for name in sorted(owner):
        if owner[name] == region:
            ctx.constrainCellToRegion(name, region)
            counts[cells[name].type] = counts.get(cells[name].type, 0) + 1
    if not counts:
        fail(f"nothing to place in {region}")
    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()))
    print(f"cache fence: {region} {summary} in x {x0}-{x1}, y {y0}-{y1}", flush=True)
