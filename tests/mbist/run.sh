#!/bin/sh
# builds the memory fault testbench once and runs its cases, all of them or those named as arguments
set -e
cd "$(dirname "$0")/../.."
out=${MBIST_OUT:-build/mbist_faults}
mkdir -p "$out"
began=$(date +%s.%N)

sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
cells=$(tests/bench/kit_models.sh | grep -v '/sg13g2_sram/')
kit_memories=$(tests/bench/kit_models.sh | grep '/sg13g2_sram/')
own_memories="tests/mbist/fault_ram.sv tests/mbist/macro_256x48.sv tests/mbist/macro_64x64.sv tests/mbist/macro_256x64.sv"

# case selection
names=""
kit=0
if [ $# -eq 0 ]; then
  kit=1
fi
for name in "$@"; do
  if [ "$name" = kit ]; then
    kit=1
  else
    names="$names $name"
  fi
done
if [ -n "$names" ] && [ "$kit" -eq 1 ]; then
  names="$names clean check_all"
fi
if [ -z "$names" ] && [ "$kit" -eq 1 ] && [ $# -gt 0 ]; then
  names="clean check_all"
fi
python3 tests/mbist/cases.py $names > "$out/cases.txt" || {
  echo "MBIST FAULTS FAIL: no case list"
  exit 1
}

build() {
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module mbist_fault_tb \
    -Mdir "$out/$1" $sources tests/mbist/mbist_fault_tb.sv $2 $cells > "$out/$1.log" 2>&1 || {
    grep -m 5 '%Error' "$out/$1.log" || tail -5 "$out/$1.log"
    echo "MBIST FAULTS FAIL: the $1 build failed"
    exit 1
  }
}

# one run of a case, which prints its line and returns its verdict
run_case() {
  folder=$1
  name=$2
  status=$3
  signature=$4
  shift 4
  log="$out/$folder/$name.log"
  "$out/$folder/Vmbist_fault_tb" +case="$name" +expect_status="$status" +expect_signature="$signature" "$@" \
    +period_ns="$period" > "$log" 2>&1 || true
  result=$(grep '^RESULT ' "$log" | tail -1 | cut -d' ' -f3-)
  armed=$(grep -c '^FAULT ARMED' "$log" || true)
  effects=$(grep '^FAULT EFFECTS' "$log" | cut -d' ' -f3 | head -1)
  case "$*" in
    *+fault=*) wanted=1 ;;
    *) wanted=0 ;;
  esac
  reason=""
  if [ "$(grep '^BENCH' "$log" | tail -1)" != "BENCH PASS" ]; then
    reason=$(grep -m 1 -e '^ERROR' -e '%Error' "$log" || tail -1 "$log")
  elif grep -q -e '^ERROR' -e '%Error' -e '^BENCH FAIL' "$log"; then
    reason=$(grep -m 1 -e '^ERROR' -e '%Error' -e '^BENCH FAIL' "$log")
  elif [ "$armed" -ne "$wanted" ]; then
    reason="$armed faults armed, expected $wanted"
  fi
  if [ -n "$reason" ]; then
    printf 'FAIL %-26s %s (expected status 0x%s signature 0x%s)\n' "$folder.$name" "${result:-no result}" \
      "$status" "$signature"
    echo "     $reason"
    return 1
  fi
  printf 'PASS %-26s %s%s\n' "$folder.$name" "$result" "${effects:+, fault acted $effects times}"
}

passed=0
failed=0
missed=""

build own "$own_memories"
while read -r name status signature plusargs; do
  if run_case own "$name" "$status" "$signature" $plusargs; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    missed="$missed $name"
  fi
done < "$out/cases.txt"

# fault-free runs on the kit's models must give what the own models gave
if [ "$kit" -eq 1 ]; then
  build kit "$kit_memories"
  for name in clean check_all; do
    line=$(grep "^$name " "$out/cases.txt" || true)
    if [ -n "$line" ] && run_case kit $line; then
      own=$(grep '^RESULT ' "$out/own/$name.log" | cut -d' ' -f3-6)
      theirs=$(grep '^RESULT ' "$out/kit/$name.log" | cut -d' ' -f3-6)
      if [ -n "$own" ] && [ "$own" = "$theirs" ]; then
        passed=$((passed + 1))
        continue
      fi
      echo "FAIL kit.$name: the kit's models give ${theirs:-no result}, the own models ${own:-no result}"
    fi
    failed=$((failed + 1))
    missed="$missed kit.$name"
  done
fi

seconds=$(echo "$(date +%s.%N) - $began" | bc)
if [ "$failed" -ne 0 ] || [ "$passed" -eq 0 ]; then
  printf 'MBIST FAULTS FAIL: %d passed, %d failed (%s ) in %.0f s\n' "$passed" "$failed" "$missed" "$seconds"
  exit 1
fi
printf 'MBIST FAULTS PASS: %d passed, 0 failed in %.0f s\n' "$passed" "$seconds"
