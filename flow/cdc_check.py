#!/usr/bin/env python3
# Clock domain crossing check of a routed or synthesized ECP5 design

import argparse
import os
import re
import sys

from timing_summary import read_lpf_clocks, unit_of, Broken, write_check_report
from hold_check import Netlist, Sdf, ClockTree, PRIMARY_SKEW_NS, EDGE_SKEW_NS

# Exit codes
PASS, FAIL, BROKEN = 0, 1, 2

# Cells that only carry or make clocks
CLOCK_CELLS = {"PORT", "DCCA", "DCSC", "ECLKSYNCB", "TRELLIS_ECLKBUF", "ECLKBRIDGECS", "CLKDIVF", "OSCG",
               "DLLDELD", "DDRDLL", "DQSBUFM", "TRELLIS_IO", "GSR", "PUR", "JTAGG", "USRMCLK", "SEDGA", "DTR",
               "EXTREFB", "DCUA", "PCSCLKDIV"}

# PLL lock outputs change with no clock, and the PLL samples its control
# inputs on its reference clock (CLKI)
PLL_STATUS_PINS = {"LOCK", "INTLOCK"}
PLL_CONTROL_PINS = {"PHASESTEP", "PHASEDIR", "PHASESEL0", "PHASESEL1", "PHASELOADREG", "STDBY", "PLLWAKESYNC",
                    "RST", "ENCLKOP", "ENCLKOS", "ENCLKOS2", "ENCLKOS3"}
ASYNC_NAME = "PLL lock"


RAM_WRITE_PINS = re.compile(r"^(WD\d*|WAD\d*|WRE|DI\d+|WCK)$")


def parameter(cell, name):
    value = str(cell.get("parameters", {}).get(name, ""))
    if value and not set(value) - {"0", "1"}:
        return int(value, 2)
    try:
        return int(value)
    except ValueError:
        return None


def source_file(netlist, cell_name):
    return netlist.src(cell_name).split("|", 1)[0].split(":", 1)[0]


class Domains:
    """Clock pin of every register pin, and the clock root behind it."""

    def __init__(self, netlist, clocks):
        self.netlist = netlist
        self.clocks = clocks
        self.launch = {}
        self.capture = {}
        self.comb = {}
        self.memories = []
        self.asynchronous = set()
        self.reach_cache = {}
        self.names = {}
        for cell_name, cell in netlist.cells.items():
            self.classify(cell_name, cell)
        self.comb_outputs = {}
        for output, inputs in self.comb.items():
            for pin in inputs:
                self.comb_outputs.setdefault(pin, []).append((output, inputs))

    def connected(self, cell_name, cell, direction):
        directions = cell.get("port_directions", {})
        pins = []
        for port, bits in cell.get("connections", {}).items():
            if directions.get(port) != direction:
                continue
            names = [port] if len(bits) == 1 else [f"{port}{index}" for index in range(len(bits))]
            pins.extend(pin for pin in names if (cell_name, pin) in self.netlist.pin_net)
        return pins

    def classify(self, cell_name, cell):
        kind = cell["type"]
        inputs = self.connected(cell_name, cell, "input")
        outputs = self.connected(cell_name, cell, "output")
        if kind in CLOCK_CELLS:
            return
        if kind == "EHXPLLL":
            # A lock output is its own asynchronous root
            reference = (cell_name, "CLKI")
            for port in inputs:
                if port in PLL_CONTROL_PINS and reference in self.netlist.pin_net:
                    self.capture[(cell_name, port)] = reference
            for port in outputs:
                if port in PLL_STATUS_PINS:
                    self.launch[(cell_name, port)] = (cell_name, port)
                    self.asynchronous.add((cell_name, port))
            return
        if kind == "TRELLIS_FF" or kind.startswith("IOLOGIC") or kind == "SIOLOGIC":
            clock = (cell_name, "CLK")
            if clock not in self.netlist.pin_net:
                return
            for port in inputs:
                if port not in ("CLK", "ECLK"):
                    self.capture[(cell_name, port)] = clock
            for port in outputs:
                self.launch[(cell_name, port)] = clock
            return
        if kind == "DP16KD":
            clocks = {}
            for side in "AB":
                if (cell_name, f"CLK{side}") in self.netlist.pin_net:
                    clocks[side] = (cell_name, f"CLK{side}")
            # At 36 bits port A writes through DIA and DIB, and port B reads
            # through DOA and DOB
            wide_write = parameter(cell, "DATA_WIDTH_A") == 36
            wide_read = parameter(cell, "DATA_WIDTH_B") == 36
            for port in inputs + outputs:
                base = port.rstrip("0123456789")
                side = base[-1:]
                if wide_write and base in ("DIA", "DIB"):
                    side = "A"
                if wide_read and base in ("DOA", "DOB"):
                    side = "B"
                if port.startswith("CLK") or side not in clocks:
                    continue
                (self.launch if port in outputs else self.capture)[(cell_name, port)] = clocks[side]
            self.memories.append((cell_name, clocks))
            return
        if kind in ("TRELLIS_COMB", "TRELLIS_DPR16X4") and (cell_name, "WCK") in self.netlist.pin_net:
            # A LUT RAM output carries data written in the WCK domain and is
            # also combinational from the read address.
            clock = (cell_name, "WCK")
            reads = []
            for port in inputs:
                if RAM_WRITE_PINS.match(port):
                    if port != "WCK":
                        self.capture[(cell_name, port)] = clock
                else:
                    reads.append(port)
            for port in outputs:
                self.launch[(cell_name, port)] = clock
                self.comb[(cell_name, port)] = [(cell_name, port_in) for port_in in reads]
            return
        for port in outputs:
            self.comb[(cell_name, port)] = [(cell_name, port_in) for port_in in inputs]

    def reaching(self, bit):
        """Clock roots whose launches reach a net through logic."""
        cache = self.reach_cache
        if bit in cache:
            return cache[bit]
        stack = [(bit, False)]
        while stack:
            current, expanded = stack.pop()
            if current in cache and cache[current] is not None:
                continue
            driver = self.netlist.driver.get(current)
            upstream = [self.netlist.pin_net[pin] for pin in self.comb.get(driver, [])
                        if pin in self.netlist.pin_net]
            if not expanded:
                # Mark in progress so that a combinational loop ends here
                cache[current] = None
                stack.append((current, True))
                stack.extend((other, False) for other in upstream if other not in cache)
                continue
            roots = set()
            if driver in self.launch:
                root = self.root(self.launch[driver])[0]
                if root is not None:
                    roots.add(root)
            for other in upstream:
                roots |= cache.get(other) or set()
            cache[current] = frozenset(roots)
        return cache[bit] or frozenset()

    def root(self, clock_pin):
        if clock_pin in self.asynchronous:
            return clock_pin, ASYNC_NAME
        root, name, _segments, _inverted = self.clocks.trace(*clock_pin)
        return root, self.names.get(root, name)

    def sources(self, pin):
        """Launch pins behind a capture pin and whether logic lies between."""
        found = {}
        stack = [(pin, False)]
        seen = set()
        while stack:
            sink, through_logic = stack.pop()
            bit = self.netlist.pin_net.get(sink)
            driver = self.netlist.driver.get(bit)
            if driver is None or (driver, through_logic) in seen:
                continue
            seen.add((driver, through_logic))
            if driver in self.launch:
                found[driver] = found.get(driver, False) or through_logic
            for upstream in self.comb.get(driver, []):
                stack.append((upstream, True))
        return found


def synchronizer_kind(netlist, cell_name, port, prefixes):
    """Name the project synchronizer a capture pin belongs to, else None."""
    if netlist.cell_type(cell_name) != "TRELLIS_FF":
        return None, None
    filename = os.path.basename(source_file(netlist, cell_name))
    q_bit = netlist.pin_net.get((cell_name, "Q"))
    q_name = netlist.net_name.get(q_bit, "")
    match = re.match(r"^(?:(.*)\.)?meta(\[\d+\])?$", q_name)
    instance = match.group(1) or "" if match else None
    if filename == "reset_sync.sv" and port == "LSR":
        return "reset_sync", cell_name.rsplit(".", 1)[0] if "." in cell_name else ""
    if match is None or port not in ("DI", "M"):
        return None, None
    if filename == "reset_sync.sv":
        return "reset_sync", instance
    if filename != "sync_bits.sv":
        return None, None
    # Name the parent from its own cells and the instance name it gives the
    # synchronizer, because a parent's output logic can carry the parent's
    # source file into the level above
    parent, _, leaf = instance.rpartition(".")
    files = prefixes.get(parent, set()) if parent else set()
    for fifo in ("async_fifo", "link_frame_fifo"):
        if f"{fifo}.sv" in files and leaf in ("u_rd2wr", "u_wr2rd"):
            return f"{fifo} gray pointer", instance
    if "pulse_sync.sv" in files and leaf == "u_sync":
        return "pulse_sync", instance
    return "sync_bits", instance


def gear_reset(netlist, source, pin, logic):
    """The gear_sync reset of an I/O logic cell, released while its edge clock is stopped."""
    return (not logic and pin[1] == "LSR" and netlist.cell_type(pin[0]) in ("IOLOGIC", "SIOLOGIC")
            and os.path.basename(source_file(netlist, source[0])) == "gear_sync.sv")


MEMORY_MODULES = ("link_frame_fifo", "async_fifo", "sdram_line_ram", "bram_2clk_outreg")


def memory_kind(netlist, cell_name, prefixes):
    """Name a memory after its own source file, else after the instance that owns it."""
    stem = os.path.basename(source_file(netlist, cell_name)).rsplit(".", 1)[0]
    if stem in MEMORY_MODULES:
        return f"{stem} memory"
    # An inferred memory carries the library's source file, so take the
    # module from the other cells of the instance that owns it
    owner = cell_name.split(".mem", 1)[0] if ".mem" in cell_name else cell_name.rsplit(".", 1)[0]
    if owner.rpartition(".")[2].startswith("g_"):
        owner = owner.rpartition(".")[0]
    for module in MEMORY_MODULES:
        if f"{module}.sv" in prefixes.get(owner, set()):
            return f"{module} memory"
    return "dual-clock memory"


def main():
    parser = argparse.ArgumentParser(description="List and check every clock crossing")
    parser.add_argument("outdir")
    parser.add_argument("--lpf", default=os.environ.get("LPF", "constraints/lipper.lpf"))
    parser.add_argument("--netlist", help="netlist to read instead of <outdir>/routed.json")
    parser.add_argument("--sdf", help="SDF to read instead of <outdir>/routed.sdf")
    args = parser.parse_args()

    return write_check_report(check, args, "cdc_report.txt")


def check(args, lines):
    def say(text=""):
        print(text, flush=True)
        lines.append(text)

    frequencies = read_lpf_clocks(args.lpf)
    netlist_path = args.netlist or os.path.join(args.outdir, "routed.json")
    say(f"cdc: reading {netlist_path}")
    netlist = Netlist(netlist_path)
    sdf_path = args.sdf or os.path.join(args.outdir, "routed.sdf")
    sdf = None
    if os.path.isfile(sdf_path):
        say(f"cdc: reading {sdf_path}")
        sdf = Sdf(sdf_path)
    else:
        say(f"cdc: {sdf_path} absent, routed delays cannot be bounded")
    clocks = ClockTree(netlist, sdf, frequencies)
    domains = Domains(netlist, clocks)

    # Source files of the cells directly in every instance path
    prefixes = {}
    for cell_name in netlist.cells:
        path = cell_name.rsplit(".", 1)[0] if "." in cell_name else ""
        prefixes.setdefault(path, set()).add(os.path.basename(source_file(netlist, cell_name)))

    # Name every clock root
    names = {}
    for clock_pin in (set(domains.launch.values()) | set(domains.capture.values())) - domains.asynchronous:
        root, name = domains.root(clock_pin)
        if root is not None:
            names.setdefault(root, set()).add(name)
    # One root seen under several constrained nets keeps all their names
    names = {root: "+".join(sorted(found)) for root, found in names.items()}
    domains.names = names
    say(f"cdc: {len(names)} clocks: {', '.join(sorted(names.values()))}")
    for name in sorted({part for name in names.values() for part in name.split("+")} - set(frequencies)):
        say(f"cdc: clock {name} has no FREQUENCY constraint")

    # Find every capture pin fed from another clock
    crossings = {}
    candidates = []
    sync_meta = {}
    for pin, clock_pin in sorted(domains.capture.items()):
        root, name = domains.root(clock_pin)
        if root is None:
            continue
        if not domains.reaching(netlist.pin_net[pin]) - {root}:
            continue
        sources = domains.sources(pin)
        foreign = {source: logic for source, logic in sources.items()
                   if domains.root(domains.launch[source])[0] not in (None, root)}
        if not foreign:
            continue
        kind, instance = synchronizer_kind(netlist, pin[0], pin[1], prefixes)
        for source, logic in sorted(foreign.items()):
            source_root, source_name = domains.root(domains.launch[source])
            source_type = netlist.cell_type(source[0])
            if netlist.cell_type(pin[0]) == "EHXPLLL":
                label, group = "PLL control register", pin[0]
                if logic or len(sources) > 1 or source_type != "TRELLIS_FF":
                    label = None
                    reason = "logic or several sources ahead of a PLL control pin"
            elif source_type in ("TRELLIS_COMB", "TRELLIS_DPR16X4") and source[1] in ("F", "DO0", "DO1", "DO2", "DO3"):
                label = memory_kind(netlist, source[0], prefixes) + " read"
                group = source[0].split(".mem", 1)[0]
            elif gear_reset(netlist, source, pin, logic):
                label = "gear_sync start-up reset"
                group = source[0].rsplit(".", 1)[0]
            elif kind and kind != "reset_sync" and (logic or len(foreign) > 1):
                label = None
                reason = "logic or several sources ahead of a synchronizer"
            elif kind:
                label, group = kind, instance
                if kind != "reset_sync":
                    sync_meta[pin[0]] = (source_root, instance)
            else:
                label = None
                reason = "no synchronizer"
            if label is None:
                candidates.append((source_name, name, source, pin, reason, source_root, root))
                continue
            key = (source_name, name, label, group)
            crossings.setdefault(key, []).append((source, pin))

    # The output register of every synchronizer, with the clock it comes from
    sync_out = {}
    for meta, entry in sync_meta.items():
        for sink in netlist.sinks.get(netlist.pin_net.get((meta, "Q")), []):
            if netlist.cell_type(sink[0]) == "TRELLIS_FF" and sink[1] in ("DI", "M"):
                sync_out[sink[0]] = entry

    # Data taken under a request and acknowledge handshake: the capture
    # register and its source register are joined by no logic but a mux, and
    # the capture is qualified within two register stages by a synchronizer
    # from the source clock
    unrecognized = []
    for source_name, name, source, pin, reason, source_root, root in candidates:
        qualifier = None
        if reason == "no synchronizer" and netlist.cell_type(source[0]) == "TRELLIS_FF" \
                and netlist.cell_type(pin[0]) == "TRELLIS_FF":
            qualifier = handshake_qualifier(netlist, domains, pin[0], root, source_root, sync_out)
        if qualifier is None:
            unrecognized.append((source_name, name, source, pin, reason))
            continue
        key = (source_name, name, "req/ack handshake data", qualifier)
        crossings.setdefault(key, []).append((source, pin))

    # Dual-clock block RAMs
    for cell_name, ports in domains.memories:
        roots = {side: domains.root(pin) for side, pin in ports.items()}
        if len(roots) == 2 and None not in (roots["A"][0], roots["B"][0]) and roots["A"][0] != roots["B"][0]:
            label = memory_kind(netlist, cell_name, prefixes).replace("memory", "block RAM")
            key = (roots["A"][1], roots["B"][1], label, cell_name)
            crossings.setdefault(key, []).append(((cell_name, "CLKA"), (cell_name, "CLKB")))

    # Bound the routed delay of every register to register crossing
    delays = {}
    unbounded = []
    for key, pairs in sorted(crossings.items()):
        source_name, name, label, group = key
        if label.endswith((" memory read", " block RAM")):
            continue
        if source_name == ASYNC_NAME:
            delays[key] = "asynchronous, no bound"
            continue
        parts = [part for clock in (source_name, name) for part in clock.split("+")]
        missing = [part for part in parts if part not in frequencies]
        if sdf is None or missing:
            delays[key] = "not bounded (no SDF)" if sdf is None else \
                f"not bounded ({', '.join(missing)} has no FREQUENCY constraint)"
            unbounded.append(group)
            continue
        destination = min(1000.0 / frequencies[part] for part in name.split("+"))
        worst = max(crossing_delay(netlist, sdf, clocks, domains, source, pin) for source, pin in pairs)
        if label == "reset_sync":
            # The release only starts the domain, one edge later when slow,
            # so its delay is listed without a bound
            delays[key] = f"{worst:6.3f}, release, no bound"
            continue
        verdict = "bounded" if worst < destination else "NOT BOUNDED"
        delays[key] = f"{worst:6.3f} < {destination:6.3f}  {verdict}" if worst < destination else \
            f"{worst:6.3f} > {destination:6.3f}  {verdict}"
        if worst >= destination:
            unbounded.append(group)

    say()
    say("Crossings, worst routed delay against one destination period in ns")
    say(f"{'from':<16} {'to':<16} {'bits':>4}  {'synchronizer':<28} {'delay, bound':<30} instance")
    for key, pairs in sorted(crossings.items()):
        source_name, name, label, group = key
        delay = delays.get(key, "inside the memory")
        say(f"{source_name:<16} {name:<16} {len(pairs):>4}  {label:<28} {delay:<30} {group}")
    by_endpoint = {}
    for source_name, name, source, pin, reason in unrecognized:
        by_endpoint.setdefault((source_name, name, pin, reason), []).append(source)
    for (source_name, name, pin, reason), sources in sorted(by_endpoint.items()):
        say(f"{source_name:<16} {name:<16} {1:>4}  UNSYNCHRONIZED, {reason}")
        say(f"    to   {pin[0]}.{pin[1]} [{unit_of(pin[0])}]")
        for source in sources[:3]:
            say(f"    from {source[0]}.{source[1]} [{unit_of(source[0])}]")
        if len(sources) > 3:
            say(f"    and {len(sources) - 3} more registers")

    # Bound the skew of every multi-bit synchronizer
    say()
    say("Multi-bit synchronizers, routed delay spread against the shorter clock period")
    for (source_name, name, label, group), pairs in sorted(crossings.items()):
        if (label != "sync_bits" and not label.endswith("gray pointer")) or len(pairs) < 2:
            continue
        if source_name == ASYNC_NAME:
            say(f"{group:<32} {len(pairs):>3} bits  independent lock bits, no spread bound")
            continue
        parts = [part for clock in (source_name, name) for part in clock.split("+")]
        periods = [1000.0 / frequencies[part] for part in parts if part in frequencies]
        if sdf is None or len(periods) < len(parts):
            why = "no SDF" if sdf is None else "a clock has no FREQUENCY constraint"
            say(f"{group:<32} {len(pairs):>3} bits  not bounded ({why})")
            unbounded.append(group)
            continue
        early, late = [], []
        for source, pin in pairs:
            clock_to_out = sdf.arcs.get(source[0], {}).get(("CLK", source[1]))
            wire = sdf.interconnect.get((source, pin))
            if clock_to_out is None or wire is None:
                raise Broken(f"SDF lacks the delays of {source[0]}.{source[1]} -> {pin[0]}.{pin[1]}")
            launch = clock_arrival(clocks, domains.launch[source])
            capture = clock_arrival(clocks, domains.capture[pin])
            early.append(launch[0] + clock_to_out[0] + wire[0] - capture[1])
            late.append(launch[1] + clock_to_out[1] + wire[1] - capture[0])
        skew = sum(network_skew(netlist, clocks, [pair[side] for pair in pairs], domains, side)
                   for side in (0, 1))
        spread = max(late) - min(early) + skew
        limit = min(periods)
        verdict = "bounded" if spread < limit else "NOT BOUNDED"
        say(f"{group:<32} {len(pairs):>3} bits  spread {spread:.3f} ns (network skew {skew:.2f}) "
            f"limit {limit:.3f} ns  {verdict}")
        if spread >= limit:
            unbounded.append(group)

    # Time the DOA read paths of 36-bit dual-clock block RAMs, which nextpnr
    # takes for paths from the write clock and leaves untimed
    say()
    say("36-bit dual-clock block RAM reads through DOA, worst routed delay plus setup against the read clock period,")
    say(f"and hold slack with {PRIMARY_SKEW_NS:.2f} ns assumed network skew")
    late_reads = []
    for cell_name, ports in domains.memories:
        if parameter(netlist.cells[cell_name], "DATA_WIDTH_B") != 36 or len(ports) != 2:
            continue
        root, name = domains.root(ports["B"])
        if root == domains.root(ports["A"])[0]:
            continue
        outputs = [pin for pin in domains.launch if pin[0] == cell_name and pin[1].startswith("DOA")]
        if root is None or not outputs:
            continue
        if sdf is None or name not in frequencies:
            why = "no SDF" if sdf is None else f"{name} has no FREQUENCY constraint"
            say(f"{cell_name:<56} not bounded ({why})")
            unbounded.append(cell_name)
            continue
        period = 1000.0 / frequencies[name]
        worst, worst_pin, hold = None, None, None
        for source in outputs:
            for pin in downstream_captures(netlist, domains, source):
                if domains.root(domains.capture[pin])[0] != root:
                    continue
                check = sdf.checks.get(pin[0], {}).get(pin[1], (None, 0.0, 0.0))
                delay = crossing_delay(netlist, sdf, clocks, domains, source, pin) + check[1]
                if worst is None or delay > worst:
                    worst, worst_pin = delay, pin
                slack = crossing_delay(netlist, sdf, clocks, domains, source, pin, earliest=True) \
                    - check[2] - PRIMARY_SKEW_NS
                hold = slack if hold is None else min(hold, slack)
        if worst is None:
            continue
        verdict = "met" if worst < period and hold >= 0 else "MISSED"
        say(f"{cell_name:<56} {worst:6.3f} ns against {period:6.3f} ns ({name}), hold slack {hold:6.3f} ns"
            f"  {verdict}  to {worst_pin[0]}.{worst_pin[1]}")
        if verdict != "met":
            late_reads.append(cell_name)

    say()
    if late_reads:
        say(f"cdc: {len(late_reads)} block RAM reads through DOA miss the read clock")
    if unrecognized:
        say(f"cdc: {len(by_endpoint)} registers capture another clock without a synchronizer")
    if unbounded:
        say(f"cdc: {len(unbounded)} crossings not bounded")
    if unrecognized or unbounded or late_reads:
        say("result: fail")
        return FAIL
    say("result: pass")
    return PASS


def handshake_qualifier(netlist, domains, cell_name, root, source_root, sync_out):
    """Synchronizer from the source clock that qualifies a capture register, else None."""
    frontier = {cell_name}
    seen = set(frontier)
    for _stage in range(3):
        registers = set()
        for register in frontier:
            for port in ("DI", "M", "CE", "LSR"):
                pin = (register, port)
                if pin not in netlist.pin_net:
                    continue
                for launch in domains.sources(pin):
                    if launch[0] in seen or netlist.cell_type(launch[0]) != "TRELLIS_FF":
                        continue
                    if domains.root(domains.launch[launch])[0] != root:
                        continue
                    entry = sync_out.get(launch[0])
                    if entry is not None and entry[0] == source_root:
                        return entry[1]
                    registers.add(launch[0])
        seen |= registers
        frontier = registers
    return None


def downstream_captures(netlist, domains, source):
    """Capture pins reached from a launch pin through logic."""
    found = []
    stack = [source]
    seen = set()
    while stack:
        pin = stack.pop()
        for sink in netlist.sinks.get(netlist.pin_net.get(pin), []):
            if sink in seen:
                continue
            seen.add(sink)
            if sink in domains.capture:
                found.append(sink)
            for output, inputs in domains.comb_outputs.get(sink, []):
                stack.append(output)
    return found


def crossing_delay(netlist, sdf, clocks, domains, source, pin, earliest=False):
    """Latest (or earliest) arrival at a capture pin from one launch pin, relative to the capture clock."""
    memo = {}
    side = 0 if earliest else 1
    pick = min if earliest else max

    def arrival(sink):
        if sink in memo:
            return memo[sink]
        memo[sink] = None
        bit = netlist.pin_net.get(sink)
        driver = netlist.driver.get(bit)
        if driver is None:
            return None
        wire = sdf.interconnect.get((driver, sink))
        if wire is None:
            raise Broken(f"SDF has no interconnect {driver[0]}.{driver[1]} -> {sink[0]}.{sink[1]}")
        if driver == source:
            arcs = sdf.arcs.get(source[0], {})
            clock_port = domains.launch[source][1]
            clock_to_out = arcs.get((clock_port, source[1]))
            if clock_to_out is None and netlist.cell_type(source[0]) == "DP16KD":
                # nextpnr gives DOA only an arc from CLKA, also where port B
                # reads through it; the figure is taken as the read port's
                clock_to_out = arcs.get(("CLKA" if clock_port == "CLKB" else "CLKB", source[1]))
            if clock_to_out is None:
                raise Broken(f"SDF has no arc {clock_port} -> {source[1]} of {source[0]}")
            memo[sink] = clock_to_out[side] + wire[side]
            return memo[sink]
        best = None
        for upstream in domains.comb.get(driver, []):
            before = arrival(upstream)
            if before is None:
                continue
            arc = sdf.arcs.get(driver[0], {}).get((upstream[1], driver[1]))
            if arc is None:
                raise Broken(f"SDF has no arc {upstream[1]} -> {driver[1]} of {driver[0]}")
            total = before + arc[side] + wire[side]
            best = total if best is None else pick(best, total)
        memo[sink] = best
        return best

    path = arrival(pin)
    if path is None:
        raise Broken(f"no routed path from {source[0]}.{source[1]} to {pin[0]}.{pin[1]}")
    launch = clock_arrival(clocks, domains.launch[source])
    capture = clock_arrival(clocks, domains.capture[pin])
    if earliest:
        return launch[0] + path - capture[1]
    return launch[1] + path - capture[0]


def clock_arrival(clocks, clock_pin):
    _root, _name, segments, _inverted = clocks.trace(*clock_pin)
    return sum(segment[1] for segment in segments), sum(segment[2] for segment in segments)


def network_skew(netlist, clocks, pins, domains, side):
    """Assumed network skew across the clock pins of one side of a bus."""
    table = domains.launch if side == 0 else domains.capture
    kinds = set()
    tiles = set()
    for pin in pins:
        _root, _name, segments, _inverted = clocks.trace(*table[pin])
        if segments:
            kinds.add(segments[-1][3])
        tiles.add(netlist.location(pin[0]))
    if len(tiles) < 2:
        return 0.0
    if "primary" in kinds:
        return PRIMARY_SKEW_NS
    if "edge" in kinds:
        return EDGE_SKEW_NS
    return 0.0


if __name__ == "__main__":
    sys.exit(main())
