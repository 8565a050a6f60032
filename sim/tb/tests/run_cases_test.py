#!/usr/bin/env python3
# Case runner self-test

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import tempfile
import time

HERE = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
INPUTS = os.path.join(REPO, "tests", "cases", "runner")

# Synthetic cases: the result the runner must give, the simulator's exit
# and whether it hangs after printing its log
CASES = {
    "listed_only":         ("KNOWN", 0, False),
    "extra_check":         ("FAIL", 0, False),
    "missing_closing":     ("FAIL", 0, False),
    "timeout":             ("FAIL", 0, True),
    "crash_after_closing": ("FAIL", "abort", False),
    "passes":              ("FAIL", 0, False),
    "missing_listed":      ("FAIL", 0, False),
    "other_value":         ("FAIL", 0, False),
    "unprinted":           ("FAIL", 0, False),
    "rtl_error":           ("FAIL", 0, False),
    "plain_pass":          ("PASS", 0, False),
    "plain_fail":          ("FAIL", 0, False),
}
TIMEOUT = 3
RESULT = re.compile(r"^(PASS|FAIL|KNOWN|FIXED) +(\S+)")
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")


def fake_sim(argv):
    """Print the synthetic log of the case named by +case=, then exit as listed."""
    name = os.path.basename(next(a for a in argv if a.startswith("+case="))[6:])[:-5]
    _, exit_code, hang = CASES[name]
    with open(os.path.join(INPUTS, name + ".log")) as f:
        sys.stdout.write(f.read())
    sys.stdout.flush()
    if hang:
        time.sleep(60)
    if exit_code == "abort":
        os.kill(os.getpid(), signal.SIGABRT)
    return exit_code


def run_runner(runner, root, names, list_file):
    """Run the runner in a scratch tree holding the cases and the list."""
    shutil.copy(list_file, os.path.join(root, "tests", "expected_failures.txt"))
    command = [sys.executable, runner, "--sim", os.path.join(root, "sim"), "--jobs", "4",
               "--timeout", str(TIMEOUT), "--logs", os.path.join(root, "logs")] + names
    try:
        result = subprocess.run(command, cwd=root, capture_output=True, text=True, timeout=120)
    except subprocess.TimeoutExpired:
        return None, ""
    return result.returncode, result.stdout + result.stderr


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "--fake-sim":
        return fake_sim(sys.argv[2:])
    parser = argparse.ArgumentParser()
    parser.add_argument("--runner", default=os.path.join(REPO, "sim", "tb", "run_cases.py"))
    args = parser.parse_args()
    runner = os.path.abspath(args.runner)
    print(f"runner-test: {runner} on {len(CASES)} synthetic cases")

    # Build a scratch tree with the cases and a simulator that prints their logs
    root = tempfile.mkdtemp(prefix="runner-test-")
    os.makedirs(os.path.join(root, "tests", "cases"))
    for name in CASES:
        with open(os.path.join(root, "tests", "cases", name + ".case"), "w") as f:
            f.write("# synthetic case of the case runner self-test\n")
    sim = os.path.join(root, "sim")
    with open(sim, "w") as f:
        f.write(f'#!/bin/sh\nexec "{sys.executable}" "{os.path.abspath(__file__)}" --fake-sim "$@"\n')
    os.chmod(sim, 0o755)

    checks = []

    def check(ok, text):
        checks.append(ok)
        print(f"{'pass' if ok else 'FAIL'} {text}", flush=True)

    # Every case in one suite
    listed = os.path.join(INPUTS, "expected_failures.txt")
    code, output = run_runner(runner, root, list(CASES), listed)
    check(code is not None, "the runner finishes within 120 s")
    tags = {}
    for line in output.splitlines():
        m = RESULT.match(line)
        if m:
            tags[m.group(2)] = m.group(1)
    for name, (want, _, _) in CASES.items():
        got = tags.get(name, "no result")
        check(got == want, f"{name}: {want} expected, {got} reported")
    failures = sum(1 for want, _, _ in CASES.values() if want == "FAIL")
    summaries = [SUMMARY.match(line) for line in output.splitlines() if SUMMARY.match(line)]
    summary = (int(summaries[-1].group(1)), int(summaries[-1].group(2))) if summaries else None
    check(summary == (1, failures), f"summary 1 passed, {failures} failed, got {summary}")
    check(code == 1, f"the suite fails (exit {code})")
    check("1 known misses" in output.splitlines(), "one known miss counted")

    # A known miss alone does not fail the suite
    code, output = run_runner(runner, root, ["listed_only", "plain_pass"], listed)
    check(code == 0, f"a known miss and a pass give a passing suite (exit {code})")

    # A listed case must name its failing checks
    bare = os.path.join(root, "bare_list.txt")
    with open(bare, "w") as f:
        f.write("listed_only    radio 0's BA of exchange 0 starts late\n")
    code, output = run_runner(runner, root, ["listed_only"], bare)
    check(code not in (0, None) and "KNOWN" not in output,
          f"a listed case without failing checks is refused (exit {code})")

    shutil.rmtree(root, ignore_errors=True)
    print(f"runner-test: {sum(checks)} of {len(checks)} checks pass")
    return 0 if all(checks) else 1


if __name__ == "__main__":
    sys.exit(main())
