#!/usr/bin/env bash
# tools/equivalence.sh WORK_DIR NETLIST STAGES_DIR LANES RTL_FILES..
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder with its inputs
# one level below.
set -euo pipefail

work=$(realpath -m "$1")
netlist=$2
stages=$3
lanes=$4
shift 4

platform=$FLOW_HOME/platforms/ihp-sg13g2
libs=("$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist; do
  libs+=("$platform/lib/${macro}_slow_1p08V_125C.lib")
done

rm -rf "$work"
mkdir -p "$work/in"

# reference without the scan outputs, which the RTL ties low, with array bits named as synthesis names them
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
gatesyn ref --top mlsd -G "LANES=$lanes" --names slang "${lib_args[@]}" --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@"

# the netlist keeps its chains, with scan_out turned into a plain wire
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
head = re.sub(r",\s*scan_out\b", "", head)
body = re.sub(r"^(\s*)output(\s+\[7:0\]\s+scan_out\s*;)", r"\1wire\2", body, count=1, flags=re.M)
open(sys.argv[2], "w").write(head + ";" + body)
PY
cp -r "$stages" "$work/in/stages"

quoted_libs=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'mlsd'
verilog_design2_top: 'mlsd'
liberty_files: [${quoted_libs%, }]
golden_x: free
coarse_cells: true
clock: ['clk', 'ring_clk']
constants: {scan_en: 0}
mode: reset
reset: {rst_n: 0, ring_rst_n: 0}
reset_cycles: 4
control_rule: off
hints: ['in/stages']
threads: 8
budget_wall_s: 1500
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

cd "$work"
eqcheck --config job.yaml
