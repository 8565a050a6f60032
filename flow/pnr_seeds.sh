#!/usr/bin/env bash
# Place and route the committed seed and three others side by side
set -uo pipefail

netlist=$1
root=$2
mkdir -p "$root"
committed=$(cat flow/seed)
others=$(for seed in 11 23 37 1; do [ "$seed" != "$committed" ] && echo "$seed"; done | head -n 3)
seeds="$committed $others"
jobs=${PNR_JOBS:-4}

# Run the seeds in the background, at most PNR_JOBS at once
for seed in $seeds; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
  echo "pnr-seeds: seed $seed started $(date -u +%H:%M)"
  flow/pnr.sh "$netlist" "$root/seed$seed" "$seed" > "$root/seed$seed.out" 2>&1 &
done
wait

# Report every seed, then the table of all four
for seed in $seeds; do
  echo "== seed $seed"
  tail -n 30 "$root/seed$seed.out"
done
echo
python3 flow/seed_table.py "$root" $seeds | tee "$root/seeds.txt"
test "${PIPESTATUS[0]}" -eq 0
