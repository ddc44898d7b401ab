#!/bin/bash
# Equivalence of the CI netlist with the RTL
#
# Run as: tools/eqcheck.sh TOP PNR_DIR SYNTH_DIR RTL_FILE...
# eqcheck refuses inputs in its working folder and paths through links, so
# the job runs in the real folder with its inputs one folder below.
set -euo pipefail
top=$1
pnr_dir=$2
synth_dir=$3
shift 3
work=$(realpath -m "$pnr_dir/eqcheck")
rm -rf "$work"
mkdir -p "$work/ref" "$work/net"
libs=($(realpath $SYNTH_LIBS))

# Reference without the scan outputs, which the RTL ties low
echo "eqcheck: writing the reference"
gatesyn ref --top "$top" $(printf -- '--lib %s ' "${libs[@]}") --remove-port scan_out \
    --findings "$work/ref/findings.txt" -o "$work/ref/ref.v" "$@"

# Netlist copy with scan_out turned into an inner wire
echo "eqcheck: copying the netlist without scan_out"
python3 - "$pnr_dir/global.v" "$work/net/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text, ports = re.subn(r"(module \w+\s*\()([^;]*?)\);", lambda m: m.group(1) + re.sub(r",?\s*scan_out\b", "", m.group(2)) + ");", text, count=1)
text, outputs = re.subn(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;", lambda m: f"wire {m.group(1) or ''}scan_out;", text)
if not (ports and outputs):
    sys.exit("eqcheck: scan_out not found in the netlist")
open(sys.argv[2], "w").write(text)
PY
cp -r "$synth_dir/stages" "$work/stages"

# Job: scan held off, every clock listed, crossings left to sign-off
# Where the reference holds x (reads past the end of an array), any value of
# the netlist passes there. The resets are held for the three-stage
# synchronisers to settle, since state machines may be coded otherwise.
lib_list=$(printf "'%s', " "${libs[@]}")
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/ref/findings.txt"; then
    golden_x=dont_care
fi
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/net.v', 'ref/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['core_clk', 'pclk', 'sample_clk']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
reset: {core_rst_n: 0, presetn: 0, sample_rst_n: 0}
reset_cycles: 4
hints: ['stages']
budget_wall_s: 1200
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
echo "eqcheck: proving $pnr_dir/global.v against the RTL"
cd "$work"
eqcheck --config job.yaml
