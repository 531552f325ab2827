#!/bin/sh
# unit tests of ring_node and cfg_sync, then lint and elaboration of the top; run from the repository root
set -e

build=build/unit/ring
mkdir -p "$build"

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
gate="rtl/clock_gate.sv $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v"

# ring_node against the golden pin values
verilator --binary --timing -Wall -DFUNCTIONAL -j 4 --top-module ring_node_tb -Mdir "$build/ring_node_obj" \
  -o ring_node_tb tests/unit/ring_lint.vlt tests/unit/ring_node_tb.sv rtl/ring_node.sv rtl/reset_sync.sv $gate \
  > "$build/ring_node_build.txt"
for seed in 1 2 3; do
  python3 tests/unit/ring_node_golden.py --seed "$seed" --cycles 40000 --output "$build/ring_node_$seed.hex"
  "$build/ring_node_obj/ring_node_tb" +vectors="$build/ring_node_$seed.hex"
done

# cfg_sync with both clocks at their real periods
verilator --binary --timing -Wall -Wno-BLKSEQ -Wno-ZERODLY -Wno-SYNCASYNCNET -DFUNCTIONAL -j 4 \
  --top-module ring_cfg_sync_tb -Mdir "$build/cfg_sync_obj" -o ring_cfg_sync_tb tests/unit/ring_lint.vlt \
  tests/unit/ring_cfg_sync_tb.sv rtl/cfg_sync.sv rtl/sync_2ff.sv rtl/reset_sync.sv $gate > "$build/cfg_sync_build.txt"
for seed in 1 2 3 4; do
  "$build/cfg_sync_obj/ring_cfg_sync_tb" +seed="$seed"
done

# the top level with every unit: lint and elaboration for synthesis
sources="rtl/mlsd_pkg.sv $(ls rtl/*.sv | grep -v mlsd_pkg | tr '\n' ' ')"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
for lanes in 8 12 16; do
  verilator --lint-only -Wall --timescale 1ns/1ps --top-module mlsd -GLANES=$lanes -DFUNCTIONAL \
    tests/unit/ring_lint.vlt $sources $(tests/bench/kit_models.sh) > "$build/top_lint_$lanes.txt" 2>&1
  yosys -q -l "$build/top_elaborate_$lanes.txt" -p "\
    read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib; \
    read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib; \
    read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib; \
    read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib; \
    read_slang -G LANES=$lanes $sources; hierarchy -check -top mlsd" > /dev/null
  echo "mlsd LANES=$lanes: lint and elaboration PASS"
done
