#!/bin/sh
# builds the quality testbench in Verilator and runs the named runs, all of them by default
set -e
cd "$(dirname "$0")/../.."
expected=${QUALITY_EXPECTED:-tests/quality/cases}
out=${QUALITY_OUT:-build/quality_bench}
all="settings interferer lost_pilot core_reset abandoned first_push ring_reset code_range push_wait"

sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

mkdir -p "$out"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module quality_tb \
  -Mdir "$out/obj" $sources tests/quality/quality_tb.sv $(tests/bench/kit_models.sh) > "$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"
  exit 1
}

runs=${*:-$all}
failed=0
for name in $runs; do
  log="$out/$name.log"
  start=$(date +%s.%N)
  "$out/obj/Vquality_tb" +run="$name" +quality="$expected" +period_ns="$period" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep '^BENCH' "$log" | tail -1)
  printf '%-12s %6.2f s  %s\n' "$name" "$seconds" "${verdict:-no verdict}"
  if [ "$(grep -v '^- ' "$log" | tail -1)" != "BENCH PASS" ]; then
    failed=$((failed + 1))
    grep -m 1 '^ERROR' "$log" || tail -3 "$log"
  fi
done
test "$failed" -eq 0
