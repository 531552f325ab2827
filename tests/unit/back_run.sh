#!/bin/sh
# unit tests of traceback and axis_out in the simulator; argument: traceback, axis_out or all
set -e
unit=${1:-all}
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit/back
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
seed=${SEED:-1}
mkdir -p "$build"

if [ "$unit" = traceback ] || [ "$unit" = all ]; then
  python3 "$root/tests/unit/back_traceback_cases.py" --seed "$seed" --out "$build/cases"
  verilator --binary --timing --assert -j 4 -Wno-fatal -DFUNCTIONAL --top-module back_traceback_tb \
    --Mdir "$build/traceback" -o sim \
    "$root/tests/unit/back_traceback_tb.sv" "$root/rtl/traceback.sv" "$root/rtl/sram_256x64.sv" \
    "$root/rtl/mbist_compare.sv" \
    "$root/rtl/clock_gate.sv" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    > "$build/traceback_build.log" 2>&1 || { cat "$build/traceback_build.log"; exit 1; }
  "$build/traceback/sim" +cases="$build/cases" +verilator+seed+"$seed"
fi

if [ "$unit" = axis_out ] || [ "$unit" = all ]; then
  verilator --binary --timing --assert -j 4 -Wno-fatal -DFUNCTIONAL --top-module back_axis_out_tb \
    --Mdir "$build/axis_out" -o sim \
    "$root/tests/unit/back_axis_out_tb.sv" "$root/rtl/axis_out.sv" "$root/rtl/clock_gate.sv" \
    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
    > "$build/axis_out_build.log" 2>&1 || { cat "$build/axis_out_build.log"; exit 1; }
  "$build/axis_out/sim" +seed="$seed"
fi
