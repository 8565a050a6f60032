#!/usr/bin/env python3
"""Planted faults"""
import argparse
import concurrent.futures
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile

TABLE = "tests/mutations.tsv"
COLUMNS = ["id", "file", "anchor", "operator", "before", "after", "check", "status"]

# Fault operators: name, pattern on the line, replacement, files they apply to
OPERATORS = [
    ("eq-to-ne", r"==", "!=", "rtl"),
    ("ne-to-eq", r"!=", "==", "rtl"),
    ("and-to-or", r"&&", "||", "rtl"),
    ("or-to-and", r"\|\|", "&&", "rtl"),
    ("drop-not", r"!(?=[A-Za-z_(])", "", "rtl"),
    ("plus-to-minus", r"(?<=[\w)\]]) \+ (?=\w)", " - ", "rtl"),
    ("const-plus-one", r"(?<![\w'])(\d+)'d(\d+)", None, "rtl"),
    ("lpf-io-type", r"IO_TYPE=LVDS", "IO_TYPE=LVCMOS25", "lpf"),
    ("lpf-frequency", r"FREQUENCY (PORT|NET) (\S+) (\d+(\.\d+)?) MHz", None, "lpf"),
]


def read_table():
    if not os.path.exists(TABLE):
        return []
    rows = []
    for line in open(TABLE, encoding="utf-8"):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != len(COLUMNS):
            raise SystemExit(f"mutate: bad row in {TABLE}: {line!r}")
        rows.append(dict(zip(COLUMNS, fields)))
    return rows


def write_table(rows):
    with open(TABLE, "w", encoding="utf-8") as out:
        out.write("# Planted faults, drawn by scripts/mutate.py draw, or chosen for a path "
                  "that a check must cover (status chosen). Rows are only added.\n")
        out.write("#" + "\t".join(COLUMNS) + "\n")
        for row in rows:
            out.write("\t".join(row[c] for c in COLUMNS) + "\n")


def mutate_line(operator, line):
    """Return the faulty line, or None when the operator does not apply"""
    name, pattern, replacement, _ = operator
    match = re.search(pattern, line)
    if not match:
        return None
    if name == "const-plus-one":
        width, value = match.group(1), int(match.group(2))
        new = f"{width}'d{value + 1}"
        return line[:match.start()] + new + line[match.end():]
    if name == "lpf-frequency":
        value = float(match.group(3)) / 2
        new = f"FREQUENCY {match.group(1)} {match.group(2)} {value:g} MHz"
        return line[:match.start()] + new + line[match.end():]
    return line[:match.start()] + replacement + line[match.end():]


def code_part(line):
    return line.split("//", 1)[0]


def draw(args):
    rows = read_table()
    taken = {(row["file"], row["anchor"]) for row in rows}
    rng = random.Random(args.seed)
    next_id = 1 + max([int(row["id"][1:]) for row in rows] or [0])

    # Collect candidate lines of the named files
    for path, kind, check in [(p, "rtl", args.rtl_check) for p in args.rtl] + \
                             [(p, "lpf", args.lpf_check) for p in args.lpf]:
        lines = open(path, encoding="utf-8").read().splitlines()
        candidates = []
        for line in lines:
            code = code_part(line) if kind == "rtl" else line
            if not code.strip() or lines.count(line) != 1:
                continue
            for operator in OPERATORS:
                if operator[3] != kind:
                    continue
                faulty = mutate_line(operator, code)
                if faulty is not None and (path, line.strip()) not in taken:
                    candidates.append((line, operator, faulty))
        if not candidates:
            raise SystemExit(f"mutate: no candidate line in {path}")

        # Draw one line and its operator
        line, operator, faulty = rng.choice(candidates)
        row = {
            "id": f"M{next_id}", "file": path, "anchor": line.strip(),
            "operator": operator[0], "before": code_part(line).strip() if kind == "rtl" else line.strip(),
            "after": faulty.strip(), "check": check, "status": "drawn",
        }
        rows.append(row)
        taken.add((path, line.strip()))
        next_id += 1
        print(f"mutate: drew {row['id']} {path}: {row['operator']}: {row['anchor']}")
    write_table(rows)


def plant(row, root):
    path = os.path.join(root, row["file"])
    lines = open(path, encoding="utf-8").read().split("\n")
    hits = [i for i, line in enumerate(lines) if line.strip() == row["anchor"]]
    if len(hits) != 1:
        raise RuntimeError(f"{row['id']}: anchor found {len(hits)} times in {row['file']}; "
                           "the line was rewritten, so the row must be carried to its new form")
    index = hits[0]
    before = row["before"]
    if before not in lines[index]:
        raise RuntimeError(f"{row['id']}: fault text not on the anchor line")
    lines[index] = lines[index].replace(before, row["after"], 1)
    open(path, "w", encoding="utf-8").write("\n".join(lines))


def run(args):
    rows = [row for row in read_table() if row["status"] != "equivalent"]
    if args.ids:
        rows = [row for row in rows if row["id"] in args.ids]
    if len(rows) < 3 and not args.ids:
        print(f"mutate: only {len(rows)} planted faults, at least three are required")
        return 2
    files = subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True).stdout.split()
    os.makedirs(args.logs, exist_ok=True)

    # Plant each fault in a copy of the tree and expect its check to fail
    def check(row):
        root = tempfile.mkdtemp(prefix=f"lipper-{row['id']}-")
        try:
            for name in files:
                os.makedirs(os.path.join(root, os.path.dirname(name)), exist_ok=True)
                shutil.copy2(name, os.path.join(root, name))
            try:
                plant(row, root)
            except RuntimeError as error:
                return f"mutate: {error}", False
            log = os.path.join(os.path.abspath(args.logs), f"{row['id']}.log")
            print(f"mutate: {row['id']} {row['file']} {row['operator']}, running '{row['check']}'", flush=True)
            # Drop the calling make's variables, whose BUILD would override
            # the copy's own build folder
            env = {key: value for key, value in os.environ.items()
                   if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")}
            env["BUILD"] = os.path.join(root, "build")
            with open(log, "w") as out:
                try:
                    result = subprocess.run(row["check"], shell=True, cwd=root, stdout=out,
                                            stderr=subprocess.STDOUT, timeout=args.timeout, env=env)
                except subprocess.TimeoutExpired:
                    return f"mutate: {row['id']} timed out, see {log}", False
            text = open(log, encoding="utf-8", errors="replace").read()
            if result.returncode != 0 and "mutant does not build" in text:
                return f"mutate: {row['id']} did not build, see {log}", False
            if result.returncode != 0:
                return f"mutate: {row['id']} caught", True
            return f"mutate: {row['id']} NOT caught, see {log}", False
        finally:
            shutil.rmtree(root, ignore_errors=True)

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(check, rows))
    for message, _ in results:
        print(message)
    caught = sum(1 for _, ok in results if ok)
    print(f"mutate: {caught} of {len(rows)} planted faults caught")
    return 0 if caught == len(rows) else 1


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    d = sub.add_parser("draw")
    d.add_argument("--seed", type=int, required=True)
    d.add_argument("--rtl", nargs="*", default=[])
    d.add_argument("--lpf", nargs="*", default=[])
    d.add_argument("--rtl-check", default="make tb-mutant")
    d.add_argument("--lpf-check", default="make pins")
    r = sub.add_parser("run")
    r.add_argument("--ids", nargs="*")
    r.add_argument("--logs", default="build/mutate")
    r.add_argument("--timeout", type=int, default=900)
    r.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    return draw(args) if args.command == "draw" else run(args)


if __name__ == "__main__":
    sys.exit(main())
