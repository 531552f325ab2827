#!/bin/sh
# unit test of the self-test compare station, alone and in whole tests with the sequencer; run from anywhere
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit/mbist_compare
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"

python3 "$root/tests/unit/mbist_compare_cases.py" > "$build/cases.txt"

# the kit's models are not held to the project's lint rules, and the wrappers' assertions start from an initial value
printf '`verilator_config\nlint_off -file "%s/*"\nlint_off -file "%s/*"\nlint_off -rule PROCASSINIT -file "*/rtl/sram_*.sv"\n' \
  "$sram" "$cells" > "$build/lint.vlt"

verilator --binary --timing --assert -Wall -Wno-SPECIFYIGN -Wno-SYNCASYNCNET -j 4 -DFUNCTIONAL --top-module mbist_compare_tb \
  -Mdir "$build/obj" -o sim "$build/lint.vlt" \
  "$root/tests/unit/mbist_compare_tb.sv" \
  "$root/rtl/mbist_compare.sv" \
  "$root/rtl/mbist_ctl.sv" \
  "$root/rtl/clock_gate.sv" \
  "$root/rtl/sram_256x48.sv" \
  "$root/rtl/sram_64x64.sv" \
  "$root/rtl/sram_256x64.sv" \
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$cells/sg13g2_udp.v" \
  "$cells/sg13g2_stdcell.v" > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

for seed in 1 2 3; do
  "$build/obj/sim" +cases="$build/cases.txt" +seed="$seed"
done
