#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/unit/frame}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"

python3 "$root/tests/unit/frame_ctl_cases.py" --out "$build/cases" --seed "${SEED:-1}"

# the kit's memory models are not held to the project's lint rules
printf '`verilator_config\nlint_off -file "%s/*"\n' "$sram" > "$build/kit.vlt"

verilator --binary --timing --assert -j 4 -Wno-SPECIFYIGN -DFUNCTIONAL --top-module frame_ctl_tb -Mdir "$build/obj" \
  "$build/kit.vlt" \
  "$root/tests/unit/frame_ctl_tb.sv" \
  "$root/rtl/fe_port.sv" \
  "$root/rtl/frame_ctl.sv" \
  "$root/rtl/mbist_compare.sv" \
  "$root/rtl/clock_gate.sv" \
  "$root/rtl/sram_64x64.sv" \
  "$root/rtl/sram_256x48.sv" \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$cells/sg13g2_udp.v" \
  "$cells/sg13g2_stdcell.v" > "$build/verilator.log"

"$build/obj/Vframe_ctl_tb" +cases="$build/cases"
