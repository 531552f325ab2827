#!/bin/sh
# elaborates mlsd with LANES = 10, which must fail, and with the default, which must pass
cd "$(dirname "$0")/../.."
out=build/bench/lanes
mkdir -p "$out"
sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

elaborate() {
  verilator --lint-only -Wno-fatal -Wno-lint -Wno-style --top-module mlsd "$@" $sources $(tests/bench/kit_models.sh)
}

if ! elaborate > "$out/default.log" 2>&1; then
  echo "FAIL: mlsd does not elaborate with its default LANES"
  tail -5 "$out/default.log"
  exit 1
fi
if elaborate -GLANES=10 > "$out/lanes10.log" 2>&1; then
  echo "FAIL: mlsd elaborates with LANES = 10"
  exit 1
fi
if ! grep -q -i "lanes" "$out/lanes10.log"; then
  echo "FAIL: elaboration with LANES = 10 fails for another reason"
  tail -5 "$out/lanes10.log"
  exit 1
fi
for lanes in 12 16; do
  if ! elaborate -GLANES=$lanes > "$out/lanes$lanes.log" 2>&1; then
    echo "FAIL: mlsd does not elaborate with LANES = $lanes"
    tail -5 "$out/lanes$lanes.log"
    exit 1
  fi
done
echo "PASS: LANES = 10 is refused at elaboration, 8, 12 and 16 elaborate"
grep -i "lanes" "$out/lanes10.log" | head -3
