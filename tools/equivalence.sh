#!/bin/bash
# ============================================================================
# equivalence.sh : eqcheck job of the placed netlist against the RTL
# ============================================================================
#
# Usage: tools/equivalence.sh NETLIST STAGES_DIR WORK_DIR RTL_FILES...
# EQUIVALENCE_BUDGET_S sets eqcheck's wall budget (600 s unless set).
set -euo pipefail

netlist=$1
stages=$2
work=$(realpath -m "$3")
shift 3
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

# Reference without the scan outputs, which the RTL ties low. The pads stay,
# as synthesis keeps them, so the scan input pads have partners.
gatesyn ref --top rochefort_chip "${lib_flags[@]}" --all-boxes \
    --remove-port scan_out \
    -o "$work/in/reference.v" --findings "$work/in/findings.txt" "$@"

# The RTL's case statements leave x in unreachable arms. They are taken as
# don't-care, so the findings are listed here for the reader.
grep -E '^(x|undriven|full_case|parallel_case|z) ' "$work/in/findings.txt" || true

# The RTL ties the scan output pads low and the netlist drives them from the
# chains, so the netlist copy ties them low too and loses the scan_out port.
# Scan outputs are not compared in functional mode.
python3 - "$netlist" "$work/in/netlist.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"\n\s*output\s*\[3:0\]\s*scan_out;", "", text)
text = re.sub(r"\n\s*output\s+scan_out\[\d\];", "", text)
text = re.sub(r",\s*scan_out\b", "", text, count=1)
pad = r"(sg13g2_IOPadOut16mA\s+u_pad_s_scan_out_\d+\s*\([^;]*?\.c2p\()([^()]*)(\))"
text, count = re.subn(pad, r"\g<1>1'b0\g<3>", text)
if count != 4:
    sys.exit(f"equivalence: {count} scan output pads found in the netlist, 4 expected")
text = re.sub(r"\.pad\(scan_out\[\d\]\)", ".pad()", text)
open(sys.argv[2], "w").write(text)
PYTHON

# Scan and test mode are compared in functional mode, with scan_en and
# test_mode held low as in the sign-off configuration; the scan modes are
# covered by simulation.

# The synthesis stages guide the search; eqcheck believes nothing in them
rm -rf "$work/in/stages"
cp -r "$stages" "$work/in/stages"

# eqcheck takes the pads for black boxes, so a constant on a port would stop
# at its pad. The pads of the held inputs become the wires that their
# function (p2c = pad) describes, in both designs and the stages alike.
python3 - "$work/in/reference.v" "$work/in/netlist.v" "$work/in/stages"/*.v <<'PYTHON'
import re, sys
for number, path in enumerate(sys.argv[1:]):
    text = open(path).read()
    for port in ("scan_en", "test_mode"):
        pattern = r"sg13g2_IOPadIn\s+\\?u_pad_s_%s\s*\(([^;]*)\);" % port
        match = re.search(pattern, text)
        if not match:
            if number < 2:
                sys.exit(f"equivalence: no pad for {port} in {path}")
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(1)))
        text = text[:match.start()] + f"assign {pins['p2c']} = {pins['pad']};" + text[match.end():]
    open(path, "w").write(text)
PYTHON

lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: 'rochefort_chip'
verilog_design2_top: 'rochefort_chip'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk_core', 'spi_sclk', 'i2s_am_bclk', 'i2s_drm_bclk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
threads: 4
budget_wall_s: ${EQUIVALENCE_BUDGET_S:-600}
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

# Only exit 0 is a proof: 1 is a difference and 2 is no answer, and both fail
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
case $status in
    0) echo "equivalence: proved" ;;
    1) echo "equivalence: FAILED, the netlist differs from the RTL (see $work/report.json)" ;;
    2) echo "equivalence: FAILED, eqcheck reached no answer" ;;
    *) echo "equivalence: FAILED, eqcheck stopped with exit $status" ;;
esac
exit $status
