#!/usr/bin/env python3
# Timing and utilization summary of one place-and-route run

import argparse
import json
import os
import re
import sys
import traceback

# Exit codes
MET, MISSED, BROKEN = 0, 1, 2

UTILIZATION_ROWS = [
    ("TRELLIS_COMB", "LUTs and carries"),
    ("TRELLIS_FF", "flip-flops"),
    ("TRELLIS_RAMW", "LUT RAM write ports"),
    ("DP16KD", "block RAMs"),
    ("MULT18X18D", "multipliers"),
    ("EHXPLLL", "PLLs"),
    ("CLKDIVF", "clock dividers"),
    ("ECLKSYNCB", "edge clock syncs"),
    ("DCCA", "primary clocks"),
    ("TRELLIS_IO", "I/O pins"),
    ("IOLOGIC", "I/O logic"),
    ("SIOLOGIC", "I/O logic, simple"),
]

MAX_FREQ = re.compile(
    r"Max frequency for clock\s+'(?P<clock>[^']+)':\s+(?P<achieved>[0-9.]+) MHz "
    r"\((?P<verdict>PASS|FAIL) at (?P<target>[0-9.]+) MHz\)")
NO_PATHS = re.compile(r"Clock '(?P<clock>[^']+)' has no interior paths")
DROPPED = re.compile(r"Warning: net '(?P<net>[^']+)' does not exist in design, ignoring clock constraint")
CONSTRAINED = re.compile(r"constraining clock net '(?P<net>[^']+)' to (?P<mhz>[0-9.]+) MHz")
HOLD_COUNT = re.compile(r"(?P<count>\d+) Hold/min time violations")

# Clock inputs that nextpnr does not time against a register of the clock
REFERENCE_PINS = {
    ("EHXPLLL", "CLKI"), ("EHXPLLL", "CLKFB"), ("CLKDIVF", "CLKI"), ("ECLKBRIDGECS", "CLK0"),
    ("ECLKBRIDGECS", "CLK1"), ("TRELLIS_IO", "B"), ("IOLOGIC", "ECLK"), ("SIOLOGIC", "ECLK"),
    ("DQSBUFM", "ECLK"),
}

# Clock buffers the search for registers passes through
BUFFER_PINS = {("DCCA", "CLKI"): "CLKO", ("TRELLIS_ECLKBUF", "ECLKI"): "ECLKO", ("ECLKSYNCB", "ECLKI"): "ECLKO"}


class Broken(Exception):
    pass


def read_lpf_clocks(path):
    """Return {name: MHz} of every FREQUENCY constraint in an LPF."""
    if not os.path.isfile(path):
        raise Broken(f"constraint file {path} not found")
    clocks = {}
    units = {"HZ": 1e-6, "KHZ": 1e-3, "MHZ": 1.0, "GHZ": 1e3}
    pattern = re.compile(r'^FREQUENCY\s+(NET|PORT)\s+"?([^"\s;]+)"?\s+([0-9.]+)\s*([A-Za-z]+)\s*;')
    with open(path) as lpf:
        text = " ".join(line.split("#", 1)[0] for line in lpf)
    for statement in text.split(";"):
        line = " ".join(statement.split())
        if not line.upper().startswith("FREQUENCY"):
            continue
        match = pattern.match(line + ";")
        if not match or match.group(4).upper() not in units:
            raise Broken(f"cannot parse LPF statement '{line};'")
        clocks[match.group(2)] = float(match.group(3)) * units[match.group(4).upper()]
    if not clocks:
        raise Broken(f"no FREQUENCY constraint in {path}")
    return clocks


def base_net_name(name):
    """Strip the names nextpnr gives to promoted and buffered clock nets."""
    for prefix in ("$glbnet$", "$gbuf$"):
        if name.startswith(prefix):
            name = name[len(prefix):]
    for suffix in ("$TRELLIS_IO_IN", "$TRELLIS_IO_OUT"):
        if name.endswith(suffix):
            name = name[: -len(suffix)]
    return re.sub(r"\$eclk\d+_\d+$", "", name)


def read_log(path):
    if not os.path.isfile(path):
        raise Broken(f"log {path} not found")
    final = {}
    no_paths = set()
    dropped = []
    constrained = {}
    finished = False
    hold_violations = 0
    with open(path, errors="replace") as log:
        for line in log:
            if "Hold/min time violations" in line:
                match = HOLD_COUNT.search(line)
                if not match:
                    raise Broken(f"cannot parse log line: {line.strip()}")
                hold_violations = int(match.group("count"))
            elif "Max frequency for clock" in line:
                match = MAX_FREQ.search(line)
                if not match:
                    raise Broken(f"cannot parse log line: {line.strip()}")
                final[match.group("clock")] = match
            elif "has no interior paths" in line:
                match = NO_PATHS.search(line)
                if not match:
                    raise Broken(f"cannot parse log line: {line.strip()}")
                no_paths.add(match.group("clock"))
            elif "ignoring clock constraint" in line:
                match = DROPPED.search(line)
                if not match:
                    raise Broken(f"cannot parse log line: {line.strip()}")
                dropped.append(match.group("net"))
            elif "constraining clock net" in line:
                match = CONSTRAINED.search(line)
                if match:
                    constrained[match.group("net")] = float(match.group("mhz"))
            elif "Program finished normally" in line:
                finished = True
    return final, no_paths, dropped, constrained, finished, hold_violations


NETLISTS = {}


def untimed_sinks(outdir, name):
    """Cell pins a constrained but untimed clock reaches, None if it reaches registers."""
    from hold_check import Netlist
    path = os.path.join(outdir, "routed.json")
    if path not in NETLISTS:
        NETLISTS[path] = Netlist(path)
    netlist = NETLISTS[path]
    bits = [bit for bit, net in netlist.net_name.items() if base_net_name(net) == name]
    sinks = set()
    stack = list(bits)
    seen = set()
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        for cell_name, port in netlist.sinks.get(bit, []):
            kind = netlist.cell_type(cell_name)
            if (kind, port) in BUFFER_PINS:
                stack.append(netlist.pin_net.get((cell_name, BUFFER_PINS[(kind, port)])))
                continue
            if (kind, port) not in REFERENCE_PINS:
                return None
            sinks.add(f"{kind}.{port}")
    return sorted(sinks) if bits else None


def unit_of(cell):
    """First hierarchy level of a flattened cell name."""
    name = cell.lstrip("\\")
    if name.startswith("$"):
        return "other"
    head = re.split(r"[./ ]", name, maxsplit=1)[0]
    return head if head.startswith("u_") else "top"


def clock_of(domain):
    return domain.split(" ", 1)[1] if " " in domain else domain


def read_check(outdir, filename, check):
    """Verdict of one check report and where it came from."""
    path = os.path.join(outdir, filename)
    if not os.path.isfile(path):
        return "missing", f"{filename} absent"
    routed = os.path.join(outdir, "routed.json")
    if os.path.isfile(routed) and os.path.getmtime(path) < os.path.getmtime(routed):
        raise Broken(f"{filename} is older than routed.json; run {check} again")
    with open(path, errors="replace") as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if not lines:
        return "missing", f"{filename} empty"

    # A report cut short by a crash has no result line at its end
    if lines[-1] not in ("result: pass", "result: fail"):
        return "missing", f"{filename} does not end with a result line"
    return lines[-1].split()[1], filename


def write_check_report(check, args, filename):
    """Run a check that appends its lines to a list and returns its status,
    and write the lines to <outdir>/<filename> with the result line that
    read_check takes. A check that stops on an error ends its report with
    'result: fail' and returns BROKEN."""
    # Remove an earlier report first, so that a run that dies leaves none
    report_path = os.path.join(args.outdir, filename)
    if os.path.isfile(report_path):
        os.remove(report_path)

    lines = []
    failure = None
    try:
        status = check(args, lines)
    except Broken as error:
        failure = f"error: {error}"
    except Exception as error:
        traceback.print_exc()
        failure = f"error: check stopped on {type(error).__name__}: {error}"
    if failure:
        for text in (failure, "result: fail"):
            print(text)
            lines.append(text)
        status = BROKEN
    if os.path.isdir(args.outdir):
        with open(report_path, "w") as report:
            report.write("\n".join(lines) + "\n")
    return status


def main():
    parser = argparse.ArgumentParser(description="Summarize a nextpnr-ecp5 run")
    parser.add_argument("outdir")
    parser.add_argument("--lpf", default=os.environ.get("LPF", "constraints/lipper.lpf"))
    parser.add_argument("--paths", type=int, default=8, help="critical paths to list")
    args = parser.parse_args()

    try:
        return summarize(args)
    except Broken as error:
        print(f"error: {error}")
    except Exception as error:
        traceback.print_exc()
        print(f"error: summary stopped on {type(error).__name__}: {error}")
    print("result: missed")
    return BROKEN


def summarize(args):
    report_path = os.path.join(args.outdir, "report.json")
    if not os.path.isfile(report_path):
        raise Broken(f"report {report_path} not found")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except ValueError as error:
        raise Broken(f"report {report_path} is not JSON: {error}")
    for key in ("fmax", "utilization", "critical_paths"):
        if key not in report:
            raise Broken(f"report has no '{key}' section")

    required = read_lpf_clocks(args.lpf)
    final, no_paths, dropped, constrained, finished, hold_violations = \
        read_log(os.path.join(args.outdir, "nextpnr.log"))
    if not finished:
        raise Broken("nextpnr log does not end with 'Program finished normally'")

    missed = []

    # Match every required clock to the clocks nextpnr timed
    by_base = {}
    for clock in list(report["fmax"]) + sorted(no_paths):
        by_base.setdefault(base_net_name(clock), []).append(clock)

    print(f"Clocks ({args.lpf})")
    print(f"{'clock':<24} {'target MHz':>10} {'achieved MHz':>12} {'slack ns':>9}  result")
    seen = set()
    for name, target in required.items():
        matches = by_base.get(name, [])
        if not matches:
            sinks = untimed_sinks(args.outdir, name) if name in constrained else None
            if sinks:
                print(f"{name:<24} {target:>10.2f} {'-':>12} {'-':>9}  no registers ({', '.join(sinks)})")
                continue
            print(f"{name:<24} {target:>10.2f} {'-':>12} {'-':>9}  FAIL (not in report)")
            missed.append(f"clock {name} not timed")
            continue
        for clock in matches:
            seen.add(clock)
            if clock in no_paths and clock not in report["fmax"]:
                print(f"{name:<24} {target:>10.2f} {'-':>12} {'-':>9}  no interior paths")
                continue
            entry = report["fmax"][clock]
            try:
                achieved = float(entry["achieved"])
                constraint = float(entry["constraint"])
            except (KeyError, TypeError, ValueError):
                raise Broken(f"fmax entry of {clock} lacks achieved or constraint")
            if clock not in final:
                raise Broken(f"log has no final 'Max frequency' line for {clock}")
            if abs(constraint - target) > 0.01 * target:
                print(f"{name:<24} {target:>10.2f} {achieved:>12.2f} {'-':>9}  FAIL (timed at {constraint:.2f} MHz)")
                missed.append(f"clock {name} constrained at {constraint} MHz instead of {target}")
                continue
            slack = 1000.0 / target - 1000.0 / achieved if achieved > 0 else float("-inf")
            verdict = "PASS" if achieved >= target else "FAIL"
            if final[clock].group("verdict") != verdict:
                raise Broken(f"log and report disagree on {clock}")
            if verdict == "FAIL":
                missed.append(f"clock {name} at {achieved:.2f} of {target:.2f} MHz")
            print(f"{name:<24} {target:>10.2f} {achieved:>12.2f} {slack:>9.3f}  {verdict}")

    # List clocks timed but not in the constraint file
    for clock, entry in report["fmax"].items():
        if clock in seen:
            continue
        achieved = float(entry["achieved"])
        constraint = float(entry["constraint"])
        verdict = "PASS" if achieved >= constraint else "FAIL"
        if verdict == "FAIL":
            missed.append(f"derived clock {clock} at {achieved:.2f} of {constraint:.2f} MHz")
        print(f"{clock:<24} {constraint:>10.2f} {achieved:>12.2f} "
              f"{1000.0 / constraint - 1000.0 / achieved:>9.3f}  {verdict} (not in LPF)")

    for net in dropped:
        print(f"constraint on '{net}' dropped by nextpnr: net not in the design")
        missed.append(f"constraint on {net} dropped")
    if hold_violations:
        print(f"nextpnr reports {hold_violations} hold/min time violations")
        missed.append(f"{hold_violations} nextpnr hold/min time violations")

    # Show the main resources
    print()
    print("Utilization")
    print(f"{'resource':<14} {'':<20} {'used':>7} {'available':>9} {'%':>5}")
    for bel, label in UTILIZATION_ROWS:
        if bel not in report["utilization"]:
            raise Broken(f"utilization has no {bel} row")
        row = report["utilization"][bel]
        used, available = int(row["used"]), int(row["available"])
        percent = 100.0 * used / available if available else 0.0
        print(f"{bel:<14} {label:<20} {used:>7} {available:>9} {percent:>5.1f}")

    # List the worst paths with their end cells
    print()
    print("Worst paths")
    for path in report["critical_paths"][: args.paths]:
        steps = path.get("path")
        if not steps or "from" not in path or "to" not in path:
            raise Broken("critical path entry without from, to or path")
        total = sum(float(step["delay"]) for step in steps)
        start, end = steps[0]["from"], steps[-1]["to"]
        source, sink = clock_of(path["from"]), clock_of(path["to"])
        if "<async>" in (source, sink):
            kind = "  (I/O path, unconstrained)"
        elif source != sink:
            kind = "  (cross-domain, not checked by nextpnr)"
        else:
            kind = ""
        print(f"{base_net_name(source)} -> {base_net_name(sink)}: {total:.3f} ns{kind}")
        print(f"    from {start['cell']}.{start['port']} [{unit_of(start['cell'])}]")
        print(f"    to   {end['cell']}.{end['port']} [{unit_of(end['cell'])}]")

    # Take in the hold and crossing reports, both of which must be there
    print()
    for check, filename in (("hold", "hold_report.txt"), ("cdc", "cdc_report.txt")):
        verdict, reason = read_check(args.outdir, filename, check)
        print(f"{check} check: {verdict} ({reason})")
        if verdict == "fail":
            missed.append(f"{check} check failed")
        elif verdict != "pass":
            missed.append(f"{check} check gave no verdict ({reason})")

    print()
    for reason in missed:
        print(f"missed: {reason}")
    print("result: missed" if missed else "result: met")
    return MISSED if missed else MET


if __name__ == "__main__":
    sys.exit(main())
