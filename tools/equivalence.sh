#!/bin/bash
# Proves a netlist of sfb equal to the RTL with eqcheck, scan held off
# usage: equivalence.sh WORK_DIR NETLIST STAGES_DIR RTL_FILES...
set -euo pipefail

work=$(realpath -m "$1")
netlist=$(realpath "$2")
stages=$(realpath "$3")
shift 3

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in $SYN_MACROS; do
    libs+=("$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
done

# eqcheck refuses links and inputs in its own folder, so the inputs go one folder below a real path.
rm -rf "$work"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

lib_words=()
for lib in "${libs[@]}"; do
    lib_words+=(--lib "$lib")
done
parameters=()
for setting in $SYN_PARAMETERS; do
    parameters+=(-G "$setting")
done
gatesyn ref --top "$SYN_TOP" "${lib_words[@]}" "${parameters[@]}" --remove-port scan_out \
    --findings "$work/in/reference.findings" -o "$work/in/reference.v" "$@"

# The scan outputs become plain wires, because the RTL ties them low and the chains drive them.
python3 - "$netlist" "$work/in/netlist.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
text = re.sub(r"(\bmodule\s+\w+\s*\()([^;]*?)(\);)",
              lambda m: m[1] + re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", m[2]) + m[3], text, count=1)
text, count = re.subn(r"\boutput(\s+(?:wire\s+)?\[7:0\]\s+scan_out\s*;)", r"wire\1", text)
if count != 1:
    sys.exit("equivalence.sh: no scan_out declaration in the netlist")
open(sys.argv[2], "w").write(text)
PYTHON

# An x or an open case in the RTL may take any value in the netlist.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/reference.findings"; then
    golden_x=dont_care
fi

lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$SYN_TOP'
verilog_design2_top: '$SYN_TOP'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
reset: {rst_n: 0, reg_rst_n: 0}
reset_cycles: 4
coarse_cells: true
clock: ['clk', 'reg_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

cd "$work"
eqcheck --config job.yaml
