#!/usr/bin/env python3
"""Pin plan check test"""

import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CHECK = os.path.join(ROOT, "scripts", "check_pins.py")
LPF = os.path.join(ROOT, "constraints", "lipper.lpf")
WORK = os.path.join(os.environ.get("BUILD", os.path.join(ROOT, "build")), "io", "pins-test")


def run(lpf, *extra):
    result = subprocess.run([sys.executable, CHECK, "--lpf", lpf, *extra],
                            cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def edit(text, pattern, replacement):
    changed, count = re.subn(pattern, replacement, text, flags=re.M)
    if count != 1:
        raise SystemExit(f"test_check_pins: pattern '{pattern}' matched {count} lines of the LPF")
    return changed


# Planted faults: name, edit of the committed LPF, message the check must print
def cases(text):
    return [
        ("nonexistent pin",
         edit(text, r'^(LOCATE COMP "radio0_rx_d\[0\]" SITE )"H5";', r'\1"Z1";'),
         "site Z1 does not exist"),
        ("TX pair on a C/D pad",
         edit(text, r'^(LOCATE COMP "radio0_tx_d\[1\]" SITE )"C1";', r'\1"C3";'),
         "LVDS output on C3 pad C"),
        ("duplicate site",
         edit(text, r'^(LOCATE COMP "led\[1\]" SITE )"N5";', r'\1"M4";'),
         "site M4 used by both"),
        ("LVCMOS33 port in a 2.5 V bank",
         edit(text, r'^(LOCATE COMP "host_irq" SITE )"T3";', r'\1"M3";'),
         "LVCMOS33 (3.3 V) in bank 6 at 2.5 V"),
        ("missing port",
         edit(edit(text, r'^LOCATE COMP "sdram_dq\[17\]".*\n', ""),
              r'^IOBUF PORT "sdram_dq\[17\]".*\n', ""),
         "port sdram_dq[17] has no LOCATE"),
        ("configuration flash pin",
         edit(text, r'^(LOCATE COMP "rgmii_txd\[2\]" SITE )"U2";', r'\1"W2";'),
         "is a configuration flash pin"),
        ("RX clock off a PCLK pin",
         edit(text, r'^(LOCATE COMP "radio2_rx_clk" SITE )"J20";', r'\1"E16";'),
         "needs a PCLKT pin"),
        ("wrong I/O standard",
         edit(text, r'^(IOBUF PORT "led\[0\]" IO_TYPE=)LVCMOS25;', r'\1LVCMOS33;'),
         "the port table says LVCMOS25"),
        ("unparsed line",
         text + "LOCATE COMP \"led[0]\" AT \"M4\";\n",
         "cannot parse"),
        ("unterminated statement",
         text + "LOCATE COMP \"led[0]\" SITE \"M4\"\n",
         "statement without ';'"),
    ]


def main():
    os.makedirs(WORK, exist_ok=True)
    failures = 0

    print("test_check_pins: committed LPF must pass", flush=True)
    rc, out = run(LPF)
    if rc != 0:
        print(out)
        print("test_check_pins: FAIL committed LPF rejected")
        failures += 1
    else:
        print("test_check_pins: ok   committed LPF passes")

    text = open(LPF).read()
    for index, (name, bad, message) in enumerate(cases(text)):
        path = os.path.join(WORK, f"bad{index}.lpf")
        with open(path, "w") as f:
            f.write(bad)
        rc, out = run(path)
        if rc != 0 and message in out:
            print(f"test_check_pins: ok   {name} rejected ({message})")
        else:
            print(out)
            print(f"test_check_pins: FAIL {name} not caught (exit {rc})")
            failures += 1

    # Missing inputs never pass
    for name, extra in (("missing LPF", [os.path.join(WORK, "absent.lpf")]),
                        ("missing iodb", [LPF, "--iodb", os.path.join(WORK, "absent.json")])):
        rc, out = run(*extra)
        if rc != 0 and "not found" in out:
            print(f"test_check_pins: ok   {name} fails")
        else:
            print(out)
            print(f"test_check_pins: FAIL {name} passed (exit {rc})")
            failures += 1

    # A valid but changed plan no longer matches the document tables
    swapped = edit(edit(text, r'^(LOCATE COMP "sdram_dq\[0\]" SITE )"E11";', r'\1"XX";'),
                   r'^(LOCATE COMP "sdram_dq\[1\]" SITE )"B12";', r'\1"E11";')
    swapped = edit(swapped, r'^(LOCATE COMP "sdram_dq\[0\]" SITE )"XX";', r'\1"B12";')
    path = os.path.join(WORK, "swapped.lpf")
    with open(path, "w") as f:
        f.write(swapped)
    rc, out = run(path, "--doc", os.path.join(ROOT, "doc", "pinout.rst"))
    if rc != 0 and "differ from the LPF" in out:
        print("test_check_pins: ok   document tables out of date rejected")
    else:
        print(out)
        print(f"test_check_pins: FAIL stale document tables not caught (exit {rc})")
        failures += 1
    rc, out = run(LPF, "--doc", os.path.join(ROOT, "doc", "pinout.rst"))
    if rc == 0:
        print("test_check_pins: ok   document tables match the committed LPF")
    else:
        print(out)
        print("test_check_pins: FAIL document tables differ from the committed LPF")
        failures += 1

    total = len(cases(text)) + 5
    print(f"test_check_pins: {total - failures} of {total} cases as expected")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
