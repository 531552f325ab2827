#!/bin/sh
# lint and unit tests of chan_est and combiner; argument: lint, chan_est, combiner or all
set -e
unit=${1:-all}
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit/est
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
seed=${SEED:-1}
model_cases=${MODEL_CASES:-nominal_turning settings_every_frame frame_errors}
mkdir -p "$build"

if [ "$unit" = lint ] || [ "$unit" = all ]; then
  for top in chan_est combiner; do
    verilator --lint-only -Wall -Wno-SPECIFYIGN -DFUNCTIONAL "$root/tests/unit/est_lint.vlt" \
      "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$root/rtl/mlsd_pkg.sv" "$root/rtl/clock_gate.sv" \
      "$root/rtl/$top.sv" --top-module $top
    yosys -q -p "read_liberty -lib $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib; \
      read_slang $root/rtl/mlsd_pkg.sv $root/rtl/clock_gate.sv $root/rtl/$top.sv; hierarchy -check -top $top"
    echo "lint and elaboration clean: $top"
  done
fi
[ "$unit" = lint ] && exit 0

# random vectors from the specification, then the reference model's dumps of whole cases
python3 "$root/tests/unit/est_golden.py" --seed "$seed" --out "$build/cases" $CORRUPT
for case in $model_cases; do
  python3 "$root/tests/unit/est_golden.py" --seed "$seed" --out "$build/model/$case" --est-cases 0 --cmb-cases 0 \
    --model-case "$root/tests/cases/$case"
done

if [ "$unit" = chan_est ] || [ "$unit" = all ]; then
  verilator --binary --timing -j 4 -Wno-fatal -DFUNCTIONAL --top-module est_chan_est_tb \
    --Mdir "$build/chan_est" -o sim \
    "$root/tests/unit/est_chan_est_tb.sv" "$root/rtl/mlsd_pkg.sv" "$root/rtl/chan_est.sv" \
    "$root/rtl/clock_gate.sv" "$root/rtl/sram_64x64.sv" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
    "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    > "$build/chan_est_build.log" 2>&1 || { cat "$build/chan_est_build.log"; exit 1; }
  "$build/chan_est/sim" +cases="$build/cases/est_chan_est.hex" +verilator+seed+"$seed"
  for case in $model_cases; do
    "$build/chan_est/sim" +cases="$build/model/$case/est_chan_est_model.hex" +verilator+seed+"$seed"
  done
fi

if [ "$unit" = combiner ] || [ "$unit" = all ]; then
  verilator --binary --timing -j 4 -Wno-fatal -DFUNCTIONAL --top-module est_combiner_tb \
    --Mdir "$build/combiner" -o sim \
    "$root/tests/unit/est_combiner_tb.sv" "$root/rtl/mlsd_pkg.sv" "$root/rtl/combiner.sv" \
    "$root/rtl/clock_gate.sv" "$root/rtl/sram_64x64.sv" "$root/rtl/sram_256x48.sv" \
    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
    "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    > "$build/combiner_build.log" 2>&1 || { cat "$build/combiner_build.log"; exit 1; }
  "$build/combiner/sim" +cases="$build/cases/est_combiner.hex" +verilator+seed+"$seed"
  "$build/combiner/sim" +cases="$build/cases/est_combiner_scale.hex" +verilator+seed+"$seed"
  for case in $model_cases; do
    "$build/combiner/sim" +cases="$build/model/$case/est_combiner_model.hex" +verilator+seed+"$seed"
  done
fi
