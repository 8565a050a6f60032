#!/usr/bin/env python3
"""Receive clock cell names in a link_rx netlist

Sorts every cell of a synthesized link_rx (Yosys JSON) into the rx_clk or
the engine_clk domain and checks that every rx_clk cell carries one of the
given name prefixes. Engine cells that carry one are listed and counted but
pass, because Yosys names some cells after a neighbour's name, so a region
held by these prefixes also takes them in. A flip-flop or block RAM port belongs
to the domain of its clock. A LUT or carry cell belongs to a domain when
every register it drives, through other LUTs, is of that domain; cells that
drive both domains or only ports are listed but not judged.

Usage: check_rx_domains.py NETLIST.json PREFIX [PREFIX ...]
"""
import json
import sys
from collections import defaultdict

CLOCK_PINS = {"TRELLIS_FF": "CLK", "DP16KD": "CLKA"}


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: check_rx_domains.py NETLIST.json PREFIX [PREFIX ...]")
    netlist, prefixes = sys.argv[1], tuple(sys.argv[2:])
    with open(netlist) as f:
        design = json.load(f)
    module = design["modules"].get("link_rx")
    if module is None:
        sys.exit(f"check_rx_domains: no module link_rx in {netlist}")

    clocks = {}
    for name in ("rx_clk", "engine_clk"):
        port = module["ports"].get(name)
        if port is None:
            sys.exit(f"check_rx_domains: no port {name}")
        clocks[port["bits"][0]] = "rx" if name == "rx_clk" else "engine"

    # Map each net to the cells that read it
    readers = defaultdict(list)
    cells = module["cells"]
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input":
                for bit in bits:
                    if isinstance(bit, int):
                        readers[bit].append((name, pin))

    # Registers and block RAM ports take the domain of their clock
    domain = {}
    for name, cell in cells.items():
        pin = CLOCK_PINS.get(cell["type"])
        if pin is None:
            continue
        clock = cell["connections"][pin][0]
        if clock not in clocks:
            sys.exit(f"check_rx_domains: {name} has an unknown clock")
        domain[name] = {clocks[clock]}
        if cell["type"] == "DP16KD":
            domain[name] = {"rx", "engine"}

    # Combinational cells take the domains of the registers they drive
    def sinks(name, seen):
        if name in domain:
            return domain[name]
        if name in seen:
            return set()
        seen.add(name)
        found = set()
        cell = cells[name]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) != "output":
                continue
            for bit in bits:
                for reader, reader_pin in readers.get(bit, []):
                    if cells[reader]["type"] == "DP16KD":
                        # In the 36-bit mode both DIA and DIB carry write data
                        side = "A" if reader_pin.startswith("DI") else reader_pin.rstrip("0123456789")[-1]
                        found.add(clocks[cells[reader]["connections"]["CLK" + side][0]])
                    else:
                        found |= sinks(reader, seen)
        return found

    judged = {"rx": [], "engine": []}
    unjudged = 0
    for name, cell in cells.items():
        if cell["type"] == "DP16KD":
            continue
        kinds = domain.get(name) or sinks(name, set())
        if len(kinds) == 1:
            judged[next(iter(kinds))].append(name)
        else:
            unjudged += 1

    rx_outside = [n for n in judged["rx"] if not n.startswith(prefixes)]
    engine_inside = [n for n in judged["engine"] if n.startswith(prefixes)]
    for name in rx_outside[:200]:
        print(f"check_rx_domains: rx_clk cell without a prefix: {name}")
    for name in engine_inside[:20]:
        print(f"check_rx_domains: engine_clk cell with a prefix: {name}")
    errors = len(rx_outside)
    rams = [n for n, c in cells.items() if c["type"] == "DP16KD"]
    print(f"check_rx_domains: {len(judged['rx'])} rx_clk cells, {len(judged['engine'])} engine_clk cells "
          f"({len(engine_inside)} of them with a prefix), {unjudged} not judged, "
          f"block RAMs {' '.join(sorted(rams))}")
    if errors:
        sys.exit(f"check_rx_domains: {errors} rx_clk cells without a prefix")
    print("check_rx_domains: every rx_clk cell has a prefix")


if __name__ == "__main__":
    main()
