#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
ci_build=${CI_BUILD_DIR:-build/ci}
top=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])')
log_dir=$ci_build/logs
mkdir -p "$log_dir"
passed=0
failed=0
failures=()
flow_ok=0

# Run one step, print its progress and keep its log
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "ci: step $name: $*"
    "$@" > "$log_dir/$name.log" 2>&1
    local status=$?
    grep -h '^SIGNOFF ' "$log_dir/$name.log" | tail -n 1 | sed "s/^/ci: step $name: /"
    if [ $status -eq 0 ]; then
        echo "ci: step $name passed in $((SECONDS - start)) s"
        passed=$((passed + 1))
        return 0
    fi
    echo "ci: step $name FAILED in $((SECONDS - start)) s, last lines of $log_dir/$name.log:"
    tail -n 15 "$log_dir/$name.log" | sed 's/^/    /'
    failed=$((failed + 1))
    failures+=("$name")
    return 1
}

# Count a step that cannot run because an earlier one failed
skipped() {
    echo "ci: step $1 FAILED, it cannot run without $2"
    failed=$((failed + 1))
    failures+=("$1")
}

# Reference model
step model python3 -m pytest -q tests/model

# Sign-off of the sources and the testbench
step signoff signoff run "signoff/$top.toml" --only lock,design,bench,coverage,mutants --out "$ci_build/signoff" -j "$threads"

# Run-time SRAM views where the sign-off configuration names them
step views make views

# Flow through global placement
make_ci="make BUILD_DIR=$ci_build THREADS=$threads"
step flow $make_ci ci-flow && flow_ok=1

# Equivalence of the last netlist, the early sign-off and the floorplan check
if [ $flow_ok -eq 1 ]; then
    step equivalence $make_ci equivalence
    step early signoff run "signoff/$top.toml" --early "$ci_build/pnr/global.def" --out "$ci_build/signoff-early" -j "$threads"
    step floorplan env BUILD_DIR="$ci_build" python3 scripts/check_floorplan.py \
        "$ci_build/pnr/floorplan.def" "$ci_build/pnr/global.def"
else
    skipped equivalence "the flow's netlist"
    skipped early "the placed DEF"
    skipped floorplan "the placed DEF"
fi

# Unknown outputs after reset on the RTL
step xcheck make BUILD_DIR="$ci_build" xcheck-rtl

if [ $failed -gt 0 ]; then
    echo "ci: failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
