#!/usr/bin/env bash
# Place and route the committed seed and three others side by side
set -uo pipefail

netlist=$1
root=$2
mkdir -p "$root"
committed=$(cat flow/seed)
seeds="$committed 11 23 37"

# Run every seed in the background
for seed in $seeds; do
  flow/pnr.sh "$netlist" "$root/seed$seed" "$seed" > "$root/seed$seed.out" 2>&1 &
done
wait

# Report all four, pass when the committed seed and one other meet timing
met=0
committed_met=0
for seed in $seeds; do
  echo "== seed $seed"
  tail -n 30 "$root/seed$seed.out"
  if grep -q "^result: met" "$root/seed$seed/summary.txt" 2>/dev/null; then
    met=$((met + 1))
    [ "$seed" = "$committed" ] && committed_met=1
  fi
done
echo "seeds meeting every clock: $met of 4 (committed seed met: $committed_met)"
[ "$committed_met" -eq 1 ] && [ "$met" -ge 2 ]
