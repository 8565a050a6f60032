#!/bin/bash
# Reference model planted faults
# Every fault below must make the unit tests fail.

set -u
out=${1:-build/tb/mutants}
mkdir -p "$out"
src=sim/refmodel/lipper_model.cpp

faults=(
  's/set_recip_bit(sn_add(ws, W + k), false);/;/'
  's/set_orig_count(p, in_run\[p\] ? 0 : orig_count(p));/set_orig_count(p, orig_count(p));/'
  's/orig_count(s) < hdr.retry_limit/orig_count(s) <= hdr.retry_limit/'
  's/int parity = __builtin_parityll(d) ^/int parity =/'
  's/if (jump > 0 || sn_ahead(top, hdr.high_sn)) hdr.high_sn = top;/hdr.high_sn = top;/'
  's/if (jump > 0 || sn_ahead(top, hdr.high_sn))/if (sn_ahead(top, hdr.high_sn))/'
  's/r.set_field(64, 12, hdr.high_sn);/r.set_field(66, 12, hdr.high_sn);/'
  's/lsb = 3 \* (pos % kCountsPerRow);/lsb = 3 * (pos % kCountsPerRow) + 1;/'
  's/if (p % kCountsPerRow >= hdr.zero_from\[p \/ kCountsPerRow\]) return 0;/;/'
  's/hdr.zero_from\[own\] = 64;/;/'
  's/if (tail) hdr.zero_from\[j\] = from;/if (tail) hdr.zero_from[j] = from + 1;/'
  's/bool tail = covered > 0;/bool tail = covered == 64;/'
  's/^  if (att) {$/  if (true) {/'
  's/o.status = kPartial;/;/'
  's/if (o.status == kDone || o.status == kPartial) c\[CR_RECORDS\]++;/if (o.status == kDone) c[CR_RECORDS]++;/'
  's/r.set_field(88 + 8 \* j, 7, hdr.zero_from\[j\]);/r.set_field(89 + 8 * j, 7, hdr.zero_from[j]);/'
  's/k < kCountsPerRow; k++) out.set_field(3 \* k, 3, 0);/k < kCountsPerRow; k++) out.set_field(3 * k, 3, 7);/'
  's/if (hdr.role != 1 || r < 4) return out;/if (r < 4) return out;/'
  's/out.set_field(3 \* k, 3, 0);/out.set_field(3 * k + 1, 3, 0);/'
)

caught=0
missed=0
n=0
for f in "${faults[@]}"; do
  n=$((n + 1))
  sed "$f" $src > "$out/model_$n.cpp"
  if cmp -s $src "$out/model_$n.cpp"; then
    echo "fault $n: pattern not found ($f)"
    missed=$((missed + 1))
    continue
  fi
  cp sim/refmodel/lipper_model.hpp "$out/"
  if ! g++ -std=c++17 -O2 -I"$out" -o "$out/tests_$n" "$out/model_$n.cpp" sim/refmodel/tests/model_tests.cpp; then
    echo "fault $n: does not build"
    missed=$((missed + 1))
    continue
  fi
  if "$out/tests_$n" > "$out/tests_$n.log" 2>&1; then
    echo "fault $n: not caught ($f)"
    missed=$((missed + 1))
  else
    echo "fault $n: caught, $(grep -c '^FAIL' "$out/tests_$n.log") tests fail"
    caught=$((caught + 1))
  fi
done
echo "$caught passed, $missed failed"
[ $missed -eq 0 ]
