#!/bin/sh
# builds the gating testbench in Verilator and runs its tests, all of them or those named as arguments
set -e
cd "$(dirname "$0")/../.."
out=${GATING_OUT:-build/gating_bench}
mkdir -p "$out"

sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module gating_tb \
  -Mdir "$out/obj" $sources tests/gating/gating_tb.sv $(tests/bench/kit_models.sh) > "$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"
  exit 1
}

tests=${*:-queue weights pipeline memory_read memory_input status frontend}
failed=0
for name in $tests; do
  log="$out/$name.log"
  start=$(date +%s.%N)
  "$out/obj/Vgating_tb" +test="$name" +period_ns="$period" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep '^BENCH' "$log" | tail -1)
  errors=$(grep -c '^ERROR' "$log" || true)
  printf '%-14s %6.2f s  %-22s errors %s\n' "$name" "$seconds" "${verdict:-no verdict}" "$errors"
  if [ "$(grep -v '^- ' "$log" | tail -1)" != "BENCH PASS" ]; then
    failed=$((failed + 1))
    grep -m 1 '^ERROR' "$log" || tail -3 "$log"
  fi
done
test "$failed" -eq 0
