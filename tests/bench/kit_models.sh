#!/bin/sh
# prints the kit's simulation models that the RTL needs: SRAM macros and the clock gate cell
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
for macro in RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist; do
  echo "$kit/sg13g2_sram/verilog/$macro.v"
done
echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
