#!/usr/bin/env python3
# Hold check of a routed ECP5 design

import argparse
import heapq
import json
import os
import re
import sys

from timing_summary import read_lpf_clocks, base_net_name, unit_of, Broken, write_check_report

# Exit codes
PASS, FAIL, BROKEN = 0, 1, 2

# nextpnr gives the primary and edge clock networks zero delay, because its
# timing database has no figures for them. Two sinks of one such network in
# different tiles are therefore taken to differ by these assumed skews.
PRIMARY_SKEW_NS = 0.30
EDGE_SKEW_NS = 0.15

CLOCK_PORTS = {"CLK", "CLKA", "CLKB", "WCK", "ECLK", "SCLK", "CLK0", "CLK1", "CLK2", "CLK3"}

# Cells a clock passes through unchanged in frequency
CLOCK_BUFFERS = {
    "DCCA": ("CLKI", "CLKO"),
    "DCSC": (None, "DCSOUT"),
    "ECLKSYNCB": ("ECLKI", "ECLKO"),
    "TRELLIS_ECLKBUF": ("ECLKI", "ECLKO"),
    "ECLKBRIDGECS": (None, "ECSOUT"),
}

EDGE_CLOCK_DRIVERS = {"ECLKSYNCB", "TRELLIS_ECLKBUF", "ECLKBRIDGECS"}


class Netlist:
    """Cells, nets and placement of a nextpnr routed JSON."""

    def __init__(self, path):
        if not os.path.isfile(path):
            raise Broken(f"netlist {path} not found")
        try:
            with open(path) as handle:
                design = json.load(handle)
        except ValueError as error:
            raise Broken(f"netlist {path} is not JSON: {error}")
        modules = design.get("modules", {})
        tops = [module for module in modules.values()
                if len(modules) == 1 or str(module.get("attributes", {}).get("top", "0")).strip("0")]
        if len(tops) != 1:
            raise Broken(f"netlist {path} has no single flattened top module")
        top = tops[0]
        self.cells = top.get("cells", {})
        if not self.cells:
            raise Broken(f"netlist {path} has no cells")

        # Name every net bit, preferring visible names
        self.net_name = {}
        self.net_attributes = {}
        for name, net in top.get("netnames", {}).items():
            hidden = net.get("hide_name", 0)
            for bit in net.get("bits", []):
                if isinstance(bit, str):
                    continue
                if bit not in self.net_name or (not hidden and self.net_name[bit][1]):
                    self.net_name[bit] = (name, hidden)
                    self.net_attributes[bit] = net.get("attributes", {})
        self.net_name = {bit: entry[0] for bit, entry in self.net_name.items()}

        # Connect drivers and sinks
        self.driver = {}
        self.sinks = {}
        self.pin_net = {}
        for cell_name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell.get("connections", {}).items():
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    # Vector ports of a synthesized netlist become DO0, DO1 and so on
                    pin = port if len(bits) == 1 else f"{port}{index}"
                    self.pin_net[(cell_name, pin)] = bit
                    if directions.get(port) == "output":
                        self.driver[bit] = (cell_name, pin)
                    else:
                        self.sinks.setdefault(bit, []).append((cell_name, pin))

        # Drive the nets of undriven top-level inputs from a port cell, as
        # in a synthesized netlist, where clocks enter without an I/O cell
        for name, port in top.get("ports", {}).items():
            if port.get("direction") != "input":
                continue
            for index, bit in enumerate(port.get("bits", [])):
                if isinstance(bit, str) or bit in self.driver:
                    continue
                cell_name = f"$port${name}[{index}]"
                self.cells[cell_name] = {"type": "PORT", "attributes": {}, "port_directions": {"O": "output"},
                                         "connections": {"O": [bit]}}
                self.driver[bit] = (cell_name, "O")
                self.pin_net[(cell_name, "O")] = bit

    def location(self, cell_name):
        bel = self.cells[cell_name].get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            raise Broken(f"cell {cell_name} is not placed")
        return int(match.group(1)), int(match.group(2))

    def is_global(self, bit):
        flag = self.net_attributes.get(bit, {}).get("ECP5_IS_GLOBAL", "0")
        return "1" in str(flag)

    def src(self, cell_name):
        return self.cells[cell_name].get("attributes", {}).get("src", "")

    def cell_type(self, cell_name):
        return self.cells[cell_name]["type"]


SDF_NAME = r"((?:\\.|[^\s()\\])+)"
SDF_DELAY = r"\((-?[\d.]*):(-?[\d.]*):(-?[\d.]*)\)"
INTERCONNECT = re.compile(rf"\(INTERCONNECT\s+{SDF_NAME}\s+{SDF_NAME}\s+{SDF_DELAY}\s+{SDF_DELAY}\)")
IOPATH = re.compile(rf"\(IOPATH\s+{SDF_NAME}\s+{SDF_NAME}\s+{SDF_DELAY}\s+{SDF_DELAY}\)")
SETUPHOLD = re.compile(
    rf"\(SETUPHOLD\s+\((posedge|negedge)\s+{SDF_NAME}\)\s+\((posedge|negedge)\s+{SDF_NAME}\)\s+{SDF_DELAY}\s+{SDF_DELAY}\)")
INSTANCE = re.compile(rf"\(INSTANCE\s*{SDF_NAME}?\s*\)")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(name):
    name = unescape(name)
    cell, _, port = name.rpartition("/")
    if not cell:
        raise Broken(f"SDF pin {name} has no cell part")
    return cell, port


def triple(groups):
    values = [float(value) for value in groups if value != ""]
    if len(values) != 3:
        raise Broken("SDF timing check triple incomplete")
    return values[0] / 1000.0, values[2] / 1000.0


def min_max(groups):
    values = [float(value) for value in groups if value != ""]
    if len(values) != 6:
        raise Broken("SDF delay triple incomplete")
    # Rise and fall triples, min and max of both, in ns
    return min(values[0], values[3]) / 1000.0, max(values[2], values[5]) / 1000.0


class Sdf:
    """Interconnect, cell arcs and timing checks of a nextpnr SDF (1 ps scale)."""

    def __init__(self, path):
        if not os.path.isfile(path):
            raise Broken(f"SDF {path} not found")
        self.interconnect = {}
        self.arcs = {}
        self.checks = {}
        cell = None
        timescale = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                text = line.strip()
                if not text or text == ")" or text in ("(DELAY", "(ABSOLUTE", "(TIMINGCHECK", "(CELL"):
                    continue
                if text.startswith("(INTERCONNECT"):
                    match = INTERCONNECT.match(text)
                    if not match:
                        raise Broken(f"SDF line {number} not parsed: {text}")
                    source = split_pin(match.group(1))
                    sink = split_pin(match.group(2))
                    self.interconnect[(source, sink)] = min_max(match.groups()[2:8])
                elif text.startswith("(IOPATH"):
                    match = IOPATH.match(text)
                    if not match or cell is None:
                        raise Broken(f"SDF line {number} not parsed: {text}")
                    arc = (unescape(match.group(1)), unescape(match.group(2)))
                    self.arcs.setdefault(cell, {})[arc] = min_max(match.groups()[2:8])
                elif text.startswith("(SETUPHOLD"):
                    match = SETUPHOLD.match(text)
                    if not match or cell is None:
                        raise Broken(f"SDF line {number} not parsed: {text}")
                    data, clock = unescape(match.group(2)), unescape(match.group(4))
                    setup = triple(match.groups()[4:7])
                    hold = triple(match.groups()[7:10])
                    previous = self.checks.setdefault(cell, {}).get(data)
                    if previous and previous[0] != clock:
                        raise Broken(f"SDF checks {cell}.{data} against two clocks")
                    hold_max = max(hold[1], previous[2] if previous else hold[1])
                    self.checks[cell][data] = (clock, setup[1], hold_max)
                elif text.startswith("(INSTANCE"):
                    match = INSTANCE.match(text)
                    if not match:
                        raise Broken(f"SDF line {number} not parsed: {text}")
                    cell = unescape(match.group(1)) if match.group(1) else ""
                elif text.startswith("(TIMESCALE"):
                    timescale = text
                elif text.startswith(("(DELAYFILE", "(SDFVERSION", "(DESIGN", "(VENDOR", "(PROGRAM",
                                      "(DIVIDER", "(CELLTYPE", "(PORT")):
                    continue
                else:
                    raise Broken(f"SDF line {number} not parsed: {text}")
        if timescale != "(TIMESCALE 1ps)":
            raise Broken(f"SDF timescale is {timescale}, expected 1ps")
        if not self.interconnect:
            raise Broken("SDF has no interconnect delays")


class ClockTree:
    """Clock pins traced back to their root, with the delay of every segment."""

    def __init__(self, netlist, sdf, names):
        self.netlist = netlist
        self.sdf = sdf
        self.names = names
        self.cache = {}

    def clock_names(self, bits):
        """Constrained name nearest the root, else the root net name."""
        for bit in bits:
            base = base_net_name(self.netlist.net_name.get(bit, ""))
            if base in self.names:
                return base
        return base_net_name(self.netlist.net_name.get(bits[0], f"net{bits[0]}"))

    def trace(self, cell_name, port):
        """Return (root, name, segments, inverted) for a clock pin.

        Segments run from the root to the pin, each (key, min, max, kind),
        where kind is 'primary', 'edge' or 'fabric'.
        """
        key = (cell_name, port)
        if key in self.cache:
            return self.cache[key]
        netlist = self.netlist
        segments = []
        bits = []
        inverted = False
        pin = key
        for _ in range(64):
            bit = netlist.pin_net.get(pin)
            if bit is None or bit not in netlist.driver:
                result = (None, None, [], False)
                self.cache[key] = result
                return result
            bits.append(bit)
            source = netlist.driver[bit]
            delay = self.sdf.interconnect.get((source, pin)) if self.sdf else (0.0, 0.0)
            if delay is None:
                raise Broken(f"SDF has no interconnect {source[0]}.{source[1]} -> {pin[0]}.{pin[1]}")
            driver_type = netlist.cell_type(source[0])
            if netlist.is_global(bit):
                kind = "primary"
            elif driver_type in EDGE_CLOCK_DRIVERS:
                kind = "edge"
            else:
                kind = "fabric"
            segments.append(((source, pin), delay[0], delay[1], kind))

            # Step back through buffers and single-input LUTs
            step = self.upstream(source)
            if step is None:
                break
            input_port, arc, invert = step
            segments.append(((source[0], input_port, source[1]), arc[0], arc[1], "cell"))
            inverted ^= invert
            pin = (source[0], input_port)
        else:
            raise Broken(f"clock path of {cell_name}.{port} is longer than 64 stages")
        segments.reverse()
        root = netlist.driver[bits[-1]]
        result = (root, self.clock_names(list(reversed(bits))), segments, inverted)
        self.cache[key] = result
        return result

    def upstream(self, source):
        """Input pin, arc delay and inversion of a clock buffer, else None."""
        cell_name, port = source
        cell = self.netlist.cells[cell_name]
        cell_type = cell["type"]
        arcs = self.sdf.arcs.get(cell_name, {}) if self.sdf else {}
        if cell_type in CLOCK_BUFFERS:
            input_port, output_port = CLOCK_BUFFERS[cell_type]
            if input_port is None or port != output_port:
                return None
            return input_port, arcs.get((input_port, port), (0.0, 0.0)), False
        if (cell_type, port) in (("TRELLIS_COMB", "F"), ("LUT4", "Z")):
            connected = [pin for pin in ("A", "B", "C", "D")
                         if (cell_name, pin) in self.netlist.pin_net]
            if len(connected) != 1 or (cell_name, "WCK") in self.netlist.pin_net:
                return None
            pin = connected[0]
            arc = arcs.get((pin, port)) if self.sdf else (0.0, 0.0)
            if arc is None:
                raise Broken(f"SDF has no arc {pin} -> F for clock buffer {cell_name}")
            init = lut_init(cell)
            index = "ABCD".index(pin)
            others = [bit for bit in range(4) if bit != index]
            outputs = set()
            for combination in range(8):
                base = sum(((combination >> k) & 1) << others[k] for k in range(3))
                low = (init >> base) & 1
                high = (init >> (base | (1 << index))) & 1
                outputs.add((low, high))
            if outputs == {(0, 1)}:
                return pin, arc, False
            if outputs == {(1, 0)}:
                return pin, arc, True
            return None
        return None


def lut_init(cell):
    value = str(cell.get("parameters", {}).get("INITVAL", cell.get("parameters", {}).get("INIT", "")))
    if not value or set(value) - {"0", "1"}:
        raise Broken(f"LUT has no binary INITVAL parameter: {value!r}")
    return int(value, 2)


def form(segments):
    """The primary or edge network net a clock pin hangs on, else None."""
    if segments and segments[-1][3] in ("primary", "edge"):
        return segments[-1][0][0], segments[-1][3]
    return None


def divergence(launch, capture):
    """Launch minimum and capture maximum beyond the common clock path."""
    common = 0
    for a, b in zip(launch, capture):
        if a[0] != b[0]:
            break
        common += 1
    early = sum(segment[1] for segment in launch[common:])
    late = sum(segment[2] for segment in capture[common:])
    return early, late


def network_skew(netlist, launch_cell, launch_form, capture_cell, capture_form):
    """Assumed skew of the primary or edge network between two sinks.

    Returns None when the capture clock hangs on a network that the launch
    clock does not, because the insertion delay of that network is unknown.
    """
    if capture_form is None:
        return 0.0
    if launch_form != capture_form:
        return None
    if netlist.location(launch_cell) == netlist.location(capture_cell):
        return 0.0
    return PRIMARY_SKEW_NS if capture_form[1] == "primary" else EDGE_SKEW_NS


class Timing:
    """Data arcs between pins, launch points and endpoints."""

    def __init__(self, netlist, sdf, clocks):
        self.netlist = netlist
        self.sdf = sdf
        self.clocks = clocks
        self.forward = {}
        self.backward = {}
        self.launch = {}
        self.endpoints = []

        # Interconnect arcs from every driver to its sinks
        for (source, sink), delay in sdf.interconnect.items():
            self.forward.setdefault(source, []).append((sink, delay[0]))
            self.backward.setdefault(sink, []).append((source, delay[0]))

        # Cell arcs, clock-to-output arcs start paths
        for cell_name, arcs in sdf.arcs.items():
            if cell_name not in netlist.cells:
                raise Broken(f"SDF cell {cell_name} not in the routed netlist")
            for (origin, target), delay in arcs.items():
                if origin in CLOCK_PORTS:
                    self.launch[(cell_name, target)] = ((cell_name, origin), delay[0])
                    continue
                self.forward.setdefault((cell_name, origin), []).append(((cell_name, target), delay[0]))
                self.backward.setdefault((cell_name, target), []).append(((cell_name, origin), delay[0]))

        # Endpoints with a hold figure on a connected pin
        for cell_name, checks in sdf.checks.items():
            for data, (clock, _setup, hold) in checks.items():
                if (cell_name, data) in netlist.pin_net and (cell_name, clock) in netlist.pin_net:
                    self.endpoints.append(((cell_name, data), (cell_name, clock), hold))

    def earliest(self):
        """Earliest arrival at every pin per clock root and network, no common path removed."""
        arrival = {}
        queue = []
        for pin, (clock_pin, clock_to_out) in self.launch.items():
            root, _name, segments, _inverted = self.clocks.trace(*clock_pin)
            if root is None:
                continue
            time = sum(segment[1] for segment in segments) + clock_to_out
            heapq.heappush(queue, (time, pin, (root, form(segments))))
        while queue:
            time, pin, root = heapq.heappop(queue)
            known = arrival.setdefault(pin, {})
            if root in known and known[root] <= time:
                continue
            known[root] = time
            for successor, delay in self.forward.get(pin, []):
                if successor in self.launch:
                    continue
                heapq.heappush(queue, (time + delay, successor, root))
        return arrival

    def exact(self, endpoint, clock_pin, hold, bound, launch_form):
        """Worst pair slack at one endpoint with the common clock path removed."""
        root, _name, capture_segments, _inverted = self.clocks.trace(*clock_pin)
        distance = {endpoint: 0.0}
        queue = [(0.0, endpoint)]
        worst = None
        done = set()
        while queue:
            delay, pin = heapq.heappop(queue)
            if pin in done:
                continue
            done.add(pin)
            if delay > bound:
                break
            if pin in self.launch:
                launch_clock, clock_to_out = self.launch[pin]
                launch_root, _, launch_segments, _ = self.clocks.trace(*launch_clock)
                if launch_root == root and form(launch_segments) == launch_form:
                    early, late = divergence(launch_segments, capture_segments)
                    skew = network_skew(self.netlist, launch_clock[0], form(launch_segments),
                                        clock_pin[0], form(capture_segments))
                    if skew is not None:
                        slack = early + clock_to_out + delay - late - hold - skew
                        if worst is None or slack < worst[0]:
                            worst = (slack, pin, early + clock_to_out + delay, late + hold + skew, skew)
                continue
            for predecessor, arc in self.backward.get(pin, []):
                total = delay + arc
                if total < distance.get(predecessor, float("inf")):
                    distance[predecessor] = total
                    heapq.heappush(queue, (total, predecessor))
        return worst


def main():
    parser = argparse.ArgumentParser(description="Hold check of a routed nextpnr-ecp5 design")
    parser.add_argument("outdir")
    parser.add_argument("--lpf", default=os.environ.get("LPF", "constraints/lipper.lpf"))
    parser.add_argument("--sdf", help="SDF to read instead of <outdir>/routed.sdf")
    parser.add_argument("--paths", type=int, default=10, help="worst paths to list")
    args = parser.parse_args()

    return write_check_report(check, args, "hold_report.txt")


def check(args, lines):
    def say(text=""):
        print(text, flush=True)
        lines.append(text)

    names = read_lpf_clocks(args.lpf)
    say(f"hold: reading {args.outdir}/routed.json")
    netlist = Netlist(os.path.join(args.outdir, "routed.json"))
    sdf_path = args.sdf or os.path.join(args.outdir, "routed.sdf")
    say(f"hold: reading {sdf_path}")
    sdf = Sdf(sdf_path)
    clocks = ClockTree(netlist, sdf, names)
    timing = Timing(netlist, sdf, clocks)

    # Every register must have its clock-to-output arc in the SDF
    for cell_name, cell in netlist.cells.items():
        if cell["type"] == "TRELLIS_FF" and (cell_name, "Q") in netlist.pin_net \
                and (cell_name, "Q") not in timing.launch:
            raise Broken(f"SDF has no CLK -> Q arc for {cell_name}; SDF and netlist differ")
    say(f"hold: {len(timing.launch)} launch pins, {len(timing.endpoints)} endpoints")

    arrival = timing.earliest()

    # Bound every endpoint against launches of its own clock
    results = {}
    candidates = {}
    unclocked = 0
    for endpoint, clock_pin, hold in timing.endpoints:
        root, name, segments, _inverted = clocks.trace(*clock_pin)
        if root is None:
            unclocked += 1
            continue
        entry = results.setdefault(name, {"endpoints": 0, "worst": None, "violations": 0})
        capture_form = form(segments)
        late = sum(segment[2] for segment in segments)
        checked = False
        for (launch_root, launch_form), early in arrival.get(endpoint, {}).items():
            if launch_root != root:
                continue
            checked = True
            if capture_form is not None and launch_form != capture_form:
                # The capture clock has an unknown network insertion delay
                record = (float("-inf"), name, None, endpoint, early, None, None)
                candidates.setdefault(name, []).append((record, None))
                continue
            skew = 0.0 if capture_form is None else \
                PRIMARY_SKEW_NS if capture_form[1] == "primary" else EDGE_SKEW_NS
            slack = early - late - hold - skew
            record = (slack, name, None, endpoint, early, late + hold + skew, skew)
            candidates.setdefault(name, []).append((record, (endpoint, clock_pin, hold, late + hold + skew,
                                                             launch_form)))
        if checked:
            entry["endpoints"] += 1

    # Redo pair by pair, in bound order, every endpoint that may fail or be the
    # worst. A bound is never above the exact slack, so the search stops at the
    # first bound that is not below the worst exact slack found.
    failing = []
    for name, entries in candidates.items():
        entries.sort(key=lambda item: item[0][0])
        entry = results[name]
        for record, exact_args in entries:
            if record[0] >= 0 and entry["worst"] is not None and record[0] >= entry["worst"][0]:
                break
            if exact_args is not None:
                worst = timing.exact(*exact_args)
                if worst is None:
                    continue
                record = (worst[0], name, worst[1], record[3], worst[2], worst[3], worst[4])
            if entry["worst"] is None or record[0] < entry["worst"][0]:
                entry["worst"] = record
            if record[0] < 0:
                entry["violations"] += 1
                failing.append(record)
        if entry["worst"] is None and entries:
            entry["worst"] = entries[0][0]

    say()
    say(f"Assumed network skew: primary {PRIMARY_SKEW_NS:.2f} ns, edge {EDGE_SKEW_NS:.2f} ns")
    say(f"{'clock':<24} {'endpoints':>9} {'worst slack ns':>14} {'violations':>10}")
    for name in sorted(results):
        entry = results[name]
        worst = "-" if not entry["worst"] else "unbounded" if entry["worst"][5] is None \
            else f"{entry['worst'][0]:.3f}"
        say(f"{name:<24} {entry['endpoints']:>9} {worst:>14} {entry['violations']:>10}")
    if unclocked:
        say(f"{unclocked} endpoints have an undriven clock pin and were not checked")

    # List the worst paths
    say()
    say("Worst paths")
    shown = sorted(failing, key=lambda record: record[0]) if failing else sorted(
        (entry["worst"] for entry in results.values() if entry["worst"]), key=lambda record: record[0])
    for slack, name, launch, endpoint, data, required, skew in shown[: args.paths]:
        start = f"{launch[0]}.{launch[1]} [{unit_of(launch[0])}]" if launch else "(several launch registers)"
        if required is None:
            say(f"{name}: unbounded, the capture clock is on a clock network that the launch clock is not")
        else:
            say(f"{name}: slack {slack:.3f} ns, data {data:.3f} ns, required {required:.3f} ns "
                f"(network skew {skew:.2f})")
        say(f"    from {start}")
        say(f"    to   {endpoint[0]}.{endpoint[1]} [{unit_of(endpoint[0])}]")

    say()
    if not results:
        say("error: no endpoint was checked")
        say("result: fail")
        return BROKEN
    if failing:
        say(f"hold: {len(failing)} violations")
        say("result: fail")
        return FAIL
    say("result: pass")
    return PASS


if __name__ == "__main__":
    sys.exit(main())
