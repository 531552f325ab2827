#!/bin/sh
# scan shift of every chain of a netlist: NETLIST OUT_DIR
# Needs CELL_LIBERTY, SRAM_MODELS, VERILATOR and CHECK_THREADS from the make include.
set -e
netlist=$1
out=$2
here=$(dirname "$0")
rm -rf "$out"
mkdir -p "$out"
if [ ! -s "$netlist" ]; then
  echo "scan_shift: no netlist $netlist"
  exit 1
fi
echo "scan_shift: netlist $netlist"

python3 "$here/liberty_models.py" $CELL_LIBERTY --output "$out/cells.v"

# chains 0 to 6 on clk, chain 7 on ring_clk
traced=0
python3 "$here/chains.py" "$netlist" $(for lib in $CELL_LIBERTY; do echo --liberty "$lib"; done) \
  --domains clk,clk,clk,clk,clk,clk,clk,ring_clk --lengths "$out/lengths.txt" > "$out/chains.rpt" 2>&1 || traced=1
cat "$out/chains.rpt"
if [ ! -s "$out/lengths.txt" ]; then
  exit 1
fi

$VERILATOR --binary --timing -j "$CHECK_THREADS" --x-assign unique --x-initial unique -Wno-fatal -Wno-lint \
  -Wno-style -Wno-PINMISSING -Wno-TIMESCALEMOD --top-module scan_shift_tb -Mdir "$out/obj" -o sim \
  "$out/cells.v" $SRAM_MODELS "$netlist" "$here/scan_shift_tb.sv" > "$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"
  echo "scan_shift: the netlist did not build"
  exit 1
}
simulated=0
"$out/obj/sim" +lengths="$out/lengths.txt" +verilator+rand+reset+2 +verilator+seed+1 > "$out/sim.log" 2>&1 \
  || simulated=1
grep '^scan_shift\|^SCAN SHIFT' "$out/sim.log" || true
if [ $traced -ne 0 ] || [ $simulated -ne 0 ] || [ "$(grep -c '^SCAN SHIFT PASS$' "$out/sim.log")" -ne 1 ]; then
  echo "scan_shift: FAIL"
  exit 1
fi
echo "scan_shift: PASS"
