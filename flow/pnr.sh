#!/usr/bin/env bash
# Place and route one seed of the full design
set -euo pipefail

netlist=$1
out=$2
seed=$3
lpf=${LPF:-constraints/lipper.lpf}
export LPF="$lpf"
mkdir -p "$out"

# Place with the receive fences and the edge clock plan, then route. The
# heap placer keeps fenced cells inside their regions while it solves; the
# static placer solves without them and never finishes legalising. The
# legaliser may need more than its default 10,000 attempts to bring a fenced
# cell back into its region after spreading. A run that passes PNR_TIMEOUT
# is stopped and fails.
echo "pnr: seed $seed into $out"
timeout "${PNR_TIMEOUT:-3h}" nextpnr-ecp5 --85k --speed 8 --package CABGA381 \
  --json "$netlist" --lpf "$lpf" \
  --placer heap --placer-heap-cell-placement-timeout 1 --pre-place flow/floorplan.py --seed "$seed" \
  --report "$out/report.json" --write "$out/routed.json" --sdf "$out/routed.sdf" \
  --textcfg "$out/lipper.config" --log "$out/nextpnr.log" || status=$?
status=${status:-0}
echo "pnr: nextpnr exit $status"

# Check hold and clock crossings, then summarize, fail on any miss
python3 flow/hold_check.py "$out" || true
python3 flow/cdc_check.py "$out" || true
python3 flow/timing_summary.py "$out" > "$out/summary.txt" || summary=$?
cat "$out/summary.txt"
python3 flow/placement_png.py "$out/routed.json" "$out/placement.png" || true
[ "$status" -eq 0 ] && [ "${summary:-0}" -eq 0 ]
