#!/bin/sh
# unit tests of ring_node and cfg_sync; run from the repository root
set -e

build=build/unit/ring
mkdir -p "$build"

# ring_node against the golden pin values
verilator --binary --timing -Wall -j 4 --top-module ring_node_tb -Mdir "$build/ring_node_obj" -o ring_node_tb \
  tests/unit/ring_node_tb.sv rtl/ring_node.sv rtl/reset_sync.sv > "$build/ring_node_build.txt"
for seed in 1 2 3; do
  python3 tests/unit/ring_node_golden.py --seed "$seed" --cycles 40000 --output "$build/ring_node_$seed.hex"
  "$build/ring_node_obj/ring_node_tb" +vectors="$build/ring_node_$seed.hex"
done

# cfg_sync with both clocks at their real periods
verilator --binary --timing -Wall -Wno-BLKSEQ -Wno-ZERODLY -Wno-SYNCASYNCNET -j 4 --top-module ring_cfg_sync_tb \
  -Mdir "$build/cfg_sync_obj" -o ring_cfg_sync_tb \
  tests/unit/ring_cfg_sync_tb.sv rtl/cfg_sync.sv rtl/sync_2ff.sv rtl/reset_sync.sv > "$build/cfg_sync_build.txt"
for seed in 1 2 3 4; do
  "$build/cfg_sync_obj/ring_cfg_sync_tb" +seed="$seed"
done
