#!/bin/bash
# ============================================================================
# equivalence.sh : eqcheck job of the placed netlist against the RTL
# ============================================================================
#
# Usage: tools/equivalence.sh NETLIST WORK_DIR RTL_FILES...
set -euo pipefail

netlist=$1
work=$(realpath -m "$2")
shift 2
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work/in"
cd "$(realpath .)"

libs=(
    "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    "$kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
)
lib_flags=()
for lib in "${libs[@]}"; do lib_flags+=(--lib "$lib"); done

# Reference without the scan outputs, which the RTL ties low
gatesyn ref --top rochefort_chip "${lib_flags[@]}" \
    --remove-port 'scan_out[0]' --remove-port 'scan_out[1]' \
    --remove-port 'scan_out[2]' --remove-port 'scan_out[3]' \
    -o "$work/in/reference.v" --findings "$work/in/findings.txt" "$@"

# The netlist copy loses the scan outputs too
python3 - "$netlist" "$work/in/netlist.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"\n\s*output\s*\[3:0\]\s*scan_out;", "", text)
text = re.sub(r"\n\s*output\s+scan_out\[\d\];", "", text)
text = re.sub(r",\s*scan_out\b", "", text, count=1)
text = re.sub(r"\.pad\(scan_out\[\d\]\)", ".pad()", text)
open(sys.argv[2], "w").write(text)
PYTHON

lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<YAML
input_paths: [['in/reference.v', 'in/reference.v.boxes'], ['in/netlist.v', 'in/reference.v.boxes']]
verilog_design1_top: 'rochefort_chip'
verilog_design2_top: 'rochefort_chip'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'spi_sclk', 'i2s_am_bclk', 'i2s_drm_bclk']
control_rule: off
constants: {scan_en: 0}
budget_wall_s: 1500
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

cd "$work"
eqcheck --config job.yaml
