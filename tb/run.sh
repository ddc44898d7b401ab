#!/usr/bin/env bash
# Build and run the vector_tracker testbench
#
#   tb/run.sh [--sim] [RUN...]
#
# Without --sim the bench is built in Verilator and each run is timed. With
# --sim each run goes through the simulator named in tools/. With no RUN
# every run is done.
set -uo pipefail
cd "$(dirname "$0")/.."

RUNS_ALL=(workload mixed timebase full_scale resets toggle_resets handshake_sweep apb_map)
BUILD=${BUILD:-build/tb}
JOBS=${JOBS:-4}
CELLS=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

simulator=0
if [[ ${1:-} == --sim ]]; then
  simulator=1
  shift
fi
runs=("$@")
[[ ${#runs[@]} -eq 0 ]] && runs=("${RUNS_ALL[@]}")

# Collect the sources
mkdir -p "$BUILD"
rtl_list=rtl/files.f
{
  echo "+define+FUNCTIONAL"
  echo "+define+UNIT_DELAY="
  echo "+incdir+tb"
  echo "$CELLS/primitives.v"
  echo "$CELLS/sky130_fd_sc_hd.v"
  ls tb/models/*.sv
  grep -v '^\s*$' "$rtl_list"
  echo "tb/vector_tracker_tb.sv"
} > "$BUILD/bench.f"

# Build once in Verilator
if [[ $simulator -eq 0 && -z ${NO_BUILD:-} ]]; then
  echo "build: verilator, $JOBS jobs"
  start=$(date +%s.%N)
  verilator --binary --timing -j "$JOBS" --top-module vector_tracker_tb -Wno-fatal -Wno-lint -Wno-style \
    -Wno-MULTIDRIVEN -Wno-UNOPTFLAT --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    -Mdir "$BUILD/verilator" -o bench -f "$BUILD/bench.f" \
    > "$BUILD/build.log" 2>&1 || { tail -30 "$BUILD/build.log"; echo "build: failed"; exit 1; }
  echo "build: done in $(printf '%.0f' "$(echo "$(date +%s.%N) - $start" | bc)") s"
fi

# Run
passed=0
failed=0
total=0
for run in "${runs[@]}"; do
  log="$BUILD/$run.log"
  start=$(date +%s.%N)
  if [[ $simulator -eq 0 ]]; then
    "$BUILD/verilator/bench" +verilator+seed+1 +test="$run" +period_ns=12.658 > "$log" 2>&1
  else
    tools/bench_sim.sh "$BUILD/bench.f" vector_tracker_tb +test="$run" +period_ns=12.658 > "$log" 2>&1
  fi
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  cpu=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log")
  [[ -n $cpu ]] && seconds=$cpu
  total=$(echo "$total + $seconds" | bc)
  # Judge the bench's own last line, since a simulator may print after it
  last=$(grep -E '^(RUN|BENCH|ERROR) ' "$log" | tail -1)
  if [[ $status -eq 0 && $last == "BENCH PASS" ]] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    passed=$((passed + 1))
    verdict=pass
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  printf '%-16s %-4s %6.1f s  %s\n' "$run" "$verdict" "$seconds" "$(grep -m1 -c ERROR "$log" >/dev/null && grep -m1 ERROR "$log" | cut -c1-100)"
done
printf 'total %.1f s\n' "$total"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
