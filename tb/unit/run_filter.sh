#!/bin/sh
# Run the filter unit testbenches in Verilator or the simulator
#
# Usage: tb/unit/run_filter.sh UNIT [verilator|sim]
# UNIT is fma32 or kalman_filter. Builds go to build/unit/filter/.
set -eu

unit=${1:?unit: fma32 or kalman_filter}
simulator=${2:-verilator}
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit/filter/$unit.$simulator
mkdir -p "$build"
cd "$build"

case $unit in
  fma32)
    echo "run_filter: writing vectors"
    python3 "$root/tb/unit/fma32_vectors.py" fma32_vectors.hex "${VECTORS:-60000}" "${SEED:-1}"
    sources="$root/rtl/fma32.sv $root/tb/unit/fma32_tb.sv"
    top=fma32_tb
    plusargs="+vectors=fma32_vectors.hex"
    ;;
  kalman_filter)
    sources="$root/tb/unit/filter_cell_models.sv $root/rtl/clock_gate.sv $root/rtl/fma32.sv
             $root/rtl/filter_registers.sv $root/rtl/kalman_filter.sv $root/tb/unit/kalman_filter_tb.sv"
    top=kalman_filter_tb
    plusargs=""
    ;;
  *)
    echo "run_filter: unknown unit $unit" >&2
    exit 2
    ;;
esac

echo "run_filter: $unit in $simulator"
case $simulator in
  verilator)
    # shellcheck disable=SC2086
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
      -Mdir obj $sources >build.log 2>&1 || { cat build.log; exit 1; }
    if [ "$unit" = kalman_filter ]; then
      : >run.log
      for seed in ${SEEDS:-1 2 3 4 5}; do
        python3 "$root/tb/unit/kalman_case.py" case$seed.hex "$seed"
        "./obj/V$top" +case=case$seed.hex | tee -a run.log
      done
    else
      "./obj/V$top" $plusargs | tee run.log
    fi
    ;;
  sim)
    printf '%s\n' $sources >files.f
    if [ "$unit" = kalman_filter ]; then
      : >run.log
      for seed in ${SEEDS:-1 2 3 4 5}; do
        python3 "$root/tb/unit/kalman_case.py" case$seed.hex "$seed"
        "$root/tools/bench_sim.sh" files.f "$top" +case=case$seed.hex | tee -a run.log
      done
    else
      "$root/tools/bench_sim.sh" files.f "$top" $plusargs | tee run.log
    fi
    ;;
  *)
    echo "run_filter: unknown simulator $simulator" >&2
    exit 2
    ;;
esac
# Every run must pass
if grep -q 'FAIL\|Fatal\|%Error' run.log || ! grep -q '^PASS' run.log; then
  echo "run_filter: $unit FAILED"
  exit 1
fi
echo "run_filter: $unit passed"
