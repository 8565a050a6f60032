#!/usr/bin/env python3
# Testbench case runner

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

CASES = "tests/cases"
EXPECTED = "tests/expected_failures.txt"
CLOSING = re.compile(r"^(\d+) passed, (\d+) failed$")
LIMIT = re.compile(r"^\[ *[0-9.]+ us\] (PASS|FAIL) limit (.*)$")


def read_expected(path):
    expected = {}
    if not os.path.exists(path):
        return expected
    with open(path) as f:
        for number, line in enumerate(f, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            parts = line.split(None, 1)
            if len(parts) != 2:
                sys.exit(f"{path}:{number}: a case name and a reason are needed")
            expected[parts[0]] = parts[1]
    return expected


def suite_cases(suite):
    names = sorted(f[:-5] for f in os.listdir(CASES) if f.endswith(".case"))
    if suite == "full":
        return [n for n in names if n.startswith("full_")]
    return [n for n in names if not n.startswith("full_")]


def self_check(name):
    """A case marked standin or selftest checks the testbench on the stand-in."""
    with open(f"{CASES}/{name}.case") as f:
        for line in f:
            words = line.split("#")[0].split()
            if words and words[0] in ("standin", "selftest"):
                return True
    return False


def run_case(sim, name, logs, timeout):
    log = os.path.join(logs, name + ".log")
    start = time.time()
    cmd = [sim, f"+case={CASES}/{name}.case"]
    try:
        with open(log, "w") as out:
            rc = subprocess.run(cmd, stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return name, False, f"timed out after {timeout} s", time.time() - start
    closing = None
    with open(log, errors="replace") as f:
        for line in f:
            m = CLOSING.match(line.strip())
            if m:
                closing = (int(m.group(1)), int(m.group(2)))
    if closing is None:
        return name, False, f"no closing line (exit {rc})", time.time() - start
    ok = rc == 0 and closing[1] == 0 and closing[0] > 0
    detail = f"{closing[0]} passed, {closing[1]} failed, exit {rc}"
    limits = limit_lines(log)
    if limits:
        missed = [text for verdict, text in limits if verdict == "FAIL"]
        detail += f", {len(limits) - len(missed)} of {len(limits)} limits met"
        detail += "".join(f"\n       limit missed: {text}" for text in missed)
    return name, ok, detail, time.time() - start


def limit_lines(log):
    """The limit checks of a full-length case, as (PASS or FAIL, text)."""
    found = []
    with open(log, errors="replace") as f:
        for line in f:
            m = LIMIT.match(line.strip())
            if m:
                found.append((m.group(1), m.group(2)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True)
    parser.add_argument("--standin-sim", help="image for the standin and selftest cases, else --sim")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--suite", choices=["short", "full"], default="short")
    parser.add_argument("--timeout", type=int, default=0)
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()

    standin_sim = args.standin_sim or args.sim
    for sim in (args.sim, standin_sim):
        if not os.access(sim, os.X_OK):
            print(f"simulator {sim} not built")
            print("0 passed, 1 failed")
            return 1
    os.makedirs(args.logs, exist_ok=True)
    expected = read_expected(EXPECTED)
    names = args.cases or suite_cases(args.suite)
    if not names:
        print("no cases found")
        print("0 passed, 1 failed")
        return 1
    timeout = args.timeout or (600 if args.suite == "short" else 7200)
    print(f"{args.suite} suite: {len(names)} cases, {args.jobs} at a time, logs in {args.logs}")

    suite_start = time.time()
    passed, failed, known, fixed = [], [], [], []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [pool.submit(run_case, standin_sim if self_check(n) else args.sim, n, args.logs, timeout)
                for n in names]
        for job in concurrent.futures.as_completed(jobs):
            name, ok, detail, seconds = job.result()
            if ok and name in expected:
                tag = "FIXED"
                fixed.append(name)
            elif ok:
                tag = "PASS"
                passed.append(name)
            elif name in expected:
                tag = "KNOWN"
                known.append(name)
            else:
                tag = "FAIL"
                failed.append(name)
            print(f"{tag:6} {name:32} {detail} ({seconds:.0f} s)", flush=True)

    for name in sorted(known):
        print(f"known miss: {name}: {expected[name]}")
    for name in sorted(fixed):
        print(f"notice: {name} is listed as an expected failure but passes")
    for name in sorted(failed):
        print(f"failed: {name}, see {args.logs}/{name}.log")
    print(f"{args.suite} suite took {time.time() - suite_start:.0f} s")
    print(f"{len(known)} known misses")
    print(f"{len(passed) + len(fixed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
