#!/bin/sh
# builds the testbench in Verilator and runs the cases of design.json, or those named as arguments
set -e
cd "$(dirname "$0")/../.."
out=build/bench/verilator
mkdir -p "$out"

sources=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module "$top" \
  -Mdir "$out/obj" $sources $(tests/bench/kit_models.sh) > "$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"
  exit 1
}

if [ $# -gt 0 ]; then
  runs=$(for name in "$@"; do echo "+case=$name"; done)
else
  runs=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
fi

status=0
echo "$runs" | while read -r plusargs; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  log="$out/$name.log"
  start=$(date +%s.%N)
  "$out/obj/V$top" $plusargs +period_ns="$period" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  errors=$(grep -c '^ERROR' "$log" || true)
  printf '%-32s %6.2f s  %-12s errors %s\n' "$name" "$seconds" "$last" "$errors"
done
