#!/usr/bin/env bash
# usage: tests/unit/trellis_run.sh [LANES ...]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit/trellis
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
lanes=${*:-8 12 16}
mkdir -p "$build"

rtl=(
  "$root/rtl/mlsd_pkg.sv"
  "$root/rtl/clock_gate.sv"
  "$root/rtl/pm_regfile.sv"
  "$root/rtl/acs_lane.sv"
  "$root/rtl/best_state.sv"
  "$root/rtl/acs_array.sv"
  "$root/rtl/bmu_corr.sv"
)
models=("$cells/verilog/sg13g2_udp.v" "$cells/verilog/sg13g2_stdcell.v")
waiver=$root/tests/unit/trellis_lint.vlt

python3 "$root/tests/unit/trellis_golden.py" --seed 1 --out "$build/vectors"
python3 "$root/model/mlsd_model.py" --case "$root/tests/cases/nominal_static" --debug "$build/model_debug"
python3 "$root/tests/unit/trellis_golden.py" --model-debug "$build/model_debug" --out "$build/vectors_model"

# a lane count other than 8, 12 or 16 must not elaborate
if verilator --lint-only -Wno-fatal -Wno-SPECIFYIGN -DFUNCTIONAL -GLANES=10 --top-module acs_array \
    "$waiver" "${models[@]}" "${rtl[@]}" > "$build/lanes_10_lint.log" 2>&1; then
  echo "FAIL: LANES=10 passed lint" && exit 1
fi
grep -q MODMISSING "$build/lanes_10_lint.log"
if yosys -q -l "$build/lanes_10_elaborate.log" -p "read_liberty -lib $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib; \
    read_slang -G LANES=10 ${rtl[*]} --top acs_array; hierarchy -check" > /dev/null 2>&1; then
  echo "FAIL: LANES=10 elaborated" && exit 1
fi
grep -q "unknown module 'lanes_must_be_8_12_or_16'" "$build/lanes_10_elaborate.log"
echo "LANES=10 refused as expected"

for count in $lanes; do
  # lint
  verilator --lint-only -Wall -Wno-SPECIFYIGN -DFUNCTIONAL -GLANES="$count" --top-module acs_array \
    "$waiver" "${models[@]}" "${rtl[@]}"
  verilator --lint-only -Wall -Wno-SPECIFYIGN -DFUNCTIONAL --top-module bmu_corr \
    "$waiver" "${models[@]}" "${rtl[@]}"

  # elaboration as synthesis reads it
  yosys -q -l "$build/elaborate_$count.log" -p "read_liberty -lib $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib; \
    read_slang -G LANES=$count ${rtl[*]} --top acs_array --top bmu_corr; hierarchy -check"

  # simulation, fed in every cycle and with gaps
  verilator --binary --timing -j 4 -Wno-fatal -Wno-SPECIFYIGN -DFUNCTIONAL -GLANES="$count" \
    --top-module trellis_tb --Mdir "$build/sim_$count" "$waiver" "${models[@]}" "${rtl[@]}" \
    "$root/tests/unit/trellis_tb.sv" > "$build/sim_$count.log"
  for gap in 0 40 85; do
    "$build/sim_$count/Vtrellis_tb" +vectors="$build/vectors" +gap="$gap" +verilator+seed+"$count$gap"
  done
  "$build/sim_$count/Vtrellis_tb" +vectors="$build/vectors_model" +gap=0
done
