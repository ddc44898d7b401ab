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

# Start a step in the background, and wait for it
declare -A started
start_step() {
    local name=$1
    shift
    echo "ci: step $name: $*"
    ( "$@" > "$log_dir/$name.log" 2>&1; echo "$? $SECONDS" > "$log_dir/$name.status" ) &
    started[$name]="$! $SECONDS"
}

finish_step() {
    local name=$1
    local pid start
    read -r pid start <<< "${started[$name]}"
    wait "$pid"
    local status end
    read -r status end < "$log_dir/$name.status" 2>/dev/null || { status=1; end=$SECONDS; }
    grep -h '^SIGNOFF ' "$log_dir/$name.log" | tail -n 1 | sed "s/^/ci: step $name: /"
    if [ "$status" -eq 0 ]; then
        echo "ci: step $name passed in $((end - start)) s"
        passed=$((passed + 1))
        return 0
    fi
    echo "ci: step $name FAILED in $((end - start)) s, last lines of $log_dir/$name.log:"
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

# Patched sources of the later levels
eco_sources_ok=0
lp_sources_ok=0
l32_sources_ok=0
l32e_sources_ok=0
l32f_sources_ok=0
step eco_sources make eco-sources && eco_sources_ok=1
step lp_sources make lp-sources && lp_sources_ok=1
step l32_sources make l32-sources && l32_sources_ok=1
step l32_eco1_sources make l32-eco1-sources && l32e_sources_ok=1
step l32_fix_sources make l32-fix-sources && l32f_sources_ok=1

# Sign-off of the sources and the testbench, every level side by side
# Coverage and mutants run at 1.0, on the tree's own sources, and at 2.2,
# the last release; 1.1, 1.2, 2.0 and 2.1 get lock, design and bench, and
# make signoff runs all five groups at every level. The mutant group runs
# apart from the others, since each waits most of its time on one long
# compile of the bench. The levels' bench builds leave most cores idle, so
# the steps below them share the machine; those off the longest path run
# at a lower priority.
jobs=$(( (threads + 1) / 2 ))
background="nice -n 10"
start_step signoff signoff run "signoff/$top.toml" --only lock,design,bench,coverage \
    --out "$ci_build/signoff" -j "$jobs"
start_step mutants signoff run "signoff/$top.toml" --only lock,mutants --out "$ci_build/signoff-mutants" -j "$jobs"
if [ $l32f_sources_ok -eq 1 ]; then
    start_step l32_fix_signoff signoff run "signoff/${top}_l32_fix.toml" --only lock,design,bench,coverage \
        --out "$ci_build/signoff-l32-fix" -j "$jobs"
    start_step l32_fix_mutants signoff run "signoff/${top}_l32_fix.toml" --only lock,mutants \
        --out "$ci_build/signoff-l32-fix-mutants" -j "$jobs"
fi
declare -A level_ok=([eco]=$eco_sources_ok [lp]=$lp_sources_ok [l32]=$l32_sources_ok [l32_eco1]=$l32e_sources_ok)
declare -A level_config=([eco]=eco1 [lp]=lp [l32]=l32 [l32_eco1]=l32_eco1)
for level in eco lp l32 l32_eco1; do
    if [ "${level_ok[$level]}" -eq 1 ]; then
        start_step "${level}_signoff" $background signoff run "signoff/${top}_${level_config[$level]}.toml" \
            --only lock,design,bench --out "$ci_build/signoff-${level_config[$level]//_/-}" -j 2
    fi
done
start_step index_checks $background make BUILD_DIR="$ci_build" THREADS=2 index-checks index-checks-bench

# Tests of the 2.2 mends with their judges' self-test, and the bench checks:
# lock_lost at 32 lanes with its count of landed probes and with a clear
# that wins over a fall, the two resets faults and the count's self-test
# (make signoff also shows each 2.2 test failing on 2.1 and on its fault,
# and runs the bench checks at every lane count)
if [ $l32f_sources_ok -eq 1 ]; then
    start_step l32_fix_tests $background make L32FT_JOBS=2 l32-fix-tests-2.2 l32-fix-tests-expect-selftest
fi
if [ $lp_sources_ok -eq 1 ] && [ $l32_sources_ok -eq 1 ]; then
    start_step bench_checks $background make -j 2 BENCH_CHECKS_JOBS=2 lock-lost-lanes-32 lock-lost-clear-wins-32 \
        resets-faults landed-probes-selftest
fi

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

# The ECO's synthesized netlist and its early sign-off
if [ $eco_sources_ok -eq 1 ] && step eco_synth make THREADS="$threads" eco-synth; then
    step eco_early signoff run "signoff/${top}_eco1.toml" --early build/eco1/synth/$top.v \
        --out "$ci_build/signoff-eco1-early" -j "$threads"
else
    skipped eco_early "the ECO's netlist"
fi

# Release 1.2's synthesized netlist and its early sign-off
if [ $lp_sources_ok -eq 1 ] && step lp_synth make THREADS="$threads" lp-synth; then
    step lp_early signoff run "signoff/${top}_lp.toml" --early build/lp/synth/$top.v \
        --out "$ci_build/signoff-lp-early" -j "$threads"
else
    skipped lp_early "release 1.2's netlist"
fi

# Release 2.0's synthesized netlist and its early sign-off
if [ $l32_sources_ok -eq 1 ] && step l32_synth make THREADS="$threads" l32-synth; then
    step l32_early signoff run "signoff/${top}_l32.toml" --early build/l32/synth/$top.v \
        --out "$ci_build/signoff-l32-early" -j "$threads"
else
    skipped l32_early "release 2.0's netlist"
fi

# Release 2.1's synthesized netlist and its early sign-off
if [ $l32e_sources_ok -eq 1 ] && step l32_eco1_synth make THREADS="$threads" l32-eco1-synth; then
    step l32_eco1_early signoff run "signoff/${top}_l32_eco1.toml" --early build/l32_eco1/synth/$top.v \
        --out "$ci_build/signoff-l32-eco1-early" -j "$threads"
else
    skipped l32_eco1_early "release 2.1's netlist"
fi

# Release 2.2's synthesized netlist and its early sign-off
if [ $l32f_sources_ok -eq 1 ] && step l32_fix_synth make THREADS="$threads" l32-fix-synth; then
    step l32_fix_early signoff run "signoff/${top}_l32_fix.toml" --early build/l32_fix/synth/$top.v \
        --out "$ci_build/signoff-l32-fix-early" -j "$threads"
else
    skipped l32_fix_early "release 2.2's netlist"
fi

# Unknown outputs after reset on the RTL of the six levels
step xcheck make BUILD_DIR="$ci_build" xcheck-rtl
if [ $eco_sources_ok -eq 1 ]; then
    step eco_xcheck make BUILD_DIR="$ci_build" eco-xcheck-rtl
else
    skipped eco_xcheck "the patched sources"
fi
if [ $lp_sources_ok -eq 1 ]; then
    step lp_xcheck make BUILD_DIR="$ci_build" lp-xcheck-rtl
else
    skipped lp_xcheck "the patched sources"
fi
if [ $l32_sources_ok -eq 1 ]; then
    step l32_xcheck make BUILD_DIR="$ci_build" l32-xcheck-rtl
else
    skipped l32_xcheck "the patched sources"
fi
if [ $l32e_sources_ok -eq 1 ]; then
    step l32_eco1_xcheck make BUILD_DIR="$ci_build" l32-eco1-xcheck-rtl
else
    skipped l32_eco1_xcheck "the patched sources"
fi
if [ $l32f_sources_ok -eq 1 ]; then
    step l32_fix_xcheck make BUILD_DIR="$ci_build" l32-fix-xcheck-rtl
else
    skipped l32_fix_xcheck "the patched sources"
fi

# Sign-off steps and tests in the background
finish_step index_checks
finish_step signoff
finish_step mutants
if [ $l32f_sources_ok -eq 1 ]; then
    finish_step l32_fix_signoff
    finish_step l32_fix_mutants
    finish_step l32_fix_tests
else
    skipped l32_fix_signoff "the patched sources"
    skipped l32_fix_mutants "the patched sources"
    skipped l32_fix_tests "the patched sources"
fi
if [ $lp_sources_ok -eq 1 ] && [ $l32_sources_ok -eq 1 ]; then
    finish_step bench_checks
else
    skipped bench_checks "the patched sources"
fi
for level in eco lp l32 l32_eco1; do
    if [ "${level_ok[$level]}" -eq 1 ]; then
        finish_step "${level}_signoff"
    else
        skipped "${level}_signoff" "the patched sources"
    fi
done

# Bench runs of 1.2 and 2.0 in the four-state simulator with the read-use
# self-test, the 32-lane cases and the lock_ratio_reset cases against their
# generators, each after its level's sign-off step, which reads the same
# sources
if [ $lp_sources_ok -eq 1 ]; then
    step lp_bench_sim make lp-bench-sim lp-bench-sim-selftest
else
    skipped lp_bench_sim "the patched sources"
fi
if [ $l32_sources_ok -eq 1 ]; then
    step l32_bench_sim make -j 2 cases-check cases-check-selftest l32-bench-sim
else
    skipped l32_bench_sim "the patched sources"
fi
if [ $l32e_sources_ok -eq 1 ]; then
    step lock_ratio_cases make lock-ratio-cases-check lock-ratio-cases-check-selftest
else
    skipped lock_ratio_cases "the patched sources"
fi

if [ $failed -gt 0 ]; then
    echo "ci: failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
