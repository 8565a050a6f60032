#!/usr/bin/env python3
# Table of several place-and-route seeds from their summaries

import argparse
import os
import re
import sys

CLOCK_ROW = re.compile(r"^(\S+)\s+([\d.]+)\s+([\d.]+|-)\s+(-?[\d.]+|-)\s+(PASS|FAIL.*|no registers.*|no interior paths)$")


def read_summary(path):
    """Clock rows, check verdicts and result of one summary, or None when it is unusable."""
    if not os.path.isfile(path):
        return None
    clocks, checks, result = {}, {}, None
    in_clocks = False
    for line in open(path):
        line = line.rstrip("\n")
        if line.startswith("Clocks ("):
            in_clocks = True
            continue
        if in_clocks and not line.strip():
            in_clocks = False
        if in_clocks and not line.startswith("clock "):
            match = CLOCK_ROW.match(line)
            if not match:
                return None
            clocks[match.group(1)] = (float(match.group(2)), match.group(3), match.group(5))
        match = re.match(r"^(hold|cdc) check: (pass|fail|missing|not run)", line)
        if match:
            checks[match.group(1)] = match.group(2)
        match = re.match(r"^result: (met|missed)$", line)
        if match:
            result = match.group(1)
    if result is None or not clocks:
        return None
    return clocks, checks, result


def main():
    parser = argparse.ArgumentParser(description="Summarize the seeds of one netlist")
    parser.add_argument("root", help="folder with one seed<N> folder per seed")
    parser.add_argument("seeds", nargs="+", help="seeds, the committed one first")
    args = parser.parse_args()

    runs = {seed: read_summary(os.path.join(args.root, f"seed{seed}", "summary.txt")) for seed in args.seeds}
    stopped = {seed for seed in args.seeds if os.path.isfile(os.path.join(args.root, f"seed{seed}", "stopped.txt"))}
    names = []
    for run in runs.values():
        for name, (_target, achieved, _result) in (run[0].items() if run else []):
            if achieved != "-" and name not in names:
                names.append(name)

    # Print achieved MHz per clock and seed
    print(f"Seeds in {args.root}, committed seed {args.seeds[0]}")
    header = f"{'clock':<16} {'target':>8}" + "".join(f"{'seed ' + seed:>12}" for seed in args.seeds)
    print(header)
    for name in names:
        target = next(run[0][name][0] for run in runs.values() if run and name in run[0])
        row = f"{name:<16} {target:>8.2f}"
        for seed in args.seeds:
            run = runs[seed]
            if not run or name not in run[0]:
                row += f"{'-':>12}"
                continue
            _target, achieved, result = run[0][name]
            row += f"{achieved + ('' if result == 'PASS' else ' F'):>12}"
        print(row)
    for check in ("hold", "cdc"):
        row = f"{check + ' check':<25}"
        for seed in args.seeds:
            run = runs[seed]
            row += f"{(run[1].get(check, 'not run') if run else '-'):>12}"
        print(row)

    # Count a seed as met only with both checks passed
    met = []
    row = f"{'result':<25}"
    for seed in args.seeds:
        run = runs[seed]
        verdict = "no summary"
        if seed in stopped:
            verdict = "stopped"
        elif run:
            verdict = run[2]
            if verdict == "met" and not all(run[1].get(check) == "pass" for check in ("hold", "cdc")):
                verdict = "unchecked"
        if verdict == "met":
            met.append(seed)
        row += f"{verdict:>12}"
    print(row)
    print("F marks a clock below its target; a seed counts as met only with every clock, hold and crossings passed")
    for seed in sorted(stopped, key=args.seeds.index):
        reason = open(os.path.join(args.root, f"seed{seed}", "stopped.txt")).read().strip()
        print(f"seed {seed} stopped: {reason}")
    committed_met = args.seeds[0] in met
    print(f"seeds meeting every clock: {len(met)} of {len(args.seeds)} "
          f"(committed seed met: {1 if committed_met else 0})")
    return 0 if committed_met and len(met) >= 2 else 1


if __name__ == "__main__":
    sys.exit(main())
