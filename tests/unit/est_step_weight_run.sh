#!/bin/sh
# combiner unit testbench on the step weight cases; argument: the RTL folder, rtl by default
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$root/${1:-rtl}
build=$root/build/unit/step_weight
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
seed=${SEED:-1}
mkdir -p "$build"

python3 "$root/tests/unit/est_step_weight_cases.py" --seed "$seed" --out "$build/cases"

verilator --binary --timing -j 4 -Wno-fatal -DFUNCTIONAL --top-module est_combiner_tb \
  --Mdir "$build/combiner" -o sim \
  "$root/tests/unit/est_combiner_tb.sv" "$rtl/mlsd_pkg.sv" "$rtl/combiner.sv" \
  "$rtl/clock_gate.sv" "$rtl/sram_64x64.sv" "$rtl/sram_256x48.sv" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

# a missing verdict line counts as a failure too
"$build/combiner/sim" +cases="$build/cases/est_step_weight.hex" +verilator+seed+"$seed" > "$build/run.log" 2>&1 || true
grep -m 3 '^ERROR' "$build/run.log" || true
grep -v -e '^- ' -e '^ERROR' "$build/run.log"
if grep -q '^PASS combiner' "$build/run.log" && ! grep -q '^ERROR' "$build/run.log"; then
  echo "STEP WEIGHT PASS"
else
  echo "STEP WEIGHT FAIL"
  exit 1
fi
