#!/usr/bin/env bash
# Place and route one seed of the full design
set -euo pipefail

netlist=$1
out=$2
seed=$3
lpf=${LPF:-constraints/lipper.lpf}
export LPF="$lpf"
mkdir -p "$out"

# Place with the heap placer and no placement constraint, check the edge
# clock plan after packing, then route. A placement that has not reached the
# router after PNR_PLACE_TIMEOUT seconds is stopped, as is a run past
# PNR_TIMEOUT, and both fail.
echo "pnr: seed $seed into $out"
rm -f "$out"/{stopped.txt,report.json,routed.json,routed.sdf,lipper.config,nextpnr.log} \
  "$out"/{hold_report.txt,cdc_report.txt,summary.txt,placement.png}
timeout "${PNR_TIMEOUT:-3h}" nextpnr-ecp5 --85k --speed 8 --package CABGA381 \
  --json "$netlist" --lpf "$lpf" \
  --placer heap --pre-place flow/edge_clocks.py --seed "$seed" \
  --report "$out/report.json" --write "$out/routed.json" --sdf "$out/routed.sdf" \
  --textcfg "$out/lipper.config" --log "$out/nextpnr.log" &
pid=$!

# Watch the placement until the router starts
place_limit=${PNR_PLACE_TIMEOUT:-2700}
started=$SECONDS
while kill -0 "$pid" 2>/dev/null; do
  if grep -q "^Info: Routing" "$out/nextpnr.log" 2>/dev/null; then
    break
  fi
  if [ $((SECONDS - started)) -ge "$place_limit" ]; then
    echo "pnr: placement not finished after $((SECONDS - started)) s, stopped"
    echo "placement not finished after $((SECONDS - started)) s (PNR_PLACE_TIMEOUT $place_limit)" > "$out/stopped.txt"
    kill "$pid"
    break
  fi
  sleep 5
done
wait "$pid" || status=$?
status=${status:-0}
if [ "$status" -eq 124 ]; then
  echo "stopped after PNR_TIMEOUT ${PNR_TIMEOUT:-3h}" > "$out/stopped.txt"
fi
[ -f "$out/stopped.txt" ] && [ "$status" -ne 124 ] && status=124
echo "pnr: nextpnr exit $status"

# Check hold and clock crossings, then summarize. Every script runs even
# after a failure, and any non-zero exit fails the run.
python3 flow/hold_check.py "$out" || hold=$?
python3 flow/cdc_check.py "$out" || cdc=$?
python3 flow/timing_summary.py "$out" > "$out/summary.txt" || summary=$?
cat "$out/summary.txt"
python3 flow/placement_png.py "$out/routed.json" "$out/placement.png" || picture=$?
echo "pnr: exit codes nextpnr $status, hold ${hold:-0}, cdc ${cdc:-0}, summary ${summary:-0}, picture ${picture:-0}"
[ "$status" -eq 0 ] && [ "${hold:-0}" -eq 0 ] && [ "${cdc:-0}" -eq 0 ] && [ "${summary:-0}" -eq 0 ] \
  && [ "${picture:-0}" -eq 0 ]
