#!/bin/bash
# Equivalence of a layout netlist with the RTL
#
# Run as: tools/eqcheck.sh TOP PNR_DIR SYNTH_DIR RTL_FILE...
# The netlist is PNR_DIR/global.v (the CI stage) unless EQUIVALENCE_NETLIST
# names another, such as the routed final.v.
# eqcheck refuses inputs in its working folder and paths through links, so
# the job runs in the real folder with its inputs one folder below.
set -euo pipefail
top=$1
pnr_dir=$2
synth_dir=$3
shift 3
netlist=${EQUIVALENCE_NETLIST:-$pnr_dir/global.v}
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
python3 - "$netlist" "$work/net/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text, ports = re.subn(r"(module \w+\s*\()([^;]*?)\);", lambda m: m.group(1) + re.sub(r",?\s*scan_out\b", "", m.group(2)) + ");", text, count=1)
text, outputs = re.subn(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;", lambda m: f"wire {m.group(1) or ''}scan_out;", text)
if not (ports and outputs):
    sys.exit("eqcheck: scan_out not found in the netlist")
# Take out the second inverter of each clock trunk pair, which eqcheck reads
# as a second driver; it must share both nets with its primary
cells = {m.group(2): (m.group(1), m.group(3)) for m in re.finditer(r"^ *(\w+) +(\S+) +\((.*?)\);", text, re.M | re.S)}
twins = 0
for name, (master, pins) in cells.items():
    if not name.endswith("_twin"):
        continue
    primary = cells.get(name[:-len("_twin")])
    if primary is None or primary[0] != master or re.sub(r"\s+", "", primary[1]) != re.sub(r"\s+", "", pins):
        sys.exit(f"eqcheck: {name} does not share its nets with its primary")
    text = re.sub(r"^ *\w+ +" + re.escape(name) + r" +\(.*?\);\n", "", text, count=1, flags=re.M | re.S)
    twins += 1
print(f"eqcheck: {twins} trunk pair inverters taken out of the copy")
# Put the registers behind each copy of a clock gate back behind the gate
# that it copies. A copy must take the same enables as its original; its
# clock pin hangs on another leaf of the same tree, which the check leaves
# to the clock tree checks.
cells = {m.group(2): (m.group(1), m.group(3)) for m in re.finditer(r"^ *(\w+) +(\S+) +\((.*?)\);", text, re.M | re.S)}
def pins(body):
    return {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
# Trace a net back through buffers and inverters to its source net; repair
# buffers may feed a copy's enables from another branch of the same net
drivers = {}
for name, (master, body) in cells.items():
    connections = pins(body)
    if re.search(r"__(clk)?(buf|inv|dlygate|dlymetal|dlybuf)", master) and "A" in connections:
        output = connections.get("X", connections.get("Y"))
        if output:
            drivers[output] = (connections["A"], "inv" in master)
def source(net):
    inverted = False
    for _ in range(100):
        if net not in drivers:
            return net, inverted
        net, inverts = drivers[net]
        inverted ^= inverts
    sys.exit(f"eqcheck: no source found for {net}")
moved = {}
copies = []
for name, (master, body) in cells.items():
    match = re.match(r"(.*)_copy_\d+$", name)
    if not match or "lclkp" not in master:
        continue
    original = cells.get(match.group(1))
    if original is None or "lclkp" not in original[0]:
        sys.exit(f"eqcheck: {name} copies no clock gate")
    copy_pins, original_pins = pins(body), pins(original[1])
    if any(source(copy_pins[pin]) != source(original_pins[pin]) for pin in ("GATE", "SCE")):
        sys.exit(f"eqcheck: {name} does not take the enables of {match.group(1)}")
    moved[copy_pins["GCLK"]] = original_pins["GCLK"]
    copies.append(name)
def reconnect(match):
    net = match.group(2).strip()
    return f".{match.group(1)}({moved[net]} )" if net in moved else match.group(0)
dropped = set(copies)
text = re.sub(r"^ *(\w+) +(\S+) +\(.*?\);\n", lambda m: "" if m.group(2) in dropped else m.group(0), text, flags=re.M | re.S)
text = re.sub(r"\.(\w+)\(([^()]*)\)", reconnect, text)
print(f"eqcheck: {len(copies)} clock gate copies merged into their originals")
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
echo "eqcheck: proving $netlist against the RTL"
cd "$work"
eqcheck --config job.yaml
