#!/bin/sh
# cycles from each data symbol's last word to its tentative decision, at each LANES, in the nominal_static case
set -e
cd "$(dirname "$0")/../.."
out=build/bench/tent_latency
mkdir -p "$out"
sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
monitor='  always @(posedge clk) begin if (fe_valid) $display("WORD %0d %0d", cycle, fe_sof); if (fe_tent_valid) $display("TENT %0d %0d", cycle, fe_tent_first); end'

# a copy of the testbench with the LANES override and a monitor, in the build folder
for lanes in 8 12 16; do
  sed -e "s/^  mlsd dut (/  mlsd #(.LANES($lanes)) dut (/" -e "s/^endmodule/$monitor\nendmodule/" tb/mlsd_tb.sv \
    > "$out/tb_$lanes.sv"
  grep -q "LANES($lanes)" "$out/tb_$lanes.sv"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module mlsd_tb \
    -Mdir "$out/obj_$lanes" $sources "$out/tb_$lanes.sv" $(tests/bench/kit_models.sh) > "$out/build_$lanes.log" 2>&1
  "$out/obj_$lanes/Vmlsd_tb" +case=nominal_static +period_ns="$period" > "$out/run_$lanes.log" 2>&1 || true
  grep -v '^- ' "$out/run_$lanes.log" | grep -v '^WORD\|^TENT' | tail -1 | grep -q "BENCH PASS"
done
python3 - "$out" <<'PY'
import sys
out = sys.argv[1]
for lanes in (8, 12, 16):
    words, tents = [], []
    for line in open(f"{out}/run_{lanes}.log"):
        fields = line.split()
        if fields[:1] == ["WORD"]:
            words.append((int(fields[1]), int(fields[2])))
        elif fields[:1] == ["TENT"]:
            tents.append((int(fields[1]), int(fields[2])))
    # frames start at the words with fe_sof that are 304 words apart; the bench's earlier ones are ignored
    starts = [i for i, (_, sof) in enumerate(words) if sof]
    starts = [i for i in starts if any(j - i == 304 for j in starts) or any(i - j == 304 for j in starts)]
    if len(tents) != 6 * 128 or not starts:
        sys.exit(f"LANES {lanes}: {len(tents)} decisions, {len(starts)} frames")
    delays = []
    block = -1
    for cycle, first in tents:
        if first:
            block += 1
            n = 0
        delays.append(cycle - words[starts[block] + 49 + 2 * n][0])
        n += 1
    print(f"LANES {lanes}: {len(delays)} decisions, {min(delays)} to {max(delays)} cycles after the symbol's last word")
PY
