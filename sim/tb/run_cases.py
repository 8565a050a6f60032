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
FAILURE = re.compile(r"^\[ *[0-9.]+ us\] ((ERROR|FAIL) .*)$")
NUMBER = r"-?[0-9]+(?:\.[0-9]+)?"


def read_expected(path):
    """Listed cases as {name: (reason, [failing check patterns])}."""
    expected = {}
    if not os.path.exists(path):
        return expected
    name = None
    with open(path) as f:
        for number, line in enumerate(f, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue

            # Indented lines name the failing checks of the case above
            if line[0].isspace():
                if name is None:
                    sys.exit(f"{path}:{number}: a failing check before any case")
                expected[name][1].append(check_pattern(text))
                continue

            parts = text.split(None, 1)
            if len(parts) != 2:
                sys.exit(f"{path}:{number}: a case name and a reason are needed")
            name = parts[0]
            if name in expected:
                sys.exit(f"{path}:{number}: {name} is listed twice")
            if not os.path.exists(f"{CASES}/{name}.case"):
                sys.exit(f"{path}:{number}: no case {CASES}/{name}.case")
            expected[name] = (parts[1], [])

    for name, (_, checks) in expected.items():
        if not checks:
            sys.exit(f"{path}: {name} names no failing check")
    return expected


def check_pattern(text):
    """A listed failing check, with * standing for one number."""
    parts = [re.escape(part) for part in text.split("*")]
    return text, re.compile(NUMBER.join(parts))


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
    result = {"name": name, "rc": None, "closing": None, "failures": [], "errors": [], "limits": []}
    try:
        with open(log, "w") as out:
            result["rc"] = subprocess.run(cmd, stdout=out, stderr=subprocess.STDOUT,
                                          timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        result["timeout"] = timeout
        result["seconds"] = time.time() - start
        return result

    # Collect the closing line, the failing checks and the limits
    with open(log, errors="replace") as f:
        for line in f:
            line = line.strip()
            m = CLOSING.match(line)
            if m:
                result["closing"] = (int(m.group(1)), int(m.group(2)))
            m = FAILURE.match(line)
            if m:
                result["failures"].append(m.group(1))
            elif line.startswith("%Error"):
                result["errors"].append(line)
            m = LIMIT.match(line)
            if m:
                result["limits"].append((m.group(1), m.group(2)))
    result["seconds"] = time.time() - start
    return result


def classify(result, listed):
    """PASS, FAIL or KNOWN for a run, with the detail to print."""
    if "timeout" in result:
        return "FAIL", f"timed out after {result['timeout']} s"
    rc, closing, failures = result["rc"], result["closing"], result["failures"]
    if closing is None:
        return "FAIL", f"no closing line (exit {rc})"

    detail = f"{closing[0]} passed, {closing[1]} failed, exit {rc}"
    limits = result["limits"]
    if limits:
        missed = [text for verdict, text in limits if verdict == "FAIL"]
        detail += f", {len(limits) - len(missed)} of {len(limits)} limits met"
        detail += "".join(f"\n       limit missed: {text}" for text in missed)

    clean = rc == 0 and closing[0] > 0
    errors = result["errors"]
    if listed is None:
        ok = clean and closing[1] == 0 and not errors
        return ("PASS" if ok else "FAIL"), detail + "".join(f"\n       {text}" for text in errors)
    if clean and closing[1] == 0 and not failures and not errors:
        return "FAIL", detail + "\n       passes: remove it from the expected failures"

    pairs = pair_failures(failures, listed)
    notes = [f"unlisted failure: {text}" for i, text in enumerate(failures) if i not in pairs.values()]
    notes += [f"unlisted failure: {text}" for text in errors]
    notes += [f"listed failure missing: {text}" for i, (text, _) in enumerate(listed) if i not in pairs]
    if closing[1] != len(failures):
        notes.append(f"{closing[1]} failed checks counted, {len(failures)} printed")
    if rc != 0:
        notes.append(f"exit {rc}")
    if closing[0] == 0:
        notes.append("no check passed")
    detail += "".join(f"\n       {note}" for note in notes)
    if notes:
        return "FAIL", detail
    return "KNOWN", detail + f", the {len(listed)} listed failures"


def pair_failures(failures, listed):
    """Pair each listed check with its own failing check, as many as can be,
    as {listed index: failure index}."""
    pairs = {}

    def place(i, seen):
        for j, failure in enumerate(failures):
            if j in seen or not listed[i][1].fullmatch(failure):
                continue
            seen.add(j)
            holder = next((k for k, v in pairs.items() if v == j), None)
            if holder is None or place(holder, seen):
                pairs[i] = j
                return True
        return False

    for i in range(len(listed)):
        place(i, set())
    return pairs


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
    passed, failed, known = [], [], []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [pool.submit(run_case, standin_sim if self_check(n) else args.sim, n, args.logs, timeout)
                for n in names]
        for job in concurrent.futures.as_completed(jobs):
            result = job.result()
            name = result["name"]
            tag, detail = classify(result, expected[name][1] if name in expected else None)
            {"PASS": passed, "FAIL": failed, "KNOWN": known}[tag].append(name)
            print(f"{tag:6} {name:32} {detail} ({result['seconds']:.0f} s)", flush=True)

    for name in sorted(known):
        print(f"known miss: {name}: {expected[name][0]}")
    for name in sorted(failed):
        print(f"failed: {name}, see {args.logs}/{name}.log")
    print(f"{args.suite} suite took {time.time() - suite_start:.0f} s")
    print(f"{len(known)} known misses")
    print(f"{len(passed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
