#!/bin/sh
# builds the release 1.5 testbench in Verilator and runs each argument as the plusargs of one run, or every run of
# its [[extra_bench]] entry in signoff/mlsd.toml. RTL_DIR takes the design's files from another folder, BENCH_ASSERT=1
# compiles the RTL's assertions in, and BENCH_OUT names the build folder
set -e
cd "$(dirname "$0")/../.."
bench=tb/release_1_5/mlsd_tb.sv
rtl=${RTL_DIR:-rtl}
out=${BENCH_OUT:-build/bench/release_1_5}
mkdir -p "$out"

sources=$(python3 -c '
import json, sys
files = json.load(open("design.json"))["files"]
print(" ".join(sys.argv[1] + name[len("rtl"):] if name.startswith("rtl/") else name for name in files))' "$rtl")
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
options=""
if [ "${BENCH_ASSERT:-0}" = 1 ]; then
  options="--assert"
fi

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL $options --top-module mlsd_tb \
  -Mdir "$out/obj" $sources $bench $(tests/bench/kit_models.sh) > "$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"
  exit 1
}

if [ $# -gt 0 ]; then
  runs=$(for plusargs in "$@"; do echo "$plusargs"; done)
else
  runs=$(python3 -c '
import sys, tomllib
settings = tomllib.load(open("signoff/mlsd.toml", "rb"))
for entry in settings["extra_bench"]:
    if entry["files"] == [sys.argv[1]]:
        print("\n".join(entry["plusargs"]))' "$bench")
fi

failed=0
for plusargs in $(echo "$runs" | tr ' ' ','); do
  name=$(echo "$plusargs" | tr -d '+' | tr '/' '_')
  log="$out/$name.log"
  start=$(date +%s.%N)
  "$out/obj/Vmlsd_tb" $(echo "$plusargs" | tr ',' ' ') +period_ns="$period" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -v '^- ' "$log" | grep '^BENCH' | tail -1)
  printf '%-32s %6.2f s  %s\n' "$name" "$seconds" "${verdict:-no verdict}"
  if [ "$(grep -v '^- ' "$log" | tail -1)" != "BENCH PASS" ] || grep -q '^%Error\|Assertion failed' "$log"; then
    failed=$((failed + 1))
    grep '^ERROR\|Assertion failed\|^%Error' "$log" || tail -3 "$log"
  fi
done
test "$failed" -eq 0
