#!/usr/bin/env python3
"""RTL line coverage report"""
import argparse
import os
import re
import sys

POINT = re.compile(r"^C '(.*)' (\d+)$")


def parse_span(text):
    lines = set()
    for part in text.split(","):
        first, _, last = part.partition("-")
        lines.update(range(int(first), int(last or first) + 1))
    return lines


def read_points(path):
    """Return {file: {line: hit}} for the line points of a merged data file"""
    with open(path, encoding="utf-8", errors="replace") as f:
        text = f.read().splitlines()
    if not text or not text[0].startswith("# SystemC::Coverage"):
        raise ValueError(f"{path} is not a Verilator coverage file")
    files = {}
    for number, line in enumerate(text[1:], 2):
        if not line.strip():
            continue
        match = POINT.match(line)
        if not match:
            raise ValueError(f"{path}:{number}: unparsed line")
        keys = dict(item.split("\x02", 1) for item in match.group(1).split("\x01") if item)
        if "f" not in keys or "l" not in keys:
            raise ValueError(f"{path}:{number}: point without file or line")
        if keys.get("t") != "line":
            continue
        span = parse_span(keys["S"]) if "S" in keys else {int(keys["l"])}
        hit = int(match.group(2)) > 0
        lines = files.setdefault(os.path.normpath(keys["f"]), {})
        for n in span:
            lines[n] = lines.get(n, False) or hit
    return files


def ranges(numbers):
    out, start, prev = [], None, None
    for n in sorted(numbers):
        if start is None:
            start = prev = n
        elif n == prev + 1:
            prev = n
        else:
            out.append(f"{start}-{prev}" if prev > start else str(start))
            start = prev = n
    if start is not None:
        out.append(f"{start}-{prev}" if prev > start else str(start))
    return ",".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bar", type=float, default=90.0)
    parser.add_argument("--report")
    parser.add_argument("--cases", help="folder of case logs, one data file is expected per log")
    parser.add_argument("--data", help="folder of per-case data files, and NAME.standin for stand-in runs")
    parser.add_argument("merged")
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()

    # Read the merged data
    try:
        points = read_points(args.merged)
    except (OSError, ValueError) as error:
        print(f"coverage: {error}")
        print("coverage: no figure, missing data")
        return 2

    # Keep the RTL files only
    rtl = [os.path.normpath(p) for p in args.rtl if os.path.normpath(p).startswith("rtl" + os.sep)]
    if not rtl:
        print("coverage: no RTL files given")
        return 2
    rows, no_points, uncovered = [], [], {}
    total_lines = total_hit = 0
    for path in rtl:
        lines = points.get(path)
        if not lines:
            no_points.append(path)
            continue
        hit = sum(lines.values())
        rows.append((path, len(lines), hit))
        uncovered[path] = [n for n, h in lines.items() if not h]
        total_lines += len(lines)
        total_hit += hit
    if not total_lines:
        print(f"coverage: {args.merged} has no line points in the RTL")
        return 2

    # Cases that left no data
    missing, standin = [], []
    if args.cases and args.data:
        cases = sorted(f[:-4] for f in os.listdir(args.cases) if f.endswith(".log"))
        have = {f[:-4] for f in os.listdir(args.data) if f.endswith(".dat")}
        standin = sorted(f[:-8] for f in os.listdir(args.data) if f.endswith(".standin"))
        missing = [c for c in cases if c not in have and c not in standin]

    # Write the table and the uncovered lines
    total = 100.0 * total_hit / total_lines
    out = [f"{'file':40} {'lines':>6} {'hit':>6} {'%':>6}"]
    for path, count, hit in rows:
        out.append(f"{path:40} {count:6} {hit:6} {100.0 * hit / count:6.1f}")
    out.append(f"{'total':40} {total_lines:6} {total_hit:6} {total:6.1f}")
    for path in no_points:
        out.append(f"{path}: no line points, no procedural code in the build")
    if standin:
        out.append(f"{len(standin)} self-check cases ran on the stand-in and add no RTL coverage")
    for case in missing:
        out.append(f"case {case}: no coverage data, the run did not end normally")
    detail = [f"{path}: not hit {ranges(lines)}" for path, lines in uncovered.items() if lines]
    print("\n".join(out))
    if args.report:
        with open(args.report, "w") as f:
            f.write("\n".join(out + [""] + detail) + "\n")
        print(f"coverage: uncovered lines in {args.report}")

    # Verdict
    if missing:
        cases = "case" if len(missing) == 1 else "cases"
        print(f"coverage: {total:.1f} % of {total_lines} RTL lines, but {len(missing)} {cases} left no data")
        return 2
    verdict = "met" if total >= args.bar else "missed"
    print(f"coverage: {total:.1f} % of {total_lines} RTL lines, bar {args.bar:g} %, {verdict}")
    return 0 if verdict == "met" else 1


if __name__ == "__main__":
    sys.exit(main())
