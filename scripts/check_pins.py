#!/usr/bin/env python3
"""Pin plan check"""

import argparse
import json
import os
import re
import sys

DEFAULT_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA381"

# Bank plan: VCCIO per bank
BANK_VCCIO = {0: 3.3, 1: 3.3, 8: 3.3, 2: 2.5, 3: 2.5, 6: 2.5, 7: 2.5}
IO_TYPE_VOLTS = {"LVCMOS33": 3.3, "LVCMOS25": 2.5, "LVDS": 2.5}
SIDE_BANKS = {2, 3, 6, 7}

# Pin functions kept for the SPI configuration flash (x1 to x4) and slave select
CONFIG_TOKENS = {"CSSPIN", "CSN", "MOSI", "MISO", "IO2", "IO3"}

RADIO_BANK = {0: 7, 1: 6, 2: 2, 3: 3}

# Clock frequencies in MHz
PORT_FREQ = {"clk_25m": 25.0, "rgmii_rxc": 125.0}
PORT_FREQ.update({f"radio{r}_rx_clk": 300.0 for r in range(4)})
NET_FREQ = {
    "tx_clk_left": 150.0, "tx_clk_right": 150.0,
    "engine_clk": 90.0, "sd_clk": 133.333, "sd_pin_clk": 133.333,
}
NET_FREQ.update({f"rx_clk[{r}]": 150.0 for r in range(4)})
NET_FREQ.update({f"tx_eclk[{r}]": 300.0 for r in range(4)})


class PlanError(Exception):
    pass


PROGRESS = sys.stdout


def progress(text):
    print(f"check_pins: {text}", file=PROGRESS, flush=True)


def group_banks(port):
    """Banks a port may use, from the bank plan."""
    m = re.match(r"radio(\d)_", port)
    if m:
        return {RADIO_BANK[int(m.group(1))]}
    if port.startswith("sdram_"):
        return {0, 1}
    if port.startswith("rgmii_rx"):
        return {0}
    if port.startswith("rgmii_tx") or port.startswith("host_irq"):
        return {8}
    if port in ("clk_25m", "rst_n") or port.startswith("led"):
        return {6, 7}
    raise PlanError(f"port {port} belongs to no group of the bank plan")


def base_name(bit):
    return bit.split("[")[0]


# Read the LPF
def parse_lpf(path):
    if not os.path.isfile(path):
        raise PlanError(f"LPF {path} not found")
    locate, iobuf, port_freq, net_freq = {}, {}, {}, {}
    pending, start = "", 0
    with open(path) as f:
        for lineno, raw in enumerate(f, 1):
            line = raw.split("#", 1)[0]
            if not line.strip():
                continue
            if not pending:
                start = lineno
            pending += " " + line
            while ";" in pending:
                stmt, pending = pending.split(";", 1)
                parse_statement(stmt.split(), start, locate, iobuf, port_freq, net_freq)
                start = lineno
    if pending.strip():
        raise PlanError(f"{path}:{start}: statement without ';'")
    return locate, iobuf, port_freq, net_freq


def unquote(word, where):
    if len(word) < 2 or word[0] != '"' or word[-1] != '"':
        raise PlanError(f"{where}: expected a quoted name, got {word}")
    return word[1:-1]


def parse_statement(words, lineno, locate, iobuf, port_freq, net_freq):
    where = f"line {lineno}"
    text = " ".join(words)
    if len(words) == 5 and words[0] == "LOCATE" and words[1] == "COMP" and words[3] == "SITE":
        port = unquote(words[2], where)
        if port in locate:
            raise PlanError(f"{where}: port {port} located twice")
        locate[port] = unquote(words[4], where)
    elif len(words) >= 4 and words[0] == "IOBUF" and words[1] == "PORT":
        port = unquote(words[2], where)
        attrs = iobuf.setdefault(port, {})
        for item in words[3:]:
            if "=" not in item:
                raise PlanError(f"{where}: cannot parse IOBUF setting '{item}'")
            key, value = item.split("=", 1)
            if key in attrs:
                raise PlanError(f"{where}: {key} set twice on {port}")
            attrs[key] = value
    elif len(words) == 5 and words[0] == "FREQUENCY" and words[1] in ("PORT", "NET"):
        name = unquote(words[2], where)
        if words[4].upper() != "MHZ":
            raise PlanError(f"{where}: frequency unit must be MHZ: {text}")
        try:
            value = float(words[3])
        except ValueError:
            raise PlanError(f"{where}: cannot parse frequency in '{text}'")
        table = port_freq if words[1] == "PORT" else net_freq
        if name in table:
            raise PlanError(f"{where}: second FREQUENCY on {name}")
        table[name] = value
    else:
        raise PlanError(f"{where}: cannot parse '{text}'")


# Read the device database
def load_iodb(path):
    if not os.path.isfile(path):
        raise PlanError(f"iodb {path} not found")
    with open(path) as f:
        db = json.load(f)
    try:
        pins = db["packages"][PACKAGE]
        meta = {(m["row"], m["col"], m["pio"]): m for m in db["pio_metadata"]}
    except (KeyError, TypeError):
        raise PlanError(f"iodb {path} has no {PACKAGE} package or PIO metadata")
    sites = {}
    for pin, loc in pins.items():
        key = (loc["row"], loc["col"], loc["pio"])
        if key not in meta:
            raise PlanError(f"iodb: pin {pin} has no PIO metadata")
        sites[pin] = {"key": key, "bank": meta[key]["bank"],
                      "function": meta[key].get("function", "")}
    by_key = {s["key"]: pin for pin, s in sites.items()}
    return sites, by_key


# Read the port list
def expand(name, width):
    return [name] if width == 1 else [f"{name}[{i}]" for i in range(width)]


def ports_from_doc(path):
    if not os.path.isfile(path):
        raise PlanError(f"port table {path} not found")
    text = open(path).read()
    m = re.search(r"\nTop-level ports\n-+\n(.*?)\n\S[^\n]*\n-{3,}\n", text, re.S)
    if not m:
        raise PlanError(f"{path}: no 'Top-level ports' section")
    rows = re.split(r"\n   \* - ", m.group(1))[1:]
    ports = {}
    for row in rows[1:]:
        cells = [c.strip() for c in re.split(r"\n     - ", row)]
        if len(cells) != 4:
            raise PlanError(f"{path}: cannot parse port row '{row.strip()}'")
        names = re.findall(r"``([^`]+)``", cells[0])
        direction, width_text, standard = cells[1], cells[2], cells[3]
        wm = re.fullmatch(r"(\d+)( each)?", width_text)
        if not names or direction not in ("in", "out", "inout") or not wm:
            raise PlanError(f"{path}: cannot parse port row '{cells[0]}'")
        for name in names:
            for r in (range(4) if "<r>" in name else [None]):
                full = name.replace("<r>", str(r)) if r is not None else name
                for bit in expand(full, int(wm.group(1))):
                    ports[bit] = {"dir": direction, "std": standard}
    if not ports:
        raise PlanError(f"{path}: the port table is empty")
    return ports


def ports_from_netlist(path, top):
    if not os.path.isfile(path):
        raise PlanError(f"netlist {path} not found")
    with open(path) as f:
        design = json.load(f)
    module = design.get("modules", {}).get(top)
    if module is None:
        raise PlanError(f"netlist {path} has no module {top}")
    names = {}
    for name, port in module["ports"].items():
        for bit in expand(name, len(port["bits"])):
            names[bit] = port["direction"].replace("output", "out").replace("input", "in")
    return names, set(module.get("netnames", {}))


# Apply the rules
def check(args):
    sites, by_key = load_iodb(args.iodb)
    progress(f"{len(sites)} pins of {PACKAGE} read from {args.iodb}")
    locate, iobuf, port_freq, net_freq = parse_lpf(args.lpf)
    progress(f"{len(locate)} located ports read from {args.lpf}")
    ports = ports_from_doc(args.ports)
    progress(f"{len(ports)} port bits in the table of {args.ports}")
    errors = []
    netnames = None

    if args.netlist:
        net_ports, netnames = ports_from_netlist(args.netlist, args.top)
        progress(f"{len(net_ports)} port bits in {args.netlist}")
        for bit in sorted(set(net_ports) ^ set(ports)):
            errors.append(f"port {bit} is in only one of the netlist and the port table")
        for bit in sorted(set(net_ports) & set(ports)):
            if net_ports[bit] != ports[bit]["dir"]:
                errors.append(f"port {bit} is {net_ports[bit]} in the netlist, {ports[bit]['dir']} in the table")

    # Constrained ports and standards
    for bit in sorted(ports):
        if bit not in locate:
            errors.append(f"port {bit} has no LOCATE")
        io_type = iobuf.get(bit, {}).get("IO_TYPE")
        if io_type is None:
            errors.append(f"port {bit} has no IO_TYPE")
        elif io_type != ports[bit]["std"]:
            errors.append(f"port {bit} is {io_type}, the port table says {ports[bit]['std']}")
    for bit in sorted((set(locate) | set(iobuf) | set(port_freq)) - set(ports)):
        errors.append(f"constraint on {bit}, which is not a top-level port")

    # Sites, pairs and duplicates
    owner = {}
    for bit, site in sorted(locate.items()):
        if site not in sites:
            errors.append(f"port {bit}: site {site} does not exist in {PACKAGE}")
            continue
        s = sites[site]
        used = [site]
        io_type = iobuf.get(bit, {}).get("IO_TYPE", "")
        if io_type == "LVDS":
            row, col, pio = s["key"]
            if pio not in ("A", "C"):
                errors.append(f"port {bit}: LVDS on {site}, pad {pio} is not the true pin of a pair")
            else:
                comp = by_key.get((row, col, "B" if pio == "A" else "D"))
                if comp is None:
                    errors.append(f"port {bit}: complement of {site} is not bonded in {PACKAGE}")
                else:
                    used.append(comp)
            if s["bank"] not in SIDE_BANKS:
                errors.append(f"port {bit}: LVDS on {site} in bank {s['bank']}, not a left or right bank")
            direction = ports.get(bit, {}).get("dir")
            if direction == "out" and pio != "A":
                errors.append(f"port {bit}: LVDS output on {site} pad {pio}, needs an A/B true-LVDS pair")
            if direction == "in" and not base_name(bit).endswith("_clk") and pio != "C":
                errors.append(f"port {bit}: LVDS data input on {site} pad {pio}, the plan puts it on a C/D pair")
        for pin in used:
            if pin in owner:
                errors.append(f"site {pin} used by both {owner[pin]} and {bit}")
            owner[pin] = bit
            tokens = set(sites[pin]["function"].split("/"))
            if tokens & CONFIG_TOKENS:
                errors.append(f"port {bit}: site {pin} ({sites[pin]['function']}) is a configuration flash pin")

        # Bank voltage and bank plan
        volts = IO_TYPE_VOLTS.get(io_type)
        if io_type and volts is None:
            errors.append(f"port {bit}: unsupported IO_TYPE {io_type}")
        bank = s["bank"]
        if bank not in BANK_VCCIO:
            errors.append(f"port {bit}: bank {bank} has no planned VCCIO")
        elif volts is not None and volts != BANK_VCCIO[bank]:
            errors.append(f"port {bit}: {io_type} ({volts} V) in bank {bank} at {BANK_VCCIO[bank]} V")
        try:
            banks = group_banks(base_name(bit))
            if bank not in banks:
                errors.append(f"port {bit}: site {site} is in bank {bank}, the plan says {sorted(banks)}")
        except PlanError as e:
            errors.append(str(e))

    # One voltage per bank
    bank_volts = {}
    for bit, site in locate.items():
        volts = IO_TYPE_VOLTS.get(iobuf.get(bit, {}).get("IO_TYPE", ""))
        if site in sites and volts is not None:
            bank_volts.setdefault(sites[site]["bank"], set()).add(volts)
    for bank, volts in sorted(bank_volts.items()):
        if len(volts) > 1:
            errors.append(f"bank {bank} mixes {sorted(volts)} V")

    # Clock pins
    for bit in sorted(locate):
        site = locate[bit]
        if site not in sites:
            continue
        function = sites[site]["function"]
        if re.fullmatch(r"radio\d_rx_clk|rgmii_rxc", bit) and "PCLKT" not in function:
            errors.append(f"clock {bit} on {site} ({function or 'no function'}), needs a PCLKT pin")
        if bit == "clk_25m" and not re.fullmatch(r"ULC_GPLL\dT_IN", function):
            errors.append(f"clk_25m on {site} ({function or 'no function'}), needs a ULC PLL input pin")

    # Frequencies
    for name, mhz in sorted(PORT_FREQ.items()):
        if name not in port_freq:
            errors.append(f"clock port {name} has no FREQUENCY")
        elif abs(port_freq[name] - mhz) > 0.01:
            errors.append(f"clock port {name} at {port_freq[name]} MHz, planned {mhz} MHz")
    for name, mhz in sorted(NET_FREQ.items()):
        if name not in net_freq:
            errors.append(f"clock net {name} has no FREQUENCY")
        elif abs(net_freq[name] - mhz) > 0.01:
            errors.append(f"clock net {name} at {net_freq[name]} MHz, planned {mhz} MHz")
    for name in sorted(set(net_freq) - set(NET_FREQ)):
        errors.append(f"FREQUENCY on unplanned net {name}")
    if netnames is not None:
        for name in sorted(net_freq):
            if base_name(name) not in netnames and name not in netnames:
                errors.append(f"FREQUENCY net {name} is not a net of {args.top}")
    else:
        progress("no netlist given, FREQUENCY net names not checked against a design")

    per_bank = {}
    for pin, bit in owner.items():
        per_bank[sites[pin]["bank"]] = per_bank.get(sites[pin]["bank"], 0) + 1
    summary = ", ".join(f"bank {b}: {n}" for b, n in sorted(per_bank.items()))
    progress(f"{len(owner)} pins used ({summary})")

    # Pin tables of the pin plan document
    if not errors and (args.tables or args.doc):
        tables = pin_tables(locate, iobuf, sites, by_key)
        if args.tables:
            print(tables, end="")
        if args.doc:
            doc = open(args.doc).read() if os.path.isfile(args.doc) else None
            if doc is None:
                errors.append(f"document {args.doc} not found")
            elif TABLE_START + "\n" + tables + TABLE_END not in doc:
                errors.append(f"pin tables in {args.doc} differ from the LPF, rewrite them with --tables")
            else:
                progress(f"pin tables in {args.doc} match the LPF")
    return errors


TABLE_START = ".. Pin tables written by scripts/check_pins.py --tables from the LPF.\n"
TABLE_END = ".. End of pin tables.\n"


def natural(text):
    return [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", text)]


def pin_tables(locate, iobuf, sites, by_key):
    out = []
    banks = sorted({sites[site]["bank"] for site in locate.values()})
    for bank in banks:
        rows = []
        for bit, site in locate.items():
            s = sites[site]
            if s["bank"] != bank:
                continue
            io_type = iobuf[bit]["IO_TYPE"]
            row, col, pio = s["key"]
            pin = site
            if io_type == "LVDS":
                pin = f"{site}, {by_key[(row, col, 'B' if pio == 'A' else 'D')]}"
            rows.append((natural(bit), bit, pin, pio, s["function"] or "", io_type))
        title = f"Bank {bank} ({BANK_VCCIO[bank]} V)"
        out.append(title)
        out.append("~" * len(title))
        out.append("")
        header = ("Port", "Pins", "Pad", "Function", "Standard")
        cells = [(f"``{bit}``", pin, pio, function, io_type) for _, bit, pin, pio, function, io_type in sorted(rows)]
        widths = [max(len(c[i]) for c in cells + [header]) for i in range(len(header))]
        rule = "  ".join("=" * w for w in widths)
        out.append(rule)
        out.append("  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
        out.append(rule)
        for c in cells:
            out.append("  ".join(v.ljust(w) for v, w in zip(c, widths)).rstrip())
        out.append(rule)
        out.append("")
    # End on a blank line, which a simple table needs before the closing comment
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Check the LPF against the pin and bank plan")
    parser.add_argument("--lpf", default="constraints/lipper.lpf")
    parser.add_argument("--iodb", default=DEFAULT_IODB)
    parser.add_argument("--ports", default="doc/microarchitecture.rst",
                        help="document with the Top-level ports table")
    parser.add_argument("--netlist", help="synthesized JSON netlist, cross-checked against the table")
    parser.add_argument("--top", default="lipper_top")
    parser.add_argument("--tables", action="store_true", help="print the pin tables of the pin plan document")
    parser.add_argument("--doc", help="document whose pin tables must match the LPF")
    args = parser.parse_args()
    global PROGRESS
    if args.tables:
        PROGRESS = sys.stderr
    try:
        errors = check(args)
    except PlanError as e:
        errors = [str(e)]
    except (OSError, ValueError, KeyError) as e:
        errors = [f"check could not run: {e}"]
    for e in errors:
        print(f"check_pins: FAIL {e}", file=PROGRESS)
    if errors:
        print(f"check_pins: {len(errors)} violations in {args.lpf}", file=PROGRESS)
        return 1
    print(f"check_pins: PASS {args.lpf}", file=PROGRESS)
    return 0


if __name__ == "__main__":
    sys.exit(main())
