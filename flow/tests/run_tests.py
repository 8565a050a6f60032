#!/usr/bin/env python3
# Sign-off script tests

import argparse
import hashlib
import json
import os
import re
import shutil
import struct
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
FLOW = os.path.dirname(HERE)
REPO = os.path.dirname(FLOW)
DESIGNS = os.path.join(HERE, "designs")
COMMON = os.path.join(REPO, "rtl", "common")
NEXTPNR = ["nextpnr-ecp5", "--85k", "--speed", "8", "--package", "CABGA381"]

# Designs, their sources and constraint files
RUNS = {
    "meet": ("pipeline", ["pipeline.sv"], "pipeline_meet.lpf"),
    "miss": ("pipeline", ["pipeline.sv"], "pipeline_miss.lpf"),
    "dropped": ("pipeline", ["pipeline.sv"], "pipeline_dropped.lpf"),
    "hold_skew": ("hold_skew", ["hold_skew.sv"], "hold_skew.lpf"),
    "cdc_sync": ("cdc_sync", ["@sync_bits.sv", "@pulse_sync.sv", "@reset_sync.sv", "@async_fifo.sv",
                              "@bram_2clk_outreg.sv", "cdc_sync.sv"], "cdc_sync.lpf"),
    "cdc_unsync": ("cdc_unsync", ["@sync_bits.sv", "cdc_unsync.sv"], "cdc_unsync.lpf"),
    "cdc_pll": ("cdc_pll", ["@sync_bits.sv", "@reset_sync.sv", "cdc_pll.sv"], "cdc_pll.lpf"),
    "scale": ("scale", ["scale.sv"], "scale.lpf"),
    "io_plan": ("io_plan_top", ["/rtl/common/reset_sync.sv", "/rtl/io/gear_sync.sv", "/rtl/io/lipper_clocks.sv",
                                "/rtl/io/lipper_io.sv", "/tests/pins/io_plan_top.sv"], "/constraints/lipper.lpf"),
}

failures = []


def run(command, log=None, timeout=1800):
    """Run a command, return its exit code; a time-out counts as a crash."""
    try:
        with open(log, "w") if log else open(os.devnull, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout, cwd=REPO)
        return result.returncode
    except subprocess.TimeoutExpired:
        return "time-out"
    except FileNotFoundError:
        return "tool missing"


def design_path(source):
    """Test design file, file of rtl/common (@) or file of the repository (/)."""
    if source.startswith("@"):
        return os.path.join(COMMON, source[1:])
    if source.startswith("/"):
        return os.path.join(REPO, source[1:])
    return os.path.join(DESIGNS, source)


def build(root, name):
    """Synthesize and place and route one design, once per build folder."""
    top, sources, lpf = RUNS[name]
    out = os.path.join(root, name)
    paths = [design_path(source) for source in sources]

    # Reuse a run whose sources and constraints are unchanged
    digest = hashlib.sha1()
    for path in paths + [design_path(lpf)]:
        with open(path, "rb") as handle:
            digest.update(handle.read())
    stamp = os.path.join(out, "pnr.status")
    if os.path.isfile(stamp) and open(stamp).read().split()[-1] == digest.hexdigest():
        return out
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip()
    script = (f"read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v; "
              f"read_slang -v {datdir}/ecp5/cells_bb.v -v {DESIGNS}/lut4_lib.v --top {top} {' '.join(paths)}; "
              f"synth_ecp5 -nowidelut -top {top} -json {out}/synth.json")
    print(f"  synth {name}", flush=True)
    status = run(["yosys", "-q", "-p", script], os.path.join(out, "synth.out"))
    if status != 0:
        raise RuntimeError(f"synthesis of {name} failed ({status}), see {out}/synth.out")
    print(f"  pnr {name}", flush=True)
    started = time.time()
    status = run(NEXTPNR + ["--json", f"{out}/synth.json", "--lpf", design_path(lpf),
                            "--report", f"{out}/report.json", "--write", f"{out}/routed.json",
                            "--sdf", f"{out}/routed.sdf", "--log", f"{out}/nextpnr.log", "-q"],
                 os.path.join(out, "nextpnr.out"), timeout=3 * 3600)
    if not os.path.isfile(f"{out}/routed.json"):
        raise RuntimeError(f"nextpnr wrote no routed netlist for {name} ({status})")
    with open(stamp, "w") as handle:
        handle.write(f"{status} {time.time() - started:.0f} {digest.hexdigest()}\n")
    return out


def copy_run(root, name, copy):
    """Fresh copy of a routed run, so that a doctored file leaves the original alone."""
    source = build(root, name)
    target = os.path.join(root, copy)
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target)
    for report in ("hold_report.txt", "cdc_report.txt", "summary.txt"):
        if os.path.exists(os.path.join(target, report)):
            os.remove(os.path.join(target, report))
    return target


def expect(label, command, wanted, out, log_name, pattern=None):
    """Run one script and compare its exit code, and optionally its output."""
    log = os.path.join(out, log_name)
    status = run(command, log)
    text = open(log).read() if os.path.isfile(log) else ""
    matched = pattern is None or re.search(pattern, text, re.MULTILINE)
    verdict = "ok" if status == wanted and matched else "UNEXPECTED"
    print(f"  {verdict:<10} {label}: exit {status}, expected {wanted}"
          + ("" if matched else f", output lacks /{pattern}/"), flush=True)
    if verdict != "ok":
        failures.append(f"{label} (see {log})")


def script(name, *arguments):
    return [sys.executable, os.path.join(FLOW, name)] + list(arguments)


def lpf(name):
    return design_path(RUNS[name][2])


def edit_sdf(path, pattern, change):
    """Rewrite the delays of the first INTERCONNECT line matching a pattern."""
    with open(path) as handle:
        lines = handle.readlines()
    for index, line in enumerate(lines):
        if line.lstrip().startswith("(INTERCONNECT") and re.search(pattern, line):
            lines[index] = re.sub(r"\((\d+):(\d+):(\d+)\)", lambda m: "({}:{}:{})".format(
                *(int(value) + change for value in m.groups())), line)
            with open(path, "w") as handle:
                handle.writelines(lines)
            return line.strip()
    raise RuntimeError(f"no INTERCONNECT line matches {pattern} in {path}")


def png_size(path):
    with open(path, "rb") as image:
        head = image.read(24)
    if head[:8] != b"\x89PNG\r\n\x1a\n":
        return None
    return struct.unpack(">II", head[16:24])


def timing_tests(root):
    print("timing summary", flush=True)
    out = build(root, "meet")
    expect("met design, hold", script("hold_check.py", out, "--lpf", lpf("meet")), 0, out, "hold.out")
    expect("met design, crossings", script("cdc_check.py", out, "--lpf", lpf("meet")), 0, out, "cdc.out")
    expect("met design", script("timing_summary.py", out, "--lpf", lpf("meet")), 0, out, "summary.txt",
           r"^result: met$")
    out = build(root, "miss")
    expect("missed design", script("timing_summary.py", out, "--lpf", lpf("miss")), 1, out, "summary.txt",
           r"^result: missed$")
    out = build(root, "dropped")
    expect("dropped constraint", script("timing_summary.py", out, "--lpf", lpf("dropped")), 1, out,
           "summary.txt", r"dropped by nextpnr")
    out = copy_run(root, "meet", "meet_no_report")
    os.remove(os.path.join(out, "report.json"))
    expect("missing report", script("timing_summary.py", out, "--lpf", lpf("meet")), 2, out, "summary.txt")
    out = copy_run(root, "meet", "meet_bad_log")
    log = os.path.join(out, "nextpnr.log")
    text = open(log).read()
    open(log, "w").write(re.sub(r"(Max frequency for clock '[^']+'): [0-9.]+ MHz", r"\1: fast MHz", text))
    expect("unparsed log line", script("timing_summary.py", out, "--lpf", lpf("meet")), 2, out, "summary.txt")
    out = copy_run(root, "meet", "meet_other_lpf")
    expect("clock missing from report", script("timing_summary.py", out, "--lpf", lpf("cdc_unsync")), 1, out,
           "summary.txt", r"FAIL \(not in report\)")


def hold_tests(root):
    print("hold check", flush=True)
    out = build(root, "meet")
    expect("met design", script("hold_check.py", out, "--lpf", lpf("meet")), 0, out, "hold.out",
           r"^result: pass$")
    out = build(root, "cdc_sync")
    expect("two-clock design", script("hold_check.py", out, "--lpf", lpf("cdc_sync")), 0, out, "hold.out",
           r"^result: pass$")
    out = build(root, "hold_skew")
    expect("fabric clock hazard", script("hold_check.py", out, "--lpf", lpf("hold_skew")), 1, out, "hold.out",
           r"slack -\d+\.\d+ ns.*\n\s+from launch_TRELLIS_FF_Q")

    # Delay one capture clock pin on the primary network by 1.5 ns
    out = copy_run(root, "meet", "meet_late_clock")
    line = edit_sdf(os.path.join(out, "routed.sdf"), r"gbuf.*\s+fold_TRELLIS_FF_Q_1/CLK ", 1500)
    print(f"    doctored: {line}", flush=True)
    expect("doctored late clock", script("hold_check.py", out, "--lpf", lpf("meet")), 1, out, "hold.out",
           r"to\s+fold_TRELLIS_FF_Q_1\.")

    out = copy_run(root, "meet", "meet_bad_sdf")
    sdf = os.path.join(out, "routed.sdf")
    text = open(sdf).read()
    open(sdf, "w").write(text.replace("(IOPATH CLK Q", "(IOPATH CLK Q (bad)", 1))
    expect("unparsed SDF", script("hold_check.py", out, "--lpf", lpf("meet")), 2, out, "hold.out")
    out = copy_run(root, "meet", "meet_no_sdf")
    os.remove(os.path.join(out, "routed.sdf"))
    expect("missing SDF", script("hold_check.py", out, "--lpf", lpf("meet")), 2, out, "hold.out")


def cdc_tests(root):
    print("clock crossing check", flush=True)
    out = build(root, "meet")
    expect("one clock", script("cdc_check.py", out, "--lpf", lpf("meet")), 0, out, "cdc.out",
           r"^result: pass$")
    out = build(root, "cdc_sync")
    expect("synchronized crossings", script("cdc_check.py", out, "--lpf", lpf("cdc_sync")), 0, out, "cdc.out",
           r"\A(?=[\s\S]*^PLL lock\s+clk_p\s+\d+\s+reset_sync\s+asynchronous, no bound\s+u_rst_p$)"
           r"(?=[\s\S]*pulse_sync .* bounded\s+u_pulse)(?=[\s\S]*async_fifo gray pointer .* bounded\s+u_big\.u_wr2rd)"
           r"(?=[\s\S]*async_fifo memory read\s+inside the memory\s+u_small)(?=[\s\S]*u_big\.u_wr2rd .* bounded)"
           r"(?=[\s\S]*req/ack handshake data .* bounded\s+u_snap_req)"
           r"(?=[\s\S]*bram_2clk_outreg block RAM\s+inside the memory\s+u_wide\.u_ram)"
           r"(?=[\s\S]*^u_wide\.u_ram\s+\d+\.\d+ ns against 13\.333 ns \(clk_p\), hold slack +\d+\.\d+ ns  met)")
    out = build(root, "cdc_unsync")
    expect("unsynchronized bus", script("cdc_check.py", out, "--lpf", lpf("cdc_unsync")), 1, out, "cdc.out",
           r"UNSYNCHRONIZED[\s\S]*to\s+bus_b_TRELLIS_FF_Q")
    expect("snapshot on a local strobe", script("cdc_check.py", out, "--lpf", lpf("cdc_unsync")), 1, out,
           "cdc_strobe.out", r"UNSYNCHRONIZED, no synchronizer\n\s+to\s+snapshot_TRELLIS_FF_Q")

    # A lock bit taken straight into a register, and a gate ahead of
    # PHASEDIR, beside a synchronized lock bit and a registered PHASESTEP
    out = build(root, "cdc_pll")
    expect("PLL lock and phase control", script("cdc_check.py", out, "--lpf", lpf("cdc_pll")), 1, out, "cdc.out",
           r"\A(?=[\s\S]*^PLL lock\s+clk_a\s+1\s+sync_bits\s+asynchronous, no bound\s+u_lock_sync$)"
           r"(?=[\s\S]*^PLL lock\s+clk_p\s+\d+\s+reset_sync\s+asynchronous, no bound\s+u_rst_p$)"
           r"(?=[\s\S]*^clk_a\s+clk_ref\s+1\s+PLL control register\s+\d+\.\d+ < 40\.000  bounded\s+u_pll$)"
           r"(?=[\s\S]*^PLL lock\s+clk_a\s+1\s+UNSYNCHRONIZED, no synchronizer\n\s+to\s+status\S* \[top\]\n\s+from u_pll\.LOCK )"
           r"(?=[\s\S]*UNSYNCHRONIZED, logic or several sources ahead of a PLL control pin\n\s+to\s+u_pll\.PHASEDIR )"
           r"(?![\s\S]*PHASESTEP [\s\S]*^result)")

    # Read the 36-bit block RAM as if its port B were 18 bits wide, so that
    # DOA belongs to the write clock
    out = copy_run(root, "cdc_sync", "cdc_sync_narrow")
    netlist = os.path.join(out, "routed.json")
    text = open(netlist).read()
    design = json.loads(text)
    module = next(iter(design["modules"].values()))
    ram = module["cells"]["u_wide.u_ram"]
    ram["parameters"]["DATA_WIDTH_B"] = format(18, "032b")
    json.dump(design, open(netlist, "w"))
    expect("36-bit read taken as 18 bits", script("cdc_check.py", out, "--lpf", lpf("cdc_sync")), 1, out, "cdc.out",
           r"UNSYNCHRONIZED[\s\S]*from\s+u_wide\.u_ram\.DOA")

    # Stretch one gray pointer bit past the 100 MHz period
    out = copy_run(root, "cdc_sync", "cdc_sync_skewed")
    line = edit_sdf(os.path.join(out, "routed.sdf"), r"u_big\.wr_gray.*u_big\.u_wr2rd\.meta", 12000)
    print(f"    doctored: {line}", flush=True)
    expect("doctored gray skew", script("cdc_check.py", out, "--lpf", lpf("cdc_sync")), 1, out, "cdc.out",
           r"u_big\.u_wr2rd .*NOT BOUNDED")

    # Delay a single-bit level and the snapshot data past the 75 MHz period
    out = copy_run(root, "cdc_sync", "cdc_sync_slow_level")
    line = edit_sdf(os.path.join(out, "routed.sdf"), r"\s\S*flag_a\S*/Q\s+u_flag\.meta", 14000)
    print(f"    doctored: {line}", flush=True)
    expect("doctored level delay", script("cdc_check.py", out, "--lpf", lpf("cdc_sync")), 1, out, "cdc.out",
           r"sync_bits\s+\d+\.\d+ > 13\.333  NOT BOUNDED\s+u_flag$")
    out = copy_run(root, "cdc_sync", "cdc_sync_slow_snapshot")
    line = edit_sdf(os.path.join(out, "routed.sdf"), r"\s\S*snap_a\S*/Q\s+snapshot", 14000)
    print(f"    doctored: {line}", flush=True)
    expect("doctored snapshot delay", script("cdc_check.py", out, "--lpf", lpf("cdc_sync")), 1, out, "cdc.out",
           r"req/ack handshake data\s+\d+\.\d+ > 13\.333  NOT BOUNDED\s+u_snap_req$")

    # Delay a read of the 36-bit block RAM past the 75 MHz period, a path
    # that nextpnr leaves untimed
    out = copy_run(root, "cdc_sync", "cdc_sync_slow_read")
    line = edit_sdf(os.path.join(out, "routed.sdf"), r"u_wide\.u_ram/DOA\d+\s", 14000)
    print(f"    doctored: {line}", flush=True)
    expect("doctored block RAM read", script("cdc_check.py", out, "--lpf", lpf("cdc_sync")), 1, out, "cdc.out",
           r"^u_wide\.u_ram\s+\d+\.\d+ ns against 13\.333 ns \(clk_p\), hold slack +\d+\.\d+ ns  MISSED")

    out = copy_run(root, "cdc_sync", "cdc_sync_fast_read")
    sdf = os.path.join(out, "routed.sdf")
    text = open(sdf).read()
    text = re.sub(r"(\(INTERCONNECT u_wide\.u_ram/DOA\d+ \S+) \([\d:]+\) \([\d:]+\)\)",
                  r"\1 (-3000:-3000:-3000) (-3000:-3000:-3000))", text)
    open(sdf, "w").write(text)
    expect("doctored fast block RAM read", script("cdc_check.py", out, "--lpf", lpf("cdc_sync")), 1, out, "cdc.out",
           r"^u_wide\.u_ram\s+-?\d+\.\d+ ns against 13\.333 ns \(clk_p\), hold slack +-\d+\.\d+ ns  MISSED")

    out = build(root, "cdc_sync")
    synthesized = os.path.join(root, "cdc_sync_synth")
    os.makedirs(synthesized, exist_ok=True)
    expect("synthesized netlist", script("cdc_check.py", synthesized, "--netlist", os.path.join(out, "synth.json"),
                                         "--lpf", lpf("cdc_sync")), 1, synthesized, "cdc.out",
           r"\A(?=[\s\S]*pulse_sync\s+not bounded \(no SDF\)\s+u_pulse)"
           r"(?=[\s\S]*async_fifo memory read\s+inside the memory\s+u_small)"
           r"(?=[\s\S]*not bounded \(no SDF\))")
    out = copy_run(root, "cdc_sync", "cdc_sync_no_sdf")
    os.remove(os.path.join(out, "routed.sdf"))
    expect("crossings without SDF", script("cdc_check.py", out, "--lpf", lpf("cdc_sync")), 1, out, "cdc.out",
           r"not bounded \(no SDF\)")


def edge_clock_tests(root):
    print("edge clock plan", flush=True)
    build(root, "io_plan")
    netlist = os.path.join(root, "io_plan", "synth.json")
    placer = ["--placer", "heap", "--no-route"]

    # The plan of the io design passes
    out = os.path.join(root, "edge_clocks_pass")
    os.makedirs(out, exist_ok=True)
    expect("io plan", NEXTPNR + ["--json", netlist, "--lpf", lpf("io_plan"), *placer,
                                  "--pre-place", os.path.join(FLOW, "edge_clocks.py")], 0, out,
           "nextpnr.out", r"\A(?=[\s\S]*edge_clocks: edge clock tx_eclk\[0\] on bank 7 ECLK1)"
           r"(?=[\s\S]*edge_clocks: edge clock u_io\.g_rx\[3\]\.eclk on bank 3 ECLK1)")

    # A plan that swaps the indices of bank 7 must stop the run
    out = os.path.join(root, "edge_clocks_swapped")
    os.makedirs(out, exist_ok=True)
    swapped = os.path.join(out, "edge_clocks.py")
    text = open(os.path.join(FLOW, "edge_clocks.py")).read()
    planned = '"u_io.g_rx[0].eclk": (7, 0), "tx_eclk[0]": (7, 1),'
    if text.count(planned) != 1:
        raise RuntimeError("bank 7 entry of the edge clock plan not found once in edge_clocks.py")
    open(swapped, "w").write(text.replace(planned, '"u_io.g_rx[0].eclk": (7, 1), "tx_eclk[0]": (7, 0),'))
    expect("swapped edge clock plan", NEXTPNR + ["--json", netlist, "--lpf", lpf("io_plan"), *placer,
                                                  "--pre-place", swapped], 1, out, "nextpnr.out",
           r"edge_clocks: ERROR edge clock u_io\.g_rx\[0\]\.eclk on bank 7 ECLK0, planned bank 7 ECLK1")

    # A design without the radio clocks must stop the run
    meet = build(root, "meet")
    out = os.path.join(root, "edge_clocks_no_radios")
    os.makedirs(out, exist_ok=True)
    expect("design without radio clocks", NEXTPNR + ["--json", os.path.join(meet, "synth.json"),
                                                      "--lpf", lpf("meet"), *placer,
                                                      "--pre-place", os.path.join(FLOW, "edge_clocks.py")],
           1, out, "nextpnr.out", r"edge_clocks: ERROR edge clock \S+ was not promoted")


def summary_tests(root):
    print("summary with hold and crossing results", flush=True)
    out = build(root, "cdc_sync")
    expect("all checks pass", script("timing_summary.py", out, "--lpf", lpf("cdc_sync")), 0, out, "summary.txt",
           r"hold check: pass[\s\S]*cdc check: pass[\s\S]*^result: met$")
    out = build(root, "cdc_unsync")
    expect("crossing failure", script("timing_summary.py", out, "--lpf", lpf("cdc_unsync")), 1, out,
           "summary.txt", r"cdc check: fail")

    # A check that left no report, or one cut short, misses the run
    out = copy_run(root, "cdc_sync", "cdc_sync_no_hold")
    expect("no hold report, crossings", script("cdc_check.py", out, "--lpf", lpf("cdc_sync")), 0, out, "cdc.out")
    expect("no hold report", script("timing_summary.py", out, "--lpf", lpf("cdc_sync")), 1, out, "summary.txt",
           r"^hold check: missing \(hold_report\.txt absent\)$[\s\S]*^cdc check: pass[\s\S]*^result: missed$")
    out = copy_run(root, "cdc_sync", "cdc_sync_cut_cdc")
    expect("cut crossing report, hold", script("hold_check.py", out, "--lpf", lpf("cdc_sync")), 0, out, "hold.out")
    expect("cut crossing report, crossings", script("cdc_check.py", out, "--lpf", lpf("cdc_sync")), 0, out, "cdc.out")
    report = os.path.join(out, "cdc_report.txt")
    with open(report) as handle:
        head = handle.readlines()[:4]
    with open(report, "w") as handle:
        handle.writelines(head + ["Traceback (most recent call last):\n"])
    expect("cut crossing report", script("timing_summary.py", out, "--lpf", lpf("cdc_sync")), 1, out, "summary.txt",
           r"^cdc check: missing \(cdc_report\.txt does not end with a result line\)$[\s\S]*^result: missed$")
    open(os.path.join(out, "cdc_report.txt"), "w").close()
    expect("empty crossing report", script("timing_summary.py", out, "--lpf", lpf("cdc_sync")), 1, out,
           "summary_empty.txt", r"^cdc check: missing \(cdc_report\.txt empty\)$[\s\S]*^result: missed$")

    # Crash both checks on a cell without a type
    out = copy_run(root, "cdc_sync", "cdc_sync_crash")
    netlist = os.path.join(out, "routed.json")
    design = json.load(open(netlist))
    module = next(iter(design["modules"].values()))
    del module["cells"]["u_wide.u_ram"]["type"]
    json.dump(design, open(netlist, "w"))
    expect("crashed hold check", script("hold_check.py", out, "--lpf", lpf("cdc_sync")), 2, out, "hold.out",
           r"^error: check stopped on KeyError")
    expect("crashed crossing check", script("cdc_check.py", out, "--lpf", lpf("cdc_sync")), 2, out, "cdc.out",
           r"^error: check stopped on KeyError")
    expect("crashed checks", script("timing_summary.py", out, "--lpf", lpf("cdc_sync")), 1, out, "summary.txt",
           r"^hold check: fail[\s\S]*^cdc check: fail[\s\S]*^result: missed$")

    out = copy_run(root, "cdc_sync", "cdc_sync_stale")
    report = os.path.join(out, "hold_report.txt")
    with open(report, "w") as handle:
        handle.write("result: pass\n")
    routed_time = os.path.getmtime(os.path.join(out, "routed.json"))
    os.utime(report, (routed_time - 60, routed_time - 60))
    expect("stale hold report", script("timing_summary.py", out, "--lpf", lpf("cdc_sync")), 2, out,
           "summary.txt", r"older than routed.json")


def seed_tests(root):
    print("seed table", flush=True)
    met = os.path.join(build(root, "cdc_sync"), "summary.txt")
    missed = os.path.join(build(root, "miss"), "summary.txt")

    def table(name, summaries):
        folder = os.path.join(root, name)
        shutil.rmtree(folder, ignore_errors=True)
        for seed, summary in summaries.items():
            os.makedirs(os.path.join(folder, f"seed{seed}"))
            if summary:
                shutil.copy(summary, os.path.join(folder, f"seed{seed}", "summary.txt"))
        return folder

    seeds = ["1", "11", "23", "37"]
    out = table("seeds_met", {"1": met, "11": missed, "23": met, "37": None})
    expect("committed and one other met", script("seed_table.py", out, *seeds), 0, out, "seeds.txt",
           r"^result\s+met\s+missed\s+met\s+no summary$[\s\S]*^seeds meeting every clock: 2 of 4 "
           r"\(committed seed met: 1\)$")
    out = table("seeds_unchecked", {"1": met, "11": met, "23": met, "37": met})
    summary = os.path.join(out, "seed1", "summary.txt")
    text = open(summary).read()
    open(summary, "w").write(text.replace("cdc check: pass (cdc_report.txt)", "cdc check: not run (cdc_report.txt absent)"))
    expect("committed seed without crossing check", script("seed_table.py", out, *seeds), 1, out, "seeds.txt",
           r"^result\s+unchecked\s+met\s+met\s+met$")
    out = table("seeds_garbled", {"1": met, "11": met, "23": missed, "37": missed})
    summary = os.path.join(out, "seed1", "summary.txt")
    text = open(summary).read()
    open(summary, "w").write(re.sub(r"^(clk_a\s+100\.00\s+)[\d.]+", r"\1fast", text, count=1, flags=re.MULTILINE))
    expect("unparsed summary of the committed seed", script("seed_table.py", out, *seeds), 1, out, "seeds.txt",
           r"^result\s+no summary\s+met\s+missed\s+missed$")
    out = table("seeds_stopped", {"1": met, "11": met, "23": met, "37": None})
    open(os.path.join(out, "seed37", "stopped.txt"), "w").write("placement not finished after 2700 s\n")
    open(os.path.join(out, "seed11", "stopped.txt"), "w").write("stopped after PNR_TIMEOUT 3h\n")
    expect("stopped seeds", script("seed_table.py", out, *seeds), 0, out, "seeds.txt",
           r"^result\s+met\s+stopped\s+met\s+stopped$[\s\S]*^seed 11 stopped: stopped after PNR_TIMEOUT 3h$"
           r"[\s\S]*^seeds meeting every clock: 2 of 4")


def pnr_tests(root):
    print("place and route script", flush=True)
    build(root, "io_plan")
    out = os.path.join(root, "pnr_stopped")
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    environment = dict(os.environ, PNR_TIMEOUT="1s")
    log = os.path.join(out, "pnr.out")
    with open(log, "w") as output:
        status = subprocess.run(["flow/pnr.sh", os.path.join(root, "io_plan", "synth.json"), out, "1"],
                                stdout=output, stderr=subprocess.STDOUT, cwd=REPO, env=environment).returncode
    text = open(log).read()
    stopped = status != 0 and "pnr: nextpnr exit 124" in text
    print(f"  {'ok' if stopped else 'UNEXPECTED':<10} run past PNR_TIMEOUT: exit {status}, expected non-zero "
          f"with nextpnr exit 124", flush=True)
    if not stopped:
        failures.append(f"run past PNR_TIMEOUT (see {log})")

    # Stop a placement that does not reach the router in time
    out = os.path.join(root, "pnr_place_stopped")
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    environment = dict(os.environ, PNR_PLACE_TIMEOUT="0")
    log = os.path.join(out, "pnr.out")
    with open(log, "w") as output:
        status = subprocess.run(["flow/pnr.sh", os.path.join(root, "io_plan", "synth.json"), out, "1"],
                                stdout=output, stderr=subprocess.STDOUT, cwd=REPO, env=environment).returncode
    text = open(log).read()
    stopped = (status != 0 and "pnr: placement not finished" in text and "pnr: nextpnr exit 124" in text
               and os.path.isfile(os.path.join(out, "stopped.txt")))
    print(f"  {'ok' if stopped else 'UNEXPECTED':<10} placement past PNR_PLACE_TIMEOUT: exit {status}, expected "
          f"non-zero with nextpnr exit 124 and stopped.txt", flush=True)
    if not stopped:
        failures.append(f"placement past PNR_PLACE_TIMEOUT (see {log})")

    # Plant a crash in a copy of the hold check and run the flow on a design
    # that meets its clock, with no edge clock plan
    out = os.path.join(root, "pnr_hold_crash")
    shutil.rmtree(out, ignore_errors=True)
    tree = os.path.join(out, "tree")
    shutil.copytree(FLOW, os.path.join(tree, "flow"), ignore=shutil.ignore_patterns("tests", "__pycache__"))
    checker = os.path.join(tree, "flow", "hold_check.py")
    text = open(checker).read()
    anchor = "    names = read_lpf_clocks(args.lpf)\n"
    if text.count(anchor) != 1:
        raise RuntimeError("start of the hold check not found once in hold_check.py")
    open(checker, "w").write(text.replace(anchor, anchor + '    raise KeyError("planted")\n'))
    open(os.path.join(tree, "flow", "edge_clocks.py"), "w").write("# No edge clocks\n")
    meet = os.path.abspath(build(root, "meet"))
    environment = dict(os.environ, LPF=lpf("meet"))
    log = os.path.join(out, "pnr.out")
    with open(log, "w") as output:
        status = subprocess.run(["bash", "flow/pnr.sh", os.path.join(meet, "synth.json"),
                                 os.path.abspath(os.path.join(out, "run")), "1"],
                                stdout=output, stderr=subprocess.STDOUT, cwd=tree, env=environment).returncode
    text = open(log).read()
    caught = (status != 0 and "pnr: nextpnr exit 0" in text
              and re.search(r"^hold check: fail[\s\S]*^result: missed$", text, re.MULTILINE) is not None)
    print(f"  {'ok' if caught else 'UNEXPECTED':<10} crashed hold check: exit {status}, expected non-zero "
          f"with nextpnr exit 0, hold check: fail and result: missed", flush=True)
    if not caught:
        failures.append(f"crashed hold check (see {log})")


def placement_tests(root):
    print("placement picture", flush=True)
    out = build(root, "cdc_sync")
    picture = os.path.join(out, "placement.png")
    expect("picture", script("placement_png.py", os.path.join(out, "routed.json"), picture), 0, out,
           "placement.out", r"placement: 12 units")
    size = png_size(picture) if os.path.isfile(picture) else None
    small = size == (600, 600) and os.path.getsize(picture) < 100_000
    print(f"  {'ok' if small else 'UNEXPECTED':<10} picture size: {size}, "
          f"{os.path.getsize(picture) if os.path.isfile(picture) else 0} bytes", flush=True)
    if not small:
        failures.append("placement picture size")
    expect("missing netlist", script("placement_png.py", os.path.join(out, "none.json"), picture), 2, out,
           "placement_missing.out")


def scale_tests(root):
    print("run time on the replicated datapath", flush=True)
    out = build(root, "scale")
    with open(os.path.join(out, "pnr.status")) as handle:
        status, seconds, _digest = handle.read().split()
    print(f"  nextpnr: exit {status} in {seconds} s", flush=True)
    for name, limit in (("hold_check.py", 180), ("cdc_check.py", 180), ("timing_summary.py", 60)):
        started = time.time()
        status = run(script(name, out, "--lpf", lpf("scale")), os.path.join(out, name + ".out"))
        elapsed = time.time() - started
        verdict = "ok" if elapsed < limit and status in (0, 1) else "UNEXPECTED"
        print(f"  {verdict:<10} {name}: exit {status} in {elapsed:.0f} s (limit {limit} s)", flush=True)
        if verdict != "ok":
            failures.append(f"{name} on the replicated datapath")


def main():
    parser = argparse.ArgumentParser(description="Run the sign-off script tests")
    parser.add_argument("root", help="build folder")
    parser.add_argument("--scale", action="store_true", help="also time the scripts on a 50,000-LUT design")
    args = parser.parse_args()
    os.makedirs(args.root, exist_ok=True)
    groups = [timing_tests, hold_tests, cdc_tests, edge_clock_tests, summary_tests, seed_tests, pnr_tests,
              placement_tests]
    if args.scale:
        groups.append(scale_tests)
    for group in groups:
        try:
            group(args.root)
        except (RuntimeError, OSError) as error:
            print(f"  UNEXPECTED {group.__name__}: {error}", flush=True)
            failures.append(f"{group.__name__}: {error}")
    print()
    for failure in failures:
        print(f"flow-test: unexpected result: {failure}")
    print(f"flow-test: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
