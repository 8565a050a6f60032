#!/usr/bin/env python3
"""Lint log check"""
import re
import sys


def main(path):
    try:
        lines = open(path, encoding="utf-8", errors="replace").read().splitlines()
    except OSError as error:
        print(f"lint: cannot read {path}: {error}")
        return 2

    # Find the closing report, without it the run did not finish
    if not any("V e r i l a t i o n   R e p o r t" in line for line in lines):
        print(f"lint: {path} has no Verilator report line, the run did not finish")
        return 2

    # Count every warning and error
    findings = [line for line in lines if re.match(r"%(Warning|Error)", line)]
    for line in findings:
        print(line)
    print(f"lint: {len(findings)} findings in {path}")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
